# Build of rngcorr, with every stage writing below build/

THREADS ?= 8
.DEFAULT_GOAL := all

include tools/tools.mk

TOP = rngcorr
BUILD = build
FUNC_SDC = constraints/$(TOP)_func.sdc
SHIFT_SDC = constraints/$(TOP)_shift.sdc

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# Grades
# One layout, built for the 160 MHz grade, is signed off in two configurations. Each grade's clk_core period is
# read from its design description, which gives it to the bench as well.
SIGNOFF_CONFIGS = rngcorr_160 rngcorr
design_period = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(1) 2>/dev/null)
PERIOD_160 := $(call design_period,design_160.json)
PERIOD_140 := $(call design_period,design.json)

# The flow times the layout at the SDC's own period, the 160 MHz grade's. A CORE_PERIOD_NS from the caller's
# environment would change that unseen by the stage stamps, so it is not passed on; recipes that time a grade
# set it themselves.
unexport CORE_PERIOD_NS

SYNTH_DIR = $(BUILD)/synth
EQ_DIR = $(BUILD)/eq
PNR_DIR = $(BUILD)/pnr

.PHONY: all synth equiv floorplan place cts route-margin route route-fix balance final check-route equiv-place early ci-signoff test ci unit bench signoff clean FORCE
.PHONY: check-place check-floorplan picture picture-route path-list correlate model-test bench-ring signoff-command release release-command check-designs
.DELETE_ON_ERROR:

all: synth equiv

# Content stamps
# A stamp holds the hashes of a stage's inputs and settings, and is rewritten only when they change. Stages
# depend on stamps, so they rerun when the content of an input changes and not when only its date does.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Synthesis
SYNTH_INPUTS = design.json $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk

synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(SYNTH_INPUTS),'$(SYNTH_VERSION)')

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha
	@echo "synthesis: $(SYNTH_DIR)"
	@$(SYNTHESIZE) -out $(SYNTH_DIR) -sdc $(FUNC_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/stat.txt

# Equivalence of the synthesized netlist with the RTL
equiv: $(EQ_DIR)/synth/pass

$(EQ_DIR)/synth.sha: $(SYNTH_DIR)/$(TOP).v FORCE
	$(call stamp,$(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/$(TOP).ref.v tools/equiv.sh $(EQUIVALENCE_JOB),'$(EQUIVALENCE_VERSION)')

$(EQ_DIR)/synth/pass: $(EQ_DIR)/synth.sha
	$(EQUIVALENCE) $(EQ_DIR)/synth $(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/$(TOP).ref.v $(SYNTH_DIR)/stages

# Floorplan, with the scan flops swapped in
FLOORPLAN_INPUTS = $(SYNTH_DIR)/$(TOP).v $(FUNC_SDC) tools/tools.mk \
  flow/floorplan.tcl flow/kit.tcl flow/layers.tcl flow/scan_swap.tcl flow/pdn.tcl

floorplan: $(PNR_DIR)/1_floorplan.odb

$(PNR_DIR)/floorplan.sha: $(SYNTH_DIR)/$(TOP).v FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),'$(ROUTER_VERSION)' '$(THREADS)')

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/floorplan.sha
	OUT_DIR=$(PNR_DIR) NETLIST=$(SYNTH_DIR)/$(TOP).v SDC=$(FUNC_SDC) THREADS=$(THREADS) \
	  $(ROUTER) -log $(PNR_DIR)/1_floorplan.log flow/floorplan.tcl

# Placement, with the scan chains stitched
PLACE_INPUTS = $(PNR_DIR)/1_floorplan.odb $(FUNC_SDC) $(SHIFT_SDC) tools/tools.mk \
  flow/place.tcl flow/reset_tree.tcl flow/fanout.tcl flow/spares.tcl flow/reports.tcl flow/kit.tcl flow/layers.tcl flow/scan_chains.tcl flow/scan_trace.tcl

place: $(PNR_DIR)/2_place.odb

$(PNR_DIR)/place.sha: $(PNR_DIR)/1_floorplan.odb FORCE
	$(call stamp,$(PLACE_INPUTS),'$(ROUTER_VERSION)' '$(THREADS)')

$(PNR_DIR)/2_place.odb: $(PNR_DIR)/place.sha
	OUT_DIR=$(PNR_DIR) SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) THREADS=$(THREADS) \
	  $(ROUTER) -log $(PNR_DIR)/2_place.log flow/place.tcl

