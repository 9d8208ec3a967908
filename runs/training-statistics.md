# Link training time against the 4,096-crossing bound

`make link-training` trains one `link_rx` from reset 10,000 times in its unit
testbench, each time with random pair phases and skew, frame parity, eye
width (0.45 to 0.70 UI), cluster occupancy (0 to 50%, so at least a quarter
of the crossings are alignment IDLE words) and any label but the reserved
0xE4 and 0xE5, and lists every training over the bound with its conditions.

## Causes found

A trace of the slow trainings (state times, eye scans, restarts and every
candidate decision) showed three causes.

- **Livelock on a label mimic.** With an all-IDLE stream and label 0x27,
  pair 0 took a slip at which the label word shows `K_E[7:1]`. Its hits fall
  on the label crossings, so the two pairs disagree on the crossing parity.
  Every word check failed on a label crossing, where pair 1 misses its frame,
  so pair 1 was blamed 20 times in a row and pair 0 never moved.
- **Good candidate dropped for one repeated hit.** A cluster word next to an
  alignment IDLE word repeats the alignment frame once in 128. Under the rule
  "never in two consecutive crossings", that dropped the right slip, and with
  a narrow eye only one of the four search taps sees it, so each drop cost a
  full sweep of 1,792 crossings.
- **Sweep length.** Each of the 14 wrong candidates was watched for the whole
  64 crossings, although it shows the pattern at most by chance.

## Fixes

| fix | where |
|---|---|
| after two restarts of one pair in a row, the other pair is restarted | `rtl/link_rx.sv`, blame |
| one pair of hits in consecutive crossings is forgiven, a second drops the candidate | `rtl/link_pair.sv`, candidate decision |
| a slip with fewer than two hits in either frame after 32 crossings is dropped | `rtl/link_pair.sv`, watch window |

A fourth change, an 8-word check at the search taps before the eye scan, was
tried and taken out again: the search tap can sit at an eye edge, so the check
rejected right candidates, and 7 to 9 trainings in 10,000 never locked.

## Results

10,000 trainings per seed, unit testbench in Verilator 5.046:

| RTL | seed | over 4,096 | never locked (16,384) | slowest locked |
|---|---|---|---|---|
| before (commit `dd3f47d`) | 3 | 41 | 0 | 8,065 |
| before | 4 | 40 | 1 | |
| before | 5 | 38 | 1 | |
| before | 6 | 44 | 1 | |
| with the 8-word check (taken out) | 3 | 41 | 9 | |
| with the 8-word check (taken out) | 4 | 54 | 7 | |
| after | 1 | 2 | 0 | 6,202 |
| after | 3 | 7 | 0 | 5,601 |
| after | 4 | 4 | 0 | 5,996 |
| after | 5 | 3 | 0 | 10,787 |
| after | 6 | 2 | 0 | 7,401 |

The bound is still missed in 2 to 7 trainings of 10,000. The ones left are
trainings with several restarts on labels 0x9x and 0xCx at low occupancy,
where each false candidate costs an eye scan of both pairs (300 to 600
crossings) before the word check rejects it, and trainings with a narrow eye
that only one search tap sees. `make link-training` therefore fails, and the
miss is in the README's known issues. The receiver's regular unit test (234
checks, Verilator and Icarus) passes with the fixes.
