Floorplan
=========

We cut the board by link. The data of one link never meets the data of
another before the selection trees, so each link's logic is kept together in
a link slice, placed beside its pins and its block RAMs, and only registered
results cross to the middle of the device. The first full-board runs, which
placed every core unit of the 14 links as one block in the middle, left two
seeds of four unrouted and reached 104 MHz against 120.24 MHz
(``runs/full-device-4.md``).

Slices and the middle
---------------------

A link slice is the receiver of the link (``g_link[n].u_link`` in
``board_top``, frame clock of its side) and ``u_core.g_slice[n].u_slice``
(``rtl/link_slice.sv``, core clock), which holds both sides of the
realignment buffer, the buffer read and its checks, the spy memory and its
playback multiplexer, the address table with its bypass, the occupancy
histogram, the word classes and the registered candidate, the L0 ring and the
link's register node. The receiver stays in ``board_top`` so that
``board_core`` keeps the buffer write port as its interface and is tested
alone (``make unit-core``). The floorplan places the core part of each slice
in a region of its own, beside its block RAM row and its link's pins, and the
receiver anywhere in its side, so that it can sit between its pins and its
slice.

The middle holds the shared control of the slices (``realign_seq``,
``spy_ctrl``, ``cell_ctrl``, ``hist_ctrl``), the middle level of the selection
trees, the message, the readout sequencer and event assembly, the control
ring, the output spy, TTC, the register root, Ethernet, the register protocol,
the bridges, the arbiter and the flash controller.

Every signal from the middle to a slice leaves from a register of its own
side. Each shared control unit keeps two copies of such a register, one a
side, loaded from the same logic in the same cycle, so no cycle of the
trigger path, the register bus or the readout changes. The copies are
``side_copy`` instances, whose register ``copy_q`` the flow keeps by name
because synthesis would otherwise merge copies with equal inputs. The shared
units keep their own registers in the same way, because synthesis would
otherwise merge the middle's register into one side's copy and the middle
would read across the device. The floorplan places each copy by its
register alone. The logic that forms its input stays in the middle, where
both copies take it from.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - register on the way
   * - candidate, type members, full-scale flag
     - slice to middle
     - candidate register in the slice, then the three levels of the side
       subtree (``select_side``), whose result register sits at the inner
       edge
   * - L0 ring words
     - slice to middle
     - block RAM read register and a second register in the slice, then a
       side stage per link at the inner edge
   * - spy, table and histogram read data
     - slice to middle
     - result register in the slice, OR in the unit's shared part
   * - register answers of the link nodes
     - slice to middle
     - node answer register in the slice, then the side's answer register
       (``u_regs.u_left_or``, ``u_regs.u_right_or``) at the inner edge
   * - read target, realignment steps, strobes, crossing of the read
     - middle to slice
     - ``realign_seq`` side copies
   * - spy, table and histogram control, register write data
     - middle to slice
     - side copies of ``spy_ctrl``, ``cell_ctrl`` and ``hist_ctrl``
   * - ring write and read addresses
     - middle to slice
     - ``readout_core`` side copies, then a register in each slice
   * - side status and frame status
     - middle to slice
     - one register a side (``g_side_up``), placed with the slices of its
       side, whose nets it takes its name from
   * - register requests of the link nodes
     - middle to slice
     - the branch register of the root, then the node's request register
   * - link status and lock summary
     - receiver to slice node and LEDs
     - receiver registers in the frame domain, synchronized in the slice's
       node; the LED summary is a static level
   * - message and crossing count
     - middle to frame_l at the left pins
     - the hand-off registers of ``message_build``, taken by
       ``message_tx`` on the stated edge pair (crossing table of the
       specification)
   * - readout words
     - middle to frame_r at the right pins
     - the hand-off register of ``readout_core``, taken by ``readout_tx``
       under the same rule
   * - neighbour data of the field upgrade
     - between slices
     - not in the shipping image; the upgrade places its transport stages
       with its own review

The core and power-on resets go through a register a side
(``g_reset_side``, placed with its side) and one in each slice, and through
two registers in the middle, so every part leaves reset in the same cycle.
Each stage sets at once and clears on the clock, so the resets still assert
without a clock. nextpnr does not put a reset on a global network, and
without the stages the core reset ran 9.8 ns from the clock unit to the
slices (router2 run of the previous netlist, ``runs/full-device-5.md``).

Regions
-------

``flow/floorplan.tsv`` gives the regions, and ``flow/floorplan.py`` applies
them before placement. It counts the logic and block RAM sites of each region
from the device database, prints the use against the sites, and stops the run
if a region holds more cells than sites or if a line of the table catches no
cell.

nextpnr places some cells at fixed places to each other: a LUT with the
flip-flop it feeds through DI, the halves of a carry chain, a wide-function
mux with its LUTs, and a distributed RAM with its write port. Such a group
takes the region of its member matched by the earliest line of the table, so
the LUT in front of a side copy goes with the copy to its side. Without this
rule 2,421 cells had two regions in one group, and the static placer's
legaliser found no legal place and did not finish.

The block RAMs of the LFE5U-85F sit in four tile rows (22, 46, 70 and 82) of
52 each, at 52 columns. Each column of logic tiles holds 680 LUT4 and 680
flip-flops. A slice needs 8 block RAMs (ring 2, spy 4, table 1, histogram 1),
so a side needs 56.

