# Core clock closure of board_core

The full device of `1ebf50f` (`0278286` RTL) missed core at 89.10 MHz on seed
1 against 120.25, and `board_core` alone out of context fell to 108.23 MHz
against 160. We listed the failing end points of both runs with
`scripts/slack_report.py`, which propagates arrival times over the routed
netlist and SDF with `scripts/flow_timing.py` and groups the end points of
one domain with negative slack by source and sink instance, with the worst
path of each group. `make BUILD=build/<area> slack-core` runs it on the
products of the last `ooc-core`, which now writes `routed.json` and
`routed.sdf`. Its figure for the worst path agrees with nextpnr's to the
hundredth of a MHz on every run below.

## Failing paths and their causes

Full device, seed 1, at 120.24 MHz: 289 of 44,526 core end points fail.

| worst ns | end points | source | sink | cause |
|---:|---:|---|---|---|
| -2.906 | 275 | global node (link enable) | histogram bin address | configuration and side flag in the same cycle as the word flag, spy multiplexer, histogram count enable and bin select in front of the block RAM address |
| -0.376 | 5 | link nodes | realignment read address | lag window registers in the link nodes, placed among the receivers, ahead of the offset select and the byte adder |
| -0.282 | 4 | register bridge | bus arbiter | not core RTL |
| -0.235 | 1 | cell path | selection | type decode and energy compare of tree level 1 behind a long route |
| -0.168 | 4 | realignment step | realignment read address | the same lag path |

Out of context at 160 MHz, on the RTL of `fd48b2a` (histogram, spy and
output spy review fixes already in, 135.50 MHz), 433 end points fail. The
largest groups are the first level of the selection tree (235 end points,
-1.130 ns), the spy multiplexer into the table address and write bypass
(-0.879 ns), the histogram pipeline tags that synthesis had merged over all
14 links (-0.633 ns), the realigned word into the readout ring block RAMs
(-0.538 ns), the table block RAM output (-0.484 ns), the readout hand-off
word behind the header parity (-0.484 ns) and the spy capture strobe into the
write data of 56 block RAMs (-0.354 ns).

Every cause is the same kind: a decode, a configuration term or a compare
placed in the cycle of a long route to another unit or to a block RAM.

## Changes

No cycle of the trigger data path and no message or readout latency
changed. Every change below gives the same value in every cycle in which it
is used, except the histogram, which keeps its specified behaviour.

- Realignment: `lookup_strobe` and `form_strobe` are registers loaded from
  the step one stage ahead. The three reads are joined into `checks_ok` at
  the low step, and the side hold has a register of its own (`hold_busy`),
  so `form_flagged` is one LUT on registers. The lag window registers moved
  from the link nodes into the realignment, written by a strobe from the node
  at the same edge, and read back by the node. Each link also keeps
  `lag_hi + 1` and the two wrapped offsets as registers.
- Histogram: an operation is registered on entry beside its block RAM. A bin
  access enters in the cycle the node decodes it unless the count update
  has that cycle, so the answer still comes within 8 cycles. The word flag
  is applied at stage 1. Operation and sweep tags take each link's own entry
  condition, which keeps synthesis from merging them into one register for
  all 14 links. The node decodes its address on entry.
- Cell path: the type decode, the full-scale bit and the pairwise energy
  compare are registered with the candidates and passed to the selection
  (`candidate_member`, `candidate_full`, `candidate_higher`). The table
  write bypass compares the entry in two registered halves.
- Selection: tree level 1 uses the registered decode, and the full-scale
  bit is ORed per pair at level 1 and over all pairs at level 2.
- Spy: the capture data and entry are selected by `form_strobe` while a run
  is armed or running, which equals the capture strobe in every cycle that
  writes.
- Output spy: the result BCIDs are compared with `OSPY_BCID` one cycle ahead
  from the next values of both, and the node decodes its address on entry.
