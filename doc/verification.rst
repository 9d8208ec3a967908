Verification
============

The reference model (``model/``, Python) computes every message, readout
frame and counter from a scenario. The top-level testbench (``tb/``,
SystemVerilog) drives the pins of ``board_top`` bit by bit from files that
the model writes, decodes the message pairs at the pins, and compares every
message with the model's expectation. Generated files go to ``build/``; the
scenarios that the project writes by hand are in ``tests/cases/``.

Time line
---------

Crossing ``n`` of a run starts at ``t0 + n T`` at the ``ttc_clk`` pin (its
rising edge). ``ttc_cmd`` changes 2 ns after that edge. The front end of link
``k`` sends the word of crossing ``n`` with its first bit at
``t0 + n T + delay_k(n)`` on both pairs, where ``delay_k`` is the link's
delay in the scenario (skew, phase and drift) plus each pair's own offset.
The testbench sends BC reset in the crossing of TTC BCID 3,563 of every orbit,
so the board's local BCID equals the TTC BCID after the first one when
``BCID_PRESET`` is 0. The TTC BCID of crossing ``n`` is ``(n + bcid0) mod
3564``.

File formats
------------

All files are text, one record per line, fields separated by one space,
numbers in hexadecimal without prefix unless noted. Lines starting with ``#``
are comments.

``scenario.json`` (input to the model)
  Seed, number of crossings, ``bcid0``, the link delays (skew in crossings,
  phase in ps, drift in ps per 1,000 crossings, per-pair offset in ps), the
  cluster occupancy, the configuration (expected labels, tables, lag windows,
  read delay, link enables) and the list of events with their crossing. The
  model fills in whatever the scenario leaves open from the seed.

``links.hex`` (model to testbench)
  One line per crossing: ``n`` (decimal) then 14 fields, one per link: the
  7-digit hexadecimal word, ``Z`` for a link that drives constant 0 (cable
  pulled) or ``P`` for PRBS-7 on both pairs.

``ttc.hex``
  One line per crossing: ``n`` (decimal) and one hexadecimal digit of
  ``ttc_cmd``.

``regs.txt``
  Register writes the testbench makes through the host port, in order, each
  ``crossing addr data`` (crossing decimal, the write is made at or after that
  crossing). A line ``crossing wait_lock mask`` waits until every link in the
  hexadecimal mask reports locked. A line ``crossing commission`` runs the
  commissioning of the read delay and the lag windows given in the
  specification.

``events.txt``
  Events the testbench applies at a crossing (decimal) and a random
  sub-crossing time: ``reset core``, ``reset frame_l``, ``reset frame_r``,
  ``ttc stop``, ``ttc start PHASE_PS``, ``link_dead K``, ``link_back K``,
  ``error parity K``, ``error type K``, ``error bcid K``, ``snapshot``.

``expected.txt`` (model to testbench)
  One line per crossing ``n`` (decimal) of the TTC time line:
  ``n kind message [alternative]``. ``message`` is 32 hexadecimal digits (126
  bits, right-aligned). ``kind`` is ``D`` (the message for crossing ``n`` must
  be sent and equal ``message``), ``A`` (it must equal ``message`` or
  ``alternative``), ``I`` (the board must send the IDLE message in its slot),
  or ``X`` (IDLE or ``message``, during a transition the specification leaves
  open).

``captured.txt`` (testbench output)
  One line per message slot at the pins: departure time (ps, decimal), the
  slot's crossing ``n`` (decimal) and the 126 bits in hexadecimal.

Checks
------

The testbench counts one check per expected line and per latency and
register check, and ends with the line ``N passed, N failed``. It fails on
any message that differs from its expectation, on a CRC error, on a message
outside its slot, and on a latency that differs from the first measured one
by more than 10 ps.
