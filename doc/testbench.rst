Top-level testbench
===================

The testbench ``tb_top`` (``tb/``) drives the pins of ``board_top`` bit by
bit from the files that the reference model writes for a scenario, with the
behavioural ECP5 models of ``sim/ecp5/`` in place of the primitives. It
decodes the nine message pairs at the pins, compares every message slot with
the model's expectation, measures the latency, and does the register work of
the scenario through the host port. The file formats are those of the
verification note. The same sources run in Verilator 5.046 and Icarus 13.

Running it
----------

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make tb-verilator CASE=name``
     - runs ``make tb-stimulus CASE=name``, then the Verilator build on ``build/tb/name/``
   * - ``make tb-icarus CASE=name``
     - the same in Icarus, for the four-state run
   * - ``make tb-selftest``
     - the testbench against the mock board and the transmitter check, in both simulators

The results go to ``build/tb/name/verilator/`` or ``build/tb/name/icarus/``:
``tb.log`` and ``captured.txt``. ``SEED`` (default 1) is passed as
``+seed``, which the primitive models read too, ``TB_ARGS`` adds plusargs and
``TB_JOBS`` (default 4) sets the Verilator build jobs. The run prints the
seed first and ends with the single line ``N passed, N failed``. It exits
with 1 when a check failed or when no check ran.

.. list-table:: Plusargs
   :header-rows: 1

   * - plusarg
     - default
     - meaning
   * - ``+seed=N``
     - 1
     - random phases of osc and the Ethernet clocks, reset and cut instants
   * - ``+stimulus=DIR``
     - ``.``
     - folder of the model's files
   * - ``+out=DIR``
     - the stimulus folder
     - where ``captured.txt`` is written
   * - ``+osc_ppm=R``
     - 0
     - osc offset at the start, until an ``osc_ppm`` event
   * - ``+tail=N``
     - 20
     - crossings run after the last line of ``links.hex``
   * - ``+xcheck_from=N``
     - 2048
     - first crossing of the unknown-output check
   * - ``+report_limit=N``
     - 40
     - failures printed one by one; all are counted
   * - ``+tb_verbose``
     - off
     - prints the counter differences of every commissioning step

Stimulus
--------

Crossing ``n`` starts with the rising ``ttc_clk`` edge at ``(n + 2) T``,
``T`` = 24.9501 ns, plus the phase of the last ``ttc start`` before it. Times
are kept in femtoseconds as 64-bit integers, so no clock drifts by rounding.
``ttc_cmd`` takes the digit of ``ttc.hex`` 2 ns after the edge. ``osc_clk``
runs at ``T / (1 + ppm 1e-6)`` from a random phase and changes its rate at
each ``osc_ppm`` event. ``eth_clk125`` and ``eth_rxc`` run at 8 ns, each from
its own random phase. The RGMII inputs and ``flash_miso`` are held low, and
``board_addr`` is 3.

Each of the 28 pairs has its own transmitter. The word of crossing ``n``
leaves pair ``p`` of link ``k`` with its first bit at

  ``(n + 2) T + shift(n) + skew_k T + phase_k + offset_k,p + drift_k n / 1000``

from ``delays.txt``, one bit per ``T / 14``, pair 0 with word bits 27 to 14
and pair 1 with bits 13 to 0, most significant first. Only the transitions
are scheduled, each at its absolute time. ``Z`` sends 0. ``P`` sends the
PRBS-7 of the verification note, which advances 14 bits every crossing of
the run, XORed with the mask that may follow the ``P``. After the last line
every pair holds 0.

Events are applied at their crossing plus a random time within it:

* ``ttc stop`` freezes ``ttc_clk`` at the level it has at that instant, so
  the clock may stop high. ``ttc start PHASE_PS`` restarts it with the edge
  of that crossing, and from there on the ttc edges, the commands and every
  link word move by ``PHASE_PS``, counted from the original time line.
