`verilator_config
// The installed ECP5 black boxes are the tool's own file, linted elsewhere
lint_off -file "*/yosys/ecp5/cells_bb.v"
