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

## Buffer write on the A edge

We closed the board risk above by writing the buffer one frame earlier.
`link_rx` now drives the write address, data and enable of the LUT RAM
straight from the word register and its checks, without the register stage
between them. The entry is written on the A edge that follows the word
register, 3.67 UI (6.53 ns) before the next core edge at `k` = 1 and
2.67 UI (4.75 ns) at `k` = 2. The check registers, counters, lock machine
and snapshots are unchanged.

To show that nothing else moved, we ran the old and the new receiver side
by side under the stimulus of the unit test (a throwaway wrapper, not
committed). Every other output was compared in every cycle and each new
entry against the old one a cycle later: 112,052 cycles and 55,794 writes
without a difference. With the label check dropped from the new `good` bit
the same run showed one difference, while the unit test itself still
passed (see below).

In simulation the first clean read is now at phase 1, one core cycle
earlier at every phase, and commissioning sets `READ_DELAY` one lower. The
message still waits for the same `E0`, so no latency changed. From
`latency_worst`, seed 2, with `+tb_verbose`:

    READ_DELAY 21
    step at crossing 5922, counter 0e: 0 0 0 0 68 0 0 68 0 0 0 0 0 68
    READ_DELAY 22
    step at crossing 6036, counter 0e: 0 0 0 0 0 0 0 0 0 0 0 0 0 0
    commissioned at crossing 7266: READ_DELAY 23, lags 4 3 2 1 0 2 4 0 1 2 3 4 2 0

A board that misses the read at phase 1 gets a read delay one higher, and
R+12 then meets the same hand-off edge. The latency changes only if the
write-to-read path exceeds 14.85 ns (13.07 ns at `k` = 2), which the clock
crossing check excludes at 8.3 ns. The worst phase therefore stays at
13.50 crossings on the board (specification, "Read after the buffer
write").

The readout model took `floor(D/3)` from `READ_DELAY` 24 and now takes it
from 23, and the four readout cases of CI pass with it. With the old figure,
`readout_short` on the new RTL failed (18,294 passed, 268 failed):

    FAIL readout frame 4 (000004   at 198267751.800 ps), readout.txt line 10: word 1 is 98f0200, expected 98e0200

All runs are on `6675b67` with this change, Verilator 5.046,
`TB_JOBS=2`, latency cases with `+link_status`.

| case | seed | checks | READ_DELAY, before and after | from the earliest pair | from the latest pair | run time |
|---|---|---|---|---|---|---|
| latency_worst | 1, 2, 3 | 9,792 passed, 0 failed | 24, 23 | 13.4897 | 9.4897 | 32 to 35 s |
| latency_best | 1, 2, 3 | 9,792 passed, 0 failed | 21, 20 | 12.4957 | 8.4957 | 31 to 36 s |
| smoke | 1 | 39,348 passed, 0 failed | 24, 23 | 13.4548 | 8.9616 | 322 s |
| resets | 1 | 25,814 passed, 0 failed | 24, 23 | 13.3362 | 8.5790 | 194 s |
| orbit | 1 | 16,024 passed, 0 failed | 24, 23 | 12.9462 | 9.3833 | 126 s |
| errors | 1 | 17,961 passed, 0 failed | 24, 23 | 13.4555 | 8.6570 | 159 s |
| readout_short | 1 | 18,562 passed, 0 failed, 272 frames | 24, 23 | 13.3107 | 9.2641 | 158 s |
| burst | 1 | 14,436 passed, 0 failed, 146 frames | 24, 23 | 13.5610 | 8.8601 | 137 s |
| depth | 1 | 20,615 passed, 0 failed, 309 frames | 24, 23 | 13.4844 | 8.8580 | 198 s |
| readout_reset | 1 | 16,481 passed, 0 failed, 189 frames | 24, 23 | 13.3362 | 8.6786 | 142 s |

The latency from the ttc edge is 338,608.5 ps in every case but
`latency_best` (313,658.4 ps), as before. The "before" read delays are those
of the earlier runs (`runs/tb-cases-2.md` and the tables above), which were
not repeated.

| figure | before | after |
|---|---|---|
| `make ooc-link_rx`, `link_rx` alone at 107 MHz, seed 1 | 137.87 MHz, 1,198 LUT4, 1,217 FF | 141.52 MHz, 1,181 LUT4, 1,200 FF |
| `make ooc-link-write`, frame clock with the buffer attached | 125.23 MHz | 137.36 MHz |
| worst slack into the LUT RAM at 107 MHz | 7.577 ns, from the buffer registers | 2.820 ns, from the word register |
| arrival at the LUT RAM (address, data, enable) | | 6.53, 6.07 and 1.59 ns |
| slack of that path in a frame cycle (12.475 ns) | | 5.95 ns |
| `make unit-link_rx`, Verilator and Icarus | | 234 passed, 0 failed each |
| `make unit-core`, three phase pairs and Icarus | | 60,038 to 60,049 passed, 0 failed |

`ooc-link_rx` no longer contains the write path, because the buffer lies
outside `link_rx` and the path now ends at its ports. The new target
`ooc-link-write` adds the buffer and fails when the buffer is not 10 LUT
RAMs, when no path into it is timed or when its worst slack is negative.
Its "before" ran on a copy of `6675b67` with the new target. The worst
path after the change, from `slack.md`:

    u_link -> u_buffer: 2.820 ns
           0.40  +0.40  u_link.word/Q
           ...
           5.38  +0.19  u_buffer.write_addr/OFX
           6.46  +1.07  u_buffer.memory.0.1$RAMW_SLICE/B0
           6.53  +0.07  u_buffer.memory.0.1$DPRAM_COMB2/WAD1

The checks were seen to fail once each. The unit test on the old RTL
failed with every entry off by one frame (210 passed, 24 failed, 9,370 of
9,370 entries off). `ooc-link-write` failed with the buffer renamed (no
timed path), with its write enable tied low (not 10 LUT RAMs), and its
slack test with the report taken at 170 MHz (-0.644 ns).

### Not checked

- The full board was not placed and routed, so neither the write path in
  place nor the crossing check of the routed design was run. The buffers
  have no floorplan region, and on the board the checks now sit in series
  with the route from the link region to wherever the LUT RAM is placed.
  The next full-device run must show frame_l and frame_r still meeting
  80.16 MHz.
- nextpnr gives the LUT RAM address and data ports no setup time (224 ps
  on the write enable). The 5.95 ns of frame-cycle slack covers any
  realistic figure, but the model was not checked against the data sheet.
- The unit test does not flag an entry written good with a wrong label,
  which the side-by-side run above found.
- The long `readout` case was not run with the new model figure, no case
  ran on seeds 2 and 3 but the latency cases, and none ran in Icarus.
  `make model-flipcheck` was not run.
- `make model-test` fails one test at `6675b67` with or without this
  change (146 passed, 1 failed): `test_every_case_loads` does not list
  `latency_best` and `latency_worst`. `make lint` fails at `6675b67` on a
  multiple driver of `frame_toggle` in `board_core`.
