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
     - ``{2'b11, L[7:5], 3'b110}``
     - ``{1'b1, L[4:0], 2'b00}``

``K_E[7:1]`` is the 7-bit Barker sequence 1110010 and ``K_A[7:1]`` its
complement, so each pair opens every alignment IDLE with a fixed 7-bit frame
that matches none of its own shifts in more than four places. The cable
label ``L`` is any value from 0 to 255, and the receiver reads it back as
``{E[5:3], A[6:2]}``. A type-3 word with any other content is a type error.

The eight guard bits of a label word are placed so that no IDLE word can
mimic an alignment frame. In a stream of IDLE words, no 7-bit window that
starts anywhere but frame A of an alignment word equals the alignment frame
of its pair, for any label and any BCID byte. The model test
``test_no_label_word_shows_an_alignment_frame`` checks this for all 256
labels and all BCID bytes. Without the guards (``E`` = ``L``, ``A`` =
``~L``) 234 labels gave such windows, and each false candidate cost an eye
scan of both pairs and a word check.

A cluster word shows an alignment frame only through its data (an energy of
0xE4 or 0xE5 on pair 0, an address of 0x1A or 0x1B on pair 1), once in 128
cluster words at random. The slip search forgives one repeated hit per
candidate, so two such clusters next to alignment words within one watch
can still drop the right slip.

Every word carries its BCID byte. The BCID counts 0 to 3,563, so the byte
steps from 235 to 0 at the orbit wrap.

The validation card is the sending end of every link, and it must keep to
these rules:

* It sends IDLE in every crossing without a cluster and for the whole abort
  gap (the last 119 crossings of the orbit).
* An IDLE word is an alignment word on an odd BCID byte and a label word on
  an even one, with the guard bits of the table above and the card's own
  cable label.
* A cluster word has type 0, 1 or 2, and every word has even parity.
* It sends only IDLE for 4,096 crossings after any restart of its
  transmitter.
* The two pairs of a cable leave the card skewed by less than the 3.5 UI
  that the training takes, together with the cable.

PRBS mode
~~~~~~~~~

For qualification the front end replaces the words with a PRBS-7
(x\ :sup:`7` + x\ :sup:`6` + 1) stream on each pair. In PRBS mode each pair
returns to the delay tap of its last eye scan (64 if it has none). Once the
tap is still, the checker synchronizes when four consecutive frames follow the
sequence predicted from the frame before. From then on it runs its own
sequence, predicting each frame from its last prediction, so one wrong bit
counts one error. Four consecutive frames with errors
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
   restarted instead. A false candidate at another slip can put one pair on
   the wrong crossing parity, and the evidence then points at the good pair
   at every failure.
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

The target is formed at R-3 from the local count of that cycle, which lies
in the crossing before the read. A BC reset loads the count at the end of
its own crossing, so the read in the next crossing still has its target
from the count before the BC reset and is not synced. The first read with a
target from the new count, and the first synced one, is in the second
crossing after the BC reset.

While the local count is in step with the front ends, a BC reset finds it at
``BCID_PRESET - 1``. A BC reset out of place finds another count and moves
the local count against the front ends. Until a BC reset in place moves it
back, every read compares with the moved target. A link is then flagged,
unless its buffer holds a front-end crossing with the byte of the moved
target that also lies inside the link's lag window. That crossing is then
sent unflagged in place of the right one, at a moved latency. With the
one-wide window that commissioning sets, only a shift by a multiple of 256
crossings can pass, and the right crossing is then sent at its usual latency
under a wrong BCID. ``BCR_ERRORS`` counts the BC reset out of place and also
the next one in place, which finds the moved count.

Side status
~~~~~~~~~~~

Core keeps, for each side, a side status ``side_up``. It is 1 while the PLL
of the side is locked, the frame domain is out of reset, its phase is
calibrated (``frame_phase_ok``) and its frame clock runs. The status is
registered once a side. While it is 0, and for 32 crossings after it returns
to 1, every link of that side reads as flagged. A core reset also starts
this hold on both sides, so every link reads as flagged for 32 crossings
after the reset ends. A stopped domain can leave
unflagged entries in its buffer, and their BCID bytes repeat every 256
crossings, so they would otherwise pass both checks again.

A frame clock can stop while its PLL still reports lock and its reset is
released. Each frame domain therefore flips a toggle in every frame cycle,
from power-on and through resets of its own domain, and core drops the side
whose synchronized toggle has not changed for 4 core cycles. A running frame
clock changes the synchronized toggle at least every second core cycle
(12.475 ns against 8.317 ns), so a running side is never dropped. After the
last frame edge the side status falls within 8 core cycles (the synchronizer,
the compare register and the 4 quiet cycles), and the first flagged word is
registered within 12 core cycles, 4 crossings. The frozen entries hold
crossings ``b - 15`` to ``b``, and the first read that could match one of
them is that of crossing ``b + 241``.

A reset of one frame domain alone reaches its receivers within 18 crossings
of the crossing in which the ``RESET`` write is issued. One crossing is for
the instant within it. The write waits for at most one transfer in flight,
which can be a read of an address that no node answers and ends with ``err``
after 32 core cycles. The write starts in the next cycle and the global node
takes it at the edge that ends its cycle 3, so it lands within
32 + 1 + 4 = 37 core cycles, 13 crossings. The synchronizer and request
register in osc add 4 osc cycles. The receivers stop writing at once. The
side status takes two core cycles of synchronizer and one of its side
register, and the side flag uses it at the next R+2, at most two cycles
later. The 37 + 5 = 42 core cycles are 14 crossings, so the side is flagged
1 + 14 + 4 = 19 crossings after the crossing in which the write was issued.

A word reaches its buffer at least one crossing after the start of its
crossing plus the link's skew (13 UI of the word and two frame cycles). For
a frame reset issued in crossing ``s``, crossing ``t`` of link ``k`` on that
side is therefore read:

.. list-table::
   :header-rows: 1

   * - crossings
     - result
   * - ``t <= s - dmax - 2``
     - as without the reset, because the three reads and the side flag of
       ``t`` end by local crossing ``t + dmax + 1``
   * - ``s - dmax - 1 <= t <= s + 16 - skew_k``
     - flagged or not: the word may have been written before the receivers
       stopped, and the side status may not have fallen yet
   * - ``t >= s + 17 - skew_k``
     - flagged: the word is never written, so the target read finds an older
       crossing in its slot, and from ``s + 19 - dmin`` on the side is
       flagged as well

Here ``dmin`` and ``dmax`` bound ``floor(D/3)``. The links of the other side
are not affected. A read that falls between the receiver reset and the fall
of the side status may count one read mismatch and one lag error.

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

Commissioning runs with BC resets, at least one taken since the last core
reset or phase error, because both counters count only synced crossings.
Without one every ``D`` reads clean, the search returns the lowest ``D`` it
tries, and every link is then flagged.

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

Occupancy histogram
~~~~~~~~~~~~~~~~~~~

Each link has a histogram of 256 bins by 32 bits in one PDPW16KD beside its
address table. The bins are counted at the cell path input, before the mask,
so a hot cell shows even when its table entry is disabled. In each crossing a
link adds one to the bin of its local address ``A`` when its word is neither
flagged nor IDLE and ``HIST_CTRL.enable`` is set. Masked words count, and
IDLE and flagged words never count. In playback the played words are the
cell path input and count like live ones. A bin saturates at 0xFFFFFFFF.

The block RAM has one read and one write port, so every access to a bin is an
operation in one pipeline per link, and operations enter it at most one per
core cycle:

* the count update of the crossing in cycle R+2, on every link at once,
* a register read or write of a bin in either of the two other cycles,
* the clear sweep in cycles that neither of them uses.

An operation is registered beside its block RAM in the cycle it enters,
reads its bin in the next cycle, forms the new value three cycles after the
read and writes it in the fourth. A register access enters in the cycle in
which the node decodes it, unless that cycle holds the count update, and
then in the next one. The flag of a word is applied one stage after entry,
so a flagged word takes an entry slot that nothing else could use and is
dropped before it reads a value. An operation that reads a bin which one of
the four operations before it is still writing takes that operation's new
value (bypass). Every operation therefore sees the effect of
every operation that entered before it, and the outcome of any mix of counts,
reads, writes and clears is fixed by the order in which they enter.

