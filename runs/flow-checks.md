# Flow checks against planted faults

`make flow-selftest` runs every check of the flow once on good input and once on each
planted fault, using the small two-clock design in `flow/selftest/` (PLL C on UL, a Gray
count from ttc into osc, synchronizers into core, the fast commands and the PLL C phase
reference through a DCCA). The design goes through the real flow with the real LPF, the
specification's crossing table and a one-region floorplan of its own. The whole run takes
about 45 s on 4 cores. "stop" means make stopped with an error, which is how a failed
sign-off or a failed place and route reaches the caller.

| check | planted fault | expected | seen |
|---|---|---|---|
| pin plan | output pair moved to a C site | fail | fail |
| pin plan | two ports on one ball | fail | fail |
| pin plan | LVCMOS33 in bank 0 | fail | fail |
| pin plan | port left without a pin | fail | fail |
| pin plan | input pair on an A site, link split over two banks | fail | fail |
| pin plan | DIFFRESISTOR removed | fail | fail |
| pin plan | eth_clk125 constrained at 25 MHz | fail | fail |
| pin plan | LPF statement it cannot read | error | error |
| pin plan | no Trellis database | error | error |
| content key | file list missing | error | error |
| floorplan | region whose pattern matches no cell | stop | stop |
| sign-off | ttc FREQUENCY 30 MHz in the LPF (derived clocks below the clock table) | fail | fail |
| sign-off | `fmax` section removed from the report | fail | fail |
| sign-off | one of the four seeds missing | fail | fail |
| sign-off | committed seed crashed (exit 139) | fail | fail |
| sign-off | only the committed seed passes (others timed out) | fail | fail |
| sign-off | hold requirement of one flip-flop raised to 9 ns in the SDF | fail | fail |
| sign-off | clock table says core is 150 MHz | fail | fail |
| crossings | fast-command row removed from the specification | fail | fail |
| crossings | osc to core bound set to 0 cycles | fail | fail |
| crossings | bound written in words the script cannot read | error | error |
| crossings | synchronizer renamed without its suffix | fail | fail |
| crossings | report without `detailed_net_timings` | error | error |
| crossings | SDF line it cannot read | error | error |
| crossings | SDF of another run | error | error |
| crossings | osc missing from the clock table | error | error |
| out of context | no timing report | error | error |

    31 passed, 0 failed

Each failure was read once to make sure it fails for the planted reason, for example:

    - seed 1: core constrained at 90.001 MHz, the clock table says 120.240 MHz
    UNCLASSIFIED osc        core       -  ...  status_first (stopped_TRELLIS_FF_Q/CLK)  no method for osc -> core ending on status_first
    cdc_check: error: 9 SDF cells are not in the routed netlist (first: ttc_code_TRELLIS_FF_Q_3); the two files come from different runs

The first version of the sign-off passed with a seed missing, because it only asked for the
committed seed and one other to pass. It now also requires every seed to have an exit
status, a log, a run time and a complete report. The first version of the crossing check
skipped SDF cells that were not in the netlist; it now stops.
