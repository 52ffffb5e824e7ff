# Build, test and release runs of korat-mce. Every step keeps its results under build/.

PYTHON      ?= python3
TOP         := korat_top
DEVICE      := --85k --package CABGA756 --speed 8
LPF         := constraints/korat.lpf
SEEDS       ?= 67 66 71 62
SEED        ?= $(firstword $(SEEDS))
STAGE       := $(PYTHON) flow/stage.py

RTL_PKG     := rtl/korat_pkg.sv
RTL         := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/*.sv rtl/*/*.sv)))
SIM_MODELS  := $(sort $(wildcard sim/ecp5/*.v))
export PYTHONPATH := $(CURDIR)/model

.PHONY: all ci lint model-test unit-test sim-ci sim-release pins-check synth pack crossings-packed mutants plants \
        pnr release ooc crossings model long-runs clean coverage netlist-smoke four-state

all: ci

# CI
# flow/ci.sh runs synthesis, the pin check, the pack and the crossing structure beside lint and the
# tests, prints each step's wall time and result with a table at the end, and fails naming every
# step that failed.
ci:
	@MAKE="$(MAKE)" bash flow/ci.sh

lint:
	verilator --lint-only -Wall --timescale 1ps/1ps --top-module $(TOP) -Irtl flow/lint_waivers.vlt $(RTL) $(SIM_MODELS)

model-test:
	$(PYTHON) -m pytest -q tests/model tests/flow

unit-test:
	bash tests/unit/run.sh

sim-ci:
	$(PYTHON) tb/run.py --ci

sim-release:
	$(PYTHON) tb/run.py --release

# Full-length scenarios at 104 taps (tests/cases/long_*_104), three side by side, about an hour.
long-runs:
	$(PYTHON) tb/long_runs.py

pins-check: build/synth/$(TOP).json
	$(PYTHON) flow/check_pins.py --lpf $(LPF) --netlist build/synth/$(TOP).json

# SYNTHESIS
synth: build/synth/$(TOP).json

build/synth/$(TOP).json: $(RTL) flow/synth.tcl flow/instantiated_cells.v
	@mkdir -p build/synth
	$(STAGE) synth --inputs $(RTL) flow/synth.tcl flow/instantiated_cells.v flow/reset_inverters.py --outputs $@ -- \
	  "yosys -l build/synth/synth.log -c flow/synth.tcl > /dev/null && $(PYTHON) flow/reset_inverters.py $@ > build/synth/reset_inverters.log"
	$(PYTHON) flow/report_synth.py build/synth/synth.log
	$(PYTHON) flow/check_copies.py $@

pack: build/synth/$(TOP).json
	$(STAGE) pack --inputs build/synth/$(TOP).json $(LPF) --outputs build/synth/pack.log build/synth/packed.json -- \
	  "nextpnr-ecp5 $(DEVICE) --json build/synth/$(TOP).json --lpf $(LPF) --pack-only \
	   --write build/synth/packed.json -l build/synth/pack.log > /dev/null 2>&1"
	$(PYTHON) flow/report_pack.py build/synth/pack.log

crossings-packed: pack
	$(PYTHON) flow/check_crossings.py build/synth/packed.json --packed --out build/crossings/packed.txt

# PLACE AND ROUTE
# The first of SEEDS is the committed seed. A release places and routes it and the three others
# side by side, in release mode whatever the environment holds.
DENSITY       ?= 0.7
TIMING_WEIGHT ?=
RELEASE_ENV   := EXPLORE=0 ROUTE_TIMING=1 ALLOW_FAIL=0 RUN_TAG= OUT= NETLIST= LPF= OOC_FREQ= CLOCKS= REUSE_PLACEMENT= ROUTE_WATCH= CROSSING_REPAIR= CROSSING_LIST= HEATMAP=1 \
                 FLOORPLAN= BOX_MARGIN= CRITICALITY_EXPONENT= DENSITY=$(DENSITY) TIMING_WEIGHT=$(TIMING_WEIGHT)

pnr: build/synth/$(TOP).json
	DENSITY=$(DENSITY) TIMING_WEIGHT=$(TIMING_WEIGHT) bash flow/pnr.sh $(SEED)

release: build/synth/$(TOP).json
	@mkdir -p build/release
	@for seed in $(SEEDS); do \
	  $(RELEASE_ENV) bash flow/pnr.sh $$seed > build/release/seed$$seed.out 2>&1 & \
	done; wait
	$(PYTHON) flow/report_pnr.py --release --out build/release/report.md $(foreach s,$(SEEDS),build/pnr/seed$(s))

ooc:
	bash flow/ooc.sh

# CLOCK CROSSINGS
# nextpnr reads the routed netlist once more for the routed delays of clocks used as data.
RUN_DIR       ?= build/pnr/seed$(SEED)
CROSSINGS_DIR := build/crossings/$(notdir $(RUN_DIR))

crossings:
	@mkdir -p $(CROSSINGS_DIR)
	CLOCK_ARCS=$(CROSSINGS_DIR)/clock_arcs.json nextpnr-ecp5 $(DEVICE) --json $(RUN_DIR)/routed.json --no-pack \
	  --run flow/clock_arcs.py -l $(CROSSINGS_DIR)/clock_arcs.log > /dev/null 2>&1 \
	  || { grep ERROR $(CROSSINGS_DIR)/clock_arcs.log; echo "crossings: FAIL: nextpnr could not read $(RUN_DIR)"; exit 1; }
	$(PYTHON) flow/check_crossings.py $(RUN_DIR) --arcs $(CROSSINGS_DIR)/clock_arcs.json --out $(CROSSINGS_DIR)/crossings.txt

mutants:
	$(PYTHON) flow/mutants.py --check

# Planted faults in the tap engine's list state, arm copy, bank decision, history copies and ahead
# index, the timeline's transmit copies, the stream maps' core reset copy, the DFT result enables
# and the SDRAM controller's ACTIVE timer, outside CI (about 5 min)
plants:
	$(PYTHON) tests/plants/list_copy_faults.py
	$(PYTHON) tests/plants/top_copy_faults.py
	$(PYTHON) tests/plants/dsp_faults.py

# RELEASE CHECKS
coverage:
	$(PYTHON) tb/coverage.py

netlist-smoke: build/synth/$(TOP).json
	$(PYTHON) tb/netlist_smoke.py

four-state:
	$(PYTHON) tb/four_state.py
	$(PYTHON) tb/four_state.py --check-plant --limit-us 40

model:
	bash model/protocols/run.sh

clean:
	rm -rf build/*
