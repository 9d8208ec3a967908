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

Units that are not built in this image hold their outputs safe: the readout
pairs send the readout IDLE word, the RGMII outputs are idle (``eth_tx_ctl``
low, ``eth_txc`` running from eth_tx), ``eth_rst_n`` is low, ``eth_mdio`` is
released, and the flash select is high.

Register bus
------------

The register bus is a single-master bus in core. The Ethernet bridge will be
its master. Until it is built, the testbench drives the bus through the host
port ``u_host`` of ``board_top`` (signals ``sim_req``, ``sim_we``,
``sim_addr``, ``sim_wdata`` forced by the testbench, ``sim_ack``, ``sim_err``,
``sim_rdata`` read back). In the built image the master is the JTAG register bridge (see "JTAG register access"), which the forced signals override.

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
     - link nodes 0 to 6 (``g_link_regs[n].u_node``, ``reg_link``)
     - 0x01000 + 0x40 ``n``
   * - right
     - link nodes 7 to 13
     - 0x01000 + 0x40 ``n``
   * - board_top (``ext_req``, ``ext_rsp[0..2]``)
     - Ethernet, flash, clocks
     - their windows of the address map

Every branch has one request register and one response register. The root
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
itself. The responses of the units that are not built yet are tied
to zero, so their windows answer ``err`` at the time-out.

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
     - BC resets after the first that found the local BCID other than ``BCID_PRESET - 1`` (modulo 3,564), that is, where the counter would not have reached the preset by itself
   * - 0x00012
     - ``PHASE_ERRORS``
     - RO, snapshot
     - core phase calibration errors
   * - 0x00013
     - ``TTC_LOSSES``
     - RO, snapshot
     - ttc losses seen by the monitor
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
     - 5:0 occupancy (0 to 32), 13:8 occupancy maximum, 23:16 items waiting (0 to 128), 24 ring ready for an accept in the current crossing, 25 BC reset taken since the last core reset, 26 a marker was lost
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
     - refused accepts that found 128 items waiting and left no marker, since the last core reset
   * - 0x00108
     - ``L0_DEPTH_USED``
     - RO
     - 7:0 depth applied to accepts (1 to 160)

The occupancy maximum and bit 26 are cleared by power-on and by
``READOUT_CLEAR`` only. ``EVENT_COUNT`` and ``REFUSED_ACCEPTS`` are not
cleared by a core reset.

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
     - 7:0 expected label, 8 PRBS mode, 9 retrain (write 1 to start a retrain, reads 0)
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
     - 7:0 last label received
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
     - target reads whose BCID byte differed (counted only while ``good``)
   * - 0x0F
     - ``LAG_ERRORS``
     - RO, snapshot
     - crossings outside the lag window (counted only while ``good``)
   * - 0x10
     - ``WORDS``
     - RO, snapshot
     - words received while locked

The receiver states are 0 reset, 1 wait for calibration, 2 slip search,
3 eye scan, 4 word check, 5 label check, 6 locked, 7 label error, 8 PRBS.

Address tables
~~~~~~~~~~~~~~

The table of link ``n`` is at ``0x10000 + 0x200 * n``. Entry ``e`` takes two
words: ``2e`` holds entry bits 31:0 and ``2e + 1`` holds bits 35:32 in bits
3:0. A write of ``2e`` stages the low word, and a write of ``2e + 1`` commits
the whole 36-bit entry in one table write. A read of ``2e`` returns the low
word of the entry and latches its high bits for a following read of
``2e + 1``.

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
       write while a scan runs gives ``err``. Read: 0 busy, 1 done (centred), 2
       failed, 5:4 reference of the last scan, 9:8 failure cause (1 reference
       not calibrated, 2 no edge within 63 steps, 3 aborted), 18:16 stored setting
       in force and no scan running (L, R, C), 22:20 stored setting applied since
       the last lock (L, R, C)
   * - 0x00281
     - ``PHASE_EDGES``
     - RO
     - 7:0 low edge, 15:8 high edge of the last scan, signed steps
   * - 0x00282
     - ``PHASE_SETTING_L``
     - RW
     - 7:0 signed steps of CLKOS of PLL L (0 after power-on). A write while a
       scan runs gives ``err``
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

Ordering on shared resources
----------------------------

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - table write and lookup of the same entry
     - the lookup in cycle R+1 sees a write committed in or before that cycle (bypass), and the old entry otherwise
   * - table control read and lookup
     - never meet: the lookup owns the read port in cycle R+1, control reads wait for another cycle
   * - histogram read or clear and update (not built)
     - the update read, the control read and the update write take one core cycle each in every crossing, and a write that meets a read of the same bin is bypassed
   * - spy read and capture (not built)
     - a read of the spy memory while it captures returns 0 with ``err``
   * - counter snapshot and counting
     - every count made before the domain's copy is in the snapshot, every later one is not; the copy is taken in one cycle
   * - register access to a domain in reset
     - ``err``, no effect, including the first cycle of the reset
   * - ``LINK_CTRL`` write while the link trains
     - the new label and mode take effect at the next crossing; a retrain starts from step 1
   * - ``READ_DELAY`` write
     - takes effect at the next crossing start; the crossing in which it changes may be read twice or skipped, and is flagged on every link
   * - ``L0_DEPTH`` write and an accept
     - an accept uses the value that ``L0_DEPTH`` held in the last core cycle of the crossing before it, so a write takes effect for accepts from the crossing after the one in which it commits
   * - readout counter read and counting
     - the counters are read through the snapshot and follow the rule of the counter snapshot; a step's counts are in a copy taken in any later cycle
   * - ``READOUT_STATUS`` read and a step
     - the status is live; the occupancy and the items waiting read after the step, the maximum one cycle later
   * - ``READOUT_CLEAR`` and a new maximum
     - the clear wins in its cycle, and the maximum follows the occupancy again from the next cycle
   * - event-counter reset and accept in one crossing
     - the reset acts first, and the accept takes event number 0
   * - BC reset and accept in one crossing
     - the accept is judged before the BC reset is noted

JTAG register access
--------------------

Until the Ethernet bridge is built, the register bus master is a bridge on the
user data register ER1 of the device JTAG port (``u_jtag_bridge`` behind
JTAGG). The port uses the dedicated configuration pins, so it needs no user
pin. The instruction register is 8 bits long and ER1 is instruction 0x32.
Every scan of ER1 is 54 bits, shifted least significant bit first, and TCK may
run at up to 25 MHz.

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
