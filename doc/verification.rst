Verification
============

The reference model (``model/``, Python) computes every message, readout
frame and counter from a scenario. The top-level testbench (``tb/``,
SystemVerilog) drives the pins of ``board_top`` bit by bit from files that
the model writes, decodes the message pairs at the pins, and compares every
message with the model's expectation. Generated files go to ``build/``; the
scenarios that the project writes by hand are in ``tests/cases/``.
``make tb-stimulus CASE=name`` writes the files of one scenario to
``build/tb/name/``, and ``SIZES="body=600 training=2000"`` overrides the
scenario's sizes.

Time line
---------

Crossing ``n`` of a run starts at ``t0 + n T`` at the ``ttc_clk`` pin (its
rising edge). ``ttc_cmd`` changes 2 ns after that edge. The front end of link
``k`` sends the word of crossing ``n`` with its first bit at
``t0 + n T + delay_k(n)`` on both pairs, where ``delay_k`` is the link's
delay in the scenario (skew, phase and drift) plus each pair's own offset.
The TTC BCID of crossing ``n`` is ``(n + bcid0) mod 3564``, and ``ttc.hex``
carries a BC reset in the crossing of TTC BCID 3,563 of every orbit, so the
board's local BCID equals the TTC BCID after the first one when
``BCID_PRESET`` is 0.

After ``ttc start PHASE_PS`` the ttc edges and the front-end words move
together by ``PHASE_PS``, as front ends that take their clock from the TTC
would. The model's expectations assume this.

Every scenario starts the same way. The front ends send IDLE only for the
``training`` size, while the testbench loads labels and tables and waits for
every link to lock (``wait_lock``). The first BC reset after the training
stretch is followed by the commissioning of the read delay and the lag
windows, and the scenario's own events are placed after the commissioning,
in the ``body``.

File formats
------------

All files are text, one record per line, fields separated by one space,
numbers in hexadecimal without prefix unless noted. Lines starting with ``#``
are comments.

``scenario.json`` (input to the model)
  Seed, sizes (``training``, ``commission``, ``body``, in crossings), the
  link delays (skew in crossings, phase in ps, drift in ps per 1,000
  crossings, per-pair offset in ps), the cluster traffic (occupancy, ties,
  full-scale and zero energies), the tables, the configuration (read delay,
  link enables, BCID preset, L0 depth) and the list of events, each placed
  either a number of crossings into the body or at a TTC BCID of a given
  orbit of the body. A value ``"random LOW HIGH"`` is drawn from the seed.
  The model copies the values it used to ``scenario.json`` in the output
  folder.

``scenario.json`` events
  Besides the events above a scenario may place:

  .. list-table::
     :header-rows: 1

     * - event
       - fields
       - effect
     * - ``accepts``
       - ``count``, ``every`` (crossings, at least 1)
       - L0 accepts from the event's crossing on
     * - ``ec_reset``
       -
       - event counter reset command in that crossing
     * - ``lost_commands``
       - ``commands`` (``accept``, ``bc_reset``, ``ec_reset``), ``count``, ``every``, ``width``
       - the commands on ``ttc_cmd`` for ``width`` crossings, ``count`` times, while ttc is lost and core runs on
         osc (from the monitor's 4 crossings, the PLL lock time and 8 crossings of phase calibration after the
         loss starts), of which the model takes none
     * - ``l0_depth``
       - ``value``
       - ``L0_DEPTH`` write, with the accepts around it dropped
     * - ``write``, ``read``, ``readerr``
       - ``address``, ``data`` or ``expect`` and ``mask``
       - a register line as written
     * - ``histogram_clear``, ``histogram_ctrl``, ``histogram_write``
       - ``value``, ``link``, ``bin``
       - ``HIST_CLEAR``, ``HIST_CTRL`` or a bin write
     * - ``histogram_read``
       - ``link``, ``bin``, ``check`` (default true)
       - a read of one bin, exact or with mask 0
     * - ``histogram_check``
       - ``links`` (default all)
       - exact reads of every bin of the links, which must be quiet from then on
     * - ``spy_capture``, ``spy_playback``, ``spy_stop``
       - ``bcid``, ``links``, ``loop``
       - a run started at a BCID, or a ``SPY_MODE`` write that ends a looping playback
     * - ``spy_load``, ``spy_read``
       - ``links``, ``entries``
       - a model-made pattern written, or entries read with their expected values
     * - ``output_spy``
       - ``bcid``, ``read_at``, ``read``
       - an output spy capture at a BCID and reads of its messages

  ``bin`` may be a number, ``hot`` (the hot cell of the scenario) or
  ``busiest`` (the bin of the link that counts most often after the
  event). An event may be placed at ``{"whole_orbit": k, "bcid": b}``, BCID
  ``b`` of the ``k``-th orbit that starts in the body, and ``idle_only`` takes
  ``"length": "end"``. A model-made spy pattern holds, per entry, a flagged
  random word (10 %), an IDLE word (25 %) or a cluster of the link on a
  loaded, masked or unloaded cell, with a random BCID byte.

``links.hex`` (model to testbench)
  One line per crossing: ``n`` (decimal) then 14 fields, one per link: the
  7-digit hexadecimal word, ``Z`` for a link that drives constant 0 (cable
  pulled), ``P`` for PRBS-7 on both pairs, or ``P`` followed by 7 hexadecimal
  digits, a mask in the word's bit order of the bits to invert in that
  crossing. Every error, dead stretch and PRBS stretch of a scenario is
  already in this file.

  The PRBS-7 (x\ :sup:`7` + x\ :sup:`6` + 1) generator of each pair starts
  with all seven state bits at 1 at crossing 0 and advances one bit per UI
  for the whole run, whether or not the link sends it. Each new bit is the
  XOR of the two oldest state bits, and it is the bit sent. Both pairs carry
  the same sequence, so the first 14 bits of crossing 0 are
  ``00000010000011`` on each pair.

``delays.txt`` (model to testbench)
  One line per link, decimal: ``k skew phase_ps drift pair0_ps pair1_ps``,
  with the skew in crossings and the drift in ps per 1,000 crossings.

``ttc.hex``
  One line per crossing: ``n`` (decimal) and one hexadecimal digit of
  ``ttc_cmd``. While ttc is stopped the digit is 0.

``regs.txt``
  Register accesses the testbench makes through the host port, in file
  order, each at or after its crossing (decimal):

  * ``crossing addr data``: a write.
  * ``crossing read addr expected``: a read that must answer without
    ``err`` and return exactly ``expected``.
  * ``crossing read addr expected mask``: the same, comparing only the bits
    set in ``mask``. A mask of 0 checks only that the read answers without
    ``err``.
  * ``crossing readerr addr``: a read that must answer ``err``.
  * ``crossing wait_lock mask``: waits until every link in the hexadecimal
    mask reports locked.
  * ``crossing commission``: runs the commissioning of the read delay and
    the lag windows given in the specification.

  The testbench fails the run when a wait or the commissioning is still going
  on at the crossing of the next line, or, for the commissioning, at the end
  of the ``commission`` size.

``events.txt``
  Events the testbench applies at a crossing (decimal) and a random
  sub-crossing time: ``reset core`` (one pulse of the ``RESET`` register),
  ``reset frame_l CROSSINGS`` and ``reset frame_r CROSSINGS`` (held for that
  many crossings), ``ttc stop``, ``ttc start PHASE_PS``, ``osc_ppm PPM``
  (the oscillator runs that many parts per million fast from then on) and
  ``snapshot``. The link events of the scenario (``link_dead K``,
  ``link_back K``, ``error parity K``, ``error type K``, ``error bcid K`` and
  the PRBS stretches) are listed as comments only, because ``links.hex``
  already carries them.

