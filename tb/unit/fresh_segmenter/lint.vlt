`verilator_config
// The shared package holds constants for every unit; one unit uses only some.
lint_off -rule UNUSEDPARAM -file "*rtl/evb_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/evb_pkg.sv"
// The segmenter reads only its own fields of the configuration and of a table write.
lint_off -rule UNUSEDSIGNAL -file "*rtl/fresh_segmenter.sv" -match "*'config_in'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/fresh_segmenter.sv" -match "*'table_write'*"
// The frame record keeps the chunk sum and base for the header stage only.
lint_off -rule UNUSEDSIGNAL -file "*rtl/fresh_segmenter.sv" -match "*'frame'*"
// Only the sign and the low 12 bits of a division trial are needed.
lint_off -rule UNUSEDSIGNAL -file "*rtl/fresh_segmenter.sv" -match "*'divide_trial'*"
