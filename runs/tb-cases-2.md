# Testbench cases on the full board

All thirteen cases ran on `board_top` at commit `9f0c95e` in Verilator
5.046, on testbench seeds 1, 2 and 3 (`make tb-verilator CASE=name
SEED=n`), every message slot compared with the reference model, every
readout frame compared bit for bit where the case asks for it, and every
`read` line of the model checked. `smoke` and `ttc_loss` make every
register access over the RGMII pins through the MAC, the protocol engine
and the bridge; the other cases use the host port.

| case | checks (each seed) | result, seeds 1, 2, 3 | latency from the earliest link | notes |
|---|---|---|---|---|
| smoke | 39,348 | 0 failed | 13.4548 | over Ethernet, with a flash sequence (25 checks, read ID, field erase, program, read back, refused fallback erase) |
| smoke_port | 8,589 | 0 failed | 13.4548 | smoke over the host port |
| orbit | 16,024 | 0 failed | 12.9462 | |
| errors | 17,961 | 0 failed | 13.4555 | |
| resets | 25,814 | 0 failed | 13.3362 | 3 accesses in the first cycle after a reset; either class only inside the stated window |
| ttc_loss | 40,823 | 0 failed | 13.4118 | over Ethernet; 12 register polls during the outage (10 reads, 10 writes answered, 2 bus errors while core was stopped), none lost or repeated |
| no_tables | 8,453 | 0 failed | 12.1275 | |
| readout_short | 18,562 | 0 failed | 13.3107 | 272 readout frames compared, events with all links empty among them |
| burst | 14,436 | 0 failed | 13.5610 | 146 frames: events to a full derandomizer, then markers |
| depth | 20,615 | 0 failed | 13.4844 | 309 frames, `L0_DEPTH` 1, 80, 160 and changes |
| readout_reset | 16,481 | 0 failed | 13.3362 | core reset with events queued, 189 frames against 190 lines (3 taken by `L` lines) |
| histogram | 41,895 | 0 failed | 13.2699 | hot cell every crossing while bins are read and cleared, every bin checked after the run |
| spy | 37,139 | 0 failed | 12.8632 | capture on all 14 links read back, playback with model-exact messages |

The latency from the ttc clock edge of a crossing to the first bit of its
message is 338,608.5 ps (13.5714 crossings) in every case but `no_tables`
(313,658.4 ps, which commissions a smaller read delay), identical on every
data message of a run and the same on all three seeds. The latency limit
is 14 crossings from the earliest link.

Run times were 70 to 500 s each, with up to six runs side by side and a
place and route beside them.

## The long readout case

`readout` ran on seed 1: 207,793 crossings of random accepts at a mean of
1.1 MHz, 5,363 events compared with the model frame for frame and bit for
bit, none lost, no framing fault; 213,653 checks passed, 0 failed; latency
13.5178 crossings from the earliest link, 338,608.5 ps from the ttc edge,
as in the other cases.

## Fallback image

`make tb-fallback` built the testbench with `-GIMAGE_FALLBACK=1` (the
fallback image's parameter, passed to `board_top`) and ran `smoke_port` on
seed 1: 8,589 passed, 0 failed, the same messages and latency as the field
image, and `VERSION` bit 0 read 1. The image-type check was not seen to fail
on a wrong image.

## Not run

- `spy_full` (383,000 crossings, a full spy of every link read back) was
  not run.
- Icarus ran `smoke_port` only (the four-state run of CI).