# Equivalence of the placed netlist with the RTL, in functional mode
equiv-place: $(EQ_DIR)/place/pass

$(EQ_DIR)/scan_ref.sha: FORCE
	$(call stamp,design.json $(RTL_FILES) tools/tools.mk,'$(SYNTH_VERSION)')

$(EQ_DIR)/$(TOP).scan_ref.v: $(EQ_DIR)/scan_ref.sha
	$(SCAN_REFERENCE) $@ $(RTL_FILES) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(EQ_DIR)/place.sha: $(PNR_DIR)/2_place.odb $(EQ_DIR)/$(TOP).scan_ref.v FORCE
	$(call stamp,$(PNR_DIR)/2_place.v $(EQ_DIR)/$(TOP).scan_ref.v tools/equiv.sh $(EQUIVALENCE_JOB),'$(EQUIVALENCE_VERSION)')

$(EQ_DIR)/place/pass: $(EQ_DIR)/place.sha
	$(EQUIVALENCE) $(EQ_DIR)/place $(PNR_DIR)/2_place.v $(EQ_DIR)/$(TOP).scan_ref.v $(SYNTH_DIR)/stages scan

# Placed design: constraints match, nothing unconstrained, macros legal, supplies joined, in both modes
check-place: $(PNR_DIR)/2_place.odb
	@for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	  PLACED_DB=$(PNR_DIR)/2_place.odb SDC=$$sdc THREADS=$(THREADS) \
	    $(ROUTER) -log $(PNR_DIR)/check_place_$$(basename $$sdc .sdc).log flow/check_place.tcl > /dev/null \
	    || { grep '^FAIL\|findings' $(PNR_DIR)/check_place_$$(basename $$sdc .sdc).log; exit 1; }; \
	  grep 'placed design' $(PNR_DIR)/check_place_$$(basename $$sdc .sdc).log; \
	done

# Floorplan and scan targets on the placed design
check-floorplan: $(PNR_DIR)/2_place.odb
	OUT_DIR=$(PNR_DIR) openroad -exit -no_init -no_splash flow/check_floorplan.tcl > $(PNR_DIR)/check_floorplan.log 2>&1 \
	  || { grep '^FAIL' $(PNR_DIR)/check_floorplan.log; exit 1; }
	@grep -c '^ok' $(PNR_DIR)/check_floorplan.log | sed 's/^/floorplan and scan items passed: /'

# Layout picture for the README
picture: $(PNR_DIR)/2_place.odb
	DEF=$(PNR_DIR)/2_place.def PICTURE=$(PNR_DIR)/2_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1

# Picture of the routed layout's clock: the trunk over the leaf wires, the gates and the SRAMs
picture-route: $(PNR_DIR)/final.def
	$(LAYOUT_PYTHON) flow/picture_clock.py $< $(KIT_REF)/sg13g2_sram/lef $(PNR_DIR)/final_clock.png 700

# Setup and hold endpoints of the routed layout under 0.3 ns, by scene, for the path-class record
path-list: $(PNR_DIR)/final.def
	@mkdir -p $(BUILD)/path_list
	OUT_DIR=$(BUILD)/path_list DB=$(PNR_DIR)/final.def CLOCK_TREE_BUILT=1 PARASITICS=extract \
	  SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) THREADS=$(THREADS) \
	  $(ROUTER) -log $(BUILD)/path_list/path_list.log flow/path_list.tcl > /dev/null
	@cat $(BUILD)/path_list/paths_timing.rpt

