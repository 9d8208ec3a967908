# Latency at the worst and best arrival phase

The specification derived 13.4 crossings from the earliest link at the worst
arrival phase, but `burst` measured 13.5610 (`runs/tb-cases-2.md`). We
looked for the cause, built one case at the worst phase and one at the best,
and corrected the derivation ("Latency" in the specification).

All runs are Verilator 5.046 on `board_top` at `0f7f321` with the two new
cases and the testbench report of this record,
`make tb-verilator CASE=name SEED=n TB_JOBS=2 TB_ARGS=+link_status`, two at
a time. `burst` also ran with `+tb_verbose` to show each commissioning step.

## Cause

`burst` ran outside the stated skew. Its `delays.txt` puts link 10 at skew 0
and 259 ps, and link 13 at skew 4, 16,589 ps and a pair 1 offset of
1,158 ps. The latest pair therefore starts 117,547.4 ps after the crossing
and the earliest 259 ps, 4.7009 crossings apart. The model draws a whole
skew of 0 to 4 crossings and, on top of it, a phase of 0 to 24,950 ps for
every link, so the spread of a case can reach almost 5 crossings. Eleven of
the fifteen cases are above 4, from the same arithmetic on their
`delays.txt`:

| case | spread, crossings | case | spread, crossings |
|---|---|---|---|
| readout | 4.8825 | depth | 4.6264 |
| errors | 4.7985 | ttc_loss | 4.5709 |
| resets | 4.7572 | spy_full | 4.5139 |
| burst | 4.7009 | smoke, smoke_port | 4.4931 |
| readout_reset | 4.6576 | histogram | 4.1765 |
| readout_short | 4.0467 | spy | 3.9088 |
| no_tables | 3.5727 | orbit | 3.5628 |

The read delay is the one the commissioning rule gives. At 22 the links
with the latest words count read mismatches, at 23 none do, and 24 is set:

    READ_DELAY 22
    step at crossing 6060, counter 0e: 70 0 0 0 0 0 0 0 0 0 0 0 70 70
    commissioned at crossing 7326: READ_DELAY 24, lags 0 2 4 3 4 3 4 1 1 4 5 1 0 0

The derivation was wrong as well, which the worst-phase case shows inside
the stated skew. Its terms add up to 132.9 UI, not the 131 UI it gave, and
they do not follow the RTL. The word register takes a word only once a
crossing, at a B edge, so a word whose frame B leaves the IDDR71B at a B
edge waits a whole crossing. The buffer is written a frame after the table
said, on a B edge. The corrected chain gives 132.93 UI (9.50 T) from the
latest pair and 13.50 T at exactly 4 crossings of skew. It reproduces the
ttc-edge latency of every case in `runs/tb-cases-2.md` (190 UI, and 176 UI
for `no_tables`) from the arrival of its latest pair.

## Cases

`latency_worst` and `latency_best` place every link at one phase, with
skews of 0 to 4 whole crossings and no pair offset, so the spread is exactly
4 crossings. The worst phase (2,039.3 ps) puts the transition 75 ps below
tap 64, just outside the 60 ps window of the IDDR71B model, so the training
keeps the latest eye and samples the last bit 1 UI after an A edge. The best
phase (1,889.3 ps) ends the eye 75 ps above tap 64 and samples the last bit
on an A edge. Three read lines in each case pin the frame and the tap range
of the latest links.