The new value of a count is formed without an adder in the bypass, because
the operation just ahead of a count is never a count. This holds only while
the count updates of one link come at least 3 core cycles apart, which the
crossing gives (one update in cycle R+2 of every crossing). In simulation the
histogram stops the run with an error when two updates of one link come
closer. The check is left out of synthesis.

A register read returns the count with every update that entered before it.
With ``HIST_CTRL.read_clears`` set, the same operation also sets the bin to 0,
so no count is lost or counted twice between a read and its clear. The values
returned by successive clearing reads, plus the count left at the end, add up
to the number of counted words exactly. A register write sets the bin to the
written value.

A write of ``HIST_CLEAR`` starts a sweep that sets bin 0 to 255 of all 14
links to 0, one bin per free cycle. It takes at least 256 core cycles, and
about 384 while crossings run. ``HIST_STATUS.clearing`` reads 1 until it
ends. A count made after the sweep has passed a bin is kept, and one made
before is cleared. A register access during the sweep is executed in order,
and a bin that the sweep has not reached yet still holds its old count. A
core reset starts the same sweep, and ``HIST_CTRL`` keeps its value (it is
cleared by power-on only).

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
as an all-zero candidate field. Each side reduces its seven candidates in
three levels (7, 4, 2, 1), and a fourth level in the middle joins the two
sides. Each level has its own register stage. On equal energy a side keeps
its lower link and the middle keeps the left side, so the lower link wins
every tie.

The energy sum adds the energies of all cluster words of any type. If any of
them has energy 255 the sum is 4,095, otherwise it is the plain sum (at most
14 x 254 = 3,556, which fits in 12 bits). The SPD count is the number of
cluster words with the SPD bit set. IDLE, masked and flagged words never
contribute to the sum, to the 255 test or to the SPD count, whatever their
type. The lost count is the number of flagged links.

Spy memories
------------

Each link has a spy memory of 2,048 entries by 36 bits (four block RAMs)
between the realignment and the cell path. It sees the word of each crossing
and its flag as the realignment reports them, after the BCID, lag window,
side and link-enable checks.

.. list-table:: Spy entry
   :header-rows: 1

   * - bits
     - field
   * - 27:0
     - link word
   * - 28
     - flagged
   * - 35:29
     - 0 in a capture, ignored in playback

``SPY_MODE`` selects live, capture or playback for the whole unit, and a
write of ``SPY_START`` arms the run. A run then starts either at once or at a
BCID (``SPY_MODE.at_bcid``):

* On a command, the run starts with the first crossing whose words are formed
  after the start has been executed. This is a crossing formed between the
  write and the crossing after its acknowledgement.
* At a BCID, a capture starts with the crossing whose target BCID equals
  ``SPY_BCID``, and a playback places entry 0 in that crossing and entry
  ``e`` in crossing ``SPY_BCID + e``. Only crossings read after a BC reset
  (synced) match, so a playback is aligned to the BC reset.

A capture writes the words and flags of all 14 links into entries 0 to 2,047
in 2,048 consecutive crossings and then stops (state done).

A playback replaces, on the links set in ``SPY_LINKS``, the realigned word and
flag by entry ``e`` for 2,048 consecutive crossings. The table lookup uses
the played word's local address, and the link's own state is ignored, so a
played word with bit 28 = 0 is a valid word even on a dead link. The other
links stay live. At the end of the 2,048 crossings:

* without ``SPY_MODE.loop`` the links return to live words (state done),
* with loop and a command start, entry 0 follows entry 2,047 in the next
  crossing, without a gap,
* with loop and a BCID start, the run is armed again and plays the pattern
  from the next crossing with BCID ``SPY_BCID``, once every orbit. The
  crossings between two passes are live.

Mode changes
~~~~~~~~~~~~

A start, the end of a pass and a write of ``SPY_MODE`` take effect at a
crossing boundary (cycle R+2 of the crossing before). Each crossing of a link
is therefore played or live as a whole, from its table lookup in cycle R to
its word class in cycle R+2. There is no window in which words are flagged
or mixed when the mode changes. The unit test compares every crossing around
each start and stop with either the live or the played word.

A write of ``SPY_MODE`` ends any run at the next crossing boundary and
returns the state to idle. A write of ``SPY_START`` during a run starts it
again as a first start does. The new pass plays entry 0 in its first
crossing, then 1, 2 and on, also when the write lands while a crossing is
played or a looping pass runs. ``SPY_LINKS`` is taken at every crossing boundary.

Memory access
~~~~~~~~~~~~~

Entry ``e`` of link ``n`` takes two words at ``0x40000 + 0x1000 n``, like the
tables: ``2e`` holds bits 31:0 and ``2e + 1`` bits 35:32 in bits 3:0. A
write of ``2e`` stages the low word, and a write of ``2e + 1`` writes the
whole entry. Every read reads the memory itself. The arbiter still answers a
read or write of ``2e + 1`` only as the second half of a pair, after the
same master's access of the same kind to ``2e`` (see "Register bus
masters"), so ``2e + 1`` cannot be read alone. Playback owns the read port in
cycle R+1, where it fetches the entry of the next crossing, so a register read
waits for another cycle.

* A read while a capture is armed or running answers ``err``.
* A write while any run is armed or running answers ``err``, so a pattern
  never changes under a playback and the capture owns the write port.

Core reset
~~~~~~~~~~

A core reset ends any capture or playback at once. ``SPY_STATUS`` reads 0
(idle, no entries) from the first access after the reset, and the run does
not resume. ``SPY_MODE``, ``SPY_BCID`` and ``SPY_LINKS`` keep their values,
so a write of ``SPY_START`` is enough to run again.

* A capture cut by the reset leaves entries 0 to ``k - 1`` with the words of
  its first ``k`` crossings, where ``k`` is at least the count that
  ``SPY_STATUS`` showed before the reset. The entry of the crossing formed in
  the cycle just before the reset may be lost. Every later entry keeps what
  it held before the capture.
* A playback cut by the reset returns every link to live words. Every
  crossing whose lookup (cycle R) comes after the reset is asserted is live
  from its lookup to its word class. The pattern in the memories is
  unchanged.

The output spy behaves in the same way: its capture returns to idle with no
messages, the messages written before the reset are kept, and ``OSPY_CTRL``
and ``OSPY_BCID`` keep their values.

Output spy
----------

The output spy keeps 2,048 messages of 126 bits in 14 block RAMs of 2,048 by
9 bits. From its start it writes the content of the hand-off register
(``handoff_message``) in every crossing, in the core cycle after the
hand-off edge, and it stops after 2,048 messages. It records the message
register as it is handed to frame_l. Whether frame_l sends it or the IDLE
message is decided in frame_l and is not recorded.

A write of ``OSPY_START`` arms the capture. With ``OSPY_CTRL.at_bcid`` = 0
the first message is the first one handed off after the start has been
executed. With ``at_bcid`` = 1 it is the message of the synced crossing
whose BCID is ``OSPY_BCID``. The message carries only the low byte of its
BCID, so the unit keeps the BCIDs of the last four selection results and
takes the one with the message's byte. The message handed off and every
result after it are among those four, and their low bytes differ.

Message ``m`` reads at ``0x50000 + 4m`` (bits 31:0) to ``0x50000 + 4m + 3``
(bits 125:96 in bits 29:0). A read while the capture is armed or running,
and every write to the memory, answer ``err``.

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
  whose target was formed before that BC reset (see "Read"),
* after a reset of frame_l until core has passed it the marker of a BC reset.

While frame_l is in reset or not calibrated the pairs carry frame A of the
IDLE message in every frame instead (below).

The output register that selects the IDLE message is not cleared by the
lock-driven reset, so the pins carry IDLE whenever frame_l runs and is
calibrated. From a reset of frame_l to the marker the pins carry:

* the message in flight when the reset asserts, cut at a frame boundary.
  The frames already loaded into the ODDR71B leave as they are and every
  later frame is frame A of the IDLE message, so a receiver gets one
  message whose second frames are replaced and whose CRC field no longer
  covers its bits,
* frame A of the IDLE message in every frame, on every pair, while frame_l
  is held in reset with its clock running and while it calibrates (after
  the reset, a lock of PLL L, a write of ``PHASE_SETTING_L`` or a change of
  the A sample),
* the IDLE message from the end of the calibration until the first crossing
  that follows the marker.

