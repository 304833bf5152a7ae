# Spinette-MER build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_VARIANT ?= base
PYTHON ?= python3
OPENROAD ?= openroad

WORK_HOME := $(CURDIR)/build/flow
RESULTS := $(WORK_HOME)/results/sky130hd/spinette_mer/$(FLOW_VARIANT)
REPORTS := $(WORK_HOME)/reports/sky130hd/spinette_mer/$(FLOW_VARIANT)
OUTLINE := $(WORK_HOME)/outline-$(FLOW_VARIANT).mk
SYNTH_COUNT := $(WORK_HOME)/SYNTH_COUNT$(if $(filter base,$(FLOW_VARIANT)),,-$(FLOW_VARIANT)).txt
OUTLINE_ARGS ?=
ORFS_ARGS := DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)
ORFS := env TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) $(ORFS_ARGS)

PHONY_CI := ci bench model-check early crossings-place picture
.PHONY: $(PHONY_CI) all views synth floorplan place timing-place cts route finish flow signoff signoff-run own-checks $(OWN_CHECKS) supply-sources views-handoff pin-order port-report check-floorplan test-check-floorplan clean-flow

all: place

# SRAM views without the pin slew limit
views:
	$(PYTHON) flow/sram_views.py $(WORK_HOME)/views

# Synthesis
synth: views
	$(ORFS) synth
	$(OPENROAD) -exit -threads 1 -python flow/synth_count.py $(RESULTS)/1_synth.odb $(SYNTH_COUNT)

