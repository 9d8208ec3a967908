Selection board interface
=========================

This note gives what is seen at the ports and registers of the board, in
enough detail to verify it. The formats of the link words, the message and
the readout words are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - standard
     - function
   * - ``link_rx_p``
     - in
     - 28
     - LVDS
     - link ``k`` pair ``p`` is bit ``2k + p``; links 0 to 6 on the left, 7 to 13 on the right
   * - ``msg_tx_p``
     - out
     - 9
     - LVDS
     - decision message, pair ``k`` carries message bits ``125 - 14k`` to ``112 - 14k``
   * - ``ro_tx_p``
     - out
     - 2
     - LVDS
     - readout link, word bits 27:14 on pair 0 and 13:0 on pair 1
   * - ``ttc_clk``
     - in
     - 1
     - LVCMOS25
     - 40.08 MHz TTC clock
   * - ``osc_clk``
     - in
     - 1
     - LVCMOS25
     - 40.08 MHz board oscillator
   * - ``ttc_cmd``
     - in
     - 4
     - LVCMOS25
     - fast commands, one crossing wide, changing after the ttc rising edge: bit 0 L0 accept, 1 BC reset, 2 event counter reset, 3 spare
   * - ``board_addr``
     - in
     - 4
     - LVCMOS25
     - slot address, read in ``BOARD_ID``
   * - ``led``
     - out
     - 4
     - LVCMOS25
     - 0 ttc present, 1 all PLLs locked, 2 all enabled links locked, 3 outputs sending data
   * - ``eth_clk125``
     - in
     - 1
     - LVCMOS25
     - PHY 125 MHz clock
   * - ``eth_rxc``, ``eth_rxd``, ``eth_rx_ctl``
     - in
     - 1, 4, 1
     - LVCMOS25
     - RGMII receive
   * - ``eth_txc``, ``eth_txd``, ``eth_tx_ctl``
     - out
     - 1, 4, 1
     - LVCMOS25
     - RGMII transmit
   * - ``eth_mdc``, ``eth_mdio``, ``eth_rst_n``
     - out, inout, out
     - 1 each
     - LVCMOS25
     - PHY management and reset
   * - ``flash_cs_n``, ``flash_mosi``, ``flash_miso``, ``flash_wp_n``, ``flash_hold_n``
     - out, out, in, out, out
     - 1 each
     - LVCMOS33
     - SPI flash, clock through USRMCLK

I/O timing
----------

Every external pin has a budget, given per interface in the tables below and,
for the RGMII and SPI flash pins, under "RGMII timing" and "SPI flash timing".
The basis column says where each figure comes from, and the check reads it
as follows.

.. list-table::
   :header-rows: 1

   * - basis
     - meaning
   * - routed path
     - The worst pin of the row must be at most the value, from the pad to its
       first register with that register's setup (inputs), or from the clock
       of its last register to the pad (outputs).
   * - routed skew
     - The spread of the same paths over the pins of the row, each taken
       against the clock edge at its own register, must be at most the value.
   * - routed skew against a pin
     - The edge of the named clock pin comes later than each pin of the row
       (at the register for inputs, at the pad for outputs) by at most the
       value in size, or by an amount inside the window given.
   * - no path
     - The pin reaches no register.
   * - clock input
     - The pin drives clock cells only.
   * - specification
     - The figure is the specification's.
   * - derived
     - The arithmetic in parentheses gives the value, and a margin is not
       negative.
   * - assumed
     - The figure is neither from this design's reports nor from the data
       sheet of a chosen part. The reason follows in the same cell.

A checked row names its pins in double back quotes, and a port name without a
bit covers every bit of the port. A routed path row whose value is "not
bounded" lists its paths without a limit.

``make io-timing`` runs ``scripts/io_timing.py`` on the routed netlist and
SDF of the committed seed, for the field image and for the fallback image,
and neither image is packed unless it passes. It fails when a routed figure
is over its row or the arithmetic of a derived row does not hold, and it
stops with an error when a pin has no row or no path, or when a row cannot
be read. Each margin is computed from the limits of the routed rows, not
from the figures of one run, so it holds for every routed design that passes
the check.

nextpnr has no delay for the I/O buffers, the global and edge clock networks
or the DELAYF taps, and it gives the dedicated wires between a pad and its I/O
register fixed figures (0.05 ns in, 0.1 ns out). The routed rows therefore
hold what nextpnr models, and the rest of each path is carried in assumed
rows.

Link inputs
~~~~~~~~~~~

The training centres every pair on its own eye with the DELAYF taps and
takes up whole bits with the slip and the frame choice, so static delay
differences cost no sampling margin. What the pairs of one link must keep is
the skew that the training can take, less than half a frame.

The sending end of every link is our validation card. The training bound of
4,096 crossings holds only for a card that keeps the sending rules of the
specification ("Link word"): IDLE in every empty crossing and in the abort
gap, alignment words on odd BCID bytes, label words with their guard bits on
even ones, and only IDLE for 4,096 crossings after a transmitter restart. A
card that sends a label word without its guard bits is seen as type errors,
and the link does not lock.

.. list-table:: Link inputs
   :header-rows: 1

   * - item
     - value
     - basis
   * - bit period, 1 UI at 561.12 Mb/s
     - 1.78 ns
     - specification
   * - eye at the pins
     - 0.89 ns (0.5 UI)
     - assumed, front-end serializer, cable and board not yet measured
   * - IDDR71B sampling window
     - 0.06 ns
     - assumed, the figure of the latency derivation in the specification
   * - DELAYF tap step
     - 0.025 ns
     - assumed, nominal step as in the specification, not from a data sheet
   * - DELAYF range (128 * 0.025)
     - 3.2 ns
     - derived
   * - range margin over one bit period, so that the eye scan always meets an edge (3.2 - 1.78)
     - 1.42 ns
     - derived
   * - sampling margin on each side of the eye centre ((0.89 - 0.06 - 0.025) / 2)
     - 0.40 ns
     - derived
   * - routed path, ``link_rx_p`` pad to the IDDR71B through the DELAYF
     - at most 0.30 ns
     - routed path
   * - routed skew between the pairs of the left side, ``link_rx_p[13:0]``
     - at most 0.20 ns
     - routed skew
   * - routed skew between the pairs of the right side, ``link_rx_p[27:14]``
     - at most 0.20 ns
     - routed skew
   * - pair skew that the training takes, half a frame (3.5 UI)
     - 6.24 ns
     - specification
   * - skew between the two pairs of a cable and front end
     - 2.0 ns
     - assumed, front-end card and cable not yet measured
   * - board traces between the two pairs of a link
     - 0.1 ns
     - assumed, pairs matched in length
   * - pair skew margin (6.24 - 2.0 - 0.1 - 0.2)
     - 3.94 ns
     - derived

Message and readout outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 9 message pairs and the 2 readout pairs leave from ODDR71B cells on the
edge clock of their side. The message pairs use banks 6 and 7, whose edge
clocks come from one PLL output through two ECLKSYNCB cells.

.. list-table:: Message and readout outputs
   :header-rows: 1

   * - item
     - value
     - basis
   * - bit period, 1 UI at 561.12 Mb/s
     - 1.78 ns
     - specification
   * - routed path, ``msg_tx_p`` and ``ro_tx_p`` from the ODDR71B to the pad
     - at most 0.30 ns
     - routed path
   * - routed skew between the message pairs, ``msg_tx_p``
     - at most 0.20 ns
     - routed skew
   * - routed skew between the readout pairs, ``ro_tx_p``
     - at most 0.20 ns
     - routed skew
   * - edge clock skew between banks 6 and 7
     - 0.3 ns
     - assumed, not in nextpnr's model and no data sheet figure taken
   * - board traces
     - 0.1 ns
     - assumed, pairs matched in length
   * - pair skew at the connector (0.2 + 0.3 + 0.1)
     - 0.6 ns
     - derived
   * - pair skew that the receiving end takes (3.5 UI)
     - 6.24 ns
     - assumed, the decision unit and the readout receiver are taken to train each pair as this board does
   * - pair skew margin (6.24 - 0.6)
     - 5.64 ns
     - derived

