# Scan endings and the first accept after a BC reset

Two faults of the RTL at `e75cdde` got regression tests, written from the
specification and the interface note. Both tests fail on that RTL, as they
must, and are meant to pass on the mended one.

## End of a side scan

At the end of a side scan `phase_scan` clears `scanning` while the stepper
still targets the last scan position, so the side reads as settled for one
core cycle with its reference outside the window. When a frame edge catches
that cycle, the A-sample check of `frame_phase_cal` runs, sees a changed A
sample, and the side calibrates again. A core reset during a scan releases
the hold in the same way.

The unit test `tb_phase_scan` now watches the hold of each side's
calibration at every frame edge of every side scan. The hold must be
asserted from the first falling edge of `PHASESTEP` to the last, and for
the 32 core cycles after it that a scan step is given to settle, and
`frame_phase_ok` must not fall. With `+scan_end` a run scans each side from
each of the three core edges of a crossing, makes three scans give up with
the samples seen by the scan forced to the record, and aborts three scans
with a core reset forced after each core edge.

The top-level case `side_scan` runs three scans of each side, started at
three core edges by 0, 1 or 2 reads of `HIST_STATUS` (5 core cycles each)
before the `PHASE_SCAN` write, and one scan of each side cut by a core
reset. `STATUS` is read every 32 crossings, every message is compared with
the model, and the end snapshot expects no lock loss. A write alone starts
every scan at the same core edge, and so do reads of global registers
(6 cycles a transfer). The first two forms of the case, one with those and
one with `LINK_STATUS` reads, passed on this RTL.

## First accept after the first BC reset

The read target of the crossing read in `b + 1` is formed in the crossing
before, from the count before the BC reset in `b`, and the readout serves
the accept that selects it. The eight cases `first_accept_D_P` place the
first BC reset after power-on in crossing 3,560, with `READ_DELAY` `D`
(30 to 33) written 40 crossings before it and `L0_DEPTH` `P` (160 or 20),
then two core resets, the second at the other depth. After each first BC
reset `b`, accepts come in `b + L0_DEPTH - 2` to `b + L0_DEPTH + 4`.

The model writes the frames around the boundary as `U`, because their
messages are not fixed, and a `U` line now carries the BCID of the
selected crossing, which the testbench compares with control word 1 of an
event. An event that carries the old count therefore fails, and a marker
passes, as long as the model serves that accept. Where the model refuses
it, the board must send a marker. `READ_DELAY` 30 and more puts the
messages 15.6 crossings after the ttc edge, beyond the latency limit and
beyond the 15 crossings in which the testbench looks for the latency, so
these cases set `"message_check": false`. The links arrive 3 to 4 crossings
late, because with a skew of 0 `READ_DELAY` 32 and 33 read some links
outside the default lag window and flag them.

## Results on the RTL of `e75cdde`

Verilator 5.046. Unit test:

| run | result |
|---|---|
| `make unit-clocks-scan` (19 runs) | 3,838 passed, 126 failed, and only the run with `+write_sides=-3` passes |
| side scans of the 13 offsets and of the keep and Icarus runs | 22 of 30 lose the hold for a frame cycle before the return, 16 of them recalibrate, and all 30 release it 21.4 to 32.1 ns after the last step |
| `+scan_end` at −1,350, 0 and 950 ps | 18 or 20 failed each: the gap at core edges 0 and 1 of the plain scans and at two of the three aborts, the recalibration at core edge 1 (0 and 950 ps), and the early release after every scan |

From the run at 0 ps:

    FAIL at 118682.128 ns: scan of side 0 from core edge 1: hold of side 0 asserted from the first step to the last (1 frame cycles without it, the first 947.5 ns before the last step)
    FAIL at 118682.128 ns: scan of side 0 from core edge 1: side 0 stays calibrated (frame_phase_ok fell 1 times)

Top-level cases, seed 1 unless stated:

| case | result | failures |
|---|---|---|
| `side_scan` | 31,386, 31,354 and 31,316 passed, 3,079, 3,111 and 3,149 failed, seeds 1 to 3 | on every seed `STATUS` bit 7 clear in 3 reads after the left scan with two reads before its write, bit 8 in 3 reads after the right one, 3,047 to 3,117 of 22,024 data messages, one lock loss on each of the 14 links. The two scans cut by a core reset caused no recalibration |
| `first_accept_30_160` to `first_accept_33_20` | 539 or 540 passed, 3 failed each, seeds 1 to 3 | the event of `b + L0_DEPTH + 1` after power-on and after each core reset |

In every `first_accept` case the accepts at `b + L0_DEPTH - 2` to
`b + L0_DEPTH` are refused with markers and those at `b + L0_DEPTH + 2` to
`+ 4` carry the new count, and only the accept at `b + L0_DEPTH + 1` fails:

    FAIL readout frame 3 (000003   at 93078130.200 ps), readout.txt line 8: BCID cda, expected de2
    FAIL readout frame 13 (00000d   at 182000286.600 ps), readout.txt line 22: BCID 9e3, expected de2
    FAIL readout frame 23 (000017   at 267429429.000 ps), readout.txt line 36: BCID 5fb, expected de2

## Checks against a good input

A copy of `phase_scan` whose settled flag is a register, set after 40 quiet
core cycles at the target, passed `+scan_end` at −1,350, 0 and 950 ps (383
passed each) and the other Verilator runs of the target (the Icarus run was
not made on it).
That copy was not committed and is no proposal for the mend. Before the
window of the hold check moved from the rising to the falling edge of
`PHASESTEP`, the same copy failed three scans from core edge 2, because its
hold rose after the first step had started. The PLL model takes a step at
the falling edge, so that is where the window now opens. The copy also
passed `side_scan` at the top level (34,453 passed, 0 failed, seed 1).

The `U` BCID check passed on every other event of the runs above, and
`readout_short`, `burst`, `depth` (seed 1) and `readout_reset` (seed 2),
whose `readout.txt` holds 4, 0, 1 and 1 `U` lines, pass with it.

## Not covered

- A scan that gives up is run in the unit test only. The top-level board
  gives no way to hold the samples, and a side window of 56 steps always
  shows its edges within 63.
- `led` 2 is not watched at the pins. The lock-loss counters and the
  messages show the same retraining.
- The combinational path from the stepper registers into the frame
  synchronizer can glitch only with real delays, which no simulation here
  has.
- The 32 core cycles after the last step are our reading of "its samples
  have settled". The specification gives that settle time for a scan step
  only.
- The power-on part of `first_accept` needs every link locked by crossing
  3,520, because its `READ_DELAY` write follows the lock wait and must
  precede the first BC reset. The slowest lock in the 24 runs was at
  crossing 2,199, but an earlier form of one case, with the lock wait ending
  at 3,200, locked at 3,190 and failed.
- The abort of `side_scan` by a core reset takes its instant from the osc
  phase of the seed, so it may or may not meet the released cycle.
