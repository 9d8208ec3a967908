Top-level testbench
===================

The testbench ``tb_top`` (``tb/``) drives the pins of ``board_top`` bit by
bit from the files that the reference model writes for a scenario, with the
behavioural ECP5 models of ``sim/ecp5/`` in place of the primitives. It
decodes the nine message pairs at the pins, compares every message slot with
the model's expectation, measures the latency, and does the register work of
the scenario through the host port or over Ethernet. The file formats are
those of the verification note. The same sources run in Verilator 5.046 and Icarus 13.

Running it
----------

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make tb-verilator CASE=name``
     - runs ``make tb-stimulus CASE=name``, then the Verilator build on ``build/tb/name/``
   * - ``make tb-icarus CASE=name``
     - the same in Icarus
   * - ``make tb-smoke-icarus``
     - ``smoke_port`` in Icarus, the four-state run
   * - ``make tb-ci-cases``
     - ``smoke``, ``readout_short``, ``burst``, ``depth`` and ``readout_reset`` side by side on one shared Verilator build
   * - ``make tb-fallback``
     - ``smoke_port`` on a build with ``-GIMAGE_FALLBACK=1``, in a build folder of its own
   * - ``make tb-selftest``
     - the testbench against the mock board and the transmitter check, in both simulators

The results go to ``build/tb/name/verilator/`` or ``build/tb/name/icarus/``:
``tb.log`` and ``captured.txt``. ``SEED`` (default 1) is passed as
``+seed``, which the primitive models read too, ``TB_ARGS`` adds plusargs and
``TB_JOBS`` (default 4) sets the Verilator build jobs. ``TB_PARAMS`` adds
parameters to the Verilator build. The run prints the seed first and ends
with the single line ``N passed, N failed``. It exits with 1 when a check
failed or when no check ran.

``make tb-ci-cases`` builds the Verilator model once and then starts its five
cases at the same time. The output of each goes to ``build/tb/name.out``, and
the target prints the exit status and the last log line of every case. It
fails when any case fails. ``make tb-fallback`` appends ``/fallback`` to
``BUILD``, so its model and results do not mix with those of the field
image.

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
   * - ``+link_status``
     - off
     - reads ``LINK_STATUS`` of every enabled link after the commissioning and
       prints its taps, slips and frames

The testbench parameter ``IMAGE_FALLBACK`` (default 0) is passed to
``board_top``, which is built with it. At the end of every run the testbench
reads ``VERSION`` and checks that bit 0 equals ``IMAGE_FALLBACK``.

Case options
------------

Six options select what a case exercises. Each is a plusarg, and the same
key in the ``scenario.json`` of the stimulus folder is used when the plusarg
is absent.

.. list-table::
   :header-rows: 1

   * - plusarg
     - ``scenario.json`` key
     - default
     - meaning
   * - ``+host=eth`` or ``+host=port``
     - ``"host": "eth"``
     - port
     - register accesses over the RGMII pins instead of the forced host port
   * - ``+readout=check`` or ``+readout=skip``
     - ``"readout_check": true``
     - skip
     - compare the readout pairs with ``readout.txt``
   * - ``+messages=check`` or ``+messages=skip``
     - ``"message_check": false``
     - check
     - compare the message slots with ``expected.txt`` and check the latency
   * - ``+eth_tests=N``
     - ``"eth_tests": N``
     - none
     - run the directed protocol tests at crossing ``N`` (needs the Ethernet host)
   * - ``+flash_tests=N``
     - ``"flash_tests": N``
     - none
     - run the flash sequence at crossing ``N``
   * - ``+phase_watch=on`` or ``off``
     - ``"phase_watch": true``
     - off
     - judge the readout by the board's own ``core_phase_ok`` (see "Core phase watch")
   * - ``+eth_timeout_us=N``
     -
     - 10
     - first response timeout of the register client, plus 0.4 us per word
   * - ``+eth_tries=N``
     -
     - 6
     - tries of one request before it fails
   * - ``+eth_sample_ns=R``
     -
     - 1.0
     - delay after each ``eth_txc`` edge at which the board's data is sampled
   * - ``+eth_bringup_us=N``
     -
     - 1000
     - time allowed for the first ARP reply

The model copies ``host``, ``eth_tests``, ``flash_tests``, ``message_check``
and ``phase_watch`` from the case file into ``scenario.json``. A case turns the
message check off only where its ``READ_DELAY`` puts the messages beyond the
latency limit, so that no slot can be placed. ``captured.txt`` is written
all the same. ``smoke`` and ``ttc_loss`` set ``"host": "eth"``,
so CI runs them over the RGMII pins, and ``smoke`` runs the flash sequence at
crossing 100. ``+host=port`` runs them over the host port again.

Cases
-----

``smoke_port`` is the smoke case over the host port. Because ``smoke`` runs
over Ethernet with a flash sequence, the four-state run in Icarus and the
netlist run use ``smoke_port``.

The cases in ``tests/cases/`` that exercise the readout, the histograms and
the spy memories are these.

