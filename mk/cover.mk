# LINE COVERAGE AND NETLIST SMOKE TEST
# make coverage, make tb-netlist

COVER_BUILD := $(BUILD)/cover
COVER_TARGET ?= 90
COVER_JOBS ?= 2
COVER_UNCOUNTABLE ?= tests/cover/uncountable.txt

# Every case of TB_CASES in the Makefile, so that a new case is merged
# without an edit here. TB_CASES is set after this file is read, so both
# lists stay recursive.
COVER_CASES ?= $(TB_CASES)
COVER_DATA = $(foreach case,$(COVER_CASES),$(COVER_BUILD)/cases/$(case)/coverage.dat)

.PHONY: coverage coverage-build coverage-report coverage-selftest tb-netlist

# The lists of tb.mk are read after this file, so prerequisites that use
# them are expanded a second time.
.SECONDEXPANSION:

# COVERAGE BUILD
# tb_exit leaves through exit(), so the coverage build links its own tb_exit
# that writes the coverage file first.
$(COVER_BUILD)/verilator/tb_top: $$(TB_PRIMS) $$(TB_RTL) rtl/files.f $$(TB_SOURCES) $$(TB_HEADERS) tests/cover/tb_exit_cover.cpp
	@mkdir -p $(dir $@)
	verilator --binary --timing --timescale 1ns/1fs -Wno-fatal -j $(COVER_JOBS) -Itb --coverage-line \
	  --top-module tb_top --Mdir $(COVER_BUILD)/verilator/obj -o ../tb_top \
	  tb/tb.vlt $(TB_PRIMS) $(TB_RTL) $(TB_SOURCES) tests/cover/tb_exit_cover.cpp > $@.log 2>&1 || { cat $@.log; exit 1; }

coverage-build: $(COVER_BUILD)/verilator/tb_top

