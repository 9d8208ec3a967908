# CORE
# Realignment, cell path, registers, host port and snapshot, with the core
# units of the other areas that board_core instantiates.

CORE_BUILD := $(BUILD)/core
CORE_PKG   := rtl/board_pkg.sv rtl/cdc.sv rtl/side_copy.sv
CORE_OWN   := rtl/realign_buffer.sv rtl/realign_seq.sv rtl/realign_link.sv rtl/realign.sv \
              rtl/cell_ctrl.sv rtl/cell_link.sv rtl/cell_path.sv rtl/snapshot_ctrl.sv \
              rtl/reg_global.sv rtl/reg_link.sv rtl/reg_table.sv rtl/core_regs.sv rtl/host_port.sv \
              rtl/link_slice.sv rtl/board_core.sv
CORE_UNITS := rtl/ttc_unit.sv rtl/select_side.sv rtl/select_middle.sv rtl/selection.sv rtl/message_build.sv \
              rtl/l0_ring.sv rtl/readout_core.sv rtl/hist_ctrl.sv rtl/hist_link.sv rtl/histogram.sv \
              rtl/spy_ctrl.sv rtl/spy_link.sv rtl/spy.sv rtl/output_spy.sv
CORE_RTL   := $(CORE_PKG) $(CORE_UNITS) $(CORE_OWN)
CORE_TB    := tests/unit/core/tb_core.sv
CORE_MODULES := realign_seq realign_link realign cell_ctrl cell_link cell_path snapshot_ctrl reg_global reg_link \
                reg_table core_regs host_port link_slice board_core

# Frame clock phases against core, in ps after the first core edge. Each
# pair keeps every frame edge at least 0.5 ns from a core edge.
CORE_PHASES := 4300:7100 11500:200 3100:9900

CORE_SUMMARY_OK = grep -qE '^[0-9]+ passed, 0 failed$$'

.PHONY: unit-core unit-core-verilator unit-core-icarus unit-core-mutants lint-core synth-core ooc-core slack-core


unit-core: unit-core-verilator unit-core-icarus

# UNIT TEST
$(CORE_BUILD)/verilator/tb_core: $(CORE_RTL) $(CORE_TB)
	rm -rf $(CORE_BUILD)/verilator && mkdir -p $(CORE_BUILD)/verilator
	verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --top-module tb_core --Mdir $(CORE_BUILD)/verilator -o tb_core $(CORE_RTL) $(CORE_TB) \
	  > $(CORE_BUILD)/verilator_build.log 2>&1 || { tail -20 $(CORE_BUILD)/verilator_build.log; exit 1; }

