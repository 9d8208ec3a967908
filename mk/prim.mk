# PRIMITIVE MODELS

BUILD ?= build
PRIM_BUILD := $(BUILD)/prim
PRIM_MODELS := $(sort $(wildcard sim/ecp5/*.sv))
PRIM_SUPPORT := tests/prim/clock_probe.sv tests/prim/prim_check.svh
PRIM_TESTS := $(patsubst tests/prim/tb_%.sv,%,$(sort $(wildcard tests/prim/tb_*.sv)))
PRIM_SEED ?= 1
PRIM_JOBS ?= 1

PRIM_VERILATOR := $(foreach test,$(PRIM_TESTS),$(PRIM_BUILD)/verilator/tb_$(test))
PRIM_ICARUS := $(foreach test,$(PRIM_TESTS),$(PRIM_BUILD)/icarus/tb_$(test).vvp)

# The DP16KD test runs the yosys netlist of ram_shapes beside its RTL. Every
# cell of the netlist except DP16KD is flattened into plain logic through
# yosys's own simulation library, so only the block RAMs use our model.
PRIM_NETLIST := $(PRIM_BUILD)/ram_shapes_netlist.v
PRIM_EXTRA_tb_dp16kd := tests/prim/ram_shapes.sv $(PRIM_NETLIST)

.PHONY: prim-test prim-build

prim-build: $(PRIM_VERILATOR) $(PRIM_ICARUS)

$(PRIM_NETLIST): tests/prim/ram_shapes.sv
	@mkdir -p $(dir $@)
	yosys -q -l $(PRIM_BUILD)/ram_shapes_synth.log -p "read_slang --unroll-limit=20000 $<; synth_ecp5 -top ram_shapes; \
	  rename ram_shapes ram_shapes_netlist; write_verilog -noattr $(PRIM_BUILD)/ram_shapes_synth.v"
	yosys -q -l $(PRIM_BUILD)/ram_shapes_flat.log -p "read_verilog $(PRIM_BUILD)/ram_shapes_synth.v; \
	  read_verilog -DNO_INCLUDES +/ecp5/cells_sim.v; hierarchy -top ram_shapes_netlist; \
	  flatten; proc; opt_clean; write_verilog -noattr $@"

$(PRIM_BUILD)/verilator/tb_dp16kd $(PRIM_BUILD)/icarus/tb_dp16kd.vvp: $(PRIM_EXTRA_tb_dp16kd)

$(PRIM_BUILD)/verilator/%: tests/prim/%.sv $(PRIM_MODELS) $(PRIM_SUPPORT)
	@mkdir -p $(dir $@)
	verilator --binary --timing -j $(PRIM_JOBS) --top-module $* -Itests/prim \
	  --Mdir $@.obj -o ../$* $(PRIM_MODELS) tests/prim/clock_probe.sv $(PRIM_EXTRA_$*) $< \
	  > $@.log 2>&1 || { cat $@.log; exit 1; }

$(PRIM_BUILD)/icarus/%.vvp: tests/prim/%.sv $(PRIM_MODELS) $(PRIM_SUPPORT)
	@mkdir -p $(dir $@)
	iverilog -g2012 -Itests/prim -s $* -o $@ $(PRIM_MODELS) tests/prim/clock_probe.sv $(PRIM_EXTRA_$*) $<

prim-test: prim-build
	bash tests/prim/run.sh $(PRIM_BUILD) $(PRIM_SEED)

# SPEED RUN
.PHONY: prim-bench

$(PRIM_BUILD)/verilator/bench_links: tests/prim/bench_links.sv $(PRIM_MODELS)
	@mkdir -p $(dir $@)
	verilator --binary --timing -O3 -j $(PRIM_JOBS) --top-module bench_links \
	  --Mdir $@.obj -o ../bench_links $(PRIM_MODELS) $< > $@.log 2>&1 || { cat $@.log; exit 1; }

prim-bench: $(PRIM_BUILD)/verilator/bench_links
	/usr/bin/time -f "%e s elapsed, %M kB" $< +seed=$(PRIM_SEED)
