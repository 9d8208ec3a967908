# TOP-LEVEL TESTBENCH
# make tb-verilator CASE=name, make tb-icarus CASE=name, make tb-selftest

TB_BUILD := $(BUILD)/tb
TB_JOBS ?= 4
SEED ?= 1
TB_ARGS ?=
TB_PARAMS ?=

TB_PRIMS := $(sort $(wildcard sim/ecp5/*.sv))
TB_RTL = $(shell sed -e 's/#.*//' -e '/^\s*$$/d' rtl/files.f)
TB_SOURCES := tb/tb_pkg.sv tb/pair_tx.sv tb/pair_rx.sv tb/message_rx.sv tb/readout_rx.sv tb/link_eye.sv tb/eth_host.sv \
              tb/flash_model.sv tb/tb_top.sv
TB_HEADERS := tb/tb_paths.svh tb/eth_tests.svh tb/tb.vlt tb/tb_exit.c

# Verilator stops on lint warnings by default; the RTL is linted by make lint.
TB_VERILATOR := verilator --binary --timing --timescale 1ns/1fs -Wno-fatal -j $(TB_JOBS) -Itb

.PHONY: tb-verilator tb-icarus tb-build tb-selftest tb-side-loss-mutants tb-eth-faults tb-eth-mutants

# BUILDS
$(TB_BUILD)/verilator/tb_top: $(TB_PRIMS) $(TB_RTL) rtl/files.f $(TB_SOURCES) $(TB_HEADERS)
	@mkdir -p $(dir $@)
	$(TB_VERILATOR) $(TB_PARAMS) --top-module tb_top --Mdir $(TB_BUILD)/verilator/obj -o ../tb_top \
	  tb/tb.vlt $(TB_PRIMS) $(TB_RTL) $(TB_SOURCES) tb/tb_exit.c > $@.log 2>&1 || { cat $@.log; exit 1; }

$(TB_BUILD)/icarus/tb_exit.vpi: tb/tb_exit.c
	@mkdir -p $(dir $@)
	cd $(dir $@) && iverilog-vpi -DTB_EXIT_VPI $(abspath $<) > tb_exit.log 2>&1 || { cat tb_exit.log; exit 1; }

$(TB_BUILD)/icarus/tb_top.vvp: $(TB_PRIMS) $(TB_RTL) rtl/files.f $(TB_SOURCES) tb/tb_paths.svh tb/eth_tests.svh
	@mkdir -p $(dir $@)
	iverilog -g2012 -Itb -s tb_top -o $@ $(TB_PRIMS) $(TB_RTL) $(TB_SOURCES)

tb-build: $(TB_BUILD)/verilator/tb_top $(TB_BUILD)/icarus/tb_top.vvp $(TB_BUILD)/icarus/tb_exit.vpi

# RUNS
# The stimulus comes from the model's tb-stimulus target in build/tb/CASE.
tb-verilator: $(TB_BUILD)/verilator/tb_top
	@test -n "$(CASE)" || { echo "tb-verilator: give CASE=name"; exit 1; }
	$(MAKE) --no-print-directory tb-stimulus CASE=$(CASE)
	@mkdir -p $(TB_BUILD)/$(CASE)/verilator
	$(TB_BUILD)/verilator/tb_top +stimulus=$(TB_BUILD)/$(CASE) +out=$(TB_BUILD)/$(CASE)/verilator \
	  +seed=$(SEED) $(TB_ARGS) 2>&1 | tee $(TB_BUILD)/$(CASE)/verilator/tb.log; test $${PIPESTATUS[0]} -eq 0

tb-icarus: $(TB_BUILD)/icarus/tb_top.vvp $(TB_BUILD)/icarus/tb_exit.vpi
	@test -n "$(CASE)" || { echo "tb-icarus: give CASE=name"; exit 1; }
	$(MAKE) --no-print-directory tb-stimulus CASE=$(CASE)
	@mkdir -p $(TB_BUILD)/$(CASE)/icarus
	vvp -n -M $(TB_BUILD)/icarus -m tb_exit $(TB_BUILD)/icarus/tb_top.vvp +stimulus=$(TB_BUILD)/$(CASE) \
	  +out=$(TB_BUILD)/$(CASE)/icarus +seed=$(SEED) $(TB_ARGS) 2>&1 | tee $(TB_BUILD)/$(CASE)/icarus/tb.log; \
	  test $${PIPESTATUS[0]} -eq 0

# SELF-TESTS
# The testbench against the mock board_top and the transmitter check, in
# both simulators, with runs that must pass and runs that must fail.
TB_SELF := $(TB_BUILD)/selftest
TB_MOCK := tests/tb/mock_board_top.sv
TB_TX_SOURCES := rtl/board_pkg.sv tb/tb_pkg.sv tb/pair_tx.sv tests/tb/tx_check.sv

$(TB_SELF)/verilator/tb_mock: rtl/board_pkg.sv $(TB_SOURCES) $(TB_HEADERS) $(TB_MOCK)
	@mkdir -p $(dir $@)
	$(TB_VERILATOR) -DTB_MOCK_BOARD --top-module tb_top --Mdir $(TB_SELF)/verilator/mock -o ../tb_mock \
	  tb/tb.vlt rtl/board_pkg.sv tb/tb_pkg.sv tb/pair_tx.sv tb/pair_rx.sv tb/message_rx.sv tb/readout_rx.sv tb/eth_host.sv \
	  tb/flash_model.sv $(TB_MOCK) tb/tb_top.sv tb/tb_exit.c > $@.log 2>&1 || { cat $@.log; exit 1; }

$(TB_SELF)/verilator/tx_check: $(TB_TX_SOURCES) $(TB_HEADERS)
	@mkdir -p $(dir $@)
	$(TB_VERILATOR) --top-module tx_check --Mdir $(TB_SELF)/verilator/tx -o ../tx_check \
	  tb/tb.vlt $(TB_TX_SOURCES) tb/tb_exit.c > $@.log 2>&1 || { cat $@.log; exit 1; }

$(TB_SELF)/icarus/tb_mock.vvp: rtl/board_pkg.sv $(TB_SOURCES) tb/tb_paths.svh tb/eth_tests.svh $(TB_MOCK)
	@mkdir -p $(dir $@)
	iverilog -g2012 -Itb -DTB_MOCK_BOARD -s tb_top -o $@ rtl/board_pkg.sv tb/tb_pkg.sv tb/pair_tx.sv tb/pair_rx.sv tb/message_rx.sv \
	  tb/readout_rx.sv tb/eth_host.sv tb/flash_model.sv $(TB_MOCK) tb/tb_top.sv

$(TB_SELF)/icarus/tx_check.vvp: $(TB_TX_SOURCES)
	@mkdir -p $(dir $@)
	iverilog -g2012 -Itb -s tx_check -o $@ $(TB_TX_SOURCES)

PYTHON ?= python3

tb-selftest: $(TB_SELF)/verilator/tb_mock $(TB_SELF)/verilator/tx_check $(TB_SELF)/icarus/tb_mock.vvp \
             $(TB_SELF)/icarus/tx_check.vvp $(TB_BUILD)/icarus/tb_exit.vpi
	$(PYTHON) tests/tb/selftest.py --build $(TB_SELF) --vpi $(TB_BUILD)/icarus

# SIDE STATUS FAULTS
# The side_loss case must fail on a copy of the RTL whose side status ignores
# the frame clock watch, and on one whose side status is the watch alone,
# with at least one message slot or readout frame that differs. Counter
# failures alone do not count, because they do not show a stale cluster.
TB_SIDE_CASE    := side_loss
TB_SIDE_MUTANTS := no_clock_watch no_side_status
TB_SIDE_BUILD   := $(TB_BUILD)/side_mutants
TB_SIDE_FILE    := rtl/board_core.sv
TB_SIDE_LINE    := assign side_up  = frame_up & phase_ok_synced & frame_alive;

tb-side-loss-mutants:
	$(MAKE) --no-print-directory tb-stimulus CASE=$(TB_SIDE_CASE)
	@rm -rf $(TB_SIDE_BUILD)
	@for mutant in $(TB_SIDE_MUTANTS); do \
	  dir=$(TB_SIDE_BUILD)/$$mutant; \
	  for file in $(TB_RTL); do mkdir -p $$dir/$$(dirname $$file); cp $$file $$dir/$$file; done; \
	  case $$mutant in \
	    no_clock_watch) sed -i "s/$(TB_SIDE_LINE)/assign side_up  = frame_up \& phase_ok_synced \& 2'b11;/" $$dir/$(TB_SIDE_FILE) ;; \
	    no_side_status) sed -i "s/$(TB_SIDE_LINE)/assign side_up  = frame_alive;/" $$dir/$(TB_SIDE_FILE) ;; \
	    *) echo "mutant $$mutant: unknown"; exit 1 ;; \
	  esac; \
	  cmp -s $(TB_SIDE_FILE) $$dir/$(TB_SIDE_FILE) && { echo "mutant $$mutant: the fault was not planted"; exit 1; }; \
	  echo "mutant $$mutant: building"; \
	  $(TB_VERILATOR) $(TB_PARAMS) --top-module tb_top --Mdir $$dir/obj -o ../tb_top tb/tb.vlt $(TB_PRIMS) \
	    $(addprefix $$dir/,$(TB_RTL)) $(TB_SOURCES) tb/tb_exit.c > $$dir/build.log 2>&1 \
	    || { echo "mutant $$mutant: does not build"; tail -20 $$dir/build.log; exit 1; }; \
	  $$dir/tb_top +stimulus=$(TB_BUILD)/$(TB_SIDE_CASE) +out=$$dir +seed=$(SEED) +report_limit=1000 $(TB_ARGS) \
	    > $$dir/tb.log 2>&1; \
	  status=$$?; \
	  slots=$$(grep -c '^FAIL crossing' $$dir/tb.log); frames=$$(grep -cE '^FAIL (readout frame|readout.txt line)' $$dir/tb.log); \
	  if [ $$status -eq 0 ] && grep -qE '^[0-9]+ passed, 0 failed$$' $$dir/tb.log; then \
	    echo "mutant $$mutant: not caught"; exit 1; \
	  fi; \
	  if [ $$slots -eq 0 ] && [ $$frames -eq 0 ]; then \
	    echo "mutant $$mutant: fails, but no message or readout frame differs"; exit 1; \
	  fi; \
	  echo "mutant $$mutant: caught (exit $$status, $$(tail -n 1 $$dir/tb.log)), $$slots message slots and" \
	    "$$frames readout frames differ"; \
	done