TTC fast commands
~~~~~~~~~~~~~~~~~

The fast commands change after the ttc rising edge and are held for one
crossing. Core samples them at the edge of the crossing that ``TTC_PHASE``
selects, counted from ``E0``, the core edge that PLL C aligns to the ttc
edge. A phase ``k`` may be used when the command has settled before its edge
and has not yet changed for the next crossing:

* For setup, ``k`` * 8.317 ns must be at least the latest clock-to-output
  plus the routed path with setup and the insertion skew.
* For hold, 24.95 ns plus the earliest clock-to-output must be at least
  ``k`` * 8.317 ns plus the insertion skew and the register's hold.

With the figures below only phase 2, the default, fits. Phase 1 comes before
the latest change, and phase 0 meets the command of the crossing before.
``TTC_PHASE`` therefore stays at 2 unless a TTC receiver with a shorter
clock-to-output is used. The crossing check applies the same rule to each
pin with the routed insertion of the PLL C reference.

.. list-table:: TTC fast commands
   :header-rows: 1

   * - item
     - value
     - basis
   * - crossing period
     - 24.95 ns
     - specification
   * - core cycle
     - 8.317 ns
     - specification
   * - TTC receiver clock-to-output after the ttc rising edge
     - 2.0 to 10.0 ns
     - assumed, as in the crossing table of the specification, no receiver data sheet taken
   * - clock insertion skew between ttc and core
     - 1.0 ns
     - assumed, as in the specification, because nextpnr counts global clock routing as 0 ns
   * - routed path, ``ttc_cmd[2:0]`` pad to the sampling register, with its setup
     - at most 4.0 ns
     - routed path
   * - ``ttc_cmd[3]``, spare and not read
     - none
     - no path
   * - sampling edge at phase 2 (2 * 8.317)
     - 16.63 ns
     - derived
   * - setup margin at phase 2 (16.63 - 10.0 - 4.0 - 1.0)
     - 1.63 ns
     - derived
   * - hold margin at phase 2 before the register's hold (24.95 + 2.0 - 16.63 - 1.0)
     - 9.32 ns
     - derived

Management and static pins
~~~~~~~~~~~~~~~~~~~~~~~~~~

MDC runs at 50 core cycles a period. MDIO changes 8 ns after the falling
edge of MDC, and the read data is sampled one MDC period after the edge that
launched it. ``board_addr`` reaches every domain through synchronizers that
the crossing check covers, and the LEDs and the PHY reset are levels, so
their paths are listed without a limit.

.. list-table:: Management and static pins
   :header-rows: 1

   * - item
     - value
     - basis
   * - MDC period, 50 core cycles (50 * 8.317)
     - 415.85 ns
     - derived
   * - routed path, ``eth_mdc`` and ``eth_mdio`` in both directions
     - at most 10.0 ns
     - routed path
   * - PHY setup and hold on MDIO
     - 10 ns each
     - assumed, the clause 22 figure, no PHY data sheet taken
   * - PHY output delay of MDIO after the rising edge of MDC
     - 300 ns
     - assumed, the clause 22 maximum, no PHY data sheet taken
   * - write setup margin at the PHY, half a period after the launch (207.9 - 8 - 10.0 - 10)
     - 179.9 ns
     - derived
   * - read margin, through both pads (415.85 - 10.0 - 300 - 10.0)
     - 95.85 ns
     - derived
   * - routed path, ``board_addr``, ``led`` and ``eth_rst_n``
     - not bounded
     - routed path
   * - ``ttc_clk``, ``osc_clk`` and ``eth_clk125``, dedicated clock pins
     - none
     - clock input

Register bus
------------

The register bus is a single-master bus in core behind the host port
``u_host`` of ``board_top``. Two bridges share the host port through the
arbiter: the Ethernet bridge (``u_reg_bridge``) and the JTAG bridge
(``u_jtag_bridge``). The testbench may still force the ``sim_*`` wires of
``u_host``, which override both, but not while either bridge has a transfer
in flight.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``req``
     - 1
     - request, held with ``we``, ``addr``, ``wdata`` until the cycle of ``ack``
   * - ``we``
     - 1
     - 1 write, 0 read
   * - ``addr``
     - 20
     - word address
   * - ``wdata``
     - 32
     - write data
   * - ``ack``
     - 1
     - one-cycle completion; ``rdata`` and ``err`` are valid in this cycle
   * - ``err``
     - 1
     - the access was not executed (unmapped address, read-only write, target domain in reset)
   * - ``rdata``
     - 32
     - read data, 0 on error

A transfer completes in the cycle with ``req`` and ``ack`` both high. The
master may start the next transfer in the following cycle. ``ack`` comes at
most 32 cycles after ``req``. The host port is reset by power-on only. While
core is in reset it answers every request with ``err`` two cycles after
``req``, and the first request in the cycle after the core reset ends is
executed.

Register bus fabric
-------------------

The register bus in core is a pipelined fabric. The host port hands each
transfer to a root in ``core_regs``, which issues it to the register nodes as
a one-cycle ``reg_req_t`` strobe through a registered fan-out tree. Each node
decodes its own window beside the logic it serves and answers with a
``reg_rsp_t``, which is all zero outside its ack cycle. The answers come back
through a registered OR tree. No wide multiplexer crosses the device, because
every readback multiplexer is local to its node.

We keep one access in flight on the whole bus. The root accepts a request
only when it has answered the previous one, so the request fields stay
stable at every node from the strobe until the answer.

Structure
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - branch
     - nodes
     - windows
   * - local
     - global (``u_global``, ``reg_global``), table (``u_table``, ``reg_table``), readout, histograms, spy, output spy
     - 0x00000 to 0x000FF, 0x10000 to 0x1FFFF, and the units' own windows
   * - left
     - link nodes 0 to 6 (``g_slice[n].u_slice.u_node``, ``reg_link``, in the link slices)
     - 0x01000 + 0x40 ``n``
   * - right
     - link nodes 7 to 13
     - 0x01000 + 0x40 ``n``
   * - board_top (``ext_req``, ``ext_rsp[0..2]``)
     - Ethernet, flash, clocks
     - their windows of the address map

Every branch has one request register and one response register. The
response registers of the left and right branches (``u_regs.u_left_or`` and
``u_regs.u_right_or``) sit at the inner edge of their side. The root
loads only the branch register whose windows hold the address (left and
right take 0x01000 to 0x011BF and 0x011C0 to 0x01FFF, board_top takes
0x00200 to 0x002FF and 0x03000 to 0x030FF, local takes the rest). A node
registers the request on entry, only when the address is in its own window,
and registers its response on exit. A node therefore sees the strobe in the
cycle after the host port takes the request, and its answer reaches the
host port in the cycle after the node raises its ack. Because every copy of
the request loads under its own enable, synthesis cannot merge the copies
back into one register with a device-wide fan-out. The table node owns
0x10000 to 0x1FFFF and refuses the words beyond the table of link 13
itself.

The receiver words of a link (``LINK_STATUS``, ``LABEL_SEEN``, the six
receiver counters and ``WORDS``) are read in the link's own node, as are the
link's two realignment counters. A read of a receiver word samples it again
until three samples in a row agree, at most eight samples, so a value that
changes during the read never mixes two states. The first core flop on the
receiver snapshot counters is the node's ``read_hold`` register, and in the
global node it is ``read_hold`` for the osc counters.

Latency
~~~~~~~

The host port still completes a transfer in the cycle with ``req`` and
``ack`` both high. The bound of the interface note changes: ``ack`` comes at
most 32 cycles after ``req``. The table gives the latency of each kind of
access, counted from the cycle in which ``req`` is first high to the cycle of
``ack``.

