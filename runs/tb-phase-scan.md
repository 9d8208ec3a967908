# Phase scan of the link inputs on the whole board

The commissioning of the link inputs had only been run per unit: the eye
scan in the `link_rx` unit test and the reference phase scan in
`make unit-clocks-scan`. This record covers the first run of both on
`board_top` in the top-level testbench, with the arrival of the link pairs
moved by an insertion offset in the DELAYF model and swept over more than a
UI on each side.

All runs are Verilator 5.046 on commit `5871b65` (the testbench, the
DELAYF offset and the case). The next commit only raises the report limit
of the fault target and adds columns to the summary.

## Case and checks

`phase_scan` trains the links, commissions the read delay and lag windows,
runs the phase scan of the left and then the right reference (`PHASE_SCAN`
0 and 1, each read back as done and centred), and then stops ttc five
times, two orbits apart. Each outage relocks PLL L, R and C, recalibrates
both frame clocks at the stored settings and retrains every link. Links
have skews of 0 to 3 crossings, random phases and pair offsets, and traffic
at 30 % occupancy, 49,144 crossings in all.

`+link_insertion_ps_left=N` and `+link_insertion_ps_right=N` set the
insertion offset of the 14 DELAYF models of a side. At every rising edge of
a link's lock, `link_eye` takes the phase of each pair from the next edge
clock edge and the next pin edge and checks three things:

- the `LINK_STATUS` tap equals the DELAYF tap,
- the tap is the result of the specification's eye scan from the tap of
  the search round that found the pair, with the 60 ps window of the
  IDDR71B model and a failing step wherever the sample edge takes another
  bit,
- the tap lies within 2.5 taps of the middle of the clean taps around it
  (5 taps when the scan started inside the window).

The testbench also checks that every pair was checked at every lock (six
here), and the latency of the first data message after each ttc start
against the latency of the run. `make tb-phase-scan` runs the case at eight
offsets a side, 0 to 1,785 ps in steps of 255 ps, the left rising while the
right falls, and `scripts/phase_scan_summary.py` judges every log again.

## Results, seed 1

`make tb-phase-scan SEED=1` (two runs at a time, about 10 minutes each).
Two of the runs were stopped by a signal from outside the target at
crossing 31,100, and we ran them again by hand with the command line of
the target:

| left, ps | right, ps | checks | tap, link 0 pair 0 | tap, link 7 pair 0 | scans not from tap 64 | scans from inside the window | worst sample offset from the bit centre, ps | latency after the five relocks | result |
|---|---|---|---|---|---|---|---|---|---|
| 0 | 1,785 | 50,226 passed, 0 failed | 86 | 91 | 6 | 0 | 57.5 | 5 of 5 at 313,658.4 ps | pass |
| 255 | 1,530 | 50,226 passed, 0 failed | 76 | 34 | 17 | 1 | 165.1 | 5 of 5 | pass |
| 510 | 1,275 | 50,224 passed, 2 failed | 66 | 40 | 16 | 2 | 175.3 | 5 of 5 | fail |
| 765 | 1,020 | 50,226 passed, 0 failed | 56 | 52 | 18 | 0 | 124.0 | 5 of 5 | pass |
| 1,020 | 765 | 50,226 passed, 0 failed | 46 | 62 | 0 | 0 | 46.4 | 5 of 5 | pass |
| 1,275 | 510 | 50,226 passed, 0 failed | 36 | 72 | 22 | 2 | 202.0 | 5 of 5 | pass |
| 1,530 | 255 | 50,226 passed, 0 failed | 93 | 82 | 14 | 0 | 237.4 | 5 of 5 | pass |
| 1,785 | 0 | 50,226 passed, 0 failed | 86 | 91 | 8 | 0 | 342.4 | 5 of 5 | pass |

Each run made 168 eye checks (28 pairs at 6 locks). A scan not from tap 64
follows a search that failed at tap 64 inside the window or a failed word
check. The summary (`build/tb/phase_scan/sweep_seed1/summary.md`) fails on
the one failing run and passes the other seven.