- Readout: the word of R+2 is held and written to the ring with its class at
  R+3, and the header word is formed with its parity when the item starts.

## Figures

`make BUILD=build/closure/<run> ooc-core`, nextpnr-ecp5 `--placer static
--seed 1 --freq 160`, board_core alone.

| run | RTL | Fmax MHz | failing end points | worst ns |
|---|---|---:|---:|---:|
| before the units were added | `16fe441` | 164.04 | | |
| all units | `0278286` | 108.23 | about 800, from the log's slack histogram | -2.99 |
| review fixes | `fd48b2a` | 135.50 | 433 | -1.130 |
| strobes, flags, histogram entry, selection `full_1` | | 125.14 | 554 | -1.741 |
| and selection leaves, readout ring, spy select, bypass | | 129.47 | 274 | -1.474 |
| and lag window in the realignment, node decodes, output spy compare | | 128.97 | 73 | -1.504 |
| and wrapped lag offsets as registers (final) | this change | 141.92 | 78 | -0.796 |

The third run shows how far one placement can move the figure: with fewer
failing paths in the RTL it came out lower than the one before, because the
placer put the selection tree further from the cell path.

```
fd48b2a: ERROR: Max frequency for clock 'clk': 135.50 MHz (FAIL at 160.00 MHz)
final:   ERROR: Max frequency for clock 'clk': 141.92 MHz (FAIL at 160.00 MHz)
```

At the core clock itself the final out-of-context run has 1.271 ns of slack
on its worst path, against 0.937 ns before, and only two end points have
less than 1.5 ns (44 before).

## What is left

`board_core` still misses 160 MHz out of context. The 78 failing end points
are all in the cycle R+2 of the crossing, on the route from the realignment
through the spy multiplexer to the cell path, the histogram entry and the
selection leaves:

```
(top) -> u_selection: -0.796 ns  side status, form_flagged, spy multiplexer, word class, leaf decode
u_spy -> u_cell_path: -0.579 ns  spy multiplexer, pairwise energy compare (carry chain)
u_spy -> u_cell_path.u_histogram.g_link[*]: -0.388 ns  spy multiplexer, bin select into the entry register
u_readout -> u_readout: -0.376 ns  derandomizer step
```

Each has one or two LUT levels, and 4 to 5 ns of its 7 ns is routing between
the realignment, the 56 spy block RAMs and the 28 block RAMs of the cell
path. Closing them needs a register between the spy and the cell path, that
is a place for R+2 in the floorplan or one more pipeline stage, and a stage
would add a core cycle to the data path.

## Tests

`unit-core` (Verilator, three frame phase pairs: 60,038, 60,049 and 60,038
passed, 0 failed), `unit-spy` (Verilator 1,719,915 passed, Icarus 381,312 passed, spacing assertion
at 1, 2 and 3 cycles, largest node latency 8 cycles), `unit-readout` (3 × 8,248 passed in Verilator, 8,248 in Icarus),
`unit-sel` (all five benches) and `lint-core`, `lint-spy`, `lint-sel`,
`lint-readout` pass. The planted faults `no_bypass`, `high_slot`,
`no_side_hold` and `no_enable` of `unit-core-mutants` are caught with their
new patterns. A histogram that counts flagged words is caught by `unit-spy`
(2,699 failures). Most bin accesses of `unit-spy` met a count update and
entered a cycle late, so a histogram that took the link of a new access from
the previous one passed. A new step writes two links in turn at every cycle
phase, and it catches that fault (4 failures). `smoke` (39,344 passed, 0
failed) and `resets` (25,813 passed, 0 failed) pass on the final RTL with the
latency unchanged at 338,608.5 ps (13.5714 crossings) from the ttc_clk edge.

## Not checked

The full device was not placed and routed again, so its core figure after
this change is not known. The planted faults M2 and M3 of the mutation table
point at lines that moved (realign.sv line 300 is now line 351, selection.sv
line 123 is now line 124).