.. list-table::
   :header-rows: 1

   * - access
     - cycles
   * - global register, read or write
     - 5
   * - ``LINK_CTRL``, ``LAG_WINDOW``, ``READ_MISMATCHES``, ``LAG_ERRORS``, read or write
     - 5
   * - receiver word of a link, read
     - 8 to 12
   * - table entry, low word read
     - 8, or 9 when the lookup holds the read port
   * - table entry, high word read, and every table write
     - 5
   * - access refused by a core node (unmapped word, read-only write, side down at the decode)
     - 5
   * - node of another unit that answers ``L`` cycles after its strobe (``L`` at most ``NODE_LATENCY_MAX`` = 24)
     - ``L`` + 2, at most 26
   * - address that no node answers
     - 32, with ``err``
   * - any access while core is in reset
     - 2, with ``err``

The root gives ``err`` when no answer has reached it 32 cycles after the
host port took the request. A node that keeps to ``NODE_LATENCY_MAX`` is
answered after 26 cycles, which leaves 6 cycles of margin before the
time-out. The root drives ``ack``, ``err`` and ``rdata`` of the host port
from the branch response registers through one OR, without a register of
its own.

Writes and core reset
~~~~~~~~~~~~~~~~~~~~~

A write takes effect at the edge that raises the ack of its node. For the
core nodes this is the edge that ends cycle 3 of the transfer (counted from
0 in the cycle where ``req`` is first high), one cycle before the host
port's ack. A table entry write leaves the table node in the cycle before,
and the cell path registers it once, so the entry is written at that same
edge.

The root, the response registers of the tree and the exit register of every
node are reset by power-on only. Everything else in the fabric and the
nodes is reset by core. An access that meets a core reset therefore ends in
exactly one of two ways:

* The reset reaches the node before its ack. The node drops the access with
  no effect, no answer comes back, and the host port answers ``err`` once it
  sees the reset.
* The node has raised its ack before the reset. The answer still travels to
  the host port, which takes an answer from the bus before its own reset
  check, and the transfer completes without ``err``.

A node of another unit must reset its exit register by power-on only as
well, or an access it has executed just before a core reset is answered
with ``err``. The root drops its own wait once it sees the core reset, so an
access that was dropped never produces a late time-out.

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - write and core reset
     - ``err`` and no effect when the reset is asserted before the edge that ends cycle 3 of the transfer, executed and answered without ``err`` otherwise
   * - request in the first cycle after a core reset ends
     - executed

Register map
------------

Addresses are word addresses. Reserved bits read 0 and ignore writes.
Configuration registers (RW) are cleared by power-on only, not by a reset of
core. Counters are 32 bits and wrap.

Global
~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x00000
     - ``BOARD_ID``
     - RO
     - 31:8 0x4C3053 ("L0S"), 7:4 0, 3:0 ``board_addr``
   * - 0x00001
     - ``VERSION``
     - RO
     - 31:16 firmware version, 0 image type (0 field, 1 fallback)
   * - 0x00002
     - ``RESET``
     - RW
     - 0 core (pulse, reads 0), 1 frame_l, 2 frame_r, 3 eth (levels)
   * - 0x00003
     - ``STATUS``
     - RO
     - 0 ttc lost, 1 running on osc, 2 to 5 PLL L, R, C, E locked, 6 ``core_phase_ok``, 7 and 8 ``frame_phase_ok`` left and right, 9 ``bcr_seen``, 10 outputs sending data
   * - 0x00004
     - ``READ_DELAY``
     - RW
     - 5:0 ``D`` in core cycles (default 30)
   * - 0x00005
     - ``TTC_PHASE``
     - RW
     - 1:0 phase at which ``ttc_cmd`` is sampled (default 2; 3 is treated as 2)
   * - 0x00006
     - ``BCID_PRESET``
     - RW
     - 11:0 BCID loaded into the crossing after a BC reset (default 0)
   * - 0x00007
     - ``BCID``
     - RO
     - 11:0 local BCID at the read
   * - 0x00008
     - ``LINK_ENABLE``
     - RW
     - 13:0 one bit per link (default all 1); a disabled link is flagged
   * - 0x00009
     - ``TTC_STABLE``
     - RW
     - 15:0 osc cycles of regular ttc before switching back (default 256)
   * - 0x0000A
     - ``SNAPSHOT``
     - WO
     - write any value to take a counter snapshot
   * - 0x0000B
     - ``SNAP_STATUS``
     - RO
     - 0 busy, 8 to 12 ``valid`` for core, frame_l, frame_r, eth, osc
   * - 0x00010
     - ``BCR_COUNT``
     - RO, snapshot
     - BC resets taken
   * - 0x00011
     - ``BCR_ERRORS``
     - RO, snapshot
     - BC resets taken while ``bcr_seen`` is 1 that found the local BCID other than ``BCID_PRESET - 1`` (modulo 3,564), that is, where the counter would not have reached the preset by itself. The first BC reset after power-on, a core reset or a phase error is never counted
   * - 0x00012
     - ``PHASE_ERRORS``
     - RO, snapshot
     - core phase calibration errors
   * - 0x00013
     - ``TTC_LOSSES``
     - RO, snapshot
     - ttc losses seen by the monitor. A ttc clock that is absent from power-on counts as one loss, and its arrival as a return like any other
   * - 0x00014 to 0x00017
     - ``LOCK_LOSSES_L``, ``_R``, ``_C``, ``_E``
     - RO, snapshot
     - lock losses of each PLL
   * - 0x00018
     - ``L0_DEPTH``
     - RW
     - 7:0 L0 buffer depth (default 160)

Readout
~~~~~~~

The readout node answers 0x00100 to 0x0013F. An address in this window that
is not listed, and a write to a read-only register, return ``err``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x00100
     - ``READOUT_STATUS``
     - RO
     - 5:0 occupancy (0 to 32), 13:8 occupancy maximum, 23:16 items waiting (0 to 128), 24 ring ready for an accept in the current crossing (cleared by a core reset and while ``core_phase_ok`` is 0, set again ``L0_DEPTH`` + 2 crossings after the next BC reset), 25 BC reset taken since the last core reset or loss of ``core_phase_ok``, 26 a marker was lost, 27 event numbers in doubt (an accept may have gone unseen since the last event-counter reset)
   * - 0x00101
     - ``READOUT_CLEAR``
     - WO
     - write any value to clear the occupancy maximum and bit 26 of ``READOUT_STATUS``
   * - 0x00102
     - ``EVENT_COUNT``
     - RO, snapshot
     - accepts since power-on or the last event-counter reset, the number of the next event
   * - 0x00103
     - ``REFUSED_ACCEPTS``
     - RO, snapshot
     - refused accepts since power-on or the last event-counter reset
   * - 0x00104
     - ``ACCEPTS_TAKEN``
     - RO, snapshot
     - accepts queued as events since the last core reset
   * - 0x00105
     - ``EVENTS_SENT``
     - RO, snapshot
     - events started on the readout link since the last core reset
   * - 0x00106
     - ``MARKERS_SENT``
     - RO, snapshot
     - markers started on the readout link since the last core reset
   * - 0x00107
     - ``MARKERS_LOST``
     - RO, snapshot
     - refused accepts that found 128 items waiting and left no marker, counted from the end of the last core reset. A marker lost during a core reset is not counted, but bit 26 of ``READOUT_STATUS`` shows it
   * - 0x00108
     - ``L0_DEPTH_USED``
     - RO
     - 7:0 depth applied to accepts (1 to 160)

The occupancy maximum and bit 26 are cleared by power-on and by
``READOUT_CLEAR`` only. Bit 27 is set by power-on and in every cycle in which
the crossing phase is not calibrated, PLL C is unlocked or ttc is lost, and
it is cleared only by an event-counter reset. A register reset of core does
not set it. ``EVENT_COUNT`` and ``REFUSED_ACCEPTS`` are not cleared by a core
reset, and they count the accepts and event-counter resets that arrive
during one.