The frame edges move while frame_l calibrates, so a receiver at the
calibrated phase sees the pairs at any offset. The repeated frame A forms no
data message at any of the 14 offsets, also with a slip of the divider
inside the message (model test ``test_calibration_pattern_never_decodes_as_data``),
whereas the whole IDLE message read 1 UI early is a data message of BCID 0
with a correct CRC. The readout pairs of frame_r do the same with frame A of
the readout IDLE word. While PLL L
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
   * - word register, checks (once a crossing, on a B edge)
     - frame
     - S + 1 frame when S is an A edge, S + 2 frames when S is a B edge
   * - buffer write, an A edge (``E0`` + 1 UI), with address, data and write
       enable taken straight from the word register and its checks
     - frame
     - word register + 1 frame (W)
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
   * - upgrade crossing (plain delay in this image)
     - core
     - R+8 to R+10
   * - message fields
     - core
     - R+11
   * - CRC and message register
     - core
     - R+12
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
logic, so every image sends its message on the same crossing. It sits
between the trees and the message fields, so the upgrade fills its field at
R+11, before the CRC that covers it, and the message and CRC stages stay
where they are.

Latency
~~~~~~~

Arrival is the first bit of a word at the input pins and departure the first
bit of the message at the output pins. The latest pair of a crossing sets the
read delay, so we derive the latency from its first bit and then add the
link skew, which we count from the earliest pair to the latest pair of the
same crossing.

Two facts of the RTL set the quantization:

* The word register takes a word once a crossing, on a B edge. A word whose
  frame B leaves the IDDR71B at a B edge (frame A at the A edge) waits a
  whole crossing for it.
* The buffer is written on the next A edge (``E0`` + 1 UI with ``k`` = 1),
  and the message is handed off on an ``E0``. The core pipeline between
  them therefore only decides on which ``E0`` the message leaves.

Everything after the sample of the last bit therefore moves in whole
crossings. The sample itself lies on an edge of the edge clock, so it moves
in whole UI. The worst phase samples bit 13 of the latest pair 1 UI after an
A edge, in the latest eye that the training can take. The best phase samples
it on an A edge, in the earliest eye.

.. list-table::
   :header-rows: 1

   * - step
     - UI, worst
     - UI, best
   * - last bit sampled, from the first bit of the latest pair
     - 14.93 (13 bits and an eye that ends 1.93 UI after the bit)
     - 13.93 (an eye that ends 0.93 UI after the bit)
   * - to frame B out of the IDDR71B (S)
     - 6 (the next B edge)
     - 0 (the A edge itself)
   * - to the word register
     - 14 (S is a B edge)
     - 7
   * - to the buffer write W
     - 7
     - 7
   * - to the first clean read (3.67) plus one core cycle of margin, R at phase 2
     - 8.33
     - 8.33
   * - read to R+12 (12 core cycles)
     - 56
     - 56
   * - to the hand-off on the next ``E0``
     - 4.67
     - 4.67
   * - to the first bit at the pins
     - 22
     - 22
   * - total from the latest pair
     - 132.93 UI = 9.50 T
     - 118.93 UI = 8.50 T
   * - total from the earliest pair, 4 crossings of skew
     - 13.50 T
     - 12.50 T

The training keeps the eye that holds tap 64, or the one that holds tap 96
when tap 64 sits inside the 60 ps sampling window of a transition. The end
of that eye therefore lies between 64 taps plus 60 ps and one UI more
(0.93 to 1.93 UI at 25 ps a tap). The eye that ends 1.93 UI after the bit
arises only from a random sample inside the window. With the transition
75 ps below tap 64, just outside the window, the eye ends 1.86 UI after the
bit, which gives 9.49 T and 13.49 T.

The limit is 14 crossings, so the worst phase leaves 0.50 crossing (7 UI).
Best and worst phase differ by one crossing, and an arrival 150 ps later is
enough to go from one to the other. The pair skew of a cable (under 3.5 UI)
is part of the link skew as counted here. Where the 4 crossings are counted
between the first bits of the links instead, the pair skew can add 3.5 UI,
which gives 13.75 T. A run whose pairs are spread by more than 4 crossings
adds its own spread, so its latency from the earliest pair is at most 9.50 T
plus that spread.

Because the departure is a fixed time after ``E0`` of a fixed local crossing,
the latency depends only on ``D``, the link delays and the BCID preset, never
on reset or lock history.

Read after the buffer write
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The buffer is written on an A edge so that the first core read after the
write has a wide margin. The margin is 3.67 UI (6.53 ns) at ``k`` = 1 and
2.67 UI (4.75 ns) at ``k`` = 2. A write on the B edge a frame later would
leave 1.33 UI (2.38 ns) and 0.33 UI (0.59 ns).

Simulation has no delay on this path and always takes the first clean read
at that edge, which is phase 1. R is then at phase 2 and the message waits
one core cycle for ``E0``. On the board the read at phase 1 is clean only
while the path from the write clock to the read register, clock skew and
the LUT RAM write included, stays under the margin less setup. Otherwise
commissioning finds the next core edge, ``D`` is one higher and R falls on
``E0``. R+12 then falls on the same ``E0`` that the message waited for, so
the message leaves in the same crossing and the latency does not change.

The message would leave one crossing later only if the path were longer
than the margin plus one core cycle, which is 14.85 ns at ``k`` = 1 and
13.07 ns at ``k`` = 2. The clock crossing check bounds the path at one core
cycle (8.3 ns) less setup. On a board that passes the check, the worst phase
therefore stays at 132.93 UI / 14 + 4 = 9.50 + 4 = 13.50 T from the earliest
pair, 0.50 T inside the 14-crossing limit. A side at ``k`` = 2 gives 1 UI
(0.07 T) less.

The write path from the word register through the checks into the LUT RAM
must fit one frame cycle (12.475 ns). It is timed out of context with the
buffer attached, at a third above the frame clock (107 MHz), and must meet
that clock.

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
on each side. After power-on and after every lock of PLL C, core samples it
for 8 crossings, loads ``ph`` from the single 1 (phase 1), and asserts
``core_phase_ok``. A sample pattern other than one 1 in three is an error
that restarts the calibration and is counted.

The crossing phase, the calibration and the sampling of the fast commands
are reset by power-on only, and a loss of PLL C lock restarts the
calibration. A register reset of core leaves PLL C locked, so ``ph`` runs on
and every command is still sampled while core is in reset. The phase check
goes on in every cycle, so a relock that moves the core edges against the
reference is found in the next crossing. The lock level reaches
``ttc_unit`` through its own two-flop synchronizer (``u_lock_sync``,
``*_meta``), like the one of the readout.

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

The calibration runs after every lock, every reset of the frame domain and
every write of the side's phase setting. Any later change of the A sample
clears ``frame_phase_ok`` and restarts it.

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
moves, its frame calibration neither starts nor checks its A samples.

A write of ``PHASE_SETTING_L`` or ``PHASE_SETTING_R`` also restarts the
calibration of that side once the move is done, even when the value is
unchanged. We do this because the A edge that a calibration finds depends on
the setting in force. A board whose power-on calibration at setting 0 sits
close to an A edge boundary can otherwise keep the edge found at setting 0
after the stored setting is written, and move to the other edge at the next
relock, which shifts the messages and readout pairs by one UI in the middle
of a run. With the restart every calibration is taken at the stored setting.
The side is down for one calibration (under 1,024 crossings), so its links
are flagged as during any calibration. The commissioning procedure therefore
writes the stored settings before any data is taken.

The restart request is held in core from the write until 16 core cycles after
the move and is cleared by power-on only, so a core reset that follows the
ack of the write does not drop it. While it is held the side reads as not
settled, so a scan of that side cannot start on the old calibration.

A written core setting that puts a sample on the other side of a transition
makes the core phase check fail and can change the latency. Only core
settings found by a scan, or settings inside the same window, should be
written.

Commissioning scan
^^^^^^^^^^^^^^^^^^

A write of the reference number (0 left, 1 right, 2 core) to ``PHASE_SCAN``
starts a scan. The stored setting of the reference must be in force. A side
must be calibrated, with ``frame_phase_ok`` and its A sample 0 and B sample
1. The core reference is scanned from any sample pattern. When its pattern
is not exactly one 1 in three, the scan first seeks a window from setting 0,
trying 0, −1, +1, −2, +2 and so on up to ±63. Each setting is held for 32
core cycles and then watched for 64, and the first one whose pattern stays
one 1 in three becomes the start setting. The scan then:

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

The one-in-three windows of core repeat every core cycle, with two-in-three
patterns between them. Because the seek alternates directions it takes the
nearest window, so a core reference up to 4.16 ns (half a core cycle) from
its static phase is brought back into the window of its static phase and
``ph`` reads 1 as designed. The nearest window is at most 10 steps away, so
a seek visits at most 21 settings.

