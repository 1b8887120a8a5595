`verilator_config
// The shared package holds constants for every unit; one unit uses only some.
lint_off -rule UNUSEDPARAM -file "*rtl/evb_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/evb_pkg.sv"
// The builder reads only the port addresses, UDP port and epoch, and the address fields of a table write.
lint_off -rule UNUSEDSIGNAL -file "*rtl/notice_builder.sv" -match "*'config_in'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/notice_builder.sv" -match "*'table_write'*"