# ETHERNET CHECK FAULTS
# Each fault is planted in the Ethernet host by +eth_fault and must fail its
# case on the board with a FAIL line of the check that should catch it.
TB_ETH_FAULTS := reply_byte drop_retry spy_word
TB_ETH_FAULT_BUILD := $(TB_BUILD)/eth_faults

tb-eth-faults: $(TB_BUILD)/verilator/tb_top
	@for case in eth_protocol spy; do $(MAKE) --no-print-directory tb-stimulus CASE=$$case > /dev/null || exit 1; done
	@rm -rf $(TB_ETH_FAULT_BUILD)
	@for fault in $(TB_ETH_FAULTS); do \
	  case $$fault in \
	    reply_byte) case=eth_protocol ;; \
	    drop_retry) case=eth_protocol ;; \
	    spy_word)   case=spy ;; \
	    *) echo "fault $$fault: unknown"; exit 1 ;; \
	  esac; \
	  dir=$(TB_ETH_FAULT_BUILD)/$$fault; mkdir -p $$dir; \
	  $(TB_BUILD)/verilator/tb_top +stimulus=$(TB_BUILD)/$$case +out=$$dir +seed=$(SEED) +report_limit=1000 \
	    +eth_fault=$$fault > $$dir/tb.log 2>&1; echo $$? > $$dir/status; \
	done
	@failed=0; for fault in $(TB_ETH_FAULTS); do \
	  case $$fault in \
	    reply_byte) expect='^FAIL register answer to request [0-9]+ under boot [0-9]+, rule cached' ;; \
	    drop_retry) expect='^FAIL lost request: the retry executes it once' ;; \
	    spy_word)   expect='^FAIL regs.txt line [0-9]+: read [45][0-9a-f]{4} gives' ;; \
	  esac; \
	  log=$(TB_ETH_FAULT_BUILD)/$$fault/tb.log; \
	  if [ "$$(cat $(TB_ETH_FAULT_BUILD)/$$fault/status)" != 0 ] && grep -qE "$$expect" $$log; then \
	    echo "fault $$fault: caught (exit $$(cat $(TB_ETH_FAULT_BUILD)/$$fault/status), $$(tail -n 1 $$log)): $$(grep -m1 -E "$$expect" $$log)"; \
	  else \
	    echo "fault $$fault: not caught (exit $$(cat $(TB_ETH_FAULT_BUILD)/$$fault/status), $$(tail -n 1 $$log))"; failed=1; \
	  fi; \
	done; test $$failed -eq 0

