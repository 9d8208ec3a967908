# Planted faults

`tests/mutation/mutants.tsv` was drawn once with seed 20261220 (four rows,
one in the constraints) and committed before any run. `make mutation`
applies each row to a copy of the checkout and runs the check named in it.

| row | fault | check | first run | now (CI, fresh clone) |
|---|---|---|---|---|
| M1 | `board.lpf`: LVDS input made LVCMOS25 | ci-synth | caught by pins-check | caught |
| M2 | `realign.sv:287` (now `realign_link.sv:170`): power-on reset of the counters inverted | unit-core | caught | caught |
| M3 | `selection.sv:123` (now `select_side.sv:104`): wrong index in the energy sum tree | unit-sel | caught | caught |
| M4 | `frame_phase_cal.sv:151`: phase_ok without the 16-cycle check | unit-clocks | **survived** (4,812 passed) | caught |

M4 survived because the clock unit test never looked at when
`frame_phase_ok` rises, only at where the A edge lands once it has. The
test now requires it to rise at least 16 frame cycles after the last
CLKDIVF slip (4,838 checks), which catches M4 and leaves the design alone.