* ``reset core`` writes 1 to ``RESET`` bit 0. ``reset frame_l CROSSINGS``
  (or ``frame_r``) sets its level bit and clears it ``CROSSINGS`` crossings
  later, at another random instant. A frame reset without a length is held
  20 crossings.
* ``osc_ppm PPM`` changes the osc rate from that crossing on.
* ``snapshot`` writes ``SNAPSHOT``, waits for ``SNAP_STATUS`` busy to clear,
  and reads the counters that ``counters.txt`` gives for that crossing.
* ``link_dead K`` cuts link ``K`` to 0 from a random instant inside the word
  of that crossing until the crossing of ``link_back K``. The model lists
  link events as comments, and ``links.hex`` already carries them as ``Z``.
* ``error parity|type|bcid K`` corrupts the word of that crossing only if
  ``links.hex`` does not already carry that error: bit 0 inverted, a type-3
  word with ``E`` and ``A`` of 0, or BCID bit 7 inverted, each with even
  parity restored where needed.

Register sequence
-----------------

One process owns the host port. It forces ``dut.u_host.sim_req``,
``sim_we``, ``sim_addr`` and ``sim_wdata`` 100 ps after a core edge and reads
``sim_ack``, ``sim_err`` and ``sim_rdata`` at the falling edge. A transfer
that has no ``ack`` within 16 cycles counts as failed. The signal paths are
in ``tb/tb_paths.svh``.

The lines of ``regs.txt`` and the host events run in crossing order, events
first within a crossing:

* A register write is repeated every 16 crossings while the board refuses it
  (core or the target in reset), for at most 4,096 crossings.
* ``wait_lock`` reads ``LINK_STATUS`` of the links in its mask every 16
  crossings. It must see all of them locked before the crossing of the next
  register line with a later crossing.
* ``commission`` first tries the current ``READ_DELAY`` (30 unless written).
  When no enabled link counts a read mismatch there, the smallest clean value
  is found by halving between 0 and it (at most 5 more steps), else by
  stepping up from 0. ``READ_DELAY`` is set one higher. Then ``lag_lo`` =
  ``lag_hi`` steps from 0 to 7 on all enabled links at once, and each link
  keeps the first value at which its ``LAG_ERRORS`` stays still. A step
  writes its setting, takes a snapshot 8 crossings later and another 32
  crossings after reading the first, so a step takes about 90 crossings and
  the whole procedure at most 15 steps. It must end before the next register
  line and before the commission end in the ``scenario.json`` of the
  stimulus folder.
* After every reset event the first access is made in the first core cycle
  after the reset signal falls (``dut.u_host.core_rst`` for core,
  ``dut.u_clocks.rst_frame_l`` or ``rst_frame_r`` for a side): a write and a
  read-back. After a core reset this is ``L0_DEPTH`` with its low byte
  inverted, which is then restored, because no unit of this image uses it.
  After a frame reset it is ``LAG_WINDOW`` of the first link of the side,
  written with its current value.
* While ttc is stopped, ``STATUS`` is read every 128 crossings and must be
  answered, with or without ``err``.

Without ``counters.txt`` the testbench takes a snapshot 64 crossings before
the end and checks, on every enabled link that no reset, ttc stop, dead
stretch, ``Z`` or ``P`` field touched, that ``PARITY_ERRORS``,
``TYPE_ERRORS`` and ``BCID_ERRORS`` equal the errors of ``events.txt`` on it
and that ``WORDS`` is not 0.

Message checks
--------------

The sampler reads the nine pairs in the middle of each bit. It re-centres on
every edge of pair 0, so it follows the osc time base while ttc is lost. A
slot boundary is taken where two windows 14 bits apart both have a frame
code of 2'b10 or 2'b01 and a good CRC. An IDLE stream passes this test at a
second phase, one bit later, where it reads as an all-zero data message
(the CRC is linear and the IDLE message ends in zeros), so the phase that
reads as IDLE is taken. Two bad windows in a row drop the framing. The
departure of a message is its first bit at the pins, taken one UI before
the edge between its first two bits.

