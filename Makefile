SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c
export TMPDIR ?= /tmp
export YOSYS_MAX_THREADS ?= 1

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
FLOORPLAN := constraints/floorplan.csv
# nextpnr-ecp5 0.11.1 does not finish placing with region constraints, so
# the floorplan is applied only when PREPLACE names its script
PREPLACE ?=

.PHONY: all ci regmap firmware selftest lint pins model-test unit top-sim fourstate synth pack netlist-sim floorplan pnr seeds regions timing bitstream full long coverage ooc-release release release-runs ooc model formal equiv mutate clean

all: ci

# checks run by continuous integration
ci: pins regmap firmware selftest lint model-test unit top-sim fourstate formal synth pack mutate

# the bad plans write to scratch files, so that only the plan checks, not a
# stale LPF or table, can reject them
pins:
	python3 scripts/pinplan.py --check
	mkdir -p $(BUILD)/pinplan
	for plan in rxc_off_clock_pin tap_split_banks port_on_flash_pin; do python3 scripts/check_fails.py pinplan -- python3 scripts/pinplan.py --plan tests/cases/pinplan/$$plan.csv --lpf $(BUILD)/pinplan/$$plan.lpf --table $(BUILD)/pinplan/$$plan.rst; done

# Each planted fault is one sed line applied to the current file, so the
# copy differs from a file that passes in that line alone.
REGMAP_PACKAGE_FAULTS := address counter_index missing_status unparsed_events extra_register

regmap:
	python3 scripts/regmap.py --check
	mkdir -p $(BUILD)/regmap
	for fault in $(REGMAP_PACKAGE_FAULTS); do \
	  sed -f tests/cases/regmap/$$fault.sed $(PACKAGE) > $(BUILD)/regmap/$$fault.sv; \
	  if cmp -s $(PACKAGE) $(BUILD)/regmap/$$fault.sv; then echo "regmap: $$fault.sed changed nothing"; exit 1; fi; \
	  python3 scripts/check_fails.py regmap -- python3 scripts/regmap.py --check --package $(BUILD)/regmap/$$fault.sv; \
	done
	sed -f tests/cases/regmap/stale_header.sed sw/include/jolof_regs.h > $(BUILD)/regmap/stale_header.h
	if cmp -s sw/include/jolof_regs.h $(BUILD)/regmap/stale_header.h; then echo "regmap: stale_header.sed changed nothing"; exit 1; fi
	python3 scripts/check_fails.py regmap -- python3 scripts/regmap.py --check --header $(BUILD)/regmap/stale_header.h
	sed -f tests/cases/regmap/overlap_fields.sed regs/registers.toml > $(BUILD)/regmap/overlap_fields.toml
	if cmp -s regs/registers.toml $(BUILD)/regmap/overlap_fields.toml; then echo "regmap: overlap_fields.sed changed nothing"; exit 1; fi
	python3 scripts/check_fails.py regmap -- python3 scripts/regmap.py --check --table $(BUILD)/regmap/overlap_fields.toml

# board controller library, its host tests and the faults planted in copies of it
FIRMWARE_CC     ?= gcc
FIRMWARE_CFLAGS := -std=c99 -Wall -Wextra -Werror -pedantic -O2 -Isw/include
FIRMWARE_TESTS  := sw/tests/test_jolof.c sw/tests/fake_device.c
FIRMWARE_FAULTS := no_reset_retry side_effect_retry counter_high reset_writeback dummy_bytes window_limit mdio_wait

