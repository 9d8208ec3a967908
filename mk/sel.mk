# SELECTION, MESSAGE AND TTC UNITS

SEL_BUILD := $(BUILD)/sel
SEL_PKG := rtl/board_pkg.sv rtl/cdc.sv
SEL_TREE := rtl/select_side.sv rtl/select_middle.sv rtl/selection.sv
SEL_RTL := rtl/ttc_unit.sv $(SEL_TREE) rtl/message_build.sv rtl/message_tx.sv rtl/readout_tx.sv
SEL_MODULES := ttc_unit select_side select_middle selection message_build message_tx readout_tx
SEL_VERILATOR := verilator --binary --timing -Wno-fatal --timescale 1ns/1fs --build-jobs 3

SEL_RTL_selection := $(SEL_TREE)
SEL_RTL_ttc_unit := rtl/ttc_unit.sv
SEL_RTL_message := rtl/message_build.sv rtl/message_tx.sv rtl/readout_tx.sv
SEL_RTL_four_state := $(SEL_RTL)

.PHONY: unit-sel lint-sel synth-sel ooc-sel

# UNIT TESTS
# Every testbench runs in Verilator, and the four-state smoke test in Icarus too.
unit-sel: $(foreach tb,selection ttc_unit message four_state,$(SEL_BUILD)/unit/$(tb).pass) \
          $(SEL_BUILD)/unit/four_state_icarus.pass

$(SEL_BUILD)/unit/%.pass: tests/unit/sel/tb_%.sv $(SEL_PKG) $(SEL_RTL)
	@mkdir -p $(SEL_BUILD)/unit
	$(SEL_VERILATOR) --Mdir $(SEL_BUILD)/unit/obj_$* -o tb_$* --top-module tb_$* \
	  $(SEL_PKG) $(SEL_RTL_$*) $< > $(SEL_BUILD)/unit/$*_build.log 2>&1 \
	  || { tail -20 $(SEL_BUILD)/unit/$*_build.log; exit 1; }
	timeout 600 $(SEL_BUILD)/unit/obj_$*/tb_$* > $(SEL_BUILD)/unit/$*.log 2>&1; \
	  status=$$?; grep -E "passed|FAIL" $(SEL_BUILD)/unit/$*.log | head -20; test $$status -eq 0
	grep -Eq "^[0-9]+ passed, 0 failed$$" $(SEL_BUILD)/unit/$*.log
	@touch $@

$(SEL_BUILD)/unit/four_state_icarus.pass: tests/unit/sel/tb_four_state.sv $(SEL_PKG) $(SEL_RTL)
	@mkdir -p $(SEL_BUILD)/unit
	iverilog -g2012 -o $(SEL_BUILD)/unit/four_state.vvp -s tb_four_state $(SEL_PKG) $(SEL_RTL) $<
	timeout 600 vvp -n $(SEL_BUILD)/unit/four_state.vvp > $(SEL_BUILD)/unit/four_state_icarus.log 2>&1; \
	  status=$$?; grep -E "passed|FAIL" $(SEL_BUILD)/unit/four_state_icarus.log | head -20; test $$status -eq 0
	grep -Eq "^[0-9]+ passed, 0 failed$$" $(SEL_BUILD)/unit/four_state_icarus.log
	@touch $@

# LINT AND SYNTHESIS OF EACH MODULE
# The board package and synchronizers are linted with the whole board, so
# only their own warnings are waived here.
lint-sel:
	@mkdir -p $(SEL_BUILD)/lint
	printf '`verilator_config\nlint_off -file "*rtl/board_pkg.sv"\nlint_off -file "*rtl/cdc.sv"\n' \
	  > $(SEL_BUILD)/lint/common.vlt
	for module in $(SEL_MODULES); do \
	  files=rtl/$$module.sv; test $$module = selection && files="$(SEL_TREE)"; \
	  verilator --lint-only -Wall --timescale 1ns/1fs --top-module $$module \
	    $(SEL_BUILD)/lint/common.vlt $(SEL_PKG) $$files || exit 1; \
	done

synth-sel:
	@mkdir -p $(SEL_BUILD)/synth
	for module in $(SEL_MODULES); do \
	  files=rtl/$$module.sv; test $$module = selection && files="$(SEL_TREE)"; \
	  yosys -q -l $(SEL_BUILD)/synth/$$module.log \
	    -p "read_slang $(SEL_PKG) $$files --top $$module; synth_ecp5 -top $$module; tee -o $(SEL_BUILD)/synth/$$module.stat stat" \
	    > /dev/null || exit 1; \
	  grep -Eq "LUT4" $(SEL_BUILD)/synth/$$module.stat || { echo "$$module: no LUT4 count"; exit 1; }; \
	done

# OUT-OF-CONTEXT TIMING
# The selection and the message stage must close a third above the core
# clock, so the stage budget leaves room for the routing of the full board.
SEL_OOC_FREQ := 160
SEL_OOC_UNITS := selection message_build

ooc-sel:
	@mkdir -p $(SEL_BUILD)/ooc
	for unit in $(SEL_OOC_UNITS); do \
	  files=rtl/$$unit.sv; test $$unit = selection && files="$(SEL_TREE)"; \
	  yosys -q -l $(SEL_BUILD)/ooc/$${unit}_synth.log \
	    -p "read_slang $(SEL_PKG) $$files --top $$unit; synth_ecp5 -top $$unit -json $(SEL_BUILD)/ooc/$$unit.json" \
	    > /dev/null || exit 1; \
	  nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --freq $(SEL_OOC_FREQ) --seed 1 --threads 3 \
	    --json $(SEL_BUILD)/ooc/$$unit.json --report $(SEL_BUILD)/ooc/$${unit}_report.json \
	    -l $(SEL_BUILD)/ooc/$${unit}_pnr.log > /dev/null 2>&1 \
	    || { grep -E "ERROR|Max frequency" $(SEL_BUILD)/ooc/$${unit}_pnr.log | tail -4; exit 1; }; \
	  echo "$$unit:"; \
	  grep -E "Max frequency for clock" $(SEL_BUILD)/ooc/$${unit}_pnr.log | tail -1 | grep . || exit 1; \
	  grep -E "TRELLIS_(COMB|FF):" $(SEL_BUILD)/ooc/$${unit}_pnr.log | tail -2 | grep . || exit 1; \
	done
