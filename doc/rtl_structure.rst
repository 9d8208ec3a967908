RTL structure
=============

The RTL is SystemVerilog in ``rtl/``. ``rtl/files.f`` lists the files in
compile order. ``board_pkg`` holds the word layouts, and ``rtl/cdc.sv`` the
synchronizer cells (``sync_bit``, ``sync_reset``, ``sync_toggle``,
``sync_static``) that every crossing uses.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock
     - contents
   * - ``board_top``
     - ``board_top``
     - all
     - pins, I/O primitives, ODDR71B of the message and readout pairs, LED drivers
   * - ``u_clocks``
     - ``board_clocks``
     - osc, ref, all PLL outputs
     - DCSC, four EHXPLLL, four ECLKSYNCB (one per bank), two CLKDIVF, DCCA of the phase references, clock monitor (``u_monitor``), reset controller (``u_reset``), frame calibration of each side (``u_cal_l``, ``u_cal_r``), phase steppers and commissioning scan with the clock register node (``u_phase_scan``, ``phase_scan``, on core)
   * - ``g_link[k].u_link_io``
     - ``link_io``
     - edge, frame
     - DELAYF and IDDR71B of the two pairs of link ``k``
   * - ``g_link[k].u_link``
     - ``link_rx``
     - frame of its side
     - training (``link_pair``, ``link_tap``), checks, lock, counters (``link_counters``), PRBS check (``prbs7_check``), buffer write port
   * - ``u_core``
     - ``board_core``
     - core (buffer write ports on the frame clocks)
     - ``ttc_unit`` (``u_ttc``), ``realign`` (``u_realign``), ``spy`` (``u_spy``), ``cell_path`` (``u_cell_path``, with the occupancy histograms in ``u_histogram``), ``selection`` (``u_selection``), ``message_build`` (``u_message``), ``output_spy`` (``u_output_spy``), ``snapshot_ctrl`` (``u_snapshot``), ``readout_core`` (``u_readout``), the register fabric ``core_regs`` (``u_regs``) with the nodes ``reg_global`` (``u_global``), ``reg_table`` (``u_table``) and ``reg_link`` (``g_link_regs[n].u_node``)
   * - ``u_message_tx``
     - ``message_tx``
     - frame_l
     - hand-off capture, IDLE selection, ODDR71B data
   * - ``u_readout_tx``
     - ``readout_tx``
     - frame_r
     - hand-off capture, readout IDLE selection, ODDR71B data of the two readout pairs
   * - ``u_eth``
     - ``eth_port``
     - eth_rx, eth_tx, core
     - RGMII cells (``u_rgmii_rx``, ``eth_rgmii_rx``, and ``u_rgmii_tx``, ``eth_rgmii_tx``) and ``eth_mac`` (``u_mac``) with the receive checks (``u_rx_check``, ``eth_rx_check``), the frame buffer (``u_fifo``, ``eth_frame_fifo``), the stack (``u_stack``, ``eth_stack``), the transmit MAC (``u_mac_tx``, ``eth_mac_tx``) and the register node with MDIO (``u_regs``, ``eth_regs``, with ``eth_mdio``)
   * - ``u_reg_protocol``
     - ``reg_protocol``
     - eth_tx
     - register protocol engine, request and response cache
   * - ``u_reg_bridge``
     - ``reg_bridge``
     - eth_tx, core
     - register accesses of the protocol engine carried to the core register bus
   * - ``u_jtag``, ``u_jtag_bridge``
     - ``JTAGG``, ``jtag_bridge``
     - jtck, core
     - user JTAG register access
   * - ``u_bus_arbiter``
     - ``bus_arbiter``
     - core
     - shares the host port between the Ethernet and JTAG bridges, round robin per transfer
   * - ``u_host``
     - ``host_port``
     - core
     - register bus master port; answers with an error while core is in reset
   * - ``u_flash``
     - ``flash_ctrl``
     - core
     - SPI master of the configuration flash, page buffer and register node, flash clock through USRMCLK (``u_mclk``)

Internal interfaces
-------------------

Frame calibration to the link receivers (per side, frame clock)

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``frame_a``
     - 1 in the frame cycle that starts at an A edge (``E0`` + 1 UI)
   * - ``phase_ok``
     - calibration done; receivers wait while 0

Link receiver to realignment buffer (frame clock of the side)

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``buf_we``
     - one write per crossing, in the frame cycle that starts at the A edge
   * - ``buf_addr[3:0]``
     - expected BCID count mod 16 when locked, still counting after a loss of lock
   * - ``buf_data``
     - ``entry_t``: ``good`` and the 28-bit word

IDDR71B data reaches ``link_rx`` as ``pair0_bits[6:0]`` and
``pair1_bits[6:0]`` with bit 6 the earliest bit (``Q0``), so a frame reads in
the order it was sent.

Realignment and cell path to selection (core)

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``candidates[14]``
     - ``candidate_t`` of each link, registered at R+3
   * - ``candidates_valid``
     - 1 in the cycle after R+3 (one per crossing)
   * - ``target_bcid[11:0]``
     - crossing ``t`` of these candidates
   * - ``target_synced``
     - the read took place after a BC reset since the last core reset
   * - ``candidate_member[14][3]``
     - the link's word is a cluster of type ``k``, registered with the candidates
   * - ``candidate_full[14]``
     - the link's word is a cluster of energy 0xFF, registered with the candidates
   * - ``candidate_higher[7]``
     - link ``2n + 1`` has more energy than link ``2n``, registered with the candidates

