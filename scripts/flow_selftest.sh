#!/usr/bin/env bash
set -u
out=${1:?usage: flow_selftest.sh OUTPUT_FOLDER}
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# expect pass|fail|error|stop NAME COMMAND...: fail is exit code 1, error exit code 2
# (the check could not run), stop any non-zero code (make reports every failure as 2)
expect() {
    local want=$1 name=$2
    shift 2
    "$@" > "$out/$name.log" 2>&1
    local code=$?
    local got=pass
    if [ $code -eq 1 ]; then got=fail; elif [ $code -ne 0 ]; then got=error; fi
    if [ "$want" = stop ] && [ $code -ne 0 ]; then got=stop; fi
    if [ "$got" = "$want" ]; then
        passed=$((passed + 1))
        echo "ok      $name ($got)"
    else
        failed=$((failed + 1))
        echo "FAILED  $name: expected $want, got $got (exit $code), see $out/$name.log"
    fi
}

flow_make() {
    make --no-print-directory FLOW_FILES=flow/selftest/files.f FLOW_DIR="$out/$1" \
      PNR_FLOORPLAN=flow/selftest/floorplan.tsv "${@:2}"
}

# PIN PLAN
lpf=constraints/board.lpf
expect pass pins_committed python3 scripts/pinplan.py --verify
sed 's/SITE "C4";/SITE "P3";/' $lpf > "$out/output_on_c_site.lpf"
sed 's/SITE "E4";/SITE "C4";/' $lpf > "$out/ball_twice.lpf"
sed 's/"led\[0\]" IO_TYPE=LVCMOS25/"led[0]" IO_TYPE=LVCMOS33/' $lpf > "$out/wrong_vccio.lpf"
grep -v '"eth_rst_n"' $lpf > "$out/port_missing.lpf"
sed 's/"link_rx_p\[3\]" SITE "E5"/"link_rx_p[3]" SITE "P1"/' $lpf > "$out/input_on_a_site.lpf"
sed 's/ DIFFRESISTOR=100//' $lpf > "$out/no_termination.lpf"
sed 's/"eth_clk125" 125 MHz/"eth_clk125" 25 MHz/' $lpf > "$out/wrong_frequency.lpf"
sed 's/^FREQUENCY PORT "ttc_clk".*$/BANK 0 VCCIO 2.5 V;/' $lpf > "$out/unknown_statement.lpf"
for fault in output_on_c_site ball_twice wrong_vccio port_missing input_on_a_site no_termination wrong_frequency; do
    expect fail "pins_$fault" python3 scripts/pinplan.py --check "$out/$fault.lpf"
done
expect error pins_unknown_statement python3 scripts/pinplan.py --check "$out/unknown_statement.lpf"
expect error pins_no_database env TRELLIS_DB=/nonexistent python3 scripts/pinplan.py --verify

# CONTENT KEY
expect error key_list_missing python3 scripts/flow_key.py "$out/key" --file-list "$out/no_such_files.f"

# FLOW ON THE SELF-TEST DESIGN
expect pass flow_pack flow_make good pack
expect pass flow_signoff flow_make good pnr
expect pass flow_cdc flow_make good cdc-check
good="$out/good/pnr"

# A floorplan region that catches no cell stops place and route
sed 's/(gray|lock)_/nothing_here_/' flow/selftest/floorplan.tsv > "$out/stale_floorplan.tsv"
expect stop flow_stale_floorplan flow_make stale pnr PNR_FLOORPLAN="$out/stale_floorplan.tsv"

# A region with fewer sites than its cells stops place and route before placement
sed 's/^monitor_osc   60   1  80  20/monitor_osc   60   0  80   0/' flow/selftest/floorplan.tsv > "$out/small_floorplan.tsv"
expect stop flow_small_floorplan flow_make small pnr PNR_FLOORPLAN="$out/small_floorplan.tsv"

# A slower ttc FREQUENCY lowers every derived clock, which the sign-off compares with flow/clocks.tsv
sed 's/"ttc_clk" 40.08 MHz/"ttc_clk" 30 MHz/' $lpf > "$out/slow_reference.lpf"
expect stop flow_slow_reference flow_make slow pnr FLOW_LPF="$out/slow_reference.lpf"

