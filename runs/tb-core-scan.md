# Readout through a scan of the core reference

The top-level case `core_scan_accepts` reproduces the readout fault after a loss
of `core_phase_ok` without a core reset and checks the mend of
`readout_core` at `ad5e5f5` and `6547b66`. It runs four scans of the core reference
(`PHASE_SCAN` = 2) on a running board with clusters on all 14 links, a BC
reset every orbit, `READ_DELAY` 30 and `L0_DEPTH` 20. Accepts one crossing
wide come every 20 crossings from 100 crossings before each write to about
500 crossings after the scan, shifted by 0, 5, 10 and 15 crossings from
one scan to the next. The links arrive 3 to 4 crossings late and the
messages are not compared, as in `first_accept_30_20`.

The model does not know where a scan loses the phase, so the testbench
watches `core_phase_ok` of `board_core` through a hierarchical reference
and judges every accept by it, with one crossing of tolerance at each edge
of the flag. An accept inside a low stretch takes no number. One clear of
every stretch must have one frame with the next number, a marker from the
loss until `L0_DEPTH` + 2 crossings after the next BC reset that core
takes, and an event from then on. Every event must carry the BCID of its
crossing and equal its `E` line in all 18 words, with the board's number,
its refused-accept byte and the CRC-8 formed again. The testbench note
("Core phase watch") gives the rules.

Each edge held `core_phase_ok` low for 48 crossings, not the 8 of a plain
calibration. A scan step holds its setting for 96 core cycles (32
crossings), and calibrations fail while the setting is outside the window,
which would account for most of it. We did not trace it further.

    phase watch: core_phase_ok low from crossing 6258 to 6306
    phase watch: core_phase_ok low from crossing 6652 to 6700

All four `PHASE_SCAN` reads (0x00770022 under the mask 0x00770337, 1,150
crossings after each write) passed in all runs below.

## Runs

Verilator 5.046, stimulus of `8382196` (`make tb-stimulus`, unchanged by
the merges), testbench of `fba9f6c`. The case was called `core_scan` in
these runs. The files written under the new name differ only in the `name`
field of `scenario.json`, which the testbench does not read. The RTL before the mend
was built from the tree of `3c422c7` with that testbench.

| RTL | seed 1 | seed 2 | seed 3 |
|---|---|---|---|
| `3c422c7`, before the mend | 1,275 passed, 200 failed | 1,275 passed, 200 failed | 1,275 passed, 200 failed |
| `ad5e5f5`, merged at `411b783` | 1,236 passed, 16 failed | 1,236 passed, 16 failed | 1,236 passed, 16 failed |

The three seeds give the same `FAIL` lines, because the seed moves only the
sub-crossing phases and the scan takes the same steps.

Before the mend, 124 accepts seen after a loss were served before the ring
was ready, and four of them selected a crossing of the gap and carried the
BCID of the ring entry one turn (1,024 crossings) older:

    FAIL accept 24 at crossing 6321, frame 20 (000015   at 157873539.900 ps): BCID 6aa, expected aaa, readout.txt line 26
    FAIL accept 24 at crossing 6321, frame 20 (000015   at 157873539.900 ps): served, but the ring is not ready (core_phase_ok rose at crossing 6306, no BC reset taken since)
    FAIL accept 203 at crossing 13839, frame 153 (0000be   at 345623042.400 ps): BCID 830, expected c30, readout.txt line 205
    FAIL accept 263 at crossing 17008, frame 211 (0000f8   at 424689909.300 ps): BCID 6a5, expected aa5, readout.txt line 265
    FAIL accept 283 at crossing 17408, frame 227 (000109   at 434495298.600 ps): BCID 835, expected c35, readout.txt line 285
    FAIL accept 65 at crossing 7141, frame 50 (00003c   at 178332621.900 ps): served, but the ring is not ready (core_phase_ok rose at crossing 6700, BC reset at crossing 7124)

The rest were 12 events with an occupancy of 2 in control word 1 (events
served back to back behind an event held by the gap), 6 events split at an
edge, 30 frames that the receiver lost behind them while the events came
one readout IDLE word apart, and 2 event numbers that followed from those
losses.

After the mend no event is stale and none is served early. Every accept
from the loss to `b + L0_DEPTH + 1` is refused, and the second scan has an
accept exactly at `b + L0_DEPTH + 2` (crossing 10,710), which is served.
The 16 failures all come from three events split by the first edge of scans
1 to 3:

    FAIL readout: event 000014 cut short after 15 words by e4fc6fc at 156251783.400 ps
    FAIL readout: readout word d9144aa is neither IDLE nor a header at 157449388.200 ps
    FAIL readout: readout word 43545a9 is neither IDLE nor a header at 157474338.300 ps
    FAIL accept 20 at crossing 6241: no frame, but core_phase_ok was high around it
    FAIL accept 100 at crossing 9810: no frame, but core_phase_ok was high around it
    FAIL accept 104 at crossing 9890, frame 94 (000061 M at 246920446.800 ps): number 000060 expected
    FAIL accept 145 at crossing 10710, frame 133 (000088   at 267379528.800 ps): word 1 is de30150, expected de3014f, readout.txt line 147
    FAIL accept 180 at crossing 13379: no frame, but core_phase_ok was high around it
    FAIL accept 183 at crossing 13439: no frame, but core_phase_ok was high around it
    FAIL accept 225 at crossing 14279, frame 207 (0000d4   at 356426435.700 ps): word 1 is de80178, expected de80177, readout.txt line 227

