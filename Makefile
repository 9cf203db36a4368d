# ============================================================================
# Makefile : receive front end build flow
# ============================================================================

.PHONY: all lint synth pack-check pnr timing pins crossings detector crossings-netlist bitstream release ooc ooc-datapath \
        io-timing budget test-budget test-pins test-flow test-detector test-io-timing test-placement test-timing test-release test-routed-delays check-burst-start placement-figures clean

# ============================================================================
# Settings
# ============================================================================

TOP        ?= rfe_top
RTL_LIST   ?= flow/rtl_files.f
LPF        ?= constraints/rfe.lpf
BUILD      ?= build

# committed seed first
SEEDS      ?= 1 2 3 4
CLOCKS     ?= flow/clocks.csv
CROSSINGS  ?= flow/crossings.csv
PNR_JOBS   ?= 4
PNR_ROUTER ?= router1
PNR_THREADS ?= 2
OOC_PLACER ?= static

ECP5_CELLS := /usr/local/share/yosys/ecp5/cells_bb.v
NETLIST    := $(BUILD)/synth/$(TOP).json
COMMITTED  := $(firstword $(SEEDS))

all: lint synth pack-check

# ============================================================================
# Lint
# ============================================================================

lint:
	verilator --lint-only -Wall --top-module $(TOP) flow/lint.vlt -v $(ECP5_CELLS) -v sim/ecp5/BBPD.v -f $(RTL_LIST)

# ============================================================================
# Synthesis
# ============================================================================

synth:
	python3 flow/stage.py $(BUILD)/synth --input-list $(RTL_LIST) --input-tree rtl --input flow/synth.sh \
	    --input flow/utilisation.py --input flow/constant_d_flops.py --input $(LPF) --output $(NETLIST) \
	    --output $(BUILD)/synth/move_before.json --output $(BUILD)/synth/move_after.json -- flow/synth.sh $(RTL_LIST) $(TOP) $(BUILD)/synth $(LPF)

# ============================================================================
# Place and route
# ============================================================================

pack-check: synth
	python3 flow/stage.py $(BUILD)/pack --input $(NETLIST) --input $(LPF) -- \
	    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --pack-only \
	    --lpf $(LPF) --json $(NETLIST) --log $(BUILD)/pack/nextpnr.log --quiet

pnr: synth
	python3 flow/stage.py $(BUILD)/pnr --input $(NETLIST) --input $(LPF) --input flow/pnr.sh --input flow/floorplan.py \
	    --input flow/dsp_plan.py --input flow/dsp_ties.py --input flow/io_placement.py --input flow/outlier_flops.py \
	    $(foreach seed,$(SEEDS),--output $(BUILD)/pnr/seed$(seed)/report.json) -- \
	    sh -c 'printf "%s\n" $(SEEDS) | xargs -P $(PNR_JOBS) -I SEED \
	    env PNR_ROUTER=$(PNR_ROUTER) PNR_THREADS=$(PNR_THREADS) flow/pnr.sh $(NETLIST) $(LPF) $(BUILD)/pnr/seedSEED SEED'

# ============================================================================
# Checks
# ============================================================================

# nextpnr logs hold only where it is violated, so each routed seed is loaded
# again to write its SDF, which gives the check its hold times and clock
# pin delays. About 2 minutes and 3.3 GB a seed on rfe_top.
timing: pnr
	-printf "%s\n" $(SEEDS) | xargs -P $(PNR_JOBS) -I SEED sh -c 'rm -f $(BUILD)/pnr/seedSEED/routed.sdf; \
	    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --no-pack --no-place --no-route \
	    --json $(BUILD)/pnr/seedSEED/routed.json --sdf $(BUILD)/pnr/seedSEED/routed.sdf \
	    --log $(BUILD)/pnr/seedSEED/sdf.log --quiet'
	python3 flow/check_timing.py --folder $(BUILD)/pnr --clocks $(CLOCKS) $(SEEDS)

# Scattered flops, reset tree distances and read capture occupancy of each
# routed seed. A seed without its routed netlist fails the target.
placement-figures:
	for seed in $(SEEDS); do \
	    python3 flow/placement_figures.py $(BUILD)/pnr/seed$$seed/routed.json || exit 1; \
	done

pins: synth
	python3 flow/check_pins.py --lpf $(LPF) --netlist $(NETLIST) --top $(TOP)