# SIGN-OFF REPORT
seeds() { echo "$1/seed1 $1/seed2 $1/seed3 $1/seed4"; }
signoff() { python3 scripts/report_flow.py pnr --clocks "${2:-flow/clocks.tsv}" --committed 1 --out "$1/signoff.md" $(seeds "$1"); }
mutant() { rm -rf "$out/$1"; cp -r "$good" "$out/$1"; echo "$out/$1"; }

dir=$(mutant no_fmax)
python3 -c "import json,sys; p=sys.argv[1]; r=json.load(open(p)); del r['fmax']; json.dump(r, open(p,'w'))" "$dir/seed1/report.json"
expect fail signoff_no_fmax_section signoff "$dir"

dir=$(mutant three_seeds)
rm -rf "$dir/seed4"
expect fail signoff_seed_missing signoff "$dir"

dir=$(mutant crashed)
echo 139 > "$dir/seed1/status"
expect fail signoff_committed_crashed signoff "$dir"

dir=$(mutant others_timed_out)
for seed in 2 3 4; do echo 124 > "$dir/seed$seed/status"; done
expect fail signoff_only_committed_passes signoff "$dir"

dir=$(mutant hold)
python3 - "$dir/seed1/routed.sdf" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
# a register of the core counter, whose data comes from core itself
cell = re.search(r"\(INSTANCE count_TRELLIS_FF_Q[_0-9]*\)", text)
assert cell, "no counter register in the SDF"
head, tail = text[:cell.end()], text[cell.end():]
tail = re.sub(r"(\(SETUPHOLD \(posedge \w+\) \(posedge CLK\) \(\d+:\d+:\d+\) )\(\d+:\d+:\d+\)",
              r"\1(9000:9000:9000)", tail, count=1)
text = head + tail
open(sys.argv[1], "w").write(text)
EOF
expect fail signoff_hold_violation signoff "$dir"

sed 's/^core .*$/core       *\/EHXPLL_UL:CLKOP           150/' flow/clocks.tsv > "$out/fast_core.tsv"
expect fail signoff_clock_table_mismatch signoff "$good" "$out/fast_core.tsv"

# CROSSING CHECK
cdc() {
    python3 scripts/cdc_check.py --routed "$1/seed1/routed.json" --sdf "$1/seed1/routed.sdf" \
      --report "$1/seed1/report.json" --netlist "${4:-$out/good/synth/board_top.json}" --out "$1/cdc" \
      --spec "${2:-doc/specification.rst}" --clocks "${3:-flow/clocks.tsv}"
}
spec=doc/specification.rst
python3 - "$spec" "$out/no_cmd_row.rst" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"   \* - TTC pins\n(     - .*\n|       .*\n)+", "", text)
open(sys.argv[2], "w").write(text)
EOF
expect fail cdc_method_missing cdc "$good" "$out/no_cmd_row.rst"
python3 - "$spec" "$out/tight_bound.rst" <<'EOF'
import sys
text = open(sys.argv[1]).read()
marker = "     - monitor status and DCSC select, ``*_meta``\n     - at most 1 destination cycle"
assert marker in text, "osc row not found"
text = text.replace(marker, marker.replace("at most 1 destination cycle", "at most 0 destination cycles"))
open(sys.argv[2], "w").write(text)
EOF
expect fail cdc_bound_exceeded cdc "$good" "$out/tight_bound.rst"
sed 's/at most 1 osc cycle (24.95 ns)/about one osc cycle/' $spec > "$out/vague_bound.rst"
expect error cdc_bound_unreadable cdc "$good" "$out/vague_bound.rst"

dir=$(mutant renamed)
sed -i 's/status_meta/status_first/g' "$dir/seed1/routed.json" "$dir/seed1/routed.sdf" "$dir/seed1/report.json"
sed 's/status_meta/status_first/g' "$out/good/synth/board_top.json" > "$dir/renamed.json"
expect fail cdc_register_without_suffix cdc "$dir" "$spec" flow/clocks.tsv "$dir/renamed.json"

