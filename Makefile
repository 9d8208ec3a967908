# Selection board: build, test and sign-off targets.

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build

include $(sort $(wildcard mk/*.mk))

.PHONY: packages help test tb-smoke tb-smoke-icarus tb-cases tb-ci-cases tb-fallback mutation full

help:
	@echo "make test      the CI checks: lint, model, units, top-level smoke test, synthesis and packing, planted faults"
	@echo "make lint      Verilator lint of all RTL"
	@echo "make model     Murphi models of the register protocol (outside CI)"
	@echo "make full      full-size runs: four-seed place and route, crossing check, out-of-context, all testbench cases"

test:
	BUILD=$(BUILD) scripts/run_checks.sh

tb-smoke:
	$(MAKE) tb-verilator CASE=smoke

# The four-state run: Icarus, with the unknown-output check of the testbench
tb-smoke-icarus:
	$(MAKE) tb-icarus CASE=smoke_port

TB_CASES := smoke smoke_port orbit errors resets ttc_loss no_tables readout_short burst depth readout_reset histogram spy \
            latency_worst latency_best side_loss registers link_disable eth_protocol histogram_port spy_port phase_scan \
            ttc_loss_commands side_scan first_accept_30_160 first_accept_30_20 first_accept_31_160 first_accept_31_20 \
            first_accept_32_160 first_accept_32_20 first_accept_33_160 first_accept_33_20 core_scan_accepts
TB_LONG_CASES := readout spy_full spy_eth

# The CI cases share one Verilator build and run side by side.
TB_CI_CASES := smoke readout_short burst depth readout_reset

# The smoke case on the fallback image, in a build folder of its own
tb-fallback:
	$(MAKE) --no-print-directory BUILD=$(BUILD)/fallback TB_PARAMS=-GIMAGE_FALLBACK=1 tb-verilator CASE=smoke_port

tb-ci-cases:
	$(MAKE) --no-print-directory $(BUILD)/tb/verilator/tb_top
	@mkdir -p $(BUILD)/tb
	@for case in $(TB_CI_CASES); do \
	  ( $(MAKE) --no-print-directory tb-verilator CASE=$$case > $(BUILD)/tb/$$case.out 2>&1; \
	    echo $$? > $(BUILD)/tb/$$case.status ) & \
	done; wait; failed=0; \
	for case in $(TB_CI_CASES); do \
	  echo "$$case: exit $$(cat $(BUILD)/tb/$$case.status), $$(tail -n 1 $(BUILD)/tb/$$case/verilator/tb.log 2>/dev/null)"; \
	  test "$$(cat $(BUILD)/tb/$$case.status)" = 0 || failed=1; \
	done; test $$failed -eq 0

tb-cases:
	@failed=0; for case in $(TB_CASES); do \
	  $(MAKE) --no-print-directory tb-verilator CASE=$$case > $(BUILD)/tb/$$case.out 2>&1 || failed=1; \
	  echo "$$case: $$(tail -n 1 $(BUILD)/tb/$$case/verilator/tb.log)"; \
	done; test $$failed -eq 0

packages:
	scripts/install_packages.sh

mutation:
	python3 tests/mutation/mutate.py run --build $(abspath $(BUILD))/mutation

full: packages flow-full ooc-sel ooc-core tb-cases tb-phase-scan model coverage coverage-selftest tb-netlist link-training
