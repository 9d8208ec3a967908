# First full-device run with a live register bus

The whole board (commit `d2422de` with the receiver's PRBS checker under
rework in the working tree) went through `make flow-full`: synthesis,
packing and four seeds of place and route side by side with the static
placer and the link floorplan. Before the JTAG register bridge the register
bus was tied off and synthesis removed the tables, trees and most counters
(11,689 LUT4 equivalents, no block RAM), so this is the first run that
places the real logic. Wall time 16 min 34 s for synthesis and four seeds.

## Use

| seed | runtime | LUT4 | FF | LUT RAM | block RAM | PLL | DCSC |
|---|---|---|---|---|---|---|---|
| 1 | 680 s | 27,857 | 26,275 | 140 | 14 | 4 of 4 | 1 of 2 |
| 2 | 686 s | same | | | | | |
| 3 | 625 s | same | | | | | |
| 4 | 639 s | same | | | | | |

27,857 LUT4 is 33% of the device. The Ethernet MAC and protocol, spy
memories, histograms, L0 buffers and readout are not built yet; the
requirements budget 42,800 LUTs for the whole board.

## Timing

| clock | required | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core | 120.24 MHz | 112.99 | 105.27 | 110.07 | 108.87 |
| frame_l | 80.16 MHz | 119.90 | 125.99 | 125.60 | 123.66 |
| frame_r | 80.16 MHz | 122.06 | 127.15 | 122.49 | 122.50 |
| osc | 40.08 MHz | 154.04 | 149.59 | 146.74 | 147.34 |
| eth_tx | 125 MHz | 961.54 | 777.00 | 961.54 | 846.74 |
| jtck | 25 MHz | 193.87 | 206.14 | 225.23 | 168.92 |

    Sign-off: FAIL (committed seed 1 fails, other seeds passing: none)

Core misses on every seed. The critical path is the register access in
`core_regs`, not the trigger path:

    clk-to-q  0.40  Source u_core.u_regs.is_table_..._TRELLIS_FF_Q.Q
    routing   1.03  Net u_core.u_regs.is_table_PFUMX_Z_C0[4] (70,68) -> (70,49)
    ...
    routing   1.39  Net u_core.u_regs.decode_select_... (42,47) -> (66,45)
    setup     0.00  8.85 Sink u_core.u_regs.pairs_..._TRELLIS_FF_Q.DI
    1.84 ns logic, 7.01 ns routing

The address decode of the 14 tables and the readback multiplexer cross the
die in seven LUT levels. The register bus has free latency (the interface
note allows 16 cycles to ack), so the fix is to pipeline the decode and the
readback, which is under way.

jtck showed a hold slack of -0.041 ns on every seed. The report counted
the 2.42 to 2.82 ns spread of the JTCK path from the JTAGG to its global as
skew between two flip-flops on that one global. With the common path
removed (`scripts/report_flow.py`) the worst jtck hold slack is +0.359 ns
on seed 1. Every other clock met hold with at least 0.209 ns.

## Not checked in this run

The crossing check did not run: `make flow-full` stops at the failing
sign-off, and a later `make cdc-check` began a new place and route because
the RTL had changed, and was stopped. The bitstream was not packed.
