# JTAG BRIDGE
# Unit test of jtag_bridge behind the JTAGG model and host_port, lint and
# synthesis of the bridge. Products go to build/jtag.

JTAG_BUILD  := $(BUILD)/jtag
JTAG_PKG    := rtl/board_pkg.sv rtl/cdc.sv
JTAG_RTL    := $(JTAG_PKG) rtl/host_port.sv rtl/jtag_bridge.sv
JTAG_MODEL  := sim/ecp5/JTAGG.sv
JTAG_TB     := tests/unit/jtag/tb_jtag.sv
JTAG_SEEDS  ?= 1 2 3
JTAG_LUT_LIMIT ?= 300

JTAG_VERILATOR = verilator --binary --timing -j 3 --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style \
                 --top-module tb_jtag

# A run passes only on its own closing line with no failure, and a run with
# +mutate, which plants one wrong expectation, must fail.
JTAG_PASS = grep -qE '^[1-9][0-9]* passed, 0 failed$$'
JTAG_FAIL = grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$$'

.PHONY: unit-jtag unit-jtag-mutants lint-jtag synth-jtag


# UNIT TEST
$(JTAG_BUILD)/verilator/tb_jtag: $(JTAG_RTL) $(JTAG_MODEL) $(JTAG_TB)
	rm -rf $(JTAG_BUILD)/verilator && mkdir -p $(JTAG_BUILD)/verilator
	$(JTAG_VERILATOR) --Mdir $(JTAG_BUILD)/verilator -o tb_jtag $(JTAG_RTL) $(JTAG_MODEL) $(JTAG_TB) \
	  > $(JTAG_BUILD)/verilator_build.log 2>&1 || { tail -20 $(JTAG_BUILD)/verilator_build.log; exit 1; }

$(JTAG_BUILD)/icarus/tb_jtag.vvp: $(JTAG_RTL) $(JTAG_MODEL) $(JTAG_TB)
	@mkdir -p $(JTAG_BUILD)/icarus
	iverilog -g2012 -s tb_jtag -o $@ $(JTAG_RTL) $(JTAG_MODEL) $(JTAG_TB) \
	  > $(JTAG_BUILD)/icarus_build.log 2>&1 || { cat $(JTAG_BUILD)/icarus_build.log; rm -f $@; exit 1; }

