# Selection board: build, test and sign-off targets.

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build

include $(sort $(wildcard mk/*.mk))

.PHONY: help test tb-smoke tb-smoke-icarus tb-cases mutation full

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
	$(MAKE) tb-icarus CASE=smoke

TB_CASES := smoke orbit errors resets ttc_loss no_tables

tb-cases:
	@failed=0; for case in $(TB_CASES); do \
	  $(MAKE) --no-print-directory tb-verilator CASE=$$case > $(BUILD)/tb/$$case.out 2>&1 || failed=1; \
	  echo "$$case: $$(tail -n 1 $(BUILD)/tb/$$case/verilator/tb.log)"; \
	done; test $$failed -eq 0

mutation:
	python3 tests/mutation/mutate.py run --build $(abspath $(BUILD))/mutation

full: flow-full ooc-sel ooc-core tb-cases model coverage tb-netlist link-training