The latency ``L`` is the departure of the first data message, less the ttc
edge of the D or A line within the 15 crossings before it whose BCID byte it
carries. Every slot is then placed at the crossing whose ttc edge lies
nearest to its departure less ``L``. Data messages that leave earlier than
16 crossings after the last write of ``READ_DELAY`` belong to an older
setting. They are written to ``captured.txt`` but not placed.

.. list-table::
   :header-rows: 1

   * - line
     - passes when the slot of its crossing
   * - ``D``
     - holds exactly the message, with a good CRC
   * - ``A``
     - holds the message or one of the alternatives, with a good CRC
   * - ``I``
     - holds the IDLE message (while ttc is stopped, the slot of either neighbouring crossing may)
   * - ``X``
     - always, because the slot is not compared (it counts as a check all the same)

A crossing without a line is not compared. A CRC error fails unless its
slot is on an ``X`` line or outside the lines of the file, and a second slot
on one crossing fails unless it is on an ``X`` line or ttc is stopped.

The latency checks use every placed data message with a good CRC:

* every departure lies within 10 ps of its ttc edge plus ``L``,
* the first data message after each reset and each ``ttc start`` does too,
* the departure is at most 14 crossings after the first bit of the earliest
  pair of that crossing's words,
* the BCID bytes of two data messages ``k`` crossings apart differ by ``k``,
  or by ``k + 20`` across an orbit wrap.

The log gives ``L`` in ps and crossings, and the range of the latency from
the earliest link at the scenario's arrival phases and drift. In a
four-state simulator no output except ``eth_mdio`` may be unknown in the
middle of any crossing from ``+xcheck_from`` on.

Self-tests
----------

``tests/tb/`` holds a mock ``board_top`` that recovers the link words with an
edge-tracking sampler, realigns them on BCID and sends, for every crossing,
a message with the XOR of the valid words, one chosen word, their energy sum,
SPD count and the number of invalid links. ``mock_case.py`` writes the files
of four cases with the mock's expectation: ``basic`` (errors, a pulled cable,
a dead link, a PRBS stretch, drift, counters), ``commission``, ``resets``
and ``ttc`` (a 300-crossing stop at 100 ppm and a new phase).
``tx_check.sv`` samples the transmitters of two links at every bit centre
against its own expectation, including skew, pair offset, drift, a phase
shift, ``Z``, ``P`` with a mask and a dead cut. ``selftest.py`` runs them,
in about four minutes on three cores:

.. list-table::
   :header-rows: 1

   * - run
     - must
   * - transmitter check, Verilator and Icarus
     - pass
   * - transmitter check expecting the least significant bit first
     - fail with bits that differ
   * - the four mock cases in Verilator, ``basic`` in Icarus
     - pass
   * - one bit flipped in the first ``D`` line of ``expected.txt``
     - fail on that crossing alone
   * - the alternative of an ``A`` line spoiled, a ``D`` line turned into ``I``
     - fail on that crossing alone
   * - every ``D`` and ``A`` line turned into ``I``
     - fail to find the latency
   * - mock with a bad CRC, a wrong BCID byte, or four crossings more pipeline
     - fail the CRC, the BCID step, or the 14-crossing limit
   * - mock whose output moves one core cycle after a core reset
     - fail the latency after the reset
   * - mock that refuses the first access after a reset, or every ``READ_DELAY`` write
     - fail the access after the reset, or the write
   * - mock whose snapshot never completes, or that does not answer while ttc is lost
     - fail the snapshot, or the outage read
   * - mock that counts one parity error twice, with and without ``counters.txt``
     - fail on ``PARITY_ERRORS`` of link 0
   * - mock that counts a lag error in every crossing
     - fail the commissioning
   * - mock that drives ``led`` unknown, in Icarus
     - fail the unknown-output check
   * - missing ``delays.txt``, empty ``expected.txt``, unknown event
     - fail on loading
   * - a register line one crossing after ``wait_lock``, a snapshot at crossing 2
     - fail the lock wait, or the snapshot as late

