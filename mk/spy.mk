# OCCUPANCY HISTOGRAMS, SPY AND OUTPUT SPY

SPY_BUILD   := $(BUILD)/spy
SPY_PKG     := rtl/board_pkg.sv
SPY_HIST_RTL := rtl/side_copy.sv rtl/hist_ctrl.sv rtl/hist_link.sv rtl/histogram.sv
SPY_RTL     := $(SPY_HIST_RTL) rtl/cell_ctrl.sv rtl/cell_link.sv rtl/cell_path.sv rtl/spy_ctrl.sv rtl/spy_link.sv rtl/spy.sv \
               rtl/output_spy.sv
SPY_TB      := tests/unit/spy/tb_spy.sv
SPY_SPACING_TB := tests/unit/spy/tb_histogram_spacing.sv
SPY_RESTART_TB := tests/unit/spy/tb_spy_restart.sv
SPY_MODULES := hist_ctrl hist_link histogram cell_ctrl cell_link cell_path spy_ctrl spy_link spy output_spy
SPY_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 2

SPY_SUMMARY_OK = grep -qE '^[0-9]+ passed, 0 failed$$'

.PHONY: unit-spy unit-spy-verilator unit-spy-icarus unit-spy-spacing unit-spy-restart unit-spy-mutants lint-spy synth-spy \
        ooc-spy

unit-spy: unit-spy-verilator unit-spy-icarus unit-spy-spacing

# UNIT TEST
# Verilator runs the whole test, Icarus the short form with four-state values.
$(SPY_BUILD)/verilator/tb_spy: $(SPY_PKG) $(SPY_RTL) $(SPY_TB)
	rm -rf $(SPY_BUILD)/verilator && mkdir -p $(SPY_BUILD)/verilator
	$(SPY_VERILATOR) --top-module tb_spy --Mdir $(SPY_BUILD)/verilator -o tb_spy \
	  $(SPY_PKG) $(SPY_RTL) $(SPY_TB) > $(SPY_BUILD)/verilator_build.log 2>&1 \
	  || { tail -20 $(SPY_BUILD)/verilator_build.log; exit 1; }

unit-spy-verilator: $(SPY_BUILD)/verilator/tb_spy
	timeout 600 $(SPY_BUILD)/verilator/tb_spy > $(SPY_BUILD)/unit_verilator.log 2>&1; \
	  status=$$?; grep -E "^[0-9]+ passed|FAIL|largest" $(SPY_BUILD)/unit_verilator.log | head -20; test $$status -eq 0
	$(SPY_SUMMARY_OK) $(SPY_BUILD)/unit_verilator.log

unit-spy-icarus:
	mkdir -p $(SPY_BUILD)/icarus
	iverilog -g2012 -s tb_spy -P tb_spy.MAX_CROSSINGS=16384 -o $(SPY_BUILD)/icarus/tb_spy.vvp $(SPY_PKG) $(SPY_RTL) $(SPY_TB) \
	  > $(SPY_BUILD)/icarus_build.log 2>&1 || { grep -v "sorry: constant selects" $(SPY_BUILD)/icarus_build.log; exit 1; }
	timeout 900 vvp -n $(SPY_BUILD)/icarus/tb_spy.vvp +short > $(SPY_BUILD)/unit_icarus.log 2>&1; \
	  status=$$?; grep -E "^[0-9]+ passed|FAIL" $(SPY_BUILD)/unit_icarus.log | head -20; test $$status -eq 0
	$(SPY_SUMMARY_OK) $(SPY_BUILD)/unit_icarus.log

# RESTART DURING A PLAYBACK
# A check of its own in CI, so that a failure here does not make unit-spy
# fail and count as catching a planted fault.
$(SPY_BUILD)/restart/tb_spy_restart: $(SPY_PKG) $(SPY_RTL) $(SPY_RESTART_TB)
	rm -rf $(SPY_BUILD)/restart && mkdir -p $(SPY_BUILD)/restart
	$(SPY_VERILATOR) --top-module tb_spy_restart --Mdir $(SPY_BUILD)/restart -o tb_spy_restart \
	  $(SPY_PKG) $(SPY_RTL) $(SPY_RESTART_TB) > $(SPY_BUILD)/restart_build.log 2>&1 \
	  || { tail -20 $(SPY_BUILD)/restart_build.log; exit 1; }

unit-spy-restart: $(SPY_BUILD)/restart/tb_spy_restart
	timeout 300 $(SPY_BUILD)/restart/tb_spy_restart > $(SPY_BUILD)/unit_restart.log 2>&1; \
	  status=$$?; grep -E "^[0-9]+ passed|FAIL" $(SPY_BUILD)/unit_restart.log | head -24; test $$status -eq 0
	$(SPY_SUMMARY_OK) $(SPY_BUILD)/unit_restart.log

