# FLOW
# A stage reruns when the content key of its inputs changes, never on dates alone.

FLOW_DIR    ?= $(BUILD)/flow
FLOW_TOP    ?= board_top
FLOW_PARAMS ?=
FLOW_FILES  ?= rtl/files.f
FLOW_LPF    ?= constraints/board.lpf
FLOW_CLOCKS := flow/clocks.tsv
FLOW_PY     := python3
FLOW_DEVICE := --85k --package CABGA381 --speed 8
FLOW_KEY     = $(FLOW_PY) scripts/flow_key.py

YOSYS_VERSION   := $(shell yosys -V 2>/dev/null)
NEXTPNR_VERSION := $(subst ",,$(shell nextpnr-ecp5 --version 2>&1))

.PHONY: synth pack pnr pnr-seeds signoff cdc-check ooc bitstream ci-synth flow-full pins pins-check flow-selftest FORCE
FORCE:

# PINS
pins:
	$(FLOW_PY) scripts/pinplan.py

pins-check:
	$(FLOW_PY) scripts/pinplan.py --verify

# SYNTHESIS
SYNTH_DIR  := $(FLOW_DIR)/synth
SYNTH_JSON := $(SYNTH_DIR)/$(FLOW_TOP).json

$(SYNTH_DIR)/key: FORCE
	@test -f $(FLOW_FILES) || { echo "synth: $(FLOW_FILES) is missing"; exit 1; }
	@$(FLOW_KEY) $@ --file-list $(FLOW_FILES) --files flow/synth.tcl \
	  --settings "$(FLOW_TOP) $(FLOW_PARAMS) | $(YOSYS_VERSION)"

$(SYNTH_JSON): $(SYNTH_DIR)/key
	@rm -f $@
	FLOW_TOP=$(FLOW_TOP) FLOW_FILES=$(FLOW_FILES) FLOW_OUT=$(SYNTH_DIR) FLOW_PARAMS="$(FLOW_PARAMS)" \
	  yosys -q -l $(SYNTH_DIR)/synth.log -c flow/synth.tcl
	$(FLOW_PY) scripts/report_flow.py synth --netlist $@ --out $(SYNTH_DIR)/summary.txt

synth: $(SYNTH_JSON)

# PACKING
PACK_DIR := $(FLOW_DIR)/pack

$(PACK_DIR)/key: $(SYNTH_JSON) FORCE
	@$(FLOW_KEY) $@ --files $(SYNTH_JSON) $(FLOW_LPF) --settings "$(FLOW_DEVICE) | $(NEXTPNR_VERSION)"

$(PACK_DIR)/pack.json: $(PACK_DIR)/key
	@rm -f $@
	nextpnr-ecp5 $(FLOW_DEVICE) --json $(SYNTH_JSON) --lpf $(FLOW_LPF) --pack-only \
	  --report $@ -l $(PACK_DIR)/pack.log --quiet
	$(FLOW_PY) scripts/report_flow.py pack --log $(PACK_DIR)/pack.log --report $@ \
	  --out $(PACK_DIR)/summary.txt

pack: $(PACK_DIR)/pack.json

ci-synth: pins-check pack

# PLACE AND ROUTE
# The first seed is the committed one. nextpnr runs on one thread, so the four
# seeds run side by side. The static placer routes a full-size netlist in half the
# time of the default one or less (runs/prototype-full-size.md).
PNR_SEED        := 1
PNR_OTHER_SEEDS ?= 2 3 4
PNR_SEEDS       := $(PNR_SEED) $(PNR_OTHER_SEEDS)
PNR_OPTIONS     := --placer static
PNR_TIMEOUT     := 4h
PNR_DIR         := $(FLOW_DIR)/pnr

# Regions for the placer, applied by flow/floorplan.py before placement; set
# PNR_FLOORPLAN empty to place without them.
PNR_FLOORPLAN   ?= flow/floorplan.tsv
PNR_PRE_PLACE    = $(if $(PNR_FLOORPLAN),--pre-place $(abspath flow/floorplan.py))

$(PNR_DIR)/seed%/key: $(SYNTH_JSON) FORCE
	@$(FLOW_KEY) $@ --files $(SYNTH_JSON) $(FLOW_LPF) $(if $(PNR_FLOORPLAN),flow/floorplan.py $(PNR_FLOORPLAN)) \
	  --settings "$(FLOW_DEVICE) $(PNR_OPTIONS) --seed $* | $(NEXTPNR_VERSION)"

# A seed that fails timing or crashes still leaves its log and exit status; the
# sign-off report judges it, so this rule does not stop the other seeds.
$(PNR_DIR)/seed%/status: $(PNR_DIR)/seed%/key
	@cd $(@D) && rm -f status report.json routed.json routed.sdf board.config placement.png
	@echo "pnr: seed $* in $(@D)"
	@cd $(@D) && export FLOW_FLOORPLAN=$(abspath $(PNR_FLOORPLAN)) && TIMEFORMAT=%R; \
	  { time timeout $(PNR_TIMEOUT) nextpnr-ecp5 $(FLOW_DEVICE) \
	  --json $(abspath $(SYNTH_JSON)) --lpf $(abspath $(FLOW_LPF)) --seed $* $(PNR_OPTIONS) $(PNR_PRE_PLACE) \
	  --report report.json --detailed-timing-report --sdf routed.sdf --write routed.json \
	  --textcfg board.config -l pnr.log --quiet > nextpnr.out 2>&1; echo $$? > exit_code; } 2> runtime
	@mv $(@D)/exit_code $@

PNR_STATUS := $(addprefix $(PNR_DIR)/seed,$(addsuffix /status,$(PNR_SEEDS)))
COMMITTED  := $(PNR_DIR)/seed$(PNR_SEED)

pnr-seeds: $(PNR_STATUS)

# VERDICTS
# Each check of a routed image leaves its exit status in a verdict file, which
# bitstream reads. The checks rerun whenever a verdict is asked for, so a
# verdict never belongs to an older layout, and the file is removed first so
# that a check that dies leaves none.
SIGNOFF_VERDICT := $(PNR_DIR)/signoff.status
CDC_DIR         := $(FLOW_DIR)/cdc
CDC_VERDICT     := $(CDC_DIR)/status
IO_TIMING_DIR   := $(FLOW_DIR)/io-timing
IO_VERDICT      := $(IO_TIMING_DIR)/status
VERDICTS        := $(SIGNOFF_VERDICT) $(CDC_VERDICT) $(IO_VERDICT)

# SIGN-OFF REPORT
$(SIGNOFF_VERDICT): FORCE
	@rm -f $@
	+$(MAKE) --no-print-directory -j$(words $(PNR_SEEDS)) pnr-seeds
	$(FLOW_PY) scripts/report_flow.py pnr --clocks $(FLOW_CLOCKS) --committed $(PNR_SEED) \
	  --out $(PNR_DIR)/signoff.md $(addprefix $(PNR_DIR)/seed,$(PNR_SEEDS)); echo $$? > $@

# The picture comes after the sign-off report so that the report is written even when it fails.
pnr: $(SIGNOFF_VERDICT)
	$(FLOW_PY) scripts/report_placement.py --routed $(COMMITTED)/routed.json \
	  --out $(COMMITTED)/placement.png --title "$(FLOW_TOP), seed $(PNR_SEED)"
	@test "$$(cat $<)" = 0 || { echo "pnr: sign-off fails, see $(PNR_DIR)/signoff.md"; exit 1; }

signoff: pnr

# CLOCK CROSSINGS
# The sign-off comes first because it routes every seed side by side.
$(CDC_VERDICT): $(SIGNOFF_VERDICT)
	@rm -f $@
	$(FLOW_PY) scripts/cdc_check.py --routed $(COMMITTED)/routed.json \
	  --sdf $(COMMITTED)/routed.sdf --report $(COMMITTED)/report.json \
	  --netlist $(SYNTH_JSON) --clocks $(FLOW_CLOCKS) --out $(CDC_DIR); echo $$? > $@

cdc-check: $(CDC_VERDICT)
	@test "$$(cat $<)" = 0 || { echo "cdc-check: crossing check fails, see $(CDC_DIR)/crossings.txt"; exit 1; }

# I/O TIMING
# Routed pad paths of the committed seed against the budget tables of the interface note.
# IO_TIMING_PORTS limits the check to the ports of a reduced design.
IO_TIMING_DOC   := doc/interface.rst
IO_TIMING_PORTS ?=

.PHONY: io-timing

$(IO_VERDICT): $(SIGNOFF_VERDICT)
	@rm -f $@
	$(FLOW_PY) scripts/io_timing.py --routed $(COMMITTED)/routed.json \
	  --sdf $(COMMITTED)/routed.sdf --doc $(IO_TIMING_DOC) --clocks $(FLOW_CLOCKS) \
	  $(if $(IO_TIMING_PORTS),--ports '$(IO_TIMING_PORTS)') --out $(IO_TIMING_DIR); echo $$? > $@

io-timing: $(IO_VERDICT)
	@test "$$(cat $<)" = 0 || { echo "io-timing: I/O timing check fails, see $(IO_TIMING_DIR)"; exit 1; }

# OUT OF CONTEXT
# unit:MHz, about a third above the unit's clock (core 120.24, frame 80.16)
OOC_UNITS := selection:160 link_rx:107 link_slice:160 select_side:160 select_middle:160
OOC_DIR   := $(FLOW_DIR)/ooc
ooc_mhz    = $(word 2,$(subst :, ,$(filter $(1):%,$(OOC_UNITS))))

$(OOC_DIR)/%/key: FORCE
	@test -n "$(call ooc_mhz,$*)" || { echo "ooc: no unit $* (units: $(OOC_UNITS))"; exit 1; }
	@$(FLOW_KEY) $@ --file-list $(FLOW_FILES) --files flow/synth.tcl \
	  --settings "$* $(call ooc_mhz,$*) $(FLOW_DEVICE) $(PNR_OPTIONS) --seed $(PNR_SEED) | $(YOSYS_VERSION) | $(NEXTPNR_VERSION)"

$(OOC_DIR)/%/summary.txt: $(OOC_DIR)/%/key
	@rm -f $@ $(@D)/report.json
	FLOW_TOP=$* FLOW_FILES=$(FLOW_FILES) FLOW_OUT=$(@D) yosys -q -l $(@D)/synth.log -c flow/synth.tcl
	cd $(@D) && TIMEFORMAT=%R; { time timeout $(PNR_TIMEOUT) nextpnr-ecp5 $(FLOW_DEVICE) --out-of-context --json $*.json \
	  --freq $(call ooc_mhz,$*) --seed $(PNR_SEED) $(PNR_OPTIONS) --report report.json -l pnr.log --quiet \
	  > nextpnr.out 2>&1; echo $$? > exit_code; } 2> runtime
	$(FLOW_PY) scripts/report_flow.py ooc --dir $(@D) --unit $* --target $(call ooc_mhz,$*) --out $@

ooc-%: $(OOC_DIR)/%/summary.txt
	@cat $<

ooc: $(addprefix ooc-,$(foreach unit,$(OOC_UNITS),$(firstword $(subst :, ,$(unit)))))

# BITSTREAM
BITSTREAM_DIR := $(FLOW_DIR)/bitstream

# A missing or failing verdict stops the packing and leaves no bitstream.
bitstream: $(VERDICTS)
	@rm -f $(BITSTREAM_DIR)/$(FLOW_TOP).bit
	@for verdict in $(VERDICTS); do \
	  test "$$(cat $$verdict 2>/dev/null)" = 0 || { echo "bitstream: $$verdict is missing or not 0"; exit 1; }; \
	done
	@test "$$(cat $(COMMITTED)/status)" = 0 || { echo "bitstream: seed $(PNR_SEED) did not route cleanly"; exit 1; }
	@mkdir -p $(BITSTREAM_DIR)
	ecppack --compress --input $(COMMITTED)/board.config --bit $(BITSTREAM_DIR)/$(FLOW_TOP).bit

# FALLBACK IMAGE AND FLASH FILE
# The fallback image is the same design with IMAGE_FALLBACK set, placed and
# routed on the same seeds in a folder of its own, and it is packed only
# when it passes the same sign-off report, crossing check and I/O timing
# check as the field image. The flash file has the field image at the boot
# address, the fallback image at the golden address and the jump to it at
# the end of the flash.
FALLBACK_DIR      := $(BUILD)/flow-fallback
FALLBACK_VERDICTS := $(patsubst $(FLOW_DIR)/%,$(FALLBACK_DIR)/%,$(VERDICTS))
FLASH_MBIT        := 128
FLASH_GOLDEN      := 0x400000
FLASH_SPARE       := 0x800000

.PHONY: fallback flash-image

fallback:
	+$(MAKE) --no-print-directory FLOW_DIR=$(FALLBACK_DIR) FLOW_PARAMS="-G IMAGE_FALLBACK=1" bitstream

flash-image: bitstream fallback
	@rm -f $(FLOW_DIR)/flash/board_flash.bin
	@for verdict in $(VERDICTS) $(FALLBACK_VERDICTS); do \
	  test "$$(cat $$verdict 2>/dev/null)" = 0 || { echo "flash-image: $$verdict is missing or not 0"; exit 1; }; \
	done
	@mkdir -p $(FLOW_DIR)/flash
	set -o pipefail; $(FLOW_PY) scripts/flash_image.py --field $(BITSTREAM_DIR)/$(FLOW_TOP).bit \
	  --fallback $(FALLBACK_DIR)/bitstream/$(FLOW_TOP).bit --flash-mbit $(FLASH_MBIT) \
	  --golden $(FLASH_GOLDEN) --spare $(FLASH_SPARE) --out $(FLOW_DIR)/flash/board_flash.bin \
	  | tee $(FLOW_DIR)/flash/layout.txt

flow-full: pnr cdc-check io-timing ooc bitstream flash-image

.PRECIOUS: $(PNR_DIR)/seed%/key $(PNR_DIR)/seed%/status $(OOC_DIR)/%/key $(OOC_DIR)/%/summary.txt

# SELF TEST
flow-selftest:
	bash scripts/flow_selftest.sh $(FLOW_DIR)/selftest

# USE PER UNIT
# A second synthesis that keeps the hierarchy, only for the table of use per
# unit beside the estimates; the flattened netlist is the one that is placed.
UNITS_DIR := $(FLOW_DIR)/units

.PHONY: unit-use

unit-use:
	@mkdir -p $(UNITS_DIR)
	yosys -q -l $(UNITS_DIR)/synth.log -p "read_slang --top $(FLOW_TOP) -f $(FLOW_FILES) \
	  -v $$(yosys-config --datdir)/ecp5/cells_bb.v --empty-blackboxes --best-effort-hierarchy; hierarchy -check -top $(FLOW_TOP); \
	  synth_ecp5 -noflatten -top $(FLOW_TOP) -json $(UNITS_DIR)/$(FLOW_TOP).json"
	$(FLOW_PY) scripts/unit_use.py --netlist $(UNITS_DIR)/$(FLOW_TOP).json --out $(UNITS_DIR)/unit_use.md