A scan of a side takes about 53 us and a scan of core about 21 us, plus up to
about 25 us when core first seeks its window (5 us at an offset of 2.5 ns,
14 to 16 us at 3.5 ns). A scan gives up after 63 steps from its start without
an edge, and a seek gives up at ±63 without a window, both with cause 2. It
is aborted when
the PLL loses lock, when a side loses ``frame_phase_ok`` or when core is
reset. The setting is then left as it was.

Each reference has a settled flag, a core register that the frame
calibration of its side takes as the inverse of its hold. The flag clears in
the cycle that a scan of the reference makes its start checks, on a write of
the reference's setting and while its stepper is reset. It sets again 33
core cycles after the stepper has come to rest at the stored setting, with
no scan of the reference running and no calibration restart pending. This
holds however the scan ends: centred, given up, aborted, cut by a core reset
or refused at its start, which clears the flag for 33 core cycles. A centred
scan reports done only once the flag is set. The flag is a register because
a glitch of the stepper compare must never reach the frame synchronizer, and
it counts its own cycles because the stepper reads as arrived at the last
scan position for one cycle after a scan releases it.

The scan never changes the latency when it ends at a centred setting:

* It moves only CLKOS. The edge clocks, the core clock, the CLKDIVF and the
  frame labels are never touched, and the A-sample check of a side is held
  from the start of the scan until its settled flag is set again.
* It starts from a setting that the calibration used and ends halfway between
  the last settings that still gave the same samples. Every setting on the
  way back lies inside that window, so each sample that placed the frame
  clock (``k``) or the core phase (``ph``) reads the same at the end, and any
  later calibration or relock lands on the same edge.

A scan of a side therefore leaves the side calibrated. ``frame_phase_ok``
stays set, no link of the side is flagged and the messages do not change.

The scan cannot see a whole-UI part of the offset, because no sample tells
the reference edge from the frame edges. A side whose reference arrives
0.9 UI late calibrates to ``k`` = 2, and the scan centres it there. That
position is repeatable after every relock, but its distance to the core edges
is 1 UI less on one side, which the crossing check must cover.

A scan of core moves the reference outside its window for one setting at
each edge. The core phase check then clears ``core_phase_ok`` and
``bcr_seen`` and counts phase errors. Core recalibrates from the same window,
so ``ph`` does not change, but the outputs send IDLE until the next BC
reset. Accepts are not seen while the phase check holds ``core_phase_ok`` at
0 after each edge, and the accepts after it are refused with markers until
the ring is ready again after the next BC reset (see "Derandomizer"). The
core reference must therefore be scanned without beam.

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
a clock that is stopped or held in reset reads 0. The first gate starts at
the osc reset, before the Ethernet clocks leave reset, so its counts are
short. The registers read 0 until it ends 1.6 ms after the osc reset, and
the figure holds from the second gate.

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
     - Clears the data path, the BCID counter and the ``bcr_seen`` flag.
       The crossing phase and the fast command sampling run on while PLL C
       stays locked. Configuration registers and tables keep their contents
       (they are cleared by power-on only). The outputs send IDLE until a BC
       reset has been taken, and a BC reset during the reset is not taken.
       The event counter and the count of refused accepts are not cleared,
       and an accept or event-counter reset during the reset is taken (see
       "Resets and lost clocks" in "Readout"). The register bus returns an
       error for every access while core is in reset, and accepts the first
       access in the cycle after the reset ends.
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

nextpnr counts global clock routing as 0 ns, so the check adds an assumed
1.0 ns of clock insertion skew between the two domains to every path before
it compares it with its bound (and takes it off every margin of the TTC
input rows). The figure is our assumption, not a data-sheet value, and the
bounds below are met with it included. The ``flash_miso`` row is the one
exception. The flash clock and the MISO register are both in core, so its
bound is the pin budget of the SPI flash timing, without that skew.

Where a bound includes setup, the check takes the setup of each capturing
flip-flop from the routed SDF. In the speed-8 timing data that nextpnr uses,
a slice flip-flop has a setup of 0 ns at its M and DI inputs. A bound in
cycles adds the routed insertion delays of the two clocks. The hand-off
bound runs from ``E0`` at the launching register to the capture edge at the
capturing register, so it adds none.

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
     - path with setup and skew at most 14.26 ns (8 UI), which leaves 14.26 - 0 - 1.0 = 13.26 ns for the path alone. Hold needs no bound, because the next launch comes 10.7 ns after the capture.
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
     - lock state, side status, frame clock toggle (flipped in every frame cycle), two-flop synchronizer ``*_meta``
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
   * - core
     - eth_tx
     - register bridge, ack, idle and heartbeat levels ``*_meta`` with the answer held stable from the ack until the request falls, ``*_hold``
     - control at most 1 destination cycle, data at most 2
   * - eth_tx
     - eth_rx
     - asynchronous FIFO, Gray read pointer ``*_meta``
     - at most 1 source cycle of skew between pointer bits
   * - eth_rx
     - eth_tx
     - snapshot done toggle of the receive side, ``*_meta``
     - at most 1 destination cycle
   * - eth_rx, eth_tx
     - core
     - snapshot counters, static from the done toggle until the next request, ``*_hold``
     - at most 2 core cycles
   * - eth_tx
     - core
     - boot number (static between Ethernet resets) and the eth_tx reset level, ``*_meta``
     - at most 1 destination cycle
   * - eth_rx, eth_tx
     - eth_tx, eth_rx
     - reset of the other side of the frame buffer, ``sync_reset`` (``*_meta``), asserted asynchronously
     - release at most 1 destination cycle
   * - ``board_addr`` pins
     - eth_rx, eth_tx
     - static pins, ``*_meta``
     - at most 1 destination cycle
   * - ttc, PLL locks
     - osc
     - Gray-coded count and lock levels, ``*_meta``
     - at most 1 osc cycle (24.95 ns)
   * - osc
     - core, frame, eth
     - monitor status and DCSC select, ``*_meta``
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
   * - ``eth_mdio`` pin
     - core
     - MDIO read data, taken one MDC period after the rising edge that launches it, two-flop synchronizer ``*_meta``
     - at most 1 core cycle
   * - jtck
     - core
     - JTAG register bridge, request toggle ``*_meta`` with the request held stable, ``*_hold``
     - control at most 1 destination cycle, data at most 2
   * - core
     - jtck
     - JTAG register bridge, done toggle ``*_meta`` with the answer held stable, ``*_hold``
     - control at most 1 destination cycle, data at most 2
   * - phase_c
     - core
     - phase reference of PLL C, sampled at every core edge for the scan, ``*_phase`` (``ref_c_phase``)
     - as the core sample of ``ttc_unit``, within 2.08 ns (core) and 0.89 ns (frame) of the nominal edge after insertion delays
   * - frame_l, frame_r
     - core
     - A and B samples and ``frame_phase_ok``, two-flop synchronizer ``*_meta``
     - at most 1 core cycle
   * - core
     - frame_l, frame_r
     - calibration hold while the reference moves, and the calibration restart after a written setting (a level of at least 16 core cycles), ``*_meta``
     - at most 1 destination cycle
   * - osc
     - core
     - stepper reset from the PLL locks seen in osc, ``sync_reset`` (``*_meta``), asserted asynchronously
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
   * - ``flash_miso``
     - core
     - flash read data, launched at the falling flash clock edge and registered 3 core cycles (24.9 ns) after the internal falling edge, ``*_miso``
     - MISO input path within the SPI flash timing budget, at most 3.2 ns as assumed there
   * - TTC pins
     - core
     - input register at the selected phase, ``*_cmd``
     - setup and hold against the ttc clock-to-out of the TTC receiver (assumed 2 to 10 ns)

The eth_rx to eth_tx row covers the committed write pointer of the
Ethernet frame buffer, and the core to eth rows cover the snapshot request
toggle into both Ethernet domains.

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
two steps as the pipeline delivers the fields:

.. list-table::
   :header-rows: 1

   * - cycle
     - written
   * - R+3
     - link word and word class of each link
   * - R+8
     - BCID of the crossing, energy sum, SPD count, lost count (control ring)

