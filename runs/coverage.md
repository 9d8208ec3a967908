# Line coverage on the link slices

Line coverage of `rtl/` by every case of `TB_CASES` is 3,690 of 3,972 lines
(92.9%), above the 90% target, measured at `de45cf6` on seed 1 with
Verilator 5.046. The RTL, the testbench and the primitive models are those
of `a264fca`. The commits after it add only the coverage flow, two cases
and documents.

```
make -j3 COVER_JOBS=3 coverage
make coverage-selftest
```

## First measurement

The coverage flow had last run at `e1005bc`, before the board core was cut
into link slices. We ran it again at `a264fca` with the 16 cases of
`TB_CASES` as they stood, all merged for the first time. Every case passed
on the coverage build, with the check counts that the earlier run records
give for the normal build where they give one.

```
commit: a264fca
total                            3606    3972    90.8%
result: PASS
```

The target was met, but only just. The Ethernet, protocol and flash units
that had no case at `e1005bc` are covered by `smoke` and `ttc_loss` over
Ethernet with the flash sequence, and the spy, histogram and readout cases
cover their nodes. What was left was mostly registers that no case touched
and the error answers of the nodes.

## New cases

* `registers` reads every global register, writes `TTC_PHASE` 1 and 0 and
  `BCID_PRESET` in a stretch without fast commands and restores them, reads
  the readout, histogram, spy, output spy, Ethernet, flash and clock nodes
  with exact values where they are fixed, and reads an unmapped word of
  every window, which must answer `err`. It runs an MDIO read and write frame
  with the busy bit polled, the PHY reset pulse, the flash unlock sequence
  and two flash status commands (after a write enable the status byte must
  read 0x02). It also places an event-counter reset alone, with bit 27 of
  `READOUT_STATUS` read set before it and clear after it.
* `link_disable` runs with link 5 disabled in `LINK_ENABLE`, so the model
  flags it in every message. The link is retrained under a wrong expected
  label, must stop in the label error state (state 7, bit 5) with the true
  label in `LABEL_SEEN`, and must lock again once the right label is
  written. The other 13 links run as usual.

The first try of `registers` placed its events by `orbit`, which counts
from the body start, so a later BCID of orbit 0 could come first and the
MDIO command read back the second frame's value. The events now use
`whole_orbit`. The second try polled the MDIO busy bit 764 crossings after
the write frame started. A frame of 64 bits at 2.4 MHz takes 1,067
crossings, so the poll moved later. The first try of `link_disable` left the
end-of-run counter snapshot on, and the model, which does not know about
the wrong label, expected no label errors on link 5 (1,502 were read). The
case now sets `"snapshot_at_end": false`, so the testbench checks the
counters of the enabled links only.

| run | cases | covered | lines | figure | result |
|---|---|---|---|---|---|
| `a264fca` | 16 | 3,606 | 3,972 | 90.8% | pass |
| with `registers` | 17 | 3,685 | 3,972 | 92.8% | pass |
| with `link_disable` and the event-counter reset (`de45cf6`) | 18 | 3,690 | 3,972 | 92.9% | pass |
| `smoke_port` and `orbit` alone (`COVER_CASES`) | 2 | 2,826 | 3,972 | 71.1% | fails below the target, as it must |

Every case passed on the coverage build (exit status 0). `registers`
passed with 17,410 checks and `link_disable` with 17,163. On the model of
`make tb-verilator`, run directly on seeds 1, 2 and 3, both passed with the
same counts on every seed.

Both cases were seen to fail on planted faults, in one copy of the RTL
built like the model of `make tb-verilator` (seed 1). With the label error
branch of `link_rx` disabled (`if (label_error)` made `if (1'b0)`),
`link_disable` failed on its label error read. With the global node mapping
every address (`mapped = 1'b1` in the `default` of `reg_global`),
`registers` failed on its unmapped global read.

```
link_disable: FAIL regs.txt line 358: read 01142 gives 00403403, expected 00000027 under mask 0000003f
              17162 passed, 1 failed
registers:    FAIL regs.txt line 360: read 0000c answers 00000000 without err
              17409 passed, 1 failed
```

The second unmapped global read of `registers` (0x000FF) still answered
`err` on the planted copy, because the node refuses every address with
bits 7:5 set in a separate check that the fault leaves in place.

## Per file

From `build/cover/coverage.txt` at `de45cf6`, with the figure of the first
measurement beside it. The column "no run" counts the missed lines that no
run can count.