# Flow's routed timing beside sign-off's on the same layout, both configurations. CORRELATE_DB and
# CORRELATE_SIGNOFF may name a released layout and its sign-off output instead of this build's.
CORRELATE_DB ?= $(PNR_DIR)/final.odb
CORRELATE_SIGNOFF ?= $(BUILD)/signoff
CORRELATE_DIR ?= $(BUILD)/correlate
CORRELATE_PERIODS = rngcorr_160:$(PERIOD_160) rngcorr:$(PERIOD_140)
correlate: $(CORRELATE_DB)
	@for pair in $(CORRELATE_PERIODS); do \
	  config=$${pair%%:*}; mkdir -p $(CORRELATE_DIR)/$$config; \
	  echo "flow timing of $$config at $${pair#*:} ns: $(CORRELATE_DIR)/$$config"; \
	  OUT_DIR=$(CORRELATE_DIR)/$$config DB=$(CORRELATE_DB) CORE_PERIOD_NS=$${pair#*:} \
	    SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) THREADS=$(THREADS) \
	    $(ROUTER) -log $(CORRELATE_DIR)/$$config/correlate.log flow/correlate.tcl > /dev/null || exit 1; \
	done
	python3 flow/correlate.py --flow $(CORRELATE_DIR) --signoff $(CORRELATE_SIGNOFF) --out $(CORRELATE_DIR) \
	  $(SIGNOFF_CONFIGS)

# Reference model
model-test:
	python3 -m pytest -q model

# The sign-off command on each configuration in turn: $(call each_config,OPTIONS,FOLDER SUFFIX)
# Every configuration runs even if one fails, and never two at once, since a whole run takes most of the memory.
define each_config
@failed=""; \
for config in $(SIGNOFF_CONFIGS); do \
  echo "signoff run signoff/$$config.toml $(1) --out $(BUILD)/signoff/$$config$(2)"; \
  signoff run signoff/$$config.toml $(1) --out $(BUILD)/signoff/$$config$(2) || failed="$$failed $$config"; \
done; \
if [ -n "$$failed" ]; then echo "sign-off failed for:$$failed"; exit 1; fi
endef

# Constraints and taps on the placed design, in both modes
early: $(PNR_DIR)/2_place.odb
	$(call each_config,--early $(PNR_DIR)/2_place.def,.early)

# Checks run on every landing
# Both grades run the bench at their own period; coverage and mutants do not depend on it and run once.
ci-signoff:
	signoff run signoff/rngcorr_160.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/rngcorr_160.ci
	signoff run signoff/rngcorr.toml --only lock,design,bench --out $(BUILD)/signoff/rngcorr.ci

ci: unit reset-reach model-test check-designs ci-signoff equiv place check-place check-floorplan equiv-place early bench-ring

test: ci

# Design descriptions of the grades
# Each gives clk_core the period of its configuration's locked limits, and the 160 MHz grade's is design.json
# with only that period changed.
GRADE_DESIGNS = rngcorr:design.json rngcorr_160:design_160.json
define CHECK_DESIGNS
import json, sys, tomllib
designs = {}
for pair in sys.argv[1:]:
    name, path = pair.split(":")
    design = designs[path] = json.load(open(path))
    with open(f"signoff/{name}.limits.toml", "rb") as handle:
        clocks = tomllib.load(handle)["timing"]["clock"]
    period = next(clock["period_ns"] for clock in clocks if clock["name"] == "clk_core")
    core = design["clocks"][0]
    if (core["port"], core["period_ns"], core["target_ns"]) != ("clk_core", period, period):
        sys.exit(f"{path}: clk_core is not first at {period} ns, the period of {name}.limits.toml")
    print(f"{path}: clk_core at {period} ns")
reference_path, reference = next(iter(designs.items()))
for path, design in list(designs.items())[1:]:
    design["clocks"][0] = reference["clocks"][0]
    if design != reference:
        sys.exit(f"{path} differs from {reference_path} in more than the clk_core period")
