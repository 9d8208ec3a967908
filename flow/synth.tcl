yosys -import

# INPUTS
set top $::env(FLOW_TOP)
set file_list $::env(FLOW_FILES)
set out_dir $::env(FLOW_OUT)
set cells_bb [file join [exec yosys-config --datdir] ecp5 cells_bb.v]

# READ
# The primitives come in as a library so that read_slang sees their parameters.
# FLOW_PARAMS sets parameters of the top, such as -G IMAGE_FALLBACK=1 for the fallback image.
set params [expr {[info exists ::env(FLOW_PARAMS)] ? $::env(FLOW_PARAMS) : ""}]
read_slang --top $top -f $file_list -v $cells_bb --empty-blackboxes {*}$params
hierarchy -check -top $top

# KEEP THE CROSSING REGISTERS
# The crossing check finds these registers by the suffixes of the specification.
# Without keep, a register that drives a port or merges with a twin loses its name.
setattr -set keep 1 w:*_meta w:*_xfer w:*_rbuf w:*_hold w:*_phase w:*_cmd w:*_miso

# KEEP THE SIDE COPIES
# Each side and each slice keeps its own copy of a register that drives many
# links (rtl/side_copy.sv). Synthesis would merge copies with equal inputs.
setattr -set keep 1 w:*.copy_q %ci1 c:* %i
setattr -set keep 1 w:*.copy_q

# A register of a shared control unit has the same inputs as its side copies,
# and synthesis would merge it into one of them, so that the middle reads the
# copy of one side across the device. The units keep their own registers too.
foreach unit {u_realign u_spy u_cell u_hist u_readout u_regs} {
  setattr -set keep 1 w:u_core.$unit.* %ci1 c:* %i t:\$*dff* %i
}

# SYNTHESIZE
synth_ecp5 -top $top -json [file join $out_dir $top.json]

# REPORT
tee -q -o [file join $out_dir utilisation.txt] stat
