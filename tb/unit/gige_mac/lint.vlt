`verilator_config
// The shared package holds constants for every unit; one unit uses only some.
lint_off -rule UNUSEDPARAM -file "*evb_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*evb_pkg.sv"
// The shared FIFO uses its flush as an async reset and, by design, as the
// input of the synchronizer that tells the other side.
lint_off -rule SYNCASYNCNET -file "*common/async_fifo.sv"
