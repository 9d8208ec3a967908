# Full device after the phase loss fix of the readout

Run G lays out the RTL of `ad5e5f5`, which clears the ring readiness while
`core_phase_ok` is 0 and holds the local crossing count in a phase loss
(review finding L8). Nothing else changed against run E of
`runs/full-device-6.md`: the same flow, nextpnr-ecp5 0.11.1 with
`--placer static`, router1 and the per-slice floorplan. The four seeds of
each image ran side by side, eight nextpnr processes at once, beside
testbench runs on the same machine. No ECO or manual change of a layout was
made in this or any earlier run, so there is no script or patch to keep.

Synthesis counts 41,311 LUT4 plus two per CCU2C for the field image (49.4%)
and 41,422 for the fallback image, against 41,239 and 41,354 in run E;
43,595 flip-flops and 133 block RAMs in both, as before.

## Run G, field image

| seed | core MHz (slack ns) | eth_tx | eth_rx | frame_l | frame_r | osc, ttc, jtck | worst hold ns | run time |
|---|---|---|---|---|---|---|---|---|
| 1 | **105.55** (-1.157) | 154.18 | 186.19 | 102.05 | 82.23 | pass | 0.359 | 41.8 min |
| 2 | **117.66** (-0.182) | 146.58 | 185.32 | 94.08 | 83.28 | pass | 0.317 | 36.6 min |
| 3 | **112.82** (-0.547) | 160.10 | 182.62 | 99.30 | 83.39 | pass | 0.317 | 39.0 min |
| 4 | **119.37** (-0.060) | 159.62 | 178.70 | 102.89 | 86.61 | pass | 0.317 | 36.4 min |

## Run G, fallback image

| seed | core MHz (slack ns) | eth_tx | eth_rx | frame_l | frame_r | osc, ttc, jtck | worst hold ns | run time |
|---|---|---|---|---|---|---|---|---|
| 1 | **110.85** (-0.704) | 160.05 | 178.38 | 105.29 | 94.09 | pass | 0.359 | 40.9 min |
| 2 | **116.09** (-0.297) | 153.23 | 195.27 | 104.61 | 95.71 | pass | 0.359 | 39.0 min |
| 3 | **111.31** (-0.667) | 140.83 | 192.90 | 98.58 | 93.35 | pass | 0.317 | 39.7 min |
| 4 | **118.72** (-0.106) | 146.63 | 196.35 | 93.92 | 93.67 | pass | 0.359 | 35.9 min |

Both sign-off reports fail on core alone, as in run E. Every other clock
meets its constraint and hold is met in every domain on all eight layouts.
The committed seed 1 of the field image is the worst of its four. The
spread between seeds (105.55 to 119.37 MHz for one netlist) is again larger
than any change the fix could make, so the better seeds 2 and 4 are not a
gain of the fix.

`scripts/slack_report.py` on each routed seed (core, depth 3) finds 1 to 22
failing end points, in the groups that runs D to F already named:

    field 1: 22 below 0, worst -1.157 ns
    | -1.157 | 15 | u_core.g_slice[*].u_slice | u_core.g_slice[*].u_slice |
    | -0.617 |  7 | u_core.u_spy              | u_core.u_spy.g_side[*]    |
    field 2: 4 below 0, worst -0.182 ns (spy run state into its side copies)
    field 3: 4 below 0, worst -0.547 ns (spy run state into its side copies)
    field 4: 4 below 0, worst -0.060 ns (a slice's register node window)
    fallback 1: 3 below 0, worst -0.704 ns (message hand-off into the output spy's BCID history)
    fallback 2: 3 below 0, worst -0.297 ns (the same, then the spy)
    fallback 3: 1 below 0, worst -0.667 ns (output spy BCID history)
    fallback 4: 3 below 0, worst -0.106 ns (spy and realignment side copies into the slices)

The worst path of field seed 1 runs from a slice's `side_up` through the
realignment's side copy of the hold flag (2.85 ns of route to slice 11),
the slice's check and the cell path's `formed` and `full_next` into the
next slice, 7 LUT levels. No failing path touches the readout's readiness
or its local count.

## Crossing check and I/O timing, run G seed 1

| check | field image | fallback image |
|---|---|---|
| `make cdc-check` | 2,345 end points, 2 failing | 2,345 end points, 2 failing |
| worst hand-off path (`*_xfer`, with setup and 1.0 ns skew) | 5.216 ns against 14.26 ns | 5.494 ns against 14.26 ns |
| `flash_miso` (pin budget, no skew) | 1.577 ns against 3.2 ns | 1.555 ns against 3.2 ns |
| `make io-timing` | 75 pins, 106 rows pass, 0 failing | 75 pins, 106 rows pass, 0 failing |

The two failing end points are again the phase reference samples of the
frame calibrations (`u_cal_l.sample_phase`, `u_cal_r.sample_phase`, value
1.000 ns against the 0.89 ns window, review finding F11, open). The flash
clock takes 2.121 of its 4.5 ns in both images.

The sign-off and crossing verdicts of both images are failing, so
`bitstream` and `flash-image` have nothing to pack; they were not run on
these layouts. The placement of field seed 1 is in `full-device-7.png`.

Not run on these layouts: the netlist smoke case, out-of-context timing and
the training statistics.
