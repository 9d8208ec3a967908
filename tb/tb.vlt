`verilator_config
lint_off -rule WIDTH -file "*tb/*"
lint_off -rule ZERODLY -file "*tb/*"
