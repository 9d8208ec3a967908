# Use per unit at commit 5051ca3

Written by `make unit-use` (`scripts/unit_use.py`) from a synthesis of
`board_top` that keeps the hierarchy. Each link slice is split into its
parts, and each part is counted with the row of its unit: the register node
with the receiver, the realignment, ring and written flag with latency
alignment, the cell path and histogram with the cell path, the spy memory
with the spy. The flattened synthesis that is placed counts 41,125 LUT4
plus two per CCU2C, 43,972 flip-flops and 133 block RAMs; the hierarchical
one counts about a quarter more LUTs, because nothing is optimized across
module ports.

| unit | estimate LUTs | LUTs | estimate block RAMs | block RAMs | flip-flops | instances |
|---|---|---|---|---|---|---|
| Link receiver (with its register node) | 15,400 | 24,574 | 0 | 0 | 19,810 | 42 |
| Latency alignment (buffer, BCID compare, L0 buffer) | 9,100 | 4,590 | 14 | 32 | 7,091 | 44 |
| Cell path (tables, mask, histogram) | 4,200 | 6,512 | 28 | 28 | 6,708 | 30 |
| Spy capture and playback | 2,800 | 1,693 | 56 | 56 | 2,678 | 15 |
| Selection, energy sum, hit count | 3,500 | 2,965 | 0 | 0 | 1,218 | 3 |
| Message, derandomizer, output links, output spy | 3,000 | 1,558 | 9 | 14 | 1,135 | 4 |
| TTC, BCID, fast commands, clock and link monitors | 1,200 | 1,613 | 0 | 0 | 1,237 | 2 |
| Ethernet, UDP register bus, spy readout | 3,600 | 7,942 | 4 | 3 | 4,889 | 10 |
| other (board_top (own logic), u_core (own logic), u_core.g_reset_side[*].u_rst, u_core.g_reset_side[*].u_rst_por, u_core.g_side_up[*].u_copy, u_core.g_slice[*].u_slice (own logic), u_core.g_slice[*].u_slice.u_rst, u_core.g_slice[*].u_slice.u_rst_por, u_core.u_rst_early, u_core.u_rst_mid, u_core.u_rst_por_early, u_core.u_rst_por_mid, u_core.u_snapshot, u_core.u_status_sync, u_core.u_toggle_sync, u_led_links, u_led_locks) | | 133 | | 0 | 210 | 59 |
| total | 42,800 | 51,580 | 132 | 133 | 44,976 | |

LUTs count LUT4 cells, two per CCU2C carry cell and four per distributed RAM
(TRELLIS_DPR16X4). The receivers with their register nodes stay the largest
row over the estimate (24,574 against 15,400), then the Ethernet port, the
protocol engine, the bus fabric and the flash controller (7,942 against
3,600) and the cell path with the histograms (6,512 against 4,200). The
selection grew from 1,654 to 2,965 LUTs with the side subtrees, which keep
their own sums and compares. The output spy holds 14 block RAMs where the
estimate has 9.
