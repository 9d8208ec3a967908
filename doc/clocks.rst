Clock and reset plan
====================

The board runs from one 40.08 MHz reference (``ref``). A DCSC picks the TTC
clock or, while it is lost, the board oscillator. Three PLLs lock to ``ref``
with a reference divider of 1 and an unshifted 40.08 MHz feedback, so every
output edge of each PLL sits at a fixed place in the crossing after every
lock. PLL L and PLL R make the edge clocks of the two sides and a shifted
phase reference each. PLL C makes the core clock and its own phase reference.
PLL E cleans the PHY's 125 MHz clock for the Ethernet transmitter. Each side
divides its edge clock by 3.5 in a CLKDIVF to get the frame clock, and a
small state machine slips that divider until the frame clock sits at the
phase that the specification states.

All of this lives in ``board_clocks``, together with the clock monitor and
the reset controller, which run on the oscillator. Every clock crossing, with
its method and the bound on its routed path, is listed in the
specification, "Clock crossings".

Clocks
------

.. list-table::
   :header-rows: 1

   * - domain
     - net
     - frequency
     - source
   * - ttc
     - ``ttc_clk``
     - 40.08 MHz
     - pin B11 (PCLKT0_0)
   * - osc
     - ``osc_clk``
     - 40.08 MHz
     - pin A10 (PCLKT0_1)
   * - ref
     - ``u_clocks.ref_clk``
     - 40.08 MHz
     - DCSC, CLK0 ttc, CLK1 osc
   * - edge, left
     - ``edge_bank7_clk``, ``edge_bank6_clk``
     - 280.56 MHz
     - PLL L CLKOP through one ECLKSYNCB per bank
   * - edge, right
     - ``edge_bank2_clk``, ``edge_bank3_clk``
     - 280.56 MHz
     - PLL R CLKOP through one ECLKSYNCB per bank
   * - frame_l, frame_r
     - ``frame_l_clk``, ``frame_r_clk``
     - 80.16 MHz
     - CLKDIVF DIV 3.5 on the bank 7 and the bank 2 edge clock
   * - core
     - ``core_clk``
     - 120.24 MHz
     - PLL C CLKOP
   * - eth_tx
     - ``eth_tx_clk``
     - 125 MHz
     - PLL E CLKOP from ``eth_clk125``
   * - eth_rx
     - ``eth_rxc``
     - 125 MHz
     - pin D11, used directly

An edge clock reaches only the I/O logic of its own bank, so each bank has
its own ECLKSYNCB and every link and output pair takes the edge clock of the
bank that the pin plan gives it. ``board_top`` holds that split in three
constants (4 links and 5 message pairs in bank 7, 4 links and the readout in
bank 2). A pin plan that moves a pair to the other bank must change them, and
packing fails if they disagree.

PLL settings
------------

We count phases in VCO cycles. A CPHASE of DIV - 1 is the unshifted output,
each further unit delays the output by one VCO cycle, and FPHASE adds eighths
of a VCO cycle. The feedback output CLKOS2 has zero shift, so it and every
unshifted output rise on the reference edge once the loop has locked.

.. list-table::
   :header-rows: 1

   * - PLL
     - site
     - VCO
     - CLKOP DIV, CPHASE
     - CLKOS DIV, CPHASE, FPHASE
     - CLKOS2 DIV, CPHASE
     - feedback
   * - L
     - X2/Y94 (LL)
     - 561.12 MHz
     - 2, 1
     - 14, 17, 4
     - 14, 13
     - ``INT_OS2``, CLKFB_DIV 1
   * - R
     - X124/Y94 (LR)
     - 561.12 MHz
     - 2, 1
     - 14, 17, 4
     - 14, 13
     - ``INT_OS2``, CLKFB_DIV 1
   * - C
     - X1/Y4 (UL)
     - 601.2 MHz
     - 5, 4
     - 15, 15, 2
     - 15, 14
     - ``INT_OS2``, CLKFB_DIV 1
   * - E
     - X125/Y4 (UR)
     - 625 MHz
     - 5, 4
     - not used
     - not used
     - CLKOP, CLKFB_DIV 1

