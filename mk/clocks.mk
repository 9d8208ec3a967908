# CLOCKS
# Unit test of board_clocks on the ECP5 models, lint and synthesis of the
# clocking, reset and I/O wrapper files. Products go to build/clocks.

CLOCKS_BUILD   := $(BUILD)/clocks
CLOCKS_RTL     := rtl/cdc.sv rtl/reset_ctrl.sv rtl/clock_monitor.sv rtl/frame_phase_cal.sv \
                  rtl/board_clocks.sv
CLOCKS_IO_RTL  := rtl/link_io.sv rtl/eth_stub.sv rtl/flash_stub.sv
CLOCKS_MODELS  := sim/ecp5/EHXPLLL.sv sim/ecp5/DCSC.sv sim/ecp5/DCCA.sv sim/ecp5/ECLKSYNCB.sv sim/ecp5/CLKDIVF.sv
CLOCKS_TB      := tests/unit/clocks/tb_board_clocks.sv
CLOCKS_SEEDS   ?= $(shell seq 1 24)
CLOCKS_ICARUS_SEEDS ?= 1 2
CLOCKS_OUTAGES ?= 3
CLOCKS_TIMEOUT := 600
CLOCKS_BB       = $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v

.PHONY: unit-clocks unit-clocks-mutants clocks-lint clocks-synth

# UNIT TEST
$(CLOCKS_BUILD)/verilator/Vtb_board_clocks: $(CLOCKS_TB) $(CLOCKS_RTL) $(CLOCKS_MODELS)
	@mkdir -p $(CLOCKS_BUILD)/verilator
	verilator --binary --timing -j 3 --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-ZERODLY --top-module tb_board_clocks --Mdir $(CLOCKS_BUILD)/verilator \
	  $(CLOCKS_TB) $(CLOCKS_RTL) $(CLOCKS_MODELS) > $(CLOCKS_BUILD)/verilator/build.log 2>&1 \
	  || { cat $(CLOCKS_BUILD)/verilator/build.log; exit 1; }

$(CLOCKS_BUILD)/icarus/tb_board_clocks.vvp: $(CLOCKS_TB) $(CLOCKS_RTL) $(CLOCKS_MODELS)
	@mkdir -p $(CLOCKS_BUILD)/icarus
	iverilog -g2012 -s tb_board_clocks -o $@ $(CLOCKS_TB) $(CLOCKS_RTL) $(CLOCKS_MODELS)

