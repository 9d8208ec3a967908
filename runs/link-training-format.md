# Link training with guard bits in the label word

At `a264fca`, 2 to 7 of 10,000 trainings still went over the
specification's 4,096 crossings, most of them with several restarts on a few
labels. We own both ends of the link, so this time we changed the format and
left the search as it was.

## Cause

We listed, for every label and every BCID byte, each 7-bit window of an
all-IDLE stream that equals the pair's alignment frame at a slip other than
frame A of an alignment word. With the label word as it was (`E` = `L`,
`A` = `~L`), 234 of the 256 labels had such a window. The worst were labels
that equal the alignment frame shifted by a bit. Label 0xC9 shows both
frames one bit early (pair 0 after a word whose BCID bit 4 is 1, pair 1
after a word whose parity bit is 0), so both pairs could be placed a bit
off together. Other labels matched only where the type code 11 and the BCID
bits ran into the label, 8 times in a block of 16 crossings, which is just
the 8 hits a candidate needs. Each false candidate cost an eye scan of both
pairs and a word check, 300 to 600 crossings. Every slow training of the
run before was on a label with such a window (0x39, 0x72, 0x90, 0x92, 0x93,
0x94, 0x9E, 0xBB, 0xC8, 0xC9).

## Fix

The label word now spreads the label over both fields between fixed guard
bits: `E` = `{2'b11, L[7:5], 3'b110}` and `A` = `{1'b1, L[4:0], 2'b00}`. We
searched the placements of the guards with the alignment frames kept (0xE4
and 0x1B, so the readout IDLE word and its framing argument stay), and this
one leaves no window at a false slip for any label and any BCID. The
receiver checks the eight guard bits where it compared `A` with `~E`, and
reads the label as `{E[5:3], A[6:2]}`. Labels 0xE4 and 0xE5 are no longer
reserved. The model, the unit testbench, the top-level testbench and its
mock follow, and the specification ("Link word") states the rule and the
sending card's side.

The model test `test_no_label_word_shows_an_alignment_frame` runs the
window search over all 256 labels. With the label encoding planted back to
`E` = `L`, `A` = `~L`, it fails:

    AssertionError: 234 != 0 : labels that mimic an alignment frame: [0, 1, 2, 3, ...

`test_mimic_check_catches_complement_labels` keeps that case in the suite.

## Training time

The runs used the binary of `make unit-link_rx-verilator` with
`+trainings=10000 +seed=n`, which is what `make link-training
LINK_TRAINING_SEED=n` runs (Verilator 5.046). Before is `a264fca` with only
the mean added to the testbench printout, after is `018e3f1`. The label
draw no longer skips 0xE4 and 0xE5, so the two columns of one seed follow
different random sequences from the first training that drew one of them.
Through make, `make link-training LINK_TRAINING_SEED=3` exits 0 and seed 1
exits 2 on its one slow training.

| seed | over 4,096, before | over 4,096, after | slowest, before | slowest, after | mean, before | mean, after |
|---|---|---|---|---|---|---|
| 1 | 2 | 1 | 6,202 | 4,174 | 1,233.4 | 1,196.1 |
| 2 | 2 | 1 | 4,938 | 5,459 | 1,232.1 | 1,200.2 |
| 3 | 4 | 0 | 5,996 | 3,509 | 1,235.5 | 1,198.3 |
| 4 | 7 | 0 | 5,601 | 4,091 | 1,232.5 | 1,196.6 |
| 5 | 2 | 0 | 7,401 | 3,824 | 1,230.1 | 1,195.8 |
| all | 17 of 50,000 | 2 of 50,000 | 7,401 | 5,459 | 1,232.7 | 1,197.4 |

Trainings of 2,048 to 3,071 crossings went from 120 to 130 a seed down to
26 to 57, and those of 3,072 to 4,095 from 11 to 19 down to 1 to 7. No
training failed to lock. The bound is still missed once on seed 1 and once
on seed 2, and the worst case of seed 2 is slower than before:

    slow training 4223: 4174 crossings, phases 26477/24421 ps, frame 0, eye 0.45, occupancy 30, label 21, ...
      eye scans 3, restarts 2, crossings in search 3088, scan 1040, word check 35, label check 8
    slow training 6620: 5459 crossings, phases 27433/29861 ps, frame 1, eye 0.55, occupancy 41, label e1, ...
      eye scans 5, restarts 4, crossings in search 3893, scan 1512, word check 38, label check 13

Neither is a label mimic. The traces (`+trace=`) put them on the search and
the eye scan:

- In 4223 the right slip of pair 1 was dropped because two clusters next to
  alignment words repeated its frame, and the next candidate, one bit off at
  tap 0, failed the word check.
- In 6620 pair 1 was found at tap 0, in an eye that the end of the tap range
  cuts at about tap 1. The scan put the centre at tap 2, outside the eye,
  the word check failed, and the same candidate came back after each
  restart.

A change of the search would be needed for these two (a candidate whose eye
is cut by the end of the tap range, and the double-hit rule now that no IDLE
word repeats a frame). This run did not try one.

## Receiver size and timing

`make ooc-link` and `make ooc-link-write`, seed 1, 107 MHz frame clock:

| | before (`a264fca`) | after (`018e3f1`) |
|---|---|---|
| LUT4, logic + carry | 1,102 (782 + 320) | 1,104 (784 + 320) |
| flip-flops | 1,198 | 1,198 |
| `ooc-link`, routed | 131.61 MHz | 137.17 MHz |
| `ooc-link-write`, routed | 137.36 MHz, worst 2.066 ns | 137.91 MHz, worst 2.095 ns |
| buffer write, worst slack | 2.820 ns over 281 end points | 2.103 ns over 265 end points |

The LUT count of `link_rx` moves with the mapping more than with the logic.
Equivalent forms of the one-line label check gave 782, 789 and 838 LUT4 in
synthesis of the old RTL, and the first form of the guard check gave 927
(1,247 LUT4 placed, 144.53 MHz). The committed form, a masked compare with
the guard constants, gives 784. The buffer write lost 0.7 ns of slack,
because the label compare that feeds the `good` bit now takes bits of both
fields.

## Other checks at `018e3f1`

The commits after it change documents only.

| check | result |
|---|---|
| `make unit-link_rx`, Verilator and Icarus | 234 passed, 0 failed in each |
| `make model-test`, `make model-flipcheck` | 162 passed; each of the 162 fails with its hand value perturbed |
| `make lint`, `make lint-link` | pass |
| `make tb-selftest` | 48 passed, 0 failed |
| `smoke`, seed 1 | 39,348 passed, 0 failed |
| `errors`, seed 1 | 17,961 passed, 0 failed |
| `resets`, seed 1 | 25,814 passed, 0 failed |
| `ttc_loss`, seed 1 | 40,823 passed, 0 failed |
| `readout_short`, `burst`, `depth`, `readout_reset`, seed 1 | 18,563, 14,436, 20,621 and 16,481 passed, 0 failed |
| `make tb-smoke-icarus` (`smoke_port` in Icarus) | 8,589 passed, 0 failed |
| `make ci-synth` (whole board, synthesis and packing) | passes; 41,318 LUT4 plus two per CCU2C against 41,364 at `a264fca`, 44,607 LUT4 packed against 44,653 |

Not run: the other top-level cases and seeds, the rest of `make test`
(mutation, prim-test and the unit tests of other blocks, none of which
instantiates `link_rx`, and the mutation table has no row in it), the
netlist smoke run and the full-device place and route. The full-device runs
of this period use the RTL before this change.
