# Full device after the phase loss fixes of the readout

Two layouts of the readout's phase loss fixes (review finding L8). Run G
lays out the RTL of `ad5e5f5`, which clears the ring readiness while
`core_phase_ok` is 0 and held the local crossing count in a phase loss. The
top-level case `core_scan_accepts` then showed that an event being sent at
a loss was still split by readout IDLE words, so `6547b66` lets the
serializer go on through the loss and runs the local count as before, and
run H lays that out. Nothing else changed against run E of
`runs/full-device-6.md`: the same flow, nextpnr-ecp5 0.11.1 with
`--placer static`, router1 and the per-slice floorplan. The four seeds of
each image ran side by side, eight nextpnr processes at once, beside
testbench runs on the same machine. No ECO or manual change of a layout was
made in this or any earlier run, so there is no script or patch to keep.

| run | RTL | field LUT4 + 2 per CCU2C | fallback |
|---|---|---|---|
| E | `1999e20` | 41,239 | 41,354 |
| G | `ad5e5f5` | 41,311 | 41,422 |
| H | `6547b66` | 41,125 (49.2%) | 41,276 |

Both images keep 43,595 flip-flops and 133 block RAMs.

## Run H, field image

| seed | core MHz (slack ns) | eth_tx | eth_rx | frame_l | frame_r | osc, ttc, jtck | worst hold ns | run time |
|---|---|---|---|---|---|---|---|---|
| 1 | **113.21** (-0.516) | 152.95 | 160.98 | 89.58 | 107.71 | pass | 0.359 | 53.4 min |
| 2 | **109.49** (-0.816) | 165.73 | 169.61 | 96.93 | 104.20 | pass | 0.317 | 44.6 min |
| 3 | **115.92** (-0.310) | 154.49 | 171.94 | 90.16 | 107.97 | pass | 0.317 | 42.2 min |
| 4 | **115.74** (-0.323) | 152.77 | 188.47 | 96.69 | 104.11 | pass | 0.317 | 50.1 min |

## Run H, fallback image

| seed | core MHz (slack ns) | eth_tx | eth_rx | frame_l | frame_r | osc, ttc, jtck | worst hold ns | run time |
|---|---|---|---|---|---|---|---|---|
| 1 | **119.67** (-0.039) | 145.22 | 193.54 | 109.49 | 100.36 | pass | 0.317 | 46.9 min |
| 2 | **107.15** (-1.016) | 154.46 | 181.75 | 113.77 | 81.93 | pass | 0.317 | 40.5 min |
| 3 | **115.70** (-0.326) | 142.09 | 175.72 | 113.28 | 83.79 | pass | 0.317 | 40.7 min |
| 4 | **116.71** (-0.251) | 158.63 | 180.28 | 116.10 | 99.23 | pass | 0.359 | 77.0 min |

Fallback seed 4 spent 77 minutes, most of it in the router at 18,000 to
43,000 unrouted arcs; the other seven finished in 42 to 53 minutes with
testbench runs on the machine.