Every PLL has CLKI_DIV 1. The sites are fixed by ``BEL`` attributes, because
each side's edge clocks can only come from the PLLs of that side.

The figures follow from the crossing T = 24.95 ns:

* PLL L and R. The VCO runs at 14 times the reference, 561.12 MHz, so one VCO
  cycle is one bit time (1 UI = 1.782 ns) and CLKOP /2 gives 280.56 MHz. The
  phase reference must rise 4.5 UI after the reference edge, which is 4 whole
  VCO cycles and 4 eighths, so CLKOS_CPHASE = 13 + 4 = 17 and
  CLKOS_FPHASE = 4. It is high for 7 UI and falls at 11.5 UI.
* PLL C. The VCO runs at 15 times the reference, 601.2 MHz (1.663 ns), and
  CLKOP /5 gives 120.24 MHz. A quarter core cycle is 8.317 / 4 = 2.079 ns,
  exactly 1.25 VCO cycles, so CLKOS_CPHASE = 14 + 1 = 15 and CLKOS_FPHASE = 2.
* PLL E. 125 MHz times 5 puts the VCO at 625 MHz, inside the 400 to 800 MHz
  range, and CLKOP /5 gives 125 MHz back.

nextpnr 0.11.1 accepts these settings without a warning. It neither checks
nor times the phase values, so they are verified only in simulation against
the primitive models.

Phase references
~~~~~~~~~~~~~~~~

The phase references are sampled as data. The ``*_phase`` register of each
side samples its reference at every frame edge. Frame edges fall on whole UI
after the reference edge, and the reference changes at 4.5 and 11.5 UI, so
every sample is 0.5 UI (0.89 ns) from a transition. Core samples PLL C's
reference at the three core edges of a crossing, 2.08 ns from its transitions
on each side.

These margins hold only if the route from the PLL output to the sampling
register is as long as the insertion delay of the sampling clock, to within
the margin. A trial layout routed a CLKOS to a fabric register in 2.8 to
4.2 ns through general routing, while nextpnr reports global clock insertion
as 0 ns. The crossing check must therefore measure both from the routed
design. If they differ by more than a few tenths of a nanosecond, the CLKOS
phase is moved by whole eighths of a VCO cycle (0.22 ns on L and R, 0.21 ns
on C) to centre the sample again.

Frame calibration
-----------------

The calibration is ``frame_phase_cal``, one per side on its frame clock. Let
``k`` be the position of the A edge after ``E0`` in UI (0 to 13). Because PLL C
and PLL L or R all lock with an edge on the reference edge, ``E0`` is the
reference edge itself. The A sample of the phase reference is 1 exactly when
``k`` is 5 to 11. A CLKDIVF slip delays the frame clock by one edge-clock
cycle and moves ``k`` by 2, and holding ``frame_a`` for one cycle swaps the
labels and moves ``k`` by 7.

.. list-table:: A samples of the two parity classes
   :header-rows: 1

   * - ``k``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
   * - A sample
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 0
     - 0

The odd positions hold four ones and the even positions three. The B sample
is always the complement of the A sample, so a plain sample shows 0, 1, 0, 1
at every one of the 14 positions and cannot place the clock. The sequence is:

#. After the frame reset ends, wait 64 frame cycles.
#. Slip 7 times and take the A sample after each slip. Each slip is a
   one-cycle ``clkdiv_alignwd`` pulse, and the CLKDIVF takes it on the rising
   edge. Every sample waits 8 frame cycles after its slip. Seven slips return
   the divider to its start.
#. Four ones mean the odd class. Three ones mean the even class, and the
   labels are swapped. Any other count restarts from step 1.
#. Take one A sample, then slip and sample until the sample turns from 0 to 1.
   This is ``k`` = 5 when slips move the edge later. Seven slips without the
   turn restart from step 1.
#. Slip 5 more times, which gives ``k`` = 5 + 10 = 15, that is 1. Had the
   divider moved the other way, the turn would be at 11 and five slips would
   also end at 1.
#. Check that the A sample reads 0 for 16 frame cycles, then assert
   ``phase_ok``. Any later A sample of 1 clears ``phase_ok`` and restarts from
   step 1.