The cell path decodes the last three before its candidate register, so the
first level of the selection tree is a select and a multiplexer after the
long route from the cell path.

Link register node to realignment (core)

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``lag_write``
     - 1 in the cycle before the ack edge of a ``LAG_WINDOW`` write, so the
       realignment takes the value at that edge
   * - ``lag_data[5:0]``
     - ``lag_hi`` in 5:3, ``lag_lo`` in 2:0
   * - ``lag_lo[2:0]``, ``lag_hi[2:0]``
     - held in the realignment (cleared by power-on to 0 and 7), read back
       by the node

The lag window registers sit beside the read address logic that uses them.
The link nodes are placed among the receivers of their side, and a register
there left a route of more than a nanosecond in front of the read address
adders.

Selection to message (core), four cycles after the candidates

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``electron``, ``photon``, ``pi0``
     - ``winner_t``, already zeroed for energy 0
   * - ``energy_sum[11:0]``, ``spd_count[3:0]``, ``lost_count[3:0]``
     - as in the specification
   * - ``result_valid``, ``result_bcid``, ``result_synced``
     - passed along from the candidates

Message hand-off, core to frame_l

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``handoff_message[125:0]``
     - loaded at ``E0``, held for the whole crossing
   * - ``handoff_data``
     - 1 when the message is a data message (0 sends IDLE)
   * - ``handoff_bcr``
     - 1 for the message of the crossing that followed a BC reset
   * - captured in ``message_tx``
     - ``*_xfer`` registers, at the B edge of the same crossing

Crossing phase and TTC (core, from ``ttc_unit``)

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``ph[1:0]``
     - crossing phase, 0 at ``E0``
   * - ``bcid[11:0]``
     - local BCID of the current crossing
   * - ``core_phase_ok``
     - phase calibrated
   * - ``bcr_seen``
     - a BC reset has been taken since the core reset
   * - ``l0_accept``, ``bc_reset``, ``ec_reset``
     - one-cycle pulses at the sampling phase

Protocol engine and Ethernet port (eth_tx)

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``udp_rx_*``
     - payload of each request datagram, from ``u_eth`` to ``u_reg_protocol``
   * - ``udp_tx_*``
     - payload of each response datagram, from ``u_reg_protocol`` to ``u_eth``
   * - ``boot_number``
     - current boot number, from ``u_reg_protocol`` to the Ethernet register node

Register bus masters (core)

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``eth_bus_*``
     - transfers of ``u_reg_bridge`` to ``u_bus_arbiter``
   * - ``jtag_*``
     - transfers of ``u_jtag_bridge`` to ``u_bus_arbiter``
   * - ``host_*``, ``sim_ack``, ``sim_err``, ``sim_rdata``
     - the granted transfer, from ``u_bus_arbiter`` to ``u_host``, and its answer
   * - ``ext_req``, ``ext_rsp[0..2]``
     - register fabric branch of ``board_top``: ``u_eth``, ``u_flash`` and ``u_clocks``

Counters and snapshot
---------------------

``ttc_unit`` and ``realign`` register each counted event before it enables
its 32-bit counter, so every count lands one cycle after its event. Their
snapshot copies are taken one cycle after the core copy pulse of
``snapshot_ctrl`` to match. An event is therefore in a snapshot exactly
when it happened before the copy pulse.

Core timing
-----------

The realignment compares each window offset with the room left before the
orbit end. We register the nine compare results (``beyond[k]`` is
``k > room``) one cycle after the target is loaded. Only the lag window reads
use them, in the cycles after the target step, and the target read has an
offset of 0, which is never beyond. The slot address is then a 3-bit select
and the byte adder, and no cycle of the data path changes.

The lag window registers are written in the realignment together with
``lag_hi + 1`` and both offsets with 0x14 already added, so the slot address
is the ``beyond`` select, a choice between two registers and the byte adder.

The realignment hands the cell path, the spy, the histograms and the readout
their strobes and flags from registers or one LUT on registers:

* ``lookup_strobe`` and ``form_strobe`` are registers loaded from the step
  one stage ahead.
* ``checks_ok`` joins the target, low and high reads at the edge of the low
  step, and the side hold has a register of its own (``hold_busy``, which is
  ``hold_count != 0``), so ``form_flagged`` is one LUT on registers.
* The spy selects its capture data with ``form_strobe`` while a run is armed
  or running. This equals the capture strobe in every cycle that writes,
  because a register write to the memory is refused during a run.

Identical pipeline tags on the 14 histogram links would be merged by
synthesis into one register with a fanout over all 14 block RAMs, so each
link's operation and sweep tags take its own entry condition. The output spy
compares its four results with ``OSPY_BCID`` one cycle ahead, from the next
values of both, and only the byte compare with the message is left in the
capture cycle. The readout header word is formed with its parity when the
item starts, so the hand-off word is a multiplexer of registers.
