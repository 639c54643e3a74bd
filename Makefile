SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c
export TMPDIR ?= /tmp

BUILD    := build
YOSYS    ?= yosys
NEXTPNR  ?= nextpnr-ecp5
ECPPACK  ?= ecppack
DATDIR   := $(shell yosys-config --datdir 2>/dev/null || echo /usr/local/share/yosys)
DEVICE   := --85k --package CABGA381 --speed 8
SEED     ?= $(shell cat flow/seed)
SEEDS    ?= $(shell cat flow/seed) 11 23 37

PACKAGE  := rtl/common/dedup_pkg.sv
RTL      := $(PACKAGE) $(sort $(filter-out $(PACKAGE),$(wildcard rtl/*/*.sv)))
MODELS   := $(wildcard sim/models/*.v)
LPF      := constraints/jolof.lpf

.PHONY: all ci selftest lint pins model-test unit top-sim synth pack pnr seeds timing bitstream full model formal mutate clean

all: ci

# checks run by continuous integration
ci: pins selftest lint model-test unit top-sim synth pack mutate

pins:
	python3 scripts/pinplan.py --check
	python3 scripts/check_fails.py pinplan -- python3 scripts/pinplan.py --check --plan tests/cases/pinplan/rxc_off_clock_pin.csv
	python3 scripts/check_fails.py pinplan -- python3 scripts/pinplan.py --check --plan tests/cases/pinplan/tap_split_banks.csv

selftest:
	python3 scripts/timing_report.py tests/cases/timing/met tests/cases/timing/met_other --committed 2
	python3 scripts/check_fails.py timing -- python3 scripts/timing_report.py tests/cases/timing/hold tests/cases/timing/met_other --committed 1
	python3 scripts/check_fails.py timing -- python3 scripts/timing_report.py tests/cases/timing/slow tests/cases/timing/met_other --committed 1
	python3 scripts/check_pack.py tests/cases/pack/good.log tests/cases/pack/synth_ok.log
	python3 scripts/check_fails.py pack -- python3 scripts/check_pack.py tests/cases/pack/no_block_ram.log tests/cases/pack/synth_ok.log
	python3 scripts/check_fails.py pack -- python3 scripts/check_pack.py tests/cases/pack/good.log tests/cases/pack/synth_latch.log
	python3 scripts/check_delays.py tests/cases/config/centered.config
	python3 scripts/check_fails.py delays -- python3 scripts/check_delays.py tests/cases/config/no_delay.config
	python3 scripts/check_fails.py known-failures -- python3 scripts/known_failures.py -- printf 'FAIL smoke\n'

lint:
	verilator --lint-only -Wall --timescale 1ns/1ps -Isim/models flow/lint.vlt $(RTL) $(MODELS) --top-module jolof_top
	@echo "lint: 1 passed, 0 failed"

model-test:
	$(MAKE) -C model test

unit:
	@for run in tb/unit/*/run; do echo "== $$run"; $$run; done

top-sim:
	python3 scripts/known_failures.py -- tb/top/run --short

# synthesis and packing
$(BUILD)/synth/jolof.json: $(RTL) flow/synth.sh
	flow/synth.sh $(BUILD)/synth $(RTL)

synth: $(BUILD)/synth/jolof.json

pack: $(BUILD)/synth/jolof.json $(LPF)
	$(NEXTPNR) $(DEVICE) --json $< --lpf $(LPF) --pack-only --log $(BUILD)/synth/pack.log
	python3 scripts/check_pack.py $(BUILD)/synth/pack.log $(BUILD)/synth/synth.log

# full-size place and route, outside ci
pnr: $(BUILD)/synth/jolof.json $(LPF)
	flow/pnr.sh $(BUILD)/pnr/seed$(SEED) $(SEED) $< $(LPF)

seeds: $(BUILD)/synth/jolof.json $(LPF)
	for seed in $(SEEDS); do flow/pnr.sh $(BUILD)/pnr/seed$$seed $$seed $< $(LPF) & done; wait

timing:
	python3 scripts/timing_report.py $(foreach s,$(SEEDS),$(BUILD)/pnr/seed$(s)) --committed $(SEED) --out $(BUILD)/pnr/timing.txt

bitstream:
	python3 scripts/check_delays.py $(BUILD)/pnr/seed$(SEED)/jolof.config
	$(ECPPACK) --compress $(BUILD)/pnr/seed$(SEED)/jolof.config $(BUILD)/pnr/seed$(SEED)/jolof.bit

# the bitstream is packed whatever the timing, and the timing verdict comes last
full: synth seeds
	$(MAKE) bitstream
	$(MAKE) timing

# protocol models, outside ci
model:
	$(MAKE) -C formal/murphi model

formal:
	formal/share/run

mutate:
	python3 scripts/mutate.py run

clean:
	rm -rf $(BUILD)/*