The A edges then fall at ``E0`` + 1 UI and the B edges at ``E0`` + 8 UI, 1 UI
from the core edges at ``E0`` and ``E0`` + 4.67 UI. A calibration takes about
64 + 7 x 10 + 10 + 7 x 10 + 5 x 9 + 16 = 275 frame cycles in the worst case,
138 crossings.

``frame_a`` is 1 in the frame cycle that starts at an A edge. The link
receivers and the output serializers of the side take ``frame_a`` and
``phase_ok`` directly.

Clock monitor and DCSC
----------------------

The monitor counts ttc in a 4-bit Gray counter clocked by ttc and samples it
in osc through ``sync_bit``. It declares ttc lost when the count has not moved
for 4 osc cycles, which is 5 to 7 osc cycles after the last ttc edge.

.. list-table::
   :header-rows: 1

   * - event
     - MODESEL
     - SEL0
     - ``ttc_lost``
   * - running on ttc
     - 0
     - 0
     - 0
   * - loss seen
     - 1
     - 0
     - 1
   * - next osc cycle
     - 1
     - 1
     - 1
   * - ttc regular for ``TTC_STABLE`` osc cycles
     - 0
     - 1
     - 1
   * - 4 osc cycles later
     - 0
     - 0
     - 1
   * - 64 osc cycles later and PLL C locked
     - 0
     - 0
     - 0

On a loss the DCSC becomes a plain multiplexer before the select moves,
because a glitch-free switch would wait for an edge of the stopped clock. On
the way back the glitch-free mode returns first, while osc is still selected,
and the select follows, so the PLLs see no short pulse. The 64 osc cycles let
the PLLs drop lock on the phase step before the monitor looks for PLL C's
lock. A ttc that stops again during the return sends the monitor straight back
to osc.

ttc counts as regular in a window of 40 osc cycles when it advanced by 39 to
41. Each regular window adds 40 osc cycles to the stable time and an irregular
window clears it, so with the default ``TTC_STABLE`` of 256 the switch back
comes 280 to 319 osc cycles (7.0 to 8.0 us) after ttc returns.
``TTC_STABLE`` passes from core through ``sync_static``.

SEL1 is tied low. The DCSC model takes SEL0 as the select and rejects SEL1
high, so the wiring follows the model.

The monitor also counts the lock losses of the four PLLs and the ttc losses
in 32-bit counters. On a snapshot request toggle it copies them to static
registers and answers with its done toggle, which copies the request level
and so never falls out of step.

Resets
------

The reset controller runs on osc and builds every request in a register, so
the asynchronous input of each ``sync_reset`` never glitches. Each reset
asserts at once and releases on the third edge of its own clock.

.. list-table::
   :header-rows: 1

   * - reset
     - clock of release
     - asserted by
   * - ``rst_osc``
     - osc
     - power-on
   * - ``rst_por``
     - core
     - power-on
   * - ``rst_core``
     - core
     - power-on, PLL C unlocked, ``RESET.core`` (16 osc cycles)
   * - ``rst_frame_l``
     - frame_l
     - power-on, PLL L unlocked, ``RESET.frame_l``
   * - ``rst_frame_r``
     - frame_r
     - power-on, PLL R unlocked, ``RESET.frame_r``
   * - ``rst_eth_tx``
     - eth_tx
     - power-on, PLL E unlocked, ``RESET.eth``
   * - ``rst_eth_rx``
     - eth_rx
     - power-on, ``RESET.eth``
   * - CLKDIVF RST, left and right
     - (osc register)
     - power-on, PLL L or R unlocked

Points to note:

* The power-on reset is a counter of 256 osc cycles (6.4 us). The counter,
  its done flag and the flag that frees the ttc counter are the only registers
  of the board with intended power-on values, set by the device configuration.
  The ttc counter leaves reset halfway through, so the monitor never sees a
  stopped count when it starts.
* ``RESET.core`` reaches osc as a toggle, because a one-cycle core pulse
  could be missed and core is reset by the result. The frame and Ethernet bits
  are levels.