endef
export CHECK_DESIGNS

check-designs:
	@python3 -c "$$CHECK_DESIGNS" $(GRADE_DESIGNS)

UNIT_DIR = $(BUILD)/unit
unit:
	@for script in tests/run_unit.sh tests/run_track_units.sh; do \
	  if [ -f $$script ]; then UNIT_OUT=$(UNIT_DIR) bash $$script || exit 1; fi; \
	done

# Registers of a clock that a reset clears asynchronously, read by registers of that clock that it leaves running
reset-reach:
	bash tests/reset_reach.sh $(RTL_DIR) $(BUILD)/reset_reach

BENCH_DIR = $(BUILD)/tb
bench:
	BENCH_OUT=$(BENCH_DIR) bash tb/run_bench.sh

# The code-bank ring past 240 blocks, at each grade's period: too long for the bench's own runs, so it runs here
bench-ring: bench
	@failed=""; \
	for period in $(PERIOD_160) $(PERIOD_140); do \
	  log=$(BENCH_DIR)/logs/code_ring_$$period.log; \
	  $(BENCH_DIR)/obj/rngcorr_tb +test=code_ring +case=code_ring +period_ns=$$period > $$log 2>&1; \
	  verdict="$$(grep -v '^- ' $$log | tail -1)"; echo "code_ring at $$period ns: $$verdict"; \
	  if [ "$$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
	    failed="$$failed $$period"; \
	  fi; \
	done; \
	test -z "$$failed"

# Clock trees, then setup and hold repair on them in both modes
STAGE_SCRIPTS = flow/kit.tcl flow/extract.tcl flow/fanout.tcl flow/layers.tcl flow/reports.tcl tools/tools.mk
CTS_INPUTS = $(PNR_DIR)/2_place.odb $(FUNC_SDC) $(SHIFT_SDC) flow/cts.tcl flow/trunk.tcl flow/sram_clock.tcl flow/spares.tcl \
  $(STAGE_SCRIPTS)

cts: $(PNR_DIR)/3_cts.odb

$(PNR_DIR)/cts.sha: $(PNR_DIR)/2_place.odb FORCE
	$(call stamp,$(CTS_INPUTS),'$(ROUTER_VERSION)' '$(THREADS)')

$(PNR_DIR)/3_cts.odb: $(PNR_DIR)/cts.sha
	OUT_DIR=$(PNR_DIR) SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) THREADS=$(THREADS) \
	  $(ROUTER) -log $(PNR_DIR)/3_cts.log flow/cts.tcl

# Global and detailed routing
ROUTE_INPUTS = $(PNR_DIR)/3_cts.odb $(FUNC_SDC) $(SHIFT_SDC) flow/route.tcl $(STAGE_SCRIPTS)

route: $(PNR_DIR)/4_route.odb

$(PNR_DIR)/route.sha: $(PNR_DIR)/3_cts.odb FORCE
	$(call stamp,$(ROUTE_INPUTS),'$(ROUTER_VERSION)' '$(THREADS)')

$(PNR_DIR)/4_route.odb: $(PNR_DIR)/route.sha
	OUT_DIR=$(PNR_DIR) SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) THREADS=$(THREADS) \
	  $(ROUTER) -log $(PNR_DIR)/4_route.log flow/route.tcl

# Margin of the first global route at the hub, in the strip and in the gaps between the bank pairs
route-margin: $(PNR_DIR)/3_cts.odb
	OUT_DIR=$(PNR_DIR) SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) THREADS=$(THREADS) \
	  $(ROUTER) -log $(PNR_DIR)/route_margin.log flow/route_margin.tcl > /dev/null
	@cat $(PNR_DIR)/reports/route_margin.rpt $(PNR_DIR)/reports/route_margin_timing.rpt

# Structural repairs on the routed layout: synchronizer stages joined directly, a buffer at every data input
ROUTE_FIX_INPUTS = $(PNR_DIR)/4_route.odb $(FUNC_SDC) $(SHIFT_SDC) flow/route_fix.tcl flow/trunk.tcl $(STAGE_SCRIPTS)

