# Build, check and sign off the flush engine from a clean checkout.

SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR ?= /tmp

BUILD := build

-include tools/tools.mk
-include tb/bench.mk
-include flow/gpf_bank/bank.mk
-include flow/gpf_top/top.mk

.PHONY: help model lint ci signoff clean

help:
	@echo "make lint       Verilator lint of the RTL"
	@echo "make bench      every testbench run of design.json in Verilator"
	@echo "make model      Murphi models of the ordering protocol (outside CI)"
	@echo "make ci         what CI runs"
	@echo "make signoff    every level from RTL to GDS, then the sign-off command and the project's own checks"

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module gpf_top $(RTL_FILES) sim/*.v

model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)/*
