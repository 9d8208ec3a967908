# Selection board: build, test and sign-off targets.

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build

include $(sort $(wildcard mk/*.mk))

.PHONY: help test lint full

help:
	@echo "make test   lint, model tests, unit tests, top-level smoke test, synthesis and packing (CI)"
	@echo "make lint   Verilator lint of all RTL"
	@echo "make full   full-size runs: place and route on four seeds, out-of-context timing, long testbench runs"