# REGISTER PROTOCOL FAULTS ON THE BOARD
# Copies of the RTL with one rule of the protocol engine removed, the same
# edits as unit-regproto-mutants, must fail eth_protocol with an answer that
# breaks the lookup rules. Each mutant is a full testbench build.
TB_PROTO_MUTANTS ?= no_valid any_sequence no_boot_check
TB_PROTO_BUILD   := $(TB_BUILD)/proto_mutants

tb-eth-mutants:
	$(MAKE) --no-print-directory tb-stimulus CASE=eth_protocol
	@rm -rf $(TB_PROTO_BUILD)
	@for mutant in $(TB_PROTO_MUTANTS); do \
	  dir=$(TB_PROTO_BUILD)/$$mutant; \
	  for file in $(TB_RTL); do mkdir -p $$dir/$$(dirname $$file); cp $$file $$dir/$$file; done; \
	  case $$mutant in \
	    no_valid)      sed -i 's/end else if (cache_valid \&\& sequence_equal) begin/end else if (sequence_equal) begin/' $$dir/rtl/reg_protocol.sv ;; \
	    any_sequence)  sed -i "s/end else if (cache_valid \&\& !sequence_next) begin/end else if (1'b0) begin/" $$dir/rtl/reg_protocol.sv ;; \
	    no_boot_check) sed -i "s/end else if (boot_stale) begin/end else if (1'b0) begin/" $$dir/rtl/reg_protocol.sv ;; \
	    *) echo "mutant $$mutant: unknown"; exit 1 ;; \
	  esac; \
	  cmp -s rtl/reg_protocol.sv $$dir/rtl/reg_protocol.sv && { echo "mutant $$mutant: the fault was not planted"; exit 1; }; \
	  echo "mutant $$mutant: building"; \
	  $(TB_VERILATOR) $(TB_PARAMS) --top-module tb_top --Mdir $$dir/obj -o ../tb_top tb/tb.vlt $(TB_PRIMS) \
	    $(addprefix $$dir/,$(TB_RTL)) $(TB_SOURCES) tb/tb_exit.c > $$dir/build.log 2>&1 \
	    || { echo "mutant $$mutant: does not build"; tail -20 $$dir/build.log; exit 1; }; \
	  $$dir/tb_top +stimulus=$(TB_BUILD)/eth_protocol +out=$$dir +seed=$(SEED) +report_limit=1000 $(TB_ARGS) \
	    > $$dir/tb.log 2>&1; \
	  status=$$?; \
	  rules=$$(grep -c '^FAIL register answer to request' $$dir/tb.log); \
	  if [ $$status -eq 0 ] && grep -qE '^[0-9]+ passed, 0 failed$$' $$dir/tb.log; then \
	    echo "mutant $$mutant: not caught"; exit 1; \
	  fi; \
	  echo "mutant $$mutant: caught (exit $$status, $$(tail -n 1 $$dir/tb.log)), $$rules answers against the rules," \
	    "first: $$(grep -m1 '^FAIL' $$dir/tb.log)"; \