firmware:
	mkdir -p $(BUILD)/firmware
	$(FIRMWARE_CC) $(FIRMWARE_CFLAGS) -c sw/lib/jolof.c -o $(BUILD)/firmware/jolof.o
	$(FIRMWARE_CC) $(FIRMWARE_CFLAGS) $(FIRMWARE_TESTS) $(BUILD)/firmware/jolof.o -o $(BUILD)/firmware/test_jolof
	$(BUILD)/firmware/test_jolof
	for fault in $(FIRMWARE_FAULTS); do \
	  sed -f tests/cases/firmware/$$fault.sed sw/lib/jolof.c > $(BUILD)/firmware/$$fault.c; \
	  if cmp -s sw/lib/jolof.c $(BUILD)/firmware/$$fault.c; then echo "firmware: $$fault.sed changed nothing"; exit 1; fi; \
	  $(FIRMWARE_CC) $(FIRMWARE_CFLAGS) $(FIRMWARE_TESTS) $(BUILD)/firmware/$$fault.c -o $(BUILD)/firmware/$$fault; \
	  python3 scripts/check_fails.py firmware-$$fault -- $(BUILD)/firmware/$$fault; \
	done

selftest: $(BUILD)/floorplan/mini.json $(BUILD)/globals/clocks0.json $(BUILD)/globals/clocks1.json
	$(NEXTPNR) $(DEVICE) --json $(BUILD)/globals/clocks0.json --placer heap --no-route --pre-place flow/globals.py --log $(BUILD)/globals/fit.log > /dev/null
	python3 scripts/check_fails.py globals -- $(NEXTPNR) $(DEVICE) --json $(BUILD)/globals/clocks1.json --placer heap --no-route --pre-place flow/globals.py --log $(BUILD)/globals/over.log
	python3 scripts/timing_report.py tests/cases/timing/met tests/cases/timing/met_other --committed 2
	python3 scripts/check_fails.py timing -- python3 scripts/timing_report.py tests/cases/timing/hold tests/cases/timing/met_other --committed 1
	python3 scripts/check_fails.py timing -- python3 scripts/timing_report.py tests/cases/timing/slow tests/cases/timing/met_other --committed 1
	python3 scripts/check_fails.py timing -- python3 scripts/timing_report.py tests/cases/timing/crossing_source tests/cases/timing/met_other --committed 1
	python3 scripts/check_pack.py tests/cases/pack/good.log tests/cases/pack/synth_ok.log
	python3 scripts/check_fails.py pack -- python3 scripts/check_pack.py tests/cases/pack/no_block_ram.log tests/cases/pack/synth_ok.log
	python3 scripts/check_fails.py pack -- python3 scripts/check_pack.py tests/cases/pack/good.log tests/cases/pack/synth_latch.log
	python3 scripts/check_delays.py tests/cases/config/centered.config
	python3 scripts/check_fails.py delays -- python3 scripts/check_delays.py tests/cases/config/no_delay.config
	python3 scripts/check_fails.py known-failures -- python3 scripts/known_failures.py -- printf 'FAIL smoke\n'
	python3 scripts/check_fails.py release-summary -- python3 scripts/release_summary.py tests/cases/release/partial
	for lines in met below; do mkdir -p $(BUILD)/coverage-check/$$lines; cp tests/cases/coverage/$$lines.info $(BUILD)/coverage-check/$$lines/; done
	python3 tb/top/coverage_report.py rtl $(BUILD)/coverage-check/met/met.info > /dev/null
	python3 scripts/check_fails.py coverage -- python3 tb/top/coverage_report.py rtl $(BUILD)/coverage-check/below/below.info
	python3 flow/ooc/summary.py tests/cases/ooc/met --seeds 3 --units rx_port > /dev/null
	python3 scripts/check_fails.py ooc -- python3 flow/ooc/summary.py tests/cases/ooc/missed --seeds 1 --units rx_port
	python3 scripts/check_fails.py ooc -- python3 flow/ooc/summary.py tests/cases/ooc/truncated --seeds 3 --units rx_port
	python3 scripts/floorplan.py check tests/cases/floorplan/good.csv $(BUILD)/floorplan/mini.json
	for table in unmatched two_rows overfull chain_split overlap; do python3 scripts/check_fails.py floorplan -- python3 scripts/floorplan.py check tests/cases/floorplan/$$table.csv $(BUILD)/floorplan/mini.json; done
	python3 scripts/placed_floorplan.py tests/cases/placed/good.json --seed 1 --commit test > /dev/null
	for design in bank_missing unparsed_name absent; do python3 scripts/check_fails.py placed -- python3 scripts/placed_floorplan.py tests/cases/placed/$$design.json --seed 1 --commit test; done

