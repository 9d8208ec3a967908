# Line coverage and the netlist smoke test

Both sign-off items ran for the first time on commit 0a23fa5 (seed 1), with
Verilator 5.046 and yosys 0.69.

## Line coverage

The six cases passed on the coverage build at 0a23fa5 and again at e1005bc,
and the merged line coverage of `rtl/` is below the 90% target at both.

```
commit: e1005bc
cases merged (exit status): smoke 0, orbit 0, errors 0, resets 0, ttc_loss 0, no_tables 0
rtl/flash_ctrl.sv                  83     248    33.5%
rtl/reg_protocol.sv                87     234    37.2%
total                            2527    3472    72.8%
result: FAIL, line coverage 72.8% is below the target of 90.0%
```

| run | lines covered | result |
|---|---|---|
| 0a23fa5, smoke alone | 1,493 of 1,766 (84.5%) | fails, as planted |
| 0a23fa5, six cases | 1,534 of 1,766 (86.9%) | fails, target missed |
| 0a23fa5, six cases, `selection.sv` data removed by hand | 1,480 of 1,766 (83.8%), `selection.sv` 0 of 54 | fails |
| e1005bc, six cases | 2,527 of 3,472 (72.8%) | fails, target missed |

At 0a23fa5 the largest gap was the clock register node, which `board_top`
tied off, so `phase_scan` ran only its steppers. At e1005bc the node is
connected but no case uses it, and the Ethernet, register protocol and
flash units came in without a case that drives them (693 of the 945 missed
lines). The JTAG bridge is bypassed by the testbench. Some function bodies
are folded by Verilator at elaboration, and it writes no data for packages,
so 33 lines at e1005bc can never count. The rest are register accesses and
error branches that no case provokes.

At 0a23fa5: build 3 min 52 s (two jobs), cases 13 min 55 s one at a time.
At e1005bc: build 4 min 40 s (one job), cases and report 12 min 30 s one at
a time. Merging and the report take about 1 s.

## Netlist smoke test

The smoke case passed on the synthesized netlist at 0a23fa5 and at
e1005bc, with `host_port` and `board_clocks` kept as modules for the
testbench's hierarchical names. At e1005bc the MDIO tristate came through
synthesis as a `$_TBUF_` cell without a model, and the script now writes it
as a conditional assignment.

```
links 3fff locked at crossing 2290
latency 338608.500 ps (13.5714 crossings) from the ttc_clk edge of the crossing
8588 passed, 0 failed
```

| run | result | time |
|---|---|---|
| 0a23fa5, synthesis | 20,185 LUT4, 27,314 TRELLIS_FF, 14 DP16KD | 5 min 39 s |
| 0a23fa5, smoke on the netlist | 8,588 passed, 0 failed, exit 0 | 12 min 14 s |
| e1005bc, synthesis | 27,156 LUT4, 34,687 TRELLIS_FF, 49 DP16KD | 7 min 34 s |
| e1005bc, first model build | `$_TBUF_` of the MDIO pin has no model, Verilator stops | |
| e1005bc, smoke on the netlist, tristate written as an assignment | 8,588 passed, 0 failed, exit 0 | 12 min 9 s |
| 0a23fa5, smoke on a copy with the LUT4 of CRC bit 2 inverted | 8,256 passed, 329 failed (D 328 of 328), exit 1, target fails | 13 min 1 s |

At 0a23fa5 the links locked 174 crossings later than on the RTL (2,290
against 2,116). The cause was not looked into.

The first compile of the netlist model, at `-Os` with the generated files
grouped into one, was still running after 8 minutes and was stopped.
Compiled at `-O0` one file at a time it took 3 min 1 s on two jobs.

## Netlist smoke test at 9f0c95e

`make tb-netlist` with the case `smoke_port` (the smoke case over the host
port; `smoke` now runs over Ethernet with a flash sequence, and the netlist
has no flash clock net for the flash model). The first try failed to build:
the testbench passed `IMAGE_FALLBACK` to `board_top`, and a netlist has its
parameters resolved, so the testbench now leaves the parameter out when
`TB_NETLIST` is defined. The second run passed: 8,589 checks, 0 failed,
latency 338,608.5 ps from the ttc edge as in the RTL run.