unit-core-verilator: $(CORE_BUILD)/verilator/tb_core
	@for phases in $(CORE_PHASES); do \
	  left=$${phases%:*}; right=$${phases#*:}; \
	  log=$(CORE_BUILD)/unit_verilator_$${left}_$${right}.log; \
	  timeout 600 $(CORE_BUILD)/verilator/tb_core +phase_l=$$left +phase_r=$$right > $$log 2>&1; \
	  status=$$?; echo "frame phases $$left $$right ps: $$(grep -E '^[0-9]+ passed' $$log)"; \
	  grep -m5 FAIL $$log; \
	  test $$status -eq 0 && $(CORE_SUMMARY_OK) $$log || exit 1; \
	done

unit-core-icarus:
	mkdir -p $(CORE_BUILD)/icarus
	iverilog -g2012 -s tb_core -o $(CORE_BUILD)/icarus/tb_core.vvp $(CORE_RTL) $(CORE_TB) \
	  > $(CORE_BUILD)/icarus_build.log 2>&1 || { grep -v "sorry: constant selects" $(CORE_BUILD)/icarus_build.log; exit 1; }
	timeout 900 vvp -n $(CORE_BUILD)/icarus/tb_core.vvp > $(CORE_BUILD)/unit_icarus.log 2>&1; \
	  status=$$?; grep -E "^[0-9]+ passed|FAIL" $(CORE_BUILD)/unit_icarus.log | head -10; test $$status -eq 0
	$(CORE_SUMMARY_OK) $(CORE_BUILD)/unit_icarus.log

# PLANTED FAULTS
# Each mutant is a copy of the RTL with one fault, which the unit test must
# catch on the first phase pair.
CORE_MUTANTS ?= no_side_hold high_slot wrap_room no_enable no_bypass port_clash early_refuse frame_err \
                no_request delay_flag no_timeout reset_drop

unit-core-mutants:
	@rm -rf $(CORE_BUILD)/mutants
	@for mutant in $(CORE_MUTANTS); do \
	  dir=$(CORE_BUILD)/mutants/$$mutant; mkdir -p $$dir/rtl; cp $(CORE_RTL) $$dir/rtl/; \
	  case $$mutant in \
	    no_side_hold) sed -i "s/HOLD_CYCLES = 32 \* 3;/HOLD_CYCLES = 0;/" $$dir/rtl/realign_seq.sv ;; \
	    high_slot)    sed -i "s/offset_high  <= {1'b0, lag_data\[5:3\]} + 4'd1;/offset_high  <= {1'b0, lag_data[5:3]};/" $$dir/rtl/realign_link.sv ;; \
	    wrap_room)    sed -i "s/4'd11 - target\[3:0\]/4'd12 - target[3:0]/" $$dir/rtl/realign_seq.sv ;; \
	    no_enable)    sed -i "s/assign link_ok   = link_enable \&\& /assign link_ok   = /" $$dir/rtl/realign_link.sv ;; \
	    no_bypass)    sed -i "s/bypass_write <= lookup_strobe \&\& write_enable;/bypass_write <= 1'b0;/" $$dir/rtl/cell_link.sv ;; \
	    port_clash)   sed -i "s/control_read \&\& !control_pending \&\& !lookup_strobe;/control_read \&\& !control_pending;/" $$dir/rtl/cell_ctrl.sv ;; \
	    early_refuse) sed -i "s/if (sim_req \&\& in_reset) port_state <= PORT_REFUSE;/if (sim_req \&\& in_reset) port_state <= PORT_ERROR;/" $$dir/rtl/host_port.sv ;; \
	    frame_err)    sed -i -e "s/ || (in_frame \&\& !frame_up);/;/" \
	                    -e "s/finish ? finish_error : !frame_up;/finish ? finish_error : 1'b0;/" $$dir/rtl/reg_link.sv ;; \
	    no_request)   sed -i "s/request_toggle <= request_toggle ^ joining;/request_toggle <= request_toggle;/" $$dir/rtl/snapshot_ctrl.sv ;; \
	    delay_flag)   sed -i "s/else if (trigger)  /if (trigger)  /" $$dir/rtl/realign_seq.sv ;; \
	    no_timeout)   sed -i "s/assign timed_out = wait_cycles == 6'(TIMEOUT_CYCLES - 1);/assign timed_out = 1'b0;/" $$dir/rtl/core_regs.sv ;; \
	    reset_drop)   sed -i "s/      local_or <= local_any;/      local_or <= rst ? '0 : local_any;/" $$dir/rtl/core_regs.sv ;; \
	  esac; \
	  changed=0; for file in $(CORE_RTL); do cmp -s $$file $$dir/$$file || changed=1; done; \
	  test $$changed -eq 1 || { echo "mutant $$mutant: the fault was not planted"; exit 1; }; \
	  verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	    --top-module tb_core --Mdir $$dir/obj -o tb_core $(addprefix $$dir/,$(CORE_RTL)) $(CORE_TB) \
	    > $$dir/build.log 2>&1 || { echo "mutant $$mutant: does not build"; tail -20 $$dir/build.log; exit 1; }; \
	  if timeout 600 $$dir/obj/tb_core > $$dir/run.log 2>&1 && $(CORE_SUMMARY_OK) $$dir/run.log; then \
	    echo "mutant $$mutant: not caught"; exit 1; \
	  else \
	    echo "mutant $$mutant: caught, $$(grep -m1 FAIL $$dir/run.log)"; \
	  fi; \
	done