.. list-table:: Readout, histogram and spy cases
   :header-rows: 1

   * - case
     - crossings
     - what it checks
   * - ``readout_short``
     - 18,000
     - random accepts at 1.1 MHz, and 12 events of crossings in which every link is IDLE (all 14 words empty, control word 2 all idle)
   * - ``readout``
     - 208,000
     - the same at full length, outside CI
   * - ``burst``
     - 14,000
     - 60 accepts back to back (35 taken, 25 refused with markers), 80 at every other crossing, an event counter reset meeting an accept
   * - ``depth``
     - 20,000
     - ``L0_DEPTH`` 1, 80, 160, 0 (used as 1) and 200 (used as 160) written while accepts arrive at 1.1 MHz, the register and ``L0_DEPTH_USED`` read back, a masked ``STATUS`` read and an unmapped read that answers ``err``
   * - ``readout_reset``
     - 16,000
     - a core reset while the derandomizer is full: one frame lost, 29 queued entries as markers, 81 accepts refused until the ring holds crossings read after the BC reset
   * - ``histogram``
     - 38,000
     - a clear while every link is quiet, a hot masked cell read while it counts, clearing reads, a bin that saturates, and all 3,584 bins compared after the run
   * - ``spy``
     - 36,000
     - a capture on all 14 links at a BCID (first and last 8 entries of each link read back), a read during the capture that answers ``err``, a pattern played once on links 2 and 9, a loop on links 2, 9 and 13 stopped between passes, an output spy capture
   * - ``spy_full``
     - 383,000
     - every spy entry of every link read back, a 2,048-entry pattern, all 2,048 output spy messages, outside CI
   * - ``first_accept_D_P``
     - 14,300
     - eight cases, ``READ_DELAY`` ``D`` of 30 to 33 from before the first BC reset and ``L0_DEPTH`` ``P`` of 160 or 20: accepts at ``L0_DEPTH`` - 2 to ``L0_DEPTH`` + 4 crossings after the first BC reset that follows power-on, a core reset at ``P`` and a core reset at the other depth, each accept whose crossing was read before the second crossing after the BC reset refused with a marker, and every event checked for the BCID of its crossing, with the messages not compared
   * - ``ttc_loss_commands``
     - 6,000
     - while ttc is lost and core runs calibrated on osc, ``ttc_cmd`` carries 20 single accepts, an accept held for 400 crossings, then BC and event-counter resets held for 400 crossings; none may be taken (``BCR_COUNT``, ``EVENT_COUNT`` and ``REFUSED_ACCEPTS`` unchanged), and the readout frames and messages after the return follow the model

The readout cases compare every readout frame only when the testbench
readout check is on and the commissioned ``READ_DELAY`` gives the model's
``floor(D/3)``.

Two cases place every link at one arrival phase, with whole skews of 0 to 4
crossings and no pair offset, so the skew is exactly 4 crossings. Each has
three read lines on ``LINK_STATUS`` of the latest links that pin the frame
and the tap range of the phase.

.. list-table:: Latency cases
   :header-rows: 1

   * - case
     - crossings
     - what it checks
   * - ``latency_worst``
     - 9,300
     - every link 2,039.3 ps into its crossing, the last bit sampled 1 UI
       after an A edge in the latest eye (tap 64 to 95, frame A at the A edge)
   * - ``latency_best``
     - 9,300
     - every link 1,889.3 ps into its crossing, the last bit sampled on an A
       edge (tap 32 to 63, frame A at the B edge)

One case covers a side whose frame domain stops writing while core runs.

.. list-table:: Side loss case
   :header-rows: 1

   * - case
     - crossings
     - what it checks
   * - ``side_loss``
     - 25,000
     - frame_r, then frame_l, held in reset, PLL R unlocked, and the frame_r
       clock stopped with its lock and reset good, each for 600 to 700
       crossings with clusters on every link up to the hold; bursts of
       accepts around the crossings where the 16 frozen entries of a side
       would match the 8-bit target again take the other side into readout
       events. No cluster of the stopped side may reach a message or an
       event, and the other side stays exact. ``make tb-side-loss-mutants``
       runs it on the RTL without the frame clock watch and without the
       side status, and both must fail.

The phase scan case and its targets are these.