dir=$(mutant no_detail)
python3 -c "import json,sys; p=sys.argv[1]; r=json.load(open(p)); del r['detailed_net_timings']; json.dump(r, open(p,'w'))" "$dir/seed1/report.json"
expect error cdc_report_without_detail cdc "$dir"

dir=$(mutant garbled_sdf)
sed -i '0,/INTERCONNECT/s/INTERCONNECT/INTERCONECT/' "$dir/seed1/routed.sdf"
expect error cdc_sdf_unreadable cdc "$dir"

dir=$(mutant other_run)
cp "$out/slow/pnr/seed1/routed.sdf" "$dir/seed1/routed.sdf"
sed -i 's/ttc_gray/ttc_code/g' "$dir/seed1/routed.sdf"
expect error cdc_sdf_of_another_run cdc "$dir"

grep -v '^osc ' flow/clocks.tsv > "$out/no_osc.tsv"
expect error cdc_clock_not_in_table cdc "$good" "$spec" "$out/no_osc.tsv"

# The hand-off bound is 14.26 ns with setup and skew, 13.26 ns for the bare
# path. A path of 13.4 ns would pass a bare 13.5 ns bound without them.
late_handoff() {
    python3 - "$1/seed1" "$2" <<'EOF'
import re, sys
sys.path.insert(0, "scripts")
from flow_timing import Design, read_clock_table
folder, target = sys.argv[1], int(sys.argv[2])
design = Design(folder + "/routed.json", folder + "/routed.sdf", read_clock_table("flow/clocks.tsv"))
arrival = design.propagate()
endpoint = next(e["pin"] for e in design.endpoints if e["pin"][0].startswith("handoff_xfer"))
source = arrival[endpoint]["core"]["from_max"]
delay = design.interconnect[(source, endpoint)][1] + target - arrival[endpoint]["core"]["max"]
text = open(folder + "/routed.sdf").read()
arc = r"(\(INTERCONNECT %s/%s %s/%s )\(\d+:\d+:\d+\) \(\d+:\d+:\d+\)" % tuple(map(re.escape, source + endpoint))
text, count = re.subn(arc, r"\g<1>(%d:%d:%d) (%d:%d:%d)" % ((delay,) * 6), text)
assert count == 1, "no hand-off interconnect in the SDF"
open(folder + "/routed.sdf", "w").write(text)
EOF
}
dir=$(mutant handoff_13400)
expect pass cdc_handoff_planted_13400 late_handoff "$dir" 13400
expect fail cdc_handoff_over_bound cdc "$dir"
dir=$(mutant handoff_13200)
expect pass cdc_handoff_planted_13200 late_handoff "$dir" 13200
expect pass cdc_handoff_within_bound cdc "$dir"

# OUT OF CONTEXT REPORT
mkdir -p "$out/ooc_empty"
echo 0 > "$out/ooc_empty/exit_code"
expect error ooc_report_missing python3 scripts/report_flow.py ooc --dir "$out/ooc_empty" --unit none --target 100 --out "$out/ooc_empty/summary.txt"

# I/O TIMING
# The self-test design reads all four ttc_cmd pins, where the board leaves ttc_cmd[3] spare.
io_ports='ttc_cmd[2:0],led,ttc_clk,osc_clk'
io() {
    python3 scripts/io_timing.py --routed "$1/seed1/routed.json" --sdf "$1/seed1/routed.sdf" \
      --doc "${2:-doc/interface.rst}" --ports "${3:-$io_ports}" --out "$1/io"
}
note=doc/interface.rst
expect pass io_committed_budgets io "$good"
expect error io_design_without_most_pins python3 scripts/io_timing.py --routed "$good/seed1/routed.json" \
  --sdf "$good/seed1/routed.sdf" --out "$out/io_all"