# PHASE SCAN SWEEP
# The phase_scan case once for every insertion offset below, on the left side
# in rising and on the right side in falling order, so each side sees every
# offset once. The runs share the tb_top build, TB_SCAN_JOBS at a time, and
# the summary fails on any run that fails, times out or leaves a log it cannot
# read, and on an offset list that covers less than a UI a side.
TB_SCAN_CASE    := phase_scan
TB_SCAN_OFFSETS := 0 255 510 765 1020 1275 1530 1785
TB_SCAN_JOBS    ?= 3
TB_SCAN_TIMEOUT := 3600
TB_SCAN_BUILD    = $(TB_BUILD)/$(TB_SCAN_CASE)/sweep_seed$(SEED)
TB_SCAN_SUMMARY := $(PYTHON) scripts/phase_scan_summary.py

.PHONY: tb-phase-scan tb-phase-scan-faults

tb-phase-scan: $(TB_BUILD)/verilator/tb_top
	@rm -rf $(TB_SCAN_BUILD)
	$(MODEL_RUN) -m l0sel stimulus tests/cases/$(TB_SCAN_CASE).json $(TB_SCAN_BUILD)/stimulus
	@offsets=($(TB_SCAN_OFFSETS)); count=$${#offsets[@]}; \
	for index in $${!offsets[@]}; do \
	  echo "$${offsets[$$index]} $${offsets[$$((count - 1 - index))]}"; \
	done | xargs -P $(TB_SCAN_JOBS) -L 1 sh -c 'dir=$(TB_SCAN_BUILD)/left$$0_right$$1; mkdir -p $$dir; \
	  timeout $(TB_SCAN_TIMEOUT) $(TB_BUILD)/verilator/tb_top +stimulus=$(TB_SCAN_BUILD)/stimulus +out=$$dir \
	    +seed=$(SEED) +link_insertion_ps_left=$$0 +link_insertion_ps_right=$$1 $(TB_ARGS) > $$dir/tb.log 2>&1; \
	  echo $$? > $$dir/status; echo "left $$0 ps, right $$1 ps: exit $$(cat $$dir/status), $$(tail -n 1 $$dir/tb.log)"'
	$(TB_SCAN_SUMMARY) --seed $(SEED) --offsets "$(TB_SCAN_OFFSETS)" --out $(TB_SCAN_BUILD)/summary.md $(TB_SCAN_BUILD)

# PHASE SCAN FAULTS
# The phase_scan case must fail on a copy of the RTL whose eye scan sets the
# tap 10 above the centre (off_centre), on one whose frame calibration skips
# the label swap, so that a relock can land the frame clock 1 UI later
# (relock_phase), and on a DELAYF model that drops the insertion offset
# (no_insertion), each with the failure it plants and a failing summary.
TB_SCAN_MUTANTS := off_centre relock_phase no_insertion
TB_SCAN_FAULTS  := $(TB_BUILD)/$(TB_SCAN_CASE)/faults

tb-phase-scan-faults:
	@for mutant in $(TB_SCAN_MUTANTS); do \
	  dir=$(TB_SCAN_FAULTS)/$$mutant; rm -rf $$dir; \
	  $(MODEL_RUN) -m l0sel stimulus tests/cases/$(TB_SCAN_CASE).json $$dir/stimulus > /dev/null \
	    || { echo "mutant $$mutant: no stimulus"; exit 1; }; \
	  for file in $(TB_RTL) $(TB_PRIMS); do mkdir -p $$dir/$$(dirname $$file); cp $$file $$dir/$$file; done; \
	  left=900; right=1350; \
	  case $$mutant in \
	    off_centre)   file=rtl/link_rx.sv; pattern='^FAIL eye link .* (is the eye scan result|lies within)'; \
	                  sed -i "s/assign centre    = 7'(edge_sum >> 1);/assign centre    = 7'((edge_sum >> 1) + 8'd10);/" $$dir/$$file ;; \
	    relock_phase) file=rtl/frame_phase_cal.sv; pattern='^FAIL latency (after the ttc start|of [0-9]+ data messages)'; \
	                  sed -i "s/swap_labels <= 1'b1;/swap_labels <= 1'b0;/" $$dir/$$file ;; \
	    no_insertion) file=sim/ecp5/DELAYF.sv; pattern='^FAIL eye link .* (is the eye scan result|lies within)'; \
	                  sed -i "s/arrival = now_fs() + insertion_fs + /arrival = now_fs() + /" $$dir/$$file ;; \
	    *) echo "mutant $$mutant: unknown"; exit 1 ;; \
	  esac; \
	  cmp -s $$file $$dir/$$file && { echo "mutant $$mutant: the fault was not planted"; exit 1; }; \
	  echo "mutant $$mutant: building"; \
	  $(TB_VERILATOR) $(TB_PARAMS) --top-module tb_top --Mdir $$dir/obj -o ../tb_top tb/tb.vlt \
	    $(addprefix $$dir/,$(TB_PRIMS)) $(addprefix $$dir/,$(TB_RTL)) $(TB_SOURCES) tb/tb_exit.c > $$dir/build.log 2>&1 \
	    || { echo "mutant $$mutant: does not build"; tail -20 $$dir/build.log; exit 1; }; \
	  run=$$dir/left$${left}_right$${right}; mkdir -p $$run; \
	  timeout $(TB_SCAN_TIMEOUT) $$dir/tb_top +stimulus=$$dir/stimulus +out=$$run +seed=$(SEED) \
	    +link_insertion_ps_left=$$left +link_insertion_ps_right=$$right +report_limit=1000000 $(TB_ARGS) > $$run/tb.log 2>&1; \
	  status=$$?; echo $$status > $$run/status; \
	  if [ $$status -eq 0 ] && grep -qE '^[0-9]+ passed, 0 failed$$' $$run/tb.log; then \
	    echo "mutant $$mutant: not caught"; exit 1; \
	  fi; \
	  hits=$$(grep -cE "$$pattern" $$run/tb.log); \
	  if [ $$hits -eq 0 ]; then echo "mutant $$mutant: fails, but not with the planted failure"; exit 1; fi; \
	  if $(TB_SCAN_SUMMARY) --seed $(SEED) --offsets "$$left $$right" --single $$run > $$run/summary.txt 2>&1; then \
	    echo "mutant $$mutant: the summary passes"; exit 1; \
	  fi; \
	  echo "mutant $$mutant: caught (exit $$status, $$(tail -n 1 $$run/tb.log)), $$hits planted failures, first:"; \
	  grep -m1 -E "$$pattern" $$run/tb.log; \
	done