| file | covered | lines | percent | no run | at `a264fca` |
|---|---|---|---|---|---|
| `rtl/board_pkg.sv` | 0 | 2 | 0.0% | 2 | 0 of 2 |
| `rtl/eth_pkg.sv` | 0 | 2 | 0.0% | 2 | 0 of 2 |
| `rtl/jtag_bridge.sv` | 27 | 53 | 50.9% | 0 | 27 of 53 |
| `rtl/phase_scan.sv` | 135 | 252 | 53.6% | 1 | 135 of 252 |
| `rtl/reg_bridge.sv` | 76 | 92 | 82.6% | 0 | 76 of 92 |
| `rtl/message_build.sv` | 59 | 71 | 83.1% | 12 | 59 of 71 |
| `rtl/frame_phase_cal.sv` | 85 | 102 | 83.3% | 0 | 85 of 102 |
| `rtl/clock_monitor.sv` | 125 | 140 | 89.3% | 0 | 125 of 140 |
| `rtl/bus_arbiter.sv` | 75 | 83 | 90.4% | 0 | 75 of 83 |
| `rtl/snapshot_ctrl.sv` | 31 | 34 | 91.2% | 0 | 31 of 34 |
| `rtl/ttc_unit.sv` | 86 | 92 | 93.5% | 0 | 85 of 92 |
| `rtl/prbs7_check.sv` | 34 | 36 | 94.4% | 0 | 34 of 36 |
| `rtl/link_pair.sv` | 76 | 80 | 95.0% | 4 | 76 of 80 |
| `rtl/eth_rx_check.sv` | 225 | 236 | 95.3% | 0 | 225 of 236 |
| `rtl/readout_core.sv` | 273 | 286 | 95.5% | 12 | 260 of 286 |
| `rtl/eth_frame_fifo.sv` | 44 | 46 | 95.7% | 0 | 44 of 46 |
| `rtl/reg_protocol.sv` | 224 | 234 | 95.7% | 0 | 224 of 234 |
| `rtl/flash_ctrl.sv` | 269 | 280 | 96.1% | 0 | 251 of 280 |
| `rtl/spy_ctrl.sv` | 99 | 102 | 97.1% | 0 | 98 of 102 |
| `rtl/hist_ctrl.sv` | 79 | 80 | 98.8% | 0 | 78 of 80 |
| `rtl/eth_stack.sv` | 231 | 232 | 99.6% | 0 | 231 of 232 |
| 34 files at 100% | 1,437 | 1,437 | 100.0% | 0 | |
| **total** | **3,690** | **3,972** | **92.9%** | **33** | 3,606 of 3,972 |

The new cases brought eight files to 100%: `eth_mdio` (16 of 40 before),
`reg_table` (28 of 33), `reg_global` (87 of 95), `output_spy` (92 of 96),
`cell_ctrl` (26 of 27), `reg_link` (78 of 81), `eth_regs` (69 of 71) and
`link_rx` (288 of 291). Eight files hold no statement (`cell_path`,
`eth_mac`, `histogram`, `link_io`, `link_slice`, `realign`, `selection`,
`spy`) and have no line in the figure.

## Lines Verilator cannot count

Verilator counts statements of procedural blocks only. The figure holds
every line of a block that the testbench build or an unrun model of all of
`rtl/` gives a counter. Three kinds of line are treated apart:

* 33 lines have a counter that no run can raise. The report finds them
  itself (a line of the unrun model without a counter in the testbench
  build, or a counter that the generated C++ never increments) and keeps
  them in the figure as missed. Without them the figure would be 93.7%.
  `tests/cover/uncountable.txt` gives the reason for each group, by
  function name or quoted source line, and the report fails when a group
  has no reason or a reason names lines that can be counted.
* 388 continuous assignments have no counter in any build and are not in
  the figure. The report prints their count for each file.
* 24 body lines of seven package functions (`crc8`, `idle_message`,
  `bcid_byte_plus`, `word_parity_ok`, `board_ip`, `crc32_byte`,
  `ones_add`) have no counter in any build and are not in the figure. The
  report names each function.

## Uncovered lines

The 282 missed lines at `de45cf6` fall into these groups.

| group | lines | files | reason |
|---|---|---|---|
| no run can count them | 33 | `message_build` and `readout_core` `crc_mask` (12 each), `link_pair` `search_step` (4), `word_bcid` and `board_mac` in the packages (2 each), the `default` of the full scan state case in `phase_scan` (1) | the CRC masks are evaluated for a localparam only, the search step case becomes a constant table, the package functions get no data in the testbench build, the default is dropped |
| phase scan and phase settings | 116 | `phase_scan` | no case starts a scan or writes `PHASE_SETTING_*`, so only the steppers and the register reads run. The phase scan case is still to come. |
| JTAG bridge | 30 | `jtag_bridge` (26), `bus_arbiter` (4) | the testbench forces the host port and the JTAGG model is never clocked. The unit test of `make unit-jtag` drives the bridge, but it was not run for this record and its coverage is not merged. |
| Ethernet error paths | 40 | `reg_bridge` (16), `eth_rx_check` (11), `reg_protocol` (10), `eth_frame_fifo` (2), `eth_stack` (1) | bridge time-outs and link loss, frames with a bad preamble, FCS, length, address, header or protocol, a repeated or stale request, a datagram the stack drops. The Ethernet protocol cases are still to come. |
| clock and phase faults | 33 | `frame_phase_cal` (17), `clock_monitor` (10), `ttc_unit` (6) | a frame phase check that fails and recalibrates, a ttc clock that stops again while the monitor returns to it, a core phase mismatch after calibration |
| flash faults | 9 | `flash_ctrl` | status polls that run out and a write enable that does not latch need a flash that misbehaves, and the flash model never does |
| refused writes | 3 | `flash_ctrl` (2), `readout_core` (1) | a write of an unknown flash command or to a read-only readout register answers `err`, and a register line cannot expect that, because the testbench repeats a refused write |
| run too short | 5 | `clock_monitor` | the Ethernet frequency gate is 2^16 osc cycles (1.64 ms), longer than any case of `TB_CASES`. The unit test of `make unit-clocks-scan` reads the frequency words with a gate of 2^10, but it was not run for this record. |
| other branches | 13 | `spy_ctrl` (3), `snapshot_ctrl` (3), `bus_arbiter` (4), `prbs7_check` (2), `hist_ctrl` (1) | a looping playback armed without a BCID, a snapshot that times out on a domain that stays up without answering, a table or spy low-word read over Ethernet and a flash claim that expires, a lock loss while the PRBS count runs, a control bin access waiting behind the sweep |

