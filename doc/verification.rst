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
  Register writes the testbench makes through the host port, in order, each
  ``crossing addr data`` (crossing decimal, the write is made at or after that
  crossing). A line ``crossing wait_lock mask`` waits until every link in the
  hexadecimal mask reports locked. A line ``crossing commission`` runs the
  commissioning of the read delay and the lag windows given in the
  specification. The testbench fails the run when a wait or the
  commissioning is still going on at the crossing of the next line, or, for
  the commissioning, at the end of the ``commission`` size.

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

``readout.txt`` (model, for when the readout is built)
  The readout frames in order: ``number M`` for a marker, ``number U`` for an
  event whose crossing has no fixed message, and ``number E bcid`` followed
  by the 18 words of the event. The first comment line gives the read delay
  the model assumed to pick each event's crossing.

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
* A frame reset reaches ``side_ok`` in core at most 12 crossings after the
  crossing of its event (the event instant, the ``RESET`` write of at most
  16 core cycles, the synchronizer and request register in osc, and the
  synchronizer in core). The links of the side may read as flagged or not
  from ``dmax + 2`` crossings before the event to ``12 - dmin`` crossings
  after it, where ``dmin`` and ``dmax`` bound ``floor(D/3)``, and each may
  count one read mismatch and one lag error in a read that falls between the
  receiver reset and ``side_ok``.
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


Readout unit test
-----------------

``make unit-readout`` drives the core side of the readout from a stimulus
written by the reference model and compares every word at the readout pairs
with the model, with the fixed delay of two crossings from step to hand-off.
The short form runs 8,200 crossings at read phases 0, 1 and 2 in Verilator
and once in Icarus. It covers random accepts at 1.1 MHz at ``L0_DEPTH`` 80, 1
and 160 with changes while running, accepts before the ring is ready, bursts
of 45 and 60 back-to-back accepts that fill the derandomizer, a burst of 320
that overflows the 128 items, two event-counter resets, a core reset with 32
events queued and one being sent, a frame_r reset and a ttc loss in
mid-traffic, three counter snapshots, and a register access in the first
cycle after each core reset. ``make unit-readout-long`` runs 200,000
crossings of random accepts at 1.1 MHz at ``L0_DEPTH`` 160.

The unit test drives the pipeline, the crossing phase and the TTC pulses
directly. The reset and phase calibration of ttc_unit and the board's own
read timing are covered only by the top-level testbench.
``make unit-readout-mutants`` plants ten faults in copies of the RTL (ring
readiness one crossing early, no marker conversion at a core reset, no cut,
a wrong CRC polynomial, the depth of the current crossing, the refused count
kept through an event-counter reset, the parity of the empty word, the frame
order of pair 1, a swapped snapshot register, the control ring address of
the wrong crossing) and requires the short test to fail on each.

.. list-table:: Readout results
   :header-rows: 1

   * - run
     - result
   * - ``unit-readout``, Verilator, read phases 0, 1, 2
     - 8,229 checks each, 0 failed (8,200 words with 252 events, 179 markers, 1 cut event and 175 lost markers)
   * - ``unit-readout``, Icarus, read phase 1
     - 8,229 checks, 0 failed
   * - ``unit-readout-long``
     - 200,022 checks, 0 failed (200,000 words with 5,460 events and 6 markers)
   * - ``unit-readout-mutants``
     - 10 of 10 faults caught
   * - out of context, readout_core at 160 MHz
     - 165.2 MHz (seed 1), 1,787 LUT4 and 148 CCU2C (2,165 logic cells placed), 2,095 flip-flops, 32 DP16KD
   * - out of context, readout_tx at 107 MHz
     - 518.7 MHz, 70 LUT4, 30 flip-flops

The core part closes by 3 % only. Its worst paths start at a DP16KD output
without its output register (4.3 ns clock to output), so the next margin
would come from enabling that register.
