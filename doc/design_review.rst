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
       reset with 32 events queued and one being sent, accepts during the
       reset refused with markers), testbench case ``readout_reset``
     - closed (``readout_reset`` passes on seeds 1 to 3 at ``9f0c95e``)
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
     - testbench cases ``latency_worst`` and ``latency_best`` (every link at
       one arrival phase, exactly 4 crossings of skew): 13.4897 and 12.4957
       crossings from the earliest pair on seeds 1 to 3, with the buffer
       written on the A edge (``runs/latency-phase.md``)
     - closed
   * - R8
     - The histogram needed a true dual-port 36-bit RAM, and control reads
       raced the update.
     - moderate
     - One write and one read port, the read port shared over the three
       core cycles, control accesses through the update pipeline with a
       bypass.
     - table part: unit test ``unit-core`` (write meeting the lookup);
       histogram: unit test ``unit-spy`` (control access racing the update,
       exact sum), testbench case ``histogram``
     - closed (``histogram`` passes on seeds 1 to 3 at ``9f0c95e``)
   * - R9
     - Readout frames could not be found: empty links looked like IDLE.
     - moderate
     - Header with odd parity, control words, empty words that are not IDLE.
     - model tests (decode of events with all links empty); unit test
       ``unit-readout`` (every readout word compared with the model);
       testbench case ``readout_short`` (crossings with every link IDLE)
     - closed (``readout_short`` passes on seeds 1 to 3 at ``9f0c95e``)
   * - R10
     - With 16 places about 10 events an hour were lost at 1.1 MHz.
     - moderate
     - 1,024-entry rings and a 32-event derandomizer.
     - model occupancy study (``make model-occupancy``), record in
       ``runs/``; unit test ``unit-readout`` (bursts of 45, 60 and 320
       accepts to a full derandomizer); testbench cases ``burst`` and
       ``readout`` (207,793 crossings at 1.1 MHz, none lost)
     - closed (``burst`` on seeds 1 to 3, ``readout`` on seed 1, at ``9f0c95e``)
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
       RTL: unit test ``unit-regproto`` (retry across an Ethernet reset),
       protocol tests of the testbench over Ethernet
     - closed in unit tests; the protocol tests of the testbench ran against
       the mock board only
   * - R13
     - A one-cycle snapshot pulse could be missed; the crossing table was
       incomplete.
     - moderate
     - Snapshot by toggle and done toggle, which now include the Ethernet
       domains; crossing table completed.
     - unit test ``unit-core`` (snapshot with a side in reset); unit test
       ``unit-eth`` (snapshot of both Ethernet domains); crossing check
     - snapshot closed in the unit tests; the top-level cases take their
       snapshots with the Ethernet port running but do not check its valid
       bit; the crossing check of the routed board with the new crossings has
       not run, because no seed meets timing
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
     - Side status from the frame reset and PLL lock, and 32 crossings of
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

Review of the full-board design
-------------------------------

The register bus fabric, the readout, the spy memories, the Ethernet port,
the register protocol, the flash controller and the phase adjust were
reviewed again as built. These budgets were recomputed and hold, so they
have no row:

* ring depth, 160 + 31 x 19 + 97 x 2 + 3 = 946 of 1,024 crossings;
* readout bandwidth, 19 crossings an event, 2.1 MHz against 1.1 MHz;
* bus latency against the root time-out, 26 of 32 cycles;
* UDP sizes, requests of at most 520 bytes and responses of at most 1,472
  bytes in 368 cache words, 1,514 stored bytes in a 2,047-byte frame buffer;
* the flash protection decode;
* block RAMs, 133 of 208.