$(BUILD)/globals/clocks%.json: tests/cases/globals/clocks.sv
	mkdir -p $(@D)
	$(YOSYS) -q -p "read_slang $< --top clocks -G TAP_BLOCK_RAM=$*; synth_ecp5 -top clocks -nowidelut -json $@"

$(BUILD)/floorplan/mini.json: tests/cases/floorplan/mini_top.sv
	mkdir -p $(@D)
	$(YOSYS) -q -l $(@D)/mini.log -p "read_slang $< --top mini_top; synth_ecp5 -top mini_top -nowidelut -json $@"

lint:
	verilator --lint-only -Wall --timescale 1ns/1ps -Isim/models flow/lint.vlt $(RTL) $(MODELS) --top-module jolof_top
	@echo "lint: 1 passed, 0 failed"

model-test:
	$(MAKE) -C model test

unit:
	@for run in tb/unit/*/run; do echo "== $$run"; $$run; done

top-sim:
	python3 scripts/known_failures.py -- tb/top/run --short

# no unknown control output after the board reset, in icarus
fourstate:
	python3 scripts/known_failures.py -- tb/fourstate/run

# synthesis and packing
$(BUILD)/synth/jolof.json: $(RTL) flow/synth.sh
	flow/synth.sh $(BUILD)/synth $(RTL)

synth: $(BUILD)/synth/jolof.json

pack: $(BUILD)/synth/jolof.json $(LPF)
	$(NEXTPNR) $(DEVICE) --json $< --lpf $(LPF) --pack-only --log $(BUILD)/synth/pack.log
	python3 scripts/check_pack.py $(BUILD)/synth/pack.log $(BUILD)/synth/synth.log

# top-level tests on the synthesized netlist, outside ci
netlist-sim: $(BUILD)/synth/jolof.json
	tb/netlist/run --json $< smoke errors registers mdio latency_mirror dup_masks dup_window dup_evict dup_blanks

# the table synthesized alone, every table test on its netlist, outside ci
.PHONY: table-netlist table-netlist-fault
table-netlist:
	tb/unit/table/netlist

# faults in copies of the bank's tag compare and stamp order, each of which
# must fail the table tests on its own netlist
table-netlist-fault:
	tb/unit/table/check_mutants --netlist

# full-size place and route, outside ci
$(BUILD)/pnr/floorplan.py: $(FLOORPLAN) scripts/floorplan.py
	python3 scripts/floorplan.py generate $(FLOORPLAN) $@

floorplan: $(BUILD)/synth/jolof.json $(BUILD)/pnr/floorplan.py
	python3 scripts/floorplan.py check $(FLOORPLAN) $< --lpf $(LPF)

pnr: $(BUILD)/synth/jolof.json $(LPF) $(PREPLACE)
	flow/pnr.sh $(BUILD)/pnr/seed$(SEED) $(SEED) $< $(LPF) $(PREPLACE)

seeds: $(BUILD)/synth/jolof.json $(LPF) $(PREPLACE)
	for seed in $(SEEDS); do flow/pnr.sh $(BUILD)/pnr/seed$$seed $$seed $< $(LPF) $(PREPLACE) & done; wait

regions:
	status=0; for seed in $(SEEDS); do python3 scripts/floorplan.py placed $(FLOORPLAN) $(BUILD)/pnr/seed$$seed/routed.json || status=1; done; exit $$status

# the as-placed section of doc/floorplan.rst, from the committed seed
ROUTED ?= $(BUILD)/pnr/seed$(SEED)/routed.json
PLACED_COMMIT ?= $(shell git rev-parse --short HEAD)
PLACED_RELEASE ?=
.PHONY: placed
placed:
	python3 scripts/placed_floorplan.py $(ROUTED) --seed $(SEED) --commit $(PLACED_COMMIT) $(if $(PLACED_RELEASE),--release "$(PLACED_RELEASE)") --out doc/floorplan_placed.rst

timing:
	python3 scripts/timing_report.py $(foreach s,$(SEEDS),$(BUILD)/pnr/seed$(s)) --committed $(SEED) --out $(BUILD)/pnr/timing.txt

# The flash image sets quad reads and the master clock of the flash, and carries
# ID_VALUE as its USERCODE. jolof.bit lacks both, so the image check must reject it.
bitstream:
	python3 scripts/check_delays.py $(BUILD)/pnr/seed$(SEED)/jolof.config
	$(ECPPACK) --compress $(BUILD)/pnr/seed$(SEED)/jolof.config $(BUILD)/pnr/seed$(SEED)/jolof.bit
	usercode=$$(python3 scripts/flash_image.py usercode); \
	$(ECPPACK) --compress --spimode qspi --freq 62.0 --usercode $$usercode $(BUILD)/pnr/seed$(SEED)/jolof.config $(BUILD)/pnr/seed$(SEED)/jolof_flash.bit
	python3 scripts/flash_image.py check $(BUILD)/pnr/seed$(SEED)/jolof_flash.bit
	python3 scripts/check_fails.py flash-image -- python3 scripts/flash_image.py check $(BUILD)/pnr/seed$(SEED)/jolof.bit

# the bitstream is packed whatever the timing, and the timing verdict comes last
full: synth seeds netlist-sim
	$(MAKE) bitstream
	$(MAKE) timing

# every unit out of context, outside ci
ooc:
	flow/ooc/run

# release-only simulations: the full set, the full-load run with its rates, and
# line coverage over the short and full sets
long:
	tb/top/run --full-length
	tb/top/run line_rate_long retire frame_sizes frame_sizes_min_gap burst_single_long burst_gaps_long burst_errors_long burst_random_long burst_contest

# burst_single on a copy of the receive MAC that writes a one-byte burst's mark
# again, which must fail it, outside ci
.PHONY: guard-fault
guard-fault:
	tb/unit/mac/check_guard

coverage:
	tb/top/run --coverage

# the lane's size and speed alone, the base for the next change's growth limit,
# and the receive port beside its pins and far from them
ooc-release:
	OOC_BUILD=$(BUILD)/ooc-release JOBS=3 flow/ooc/run lane rx_port rx_port_far

# From a clean checkout. Every stage runs and logs to build/release/ even when
# one before it failed, and the target fails at the end if any stage did. The
# protocol models run last, on a quiet machine, because the largest is near its
# time limit.
release:
	mkdir -p $(BUILD)/release
	flow/packages make g++ python3 git rumur
	status=0; \
	run() { local name=$$1; shift; local begin=$$(date +%s); \
	  if "$$@" > $(BUILD)/release/$$name.log 2>&1; then result=passed; else result=FAILED; status=1; fi; \
	  echo "release: $$name $$result in $$(( $$(date +%s) - begin )) s" | tee -a $(BUILD)/release/stages.txt; }; \
	: > $(BUILD)/release/stages.txt; \
	run ci $(MAKE) -j4 --output-sync=target ci; \
	run runs $(MAKE) -j8 --output-sync=target release-runs; \
	run bitstream $(MAKE) bitstream; \
	run timing $(MAKE) timing; \
	run model $(MAKE) model; \
	run missrate $(MAKE) -C model missrate; \
	python3 scripts/release_summary.py $(BUILD) | tee $(BUILD)/release/summary.txt; \
	exit $$status

release-runs: seeds netlist-sim long coverage ooc-release equiv table-netlist table-netlist-fault guard-fault

# protocol models, outside ci
model:
	$(MAKE) -C formal/murphi model

formal:
	status=0; formal/share/run || status=1; formal/reset/run || status=1; formal/grant/run || status=1; formal/burst/run || status=1; formal/egress/run || status=1; exit $$status

# four changes proved equal to the commits before them, outside ci
equiv:
	formal/equiv/run

mutate:
	python3 scripts/mutate.py run

clean:
	rm -rf $(BUILD)/*
