Design review
=============

The architecture was reviewed against the requirements before design work,
with every finding shown by a concrete failing case. A second set of cases
came from a later reading of the plan. The table keeps each finding, its
fix, and the test or run that covers it. A finding is closed when that test
or run exists and passes; the status column gives the state at the commit
named in the README. The testbench cases named here passed on seeds 1, 2
and 3 in Verilator, and ``smoke`` also in Icarus.

Architecture review
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - R1
     - The core crossing count started at reset release, so a relock could
       move the BC reset one crossing and the message with it.
     - serious
     - PLL C feedback from an unshifted 40.08 MHz output, and core loads its
       crossing phase from the shifted phase reference after every lock.
     - testbench case ``resets`` and ``ttc_loss`` (latency identical after
       each relock and core reset); unit test ``unit-sel`` (phase
       calibration from random starts)
     - closed
   * - R2
     - The frame_l read slot of the message started at frame_l reset
       release, so the core to frame_l distance changed across relocks, and
       at CLKDIVF phase 0 the edges coincided.
     - serious
     - Each side's CLKDIVF is slipped to one stated phase (A edge at
       ``E0`` + 1 UI); the hand-off is captured at ``E0`` + 8 UI; IDLE after
       a core or frame_l reset until a BC reset.
     - testbench case ``resets`` (frame_l reset alone); unit test
       ``unit-clocks`` (calibration from every start position); crossing
       check of the hand-off path in the routed design
     - closed in simulation; routed hand-off bound in the crossing check run
   * - R3
     - A front end that took the BC reset one crossing early merged its
       clusters into the wrong crossing with no flag.
     - serious
     - Per-link lag window checked every crossing by reads of the slots
       ``t + lag_lo`` and ``t + lag_hi + 1``.
     - testbench case ``errors`` (BCID offsets of +1 and -1); unit test
       ``unit-core``
     - closed
   * - R4
     - A core reset alone restarted the BCID, lost queued events without
       markers and served stale ring entries.
     - serious
     - IDLE and refused accepts until a BC reset and a full-depth ring
       rewrite; event and refused-accept counts kept; a marker per refused
       accept.
     - testbench case ``resets`` (IDLE until BC reset, access in the first
       cycle after the reset); readout part: unit test ``unit-readout`` (core
       reset with 32 events queued and one being sent), testbench case
       ``readout_reset``
     - closed for the trigger path and in the readout unit test
   * - R5
     - A stopped ttc left PLLs unlocked, serializers static and the
       glitch-free DCSC stuck waiting for an edge.
     - serious
     - DCSC switched to osc as a plain multiplexer, back glitch-free; IDLE
       held by logic the lock reset does not clear; undefined window
       stated.
     - testbench case ``ttc_loss``; unit test ``unit-clocks``
     - closed
   * - R6
     - The message fields did not leave room for flags and check bits.
     - moderate
     - Message frozen at 126 bits with lost count and CRC-8; per-link flags
       in readout and registers.
     - model tests (message layout, CRC); testbench compares every message
       bit
     - closed
   * - R7
     - The latency table counted best-case phases.
     - moderate
     - Worst-phase budget in cycles, read delay in core cycles.
     - testbench latency measurement at the scenario's arrival phases, figure
       in the README
     - closed at the scenarios' phases (12.13 to 13.46 crossings); no constructed worst-phase case
   * - R8
     - The histogram needed a true dual-port 36-bit RAM, and control reads
       raced the update.
     - moderate
     - One write and one read port, the read port shared over the three
       core cycles, control accesses through the update pipeline with a
       bypass.
     - table part: unit test ``unit-core`` (write meeting the lookup);
       histogram: unit test ``unit-spy``, testbench case ``histogram``
     - table closed; histogram built, its results not reviewed here
   * - R9
     - Readout frames could not be found: empty links looked like IDLE.
     - moderate
     - Header with odd parity, control words, empty words that are not IDLE.
     - model tests (frames with all links empty); unit test ``unit-readout``
       (every readout word compared with the model); testbench case
       ``readout_short`` (crossings with every link IDLE)
     - closed in the model and in the readout unit test
   * - R10
     - With 16 places about 10 events an hour were lost at 1.1 MHz.
     - moderate
     - 1,024-entry rings and a 32-event derandomizer.
     - model occupancy study (``make model-occupancy``), record in ``runs/``
     - closed in the model; bursts of 45, 60 and 320 accepts in the readout
       unit test
   * - R11
     - In PRBS mode random words reached the trees.
     - moderate
     - A link in PRBS mode is flagged lost and leaves it only through a
       fresh training.
     - testbench case ``errors`` (PRBS link); unit test ``unit-link_rx``
     - closed
   * - R12
     - An Ethernet reset cleared the response cache, so a retried command
       ran twice; after power-on sequence 0 got the empty cache.
     - moderate
     - Boot number in every response, cache valid bit, stale requests
       refused.
     - ``make model`` (Murphi models and their failing variants); protocol
       RTL: unit test ``unit-regproto``, protocol tests of the testbench over
       Ethernet
     - protocol model closed; RTL built, its results not reviewed here
   * - R13
     - A one-cycle snapshot pulse could be missed; the crossing table was
       incomplete.
     - moderate
     - Snapshot by toggle and done toggle; crossing table completed.
     - unit test ``unit-core`` (snapshot with a side in reset); crossing
       check
     - snapshot closed; crossing list in the crossing check run
   * - R14
     - Block RAM tables read 0 after power-on, which is cell 0 and not
       masked.
     - minor
     - Enable bit in every entry.
     - testbench case ``no_tables``
     - closed
   * - R15
     - Validity taken from a synchronized lock level zeroed good crossings
       and passed stale ones.
     - minor
     - Validity only from the entry flags; flagged entries every crossing
       while unlocked.
     - testbench case ``errors`` (dead link and retrain)
     - closed
   * - R16
     - A BCID tracker modulo 256 mislabelled IDLE words at the orbit wrap.
     - minor
     - IDLE words keep their BCID byte; the check counts modulo 3,564.
     - testbench case ``orbit`` (two wraps, no BCID error)
     - closed

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - S1
     - With feedback from the 120 MHz output divided by 3, lock puts some
       core edge on the reference edge but not a particular one, so the
       phase reference and the fast-command sampling edge could move by
       8.3 ns at a relock.
     - serious
     - Feedback from the unshifted 40.08 MHz output with CLKFB_DIV 1 on PLL
       L, R and C; the shifted phase reference from another output; the PLL
       model aligns at random among the CLKFB_DIV edges.
     - primitive unit test ``prim-test`` (CLKFB_DIV 3 random, 1 fixed);
       testbench case ``ttc_loss`` (latency after relock)
     - closed
   * - S2
     - Frame edges are half a reference period apart, so sampling the
       40.08 MHz reference reads 0, 1, 0, 1 at all seven CLKDIVF phases and
       cannot show the phase.
     - serious
     - Slip one edge-clock cycle at a time, find the parity class from the
       count of ones over seven slips, swap labels if needed, take the 0 to 1
       turn as origin, then slip a fixed count.
     - unit test ``unit-clocks`` (every start position, many seeds)
     - closed
   * - S3
     - While a frame domain is stopped or in reset its buffer keeps
       unflagged entries whose BCID bytes pass both checks again 256
       crossings later.
     - serious
     - ``side_ok`` from the frame reset and PLL lock, and 32 crossings of
       flagged reads after the side returns.
     - unit test ``unit-core`` (stopped side after 256 crossings); testbench
       case ``resets`` (frame_r reset)
     - closed
   * - S4
     - The field upgrade would send the message one crossing later than the
       shipping and fallback images.
     - serious
     - One departure time for every image: the upgrade crossing is a real
       three-cycle delay in the shipping and fallback images.
     - testbench latency figure; the upgrade crossing is a fixed delay in
       ``message_build``, which no image parameter selects
     - closed for the shipping image; the fallback image is not simulated
   * - S5
     - A counter snapshot never completes while one domain is down, and
       could block the write that releases it.
     - moderate
     - The snapshot completes without any domain in reset or unlocked, even
       one that goes down midway, with a valid bit per domain; the command
       never holds the bus.
     - unit test ``unit-core`` (snapshot with frame_r in reset and going
       down midway)
     - closed
   * - S6
     - The plan did not say whether masked clusters count in the energy
       sum, where a masked hot cell at 255 could force full scale.
     - moderate
     - IDLE, masked and flagged words never enter the sum, the 255 test or
       the SPD count.
     - model test; testbench case ``smoke`` (masked hot cell at 255 on link
       3 every crossing)
     - closed

Protocol model findings
-----------------------

Writing the Murphi models of the register protocol forced three decisions
that the plan left open. Each is in the specification's "Register protocol"
and has a failing model variant in ``make model``.

.. list-table::
   :header-rows: 1

   * - id
     - failing case
     - fix
     - model variant that fails without it
   * - P1
     - A duplicate of request ``n`` that arrives after request ``n + 1``
       finds the cache holding ``n + 1`` and runs ``n`` again.
     - Only the successor of the cached sequence number runs; other
       requests are dropped unanswered.
     - ``messages_any_seq``
   * - P2
     - A client that resends a command after learning the new boot number
       runs it twice when the first copy ran before the reset.
     - The client reads back the state before resending a command.
     - ``messages_retry``
   * - P3
     - A duplicate close behind its original is looked up before the
       original fills the cache; an access executing at an Ethernet reset
       fills the cache of the new boot.
     - One request in flight from lookup to write-back; write-back only for
       a lookup of the current boot.
     - ``pipeline_overlap``, ``pipeline_old_boot``
