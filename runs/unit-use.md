# Use per unit at commit 9f0c95e

Written by `make unit-use` (`scripts/unit_use.py`) from a synthesis of `board_top` that keeps the hierarchy. The flattened synthesis that is placed counts 41,303 LUT4 plus two per CCU2C, 42,611 flip-flops and 133 block RAMs; the hierarchical one counts about a fifth more LUTs, because nothing is optimized across module ports. The link register nodes, which read the receivers' counters, are counted with the receivers.

| unit | estimate LUTs | LUTs | estimate block RAMs | block RAMs | flip-flops | instances |
|---|---|---|---|---|---|---|
| Link receiver (with its register node) | 15,400 | 25,010 | 0 | 0 | 20,048 | 42 |
| Latency alignment (buffer, BCID compare, L0 buffer) | 9,100 | 4,599 | 14 | 32 | 5,855 | 2 |
| Cell path (tables, mask, histogram) | 4,200 | 6,243 | 28 | 28 | 6,157 | 1 |
| Spy capture and playback | 2,800 | 1,571 | 56 | 56 | 2,483 | 1 |
| Selection, energy sum, hit count | 3,500 | 1,654 | 0 | 0 | 1,199 | 1 |
| Message, derandomizer, output links, output spy | 3,000 | 1,556 | 9 | 14 | 1,159 | 4 |
| TTC, BCID, fast commands, clock and link monitors | 1,200 | 1,578 | 0 | 0 | 1,237 | 2 |
| Ethernet, UDP register bus, spy readout | 3,600 | 7,822 | 4 | 3 | 4,775 | 10 |
| other (board_top (own logic), u_core (own logic), u_core.u_snapshot, u_core.u_status_sync, u_led_links, u_led_locks) | | 115 | | 0 | 154 | 6 |
| total | 42,800 | 50,148 | 132 | 133 | 43,067 | |

LUTs count LUT4 cells, two per CCU2C carry cell and four per distributed RAM (TRELLIS_DPR16X4), from a synthesis that keeps the hierarchy.

| instance | LUTs | block RAMs | flip-flops |
|---|---|---|---|
| board_top (own logic) | 13 | 0 | 4 |
| g_link[0].u_link | 1,247 | 0 | 1,217 |
| g_link[0].u_link_io | 0 | 0 | 0 |
| g_link[10].u_link | 1,264 | 0 | 1,217 |
| g_link[10].u_link_io | 0 | 0 | 0 |
| g_link[11].u_link | 1,264 | 0 | 1,217 |
| g_link[11].u_link_io | 0 | 0 | 0 |
| g_link[12].u_link | 1,264 | 0 | 1,217 |
| g_link[12].u_link_io | 0 | 0 | 0 |
| g_link[13].u_link | 1,264 | 0 | 1,217 |
| g_link[13].u_link_io | 0 | 0 | 0 |
| g_link[1].u_link | 1,264 | 0 | 1,217 |
| g_link[1].u_link_io | 0 | 0 | 0 |
| g_link[2].u_link | 1,264 | 0 | 1,217 |
| g_link[2].u_link_io | 0 | 0 | 0 |
| g_link[3].u_link | 1,264 | 0 | 1,217 |
| g_link[3].u_link_io | 0 | 0 | 0 |
| g_link[4].u_link | 1,264 | 0 | 1,217 |
| g_link[4].u_link_io | 0 | 0 | 0 |
| g_link[5].u_link | 1,264 | 0 | 1,217 |
| g_link[5].u_link_io | 0 | 0 | 0 |
| g_link[6].u_link | 1,264 | 0 | 1,217 |
| g_link[6].u_link_io | 0 | 0 | 0 |
| g_link[7].u_link | 1,264 | 0 | 1,217 |
| g_link[7].u_link_io | 0 | 0 | 0 |
| g_link[8].u_link | 1,264 | 0 | 1,217 |
| g_link[8].u_link_io | 0 | 0 | 0 |
| g_link[9].u_link | 1,264 | 0 | 1,217 |
| g_link[9].u_link_io | 0 | 0 | 0 |
| u_bus_arbiter | 319 | 0 | 77 |
| u_clocks | 1,360 | 0 | 1,101 |
| u_core (own logic) | 6 | 0 | 0 |
| u_core.g_link_regs[0].u_node | 696 | 0 | 215 |
| u_core.g_link_regs[10].u_node | 367 | 0 | 215 |
| u_core.g_link_regs[11].u_node | 616 | 0 | 215 |
| u_core.g_link_regs[12].u_node | 649 | 0 | 215 |
| u_core.g_link_regs[13].u_node | 375 | 0 | 215 |
| u_core.g_link_regs[1].u_node | 646 | 0 | 215 |
| u_core.g_link_regs[2].u_node | 633 | 0 | 215 |
| u_core.g_link_regs[3].u_node | 642 | 0 | 215 |
| u_core.g_link_regs[4].u_node | 505 | 0 | 215 |
| u_core.g_link_regs[5].u_node | 489 | 0 | 215 |
| u_core.g_link_regs[6].u_node | 378 | 0 | 215 |
| u_core.g_link_regs[7].u_node | 593 | 0 | 215 |
| u_core.g_link_regs[8].u_node | 375 | 0 | 215 |
| u_core.g_link_regs[9].u_node | 367 | 0 | 215 |
| u_core.u_cell_path | 6,243 | 28 | 6,157 |
| u_core.u_global | 919 | 0 | 262 |
| u_core.u_message | 310 | 0 | 684 |
| u_core.u_output_spy | 543 | 14 | 315 |
| u_core.u_readout | 2,059 | 32 | 2,349 |
| u_core.u_realign | 2,540 | 0 | 3,506 |
| u_core.u_regs | 349 | 0 | 361 |
| u_core.u_selection | 1,654 | 0 | 1,199 |
| u_core.u_snapshot | 96 | 0 | 62 |
| u_core.u_spy | 1,571 | 56 | 2,483 |
| u_core.u_status_sync | 0 | 0 | 22 |
| u_core.u_table | 82 | 0 | 123 |
| u_core.u_ttc | 218 | 0 | 136 |
| u_eth | 4,085 | 2 | 2,490 |
| u_flash | 938 | 0 | 395 |
| u_host | 46 | 0 | 6 |
| u_jtag_bridge | 82 | 0 | 215 |
| u_led_links | 0 | 0 | 58 |
| u_led_locks | 0 | 0 | 8 |
| u_message_tx | 633 | 0 | 130 |
| u_readout_tx | 70 | 0 | 30 |
| u_reg_bridge | 114 | 0 | 210 |
| u_reg_protocol | 888 | 1 | 636 |
