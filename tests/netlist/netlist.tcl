yosys -import

# INPUTS
set top $::env(NETLIST_TOP)
set file_list $::env(NETLIST_FILES)
set out_file $::env(NETLIST_OUT)
set cells_bb [file join [exec yosys-config --datdir] ecp5 cells_bb.v]

# READ
# Hierarchy is kept at reading so that the two units below can stay modules.
read_slang --best-effort-hierarchy --top $top -f $file_list -v $cells_bb --empty-blackboxes
hierarchy -check -top $top

# TESTBENCH ACCESS POINTS
# The testbench reaches into u_host and u_clocks by hierarchical name, so both
# units keep their own module. Each sim_* request wire of host_port is only an
# alias of its bridge port and would be merged into it, which leaves a force
# on the wire without effect. A kept LUT4 buffer between port and wire makes
# the wire the net that the port logic reads.
setattr -mod -set keep_hierarchy 1 {host_port*} {board_clocks*}
setattr -set keep 1 {host_port*/w:sim_*}
select -set forced {host_port*/w:sim_req} {host_port*/w:sim_we} {host_port*/w:sim_addr} {host_port*/w:sim_wdata} %u %u %u {%ci1:+$buf[Y]} {host_port*/t:$buf} %i
select -assert-count 4 @forced
techmap -map [file join [file dirname [info script]] force_buffer.v] @forced

# KEEP THE CROSSING REGISTERS
setattr -set keep 1 w:*_meta w:*_xfer w:*_rbuf w:*_hold w:*_phase w:*_cmd

# SYNTHESIZE
synth_ecp5 -top $top

# WRITE
# The MDIO tristate stays a yosys buffer cell, for which no ECP5 model exists,
# so it is written as a plain conditional assignment.
techmap -map +/simcells.v {t:$_TBUF_}
select -assert-none {t:$_TBUF_}
write_verilog -noattr $out_file
tee -q -o [file rootname $out_file].stat.txt stat
