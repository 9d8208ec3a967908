# Full device after the RTL repairs

Place and route of the field image and of the fallback image after five
faults of the RTL were mended (spy restart, IDLE during a frame
calibration, end of a side scan, first accept after the first BC reset,
commands while ttc is lost) and after the crossing check and the fallback
flow were corrected. nextpnr-ecp5 0.11.1, `--placer static`, router1, the
per-slice floorplan of run D. The four seeds of each image ran side by side,
eight nextpnr processes at once, with testbench runs on the same machine.

| run | netlist | what changed against run D |
|---|---|---|
| E | RTL of `1999e20` | the five repairs; the fallback image now gets the same sign-off, crossing check and I/O timing check as the field image |
| F | E with the spy's BCID start compares registered (trial, not merged) | one change for timing, see below |

## Run E, field image

| seed | core MHz (slack ns) | eth_tx | eth_rx | frame_l | frame_r | osc, ttc, jtck | worst hold ns | run time |
|---|---|---|---|---|---|---|---|---|
| 1 | **111.97** (-0.614) | 151.68 | 183.69 | 120.51 | 102.12 | pass | 0.359 | 23.2 min |
| 2 | **109.11** (-0.848) | 152.84 | 173.31 | 112.87 | 100.21 | pass | 0.359 | 17.5 min |
| 3 | **109.53** (-0.813) | 145.48 | 179.66 | 111.05 | 95.23 | pass | 0.317 | 18.9 min |
| 4 | **112.33** (-0.585) | 153.33 | 180.47 | 113.26 | 99.87 | pass | 0.359 | 19.7 min |

## Run E, fallback image

| seed | core MHz (slack ns) | eth_tx | eth_rx | frame_l | frame_r | osc, ttc, jtck | worst hold ns | run time |
|---|---|---|---|---|---|---|---|---|
| 1 | **106.35** (-1.086) | 146.43 | 176.30 | 110.61 | 100.98 | pass | 0.317 | 17.8 min |
| 2 | **107.75** (-0.964) | 156.30 | 191.13 | 108.13 | 116.43 | pass | 0.359 | 17.6 min |
| 3 | **116.62** (-0.258) | 157.68 | 188.47 | 106.24 | 109.90 | pass | 0.359 | 17.6 min |
| 4 | **110.35** (-0.745) | 153.05 | 186.39 | 109.09 | 106.62 | pass | 0.317 | 17.8 min |

Both sign-off reports fail on core alone: every other clock meets its
constraint and hold is met in every domain on all eight layouts. Synthesis
counts 41,239 LUT4 plus two per CCU2C for the field image (49.3%) and 41,354
for the fallback image; 43,595 flip-flops and 133 block RAMs in both.

The router finished in 18 to 23 minutes a seed, against 33 to 78 minutes in
runs C and D. Both runs used the same options and floorplan, and the
machine was less loaded; the cause was not traced further.

From `scripts/slack_report.py` on the routed seeds of the field image, the
failing core end points fall in the same groups as in run D:

    seed 1: 13 end points below 0, worst -0.614 ns
    | -0.614 | 10 | u_core.u_realign | u_core.u_spy.g_side[*] |
    | -0.026 |  2 | u_core.u_rst_mid | u_core.u_regs |
    | -0.006 |  1 | u_core.u_spy     | u_core.u_spy.g_side[*] |
    seed 2: 30 end points below 0, worst -0.848 ns (spy run state, the
            register response tree into the Ethernet bridge, the arbiter)
    seed 4: 11 end points below 0, worst -0.585 ns, all u_realign -> spy side copies

The worst path of seed 1 runs from `hold_synced` and `hold_bcid` of the
read sequence through the BCID compare of the spy's start, the run state
and `entry_after_next` into the side copies, 8 LUT levels with 2.05 ns of
route to the side.

## Crossing check and I/O timing, run E seed 1

| check | field image | fallback image |
|---|---|---|
| `make cdc-check` | 2,345 end points, 2 failing | 2,345 end points, 2 failing |
| worst hand-off path (`*_xfer`, with setup and 1.0 ns skew) | 5.565 ns against 14.26 ns | 4.882 ns against 14.26 ns |
| `flash_miso` (pin budget, no skew) | 1.555 ns against 3.2 ns | 1.606 ns against 3.2 ns |
| `make io-timing` | 75 pins, 106 rows pass, 0 failing | 75 pins, 106 rows pass, 0 failing |

The two failing end points are the phase reference samples of the frame
calibrations (`u_cal_l.sample_phase`, `u_cal_r.sample_phase`), whose 0.89 ns
window the assumed skew alone exceeds (review finding F11, open). With the
corrected check the 156 hand-off end points of each image are held to
14.26 ns with setup and skew, 13.26 ns for the bare path, and the longest is
5.565 ns.

The field image's `bitstream` target stops on the failing sign-off verdict,
and so does the fallback image's, so no flash file was written.

## Trial F: spy BCID compares registered

`form_bcid` is loaded one cycle before `form_strobe` and held to R+3, so the
two compares of the spy's start (with `SPY_BCID` and with the crossing before
it) were registered a cycle ahead, with a `SPY_BCID` write of that cycle
compared at its new value. The spy unit test and the restart test passed
(1,719,924 and 57,663 checks), once the unit test's driver held `form_bcid`
from R+1 as the RTL structure note states.

| seed | field core MHz | fallback core MHz |
|---|---|---|
| 1 | 108.13 | 115.02 |
| 2 | 105.25 | **121.18**, every clock and hold met |
| 3 | 111.27 | 119.18 |
| 4 | 104.42 | 117.84 |

The spy group left the failing paths of the field image, but seeds 1 and 4
then failed on the arbiter's pair and claim tracking (57 end points,
-0.931 and -1.260 ns from the Ethernet bridge's request through the pair
compare into the tracking registers, review finding F10) and on the
arbiter into the bus root. The field image got worse on three seeds and the
fallback image better on all four, so the spread between seeds is larger
than the gain, and the change was not merged. The next attempt needs the
arbiter's Ethernet check out of the grant cycle as well as the registered
spy compares; F10 records why that costs a cycle per block-read word.

Not run on these layouts: the netlist smoke case, out-of-context timing and
the training statistics.