crossings: pnr
	python3 flow/check_crossings.py --table $(CROSSINGS) --netlist $(NETLIST) --top $(TOP) \
	    $(BUILD)/pnr/seed$(COMMITTED)/report.json
	mkdir -p $(BUILD)/crossings
	python3 flow/routed_delays.py --routed $(BUILD)/pnr/seed$(COMMITTED)/routed.json --lpf $(LPF) \
	    --report $(BUILD)/pnr/seed$(COMMITTED)/report.json --figures-out $(BUILD)/crossings/routed_delays.json

# Write pointer arrival spread at the start detector's samplers, committed seed
detector: pnr
	python3 flow/check_detector.py $(BUILD)/pnr/seed$(COMMITTED)/report.json

# Routed delays at the I/O cells, SPI read and HyperRAM read capture, every seed
# A seed whose routes cannot be written leaves no routes file, so the check
# fails on it. The memory figures are the S80KS2562's (tDSS and tDSH 0.4 ns,
# tIS 0.5 ns), from which External Interfaces section 4.3 derives the strobe
# window of 0.65 to 4.368 ns and the 1.946 ns enable limit.
io-timing: pnr
	rm -rf $(BUILD)/io
	-for seed in $(SEEDS); do mkdir -p $(BUILD)/io/seed$$seed; \
	    IO_TIMING=$(BUILD)/io/seed$$seed/routes.json nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
	    --json $(BUILD)/pnr/seed$$seed/routed.json --lpf $(LPF) --no-pack --no-place --no-route \
	    --run flow/io_timing.py --log $(BUILD)/io/seed$$seed/nextpnr.log --quiet; done
	python3 flow/io_timing.py \
	    $(foreach seed,$(SEEDS),--seed $(seed) $(BUILD)/io/seed$(seed)/routes.json $(BUILD)/pnr/seed$(seed)/report.json) \
	    --spi-loop-ns 8.50 --byte-ns 5 --dq-skew-ns 0.4 --guard-ns 0.25 --flop-hold-ns 0.232 \
	    --strobe-insertion-ns 0 4 --tap-ps 16.7 33.3 --tap-nominal-ps 25 --margin-ns 0.25 --enable-arrival-ns 1.946

crossings-netlist: synth
	mkdir -p $(BUILD)/crossings
	python3 flow/check_crossings.py --netlist-only --table $(CROSSINGS) --netlist $(NETLIST) --top $(TOP) \
	    --arcs $(BUILD)/crossings/arcs.csv

# ============================================================================
# Decimator budget
# ============================================================================

# The 32-tap side is a committed reference, because the release tree that it
# was counted on no longer builds from this checkout.
BUDGET_REFERENCE := flow/decimator_budget_32tap.csv

budget: synth
	python3 flow/unit_budget.py check $(BUDGET_REFERENCE) $(NETLIST)

# ============================================================================
# Bitstream
# ============================================================================

bitstream: pnr
	@test -f $(BUILD)/pnr/seed$(COMMITTED)/report.json || \
	    { echo "bitstream: FAIL, committed seed $(COMMITTED) has no report"; exit 1; }
	python3 flow/stage.py $(BUILD)/bitstream --input $(BUILD)/pnr/seed$(COMMITTED)/design.config \
	    --output $(BUILD)/bitstream/$(TOP).bit -- \
	    ecppack --compress $(BUILD)/pnr/seed$(COMMITTED)/design.config $(BUILD)/bitstream/$(TOP).bit
	@echo "bitstream: $$(wc -c < $(BUILD)/bitstream/$(TOP).bit) bytes from seed $(COMMITTED)"

# ============================================================================
# Release
# ============================================================================

# Runs every release check, even after one fails, and writes the table
# build/release/summary.txt
release:
	flow/release.sh

# ============================================================================
# Out-of-context unit timing (make ooc UNIT=name MHZ=target)
# ============================================================================

ooc:
	@test -n "$(UNIT)" -a -n "$(MHZ)" || { echo "usage: make ooc UNIT=module MHZ=frequency"; exit 1; }
	python3 flow/stage.py $(BUILD)/ooc/$(UNIT) --input-list $(RTL_LIST) --input-tree rtl --input flow/ooc.sh \
	    --output $(BUILD)/ooc/$(UNIT)/report.json -- env OOC_PLACER=$(OOC_PLACER) flow/ooc.sh $(UNIT) $(MHZ) $(RTL_LIST) $(BUILD)/ooc/$(UNIT)

# ============================================================================
# Whole datapath out of context (make ooc-datapath SEED=n)
# ============================================================================

