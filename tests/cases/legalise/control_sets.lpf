# control-set test design, balls of bank 6
LOCATE COMP "clk" SITE "H3";
IOBUF PORT "clk" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk" 100 MHZ;
LOCATE COMP "enable" SITE "J3";
IOBUF PORT "enable" IO_TYPE=LVCMOS25;
LOCATE COMP "select[0]" SITE "K2";
IOBUF PORT "select[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "select[1]" SITE "J1";
IOBUF PORT "select[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "select[2]" SITE "K3";
IOBUF PORT "select[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "select[3]" SITE "L3";
IOBUF PORT "select[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "select[4]" SITE "N1";
IOBUF PORT "select[4]" IO_TYPE=LVCMOS25;
LOCATE COMP "d" SITE "N2";
IOBUF PORT "d" IO_TYPE=LVCMOS25;
LOCATE COMP "q" SITE "N3";
IOBUF PORT "q" IO_TYPE=LVCMOS25;