# Floorplan: outline, macros, pins, taps and grid
floorplan: synth
	$(OPENROAD) -exit -threads $(NUM_CORES) -python flow/floorplan.py outline $(OUTLINE_ARGS) $(RESULTS)/1_synth.odb $(OUTLINE)
	$(ORFS) do-2_1_floorplan
	$(OPENROAD) -exit -threads $(NUM_CORES) -python flow/floorplan.py place $(RESULTS)/2_1_floorplan.odb $(RESULTS)/2_2_floorplan_macro.odb
	$(ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# Global placement, repair and legalization
place: floorplan
	$(ORFS) do-place
	$(ORFS) do-3_6_place_repair_timing
	$(MAKE) --no-print-directory check-floorplan

# Timing by clock after placement
timing-place:
	cd $(FLOW_HOME) && env REPORT_STAGE=3_6_place_repair_timing $(MAKE) --no-print-directory $(ORFS_ARGS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl \
	  > $(REPORTS)/timing-place.log 2>&1
	grep '^timing:' $(REPORTS)/timing-place.log

check-floorplan:
	$(OPENROAD) -exit -threads 1 -python flow/check_floorplan.py $(RESULTS)/3_6_place_repair_timing.odb flow/config.mk $(RESULTS)/2_floorplan.odb

# The check must reject settings that let signals onto met5
test-check-floorplan:
	@if $(OPENROAD) -exit -threads 1 -python flow/check_floorplan.py $(RESULTS)/3_place.odb tests/cases/wrong_layer.mk $(RESULTS)/2_floorplan.odb \
	  > $(WORK_HOME)/test-check-floorplan.log 2>&1; then \
	  cat $(WORK_HOME)/test-check-floorplan.log; echo "test-check-floorplan: FAIL, the check accepted met5"; exit 1; \
	fi
	@grep "MISS MAX_ROUTING_LAYER is met5" $(WORK_HOME)/test-check-floorplan.log
	@echo "test-check-floorplan: PASS, the check rejected met5"
	@# A floorplan with 2% of the core in extra buffers must miss the band
	FLOORPLAN_IN=$(RESULTS)/2_floorplan.odb FLOORPLAN_OUT=$(WORK_HOME)/overfull_floorplan.odb \
	  $(OPENROAD) -exit -no_splash -no_init -threads 1 tests/cases/overfull_floorplan.tcl | grep '^overfull_floorplan:'
	@if $(OPENROAD) -exit -threads 1 -python flow/check_floorplan.py $(RESULTS)/3_place.odb flow/config.mk $(WORK_HOME)/overfull_floorplan.odb \
	  > $(WORK_HOME)/test-check-utilization.log 2>&1; then \
	  cat $(WORK_HOME)/test-check-utilization.log; echo "test-check-floorplan: FAIL, the check accepted an overfull floorplan"; exit 1; \
	fi
	@grep "MISS starting utilization" $(WORK_HOME)/test-check-utilization.log
	@echo "test-check-floorplan: PASS, the check rejected a starting utilization over the band"

# Clock tree, from the placement after its timing repair
cts:
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	$(ORFS) do-cts

# Global routing with antenna repair, detailed routing with the ECO, and filler cells
route:
	$(ORFS) do-route

# Metal fill, final database and reports, and the GDS
finish:
	$(ORFS) do-finish
	$(ORFS) do-gds

# Every stage from synthesis to GDS
flow:
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory cts
	$(MAKE) --no-print-directory route
	$(MAKE) --no-print-directory finish

# Hand-off views of the routed database, one session per corner and mode
# A variant other than base writes its views beside the base's, in a folder of its own.
HANDOFF ?= $(WORK_HOME)/handoff$(if $(filter base,$(FLOW_VARIANT)),,-$(FLOW_VARIANT))
VIEWS_STEPS := common pins func shift ss ff tt

views-handoff:
	mkdir -p $(HANDOFF)
	for step in $(VIEWS_STEPS); do \
	  VIEWS_STEP=$$step VIEWS_DB=$(RESULTS)/6_final.odb VIEWS_OUT=$(HANDOFF) \
	    $(OPENROAD) -exit -no_splash -no_init -threads $(NUM_CORES) flow/views.tcl > $(HANDOFF)/views-$$step.log 2>&1 \
	    || { tail -20 $(HANDOFF)/views-$$step.log; exit 1; }; \
	  tail -1 $(HANDOFF)/views-$$step.log; \
	done

# Pin order of the routed database
pin-order:
	mkdir -p $(HANDOFF)
	VIEWS_STEP=pins VIEWS_DB=$(RESULTS)/6_final.odb VIEWS_OUT=$(HANDOFF) \
	  $(OPENROAD) -exit -no_splash -no_init -threads 1 flow/views.tcl

# Per-lane port report of the routed database
port-report: check-ports

# Own checks of the targets that the sign-off command does not measure
VERIFY := $(CURDIR)/build/verify
OWN_CHECKS := check-scan check-four-state check-latency check-ports check-clocks check-power check-utilization

check-scan:
	bash verify/scan_shift.sh $(RESULTS)/6_final.odb $(RESULTS)/scan_chains.txt $(VERIFY)/scan_shift

check-four-state:
	bash verify/four_state.sh

check-latency:
	bash verify/latency.sh

check-ports:
	$(PYTHON) verify/port_lanes.py $(RESULTS)/6_final.odb $(VERIFY)/port_lanes

check-clocks:
	$(PYTHON) verify/clock_tree.py $(RESULTS)/6_final.odb $(VERIFY)/clock_tree

check-power:
	$(PYTHON) verify/idle_power.py $(RESULTS)/6_final.odb $(VERIFY)/idle_power

check-utilization:
	$(PYTHON) verify/utilization.py $(RESULTS)/2_floorplan.odb $(RESULTS)/3_place.odb $(RESULTS)/6_final.odb --csv $(VERIFY)/utilization.csv

own-checks:
	$(MAKE) --no-print-directory -k $(OWN_CHECKS)

# Feed points of the supply at the met5 strap ends, against the committed ones
supply-sources:
	SUPPLY_DB=$(RESULTS)/6_final.odb SUPPLY_OUT=$(WORK_HOME)/supply_sources.toml \
	  $(OPENROAD) -exit -no_splash -no_init -threads 1 flow/supply_sources.tcl | grep '^supply_sources:'
	@diff signoff/spinette_mer.supply.toml $(WORK_HOME)/supply_sources.toml > $(WORK_HOME)/supply_sources.diff \
	  || { head -20 $(WORK_HOME)/supply_sources.diff; echo "supply-sources: FAIL, the committed feed points are not the routed database's"; exit 1; }
	@echo "supply-sources: PASS, the committed feed points are the routed database's"

# Whole sign-off: every stage to GDS, the sign-off command, the own checks and the hand-off views
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=

signoff:
	$(MAKE) --no-print-directory clean-flow
	$(MAKE) --no-print-directory flow
	$(MAKE) --no-print-directory -k supply-sources signoff-run own-checks views-handoff views-readback

signoff-run:
	signoff run signoff/spinette_mer.toml -j $(SIGNOFF_JOBS) --out build/signoff/spinette_mer $(SIGNOFF_ARGS)

clean-flow:
	rm -rf $(WORK_HOME)/results/sky130hd/spinette_mer/$(FLOW_VARIANT) $(WORK_HOME)/logs/sky130hd/spinette_mer/$(FLOW_VARIANT) \
	  $(WORK_HOME)/reports/sky130hd/spinette_mer/$(FLOW_VARIANT) $(WORK_HOME)/objects/sky130hd/spinette_mer/$(FLOW_VARIANT) $(OUTLINE)

# Testbench, mutants and the locked limits
bench:
	signoff run signoff/spinette_mer.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/bench

# Reference model against its own cases
model-check:
	$(PYTHON) model/spinette_model.py --selftest

# Constraints and taps of the placed database
early:
	signoff run signoff/spinette_mer.toml --early $(RESULTS)/3_6_place_repair_timing.odb -j 4 --out build/signoff/early

# Clock-domain crossings of the placed database, which has the scan chains
crossings-place:
	signoff run signoff/spinette_mer.toml --only crossings -D stage=3_6_place_repair_timing -j 4 --out build/signoff/crossings-place

# Layout picture of a stage, without fillers, taps and the supply grid
PICTURE_STAGE ?= 6_final
picture:
	PICTURE_DB=$(RESULTS)/$(PICTURE_STAGE).odb PICTURE_SHAPES=$(WORK_HOME)/picture_shapes.txt \
	  $(OPENROAD) -exit -no_splash -no_init -threads 1 flow/layout_shapes.tcl | grep '^layout_shapes:'
	klayout -zz -r flow/layout_picture.py -rd shapes=$(WORK_HOME)/picture_shapes.txt -rd png=$(WORK_HOME)/$(PICTURE_STAGE).png

# Continuous integration: bench, model, flow through placement, early sign-off, crossings, floorplan checks
ci: bench model-check place timing-place early crossings-place test-check-floorplan

# Read the hand-off views back with OpenROAD and OpenSTA, and compare the model with flat timing at ss
READBACK ?= $(CURDIR)/build/verify$(if $(filter base,$(FLOW_VARIANT)),,/$(FLOW_VARIANT))/views_readback
READBACK_THREADS ?= 3
.PHONY: views-readback

views-readback: views
	$(PYTHON) verify/views_readback.py $(HANDOFF) $(READBACK) --threads $(READBACK_THREADS) --platform $(FLOW_HOME)/platforms/sky130hd
