`verilator_config
// The shared package holds constants for every unit; one unit uses only some.
lint_off -rule UNUSEDPARAM -file "*rtl/evb_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/evb_pkg.sv"
// secded.sv holds its package and both modules; sram_phy.sv holds its two pin cells.
lint_off -rule DECLFILENAME -file "*rtl/secded.sv"
lint_off -rule DECLFILENAME -file "*rtl/sram_phy.sv"
// Unused FIFO levels are left open on purpose.
lint_off -rule PINCONNECTEMPTY -file "*rtl/store_ctrl.sv"
// The delay cell model has a timescale; the RTL needs none.
lint_off -rule TIMESCALEMOD
// Resets go to the synchronizers asynchronously and to the logic synchronously.
lint_off -rule SYNCASYNCNET
// The shifted capture clock is used only when CAPTURE_SHIFTED is set.
lint_off -rule UNUSEDSIGNAL -file "*rtl/sram_phy.sv" -match "*'capture_clk'*"
// The pin groups follow sram_reset; the cause stays on the port list of the top level.
lint_off -rule UNUSEDSIGNAL -file "*rtl/store_ctrl.sv" -match "*'sram_reset_cause'*"
