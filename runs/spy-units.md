# Out-of-context timing of the histogram, spy and output spy

Each unit was placed and routed alone with `nextpnr-ecp5 --out-of-context
--85k --package CABGA381 --speed 8 --freq 160 --seed 1`, the target being a
third above the core clock. The first runs of all three failed, each for a
block RAM or a wide fan-out that the RTL had put in the same cycle as logic.

The histogram closed its update loop through the bypass multiplexer, the
32-bit increment and a long route back to `data_3`, which also drove the write
port of the block RAM far away. We gave the write port its own register, moved
the merge of the older writes one stage earlier and took the increment out of
the loop, because the operation just ahead of a count is never a count (its
value plus one is precomputed). The pipeline is one stage longer and the
bypass covers four writes instead of three.

The spy sent the capture address, formed from the run state in the same
cycle, to all 56 block RAMs, and later the playback fetch address with an
11-bit increment in front of it. Writes are now registered beside the
memories, the fetch address comes from `entry_after`, which is kept equal to
`entry + 1`, and the slow block RAM output goes to one register only before
it reaches the lookup multiplexer. The output spy registers its block RAM
output once before the word select and its write one cycle after the
capture strobe.

```
spy:        ERROR: Max frequency for clock 'clk': 130.63 MHz (FAIL at 160.00 MHz)
spy:        Info: Max frequency for clock 'clk': 163.48 MHz (PASS at 160.00 MHz)
output_spy: Info: Max frequency for clock 'clk': 173.85 MHz (PASS at 160.00 MHz)
histogram:  Info: Max frequency for clock 'clk': 169.46 MHz (PASS at 160.00 MHz)
cell_path:  ERROR: Max frequency for clock 'clk': 149.52 MHz (FAIL at 160.00 MHz)
cell_path, seed 2: Info: Max frequency for clock 'clk': 173.19 MHz (PASS at 160.00 MHz)
cell_path, seed 3: ERROR: Max frequency for clock 'clk': 146.80 MHz (FAIL at 160.00 MHz)
```

| unit | first run (MHz) | last run (MHz) | limit of the last run |
|---|---|---|---|
| histogram alone | 132.33 (in cell_path) | 169.46 | |
| cell path with histograms, seed 1 | 132.33 | 149.52 | address table output to `table_capture`, 4.26 ns clock-to-out and 2.42 ns of route |
| cell path with histograms, seed 2 | | 173.19 | |
| cell path with histograms, seed 3 | | 146.80 | the same path, 2.71 ns of route |
| spy | 130.63 | 163.48 | |
| output spy | 130.77 | 173.85 | |

The cell path still misses 160 MHz on seeds 1 and 3 and meets it on seed 2.
Its worst path starts at the address table's block RAM, whose output has 4.1
to 4.3 ns of clock-to-out without the output register, and the placer puts
the receiving register 25 to 35 columns away, between the 14 tables whose
outputs are ORed for the control read. Once the histogram loop was fixed,
this table path was the worst at every run (145.54 MHz before the table's
own output register was added, then 149.52 MHz). The table alone without
the histogram was not timed. The block RAM output register (REGMODE OUTREG) would remove
it, but the yosys mapping does not use it, so that would mean instantiating
PDPW16KD directly. This was not done. The unit test of the three units passes with the RTL as
timed here.

## Out-of-context timing of the cell path, second round

The cell path was placed and routed alone with `nextpnr-ecp5 --out-of-context
--85k --package CABGA381 --speed 8 --freq 160` on seeds 1, 2 and 3 (one
thread each, `make ooc-spy SPY_OOC_SEED=n` gives the same command for all
three units). Before this round the worst path of seeds 1 and 3 ran from the
address table's block RAM output to `table_capture`. That register also fed
the OR of the 14 tables for the control read, and the placer put it 25 to 35
columns away from its block RAM.

We changed three things, none of which moves a cycle of the lookup or the
control read:

- The table output now goes to two capture registers. `table_capture` holds
  the 15 bits that the lookup uses, and `control_capture` holds all 36 bits
  for the control read, loaded only in the cycle after a control issue. The
  enable keeps synthesis from merging the two.
- The histogram addresses its block RAM with the word's local address in
  every `form_strobe` cycle, instead of only when the word counts. Nothing
  else issues in that cycle, so the operations are the same, and the enable,
  flag and type decode left the address path.
- The histogram bin of a waiting register access or of the clear sweep is
  formed one cycle ahead in `other_bin`, so one register drives the address
  multiplexers of the 14 histogram block RAMs.

The first change alone gave 149.12 MHz on seed 1, limited by the histogram
enable decode on the block RAM address (5.60 ns of routing). With the second
change seed 1 passed at 170.10 MHz, and seed 2 failed at 150.04 MHz on the
shared control and sweep bin multiplexer (2.75 ns and 2.16 ns of routing on
the way to the address). With the third change the seeds gave 168.18, 157.90
and 165.98 MHz. The lookup capture was then moved into the per-link generate
block, because Icarus rejects the part-select of a packed array with a loop
index. The logic is the same, and the final RTL gave the figures below.

```
seed 1: Info: Max frequency for clock 'clk': 162.84 MHz (PASS at 160.00 MHz)
seed 2: ERROR: Max frequency for clock 'clk': 157.48 MHz (FAIL at 160.00 MHz)
seed 3: Info: Max frequency for clock 'clk': 164.80 MHz (PASS at 160.00 MHz)
```

| seed | before (MHz) | after (MHz) | worst path after |
|---|---|---|---|
| 1 | 149.52 | 162.84 | table block RAM (DOB) to `control_capture`, 4.26 ns clock-to-out and 1.88 ns of route |
| 2 | 173.19 | 157.48 | the same path, 2.09 ns of route |
| 3 | 146.80 | 164.80 | the same path, 1.80 ns of route |

Two seeds of three now pass. The worst path of every seed is still a table
block RAM output without its output register, now into the control read
capture instead of the lookup capture. At 4.26 ns of clock-to-out it leaves
about 2 ns of route at 160 MHz, and the placer puts the capture 11 to 20
tiles from its block RAM. The block RAM output register (REGMODE OUTREG)
would end this path. It adds no latency here, because it takes the place of
the capture registers at the same edge. It does, however, mean instantiating
PDPW16KD directly, because yosys does not map the output register, and the
control read would have to gate the unused tables at the OR instead of
resetting their output latches. This was not done.

The spy and output spy were not timed again. Their changes in this round
only move the reset of the node response and of the spy write strobe from
the core reset to power-on. The unit test passes with the RTL as timed here.
