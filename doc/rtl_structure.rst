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
     - pins, I/O primitives, stubs of the units not built
   * - ``u_clocks``
     - ``board_clocks``
     - osc, ref, all PLL outputs
     - DCSC, four EHXPLLL, four ECLKSYNCB (one per bank), two CLKDIVF, DCCA of the phase references, clock monitor (``u_monitor``), reset controller (``u_reset``), frame calibration of each side (``u_cal_l``, ``u_cal_r``)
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
     - ``ttc_unit``, ``realign``, ``cell_path``, ``selection``, ``message_build``, ``core_regs``
   * - ``u_message_tx``
     - ``message_tx``
     - frame_l
     - hand-off capture, IDLE selection, ODDR71B data
   * - ``u_jtag``, ``u_jtag_bridge``
     - ``JTAGG``, ``jtag_bridge``
     - jtck, core
     - user JTAG register access, the bus master until the Ethernet bridge is built
   * - ``u_host``
     - ``host_port``
     - core
     - register bus master port; answers with an error while core is in reset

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

Counters and snapshot
---------------------

``ttc_unit`` and ``realign`` register each counted event before it enables
its 32-bit counter, so every count lands one cycle after its event. Their
snapshot copies are taken one cycle after the core copy pulse of
``snapshot_ctrl`` to match. An event is therefore in a snapshot exactly
when it happened before the copy pulse, as before.

Core timing
-----------

The realignment compares each window offset with the room left before the
orbit end. We register the nine compare results (``beyond[k]`` is
``k > room``) one cycle after the target is loaded. Only the lag window reads
use them, in the cycles after the target step, and the target read has an
offset of 0, which is never beyond. The slot address is then a 3-bit select
and the byte adder, and no cycle of the data path changes.