``expected.txt`` (model to testbench)
  One line per crossing ``n`` (decimal) of the TTC time line:
  ``n kind message [alternative ...]``. ``message`` is 32 hexadecimal digits
  (126 bits, right-aligned). ``kind`` is one of:

  * ``D``: the message for crossing ``n`` must be sent and equal ``message``.
  * ``A``: it must equal ``message`` or one of the alternatives that follow.
    A link that retrains may be included or flagged until it locks, so each
    combination is listed (at most 32).
  * ``I``: the board must send the IDLE message in the slot of crossing ``n``.
  * ``X``: the slot is not compared. It may carry the IDLE message, the
    message given, or no valid message at all (the undefined window while a
    PLL relocks), and a CRC error in it is not counted.

  The comment lines at the top give the IDLE message, every ``X`` window
  with its reason, and every ``A`` window in which the links of a reset side
  may read as flagged or not.

``counters.txt`` (model to testbench)
  For every ``snapshot`` event, one line per counter:
  ``crossing name link low high`` (decimal, ``-`` as the link of a board
  counter). The snapshot must read a value from ``low`` to ``high``. Where the
  exact count depends on the training time, on the commissioned lag or on
  whether a reset clears the counter, the range covers every case. The
  counters of one snapshot take about 400 crossings to read, and the
  snapshot registers must hold still until the last read, so the model
  refuses two snapshots closer than that and ends a run at least 400
  crossings after its last snapshot event.

``readout.txt`` (model to testbench)
  The readout frames in order, one per accept:

  * ``number E bcid`` and the 18 words of the event (hexadecimal).
  * ``number M``: a marker.
  * ``number U bcid``: an event whose words are not compared, because the
    message of its crossing is not fixed. The header, the framing and the
    BCID in control word 1 are compared. The testbench also takes a marker
    for it, and a line without ``bcid`` leaves the BCID unchecked.
  * ``number L``: a frame that may be missing, a marker, a complete event or
    an event cut short, because a reset or the undefined readout pairs meet
    it. Nothing of it is compared, and the receiver takes up the next frame
    that is not ``L`` by its header and number.

  A comment line before each ``U`` and ``L`` line gives the reason. The first
  line is ``# readout frames for READ_DELAY d``. Every window in which a
  frame may be cut or lost (a core reset, a frame_r reset with its
  calibration, a ttc loss) is given as ``# L first to last: reason``, in
  crossings, and a framing fault inside one is not an error. A scenario
  with ``"readout_check": true`` asks the testbench to compare the readout,
  and the model copies the key to the ``scenario.json`` of the stimulus
  folder. ``"message_check": false`` likewise turns off the comparison of
  the message slots. ``"phase_watch": true`` is copied in the same way. It
  makes the testbench judge the readout by the board's own
  ``core_phase_ok`` instead of the numbers of ``readout.txt``, because the
  model does not know where a scan of the core reference loses the phase
  (testbench note, "Core phase watch").

``captured.txt`` (testbench output)
  One line per message slot at the pins: departure time (ps, decimal), the
  slot's crossing ``n`` (decimal) and the 126 bits in hexadecimal.

Model timing assumptions
------------------------

The model does not know the pipeline latency or the read delay that the
commissioning will choose. Where the specification ties a boundary to them,
the window is widened to cover every value:

* A reset or a stop of ttc turns the output to IDLE for the slots that leave
  after it, so the 14 crossings before it (the latency limit) are ``X``.
* Data resume with the crossing read after a BC reset, which is
  ``floor(D/3)`` crossings before it. ``D`` may be 0 to 63, so these
  boundaries are ``X`` from 21 crossings before the BC reset to 2 after it
  (``timing.read_delay_crossings`` in a scenario narrows them).
* A PLL relock is undefined until the PLL's lock time
  (``timing.pll_lock``, 128 crossings, at least the testbench PLL model's
  ``+pll_lock_cycles``) plus 1,024 crossings of frame calibration. A reset
  of frame_l is ``X`` from the reset until 1,024 crossings after its
  release, because the pairs repeat frame A while it is held and the
  calibration slips the divider.
