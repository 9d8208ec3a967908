# LINT
# Verilator lint of the whole RTL against the installed ECP5 black boxes.

YOSYS_SHARE := $(shell yosys-config --datdir 2>/dev/null)
ECP5_BB := $(YOSYS_SHARE)/ecp5/cells_bb.v
RTL_FILES = $(shell sed -e 's/#.*//' -e '/^\s*$$/d' rtl/files.f)

.PHONY: lint
lint: rtl/files.f
	@test -f "$(ECP5_BB)" || { echo "lint: ECP5 black boxes not found ($(ECP5_BB))"; exit 1; }
	@mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall --top-module board_top --timescale 1ns/1fs \
	  tests/lint/waivers.vlt $(ECP5_BB) $(RTL_FILES) 2>&1 | tee $(BUILD)/lint/lint.log; \
	  test $${PIPESTATUS[0]} -eq 0