sed '/routed path, ``ttc_cmd\[2:0\]``/{n;s/at most 4.0 ns/at most 0.5 ns/}' $note > "$out/tight_ttc.rst"
expect fail io_path_over_budget io "$good" "$out/tight_ttc.rst"
sed 's/^     - 1.63 ns$/     - 2.63 ns/' $note > "$out/wrong_margin.rst"
expect fail io_margin_arithmetic io "$good" "$out/wrong_margin.rst"
python3 - "$note" "$out/led_skew.rst" <<'EOF'
import sys
text = open(sys.argv[1]).read()
marker = "   * - ``ttc_clk``, ``osc_clk`` and ``eth_clk125``, dedicated clock pins\n"
assert marker in text, "clock pin row not found"
row = "   * - routed skew between the LEDs, ``led``\n     - at most 0.01 ns\n     - routed skew\n"
open(sys.argv[2], "w").write(text.replace(marker, row + marker))
EOF
expect fail io_skew_over_budget io "$good" "$out/led_skew.rst"

dir=$(mutant io_no_sdf)
rm "$dir/seed1/routed.sdf"
expect error io_sdf_missing io "$dir"
sed '/routed path, ``ttc_cmd\[2:0\]``/{n;s/at most 4.0 ns/about 4 ns/}' $note > "$out/vague_limit.rst"
expect error io_limit_unreadable io "$good" "$out/vague_limit.rst"
sed 's/^     - assumed, as in the specification, because nextpnr counts global clock routing as 0 ns$/     - assumed/' \
  $note > "$out/no_reason.rst"
expect error io_assumed_without_reason io "$good" "$out/no_reason.rst"
sed 's/^   \* - routed path, ``board_addr``, ``led`` and ``eth_rst_n``$/   * - routed path, ``board_addr`` and ``eth_rst_n``/' \
  $note > "$out/led_unbudgeted.rst"
expect error io_pin_without_row io "$good" "$out/led_unbudgeted.rst"
expect fail io_spare_pin_read io "$good" $note "$io_ports,ttc_cmd[3]"

dir=$(mutant io_cut_input)
python3 - "$dir/seed1/routed.json" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
cells = next(iter(design["modules"].values()))["cells"]
pad = cells["ttc_cmd[0]$tr_io"]["connections"]["O"][0]
cut = [c for c in cells.values() if c["type"] == "TRELLIS_FF" and c["connections"].get("M") == [pad]]
assert cut, "no register on ttc_cmd[0]"
for cell in cut:
    cell["connections"]["M"] = ["x"]
json.dump(design, open(sys.argv[1], "w"))
EOF
expect error io_pin_without_path io "$dir"

# BITSTREAM AND FALLBACK IMAGE
# A run that must stop and leave FILE unwritten; a file left behind counts as a pass.
without() {
    local file=$1
    shift
    rm -f "$file"
    "$@"
    local code=$?
    if [ -e "$file" ]; then echo "$file was written"; return 0; fi
    return $code
}
image_make() { flow_make good FALLBACK_DIR="$out/fallback" IO_TIMING_PORTS="$io_ports" "$@"; }
bit=board_top.bit

expect pass flow_bitstream image_make bitstream
expect stop bitstream_io_fails without "$out/good/bitstream/$bit" image_make bitstream IO_TIMING_PORTS="$io_ports,ttc_cmd[3]"
rm -f "$out/good/cdc/status"
expect stop bitstream_verdict_missing without "$out/good/bitstream/$bit" image_make bitstream -o "$out/good/cdc/status"
expect pass flow_flash_image image_make flash-image

# The fallback image on the committed seed alone fails the sign-off
expect stop fallback_one_seed without "$out/fallback_one/bitstream/$bit" \
  image_make fallback FALLBACK_DIR="$out/fallback_one" PNR_OTHER_SEEDS=

# A fallback layout whose crossing register lost its suffix stops the flash file
sed -i 's/status_meta/status_first/g' "$out/fallback/pnr/seed1/routed.json" "$out/fallback/pnr/seed1/routed.sdf" \
  "$out/fallback/pnr/seed1/report.json"
expect stop flash_image_fallback_cdc_fails without "$out/good/flash/board_flash.bin" image_make flash-image
verdicts=$(cat "$out"/{good,fallback}/{pnr/signoff.status,cdc/status,io-timing/status} 2>/dev/null | tr -d '\n')
expect pass flash_image_verdicts test "$verdicts" = 000010

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