# CASES
# A failing case still leaves its data, and its status goes to the report.
$(COVER_BUILD)/cases/%/coverage.dat: $(COVER_BUILD)/verilator/tb_top tests/cases/%.json $(wildcard model/l0sel/*.py)
	@rm -f $@ $(@D)/status
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory tb-stimulus CASE=$*
	$(COVER_BUILD)/verilator/tb_top +stimulus=$(TB_BUILD)/$* +out=$(@D) +seed=$(SEED) \
	  +verilator+coverage+file+$@ $(TB_ARGS) > $(@D)/tb.log 2>&1; echo $$? > $(@D)/status
	@tail -n 1 $(@D)/tb.log
	@test -s $@ || { echo "$*: no coverage data written"; exit 1; }

# LINES OF EVERY RTL FILE
# Built with line coverage and never run, so that a file the testbench does
# not reach still counts with all its lines.
COVER_ALL_RTL = $(TB_RTL) $(filter-out $(TB_RTL),$(wildcard rtl/*.sv))

$(COVER_BUILD)/lines/stamp: $$(TB_PRIMS) $(wildcard rtl/*.sv) rtl/files.f
	@rm -rf $(@D) && mkdir -p $(@D)
	verilator --cc --timing --coverage-line --timescale 1ns/1fs -Wno-fatal -Wno-MULTITOP --Mdir $(@D) \
	  $(TB_PRIMS) $(COVER_ALL_RTL) > $(@D)/verilator.log 2>&1 || { cat $(@D)/verilator.log; exit 1; }
	@touch $@

# REPORT
COVER_COMMIT ?= $(shell git rev-parse --short HEAD 2>/dev/null)$(shell git status --porcelain -- rtl tb 2>/dev/null | grep -q . && echo ' with local changes in rtl/ or tb/')

coverage: $$(COVER_DATA) $(COVER_BUILD)/lines/stamp
	@$(MAKE) --no-print-directory coverage-report

# The report step reads only what the cases left, so a data file that is
# missing here fails the report instead of being made again.
coverage-report:
	@test -n "$(COVER_COMMIT)" || { echo "coverage: no commit found, give COVER_COMMIT"; exit 1; }
	@test -n "$(strip $(COVER_CASES))" || { echo "coverage: no case given"; exit 1; }
	@missing=0; for case in $(COVER_CASES); do \
	  dir=$(COVER_BUILD)/cases/$$case; \
	  test -s $$dir/coverage.dat || { echo "coverage: $$case left no coverage data ($$dir/coverage.dat)"; missing=1; }; \
	  test -s $$dir/status || { echo "coverage: $$case left no exit status ($$dir/status)"; missing=1; }; \
	done; test $$missing -eq 0
	@test -f $(COVER_BUILD)/lines/stamp || { echo "coverage: no line model in $(COVER_BUILD)/lines"; exit 1; }
	$(PYTHON) tests/cover/coverage_report.py --check-data --data $(COVER_DATA)
	verilator_coverage --write $(COVER_BUILD)/merged.dat $(COVER_DATA)
	verilator_coverage --write-info $(COVER_BUILD)/merged.info $(COVER_BUILD)/merged.dat
	$(PYTHON) tests/cover/coverage_report.py --info $(COVER_BUILD)/merged.info --lines-model $(COVER_BUILD)/lines \
	  --tb-model $(COVER_BUILD)/verilator/obj \
	  --cases $(foreach case,$(COVER_CASES),$(case)=$$(cat $(COVER_BUILD)/cases/$(case)/status)) \
	  --data $(COVER_DATA) --uncountable $(COVER_UNCOUNTABLE) \
	  --commit "$(COVER_COMMIT)" --target $(COVER_TARGET) \
	  --out $(COVER_BUILD)/coverage.txt --details $(COVER_BUILD)/uncovered.txt

# REPORT SELF-TEST
# Planted faults in copies of the case results, each of which must fail the
# report with its own message. It needs the results but not a passing
# report, so it waits for the data only.
coverage-selftest: $$(COVER_DATA) $(COVER_BUILD)/lines/stamp
	$(PYTHON) tests/cover/selftest.py --cover-build $(COVER_BUILD) --cases $(COVER_CASES)

# NETLIST SMOKE TEST
# The logic is mapped to ECP5 cells and simulated with the cell models that
# come with yosys. cells_sim.v also declares DP16KD as a blackbox, which
# clashes with the model in sim/ecp5, so only the files it includes are read.
NETLIST_BUILD := $(COVER_BUILD)/netlist
NETLIST_CASE ?= smoke_port
YOSYS_CELLS := $(shell yosys-config --datdir)/ecp5
NETLIST_CELLS := $(YOSYS_CELLS)/common_sim.vh $(YOSYS_CELLS)/ccu2c_sim.vh

$(NETLIST_BUILD)/board_top.v: $$(TB_RTL) rtl/files.f tests/netlist/netlist.tcl tests/netlist/force_buffer.v
	@mkdir -p $(@D)
	NETLIST_TOP=board_top NETLIST_FILES=rtl/files.f NETLIST_OUT=$@ TMPDIR=/tmp \
	  yosys -q -l $(@D)/synth.log -c tests/netlist/netlist.tcl

# The netlist model is compiled at -O0, one file at a time. Grouped into one
# file at -Os, it was still compiling after 8 minutes, against 3 minutes for
# the whole model this way on two jobs.
$(NETLIST_BUILD)/verilator/tb_top: $(NETLIST_BUILD)/board_top.v $$(TB_PRIMS) $$(TB_SOURCES) $$(TB_HEADERS)
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1fs -Wno-fatal -j $(COVER_JOBS) -Itb -I$(YOSYS_CELLS) -DTB_NO_FLASH_MODEL -DTB_NETLIST \
	  --output-groups 0 -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
	  --top-module tb_top --Mdir $(NETLIST_BUILD)/verilator/obj -o ../tb_top \
	  tb/tb.vlt $(TB_PRIMS) $(NETLIST_CELLS) $(NETLIST_BUILD)/board_top.v \
	  $$(grep -l '^package' $(TB_RTL)) $(TB_SOURCES) \
	  tb/tb_exit.c > $@.log 2>&1 || { cat $@.log; exit 1; }

# Only the pass line of the testbench counts, with a clean exit.
tb-netlist: $(NETLIST_BUILD)/verilator/tb_top
	$(MAKE) --no-print-directory tb-stimulus CASE=$(NETLIST_CASE)
	@mkdir -p $(NETLIST_BUILD)/$(NETLIST_CASE)
	$(NETLIST_BUILD)/verilator/tb_top +stimulus=$(TB_BUILD)/$(NETLIST_CASE) +out=$(NETLIST_BUILD)/$(NETLIST_CASE) \
	  +seed=$(SEED) $(TB_ARGS) > $(NETLIST_BUILD)/$(NETLIST_CASE)/tb.log 2>&1; echo $$? > $(NETLIST_BUILD)/$(NETLIST_CASE)/status
	@echo "exit status $$(cat $(NETLIST_BUILD)/$(NETLIST_CASE)/status): $$(tail -n 1 $(NETLIST_BUILD)/$(NETLIST_CASE)/tb.log)"
	@test "$$(cat $(NETLIST_BUILD)/$(NETLIST_CASE)/status)" = 0
	@tail -n 1 $(NETLIST_BUILD)/$(NETLIST_CASE)/tb.log | grep -Eq '^[1-9][0-9]* passed, 0 failed$$'
