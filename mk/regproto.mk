# REGISTER PROTOCOL, BRIDGE, ARBITER AND FLASH
# Unit tests of the protocol engine with the bridge, arbiter and host port,
# and of the flash controller against a behavioural flash; planted faults,
# lint and out-of-context timing. Products go to build/regproto.

REGPROTO_BUILD := $(BUILD)/regproto
REGPROTO_PKG   := rtl/board_pkg.sv rtl/cdc.sv
REGPROTO_RTL   := $(REGPROTO_PKG) rtl/host_port.sv rtl/reg_protocol.sv rtl/reg_bridge.sv rtl/bus_arbiter.sv
REGPROTO_TB    := tests/unit/regproto/tb_regproto.sv
FLASH_RTL      := $(REGPROTO_PKG) sim/ecp5/USRMCLK.sv rtl/flash_ctrl.sv
FLASH_TB       := tests/unit/flash/spi_flash.sv tests/unit/flash/tb_flash.sv
REGPROTO_SEEDS ?= 1 2 3

REGPROTO_VERILATOR = verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style

# A run passes only on its own closing line with no failure, and a run with
# +mutate, which plants one wrong expectation, must fail.
REGPROTO_PASS = grep -qE '^[1-9][0-9]* passed, 0 failed$$'
REGPROTO_FAIL = grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$$'

.PHONY: unit-regproto unit-regproto-protocol unit-regproto-flash unit-regproto-mutants \
        lint-regproto ooc-regproto


unit-regproto: unit-regproto-protocol unit-regproto-flash

# UNIT TESTS
$(REGPROTO_BUILD)/protocol/tb_regproto: $(REGPROTO_RTL) $(REGPROTO_TB)
	rm -rf $(REGPROTO_BUILD)/protocol && mkdir -p $(REGPROTO_BUILD)/protocol
	$(REGPROTO_VERILATOR) --top-module tb_regproto --Mdir $(REGPROTO_BUILD)/protocol -o tb_regproto \
	  $(REGPROTO_RTL) $(REGPROTO_TB) > $(REGPROTO_BUILD)/protocol_build.log 2>&1 \
	  || { tail -20 $(REGPROTO_BUILD)/protocol_build.log; exit 1; }

$(REGPROTO_BUILD)/flash/tb_flash: $(FLASH_RTL) $(FLASH_TB)
	rm -rf $(REGPROTO_BUILD)/flash && mkdir -p $(REGPROTO_BUILD)/flash
	$(REGPROTO_VERILATOR) --top-module tb_flash --Mdir $(REGPROTO_BUILD)/flash -o tb_flash \
	  $(FLASH_RTL) $(FLASH_TB) > $(REGPROTO_BUILD)/flash_build.log 2>&1 \
	  || { tail -20 $(REGPROTO_BUILD)/flash_build.log; exit 1; }

unit-regproto-protocol: $(REGPROTO_BUILD)/protocol/tb_regproto
	@mkdir -p $(REGPROTO_BUILD)/logs
	@for seed in $(REGPROTO_SEEDS); do \
	  log=$(REGPROTO_BUILD)/logs/protocol.$$seed.log; \
	  timeout 300 $< +seed=$$seed > $$log 2>&1; status=$$?; \
	  echo "protocol seed $$seed: $$(grep -E '^[0-9]+ passed' $$log || echo 'no summary') (exit $$status)"; \
	  grep -E 'payload rate' $$log; grep -m5 FAIL $$log; \
	  test $$status -eq 0 && $(REGPROTO_PASS) $$log || exit 1; \
	done
	@log=$(REGPROTO_BUILD)/logs/protocol.mutate.log; \
	timeout 300 $< +seed=1 +mutate > $$log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && $(REGPROTO_FAIL) $$log; then echo "protocol +mutate: caught"; \
	else echo "protocol +mutate: not caught (exit $$status)"; exit 1; fi

unit-regproto-flash: $(REGPROTO_BUILD)/flash/tb_flash
	@mkdir -p $(REGPROTO_BUILD)/logs
	@log=$(REGPROTO_BUILD)/logs/flash.log; \
	timeout 300 $< > $$log 2>&1; status=$$?; \
	echo "flash: $$(grep -E '^[0-9]+ passed' $$log || echo 'no summary') (exit $$status)"; \
	grep -m5 -E 'FAIL|VIOLATION' $$log; \
	test $$status -eq 0 && $(REGPROTO_PASS) $$log
	@log=$(REGPROTO_BUILD)/logs/flash.mutate.log; \
	timeout 300 $< +mutate > $$log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && $(REGPROTO_FAIL) $$log; then echo "flash +mutate: caught"; \
	else echo "flash +mutate: not caught (exit $$status)"; exit 1; fi

# PLANTED FAULTS
# Each mutant is a copy of one file with one fault, which its unit test
# must catch on the first seed. The Murphi counterexamples are among them:
# no_valid, any_sequence, no_boot_check and drop_out_of_order remove a rule
# of the protocol.
REGPROTO_MUTANTS ?= no_valid any_sequence no_boot_check boot_on_eth_reset early_requests response_limit \
                    drop_out_of_order no_last_word \
                    timeout_to_idle no_timeout fixed_priority eth_reset_write no_pair_check no_claim \
                    no_protection one_key no_write_enable no_polling short_deselect no_ready_poll no_enable_check \
                    answer_on_core_reset

