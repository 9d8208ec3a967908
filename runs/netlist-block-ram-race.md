# Netlist smoke test on the link slices

After the board core was cut into link slices, `make tb-netlist` (case
`smoke_port`, seed 1) failed on the netlist of 60f9ec0 while the same case
passed on the RTL.

```
commissioned at crossing 7326: READ_DELAY 23, lags 0 3 0 2 1 4 0 3 0 3 2 1 3 2
FAIL crossing 7753 D: expected 27e7d450411300000000000000e6303f, seen 27e00000000000000000000000000002
expected lines failed: D 323 of 328, A 0 of 0, I 0 of 571, X 0 of 7194
8266 passed, 323 failed
```

## Cause

We decoded the failing messages with the model's `message.disassemble`. The
frame code, BCID and lost-link count are right. Each wrong message has at
most one candidate, always with cell address 9185 (0x23E1) and the energy of
a real cluster, and the energy sum is that candidate alone. The table entry
0x63E1 (enable bit and cell 0x23E1) occurs once in the case, as the last
table write (link 13, entry 226). So the lookups of link 13 read the control
entry, and those of every other link read a cleared, masked entry.

`cell_link` reads its table in every cycle: the lookup address in cycle R,
otherwise the control entry, with the output cleared when the control port
addresses another link. `table_capture` takes the block RAM output on the
next edge. If the capture flop takes the word of the read on its own edge,
it gets the control read of R+1 instead of the lookup of R, which is exactly
the pattern above. Before the slices, the table held its output with a read
enable, so an early capture would still have seen the lookup word, which
fits the pass at 9f0c95e.

The netlist itself matches the RTL. The table of slice 13 is a DP16KD in
36-bit mode (REGMODE NOREG, RESETMODE SYNC, CEB 1, RSTB from `read_clear`),
and the read address and `read_clear` are LUT4s of the lookup strobe, the
control entry copy and `entry_rbuf`, with the same functions as the RTL.

The fault is in the DP16KD model. It sets its output latch with blocking
assignments in its clocked block and drove the pins from the latch in the
same time step, so whether a flop behind it saw the old or the new word
depended on the order in which the simulator ran the two processes. A small
Verilator test (the DP16KD model and a TRELLIS_FF from the yosys cell
library behind it, on one clock) showed the flop taking the new word on the
same edge. The RTL simulation infers the tables as arrays and never uses the
model, which is why it passed.

## Fix

The DP16KD pins now follow the port state 1 ps after the edge
(`sim/ecp5/DP16KD.sv`, OUTPUTS), in place of the device's clock-to-output
delay. `tb_dp16kd` checks that the 36-bit pins of the `ram_shapes` netlist
do not change before the nonblocking updates of each edge (`#0` after the
edge against the value at the falling edge).

| run | before | after |
|---|---|---|
| `tb_dp16kd`, Verilator, seeds 1 and 2 | 16 passed, 1 failed (19,381 edges) | 17 passed, 0 failed |
| `tb_dp16kd`, Icarus, seeds 1 and 2 | 16 passed, 1 failed (19,377 edges, seed 1 only) | 17 passed, 0 failed |
| `tb_dp16kd +mutate`, both simulators | | 16 passed, 1 failed (caught) |
| `tb_pdpw16kd`, both simulators, seeds 1 and 2 | | 10 passed, 0 failed |
| `make prim-test` (all models, both simulators, seeds 1 and 2, planted faults) | | 84 passed, 0 failed (5 min 39 s) |
| `make tb-netlist`, netlist of 9c648ed | 8,266 passed, 323 failed (D 323 of 328), exit 1 | 8,589 passed, 0 failed, exit 0 |

The RTL is unchanged. The netlist of both columns is the same file
(synthesis 8 min 43 s), and only the DP16KD model differs (9c648ed before,
a4c82a5 after). The old-model run repeats the first 40 failures of the
60f9ec0 run line for line. The passing run has the latency of the RTL run, 338,608.5 ps (13.5714
crossings) from the ttc edge, with the links locked at crossing 1,965.
Model build and case took 15 min 38 s and 13 min 38 s on one job with the
old model, and 26 min 45 s for the whole `make tb-netlist` (two jobs) with
the new one.

```
commissioned at crossing 7326: READ_DELAY 23, lags 0 3 0 2 1 4 0 3 0 3 2 1 3 2
expected lines failed: D 0 of 328, A 0 of 0, I 0 of 571, X 0 of 7194
latency 338608.500 ps (13.5714 crossings) from the ttc_clk edge of the crossing
8589 passed, 0 failed
```

## Not covered

- We did not probe `table_data` and `table_capture` inside the netlist
  run. The cause rests on the decoded messages, the small test, and the
  pass of the same netlist with only the model changed.
- PDPW16KD has the same hazard. The same 1 ps delay made 46 of 3,000 reads
  of `tb_pdpw16kd` wrong in Verilator (none in Icarus), and we did not find
  why, so the model is unchanged. No netlist of the project contains it.
- The netlist script does not keep the side copies as `flow/synth.tcl`
  does, so synthesis merges copies with equal inputs. In the netlist of
  9c648ed the left side's lookup strobe copy
  (`u_core.u_realign.g_side[0].u_lookup_strobe.copy_q`, reset from the
  reset copy of slice 7) drives all 14 slices, and slice 0 reads the right
  side's copy of the control entry. The function is the same, but the
  netlist run does not simulate the copies of the release netlist.
