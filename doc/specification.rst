Selection board specification
=============================

The board receives one validated cluster per crossing on each of 14 front-end
links, aligns the 14 words on their BCID, translates each local address to a
14-bit cell address, selects the highest-energy electron, photon and local
pi0 candidate, sums the transverse energy and the SPD hits, and sends a
126-bit decision message at a fixed latency. Every crossing is also kept in
an L0 buffer for readout on an L0 accept. The device is an LFE5U-85F, speed
grade 8, CABGA381.

This note fixes the formats, timing and rules that the RTL, the reference
model and the testbench share. The ports and registers are in the interface
note, the pins in the pin plan.

Clock and time units
--------------------

We count time in three units that all divide one crossing exactly.

.. list-table::
   :header-rows: 1

   * - unit
     - value
     - use
   * - crossing (T)
     - 24.95 ns (40.08 MHz); 24.9501 ns in simulation
     - BCID, latency
   * - bit time (UI)
     - T/14 = 1.782 ns (561.12 Mb/s)
     - serial links, edge clock half period
   * - frame cycle
     - T/2 = 7 UI = 12.475 ns (80.16 MHz)
     - frame_l, frame_r
   * - core cycle
     - T/3 = 8.317 ns (120.24 MHz)
     - core

The simulation crossing of 24.9501 ns divides by 2, 3, 7, 14 and 15 in
femtoseconds, so no clock of the testbench accumulates rounding drift. It is
0.04 ppm off 40.08 MHz.

Every domain marks the first cycle of a crossing. In core the crossing phase
``ph`` is 0, 1 or 2; ``E0`` is the core edge that starts a crossing, and it
is the core edge nearest after the reference edge that PLL C locks to. In a
frame domain the two frames of a crossing are called A (first) and B.

Link word
---------

Each link is two LVDS pairs at 561.12 Mb/s. A pair carries 14 bits a
crossing, in two 7-bit frames. Pair 0 carries word bits 27 to 14 and pair 1
bits 13 to 0. Within a pair the most significant bit is sent first, so the
first frame of pair 0 is bits 27 to 21 and its second frame bits 20 to 14.

.. list-table:: Data word
   :header-rows: 1

   * - bits
     - field
   * - 27:20
     - transverse energy ``E``
   * - 19:18
     - type: 0 electron, 1 photon, 2 local pi0, 3 IDLE
   * - 17:14
     - BCID low byte, bits 7:4
   * - 13:6
     - local address ``A``
   * - 5:2
     - BCID low byte, bits 3:0
   * - 1
     - SPD hit
   * - 0
     - parity, even over the 28 bits (the XOR of all 28 bits is 0)

The energy and the local address each open a frame (pair 0 frame A is
``E[7:1]``, pair 1 frame A is ``A[7:1]``). An IDLE word uses these two fields
for the alignment pattern and the cable label, and its kind follows the
parity of its own BCID byte:

.. list-table:: IDLE words (type 3, SPD bit 0)
   :header-rows: 1

   * - kind
     - BCID byte
     - ``E`` (27:20)
     - ``A`` (13:6)
   * - alignment
     - odd
     - ``K_E`` = 0xE4
     - ``K_A`` = 0x1B
   * - label
     - even
     - cable label ``L``
     - ``~L``

``K_E[7:1]`` is the 7-bit Barker sequence 1110010 and ``K_A[7:1]`` its
complement, so each pair opens every alignment IDLE with a fixed 7-bit frame
that matches none of its own shifts in more than four places. A type-3 word
with any other content is a type error. Cable labels 0xE4 and 0xE5 are
never assigned, because their label words would open with the alignment
frame in every crossing and the slip search would reject the right
candidate.

Every word carries its BCID byte. The BCID counts 0 to 3,563, so the byte
steps from 235 to 0 at the orbit wrap. The validation card sends IDLE in
every crossing without a cluster and for the whole abort gap (the last 119
crossings of the orbit), and sends only IDLE for 4,096 crossings after any
restart of its transmitter.

PRBS mode
~~~~~~~~~

For qualification the front end replaces the words with a PRBS-7
(x\ :sup:`7` + x\ :sup:`6` + 1) stream on each pair. In PRBS mode each pair
returns to the delay tap of its last eye scan (64 if it has none). Once the
tap is still, the checker synchronizes when four consecutive frames follow the
sequence predicted from the frame before, and then counts every bit that
differs from the sequence it predicts. Four consecutive frames with errors
mean a lost sequence (a slipped bit or a restarted front end). They are not
counted, and the checker synchronizes again. It counts nothing while
unsynchronized, so a pair that receives no sequence counts nothing. A link
in PRBS mode is flagged lost and leaves the mode only through a fresh
training from IDLE.

Link receiver
-------------

Capture
~~~~~~~

Each pair passes a DELAYF (128 taps, about 25 ps each) into an IDDR71B on
the edge clock of its side. The IDDR71B delivers 7 bits every frame cycle.
ALIGNWD on the IDDR71B moves the word boundary by one bit.

Training
~~~~~~~~

Training starts after the frame domain of the side has been calibrated (see
Clocks) and runs for each pair on its own, then for the link as a whole:

