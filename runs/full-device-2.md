# Core closure: three attempts, sign-off passes

The first full-device run (`full-device-1.md`) missed core on every seed
(105.27 to 112.99 MHz against 120.25 MHz) through the register access of
`core_regs`. Every core end point with less than 1 ns of slack was traced on
all four seeds with the flow's own timer, giving four path families:

| family | LUT levels | worst slack, seeds 1 / 2 / 3 / 4 (ns) |
|---|---|---|
| address → table decode → readback select and write targets (cell_path's link compare folded in) | 7 to 8 | -0.53 / -1.18 / -0.77 / -0.87 |
| the same decode → bus state, error, configuration registers | 6 to 7 | -0.13 / +0.44 / +0.04 / +0.06 |
| last OR of the readback and its steady compare | 5 | -0.30 / -0.29 / -0.14 / +0.19 |
| realignment target → slot address (carry chain) | 4 to 6 | -0.40 / -0.20 / -0.50 / -0.18 |

## Attempts

| run | change | core, seeds 1 / 2 / 3 / 4 (MHz) | sign-off |
|---|---|---|---|
| 1 | register access as built | 112.99 / 105.27 / 110.07 / 108.87 | FAIL |
| 2 | decode into one-hot registers, readback OR in three stages, table port and write registered in cell_path | 122.53 / 115.83 / 114.40 / 123.87 | PASS |
| 3 | run 2 plus the access error split into per-class flags | 117.27 / 116.20 / 119.36 / 115.96 | FAIL, reverted |

The register bus has free latency, so run 2 adds cycles only there: writes
ack after 4 cycles and reads after 6 to 14, within the 16 of the interface
note. The trigger pipeline is unchanged. Run 3 left the decode as deep as
before and lost on every seed, so the code went back to run 2. The final
run below was made from the committed code (`1119ec5`) in a clean build
folder and gives run 2's figures exactly.

## Final run, commit 1119ec5

    Sign-off: PASS (committed seed 1 passes, other seeds passing: 4, seeds not reported: none)

| seed | runtime | core | frame_l | frame_r | jtck | osc | worst hold slack |
|---|---|---|---|---|---|---|---|
| 1 | 611 s | 122.53 | 124.16 | 123.67 | 183.89 | 149.14 | 0.359 ns |
| 2 | 598 s | 115.83 (fail) | 122.79 | 114.35 | 194.63 | 152.46 | 0.359 ns |
| 3 | 614 s | 114.40 (fail) | 121.07 | 123.87 | 173.40 | 153.54 | 0.359 ns |
| 4 | 606 s | 123.87 | 126.95 | 119.62 | 199.36 | 147.84 | 0.359 ns |

Use on every seed: 28,032 LUT4, 26,703 flip-flops, 140 LUT RAM write ports,
14 of 208 block RAMs, 4 of 4 PLLs, 1 of 2 DCSC. `runs/full-device-2.png` is
the placement of seed 1, with the link receivers of each side beside their
banks.

Core passes on seeds 1 and 4 with 0.156 and 0.244 ns of slack, which is
thin. What remains on seeds 2 and 3 is the decode stage itself
(`access_addr` to the one-hot registers, still 7 LUTs after synthesis merges
it with the cell path's link compare, -0.42 ns on seed 3) and the
realignment slot address (-0.32 ns on seed 2). Registering the orbit-end
room of the target at the trigger edge would take two LUT levels off the
latter without changing a stage count; it is not done yet.

## Crossings and bitstream

    cdc_check: 2010 crossing end points, 0 failing, 0 missed, 0 without delay

The first check of this run failed 35 end points from core into osc (the
snapshot request, `TTC_STABLE` and the reset bits), which the crossing table
did not list; the table now names osc among the destinations of those two
methods and the check passes. The worst message hand-off path is 6.01 ns
against 13.5 ns, the worst realignment read 1.12 ns against 8.32 ns (with an
assumed 1.0 ns for the LUT RAM write), and the three phase references reach
their sampling registers with 0 ns of modelled offset, because nextpnr counts
every global as 0 ns. The bitstream packs with ecppack.

## Out of context

`ooc-core` (board_core at 160 MHz): 130.86 MHz, limited inside `ttc_unit`
(`ph_next` to the clock enable of `phase_errors`). It misses the third of
margin that the team sets for a unit; the full device still closes on two
seeds.