* The lock levels pass ``sync_bit`` into osc, so a lock loss asserts the
  domain reset about 3 osc cycles (75 ns) later.
* The IDDR71B gearboxes share the reset of their frame domain. The ODDR71B
  gearboxes are never reset, because their reset drives the pairs low, and
  the outputs must carry the IDLE word that ``message_tx`` keeps selected
  through a reset of frame_l.
* A reset of frame_l or frame_r restarts the calibration of that side from
  wherever the divider is. The divider itself is reset only while its PLL is
  unlocked, so a relock starts it at a new random position.
* ``rst_core`` and ``rst_por`` reach the link slices through one register a
  side and one in the slice, and the middle of core through two, so every
  slice leaves reset in the same cycle as the middle, two core cycles after
  the reset controller. The Ethernet port, the flash controller and the host
  port take the core reset after the middle's two registers as well. Each
  stage is set by its input at once and clears on the clock, so a reset
  asserts without a clock.

Frame clock watch
-----------------

A frame clock can stop while its PLL still reports lock and its reset is
released. The buffers of that side then keep entries that match the target
again 256 crossings later, so ``board_core`` watches both frame clocks. Each
frame domain flips a toggle in every frame cycle. The toggle is reset by
``rst_por`` only, so it keeps running through a reset of its own domain.
Core takes it through a two-flop synchronizer (``u_toggle_sync``) and drops
the side status of a side whose synchronized toggle has not changed for
4 core cycles (``g_watch``). The side comes back as soon as the toggle moves
again, and the side hold of 32 crossings follows.

A running frame clock changes the synchronized toggle at least every second
core cycle (12.475 ns against 8.317 ns), so it never stays still for 4. The
side status falls within 8 core cycles of the last frame edge, and the first
flagged word follows within 12 (specification, "Side status").

The toggle flip-flops are released by ``rst_por`` on the core clock and not
on their frame clock. A release close to a frame edge can only delay the
first flip by one frame cycle, and the side is down then anyway until its
PLL locks and its phase is calibrated.

The top-level case ``side_loss``, which is being written, stops a side with
its lock and reset good. No unit test does so yet. The unit test of
``board_core`` stops a side together with its lock and reset.

Undefined output window
-----------------------

While PLL L is out of lock its CLKDIVF is held in reset, the frame clock
stops and the ODDR71B outputs hold their last level. The window runs from the
loss of lock until the frame reset is released after the new lock and the
calibration has asserted ``phase_ok``:

* lock seen in osc and requests released, about 3 osc cycles, then 3 frame
  cycles of reset release,
* the calibration, at most about 138 crossings,
* plus the lock time of the PLL itself.

The message outputs then send IDLE until core has passed a BC reset marker,
as the specification says. On a ttc loss the loss is declared 5 to 7 osc
cycles after the last ttc edge, and the PLLs relock on osc, so the same
window follows every switch. We have not measured the lock time of the real
PLL. The models lock after 64 regular reference cycles (1.6 us).

Verification
------------

The unit test ``tests/unit/clocks`` runs ``board_clocks`` on the primitive
models (EHXPLLL, DCSC, ECLKSYNCB, CLKDIVF). Each seed draws the oscillator's
phase and offset (up to 50 ppm) and the CLKDIVF start positions, and runs the
power-on, a register reset of each domain alone, and three ttc outages with
ttc coming back at a new phase. It checks:

* the four locks and every reset release, and that ``rst_por`` never returns,
* that every A edge of both sides falls at the reference edge + 1 UI (within
  0.25 UI) and that a core edge falls on every reference edge, after power-on,
  each reset and each relock,
* that each reset asserts only its own domain and that the core pulse lasts
  16 osc cycles,
* the switch to osc within 10 osc cycles as a plain multiplexer, the glitch-free
  return after ``TTC_STABLE`` osc cycles with no pulse shorter than T/3 on
  ``ref``, and the counts in the snapshot (one ttc loss and two lock losses of
  L, R and C per outage, none of E),
* that the samples alternate before every calibration, and that choosing the
  frame whose sample reads 0 as A would land at several different positions.

