`verilator_config
// The shared package holds constants for every unit; one unit uses only some.
lint_off -rule UNUSEDPARAM -file "*rtl/evb_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/evb_pkg.sv"
// Corrected beats are counted by the store controller; the framer passes them on as good.
lint_off -rule UNUSEDSIGNAL -file "*rtl/resend_framer.sv" -match "*'beat'*"
// The receive side reads only the fields it compares; the rest of a record is for the report.
lint_off -rule UNUSEDSIGNAL -file "*rtl/resend_framer.sv" -match "*'receiving'*"
// The picked record gives the retire side its slot and length only.
lint_off -rule UNUSEDSIGNAL -file "*rtl/resend_framer.sv" -match "*'picked'*"
