# Full device on the link slices

Place and route of the whole board after the board core was cut into link
slices, nextpnr-ecp5 0.11.1, `--placer static`, four seeds side by side
beside testbench runs on the same machine. Four netlists and three
floorplans were placed in turn. Each change below came from the failing
paths of the run before it, read with `scripts/slack_report.py` on the routed
design.

| run | netlist | floorplan | router |
|---|---|---|---|
| A | `a264fca` | sides and middle | router1, seeds 1 to 4 |
| A2 | `a264fca` | the same | router2, seeds 1 and 5 |
| B | reset stages and kept control registers, old arbiter | sides and middle | router1, seeds 1 and 2 |
| B-slices | the same | one region a slice | router1, seeds 1 and 2 (3 and 4 stopped) |
| C | `60f9ec0` | one region a slice, calibration units with their side | router1, seeds 1 to 4 |
| D | `5051ca3` | the same, flash pin registers at the pins | router1, seeds 1 to 4 |

## Static placer hang

The first attempt on the link slices (before this record) stopped for more
than 40 minutes at "Strict legalising 56192 cells" on both static-placer
seeds. nextpnr places a LUT and the flip-flop it feeds through DI at a fixed
place to each other, and the floorplan had given 2,421 cells in such groups a second
region: the side copies matched their side, while the LUT in front of each
copy matched the middle. `flow/floorplan.py` now gives every group the
region of the member matched by the earliest line. Legalisation then took
under a minute.

## Run A and router2

| seed | core (120.25) | eth_tx (125) | eth_rx (125) | frame_l (80.17) | frame_r (80.17) | osc, ttc, jtck | run time |
|---|---|---|---|---|---|---|---|
| A 1 | stopped while routing | | | | | | |
| A 2 | **107.74** | 142.96 | 184.91 | 107.26 | 113.38 | pass | 46.0 min |
| A 3 | **107.31** | 136.22 | 182.45 | 103.55 | 104.30 | pass | 49.9 min |
| A 4 | **109.43** | 134.03 | 178.28 | 112.16 | 106.28 | pass | 49.6 min |
| A2 1 | **91.60** | 128.35 | 141.96 | 93.97 | 89.37 | pass | 33.6 min |
| A2 5 | **82.91** | **122.20** | 131.03 | 87.49 | 80.63 | pass | 37.7 min |

Seed 1 of run A was stopped at 13,000 arcs left to route, when the floorplan
of run B was started in its folder. router2 finished sooner but left core 16
to 25 MHz slower, so router1 stays.

The failing core paths of run A fell in three groups:

* The shared control units had lost their own registers. A register of
  `realign_seq`, `spy_ctrl`, `cell_ctrl`, `hist_ctrl` or `readout_core` has
  the same inputs as its two side copies, and yosys merged it into one of
  them, because only the copies carried `keep`. The middle then read the
  copy of one side (for example `u_realign.hold_bcid` became
  `u_realign.g_side[1].u_form_bcid.copy_q`, with 34 loads in the middle and
  7 in the other side). 20 such registers were found by following the loads
  of every side copy.
* The JTAG request through the arbiter's checks and the owner's mux into the
  bus root's decode, 6 to 8 LUTs (-0.68 to -1.00 ns on seeds 2 and 3).
* With router2, the core and power-on resets from the clock unit to the
  slices, 9.8 ns of routing (-2.13 ns, 347 end points). nextpnr puts no
  reset on a global network.

The fixes, in `0dfd134`: synthesis keeps the registers of the shared control
units, the resets pass one register a side and one a slice (two in the
middle), and the arbiter registers its JTAG check and the granted transfer,
so the bus root decodes registers. The netlist of run B was written while
the arbiter change was still being made, and has the first two fixes only.

## Run B: regions a slice

Each slice had been free within its side, and the placer spread a slice
over the whole side height: in run A2 seed 1, the histogram of slice 0 sat
at rows 73 to 84, its cell path at rows 27 to 44 and its realignment at rows
13 to 37. The worst path of run A seed 4 (-0.82 ns) ran from the spy's
playback copy through the cell path of slice 3 into its histogram, with 1.5
and 3.3 ns of routing inside the slice. Run B placed the same netlist with
the side regions alone and with one region a slice, beside the block RAM
row and the pins of the slice's link (doc/floorplan.rst).

| seed | floorplan | core | frame_l | frame_r | eth_tx | core end points failing |
|---|---|---|---|---|---|---|
| B 1 | sides | **107.89** | 104.67 | 108.13 | 132.00 | 62 |
| B 2 | sides | **107.78** | 98.97 | 100.26 | 136.02 | |
| B-slices 1 | slices | **110.86** | 111.79 | **75.49** | 153.42 | 33 |
| B-slices 2 | slices | **119.56** | 113.28 | 85.83 | 154.08 | 2 |

