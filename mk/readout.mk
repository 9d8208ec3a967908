# READOUT
# L0 rings, derandomizer and event assembly in core, serializer on frame_r.

RO_BUILD := $(BUILD)/readout
RO_PKG   := rtl/board_pkg.sv rtl/cdc.sv
RO_RTL   := rtl/side_copy.sv rtl/l0_ring.sv rtl/readout_core.sv rtl/readout_tx.sv
RO_TB    := tests/unit/readout/tb_readout.sv
RO_GEN   := tests/unit/readout/gen_readout.py
RO_MODEL := $(wildcard model/l0sel/*.py)
RO_VERILATOR := verilator --binary --timing -Wno-fatal --timescale 1ns/1fs --build-jobs 2

# Read phase (D mod 3) and command phase (TTC_PHASE) of each short run
RO_PHASES := 0:2 1:0 2:1

RO_SUMMARY_OK = grep -qE '^[0-9]+ passed, 0 failed$$'

.PHONY: unit-readout unit-readout-verilator unit-readout-icarus unit-readout-long unit-readout-mutants \
        lint-readout synth-readout ooc-readout

# UNIT TEST
$(RO_BUILD)/short/expected.txt: $(RO_GEN) $(RO_MODEL)
	python3 $(RO_GEN) short $(RO_BUILD)/short

$(RO_BUILD)/long/expected.txt: $(RO_GEN) $(RO_MODEL)
	python3 $(RO_GEN) long $(RO_BUILD)/long

$(RO_BUILD)/obj/tb_readout: $(RO_PKG) $(RO_RTL) $(RO_TB)
	@mkdir -p $(RO_BUILD)
	$(RO_VERILATOR) --Mdir $(RO_BUILD)/obj -o tb_readout --top-module tb_readout \
	  $(RO_PKG) $(RO_RTL) $(RO_TB) > $(RO_BUILD)/build.log 2>&1 || { tail -20 $(RO_BUILD)/build.log; exit 1; }

unit-readout: unit-readout-verilator unit-readout-icarus

unit-readout-verilator: $(RO_BUILD)/obj/tb_readout $(RO_BUILD)/short/expected.txt
	@for phases in $(RO_PHASES); do \
	  read=$${phases%:*}; command=$${phases#*:}; log=$(RO_BUILD)/short_$${read}_$${command}.log; \
	  timeout 300 $(RO_BUILD)/obj/tb_readout +dir=$(RO_BUILD)/short +read_phase=$$read +command_phase=$$command \
	    > $$log 2>&1; status=$$?; \
	  echo "read phase $$read, command phase $$command: $$(grep -E '^[0-9]+ passed' $$log)"; \
	  grep -m10 FAIL $$log; \
	  test $$status -eq 0 && $(RO_SUMMARY_OK) $$log || exit 1; \
	done

# Four-state run, where an unknown word on the pairs fails the comparison
unit-readout-icarus: $(RO_BUILD)/short/expected.txt
	@mkdir -p $(RO_BUILD)
	iverilog -g2012 -s tb_readout -o $(RO_BUILD)/tb_readout.vvp $(RO_PKG) $(RO_RTL) $(RO_TB) \
	  > $(RO_BUILD)/icarus_build.log 2>&1 || { grep -v "sorry: constant selects" $(RO_BUILD)/icarus_build.log; exit 1; }
	timeout 300 vvp -n $(RO_BUILD)/tb_readout.vvp +dir=$(RO_BUILD)/short +read_phase=1 +command_phase=0 \
	  > $(RO_BUILD)/short_icarus.log 2>&1; status=$$?; \
	  echo "icarus, read phase 1, command phase 0: $$(grep -E '^[0-9]+ passed' $(RO_BUILD)/short_icarus.log)"; \
	  grep -m10 FAIL $(RO_BUILD)/short_icarus.log; test $$status -eq 0
	$(RO_SUMMARY_OK) $(RO_BUILD)/short_icarus.log

unit-readout-long: $(RO_BUILD)/obj/tb_readout $(RO_BUILD)/long/expected.txt
	timeout 1200 $(RO_BUILD)/obj/tb_readout +dir=$(RO_BUILD)/long +read_phase=2 +command_phase=2 \
	  > $(RO_BUILD)/long.log 2>&1; status=$$?; grep -E "words compared|passed|FAIL" $(RO_BUILD)/long.log | head -12; \
	  test $$status -eq 0
	$(RO_SUMMARY_OK) $(RO_BUILD)/long.log

# PLANTED FAULTS
# Each mutant is a copy of the RTL with one fault, which the short test must
# catch at read phase 2.
RO_MUTANTS ?= ready_early no_stale no_cut crc_poly late_depth refused_reset idle_parity frame_order snap_swap ring_tag \
              reset_blind doubt_ttc doubt_kept ack_reset clear_cut ring_early phase_ready phase_count

unit-readout-mutants: $(RO_BUILD)/short/expected.txt
	@rm -rf $(RO_BUILD)/mutants
	@for mutant in $(RO_MUTANTS); do \
	  dir=$(RO_BUILD)/mutants/$$mutant; mkdir -p $$dir/rtl; cp $(RO_RTL) $$dir/rtl/; \
	  case $$mutant in \
	    ready_early)   sed -i "s/assign ring_ready = bcr_taken \&\& since_bcr > depth_next;/assign ring_ready = bcr_taken \&\& since_bcr >= depth_next;/" $$dir/rtl/readout_core.sv ;; \
	    no_stale)      sed -i "s/assign start_marker  = head.marker || stale_count != '0;/assign start_marker  = head.marker;/" $$dir/rtl/readout_core.sv ;; \
	    crc_poly)      sed -i "s/      state\[1\] = state\[1\] ^ feedback;//" $$dir/rtl/readout_core.sv ;; \
	    late_depth)    sed -i "s/selected       <= crossing - RING_BITS'(depth_next);/selected       <= crossing - RING_BITS'(depth_clamped);/" $$dir/rtl/readout_core.sv ;; \
	    no_cut)        sed -i "s/      if (core_in_reset) begin/      if (1'b0) begin/" $$dir/rtl/readout_core.sv ;; \
	    frame_order)   sed -i "s/hold_xfer\[1\]   <= word\[6:0\];/hold_xfer[1]   <= word[13:7];/" $$dir/rtl/readout_tx.sv ;; \
	    refused_reset) sed -i "s/  assign refused_now   = ecr_step ? 32'd0 : refused_count;/  assign refused_now   = refused_count;/" $$dir/rtl/readout_core.sv ;; \
	    snap_swap)     sed -i "s/      snap_markers <= markers_sent;/      snap_markers <= events_sent;/" $$dir/rtl/readout_core.sv ;; \
	    ring_tag)      sed -i "s/    control_addr <= tag_delay\[4\];/    control_addr <= tag_delay[1];/" $$dir/rtl/readout_core.sv ;; \
	    idle_parity)   sed -i "s/    return {body, ^body};/    return {body, ~^body};/" $$dir/rtl/readout_core.sv ;; \
	    reset_blind)   sed -i "s/      step           <= core_phase_ok;/      step           <= core_phase_ok \&\& !core_in_reset;/" $$dir/rtl/readout_core.sv ;; \
	    doubt_ttc)     sed -i "s/    else if (!core_phase_ok || ttc_lost_core || !lock_c_core)/    else if (!core_phase_ok || !lock_c_core)/" $$dir/rtl/readout_core.sv ;; \
	    doubt_kept)    sed -i "s/    else if (step \&\& ecr_step)  /    else if (1'b0)  /" $$dir/rtl/readout_core.sv ;; \
	    ack_reset)     sed -i "/that an access acked at the edge before a core reset/,/end else begin/ s/rst_por/rst/g" $$dir/rtl/readout_core.sv ;; \
	    clear_cut)     sed -i "s/    end else if (clear_max) begin/    end else if (clear_max \&\& !rst) begin/" $$dir/rtl/readout_core.sv ;; \
	    ring_early)    sed -i "s/      ring_capture  <= fetch_stage;/      ring_capture  <= fetch_capture;/" $$dir/rtl/readout_core.sv ;; \
	    phase_ready)   sed -i "s/    end else if (!core_phase_ok) begin/    end else if (1'b0) begin/" $$dir/rtl/readout_core.sv ;; \
	    phase_count)   sed -i "s/    else if (crossing_end \&\& core_phase_ok) crossing <= crossing + 1'b1;/    else if (crossing_end) crossing <= crossing + 1'b1;/" $$dir/rtl/readout_core.sv ;; \
	  esac; \
	  changed=0; for file in $(RO_RTL); do cmp -s $$file $$dir/$$file || changed=1; done; \
	  test $$changed -eq 1 || { echo "mutant $$mutant: the fault was not planted"; exit 1; }; \
	  $(RO_VERILATOR) --Mdir $$dir/obj -o tb_readout --top-module tb_readout \
	    $(RO_PKG) $(addprefix $$dir/,$(RO_RTL)) $(RO_TB) > $$dir/build.log 2>&1 \
	    || { echo "mutant $$mutant: does not build"; tail -20 $$dir/build.log; exit 1; }; \
	  if timeout 300 $$dir/obj/tb_readout +dir=$(RO_BUILD)/short +read_phase=2 +command_phase=2 > $$dir/run.log 2>&1 \
	     && $(RO_SUMMARY_OK) $$dir/run.log; then \
	    echo "mutant $$mutant: not caught"; exit 1; \
	  else \
	    echo "mutant $$mutant: caught, $$(grep -m1 FAIL $$dir/run.log)"; \
	  fi; \
	done

# LINT
lint-readout:
	@mkdir -p $(RO_BUILD)/lint
	printf '`verilator_config\nlint_off -file "*rtl/board_pkg.sv"\nlint_off -file "*rtl/cdc.sv"\n' \
	  > $(RO_BUILD)/lint/common.vlt
	for module in l0_ring readout_core readout_tx; do \
	  verilator --lint-only -Wall --timescale 1ns/1fs --top-module $$module \
	    $(RO_BUILD)/lint/common.vlt $(RO_PKG) $(RO_RTL) || exit 1; \
	done
	verilator --lint-only -Wall --timescale 1ns/1fs --top-module readout_core -GINTERNAL_RINGS=0 \
	  $(RO_BUILD)/lint/common.vlt $(RO_PKG) $(RO_RTL)

# SYNTHESIS
# Every link ring takes two DP16KD and the control ring two more.
synth-readout:
	@mkdir -p $(RO_BUILD)/synth
	for module in readout_core readout_tx; do \
	  TMPDIR=/tmp yosys -q -l $(RO_BUILD)/synth/$$module.log \
	    -p "read_slang $(RO_PKG) $(RO_RTL) --top $$module; synth_ecp5 -top $$module; tee -o $(RO_BUILD)/synth/$$module.stat stat" \
	    > /dev/null || exit 1; \
	  grep -Eq "LUT4" $(RO_BUILD)/synth/$$module.stat || { echo "$$module: no LUT4 count"; exit 1; }; \
	  ! grep -qiE "latch" $(RO_BUILD)/synth/$$module.stat || { echo "$$module: latch inferred"; exit 1; }; \
	  grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|DP16KD|PDPW16KD|TRELLIS_DPR16X4|PFUMX|L6MUX21)$$" $(RO_BUILD)/synth/$$module.stat; \
	done
	@ring=$$(awk '$$2 == "DP16KD" {print $$1}' $(RO_BUILD)/synth/readout_core.stat); \
	  test "$$ring" -ge 30 || { echo "synth-readout: $$ring DP16KD, the rings need 30"; exit 1; }

# OUT-OF-CONTEXT TIMING
# The core part must reach 160 MHz and the serializer 107 MHz.
RO_OOC_CORE := 160
RO_OOC_FRAME := 107

ooc-readout:
	@mkdir -p $(RO_BUILD)/ooc
	TMPDIR=/tmp yosys -q -l $(RO_BUILD)/ooc/core_synth.log \
	  -p "read_slang $(RO_PKG) $(RO_RTL) --top readout_core; synth_ecp5 -top readout_core -json $(RO_BUILD)/ooc/core.json" > /dev/null
	nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --freq $(RO_OOC_CORE) --seed 1 --threads 2 \
	  --json $(RO_BUILD)/ooc/core.json --report $(RO_BUILD)/ooc/core_report.json \
	  -l $(RO_BUILD)/ooc/core_pnr.log > /dev/null 2>&1 \
	  || { grep -E "ERROR|Max frequency" $(RO_BUILD)/ooc/core_pnr.log | tail -4; exit 1; }
	grep -E "Max frequency for clock" $(RO_BUILD)/ooc/core_pnr.log | tail -1
	grep -E "(TRELLIS_(COMB|FF|RAMW)|DP16KD):" $(RO_BUILD)/ooc/core_pnr.log | tail -4
	TMPDIR=/tmp yosys -q -l $(RO_BUILD)/ooc/tx_synth.log \
	  -p "read_slang $(RO_PKG) rtl/readout_tx.sv --top readout_tx; synth_ecp5 -top readout_tx -json $(RO_BUILD)/ooc/tx.json" > /dev/null
	nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --freq $(RO_OOC_FRAME) --seed 1 --threads 2 \
	  --json $(RO_BUILD)/ooc/tx.json --report $(RO_BUILD)/ooc/tx_report.json \
	  -l $(RO_BUILD)/ooc/tx_pnr.log > /dev/null 2>&1 \
	  || { grep -E "ERROR|Max frequency" $(RO_BUILD)/ooc/tx_pnr.log | tail -4; exit 1; }
	grep -E "Max frequency for clock" $(RO_BUILD)/ooc/tx_pnr.log | tail -1
