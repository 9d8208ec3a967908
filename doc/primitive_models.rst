Primitive simulation models
===========================

The testbenches simulate the board with behavioural models of the ECP5
primitives that the top level instantiates. They live in ``sim/ecp5/``, one
module per file, with the module, port and parameter names of the yosys ECP5
black boxes, so the RTL compiles against them unchanged. They are for
simulation only and never reach synthesis.

We wrote them from the behaviour described in the Lattice FPGA Libraries
Reference Guide, the ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide
and the ECP5 and ECP5-5G High-Speed I/O Interface note. We had no copy of
these documents at hand. Every detail below marked *assumed* is taken from
memory or is our own choice, and none of it has been compared with silicon.

Every model runs in Verilator 5 (``--binary --timing``) and in Icarus
(``-g2012``). Unsupported settings stop the simulation with ``$fatal`` and a
message naming the setting.

Time and randomness
-------------------

All files start with ```timescale 1ns/1fs``. The models keep time as whole
femtoseconds and place every clock edge at a start time plus a whole count of
periods (or of sixteenths of a VCO period), so no rounding accumulates over a
run. The simulation crossing of 24.9501 ns makes every clock of the board a
whole number of femtoseconds.

Random choices come from ``$urandom`` with a seed kept in each instance:

* The run seed is ``+seed=N`` (1 when absent).
* Each instance starts from the FNV-1a hash of its hierarchical name (``%m``)
  XOR N x 0x9E3779B9, so instances differ and a run repeats exactly for the
  same seed and simulator.
* Each draw is ``$urandom(state)`` followed by state + 0x9E3779B9. Icarus
  advances the seed argument itself and Verilator does not, and the step
  gives every instance its own stream in both. The two simulators give
  different streams for the same seed.
* ``+prim_verbose`` prints one line per random instance at time 0 with its
  seed. Nothing else is printed while the models run.

.. list-table:: Random choices
   :header-rows: 1

   * - model
     - choice
     - when
   * - EHXPLLL
     - which of the CLKFB_DIV feedback edges, and which of the CLKI_DIV
       reference edges, the loop aligns
     - at every lock
   * - CLKDIVF
     - start phase, one of 7 (DIV 3.5) or 2 (DIV 2.0)
     - at every RST release and at power-up
   * - IDDR71B
     - value of a bit sampled within 60 ps of a D edge
     - at every such sample

EHXPLLL
-------

Frequencies
~~~~~~~~~~~

The model measures the CLKI period and derives the VCO from it:

  fVCO = fCLKI / CLKI_DIV x CLKFB_DIV x DIV(feedback output)

where the feedback output is the one that FEEDBK_PATH names (CLKOP, CLKOS,
CLKOS2, CLKOS3 or their ``INT_`` forms). Each output runs at fVCO / DIV. This is
the same arithmetic that nextpnr-ecp5 uses for its derived clock
constraints. A VCO outside 400 to 800 MHz stops the simulation when the loop
locks.

.. list-table:: Board settings (CLKI_DIV 1, CLKFB_DIV 1)
   :header-rows: 1

   * - PLL
     - reference
     - VCO period
     - outputs
   * - L, R
     - 40.08 MHz
     - 1,782,150 fs (561.12 MHz)
     - CLKOP /2 280.56 MHz, CLKOS /14 shifted, CLKOS2 /14 feedback
   * - C
     - 40.08 MHz
     - 1,663,340 fs (601.2 MHz)
     - CLKOP /5 120.24 MHz, CLKOS /15 shifted, CLKOS2 /15 feedback
   * - E
     - 125 MHz
     - 1,600,000 fs (625 MHz)
     - CLKOP /5 125 MHz, feedback

Phase
~~~~~

All output dividers start together. Output k rises first at CPHASE(k) +
FPHASE(k)/8 VCO cycles after that common start (taken modulo its divider)
and then every DIV(k) VCO cycles. It is high for DIV(k)/2 VCO cycles, so an
odd divider is high for a whole number plus a half (assumed, 50% duty).

The loop puts one rising edge of the feedback output, divided by CLKFB_DIV,
on every compared rising edge of CLKI. The phase of an output against CLKI is
therefore the difference of its CPHASE + FPHASE/8 and that of the feedback
output. Two outputs with equal CPHASE and FPHASE rise together, whatever
their dividers.

This convention is assumed. We chose it because it is the one that the
installed ``ecppll`` follows. ``ecppll -i 40.08 -o 120.24`` writes CLKOP_DIV 4
with CLKOP_CPHASE 2 for 0 degrees. It gives a secondary output at 0 degrees
the CPHASE of the primary, and one at 90 degrees a quarter of its own divider
more (with a 561.12 MHz VCO and CLKOP_CPHASE 0 it wrote CLKOS2_DIV 13,
CLKOS2_CPHASE 3 and CLKOS2_FPHASE 2, which is 3.25 VCO cycles).
nextpnr-ecp5 copies CPHASE and FPHASE into the bitstream and derives only
frequencies from the dividers, so it fixes no zero. Any fixed offset
that silicon adds per output is not modelled. The board settings in this
convention:

* PLL L and R: CLKOS with CPHASE + FPHASE/8 larger by 4.5 than CLKOS2 rises
  4.5 UI (8.02 ns) after the reference edge. CLKOP with the CPHASE and
  FPHASE of CLKOS2 has an edge on the reference edge.
* PLL C: CLKOS with CPHASE + FPHASE/8 larger by 1.25 than CLKOS2 rises 2.08 ns
  after the reference edge, a quarter of a core cycle.

With CLKFB_DIV 1 and CLKI_DIV 1 the alignment is the same at every lock. With
CLKFB_DIV greater than 1 the loop can settle on any of the CLKFB_DIV feedback
edges, and the model picks one at random at every lock. A feedback taken from
a 120.24 MHz output with CLKFB_DIV 3 thus gives a core edge on every
reference edge, but a different one from lock to lock, which moves the other
outputs by a multiple of 5 VCO cycles. With CLKI_DIV greater than 1 the
compared reference edge is picked at random in the same way.

Lock
~~~~

The model locks once the reference has been regular for the lock time:
``+pll_lock_cycles=N`` consecutive CLKI periods (default 64) that agree with
each other within 1 ns. The VCO period is then fixed from their mean. The
outputs start, and LOCK rises, at the start of the next PFD period of the new
alignment, which with a zero-phase feedback output is the next reference
edge. Before that the outputs are low. Silicon takes far longer to lock, and
the testbench shortens the lock time to save run time.

While locked, every compared reference edge restarts the output pattern, so
the outputs follow a slow wander of the reference phase within 1 ns of the
prediction.

Loss of lock
~~~~~~~~~~~~

LOCK falls at once when:

* no CLKI rising edge arrives within 1.5 locked periods of the last one (LOCK
  falls exactly then), or
* an edge arrives more than 1 ns from the previous edge plus the locked
  period (LOCK falls on that edge), as after a phase jump of the reference
  or a DCSC switch to another 40.08 MHz source.

The outputs keep running at their last frequency and phase. Once the
reference has been regular again for the lock time, the outputs move to the
new alignment at their next edge and LOCK rises. Around that move one pulse
of each output can be shortened, down to a runt, or lengthened. A relock on
the old alignment leaves the outputs untouched.

Reset and unsupported inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

RST high stops the outputs low at once and drops LOCK. After release the
model locks again from the first reference edge. RST is honoured only with
PLLRST_ENA "ENABLED", and a high RST with any other setting stops the
simulation. STDBY with STDBY_ENABLE "ENABLED" acts as RST (assumed).

REFCLK follows CLKI, INTLOCK follows LOCK and CLKINTFB carries the feedback
output. CLKFB is not read: the model takes the feedback from its parameters,
which matches an external feedback path with no delay. ENCLKOP to ENCLKOS3,
the dynamic phase ports, the TRIM settings, PLL_LOCK_MODE and PLL_LOCK_DELAY
are ignored. DPHASE_SOURCE "ENABLED", an OUTDIVIDER_MUX other than DIVA to
DIVD, an unknown FEEDBK_PATH and a divider outside 1 to 128 stop the
simulation.

Dynamic phase
~~~~~~~~~~~~~

With ``DPHASE_SOURCE "ENABLED"`` the model takes the dynamic phase ports.
With "DISABLED" they are ignored, and any other value stops the simulation.

.. list-table::
   :header-rows: 1

   * - input
     - effect
   * - ``PHASESEL1``, ``PHASESEL0``
     - 0 CLKOS, 1 CLKOS2, 2 CLKOS3, 3 CLKOP
   * - falling edge of ``PHASESTEP``
     - the selected output moves by an eighth of a VCO cycle, later for
       ``PHASEDIR`` 0 and earlier for 1
   * - falling edge of ``PHASELOADREG``
     - the selected output returns to its CPHASE and FPHASE

The encoding of ``PHASESEL`` and ``PHASEDIR``, the step size, the falling
edge and the minimum widths (``PHASESTEP`` high 5 ns, ``PHASELOADREG`` high
10 ns, select and direction stable 5 ns before the falling edge) follow the
wrapper that the installed ``ecppll --dynamic`` writes. A shorter pulse, a
select or direction that changed too late or is unknown, and a step of the
feedback output stop the simulation.

The following are assumed:

* ``PHASELOADREG`` returns the selected output to its static phase.
* A new lock and ``RST`` drop every dynamic offset, so the outputs start from
  their static phases. ``+pll_keep_dynamic_phase`` keeps the offsets through
  a lock instead.
* A change is taken at the next edge of any output of the PLL, and the
  output moves from its next edge. A step earlier that reaches an edge
  already due gives that edge at once, so one pulse can be shorter by up to
  an eighth of a VCO cycle.

Clock switches and buffers
--------------------------

DCSC selects CLK1 when SEL0 is 1 and CLK0 when SEL0 is 0 (assumed encoding).
SEL1 must be 0, and a high SEL1 stops the simulation.

.. list-table:: DCSC
   :header-rows: 1

   * - MODESEL
     - DCSMODE
     - behaviour on a change of SEL0
   * - 1
     - any
     - plain multiplexer, switches at once and can cut a pulse
   * - 0
     - POS
     - follows the outgoing clock to its next falling edge, holds the output
       low, then follows the incoming clock from its next falling edge
   * - 0
     - NEG
     - the same on rising edges, holding the output high (assumed)

A glitch-free switch away from a stopped clock therefore never completes,
which is why the clock monitor switches to osc as a plain multiplexer. The
first known value of SEL0 after time 0 is taken without a switch. Other
DCSMODE values stop the simulation.

.. list-table:: Other clock primitives
   :header-rows: 1

   * - primitive
     - behaviour
   * - DCCA
     - CLKO = CLKI while CE is 1, low while CE is 0. CE is not filtered, so a
       change while CLKI is high cuts the pulse (assumed).
   * - ECLKSYNCB
     - STOP is taken only while ECLKI is low, so ECLKO stops and restarts on
       a low phase and never gives a runt pulse. There is no further
       synchronization latency (assumed).
   * - ECLKBRIDGECS
     - ECSOUT = CLK0 when SEL is 0 and CLK1 when SEL is 1, switching at once
       (assumed).

DCCA insertion offset
~~~~~~~~~~~~~~~~~~~~~

``+clock_insertion_ps=N`` delays the output of every DCCA by N ps, and
``+clock_insertion_ps_<instance>=N`` sets one instance (for example
``+clock_insertion_ps_u_phase_c=-900``). It stands for the insertion of the
global network that nextpnr counts as 0 ns, and lets the testbenches move the
phase references against the clocks that sample them. A negative offset is
made as a delay of one input period less the offset, so it holds for a
periodic input only. The edges in flight keep their order. Without the
plusarg the output follows the input at once.

``tb_ehxplll_phase`` checks the steps (5 later, 3 and 12 earlier), the load,
the return to the static phase after a relock, that CLKOP keeps its phase,
and a DCCA offset of +350 and −1,000 ps. ``tests/prim/run.sh`` gives it the
two offsets.

USRMCLK
~~~~~~~

The dedicated MCLK pin has no port, so the model carries it on an internal
net ``MCLK``, which is ``USRMCLKI`` while ``USRMCLKTS`` is 0 and released
otherwise (assumed). The top-level testbench takes the flash clock from this
net by its hierarchical name.

CLKDIVF
-------

.. list-table::
   :header-rows: 1

   * - DIV
     - CDIVX period
     - high time
     - edges
   * - "3.5"
     - 3.5 CLKI periods (7 half periods)
     - 2 CLKI periods (4 half periods)
     - every CLKI edge counts, so rising edges of CDIVX fall on rising and
       falling CLKI edges in turn
   * - "2.0"
     - 2 CLKI periods
     - 1 CLKI period
     - CLKI rising edges only

With an odd number of half periods, 4 high and 3 low is as close to 50% as
the grid allows (assumed, 57%). While RST is high CDIVX is low. After RST
falls, and at power-up, the divider waits a random number of counting edges
(0 to 6 for DIV 3.5, 0 or 1 for DIV 2.0) with CDIVX low and then starts with a
rising edge. Every start phase is thus possible and the first pulse is whole.

A rising edge of ALIGNWD slips CDIVX by exactly one CLKI period, once.
ALIGNWD is sampled on CLKI rising edges. When it is first seen high at edge n,
the divider holds for one CLKI period: at edges n + 1/2 and n + 1 for DIV
3.5, at edge n + 1 for DIV 2.0. Every CDIVX edge from the first held edge on
therefore comes one CLKI period later, and the CDIVX period in which this
happens is one CLKI period longer. ALIGNWD held high slips once. Any DIV
other than "2.0" and "3.5" stops the simulation.

DELAYF
------

DEL_MODE "USER_DEFINED" only. The delay is the tap times 25 ps, with 128 taps
(0 to 127) and no intrinsic delay (assumed, as the testbench uses relative
timing). The tap starts at DEL_VALUE.

.. list-table::
   :header-rows: 1

   * - input
     - effect
   * - LOADN low
     - tap = DEL_VALUE, CFLAG cleared, MOVE ignored (level sensitive)
   * - MOVE rising, DIRECTION 0
     - tap + 1 (more delay), refused at 127
   * - MOVE rising, DIRECTION 1
     - tap − 1 (less delay), refused at 0

CFLAG rises on a refused step and stays high until a step is accepted or
LOADN is low (assumed). Z is A delayed as a transport delay: every edge is
kept, each with the tap in force when it entered. An edge is never let past
the edge before it, so a tap that drops while edges are in flight cannot
leave Z at a stale level. More than 63 edges in flight stop the simulation.

Each instance also has an insertion offset ``insertion_fs`` (0 unless a
testbench sets it), a fixed delay from A to the tap chain that stands for
the part of the pad-to-IDDR71B path that nextpnr does not model. The
top-level testbench sets it per side with ``+link_insertion_ps_left=N`` and
``+link_insertion_ps_right=N`` to move the arrival of the pairs against the
edge clock. It must not be negative and applies to edges that enter after it
is set.

IDDR71B
-------

D is sampled on every rising and falling ECLK edge. A sample is random when a
D edge lies between 60 ps before the ECLK edge (inclusive) and 60 ps after it
(exclusive), and is D at the edge otherwise. A delay-tap scan therefore finds
an eye of the bit period less 120 ps.

At every SCLK rising edge the last seven samples, up to and including the one
on that edge, form the word. Q0 holds the earliest bit and Q6 the latest
(assumed order). Q changes 60 ps after the SCLK edge, once the last sample is
settled, so logic on the same SCLK edge takes the previous word.

A slip count s (0 to 6) moves the word back by s samples. With bits b1 to b7
(b7 on the SCLK edge) forming the word at s = 0, the word at s = 1 is b0 to
b6. Each slip thus moves the word boundary one bit earlier in the stream and
adds one bit of latency. A rising edge of ALIGNWD, sampled on SCLK, adds one
to the slip count modulo 7. When ALIGNWD is first seen high at SCLK edge k,
the word formed at edge k keeps the old count and the word formed at edge
k + 1 uses the new one, so logic clocked by SCLK sees the change at edge
k + 2. RST high clears Q, the slip count and the samples at once.

ODDR71B
-------

At every SCLK rising edge D0 to D6 are taken. That word leaves from the next
SCLK rising edge: D0 appears on Q at that edge, and D1 to D6 at the six ECLK
edges (rising and falling) that follow. The serial latency is exactly one
SCLK period from capture to the first bit (assumed). The model expects SCLK
edges to fall on ECLK edges, as CLKDIVF makes them. RST high drives Q low at
once and clears the word in flight, so the first word after release is 0.

IDDRX1F
-------

``sim/ecp5/IDDRX1F.sv`` samples D at the rising edge of SCLK and at the
falling edge that follows, and presents both after the next rising edge, Q0
the rising sample and Q1 the falling one. The order and the one-cycle
latency are assumed from the documented behaviour of the generic DDR input
and have not been compared with the device. The model has no setup and hold
window. The RGMII receiver depends only on Q0 and Q1 of one cycle belonging
to the same clock period, which the model gives.

Block RAMs
----------

yosys's ECP5 simulation library has no behaviour for DP16KD (it is a black
box there) and no PDPW16KD at all, so both are modelled here. It does model
the logic cells (LUT4, TRELLIS_FF, CCU2C, TRELLIS_DPR16X4 and the I/O cells),
and a netlist simulation should take those from the installed
``ecp5/cells_sim.v`` and the block RAMs from here. The DP16KD test does
exactly this (see below).

Both RAMs hold 1,024 words of 18 bits in the INITVAL layout: 16 words to
each INITVAL_xx, in 20-bit slots. Each word holds two 9-bit bytes.

.. list-table:: Access widths
   :header-rows: 1

   * - width
     - word address
     - data
   * - 36
     - AD13 to AD5
     - words 2w (bits 17 to 0) and 2w+1 (bits 35 to 18), byte enables on
       AD3 to AD0 (DP16KD) or BE3 to BE0 (PDPW16KD)
   * - 18
     - AD13 to AD4
     - one word, byte enables on AD1 and AD0
   * - 9
     - AD13 to AD3
     - one byte, even addresses in bits 8 to 0
   * - 4, 2, 1
     - AD13 to AD2, AD1, AD0
     - bits of the low 8 bits of a byte, never the ninth

Writes and reads take place on the rising clock edge (CLKxMUX "INV" takes
the falling edge) when CE is 1 and the chip selects equal CSDECODE. Without
the output register (REGMODE "NOREG") the read word appears at the clock
edge. With "OUTREG" it moves on to the output at the next clock edge with OCE
high. The DP16KD pins follow 1 ps after the edge, so a flip-flop on the same
clock takes the word of the previous read, as the clock-to-output delay of
the device ensures (see the simulator notes). RST clears the output latch
and register on the clock edge (RESETMODE "SYNC") or at once ("ASYNC"). A read of bits that the other port
writes on the same edge gives X in those bits, and bits that both ports of a
DP16KD write on the same edge become X (assumed). GSR, INIT_DATA, WID and the
per-pin MUX settings other than the clock inversion are ignored.

PDPW16KD is modelled for DATA_WIDTH_W 36 and DATA_WIDTH_R 36 only. It writes
ADW8 to ADW0 with CEW as write enable and reads ADR13 to ADR5. DP16KD takes
widths 1, 2, 4, 9, 18 and 36 per port. A 36-bit port A writes DIA and DIB
with WEA ignored, and a 36-bit port B reads onto DOA (bits 17 to 0) and DOB
(bits 35 to 18). WRITEMODE sets what a port shows after its own write:
"NORMAL" keeps the last read word, "WRITETHROUGH" shows the new word and
"READBEFOREWRITE" the old one.

The layout of the narrow widths and of the 36-bit halves is assumed, but it
agrees with yosys: the netlist that ``synth_ecp5`` makes for memories of
widths 1, 4, 9, 18 and 36 with initial contents and byte enables reads the
same as its RTL, word for word, on this model.

Tests
-----

``make -j3 prim-test`` builds every test in ``tests/prim/`` in both
simulators and runs it with seeds 1 and 2. It needs Verilator, Icarus, yosys
(for the DP16KD netlist) and Python 3. Each test prints ``N passed, N
failed`` and exits non-zero on a failure. The run then checks that every test
fails with ``+mutate``, which plants a wrong expectation, that the VCO range
check stops a simulation, and that a seed repeats its random choices while
another seed changes them. Before the simulations, ``check_names.py``
compares the parameters (with their defaults), ports and port directions of
every model with the declarations in yosys's ``ecp5/cells_bb.v`` and
``ecp5/cells_sim.v``, and must also catch a copy of DCCA with a renamed port.
The run ends with its own ``N passed, N failed`` line over all of these.
``PRIM_SEED`` sets the first seed.

.. list-table::
   :header-rows: 1

   * - test
     - checks
   * - ``tb_ehxplll``
     - periods of all outputs of PLL L, C and E to the femtosecond, phases
       against the reference, lock time, a 0.5 ns step kept in lock, LOCK
       falling 1.5 periods after missing edges with the outputs running on,
       loss on a 5 ns late and a 10 ns early edge, free running on the old
       grid, relock, reset, 12 locks with CLKFB_DIV 3 (at least two
       alignments) against 12 with CLKFB_DIV 1 (one), and a 525 MHz VCO
       of fractional period within 1 fs of its ideal grid over 10,000
       periods
   * - ``tb_ehxplll_fatal``
     - an 80.16 MHz VCO stops the simulation (``+mutate`` gives a legal VCO
       and must not stop)
   * - ``tb_dcsc``
     - plain and glitch-free switching in POS and NEG mode, no pulse shorter
       than a half period, no completion from a stopped clock
   * - ``tb_dcca``, ``tb_eclksyncb``, ``tb_eclkbridgecs``
     - gating and selection, no runt pulse from ECLKSYNCB
   * - ``tb_clkdivf``
     - shape of DIV 3.5 and 2.0, all start phases over 70 releases, the
       one-period slip and its latency
   * - ``tb_delayf``
     - steps through every tap from 0 to 127 with the delay measured every
       13 taps and at both ends, CFLAG at both ends, LOADN, a 100 ps pulse
       through 2.5 ns, a tap drop with an edge in flight
   * - ``tb_iddr71b``
     - bit order, ALIGNWD latency and wrap, random samples for D edges at
       −60, 0 and +59 ps and none at −61, +60 and ±400 ps, reset. Then PLL L,
       ECLKSYNCB and CLKDIVF clock an ODDR71B, a DELAYF and an IDDR71B in a
       loop, a word sent 1 to 6 bits off is recovered after 7 − offset
       slips, and a tap scan finds errors at taps 0 to 2 and from 69 up and
       none from 3 to 68
   * - ``tb_oddr71b``
     - 700 bits in order D0 to D6 one SCLK period after capture, reset
   * - ``tb_pdpw16kd``
     - INITVAL contents, byte-enabled writes against a reference and against
       a 36-bit DP16KD, output register, chip select, both resets, a
       read-write collision
   * - ``tb_dp16kd``
     - the yosys netlist of ``ram_shapes`` against its RTL for widths 1, 4,
       9, 18 and 36, its 36-bit pins unchanged until the nonblocking updates
       of each edge, the three write modes, output register, chip select,
       both resets, a read-write collision

``make prim-bench`` runs 28 pairs at 561.12 Mb/s, each through a DELAYF into
an IDDR71B, on PLL L and CLKDIVF for 10,000 crossings in Verilator. Two runs
on the shared development machine took 30 s and 41 s (6.7 to 8.4 µs of
simulated time a second).

Simulator notes
---------------

Four behaviours of Verilator 5.046 shaped the models and matter for every
testbench of the project:

* ``$realtime * 1e6`` inside a larger expression is converted to an integer
  before the multiplication. Read ``$realtime`` into a ``real`` variable
  first, as ``now_fs()`` does in every model.
* Two intra-assignment delays of one statement (``z <= #d a``) that overlap
  in time are both lost. DELAYF keeps its edges in flight in a ring instead.
* Nonblocking assignments in an ``initial`` block act as blocking ones, so a
  testbench that drives ALIGNWD or another synchronous input that way races
  the models. The unit tests drive such inputs from a register clocked by
  the same clock, or 1 ns after the edge.
* The block RAM models keep their port state with blocking assignments.
  When their pins followed that state in the same time step, a TRELLIS_FF
  behind a DP16KD on the same clock was run after the RAM and took the new
  word a cycle early, which the standard allows. The DP16KD pins are
  therefore delayed by 1 ps. The same delay on PDPW16KD made 46 of 3,000
  reads of its own test wrong in Verilator (none in Icarus), for a reason we
  have not found, so PDPW16KD keeps the hazard. yosys maps every block RAM
  of the project to DP16KD, so no netlist has a PDPW16KD.

Icarus in turn changes the seed argument of ``$urandom`` and Verilator does
not, which is why every model and test steps its own seed.

JTAGG
-----

JTAGG passes the user data registers ER1 and ER2 of the device JTAG port to
the fabric. The model is an IEEE 1149.1 TAP controller on the TCK pin with an
8-bit instruction register. The TAP state changes on the rising edge of TCK,
and the instruction and TDO change on the falling edge. After power-up and in
Test-Logic-Reset the instruction is IDCODE (0xE0), which reads 0x41113043, the
code of the LFE5U-85F. Capture-IR loads 0x01 (assumed beyond the two low bits
that IEEE 1149.1 fixes). ER1 is instruction 0x32 and ER2 is 0x38. Every other
instruction selects a one-bit bypass register, and so does an ER1 or ER2 that
is set to "DISABLED" (both assumed, because the configuration instructions of
the device are not modelled).

.. list-table:: Fabric side
   :header-rows: 1

   * - pin
     - behaviour
   * - ``JTCK``
     - TCK
   * - ``JTDI``
     - TDI sampled on the rising edge of TCK, one edge behind the pin (assumed)
   * - ``JSHIFT``, ``JUPDATE``
     - Shift-DR and Update-DR, under ER1 or ER2
   * - ``JCE1``, ``JCE2``
     - Capture-DR or Shift-DR, under ER1 and ER2 respectively
   * - ``JRTI1``, ``JRTI2``
     - Run-Test/Idle, under ER1 and ER2 respectively
   * - ``JRSTN``
     - low in Test-Logic-Reset, updated on the falling edge of TCK (assumed)
   * - ``TDO``
     - ``JTDO1`` or ``JTDO2`` taken on the falling edge in Shift-DR under ER1 or
       ER2, otherwise the instruction, IDCODE or bypass bit, and high impedance
       outside Shift-IR and Shift-DR

The library guide names these pins but gives no edges. The registered JTDI and
JRSTN follow published measurements of the primitive by its users, not a
Lattice document. They matter to the RTL, because a fabric register clocked by
JTCK would race a JTDI that changes on the same edge. ``jtag_bridge`` therefore
samples every JTAGG output on the falling edge. The other outputs are decoded
from the TAP state and change just after the rising edge.

The dedicated pins have pull-ups, so an open TMS or TDI reads 1. An open TCK
never rises and the TAP stays in Test-Logic-Reset with ``JRSTN`` low, which is
what the top-level testbench sees, because ``board_top`` has no port for these
pins. ER1 and ER2 take "ENABLED" or "DISABLED", and any other value stops the
simulation.

The model is tested with the bridge in ``tests/unit/jtag`` (``make
unit-jtag``), which checks IDCODE, the instruction capture, bypass, ``JRSTN``,
and ``JRTI`` and ``JCE`` under both user instructions. There is no test of it
in ``tests/prim``, but ``check_names.py`` covers its ports and parameters.
