# I/O timing budgets against the routed design

The flash clock and MISO paths had a budget with every figure assumed, and no run had
checked the routed MISO path against it (review finding T13). The other external
interfaces had no budget at all. We now keep one budget table per interface in the
interface note, and `scripts/io_timing.py` (`make io-timing`) follows every pad of a
routed design to its first or last register and compares each path, each group spread
and each derived figure with those tables.

## Runs

Each run was the script on its own, on a routed design left by `make pnr`:

    python3 scripts/io_timing.py --routed DIR/routed.json --sdf DIR/routed.sdf --out OUT

| routed design | pins | rows | result |
|---|---|---|---|
| previous layout, seed 4 | 75 | 73 | 0 failing, 0 errors |
| previous layout, seed 3 | 75 | 73 | 0 failing, 0 errors |

Both seeds of the previous layout failed core timing in nextpnr (status 1), which does
not touch the pad paths. The pins are the same as in the current LPF.

    PASS     USRMCLK        out      3.738     4.500  TRELLIS_FF u_flash.flash_clock_TRELLIS_FF_Q/Q
    PASS     flash_miso     in       3.103     3.200  TRELLIS_FF u_flash.sample_miso_TRELLIS_FF_Q/M
    PASS     ttc_cmd[1]     in       2.057     4.000  TRELLIS_FF u_core.u_ttc.ttc_sample_cmd_TRELLIS_FF_Q_2/M
    PASS        0.500 to 0.524    0.300 to 0.700  RGMII receive: eth_rxc at the register later than the data, ...

## Figures

Worst pin of each group, ns. Before, every figure was assumed or absent.

| path | before | budget now | previous layout seed 4 | previous layout seed 3 |
|---|---|---|---|---|
| flash clock register to USRMCLK, with clock-to-output | 8.0 with USRMCLK, assumed | 4.5 routed + 3.5 assumed | 3.738 | 2.983 |
| `flash_miso` pad to `sample_miso`, with setup | 3.2 assumed | 3.2 | 3.103 | 2.557 |
| `flash_mosi`, `flash_cs_n` register to pad | none | 5.0 | 3.473 | 2.680 |
| `ttc_cmd[2:0]` pad to the sampling register | none | 4.0 | 2.057 | 2.085 |
| `eth_mdc`, `eth_mdio` both ways | none | 10.0 | 4.187 | 4.233 |
| `link_rx_p` pad to IDDR71B, with setup | none | 0.30 | 0.250 | 0.250 |
| `msg_tx_p`, `ro_tx_p` ODDR71B to pad | none | 0.30 | 0.100 | 0.100 |
| RGMII pads to IDDRX1F and from ODDRX1F | none | 0.30 | 0.100 | 0.100 |
| spread of the link pairs of a side, message pairs, readout pairs | none | 0.20 | 0.000 | 0.000 |
| `eth_txc` against the transmit data at the pads | ±0.3 assumed | 0.05 | 0.000 | 0.000 |
| `eth_rxc` later than the receive data at the IDDRX1F | within 1.5 to 2.3 assumed | 0.3 to 0.7 | 0.500 to 0.524 | 0.500 to 0.524 |

The margins of the interface note come from the budget column, so they hold on both
seeds: read data setup of the flash 5.25 ns, TTC setup at phase 2 1.63 ns, RGMII
receive 0.7 ns setup and 0.5 ns hold, RGMII transmit 0.05 ns, link pair skew 3.94 ns.

## Findings

- The MISO path uses 3.10 of its 3.2 ns on seed 4. The budget keeps 3.2 ns, so a
  layout that moves `sample_miso` away from the flash pins will fail here first.
- The crossing check adds its 1.0 ns of insertion skew to the MISO row of the
  specification's crossing table, and so reports 4.103 ns against the same 3.2 ns on
  seed 4 (run of `scripts/cdc_check.py` on the same design). The flash clock and
  `sample_miso` are both on core, so that skew does not apply between them. The
  crossing check now leaves the skew out of its pin-budget rows (the MISO row
  alone), so both checks hold the routed path to the same 3.2 ns.
- nextpnr routes `eth_rxc` from its pad to the DCCA in 0.55 ns, while a data pad reaches
  its IDDRX1F in 0.05 ns. We split the assumed 1.5 to 2.3 ns of the receive budget into
  this routed part and an assumed 1.2 to 1.6 ns for the I/O buffers and the primary
  clock network, which nextpnr counts as 0 ns.
- The first version of the management table said the MDC period was 416 ns. The check
  recomputed 50 core cycles as 415.85 ns and failed the row, and the table was
  corrected.
- The I/O register, DELAYF, edge clock and global clock delays are fixed or zero in
  nextpnr's model, so the link, message, readout and RGMII figures above are the same
  on every layout. Those rows show that the pins reach the intended I/O registers, not
  that the silicon meets the skew. The assumed rows carry the rest.

## Planted faults

`make flow-selftest` (43 passed, 0 failed) runs the check on the self-test design with
`--ports 'ttc_cmd[2:0],led,ttc_clk,osc_clk'`:

| planted fault | expected | seen |
|---|---|---|
| none, committed note | pass | pass |
| whole note without the port list (56 pins of the note missing) | error | error |
| TTC path budget 0.5 ns in a copy of the note | fail | fail |
| TTC setup margin written as 2.63 ns | fail | fail |
| skew row of at most 0.01 ns on the LEDs | fail | fail |
| `ttc_cmd[3]`, listed as spare, read by the self-test design | fail | fail |
| routed SDF missing | error | error |
| TTC limit written as "about 4 ns" | error | error |
| an assumed figure without its reason | error | error |
| LEDs left out of every row | error | error |
| register behind `ttc_cmd[0]` cut from the routed netlist | error | error |

On the full design of seed 4, a copy of the note with the MISO budget at 3.0 ns failed
(`flash_miso: 3.103 ns over the limit of 3.000 ns`), and one with the receive window at
0.3 to 0.45 ns failed (`0.500 to 0.524 ns outside 0.300 to 0.450 ns`).

## Not checked

- The current layout: see below.
- No figure of a data sheet of the chosen flash, PHY, TTC receiver or link cables;
  every such figure is marked assumed in the note.
- `make io-timing` itself was run only on the self-test design (it stops with errors
  there, as expected, because the note names 56 pins that design lacks).