``make unit-clocks`` runs 24 seeds in Verilator and 2 in Icarus, and a summary
checks that all seven CLKDIVF start positions were drawn on each side.
``make unit-clocks-mutants`` plants six faults in copies of the RTL (four
final slips instead of five, no label swap, a glitch-free switch on loss, a
core pulse of 8 cycles, a return to ttc without the stable time, a loss after
one still cycle) and fails unless the unit test catches each one.

.. list-table:: Results
   :header-rows: 1

   * - run
     - result
   * - ``make unit-clocks``, 26 runs
     - 4812 passed, 0 failed; 208 calibration starts per side, all seven start positions drawn
   * - ``make unit-clocks-mutants``
     - all six faults caught
   * - nextpnr 0.11.1 place and route of ``board_top``, seed 1
     - DCSC output routed on a global into the three PLLs, four ECLKSYNCB promoted to
       the bank 7, 6, 2 and 3 edge clocks, no warning. osc, ttc, frame_l, frame_r and
       eth_tx meet their clocks
   * - ``make clocks-lint``
     - clean
   * - ``make clocks-synth``
     - 275 LUT4, 125 CCU2C, 577 flip-flops for ``board_clocks``

The unit test does not cover the routed delays of the phase references, the
real PLL lock time or a ttc that returns within 1 ns of the oscillator's
phase, where the model PLL keeps its lock and follows the step.

Phase scan
~~~~~~~~~~

``tests/unit/clocks/tb_phase_scan.sv`` runs ``board_clocks`` on the primitive
models with an insertion offset on all three phase references (the DCCA
offset below). Each run powers up, reads the crossing phase (the A edge of
each side in UI after the reference edge, and the core edge that samples 1),
checks the register node (one ack within ``NODE_LATENCY_MAX``, ``err`` on
unmapped and read-only addresses, refused starts, no answer outside the
window), checks both Ethernet counts within 2 of their expected values (the
test receive clock runs at 126.6 MHz), scans all three references, and checks:

* that the core sample pattern in ``PHASE_SCAN`` holds as many ones as the
  core edges that sample 1, before and after the scans,
* that the core has a phase before the scans when the offset is within
  ±2,000 ps and none beyond ±2,160 ps, and a phase after them in every run,
* that each scan ends centred and stores the halfway setting,
* that the stored core setting cancels the offset within 1.2 steps, so the
  window found is the one of the static phase,
* that the sampling margin is at least 0.36 UI on the sides and at least
  2.08 ns less 1.2 steps in core,
* that the crossing phase after the scans equals the one before them,
* that a written setting moves the core reference by exactly its steps,
* that a write acked in the cycle before a core reset is answered once
  without ``err`` at the branch register (a power-on register in the
  testbench) and still restarts the left calibration, and that a write cut
  by a core reset one cycle earlier is not answered and changes nothing,
* that after each of six relocks (three ttc outages) the crossing phase is
  the same and the margins are still centred.

With ``+write_sides=N`` both side settings are written with ``N`` instead of
scanned. The run then checks that both calibrations restart, and that the A
edges after each relock equal those after the write.

Every side scan also watches the hold of that side's frame calibration
(``hold`` of ``frame_phase_cal``) at each frame edge. It must be asserted from
the first falling edge of ``PHASESTEP`` in the scan to the last, and for the
32 core cycles after it that a scan step is given to settle, and
``frame_phase_ok`` of the side must not fall. With ``+scan_end`` a run does
only this after power-on: three scans of each side, each started from
another core edge after a reference edge, three scans that give up (cause 2)
because the samples seen by ``phase_scan`` are forced to the record, and three
scans aborted by a 16-cycle core reset forced after each core edge. Each
must leave the setting as it was, and the crossing phase of both sides must
be the same as before.

``make unit-clocks-idle`` runs the clock unit with ``message_tx`` and the
output serializer models through frame_l resets, ``PHASE_SETTING_L`` writes
and PLL L relocks, on seeds 1 to 6. It decodes the message pins at every bit
offset from the start of each calibration to its last divider slip, and at
the calibrated phase until the marker, and fails on any data message with a
correct CRC.