The word of R+2 is held for one cycle and written with its class, so the
realigned word goes to a register only in the cycle in which it is formed.
The ring of each link sits in its link slice (RTL structure note, "L0
rings"). Its words reach the event assembly two core cycles after the
control word, which the assembly absorbs, so neither the readout stream nor
its latency changes.

An accept taken in local crossing ``u`` selects the entry of crossing
``u - L0_DEPTH``. The ring is written in every crossing and is never
cleared.

The ring of each link holds its aligned words and classes, and the control
ring the message fields of each crossing. The crossing read in local
crossing ``u - L0_DEPTH`` is target crossing ``u - L0_DEPTH - floor(D/3)``.

The readout uses ``L0_DEPTH`` as 1 to 160. A value of 0 is used as 1 and a
value above 160 as 160, and the register reads back what was written. A
write of ``L0_DEPTH`` applies to the accepts from the crossing after the one
in which the write takes effect. No ring rewrite is waited for after such a
change, because every crossing read since the last BC reset is valid in the
ring whatever the depth.

Derandomizer
~~~~~~~~~~~~

The derandomizer is a queue of up to 128 items of 49 bits in two block RAMs.
An item is an event (event number, ring entry, occupancy and refused-accept
byte at its accept) or a marker (event number only). The occupancy counts
the events accepted and not yet sent to their readout IDLE word, the one
being sent included, and it never exceeds 32.

Core acts on the commands of a crossing in one step, in the first core cycle
of the next crossing. Every crossing with a calibrated phase has a step, also
while core is in reset. A step in reset sends nothing and ignores a BC reset,
and its accept is refused because the ring is not ready. The step follows
the order of the reference model:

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
#. The first BC reset after a core reset or a phase loss is noted.

The ring is ready for an accept when its selected crossing was read with a
target from the count after the first BC reset that followed the last core
reset or the last loss of ``core_phase_ok``. With that BC reset in local
crossing ``c``, the first such read is in ``c + 2`` (see "Read"), so an
accept in local crossing ``u`` is served from ``u = c + L0_DEPTH + 2`` on,
with the ``L0_DEPTH`` that the accept uses. The accept in
``c + L0_DEPTH + 1`` selects the read of ``c + 1``, and it is refused with a
marker like every earlier accept since the core reset or the phase loss.

A phase loss without a core reset (each edge of a core scan, a core setting
written outside its window, a slip of the reference) leaves the crossings of
its gap unread and may move the BCID count, so it clears the readiness like a
core reset. While ``core_phase_ok`` is 0 there is no step, so no crossing is
read and no command is taken. The serializer still sends one word in every
crossing of the free-running crossing phase, so the event being sent and the
queued items go out whole, in their usual order and timing.

An accept that finds 128 items waiting is refused and counted, but its
marker is lost and the event numbers seen by a receiver jump. At least 96
markers must then be waiting, which takes accepts well above the 2.1 MHz the
link can carry for several hundred crossings. The ``MARKERS_LOST`` counter
and ``READOUT_STATUS`` bit 26 show it.

The ring holds an entry for 1,024 crossings. An event is read from the ring
in the last core cycle of the crossing that holds its header step, and with
at most 31 events and 97 markers ahead of it that is at most
160 + 31 x 19 + 97 x 2 + 3 = 946 crossings after its selected crossing was
written, within the 1,024. A phase loss does not lengthen it, because the
serializer goes on through the loss. The 128-item limit is what bounds the markers in
this sum. The read also comes after the control ring write of the newest
crossing an accept can select (``L0_DEPTH`` 1, read at phase 2), which is
written in the cycle before.

An event takes 18 words and one readout IDLE word, 19 crossings in all, so
the link carries at most 2.1 MHz of accepts. The figure of
160 + 32 x 19 = 768 crossings in the architecture was an estimate that left
out the markers.

The queue is judged once a crossing, after the serializer has taken the word
of that crossing:

* An event accepted into an empty queue sends its header in the next
  crossing, and the next event starts right after the readout IDLE word of
  the one before.
* The occupancy counts the events accepted and not yet sent up to their
  readout IDLE word, the one being sent included. An event leaves it in the
  crossing of its readout IDLE word, before the accept of that crossing is
  judged.
* An accept that finds an occupancy of 32, or 128 items waiting, is refused.
  It increments the refused count and queues a marker behind the newest
  queued entry, or sends
  the marker at once when nothing is queued. A marker is the header with the
  marker flag and the refused event's number, followed by one readout IDLE
  word.
* Control word 1 of an event carries the occupancy with the event itself
  included and the low byte of the refused count, both as they are when the
  event is accepted.

The event counter is 32 bits and the header carries its low 24 bits. The
event counter and the refused count are cleared by power-on and by the event
counter reset, and by nothing else. An event counter reset and an accept in
the same crossing give that accept number 0 and a refused count of 0 in its
control word 1.

Readout words
~~~~~~~~~~~~~

The readout link carries one 28-bit word a crossing. The header has odd
parity and every link word has even parity, but control words 1 to 3 have
no parity rule. Control word 1 of an event at a BCID above 3,071 has bits
27:26 = 11 and is odd in about half the events (0xC1C0300 at BCID 3,100,
occupancy 3, refused byte 0), and so is control word 2 when link 13 is
flagged. A receiver must therefore frame by the rule below and never by the
parity alone.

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
flag set, followed by a readout IDLE. A receiver frames as follows:

* A word is a header candidate only when it follows a readout IDLE word and
  has bits 27:26 = 11 and odd parity.
* A candidate with the marker flag is kept when a readout IDLE follows it.
* A candidate without the flag is kept as an event when its 18 words pass
  the CRC-8 and a readout IDLE follows them.
* A candidate that fails is dropped, and the search goes on from the word
  after it.

Control word 2 can equal the readout IDLE, so control word 3 can be a
candidate. Its 18 words then fail the CRC-8 or the closing IDLE. The event
numbers stay consecutive across refused accepts, and they jump only where
markers were lost (see "Derandomizer").

Core reset and readout
~~~~~~~~~~~~~~~~~~~~~~

A core reset alone affects the readout as follows:

* The event being sent is cut. The hand-off word resets to the readout IDLE
  word, so the frame ends early and the link carries readout IDLE words until
  the unit runs again. A marker whose header has gone out is complete.
* Every queued event whose header has not gone out is sent as a marker with
  its own number once core runs again, in number order and ahead of the
  markers of later refused accepts. These markers are not counted as refused
  accepts.
* An accept that arrives while core is in reset takes its event number and
  is refused with a marker (see "Resets and lost clocks").
* The register node keeps its answer register and the ``READOUT_CLEAR``
  strobe on the power-on reset. An access whose ack edge came before the
  reset is answered without ``err``, and a ``READOUT_CLEAR`` acked then still
  clears the occupancy maximum and bit 26 one cycle after its ack edge. An
  access that the reset meets before its ack edge has no effect and is not
  answered (interface note, "Readout").

A receiver finds a cut frame by a readout IDLE word inside it. Cluster words,
empty words and control words 1 and 3 never equal the readout IDLE word
(0xE4FC6FC), because its BCID field (0xE4F) and its energy-sum field (3,663)
are values that no event carries. Control word 2 equals it for one pattern of
link classes, so a readout IDLE word in position 2 ends the frame only when
position 3 holds one too.

A reset of frame_r alone clears the readout serializer. The words handed off
while frame_r is in reset or calibrating are lost, and the derandomizer and
the event numbering in core are not affected.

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

Readout latency
~~~~~~~~~~~~~~~

The first bit of the word of local crossing ``k`` (the word the reference
model gives in its step ``k``) leaves the pins at ``E0`` of crossing ``k + 2``
plus 22 UI. An accept in local crossing ``u`` that finds the derandomizer
empty therefore puts the first bit of its header on the pins at ``E0`` of
crossing ``u + 3`` plus 22 UI, 3 T + 22 UI = 4.57 T after the start of its
crossing. The latency does not depend on the read delay, the TTC phase or
the reset history.

Resets and lost clocks
~~~~~~~~~~~~~~~~~~~~~~

* A register reset of core cuts the event being sent, which is followed by
  readout IDLE words, and turns every queued event into a marker. The
  readout sends IDLE while core is in reset, but it still takes the
  commands of every crossing. An accept takes its number and is refused
  with a marker, and an event-counter reset clears the counters. The
  markers and new items follow the reset. The event counter and the
  refused-accept count are kept. Accepts are refused with markers until the
  ring is ready. Every accept therefore has its number, and ``EVENT_COUNT``
  equals the accepts since the last event-counter reset.
* Accepts cannot be seen while the crossing phase is not calibrated (after
  power-on, a PLL C relock or a phase error, as at each edge of a core scan)
  or while the clock monitor reports ttc lost. The readout then takes no
  command. After a phase error the accepts are refused with markers until
  the ring is ready again (see "Derandomizer"). While ttc is lost, from the
  report of the loss until the monitor is back on ttc, no BC reset or
  event-counter reset is taken either, so ``EVENT_COUNT``,
  ``REFUSED_ACCEPTS`` and ``BCR_COUNT`` stay as they are and the local count
  runs on. ``READOUT_STATUS`` bit 27 is set to show that the event numbers
  may have slipped against the accepts sent. Only an event-counter
  reset clears it. The header has no free bit (bits 27:25 are the header
  code and the marker flag, bits 24:1 the event number and bit 0 the
  parity), so the flag is in the status register only.
* An event-counter reset clears the event counter and the refused-accept
  count and acts before an accept of the same crossing, which takes event
  number 0.
* A reset of frame_r alone repeats frame A of the readout IDLE on both pairs
  while it lasts and until its phase is calibrated, and IDLE follows. Core does
  not stop, so the words of those crossings are lost and an event can be cut.
* While ttc is lost both sides send IDLE and the words are lost.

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

Ethernet port
-------------

The Ethernet port (``eth_port``) connects the PHY over RGMII at 1 Gb/s. It
answers ARP requests and ICMP echo requests for the board's own addresses,
passes the payload of UDP datagrams to port 50,000 to the register protocol
engine, and sends the datagrams that the engine hands back. It has three
clock domains:

* eth_rx, the PHY's receive clock ``eth_rxc``, for the input cells, the
  receive checks and the write side of the frame buffer;
* eth_tx, PLL E, for the read side of the frame buffer, the stack, the
  transmit MAC and the output cells;
* core, for the register node, the MDIO master and the PHY reset.

The board answers to MAC 02:4C:30:53:00:0b and IPv4 10.76.48.(16 + b), where
b is ``board_addr``. Each Ethernet domain takes ``board_addr`` from the pins
through its own synchronizer, so the addresses need no configuration.

Receive
~~~~~~~

``eth_rgmii_rx`` samples ``eth_rxd`` and ``eth_rx_ctl`` in IDDRX1F cells on
``eth_rxc`` and forms one byte a cycle with RX_DV and RX_ER. ``eth_rx_check``
strips the preamble up to the SFD and checks every frame while it is written
into the frame buffer. It writes the bytes from the destination address to
the end of the ARP body or of the IP datagram, so padding and FCS are never
stored, and marks the last stored byte. When RX_DV falls it judges the frame,
and three cycles later it either commits the frame to the buffer or rewinds
the write pointer. Only committed frames become visible to eth_tx, so the
stack never sees a frame that failed a check.

A frame is committed when all of the following hold:

* the FCS is correct, no byte carried RX_ER, and the preamble held only
  0x55 up to the SFD;
* it is 64 to 1,518 bytes long with its FCS;
* its destination is the board's MAC or broadcast;
* it is an ARP request for IPv4 over Ethernet whose target is the board's
  IP, or an IPv4 datagram to the board's IP with version 4, a 20-byte header,
  a correct header checksum, no fragment bit or offset, and a total length
  of at least 28 that fits in the frame;
* an IPv4 datagram is an ICMP echo request (type 8, code 0) with a correct
  ICMP checksum, or a UDP datagram to port 50,000 whose length equals the
  total length less 20, whose payload is at least one byte, and whose
  checksum is correct or zero;
* the buffer had room for the whole frame.

A checksum is correct when the one's complement sum over the words it
covers, its own field included, is 0xFFFF (RFC 1071). An ICMP checksum field
of 0xFFFF where 0x0000 is computed is therefore taken.

Every frame is counted once, as received or under the first reason that
applies in this order: FCS, length, destination MAC, protocol (neither ARP
nor IPv4), IPv4 or UDP header, IP address or ARP target, protocol (ARP
operation or format, IP protocol, ICMP type, UDP port), buffer overflow. A
burst that starts without a valid preamble counts as an FCS error.

Frame buffer
~~~~~~~~~~~~

The frame buffer (``eth_frame_fifo``) is a 2,048 x 9 bit DP16KD written on
eth_rx and read on eth_tx. Its full flag is registered one word early, so it
holds 2,047 bytes, which is one largest frame (1,514 stored bytes) and
some more. The write side keeps a write pointer and a committed pointer.
A third pointer follows the committed one a step per cycle and is the one
that crosses in Gray code, because a commit moves the committed pointer by a
whole frame and its Gray code would change in many bits at once. The read
pointer crosses back in Gray code.
A reset of either domain holds both sides in reset (each side synchronizes
the other's reset), so the pointers always restart together and a reset of
one side alone empties the buffer. The receive checks keep running through a
reset of eth_tx alone, and the write side leaves its reset up to three eth_rx
cycles after eth_tx does. While the write side is in reset the buffer reads
full, so a frame that is being received is dropped as overflow and rewound.
Without this the tail written after the release would be committed as a
frame of its own.

The read side passes each word through a short queue (``eth_read_ahead``),
because the clock-to-out of the DP16KD leaves too little of an eth_tx cycle
for logic behind it.

Stack
~~~~~

``eth_stack`` reads one frame at a time from the buffer. It takes the
sender's MAC, IP address and UDP port from the headers and then

* for an ARP request, queues an ARP reply and waits until it has been sent;
* for an ICMP echo request, queues an echo reply and waits until the
  transmit MAC has read the rest of the request (identifier, sequence number
  and data) out of the buffer as the payload of the reply;
* for a UDP datagram, hands the payload to the protocol engine on
  ``udp_rx_*``, with the sender fields held from the first byte to the last.

A datagram from the engine on ``udp_tx_*`` is stored whole in a send buffer
(a second DP16KD) before it is sent, because the engine may pause between
bytes and the MAC must not. The send buffer takes one datagram at a time and
``udp_tx_ready`` stays low from its last byte until its frame has left. A
datagram whose byte count differs from ``udp_tx_length``, or that is longer
than 1,472 bytes, is dropped and counted. When a reply and a datagram both
wait, they take turns.

The headers of every frame sent are generated:

.. list-table::
   :header-rows: 1

   * - frame
     - content
   * - ARP reply
     - to the requester's Ethernet source address, operation 2, sender the
       board's MAC and IP, target the requester's MAC and IP, padded to 60
       bytes
   * - ICMP echo reply
     - IPv4 header with TOS 0, the request's total length, the board's
       identification count, DF set, TTL 64, protocol 1 and a new header
       checksum, then type 0, code 0, the request's checksum updated for the
       type change, and the request's identifier, sequence number and data
   * - UDP datagram
     - IPv4 header as above with protocol 17, then source port 50,000, the
       engine's destination port, the UDP length and a zero checksum (no
       checksum, as IPv4 allows), then the payload

The identification count increments at every IPv4 frame sent. The header
checksum is summed over twelve cycles before the frame starts, and the ICMP
checksum is updated by the incremental rule of RFC 1624 (equation 3).

Transmit
~~~~~~~~

``eth_mac_tx`` sends 7 bytes of 0x55 and the SFD, the frame, zero padding up
to 60 bytes, and the FCS, then holds TX_EN low for at least 13 cycles. If
its source ever runs dry inside a frame it sends zero bytes until the source
resumes, and the frame then leaves with an inverted FCS, so the far end
drops it. The underrun is counted. The send buffer holds its whole
datagram before the frame starts. An echo request has been committed whole,
and its published pointer runs about 50 bytes ahead of the reply's
payload (12 cycles of preparation, 8 of preamble and 38 header bytes, less
the pointer synchronizer), at the same rate as the transmitter reads. An
underrun therefore needs the receive clock to stop while an echo request is
still being published.

``eth_rgmii_tx`` sends the byte through ODDRX1F cells, the low nibble and
TX_EN on the rising edge of eth_tx and the high nibble and TX_EN again (no
TX_ER) on the falling edge. ``eth_txc`` leaves through its own ODDRX1F (1 on
the rising half, 0 on the falling half), so the clock and the data leave
aligned. The PHY adds the 2 ns clock delay with its internal transmit delay,
so PLL E needs no second output. The clock cell is never reset, so
``eth_txc`` runs whenever PLL E runs.

PHY management
~~~~~~~~~~~~~~

``eth_mdio`` in core runs clause 22 frames (32 preamble bits, start,
operation, PHY and register address, turnaround, 16 data bits) with MDC at
120.24 MHz / 50 = 2.405 MHz. MDIO changes one core cycle after the falling
edge of MDC. Read data is sampled as MDC rises, one full MDC period after
the edge that launched it, which covers the 300 ns clock-to-out that clause
22 allows the PHY. An access takes 64 MDC periods (26.6 us).

``eth_rst_n`` is low from power-on until 2^21 core cycles (17.4 ms) after
``rst_por`` is released. A write of 1 to ``PHY_RESET.pulse`` drives it low
again for exactly 2^21 core cycles (17.4 ms) from the write, after which it
is released without any further access. A write during a pulse starts the
count again. We use a pulse and never a level because the register is
reached over the same Ethernet port, so a level that held the PHY in reset
could only be cleared through JTAG or by power-on.

The MDIO master, the stored command and the PHY reset count are cleared by
power-on only. A core reset therefore never cuts an MDIO frame or a PHY
reset pulse, and a write that the node has answered is always carried out.

Resets and snapshot
~~~~~~~~~~~~~~~~~~~

An Ethernet reset clears the MAC, the stack and both frame buffers and the
counters of both Ethernet domains. A frame in flight is lost uncounted.
While eth_tx is in reset ``udp_tx_ready`` and ``udp_rx_valid`` are low. A
reset of eth_tx alone (PLL E out of lock) restarts the eth_tx counters, keeps
the eth_rx counters and empties the frame buffer. A
frame that is on the wire while the write side of the buffer is held by that
reset is counted once as ``RX_DROP_OVERFLOW`` and nothing of it reaches the
stack.

A core reset clears the request and decode stages of the register node, but
not its response register, which is on ``rst_por``. The write strobes of
``PHY_RESET`` and ``MDIO_COMMAND`` take effect on the same edge as the ack,
and the MDIO start strobe and the MDIO master, which act after that edge, are
on ``rst_por`` as well. A write is therefore executed and answered without
``err`` when the core reset is asserted after its ack edge, and it has no
effect and no answer from the node when the reset is asserted before it.

The counters live in their own domains. The snapshot request toggle from
core is synchronized into both Ethernet domains. eth_rx copies its counters
and toggles its done flag, eth_tx copies its own counters, waits for the
eth_rx done flag, and then toggles the done flag to core. If eth_rx does not
answer within 128 eth_tx cycles (no receive clock from the PHY), eth_tx
answers anyway and sets ``ETH_SNAP_STATUS.rx_stale``, and the receive
counters then keep their previous snapshot. ``eth_running`` (eth_tx out of
reset, synchronized into core) is the domain status of the snapshot.

Register protocol
-----------------

The control system reaches the register bus over UDP port 50,000. The
protocol engine (``reg_protocol``) runs on eth_tx and takes the payload of
each request from the MAC, which has already dropped every frame that failed
a check. The engine handles one request at a time. It holds ``udp_rx_ready``
low from the last byte of a request until the last byte of its response has
been sent, so the MAC queues or drops what arrives meanwhile. The request
format and the response format are given in the interface note.

Each request goes through four steps:

* Receive. The bytes are checked as they arrive, and the operation words are
  stored in the request area of the engine's block RAM.
* Lookup. The request is classified by the first rule that applies in the
  table below.
* Execute. The operations run in order, one register access at a time, and
  the response is written into the cache area of the same block RAM.
* Write-back and send. The cache is marked valid with the sequence number
  and length, and the response is sent from the cache.

.. list-table:: Lookup
   :header-rows: 1

   * - condition, first match
     - outcome
   * - the request is malformed
     - answered with status 2, nothing executed, cache unchanged
   * - boot number differs from the current one
     - answered with status 1 and the current boot number, nothing executed, cache unchanged
   * - cache valid and sequence number equal to the cached one
     - answered with the cached response, byte for byte, nothing executed
   * - cache valid and sequence number other than the cached one plus 1
     - answered with status 3 (out of sequence) and the last sequence number, nothing executed, cache unchanged
   * - cache invalid, or sequence number equal to the cached one plus 1
     - executed, answered with status 0, and cached

A refusal (status 1) and an out-of-sequence answer (status 3) carry a third
word, the last sequence number taken. That is the cached sequence number
while the cache is valid, and the sequence number of the request minus 1
while it is empty, so the client can always go on with that word plus 1.
An old duplicate that arrives after its successor gets status 3 and runs
nothing.

A request is malformed when any of the following holds:

* it is shorter than 8 bytes, or its length is not a multiple of 4;
* its operation count is 0 or above 64;
* it carries more or fewer operations than its count, or a write lacks its data word;
* an opcode is other than 1, 2 or 3;
* its response would exceed 1,472 bytes (368 words).

A malformed request shorter than 8 bytes is answered with the bytes that
arrived in the sequence field and zero for the rest. The count field of a
read or a write is ignored and echoed in the header.

The boot number is cleared by the power-on reset only and moves on at every
release of the eth_tx reset, so the first boot is 1. It goes from 65,535 to
1, never to 0. The engine takes no request before the power-on reset of core
has ended and the boot number has moved on, so no request is ever checked
against boot 0.

Clients
~~~~~~~

The engine keeps one cached response, so it serves one client at a time.
A client that starts, or restarts, follows these steps:

#. It waits until the requests of its previous run can no longer arrive
   (a restart takes seconds, a datagram on the control network lives for
   milliseconds), and reads back the state that its last command would have
   changed.
#. It sends its first request with boot number 0. The refusal gives the
   current boot number and the last sequence number taken.
#. It goes on with that sequence number plus 1.

The first request cannot run, because boot 0 is always refused, so none of
its copies can run later either. A client that skips the second step and
sends a command with a sequence number that the board does not expect gets
status 3 instead of silence, but a copy of that command could still run
later, when the sequence numbers reach it. A second client that follows the
steps while the first one is idle is served. Two clients sending at the same
time can take each other's sequence numbers, and a client can then receive
the cached response of the other, so the control system must keep to one
client.

The eth_tx reset also clears the cache valid bit and ends the request in
progress. An access that is on the register bus at that moment completes
there, but the rest of the request does not run, nothing is answered, and
the cache of the new boot stays invalid. The write-back therefore always
belongs to the boot of its own lookup. After a refusal with a new boot
number the client reads back the state that a lost command would have
changed before it resends the command.

Block RAM
~~~~~~~~~

One 512 x 32 block RAM holds both areas. Words 0 to 367 are the cache (the
whole last response of up to 1,472 bytes) and words 384 to 511 are the
request (up to 64 writes with their data). Receiving a request writes only
the request area, so a cached response survives every request that is not
executed.

Register bridge
~~~~~~~~~~~~~~~

Each access crosses from eth_tx to core as a held request and a four-phase
handshake (``reg_bridge``). The eth_tx side writes ``we``, ``addr`` and
``wdata`` and then raises the request. The core side sees the synchronized
request, copies the held fields, and makes one transfer on the JTAG/Ethernet
arbiter in front of the host port. It returns the ack level with ``err`` and
``rdata`` held stable until the request falls, and drops the ack when it sees
the request low. The eth_tx side starts the next access only when the ack is
low again.

An access that gets no ack within 512 eth_tx cycles (4.1 us) is answered
with a bus error, and its word reads 0. This covers a stopped core clock
(TTC outage without the oscillator, PLL C unlocked). A core reset does not
time out, because the host port answers ``err`` itself within two core
cycles.

After a timeout, and after every eth_tx reset, the eth_tx side cannot know
whether core still holds the old request or is about to raise a late ack.
It waits in a lost state with the request low until core has been seen
running and idle:

* core toggles a heartbeat level every two core cycles, and 15 changes of
  it must arrive after the lost state was entered (30 core cycles, 250 ns);
* core then reports idle with the request low, and the ack is low.

Only then does the next request go out, so a late ack can never be taken
for a later access. An access started in the lost state waits there for at
most 512 eth_tx cycles and is answered with a bus error if core does not
appear. Note that an access that timed out may still be executed when the
core clock returns, if core had already taken it. The client must treat a
bus error on a write as "not known" and read the register back.

Payload rate
~~~~~~~~~~~~

A block read moves one word per round trip of the handshake. With the
register bus answering within 9 core cycles of the host port request, a
block read carries at least 5 million words per second (20 Mbyte/s of
payload). Each core cycle of bus latency adds 8.3 ns per word. The unit test
measures the rate between the first and the last bus access of a 256-word
block read.

Size
~~~~

Out of context, the engine takes 627 LUT4, 129 CCU2C, 636 flip-flops and
one DP16KD, the bridge 94 LUT4, 5 CCU2C and 210 flip-flops, and the arbiter
375 LUT4, 14 CCU2C and 77 flip-flops. The arbiter checks both masters in
parallel, which doubles its compares but keeps the grant out of them. With a
CCU2C counted as two LUT4, the register protocol takes about 1,400 LUT4 and
one of the four block RAMs of the Ethernet share.

Register bus masters
~~~~~~~~~~~~~~~~~~~~

The Ethernet bridge and the JTAG bridge share the host port through
``bus_arbiter``. Arbitration is round robin per transfer:

* a master owns the host port from its grant until the ack of its transfer,
  so a transfer is never interrupted;
* with both masters requesting, the one that did not have the last transfer
  is granted;
* the grant takes one core cycle, so a master waits at most for one transfer
  of the other master.

The JTAG request is registered in the arbiter before its checks and the
grant, because the JTAG bridge sits beside the JTAGG primitive at the edge
of the device. A JTAG request therefore takes part in the arbitration from
the cycle after it is raised, and each JTAG transfer takes one core cycle
more. The Ethernet bridge drives the arbiter from its own core registers, so
its transfers keep the block-read rate above.

The operations of one UDP request are separate transfers, so JTAG transfers
can fall between them. A request is not atomic against JTAG.

The arbiter answers ``err`` itself, without a transfer on the host port, in
three cases:

* An Ethernet write of ``RESET`` (0x00002) with bit 3 set. The Ethernet
  reset would cut off the response and every later request, and nothing but
  JTAG could release it. JTAG writes of the bit are passed on.
* A high-word access (odd address) of an address table (0x10000 to 0x1FFFF)
  or a spy memory (0x40000 to 0x4FFFF) whose low word was not the last
  low-word access of the same kind (write or read) by the same master to
  the same entry. The nodes keep one staged low word for writes and one
  latched high word for reads, shared by both masters, and without this
  check an entry could be written with, or read as, halves from two masters
  or two entries.
* An access of the other master to the flash page buffer, or its write of
  ``FLASH_COMMAND``, ``FLASH_ADDRESS`` or ``FLASH_LENGTH``, while one master
  holds the page buffer claim. A master takes the claim with a page buffer
  write and gives it up with its write of ``FLASH_COMMAND``, after which the
  flash controller itself refuses the buffer until the command ends. The
  claim lapses after 2^27 core cycles (1.1 s) without a flash access of its
  master, so that a stopped client cannot lock out JTAG. The length is the
  ``CLAIM_BITS`` parameter (27).

Low words, reads of every other register and writes of ``RESET`` without
bit 3 are never refused. When both masters access two-word entries at full
rate, a high-word access can be refused often (17 of 32 in the unit test
with JTAG issuing a transfer every few cycles). The client retries the pair
as a whole.

Message model
~~~~~~~~~~~~~

The messages model (``formal/regproto_messages.m``) has one client that
issues two commands in order, requests and responses that can be lost,
copied and reordered in two places each way, two Ethernet resets, and one
client restart from any sequence number. Sequence numbers count modulo 4.
It checks that no command runs twice, that a command the client takes as
done has run, and that the client can always finish. The restarted client
waits until its old requests have left the network, as the client steps
require, because without time the model cannot bound their life.

Each rule has a variant that removes it and must fail:

* without the cache valid bit, the first request after power-on is answered
  from the empty cache;
* without the read-back after a refusal, a retry runs a command twice;
* if any sequence number other than the cached one runs, an old copy runs
  twice;
* if out-of-sequence requests are dropped and the refusal carries no
  sequence number, the restarted client takes the cached answer of its old
  run for a new command.

The larger runs are cut to stay under five minutes each: three commands
with two places each way, and three places each way with one Ethernet
reset. Neither checks a second client.

Pipeline model
~~~~~~~~~~~~~~

The pipeline model (``formal/regproto_pipeline.m``) covers the lookup, a
one- or two-cycle register access and the write-back, up to six arriving
requests with current or stale boot numbers, and two Ethernet resets. Its
variants must fail when a lookup may start before the write-back of the
request ahead of it, because a duplicate that follows its original closely
then reads the cache before the original has filled it and runs twice, and
when a request looked up before an Ethernet reset fills the cache of the
new boot. Neither model covers packet corruption (the MAC drops a bad
frame, which is a loss) or the register bus behind the bridge, and both
treat reads as commands. ``make model`` runs both models and their
variants.

Configuration flash
-------------------

The flash controller (``flash_ctrl``) is an SPI master on core with its
register node at 0x00240 and a 256-byte page buffer at 0x03000. The flash is
a 128 Mbit SPI NOR with the common JEDEC command set. The flash clock pin is
reached only through USRMCLK.

* SPI mode 0 at a quarter of the core clock (30.06 MHz).
* MOSI changes as the clock falls. MISO is registered one core cycle
  (8.3 ns) after the rising edge and one core cycle before the falling edge,
  about 25 ns after the falling edge that launched it.
* Select stays high for 16 core cycles (133 ns) between commands.
* ``flash_wp_n`` and ``flash_hold_n`` are held high.

A write of an opcode to ``FLASH_COMMAND`` runs one command:

.. list-table::
   :header-rows: 1

   * - opcode
     - command
     - sequence on the flash
   * - 0x9F
     - read ID
     - 0x9F, three ID bytes into ``FLASH_DATA`` 23:0
   * - 0x05
     - read status
     - 0x05, one status byte into ``FLASH_DATA`` 7:0 and ``FLASH_STATUS`` 15:8
   * - 0x06
     - write enable
     - 0x06
   * - 0x03
     - read
     - 0x03, address, ``FLASH_LENGTH`` bytes into the page buffer from byte 0
   * - 0x20
     - erase 4 KB sector
     - 0x05 until bit 0 of the status is 0; 0x06; 0x05, bit 1 must be 1; 0x20, address; 0x05 until bit 0 is 0
   * - 0x02
     - program page
     - 0x05 until bit 0 is 0; 0x06; 0x05, bit 1 must be 1; 0x02, address, ``FLASH_LENGTH`` bytes from byte 0 of the page buffer; 0x05 until bit 0 is 0

The flash ignores every command but 0x05 while it is busy, which it still
is after a core reset or a status time-out in an erase. Erase and program
therefore wait for the flash first. When bit 1 (write enable latch) reads 0
after the write enable, the command ends there with bit 4 of
``FLASH_STATUS`` set, and the erase or program is not sent.

The controller takes 798 LUT4, 36 CCU2C, 395 flip-flops and 32
TRELLIS_DPR16X4 for the page buffer, and no block RAM.

Each of the two status loops of an erase or program gives up after
2,097,152 reads (about 1.5 s) and sets the time-out bit. A page program
wraps within its 256-byte page, as the flash does.

Flash layout
~~~~~~~~~~~~

The ECP5 configures from address 0 after power-up. When that image fails its
check, the device reads the jump command in the last 256 bytes of the flash
and configures from the fallback image it points to. The field image
therefore sits at address 0 and the fallback image above it.

.. list-table::
   :header-rows: 1

   * - bytes
     - contents
     - register bus
   * - 0x000000 to 0x3FFFFF
     - field image
     - erase and program
   * - 0x400000 to 0x7FFFFF
     - fallback image
     - protected
   * - 0x800000 to 0xFFEFFF
     - spare
     - protected
   * - 0xFFF000 to 0xFFFFFF
     - sector with the jump to 0x400000 in its last 256 bytes
     - protected

The uncompressed LFE5U-85 bitstream is 1,960,177 bytes, so each image region
of 4 MB has room for it with or without compression. A protected erase or
program is refused with ``err``, sets the refused bit and sends nothing to
the flash. Reads are allowed everywhere.

Unlock sequence
~~~~~~~~~~~~~~~

The protection is lifted by two consecutive writes to ``FLASH_UNLOCK``:
first 0x4C305346, then 0x46414C42. A write of any other flash register
between them, or any other value, cancels the sequence. The flash stays
unlocked until ``FLASH_UNLOCK`` is written with any other value, or until a
core reset. We use it only to write the fallback image and the jump sector
at production.

The field upgrade and recovery procedure of the control system is in the
interface note ("Field upgrade and recovery").