#. Set the delay tap to 64.
#. Slip search. For each of the 7 bit positions and each of the 2 frames,
   watch the candidate frame A for 64 crossings. The candidate is taken when
   it shows the pair's alignment frame (``K_E[7:1]`` on pair 0, ``K_A[7:1]``
   on pair 1) in at least 8 crossings and in two consecutive crossings at
   most once (alignment IDLE words only fall on odd BCIDs, and a cluster next
   to one repeats the frame by chance once in 128). A slip whose two frames
   have each shown the pattern less than twice in the first 32 crossings is
   dropped there. When all 14 candidates fail, the tap moves by 32 (64, 96,
   32, 0 in turn) and the search repeats.
#. Eye scan. From the tap of the found candidate, step the tap up by 4 taps
   at a time, counting over 16 crossings the alignment IDLE words whose
   frame A differs from the pattern. The first step that shows an error, or
   tap 127, is the upper edge. Then the same downwards for the lower edge, or
   tap 0. Set the tap to the middle of the two edges, rounded down.
#. Word check. With both pairs placed, the 28-bit words must pass the parity,
   type and BCID sequence checks in 32 consecutive crossings, and at least 4
   of them must be label IDLE words. Any failure restarts the slip search
   from the next candidate of the pair whose frame A last failed, or from
   pair 0. After two restarts of the same pair in a row the other pair is
   restarted instead. A label that mimics the alignment frame at another
   slip puts one pair on the wrong crossing parity, and the evidence then
   points at the good pair at every failure.
#. Label check. A label IDLE word whose ``L`` differs from the link's
   expected label (register ``LINK_CTRL.label``) moves the link to the
   ``label_error`` state, in which it stays flagged and keeps checking. The
   link locks once 4 consecutive label words carry the expected label.

The two pairs of one cable must be skewed by less than half a frame
(3.5 UI). Training completes within 4,096 crossings of a stream in which at
least a quarter of the crossings are alignment IDLE words.

Checks when locked
~~~~~~~~~~~~~~~~~~

Every word of a locked link is checked for parity, type code and BCID
sequence. The receiver keeps a 12-bit BCID count. Until it has seen an orbit
wrap it accepts a byte equal to the previous byte plus 1 modulo 256, or 0
after 235, which sets the count to 0. From then on the expected byte is the
low byte of the count plus 1 modulo 3,564. A word that fails a check is
flagged at once and counted by kind, and the expected count still advances
by one, so one bad word never resynchronizes the count to garbage.

Lock is lost after 4 consecutive failing words, after 32 failing words
within any 256 crossings, or on a label error. After the loss every entry is
flagged and the link retrains from step 1 without affecting any other link.
A dead or noisy link therefore reads as zero energy from its first failing
word. The only leak is a random word that passes parity and the BCID check
by chance (about 1 in 512), and it cannot last past lock loss.

Realignment buffer
------------------

Each link has a 16-entry buffer in distributed RAM, written in its frame
domain once per crossing and read in core. An entry holds the 28-bit word
and a ``good`` bit (link enabled, locked, not in PRBS mode, word passed its
checks). A locked link writes the entry of every crossing at the slot of
its expected BCID count (``count mod 16``), whether the word passed its
checks or not, so a garbage BCID byte never overwrites a slot that is still
to be read. After a loss of lock the address keeps counting and every entry
has ``good`` = 0, so every slot is rewritten within 16 crossings.

Read
~~~~

Core reads all 14 buffers at the target crossing ``t`` in the order below.
Each buffer has a second read port on a copy of the BCID bytes, so that both
bounds of the lag window are judged at the same core edge. The read delay register ``D`` (core cycles) places
the first read at core cycle ``3t + D`` of the local count, where cycle
``3b + ph`` is phase ``ph`` of local crossing ``b``. So ``t = b - floor(D/3)``
at phase ``D mod 3``. All BCID arithmetic is modulo 3,564, and the byte
compared is the low byte.

.. list-table::
   :header-rows: 1

   * - cycle
     - slot read
     - result
   * - R
     - ``t mod 16``
     - entry of crossing ``t``, valid when ``good`` = 1 and its BCID byte is the byte of ``t``
   * - R+1
     - ``(t + lag_lo) mod 16``
     - ``ahead_lo``: the entry's BCID byte is the byte of ``t + lag_lo``
   * - R+1, byte port
     - ``(t + lag_hi + 1) mod 16``
     - ``ahead_hi``: the slot's BCID byte is the byte of ``t + lag_hi + 1``

With the two bounds read at different edges, a link whose write lands
between them would show a lag of ``n`` to the first read and ``n + 1`` to the
second, and no one-wide window would hold it. A simulation of the first
integrated board showed exactly this on every link.

The link is inside its lag window when ``ahead_lo`` = 1 and ``ahead_hi`` = 0,
which says that the newest crossing written lies between ``t + lag_lo`` and
``t + lag_hi``. Commissioning sets ``lag_lo`` = ``lag_hi`` to the measured
lag of each link (0 to 7). A link outside its window, as a front end that
took the BC reset a crossing early, is flagged for that crossing and its lag
error counter increments. A BCID mismatch at the target read is flagged and
counted as a read mismatch.

Side status
~~~~~~~~~~~

Core keeps, for each side, a ``side_ok`` bit synchronized from that frame
domain's reset and its PLL lock. While it is 0, and for 32 crossings after it
returns to 1, every link of that side reads as flagged. This covers the case
of a stopped domain whose buffer still holds unflagged entries: their BCID
bytes repeat every 256 crossings and would otherwise pass both checks.

Read delay and lag
~~~~~~~~~~~~~~~~~~

