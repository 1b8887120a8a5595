`verilator_config
// The shared package holds constants for every unit; one unit uses only some.
lint_off -rule UNUSEDPARAM -file "*rtl/evb_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/evb_pkg.sv"
// The intake reads only the run epoch and the destination fields it checks.
lint_off -rule UNUSEDSIGNAL -file "*rtl/control_intake.sv" -match "*'config_in'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/control_intake.sv" -match "*'table_write'*"