# Every seed runs to its end and the summary judges all of them, so a failing
# seed never hides the others.
unit-clocks: $(CLOCKS_BUILD)/verilator/Vtb_board_clocks $(CLOCKS_BUILD)/icarus/tb_board_clocks.vvp
	@rm -f $(CLOCKS_BUILD)/logs/*.log
	@mkdir -p $(CLOCKS_BUILD)/logs
	@for seed in $(CLOCKS_SEEDS); do \
	  timeout $(CLOCKS_TIMEOUT) $(CLOCKS_BUILD)/verilator/Vtb_board_clocks +seed=$$seed \
	    +outages=$(CLOCKS_OUTAGES) > $(CLOCKS_BUILD)/logs/verilator_$$seed.log 2>&1; \
	done
	@for seed in $(CLOCKS_ICARUS_SEEDS); do \
	  timeout $(CLOCKS_TIMEOUT) vvp -n $(CLOCKS_BUILD)/icarus/tb_board_clocks.vvp +seed=$$seed \
	    +outages=$(CLOCKS_OUTAGES) > $(CLOCKS_BUILD)/logs/icarus_$$seed.log 2>&1; \
	done
	python3 tests/unit/clocks/summarize.py \
	  $(foreach seed,$(CLOCKS_SEEDS),$(CLOCKS_BUILD)/logs/verilator_$(seed).log) \
	  $(foreach seed,$(CLOCKS_ICARUS_SEEDS),$(CLOCKS_BUILD)/logs/icarus_$(seed).log)

# PLANTED FAULTS
# Each mutant is a copy of the RTL with one fault. The unit test must fail on
# every one of them on the first seed.
CLOCKS_MUTANTS := final_slips no_swap glitch_free_loss short_core_pulse early_return early_loss

unit-clocks-mutants:
	@rm -rf $(CLOCKS_BUILD)/mutants
	@for mutant in $(CLOCKS_MUTANTS); do \
	  dir=$(CLOCKS_BUILD)/mutants/$$mutant; mkdir -p $$dir/rtl; cp $(CLOCKS_RTL) $$dir/rtl/; \
	  case $$mutant in \
	    final_slips)      sed -i "s/if (slips == 3'd4) begin/if (slips == 3'd3) begin/" $$dir/rtl/frame_phase_cal.sv ;; \
	    no_swap)          sed -i "s/swap_labels <= 1'b1;/swap_labels <= 1'b0;/" $$dir/rtl/frame_phase_cal.sv ;; \
	    glitch_free_loss) sed -i "/ON_TTC: begin/,/end/s/dcs_modesel  <= 1'b1;/dcs_modesel  <= 1'b0;/" $$dir/rtl/clock_monitor.sv ;; \
	    short_core_pulse) sed -i "s/CORE_PULSE_CYCLES = 16/CORE_PULSE_CYCLES = 8/" $$dir/rtl/reset_ctrl.sv ;; \
	    early_return)     sed -i "s/assign ttc_stable_enough = .*/assign ttc_stable_enough = 1'b1;/" $$dir/rtl/clock_monitor.sv ;; \
	    early_loss)       sed -i "s/assign ttc_still = (still_cycles == 3'd4);/assign ttc_still = (still_cycles == 3'd1);/" $$dir/rtl/clock_monitor.sv ;; \
	  esac; \
	  if cmp -s $$dir/rtl/frame_phase_cal.sv rtl/frame_phase_cal.sv && cmp -s $$dir/rtl/clock_monitor.sv rtl/clock_monitor.sv \
	     && cmp -s $$dir/rtl/reset_ctrl.sv rtl/reset_ctrl.sv; then \
	    echo "mutant $$mutant: the fault was not planted"; exit 1; fi; \
	  verilator --binary --timing -j 3 --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	    --top-module tb_board_clocks --Mdir $$dir/obj $(CLOCKS_TB) \
	    $(addprefix $$dir/,$(CLOCKS_RTL)) $(CLOCKS_MODELS) > $$dir/build.log 2>&1 \
	    || { echo "mutant $$mutant: does not build"; cat $$dir/build.log; exit 1; }; \
	  if timeout $(CLOCKS_TIMEOUT) $$dir/obj/Vtb_board_clocks +seed=1 > $$dir/run.log 2>&1; then \
	    echo "mutant $$mutant: not caught"; exit 1; \
	  else \
	    echo "mutant $$mutant: caught, $$(grep -m1 FAIL $$dir/run.log)"; \
	  fi; \
	done

# LINT AND SYNTHESIS
clocks-lint:
	@test -f "$(CLOCKS_BB)" || { echo "clocks-lint: ECP5 black boxes not found"; exit 1; }
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module board_clocks tests/lint/waivers.vlt \
	  $(CLOCKS_BB) $(CLOCKS_RTL)
	for top in link_io eth_stub flash_stub; do \
	  verilator --lint-only -Wall --top-module $$top tests/lint/waivers.vlt $(CLOCKS_BB) \
	    rtl/$$top.sv || exit 1; \
	done

clocks-synth:
	@mkdir -p $(CLOCKS_BUILD)/synth
	yosys -q -l $(CLOCKS_BUILD)/synth/board_clocks.log -p "read_slang --top board_clocks \
	  -v $(CLOCKS_BB) --empty-blackboxes $(CLOCKS_RTL); synth_ecp5 -top board_clocks \
	  -json $(CLOCKS_BUILD)/synth/board_clocks.json; tee -o $(CLOCKS_BUILD)/synth/board_clocks.stat stat"