The taps of link 0 pair 0 and link 7 pair 0 follow the offset by about 10
taps per 255 ps and wrap by one UI (71.3 taps), where the training takes
the next bit with the slip. Every run kept the latency of
313,658.4 ps (12.5714 crossings) from the ttc edge after all five relocks,
and 12.2893 crossings from the first bit of the earliest link, whatever
the offset. From one log:

    latency after the ttc start of crossing 15091: first data crossing 18267, 313658.400 ps from the ttc_clk edge, 306620.400 ps from the earliest link
    ...
    latency after the ttc start of crossing 43536: first data crossing 46779, 313658.400 ps from the ttc_clk edge, 306620.400 ps from the earliest link
    eye checks: at least 6 locks on every enabled pair, 6 and 6 trainings expected left and right

## Seeds 2 and 3, and the case at zero offset

The same eight runs on seeds 2 and 3, and the case at zero offset on
seeds 2 and 3, ran in one queue of three with the command line of the
target, and `scripts/phase_scan_summary.py` judged each sweep. The case at
zero offset on seed 1 is the `phase_scan` line of the cases below.

| run | passed | failed runs | failing pair, crossing | tap, rule |
|---|---|---|---|---|
| sweep, seed 1 | 7 of 8 | 510 / 1,275 ps | link 13 pair 0, 38410 | 95, 97 |
| sweep, seed 2 | 5 of 8 | 510 / 1,275 ps | link 13 pair 0, 38476 | 94, 97 |
| | | 1,275 / 510 ps | link 7 pair 0, 45257 | 60, 72 |
| | | 1,530 / 255 ps | link 6 pair 0, 23751 | 66, 52 |
| sweep, seed 3 | 6 of 8 | 510 / 1,275 ps | link 13 pair 0, 38076 | 94, 97 |
| | | 1,785 / 0 ps | link 9 pair 0, 23707 | 58, 52 |
| case at 0 / 0 ps, seeds 1, 2, 3 | 2 of 3 | seed 3 | link 9 pair 0, 23707 | 58, 52 |

Every failing run fails exactly the two eye checks of one pair at one
lock, and in every one the other pair of the link was found at tap 64
inside its sampling window at that lock (next section). All 26 runs kept
313,658.4 ps after all five relocks. The largest sample offset from the
bit centre among the passing checks was 409.0 ps, on a pair whose search
went on to tap 96 after a failed word check and whose eye was then cut at
tap 127 (clean taps 91 to 127, tap 107).

## The failing eye checks

The run at 510 ps left and 1,275 ps right on seed 1 fails two eye checks,
on link 13 pair 0 after the fourth relock:

    eye link 13 pair 1 crossing 38410: tap 93, register 93, scan from tap 64 gives 93 or 34, start in the window, clean taps 65 to 127, sample 127.3 ps from the bit centre
    eye link 13 pair 0 crossing 38410: tap 95, register 95, scan from tap 96 gives 97 or 97, start         clean, clean taps 69 to 127, sample 175.3 ps from the bit centre
    FAIL eye link 13 pair 0 crossing 38410: tap 95 is the eye scan result 97 or 97 from tap 96

Pair 1 was found at tap 64, which lies inside the sampling window at this
offset, so its slip search passed on random bits. `link_rx` judges the
eye scan of one pair only on the words that the other pair recognises as
alignment IDLE words. With pair 1 sampling at random, few words are
judged, the step at tap 68 (inside the window of pair 0) showed no error,
and the lower edge was taken one step further down. In a run with the old
relock spacing and an earlier form of the check (below) the same cause gave
a worse result, where no word was judged for 64 crossings and the step
counted as an error:

    eye link 8 pair 1 crossing 27088: tap 93, register 93, scan from tap 64 gives 63, tap 64 in the window, clean taps 67 to 127, sample 174.0 ps from the bit centre
    eye link 8 pair 0 crossing 27088: tap 62, register 62, scan from tap 64 gives 48, tap 64         clean, clean taps 15 to 81, sample -355.1 ps from the bit centre