.. list-table::
   :header-rows: 1

   * - case or target
     - crossings
     - what it checks
   * - ``phase_scan``
     - 49,144
     - the phase scans of the left and right references end centred, then
       five ttc outages two orbits apart relock PLL L, R and C; the eye
       check at every lock and the latency after every relock
   * - ``side_scan``
     - 33,300
     - three scans of each side reference that end centred, each from another core edge of its crossing (set by 0 to 2 ``HIST_STATUS`` reads of 5 core cycles before the ``PHASE_SCAN`` write), and a scan of each side aborted by a core reset, with ``STATUS`` bits 7 and 8 read every 32 crossings, every message compared and no lock loss counted
   * - ``core_scan_accepts``
     - 18,300
     - four scans of the core reference that must end done and centred
       (``PHASE_SCAN`` read 1,150 crossings after each write), in traffic
       with ``READ_DELAY`` 30 and ``L0_DEPTH`` 20 and a BC reset every
       orbit; accepts every 20 crossings from 100 crossings before each
       write to about 500 after the scan, shifted by 0, 5, 10 and 15
       crossings from one scan to the next, judged by the core phase watch;
       the messages are not compared, because ``READ_DELAY`` 30 puts them
       beyond the latency limit, and no end snapshot is taken, because the
       model does not know the phase errors of a scan
   * - ``make tb-phase-scan``
     - 8 runs
     - ``phase_scan`` at insertion offsets of 0 to 1,785 ps in steps of
       255 ps, rising on the left while falling on the right,
       ``TB_SCAN_JOBS`` (3) at a time, judged again by
       ``scripts/phase_scan_summary.py``, which fails on a failing or
       missing run, an unreadable log line, a pair with fewer checks than
       locks, a relock at another latency, or fewer than 8 offsets or less
       than one UI on a side
   * - ``make tb-phase-scan-faults``
     - 3 builds
     - the case at 900 ps left and 1,350 ps right must fail with the
       planted failure and a failing summary on a copy of the design
       whose scan centre is 10 taps high (``off_centre``), whose frame
       calibration never swaps the labels (``relock_phase``), and whose
       DELAYF model drops the insertion offset (``no_insertion``)

Stimulus
--------

