# CLOCKS
# Unit test of board_clocks on the ECP5 models, lint and synthesis of the
# clocking, reset and I/O wrapper files. Products go to build/clocks.

CLOCKS_BUILD   := $(BUILD)/clocks
CLOCKS_RTL     := rtl/board_pkg.sv rtl/cdc.sv rtl/reset_ctrl.sv rtl/clock_monitor.sv rtl/frame_phase_cal.sv \
                  rtl/phase_scan.sv rtl/board_clocks.sv
CLOCKS_IO_RTL  := rtl/link_io.sv
CLOCKS_MODELS  := sim/ecp5/EHXPLLL.sv sim/ecp5/DCSC.sv sim/ecp5/DCCA.sv sim/ecp5/ECLKSYNCB.sv sim/ecp5/CLKDIVF.sv
CLOCKS_TB      := tests/unit/clocks/tb_board_clocks.sv
CLOCKS_SEEDS   ?= $(shell seq 1 24)
CLOCKS_ICARUS_SEEDS ?= 1 2
CLOCKS_OUTAGES ?= 3
CLOCKS_TIMEOUT := 600
CLOCKS_BB       = $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v

CLOCKS_SCAN_TB := tests/unit/clocks/tb_phase_scan.sv
# Insertion offsets of the phase references in ps, one run each, more than
# one UI (1,782 ps) on either side. Beyond 2,079 ps the core reference starts
# outside its window.
CLOCKS_OFFSETS ?= -3500 -2500 -1800 -1350 -950 -500 0 500 950 1350 1800 2500 3500
# Offsets of the runs whose side scans end from each core edge of a crossing,
# give up and are aborted by a core reset
CLOCKS_END_OFFSETS ?= -1350 0 950

CLOCKS_IDLE_TB    := tests/unit/clocks/tb_message_idle.sv
CLOCKS_IDLE_RTL   := rtl/message_tx.sv
CLOCKS_IDLE_SEEDS ?= 1 2 3 4 5 6

.PHONY: unit-clocks unit-clocks-scan unit-clocks-idle unit-clocks-mutants clocks-lint clocks-synth

# UNIT TEST
$(CLOCKS_BUILD)/verilator/Vtb_board_clocks: $(CLOCKS_TB) $(CLOCKS_RTL) $(CLOCKS_MODELS)
	@mkdir -p $(CLOCKS_BUILD)/verilator
	verilator --binary --timing -j 2 --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-ZERODLY --top-module tb_board_clocks --Mdir $(CLOCKS_BUILD)/verilator \
	  $(CLOCKS_RTL) $(CLOCKS_MODELS) $(CLOCKS_TB) > $(CLOCKS_BUILD)/verilator/build.log 2>&1 \
	  || { cat $(CLOCKS_BUILD)/verilator/build.log; exit 1; }

$(CLOCKS_BUILD)/icarus/tb_board_clocks.vvp: $(CLOCKS_TB) $(CLOCKS_RTL) $(CLOCKS_MODELS)
	@mkdir -p $(CLOCKS_BUILD)/icarus
	iverilog -g2012 -s tb_board_clocks -o $@ $(CLOCKS_RTL) $(CLOCKS_MODELS) $(CLOCKS_TB)

$(CLOCKS_BUILD)/scan/Vtb_phase_scan: $(CLOCKS_SCAN_TB) $(CLOCKS_RTL) $(CLOCKS_MODELS)
	@mkdir -p $(CLOCKS_BUILD)/scan
	verilator --binary --timing -j 2 --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-ZERODLY --top-module tb_phase_scan --Mdir $(CLOCKS_BUILD)/scan \
	  $(CLOCKS_RTL) $(CLOCKS_MODELS) $(CLOCKS_SCAN_TB) > $(CLOCKS_BUILD)/scan/build.log 2>&1 \
	  || { cat $(CLOCKS_BUILD)/scan/build.log; exit 1; }

$(CLOCKS_BUILD)/scan/tb_phase_scan.vvp: $(CLOCKS_SCAN_TB) $(CLOCKS_RTL) $(CLOCKS_MODELS)
	@mkdir -p $(CLOCKS_BUILD)/scan
	iverilog -g2012 -s tb_phase_scan -o $@ $(CLOCKS_RTL) $(CLOCKS_MODELS) $(CLOCKS_SCAN_TB) \
	  > $(CLOCKS_BUILD)/scan/icarus.log 2>&1 || { cat $(CLOCKS_BUILD)/scan/icarus.log; exit 1; }