# COUNT SPACING ASSERTION
# The histogram assertion must stop a run whose updates come 1 or 2 cycles
# apart and stay quiet at 3.
unit-spy-spacing:
	rm -rf $(SPY_BUILD)/spacing && mkdir -p $(SPY_BUILD)/spacing
	$(SPY_VERILATOR) --top-module tb_histogram_spacing --Mdir $(SPY_BUILD)/spacing/obj -o tb_histogram_spacing \
	  $(SPY_PKG) $(SPY_HIST_RTL) $(SPY_SPACING_TB) > $(SPY_BUILD)/spacing/build.log 2>&1 \
	  || { tail -20 $(SPY_BUILD)/spacing/build.log; exit 1; }
	@for gap in 1 2 3; do \
	  log=$(SPY_BUILD)/spacing/gap$$gap.log; \
	  timeout 60 $(SPY_BUILD)/spacing/obj/tb_histogram_spacing +gap=$$gap > $$log 2>&1; status=$$?; \
	  if [ $$gap -lt 3 ]; then \
	    test $$status -ne 0 && grep -q "count updates $$gap cycles apart" $$log \
	      || { echo "unit-spy-spacing: no assertion at $$gap cycles"; cat $$log; exit 1; }; \
	  else \
	    test $$status -eq 0 && grep -q "spacing 3: no assertion" $$log && ! grep -q "count updates" $$log \
	      || { echo "unit-spy-spacing: run at 3 cycles failed"; cat $$log; exit 1; }; \
	  fi; \
	  echo "spacing $$gap: $$(grep -m1 -oE 'count updates [0-9] cycles apart|no assertion' $$log)"; \
	done

# LINT
lint-spy:
	@mkdir -p $(SPY_BUILD)/lint
	printf '`verilator_config\nlint_off -file "*rtl/board_pkg.sv"\n' > $(SPY_BUILD)/lint/common.vlt
	for module in $(SPY_MODULES); do \
	  verilator --lint-only -Wall --top-module $$module $(SPY_BUILD)/lint/common.vlt $(SPY_PKG) $(SPY_RTL) \
	    > $(SPY_BUILD)/lint/$$module.log 2>&1 || { cat $(SPY_BUILD)/lint/$$module.log; exit 1; }; \
	done

# SYNTHESIS
# Block RAMs: two per link in the cell path (table and histogram), four per
# link in the spy, fourteen in the output spy. No latch anywhere.
SPY_BRAMS_cell_path  := 28
SPY_BRAMS_spy        := 56
SPY_BRAMS_output_spy := 14

synth-spy:
	@mkdir -p $(SPY_BUILD)/synth
	@for module in cell_path spy output_spy; do \
	  TMPDIR=/tmp yosys -q -l $(SPY_BUILD)/synth/$$module.log \
	    -p "read_slang $(SPY_PKG) $(SPY_RTL) --top $$module; synth_ecp5 -top $$module; tee -o $(SPY_BUILD)/synth/$$module.stat stat" \
	    > /dev/null || exit 1; \
	  case $$module in cell_path) brams=$(SPY_BRAMS_cell_path) ;; spy) brams=$(SPY_BRAMS_spy) ;; *) brams=$(SPY_BRAMS_output_spy) ;; esac; \
	  grep -qE "^ +$$brams +DP16KD$$" $(SPY_BUILD)/synth/$$module.stat || { echo "synth-spy: $$module is not $$brams DP16KD"; exit 1; }; \
	  ! grep -qiE "latch" $(SPY_BUILD)/synth/$$module.stat || { echo "synth-spy: latch in $$module"; exit 1; }; \
	  luts=$$(grep -E '^ +[0-9]+ +LUT4$$' $(SPY_BUILD)/synth/$$module.stat | awk '{print $$1}'); \
	  test -n "$$luts" || { echo "synth-spy: no LUT4 count for $$module"; exit 1; }; \
	  echo "$$module: $$luts LUT4, $$brams DP16KD"; \
	done

# OUT-OF-CONTEXT TIMING
# Each unit alone a third above the core clock. Two threads, one unit at a time.
SPY_OOC_FREQ := 160
SPY_OOC_SEED ?= 1

ooc-spy:
	@mkdir -p $(SPY_BUILD)/ooc
	@for module in cell_path spy output_spy; do \
	  TMPDIR=/tmp yosys -q -l $(SPY_BUILD)/ooc/$$module.synth.log \
	    -p "read_slang $(SPY_PKG) $(SPY_RTL) --top $$module; synth_ecp5 -top $$module -json $(SPY_BUILD)/ooc/$$module.json" \
	    > /dev/null || exit 1; \
	  nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --freq $(SPY_OOC_FREQ) --seed $(SPY_OOC_SEED) --threads 2 \
	    --json $(SPY_BUILD)/ooc/$$module.json -l $(SPY_BUILD)/ooc/$$module.pnr.log > /dev/null 2>&1 \
	    || { grep -E "ERROR|Max frequency" $(SPY_BUILD)/ooc/$$module.pnr.log | tail -4; exit 1; }; \
	  line=$$(grep -E 'Max frequency for clock' $(SPY_BUILD)/ooc/$$module.pnr.log | tail -1); \
	  mhz=$$(echo "$$line" | sed -nE 's/.*: ([0-9.]+) MHz.*/\1/p'); \
	  test -n "$$mhz" || { echo "ooc-spy: no frequency reported for $$module"; exit 1; }; \
	  echo "$$module: $$line"; \
	  awk -v mhz="$$mhz" -v target=$(SPY_OOC_FREQ) 'BEGIN { exit !(mhz >= target) }' \
	    || { echo "ooc-spy: $$module below $(SPY_OOC_FREQ) MHz"; exit 1; }; \
	done