The slot of crossing ``t`` is rewritten no sooner than 12 crossings after its
write (3,564 mod 16 is 12, at the orbit wrap). The write must be readable at
the read of cycle R, so ``D`` and the link delays must satisfy

  write of the latest link + 4.5 ns <= read at R < write of the earliest link + 12 T.

Commissioning finds the smallest ``D`` at which no link shows a read
mismatch and sets ``D`` one core cycle higher, which leaves at least one core
cycle (8.3 ns) for the write-to-read path in the routed design. It then
steps ``lag_lo`` = ``lag_hi`` from 0 to 7 and keeps, for each link, the value
at which its lag error counter stays still.

Cell path
---------

Each link has an address table of 256 entries by 36 bits in one PDPW16KD
(one write port, one read port):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 13:0
     - cell address
   * - 14
     - enable
   * - 35:15
     - neighbour data, reserved for the field upgrade, zero in this image

An entry is used only when its enable bit is set, so an unloaded table masks
every cell. The read port serves the lookup of the crossing in cycle R+1
(address latched) and control reads in the other cycles. A control write
goes through the write port. A lookup and a write of the same entry in the
same core cycle return the new value (write bypass), so the order between a
table write and a lookup is fixed by the cycle of the write commit.

The occupancy histogram (256 bins by 32 bits per link, counted before the
mask) shares the same schedule. It is not built in this image.

Selection
---------

A link's word for crossing ``t`` falls in exactly one class:

.. list-table::
   :header-rows: 1

   * - class
     - condition
   * - flagged
     - ``good`` = 0, read mismatch, outside the lag window, side not ok, or link disabled
   * - idle
     - not flagged and type 3
   * - masked
     - not flagged, not IDLE, and the table entry's enable bit is 0
   * - cluster
     - otherwise

Only cluster words take part in the selection. For each type (electron,
photon, local pi0) a tree reduces the 14 candidates of that type to one by
energy, and on equal energy the lower link wins. A word of another type, or
not a cluster, enters the tree as energy 0. A winner of energy 0 is reported
as an all-zero candidate field. Each of the four tree levels (14, 7, 4, 2, 1)
has its own register stage.

The energy sum adds the energies of all cluster words of any type. If any of
them has energy 255 the sum is 4,095, otherwise it is the plain sum (at most
14 x 254 = 3,556, which fits in 12 bits). The SPD count is the number of
cluster words with the SPD bit set. IDLE, masked and flagged words never
contribute to the sum, to the 255 test or to the SPD count, whatever their
type. The lost count is the number of flagged links.

Decision message
----------------

The message is 126 bits, sent on 9 pairs with the same electrical format as
the links. Pair ``k`` carries message bits ``125 - 14k`` down to
``112 - 14k``, most significant first.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 125:124
     - frame code: 2'b10 data, 2'b01 IDLE
   * - 123:116
     - BCID low byte of crossing ``t``
   * - 115:94
     - electron: energy (115:108), cell address (107:94)
   * - 93:72
     - photon, same layout
   * - 71:50
     - local pi0, same layout
   * - 49:28
     - global pi0, reserved for the field upgrade, zero in this image
   * - 27:16
     - energy sum
   * - 15:12
     - SPD count
   * - 11:8
     - lost count
   * - 7:0
     - CRC-8 over bits 125:8

The CRC uses the polynomial x\ :sup:`8` + x\ :sup:`2` + x + 1 (0x07), an
initial value of 0, no reflection and no final XOR, taken over bits 125 down
to 8 in that order. The IDLE message is frame code 2'b01 with every other
field 0 and its CRC, a constant.

The board sends the IDLE message:

* while the clock monitor reports ttc lost,
* after a reset of core until a BC reset has been taken, for every crossing
  read before that BC reset,
* after a reset of frame_l until core has passed it the marker of a BC reset,
* while frame_l is not calibrated.

The output register that selects the IDLE message is not cleared by the
lock-driven reset, so the pins carry IDLE whenever frame_l runs and is
calibrated. While frame_l is held in reset with its clock running, every
pair repeats frame A of the IDLE message, which carries the IDLE frame code
in every frame and never forms a data message. While PLL L
is out of lock the frame clock stops and the pins hold their last state.
This window is undefined. It lasts from the loss of lock until the lock time
of the PLL plus the calibration of frame_l (under 1,024 crossings after lock).

Timing of the trigger path
--------------------------

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - domain
     - edge
   * - bit 13 of the pair's word sampled, frame B leaves the IDDR71B
     - frame
     - S
   * - word register, checks
     - frame
     - S + 1 frame
   * - buffer write
     - frame
     - S + 2 frames (W)
   * - buffer read of crossing ``t``
     - core
     - R = cycle ``3t + D``
   * - table address, BCID compare, lag window reads
     - core
     - R+1
   * - table data
     - core
     - R+2
   * - candidates
     - core
     - R+3
   * - tree levels, sums
     - core
     - R+4 to R+7
   * - message fields
     - core
     - R+8
   * - CRC
     - core
     - R+9
   * - upgrade crossing (plain delay in this image)
     - core
     - R+10 to R+12
   * - hand-off register
     - core
     - first ``E0`` at or after R+12
   * - captured by frame_l, frame A bits to the ODDR71B inputs
     - frame_l
     - ``E0`` + 8 UI (frame B edge)
   * - first message bit at the pins
     - frame_l
     - ``E0`` + 22 UI

