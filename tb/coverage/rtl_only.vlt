`verilator_config
// coverage of the design alone
coverage_off -file "tb/*"
coverage_off -file "sim/*"