unit-regproto-mutants:
	@rm -rf $(REGPROTO_BUILD)/mutants
	@for mutant in $(REGPROTO_MUTANTS); do \
	  case $$mutant in \
	    no_valid)          file=rtl/reg_protocol.sv; edit='s/end else if (cache_valid \&\& sequence_equal) begin/end else if (sequence_equal) begin/' ;; \
	    any_sequence)      file=rtl/reg_protocol.sv; edit='s/end else if (cache_valid \&\& !sequence_next) begin/end else if (1'"'"'b0) begin/' ;; \
	    no_boot_check)     file=rtl/reg_protocol.sv; edit='s/end else if (boot_stale) begin/end else if (1'"'"'b0) begin/' ;; \
	    boot_on_eth_reset) file=rtl/reg_protocol.sv; edit='s/\.in(rst_por), \.out(por)/.in(rst_por || rst), .out(por)/' ;; \
	    early_requests)    file=rtl/reg_protocol.sv; edit='s/ \&\& running \&\& !release_pending;/ \&\& running;/' ;; \
	    response_limit)    file=rtl/reg_protocol.sv; edit='s/|| response_words > 15.(MAX_RESPONSE);/|| response_words > 15'"'"'(MAX_RESPONSE + 1);/' ;; \
	    drop_out_of_order) file=rtl/reg_protocol.sv; edit='s/end else if (cache_valid \&\& !sequence_next) begin/end else if (cache_valid \&\& !sequence_next) begin state <= RECEIVE; end else if (1'"'"'b0) begin/' ;; \
	    no_last_word)      file=rtl/reg_protocol.sv; edit='s/send_words   <= 9.d3;/send_words   <= 9'"'"'d2;/' ;; \
	    timeout_to_idle)   file=rtl/reg_bridge.sv;   edit='s/^              eth_state         <= ETH_LOST;/              eth_state         <= ETH_IDLE;/' ;; \
	    no_timeout)        file=rtl/reg_bridge.sv;   edit='s/assign timer_expired = timer == TIMER_BITS.(TIMEOUT_CYCLES);/assign timer_expired = 1'"'"'b0;/' ;; \
	    fixed_priority)    file=rtl/bus_arbiter.sv;  edit='s/owner == OWNER_NONE \&\& eth_req \&\& (!jtag_ready || last_jtag);/owner == OWNER_NONE \&\& eth_req;/' ;; \
	    eth_reset_write)   file=rtl/bus_arbiter.sv;  edit='s/(!jtag \&\& we \&\& addr == RESET_REGISTER \&\& wdata\[RESET_ETH_BIT\])/1'"'"'b0/' ;; \
	    no_pair_check)     file=rtl/bus_arbiter.sv;  edit='s/|| (paired \&\& addr\[0\] \&\& !pair_match)//' ;; \
	    no_claim)          file=rtl/bus_arbiter.sv;  edit='s/|| foreign;/;/' ;; \
	    no_protection)     file=rtl/flash_ctrl.sv;   edit='s/assign protected_target = .*/assign protected_target = 1'"'"'b0;/' ;; \
	    one_key)           file=rtl/flash_ctrl.sv;   edit='s/if (unlock_armed \&\& request.wdata == UNLOCK_SECOND) begin/if (request.wdata == UNLOCK_SECOND) begin/' ;; \
	    no_write_enable)   file=rtl/flash_ctrl.sv;   edit='s/transfer_opcode <= CMD_WREN;/transfer_opcode <= CMD_STATUS;/' ;; \
	    no_polling)        file=rtl/flash_ctrl.sv;   edit='s/if (!received\[0\]) begin/if (1'"'"'b1) begin/' ;; \
	    short_deselect)    file=rtl/flash_ctrl.sv;   edit='s/localparam int DESELECT   = 16;/localparam int DESELECT   = 4;/' ;; \
	    no_ready_poll)     file=rtl/flash_ctrl.sv;   edit='s/end else if (received\[0\]) begin/end else if (1'"'"'b0) begin/' ;; \
	    no_enable_check)   file=rtl/flash_ctrl.sv;   edit='s/if (received\[1\]) begin/if (1'"'"'b1) begin/' ;; \
	    answer_on_core_reset) file=rtl/flash_ctrl.sv; edit='s/^  always_ff @(posedge clk or posedge rst_por)$$/  always_ff @(posedge clk or posedge rst_por or posedge rst)/; s/if (rst_por) node_rsp <= /if (rst_por || rst) node_rsp <= /' ;; \
	    *)                 echo "mutant $$mutant: unknown"; exit 1 ;; \
	  esac; \
	  dir=$(REGPROTO_BUILD)/mutants/$$mutant; mkdir -p $$dir; \
	  copy=$$dir/$$(basename $$file); sed "$$edit" $$file > $$copy; \
	  cmp -s $$file $$copy && { echo "mutant $$mutant: the fault was not planted"; exit 1; }; \
	  if [ $$file = rtl/flash_ctrl.sv ]; then \
	    sources="$$(echo $(FLASH_RTL) | sed "s#$$file#$$copy#") $(FLASH_TB)"; top=tb_flash; \
	  else \
	    sources="$$(echo $(REGPROTO_RTL) | sed "s#$$file#$$copy#") $(REGPROTO_TB)"; top=tb_regproto; \
	  fi; \
	  $(REGPROTO_VERILATOR) --top-module $$top --Mdir $$dir/obj -o tb $$sources > $$dir/build.log 2>&1 \
	    || { echo "mutant $$mutant: does not build"; tail -20 $$dir/build.log; exit 1; }; \
	  if timeout 300 $$dir/obj/tb +seed=1 > $$dir/run.log 2>&1 && $(REGPROTO_PASS) $$dir/run.log; then \
	    echo "mutant $$mutant: not caught"; exit 1; \
	  else \
	    echo "mutant $$mutant: caught, $$(grep -m1 -E 'FAIL|VIOLATION' $$dir/run.log)"; \
	  fi; \
	done

