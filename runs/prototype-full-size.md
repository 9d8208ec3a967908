# Run times at full size, and a floorplan for the link receivers

To size the full runs before the RTL exists, the prototype top (real ports, clocks and
pins) was filled with 60 copies of a pipelined 14-input tree in core. After packing it
holds 36,250 LUT4 (43% of the device) and 11,077 flip-flops, close to the board's estimate
of 42,800 LUTs. Its trees keep a single-stage 14-term sum, so core cannot close and the
core figures below describe that filler, not the board.

## Run times

| stage | wall time | memory |
|---|---|---|
| `make synth pack` (the CI part) | 3 min 45 s (yosys 203 s, abc9 86 s) | 0.8 GB |
| one seed, static placer | 14 to 16 min (placement about 5 min, router1 7 to 10 min) | 1.0 GB |
| `make pnr`, four seeds side by side on 4 cores | 17 min 15 s | 4 GB |
| crossing check on one seed (104 MB netlist, 63 MB SDF) | 27 s | 0.6 GB |

## Link receivers placed away from their banks

Without regions the static placer put most of links 7 to 13 on the left half of the die,
away from their pins on banks 2 and 3, and frame_r was the weakest of the two frame clocks
on every seed. `flow/floorplan.py` now confines each side's link receivers to the third
of the die next to its banks (`flow/floorplan.tsv`). On seed 1:

| placement | frame_l | frame_r | core | run time |
|---|---|---|---|---|
| static, no regions | 214.22 MHz | 126.45 MHz | 82.86 MHz | 879 s |
| static, link regions | 179.47 MHz | 194.59 MHz | 80.79 MHz | 906 s |

Over the four seeds without regions frame_r ranged from 94.98 to 147.25 MHz, so one seed
with regions is not the whole picture, but both frame clocks are now well above 80.17 MHz.
The regions are written for the instance names of the RTL (`g_link[k].u_link`, with the
per-link reset register beside it), and the script stops when a region catches no cell,
so a renamed instance cannot silently drop the floorplan. That stop fired on the first
run of the real RTL, whose receivers sit under `g_link[k]` rather than `u_link[k]`.

## Placer

nextpnr's default placer was run once on the same netlist (seed 1, no regions) to check the
choice of `--placer static` at this size:

| placer | placement | routing | frame_r after placement | core after placement |
|---|---|---|---|---|
| static | about 5 min (SA part 124 s) | 516 s, done | 87.05 MHz | 61.80 MHz |
| heap (default) | 6 min 15 s (HeAP 93 s, SA 282 s) | stopped after 1,439 s with 97,854 arcs still to route | 177.27 MHz | 61.52 MHz |

    Info:     199000 |    53160     145839 |  261   739 |     97854|       7.01    1439.01|

The heap placement spreads the links better, but it routes far more slowly, so the flow
keeps the static placer and takes the link placement from the regions instead.

## Not checked

The real design's run times and the regions on seeds 2 to 4 are still to be run. Nothing here says whether the real core logic closes at
120.24 MHz.
