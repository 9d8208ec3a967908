`verilator_config
// The installed ECP5 black boxes are the tool's own file, linted elsewhere
lint_off -file "*/yosys/ecp5/cells_bb.v"
// The synchronizer cells share one file on purpose, so that every crossing uses the same few cells
lint_off -rule DECLFILENAME -file "*rtl/cdc.sv"
// Not every unit uses every constant and field of the shared package
lint_off -rule UNUSEDPARAM -file "*rtl/board_pkg.sv"
// The package helpers take whole words and use some of their fields
lint_off -rule UNUSEDSIGNAL -file "*rtl/board_pkg.sv"
// A reset stage is a side copy, and the bus root also samples its reset as data to see it in reset
lint_off -rule SYNCASYNCNET -file "*rtl/side_copy.sv"
