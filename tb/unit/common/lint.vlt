`verilator_config
// The flush is the pointers' asynchronous reset and also feeds the synchronizer that tells the other side.
lint_off -rule SYNCASYNCNET -file "*common/async_fifo.sv"
