# margam-cabac build and sign-off

SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 4

.PHONY: all cases check-cases model-test lint bench ci signoff views clean

all: ci

# Reference model and test cases

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

check-cases:
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	for case in build/cases/*; do diff -r -q tests/cases/$$(basename $$case) $$case || exit 1; done

model-test:
	$(PYTHON) model/test_model.py

# RTL lint on the IHP file list
# The wrappers are linted against the kit's own SRAM and cell models, so their
# port names and widths are checked too. The models carry a timescale and our
# RTL does not, so --timescale gives ours the same one.
IHP_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
IHP_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

lint:
	mkdir -p build
	$(PYTHON) -c "import json; print('\n'.join(json.load(open('designs/margam_cabac.json'))['files']))" > build/lint.f
	verilator --lint-only -Wall -Wno-DECLFILENAME --bbox-unsup --timescale 1ns/1ps --top-module margam_cabac \
	  scripts/lint_kit.vlt -f build/lint.f -y $(IHP_SRAM_MODELS) +libext+.v \
	  -v $(IHP_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  -v $(IHP_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  -v $(IHP_CELL_MODELS)/sg13g2_stdcell.v -v $(IHP_CELL_MODELS)/sg13g2_udp.v

# Function checks of the sign-off tool

bench:
	signoff run signoff/margam_cabac.toml --only lock,design,bench --out build/signoff/bench

include flow/flow.mk
include flow/top.mk
include flow/handoff.mk

# Project checks beside sign-off

.PHONY: sky130-synth sky130-check xprop-check compare-kits

sky130-synth:
	mkdir -p build/checks/sky130
	yosys -q -c flow/sky130/synth.tcl -l build/checks/sky130/synth.log
	openroad -no_init -exit -threads $(JOBS) flow/sky130/repair.tcl > build/checks/sky130/repair.log 2>&1

sky130-check: sky130-synth
	scripts/sky130_check.sh

xprop-check:
	scripts/xprop_check.py

compare-kits:
	scripts/compare_kits.py

# Own checks across the hierarchy, on each level's final netlist and parasitics

.PHONY: check-flat-timing check-clock-skew check-scan check-antenna-engine check-antenna-top check-own-bad

check-flat-timing:
	scripts/flat_timing.sh

check-clock-skew:
	sta -no_init -no_splash -exit scripts/clock_skew.tcl

check-scan:
	$(PYTHON) scripts/scan_shift.py engine
	$(PYTHON) scripts/scan_shift.py top

# The kit's antenna deck, made stricter, on each level's GDS with the macros'
# own metal and gates
check-antenna-engine:
	$(PYTHON) scripts/antenna_strict.py engine

check-antenna-top:
	$(PYTHON) scripts/antenna_strict.py top

# Each check must fail on a broken input: clk_core at 6.0 ns, a skew limit of
# 50 ps, a chain with one flop's scan enable held low, and a gate under a
# Metal1 plate with no diode.
check-own-bad:
	scripts/flat_timing.sh --bad
	mkdir -p build/checks
	! CLOCK_SKEW_LIMIT=0.05 FLAT_OUT=build/checks/clock_skew_bad sta -no_init -no_splash -exit scripts/clock_skew.tcl \
	  > build/checks/clock_skew_bad.log 2>&1
	grep '^clock_skew FAIL: skew' build/checks/clock_skew_bad.log
	$(PYTHON) scripts/scan_shift.py engine --bad
	! $(PYTHON) scripts/antenna_strict.py top --bad > build/checks/antenna_bad.log 2>&1
	grep '^antenna_strict FAIL' build/checks/antenna_bad.log

# Every level from a clean checkout to GDS and its views, then the whole sign-off
# and the project's own checks. It takes hours and runs outside CI. Both levels
# run on 4 threads, as in the recorded runs, since a run
# repeats exactly only at the same thread count.

views:
	$(MAKE) flow-ci
	$(MAKE) -f flow/flow.mk flow-engine-route
	$(MAKE) flow-top-to-detail-place FLOW_THREADS=4
	$(MAKE) flow-top-route FLOW_THREADS=4
	$(MAKE) handoff FLOW_THREADS=4

# The engine's sign-off runs beside the top's flow, and every part runs to its
# end; build/signoff/all holds each part's log and the closing list.
signoff:
	JOBS=$(JOBS) scripts/signoff_all.sh

# What CI runs on every landing

ci:
	scripts/ci.sh

clean:
	rm -rf build/*