.. list-table::
   :header-rows: 1

   * - region
     - tiles (x)
     - LUT4 and FF sites
     - block RAM sites
     - contents
   * - left
     - 1 to 43 (logic columns 2 to 43)
     - 28,560
     - 72
     - slices 0 to 6, left subtree, left side copies
   * - left edge
     - 38 to 43
     - 4,080
     - 8
     - left subtree result, ring side stage of links 0 to 6, left answer
       register
   * - middle
     - 44 to 80
     - 25,160
     - 64
     - ``u_core`` outside the slices, Ethernet, register protocol, bridges,
       arbiter, flash
   * - right edge
     - 81 to 86
     - 4,080
     - 8
     - right subtree result, ring side stage of links 7 to 13, right answer
       register
   * - right
     - 81 to 125 (logic columns 81 to 124)
     - 29,920
     - 72
     - slices 7 to 13, right subtree, right side copies

The boundaries follow from these counts.

* The outer 38 columns hold 64 block RAMs on the left and 60 on the right,
  which would fit the 56, but a side there would be more than 75% full in
  flip-flops, and 14 block RAMs a row fit only one slice a row. At 42 logic
  columns on the left and 44 on the right, each block RAM row holds 18 block
  RAMs a side, two slices a row.
* The right side is two columns wider because its block RAM columns start
  further from the edge (x = 82 against x = 4).
* The middle keeps 37 columns and 64 block RAMs for its 21, with the TTC,
  oscillator and Ethernet pins on the top edge above it.
* The inner edge strips are the six columns of each side next to the middle,
  so the long route from a side to the middle starts within six columns of
  the boundary.

Within each side, every slice has a region of its own. A slice needs 8
block RAMs, and the 18 of a side in one block RAM row are split at x = 21
(left) and x = 103 (right) into 8 and 10, so two slices share each of the
rows at y = 22 and 46. The rows at y = 70 and 82 are 12 tiles apart, so the
lower band (y = 59 to 94) holds three slices side by side, each with both
rows. Each slice goes to the band of its link's pins (links 0 and 1, and 7
and 8, at y = 11 to 20; links 2 and 3, and 9 and 10, at y = 35 to 44; the
others lower), the first link of a pair at the outer edge.

.. list-table::
   :header-rows: 1

   * - slices
     - tiles (x, y)
     - block RAM sites
   * - 0, 1
     - 1 to 21 and 22 to 43, y 1 to 34
     - 8 and 10
   * - 2, 3
     - 1 to 21 and 22 to 43, y 35 to 58
     - 8 and 10
   * - 4, 5, 6
     - 1 to 14, 15 to 28 and 29 to 43, y 59 to 94
     - 10, 14 and 12
   * - 7, 8
     - 103 to 124 and 81 to 102, y 1 to 34
     - 8 and 10
   * - 9, 10
     - 103 to 124 and 81 to 102, y 35 to 58
     - 8 and 10
   * - 11, 12, 13
     - 110 to 124, 96 to 109 and 81 to 95, y 59 to 94
     - 10, 14 and 12

A slice region holds 17% to 28% of its LUT4 sites, so the placer keeps a
slice together without crowding it. Before these regions the placer spread a
slice over the whole height of its side (the histogram of slice 0 at rows 73
to 84, its cell path at rows 27 to 44), and the worst core paths ran inside
one slice (``runs/full-device-5.md``).

The flash registers at the pins (``sample_miso``, the flash clock
register, MOSI and chip select) are placed in ``flash_pins``, tiles x 2 to
20 and y 85 to 94, beside the flash pins and USRMCLK at the lower left
corner, for the MISO and flash clock budgets of the interface note. Placed
with the flash controller in the middle, the MISO path was 14 ps over its
3.2 ns budget (run C of ``runs/full-device-5.md``), and beside the pins it
takes 1.557 ns (run D).

The calibration unit of each frame clock (``u_clocks.u_cal_l``,
``u_clocks.u_cal_r``) is placed in its side, because its phase status goes
to the training of every link of that side. The message serializer (frame_l,
at the left pins), the readout serializer (frame_r, at the right pins) and
the rest of the clock units are not constrained.

Use by region
-------------

From the pre-placement report of run C in ``runs/full-device-5.md``
(netlist of ``60f9ec0``), with LUT4 counted as packed logic cells. A side's
figures include its slices and its inner edge.

.. list-table::
   :header-rows: 1

   * - region
     - LUT4 used
     - FF used
     - block RAM used
   * - left
     - 16,231 of 28,560 (57%)
     - 17,205 of 28,560 (60%)
     - 56 of 72
   * - right
     - 16,106 of 29,920 (54%)
     - 17,210 of 29,920 (58%)
     - 56 of 72
   * - middle
     - 10,200 of 25,160 (41%)
     - 8,299 of 25,160 (33%)
     - 21 of 64
   * - each inner edge (inside its side)
     - 380 of 4,080
     - 552 of 4,080
     - 0 of 8
   * - each slice region (inside its side)
     - 910 to 1,075
     - 1,029 to 1,162
     - 8

Each side stays below 70% of its LUT4 and flip-flop sites.
