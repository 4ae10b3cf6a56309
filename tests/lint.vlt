`verilator_config

// behavioural models of kit cells and macros are not design code
lint_off -file "*tb/models/*"