| case | seed | checks | READ_DELAY | from the ttc edge | from the earliest pair | from the latest pair | spread | taps, slip, frame A | run time |
|---|---|---|---|---|---|---|---|---|---|
| latency_worst | 1 | 9,792 passed, 0 failed | 24 | 338,608.5 ps | 13.4897 | 9.4897 | 4.0000 | 93, 6, A edge | 28 s |
| latency_worst | 2 | 9,792 passed, 0 failed | 24 | 338,608.5 ps | 13.4897 | 9.4897 | 4.0000 | 93, 6, A edge | 24 s |
| latency_worst | 3 | 9,792 passed, 0 failed | 24 | 338,608.5 ps | 13.4897 | 9.4897 | 4.0000 | 93, 6, A edge | 28 s |
| latency_best | 1 | 9,792 passed, 0 failed | 21 | 313,658.4 ps | 12.4957 | 8.4957 | 4.0000 | 34, 0, B edge | 36 s |
| latency_best | 2 | 9,792 passed, 0 failed | 21 | 313,658.4 ps | 12.4957 | 8.4957 | 4.0000 | 34, 0, B edge | 31 s |
| latency_best | 3 | 9,792 passed, 0 failed | 21 | 313,658.4 ps | 12.4957 | 8.4957 | 4.0000 | 34, 0, B edge | 32 s |
| burst | 1 | 14,436 passed, 0 failed | 24 | 338,608.5 ps | 13.5610 | 8.8601 | 4.7009 | | 118 s |

Latencies are in crossings unless given in ps. Every pair of a case trained
to the same tap, slip and frame, and every data message of a run had the
same latency. `burst` also compared its 146 readout frames. From the log of
`latency_worst`, seed 1:

    commissioned at crossing 7326: READ_DELAY 24, lags 4 3 2 1 0 2 4 0 1 2 3 4 2 0
    link 4: LINK_STATUS ee5d5d96, tap 93 and 93, slip 6 and 6, frame A at the A and A edge
    latency from the first bit of the earliest link: 336569.200 to 336569.200 ps (13.4897 to 13.4897 crossings)
    latency from the first bit of the latest link: 236768.800 to 236768.800 ps (9.4897 to 9.4897 crossings)
    link skew, earliest to latest first bit: 99800.400 to 99800.400 ps (4.0000 to 4.0000 crossings)

The read lines were seen to fail once. The worst-phase stimulus with the
best-phase expectations in its three read lines failed on all three and on
nothing else (9,789 passed, 3 failed, exit status 1):

    FAIL regs.txt line 353: read 01102 gives ee5d5d96, expected 00202010 under mask 88606010

## Before and after

| figure | old derivation | corrected derivation | measured |
|---|---|---|---|
| worst phase, from the latest pair | 131 UI, 9.4 T | 132.93 UI, 9.50 T (9.49 with the eye of the case) | 9.4897 |
| worst phase, from the earliest pair at 4 crossings | 13.4 | 13.50 (13.49) | 13.4897 |
| best phase, from the earliest pair at 4 crossings | about 12.4 | 12.50 | 12.4957 |
| `burst`, from the latest pair | | at most 9.50 | 8.8601 |
| `burst`, from the earliest pair (4.7009 crossings of spread) | 13.4 | at most 9.50 + 4.70 = 14.20 | 13.5610 |

Every measured figure stays under 14 crossings in simulation.

## The board

Simulation reads a buffer write on a B edge at the core edge 1.33 UI
(2.38 ns) later, because the path has no delay there. A board reads it there
only while the write clock to read register path, skew included, stays
under 2.38 ns less setup, or under 0.59 ns on a side calibrated to
`k` = 2. Otherwise commissioning sets a read delay one higher, the
message leaves one crossing later at every phase, and the worst phase gives
14.50 crossings from the earliest pair. The design then breaks the limit.
The clock crossing check bounds this path at one core cycle, which does not
cover it. No run here can show this, and it stays open until the path is
bounded for the latency or the buffer is written on an A edge.

## Not checked

- The eye that ends 1.93 UI after the bit (training at tap 96 after a
  random sample at tap 64) is in the derivation but in no case. The worst
  case ends its eye 1.86 UI after the bit, 0.005 crossing short of it.
- Pair skew inside a cable is 0 in both cases.
- The new cases ran in Verilator only. Icarus compiled the testbench with
  the report added, and nothing ran in it.
- The other cases were not run again. Their figures in
  `runs/tb-cases-2.md` agree to the fourth decimal with the corrected chain
  applied to the latest pair of each case's `delays.txt`.
- The model still draws link phases that spread a case beyond 4 crossings.