The upgrade crossing is a real delay of three core cycles in the shipping
and the fallback image. The global pi0 selection replaces it with its own
logic, so every image sends its message on the same crossing.

Latency
~~~~~~~

Arrival is the first bit of a word at the input pins and departure the first
bit of the message at the output pins. The worst case takes the latest link
4 crossings after the earliest one, the largest delay tap, and the arrival
phase that just misses a frame edge and then a core edge.

.. list-table::
   :header-rows: 1

   * - step
     - UI, worst
   * - last bit sampled and frame B out (S), from the latest link's first bit
     - 22.3 (13.5 bits, 1.8 delay taps, 7 frame quantization)
   * - to the buffer write W
     - 14
   * - to a clean read plus one core cycle of margin
     - 9.3
   * - read to message ready (12 core cycles)
     - 56
   * - to the hand-off edge ``E0``
     - 9.3 (worst together with the read quantization: at most 14 from W plus margin)
   * - to the first bit at the pins
     - 22
   * - total from the latest link
     - 131 UI = 9.4 T
   * - total from the earliest link (4 crossings of skew)
     - 13.4 T

The limit is 14 crossings, so the worst case leaves about 0.6 crossing. The
best arrival phase saves up to one crossing of quantization (about 12.4 T).
The testbench measures both. Because the departure is a fixed time after
``E0`` of a fixed local crossing, the latency depends only on ``D``, the link
delays and the BCID preset, never on reset or lock history.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
   * - ttc
     - 40.08 MHz
     - TTC receiver, bank 0 clock pin
   * - osc
     - 40.08 MHz
     - board oscillator, bank 0 clock pin, always running
   * - ref
     - 40.08 MHz
     - DCSC of ttc (CLK0) and osc (CLK1)
   * - edge_l, edge_r
     - 280.56 MHz
     - PLL L, PLL R CLKOP
   * - frame_l, frame_r
     - 80.16 MHz
     - CLKDIVF (DIV 3.5) of each edge clock
   * - core
     - 120.24 MHz
     - PLL C CLKOP
   * - eth_tx, eth_rx
     - 125 MHz
     - PLL E from the PHY's 125 MHz clock, and the PHY's receive clock
   * - jtck
     - up to 25 MHz
     - JTCK of the user JTAG (JTAGG), for the JTAG register bridge

PLL settings
~~~~~~~~~~~~

Every PLL on ref has CLKI_DIV 1 and takes its feedback from an unshifted
40.08 MHz output (CLKOS2) with CLKFB_DIV 1. The loop then pins that output,
and with it every output of the PLL, to the reference edge at every lock. A
feedback taken from the core clock with CLKFB_DIV 3 would let the lock settle
on any of three core edges.

.. list-table::
   :header-rows: 1

   * - PLL
     - VCO
     - CLKOP
     - CLKOS (phase reference)
     - CLKOS2 (feedback)
   * - L, R
     - 561.12 MHz
     - /2, 280.56 MHz
     - /14, 40.08 MHz, shifted by 4.5 UI
     - /14, 40.08 MHz
   * - C
     - 601.2 MHz
     - /5, 120.24 MHz
     - /15, 40.08 MHz, shifted by a quarter core cycle (2.08 ns)
     - /15, 40.08 MHz

Crossing phase of core
~~~~~~~~~~~~~~~~~~~~~~

The phase reference of PLL C rises 2.08 ns after ``E0`` and falls 12.475 ns
later, so it is sampled as 0, 1, 0 at phases 0, 1, 2 with 2.08 ns of margin
on each side. After every lock, and after every core reset, core samples it
for 8 crossings, loads ``ph`` from the single 1 (phase 1), and asserts
``core_phase_ok``. A sample pattern other than one 1 in three is an error
that restarts the calibration and is counted.

Phase of the frame clocks
~~~~~~~~~~~~~~~~~~~~~~~~~

CLKDIVF starts at any of seven positions of the edge-clock half period (1 UI
apart), and the frame domain does not know which frame is A. Sampling the
side's phase reference at every frame edge always gives 0, 1, 0, 1, because
the frame edges are exactly half a reference period apart, so the samples
alone cannot show the position. We therefore slip the divider and watch how
the sample of the frame labelled A changes.

Let ``k`` be the position of the A edge after ``E0`` in UI (0 to 13). The
phase reference of the side rises at 4.5 UI and falls at 11.5 UI, so the A
sample is 1 exactly when ``k`` is 5 to 11, and every sample is at least
0.5 UI from a transition. One CLKDIVF ALIGNWD slip moves ``k`` by 2.
Swapping the A and B labels moves ``k`` by 7. The calibration:

#. After lock, wait 64 frame cycles, then take the A sample after each of 7
   slips (each sample after 8 frame cycles of settling). Seven slips visit
   all positions of one parity class. The odd class gives four ones, the
   even class three.
#. For the even class, swap the A and B labels, which makes the class odd.
#. Slip until the A sample turns from 0 to 1. Then ``k`` is 5.
#. Slip 5 more times. Then ``k`` is 1, the stated phase: A edges at
   ``E0`` + 1 UI and B edges at ``E0`` + 8 UI, 1 UI away from the nearest
   core edge.
#. Check that the A samples read 0 for 16 frame cycles, assert
   ``frame_phase_ok`` and release the link receivers of the side.

The calibration runs after every lock and every reset of the frame domain.
Any later change of the A sample clears ``frame_phase_ok`` and restarts it.