* The ``RESET`` write of a reset event waits for at most one transfer in
  flight. That transfer can be a read of an address that no node answers,
  which the root ends with ``err`` after 32 core cycles (see "Register bus
  fabric" in the interface note). The write starts in the next cycle, and
  the global node takes it at the edge that ends its cycle 3. The write
  therefore lands within 32 + 1 + 4 = 37 core cycles, 13 crossings, of its
  issue. A frame reset flags its side in core at most 19 crossings after
  the crossing of its event (the event crossing, the 13 crossings of the
  write, the synchronizer and request register in osc, and the synchronizer
  and side register in core), and a core reset reaches the readout within
  19 crossings. An
  ``L0_DEPTH`` write lands within the same 13 crossings. A link of the side
  may read as flagged or not from ``dmax + 1`` crossings before the event to
  16 crossings after it less the link's skew, and is flagged from then on
  (specification, "Side status"). Each link may count one read mismatch and
  one lag error in a read that falls between the receiver reset and the fall
  of the side status.
* A link that retrains locks within 4,096 crossings of a clean stream, after
  the calibration of its side. The scenarios keep retraining links IDLE
  only, so that the alternatives differ only in the lost count.
* A word with a wrong BCID byte (BCID error, dead link, PRBS) fails the lag
  check of an earlier crossing of its link, ``lag_lo`` crossings before it.
  The model does not know ``lag_lo``, so the link may be flagged in the
  8 crossings before such a word.
* A PRBS stream that starts before the PRBS mode write breaks the lock, and
  the training it restarts moves the delay tap, which the checker waits for.
  Bit errors of a PRBS stretch are therefore placed no earlier than
  96 crossings after the later of the stream start and the mode write, and
  no later than 16 crossings before the mode ends.
* A core reset reaches core within 19 crossings of its event (the event
  crossing, the ``RESET`` write of 13 crossings and 5 osc cycles for the
  toggle synchronizer, pulse counter and request register). The model runs
  the readout with the reset at the earliest and at the latest instant, and
  a frame that differs between the two runs, or that either run cuts, is
  written as lost (``L``).
* No accept is placed from 2 crossings before a core reset to 31 crossings
  after its pulse ends, during a ttc loss until the board is ready again, or
  from 2 crossings before to 15 crossings after an ``L0_DEPTH`` write. The
  model drops the random accepts of these stretches and refuses a scenario
  that places an accept there.
* A register line of the histograms and spy memories takes effect within 13
  crossings of its crossing. A histogram clear sweeps for at most 256 more
  crossings, one bin in each crossing at worst. The model writes an exact
  expected value only where no counted word can fall in that uncertainty,
  writes a read with mask 0 (it must answer without ``err``) where the case
  asks for an unchecked read, and refuses a scenario that asks for an exact
  read of a bin that may still count.
* A spy capture, playback or output spy capture started at a BCID begins at
  the first crossing with that BCID at least 14 crossings after its line.
  The crossing of that BCID an orbit earlier must lie more than
  ``dmax + 6`` crossings before the line, because a crossing is read
  ``floor(D/3)`` after it and its message handed off 4 crossings later. A
  looping playback is stopped only between two passes.
* The event of each accept is the crossing read ``floor(D/3)`` after it.
  The model assumes ``READ_DELAY`` 23 (``accepts.read_delay`` in a scenario,
  or ``config.read_delay`` when it is fixed), which is the value the
  commissioning chooses in the readout cases since the buffer is written on
  the A edge (it was 24 before). The first line of ``readout.txt`` states
  it, and the readout check is valid only when the commissioned
  ``READ_DELAY`` gives the same ``floor(D/3)``.

Checks
------

The testbench counts one check per expected line and per latency and
register check, and ends with the line ``N passed, N failed``. It fails on
any message that differs from its expectation, on a CRC error outside an
``X`` window, on a message outside its slot, and on a latency that differs
from the first measured one by more than 10 ps.

The model's own tests run with ``make model-test``. Every expected value in
them is written by hand from the specification, and ``make model-flipcheck``
runs each test once more with its first such value perturbed, which must
make it fail.

Line coverage
-------------

We measure line coverage of the RTL with the top-level testbench built by
Verilator with ``--coverage-line``. Every case of ``TB_CASES`` in the
Makefile runs on that build and writes its own coverage file, so a case
added to the list joins without an edit of ``mk/cover.mk``.
``verilator_coverage`` merges the files and converts them to lcov, and
``tests/cover/coverage_report.py`` counts the lines of each file under
``rtl/``. Lines of ``tb/`` and ``sim/`` are left out of every figure. A line
counts as covered when any counter that names it was raised in any
instance, which is the lcov rule (the count of a line is the largest count
of its counters).

Verilator counts statements of procedural blocks only. A second Verilator
model of every file in ``rtl/``, built with line coverage but never
compiled or run, lists the lines that have a counter. A line that it lists
and the testbench build does not counts as missed, and so does every line
of a file that the testbench does not reach. A file without a single
statement (instances and continuous assignments only) has no line in the
figure and is shown with a dash. Three kinds of line are treated apart:

* Lines that no run can count. These have a counter that is never raised:
  a line of the unrun model without a counter in the testbench build, or a
  counter that the generated C++ of the testbench build never increments
  (a function evaluated for a parameter, a case that Verilator turns into a
  table). The report finds them itself and keeps them in the figure as
  missed. ``tests/cover/uncountable.txt`` gives a reason for each group, by
  function name or by the quoted text of the line, and the report fails
  when such a line has no reason or a reason names lines that can be
  counted.
* Continuous assignments. They have no counter in any build and are not in
  the figure. The report gives their count for each file.
* Package functions after the first of their package. Their bodies have no
  counter in any build and are not in the figure. The report names each of
  them.

The target is 90% of the RTL lines, with no case left out. ``make
coverage`` runs the cases that have no data for the current build, and its
report step fails below the target, when a case failed, when a case left
no coverage file or exit status, when a coverage file is empty, holds no
RTL point that was reached or has a line that cannot be parsed (checked
before the merge, because ``verilator_coverage`` merges a garbled file
without a complaint), and when a line of the lcov file or of either model
cannot be parsed. ``make coverage-report`` runs the report step alone on
the data that is there, so a deleted file fails it instead of being made
again. ``make coverage-selftest`` plants eleven such faults in copies of
the results, and each must fail the report with its own message. One of
them writes the counter increments of a file in another form, and the
report must then fail rather than take those lines as uncountable.

.. code-block:: sh

   make -j3 COVER_JOBS=3 coverage
   make coverage-selftest
   make coverage-report COVER_CASES="smoke_port orbit"   # two cases, fails

The results are in ``build/cover/coverage.txt`` (figure of each file, the
missed lines of the six worst files and the groups that no run can count)
and ``build/cover/uncovered.txt`` (the source text of every missed line,
marked ``U`` where no run can count it). ``COVER_COMMIT`` names the commit
where the checkout has no git metadata.

Results
~~~~~~~

Seed 1, every case of ``TB_CASES`` (18 cases), at ``de45cf6`` with the RTL
and testbench of ``a264fca`` (``make -j3 COVER_JOBS=3 coverage``). Every
case passed on the coverage build. The target is met.

.. list-table::
   :header-rows: 1

   * - run
     - cases
     - lines covered
   * - ``a264fca``, the cases of that commit
     - 16
     - 3,606 of 3,972 (90.8%)
   * - ``de45cf6``, with ``registers`` and ``link_disable``
     - 18
     - 3,690 of 3,972 (92.9%)
   * - ``de45cf6``, ``smoke_port`` and ``orbit`` only
     - 2
     - 2,826 of 3,972 (71.1%), fails as it must

The 33 lines that no run can count are in the figure. Without them it
would be 93.7%. Not in the figure are 388 continuous assignments and 24
body lines of seven package functions.

.. list-table:: Files below 100% at de45cf6
   :header-rows: 1

   * - file
     - covered
     - lines
     - percent
   * - ``rtl/board_pkg.sv``
     - 0
     - 2
     - 0.0%
   * - ``rtl/eth_pkg.sv``
     - 0
     - 2
     - 0.0%
   * - ``rtl/jtag_bridge.sv``
     - 27
     - 53
     - 50.9%
   * - ``rtl/phase_scan.sv``
     - 135
     - 252
     - 53.6%
   * - ``rtl/reg_bridge.sv``
     - 76
     - 92
     - 82.6%
   * - ``rtl/message_build.sv``
     - 59
     - 71
     - 83.1%
   * - ``rtl/frame_phase_cal.sv``
     - 85
     - 102
     - 83.3%
   * - ``rtl/clock_monitor.sv``
     - 125
     - 140
     - 89.3%
   * - ``rtl/bus_arbiter.sv``
     - 75
     - 83
     - 90.4%
   * - ``rtl/snapshot_ctrl.sv``
     - 31
     - 34
     - 91.2%
   * - ``rtl/ttc_unit.sv``
     - 86
     - 92
     - 93.5%
   * - ``rtl/prbs7_check.sv``
     - 34
     - 36
     - 94.4%
   * - ``rtl/link_pair.sv``
     - 76
     - 80
     - 95.0%
   * - ``rtl/eth_rx_check.sv``
     - 225
     - 236
     - 95.3%
   * - ``rtl/readout_core.sv``
     - 273
     - 286
     - 95.5%
   * - ``rtl/eth_frame_fifo.sv``
     - 44
     - 46
     - 95.7%
   * - ``rtl/reg_protocol.sv``
     - 224
     - 234
     - 95.7%
   * - ``rtl/flash_ctrl.sv``
     - 269
     - 280
     - 96.1%
   * - ``rtl/spy_ctrl.sv``
     - 99
     - 102
     - 97.1%
   * - ``rtl/hist_ctrl.sv``
     - 79
     - 80
     - 98.8%
   * - ``rtl/eth_stack.sv``
     - 231
     - 232
     - 99.6%
   * - 34 files at 100%
     - 1,437
     - 1,437
     - 100.0%
   * - **Total**
     - 3,690
     - 3,972
     - 92.9%

Missed lines
~~~~~~~~~~~~

The 282 missed lines at ``de45cf6`` fall into these groups.

.. list-table::
   :header-rows: 1

   * - group
     - lines
     - reason
   * - no run can count them
     - 33
     - ``crc_mask`` of ``message_build`` and ``readout_core`` (12 each) is evaluated for a localparam only, the case of ``search_step`` in ``link_pair`` (4) becomes a constant table, ``word_bcid`` and ``board_mac`` (2 each) get no data as package functions, and the ``default`` of the full scan state case of ``phase_scan`` (1) is dropped
   * - phase scan and phase settings
     - 116
     - no case starts a scan of ``PHASE_SCAN`` or writes ``PHASE_SETTING_*``, so only the steppers and the register reads of ``phase_scan`` run
   * - JTAG bridge
     - 30
     - the testbench forces the host port and the JTAGG model is never clocked (``jtag_bridge`` 26, the JTAG request mux of ``bus_arbiter`` 4). The unit test of ``make unit-jtag`` drives the bridge, but its coverage is not merged.
   * - Ethernet error paths
     - 40
     - time-outs and link loss of ``reg_bridge`` (16), frames with a bad preamble, FCS, length, address, header or protocol in ``eth_rx_check`` (11), repeated, stale and malformed requests in ``reg_protocol`` (10), a discarded frame in ``eth_frame_fifo`` (2) and a dropped datagram in ``eth_stack`` (1)
   * - clock and phase faults
     - 33
     - a frame phase check that fails and recalibrates (``frame_phase_cal``, 17), a ttc clock that stops again while the monitor returns to it (``clock_monitor``, 10), a core phase mismatch after calibration (``ttc_unit``, 6)
   * - flash faults
     - 9
     - status polls that run out and a write enable that does not latch in ``flash_ctrl``, which the flash model never gives
   * - refused writes
     - 3
     - an unknown flash command and a write to a read-only readout register answer ``err``, and no register line can expect a refused write, because the testbench repeats it
   * - run too short
     - 5
     - the Ethernet frequency gate of ``clock_monitor`` is 2\ :sup:`16` osc cycles (1.64 ms), longer than any case
   * - other branches
     - 13
     - a looping playback armed without a BCID (``spy_ctrl``, 3), a snapshot that times out on a domain that stays up without answering (``snapshot_ctrl``, 3), a table or spy low-word read over Ethernet and a flash claim that expires (``bus_arbiter``, 4), a lock loss while the PRBS count runs (``prbs7_check``, 2), a control bin access waiting behind the sweep (``hist_ctrl``, 1)

The groups of the phase scan and of the Ethernet error paths are the
subject of cases still to come. The flash faults, the refused writes and
the run length need a faulty flash model, a register line that expects a
refused write, or a case longer than 65,536 crossings.

Cases for coverage
~~~~~~~~~~~~~~~~~~

Two cases were written to reach registers and branches that no other case
touches.

.. list-table::
   :header-rows: 1

   * - case
     - crossings
     - what it checks
   * - ``registers``
     - 16,800
     - every global register read, ``TTC_PHASE`` 1 and 0 and ``BCID_PRESET`` written where no fast command arrives and restored, an event-counter reset alone with bit 27 of ``READOUT_STATUS`` set before and clear after, the fixed words of the readout, histogram, spy, output spy, Ethernet, flash and clock nodes, an unmapped word of every window answering ``err``, an MDIO read and write frame with the busy bit, the PHY reset pulse, the flash unlock sequence and two flash status commands
   * - ``link_disable``
     - 16,800
     - link 5 disabled in ``LINK_ENABLE`` and flagged in every message, retrained under a wrong expected label into the label error state with the true label in ``LABEL_SEEN``, and locked again once the right label is written

In ``registers`` the address table, ``BCID``, ``LOCK_LOSSES_E``, the boot
number, the MDIO read data and the clock frequency words are read with mask
0, so only the answer is checked. The ``TTC_PHASE`` settings 0 and 1 are in
force only where no fast command arrives. ``link_disable`` leaves out the
counter snapshot at the end, because the model does not know of the wrong
label.

What the coverage figure does not show
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* It is line coverage on seed 1. Branches and expressions are not counted,
  and a line with a ternary counts as covered by either outcome.
* The long cases ``readout`` and ``spy_full`` are not in ``TB_CASES`` and
  are not merged.
* The unit tests are not merged, so the JTAG bridge and the Ethernet
  frequency gate count as missed although the unit tests of ``make
  unit-jtag`` and ``make unit-clocks-scan`` drive them.

Netlist smoke test
------------------

``make tb-netlist`` synthesizes ``board_top`` with yosys (``read_slang``,
``synth_ecp5``) into a Verilog netlist and runs the smoke case over the
host port (``smoke_port``) on it in Verilator. The logic is mapped to ECP5
cells (LUT4, PFUMX, L6MUX21, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4) and
simulated with the cell models that come with yosys. Inferred block RAMs
become DP16KD instances, and they and the
clocking and I/O primitives (EHXPLLL, DCCA, DCSC, ECLKSYNCB, CLKDIVF,
DELAYF, IDDR71B, IDDRX1F, ODDR71B, ODDRX1F, JTAGG, USRMCLK) stay instances served by
the models in ``sim/ecp5``. ``cells_sim.v`` declares DP16KD itself, so the
two files that it includes are read instead of it.

The testbench reaches into ``u_host`` and ``u_clocks``. The netlist script
reads the design with ``--best-effort-hierarchy``, keeps both units as their
own modules (``keep_hierarchy``) and flattens the rest. The ``sim_*`` request wires of ``host_port`` are only aliases of the
bridge ports and would be merged into them, which would leave the forces of
the testbench without effect, so each of them is driven through a kept LUT4
buffer (INIT ``16'hAAAA``, 54 LUTs) and the port logic reads the wire. The
crossing registers are kept as in the release flow. The MDIO tristate is
left by ``synth_ecp5`` as a yosys ``$_TBUF_`` cell, which has no ECP5 model,
so it is mapped to a conditional assignment before the netlist is written.

The target passes only when the testbench exits with status 0 and its last
line reads ``N passed, 0 failed``. The netlist model is compiled at ``-O0``,
one file at a time. Grouped into one file at ``-Os`` it was still compiling
after 8 minutes, against 3 minutes on two jobs for the whole model this way.

Result
~~~~~~

Seed 1, one core per step except where noted.

.. list-table::
   :header-rows: 1

   * - step
     - 0a23fa5
     - e1005bc
   * - Synthesis (yosys, 1.2 to 1.5 GB)
     - 5 min 39 s
     - 7 min 34 s
   * - Verilation and compile (2.2 to 3.0 GB)
     - 11 min 46 s (one job)
     - 10 min 54 s (two jobs)
   * - Smoke case
     - 12 min 14 s
     - 12 min 9 s
   * - Result
     - 8,588 passed, 0 failed
     - 8,588 passed, 0 failed

At 0a23fa5 the smoke case passed on the netlist with the same checks as on
the RTL (8,588 passed, 0 failed, exit status 0), and the latency is the
same, 338,608.5 ps (13.5714 crossings) from the ``ttc_clk`` edge. The links
locked at crossing 2,290 instead of 2,116 and the message receiver saw 17
framings instead of 19. We have not looked into the cause. Every message
slot still matched the model.

At e1005bc, with the Ethernet port, the register protocol engine and the
flash controller in, the smoke case passed again (8,588 passed, 0 failed,
exit status 0) with the same latency. The links locked at crossing 2,283.

.. list-table::
   :header-rows: 1

   * - commit
     - LUT4
     - TRELLIS_FF
     - CCU2C
     - DP16KD
     - TRELLIS_DPR16X4
   * - 0a23fa5
     - 20,185
     - 27,314
     - 3,296
     - 14
     - 140
   * - e1005bc
     - 27,156
     - 34,687
     - 4,065
     - 49
     - 172

The counts are those of the whole simulation netlist, with ``board_clocks``
and ``host_port`` included.

A planted fault shows that the run checks the netlist. With the INIT of the
LUT4 that drives bit 2 of the message CRC inverted in a copy of the 0a23fa5
netlist, every data message failed (328 of 328, 8,256 passed and 329 failed,
exit status 1), and ``make tb-netlist`` failed.

On the link slices (netlist of 9c648ed) the run first failed with 8,266
passed and 323 failed, every data message after commissioning wrong. The
cause was the DP16KD model and not the netlist. Its pins followed the read
in the same time step, and Verilator ran the TRELLIS_FF behind each address
table after the RAM, so the flop took the next cycle's control read instead
of the lookup. With the model's pins delayed by 1 ps the same netlist gives
8,589 passed and 0 failed, exit status 0, with the latency of the RTL run
(``runs/netlist-block-ram-race.md``).

What the netlist run does not cover
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* It is not the release netlist. ``host_port`` and ``board_clocks`` keep
  their own modules, so nothing is optimized across their ports, and the 54
  buffers are added. The release flow flattens everything.
* The netlist script does not keep the side copies, so synthesis merges
  copies with equal inputs (one lookup strobe register drives all 14
  slices). The copies of the release netlist are not simulated.
* It has no timing. The cell models have zero delay, and the routed netlist
  is not simulated.
* Verilator has two states, so an unknown value after reset cannot show. The
  flip-flop models start at their reset value, as after configuration.
* The clocking and I/O primitives are the project's behavioural models in
  both the RTL and the netlist runs, so their use is checked no further than
  in the RTL runs. The block RAMs are the exception: the RTL infers them, and
  only the netlist run exercises the DP16KD model with the parameters that
  yosys chose.
* The JTAG bridge is bypassed by the forces, as in the RTL runs.
* Only ``smoke_port`` is run, on one seed.

Readout unit test
-----------------

``make unit-readout`` drives the core side of the readout from a stimulus
written by the reference model and compares every word at the readout pairs
with the model, with the fixed delay of two crossings from step to hand-off.
The short form runs 10,600 crossings at read phases 0, 1 and 2 in Verilator
and once in Icarus. It covers random accepts at 1.1 MHz at ``L0_DEPTH`` 80, 1
and 160 with changes while running, accepts before the ring is ready, bursts
of 45 and 60 back-to-back accepts that fill the derandomizer, a burst of 320
that overflows the 128 items, two event-counter resets, a core reset with 32
events queued and one being sent, a frame_r reset and a ttc loss in
mid-traffic, four counter snapshots, and a register access in the first
cycle after each core reset. Three phase losses without a core reset follow
at ``L0_DEPTH`` 20 and 160. Gaps of 8 and 3 crossings meet accepts every 20
crossings, with accepts in the crossing before and in the crossing of the
first one served after the next BC reset, and the first gap starts inside an
event. A gap of 500 crossings comes with 32 events queued and one being
sent. ``make unit-readout-long`` runs 200,000
crossings of random accepts at 1.1 MHz at ``L0_DEPTH`` 160.

The unit test drives the pipeline, the crossing phase and the TTC pulses
directly. The reset and phase calibration of ttc_unit and the board's own
read timing are covered only by the top-level testbench.
The unit test builds ``readout_core`` with its rings inside
(``INTERNAL_RINGS`` = 1), so it runs the same ``l0_ring`` and the same side
copies as the board, without the slice around them.

The short test ends with the core reset around the ack edge of the readout
node. One accept after the plan leaves an occupancy maximum of 1. A read of
``READOUT_STATUS`` with the reset asserted in the cycle after the ack edge
must be answered with that maximum. A ``READOUT_CLEAR`` met by the reset in
the cycle before its ack edge must not be answered and must leave the
maximum, and one met in the cycle after must be answered and clear it. The
response is sampled in the middle of each cycle, after the reset of that
cycle. Each reset lasts 16 crossings and is followed by the usual access in
its first cycle.

``make unit-readout-mutants`` plants 18 faults in copies of the RTL (ring
readiness one crossing early, no marker conversion at a core reset, no cut,
a wrong CRC polynomial, the depth of the current crossing, the refused count
kept through an event-counter reset, the parity of the empty word, the frame
order of pair 1, a swapped snapshot register, the control ring address of
the wrong crossing, the three faults of the core reset change below, the
exit register and clear strobe back on the core reset (``ack_reset``), the
clear cut by the reset (``clear_cut``), the link words taken one cycle
early (``ring_early``), the readiness kept through a phase loss
(``phase_ready``) and the sequencer standing through it (``phase_send``))
and requires the short test to fail on each.

The ``unit-readout``, ``unit-readout-long`` and mutant rows were run at
``6547b66``.

.. list-table:: Readout results with the rings in the slices
   :header-rows: 1

   * - run
     - result
   * - ``unit-readout``, Verilator, read phases 0, 1, 2
     - 10,664 checks each, 0 failed
   * - ``unit-readout``, Icarus, read phase 1
     - 10,664 checks, 0 failed
   * - ``unit-readout`` on the RTL of ``3c422c7``, before the phase loss fix
     - 2,629 of 10,664 checks failed at each read phase, the first at the
       event split by the 8-crossing gap
   * - ``unit-readout`` on the RTL of ``ad5e5f5``, readiness fixed only
     - 1,594 of 10,664 checks failed at each read phase, from the same
       split event
   * - ``unit-readout-long``
     - 200,033 checks, 0 failed
   * - ``unit-readout-mutants``
     - 18 of 18 faults caught
   * - the new core reset cases on the RTL before the node fix
     - 3 of 9 new checks failed at each read phase (read not answered, clear
       not answered, clear lost)
   * - out of context, readout_core at 160 MHz, before the rings moved to the slices
     - 165.2 MHz (seed 1), 1,787 LUT4 and 148 CCU2C (2,165 logic cells placed), 2,095 flip-flops, 32 DP16KD
   * - out of context, readout_tx at 107 MHz
     - 518.7 MHz, 70 LUT4, 30 flip-flops

The out-of-context run of ``readout_core`` has not been repeated since the
rings moved to the slices. Before, it closed by 3 % only, and its worst paths
started at a ring DP16KD output without its output register (4.3 ns clock to
output). The ring word is now registered in its slice first.

Core reset and event numbering
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register reset of core no longer blinds the readout (specification,
"Resets and lost clocks"). These runs cover that change and the model bounds
above.

.. list-table::
   :header-rows: 1

   * - test
     - what it covers
   * - ``make unit-readout``, short plan
     - register resets of core with an accept in every crossing from 10 before to 14 after the reset, one with an event-counter reset and an accept inside it, one right after an event header, and ``EVENT_COUNT`` and ``READOUT_STATUS`` bit 27 read at five snapshots
   * - ``make unit-readout-mutants``
     - 16 planted faults, among them a step held in reset (``reset_blind``), bit 27 not set by a ttc loss (``doubt_ttc``) and not cleared by an event-counter reset (``doubt_kept``)
   * - ``tb_ttc_unit`` in ``make unit-sel``
     - 24 register resets at random phases with random commands, every pulse and ``ph`` compared in every cycle of the reset, and four PLL C relocks
   * - ``make model-test``
     - accept in every crossing of a reset, event-counter reset in a reset, blind crossings, 320 back-to-back accepts against the 128-item bound, a receiver started at every word of a stream with BCIDs above 3,071 and link 13 flagged, and the ``RESET`` write bound with a ``readerr`` of 0x00300 at each reset of the ``resets`` case

Histogram and spy unit test
---------------------------

``make unit-spy`` runs the unit test of the histograms, the spy memories
and the output spy. Besides every crossing around each start and stop of a
run (specification, "Mode changes"), it covers these cases:

* a write of ``HIST_CTRL``, ``SPY_MODE``, a spy entry high word and
  ``OSPY_BCID`` with the core reset asserted in the cycle after the node's
  ack edge (answered without ``err``, value written) and one cycle earlier
  (no answer, value unchanged),
* a core reset in the middle of a capture and of a looping playback, each
  followed by an access in the first cycle after the reset ends,
* the count spacing check of the histogram, run alone with updates 1, 2 and
  3 cycles apart (``make unit-spy-spacing``). It must stop the run at 1 and 2
  cycles and stay quiet at 3.

``make unit-spy-restart`` writes ``SPY_START`` during a playback, 24 times in
single and looping passes, with the write in each of the three core cycles
of a crossing. Every crossing must be played or live as a whole, and the new
pass must play entry 0 in the first crossing that the specification allows,
then 1, 2 and on.

Four planted faults cover these cases and the new histogram address
register: the output spy exit register on the core reset
(``response_core_reset``), the spy entry write strobe on the core reset
(``write_core_reset``), a spy run state that survives the core reset
(``run_state_kept``) and a bin access addressed with the sweep bin
(``other_bin_sweep``).

Unit tests of the link slices
-----------------------------

The cut into link slices (RTL structure note, "Link slices") kept the ports
and cycles of every unit, so the unit tests kept their cases:

* ``unit-core`` runs ``board_core`` with its 14 slices. The faults of ``make
  unit-core-mutants`` are the same, and each now follows its statement into
  ``realign_seq``, ``realign_link``, ``cell_ctrl`` or ``cell_link``.
* ``unit-spy`` runs the wrappers ``cell_path``, ``histogram`` and ``spy``.
  The faults of ``make unit-spy-mutants`` follow their statements into
  ``hist_ctrl``, ``hist_link``, ``spy_ctrl`` and ``spy_link``.
* ``unit-sel`` runs ``selection`` with its two side subtrees and the middle
  level. Its testbenches no longer drive ``candidate_higher``. The message
  test compares every message after the upgrade crossing moved ahead of the
  message fields.
* Rows M2 and M3 of ``tests/mutation/mutants.tsv`` follow their statements
  to ``rtl/realign_link.sv`` line 170 (the power-on reset of the realignment
  counters inverted) and ``rtl/select_side.sv`` line 104 (a wrong index in a
  sum level of the subtree).

``lint``, ``unit-sel``, ``unit-core`` (Verilator and Icarus), ``unit-spy``,
``unit-readout``, ``unit-link_rx``, ``model-test`` and the ``smoke`` case
passed at the commit that brought the slices (``ab5ee7d``).

The flow times the new parts out of context at 160 MHz (``make
ooc-link_slice``, ``ooc-select_side``, ``ooc-select_middle``). Each run
places the part alone, so the routes from the middle to the farthest slice
of a side and from the inner edge to the middle are covered only by the
full-device run.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make ooc-link_slice``
     - 190.88 MHz against 160 MHz (``runs/full-device-5.md``)
   * - ``make ooc-select_side``
     - 263.23 MHz against 160 MHz (``runs/full-device-5.md``)
   * - ``make ooc-link-write``, the receiver with its buffer at 107 MHz
     - 137.36 MHz, worst slack into the LUT RAM 2.820 ns
       (``runs/latency-phase.md``)

Ethernet unit test
------------------

``tests/unit/eth/tb_eth.sv`` drives ``eth_port`` with its own frame builder
(Ethernet, IPv4, UDP, ICMP and ARP, with FCS and checksums computed in the
testbench) through a PHY model whose receive clock runs 125 ppm fast against
PLL E. A monitor on the RGMII outputs checks the preamble and FCS of every
frame sent and the gap between frames. A model of the protocol engine takes
payloads with a random ``udp_rx_ready`` and sends datagrams with random
gaps, and a clause 22 PHY model answers MDIO. The cases are:

* good datagrams (1, 40 and 1,472 bytes, with and without UDP checksum, to
  the board's MAC and to broadcast);
* drops: bad FCS, RX_ER, wrong MAC, wrong IP, other port, IPv6 and TCP, bad
  header checksum, fragments (MF and offset), bad UDP checksum, ARP for
  another IP, an ARP reply, an ICMP type other than echo, a 63-byte frame, a
  1,519-byte frame and a 2,118-byte frame longer than the buffer, each
  counted under its reason and none delivered;
* broadcast ARP request and ICMP echo requests of 4 and 1,000 bytes, with
  every field and checksum of the replies checked;
* 24 datagrams back to back at the minimum gap (12 idle cycles and the
  preamble), delivered complete and in order;
* overflow: six 600-byte datagrams while the engine holds ``udp_rx_ready``
  low; those that fit are delivered intact and in order once it resumes, at
  least two and fewer than six, and the rest are counted as overflow;
* datagrams of 1, 17, 400 and 1,472 bytes sent, with the headers checked,
  one with a wrong length field and one of 1,473 bytes dropped, and four
  echo requests meeting four datagrams in the transmitter;
* the register window: addresses, read-only writes, unmapped addresses, no
  answer outside the window, the PHY reset after power-on, the PHY reset
  pulse started by a register write, which must end without another access
  after exactly 2^``POWER_ON_BITS`` core cycles (2,048 in the testbench),
  an MDIO write, a refused command while busy, an MDIO read, and the MDC
  period;
* resets: eth_rx alone in the middle of a frame, eth_tx alone while
  datagrams are delivered and sent, core, and both Ethernet domains together,
  each followed by traffic or an access at once;
* eth_tx alone from byte 100 to about byte 300 of a 546-byte datagram frame,
  expecting exactly one overflow count, no other count, nothing delivered or
  sent, and the next datagram delivered;
* a write of ``PHY_RESET`` and one of ``MDIO_COMMAND`` with the core reset
  asserted at each edge from the request edge (two cycles before the node's
  ack edge) to two cycles after the ack edge. The testbench models the branch
  register of the response
  tree and measures the ack edge on an access without reset. A write that
  reaches the branch register without ``err`` must have been carried out in
  full (pulse started, command stored and sent to the PHY model), and any
  other write must have left no trace. The reset in the cycle after the ack
  edge must give an answered write, and the reset one cycle earlier no
  answer;
* the counters, read through a snapshot after each group.

A second run (``+loopback``) connects the RGMII outputs to the inputs with
the receive clock 2 ns late and sends three datagrams from the engine to the
board's own address, which come back through the receive checks.

``make unit-eth-mutants`` plants eighteen faults in copies of the RTL (FCS
ignored, broadcast refused, ARP padding kept, a wrong header checksum term,
a wrong ICMP update constant, padding to 59 bytes, a gap of 10 cycles, the
send length not checked, MDIO read data sampled from one bit late, the
window decoded on too few bits, the frame buffer's reset not shared, the
eth_tx snapshot not copied, no PHY reset at power-on, the buffer not full
during a write reset, a register PHY reset that never ends, a register PHY
reset of half length, the response register on the core reset, the MDIO
master on the core reset) and fails unless the unit test catches each one.
Two first choices turned out not to be faults, and were
replaced. A gap of 11 cycles still leaves the 12 idle cycles that
the standard asks for, because the return through the idle state adds a
cycle to ``GAP_CYCLES``. Sampling MDIO from one bit early only shifts the
turnaround bit through the 16-bit read register and out again.

.. list-table:: Results
   :header-rows: 1

   * - run
     - result
   * - ``make unit-eth``, PHY run and loopback run
     - 982 passed, 0 failed, and 39 passed, 0 failed, in about 40 s with the build
   * - the same testbench on the RTL before the fixes
     - 687 passed, 16 failed (the register PHY reset never ends, a write
       right before a core reset is executed while its ack is taken back,
       an MDIO frame is cut by the core reset, and the tail of the frame cut
       by the eth_tx reset is delivered to the engine as a datagram and
       counted as received)
   * - ``make unit-eth-mutants``
     - all eighteen faults caught, in about 12 minutes
   * - ``make lint-eth``
     - clean
   * - ``make synth-eth``
     - 2,716 LUT4, 431 CCU2C, 2,490 flip-flops, 2 DP16KD, 5 IDDRX1F, 6 ODDRX1F for ``eth_port``
   * - ``make ooc-eth``, nextpnr 0.11.1, seed 1, ``eth_mac`` without the RGMII cells
     - eth_tx 178.2 MHz, eth_rx 174.0 MHz, core 177.7 MHz against 167 MHz

The table of resources by unit was not synthesized again after the fixes,
which changed only ``eth_frame_fifo`` and ``eth_regs``.

.. list-table:: Resources by unit (each synthesized alone)
   :header-rows: 1

   * - unit
     - LUT4
     - CCU2C
     - flip-flops
     - DP16KD
   * - ``eth_rx_check``
     - 662
     - 194
     - 797
     - 0
   * - ``eth_frame_fifo``
     - 170
     - 29
     - 202
     - 1
   * - ``eth_stack``
     - 978
     - 183
     - 1,007
     - 1
   * - ``eth_mac_tx``
     - 147
     - 6
     - 91
     - 0
   * - ``eth_regs`` with ``eth_mdio``
     - 734
     - 19
     - 374
     - 0

Counting a CCU2C as two LUT4, the port takes about 3,600 LUTs and 2 of the
4 block RAMs that the estimate gives the Ethernet MAC, the UDP register bus
and the spy readout together (3,600 LUTs). The estimate is therefore not
met once the protocol engine is added. Most of the logic goes into the 13
counters and their snapshot, the two checksum sums, the header multiplexer
and the registers added to reach 167 MHz.

Not run or not covered:

* the four-state run in Icarus, and any run of the port inside ``board_top``;
* the RGMII and MDIO pins in a routed design, so the clock insertion delay
  of ``eth_rxc`` and the output skew in the timing budget are still assumed;
* a PHY's own delay settings, which must put the PHY in the mode with the
  transmit delay on and the receive delay off (by strap or by MDIO);
* an ICMP payload underrun, which needs the receive clock to stop during an
  echo request, and the stale receive counters of a snapshot without
  ``eth_rxc``;
* out-of-context seeds other than 1, where eth_tx and core have only 2 to 4 %
  of margin.

Results over Ethernet
---------------------

Each case ran on seeds 1, 2 and 3 in Verilator 5.046, on one build of
``make build/tb/verilator/tb_top`` from the testbench sources of commit
``c55921c`` (later commits change only a comment in them), with the case
files of ``a59d369`` and stimulus from ``make tb-stimulus CASE=name``.

.. list-table::
   :header-rows: 1

   * - case
     - crossings
     - checks, seeds 1, 2, 3
     - result
     - run time
   * - ``eth_protocol``
     - 27,793
     - 28,853, 28,854, 28,854
     - 0 failed
     - 230 to 242 s
   * - ``smoke``
     - 38,281
     - 39,528, 39,528, 39,528
     - 0 failed
     - 310 to 350 s
   * - ``ttc_loss``
     - 39,863
     - 40,968, 40,968, 40,968
     - 0 failed
     - 312 to 361 s
   * - ``histogram``
     - 81,781
     - 86,565, 86,565, 86,565
     - 0 failed
     - 613 to 683 s
   * - ``spy``
     - 71,781
     - 73,729, 73,729, 73,729
     - 0 failed
     - 573 to 659 s
   * - ``spy_eth``
     - 164,781
     - 178,314, 178,314, 178,314
     - 0 failed
     - 1191 to 1262 s
   * - ``histogram_port``
     - 37,793
     - 41,895, 41,895, 41,895
     - 0 failed
     - 288 to 295 s
   * - ``spy_port``
     - 35,793
     - 37,139, 37,139, 37,139
     - 0 failed
     - 266 to 289 s

In ``eth_protocol`` the host judged 44 answers on every seed (1 malformed,
5 stale boot, 2 from the cache, 1 out of sequence, 35 executed), and 578
readout frames were compared. ``spy_eth`` compared 4,096 words of link 6 and
8,192 words of the output spy. The Ethernet cases judged every answer by the
protocol rules without a failure.

.. list-table:: Planted faults, seed 1
   :header-rows: 1

   * - fault
     - result
   * - ``reply_byte`` in ``eth_protocol``
     - caught, 3 failed: the cached-answer rule on request 8
   * - ``drop_retry`` in ``eth_protocol``
     - caught, 18 failed, first the lost-request test
   * - ``spy_word`` in ``spy``
     - caught, 1 failed: the read line of spy word 0x40000
   * - RTL mutant ``no_valid``
     - caught, 18,573 failed: no answer left the board after the boot
       refusal, so the register sequence never completed
   * - RTL mutant ``any_sequence``
     - caught, 7 failed, first the out-of-sequence rule
   * - RTL mutant ``no_boot_check``
     - caught, 82 failed, 42 of them answers against the stale-boot rule

The mutants ran on ``eth_protocol`` before its snapshot moved from crossing
19,679 to 23,243. ``make tb-selftest`` passed its 50 runs, the two new ones
among them, and ``make tb-smoke-icarus`` passed (8,589 checks).

Not covered over Ethernet: an Ethernet reset while a request executes, the
arbiter's refusal of an Ethernet write of ``RESET`` bit 3, two clients, and
any JTAG access, since the testbench has no JTAG driver. The Python model
has no register protocol, so the lookup rules of the host are written from
the specification alone.

Phase scan at the top level
---------------------------

``phase_scan`` runs the commissioning of the link inputs on ``board_top``:
link training, the scans of the left and right phase references, and five
relocks through ttc outages, with an insertion offset in the DELAYF models
that moves the arrival of the pairs against the edge clock. Verilator
5.046, commit ``5871b65``, ``make tb-phase-scan SEED=1``:

.. list-table::
   :header-rows: 1

   * - left, ps
     - right, ps
     - checks
     - tap, link 0 pair 0
     - tap, link 7 pair 0
     - worst sample offset from the bit centre, ps
     - result
   * - 0
     - 1,785
     - 50,226 passed, 0 failed
     - 86
     - 91
     - 57.5
     - pass
   * - 255
     - 1,530
     - 50,226 passed, 0 failed
     - 76
     - 34
     - 165.1
     - pass
   * - 510
     - 1,275
     - 50,224 passed, 2 failed
     - 66
     - 40
     - 175.3
     - fail
   * - 765
     - 1,020
     - 50,226 passed, 0 failed
     - 56
     - 52
     - 124.0
     - pass
   * - 1,020
     - 765
     - 50,226 passed, 0 failed
     - 46
     - 62
     - 46.4
     - pass
   * - 1,275
     - 510
     - 50,226 passed, 0 failed
     - 36
     - 72
     - 202.0
     - pass
   * - 1,530
     - 255
     - 50,226 passed, 0 failed
     - 93
     - 82
     - 237.4
     - pass
   * - 1,785
     - 0
     - 50,226 passed, 0 failed
     - 86
     - 91
     - 342.4
     - pass

Each run made 168 eye checks (28 pairs at 6 locks). The taps follow the
offset by about 10 taps per 255 ps and wrap by one UI (71.3 taps).

Every run kept the latency of the case, 313,658.4 ps (12.5714 crossings)
from the ttc edge and 12.2893 crossings from the first bit of the earliest
link, after all five relocks and at every offset. The run at 510 ps left
fails two eye checks. Pair 1 of link 13 was found at tap 64 inside its
sampling window, and because ``link_rx`` judges the eye scan of one pair
on the alignment words that the other pair recognises, the scan of pair 0
took its lower edge one step late (tap 95 where the rule gives 97). The
specification has each pair trained on its own. The RTL is unchanged and
the failure is a listed miss (run record "Phase scan of the link inputs on the whole board").

The same sweep on seeds 2 and 3 (the command lines of the target, run from
one queue of three) passed 5 and 6 of its 8 runs, and the case at zero
offset passed on seeds 1 and 2 and failed on seed 3. Every
failing run fails the two eye checks of one pair at one lock, always while
the other pair of the link was found at tap 64 inside its window, and all
26 runs kept the same latency after all five relocks.

.. list-table::
   :header-rows: 1

   * - run
     - runs passed
     - failing offsets, left / right
   * - sweep, seed 1
     - 7 of 8
     - 510 / 1,275 ps
   * - sweep, seed 2
     - 5 of 8
     - 510 / 1,275, 1,275 / 510 and 1,530 / 255 ps
   * - sweep, seed 3
     - 6 of 8
     - 510 / 1,275 and 1,785 / 0 ps
   * - case at 0 / 0 ps, seeds 1, 2, 3
     - 2 of 3
     - seed 3 (link 9 pair 0, tap 58 where the rule gives 52)

``make tb-phase-scan-faults SEED=1``, ``off_centre`` at ``5871b65`` and the
other two at ``17bbadb``, which only raised the report limit of the target:

.. list-table::
   :header-rows: 1

   * - fault
     - result
   * - ``off_centre``
     - caught, 49,890 passed, 336 failed (both eye checks at all 168 locks, no message failure)
   * - ``relock_phase``
     - caught, 47,382 passed, 2,886 failed, the latency 1,782.15 ps (one UI) longer after the first relock only
   * - ``no_insertion``
     - caught, 49,890 passed, 336 failed

Not covered: reference insertion offsets at the top level, PLL unlocks of
one side, link drift and Icarus runs of the case. Scans of the core
reference run in ``core_scan_accepts`` (see "Core scan at the top level").
Where the scan reaches tap 127, or starts at tap 96 after a failed word
check, it centres on the taps it can reach, and the sample sat up to 409 ps
from the bit centre in the model, whose eye is the UI less 120 ps.
The effect on the 0.89 ns eye of the interface note was not studied.

Core scan at the top level
--------------------------

``core_scan_accepts`` scans the core reference four times in traffic and
judges every readout frame by the core phase watch of the testbench. Its purpose
is the readout after a phase loss without a core reset. Every accept that
core saw must have exactly one frame with the next event number, an accept
seen after a loss must be refused until ``L0_DEPTH`` + 2 crossings after
the next BC reset that core takes, and every event must carry the BCID and
the words of the crossing its accept selects.

We state plainly that the case takes the stretches of a lost phase from the
board. The testbench reads ``core_phase_ok`` of ``board_core`` by a
hierarchical reference, as it sets the DELAYF insertion offsets, and judges
each accept against that flag with one crossing of tolerance at each of its
edges (testbench note, "Core phase watch"). A fault that lowered the flag in
the wrong crossings would therefore move the expectation with it. The
``PHASE_SCAN`` reads only show that each scan ended done and centred.

Each edge of a scan held ``core_phase_ok`` low for 48 crossings on every
seed (for the first scan from crossing 6,258 to 6,306 and from 6,652 to
6,700), so two or three accepts of each edge go unseen. Each ``PHASE_SCAN``
read, 1,150 crossings after its write, gave 0x00770022 under the mask
0x00770337.

Verilator 5.046, seeds 1 to 3. The first two rows ran the testbench of
``fba9f6c`` with the stimulus of ``8382196`` (written as ``core_scan``, a
name that differs only in the ``name`` field of ``scenario.json``), the RTL
before the mend being the tree of ``3c422c7``. The last row ran the case
under its own name.

.. list-table::
   :header-rows: 1

   * - RTL
     - result, every seed
     - failures
   * - ``3c422c7``, before the mend
     - 1,275 passed, 200 failed
     - 124 accepts served while the ring was not ready, 4 events with the
       BCID of a crossing 1,024 crossings older (8 checks), 12 more events
       whose control word 1 carries an occupancy of 2, 6 events split at
       an edge (18 framing faults, 6 accepts without a frame), 30 frames
       that the receiver lost behind them, 2 event numbers
   * - ``ad5e5f5`` (merged at ``411b783``), readiness fixed only
     - 1,236 passed, 16 failed
     - 3 events split at the first edge of scans 1 to 3 (9 framing faults,
       3 seen accepts without a frame), and behind them 2 markers that the
       receiver missed (1 accept without a frame, 1 event number) and the
       refused-accept byte of the next event after each (2)
   * - ``6547b66``, testbench of ``d66e213``
     - 1,255 passed, 0 failed
     - none: 320 accepts, 18 unseen, 302 frames (159 markers)

The readiness fix removed every stale event and every event served before
the ring was ready. The split events came from the sequencer, which sent
nothing but readout IDLE words while the phase was lost, so an event being
sent at the loss left as its first words, 48 readout IDLE words and its
last words, which no receiver can take. At ``6547b66`` the serializer goes
on through the loss, and the case passes on every seed.

The checks were also shown to fail on bad input:

* seven stimulus folders of the case with one edit each (a cluster word of
  one ``E`` line, the last line of ``readout.txt`` dropped, an extra
  accept 5 crossings after another, an ``L0_DEPTH`` write after the first
  accept, a core reset, an event-counter reset after the first accept, a
  ttc outage) fail the load with their own line, and so does
  ``+readout=skip``;
* a build whose watch follows ``bcr_seen`` instead of ``core_phase_ok``
  (``TB_PARAMS=+define+TB_CORE_PHASE_OK=dut.u_core.bcr_seen``) gives 697
  passed and 257 failed on seed 1, among them 150 frames without an
  accept, 48 BCIDs and 2 event numbers;
* a build whose watch reads a constant 1 gives 1,070 passed and 201 failed
  on seed 1, among them 157 markers where the ring is ready and 23 accepts
  without a frame.

Not covered: an accept at ``b + L0_DEPTH + 1``, with ``b`` the first BC
reset after a loss (the accept at ``b + L0_DEPTH + 2`` is served in the
second scan), a BC reset across an edge of the flag, a loss with more than
one event queued, the counters after a scan, the messages, and Icarus runs
of the case.