``make unit-clocks-scan`` runs it at offsets of −3,500, −2,500, −1,800,
−1,350, −950, −500, 0, 500, 950, 1,350, 1,800, 2,500 and 3,500 ps, with
``+scan_end`` at −1,350, 0 and 950 ps, once at 700 ps with
``+pll_keep_dynamic_phase``, once at −880 ps with ``+write_sides=-3``, and
once in Icarus at −950 ps with two relocks. Every run goes to its end, and
the summary judges each log by its closing line. At
±2,500 and ±3,500 ps the core reference starts outside its window. At
−880 ps the power-on calibration at setting 0 finds A edge 1 with 0.011 ns of
margin, while the written setting of −3 steps gives A edge 0.
``make unit-clocks-mutants`` plants four more faults for this test (a seek
downward only, no calibration restart, the restart request and the node
answer each cleared by a core reset), and all fourteen faults are caught.

.. list-table:: Results
   :header-rows: 1

   * - run
     - result
   * - ``make unit-clocks-scan``, 19 runs with the hold checks, RTL of ``1999e20``
     - 3,965 passed, 0 failed
   * - the same 19 runs on the RTL of ``e75cdde``, before the settled register
     - 3,838 passed, 126 failed in 18 of the 19 runs, 25 s without the builds (run record "Scan endings and the first accept after a BC reset")
   * - the same test on the RTL before the restart, the seek and the answer on power-on
     - fails at ±2,500 and ±3,500 ps (16 or 17 failed: no core sample pattern,
       the core scan ends with cause 1, no core phase after it, the acked write
       answered by no ack) and at −880 ps with ``+write_sides=-3`` (11 failed:
       no calibration restart, A edge 1 after the write and 0 after each relock)
   * - ``make unit-clocks``, 24 + 2 seeds
     - 4,838 passed, 0 failed, all seven start positions drawn on each side
   * - ``make unit-clocks-mutants``
     - all fourteen faults caught, about 7 minutes
   * - ``make prim-test``
     - 84 passed, 0 failed, about 8 minutes
   * - ``make flash-model-test``
     - 26 passed in each simulator, the planted fault caught
   * - ``make clocks-synth``
     - 838 LUT4, 251 CCU2C, 1,125 flip-flops for ``board_clocks`` (RTL of ``1999e20``)
   * - ``make clocks-ooc`` (``phase_scan`` alone, seeds 1 to 3, RTL of ``1999e20``)
     - 196.5, 191.7 and 189.5 MHz against 160 MHz

.. list-table:: Core scan from outside the window
   :header-rows: 1

   * - offset (ps)
     - core phase before
     - core edges (steps)
     - core setting
     - core margin after (ns)
     - scan time (us)
   * - −3,500
     - none
     - 7 and 26
     - 16
     - 1.906
     - 36.7
   * - −2,500
     - none
     - 3 and 22
     - 12
     - 2.074
     - 25.3
   * - 2,500
     - none
     - −22 and −3
     - −12
     - 2.074
     - 25.3
   * - 3,500
     - none
     - −26 and −7
     - −16
     - 1.906
     - 34.5

.. list-table:: Margins before and after the scans (ns, left side and core)
   :header-rows: 1

   * - offset (ps)
     - side before
     - side after
     - core before
     - core after
     - A edge (UI)
   * - −1,800
     - 0.873
     - 0.873
     - 0.279
     - 1.943
     - 0
   * - −950
     - 0.059
     - 0.832
     - 1.129
     - 1.961
     - 0
   * - 0
     - 0.891
     - 0.891
     - 2.079
     - 2.079
     - 1
   * - 950
     - 0.059
     - 0.727
     - 1.129
     - 1.961
     - 2
   * - 1,800
     - 0.873
     - 0.873
     - 0.279
     - 2.008
     - 2

The unit test has no ``ttc_unit``, so it reads the core phase from the
samples of the reference itself. The disturbance of a core scan to
``core_phase_ok`` is not simulated, and nothing here has run on a board.

``PHASEDIR``, ``PHASESTEP`` and ``PHASELOADREG`` are asynchronous inputs of
the PLLs. Only their pulse widths and the order of their edges matter, and
these are whole core cycles.
