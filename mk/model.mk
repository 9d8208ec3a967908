# REFERENCE MODEL
PYTHON ?= python3
MODEL_RUN := PYTHONDONTWRITEBYTECODE=1 PYTHONPATH=model $(PYTHON)
CASE ?= smoke
SIZES ?=
HOURS ?= 1

.PHONY: model-test model-flipcheck model-occupancy tb-stimulus tb-stimulus-all

model-test:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/tests/run.py

# Every test once more with one hand-written expectation perturbed; each must fail.
model-flipcheck:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/tests/run.py --flip-each

model-occupancy:
	@mkdir -p $(BUILD)/model
	$(MODEL_RUN) -m l0sel occupancy --hours $(HOURS) --jobs 3 --out $(BUILD)/model/occupancy.txt

tb-stimulus:
	@test -f tests/cases/$(CASE).json || { echo "tb-stimulus: no scenario tests/cases/$(CASE).json"; exit 1; }
	$(MODEL_RUN) -m l0sel stimulus tests/cases/$(CASE).json $(BUILD)/tb/$(CASE) $(addprefix --size ,$(SIZES))

tb-stimulus-all:
	@for scenario in tests/cases/*.json; do \
	  name=$$(basename $$scenario .json); \
	  $(MODEL_RUN) -m l0sel stimulus $$scenario $(BUILD)/tb/$$name || exit 1; \
	done
