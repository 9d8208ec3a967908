RTL structure
=============

The RTL is SystemVerilog in ``rtl/``. ``rtl/files.f`` lists the files in
compile order. ``board_pkg`` holds the word layouts and the side copy
structures, and ``rtl/cdc.sv`` the synchronizer cells (``sync_bit``, ``sync_reset``, ``sync_toggle``,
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
     - the 14 link slices, the shared parts ``realign_seq`` (``u_realign``), ``spy_ctrl`` (``u_spy``), ``cell_ctrl`` (``u_cell``) and ``hist_ctrl`` (``u_hist``), ``ttc_unit`` (``u_ttc``), the side subtrees ``select_side`` (``u_sel_left``, ``u_sel_right``), ``select_middle`` (``u_sel_middle``), ``message_build`` (``u_message``), ``output_spy`` (``u_output_spy``), ``snapshot_ctrl`` (``u_snapshot``), ``readout_core`` (``u_readout``), the register fabric ``core_regs`` (``u_regs``) with the nodes ``reg_global`` (``u_global``) and ``reg_table`` (``u_table``), the side status registers (``g_side_up``) and the frame clock watch (``g_watch``)
   * - ``u_core.g_slice[n].u_slice``
     - ``link_slice``
     - core (buffer write port on the frame clock of its side)
     - ``realign_link`` (``u_realign``), ``spy_link`` (``u_spy``), ``cell_link`` (``u_cell``), ``hist_link`` (``u_hist``), ``l0_ring`` (``u_ring``) and the link's register node ``reg_link`` (``u_node``)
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

Link slices
-----------

The core logic of each link sits in its own ``link_slice``, from the
realignment buffer to the registered candidate, with its memories and its
register node. Slices 0 to 6 are placed on the left of the device and 7 to
13 on the right, beside their receivers and block RAMs (floorplan note). Each
unit that serves all links keeps one shared part in the middle:

.. list-table::
   :header-rows: 1

   * - unit
     - shared part, in the middle
     - part in each slice
   * - realignment
     - ``realign_seq``: read sequence, read delay, orbit wrap look-ahead, side
       hold counters
     - ``realign_link``: lag window, read address, realignment buffer, checks
       and counters
   * - spy
     - ``spy_ctrl``: register node, configuration, run state, staged register
       accesses, OR of the 14 read results
     - ``spy_link``: 2,048 x 36 memory with its write data register, playback
       fetch, read result, choice between the live and the played word
   * - cell path
     - ``cell_ctrl``: control read slot, OR of the 14 control captures,
       ``candidates_valid``, ``target_bcid``, ``target_synced``
     - ``cell_link``: address table, lookup with its write bypass, control
       capture, word class, candidate with its type and full-scale bits
   * - histograms
     - ``hist_ctrl``: request decode, ``HIST_CTRL``, waiting bin access, clear
       sweep, set value, result tags, OR of the 14 read results, node response
     - ``hist_link``: bins, operation pipeline with its bypass, read result,
       count spacing check
   * - readout
     - ``readout_core``: derandomizer, sequencer, control ring, event assembly,
       CRC, register node
     - ``l0_ring``: the L0 ring of the link
   * - selection
     - ``select_middle``: last tree level and crossing tags
     - none (the side subtree ``select_side`` of the seven links sits in the
       side region)

``board_core`` instantiates these parts directly. The former units remain as
wrappers that join the same parts with their old ports and cycles:
``realign``, ``spy``, ``cell_path`` (with ``histogram``) and ``selection``.
``unit-spy`` and ``unit-sel`` test the wrappers, and ``unit-core`` tests
``board_core``, so ``realign`` is only linted. ``readout_core`` holds the 14
rings itself when ``INTERNAL_RINGS`` is 1 (the default, used by
``unit-readout``) and takes their words from the slices when it is 0, as in
``board_core``. Both forms are built to give the same readout stream, word
for word and cycle for cycle. ``unit-readout`` checks the first against the
model, and the top-level readout cases check the second.

Side copies
~~~~~~~~~~~

Every signal from a shared part to the slices leaves a register of its own
side. The shared part keeps two copies of such a register, index 0 for links
0 to 6 and index 1 for links 7 to 13, loaded from the same logic in the same
cycle as the register it copies, so no cycle of the trigger path, the
register bus or the readout moves. There is one copy a side, not one a
slice. A function of a copy that differs by link (the compare with the link
number, the ``beyond`` select, the window adder, the AND with the link
enable, the capture data select of the spy) is formed in the slice, after
the long route.

A copy is a ``side_copy`` instance. Synthesis would merge copies with equal
inputs, and ``read_slang`` flattens the hierarchy before it does, so the flow
keeps every register named ``copy_q`` (``flow/synth.tcl``). The synthesis
targets of the single units (``synth-spy``, ``synth-readout``) do not keep
them, and there each copy merges with its original.

A slice also takes these signals, which are not copies of a shared part:

* The core reset and ``rst_por`` are not registered per side. They reach the
  slices as they reach the middle, without a register on the way, so the
  reset behaviour of every slice is that of the middle.
* The side status ``side_up`` is registered once a side in ``board_core``
  (``g_side_up``, also a ``side_copy``). That register feeds both the hold counter of its side in
  ``realign_seq`` and the side flag in every slice of the side, so the two
  move together, one core cycle after the status synchronizers.
* ``hold_busy`` is the hold register of its side, which already belongs to
  one side.
* ``link_enable`` is the link's own bit of ``LINK_ENABLE`` in the global
  node, and each bit drives one slice only.
* ``frame_up`` (PLL lock and frame reset of the side) goes from the status
  synchronizers to the link nodes of the side through one AND gate, without
  a register of its side.

The copies of each unit form one structure of ``board_pkg`` a side.

.. list-table:: ``realign_side_t``
   :header-rows: 1

   * - field
     - bits
     - cycle
     - meaning
   * - ``target_byte``
     - 8
     - R-2 to R
     - low byte of the target crossing ``t``, loaded at the trigger
   * - ``beyond``
     - 9
     - R-1 to R+1
     - ``beyond[k]`` is 1 when offset ``k`` crosses the orbit end
   * - ``sequence_low``
     - 1
     - R-1
     - the read address of the low step is formed
   * - ``lookup_strobe``
     - 1
     - R
     - the target entry is in the read registers (the table lookup strobe)
   * - ``rbuf_low``
     - 1
     - R+1
     - the entry of the low step and the byte port are in the read registers
   * - ``form_strobe``
     - 1
     - R+2
     - word and flag of the crossing are formed
   * - ``form_bcid``
     - 12
     - R+1 to R+3
     - crossing ``t`` of the words formed at R+2
   * - ``form_synced``
     - 1
     - as ``form_bcid``
     - the read of ``t`` took place after a BC reset
   * - ``hold_flag_all``
     - 1
     - as ``form_bcid``
     - first sequence after a change of the read delay, every link flagged
   * - ``hold_busy``
     - 1
     - every cycle
     - the hold counter of the side is running (the side's own register)
   * - ``snap_late``
     - 1
     - every cycle
     - the snapshot copy pulse, one cycle late (power-on reset)

The spy, the cell path, the histograms and the L0 ring of a slice take
``lookup_strobe``, ``form_strobe``, ``form_bcid`` and ``form_synced`` from the
same copies. The middle keeps its own registers of these four and of
``read_bcid`` for the shared parts.

.. list-table:: ``spy_side_t``
   :header-rows: 1

   * - field
     - bits
     - loaded with
     - reset
   * - ``write_capture``
     - 1
     - capture strobe of cycle R+2
     - core
   * - ``write_control``
     - 1
     - register write of the high word, acknowledged
     - power-on
   * - ``write_link``
     - 4
     - link of the request
     - none
   * - ``write_entry``
     - 11
     - capture entry or entry of the request
     - none
   * - ``write_high``
     - 4
     - request data bits 3:0 (entry bits 35:32)
     - core
   * - ``staged_low``
     - 32
     - low word of a register write
     - none
   * - ``busy``
     - 1
     - next run state is armed or running
     - core
   * - ``play_now``
     - 1
     - next crossing is played, at ``form_strobe``
     - core
   * - ``entry_after``
     - 11
     - next entry plus 1
     - core (to 1)
   * - ``play_mask``
     - 7
     - the side's bits of ``SPY_LINKS``, at ``form_strobe``
     - core
   * - ``access_link``
     - 4
     - link of a memory access
     - none
   * - ``access_entry``
     - 11
     - entry of a memory access
     - none
   * - ``access_read``
     - 1
     - read stage 1
     - core

``busy`` was a decode of the run state, so its copies are loaded from the
next state. ``spy_link`` takes ``lookup_strobe`` and ``form_strobe`` on ports
of its own, which the slice feeds from the realignment copy of its side, and
forms the capture data select from those copies.

.. list-table:: ``cell_side_t``
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``lookup_latched``
     - 1
     - cycle R+1, the bypass compare is joined
   * - ``control_link``
     - 4
     - ``control_link`` of the cycle before (15 in reset, so no link is hit)
   * - ``control_entry``
     - 8
     - ``control_entry`` of the cycle before
   * - ``control_issued``
     - 1
     - the table outputs hold the control read issued in the cycle before
   * - ``write_commit``
     - 1
     - the entry is written at the end of this cycle
   * - ``write_entry``, ``write_data``
     - 8, 36
     - entry and data of the last table write

.. list-table:: ``hist_side_t``
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``count_enable``
     - 1
     - ``HIST_CTRL.enable`` (power-on reset)
   * - ``issue_ready``
     - 1
     - a bin access waits, and enters unless ``form_strobe`` is set
   * - ``sweep_ready``
     - 1
     - the sweep runs and no bin access waits, so it enters unless
       ``form_strobe`` is set
   * - ``issue_link``, ``issue_op``, ``issue_bin``
     - 4, 2, 8
     - link, operation and bin of the waiting access, or bin of the sweep
   * - ``set_value``, ``set_value_plus``
     - 32, 32
     - value of the last bin write, and that value plus one (saturated)
   * - ``read_writes``
     - 1
     - ``HIST_CTRL.read_clears``

.. list-table:: ``readout_side_t``
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``write_address``
     - 10
     - copy of ``read_crossing``, loaded at ``lookup_strobe`` (R) with the
       local crossing
   * - ``read_address``
     - 10
     - copy of ``event_addr``, loaded at the header step of an event with its
       ring entry

Results for the middle
~~~~~~~~~~~~~~~~~~~~~~

Every result leaves its slice from a register. A unit whose read results
the middle ORs keeps its result register at 0 unless its own link answers.

.. list-table::
   :header-rows: 1

   * - output of ``link_slice``
     - width
     - meaning
   * - ``candidate``, ``candidate_member``, ``candidate_full``
     - ``candidate_t``, 3, 1
     - candidate of the crossing with its type members and full-scale flag,
       registered at R+3
   * - ``ring_word``
     - 30
     - class (29:28) and word (27:0) of the ring entry at the read address,
       three cycles after the side copy of that address changes
   * - ``spy_data``, ``table_data``, ``hist_data``
     - 36, 36, 32
     - spy read result, table control capture, histogram read result
   * - ``node_rsp``
     - ``reg_rsp_t``
     - answer register of the link node

The subtree results, the ring side stage and the answer registers of the
link branches (``u_regs.u_left_or``, ``u_regs.u_right_or``, also
``side_copy`` instances so that the flow keeps them by name) are the
registers that the long routes to the middle start from. The floorplan
places them at the inner edge of each side.

Timing kept by the split
~~~~~~~~~~~~~~~~~~~~~~~~

The parts keep the cycles of the units, and a slice acts only on registers
of its side, never on a strobe formed in the middle in the same cycle:

* A link compares the copy of ``control_link`` with its own number, which
  gives the same hit and write select as the shared compare registered one
  cycle earlier. The copy of ``control_entry`` is right because the table
  node holds the entry from the cycle before ``control_read`` until the read
  is done.
* The tables read the copied control entry in every cycle without a lookup,
  and a table that the control port does not address clears its output
  instead. Only the read of the issue cycle is captured (``control_issued``),
  so the read itself needs no strobe. The lookup capture is used two cycles
  after ``lookup_strobe``, when ``form_strobe`` comes, as the realignment
  always gives it.
* The histogram entry of a bin access or of the sweep is formed one cycle
  ahead from the next register values of ``hist_ctrl``. Each link joins it
  with its own ``form_strobe`` in the entry cycle.
* The realignment copies are loaded from the step one stage ahead, and the
  long route of the read target ends at the read address register of each
  slice, so the LUT RAM read and the BCID compare start from registers in
  the slice.

Selection by side
~~~~~~~~~~~~~~~~~

Each side reduces its own seven candidates in ``select_side``, in three tree
levels (7 to 4, 4 to 2, 2 to 1) with the partial sums, the SPD and lost
counts and the full-scale OR, into one ``side_result_t`` register at the
inner edge. ``select_middle`` joins the two side results in the fourth level
and registers the message inputs, and it carries the crossing tags from
``cell_ctrl`` through four stages. The first level compares the energies of
each pair of the side itself (links 0 and 1, 2 and 3, 4 and 5, 7 and 8, 9
and 10, 11 and 12, with links 6 and 13 alone), which serves all three types.
The cell path no longer registers that compare, because links 6 and 7 sit
on different sides. On equal energy a subtree keeps the lower link and the
middle keeps the left side, so the lower link still wins every tie.

.. list-table:: ``side_result_t``
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``best``
     - 3 x 22
     - winner of the side for each type (energy and cell address), indexed
       by type code
   * - ``energy_sum``
     - 11
     - sum of the cluster energies of the side (at most 7 x 254)
   * - ``full``
     - 1
     - a cluster of energy 0xFF on the side
   * - ``spd_count``, ``lost_count``
     - 3, 3
     - SPD hits and flagged links of the side

L0 rings
~~~~~~~~

The ring of each link is its own module, ``l0_ring``, so that it can sit in
the slice beside the rest of its link. Every signal between the middle and
a ring starts at a register:

* The write address (``read_crossing``) and the read address
  (``event_addr``) leave ``readout_core`` from its side copies.
* Each ring registers both addresses again in its slice. The read address
  then reaches the block RAM in the same cycle as ``fetch_addr`` reaches the
  control ring, so the ring is read at the same edge as before.
* The write address in the slice is the side copy of the cycle before. It
  still names the same crossing, because ``lookup_strobe`` and
  ``form_strobe`` are decoded from one step counter and never meet.
* Synthesis maps the ring block RAMs without their output register
  (``REGMODE`` = ``NOREG``), so the ring word is registered once more in the
  slice.
* The ring words are registered once more in a side stage of one
  ``side_copy`` a link (``g_side_stage[n].u_stage``), placed at the inner
  edge, and then in the middle (``ring_r``).

The rings are read in parallel. The architecture's side multiplexer, one
link a crossing, does not fit, because the CRC in control word 3 covers all
14 cluster words and leaves at cycle 11 below.

.. list-table:: Ports of ``l0_ring``
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``LINK``
     - parameter
     -
     - link number, 0 to 13
   * - ``clk``
     - 1
     - in
     - core
   * - ``form_strobe``
     - 1
     - in
     - R+2, the word of the link is valid
   * - ``form_word``
     - 28
     - in
     - word of the link after the spy (``cell_word``), held at ``form_strobe``
   * - ``candidates_valid``
     - 1
     - in
     - R+3, the held word and its class are written
   * - ``link_class``
     - 2
     - in
     - word class of the link's candidate, valid at R+3
   * - ``side_ctl``
     - 20
     - in
     - side copy of the link's side (``readout_side_t``)
   * - ``ring_word``
     - 30
     - out
     - class (29:28) and word (27:0) of the entry at
       ``side_ctl.read_address``, three cycles after that address changes

``form_strobe`` and ``candidates_valid`` must be, cycle for cycle, the
realignment's ``form_strobe`` and the cell path's ``candidates_valid``
(``form_strobe`` one cycle later). In a slice ``form_strobe`` comes from the
realignment copy of the side, and ``candidates_valid`` from ``u_written``,
the slice's own register of that copy.

.. list-table:: Ports added to ``readout_core``
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``INTERNAL_RINGS``
     - parameter
     -
     - 1 holds the 14 rings inside, 0 takes them from the slices
   * - ``side_ctl[2]``
     - 2 x 20
     - out
     - side copies of the ring addresses, index 0 for links 0 to 6, driven in
       both forms
   * - ``ring_word[14]``
     - 14 x 30
     - in
     - ``ring_word`` of each ``l0_ring``, used only with ``INTERNAL_RINGS`` = 0

With ``INTERNAL_RINGS`` = 0 the inputs ``form_strobe``, ``form_word``,
``candidates_valid`` and ``candidates`` are not used.

The link words pass two more registers than the control word (the slice
register and the side stage). Only their last two stages are delayed, so the
control words keep their timing. Cycles count from the header step of an
event (cycle 0), and a register "loaded in k" takes its value at the edge
that ends cycle k.

.. list-table:: Event assembly, cycles from the header step
   :header-rows: 1

   * - cycle
     - control ring
     - link rings
   * - 0
     - ``event_addr`` loaded
     - side copies of the read address loaded
   * - 1
     - ``fetch_addr`` loaded
     - read address loaded in the slice
   * - 2
     - control ring read
     - ring read
   * - 3
     - ``control_r`` loaded
     - ring word loaded in the slice
   * - 4
     - header, control words 1 and 3 loaded
     - side stage loaded
   * - 5
     - control word 1 handed off
     - ``ring_r`` loaded
   * - 6
     -
     - control word 2 and cluster words loaded
   * - 7
     -
     - CRC partial sums loaded
   * - 8
     - control word 2 handed off
     - CRC loaded
   * - 11
     - control word 3 with the CRC handed off
     -

Control word 2 is ready one cycle before its hand-off and the CRC two cycles
before. One more stage on the link words would still fit, and two would not.

Registers added
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - side copies and slice registers
     - registers that they replace
     - flip-flops added
   * - realignment
     - 2 x 36
     - the 14 per-link copies of the snapshot pulse, the middle's
       ``beyond``, ``hold_flag_all`` and read-step registers (12)
     - 46
   * - spy
     - 2 x 89
     - the middle's registers of the same signals
     - 107 (2,590 against 2,483 before the cut, synthesis of ``spy`` with
       the copies kept)
   * - cell path
     - 2 x 59
     - ``control_hit`` and ``write_select`` (14 each), ``write_entry`` (8),
       ``write_data`` (36), ``lookup_latched`` (1), ``candidate_higher`` (7)
     - 38
   * - histograms
     - 2 x 82
     - ``other_bin`` (8), ``set_value_plus`` (32), ``read_writes`` (1)
     - 123
   * - readout
     - 2 x 20 address copies, 14 x 20 slice addresses, 14 x 30 slice ring
       words, 14 x 30 side stage, 2 tags
     - none
     - 1,162 (3,511 against 2,349 before, synthesis of ``readout_core`` with
       the copies kept)

The spy synthesis gives 1,460 LUT4 against 1,489 before the cut. In the
single-unit synthesis, where the copies merge, ``spy`` keeps 2,484
flip-flops and ``readout_core`` 3,191 (1,773 LUT4 and 32 DP16KD with the
copies kept).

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
     - one write per crossing, high in the frame cycle that starts at the B
       edge of the word register, so the LUT RAM writes on the next A edge
   * - ``buf_addr[3:0]``
     - expected BCID count mod 16 when locked, still counting after a loss of lock
   * - ``buf_data``
     - ``entry_t``: ``good`` and the 28-bit word

``buf_we``, ``buf_addr`` and ``buf_data`` are combinational from the word
register and its checks, and they hold their meaning only while ``buf_we``
is 1.

IDDR71B data reaches ``link_rx`` as ``pair0_bits[6:0]`` and
``pair1_bits[6:0]`` with bit 6 the earliest bit (``Q0``), so a frame reads in
the order it was sent.

Realignment and cell path to selection (core)

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``candidates[14]``
     - ``candidate_t`` of each link, registered at R+3 in its slice, to the
       subtree of its side
   * - ``candidate_member[14][3]``
     - the link's word is a cluster of type ``k``, registered with the candidates
   * - ``candidate_full[14]``
     - the link's word is a cluster of energy 0xFF, registered with the candidates
   * - ``candidates_valid``
     - 1 in the cycle after R+3 (one per crossing), from ``cell_ctrl`` to
       ``select_middle``
   * - ``target_bcid[11:0]``
     - crossing ``t`` of these candidates, from ``cell_ctrl``
   * - ``target_synced``
     - the read took place after a BC reset since the last core reset, from
       ``cell_ctrl``

The cell path decodes the type members and the full-scale flag before its
candidate register, so the first level of a side subtree is the energy
compare of each pair and a select.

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

The lag window registers sit in ``realign_link`` beside the read address
logic that uses them, and the node that writes them sits in the same slice.

Table node to cell path (core)

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``control_link[3:0]``, ``control_entry[7:0]``
     - link and entry of the access
   * - ``control_read``
     - held until ``control_read_done``, with ``control_link`` and
       ``control_entry`` stable from the cycle before it
   * - ``control_read_done``, ``control_read_data[35:0]``
     - one-cycle end of a read, with the entry
   * - ``control_write``, ``control_write_data[35:0]``
     - ``control_write`` in cycle ``c``, with ``control_link`` and
       ``control_entry`` valid in that cycle, writes the entry at the edge
       that ends ``c + 1``, the ack edge of the table node. A lookup that reads
       the table at that edge (the edge that ends its cycle R) takes the new
       entry through the bypass.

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

``ttc_unit`` and ``realign_link`` register each counted event before it
enables its 32-bit counter, so every count lands one cycle after its event.
Their snapshot copies are taken one cycle after the core copy pulse of
``snapshot_ctrl`` to match, in the slices from the side copy ``snap_late``. An event is therefore in a snapshot exactly
when it happened before the copy pulse.

Core timing
-----------

The realignment compares each window offset with the room left before the
orbit end. ``realign_seq`` registers the nine compare results
(``beyond[k]`` is ``k > room``) in the side copies one cycle after the
target is loaded. Only the lag window reads
use them, in the cycles after the target step, and the target read has an
offset of 0, which is never beyond. The slot address is then a 3-bit select
and the byte adder, and no cycle of the data path changes.

The lag window registers of ``realign_link`` are written together with
``lag_hi + 1`` and both offsets with 0x14 already added, so the slot address
is the ``beyond`` select, a choice between two registers and the byte adder.

The realignment hands the cell path, the spy, the histograms and the readout
their strobes and flags from registers or one LUT on registers:

* ``lookup_strobe`` and ``form_strobe`` are registers loaded from the step
  one stage ahead, in the middle and in the side copies.
* ``checks_ok`` joins the target, low and high reads at the edge of the low
  step, and the side hold has a register of its own (``hold_busy``, which is
  ``hold_count != 0``), so ``form_flagged`` is one LUT on registers of the
  slice and of its side.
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
