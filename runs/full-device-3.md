# Full device with every unit: core misses, the rest closes

First place and route of the whole board with every unit in: register-bus
fabric, L0 buffers and readout, histograms, spy, output spy, Ethernet port,
register protocol engine, bridge, arbiter, flash controller and phase scan.
Commit `0278286`, nextpnr-ecp5 0.11.1, `--placer static`, floorplan of
`flow/floorplan.tsv` (link receivers in the left and right 38 columns).

Synthesis: 40,693 LUT4 plus two per CCU2C (48.7% of the device), 41,736
flip-flops, 133 of 208 block RAMs, 4 PLLs, 1 DCSC. After packing, nextpnr
reports 43,974 TRELLIS_COMB (52%) and 41,725 LUT4s.

| seed | core (120.25) | eth_tx (125) | eth_rx (125) | frame_l (80.17) | frame_r (80.17) | osc, ttc, jtck | run time |
|---|---|---|---|---|---|---|---|
| 1 | **89.10** | 132.12 | 156.76 | 114.55 | 99.45 | pass | 49.3 min |
| 2 | **94.41** | 128.16 | 163.59 | 108.18 | 115.25 | pass | 51.7 min |
| 3 | stopped while routing | | | | | | |
| 4 | stopped while routing | | | | | | |

Seeds 3 and 4 were stopped after 31 minutes of routing with 140,000 to
173,000 arcs still overused, against 12,000 to 17,000 for seeds 1 and 2 at
the same point. Their figures after placement were core 70.9 and 69.1 MHz.

Only core fails. The worst path is the same on both seeds: a configuration
register in a link register node and the frame reset bit feed
`u_realign.side_flag`, then a link's `good` and `ahead_low`, the word the
cell path forms, and the histogram's bin address at the block RAM, all in
one core cycle. It is 10.6 to 11.2 ns, of which 8.6 to 9.2 ns is routing:

```
Source u_core.u_global.reset_frame_r ... .Q
Source u_core.u_realign.side_flag_LUT4_Z_1.F
Source u_core.u_realign.g_link[2].good_LUT4_C.F
Source u_core.u_realign.g_link[2].ahead_low_LUT4_C.F
Source u_core.u_cell_path.formed_LUT4_Z_70.F
Source u_core.u_cell_path.u_histogram.g_link[2].counts_LUT4_Z.F
Source u_core.u_cell_path.u_histogram.g_link[2].issue_bin_LUT4_Z_1.F
setup  0.17  11.22 Source u_core.u_cell_path.u_histogram.g_link[2].bin_memory.0.0.ADB11
Info: 2.01 ns logic, 9.21 ns routing
```

The placement (`full-device-3.png`, seed 1) shows why the routing is long:
the cell path with its 14 histograms (10,813 cells) sits in the lower middle
of the device, the realignment in the middle left, and the link register
nodes are spread through the receivers' regions.

`board_core` alone out of context fell from 164.04 MHz to 108.23 MHz
(target 160) when the histograms, spy, output spy and readout were added,
on the same kind of path.

## What follows

- The histogram takes the address and the count enable from registers, one
  cycle after the word is formed, and the configuration terms of the
  realignment are registered before they meet the data path. The message
  and readout timing stay as they are.
- Two seeds without the floorplan were started on the same netlist to see
  whether the link regions crowd the core into the middle.

The crossing check and the bitstream were not run on this netlist.

## Without the floorplan

Seeds 1 and 2 of the same netlist were placed without the link regions.
Placement estimated core at 65.99 and 61.25 MHz, eth_tx at 123.90 and
98.88 MHz and one frame clock below 80.17 MHz, and after 6 to 7 minutes of
routing 81,000 to 129,000 arcs were still overused, worse than with the
regions at the same point. Both runs were stopped, and the floorplan stays.