We have not changed the RTL. The failures stay in the sweep and in the
case on seed 3, and the weakness is listed below. The shortest
reproduction is the case itself at zero offset on seed 3, which is what
`make tb-verilator CASE=phase_scan SEED=3` runs at `5871b65`. We ran the
same binary by hand on the stimulus of the sweep folder with both offsets
at 0, and it fails with

    FAIL eye link 9 pair 0 crossing 23707: tap 58 is the eye scan result 52 or 52 from tap 64
    FAIL eye link 9 pair 0 crossing 23707: tap 58 lies within 5 half taps of the middle of the clean taps 19 to 85

while pair 1 of link 9 was found at tap 64 inside the window at the same
lock. Pair 0 then samples 148.1 ps early in the bit, where the tap of the
rule samples 1.9 ps from its centre, as it does at the other five locks.

## Fixes on the way

The first runs failed for reasons of the case and the check, which we
fixed before the results above:

| first result | cause | fix |
|---|---|---|
| `PHASE_SCAN` read 0x04770002, expected 1 | bits 2:0 are busy, done and failed, not a code | expect bit 1 (done) and bits 5:4 of the side |
| 2 more checks in every case | the offset plusargs were checked when absent | checked only when given |
| tap 95 in clean taps 68 to 127 failed at 2 taps | at tap 127 the upper edge is the last clean tap itself | tolerance 2.5 taps, derived in `link_eye` |
| tap 93 from a start at tap 64 inside the window | the scan fails where the sample edge takes another bit, not only in the window | the check follows the bit, and allows both bits beside a window start |
| tap 105 after a restart, rule check failed | the search moved to tap 96 after a failed word check | the start is read from the search round of the pair |
| link 1 not locked before the next outage | outages one orbit apart leave under 3,500 crossings, the bound is 4,096 after calibration | outages two orbits apart |

## Planted faults

`make tb-phase-scan-faults SEED=1` builds a copy of the design with one
fault, runs the case at 900 ps left and 1,350 ps right, and requires a
failing run, at least one failure of the planted kind and a failing
summary. `off_centre` ran at `5871b65`, the other two at `17bbadb`.

| fault | planted in | what must fail | result |
|---|---|---|---|
| `off_centre` | `rtl/link_rx.sv`: the centre is taken 10 taps above the middle of the edges | an eye check | caught, 49,890 passed, 336 failed, every check of the rule and of the middle at all 168 locks |
| `relock_phase` | `rtl/frame_phase_cal.sv`: the labels are never swapped, so a calibration that starts in the even class ends 1 UI late | the latency | caught, 47,382 passed, 2,886 failed |
| `no_insertion` | `sim/ecp5/DELAYF.sv`: the insertion offset is dropped | an eye check | caught, 49,890 passed, 336 failed |

The first fault leaves every word clean, because a sample 10 taps
(250 ps) from the centre still lies about 0.58 ns from the window of the
model, so only the eye check finds it:

    FAIL eye link 12 pair 1 crossing 1604: tap 76 is the eye scan result 66 or 66 from tap 64

The second changes the latency at the first relock, by exactly one UI, and
not at the others:

    latency after the ttc start of crossing 15091: first data crossing 18267, 315440.550 ps from the ttc_clk edge, 308402.550 ps from the earliest link
    latency after the ttc start of crossing 22123: first data crossing 25395, 313658.400 ps from the ttc_clk edge, 306620.400 ps from the earliest link
    FAIL latency of 27458 data messages within 10 ps (worst 1782.150 ps off, crossing 18267)

It also flags the left links in many messages. A first run of the target
with the report limit at 1,000 printed only the first 999 message failures
and not the latency failures behind them, so the target reported this
fault as "fails, but not with the planted failure". The target now prints
every failure.

