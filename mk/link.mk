LINK_BUILD := $(BUILD)/link
LINK_RTL   := rtl/board_pkg.sv rtl/cdc.sv rtl/prbs7_check.sv rtl/link_tap.sv \
              rtl/link_pair.sv rtl/link_counters.sv rtl/link_rx.sv
LINK_OWN   := rtl/(prbs7_check|link_tap|link_pair|link_counters|link_rx)\.sv
LINK_TB    := tests/unit/link_rx/tb_link_rx.sv
LINK_FREQ  := 107
LINK_SEED  := 1

# A run passes only on its own closing line with no failure.
LINK_SUMMARY_OK = grep -qE '^[0-9]+ passed, 0 failed$$'

.PHONY: unit-link_rx unit-link_rx-verilator unit-link_rx-icarus lint-link ooc-link


unit-link_rx: unit-link_rx-verilator unit-link_rx-icarus

unit-link_rx-verilator:
	rm -rf $(LINK_BUILD)/verilator && mkdir -p $(LINK_BUILD)/verilator
	verilator --binary --timing -j 3 --timescale 1ps/1ps --top-module tb_link_rx \
	  -Mdir $(LINK_BUILD)/verilator -o tb_link_rx $(LINK_RTL) $(LINK_TB)
	set -o pipefail; timeout 600 $(LINK_BUILD)/verilator/tb_link_rx | tee $(LINK_BUILD)/unit_verilator.log
	$(LINK_SUMMARY_OK) $(LINK_BUILD)/unit_verilator.log

unit-link_rx-icarus:
	mkdir -p $(LINK_BUILD)/icarus
	iverilog -g2012 -s tb_link_rx -o $(LINK_BUILD)/icarus/tb_link_rx.vvp $(LINK_RTL) $(LINK_TB)
	set -o pipefail; timeout 900 vvp -n $(LINK_BUILD)/icarus/tb_link_rx.vvp | tee $(LINK_BUILD)/unit_icarus.log
	$(LINK_SUMMARY_OK) $(LINK_BUILD)/unit_icarus.log

# Warnings in the package and the crossing cells are left to the board lint.
# Any warning in a link file fails, and so does an exit that warnings do not
# explain. A latch that slang turns into a logic loop is caught by the check
# after proc.
lint-link:
	mkdir -p $(LINK_BUILD)
	verilator --lint-only -Wall --top-module link_rx $(LINK_RTL) > $(LINK_BUILD)/lint.log 2>&1 \
	  || grep -qE '^%Error: Exiting due to [0-9]+ warning' $(LINK_BUILD)/lint.log
	! grep -E '^%(Warning|Error)' $(LINK_BUILD)/lint.log | grep -vE '^%Error: Exiting due to [0-9]+ warning' \
	  | grep -E '$(LINK_OWN)|^%Error'
	yosys -q -l $(LINK_BUILD)/synth_check.log \
	  -p "read_slang $(LINK_RTL) --top link_rx; proc; check -assert; synth_ecp5 -top link_rx -noflatten; tee -o $(LINK_BUILD)/synth_check_stat.txt stat"
	grep -q 'TRELLIS_FF' $(LINK_BUILD)/synth_check_stat.txt

# One link_rx on its own at a third above the frame clock.
ooc-link:
	mkdir -p $(LINK_BUILD)
	yosys -q -l $(LINK_BUILD)/synth.log \
	  -p "read_slang $(LINK_RTL) --top link_rx; synth_ecp5 -top link_rx -json $(LINK_BUILD)/link_rx.json"
	nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --freq $(LINK_FREQ) \
	  --seed $(LINK_SEED) --json $(LINK_BUILD)/link_rx.json --report $(LINK_BUILD)/link_rx_report.json \
	  -l $(LINK_BUILD)/pnr.log > /dev/null 2>&1
	grep -E 'Max frequency for clock' $(LINK_BUILD)/pnr.log | tail -1 \
	  | grep -qE 'PASS at $(LINK_FREQ)\.00 MHz'
	grep -E 'Max frequency for clock|Total LUT4s|logic LUTs|carry LUTs|Total DFFs|TRELLIS_COMB' $(LINK_BUILD)/pnr.log \
	  | tee $(LINK_BUILD)/ooc_summary.txt