## Report checks

The report step (`make coverage-report`, also the last step of
`make coverage`) reads only what the cases left, so a missing file fails the
report instead of being made again. With `orbit/coverage.dat` deleted by
hand it stopped before the merge:

```
coverage: orbit left no coverage data (build/cover/cases/orbit/coverage.dat)
make: *** [mk/cover.mk:65: coverage-report] Error 1
```

`make coverage-selftest` plants eleven faults in copies of the results and
each must fail the report with its own message. All eleven were caught: a
coverage file removed, empty, without a point, or with an unparsed line, an
exit status removed, a failed case, a target above the figure, a reason for
a function whose lines are counted, a reason for a function that does not
exist, the reasons removed, and the counter increments of one file written
in a form that the report does not read (the report must then fail rather
than call those lines uncountable). The unplanted copy passed. `verilator_coverage`
merges a file with a garbled line without a complaint, which is why the
files are checked before the merge.

## Repeat from an empty build folder

At `00ca6be` the whole flow ran again into a new build folder
(`make BUILD=<new folder> -j3 COVER_JOBS=3 coverage`): coverage build, all
18 cases, the line model and the report in 24 min 15 s. Every case passed
and the figure of every file was the same as at `de45cf6`.

```
commit: 00ca6be
total                            3690    3972    92.9%      33     388
result: PASS
```

## Times

The coverage build took 9 min 6 s on three jobs beside place-and-route runs.
The 16 cases, the line model and the report took 22 min 13 s at three
cases at a time. `registers` runs in 2 min 42 s and `link_disable` in
2 min 25 s. The report takes about 10 s and the self-test 1 min.

## Not covered by this run

* Only seed 1 on the coverage build. The long cases (`readout`,
  `spy_full`) are not in `TB_CASES` and were not merged.
* The figure counts lines, not branches or expressions. A line counts as
  covered when any counter that names it was raised, so a line with a
  ternary is covered by either outcome.
* The read values of the address table, `BCID`, `LOCK_LOSSES_E`, the boot
  number, the MDIO read data and the clock frequency words are read with
  mask 0 in `registers`, so only the answer without `err` is checked.
* The `TTC_PHASE` settings 0 and 1 are in force only where no fast command
  arrives, so no command is shown to be sampled right at those settings.
* A case added to `TB_CASES` joins the coverage run without an edit, but
  the figure above does not include the Ethernet protocol and phase scan
  cases that are still to come.

## At the final commit

`make -j4 COVER_JOBS=4 coverage` at `9c648ed` (RTL of `5051ca3`), with the
22 cases of `TB_CASES` after the Ethernet and phase scan cases joined:

```
total                            3801    3983    95.4%      33     384
no run: 33 missed lines that no run can count, kept in the figure (96.2% of the other 3950 lines)
result: FAIL, failing cases: eth_protocol
```

The figure is above the 90% target, but the report fails, as it must,
because `eth_protocol` fails 2 of its checks on the coverage build as on the
normal build (`runs/tb-cases-3.md`). The largest gaps left are the phase
scan's error paths, the JTAG bridge (the testbench drives the host port),
and the Ethernet bridge's error answers. The label word change moved the
uncountable package lines from `word_bcid` to `label_energy`, which only the
link receiver's unit testbench calls; `tests/cover/uncountable.txt` follows
it.

## After the repairs of the first layout

`make -j6 COVER_JOBS=6 coverage` at `2085c87` (RTL of `1999e20` with a
comment change), with the 32 cases of `TB_CASES`, 16 min:

```
total                            3823    4006    95.4%      33     389
no run: 33 missed lines that no run can count, kept in the figure (96.2% of the other 3973 lines)
result: FAIL, failing cases: eth_protocol
```

The repairs added 23 lines. Every line of `spy_link`, `message_tx` and
`readout_tx` is covered, `spy_ctrl` 110 of 113, `ttc_unit` 86 of 92 and
`readout_core` 276 of 290 (12 of them the uncountable CRC mask).
`phase_scan` stays the least covered RTL file with cases (215 of 260): its
give-up, seek and abort paths are run only by its unit test. The report
fails again only because `eth_protocol` fails. `make coverage-selftest` was
not run again.