# PHASE SCAN
# One run per insertion offset, one with the PLL keeping its dynamic phase
# through a lock, one with side settings written instead of scanned at an
# offset where the power-on calibration sits at the A edge boundary, the scan
# endings at a few offsets, and a short one in Icarus. The logs have a folder
# of their own, because unit-clocks clears its own logs when it starts. Every
# run goes to its end, and the summary judges each by its closing line.
unit-clocks-scan: $(CLOCKS_BUILD)/scan/Vtb_phase_scan $(CLOCKS_BUILD)/scan/tb_phase_scan.vvp
	@rm -f $(CLOCKS_BUILD)/scan/logs/scan_*.log
	@mkdir -p $(CLOCKS_BUILD)/scan/logs
	@for offset in $(CLOCKS_OFFSETS); do \
	  timeout $(CLOCKS_TIMEOUT) $(CLOCKS_BUILD)/scan/Vtb_phase_scan +seed=$$((offset + 5000)) \
	    +clock_insertion_ps=$$offset > $(CLOCKS_BUILD)/scan/logs/scan_$$offset.log 2>&1 || true; \
	done
	@for offset in $(CLOCKS_END_OFFSETS); do \
	  timeout $(CLOCKS_TIMEOUT) $(CLOCKS_BUILD)/scan/Vtb_phase_scan +seed=$$((offset + 7000)) \
	    +clock_insertion_ps=$$offset +scan_end > $(CLOCKS_BUILD)/scan/logs/scan_end_$$offset.log 2>&1 || true; \
	done
	@timeout $(CLOCKS_TIMEOUT) $(CLOCKS_BUILD)/scan/Vtb_phase_scan +seed=77 +clock_insertion_ps=700 \
	  +pll_keep_dynamic_phase > $(CLOCKS_BUILD)/scan/logs/scan_keep.log 2>&1 || true
	@timeout $(CLOCKS_TIMEOUT) $(CLOCKS_BUILD)/scan/Vtb_phase_scan +seed=4120 +clock_insertion_ps=-880 \
	  +write_sides=-3 > $(CLOCKS_BUILD)/scan/logs/scan_written.log 2>&1 || true
	@timeout $(CLOCKS_TIMEOUT) vvp -n $(CLOCKS_BUILD)/scan/tb_phase_scan.vvp +seed=3 +clock_insertion_ps=-950 \
	  +relocks=2 > $(CLOCKS_BUILD)/scan/logs/scan_icarus.log 2>&1 || true
	python3 tests/unit/clocks/summarize.py --closing-only \
	  $(foreach offset,$(CLOCKS_OFFSETS),$(CLOCKS_BUILD)/scan/logs/scan_$(offset).log) \
	  $(foreach offset,$(CLOCKS_END_OFFSETS),$(CLOCKS_BUILD)/scan/logs/scan_end_$(offset).log) \
	  $(CLOCKS_BUILD)/scan/logs/scan_keep.log $(CLOCKS_BUILD)/scan/logs/scan_written.log $(CLOCKS_BUILD)/scan/logs/scan_icarus.log

# MESSAGE PINS DURING FRAME_L CALIBRATION
# board_clocks, message_tx and the ODDR71B models, with the pins read at the
# calibrated phase and at every offset. Each seed starts the dividers at other
# positions. Every seed runs, and each log must end with no failure. A check
# of its own in CI, so that a failure here does not make unit-clocks fail and
# count as catching a planted fault.
$(CLOCKS_BUILD)/idle/Vtb_message_idle: $(CLOCKS_IDLE_TB) $(CLOCKS_RTL) $(CLOCKS_IDLE_RTL) $(CLOCKS_MODELS) sim/ecp5/ODDR71B.sv
	@mkdir -p $(CLOCKS_BUILD)/idle
	verilator --binary --timing -j 2 --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-ZERODLY --top-module tb_message_idle --Mdir $(CLOCKS_BUILD)/idle \
	  $(CLOCKS_RTL) $(CLOCKS_IDLE_RTL) $(CLOCKS_MODELS) sim/ecp5/ODDR71B.sv $(CLOCKS_IDLE_TB) \
	  > $(CLOCKS_BUILD)/idle/build.log 2>&1 || { cat $(CLOCKS_BUILD)/idle/build.log; exit 1; }

unit-clocks-idle: $(CLOCKS_BUILD)/idle/Vtb_message_idle
	@rm -f $(CLOCKS_BUILD)/idle/seed_*.log
	@for seed in $(CLOCKS_IDLE_SEEDS); do \
	  timeout $(CLOCKS_TIMEOUT) $(CLOCKS_BUILD)/idle/Vtb_message_idle +seed=$$seed \
	    > $(CLOCKS_BUILD)/idle/seed_$$seed.log 2>&1; \
	done
	@failed=0; for seed in $(CLOCKS_IDLE_SEEDS); do \
	  log=$(CLOCKS_BUILD)/idle/seed_$$seed.log; \
	  echo "seed $$seed: $$(grep -E '^data messages' $$log) $$(grep -E '^[0-9]+ passed' $$log)"; \
	  grep -qE '^[0-9]+ passed, 0 failed$$' $$log || { failed=1; grep -m 8 FAIL $$log; }; \
	done; test $$failed -eq 0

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
# every one of them on the first seed. The scan mutants run the phase scan
# test at an offset of 950 ps unless named below.
CLOCKS_MUTANTS := final_slips no_swap glitch_free_loss short_core_pulse early_return early_loss \
                  scan_low_edge scan_no_reload scan_no_hold eth_no_step \
                  scan_seek_down scan_no_restart scan_restart_core_reset scan_answer_core_reset

