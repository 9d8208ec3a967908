# TOP-LEVEL TESTBENCH
# make tb-verilator CASE=name, make tb-icarus CASE=name, make tb-selftest

TB_BUILD := $(BUILD)/tb
TB_JOBS ?= 4
SEED ?= 1
TB_ARGS ?=
TB_PARAMS ?=

TB_PRIMS := $(sort $(wildcard sim/ecp5/*.sv))
TB_RTL = $(shell sed -e 's/#.*//' -e '/^\s*$$/d' rtl/files.f)
TB_SOURCES := tb/tb_pkg.sv tb/pair_tx.sv tb/message_rx.sv tb/readout_rx.sv tb/eth_host.sv tb/flash_model.sv tb/tb_top.sv
TB_HEADERS := tb/tb_paths.svh tb/tb.vlt tb/tb_exit.c

# Verilator stops on lint warnings by default; the RTL is linted by make lint.
TB_VERILATOR := verilator --binary --timing --timescale 1ns/1fs -Wno-fatal -j $(TB_JOBS) -Itb

.PHONY: tb-verilator tb-icarus tb-build tb-selftest

# BUILDS
$(TB_BUILD)/verilator/tb_top: $(TB_PRIMS) $(TB_RTL) rtl/files.f $(TB_SOURCES) $(TB_HEADERS)
	@mkdir -p $(dir $@)
	$(TB_VERILATOR) $(TB_PARAMS) --top-module tb_top --Mdir $(TB_BUILD)/verilator/obj -o ../tb_top \
	  tb/tb.vlt $(TB_PRIMS) $(TB_RTL) $(TB_SOURCES) tb/tb_exit.c > $@.log 2>&1 || { cat $@.log; exit 1; }

$(TB_BUILD)/icarus/tb_exit.vpi: tb/tb_exit.c
	@mkdir -p $(dir $@)
	cd $(dir $@) && iverilog-vpi -DTB_EXIT_VPI $(abspath $<) > tb_exit.log 2>&1 || { cat tb_exit.log; exit 1; }

$(TB_BUILD)/icarus/tb_top.vvp: $(TB_PRIMS) $(TB_RTL) rtl/files.f $(TB_SOURCES) tb/tb_paths.svh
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
	$(TB_VERILATOR) --top-module tb_top --Mdir $(TB_SELF)/verilator/mock -o ../tb_mock \
	  tb/tb.vlt rtl/board_pkg.sv tb/tb_pkg.sv tb/pair_tx.sv tb/message_rx.sv tb/readout_rx.sv tb/eth_host.sv \
	  tb/flash_model.sv $(TB_MOCK) tb/tb_top.sv tb/tb_exit.c > $@.log 2>&1 || { cat $@.log; exit 1; }

$(TB_SELF)/verilator/tx_check: $(TB_TX_SOURCES) $(TB_HEADERS)
	@mkdir -p $(dir $@)
	$(TB_VERILATOR) --top-module tx_check --Mdir $(TB_SELF)/verilator/tx -o ../tx_check \
	  tb/tb.vlt $(TB_TX_SOURCES) tb/tb_exit.c > $@.log 2>&1 || { cat $@.log; exit 1; }

$(TB_SELF)/icarus/tb_mock.vvp: rtl/board_pkg.sv $(TB_SOURCES) tb/tb_paths.svh $(TB_MOCK)
	@mkdir -p $(dir $@)
	iverilog -g2012 -Itb -s tb_top -o $@ rtl/board_pkg.sv tb/tb_pkg.sv tb/pair_tx.sv tb/message_rx.sv \
	  tb/readout_rx.sv tb/eth_host.sv tb/flash_model.sv $(TB_MOCK) tb/tb_top.sv

$(TB_SELF)/icarus/tx_check.vvp: $(TB_TX_SOURCES)
	@mkdir -p $(dir $@)
	iverilog -g2012 -Itb -s tx_check -o $@ $(TB_TX_SOURCES)

PYTHON ?= python3

tb-selftest: $(TB_SELF)/verilator/tb_mock $(TB_SELF)/verilator/tx_check $(TB_SELF)/icarus/tb_mock.vvp \
             $(TB_SELF)/icarus/tx_check.vvp $(TB_BUILD)/icarus/tb_exit.vpi
	$(PYTHON) tests/tb/selftest.py --build $(TB_SELF) --vpi $(TB_BUILD)/icarus
