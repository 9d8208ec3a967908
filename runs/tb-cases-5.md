# Testbench cases after the phase loss fixes of the readout

The 33 cases of `TB_CASES` at the RTL of `6547b66`, in Verilator 5.046,
seeds 1 to 3, up to eight runs side by side on one build of `tb_top`. The
32 earlier cases ran on the testbench of `88d895a` and `core_scan_accepts`
on that of `d66e213`; the two testbenches differ only in the phase watch,
which no other case turns on. Every message slot, readout frame and read
line is compared with the model, and `core_scan_accepts` judges its readout
by the phase watch (`runs/tb-core-scan.md`).

| case | passed, seeds 1 / 2 / 3 | failed |
|---|---|---|
| `smoke` | 39,528 / 39,528 / 39,528 | 0 |
| `smoke_port` | 8,589 / 8,589 / 8,589 | 0 |
| `orbit` | 16,024 / 16,024 / 16,024 | 0 |
| `errors` | 17,961 / 17,961 / 17,961 | 0 |
| `resets` | 25,814 / 25,814 / 25,814 | 0 |
| `ttc_loss` | 40,968 / 40,968 / 40,968 | 0 |
| `no_tables` | 8,453 / 8,453 / 8,453 | 0 |
| `readout_short` | 18,567 / 18,567 / 18,567 | 0 |
| `burst` | 14,436 / 14,436 / 14,436 | 0 |
| `depth` | 20,622 / 20,622 / 20,622 | 0 |
| `readout_reset` | 16,482 / 16,482 / 16,482 | 0 |
| `histogram` | 86,565 / 86,565 / 86,565 | 0 |
| `spy` | 73,729 / 73,729 / 73,729 | 0 |
| `latency_worst` | 9,792 / 9,792 / 9,792 | 0 |
| `latency_best` | 9,792 / 9,792 / 9,792 | 0 |
| `side_loss` | 32,546 / 32,546 / 32,546 | 0 |
| `registers` | 17,410 / 17,410 / 17,410 | 0 |
| `link_disable` | 17,163 / 17,163 / 17,163 | 0 |
| `eth_protocol` | 28,855 / 28,856 / 28,856 | 2 / 2 / 2 |
| `histogram_port` | 41,895 / 41,895 / 41,895 | 0 |
| `spy_port` | 37,139 / 37,139 / 37,139 | 0 |
| `phase_scan` | 50,225 / 50,225 / 50,225 | 0 |
| `ttc_loss_commands` | 17,013 / 17,014 / 17,014 | 0 |
| `side_scan` | 34,453 / 34,453 / 34,453 | 0 |
| `first_accept_30_160` | 539 / 539 / 539 | 0 |
| `first_accept_30_20` | 540 / 540 / 540 | 0 |
| `first_accept_31_160` | 539 / 539 / 539 | 0 |
| `first_accept_31_20` | 540 / 540 / 540 | 0 |
| `first_accept_32_160` | 539 / 539 / 539 | 0 |
| `first_accept_32_20` | 540 / 540 / 540 | 0 |
| `first_accept_33_160` | 539 / 539 / 539 | 0 |
| `first_accept_33_20` | 540 / 540 / 540 | 0 |
| `core_scan_accepts` | 1,255 / 1,255 / 1,255 | 0 |

The 32 earlier cases give the same check counts on every seed as at the
RTL of `ad5e5f5` (the readiness fix alone, run with the testbench of
`3c422c7` on seeds 1 to 3) and as in `runs/tb-cases-4.md` at `1999e20`.
None of them loses the core phase without a core reset, so none reaches
the changed readiness or the serializer's crossings without a step; they
show that the fixes leave the rest of the readout as it was.
`latency_worst` measures 13.4897 crossings from the first bit of the
earliest link and `latency_best` 12.4957, on all three seeds, as before.

`eth_protocol` still misses the last two readout frames of its run
(`frame 000240 not received`, `frame 000241 not received`) on every seed,
from the testbench's fixed 20-crossing tail, as before.

The fixes themselves are tested by `make unit-readout` (phase losses of 8,
3 and 500 crossings, `doc/verification.rst`, "Readout unit test") and by
`core_scan_accepts`.

The long cases `readout` (213,662 passed, 0 failed) and `spy_eth` (178,314
passed, 0 failed) ran on seed 1 at the RTL of `ad5e5f5` and again at
`6547b66` (testbench of `88d895a`), with the same counts as at `2085c87`.
Not run at `6547b66`: `spy_full` and seeds 2 and 3 of the long cases. Not run at either: line coverage, the netlist smoke
case, the phase scan offset sweep and the training statistics.