route-fix: $(PNR_DIR)/4_route_fix.odb

$(PNR_DIR)/route_fix.sha: $(PNR_DIR)/4_route.odb FORCE
	$(call stamp,$(ROUTE_FIX_INPUTS),'$(ROUTER_VERSION)' '$(THREADS)')

$(PNR_DIR)/4_route_fix.odb: $(PNR_DIR)/route_fix.sha
	OUT_DIR=$(PNR_DIR) SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) THREADS=$(THREADS) \
	  $(ROUTER) -log $(PNR_DIR)/4_route_fix.log flow/route_fix.tcl

# Trunk padding set again from the routed and extracted layout, as an ECO on the routed database
BALANCE_INPUTS = $(PNR_DIR)/4_route_fix.odb $(FUNC_SDC) $(SHIFT_SDC) flow/balance.tcl flow/trunk.tcl flow/sram_clock.tcl $(STAGE_SCRIPTS)

balance: $(PNR_DIR)/4_balance.odb

$(PNR_DIR)/balance.sha: $(PNR_DIR)/4_route_fix.odb FORCE
	$(call stamp,$(BALANCE_INPUTS),'$(ROUTER_VERSION)' '$(THREADS)')

$(PNR_DIR)/4_balance.odb: $(PNR_DIR)/balance.sha
	OUT_DIR=$(PNR_DIR) SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) THREADS=$(THREADS) \
	  $(ROUTER) -log $(PNR_DIR)/4_balance.log flow/balance.tcl

# Final views: database, DEF, netlist, GDS, and the check of their layers
LAYOUT_PYTHON = $(or $(PYTHON_EXE),python3)
TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
FINAL_INPUTS = $(PNR_DIR)/4_balance.odb $(FUNC_SDC) $(SHIFT_SDC) flow/finish.tcl flow/spares.tcl flow/gds.py $(STAGE_SCRIPTS)

final: $(PNR_DIR)/final.gds check-route $(PNR_DIR)/feed_points.toml $(PNR_DIR)/spare_cells.rst

# Supply feed points for the drop analysis, where the chip's straps cross the block's; sign-off
# compares the committed copy with this one
$(PNR_DIR)/feed_points.toml: $(PNR_DIR)/final.def signoff/feed_points.py
	python3 signoff/feed_points.py $< $@

$(PNR_DIR)/final.sha: $(PNR_DIR)/4_balance.odb FORCE
	$(call stamp,$(FINAL_INPUTS),'$(ROUTER_VERSION)' '$(THREADS)')

$(PNR_DIR)/final.def: $(PNR_DIR)/final.sha
	OUT_DIR=$(PNR_DIR) SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) THREADS=$(THREADS) \
	  $(ROUTER) -log $(PNR_DIR)/5_final.log flow/finish.tcl

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def
	$(LAYOUT_PYTHON) flow/gds.py $< $@ > $(PNR_DIR)/gds.log 2>&1 || { tail -5 $(PNR_DIR)/gds.log; exit 1; }
	@tail -1 $(PNR_DIR)/gds.log

# Signals on Metal1 to Metal5 and nothing on TopMetal2, in the final DEF and GDS
check-route: $(PNR_DIR)/final.gds
	$(LAYOUT_PYTHON) flow/check_route.py $(PNR_DIR)/final.def $(PNR_DIR)/final.gds $(TECH_LEF) \
	  > $(PNR_DIR)/check_route.log 2>&1 || { cat $(PNR_DIR)/check_route.log; exit 1; }
	@tail -2 $(PNR_DIR)/check_route.log

# Full sign-off of the routed block
# The sign-off command for both grades, the project's own scripts, the hand-off views with their check and the
# power of each operating state; all run even if one fails
signoff: final
	$(MAKE) -k signoff-command own-checks views power-states

signoff-command: final
	$(call each_config,,)