The block read rate is 5.05 Mword/s at a bus latency of 9 cycles and
4.52 Mword/s at the 12 cycles of a receiver word, which the stated condition
allows. T15 and T16 came from the link training runs and the testbench
cases.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - T1
     - After a restart of the control software the cache holds a sequence
       number that the client cannot learn, so every request is dropped
       unanswered. A second client is never served.
     - serious
     - Status 3 (out of sequence) with the last sequence number. Nothing runs,
       and the client goes on from that number plus 1.
     - unit test ``unit-regproto`` (restarted client, second client); ``make
       model`` (``messages_ops3``, ``messages_channel3``, and the variant
       ``messages_no_order`` fails)
     - closed
   * - T2
     - A core reset at 1.1 MHz of accepts misses one about half the time. The
       accept takes no number, and later event numbers slip without a flag.
     - serious
     - Fast commands, crossing phase and event counters kept through a register
       reset of core. Accepts in the reset are refused with markers, and
       ``READOUT_STATUS`` bit 27 flags unseen accepts.
     - unit test ``unit-readout`` (accept in every crossing of a core reset
       window); unit test ``unit-sel`` (``tb_ttc_unit``, 24 register resets)
     - closed
   * - T3
     - A UDP write of ``PHY_RESET`` = 1 or ``RESET`` = 0x8 leaves the board
       unreachable until JTAG is used or the power is cycled.
     - moderate
     - ``PHY_RESET.pulse`` ends by itself after 17.4 ms. The arbiter refuses
       Ethernet writes of ``RESET`` bit 3.
     - unit test ``unit-regproto`` (Ethernet write of ``RESET`` bit 3 refused);
       unit test ``unit-eth`` (PHY reset pulse of 17.4 ms, 2,048 cycles in the
       testbench)
     - closed
   * - T4
     - With the core reference 2.5 ns from its static phase no core phase is
       found, the outputs send IDLE and a core scan fails with cause 1.
     - moderate
     - The core scan seeks a one-in-three window from setting 0 in both
       directions, and ``PHASE_SCAN`` shows the core sample pattern.
     - ``make unit-clocks-scan`` at ±2.5 and ±3.5 ns
     - closed
   * - T5
     - A board near −890 ps can calibrate on one A edge at power-up and on the
       other at a relock after its stored setting is written, which moves the
       messages and readout by one UI in a run.
     - moderate
     - A write of ``PHASE_SETTING_L`` or ``PHASE_SETTING_R`` restarts the
       calibration of its side, so every calibration uses the stored setting.
     - ``make unit-clocks-scan`` at −880 ps with a written setting
     - closed
   * - T6
     - An eth_tx reset released in the middle of a frame let the tail of the
       frame through as a datagram of its own.
     - moderate
     - The frame buffer reads full while its write side is in reset, so the
       frame is counted as overflow and rewound.
     - unit test ``unit-eth`` (eth_tx reset in mid-datagram)
     - closed
   * - T7
     - A core reset in the cycle after a node's ack edge took back the answer
       of a write that had taken effect.
     - minor
     - Exit register, and write strobes that act after the ack, on the power-on
       reset in the flash, phase scan, Ethernet, histogram, spy, output spy
       and readout nodes. The readout node now answers across a core reset,
       and a ``READOUT_CLEAR`` acked before it still clears.
     - the unit test of each of these units, with the core reset around the ack
       edge; for the readout node ``unit-readout``, with a directed case
       (reset in the cycle before and after the ack edge of a read and of
       ``READOUT_CLEAR``) that fails 3 of its 9 checks without the fix
     - closed
   * - T8
     - The model bounded the ``RESET`` write by a transfer in flight of 15 core
       cycles, but a transfer can take 32, so the testbench could report a
       false miss.
     - minor
     - Bound derived from the bus, 37 core cycles (13 crossings) for a
       ``RESET`` write.
     - model test ``test_reset_bounds``
     - closed
   * - T9
     - Control words 1 to 3 have no parity rule, so a receiver that resumes
       inside the stream can take one of them as a header.
     - minor
     - Framing rule stated. A header is a candidate only after a readout IDLE
       and is kept only when its CRC-8 checks.
     - model test of a receiver starting at every word
     - closed
   * - T10
     - After a core reset during an erase, the flash ignored a program sent
       while WIP was set, and the command ended without an error bit.
     - minor
     - The controller waits for WIP to clear before 0x06 and sets an error bit
       unless WEL is 1.
     - unit test ``unit-regproto``, flash test with a busy flash and WEL held
       low
     - closed
   * - T11
     - The reference model had no 128-item bound, so it expected markers that
       the RTL never sends.
     - minor
     - The 128-item bound and the lost marker are in the reference model.
     - model test of 320 back-to-back accepts, compared with ``unit-readout``
     - closed
   * - T12
     - The two bus masters shared the staged low word and the latched high
       word, so an entry could be written or read with halves of two masters.
       The flash page buffer had the same hazard.
     - minor
     - The arbiter refuses a high-word access that does not follow the same
       master's low-word access to the same entry, and gives the page buffer to
       one master from its first write until its command. The JTAG request is
       registered in the arbiter, because the JTAG bridge sits at the edge of
       the device. The Ethernet bridge drives the arbiter from its own core
       registers, because one more register there would cost a core cycle in
       every block-read word.
     - unit tests ``unit-regproto`` (both masters on two-word entries and the
       page buffer, three seeds) and ``unit-jtag``, both passing with the
       registered JTAG request
     - closed
   * - T13
     - The SPI flash had no timing budget, and nextpnr does not time the
       USRMCLK path.
     - minor
     - Budget in the interface note ("SPI flash timing"), with the assumed
       figures marked. The sampling point is kept.
     - routed MISO input path against the budget, not yet checked
     - open
   * - T14
     - The pairing check of T12 refuses a lone read of a spy high word and the
       first word of a block read from an odd spy address, which the spy
       section allowed.
     - minor
     - The documents state the paired access rule and the refusal as built.
     - interface note, "Address tables", and specification, "Memory access"
     - closed in the documents
   * - T15
     - Some links took more than 4,096 crossings to train. Label words mimicked
       the alignment frame (234 of the 256 labels at some slip and BCID), good
       candidates were dropped for one repeated hit, and sweeps ran long.
     - moderate
     - Blame rotation, one forgiven repeated hit and early drop of empty
       slips. The label word carries the label between guard bits, so no
       IDLE word shows an alignment frame at a false slip, and every label
       can be assigned.
     - model test ``test_no_label_word_shows_an_alignment_frame``; ``make
       link-training``, 10,000 trainings on seeds 1 to 5: 0 or 1 of 10,000
       over 4,096 (17 in all before the guard bits, 2 after), slowest 5,459
       crossings. The two left come from the slip search and the eye scan
       (a right candidate dropped for two repeated hits, an eye cut by the
       end of the tap range).
     - open
   * - T16
     - After a frame_r reset in the ``resets`` case the testbench accepted
       either class in a window without a bound.
     - moderate
     - Window derived from the receiver and realignment pipeline, and either
       class only for crossings written before the reset.
     - testbench case ``resets``, exact outside the window
     - closed
   * - T17
     - When the slip search accepts one pair at tap 64 while that tap lies
       inside its sampling window, the pair passes on random bits. The
       receiver judges the other pair's eye scan only on words the first
       pair recognises as alignment words, so that pair's edge is found a
       step late or a step counts a false error, and its tap ends 2 to 14
       taps from where the scan rule puts it (up to 355 ps off the bit
       centre).
     - moderate
     - Not fixed. Each pair's scan must be judged on its own words, as the
       specification's training describes.
     - testbench case ``phase_scan`` (eye check of every trained tap): on
       the RTL before the label guard bits it failed on seed 3 at zero offset
       and in 6 of 24 runs of ``make tb-phase-scan``
       (``runs/tb-phase-scan.md``); with the guard bits it passes on seeds 1
       to 3 at zero offset (``runs/tb-cases-3.md``), and the sweep was not
       run again
     - open