unit-clocks-mutants:
	@rm -rf $(CLOCKS_BUILD)/mutants
	@for mutant in $(CLOCKS_MUTANTS); do \
	  dir=$(CLOCKS_BUILD)/mutants/$$mutant; mkdir -p $$dir/rtl; cp $(CLOCKS_RTL) $$dir/rtl/; \
	  top=tb_board_clocks; bench=$(CLOCKS_TB); args=""; \
	  case $$mutant in \
	    final_slips)      sed -i "s/if (slips == 3'd4) begin/if (slips == 3'd3) begin/" $$dir/rtl/frame_phase_cal.sv ;; \
	    no_swap)          sed -i "s/swap_labels <= 1'b1;/swap_labels <= 1'b0;/" $$dir/rtl/frame_phase_cal.sv ;; \
	    glitch_free_loss) sed -i "/ON_TTC: begin/,/end/s/dcs_modesel  <= 1'b1;/dcs_modesel  <= 1'b0;/" $$dir/rtl/clock_monitor.sv ;; \
	    short_core_pulse) sed -i "s/CORE_PULSE_CYCLES = 16/CORE_PULSE_CYCLES = 8/" $$dir/rtl/reset_ctrl.sv ;; \
	    early_return)     sed -i "s/assign ttc_stable_enough = .*/assign ttc_stable_enough = 1'b1;/" $$dir/rtl/clock_monitor.sv ;; \
	    early_loss)       sed -i "s/assign ttc_still = (still_cycles == 3'd4);/assign ttc_still = (still_cycles == 3'd1);/" $$dir/rtl/clock_monitor.sv ;; \
	    scan_low_edge)    sed -i "s/centre = 8'(edge_sum >>> 1);/centre = low_edge;/" $$dir/rtl/phase_scan.sv ;; \
	    scan_no_reload)   sed -i "s/.in(!lock_osc\[p\])/.in(1'b0)/" $$dir/rtl/board_clocks.sv ;; \
	    scan_no_hold)     sed -i "s/if (frame_a \&\& a_sample \&\& !hold) begin/if (frame_a \&\& a_sample) begin/" $$dir/rtl/frame_phase_cal.sv ;; \
	    eth_no_step)      sed -i "s/eth_tx_previous <= eth_tx_binary;/eth_tx_previous <= eth_tx_previous;/" $$dir/rtl/clock_monitor.sv ;; \
	    scan_seek_down)   sed -i "s/scan_position <= (scan_position < 0) ? -scan_position : -scan_position - 8'sd1;/scan_position <= scan_position - 8'sd1;/" $$dir/rtl/phase_scan.sv ;; \
	    scan_no_restart)  sed -i "s/assign restart_cal  = restart_pending;/assign restart_cal  = 2'b00;/" $$dir/rtl/phase_scan.sv ;; \
	    scan_restart_core_reset) sed -i "/begin : g_restart/,/if (rst_por) begin/s/rst_por/rst/g" $$dir/rtl/phase_scan.sv ;; \
	    scan_answer_core_reset)  sed -i "/answer is kept through a core reset/,/node_rsp <= '0;/s/rst_por/rst/g" $$dir/rtl/phase_scan.sv ;; \
	  esac; \
	  case $$mutant in scan_*|eth_*) top=tb_phase_scan; bench=$(CLOCKS_SCAN_TB); args="+clock_insertion_ps=950" ;; esac; \
	  case $$mutant in \
	    scan_seek_down)  args="+clock_insertion_ps=-3500" ;; \
	    scan_no_restart) args="+clock_insertion_ps=-880 +write_sides=-3" ;; \
	  esac; \
	  planted=0; \
	  for file in $(CLOCKS_RTL); do cmp -s $$dir/$$file $$file || planted=1; done; \
	  if [ $$planted = 0 ]; then echo "mutant $$mutant: the fault was not planted"; exit 1; fi; \
	  verilator --binary --timing -j 2 --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	    --top-module $$top --Mdir $$dir/obj \
	    $(addprefix $$dir/,$(CLOCKS_RTL)) $(CLOCKS_MODELS) $$bench > $$dir/build.log 2>&1 \
	    || { echo "mutant $$mutant: does not build"; cat $$dir/build.log; exit 1; }; \
	  if timeout $(CLOCKS_TIMEOUT) $$dir/obj/V$$top +seed=1 $$args > $$dir/run.log 2>&1; then \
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
	for top in link_io; do \
	  verilator --lint-only -Wall --top-module $$top tests/lint/waivers.vlt $(CLOCKS_BB) \
	    rtl/$$top.sv || exit 1; \
	done

