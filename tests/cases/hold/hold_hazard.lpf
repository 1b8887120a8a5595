# hold hazard test design, balls of bank 6
LOCATE COMP "clk" SITE "H3";
IOBUF PORT "clk" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk" 100 MHZ;
LOCATE COMP "d" SITE "J3";
IOBUF PORT "d" IO_TYPE=LVCMOS25;
LOCATE COMP "q" SITE "K2";
IOBUF PORT "q" IO_TYPE=LVCMOS25;