# LINT
# Shared files are linted by their owners. Any warning in a core file fails.
lint-core:
	@mkdir -p $(CORE_BUILD)/lint
	printf '`verilator_config\nlint_off -file "*rtl/board_pkg.sv"\nlint_off -file "*rtl/cdc.sv"\n' \
	  > $(CORE_BUILD)/lint/common.vlt
	for module in $(CORE_MODULES); do \
	  verilator --lint-only -Wall --top-module $$module $(CORE_BUILD)/lint/common.vlt $(CORE_RTL) \
	    > $(CORE_BUILD)/lint/$$module.log 2>&1 || { cat $(CORE_BUILD)/lint/$$module.log; exit 1; }; \
	done

# SYNTHESIS
# board_core must map every address table to one block RAM and every
# realignment buffer, with its copy of the BCID bytes, to LUT RAM (10 of
# 16x4 per link), with no latch.
synth-core:
	@mkdir -p $(CORE_BUILD)/synth
	yosys -q -l $(CORE_BUILD)/synth/board_core.log \
	  -p "read_slang $(CORE_RTL) --top board_core; synth_ecp5 -top board_core; tee -o $(CORE_BUILD)/synth/board_core.stat stat" \
	  > /dev/null
	@grep -qE "^ +130 +DP16KD$$" $(CORE_BUILD)/synth/board_core.stat || { echo "synth-core: not 130 DP16KD (tables 14, readout 32, histograms 14, spy 56, output spy 14)"; exit 1; }
	@grep -qE "^ +140 +TRELLIS_DPR16X4$$" $(CORE_BUILD)/synth/board_core.stat || { echo "synth-core: not 140 TRELLIS_DPR16X4"; exit 1; }
	@! grep -qiE "latch" $(CORE_BUILD)/synth/board_core.stat || { echo "synth-core: latch inferred"; exit 1; }
	@grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4|PFUMX|L6MUX21)$$" $(CORE_BUILD)/synth/board_core.stat

# OUT-OF-CONTEXT TIMING
# Core alone at its own frequency. Paths from the frame clocks are crossings,
# which nextpnr does not time.
CORE_OOC_FREQ := 160

ooc-core:
	@mkdir -p $(CORE_BUILD)/ooc
	yosys -q -l $(CORE_BUILD)/ooc/synth.log \
	  -p "read_slang $(CORE_RTL) --top board_core; synth_ecp5 -top board_core -json $(CORE_BUILD)/ooc/board_core.json" \
	  > /dev/null
	nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --freq $(CORE_OOC_FREQ) --seed 1 \
	  --placer static --threads 1 \
	  --json $(CORE_BUILD)/ooc/board_core.json --report $(CORE_BUILD)/ooc/report.json \
	  --write $(CORE_BUILD)/ooc/routed.json --sdf $(CORE_BUILD)/ooc/routed.sdf \
	  -l $(CORE_BUILD)/ooc/pnr.log > /dev/null 2>&1 \
	  || { grep -E "ERROR|Max frequency" $(CORE_BUILD)/ooc/pnr.log | tail -4; exit 1; }
	grep -E "Max frequency for clock" $(CORE_BUILD)/ooc/pnr.log | tail -1
	grep -E "(TRELLIS_(COMB|FF|RAMW)|DP16KD):" $(CORE_BUILD)/ooc/pnr.log | tail -4

# Failing core end points of the last ooc-core run, grouped by source and
# sink instance with the worst path of each group.
slack-core:
	python3 scripts/slack_report.py --routed $(CORE_BUILD)/ooc/routed.json --sdf $(CORE_BUILD)/ooc/routed.sdf \
	  --clock core:port:clk:$(CORE_OOC_FREQ) --clock frame_l:port:frame_l_clk:80.16 \
	  --clock frame_r:port:frame_r_clk:80.16 --domain core --out $(CORE_BUILD)/ooc/slack.md > /dev/null
	head -3 $(CORE_BUILD)/ooc/slack.md