SPI flash model
---------------

``tb/flash_model.sv`` is a 128 Mbit SPI NOR flash with the common JEDEC
command set. It is written from that command set alone, not from the flash
controller. It is connected to ``flash_cs_n``, ``flash_mosi``, ``flash_miso``,
``flash_wp_n`` and ``flash_hold_n`` of ``board_top``, and its clock is the
``MCLK`` net of the USRMCLK model inside the flash controller.

.. list-table::
   :header-rows: 1

   * - command
     - behaviour
   * - 0x9F read ID
     - 0xEF, 0x40, 0x18 (``JEDEC_ID``), repeated while the clock runs
   * - 0x03 read
     - 24-bit address, then data from incrementing addresses, wrapping at the
       end of the array
   * - 0x06, 0x04
     - set and clear WEL, when the select rises after exactly 8 bits
   * - 0x05 read status
     - bit 0 WIP, bit 1 WEL, repeated, live while busy
   * - 0x20 sector erase
     - the 4 KB sector of the address reads 0xFF, after exactly 32 bits
   * - 0x02 page program
     - 1 or more data bytes, the address wraps within its 256-byte page so
       the last 256 bytes stay, and every bit can only go from 1 to 0

An erase or program sets WIP for its busy time (``ERASE_NS`` 10 us and
``PROGRAM_NS`` 2 us, against typical 45 ms and 0.4 ms of a real part), and
WEL clears when it ends. The contents change at once. The clock is taken
in SPI mode 0: MOSI on the rising edge, MISO changed on the falling edge and
released while the select is high.

The model counts a protocol error and stops the simulation
(``STOP_ON_ERROR``) on:

* any command but 0x05 while WIP is set,
* a program or erase without WEL,
* an unknown command,
* a write command whose select rises off its byte boundary or, for 0x06,
  0x04 and 0x20, after another length, and a select that rises inside the
  command byte,
* a select with the clock high, or HOLD low during a transfer.

``errors``, ``programs`` and ``erases`` can be read by the testbench, and
``peek`` and ``poke`` read and preload bytes. Untouched memory reads 0xFF. A
sector takes room in a pool of 512 sectors (2 MB) at its first write, because
Icarus cannot hold the whole array. Status register writes and write
protection are not modelled.

``make flash-model-test`` runs ``tests/tb/tb_flash_model.sv`` in Verilator and
Icarus (26 checks each, every command above, the page wrap with 300 bytes,
each protocol error), and must fail on a copy of the model whose program sets
bits as well as clearing them.

What the testbench does not check
---------------------------------

* The readout pairs, the RGMII and the flash pins are only checked for
  unknown values. ``readout.txt`` is not read.
* Messages that leave before ``READ_DELAY`` has settled are not compared.
  Crossings without a line in ``expected.txt`` are not compared.
* The slots of ``X`` lines are not compared, and the sampler may lose and
  regain the framing inside ``X`` windows without a failure. A data message
  there still takes part in the latency checks.
* The latency is compared with the first measured value, not with a number
  from the specification, apart from the 14-crossing limit.
* Whether the BCID of a data message is right is judged by the expected
  message only. Between lines the check is the step from one data message to
  the next, which a ``BCID_PRESET`` written in mid-run would break.
* The commissioning assumes that the clean read delays form one range that
  contains the current setting. It does not widen the search when that is
  not so.
* Link events are taken from ``links.hex``. The testbench does not check
  that ``events.txt`` and ``links.hex`` agree.
* Nothing is checked at the pins during the undefined output window of a
  PLL relock beyond what the ``X`` lines allow.