Review of the floorplan change
------------------------------

Cutting the board into link slices (floorplan note) changes the
architecture, so it was reviewed in the same way. Each row names the test or
the run record that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - F1
     - frame_r held in reset, or PLL R relocking late, for 300 crossings
       while core runs. The 16 frozen entries of links 7 to 13 keep BCIDs
       ``b - 15`` to ``b`` with their flags, and 256 crossings later the
       8-bit target matches them again, so old clusters reach the trees and
       the message. The side status of S3 covers reset and lock, but not a
       frame clock that stops while both look good.
     - serious
     - The side status also needs the calibrated phase and a running frame
       clock. Each frame domain flips a toggle in every frame cycle from
       power-on, and core drops a side whose synchronized toggle is quiet
       for 4 core cycles (frame clock watch in ``board_core``).
     - testbench case ``side_loss``: frame_r, then frame_l, held in reset,
       PLL R unlocked, and the frame_r clock stopped with its lock and reset
       good, each for more than 600 crossings in mid-traffic. It fails on the
       RTL without the clock watch and without the side status
       (``make tb-side-loss-mutants``)
     - closed
   * - F2
     - The ring read address from the middle to the ring of link 6 spanned
       about 87 tiles (7.8 ns) before the block RAM setup, and the core
       reset the same distance. The floorplan's table also left out the
       message and readout hand-offs, the link lock summary and the
       upgrade's transport.
     - moderate
     - The ring addresses leave ``readout_core`` from its side copies and
       are registered again in each slice. There is no link select, because
       the rings are read in parallel (F3). The core and power-on resets are
       registered once a side and again in each slice, and twice in the
       middle, so every part leaves reset in the same cycle. A stage sets at
       once and clears on the clock. The floorplan table lists the signals
       between the middle and the slices.
     - full-device run record ``runs/full-device-5.md``; testbench case
       ``resets`` (an access in the first cycle after each reset)
     - open: the hand-offs, the link lock summary and the upgrade's
       transport are not yet in the floorplan table
   * - F3
     - One register a side collecting the seven ring outputs across 60 rows
       left under 2.3 ns after the block RAM clock-to-output. One side copy of
       the read target driving seven slices gave about 7.9 ns with the LUT
       RAM read and the BCID compare.
     - moderate
     - Each ring word is registered in its slice and again in a side stage
       of its own at the inner edge. The read target, the read steps and the
       strobes are side copies of ``realign_seq``, one copy a side and not one
       a slice, loaded from the same logic so that no cycle moves. Their long
       route ends at the read address register of each slice, so the LUT RAM
       read and the BCID compare start from registers in the slice.
     - out-of-context runs in ``runs/full-device-5.md``: ``link_slice``
       190.88 MHz and ``select_side`` 263.23 MHz against 160 MHz;
       full-device run
     - closed out of context; open in the full device
   * - F4
     - The CRC covers the pi0 field, but the reserved delay sat after the
       CRC, so the upgrade would have had to move the message and CRC
       stages. Pairing all 14 candidates takes 91 pair sums and 4,200 to
       5,100 LUTs, and transport from a corner slice takes two stages.
     - moderate
     - The shipping image has the reserved delay between the trees and the
       message fields (R+8 to R+10), so the upgrade fills its field before
       the CRC. The upgrade pairs only links whose cells can touch, inside
       each side where it can, with two transport stages, and gets its own
       review.
     - unit test ``unit-sel`` (every message unchanged after the delay
       moved); the latency of the top-level cases
     - closed for the shipping image; the upgrade is not built
   * - F5
     - At 38 columns a side was 77% full in flip-flops, and its 14 block RAMs
       a row fitted one slice of 8, so three slices would span two rows.
     - minor
     - Side regions of 42 logic columns on the left and 44 on the right.
     - use per region in the floorplan note, from the run in
       ``runs/full-device-5.md`` (at most 59% of a side's flip-flops)
     - closed
   * - F6
     - The floorplan counted 19 block RAMs in the middle, but synthesis has
       133 in all, which leaves 21 for it.
     - minor
     - Middle count taken from synthesis, 21 of the 64 sites of the middle
       region.
     - use per region in the floorplan note, from the run in
       ``runs/full-device-5.md``
     - closed
   * - F7
     - With the subtree output registers placed far from the inner edge, the
       long route to the middle level, its 8-bit compare and its select did
       not fit one stage.
     - minor
     - The result registers of ``select_side`` are placed at the inner edge
       of their side (floorplan regions ``left_edge`` and ``right_edge``). A
       fifth stage, at one core cycle of latency, is the fallback and is not
       built.
     - full-device run record ``runs/full-device-5.md``; the latency of the
       top-level cases
     - open

   * - F8
     - Synthesis merged registers of the shared control units into one
       side's copy, because the copies were kept and the originals were
       not. The middle then read the copy of one side, across the device
       (20 registers, for example the held BCID with 34 loads in the middle
       and 7 in the other side).
     - moderate
     - The flow keeps the registers of the shared control units as it keeps
       the copies.
     - run A of ``runs/full-device-5.md`` (loads of every side copy
       followed in the routed netlist); run C
     - closed
   * - F9
     - The placer spread each slice over the whole height of its side, so
       the worst core paths ran inside one slice, from the spy's playback
       copy through the cell path into the histogram, with up to 3.3 ns of
       routing between parts of the same slice.
     - moderate
     - One region a slice beside its block RAM row and its link's pins, and
       the calibration unit of each frame clock in its side.
     - runs B and C of ``runs/full-device-5.md``
     - closed: no slice-internal path fails in runs C and D
   * - F10
     - The arbiter's JTAG check and the owner's multiplexer fed the bus
       root's decode in one cycle, 6 to 8 LUTs from the JTAG request
       register to the branch registers (T12 follow-up).
     - moderate
     - The JTAG check is registered, and the request waits one cycle for
       it. The granted transfer is registered in the grant cycle, so the
       host port and the root decode a register, with no cycle added to an
       Ethernet access. The Ethernet bridge drives the arbiter from its own
       registers.
     - ``unit-regproto`` seeds 1 to 3 and its 22 planted faults; run C of
       ``runs/full-device-5.md``
     - open: the arbiter owner through the host port into the branch enables still fails on one seed of four in runs C and D

   * - F11
     - The crossing check adds an assumed 1.0 ns of insertion skew between
       any two domains, and the sample of each phase reference by its frame
       calibration must lie within 0.89 ns of the nominal edge. The skew
       alone exceeds the window, so the check fails on every layout.
     - moderate
     - Not fixed. Either the skew between a phase reference and the frame
       clock of the same PLL is bounded below 0.89 ns with a stated source,
       or the calibration is shown to take a static skew of 1 ns out.
     - ``make cdc-check`` on run C of ``runs/full-device-5.md`` (two failing
       end points, ``u_cal_l.sample_phase`` and ``u_cal_r.sample_phase``)
     - open

Faults found after the first layout
----------------------------------

These faults of the RTL and of the flow checks were found on the placed and
routed board. Each RTL fault has a test that fails on the RTL before its fix
(figures in ``runs/scan-end-first-accept.md`` and the commit messages). The
fixes of L1 to L7 were laid out together in run E of
``runs/full-device-6.md``, and that of L8 in run H of
``runs/full-device-7.md``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - L1
     - A ``SPY_START`` written while a playback crossing is played left the
       old pass's fetch in flight. The new pass played the previous entry
       again, then 1, 2 and on, and never entry 0.
     - moderate
     - The playback fetch moves to R+1, and a side copy selects entry 0
       when a start was written in R or R+1 or a run is armed.
     - ``make unit-spy-restart`` (24 restarts at each core cycle of a
       crossing, single and looping passes)
     - closed
   * - L2
     - While frame_l calibrates its frame edges move, and the whole IDLE
       message read 1 UI early is a data message of BCID 0 with a correct
       CRC, which the decision unit takes as this board's data.
     - serious
     - message_tx and readout_tx repeat frame A of their IDLE in every frame
       while the domain is not calibrated, as the held reset does.
     - ``make unit-clocks-idle`` (frame_l resets, setting writes and PLL L
       relocks, every bit offset, seeds 1 to 6); model test
       ``test_calibration_pattern_never_decodes_as_data``
     - closed
   * - L3
     - The end of a side scan released the calibration hold for one core
       cycle with the reference at the last scan position, so the side
       could recalibrate, flag its links and retrain them.
     - serious
     - The hold comes from a settled register per reference, set 33 core
       cycles after the stepper rests at the stored setting with no scan
       or restart pending, however the scan ends.
     - ``make unit-clocks-scan`` (hold watched at every frame edge, scans
       that end, give up and are aborted); case ``side_scan``
     - closed
   * - L4
     - The first accept served after the first BC reset that follows a core
       reset selected the crossing read in ``b + 1``, whose target still
       came from the count before the BC reset.
     - serious
     - The ring is ready from ``b + L0_DEPTH + 2``; the accept before is
       refused with a marker. The model follows the same rule.
     - cases ``first_accept_D_P`` (``READ_DELAY`` 30 to 33, ``L0_DEPTH``
       160 and 20, after power-on and two core resets)
     - closed
   * - L5
     - Accepts, BC resets and event-counter resets were taken while the
       clock monitor reported ttc lost, so the counters moved and a BC reset
       moved the local count.
     - serious
     - The command load is gated by the monitor's ttc-lost level through a
       synchronizer on the power-on reset.
     - case ``ttc_loss_commands``
     - closed
   * - L6
     - The crossing check held every "at most N ns" bound without the
       insertion skew, so the hand-off path was checked against 13.5 ns
       instead of 14.26 ns less setup and skew.
     - moderate
     - Only the ``flash_miso`` row is skew-free; the hand-off bound is
       14.26 ns with the setup from the routed SDF and the 1.0 ns skew.
     - ``make flow-selftest`` rows with hand-off paths of 13.4 and 13.2 ns;
       ``make cdc-check`` on run E (worst hand-off 5.565 ns)
     - closed
   * - L7
     - The fallback image was packed on nextpnr's exit status alone, without
       the sign-off report, the crossing check or the I/O timing check.
     - moderate
     - The fallback image routes the same seeds and passes the same three
       checks, and ``bitstream`` and ``flash-image`` read all their verdicts.
     - ``make flow-selftest`` rows (missing and failing verdicts, one-seed
       fallback, failing fallback crossing check); run E of both images
     - closed for the flow; the fallback image fails core like the field
       image
   * - L8
     - After a phase loss of core without a core reset (each edge of a core
       scan) the ring stayed ready, so an accept that selected a crossing of
       the gap, never read, was sent with the entry of an older crossing.
       The serializer also stood through the gap with IDLE words, so the
       event being sent was split and lost, and the queue waited while the
       ring went on being addressed.
     - serious
     - The readiness is cleared while ``core_phase_ok`` is 0 and is set
       again ``L0_DEPTH`` + 2 crossings after the next BC reset. The
       serializer sends a word in every crossing, also while the phase is
       lost.
     - ``make unit-readout`` (an 8-crossing and a 3-crossing gap with
       accepts every 20 crossings, a 500-crossing gap with a full
       derandomizer) and its planted faults ``phase_ready`` and
       ``phase_send``; model tests of the phase loss; case
       ``core_scan_accepts``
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
     - Only the successor of the cached sequence number runs. Any other
       sequence number runs nothing and is answered with status 3 and the
       last sequence number.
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
