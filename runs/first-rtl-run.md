# First place and route of the RTL

The board RTL as it stood (link receivers, realignment, cell path, selection, message and
clocks; Ethernet, flash and readout as stubs) went through `make ci-synth`, `make pnr` and
`make cdc-check` with the committed pins and floorplan. It packs to 13,239 LUT4 and 11,745
flip-flops with no block RAM in use yet.

## Floorplan names

The first attempt stopped before placement on every seed:

    floorplan: 0 cells in region links_left
    RuntimeError: floorplan: region links_left matches no cell

The receivers are instantiated as `g_link[k].u_link`, not `u_link[k]`. With the regions
rewritten for `g_link[k]` they caught 9,422 cells on the left and 9,140 on the right, and
the receivers sit beside their banks with core in the middle (`first-rtl-run.png`).

## Sign-off

| seed | run time | core | frame_l | frame_r | osc | worst hold slack |
|---|---|---|---|---|---|---|
| 1 | 259 s | 138.48 MHz | 116.75 MHz | 120.69 MHz | 154.97 MHz | 0.270 ns (eth_rx) |
| 2 | 254 s | 144.03 MHz | 124.91 MHz | 132.87 MHz | 144.01 MHz | 0.253 ns (eth_rx) |
| 3 | 262 s | 138.45 MHz | 124.72 MHz | 127.03 MHz | 153.33 MHz | 0.253 ns (eth_rx) |
| 4 | 268 s | 143.12 MHz | 115.18 MHz | 119.32 MHz | 147.73 MHz | 0.251 ns (eth_rx) |

    Sign-off: PASS (committed seed 1 passes, other seeds passing: 2, 3, 4, seeds not reported: none)

`make ci-synth` took 3 min 15 s and `make pnr` 8 min 10 s including a new synthesis.

## Crossings

The RTL changed again before the crossing check, so seed 1 was placed and routed once
more (268 s, core 144.07 MHz, frame_l 124.33 MHz, frame_r 121.85 MHz) and checked:

    cdc_check: 1105 crossing end points, 35 failing, 0 missed, 0 without delay

All 1,043 end points of the realignment reads, the message hand-off, the snapshot and
configuration synchronizers, the monitor counts and the fast commands are classified and
within their bounds. The 35 that fail:

| from | to | count | register | cause |
|---|---|---|---|---|
| frame_l, frame_r | osc | 15 | `u_led_links.sync_meta` | no method in the crossing table |
| PLL locks | core | 4 | `u_core.u_status_sync.sync_meta` | no method in the crossing table |
| osc | frame_l, frame_r, ttc | 10 | reset synchronizers, `u_message_tx.u_ttc_lost.sync_meta` | no method in the crossing table |
| board_addr pins | core | 4 | `u_core.u_regs.u_board_addr.sync_meta` | no method in the crossing table |
| phase_l, phase_r | frame_l, frame_r | 2 | `u_clocks.u_cal_l.sample_phase` | 1.533 and 2.350 ns against 0.890 ns |

The phase reference of core passed at 1.094 ns against 2.080 ns. The side references
travel through general routing; `runs/clock-structure.md` shows the DCCA that brings the
modelled offset to zero.

## Out of context and bitstream

| unit | clock | target | Fmax | run time |
|---|---|---|---|---|
| `selection` | core | 160 MHz | 227.38 MHz | 45 s |
| `link_rx` | frame | 107 MHz | 128.24 MHz | 34 s |

The bitstream of seed 1 packed with `ecppack --compress`.

## Not run

Nothing ran on hardware. The four-seed sign-off and the crossing check ran on two
successive states of the RTL, as noted above.