Crossing ``n`` starts with the rising ``ttc_clk`` edge at ``(n + 2) T``,
``T`` = 24.9501 ns, plus the phase of the last ``ttc start`` before it. Times
are kept in femtoseconds as 64-bit integers, so no clock drifts by rounding.
``ttc_cmd`` takes the digit of ``ttc.hex`` 2 ns after the edge. ``osc_clk``
runs at ``T / (1 + ppm 1e-6)`` from a random phase and changes its rate at
each ``osc_ppm`` event. ``eth_clk125`` and ``eth_rxc`` run at 8 ns, each from
its own random phase. ``flash_miso`` comes from the flash model, the RGMII
inputs come from the Ethernet host, and ``board_addr`` is 3.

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
* ``pll_unlock frame_r CROSSINGS`` (or ``frame_l``) blocks the reference of
  that side's PLL model for the given crossings (the ``reference_blocked``
  hook of the EHXPLLL model), so the PLL loses lock and the side goes into
  reset. ``clock_stop frame_r CROSSINGS`` stops that side's frame clock just
  after a falling edge with lock and reset good, and releases it a whole
  number of crossings later in its own frame phase.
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
that has no ``ack`` within 32 cycles counts as failed, which is the bound of
the register bus in the interface note ("Register bus"). The signal paths are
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
  read-back. After a core reset this is ``TTC_STABLE`` (see "Access after a
  reset"). After a frame reset it is ``LAG_WINDOW`` of the first link of the
  side, written with its current value.
* While ttc is stopped, the register bus is polled as given in "Register
  traffic around a ttc outage".

Over Ethernet the ``LAG_WINDOW`` writes of one commissioning step share one
request. A step still takes about 1,300 crossings, because its snapshots,
status polls and counter reads are separate requests of 4 to 5 us each, and
the whole procedure took 19,700 crossings in ``smoke`` and ``ttc_loss``. The
cases that run over Ethernet therefore give the commissioning 22,000
crossings (``"sizes": {"commission": 22000}``). The 351 table and label
writes of the setup end about 6,900 crossings after the first ARP reply
(crossing 499), and the links are seen locked at crossing 7,413, so these
cases also set ``"training"`` (7,700 in ``ttc_loss``) to leave room for them
before the commissioning.

Without ``counters.txt`` the testbench takes a snapshot 64 crossings before
the end and checks, on every enabled link that no reset, ttc stop, dead
stretch, ``Z`` or ``P`` field touched, that ``PARITY_ERRORS``,
``TYPE_ERRORS`` and ``BCID_ERRORS`` equal the errors of ``events.txt`` on it
and that ``WORDS`` is not 0.

Register lines
--------------

Besides writes, ``wait_lock`` and ``commission``, ``regs.txt`` may hold reads,
which run in file order with the writes of their crossing:

.. list-table::
   :header-rows: 1

   * - line
     - passes when
   * - ``N read ADDR VALUE``
     - the read is answered without ``err`` and returns ``VALUE``
   * - ``N read ADDR VALUE MASK``
     - the same for the bits set in ``MASK``
   * - ``N readerr ADDR``
     - the read is answered with ``err``

A failure names the line of ``regs.txt``. The read lines of one crossing are
read as one batch. Over Ethernet a run of consecutive addresses in that batch
becomes one block read of up to 256 words, and a request carries as many
operations as a response of 1,472 bytes can hold. A full link spy (4,096
words) is therefore written by the model as 4,096 read lines of one crossing
and read in 16 blocks. A block with a bus error on any word fails every read
line of that block.

Access after a reset
--------------------

After a core reset the first access writes ``TTC_STABLE`` with its low byte
inverted and reads it back, and the value is restored at once.
``L0_DEPTH`` is no longer used for this, because the readout now depends on
it. ``TTC_STABLE`` matters only while ttc is stopped. The edges of the core
reset are recorded as they happen, because over Ethernet the 16-cycle reset
pulse can be over before the answer to its ``RESET`` write arrives.

Register traffic around a ttc outage
------------------------------------

While ttc is stopped, and for 512 crossings after it starts again, the
sequence polls the register bus every 128 crossings. A poll reads ``STATUS``
and ``TTC_STABLE`` and writes ``TTC_STABLE``. The bus runs on core, which
stops while PLL C relocks, and core answers ``err`` while it is in reset, so
the board either makes an access wait or refuses it:

* over the host port a transfer waits for the stopped core clock and is then
  answered, with or without ``err``,
* over Ethernet the bridge answers a bus error for an access that core does
  not take within 4.1 us, and the request is answered with that status.

Every poll must be answered. A read without ``err`` must return the value of
the last write that was answered without ``err``, so a lost or repeated
command fails. The written value toggles the low bit of ``TTC_STABLE`` only
while ttc is stopped and more than 192 crossings before its start, so the
switch back counts the configured value, which is written again after the
window.

A write answered with a bus error over Ethernet may still run when core
returns. Its value is then held as a second possibility, and the next read
without ``err`` must return either it or the last value written without
``err``. The log counts such writes as seen late.

Ethernet host
-------------

The module ``eth_host`` is the PHY and the control host. It drives
``eth_rxd`` and ``eth_rx_ctl`` on ``eth_rxc`` at 1 Gb/s, low nibble and
``RX_DV`` at the rising edge, high nibble and ``RX_DV`` xor ``RX_ER`` at the
falling edge. Its data changes 2 ns after each edge, midway between them, as
from a PHY with its receive clock delay on. Every frame has seven preamble
bytes, the SFD, a padded body, the FCS and 12 idle bytes after it.

The host is MAC 02:00:4C:30:53:FE and IPv4 10.76.48.2, UDP port 50,001. It
addresses the board at the MAC and IPv4 address that ``board_addr`` gives.
Before its first request it sends an ARP request every 10 us until one is
answered, then one ICMP echo request of 56 bytes, whose reply must carry the
same payload.

It samples ``eth_txd`` and ``eth_tx_ctl`` 1 ns after each ``eth_txc`` edge,
which is inside the data eye both for edge-aligned data and for data centred
2 ns around the clock. Every frame from the board is checked:

* exactly seven preamble bytes 0x55 and the SFD, ``TX_ER`` never asserted,
  no unknown nibble, at least 12 idle bytes before the next frame,
* 64 to 1,518 bytes and a good FCS,
* source MAC of the board, destination MAC of the host or broadcast,
* ARP: a reply from the board's addresses to the host's,
* IPv4: version and header length, total length (padding only in a
  minimum-size frame), header checksum, no fragment, addresses of the board
  and the host,
* ICMP: an echo reply with a good checksum,
* UDP: from port 50,000 to the host's port, length, checksum when it is not
  0, a payload of at most 1,472 bytes,
* any other ethertype or IP protocol fails.

Register client
~~~~~~~~~~~~~~~

The client sends the requests of the register protocol. Sequence numbers
start at 0 and increase by one for every new request, and the boot number
starts unknown (0), so the first request is refused and teaches the client
the boot number. A request without an answer is sent again with the same
sequence number after a timeout of 10 us plus 0.4 us per word, which doubles
up to four times its first value, at most six tries in all. When an earlier
try of a request with writes went unanswered under a known boot number, the
command may have run before the Ethernet reset, so the client does not
resend it. It reads every written register back and sends the write again
only when the register does not hold the value.

The client follows the lookup of the register protocol in the specification.
A refusal (status 1) and an out-of-sequence answer (status 3) are 12 bytes
long and carry the last sequence number taken. After either, the client takes
the boot number of the answer and sends the operations again under that
number plus 1. A malformed answer (status 2) is 8 bytes long. An
out-of-sequence answer to the client's own request fails, because the client
keeps to the board's sequence.

Every executed answer must carry the sequence number of the request, the
boot number it was sent with, byte 7 equal to 0, each operation header
exactly as sent, a status word of 0 or 1, the right number of data words,
and 0 for a read with a bus error. An answer to any other sequence number is
a late answer to an earlier try and is counted, not failed.

With ``+host=eth`` the testbench's register accesses go through the client:
a single read or write is one request, the writes of one crossing share
requests of up to 60 writes, and the counter reads after a snapshot, the
lock polls and the commissioning reads are batched. The forced host port
then passes the board's own bridge through, and is taken only to set and
clear ``RESET`` bit 3, which the Ethernet cannot carry itself, between two
requests. The access after a reset is sent in the first core cycle after the
reset falls, and reaches the register bus later.

Protocol tests
~~~~~~~~~~~~~~

The directed tests probe ``TTC_STABLE`` with requests that read it and then
write a new value. A response whose read does not return the value before
the probe shows a command that ran twice, and the read that follows each
test shows one that was lost. ``TTC_STABLE`` is restored at the end.

.. list-table::
   :header-rows: 1

   * - test
     - passes when
   * - lost request
     - the retry executes the command once
   * - lost response
     - the retry is answered from the cache, with the read of the first execution
   * - duplicated request
     - both copies are answered, both with the read of the one execution
   * - old duplicate after its successor
     - it is answered with status 3 and the successor's number as the last taken, and changes nothing
   * - stale boot number
     - refused with the current boot number and the cached number as the last taken, nothing executed
   * - oversized request
     - refused as malformed, nothing executed, and its number runs when it is sent again with a read
   * - Ethernet reset between a request and its retry
     - the retry is refused with the boot number one higher and the request's number less 1 as the last
       taken, and the read-back shows that the first try ran once
   * - block reads
     - one block of 256 words (count 0), four blocks of 64 and 32 single reads
       of the address table of link 0 agree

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
the earliest link at the scenario's arrival phases and drift. It also gives
the latency from the first bit of the latest pair, which sets the read
delay, and the link skew of the run, from the earliest to the latest first
bit of a crossing. Neither is checked. In a
four-state simulator no output except ``eth_mdio`` may be unknown in the
middle of any crossing from ``+xcheck_from`` on.

Readout check
-------------

The module ``readout_rx`` samples the two readout pairs like the message
pairs, re-centring on the edges of either pair. It takes the word boundary
where two readout IDLE words follow each other. From there every word must
be a readout IDLE or a header, a marker must be followed by a readout IDLE,
and an event must have its 18 words, with a readout IDLE after them. An
event is framed by its header and the word count. Control words 1 to 3 may
have odd parity and read like a header, so only a header or a readout IDLE
among the 14 cluster words shows an event cut short. Two stray words in a
row drop the framing, which is found again on IDLE words. Faults count only
after the pairs have once carried 64 readout IDLE words in a row, because
the serializer output is not defined before frame_r has calibrated after
power-on.

With the check on, the frames are compared in order with ``readout.txt``.
An ``E`` line must be an event of that number, equal in all 18 words, an
``M`` line a marker of that number, and a ``U`` line a frame of that number
of either kind. An event on a ``U`` line that gives a BCID must carry that
BCID in control word 1, so an event served from a crossing whose message is
not fixed is still checked against the count of its crossing. A missing,
extra or reordered frame fails, and so does every framing fault outside a
frame_r reset or a ttc outage (with 64 crossings of
margin before, and 512 after a ttc start). The log gives the numbers of
framings, events, markers and IDLE words. With the check off these figures
are printed and nothing is compared, which suits the image whose readout
pairs send only the readout IDLE word.

``readout.txt`` may hold ``L`` lines and ``# L first to last: reason``
window comments, as the verification note gives them ("File formats"). A run
of ``L`` lines takes the received frames that carry one of its numbers, in
order, and nothing of those frames is compared. A frame of any other number
is compared with the line after the run. A framing fault inside a window is
not an error. The log gives the number of frames taken by ``L`` lines.

Core phase watch
----------------

A scan of the core reference clears ``core_phase_ok`` at each of its edges,
and core then sees no command until it has calibrated again. The model does
not know where these edges fall, so a case with the phase watch takes them
from the board. The testbench follows ``core_phase_ok`` of ``board_core`` by
a hierarchical reference (``TB_CORE_PHASE_OK`` in ``tb/tb_paths.svh``,
``dut.u_core.core_phase_ok``) and records every stretch in which it is not 1.
This observes the design under test itself. The watch trusts the flag to
tell when core could take a command, and judges the readout against it. The
netlist and mock builds have no such signal, and a case with the watch fails
there. Power-on counts as the first low stretch.

Every accept of ``ttc.hex`` is judged on its crossing ``n`` widened by one
crossing on each side, which covers the command sampling and the phase of
core against the ttc edge.

.. list-table::
   :header-rows: 1

   * - crossings ``n - 1`` to ``n + 1``
     - the accept
   * - inside one low stretch
     - is unseen and takes no event number
   * - clear of every low stretch
     - is seen, takes the next event number and must have exactly one frame
   * - across an edge of a stretch
     - may be either, and is judged as seen when a frame comes for it

A seen accept must be refused with a marker from the end of the last low
stretch before it until the ring is ready again, and served from then on.
The ring is ready ``L0_DEPTH`` + 2 crossings after the first BC reset that
core takes after the stretch, as after a core reset (specification,
"Derandomizer"). The accept and the BC reset reach core by the same path,
so this boundary is exact in crossings of ``ttc.hex``. A BC reset counts as
taken when its widened crossing is clear of every stretch. One across an
edge may or may not be taken, so from the readiness it would give to the
readiness of the next clear BC reset an accept may be either served or
refused. An accept across an edge is judged
once as seen before the edge and once as seen after it, and passes when
either holds.

The frames are taken in order. The frame of an accept must leave before the
earliest frame of the next accept that core can see. We take that as 3 T
after the ttc edge of that accept, because the header leaves 3 T + 22 UI
after the start of its crossing when the derandomizer is empty
(specification, "Readout latency"), and the serializer goes on through a
phase loss. The checks on each frame are these:

* Its number is the next in the count of seen accepts, which starts at the
  number of the first line of ``readout.txt``. A seen accept whose frame is
  missing still takes its number.
* A marker is allowed only where the accept may be refused, and an event
  only where it may be served and its line is an ``E`` line.
* An event carries the BCID of its line in control word 1 bits 27:16.
* An event equals its ``E`` line in all 18 words, with the board's number in
  the header and the CRC-8 formed again. Its refused-accept byte is the one
  of the event before it plus the markers received since, or the markers
  received before it for the first event, so a marker that the receiver
  misses fails one event only. Before the first loss these are the model's
  own values, so there the comparison is the one of the readout check.
* A frame left after the last accept fails.

The case must give one line of ``readout.txt`` for each accept, each an
``E`` or ``M`` line whose CRC-8 agrees with the watch's own, accepts 20 or
more crossings apart, no event-counter reset after the first accept, no
reset, ttc outage, PLL unlock or clock stop, and ``L0_DEPTH`` written before
the first accept only. Anything else fails the load. The log lists every low
stretch, the accepts that were unseen or across an edge, the frames and
markers, and the range of the time from each accept's ttc edge to its
header at the pins.

The watch has these limits:

* The occupancy byte is the model's, which holds only when the
  derandomizer is empty at every served accept, as the 20-crossing spacing
  ensures.
* A framing fault is not excused at a phase loss, because the
  specification keeps every frame whole through it ("Derandomizer").
* The receiver frames again only on two readout IDLE words in a row, so
  after a split event in a stream of events one IDLE word apart the frames
  up to the next two IDLE words would be lost as well.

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
   * - ``basic`` with the readout compared
     - pass
   * - mock that flips one bit of event 5
     - fail on word 7 of that event
   * - ``readout.txt`` without its last event, or a mock that sends one frame less
     - fail on the extra frame, or on the frame not received
   * - a read line with a wrong value, a ``readerr`` line on a readable register
     - fail on that line
   * - ``basic`` over Ethernet with the protocol tests and the readout, in Verilator and Icarus; ``ttc`` over Ethernet
     - pass
   * - mock that ignores ``TTC_STABLE`` writes while ttc is lost, but answers them
     - fail the read of the next outage poll
   * - mock that spoils the FCS of its third answer
     - fail on the FCS
   * - mock that never answers request 5
     - fail after the retries
   * - mock that executes every retry again
     - fail the lost-response test

The mock cases write the option keys of the model into ``scenario.json``
(``"host": "port"``, ``"readout_check": false``, ``"eth_tests": null`` and
``"flash_tests": null``). These are the defaults, so the mock runs behave as
without them, but every Icarus run reads the case options from the file.

The mock board also sends a readout stream when ``+mock_readout=N`` is given
(one frame every 50 crossings from crossing 300 on, every fifth a marker),
and ``mock_case.py`` writes the matching ``readout.txt`` for ``basic``. The
mock has a behavioural MAC and register protocol with the cache, the boot
number and the refusal, and ``basic`` carries read lines.

SPI flash model
---------------

``tb/flash_model.sv`` is a 128 Mbit SPI NOR flash with the common JEDEC
command set. It is written from that command set alone, not from the flash
controller. It is connected to ``flash_cs_n``, ``flash_mosi``, ``flash_miso``,
``flash_wp_n`` and ``flash_hold_n`` of ``board_top``, and its clock is the
``MCLK`` net of the USRMCLK model inside the flash controller
(``dut.u_flash.u_mclk``). MISO reads 0 while the model releases it.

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

Flash sequence
--------------

In the testbench the model does not stop the run on a protocol error, and
the sequence counts its errors instead. A netlist run has no ``MCLK`` net by
that name and is built with ``TB_NO_FLASH_MODEL``, which ties MISO low and
fails a flash sequence.

The sequence runs through the same register access as the rest of the case,
so over Ethernet when the case uses it. Every command writes
``FLASH_ADDRESS``, ``FLASH_LENGTH`` and ``FLASH_COMMAND`` and polls
``FLASH_STATUS`` once a crossing until bit 0 reads 0, for at most 500 us.

.. list-table::
   :header-rows: 1

   * - step
     - passes when
   * - read ID (0x9F)
     - ``FLASH_DATA`` 23:0 reads the model's ``JEDEC_ID`` (0xEF4018)
   * - erase of the sector at 0x3FF000 (the last of the field region), preloaded with 0x00
     - ``FLASH_STATUS`` bits 4:1 read 0, one erase reaches the flash, and the sector reads 0xFF
   * - 64 buffer words written, 64 bytes programmed at 0x3FF100
     - bits 4:1 read 0, one program reaches the flash, the first 64 bytes of the page hold the buffer and the rest reads 0xFF
   * - buffer cleared, 64 bytes read from 0x3FF100, buffer read as one block
     - words 0 to 15 hold the programmed bytes and words 16 to 63 read 0
   * - erase with ``FLASH_ADDRESS`` 0x400000 (fallback region, locked)
     - the ``FLASH_COMMAND`` write answers ``err``, ``FLASH_STATUS`` bits 1:0 read 2'b10 once busy is clear, no erase reaches the flash and the preloaded byte stays
   * - the whole sequence
     - the model counts no SPI protocol error

The program and the read are cut to 64 bytes, because a whole page takes
68 us each way at 30.06 MHz. Over Ethernet the sequence takes about 7,300
crossings, so ``smoke`` sets ``"training"`` to 15,500 crossings, which
leaves room for it between the lock of the links and the commissioning.

Bit recovery
------------

``message_rx`` and ``readout_rx`` take their bits from one sampler,
``pair_rx``. It samples its pairs in the middle of each bit and re-centres
on every edge of the pairs it tracks (pair 0 of the message, either readout
pair), running free between edges. The two receivers keep only their own
framing. Against a build of the testbench before the change, the logs and
``captured.txt`` files of ``smoke_port`` and ``readout_short`` (seed 1,
Verilator) are identical, readout statistics included, and every case of
``TB_CASES`` passed on seed 1 with its earlier check count.

Eye check
---------

With the eye check on, ``link_eye`` watches each of the 28 pairs. At every
rising edge of a link's lock it takes the phase of the pair from the next
edge of the IDDR71B edge clock and the next pin edge, and checks:

* that the ``LINK_STATUS`` tap is the DELAYF tap,
* that the tap is the result of the eye scan of the specification, started
  at the tap of the search round that found the pair, with a step failing
  inside the 60 ps window of the IDDR71B model and wherever the sample edge
  takes another bit than at the start (both bits beside the window are
  allowed when the start lies inside it),
* that the tap lies within 2.5 taps of the middle of the clean taps around
  it, or 5 taps when the scan started inside the window.

The 4-tap steps place each edge up to 3 taps beyond the last clean tap (on
it at tap 0 or 127) and the centre is rounded down, which gives the
2.5 taps. A start inside the window puts the edge on its own side at the
next step, up to 9 taps beyond the last clean tap, which gives 5 taps. At
the end of the run every pair of an enabled link must have been checked at
its first lock and again after every ttc outage and every reset or PLL
unlock of its side. Each check prints one line:

.. code-block:: text

   eye link 13 pair 0 crossing 1732: tap 97, register 97, scan from tap 96 gives 97 or 97, start         clean, clean taps 69 to 127, sample 125.3 ps from the bit centre

The word after "start" is padded to the width of "in the window" by
Verilator. The sample offset is positive when the sample edge lies late in
the bit.
The check reads ``found_step`` of ``link_pair`` for the start, and the
drift of the case must be 0. It needs the RTL of ``board_top`` and is left
out of the mock and netlist builds (``TB_NO_LINK_EYES``).

.. list-table::
   :header-rows: 1

   * - plusarg
     - ``scenario.json`` key
     - default
     - meaning
   * - ``+eye_check=on`` or ``off``
     - ``"eye_check": true``
     - off
     - check the trained taps at every lock
   * - ``+link_insertion_ps_left=N``, ``+link_insertion_ps_right=N``
     -
     - 0
     - insertion offset of the DELAYF models of links 0 to 6 or 7 to 13 (not negative)

For every reset, ttc start and PLL unlock the log also gives the latency
of the first data message after it, from the ttc edge and from the first
bit of the earliest link.

Register protocol over the RGMII pins
-------------------------------------


Frame helpers
~~~~~~~~~~~~~

The Ethernet host and the mock MAC build and parse their frames with one
set of functions in ``tb_pkg``: ``put8`` to ``put48``, ``get16`` to
``get48``, ``patch16``, ``octet_sum`` and ``fold`` (the ones' complement
sum of the IPv4, UDP and ICMP checksums), ``frame_fcs`` and ``wire_frame``
(padding, preamble, SFD and FCS). A frame is a dynamic array of bytes
(``octets_t``), and each ``put`` returns the frame with the field appended,
because Icarus 13 passes no queue to a function. The unit test of
``eth_port`` keeps its own frame builder.

Protocol rules
~~~~~~~~~~~~~~

The host judges every answer it receives over the pins by the lookup of the
register protocol in the specification ("Register protocol"), whatever
request or test made it. It keeps the state that the rules give the board:

* the boot number, 1 after power-on and one higher at every release of an
  Ethernet reset (65,535 is followed by 1);
* the cache valid bit, cleared by an Ethernet reset;
* the cached sequence number and the bytes of the cached answer.

Every request that goes onto the wire, each copy of a duplicate included,
is queued with its number, boot number and operations. The board answers
in arrival order, so an answer belongs to the oldest request in the queue.
The first rule that applies gives the answer that must come:

.. list-table::
   :header-rows: 1

   * - request
     - answer
   * - no operation, more than 64, or an answer over 1,472 bytes
     - status 2, 8 bytes
   * - boot number other than the board's
     - status 1, 12 bytes, the board's boot number, and the cached number
       as the last taken (the request's number less 1 while the cache is
       empty)
   * - cache valid and the cached number
     - the cached answer, byte for byte
   * - cache valid and a number other than the cached one plus 1
     - status 3, 12 bytes, the cached number as the last taken
   * - otherwise
     - status 0, the length of its operations, each header as sent; the
       answer becomes the cached one

Every answer must also carry the request's number and byte 7 equal to 0. A
request left without an answer fails, except between an Ethernet reset and
the first answer after it. There the answer is taken for the newest try of
its number and the older tries are counted as unanswered. The log gives the
answers judged under each rule.

Protocol tests on the board
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tests of the table under "Protocol tests" run on the board in the case
``eth_protocol``, from the file ``tb/eth_tests.svh``, and two tests are
added:

.. list-table::
   :header-rows: 1

   * - test
     - passes when
   * - client restart (boot number 0 from a sequence number 1,000 ahead)
     - refused once with the cached number as the last taken, and the
       command runs once under that number plus 1
   * - Ethernet reset after a lost request
     - the retry is refused with the boot number one higher and the
       request's number less 1 as the last taken, the read-back shows that
       nothing ran, and the command sent again under a new number runs once

``RESET`` bit 3 is set and cleared through the forced host port, because
the arbiter refuses it over Ethernet, and the host then takes the new boot
number into its rules.

Planted faults
~~~~~~~~~~~~~~

``+eth_fault=NAME`` plants a fault in the Ethernet host. Each must make its
case fail, with a ``FAIL`` line of the check that should catch it.

.. list-table::
   :header-rows: 1

   * - fault
     - what it does
     - caught by
   * - ``reply_byte``
     - flips the last byte of the first executed answer whose number repeats
       the executed answer before it (the retry of the lost-response test)
     - the rule for a cached answer
   * - ``drop_retry``
     - loses the second try of every request
     - the lost-request test
   * - ``spy_word``
     - flips bit 0 of the first word that a block read brings from a spy
       memory or the output spy
     - the read line of that word

``make tb-eth-faults`` runs ``reply_byte`` and ``drop_retry`` on
``eth_protocol`` and ``spy_word`` on ``spy``, one after the other, and
fails unless each run fails with its line. ``make tb-eth-mutants`` builds the
testbench on copies of the RTL whose protocol engine lacks one rule
(``no_valid``, ``any_sequence``, ``no_boot_check``, the edits of
``unit-regproto-mutants``) and fails unless ``eth_protocol`` fails on each.
The self-test runs ``reply_byte`` and ``drop_retry`` on the mock board as
well, and must see the same lines. Its mock case ``resets`` now places the
core and frame resets an orbit after the second BC reset, so that the
protocol tests, which run from crossing 300 to 3,883 on the mock board, end
before them.

Cases over Ethernet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - crossings
     - what it checks
   * - ``eth_protocol``
     - 27,800
     - the protocol tests from crossing 6,000 in traffic with accepts at
       1.1 MHz, readout compared, counters at a snapshot of crossing 23,243;
       ``READ_DELAY`` written (23), not commissioned, and 4 table cells a link
   * - ``histogram``
     - 81,800
     - the histogram case over Ethernet, with its steps 200 to 900 crossings
       apart and all 3,584 bins read with block reads
   * - ``spy``
     - 71,800
     - the spy case over Ethernet, with every start 500 or more crossings
       ahead of its BCID and the steps an orbit or more apart
   * - ``spy_eth``
     - 164,800
     - all 2,048 entries of link 6 after a capture on all links, and all
       2,048 messages of an output spy capture, read with block reads and
       compared word for word (outside CI, in ``TB_LONG_CASES``)
   * - ``histogram_port``, ``spy_port``
     - 37,800, 35,800
     - the former ``histogram`` and ``spy`` over the host port, unchanged

Over the pins a request of one read and one write took 2.7 us (108
crossings) and a request of 256 words 63 us (2,517 crossings) in
``eth_protocol``. ``histogram_port`` reads its hot bin every 15 crossings
while the cell counts, which only the host port can do, and so keeps the
former timing.

The testbench has no JTAG driver. The host port is forced at
``dut.u_host``, behind the arbiter, so the JTAG bridge and the arbiter's
pairing rule for JTAG are covered by their unit tests only.

An Ethernet case compares its counters at a ``snapshot`` event inside the
body and sets ``"snapshot_at_end": false``. The end-of-run snapshot is
taken 30 crossings before the link stimulus stops. Over Ethernet the
``SNAPSHOT`` write reached the bus more than 40 crossings after its crossing
(after the lock loss at crossing 21,803 in ``eth_protocol``, for a snapshot
of crossing 21,763), when the links had already counted the BCID errors and
the lock loss of the stopped inputs.

What the testbench does not check
---------------------------------

* The flash pins are checked against the flash model only in a case with a
  flash sequence. The readout pairs are compared only in cases that ask for
  it. Page wrap, a full 256-byte page and the unlock sequence are covered by
  the flash unit test, not here.
* Over Ethernet the access after a reset is not made in the first core cycle
  after it, and the protocol tests do not cover a retry that arrives while
  the original is still executing on the register bus.
* The RGMII timing is checked only at the sampling instants of the host.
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
* A case with the phase watch takes the stretches of a lost core phase from
  ``core_phase_ok`` of the board. The testbench does not check that the flag
  falls where the core reference leaves its window.
