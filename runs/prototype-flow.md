# Flow on the prototype top

The flow (`make synth pack pnr cdc-check bitstream`, with `FLOW_FILES` pointing at the
prototype's file list) was run end to end on a prototype `board_top` with the real ports and
`constraints/board.lpf`: four PLLs, the DCSC, 28 IDDR71B with DELAYF, 11 ODDR71B, a 16-entry
buffer per link in distributed RAM, a small tree in core, RGMII and the flash. It fills 1.3%
of the device, so the figures size the flow, not the board.

## Seeds

All four seeds ran side by side, one nextpnr process each, with `--placer static`:

| seed | run time | LUT4 | FF | core Fmax | frame_r Fmax | worst hold slack |
|---|---|---|---|---|---|---|
| 1 | 56 s | 1,589 | 1,379 | 157.93 MHz | 171.38 MHz | 0.318 ns (ttc) |
| 2 | 61 s | 1,589 | 1,379 | 152.95 MHz | 154.80 MHz | 0.350 ns (ttc) |
| 3 | 54 s | 1,589 | 1,379 | 152.25 MHz | 181.32 MHz | 0.337 ns (eth_rx) |
| 4 | 59 s | 1,589 | 1,379 | 164.80 MHz | 169.75 MHz | 0.359 ns |

    Sign-off: PASS (committed seed 1 passes, other seeds passing: 2, 3, 4, seeds not reported: none)

`make pnr` took 76 s of wall time for the four. Synthesis took 7 s and packing 8 s. The
bitstream packed with `ecppack --compress` (314 kB).

## Placer

The static placer was compared with nextpnr's default on seed 1:

| placer | run time | placed wirelength | core Fmax |
|---|---|---|---|
| heap (default) | 19 s | 17,514 | 118.61 MHz, fails 120.25 MHz |
| static | 51 s | 23,294 | 157.93 MHz |

On this nearly empty device the static placer is slower and uses more wire, but it is the
one that closes core, so the flow keeps it. The comparison has to be repeated on the full
design. Raising every constraint 2.5 times left the static placement unchanged, so its
timing weighting does little at this size.

## Crossings

`cdc_check.py` found 363 crossing end points. The realignment reads, the message hand-off,
the synchronizers and the TTC command inputs were classified and within their bounds. It
failed the prototype, as it should, on:

    FAIL         phase_l    frame_l    _phase      2.461    0.890         phase_l_phase (u_clocks.u_pll_l/CLKOS)
    UNCLASSIFIED eth_rx     eth_tx     -  ...  tx_byte (fifo.0.1$DPRAM_COMB3/WCK)  no method for eth_rx -> eth_tx ending on tx_byte
    UNCLASSIFIED pin:board_addr[0] -> frame_l ...

The phase reference fix is in `runs/clock-structure.md`. The FIFO data read and the static
board inputs have no method in the specification's crossing table yet.

## Register names

The first crossing listing could not classify the eth_tx to core hold register that drives
`flash_cs_n`: synthesis had named the flip-flop after the port, and nextpnr renamed its
output net when it inserted the I/O buffer, so no `*_hold` name was left. Synthesis now
keeps every wire whose name ends in one of the specification's suffixes
(`flow/synth.tcl`), and the check also reads the names of each register's output in the
synthesized netlist.

| | flip-flops | crossing end points | failing |
|---|---|---|---|
| before | 1,379 | 363 | 19 (one of them the renamed register) |
| with the suffix wires kept | 1,616 | 595 | 18 |

The extra flip-flops are synchronizer bits that synthesis had merged across links or
dropped as unused. The 18 left are the phase references, the FIFO data and the board
address inputs named above.

## Not run

No full-size design existed, so run times and timing of the real board are still open.