clocks-synth:
	@mkdir -p $(CLOCKS_BUILD)/synth
	yosys -q -l $(CLOCKS_BUILD)/synth/board_clocks.log -p "read_slang --top board_clocks \
	  -v $(CLOCKS_BB) --empty-blackboxes $(CLOCKS_RTL); synth_ecp5 -top board_clocks \
	  -json $(CLOCKS_BUILD)/synth/board_clocks.json; tee -o $(CLOCKS_BUILD)/synth/board_clocks.stat stat"

# FLASH MODEL
# The self-test runs in both simulators, and must fail on a copy of the model
# whose page program sets bits as well as clearing them.
FLASH_MODEL_BUILD := $(BUILD)/flash_model
FLASH_MODEL_TB    := tests/tb/tb_flash_model.sv

.PHONY: flash-model-test

flash-model-test: tb/flash_model.sv $(FLASH_MODEL_TB)
	@rm -rf $(FLASH_MODEL_BUILD); mkdir -p $(FLASH_MODEL_BUILD)/mutant
	verilator --binary --timing -j 2 -Wno-ZERODLY --top-module tb_flash_model --Mdir $(FLASH_MODEL_BUILD)/obj \
	  tb/flash_model.sv $(FLASH_MODEL_TB) > $(FLASH_MODEL_BUILD)/build.log 2>&1 \
	  || { cat $(FLASH_MODEL_BUILD)/build.log; exit 1; }
	iverilog -g2012 -s tb_flash_model -o $(FLASH_MODEL_BUILD)/tb_flash_model.vvp tb/flash_model.sv $(FLASH_MODEL_TB)
	timeout 300 $(FLASH_MODEL_BUILD)/obj/Vtb_flash_model > $(FLASH_MODEL_BUILD)/verilator.log 2>&1 \
	  || { cat $(FLASH_MODEL_BUILD)/verilator.log; exit 1; }
	timeout 300 vvp -n $(FLASH_MODEL_BUILD)/tb_flash_model.vvp > $(FLASH_MODEL_BUILD)/icarus.log 2>&1 \
	  || { cat $(FLASH_MODEL_BUILD)/icarus.log; exit 1; }
	grep -h "passed" $(FLASH_MODEL_BUILD)/verilator.log $(FLASH_MODEL_BUILD)/icarus.log
	sed "s/cleared\[index\] = cleared\[index\] | ~value;/cleared[index] = ~value;/" tb/flash_model.sv \
	  > $(FLASH_MODEL_BUILD)/mutant/flash_model.sv
	! cmp -s tb/flash_model.sv $(FLASH_MODEL_BUILD)/mutant/flash_model.sv || { echo "flash model mutant not planted"; exit 1; }
	iverilog -g2012 -s tb_flash_model -o $(FLASH_MODEL_BUILD)/mutant.vvp $(FLASH_MODEL_BUILD)/mutant/flash_model.sv \
	  $(FLASH_MODEL_TB)
	if timeout 300 vvp -n $(FLASH_MODEL_BUILD)/mutant.vvp > $(FLASH_MODEL_BUILD)/mutant.log 2>&1; then \
	  echo "flash model mutant: not caught"; exit 1; \
	else echo "flash model mutant: caught, $$(grep -m1 FAIL $(FLASH_MODEL_BUILD)/mutant.log)"; fi

# OUT OF CONTEXT
# phase_scan runs on core and must reach 160 MHz on its own.
CLOCKS_OOC_FREQ ?= 160

.PHONY: clocks-ooc

clocks-ooc:
	@mkdir -p $(CLOCKS_BUILD)/ooc
	yosys -q -l $(CLOCKS_BUILD)/ooc/synth.log \
	  -p "read_slang rtl/board_pkg.sv rtl/cdc.sv rtl/phase_scan.sv --top phase_scan; \
	  synth_ecp5 -top phase_scan -json $(CLOCKS_BUILD)/ooc/phase_scan.json"
	nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --freq $(CLOCKS_OOC_FREQ) --seed 1 \
	  --json $(CLOCKS_BUILD)/ooc/phase_scan.json --report $(CLOCKS_BUILD)/ooc/report.json \
	  -l $(CLOCKS_BUILD)/ooc/pnr.log > /dev/null 2>&1 \
	  || { grep -E "ERROR|Max frequency" $(CLOCKS_BUILD)/ooc/pnr.log | tail -4; exit 1; }
	grep -E "Max frequency for clock" $(CLOCKS_BUILD)/ooc/pnr.log | tail -1
