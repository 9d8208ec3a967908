# Register protocol, bridge, arbiter and flash controller: unit runs

The units were run alone with `make BUILD=build/regproto unit-regproto`,
`unit-regproto-mutants` and `ooc-regproto`. Each out-of-context run places and routes one
unit on the LFE5U-85F, CABGA381, speed 8, seed 1, a third above its clock (167 MHz for
eth_tx, 160 MHz for core).

The first out-of-context run of the protocol engine failed at 113 MHz. The path started at
the block RAM output, whose clock-to-out is 4.26 ns, and went through the opcode decode into
the state register. We added a second read register and moved the decode behind it, which
gave 136 MHz. The next path was the request check, an adder and three compares from the
byte being received into the lookup. The parse now runs one cycle behind the bytes and the
lookup reads only registered flags, which gave 165 MHz. The last 6 ns path was a LUT that
yosys put behind the RAM to emulate a read of an address written in the same cycle. The
engine never uses such a read, so the memory carries `no_rw_check`. That gave 174 MHz, but
the next change (requests held until the boot number has moved on) moved placement, and the
RAM output to its first fabric register came to 6.00 ns: 4.26 ns clock-to-out and a 1.74 ns
route, 166.7 MHz. The read data now pass two plain registers before any logic. Seeds 1 and 3
then reach 183.5 and 186.0 MHz, but seed 2 still places the first register 1.74 ns away and
stays at 166.6 MHz. yosys does not infer the output register of the DP16KD (`REGMODE_B` stays
`NOREG`), so a read into fabric is bounded at about 166.7 MHz in nextpnr's model whatever the
logic behind it. We record this as a miss of 0.4 MHz on seed 2.

The flash controller failed at 122 MHz, on the page buffer in a block RAM feeding the byte
multiplexer. The buffer went to distributed RAM (256 bytes do not need a block RAM), which
gave 156 MHz, still limited by the buffer address computed by a subtractor. The byte index
within the data phase is now a counter of its own, and a word read from the flash is written
one cycle after its last byte.

    Info: Max frequency for clock 'clk': 113.26 MHz (FAIL at 167.00 MHz)     reg_protocol, first run
    Info: Max frequency for clock 'clk': 122.23 MHz (FAIL at 160.00 MHz)     flash_ctrl, first run

| unit | clock | first run | final | LUT4 | CCU2C | flip-flops | RAM |
|---|---|---|---|---|---|---|---|
| reg_protocol | eth_tx, 167 MHz | 113.3 MHz | 183.5 MHz (seed 2: 166.6) | 567 | 113 | 604 | 1 DP16KD |
| reg_bridge | eth_tx, 167 MHz | 230.8 MHz | 230.8 MHz | 94 | 5 | 210 | none |
| reg_bridge | core, 160 MHz | 463.6 MHz | 463.6 MHz | (same unit) | | | |
| bus_arbiter | core, 160 MHz | 511.2 MHz | 511.2 MHz | 69 | 0 | 4 | none |
| flash_ctrl | core, 160 MHz | 122.2 MHz | 188.8 MHz | 749 | 36 | 392 | 32 TRELLIS_DPR16X4 |

The protocol unit test (Verilator, seeds 1 to 3) measured the block read rate between the
first and last bus access of a 256-word block read:

| bus latency after the host port request | ns per word | Mword/s |
|---|---|---|
| 2 core cycles | 140.3 | 7.13 |
| 9 core cycles | 198.1 | 5.05 |

Not run: the units in Icarus, the routed crossing check (it needs the whole board), and the
top-level testbench with the MAC. The flash controller was tested only against the
behavioural flash of its unit test.

## Review fixes: sequence answer, arbiter refusals, flash wait

A restarted client was never served, because the engine dropped every
request that was neither the cached sequence number nor its successor, and
the refusal of boot 0 did not say which number the cache held. The refusal
and a new out-of-sequence answer (status 3) now carry the last sequence
number taken. The messages model gained a client restart from any sequence
number. With the old lookup (`messages_no_order`) the restarted client takes
the cached answer of its previous run for a new command:

    pass messages_no_order: error (invariant "a completed command has run" failed) 34933 states, 0 s

With status 3 and the third word the base model and both larger runs are
clean. The larger run of the last round (three commands, three places each
way) ran past 300 s once the restart was added, so it was split into
`messages_ops3` and `messages_channel3` (one Ethernet reset).

The arbiter now answers err itself to an Ethernet write that sets
`RESET.eth`, to a high-word access of a table or spy entry whose low word
came from the other master or another entry, and to the other master's
access of the flash page buffer while one master holds it. Its first
version judged the granted request after the grant multiplexer and failed
out of context:

    ERROR: Max frequency for clock 'clk': 143.58 MHz (FAIL at 160.00 MHz)     bus_arbiter, grant before the checks
    Info: Max frequency for clock 'clk': 192.12 MHz (PASS at 160.00 MHz)      bus_arbiter, both masters checked in parallel

The flash controller now reads the status until the flash is idle before
the write enable, and reads the write enable latch back before an erase or
program. Its node answer is registered on power-on only.

| unit | clock | before | after | LUT4 | CCU2C | flip-flops | RAM |
|---|---|---|---|---|---|---|---|
| reg_protocol | eth_tx, 167 MHz | 183.5 MHz | 172.9 MHz | 627 | 129 | 636 | 1 DP16KD |
| bus_arbiter | core, 160 MHz | 511.2 MHz | 192.1 MHz | 375 | 14 | 77 | none |
| flash_ctrl | core, 160 MHz | 188.8 MHz | 193.9 MHz | 798 | 36 | 395 | 32 TRELLIS_DPR16X4 |

Each new check failed on the unit of the last round: the protocol test with
9 failures (no answer to the restarted client's three tries), the arbiter
with 35 (an entry written with the low word of the other master, a UDP
write of `RESET.eth` reaching the bus), and the flash test with 6 (the page
after a cut erase left blank with no error bit). All 24 planted faults are
caught.

Not run: seeds 2 and 3 out of context, the routed MISO input path (it needs
the crossing check of the whole board), and the units in Icarus. The SPI
flash budget still rests on assumed figures for the USRMCLK path and the
flash clock-to-output.