Both sign-off reports fail on core alone, as in runs E and G. Every other
clock meets its constraint and hold is met in every domain on all eight
layouts. `scripts/slack_report.py` (core, depth 3) finds these groups:

    field 1: 9 below 0, worst -0.516 ns
    | -0.516 | 7 | u_core.u_spy              | u_core.u_spy.g_side[*] |
    | -0.145 | 1 | u_core.g_slice[*].u_slice | u_core.u_regs          |
    | -0.015 | 1 | u_flash                   | u_eth.u_mac.u_regs     |
    field 2: 16 below 0, worst -0.816 ns (realignment into the spy's side copies, 11; flash into the register root)
    field 3: 9 below 0, worst -0.310 ns (realignment into the spy's side copies)
    field 4: 3 below 0, worst -0.323 ns (the same, and a slice into the register root)
    fallback 1: 1 below 0, worst -0.039 ns (realignment's hold_bcid into the spy's side copies)
    fallback 2: 13 below 0, worst -1.016 ns (realignment into the spy's side copies, 11)
    fallback 3: 6 below 0, worst -0.326 ns (spy run state into its side copies)
    fallback 4: 3 below 0, worst -0.251 ns (spy's answer error flag into its side copies)

No failing group of runs G and H starts or ends in the readout. The spread
between seeds of one netlist (105.55 to 119.37 MHz in run G, 107.15 to
119.67 MHz in run H) is larger than any change of the two fixes, and the
groups are those of runs D to F: the spy's BCID start compare and run state
into its side copies, and the register root.

## Crossing check and I/O timing, run H seed 1

| check | field image | fallback image |
|---|---|---|
| `make cdc-check` | 2,345 end points, 2 failing | 2,345 end points, 2 failing |
| worst hand-off path (`*_xfer`, with setup and 1.0 ns skew) | 5.549 ns against 14.26 ns | 5.316 ns against 14.26 ns |
| `flash_miso` (pin budget, no skew) | 1.592 ns against 3.2 ns | 1.559 ns against 3.2 ns |
| `make io-timing` | 75 pins, 106 rows pass, 0 failing | 75 pins, 106 rows pass, 0 failing |

The two failing end points are again the phase reference samples of the
frame calibrations (`u_cal_l.sample_phase`, `u_cal_r.sample_phase`, 1.000 ns
against the 0.89 ns window, review finding F11, open). The flash clock
takes 2.121 of its 4.5 ns in the field image and 2.104 in the fallback
image.

The sign-off and crossing verdicts of both images fail, so `bitstream` and
`flash-image` have nothing to pack; they were not run. The placement of
field seed 1 of run H is in `full-device-7.png`.

## Run G, the readiness fix alone

Field image:

| seed | core MHz (slack ns) | eth_tx | eth_rx | frame_l | frame_r | osc, ttc, jtck | worst hold ns | run time |
|---|---|---|---|---|---|---|---|---|
| 1 | **105.55** (-1.157) | 154.18 | 186.19 | 102.05 | 82.23 | pass | 0.359 | 41.8 min |
| 2 | **117.66** (-0.182) | 146.58 | 185.32 | 94.08 | 83.28 | pass | 0.317 | 36.6 min |
| 3 | **112.82** (-0.547) | 160.10 | 182.62 | 99.30 | 83.39 | pass | 0.317 | 39.0 min |
| 4 | **119.37** (-0.060) | 159.62 | 178.70 | 102.89 | 86.61 | pass | 0.317 | 36.4 min |

Fallback image:

| seed | core MHz (slack ns) | eth_tx | eth_rx | frame_l | frame_r | osc, ttc, jtck | worst hold ns | run time |
|---|---|---|---|---|---|---|---|---|
| 1 | **110.85** (-0.704) | 160.05 | 178.38 | 105.29 | 94.09 | pass | 0.359 | 40.9 min |
| 2 | **116.09** (-0.297) | 153.23 | 195.27 | 104.61 | 95.71 | pass | 0.359 | 39.0 min |
| 3 | **111.31** (-0.667) | 140.83 | 192.90 | 98.58 | 93.35 | pass | 0.317 | 39.7 min |
| 4 | **118.72** (-0.106) | 146.63 | 196.35 | 93.92 | 93.67 | pass | 0.359 | 35.9 min |

Run G also failed on core alone on all eight layouts, with 1 to 22 failing
end points a seed in the same groups (field seed 1 from a slice's
`side_up` through the realignment's hold flag copy into the next slice's
cell path, 2.85 ns of route).

Crossing check and I/O timing of run G, seed 1:

| check | field image | fallback image |
|---|---|---|
| `make cdc-check` | 2,345 end points, 2 failing | 2,345 end points, 2 failing |
| worst hand-off path (`*_xfer`, with setup and 1.0 ns skew) | 5.216 ns against 14.26 ns | 5.494 ns against 14.26 ns |
| `flash_miso` (pin budget, no skew) | 1.577 ns against 3.2 ns | 1.555 ns against 3.2 ns |
| `make io-timing` | 75 pins, 106 rows pass, 0 failing | 75 pins, 106 rows pass, 0 failing |


Not run on runs G and H: the netlist smoke case, out-of-context timing and
the training statistics.