# LINT
lint-regproto:
	@mkdir -p $(REGPROTO_BUILD)/lint
	@printf '`verilator_config\nlint_off -file "*rtl/board_pkg.sv"\nlint_off -file "*rtl/cdc.sv"\nlint_off -file "*/cells_bb.v"\n' \
	  > $(REGPROTO_BUILD)/lint/common.vlt
	@for top in reg_protocol reg_bridge bus_arbiter flash_ctrl; do \
	  verilator --lint-only -Wall --timescale 1ns/1fs --top-module $$top $(REGPROTO_BUILD)/lint/common.vlt \
	    $(ECP5_BB) $(REGPROTO_PKG) rtl/$$top.sv > $(REGPROTO_BUILD)/lint/$$top.log 2>&1 \
	    && echo "lint $$top: clean" || { cat $(REGPROTO_BUILD)/lint/$$top.log; exit 1; }; \
	done

# OUT-OF-CONTEXT TIMING
# Each unit alone, a third above its clock: 167 MHz for the eth_tx parts and
# 160 MHz for core. The bridge has both clocks, set by a script before
# packing. A unit passes when every clock meets its target.
REGPROTO_OOC_UNITS := reg_protocol:eth reg_bridge:both bus_arbiter:core flash_ctrl:core

ooc-regproto:
	@mkdir -p $(REGPROTO_BUILD)/ooc
	@printf 'ctx.addClock("eth_clk", 167)\nctx.addClock("core_clk", 160)\n' > $(REGPROTO_BUILD)/ooc/bridge_clocks.py
	@for entry in $(REGPROTO_OOC_UNITS); do \
	  unit=$${entry%:*}; clocks=$${entry#*:}; dir=$(REGPROTO_BUILD)/ooc/$$unit; mkdir -p $$dir; \
	  TMPDIR=/tmp yosys -q -l $$dir/synth.log -p "read_slang $(REGPROTO_PKG) rtl/$$unit.sv --top $$unit \
	    -v $(ECP5_BB) --empty-blackboxes; synth_ecp5 -top $$unit -json $$dir/$$unit.json; \
	    tee -o $$dir/stat.txt stat" > /dev/null || { echo "$$unit: synthesis failed"; exit 1; }; \
	  case $$clocks in \
	    eth)  timing="--freq 167" ;; \
	    core) timing="--freq 160" ;; \
	    both) timing="--pre-pack $(REGPROTO_BUILD)/ooc/bridge_clocks.py" ;; \
	  esac; \
	  nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 $$timing --seed 1 --threads 1 \
	    --json $$dir/$$unit.json --report $$dir/report.json -l $$dir/pnr.log > /dev/null 2>&1 \
	    || { echo "$$unit: nextpnr failed"; grep -E "ERROR|Max frequency" $$dir/pnr.log | tail -4; exit 1; }; \
	  python3 -c 'import json, re, sys; \
	    report = json.load(open(sys.argv[1])); stat = open(sys.argv[2]).read(); \
	    count = lambda cell: sum(int(n) for n in re.findall(r"^\s+(\d+)\s+" + cell + r"$$", stat, re.M)); \
	    fmax = report.get("fmax", {}); \
	    bad = [c for c, v in fmax.items() if v["achieved"] < v["constraint"]]; \
	    print("%s: %s; %d LUT4, %d CCU2C, %d TRELLIS_FF, %d DP16KD, %d TRELLIS_DPR16X4" % (sys.argv[3], \
	      ", ".join("%s %.1f MHz (target %.0f)" % (c, v["achieved"], v["constraint"]) for c, v in sorted(fmax.items())), \
	      count("LUT4"), count("CCU2C"), count("TRELLIS_FF"), count("DP16KD"), count("TRELLIS_DPR16X4"))); \
	    sys.exit(1 if bad or not fmax else 0)' $$dir/report.json $$dir/stat.txt $$unit || exit 1; \
	done