That is 9 framing faults and 3 accepts without a frame for the split
events 0x14, 0x5f and 0xab. Behind the second and third, the receiver
lost a marker while it framed again (the marker of accept 103, which lies
across the edge and so shows as a number one short at accept 104, and the
marker of accept 183), and the refused-accept byte of the next event is one
higher than the markers received (accepts 145 and 225).

## Cause of the remaining failure, and its fix

The sequencer took a step only while `core_phase_ok` was 1, and in a
crossing without a step the hand-off register loaded the readout IDLE word.
An event that was being sent when the phase was lost therefore left as its
first words, 48 readout IDLE words and its last words, and no receiver that
frames by the rule of the specification ("Readout words") can take it. The
requirement that the clusters and control words of every accept go to
readout makes that a fault, so the case kept it as a failure.

At `6547b66` the sequencer, the serializer and the occupancy advance at
every crossing start, which runs on the free crossing phase while the phase
is lost; only the commands and the readiness wait for a step. The case then
passes on every seed:

| RTL | seed 1 | seed 2 | seed 3 |
|---|---|---|---|
| `6547b66`, testbench of `88d895a` | 1,255 passed, 0 failed | 1,255 passed, 0 failed | 1,255 passed, 0 failed |

    phase watch: 320 accepts, 18 unseen, 4 at an edge of core_phase_ok (4 with a frame), 302 frames, 159 markers
    phase watch: frames leave 4.571 to 4.571 crossings after the ttc edge of their accept

The low stretches of `core_phase_ok` are the same eight as before, 48
crossings each. With the watch's frame limit in plain time (`d66e213`) the
case passes again on seeds 1 to 3 (1,255 passed, 0 failed each), and on the
`readout_core` of `3c422c7` with that testbench it still fails, 1,275
passed, 200 failed on seed 1.

## Checks against bad input

| input | result |
|---|---|
| `readout.txt` with one cluster word of line 201 changed | `FAIL phase watch: readout.txt line 201 fails its CRC-8` |
| the last line of `readout.txt` dropped | `FAIL phase watch: readout.txt has 319 lines for 320 accepts` |
| an extra accept in `ttc.hex` 5 crossings after the first | `FAIL phase watch: the accept at crossing 5846 is less than 20 crossings after the one before` |
| an `L0_DEPTH` write at crossing 17,783 | `FAIL phase watch: L0_DEPTH is written after the first accept` |
| `7000 reset core` in `events.txt` | `FAIL the phase watch takes no reset, PLL unlock or clock stop` |
| an event-counter reset at crossing 9,000 | `FAIL phase watch: event counter reset at crossing 9000 after the first accept` |
| a ttc outage from crossing 9,000 to 9,100 | `FAIL the phase watch takes no ttc outage` |
| `+readout=skip` | `FAIL the phase watch judges the readout, which is not compared` |
| watch on `bcr_seen` instead of `core_phase_ok`, mended RTL, seed 1 | 697 passed, 257 failed: 150 frames without an accept, 48 BCIDs, 54 words, 2 event numbers, 9 framing faults |
| watch on a constant 1, mended RTL, seed 1 | 1,070 passed, 201 failed: 157 markers where the ring is ready, 23 accepts without a frame, 8 event numbers, 9 words, 9 framing faults |

The two watch faults were built with
`TB_PARAMS=+define+TB_CORE_PHASE_OK=dut.u_core.bcr_seen` and `=1`. The RTL
before the mend shows the checks of readiness, BCID, words, missing frames
and numbers failing on a real fault, and the constant watch the check of a
refused accept whose ring is ready.

## Other cases on the final testbench

`make tb-verilator SEED=1` on the build of `fba9f6c`: `smoke` 39,528
passed, 0 failed, `readout_short` 18,567 passed, 0 failed, and
`first_accept_30_20` 540 passed, 0 failed, the same counts as in the run
record "Testbench cases after the RTL repairs". `make model-test` after the
merge: 168 passed, 0 failed.

## Not run or not checked

- The case was compiled in Icarus but not run there.
- No accept falls on `b + L0_DEPTH + 1` after a loss, because offsets
  5 crossings apart reach only one of the two crossings at the boundary.
  The readout unit test has both after a phase loss.
- No BC reset fell across an edge of the flag, and no loss met more than
  one queued event.
- The counters are not compared after the scans (no end snapshot), and the
  messages are not compared.
- The receiver of the testbench frames again only on two readout IDLE
  words in a row, so it loses the marker that follows the last words of a
  split event. A receiver that frames by the specification's rule would
  take it. Four of the 16 failures at `ad5e5f5` came from this; no event is
  split at `6547b66`, so the case no longer reaches it.