Phase adjust of the references
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The samples of the phase references are only as good as the match between
the route of each CLKOS and the insertion of the clock that samples it.
nextpnr counts every global as 0 ns, so the real offset is known only once a
board is measured. We therefore move each reference at run time with the
dynamic phase ports of its PLL and find the sampling window on the board
with a commissioning scan.

Each of PLL L, R and C has ``DPHASE_SOURCE "ENABLED"`` and ``PHASESEL`` tied
to 0, which selects CLKOS. One step moves CLKOS by an eighth of a VCO cycle:

.. list-table::
   :header-rows: 1

   * - PLL
     - step
     - sampling window of the scan
   * - L, R
     - 0.223 ns (UI / 8)
     - 7 UI, 56 steps
   * - C
     - 0.208 ns
     - half a core cycle (4.158 ns), 20 steps

A stored setting per reference (``PHASE_SETTING_L``, ``_R``, ``_C``) gives the
offset from the static CPHASE and FPHASE in signed steps, positive for later.
The settings are cleared by power-on only, so the control system writes the
commissioned values after every power-up.

Normal operation
^^^^^^^^^^^^^^^^

A stepper per PLL runs on core and drives ``PHASEDIR``, ``PHASESTEP`` and
``PHASELOADREG``. Every step takes 4 core cycles: ``PHASEDIR`` is set, two
cycles later ``PHASESTEP`` rises, and it falls after two more, so the pulse is
16.6 ns high and the direction has been stable for 25 ns when it is taken.

When a PLL loses lock (seen in osc), its stepper is held in reset. After the
lock returns it pulses ``PHASELOADREG`` for two cycles, which returns CLKOS to
its static phase, and then steps to the stored setting. This holds whether or
not the PLL keeps a dynamic phase through a lock. While the stored setting is
not in force:

* the frame calibration of the side does not leave its start wait, and
* core stays in reset, so the crossing phase of core is only taken from an
  adjusted reference.

A core reset now releases one core cycle after ``sync_reset`` of core, and
after a lock of PLL C only once its setting is in force (4 core cycles per
step plus 3 for the load).

A write of a setting moves the reference at once. While a side's reference
moves, its frame calibration neither starts nor checks its A samples. A
written setting that puts a sample on the other side of a transition
restarts the calibration of that side, or makes the core phase check fail,
and can change the latency. Only settings found by a scan, or settings that
lie inside the same window, should be written.

Commissioning scan
^^^^^^^^^^^^^^^^^^

A write of the reference number (0 left, 1 right, 2 core) to ``PHASE_SCAN``
starts a scan. It needs a calibrated reference: a side with
``frame_phase_ok`` and its A sample 0 and B sample 1, or a core sample pattern
with exactly one 1 in three. The scan then:

#. Records the samples at the setting in force.
#. Steps down by one step at a time. After each step it waits 32 core cycles
   and watches the samples for 64 core cycles. The first setting where any
   sample differs from the record ends the walk, and the setting above it is
   the low edge.
#. Returns to the start and walks up in the same way to the high edge.
#. Stores the setting halfway between the two edges. When the sum is odd,
   the half step is rounded toward the start setting.

On a side the A and B samples sit 3.5 UI from both transitions when the
reference is centred, so the window is 7 UI wide and its centre puts every
transition halfway between two frame edges, 0.5 UI from the samples of a
calibration. In core the lower edge is reached when the rising edge of the
reference passes the phase-0 core edge, and the upper one when the falling
edge passes the phase-2 core edge. The centre gives 2.08 ns on both sides.

A scan of a side takes about 53 us and a scan of core about 21 us. A scan
gives up after 63 steps from its start without an edge. It is aborted when
the PLL loses lock, when a side loses ``frame_phase_ok`` or when core is
reset. The setting is then left as it was.

The scan never changes the latency when it ends at a centred setting:

* It moves only CLKOS. The edge clocks, the core clock, the CLKDIVF and the
  frame labels are never touched, and the A-sample check of a side is held
  while its reference moves.
* It starts from a setting that the calibration used and ends halfway between
  the last settings that still gave the same samples. Every setting on the
  way back lies inside that window, so each sample that placed the frame
  clock (``k``) or the core phase (``ph``) reads the same at the end, and any
  later calibration or relock lands on the same edge.

The scan cannot see a whole-UI part of the offset, because no sample tells
the reference edge from the frame edges. A side whose reference arrives
0.9 UI late calibrates to ``k`` = 2, and the scan centres it there. That
position is repeatable after every relock, but its distance to the core edges
is 1 UI less on one side, which the crossing check must cover.

A scan of core moves the reference outside its window for one setting at
each edge. The core phase check then clears ``core_phase_ok`` and
``bcr_seen`` and counts phase errors. Core recalibrates from the same window,
so ``ph`` does not change, but the outputs send IDLE until the next BC
reset. The core reference must therefore be scanned without beam.

Clock monitor and DCSC
~~~~~~~~~~~~~~~~~~~~~~

The monitor runs on osc. It counts ttc in a Gray-coded counter clocked by
ttc and samples it every osc cycle. When the count has not moved for 4 osc
cycles, ttc is lost: the monitor sets ``ttc_lost`` and switches the DCSC to
osc as a plain multiplexer (MODESEL 1), because a glitch-free switch waits for
an edge of the outgoing clock and a stopped ttc gives none. When ttc has
counted regularly (39 to 41 counts in every 40 osc cycles) for the time in
``TTC_STABLE`` (default 256 osc cycles), the monitor switches back to ttc
glitch-free (MODESEL 0) and clears ``ttc_lost`` once PLL C is locked again.
The monitor also counts the lock losses of every PLL and measures the
Ethernet clocks.

