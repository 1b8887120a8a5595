// Port lists of the ECP5 I/O register and buffer primitives that read_slang must see;
// techmap with Yosys's own ECP5 library replaces them before synth_ecp5
(* blackbox *) module IFS1P3BX #(parameter GSR = "ENABLED") (input PD, D, SP, SCLK, output Q); endmodule
(* blackbox *) module IFS1P3DX #(parameter GSR = "ENABLED") (input CD, D, SP, SCLK, output Q); endmodule
(* blackbox *) module OFS1P3BX #(parameter GSR = "ENABLED") (input PD, D, SP, SCLK, output Q); endmodule
(* blackbox *) module OFS1P3DX #(parameter GSR = "ENABLED") (input CD, D, SP, SCLK, output Q); endmodule
(* blackbox *) module IB  (input I, output O); endmodule
(* blackbox *) module OB  (input I, output O); endmodule
(* blackbox *) module OBZ (input I, T, output O); endmodule
(* blackbox *) module BB  (input I, T, output O, inout B); endmodule