unit-jtag: $(JTAG_BUILD)/verilator/tb_jtag $(JTAG_BUILD)/icarus/tb_jtag.vvp
	@mkdir -p $(JTAG_BUILD)/logs && rm -f $(JTAG_BUILD)/logs/*.log
	@for seed in $(JTAG_SEEDS); do \
	  for simulator in verilator icarus; do \
	    log=$(JTAG_BUILD)/logs/$$simulator.$$seed.log; \
	    if [ $$simulator = verilator ]; then run="$(JTAG_BUILD)/verilator/tb_jtag"; \
	    else run="vvp -n $(JTAG_BUILD)/icarus/tb_jtag.vvp"; fi; \
	    timeout 600 $$run +seed=$$seed > $$log 2>&1; status=$$?; \
	    echo "$$simulator seed $$seed: $$(grep -E '^[0-9]+ passed' $$log || echo 'no summary') (exit $$status)"; \
	    grep -m5 FAIL $$log; \
	    test $$status -eq 0 && $(JTAG_PASS) $$log || exit 1; \
	  done; \
	done
	@for simulator in verilator icarus; do \
	  log=$(JTAG_BUILD)/logs/$$simulator.mutate.log; \
	  if [ $$simulator = verilator ]; then run="$(JTAG_BUILD)/verilator/tb_jtag"; \
	  else run="vvp -n $(JTAG_BUILD)/icarus/tb_jtag.vvp"; fi; \
	  timeout 600 $$run +seed=1 +mutate > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && $(JTAG_FAIL) $$log; then \
	    echo "$$simulator +mutate: caught, $$(grep -E '^[0-9]+ passed' $$log)"; \
	  else \
	    echo "$$simulator +mutate: not caught (exit $$status)"; exit 1; \
	  fi; \
	done

# PLANTED FAULTS
# Each mutant is a copy of the bridge with one fault, which the unit test must
# catch on the first seed.
JTAG_MUTANTS ?= no_lag no_length shift_when_busy no_mask tap_reset_cuts

unit-jtag-mutants:
	@rm -rf $(JTAG_BUILD)/mutants
	@for mutant in $(JTAG_MUTANTS); do \
	  dir=$(JTAG_BUILD)/mutants/$$mutant; mkdir -p $$dir/rtl; cp rtl/jtag_bridge.sv $$dir/rtl/; \
	  file=$$dir/rtl/jtag_bridge.sv; \
	  case $$mutant in \
	    no_lag)          sed -i "s/if (shifted \&\& !busy) request_shift/if (tap_shift \&\& !busy) request_shift/" $$file ;; \
	    no_length)       sed -i "s/ \&\& shift_count == 6'(REQUEST_BITS)//" $$file ;; \
	    shift_when_busy) sed -i "s/if (shifted \&\& !busy) request_shift/if (shifted) request_shift/" $$file ;; \
	    no_mask)         sed -i "s/assign answer = busy ? 33'd0 : /assign answer = /" $$file ;; \
	    tap_reset_cuts)  sed -i "s/\.in(rst),    \.out(jtag_por_rst)/.in(rst || !jrstn), .out(jtag_por_rst)/" $$file ;; \
	    *)               echo "mutant $$mutant: unknown"; exit 1 ;; \
	  esac; \
	  cmp -s $$file rtl/jtag_bridge.sv && { echo "mutant $$mutant: the fault was not planted"; exit 1; }; \
	  $(JTAG_VERILATOR) --Mdir $$dir/obj -o tb_jtag $(JTAG_PKG) rtl/host_port.sv $$file $(JTAG_MODEL) $(JTAG_TB) \
	    > $$dir/build.log 2>&1 || { echo "mutant $$mutant: does not build"; tail -20 $$dir/build.log; exit 1; }; \
	  if timeout 600 $$dir/obj/tb_jtag +seed=1 > $$dir/run.log 2>&1 && $(JTAG_PASS) $$dir/run.log; then \
	    echo "mutant $$mutant: not caught"; exit 1; \
	  else \
	    echo "mutant $$mutant: caught, $$(grep -m1 -E 'FAIL|passed' $$dir/run.log)"; \
	  fi; \
	done

# LINT
lint-jtag:
	@mkdir -p $(JTAG_BUILD)/lint
	printf '`verilator_config\nlint_off -file "*rtl/board_pkg.sv"\nlint_off -file "*rtl/cdc.sv"\n' \
	  > $(JTAG_BUILD)/lint/common.vlt
	verilator --lint-only -Wall --top-module jtag_bridge $(JTAG_BUILD)/lint/common.vlt \
	  $(JTAG_PKG) rtl/jtag_bridge.sv
	verilator --lint-only -Wall --timing --top-module JTAGG $(JTAG_MODEL)

# SYNTHESIS
# The bridge alone must map to plain logic within its share of the board.
synth-jtag:
	@mkdir -p $(JTAG_BUILD)/synth
	yosys -q -l $(JTAG_BUILD)/synth/jtag_bridge.log -p "read_slang $(JTAG_PKG) rtl/jtag_bridge.sv \
	  --top jtag_bridge; synth_ecp5 -top jtag_bridge -noflatten; tee -o $(JTAG_BUILD)/synth/jtag_bridge.stat stat" \
	  > /dev/null
	@python3 -c 'import re, sys; \
	text = open(sys.argv[1]).read(); \
	count = lambda cell: sum(int(n) for n in re.findall(r"^\s+(\d+)\s+" + cell + r"$$", text, re.M)); \
	luts = count("LUT4") + 2 * count("CCU2C"); flops = count("TRELLIS_FF"); limit = int(sys.argv[2]); \
	bad = re.findall(r"\$$_DLATCH|\$$_SR_|\$$_DFF", text); \
	print("jtag_bridge: %d LUT4 with CCU2C as two, %d flip-flops, limit %d" % (luts, flops, limit)); \
	sys.exit(1 if luts == 0 or flops == 0 or luts > limit or bad else 0)' \
	  $(JTAG_BUILD)/synth/jtag_bridge.stat $(JTAG_LUT_LIMIT)
