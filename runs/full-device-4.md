# Full device after the core closure changes

Place and route of the whole board at commit `9f0c95e` (the closure changes
of `runs/core-closure-2.md`), nextpnr-ecp5 0.11.1, `--placer static`,
floorplan of `flow/floorplan.tsv`, four seeds side by side beside six
testbench runs, the fallback image and CI on the same machine.

Synthesis: 41,303 LUT4 plus two per CCU2C (49.4%), 42,611 flip-flops, 133
of 208 block RAMs. After packing: 44,584 TRELLIS_COMB (53%), 42,335 LUT4s.

| seed | core (120.25) | eth_tx (125) | eth_rx (125) | frame_l (80.17) | frame_r (80.17) | osc, ttc, jtck | run time |
|---|---|---|---|---|---|---|---|
| 1 | stopped while routing | | | | | | 31 min of routing, 205,000 arcs overused |
| 2 | stopped while routing | | | | | | 31 min of routing, 203,000 arcs overused |
| 3 | **79.74** | 133.82 | 154.01 | 108.42 | 114.60 | pass | 38.9 min |
| 4 | **104.04** | 141.00 | 156.37 | 110.67 | 98.95 | pass | 56.4 min |

Placement estimates of core were 64.52, 64.22, 55.62 and 73.36 MHz on
seeds 1 to 4, below those of `runs/full-device-3.md` (71.9 and 74.8), and
routing started with 160,000 to 218,000 arcs overused against 12,000 to
17,000 there.

Seed 4 is the best figure of the three attempts at the full device
(89.10 and 94.41 MHz at `0278286`, 79.74 and 104.04 MHz here); its worst
path is the same arbiter path as seed 3's, 9.61 ns with 7.80 ns of routing.

## Failing core paths of seed 3

`scripts/slack_report.py` on the routed design: 46,428 core end points
timed, 189 below 0 ns slack, worst -4.223 ns (79.74 MHz).

| worst ns | end points | source instance | sink instance |
|---:|---:|---|---|
| -4.223 | 59 | u_jtag_bridge | u_bus_arbiter |
| -1.060 | 4 | g_link[*].u_link | u_core.u_selection |
| -0.884 | 15 | g_link[*].u_link | u_core.u_cell_path |
| -0.819 | 74 | u_jtag_bridge | u_core.u_regs |
| -0.685 | 10 | u_jtag_bridge | u_core.g_link_regs[*].u_node |
| -0.644 | 13 | u_core.g_link_regs[*].u_node | u_core.u_cell_path |
| -0.458 | 2 | u_core.u_readout | u_core.u_regs |
| -0.355 | 1 | u_jtag_bridge | u_reg_bridge |
| -0.344 | 3 | u_core.g_link_regs[*].u_node | u_core.u_selection |

The worst path is new: the JTAG bridge's held request goes through the
arbiter's per-master staging check (added for review finding T12) into the
enable of its owner register, 12.54 ns with 10.62 ns of routing. The held
request, the bus root and the link nodes sit far apart (`full-device-4.png`).
The paths from `g_link[*].u_link` start at the realignment buffers' write
side and end on core registers behind the buffer read, and the link node
paths are the table and lag configuration.

## What follows

- Register the request of each master in the arbiter before the staging
  check and the grant, and register the bus root's decode of the host
  request, so that neither the JTAG bridge nor the root drives a long route
  into logic.
- The core closure of `runs/core-closure-2.md` left 78 end points failing
  out of context around R+2; the full device shows the same area at -0.6 to
  -1.1 ns.

The crossing check and the bitstream need a seed that meets every clock,
so they were not run; the flash file therefore was not assembled either.