# The buffer write comes straight from the word register and its checks, so
# the frame-domain paths into the LUT RAM are timed with the buffer attached,
# at the same third above the frame clock. The read side gets a clock of its
# own and is not judged here.
LINK_WRITE_RTL   := $(LINK_RTL) rtl/realign_buffer.sv tests/unit/link_rx/link_write_ooc.sv
LINK_WRITE_BUILD := $(LINK_BUILD)/write

.PHONY: ooc-link-write

ooc-link-write:
	mkdir -p $(LINK_WRITE_BUILD)
	yosys -q -l $(LINK_WRITE_BUILD)/synth.log \
	  -p "read_slang $(LINK_WRITE_RTL) --top link_write_ooc; synth_ecp5 -top link_write_ooc -json $(LINK_WRITE_BUILD)/link_write.json; tee -o $(LINK_WRITE_BUILD)/stat.txt stat"
	@grep -qE '^ +10 +TRELLIS_DPR16X4$$' $(LINK_WRITE_BUILD)/stat.txt || { echo "ooc-link-write: the buffer is not 10 LUT RAMs"; exit 1; }
	nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --freq $(LINK_FREQ) \
	  --seed $(LINK_SEED) --placer static --threads 1 --json $(LINK_WRITE_BUILD)/link_write.json \
	  --write $(LINK_WRITE_BUILD)/routed.json --sdf $(LINK_WRITE_BUILD)/routed.sdf \
	  --report $(LINK_WRITE_BUILD)/report.json -l $(LINK_WRITE_BUILD)/pnr.log > /dev/null 2>&1 \
	  || { grep -E 'ERROR|Max frequency' $(LINK_WRITE_BUILD)/pnr.log | tail -4; exit 1; }
	python3 scripts/slack_report.py --routed $(LINK_WRITE_BUILD)/routed.json --sdf $(LINK_WRITE_BUILD)/routed.sdf \
	  --clock frame:port:clk:$(LINK_FREQ) --clock core:port:read_clk:$(LINK_FREQ) --domain frame \
	  --margin 100 --depth 1 --paths 40 --out $(LINK_WRITE_BUILD)/slack.md > /dev/null
	grep -E 'Max frequency for clock' $(LINK_WRITE_BUILD)/pnr.log | tail -1
	head -1 $(LINK_WRITE_BUILD)/slack.md
	awk -F'|' '$$4 ~ /^ *u_link *$$/ && $$5 ~ /^ *u_buffer *$$/ { found = 1; print "buffer write: worst slack " $$2 "ns over" $$3 "end points"; \
	  if ($$2 + 0 < 0) bad = 1 } END { if (!found) print "buffer write: no timed path into the LUT RAM"; exit !found || bad }' \
	  $(LINK_WRITE_BUILD)/slack.md

# TRAINING STATISTICS
# Random trainings from reset against the specification's 4,096 crossings.
# Outside CI: it takes about two minutes, and each training over the bound is
# listed with its conditions.
LINK_TRAININGS ?= 10000
LINK_TRAINING_SEED ?= 1

.PHONY: link-training

link-training: unit-link_rx-verilator
	set -o pipefail; timeout 1800 $(LINK_BUILD)/verilator/tb_link_rx +trainings=$(LINK_TRAININGS) \
	  +seed=$(LINK_TRAINING_SEED) | tee $(LINK_BUILD)/training.log | grep -E 'slow training|lock time|trainings:'
	$(LINK_SUMMARY_OK) $(LINK_BUILD)/training.log