With the slice regions, the remaining core paths are the old arbiter's
(fixed in run C's netlist), the spy's start compare into its side copies
(-0.55 ns) and the register answer from the left branch through the host
port (-0.05 ns). The one failing frame_r path of seed 1 ran from the right
calibration unit, placed beside the clock unit, to the training of link 10
(4.57 ns of routing), so run C places each calibration unit in its side.

## Run C

Netlist of `60f9ec0` (41,145 LUT4 plus two per CCU2C, 43,968 flip-flops, 133
block RAMs), the slice floorplan with the calibration units in their sides.
The sign-off report (`make pnr`, `build/flow/pnr/signoff.md`):

| seed | core (120.25) | eth_tx (125) | eth_rx (125) | frame_l (80.17) | frame_r (80.17) | osc | ttc | jtck | hold | run time |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | **103.20** | 155.35 | 174.61 | 93.07 | 111.19 | 136.48 | 739.10 | 132.31 | pass | 48.9 min |
| 2 | **115.37** | 145.16 | 193.24 | 93.23 | 93.37 | 138.05 | 630.52 | 208.64 | pass | 44.5 min |
| 3 | **108.37** | 135.48 | 186.36 | 87.30 | 115.59 | 140.37 | 651.89 | 191.06 | pass | 39.2 min |
| 4 | **113.26** | 145.96 | 183.32 | 92.57 | 96.64 | 138.47 | 693.48 | 206.36 | pass | 46.2 min |

Every clock but core meets timing on all four seeds, hold included. Core
fails on all four. `scripts/slack_report.py`, core:

| seed | end points below 0 | worst groups |
|---|---|---|
| 1 | 36 | spy control into its own side copies, -1.373 ns (12); spy control into the spy answer, -0.791 ns (12) |
| 2 | 11 | spy request decode into the side copies, -0.351 ns (10); spy read data of slice 0 into the bus root, -0.148 ns |
| 3 | 30 | arbiter owner through the host port into the branch register enables, -0.911 ns (17); spy control, -0.514 ns (11) |
| 4 | 11 | spy control into its side copies, -0.512 ns (9) |

    u_core.u_spy -> u_core.u_spy.g_side[*]: -0.351 ns
           0.40  +0.40  u_core.u_spy.request/Q
           1.45  +0.18  u_core.u_spy.read_stage/F
           2.93  +0.18  u_core.u_spy.mode_write/F
           4.24  +0.18  u_core.u_spy.respond_err/F
           6.04  +0.19  u_core.u_spy.g_side[0].u_write_capture.d/OFX
           6.62  +0.18  u_core.u_spy.entry_after_next/F
           8.67  +2.05  u_core.u_spy.g_side[0].u_entry_after.copy_q/M

The spy's run state logic decodes the registered request, then forms the
next state, the entry counters and the capture strobe in 6 to 8 LUTs, and
the side copies of the entry and strobes sit in the sides, about 2 ns of
routing away. The slice paths that failed in runs A and B (cell path into
the histogram) are gone, and the arbiter path is down to one seed.

The crossing check of seed 1 (`make cdc-check`) lists 2,345 crossing end
points with 4 failing:

    FAIL         phase_l    frame_l    _phase      1.000    0.890         u_clocks.u_cal_l.sample_phase
    FAIL         phase_r    frame_r    _phase      1.000    0.890         u_clocks.u_cal_r.sample_phase
    UNCLASSIFIED pin:eth_mdio core     _meta           -        -         u_eth.u_mac.u_regs.u_mdio.u_mdio_in.sync_meta
    FAIL         pin:flash_miso core   _miso       3.214    3.200         u_flash.sample_miso

* The phase reference sample of each frame calibration has 0 ns of routed
  offset, but the assumed 1.0 ns of insertion skew alone exceeds the
  0.89 ns window of the frame side. This is a finding against the
  specification's window, not against the layout (review finding F11).
* The MDIO input had no row in the crossing table. A row is added (one core
  cycle, two-flop synchronizer).
* The MISO register was placed with the flash controller in the middle, 40
  columns from the flash pins, and its path is 14 ps over the budget. The
  flash registers at the pins are now placed at the lower left corner.

## Run D

Netlist of `5051ca3` (41,125 LUT4 plus two per CCU2C, 43,972 flip-flops,
133 block RAMs), the RTL of the landing: the spy control registers its
address decodes beside the request, and the flash registers at the pins are
placed at the lower left corner.

| seed | core (120.25) | eth_tx (125) | eth_rx (125) | frame_l (80.17) | frame_r (80.17) | osc | ttc | jtck | hold | run time |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | **103.83** | 147.86 | 169.84 | 96.84 | 99.61 | 147.41 | 728.86 | 199.96 | pass | 33.9 min |
| 2 | **108.87** | 154.92 | 189.14 | 100.47 | 97.99 | 139.39 | 750.75 | 169.81 | pass | 78.2 min |
| 3 | **113.42** | 156.67 | 169.95 | 96.06 | 92.05 | 149.45 | 728.86 | 190.88 | pass | 43.9 min |
| 4 | **108.27** | 151.47 | 183.99 | 100.98 | 92.44 | 142.82 | 628.54 | 209.12 | pass | 32.6 min |

`scripts/slack_report.py`, core:

| seed | end points below 0 | worst groups |
|---|---|---|
| 1 | 45 | held BCID of the realignment through the spy's capture start into its side copies, -1.314 ns (14); arbiter into the branch registers, -0.732 ns (17) |
| 3 | 37 | the same spy path, -0.500 ns; spy control into its side copies, -0.261 ns (9); phase scan into the side hold registers, -0.198 ns (7); flash pin registers into the flash controller, -0.174 ns (8) |
| 4 | 24 | the same spy path, -0.919 ns (12), and into the spy answer, -0.545 ns (11) |
| 2 | 30 | the same spy path, -0.868 ns (12); spy playback copy into a slice, -0.706 ns; right register answer into the bridge, -0.282 ns |

    u_core.u_realign -> u_core.u_spy.g_side[*]: -0.919 ns
           0.40  +0.40  u_core.u_realign.hold_bcid/Q
           1.49  +0.18  u_core.u_spy.state_next/F
           2.12  +0.18  u_core.u_realign.hold_synced/F

The registered decodes removed the request path of run C, and the spy's
worst path now starts at the held BCID: its compare with the start BCID,
the capture start, the next state and the entry counters, into the side
copies. Run D is no better than run C; the best core figure of the four
attempts stays 115.37 MHz (run C, seed 2). What is left is one unit's run
state logic, 6 to 8 LUTs between registers and then a long route to the
sides, and the bus root's branch enables. Registering the BCID compares of
the spy (their operands change only at a hold load and a register write),
and predecoding the branch of a request before the root, are the next
changes. They were not made in this landing.

The crossing check of seed 1 (`make cdc-check`) lists 2,345 end points
with 2 failing, the two phase reference samples of review finding F11:

    FAIL         phase_l    frame_l    _phase      1.000    0.890         u_clocks.u_cal_l.sample_phase
    FAIL         phase_r    frame_r    _phase      1.000    0.890         u_clocks.u_cal_r.sample_phase
    PASS         pin:eth_mdio core       _meta       5.481    8.317         u_eth.u_mac.u_regs.u_mdio.u_mdio_in.sync_meta
    PASS         pin:flash_miso core       _miso       1.557    3.200         u_flash.sample_miso

The I/O timing check of seed 1 (`make io-timing`) passes: 75 pins, 73
budget rows, 0 failing. With the flash registers at the pins, the MISO path
went from 3.214 to 1.557 ns against 3.2, and the flash clock register to
USRMCLK from 3.738 (previous layout) to 1.878 ns against 4.5.

## Fallback image

The fallback image (`make fallback`, `IMAGE_FALLBACK=1`, seed 1 alone) was
placed and routed on the netlists of runs C and D. Core failed both times,
at 107.71 and 104.67 MHz, with every other clock passing, so `make
bitstream` refused it.

## Packing and the flash file

No seed meets every clock, so there is no bitstream of a closed seed and
`make flash-image` stops at the bitstream. To see that the routed design
packs and that the flash file assembles, `ecppack --compress` was run by
hand on the text configuration of run D seed 4 and of the fallback run D,
and `scripts/flash_image.py` put the two together. These files fail core
timing and are not images to load:

    field image    0x000000 to 0x221f6e
    fallback image 0x400000 to 0x621f6e
    jump           0xffff00, to 0x400000

## Out of context

`make ooc` at `60f9ec0` (the units' RTL is that of `5051ca3`), seed 1:

| unit | target MHz | Fmax MHz |
|---|---|---|
| `link_slice` | 160 | 193.95 |
| `select_side` | 160 | 263.23 |
| `select_middle` | 160 | 1041.67 |
| `selection` | 160 | 224.47 |
| `link_rx` | 107 | 135.12 |

`select_middle` registers its outputs only, and an out-of-context run does
not time paths from ports, so its figure is of its output registers alone.
Its compare and select are timed in the full device.

## Use per region

From the pre-placement report of run C (doc/floorplan.rst). Per unit, see
`runs/unit-use.md`.

| region | LUT4 used | FF used | block RAM used |
|---|---|---|---|
| left, with its slices and edge | 16,231 of 28,560 (57%) | 17,205 of 28,560 (60%) | 56 of 72 |
| right, with its slices and edge | 16,106 of 29,920 (54%) | 17,210 of 29,920 (58%) | 56 of 72 |
| middle | 10,200 of 25,160 (41%) | 8,299 of 25,160 (33%) | 21 of 64 |
| each slice region | 910 to 1,075 | 1,029 to 1,162 | 8 |

## Before and after

| | `9f0c95e` (runs/full-device-4.md) | run C | run D |
|---|---|---|---|
| seeds routed | 2 of 4 | 4 of 4 | 4 of 4 |
| best core, MHz | 104.04 | 115.37 | 113.42 |
| worst core, MHz | 79.74 | 103.20 | 103.83 |
| other clocks | pass on the routed seeds | pass on every seed | pass on every seed |
| crossing check, failing end points | not run | 4 of 2,345 | 2 of 2,345 |

The placement of run D seed 1 is in `full-device-5.png`.