SEED ?= 1
OOC_DATAPATH := $(BUILD)/ooc/rfe_datapath-seed$(SEED)

ooc-datapath:
	python3 flow/stage.py $(OOC_DATAPATH) --input-list $(RTL_LIST) --input-tree rtl --input flow/ooc_datapath.sh \
	    --input flow/floorplan.py --input flow/dsp_plan.py --input flow/io_placement.py \
	    --output $(OOC_DATAPATH)/report.json -- \
	    flow/ooc_datapath.sh $(SEED) $(RTL_LIST) $(OOC_DATAPATH)

# ============================================================================
# Flow tests
# ============================================================================

test-pins:
	flow/test_check_pins.sh

test-flow:
	flow/test_flow.sh

test-detector:
	flow/test_check_detector.sh

test-io-timing:
	flow/test_io_timing.sh

test-placement:
	python3 flow/test_placement_scripts.py

test-budget:
	flow/test_unit_budget.sh

test-routed-delays:
	flow/test_routed_delays.sh

test-timing:
	flow/test_check_timing.sh

test-release:
	flow/test_release.sh

# Burst-start compare of the HyperRAM controller, SAT proof and its mutants
check-burst-start:
	tests/check_burst_start.sh

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pack $(BUILD)/pnr $(BUILD)/bitstream $(BUILD)/ooc

# ============================================================================
# Protocol models (rumur, outside CI)
# ============================================================================

.PHONY: model model-bad

model:
	tests/run_models.sh good

model-bad:
	tests/run_models.sh bad

# ============================================================================
# Equivalence proofs (prove-agc outside CI, the others in CI)
# ============================================================================

.PHONY: check-mixer-delay check-feed-rework prove-agc prove-link-write prove-capture-word prove-ck-run prove-flop-mapping

prove-agc:
	tests/prove_agc.sh

prove-link-write:
	tests/prove_link_write.sh

# NCO mixer against the flop delay line form of commit 404322d
check-mixer-delay:
	tests/check_mixer_delay.sh

# Estimator feed and carrier front index against their forms of commit ab65539
check-feed-rework:
	tests/check_feed_rework.sh

prove-capture-word:
	tests/prove_capture_word.sh

prove-ck-run:
	tests/prove_ck_run.sh

# Design at map_ffs after the flop move against the same design before it,
# on every module that the move changed (PROOF_JOBS parallel proofs)
prove-flop-mapping: synth
	tests/prove_flop_mapping.sh

# ============================================================================
# Simulation and continuous integration
# ============================================================================

.PHONY: ci sim-short sim-full sim-icarus sim-gate mutants sim-suppression sim-suppression-bad

ci:
	flow/ci.sh

sim-short:
	tb/run.sh short

sim-full:
	tb/run.sh full

sim-icarus:
	tb/run.sh icarus

sim-gate: synth
	tb/run.sh gate

mutants: synth
	RFE_NETLIST=$(CURDIR)/$(NETLIST) python3 flow/mutate.py run

# Image suppression of every carrier from 4 s of datapath RTL at the EST_STEP
# reset values, each carrier from its convergence time (about 95 min)
sim-suppression:
	tests/run_datapath_suppression.sh tests/cases/dp_suppression_4s.json

# The estimators disabled must make both suppression checks fail
sim-suppression-bad:
	tests/run_datapath_suppression.sh tests/cases/dp_suppression_no_est.json --expect-fail

# Window floor and tap figure on made-up windows and tap dumps, planted faults included
.PHONY: check-docs
# Every datasheet parses without a message, and a malformed table fails
check-docs:
	python3 flow/check_docs.py doc/*.rst
	! python3 flow/check_docs.py tests/cases/doc_bad_table.rst > /dev/null

.PHONY: test-suppression
test-suppression:
	python3 tests/check_suppression_measure.py

# Host plan of the split tap set on made-up logs, planted faults included
.PHONY: test-top-plan
test-top-plan:
	python3 tests/check_top_plan.py

# ============================================================================
# Line coverage (top-level and unit testbenches in Verilator, outside CI)
# ============================================================================

.PHONY: coverage coverage-bad

coverage:
	python3 flow/coverage.py

# Each bad input must make the check fail, so this target passes only then
coverage-bad:
	! python3 flow/coverage.py --no-run --only tests/cases/coverage_link_only.txt --out $(BUILD)/coverage/link_only
	! python3 flow/coverage.py --no-run --only tests/cases/coverage_truncated.txt --out $(BUILD)/coverage/truncated
