# Testbench cases on the link slices

Every case of `TB_CASES` ran on `board_top` in Verilator 5.046 on testbench
seeds 1, 2 and 3, every message slot compared with the reference model,
every readout frame compared where the case asks for it, and every read line
checked. Each run was `build/tb/verilator/tb_top +stimulus=build/tb/CASE
+seed=N` on one build of `make build/tb/verilator/tb_top`, with the stimulus
of `make tb-stimulus CASE=CASE`, four runs side by side on a machine shared
with place and route.

## At the final commit

RTL of `5051ca3` with the merged testbench of `20632cd` (the Ethernet cases,
the shared bit-recovery receiver and the eye check):

| case | seed 1 passed / failed | seed 2 | seed 3 | latency from the earliest link, crossings |
|---|---|---|---|---|
| smoke | 39,528 / 0 | 39,528 / 0 | 39,528 / 0 | 13.4548 |
| smoke_port | 8,589 / 0 | 8,589 / 0 | 8,589 / 0 | 13.4548 |
| orbit | 16,024 / 0 | 16,024 / 0 | 16,024 / 0 | 12.9462 |
| errors | 17,961 / 0 | 17,961 / 0 | 17,961 / 0 | 13.4555 |
| resets | 25,814 / 0 | 25,814 / 0 | 25,814 / 0 | 13.3362 |
| ttc_loss | 40,968 / 0 | 40,968 / 0 | 40,968 / 0 | 13.4118 |
| no_tables | 8,453 / 0 | 8,453 / 0 | 8,453 / 0 | 12.1275 |
| readout_short | 18,563 / 0 | 18,563 / 0 | 18,563 / 0 | 13.3107 |
| burst | 14,436 / 0 | 14,436 / 0 | 14,436 / 0 | 13.5610 |
| depth | 20,621 / 0 | 20,621 / 0 | 20,621 / 0 | 13.4844 |
| readout_reset | 16,481 / 0 | 16,481 / 0 | 16,481 / 0 | 13.3362 |
| histogram | 86,565 / 0 | 86,565 / 0 | 86,565 / 0 | 13.2699 |
| spy | 73,729 / 0 | 73,729 / 0 | 73,729 / 0 | 12.8632 |
| latency_worst | 9,792 / 0 | 9,792 / 0 | 9,792 / 0 | 13.4897 |
| latency_best | 9,792 / 0 | 9,792 / 0 | 9,792 / 0 | 12.4957 |
| side_loss | 32,068 / 0 | 32,068 / 0 | 32,068 / 0 | 13.4867 |
| registers | 17,410 / 0 | 17,410 / 0 | 17,410 / 0 | 13.5312 |
| link_disable | 17,163 / 0 | 17,163 / 0 | 17,163 / 0 | 12.8057 |
| eth_protocol | 28,851 / 2 | 28,852 / 2 | 28,852 / 2 | 13.4384 |
| histogram_port | 41,895 / 0 | 41,895 / 0 | 41,895 / 0 | 13.2699 |
| spy_port | 37,139 / 0 | 37,139 / 0 | 37,139 / 0 | 12.8632 |
| phase_scan | 50,226 / 0 | 50,226 / 0 | 50,226 / 0 | 12.2893 |

Every case passes on every seed it ran on, except `eth_protocol`, which
misses two checks on all three seeds:

    FAIL readout.txt line 582: frame 000240 not received
    FAIL readout.txt line 583: frame 000241 not received
    readout: 576 frames compared with 578 lines, 0 taken by L lines, 0 framing faults inside resets or outages

The same run on seed 1 with `+tail=2000` (2,000 crossings after the last
line instead of 20) receives both frames and passes, 28,853 checks with 578
frames. The last two events of the case come 176 and 209 crossings before
its last line, and their frames leave the board after the testbench has
stopped. The case passed on the branch that wrote it, on the RTL before the
label word change, where the model drew its last accepts earlier in the
orbit. The testbench waits a fixed tail instead of waiting for every expected
frame, which is the weakness to fix; the timing of these two frames against
the readout latency of the specification was not checked.

The Ethernet cases (`smoke`, `ttc_loss`, `histogram`, `spy`,
`eth_protocol`) count more checks than before, because the Ethernet host
now judges every answer by the protocol rules. The DP16KD model change of
the netlist run (`runs/netlist-block-ram-race.md`) came after these runs;
the RTL runs use no DP16KD model, because the RTL infers its tables.

## At `860654b`

The same 18 cases as before the merge of the Ethernet and phase scan cases,
on the RTL before the spy's registered decodes (the reset stages, the
arbiter's registered check and transfer, and the label guard bits are in):
all 54 runs passed, with the same check counts and latencies on every seed.

| case | checks, each seed | latency from the earliest link, crossings |
|---|---|---|
| smoke | 39,348 | 13.4548 |
| smoke_port | 8,589 | 13.4548 |
| orbit | 16,024 | 12.9462 |
| errors | 17,961 | 13.4555 |
| resets | 25,814 | 13.3362 |
| ttc_loss | 40,823 | 13.4118 |
| no_tables | 8,453 | 12.1275 |
| readout_short | 18,563 | 13.3107 |
| burst | 14,436 | 13.5610 |
| depth | 20,621 | 13.4844 |
| readout_reset | 16,481 | 13.3362 |
| histogram | 41,895 | 13.2699 |
| spy | 37,139 | 12.8632 |
| latency_worst | 9,792 | 13.4897 |
| latency_best | 9,792 | 12.4957 |
| side_loss | 32,068 | 13.4867 |
| registers | 17,410 | 13.5312 |
| link_disable | 17,163 | 12.8057 |

The same 18 cases on the RTL of `5051ca3` with the testbench before the
merge passed on seed 1 (all 18) and seed 2 (17, `link_disable` stopped
unfinished when the testbench was rebuilt), with the same counts.

`burst` stays the highest latency, 13.5610 crossings, because its links
spread over 4.70 crossings, outside the stated skew of 4
(`runs/latency-phase.md`); `latency_worst` is the worst case inside it.

## Not run

- `readout` (208,000 crossings) was not run on these commits; it last
  passed at `ab5ee7d` (213,653 checks).
- `spy_full` ran on seed 1 at `5051ca3` with the testbench before the
  merge and failed: every link spy entry read back exactly (443,974
  checks), but the reads of the output spy memory at 0x50000 from crossing
  327,583 on answered `err` (13,061 checks), where the model expects the
  capture started at crossing 324,719 for BCID 2700 to be done. The model
  and the RTL disagree on when that capture ends; the cause was not traced.
- `spy_eth` ran on the branch of the Ethernet cases only
  (`runs/tb-eth.md`), not on the final commit.
