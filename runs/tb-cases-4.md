# Testbench cases after the RTL repairs

All 32 cases of `TB_CASES` at commit `66acdcf` (RTL of `1999e20`, with the
new regression cases and the testbench check that an event on a `U` line
carries the BCID of its crossing), in Verilator 5.046, seeds 1 to 3, six
runs side by side on one build of `tb_top`. Every message slot, readout
frame and read line is compared with the model, as in the earlier records.

| case | passed, seeds 1 / 2 / 3 | failed |
|---|---|---|
| `smoke_port` | 8,589 / 8,589 / 8,589 | 0 |
| `orbit` | 16,024 / 16,024 / 16,024 | 0 |
| `no_tables` | 8,453 / 8,453 / 8,453 | 0 |
| `errors` | 17,961 / 17,961 / 17,961 | 0 |
| `resets` | 25,814 / 25,814 / 25,814 | 0 |
| `burst` | 14,436 / 14,436 / 14,436 | 0 |
| `readout_short` | 18,567 / 18,567 / 18,567 | 0 |
| `smoke` | 39,528 / 39,528 / 39,528 | 0 |
| `depth` | 20,622 / 20,622 / 20,622 | 0 |
| `ttc_loss` | 40,968 / 40,968 / 40,968 | 0 |
| `latency_worst` | 9,792 / 9,792 / 9,792 | 0 |
| `latency_best` | 9,792 / 9,792 / 9,792 | 0 |
| `readout_reset` | 16,482 / 16,482 / 16,482 | 0 |
| `registers` | 17,410 / 17,410 / 17,410 | 0 |
| `link_disable` | 17,163 / 17,163 / 17,163 | 0 |
| `eth_protocol` | 28,855 / 28,856 / 28,856 | 2 / 2 / 2 |
| `side_loss` | 32,546 / 32,546 / 32,546 | 0 |
| `ttc_loss_commands` | 17,013 / 17,014 / 17,014 | 0 |
| `histogram_port` | 41,895 / 41,895 / 41,895 | 0 |
| `spy_port` | 37,139 / 37,139 / 37,139 | 0 |
| `spy` | 73,729 / 73,729 / 73,729 | 0 |
| `first_accept_30_20` | 540 / 540 / 540 | 0 |
| `first_accept_30_160` | 539 / 539 / 539 | 0 |
| `histogram` | 86,565 / 86,565 / 86,565 | 0 |
| `phase_scan` | 50,225 / 50,225 / 50,225 | 0 |
| `first_accept_31_160` | 539 / 539 / 539 | 0 |
| `side_scan` | 34,453 / 34,453 / 34,453 | 0 |
| `first_accept_31_20` | 540 / 540 / 540 | 0 |
| `first_accept_32_160` | 539 / 539 / 539 | 0 |
| `first_accept_32_20` | 540 / 540 / 540 | 0 |
| `first_accept_33_160` | 539 / 539 / 539 | 0 |
| `first_accept_33_20` | 540 / 540 / 540 | 0 |

The new cases pass on every seed: `side_scan` (which failed 3,079 to 3,149
checks on the RTL before the settled flag), the eight `first_accept_D_P`
cases (3 failures each before the readiness change) and
`ttc_loss_commands` (39 and 35 failures on seeds 1 and 2 before the command
gate). Against runs of the same RTL at `4708469`, before the `U`-line BCID
check, `readout_short`, `depth`, `readout_reset`, `side_loss` and
`eth_protocol` gained 4, 1, 1, 478 and 4 checks, and every other earlier
case has the same check count.

`eth_protocol` still misses the last two readout frames of its run on
every seed. They leave the board after the testbench's fixed 20-crossing
tail; the fault is in the testbench, which should wait for every expected
frame, and it was not changed here.

`latency_worst` measures 13.4897 crossings from the first bit of the
earliest link and `latency_best` 12.4957 on all three seeds, the same as
before the repairs.

The CI checks passed from a fresh clone of `2896669` with an empty HOME:
23 checks in 7 min 1 s, among them `unit-spy-restart`, `unit-clocks-idle`
and `unit-clocks-scan` on the mended RTL.

The long cases ran at `2085c87` (same RTL and testbench), seed 1:

| case | result |
|---|---|
| `readout` | 213,662 passed, 0 failed |
| `spy_eth` | 178,314 passed, 0 failed |
| `spy_full` | 443,974 passed, 13,061 failed, the output spy reads refused with `err` as at `5051ca3` |

The smoke case on the synthesized netlist (`make tb-netlist`) passed 8,589
checks at `82c6025`. Not run at this commit: seeds 2 and 3 of the long
cases, the phase scan offset sweep and the training statistics.
