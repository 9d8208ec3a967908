# First top-level runs on the integrated board

The six scenarios of the reference model ran on `board_top` in the
top-level testbench (Verilator 5.046, seed 1) once every unit existed. The
links locked at about crossing 2,400 and messages framed, but commissioning
never found a lag window, so every data message that followed was compared
against the wrong classes.

## Cause

The commissioning log of `smoke` showed the lag error counter moving on
every crossing for every `lag_lo = lag_hi` from 0 to 7:

    step at crossing 6087, counter 0f: 63 63 63 63 63 63 63 63 63 63 63 63 63 63

A probe on link 0 showed why. The low bound was read at R+1 and the high
bound at R+2. A link whose entry for ``t + n + 1`` was written between those
two edges showed lag ``n`` to the first read and ``n + 1`` to the second, so
neither ``[n, n]`` nor ``[n + 1, n + 1]`` held it:

    step=1 chk=d0 ent=d0 ahead_low=1 lo=0 hi=0     slot t read at R+1, present
    step=2 chk=d1 ent=d1                          slot t+1 read at R+2, already present

The specification asks for a one-wide window, which is what catches a front
end one crossing off (R3), so the window could not be widened.

## Fix

Each realignment buffer keeps a copy of the BCID bytes with its own read
port, and both bounds are read at R+1. The core unit test was changed to
model both reads at R+1 and commission ``lag_hi = lag_lo``. The testbench
compares read mismatches and lag errors from the end of commissioning,
because the scan itself makes them and the model cannot know how many.

| case (seed 1) | before | after |
|---|---|---|
| smoke | 6,388 passed, 1,800 failed | 8,188 passed, 0 failed |
| orbit | commissioning failed | 15,623 passed, 0 failed |
| errors | 8,051 passed, 9,509 failed | 17,558 passed, 2 failed (PRBS error count) |
| resets | 13,732 passed, 12,081 failed | 25,810 passed, 3 failed (frame_r reset boundary) |

Commissioned read delay 24 core cycles and lags 0 to 4, as the link skews
of the scenario predict. Latency from the first bit of the earliest link to
the first message bit: 13.4548 crossings on `smoke`, 13.3362 on `resets`,
identical after the core, frame_l and frame_r resets of `resets`.

## Not yet passing

`errors` counted 34,773 PRBS errors where the model expects 5, `ttc_loss`
and `no_tables` used a reserved cable label (0xE5) drawn by the model, and
`resets` flagged the frame_r links three crossings later than the model's
exact boundary. These are being followed up case by case.