Bit 24 tells whether an accept in the current local crossing ``u`` finds the
ring ready. After a core reset it reads 0 until ``u = c + L0_DEPTH + 2``,
where ``c`` is the crossing of the first BC reset taken since the reset and
``L0_DEPTH`` is the value that the accept uses. The accept in
``c + L0_DEPTH + 1`` selects the read of ``c + 1``, whose target was formed
from the BCID count before the BC reset, and it is refused with a marker.

The exit register of the readout node and its ``READOUT_CLEAR`` strobe are
cleared by power-on only, as "Writes and core reset" requires, and its
request register by core. A read or a ``READOUT_CLEAR`` whose ack edge came
before a core reset is therefore answered without ``err`` (see "Ordering on
shared resources").

Histograms
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x00140
     - ``HIST_CTRL``
     - RW
     - 0 enable (default 1), 1 read clears (default 0)
   * - 0x00141
     - ``HIST_CLEAR``
     - WO
     - write any value to clear every bin of every link (reads 0)
   * - 0x00142
     - ``HIST_STATUS``
     - RO
     - 0 clearing
   * - 0x20000 + 0x100 n + b
     - bin ``b`` of link ``n``
     - RW
     - count; a read clears the bin when ``HIST_CTRL.read_clears`` is set, a write sets it

Other addresses from 0x00143 to 0x0017F answer ``err``.

Spy
~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x00180
     - ``SPY_MODE``
     - RW
     - 1:0 mode (0 live, 1 capture, 2 playback, 3 reads as 0), 4 ``at_bcid``, 5 ``loop``; a write ends any run
   * - 0x00181
     - ``SPY_START``
     - WO
     - write any value to arm a capture or playback (no effect in live mode, reads 0)
   * - 0x00182
     - ``SPY_BCID``
     - RW
     - 11:0 start BCID (default 0)
   * - 0x00183
     - ``SPY_LINKS``
     - RW
     - 13:0 links replaced in playback (default all 1)
   * - 0x00184
     - ``SPY_STATUS``
     - RO
     - 1:0 state (0 idle, 1 armed, 2 running, 3 done), 27:16 entries captured or played in the current pass (0 to 2,048). A ``SPY_MODE`` write that ends a run keeps the count of the pass it ended, and a core reset clears it
   * - 0x40000 + 0x1000 n + 2e
     - entry ``e`` of link ``n``, low
     - RW
     - entry bits 31:0. A write stages them
   * - 0x40000 + 0x1000 n + 2e + 1
     - entry ``e`` of link ``n``, high
     - RW
     - 3:0 entry bits 35:32. A write writes the entry. Only answered as the second half of a pair (see "Address tables")

Other addresses from 0x00185 to 0x001BF answer ``err``.

Output spy
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x001C0
     - ``OSPY_CTRL``
     - RW
     - 4 ``at_bcid``; a write ends any capture
   * - 0x001C1
     - ``OSPY_START``
     - WO
     - write any value to arm a capture (reads 0)
   * - 0x001C2
     - ``OSPY_BCID``
     - RW
     - 11:0 start BCID (default 0)
   * - 0x001C3
     - ``OSPY_STATUS``
     - RO
     - 1:0 state (0 idle, 1 armed, 2 running, 3 done), 27:16 messages captured (0 to 2,048)
   * - 0x50000 + 4m + w
     - message ``m``, word ``w``
     - RO
     - message bits ``32w + 31`` to ``32w`` (bits 125:96 for ``w`` = 3)

Other addresses from 0x001C4 to 0x001FF answer ``err``.

Every configuration register of the three units is cleared by power-on only.
Run states, the histogram pipeline and the capture positions are cleared by
a core reset. A node answers a register access 2 core cycles after it sees
the request, and a bin or memory access within 8.

The exit register of each of the three nodes is cleared by power-on only, as
"Writes and core reset" requires. A write whose ack was raised before a core
reset has taken effect and is answered without ``err``. This includes a spy
entry write, which reaches the block RAM one cycle after its ack, because its
write strobe is also cleared by power-on only. A write that the reset meets
before its ack has no effect and is not answered, so the host port answers
``err``. A bin write lands at its ack edge, but the sweep that the core reset
starts clears it again.

Ethernet
~~~~~~~~

The node at 0x00200 to 0x0023F answers every address of its window. An
unmapped address, a write to a read-only register and a write to
``MDIO_COMMAND`` while an access runs return ``err``. The counters are
snapshot registers: they read the values copied by the last ``SNAPSHOT``
command and wrap at 2^32.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x00200
     - ``ETH_MAC_HIGH``
     - RO
     - 15:0 MAC bytes 0 and 1 (0x024C)
   * - 0x00201
     - ``ETH_MAC_LOW``
     - RO
     - 31:0 MAC bytes 2 to 5 (0x3053000b, b = ``board_addr``)
   * - 0x00202
     - ``ETH_IP``
     - RO
     - 31:0 IPv4 address, 10.76.48.(16 + b)
   * - 0x00203
     - ``ETH_PORT``
     - RO
     - 15:0 UDP port of the register protocol (50,000)
   * - 0x00204
     - ``BOOT_NUMBER``
     - RO
     - 15:0 current boot number of the register protocol
   * - 0x00205
     - ``PHY_RESET``
     - RW
     - 0 ``pulse``, a write of 1 drives ``eth_rst_n`` low for 2^21 core cycles (17.4 ms) and the bit reads 1 while that pulse runs, a write of 0 has no effect, 1 ``eth_rst_n`` is low (read-only bit)
   * - 0x00206
     - ``MDIO_COMMAND``
     - RW
     - 15:0 write data, 20:16 register, 25:21 PHY address, 26 read (1) or write (0). A write starts an access, and a read returns the last command
   * - 0x00207
     - ``MDIO_STATUS``
     - RO
     - 15:0 data of the last read, 16 busy
   * - 0x00208
     - ``ETH_SNAP_STATUS``
     - RO, snapshot
     - 0 ``rx_stale``, the receive counters were not copied by the last snapshot
   * - 0x00210
     - ``RX_FRAMES``
     - RO, snapshot
     - frames committed to the frame buffer
   * - 0x00211 to 0x00216
     - ``RX_DROP_FCS``, ``_LENGTH``, ``_ADDRESS``, ``_HEADER``, ``_PROTOCOL``, ``_OVERFLOW``
     - RO, snapshot
     - frames dropped by reason (see the specification, "Ethernet port")
   * - 0x00218
     - ``UDP_RX``
     - RO, snapshot
     - datagrams delivered to the protocol engine
   * - 0x00219
     - ``UDP_TX``
     - RO, snapshot
     - datagrams sent
   * - 0x0021A
     - ``ARP_REPLIES``
     - RO, snapshot
     - ARP replies sent
   * - 0x0021B
     - ``ICMP_REPLIES``
     - RO, snapshot
     - echo replies sent
   * - 0x0021C
     - ``UDP_TX_DROPS``
     - RO, snapshot
     - datagrams from the engine dropped (length field disagrees, or longer than 1,472 bytes)
   * - 0x0021D
     - ``TX_UNDERRUNS``
     - RO, snapshot
     - frames sent with a broken FCS because the source ran dry

Flash
~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x00240
     - ``FLASH_COMMAND``
     - RW
     - 7:0 opcode; a write starts the command, a read returns the last opcode written
   * - 0x00241
     - ``FLASH_ADDRESS``
     - RW
     - 23:0 byte address in the flash
   * - 0x00242
     - ``FLASH_LENGTH``
     - RW
     - 7:0 bytes of a read or program, 0 means 256
   * - 0x00243
     - ``FLASH_STATUS``
     - RO
     - 0 busy, 1 last erase or program refused by the protection, 2 status reads ran out, 3 unlocked, 4 write enable not latched, 15:8 last flash status byte
   * - 0x00244
     - ``FLASH_DATA``
     - RO
     - 23:0 ID after 0x9F, 7:0 status after 0x05
   * - 0x00245
     - ``FLASH_UNLOCK``
     - RW
     - write the two keys to unlock, any other value locks; reads 0 unlocked
   * - 0x03000 to 0x0303F
     - page buffer
     - RW
     - buffer byte 4w in bits 31:24 of word w, byte 4w + 3 in bits 7:0

``FLASH_ADDRESS``, ``FLASH_LENGTH`` and ``FLASH_COMMAND`` are cleared by
power-on only. The unlock state, the status bits and the controller are
cleared by a core reset, which also ends a command at once with the select
high. The node answer is cleared by power-on only, so a write answered in
the cycle before a core reset is answered without ``err`` and has taken
effect. For a write of ``FLASH_COMMAND`` that means the command was started
and then ended by the reset. The rest of the windows (0x00246 to 0x0027F
and 0x03040 to 0x030FF) answer ``err``. A read of the flash into the buffer
sets the unused bytes of its last word to 0.

Clocks
~~~~~~

The clock node answers at ``0x00280`` to ``0x002BF``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x00280
     - ``PHASE_SCAN``
     - RW
     - write: 1:0 reference to scan (0 left, 1 right, 2 core). A write of 3 or a
       write while a scan runs gives ``err``. Read: 0 busy, 1 done (centred
       and settled), 2 failed, 5:4 reference of the last scan, 9:8 failure
       cause (1 reference not calibrated or not settled, 2 no edge or no core
       window within 63 steps, 3 aborted by a loss of lock or of
       ``frame_phase_ok``), 18:16 settled flag of L, R and C (a side's frame
       calibration is held while its flag is 0, see the specification,
       "Commissioning scan"), 22:20 stored setting applied
       since the last lock (L, R, C), 26:24 core sample pattern, one bit per
       core edge of a crossing in a free-running order (exactly one 1 when the
       core reference is in its window). A core reset, also the one that
       follows a loss of PLL C lock, ends a scan and clears bits 2:0, 5:4
       and 9:8, so the register reads neither done nor failed
   * - 0x00281
     - ``PHASE_EDGES``
     - RO
     - 7:0 low edge, 15:8 high edge of the last scan, signed steps
   * - 0x00282
     - ``PHASE_SETTING_L``
     - RW
     - 7:0 signed steps of CLKOS of PLL L (0 after power-on). A write while a
       scan runs gives ``err``. A write restarts the frame calibration of the
       left side once the reference has moved
   * - 0x00283
     - ``PHASE_SETTING_R``
     - RW
     - the same for PLL R
   * - 0x00284
     - ``PHASE_SETTING_C``
     - RW
     - the same for PLL C
   * - 0x00288
     - ``ETH_TX_FREQ``
     - RO
     - 23:0 eth_tx cycles in the last gate
   * - 0x00289
     - ``ETH_RX_FREQ``
     - RO
     - 23:0 eth_rx cycles in the last gate
   * - 0x0028A
     - ``ETH_GATE``
     - RO
     - gate length in osc cycles (65,536)

Every other address of the window answers ``err``. The node answers three
core cycles after it sees ``valid``, because the window decode has its own
register stage.

Per link
~~~~~~~~

Link ``n`` (0 to 13) has its block at ``0x01000 + 0x40 * n``.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
   * - 0x00
     - ``LINK_CTRL``
     - RW
     - 7:0 expected label (0 to 255), 8 PRBS mode, 9 retrain (write 1 to start a retrain, reads 0). Clearing bit 8 starts a fresh training from IDLE, and bit 9 is not needed for it
   * - 0x01
     - ``LAG_WINDOW``
     - RW
     - 2:0 ``lag_lo``, 6:4 ``lag_hi`` (default 0 and 7)
   * - 0x02
     - ``LINK_STATUS``
     - RO
     - 3:0 receiver state, 4 locked, 5 label error, 6 PRBS mode, 7 orbit position known, 14:8 tap of pair 0, 22:16 tap of pair 1, 26:24 slip of pair 0, 27 frame of pair 0, 30:28 slip of pair 1, 31 frame of pair 1
   * - 0x03
     - ``LABEL_SEEN``
     - RO
     - 7:0 label of the last label word received, its ``{E[5:3], A[6:2]}``
   * - 0x08
     - ``PARITY_ERRORS``
     - RO, snapshot
     - words failing parity
   * - 0x09
     - ``TYPE_ERRORS``
     - RO, snapshot
     - IDLE words with wrong content
   * - 0x0A
     - ``BCID_ERRORS``
     - RO, snapshot
     - words failing the BCID sequence
   * - 0x0B
     - ``LABEL_ERRORS``
     - RO, snapshot
     - label words with a wrong label
   * - 0x0C
     - ``LOCK_LOSSES``
     - RO, snapshot
     - losses of lock
   * - 0x0D
     - ``PRBS_ERRORS``
     - RO, snapshot
     - PRBS bit errors
   * - 0x0E
     - ``READ_MISMATCHES``
     - RO, snapshot
     - counted crossings whose target read found another BCID byte
   * - 0x0F
     - ``LAG_ERRORS``
     - RO, snapshot
     - counted crossings outside the lag window
   * - 0x10
     - ``WORDS``
     - RO, snapshot
     - words received while locked

The receiver states are 0 reset, 1 wait for calibration, 2 slip search,
3 eye scan, 4 word check, 5 label check, 6 locked, 7 label error, 8 PRBS.

The two realignment counters count a crossing only when it was read after a
BC reset (synced), its entry is ``good``, the link is enabled, its side is up
and out of its 32-crossing hold, and it is not the first read after a
``READ_DELAY`` change.

Address tables
~~~~~~~~~~~~~~

The table of link ``n`` is at ``0x10000 + 0x200 * n``. Entry ``e`` takes two
words: ``2e`` holds entry bits 31:0 and ``2e + 1`` holds bits 35:32 in bits
3:0. A write of ``2e`` stages the low word, and a write of ``2e + 1`` commits
the whole 36-bit entry in one table write. A read of ``2e`` returns the low
word of the entry and latches its high bits for a following read of
``2e + 1``. The spy memories use the same two words per entry at
``0x40000 + 0x1000 n`` (see "Spy memories"), but a read of either word reads
the memory itself.

Both kinds of entry must be accessed in pairs, the low word first. The
arbiter answers ``err``, and the access has no effect, to a read or write of
a high word (odd address from 0x10000 to 0x1FFFF or from 0x40000 to
0x4FFFF) unless the last low-word access of the same kind was made by the
same master to the same entry. This holds for a spy memory although its high
word is read from the memory, because the arbiter does not tell the two
kinds apart. A lone read of a spy high word is therefore refused (0x4000B,
bits 35:32 of entry 5 of link 0, without a read of 0x4000A just before it),
and a block read that starts at an odd table or spy address gets ``err`` on
its first word. Low words are never refused.

Field upgrade and recovery
--------------------------

The control system writes a new field image as follows:

#. Read the ID (0x9F) and check it against the fitted flash.
#. Erase every 4 KB sector of the field region that the new image covers
   (0x20 with ``FLASH_ADDRESS`` in the sector), polling ``FLASH_STATUS``
   until bit 0 reads 0, and check that bits 1 and 2 read 0.
#. For each 256-byte page, write the 64 buffer words in one request, then
   ``FLASH_ADDRESS``, ``FLASH_LENGTH`` = 0 (256 bytes) and 0x02 in a second
   request, and poll until bit 0 reads 0.
#. Verify every page with 0x03 and a 64-word block read of the buffer.
#. Configure the device again (power cycle) and read ``VERSION``. Bit 0
   reads 0 when the field image runs and 1 when the fallback image runs.

If the new field image is incomplete or corrupt, for example after a power
loss during the upgrade, the device configures from the fallback image. The
fallback image contains the same register bus and flash controller, so the
control system repeats the upgrade from step 2.

Ordering on shared resources
----------------------------

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - table write and lookup of the same entry
     - the lookup reads the table at the edge that ends cycle R and sees a write whose ack edge is that edge (through the bypass) or earlier, and the old entry otherwise
   * - table control read and lookup
     - never meet: the lookup owns the read port in cycle R+1, control reads wait for another cycle
   * - histogram read, write or clear and count update
     - one pipeline per link, one operation per core cycle (update in R+2, register access in another cycle, sweep in the free ones); each operation sees every operation that entered before it, through the bypass
   * - histogram clearing read and count update
     - the count and its clear are one operation; the sum of the clearing reads and the final count equals the counted words
   * - histogram clear sweep and count update
     - a count made before the sweep passes its bin is cleared, a later one is kept
   * - spy read and capture
     - a read while the capture is armed or running answers ``err``
   * - spy write and a run
     - a write while a capture or playback is armed or running answers ``err``
   * - spy read and playback
     - playback reads in cycle R+1, the register read waits for another cycle
   * - spy mode change, start or end of a pass
     - at a crossing boundary; each crossing of a link is played or live as a whole, with no flagged window
   * - output spy read and capture
     - a read while the capture is armed or running answers ``err``
   * - core reset in the cycle after the ack edge of a histogram, spy or output spy write (for example ``HIST_CTRL``, ``SPY_MODE``, a spy entry high word, ``OSPY_BCID``)
     - the write has taken effect and is answered without ``err``; one cycle earlier the access has no effect and the host port answers ``err``
   * - core reset asserted in any cycle after the readout node's ack edge of a read or of a ``READOUT_CLEAR`` write
     - The access is answered without ``err``. A read returns the value of
       the ack edge, and ``READOUT_CLEAR`` clears the occupancy maximum and
       bit 26 one cycle after its ack edge.
   * - core reset asserted in the cycle before the readout node's ack edge, or earlier
     - The access has no effect and the node does not answer, so the host
       port answers ``err``.
   * - ``HIST_CLEAR`` written while a sweep runs
     - The sweep starts again from bin 0 of every link, and
       ``HIST_STATUS.clearing`` reads 1 until the new sweep ends.
   * - bin write and the clear sweep
     - They enter the pipeline in order. A bin that the sweep has not
       reached yet is cleared when the sweep passes it, so a written value
       stays only in a bin that the sweep has already passed.
   * - ``HIST_CTRL`` write and count updates
     - The new enable applies from the write's ack edge. A crossing counts
       with the enable in force in its cycle R+2, and a bin read after the
       write clears or keeps its bin by the new ``read_clears``.
   * - ``SPY_LINKS`` write during a playback
     - The links played change at the next crossing boundary, and each
       crossing of a link is played or live as a whole.
   * - ``SPY_START`` write during a run
     - The run is armed again and starts as after a first start, with its
       entry count at 0.
   * - ``SPY_BCID`` write while a run is armed at a BCID
     - The run compares with the new value from the first crossing boundary
       after the ack edge, also between the passes of a looping playback.
   * - ``OSPY_CTRL`` or ``OSPY_START`` write during an output spy capture
     - ``OSPY_CTRL`` ends the capture at its ack edge. ``OSPY_START`` arms it
       again, and the next capture starts at message 0. The messages already
       written stay until they are overwritten.
   * - core reset during a spy capture or playback
     - the run ends at once and ``SPY_STATUS`` reads 0; the entries captured before the reset are kept, and every crossing looked up after the reset is asserted is live
   * - counter snapshot and counting
     - every count made before the domain's copy is in the snapshot, every later one is not; the copy is taken in one cycle
   * - register access to a domain in reset
     - ``err``, no effect, including the first cycle of the reset. For a link
       whose side is in reset (PLL unlocked or frame domain reset) only the
       receiver words (``LINK_STATUS``, ``LABEL_SEEN``, the six receiver
       counters and ``WORDS``) answer ``err``. ``LINK_CTRL``, ``LAG_WINDOW``
       and the realignment counters are answered, a ``LAG_WINDOW`` write takes
       effect, and the receiver takes a written ``LINK_CTRL`` once its side
       runs again.
   * - ``LINK_CTRL`` write while the link trains
     - the new label and mode take effect at the next crossing; a retrain starts from step 1
   * - link retrain and ``LAG_WINDOW`` write
     - The order is free. A retrain leaves the lag window as it is, and a
       window written during the training takes effect at its ack edge. The
       link is flagged until it locks, whatever the window.
   * - ``LAG_WINDOW`` write and the read of a crossing
     - Each crossing takes both bounds of its window from one value. The new
       window applies from the first crossing whose low-step address (cycle
       R-1) is formed after the ack edge.
   * - ``LINK_ENABLE`` write and the read of a crossing
     - A crossing whose word is formed (cycle R+2) after the ack edge takes
       the new bit for its flag, its word class and its realignment counters,
       so a cleared bit flags the link at once. A link that is enabled again
       also needs entries written with its bit set, so it reads as flagged
       until the first crossing that its receiver writes after the bit has
       passed the receiver's static synchronizer.
   * - BC reset and a ``BCID_PRESET`` write
     - The BCID counter takes the value in force in the last core cycle of
       the crossing of the BC reset. The BC reset marker for frame_l and the
       ``BCR_ERRORS`` check take the value in force in the cycle of the
       command, the cycle whose phase is ``TTC_PHASE``. With ``TTC_PHASE`` 2
       both are one cycle. With 0 or 1, a write that lands between them gives
       the counter the new value and the marker and the check the old one.
       A frame_l that waits for a marker after its reset then starts at the
       crossing whose BCID is the old preset. ``BCID_PRESET`` is therefore
       written while no BC reset is sent.
   * - ``TTC_PHASE`` write and the fast commands
     - The sampling edge moves at the ack edge. In the crossing of the change
       a command can be taken twice or lost, so ``TTC_PHASE`` is written
       while no command is sent.
   * - ``SNAPSHOT`` write while ``SNAP_STATUS.busy`` is 1
     - The write is answered without ``err`` and ignored. The running
       snapshot completes as it started.
   * - ``RESET`` write with bit 0 (core) and the next transfer
     - The write is answered without ``err``, because the core reset follows
       its ack edge by at least 3 osc cycles. The next transfer of either
       master completes before the reset or meets it, and then ends as
       "Writes and core reset" gives.
   * - ``READ_DELAY`` write
     - The read sequences that start from the next crossing start use the
       new ``D``, so the first read at the new ``D`` falls in the crossing
       after it. The crossing of the change can be read twice or skipped,
       and the first read at the new ``D`` is flagged on every link.
   * - ``L0_DEPTH`` write and an accept
     - an accept uses the value that ``L0_DEPTH`` held in the last core cycle of the crossing before it, so a write takes effect for accepts from the crossing after the one in which it commits
   * - readout counter read and counting
     - the counters are read through the snapshot and follow the rule of the counter snapshot; a step's counts are in a copy taken in any later cycle
   * - ``READOUT_STATUS`` read and a step
     - the status is live; the occupancy and the items waiting read after the step, the maximum one cycle later
   * - ``READOUT_CLEAR`` and a new maximum
     - the clear wins in its cycle, and the maximum follows the occupancy again from the next cycle
   * - ``READOUT_CLEAR`` and an event being sent
     - The clear acts on the occupancy maximum and bit 26 only. The event,
       the queue, the occupancy and the counters go on unchanged. A marker
       lost in the cycle of the clear is counted in ``MARKERS_LOST`` but does
       not set bit 26.
   * - event-counter reset and accept in one crossing
     - the reset acts first, and the accept takes event number 0
   * - BC reset and accept in one crossing
     - the accept is judged before the BC reset is noted
   * - a write to ``MDIO_COMMAND`` while an access runs
     - refused with ``err``, and the running access is not disturbed
   * - a PHY reset pulse started while an MDIO access runs
     - the access completes on the pins, and the data of a read is undefined
   * - a write of 1 to ``PHY_RESET.pulse`` while a pulse runs
     - the pulse starts again and ends 2^21 core cycles after this write
   * - a core reset asserted in any cycle after the node's ack edge of a write
     - the write is executed, its ack reaches the branch register without
       ``err``, and an MDIO frame it started runs to its end
   * - a core reset asserted in the cycle before the node's ack edge of a write, or earlier
     - the write has no effect and the node does not answer, so the access
       ends with ``err`` from the host port or the root
   * - an eth_tx reset while a frame is received
     - the frame is dropped and counted once as ``RX_DROP_OVERFLOW``, and
       the next frame is delivered normally
   * - frames arrive while the protocol engine holds ``udp_rx_ready`` low
     - they wait in the frame buffer in order, and a frame that does not fit is dropped and counted as overflow
   * - an ARP or echo reply and a datagram from the engine wait together
     - they are sent in turn, the reply first if the last frame sent was a datagram
   * - a snapshot during traffic
     - each domain copies its counters when the request reaches it, so a frame may be counted as received in the snapshot and its reply counted only in the next one
   * - an Ethernet reset during a frame
     - the frame is lost and not counted, and the counters restart at zero
   * - two UDP requests arrive together
     - handled in arrival order; the second is not taken before the response of the first has been sent
   * - a request and its duplicate arrive back to back
     - executed once; both are answered with the same bytes
   * - a copy of a request arrives after its successor ran
     - answered with status 3 and the last sequence number, nothing executed
   * - a client restarts while the cache holds the request of its previous run
     - its boot 0 request is refused with the last sequence number, and it goes on after that number
   * - two clients send at the same time
     - not supported, because both are judged against the one cache and a client can get status 3 or the cached response of the other
   * - Ethernet write of ``RESET`` with bit 3 set
     - ``err`` from the arbiter and no effect, while JTAG writes of the bit take effect
   * - Ethernet and JTAG transfers on the same register
     - one transfer at a time in grant order; with both waiting, the master that did not have the last transfer goes first; a JTAG transfer can fall between two operations of one UDP request
   * - Ethernet and JTAG requests raised in the same cycle at an idle host port
     - The Ethernet transfer goes first, because the arbiter registers the
       JTAG request and then its check, and takes it two cycles later. The
       JTAG transfer follows it. An Ethernet request that arrives while the
       JTAG check is being registered also goes first.
   * - both masters on the low and high words of table or spy entries
     - a high-word access gets ``err`` from the arbiter and has no effect unless the last low-word access of the same kind was by the same master to the same entry, so an entry never pairs halves from two masters or two entries
   * - a lone read of a spy high word, or a block read from an odd table or spy address
     - ``err`` from the arbiter on the high word, or on the first word of the block
   * - accept during a register reset of core
     - takes the next event number and is refused with its marker, which is sent after the reset
   * - event-counter reset during a register reset of core
     - clears ``EVENT_COUNT`` and ``REFUSED_ACCEPTS``, and an accept of the same crossing takes number 0
   * - BC reset during a register reset of core
     - Not taken when core is in reset in the cycle of the command (the
       cycle whose phase is ``TTC_PHASE``), by the BCID counter and the
       readout alike. The BCID stays 0 and ``BCR_COUNT`` does not count it.
   * - accept while the phase is not calibrated or ttc is lost
     - not seen, ``READOUT_STATUS`` bit 27 is set
   * - the other master accesses the page buffer, or writes ``FLASH_COMMAND``, ``FLASH_ADDRESS`` or ``FLASH_LENGTH``, between the page buffer writes of one master and its ``FLASH_COMMAND``
     - ``err`` from the arbiter, no effect, until the claim lapses 1.1 s after the owner's last flash access
   * - a read of the flash into the buffer (0x03) and its read-back by one master, with the other master writing the buffer between them
     - the order is free and the read-back returns the other master's words, because the claim starts only with a page buffer write
   * - core reset in the cycle after the flash node's ack edge
     - the write has taken effect and is answered without ``err``, while one cycle earlier the access has no effect and the host port answers ``err``
   * - eth_tx reset during a request
     - the access on the bus completes, the rest of the request does not run, nothing is answered, and the cache of the new boot is empty
   * - access while the core clock is stopped
     - bus error after 4.1 us, word reads 0; a write may still take effect when the clock returns
   * - flash register write or command while a command runs
     - ``err``, no effect (reads of the registers are answered)
   * - page buffer access while a command runs
     - ``err``, no effect
   * - another flash register write between the two unlock keys
     - the sequence is cancelled and the flash stays locked

Ethernet port
-------------

The behaviour of the port is given in the specification, "Ethernet port",
and its registers under "Register map". This section gives its data
interfaces and the timing at the PHY.

Data interfaces
~~~~~~~~~~~~~~~

``eth_port`` and the protocol engine exchange UDP payloads on eth_tx, one byte
a cycle with a valid and ready handshake.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``udp_rx_valid``, ``udp_rx_ready``
     - 1, 1
     - received payload byte handshake, MAC to engine
   * - ``udp_rx_data``, ``udp_rx_last``
     - 8, 1
     - payload byte, last byte of the datagram
   * - ``udp_rx_src_mac``, ``udp_rx_src_ip``, ``udp_rx_src_port``
     - 48, 32, 16
     - sender of the datagram
   * - ``udp_tx_valid``, ``udp_tx_ready``
     - 1, 1
     - payload byte handshake, engine to MAC
   * - ``udp_tx_data``, ``udp_tx_last``
     - 8, 1
     - payload byte, last byte of the datagram
   * - ``udp_tx_length``
     - 16
     - payload bytes of the datagram
   * - ``udp_tx_dst_mac``, ``udp_tx_dst_ip``, ``udp_tx_dst_port``
     - 48, 32, 16
     - destination of the datagram

The interfaces follow these rules beside the handshake:

* ``udp_rx_*`` offers only payloads of frames that passed every check, in
  the order the frames arrived. The sender fields are stable from the first
  byte to the last.
* ``udp_tx_length`` and the destination fields are taken with the first byte
  of a datagram. A datagram is sent only after its last byte.
* Neither interface moves while eth_tx is in reset.

RGMII timing
~~~~~~~~~~~~

The PHY runs in RGMII mode with its internal delay on the transmit clock and
without a delay on the receive clock. On transmit ``eth_txc`` and the data
leave from ODDRX1F cells on the same eth_tx edge, so they must reach the PHY
pins together. On receive the insertion delay of ``eth_rxc`` (pin D11) through
the primary clock network moves the sampling point into the data eye. Only
the route from the pad to its DCCA is in nextpnr's model, so the rest of the
insertion stays assumed until it is measured on a board.

.. list-table:: RGMII transmit
   :header-rows: 1

   * - item
     - value
     - basis
   * - routed path, ``eth_txc``, ``eth_txd`` and ``eth_tx_ctl`` from the ODDRX1F to the pad
     - at most 0.30 ns
     - routed path
   * - routed skew of ``eth_txd`` and ``eth_tx_ctl`` against ``eth_txc`` at the pads
     - at most 0.05 ns
     - routed skew against ``eth_txc``
   * - output skew of the I/O cells
     - ±0.3 ns
     - assumed, not in nextpnr's model and no data sheet figure taken
   * - board traces
     - ±0.1 ns
     - assumed, matched in length
   * - skew at the PHY pins (0.05 + 0.3 + 0.1)
     - 0.45 ns
     - derived
   * - PHY requirement with internal delay (RGMII 2.0, TskewT)
     - ±0.5 ns
     - assumed, the RGMII limit, no PHY data sheet taken
   * - margin (0.5 - 0.45)
     - 0.05 ns
     - derived

.. list-table:: RGMII receive
   :header-rows: 1

   * - item
     - value
     - basis
   * - shortest half period, 45 % duty cycle at 125 MHz (8.0 * 0.45)
     - 3.6 ns
     - derived
   * - PHY output skew of the data to ``eth_rxc`` (RGMII 2.0, TskewT)
     - ±0.5 ns
     - assumed, the RGMII limit, no PHY data sheet taken
   * - board traces
     - ±0.1 ns
     - assumed, matched in length
   * - routed path, ``eth_rxd`` and ``eth_rx_ctl`` pad to the IDDRX1F
     - at most 0.30 ns
     - routed path
   * - ``eth_rxc``, dedicated clock pin into the primary clock network
     - none
     - clock input
   * - routed delay of ``eth_rxc`` to each IDDRX1F less that of its data pin, ``eth_rxd`` and ``eth_rx_ctl``
     - 0.3 to 0.7 ns
     - routed skew against ``eth_rxc``
   * - clock insertion beyond the routed figures, I/O buffers and primary clock network
     - 1.2 to 1.6 ns
     - assumed, nextpnr counts both as 0 ns and no data sheet figure was taken
   * - earliest clock edge after the data at the IDDRX1F (0.3 + 1.2)
     - 1.5 ns
     - derived
   * - latest clock edge after the data at the IDDRX1F (0.7 + 1.6)
     - 2.3 ns
     - derived
   * - IDDRX1F setup and hold
     - 0.2 ns each
     - assumed, not in nextpnr's model
   * - setup margin (1.5 - 0.5 - 0.1 - 0.2)
     - 0.7 ns
     - derived
   * - hold margin (3.6 - 2.3 - 0.5 - 0.1 - 0.2)
     - 0.5 ns
     - derived

MDIO and MDC are budgeted under "I/O timing".

Configuration flash
-------------------

The flash controller is given in the specification,
"Configuration flash", and its registers under "Register map".

SPI flash timing
~~~~~~~~~~~~~~~~

The flash clock is ``flash_clock`` (a core register) through USRMCLK to the
MCLK pin, four core cycles a bit. The flash launches a MISO bit at the
falling clock edge, and the controller registers it in ``sample_miso`` 3 core
cycles later, one core cycle after the rising edge. The next bit is launched
4 core cycles after the first, so hold is met by a whole core cycle whatever
the minimum delays are. ``flash_mosi`` and ``flash_cs_n`` change with the
falling clock edge and are sampled by the flash 2 core cycles later. nextpnr
does not time USRMCLK, so its routed figure ends at the USRMCLK input and the
cell's own delay to the pad is assumed.

.. list-table:: SPI flash
   :header-rows: 1

   * - item
     - value
     - basis
   * - flash clock period, 4 core cycles (4 * 8.317)
     - 33.27 ns
     - derived
   * - internal falling edge to the sampling register, 3 core cycles (3 * 8.317)
     - 24.95 ns
     - derived
   * - routed path, ``USRMCLK`` input from its register, with the clock-to-output
     - at most 4.5 ns
     - routed path
   * - USRMCLK to the MCLK pad
     - 3.5 ns
     - assumed, nextpnr does not time USRMCLK and no data sheet figure was taken
   * - board trace to the flash and back, 0.5 ns each way
     - 1.0 ns
     - assumed, board not yet laid out
   * - flash clock low to output valid (tCLQV of common 128 Mbit parts at 30 pF)
     - 7.0 ns
     - assumed, not from the data sheet of a chosen part
   * - input buffer of the MISO pad
     - 0.5 ns
     - assumed, not in nextpnr's model
   * - routed path, ``flash_miso`` pad to the sampling register, with its setup
     - at most 3.2 ns
     - routed path
   * - setup margin of the read data (24.95 - 4.5 - 3.5 - 1.0 - 7.0 - 0.5 - 3.2)
     - 5.25 ns
     - derived
   * - routed path, ``flash_mosi`` and ``flash_cs_n`` from their registers to the pad
     - at most 5.0 ns
     - routed path
   * - flash setup and hold on MOSI and select
     - 3.0 ns each
     - assumed, common 128 Mbit parts, not from the data sheet of a chosen part
   * - MOSI setup margin at the flash (16.63 - 5.0 - 3.0)
     - 8.63 ns
     - derived
   * - MOSI hold margin at the flash, against the whole clock path (16.63 - 4.5 - 3.5 - 3.0)
     - 5.63 ns
     - derived
   * - ``flash_wp_n`` and ``flash_hold_n``, held high
     - none
     - no path

The sampling point stays where it is while the clock path (routed and
USRMCLK) and the MISO input path (buffer and routed) together stay below
16.95 ns, the 24.95 ns less the board trace and tCLQV. The budget uses 11.7 ns
of it. Above that the sample moves one core cycle later, to the internal
falling edge, which leaves a hold margin of only the minimum of those paths
and of the flash output hold.

Register protocol
-----------------

The board answers on UDP port 50,000 at 10.76.48.(16 + ``board_addr``).
All fields are big-endian. The response goes to the source MAC, IP address
and port of the request.

.. list-table:: Request
   :header-rows: 1

   * - bytes
     - field
   * - 0 to 3
     - sequence number
   * - 4 to 5
     - boot number as last seen by the client (0 if not known)
   * - 6 to 7
     - number of operations n, 1 to 64
   * - then per operation
     - header: 31:28 opcode (1 read, 2 write, 3 block read), 27:20 block read count (1 to 255, 0 means 256), 19:0 address; a write is followed by its data word

.. list-table:: Response
   :header-rows: 1

   * - bytes
     - field
   * - 0 to 3
     - sequence number of the request
   * - 4 to 5
     - current boot number
   * - 6
     - status: 0 executed, 1 refused (stale boot number), 2 malformed, 3 out of sequence
   * - 7
     - 0
   * - 8 to 11, status 1 and 3 only
     - last sequence number taken (the cached one, or the request's minus 1 while the cache is empty)
   * - then per operation, if executed
     - the header as sent, a status word (0 ok, 1 at least one bus error), then one data word for a read and ``count`` words for a block read at incrementing addresses; a word with a bus error reads 0

JTAG register access
--------------------

The second register bus master is a bridge on the user data register ER1 of
the device JTAG port (``u_jtag_bridge`` behind JTAGG). The port uses the
dedicated configuration pins, so it needs no user pin. The instruction
register is 8 bits long and ER1 is instruction 0x32. Every scan of ER1 is 54
bits, shifted least significant bit first, and TCK may run at up to 25 MHz.

A scan shifts a request in and, at the same time, shifts out the reply that
was loaded at Capture-DR.

.. list-table:: Request, shifted in
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - ``wdata``
   * - 51:32
     - ``addr``
   * - 52
     - ``we``
   * - 53
     - ``start``, 1 to run the access at Update-DR

.. list-table:: Reply, loaded at Capture-DR
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - ``rdata`` of the last completed access, 0 while ``busy``
   * - 32
     - ``err`` of the last completed access, 0 while ``busy``
   * - 33
     - ``busy``, an access has been started and has not completed
   * - 41:34
     - done count, accesses completed since the last Test-Logic-Reset, modulo 256
   * - 53:42
     - 0

An access is one request scan with ``start`` = 1, followed by polls with
``start`` = 0 until ``busy`` reads 0:

* The access starts at Update-DR only when exactly 54 bits were shifted since
  Capture-DR, ``start`` is 1 and the bridge is not busy. Any other scan starts
  nothing, including a scan under ER2 or another instruction.
* ``busy`` is set by the Update-DR that starts the access, so the first poll
  after a request always reads ``busy`` = 1. While core runs and TCK is at most
  25 MHz, the second poll reads the answer.
* When ``busy`` clears, ``rdata`` and ``err`` hold the answer of the register
  bus and the done count has moved on by exactly one. A host compares the done
  count with its value before the request to tell its own answer from an
  older one.
* A request scan that finds the bridge busy, in Shift-DR or at Update-DR, is
  dropped and the done count does not move.
* The access is one transfer on the register bus. It answers ``err`` with no
  effect while core is in reset, and a request that reaches the host port in
  the first cycle after the core reset ends is executed.
* Test-Logic-Reset clears the done count and the scan in progress, but not an
  access already started. That access still runs exactly once and ``busy``
  stays set until it completes.
* The core side of the bridge is reset by power-on only, like the host port.
  While the core clock is stopped an access waits, and ``busy`` stays set.

The testbench forces the ``sim_*`` wires of ``u_host`` and so overrides the
JTAG bridge. It must not do so while a JTAG access is in flight.