Ethernet clock measurement
~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock monitor counts ``eth_tx`` (PLL E CLKOP, the cleaned PHY clock) and
``eth_rx`` (the PHY's receive clock) against osc. Each clock runs a 6-bit Gray
counter in its own domain, osc samples it through ``sync_bit`` and adds up
the steps over a gate of 65,536 osc cycles (1.635 ms). At the end of a gate
the totals are copied, a toggle tells core, and core copies them into the
registers. A clock at 125 MHz reads 204,391, one count is 611 Hz (4.9 ppm), and
a clock that is stopped or held in reset reads 0. The first gate ends 1.6 ms
after the osc reset, and the registers read 0 until then.

Resets
------

Every domain has its own reset, asserted asynchronously and released
synchronously to its own clock, from power-on, from the lock of the PLL that
clocks it, and from the ``RESET`` register. The osc domain is reset by
power-on only and holds the reset controller. A register reset of core is a
pulse of 16 osc cycles, the others are levels held while their bit is 1.

.. list-table::
   :header-rows: 1

   * - domain
     - a reset of this domain alone
   * - core
     - Clears the data path, the crossing phase, the BCID counter and the
       ``bcr_seen`` flag. Configuration registers and tables keep their
       contents (they are cleared by power-on only). The outputs send IDLE
       until a BC reset has been taken. The event counter and the count of
       refused accepts are not cleared. The register bus returns an error for
       every access while core is in reset, and accepts the first access in
       the cycle after the reset ends.
   * - frame_l
     - Clears the link receivers 0 to 6, the frame calibration of the left
       side and the output serializers' data registers. The outputs send
       IDLE until calibration and a BC reset marker from core. Core flags
       links 0 to 6 until 32 crossings after the side returns.
   * - frame_r
     - The same for links 7 to 13 and the readout serializer.
   * - eth
     - Clears the MAC and the register protocol. The boot number changes.
   * - osc
     - Power-on only.

No port accepts a transfer while the logic behind it is in reset: the
register bus answers with an error, the buffers of a side in reset read as
flagged, and the hand-off to a frame domain in reset is ignored.

Clock crossings
---------------

Every flip-flop that receives a signal from another clock domain is named
with a suffix that gives its method. The crossing check lists every routed
path that ends on such a flip-flop, or on the read register of a realignment
buffer, and checks it against the bound of its method. A path between two
domains that ends on any other flip-flop fails the check.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - method and suffix
     - bound on the routed path
   * - frame_l, frame_r
     - core
     - realignment buffer, read register ``*_rbuf``
     - write clock to read register at most 1 core cycle (8.3 ns) minus setup
   * - core
     - frame_l, frame_r
     - hand-off register, held for one crossing, captured at ``E0`` + 8 UI, ``*_xfer``
     - at most 13.5 ns (14.26 ns less setup and skew); the next launch comes 10.7 ns after the capture, so hold needs no bound
   * - core
     - frame, eth, osc
     - configuration held static while used (``TTC_STABLE`` and the ``RESET`` bits into osc), two-flop synchronizer ``*_meta``
     - at most 1 destination cycle
   * - core
     - frame, eth, osc
     - snapshot request toggle and done toggle back, ``*_meta``
     - at most 1 destination cycle
   * - frame
     - core
     - lock state, side status, two-flop synchronizer ``*_meta``
     - at most 1 destination cycle
   * - frame, osc
     - core
     - snapshot counters, static from the done toggle until the next request, ``*_hold``
     - at most 2 core cycles
   * - eth_rx
     - eth_tx
     - asynchronous FIFO, Gray pointers ``*_meta``
     - at most 1 source cycle of skew between pointer bits
   * - eth_tx
     - core
     - register bridge, four-phase handshake, data held stable, ``*_meta`` and ``*_hold``
     - control at most 1 destination cycle, data at most 2
   * - ttc, PLL locks
     - osc
     - Gray-coded count and lock levels, ``*_meta``
     - at most 1 osc cycle (24.95 ns)
   * - osc
     - core, frame, eth
     - monitor status (``ttc_lost``) and DCSC select, ``*_meta``
     - at most 1 destination cycle
   * - osc
     - every domain
     - reset release, ``sync_reset`` (``*_meta``), asserted asynchronously
     - release at most 1 destination cycle
   * - frame_l, frame_r
     - osc
     - link lock summary for the LEDs, ``*_meta``
     - at most 1 osc cycle (24.95 ns)
   * - PLL locks
     - core, frame
     - lock levels for the side status, ``*_meta``
     - at most 1 destination cycle
   * - ``board_addr`` pins
     - core
     - static pins, ``*_meta``
     - at most 1 core cycle
   * - jtck
     - core
     - JTAG register bridge, request toggle ``*_meta`` with the request held stable, ``*_hold``
     - control at most 1 destination cycle, data at most 2
   * - core
     - jtck
     - JTAG register bridge, done toggle ``*_meta`` with the answer held stable, ``*_hold``
     - control at most 1 destination cycle, data at most 2
   * - phase reference of PLL C
     - core
     - sampled at every core edge for the scan, ``*_phase`` (``ref_c_phase``)
     - as the core sample of ``ttc_unit``
   * - frame_l, frame_r
     - core
     - A and B samples and ``frame_phase_ok``, two-flop synchronizer ``*_meta``
     - at most 1 core cycle
   * - core
     - frame_l, frame_r
     - calibration hold while the reference moves, ``*_meta``
     - at most 1 frame cycle
   * - PLL locks (osc)
     - core
     - stepper reset, ``sync_reset`` (``*_meta``), asserted asynchronously
     - release at most 1 core cycle
   * - eth_tx, eth_rx
     - osc
     - Gray-coded count, ``*_meta``
     - at most 1 osc cycle
   * - osc
     - core
     - Ethernet counts static for a gate after the toggle, toggle ``*_meta``, counts ``*_hold``
     - at most 2 core cycles
   * - phase references
     - core, frame
     - sampled at a stated edge, ``*_phase``
     - the sample window of the phase reference: within 2.08 ns (core) and 0.89 ns (frame) of the nominal edge after insertion delays
   * - TTC pins
     - core
     - input register at the selected phase, ``*_cmd``
     - setup and hold against the ttc clock-to-out of the TTC receiver (assumed 2 to 10 ns)

``PHASEDIR``, ``PHASESTEP`` and ``PHASELOADREG`` are asynchronous inputs of
the PLLs. Only their pulse widths and the order of their edges matter, and
these are whole core cycles.

nextpnr does not time paths between unrelated clocks and its
``set_false_path`` does nothing. The crossing check therefore reads the
routed delays from the detailed timing report.

Readout
-------

Every crossing read in core is kept in an L0 buffer. An L0 accept selects
one of them, the derandomizer queues it, and core forms the event one word a
crossing and hands each word to frame_r, which sends it on the two readout
pairs in the bit order of a link word. The ring, the derandomizer and the
event assembly run in core. Only the serializer runs on frame_r.

L0 buffer
~~~~~~~~~

Each link has a ring of 1,024 entries in two DP16KD, and a control ring of
the same depth takes two more. The entry of a crossing is named by the local
crossing in which its read R falls, counted modulo 1,024. We write it in
three steps as the pipeline delivers the fields:

.. list-table::
   :header-rows: 1

   * - cycle
     - written
   * - R+2
     - link word bits 27:10 of each link
   * - R+3
     - link word bits 9:0 and the word class of each link
   * - R+8
     - BCID of the crossing, energy sum, SPD count, lost count (control ring)

An accept taken in local crossing ``u`` selects the entry of crossing
``u - L0_DEPTH``. The ring is written in every crossing and is never
cleared.

Derandomizer
~~~~~~~~~~~~

The derandomizer is a queue of up to 128 items of 49 bits in two block RAMs.
An item is an event (event number, ring entry, occupancy and refused-accept
byte at its accept) or a marker (event number only). The occupancy counts
the events accepted and not yet sent to their readout IDLE word, the one
being sent included, and it never exceeds 32.

Core acts on the commands of a crossing in one step, in the first core cycle
of the next crossing, in the order of the reference model:

#. The serializer gives the word of the crossing. When no item is being
   sent, the oldest item starts. An event sends 18 words and one readout IDLE,
   a marker its header and one readout IDLE, and the next item starts right
   after.
#. An event-counter reset clears the event counter and the refused-accept
   count.
#. An accept takes the next event number and increments the event counter.
   It is queued as an event when the ring is ready, the occupancy is below 32
   and fewer than 128 items wait. Otherwise it is refused, the refused-accept
   count increments, and a marker is queued behind the newest item.
#. The first BC reset after a core reset is noted.

The ring is ready for an accept when its selected crossing was read after
the first BC reset that followed the last core reset, that is when the accept
comes more than ``L0_DEPTH`` crossings after that BC reset.

An accept that finds 128 items waiting is refused and counted, but its
marker is lost and the event numbers seen by a receiver jump. At least 96
markers must then be waiting, which takes accepts well above the 2.1 MHz the
link can carry for several hundred crossings. The ``MARKERS_LOST`` counter
and ``READOUT_STATUS`` bit 26 show it.

The ring holds an entry for 1,024 crossings. An event is read from the ring
in the last core cycle of the crossing that holds its header step, and with
at most 31 events and 97 markers ahead of it that is at most
160 + 31 x 19 + 97 x 2 + 3 = 946 crossings after its selected crossing was
written, within the 1,024. The 128-item limit is what bounds the markers in
this sum. The read also comes after the control ring write of the newest
crossing an accept can select (``L0_DEPTH`` 1, read at phase 2), which is
written in the cycle before.

Readout words
~~~~~~~~~~~~~

The readout link carries one 28-bit word a crossing. Every link word has
even parity, so the header is the only odd-parity word a receiver needs to
look for.

.. list-table::
   :header-rows: 1

   * - word
     - content
   * - readout IDLE
     - the alignment IDLE word with BCID byte 0xFF (0xE4FC6FC)
   * - header (control word 0)
     - bits 27:26 = 2'b11, bit 25 marker flag, bits 24:1 event number, bit 0 odd parity
   * - control word 1
     - bits 27:16 BCID of the crossing, 15:8 occupancy after the accept, 7:0 refused accepts at the accept (low byte)
   * - control word 2
     - two bits per link (link ``n`` at bits ``2n+1:2n``): 0 cluster, 1 idle, 2 masked, 3 flagged
   * - control word 3
     - bits 27:16 energy sum, 15:12 SPD count, 11:8 lost count, 7:0 CRC-8
   * - cluster word ``n`` (14 of them)
     - the link word of a cluster, else the empty word (type 3, ``E`` = 0, ``A`` = 0, BCID byte of the crossing, even parity), which is not an IDLE word

The CRC-8 is the message CRC (polynomial 0x07, initial value 0, no
reflection, no final XOR) over the 496 bits of the header, control words 1
and 2, bits 27:8 of control word 3 and the 14 cluster words, each most
significant bit first in sending order. A marker is a header with the marker
flag set, followed by a readout IDLE. A receiver frames events by the header
and the word count, and the event numbers stay consecutive across refused
accepts.

Hand-off and serializer
~~~~~~~~~~~~~~~~~~~~~~~

The word of a step is loaded into the hand-off register at the end of the
crossing that holds the step, so it changes only at ``E0`` and is held for a
whole crossing. frame_r captures it at ``E0`` + 8 UI into the ``*_xfer``
registers that feed the ODDR71B, exactly as the message is captured by
frame_l. Pair 0 carries word bits 27:14 and pair 1 bits 13:0, most
significant first.

frame_r sends the readout IDLE instead of the word while its phase is not
calibrated or the clock monitor reports ttc lost. Core marks the word as
not valid from a ttc loss or a PLL C unlock until the crossing phase is
calibrated again, because the hand-off edge is then unknown.

Latency
~~~~~~~

The first bit of the word of local crossing ``k`` (the word the reference
model gives in its step ``k``) leaves the pins at ``E0`` of crossing ``k + 2``
plus 22 UI. An accept in local crossing ``u`` that finds the derandomizer
empty therefore puts the first bit of its header on the pins at ``E0`` of
crossing ``u + 3`` plus 22 UI, 3 T + 22 UI = 4.57 T after the start of its
crossing. The latency does not depend on the read delay, the TTC phase or
the reset history.

Resets and lost clocks
~~~~~~~~~~~~~~~~~~~~~~

* A reset of core cuts the event being sent, which is followed by readout
  IDLE words, and turns every queued event into a marker. The readout sends
  IDLE and takes no command while core is in reset and until its crossing
  phase is calibrated again. The markers and new items follow. The event
  counter and the refused-accept count are kept. Accepts are then refused
  with markers until the ring is ready.
* An event-counter reset clears the event counter and the refused-accept
  count and acts before an accept of the same crossing, which takes event
  number 0.
* A reset of frame_r alone repeats frame A of the readout IDLE on both pairs
  while it lasts, and IDLE follows until its phase is calibrated. Core does
  not stop, so the words of those crossings are lost and an event can be cut.
* While ttc is lost both sides send IDLE and the words are lost.

``L0_DEPTH`` values of 0 are used as 1 and values above 160 as 160.

Counters and snapshot
---------------------

Each unit keeps its counters in its own domain, 32 bits wide, wrapping. A
snapshot command copies all of them to snapshot registers. Core sends the
request to each domain as a toggle and the domain copies its counters and
toggles back. The command completes when every domain that is running has
answered. A domain that is in reset or unlocked at the request, or that goes
down before it answers, is left out, and its bit in ``SNAP_STATUS.valid`` is
0. A domain toggles its request and done flags back into step while it is
held in reset, so it rejoins the next snapshot. The snapshot registers are
static from completion until the next command.

Register protocol
-----------------

The control system reaches the register bus over UDP. Each request carries
a 32-bit sequence number and the boot number of the board as last seen. The
board keeps its last response with a valid bit, and every response carries
the boot number, which changes at every Ethernet reset. The Ethernet MAC and
the protocol are not built in this image. The rules below were checked with
the two Murphi models in ``formal/`` (``make model``) before any RTL:

* A request whose boot number is not the current one is refused with the
  current boot number, and nothing is executed.
* A request whose sequence number equals the cached one, with the cache
  valid, is answered from the cache and not executed again. Without the
  valid bit, the first request after power-on (sequence 0) would receive
  the empty cache as its answer.
* A request is executed only when the cache is invalid or its sequence
  number is the cached one plus 1. Any other request is an old duplicate
  that arrived after its successor, and it is dropped unanswered. The
  sequence number never wraps within one boot.
* After a refusal for a stale boot number the client must not resend a
  command that changes state. It reads back the state to learn whether the
  command ran before the reset, because the access may have reached the
  register bus while its response was lost.
* The board has one request in flight from the cache lookup to the
  write-back. The next lookup waits, otherwise a duplicate that follows its
  original closely reads the cache before the original has filled it, and
  runs twice.
* The write-back fills the cache and sends the response only for a request
  looked up in the current boot. An access that was executing at an
  Ethernet reset still completes on the register bus, but it must not fill
  the cache of the new boot.

The message model covers one client with two commands in order, two
places in each direction with loss, duplication and reordering, and up to
two Ethernet resets (and three commands with three places, which takes
about two minutes). The pipeline model covers the lookup, a one- or
two-cycle register access and the write-back, up to six arriving requests
with current or stale boot numbers, and two resets. Neither model covers
idempotent reads (they are treated as commands), several clients, packet
corruption (the MAC drops a bad frame, which is a loss), or the register
bus behind the bridge. Each rule has a model variant without it that ``make
model`` requires to fail, and each such counterexample is a directed test
for the protocol RTL when it is built.
