# Clock structure on nextpnr-ecp5 0.11.1

Small throw-away designs (not kept in the repository) were placed and routed on the
LFE5U-85F CABGA381 at speed 8, with yosys 0.69 and nextpnr-ecp5 0.11.1, to find out what the
tools accept for the board's clocking before the clocking RTL is written. The lines that
matter are quoted here. The self-test design in `flow/selftest/` repeats the PLL C and
phase reference part of it in every run of `make flow-selftest`.

## DCSC into the PLLs

The reference mux as planned (ttc on CLK0, osc on CLK1, DCSOUT to CLKI of PLL L, R and C)
does not route:

    ERROR: Failed to route arc 0.0 of net 'ref_clk', from X0/Y0/G_DCSOUT_DCS0 to X1/Y4/CLKI_PLL.
    Assertion failure: it->second.pip != PipId() (router1.cc:445)

It fails on every PLL site and also when the DCSC drives a few flip-flops. nextpnr only
treats a DCSC output as a global when it "promotes" the net, which needs five flip-flop
clock users. Marking the net as already global fixes it, and the whole structure routes:

    (* ECP5_IS_GLOBAL = 1 *) logic ref_clk;
    DCSC #(.DCSMODE("POS")) u_dcs (.CLK0(ttc), .CLK1(osc), .SEL0(~sel), .SEL1(sel), .MODESEL(mode), .DCSOUT(ref_clk));

    Info:     routing clock net ref_clk using global 2

The attribute has to reach the net that nextpnr sees, so the DCSC and the three PLLs
should sit in one module with `ref_clk` as a local signal.

## Sites and settings that work

| item | setting | result |
|---|---|---|
| PLL sites | `(* BEL = "X2/Y94/EHXPLL_LL" *)`, LR `X124/Y94`, UL `X1/Y4`, UR `X125/Y4` | placed as asked |
| PLL L, R | CLKI_DIV 1, CLKFB_DIV 1, FEEDBK_PATH "INT_OS2", CLKOP_DIV 2, CLKOS_DIV 14, CLKOS2_DIV 14 | 280.6 and 40.1 MHz derived |
| PLL C | same with CLKOP_DIV 5, CLKOS_DIV 15, CLKOS2_DIV 15 | 120.25 MHz derived |
| edge clocks | one ECLKSYNCB per bank fed by the side's CLKOP | "Promoted 'eclk6' to bank 6 ECLK0" |
| frame clock | one CLKDIVF DIV "3.5" per side, SCLK of IDDR71B/ODDR71B in both banks | 80.167 MHz derived, on a global |
| capture | DELAYF then IDDR71B on a C site | accepted, `PIOC.DIFFRESISTOR 100` in the bitstream |
| LVDS input | LPF `IO_TYPE=LVDS DIFFRESISTOR=100` | accepted |

ECLKBRIDGECS in front of the two ECLKSYNCB of a side fails ("cannot be bound to bel
'X0/Y46/BRGECLKSYNC1' since it is already bound") and is not needed. nextpnr keeps periods in
whole picoseconds, so the constraints read 120.25 and 80.167 MHz.

## Phase references

A PLL output used as data is not timed by nextpnr at all: it is missing from the critical
paths and from `detailed_net_timings`. Through general routing it reached the sampling
flip-flop 2.3 to 4.4 ns after the modelled clock edge, so the crossing check failed it
against the specification's window. Routed through a DCCA, the modelled offset is 0:

| phase reference path | offset at the sampling register | window |
|---|---|---|
| CLKOS, general routing, frame_l (prototype) | 2.46 ns | 0.89 ns, fails |
| CLKOS, general routing, core (self-test design) | 4.38 ns | 2.08 ns, fails |
| CLKOS through DCCA, core (self-test design) | 0.00 ns | 2.08 ns, passes |

The DCCA path uses one of the eight globals that may drive fabric data. nextpnr counts every
global as 0 ns, so this figure shows that the two paths are alike, not their real offset.

## Timing data for the crossing check

The detailed report gives arrival times that include the launching clock's routed delay,
names the last cell before the end point instead of the launching register, and leaves out
PLL outputs used as data. Distributed RAM has no write-clock-to-output arc in the SDF. The
crossing check therefore builds its own path graph from `--write` and `--sdf`, adds an
assumed 1.0 ns for a RAM write to its output, and uses the detailed report only to make
sure it finds every crossing end point that nextpnr lists.

## Not checked

Nothing here ran on hardware. The real insertion delays of the global network, the phase
offsets of the PLL outputs and the DCSC switching behaviour are outside nextpnr's model.