The third shows that the eye check depends on the offset it is given. With
the DELAYF ignoring 900 and 1,350 ps, all 168 locks fail both checks, for
example

    FAIL eye link 11 pair 1 crossing 1569: tap 72 is the eye scan result 88 or 88 from tap 64

The summary script failed on the log of each fault. It also failed on the
first sweep logs, whose eye lines it could not read (the testbench pads
the word after "start" to a fixed width, which the script now accepts).

## Receiver change

The same build ran every case of `TB_CASES` on seed 1
(`make tb-verilator CASE=name SEED=1`, two at a time) after the message and
readout receivers were moved onto one bit-recovery module. Every case
passed, each with the check count of the earlier run records where they
give one (none gives one for `side_loss`, and `phase_scan` is new):

| case | checks | run time |
|---|---|---|
| smoke | 39,348 passed, 0 failed | 403 s |
| smoke_port | 8,589 passed, 0 failed | 81 s |
| orbit | 16,024 passed, 0 failed | 169 s |
| errors | 17,961 passed, 0 failed | 172 s |
| resets | 25,814 passed, 0 failed | 292 s |
| ttc_loss | 40,823 passed, 0 failed | 433 s |
| no_tables | 8,453 passed, 0 failed | 89 s |
| readout_short | 18,562 passed, 0 failed | 147 s |
| burst | 14,436 passed, 0 failed | 141 s |
| depth | 20,615 passed, 0 failed | 185 s |
| readout_reset | 16,481 passed, 0 failed | 157 s |
| histogram | 41,895 passed, 0 failed | 402 s |
| spy | 37,139 passed, 0 failed | 378 s |
| latency_worst | 9,792 passed, 0 failed | 32 s |
| latency_best | 9,792 passed, 0 failed | 30 s |
| side_loss | 32,066 passed, 0 failed | 316 s |
| phase_scan | 50,226 passed, 0 failed | 504 s |

We also built the testbench of `a264fca`, before the change, and ran
`smoke_port` and `readout_short` on it. Their `captured.txt` files and
logs are identical to those of the new build, readout statistics
included.

## Not checked

- The insertion offset is the same for every pair of a side. Pair offsets
  within a cable come from the scenario's random pair offsets only.
- The core reference was not scanned, because a core scan sends IDLE until
  the next BC reset, which the model does not describe. The reference
  insertion offsets of `unit-clocks-scan` were not applied at the top level,
  so every side scan started at setting 0 with its reference at the static
  phase. The scans were read back only as done and centred, and their edges
  and stored settings were not read.
- The rule check takes the start of the scan from `found_step` of the RTL.
  A search that starts at a wrong tap would only be seen by the check of
  the middle.
- A scan whose eye is cut at tap 127 (or 0) centres on the taps it can
  reach, not on the bit. With a start at tap 96 after a restart this left
  samples up to 409.0 ps from the bit centre, with a start inside the
  window up to 202.0 ps. The IDDR71B model has an eye of the UI less
  120 ps, wider than the 0.89 ns of the interface note, and what this does
  to a real eye was not studied.
- The eye scan of one pair relies on the other pair to recognise alignment
  words (the failure above). That is a weakness of `link_rx` against the
  specification's rule, which counts the alignment words, and it is not
  fixed.
- Relocks were ttc outages only. The PLL unlock of one side is modelled for
  frame_r only, and a frame_l PLL unlock was not used.
- The model's drift is 0 in the case, and the eye check assumes it.
- The case ran in Verilator only. Icarus compiled the new testbench and ran
  `smoke_port` (`make tb-icarus CASE=smoke_port`, 8,589 passed, 0 failed,
  8 min 29 s), which covers the new receivers in the four-state run.
- `make tb-selftest` (mock board and transmitter check, both simulators)
  passed 48 of 48 with the new receivers, and `make model-test` passed
  159 of 159 with the new case listed. `make test` as a whole was not run.
