# Four-state run of smoke_port

The Icarus run of `smoke_port` stopped with a segmentation fault in `vvp` at
time 0, before the first line of the log. The fault was in the instruction
that reads a string out of a queue or dynamic array.

We traced it to the function that reads a case option from `scenario.json`.
It copied the value one character at a time with `string'(text[position])`.
Icarus 13 compiles the select of a string inside a string cast as a queue
element read, and the variable `text` is a plain string, so `vvp` read
through a bad pointer. The same line appears in the generated code as
`%load/dar/str` on a `.var/str` variable. The model writes `host`,
`readout_check`, `eth_tests` and `flash_tests` into every `scenario.json`, so
every real case reached the line. The mock cases of the self-test had none
of these keys, so the Icarus self-test never copied a character and passed.
Verilator compiles the cast correctly.

The character is now copied with `text.substr(position, position)`, which
gives the same one-character string in both simulators. The mock cases now
carry the four keys, so the Icarus self-test reaches the copy loop. With the
old `tb_top.sv` and the new mock case, `basic` in Icarus ends with the same
segmentation fault (exit 139). With the fix it passes (931 checks). The fix
is in commit 0a16fe4.

| run | before | after |
|---|---|---|
| `make tb-smoke-icarus` | segmentation fault at time 0 | 8588 passed, 0 failed, 6 min 51 s |
| `make tb-verilator CASE=smoke_port` | not run | 8588 passed, 0 failed, 11 min with a one-core build |
| `make tb-selftest` | not run | 48 passed, 0 failed, 14 min with one-core builds |
| `basic` mock in Icarus with the option keys | segmentation fault at time 0 | 931 passed, 0 failed, 35 s |

Lines from the fixed run:

    links 3fff locked at crossing 2313
    commissioned at crossing 7266: READ_DELAY 24, lags 0 3 0 2 1 4 0 3 0 3 2 1 3 2
    expected lines failed: D 0 of 328, A 0 of 0, I 0 of 571, X 0 of 7194
    latency 338608.500 ps (13.5714 crossings) from the ttc_clk edge of the crossing
    8588 passed, 0 failed

The check that no output except `eth_mdio` is unknown from crossing 2048 on
is among the passed checks.

## Not checked

The two simulators lock the links at different crossings (2139 in
Verilator, 2313 in Icarus) and commission at 7326 and 7266, with the same
`READ_DELAY` and lags. This was not traced. The runs used the RTL of the
working tree, which held uncommitted changes to the core units at the time.
