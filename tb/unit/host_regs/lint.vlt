`verilator_config
// The shared package holds constants for every unit; one unit uses only some.
lint_off -rule UNUSEDPARAM -file "*evb_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*evb_pkg.sv"
