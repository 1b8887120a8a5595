`verilator_config
// the shared package serves every unit, so most of its items are unused here
lint_off -rule UNUSEDPARAM -file "*rtl/evb_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/evb_pkg.sv"

// IDDRX2F resets asynchronously, the rest of the link side synchronously
lint_off -rule SYNCASYNCNET -file "*rtl/link_rx.sv" -match "*link_reset*"
// DELAYF takes LOADN as a level, the search drives it from a register
lint_off -rule SYNCASYNCNET -file "*rtl/link_rx.sv" -match "*delay_load_n*"