# PLANTED FAULTS
# Each mutant is a copy of the RTL with one fault, which the Verilator test
# must catch.
SPY_MUTANTS ?= no_bypass near_bypass middle_bypass plus_value no_saturate count_idle read_while_capture live_lookup high_word bcid_any \
               response_core_reset write_core_reset run_state_kept other_bin_sweep

unit-spy-mutants:
	@rm -rf $(SPY_BUILD)/mutants
	@for mutant in $(SPY_MUTANTS); do \
	  dir=$(SPY_BUILD)/mutants/$$mutant; mkdir -p $$dir/rtl; cp $(SPY_PKG) $(SPY_RTL) $$dir/rtl/; \
	  case $$mutant in \
	    no_bypass)          sed -i "s/take_2   <= take_next;/take_2   <= 4'b0001;/" $$dir/rtl/hist_link.sv ;; \
	    near_bypass)        sed -i "s/take_3   <= write_3 \&\& bin_3 == bin_2;/take_3   <= 1'b0;/" $$dir/rtl/hist_link.sv ;; \
	    middle_bypass)      sed -i "s/assign hit_2 = write_3 \&\& bin_3 == bin_1;/assign hit_2 = 1'b0;/" $$dir/rtl/hist_link.sv ;; \
	    plus_value)         sed -i "s/set_value_plus : 32'd1;/set_value_plus : 32'd0;/" $$dir/rtl/hist_link.sv ;; \
	    no_saturate)        sed -i "s/else if (incremented\[32\]) counted = merged_3;/else if (1'b0) counted = merged_3;/" $$dir/rtl/hist_link.sv ;; \
	    count_idle)         sed -i "s/side_ctl.count_enable \&\& (word.kind != TYPE_IDLE) : control_here/side_ctl.count_enable : control_here/" $$dir/rtl/hist_link.sv ;; \
	    read_while_capture) sed -i "s/(request.we ? busy : (busy \&\& mode == MODE_CAPTURE));/(request.we \&\& busy);/" $$dir/rtl/spy_ctrl.sv ;; \
	    live_lookup)        sed -i "s/assign cell_lookup_address = played ? fetched\[A_MSB:A_LSB\] : lookup_address;/assign cell_lookup_address = lookup_address;/" $$dir/rtl/spy_link.sv ;; \
	    high_word)          sed -i "s/respond_data = access_high ? {28'd0, access_or\[35:32\]} : access_or\[31:0\];/respond_data = access_high ? {28'd0, access_or[31:28]} : access_or[31:0];/" $$dir/rtl/spy_ctrl.sv ;; \
	    bcid_any)           sed -i "s/assign history_hit\[index\] = history_start\[index\] \&\& bcid_byte == message_byte;/assign history_hit[index] = history_start[index];/" $$dir/rtl/output_spy.sv ;; \
	    response_core_reset) sed -i "/Cleared by power-on only/,/^  end$$/ s/rst_por/rst/g" $$dir/rtl/output_spy.sv ;; \
	    write_core_reset)   sed -i "/outlive a core reset that follows/,/^  end$$/ s/rst_por/rst/g" $$dir/rtl/spy_ctrl.sv ;; \
	    run_state_kept)     sed -i "/^      state       <= STATE_IDLE;$$/d" $$dir/rtl/spy_ctrl.sv ;; \
	    other_bin_sweep)    sed -i "s/else if (bin_access)    other_bin_next = request.addr\[7:0\];/else if (bin_access)    other_bin_next = sweep_bin_next;/" $$dir/rtl/hist_ctrl.sv ;; \
	  esac; \
	  changed=0; for file in $(SPY_PKG) $(SPY_RTL); do cmp -s $$file $$dir/$$file || changed=1; done; \
	  test $$changed -eq 1 || { echo "mutant $$mutant: the fault was not planted"; exit 1; }; \
	  $(SPY_VERILATOR) --top-module tb_spy --Mdir $$dir/obj -o tb_spy \
	    $(addprefix $$dir/,$(SPY_PKG) $(SPY_RTL)) $(SPY_TB) > $$dir/build.log 2>&1 \
	    || { echo "mutant $$mutant: does not build"; tail -20 $$dir/build.log; exit 1; }; \
	  if timeout 600 $$dir/obj/tb_spy > $$dir/run.log 2>&1 && $(SPY_SUMMARY_OK) $$dir/run.log; then \
	    echo "mutant $$mutant: not caught"; exit 1; \
	  else \
	    echo "mutant $$mutant: caught, $$(grep -m1 FAIL $$dir/run.log)"; \
	  fi; \
	done