# The release bars of both grades on the same layout, with nothing open
release: release-command

release-command: final
	$(call each_config,--release,.release)

# Own sign-off scripts
# What the sign-off command does not measure: scan shift, unknown outputs after reset, the clock tree,
# the trunk plan, the symbol-aided latency and the reset networks. None of them builds its inputs, and a missing input fails.
OWN_DIR = $(BUILD)/own
RTL_DIR = rtl
SCAN_NETLIST = $(firstword $(wildcard $(PNR_DIR)/final.v) $(PNR_DIR)/2_place.v)
CLOCK_DB = $(firstword $(wildcard $(PNR_DIR)/final.odb) $(PNR_DIR)/3_cts.odb)
TRUNK_PLAN = doc/trunk_plan.rst
OWN_CHECKS = scan-shift reset-x clock-tree trunk-plan-check track-latency reset-network

.PHONY: own-checks $(OWN_CHECKS) trunk-plan spare-inventory

scan-shift:
	SIMULATE="$(SIMULATE)" sh signoff/scan_shift.sh $(SCAN_NETLIST) $(OWN_DIR)/scan_shift

reset-x:
	SIMULATE="$(SIMULATE)" sh signoff/reset_x.sh $(RTL_DIR) $(OWN_DIR)/reset_x

clock-tree:
	ROUTER="$(ROUTER)" sh signoff/clock_tree.sh $(CLOCK_DB) $(OWN_DIR)/clock_tree

# Spare-cell inventory for the next metal fix, written from the routed database; sign-off holds the
# committed copy to the one built here
SPARE_INVENTORY = doc/spare_cells.rst
$(PNR_DIR)/spare_cells.rst: $(PNR_DIR)/final.def flow/spare_inventory.tcl flow/spares.tcl
	DATABASE=$(PNR_DIR)/final.odb INVENTORY=$@ $(ROUTER) -log $(PNR_DIR)/spare_inventory.log flow/spare_inventory.tcl > /dev/null \
	  || { grep -i 'error' $(PNR_DIR)/spare_inventory.log; exit 1; }

spare-inventory: $(PNR_DIR)/spare_cells.rst
	cp $< $(SPARE_INVENTORY)

# The plan names the commit and the run of the layout it was read from: make trunk-plan PLAN_RUN=NAME
PLAN_RUN ?=
trunk-plan:
	PLAN_COMMIT=$$(git rev-parse --short HEAD) PLAN_RUN=$(PLAN_RUN) ROUTER="$(ROUTER)" \
	  sh signoff/trunk_plan.sh write $(PNR_DIR)/final.odb $(TRUNK_PLAN) $(OWN_DIR)/trunk_plan

trunk-plan-check:
	ROUTER="$(ROUTER)" sh signoff/trunk_plan.sh check $(PNR_DIR)/final.odb $(TRUNK_PLAN) $(OWN_DIR)/trunk_plan

track-latency:
	SIMULATE="$(SIMULATE)" sh signoff/track_latency.sh $(RTL_DIR)/track_loop.sv $(OWN_DIR)/track_latency

# Reset networks of the routed layout: flops, buffer depth, arrival, recovery and removal at both corners
reset-network:
	@mkdir -p $(OWN_DIR)/reset_network
	DB=$(PNR_DIR)/final.odb REPORT_DIR=$(OWN_DIR)/reset_network SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) THREADS=$(THREADS) \
	  $(ROUTER) -log $(OWN_DIR)/reset_network/reset_report.log flow/reset_report.tcl

# Every script runs, and the target fails if any of them did
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

clean:
	rm -rf $(SYNTH_DIR) $(EQ_DIR) $(PNR_DIR) $(BUILD)/signoff $(BUILD)/views $(BUILD)/views_work

# Hand-off views, from the routed layout
include flow/views.mk
LAYOUT_TARGET = final
$(VIEWS_WORK)/layout.sha: $(LAYOUT_TARGET)

# Power by operating state
include signoff/power.mk

FORCE:
