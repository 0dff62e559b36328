# Metal-only change on the released layout: register map revision 0x02 on release 1.1's base layers
#
# The change's sources are patches in $(ECO), applied to a copy. The released layout is rebuilt from
# this checkout and must equal the released one before the netlist patch is applied to it.

ECO = eco/rev02
ECO_NAME = rngcorr_rev02
ECO_CONFIG = signoff/$(ECO_NAME).toml
ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_SYNTH = $(ECO_DIR)/synth
ECO_PNR = $(ECO_DIR)/pnr
ECO_PLACE = $(ECO_DIR)/place
ECO_BOTTOM_LAYER = Metal2
ECO_TOP_LAYER = Metal3
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SCRIPTS = flow/kit.tcl flow/reports.tcl tools/tools.mk

.PHONY: eco-unit eco-src eco-synth eco-base eco-final eco-equiv-place eco-ci-signoff eco-signoff eco-signoff-command
.PHONY: eco-trunk-plan eco-own-checks eco-views eco-power-states eco-release eco-spare-inventory eco-picture

# Patched sources and their design description
eco-src: $(ECO_DIR)/design.json

$(ECO_DIR)/src.sha: FORCE
	$(call stamp,$(ECO)/apply.sh $(wildcard $(ECO)/*.patch) design.json $(RTL_FILES) \
	  $(wildcard tb/* tests/*.sv tests/*.sh model/*.py),)

$(ECO_SRC)/design.json: $(ECO_DIR)/src.sha
	sh $(ECO)/apply.sh $(ECO_SRC)

$(ECO_DIR)/design.json: $(ECO_SRC)/design.json flow/eco_design.py
	python3 flow/eco_design.py $(ECO_SRC) $@

# Synthesis of the patched RTL: sign-off's reference for equivalence, never laid out
eco-synth: $(ECO_SYNTH)/$(TOP).v

$(ECO_SYNTH)/inputs.sha: $(ECO_SRC)/design.json FORCE
	$(call stamp,$(ECO_RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk,'$(SYNTH_VERSION)')

$(ECO_SYNTH)/$(TOP).v: $(ECO_SYNTH)/inputs.sha
	@echo "synthesis of the patched RTL: $(ECO_SYNTH)"
	@$(SYNTHESIZE) -out $(ECO_SYNTH) -sdc $(FUNC_SDC) $(ECO_RTL_FILES) > $(ECO_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }

# The released layout, to the digit
eco-base: $(ECO_DIR)/base.pass

$(ECO_DIR)/base.pass: $(PNR_DIR)/final.gds $(ECO)/base.sums flow/layout_sums.py
	@mkdir -p $(@D)
	@rm -f $@
	python3 flow/layout_sums.py $(PNR_DIR)/final.def $(PNR_DIR)/final.gds $(ECO)/base.sums
	@touch $@

# Netlist patch on the routed database
$(ECO_PNR)/1_patched.def: $(ECO_DIR)/base.pass $(ECO)/netlist.eco flow/eco_apply.tcl $(ECO_SCRIPTS)
	@mkdir -p $(@D)
	DB_IN=$(PNR_DIR)/final.odb PATCH=$(ECO)/netlist.eco OUT_DIR=$(ECO_PNR) OUT_NAME=1_patched \
	  $(ROUTER) -log $(ECO_PNR)/1_patched.log flow/eco_apply.tcl > /dev/null \
	  || { grep 'ECO-ERROR\|Error' $(ECO_PNR)/1_patched.log; exit 1; }
	@cat $(ECO_PNR)/1_patched_patch.txt

# Scratch route of the touched nets on the patch's layers, spliced into the patched DEF
$(ECO_PNR)/eco_scratch.def: $(ECO_PNR)/1_patched.def flow/eco_route.tcl $(ECO_SCRIPTS)
	OUT_DIR=$(ECO_PNR) PATCHED_DEF=$(ECO_PNR)/1_patched.def NETS=$(ECO_PNR)/1_patched_nets.txt \
	  BOTTOM_LAYER=$(ECO_BOTTOM_LAYER) TOP_LAYER=$(ECO_TOP_LAYER) THREADS=$(THREADS) \
	  $(ROUTER) -log $(ECO_PNR)/eco_route.log flow/eco_route.tcl > /dev/null \
	  || { grep 'ECO-ERROR\|Error' $(ECO_PNR)/eco_route.log; exit 1; }
	@grep '^held nets' $(ECO_PNR)/eco_route.log

$(ECO_PNR)/2_spliced.def: $(ECO_PNR)/eco_scratch.def flow/eco_splice.py
	python3 flow/eco_splice.py $(ECO_PNR)/1_patched.def $< $(ECO_PNR)/1_patched_nets.txt $(ECO_PNR)/eco_stubs.txt $@

$(ECO_PNR)/final.def: $(ECO_PNR)/2_spliced.def flow/eco_finish.tcl $(FUNC_SDC) $(SHIFT_SDC) $(ECO_SCRIPTS)
	OUT_DIR=$(ECO_PNR) SPLICED_DEF=$< SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) THREADS=$(THREADS) \
	  $(ROUTER) -log $(ECO_PNR)/eco_finish.log flow/eco_finish.tcl > /dev/null \
	  || { grep -i 'error' $(ECO_PNR)/eco_finish.log; exit 1; }
	@sed -n '/== eco_counts.rpt/,/== eco_final_clocks.rpt/p' $(ECO_PNR)/eco_finish.log | grep -v '^== eco_final_clocks'

$(ECO_PNR)/final.gds: $(ECO_PNR)/final.def flow/gds.py
	$(LAYOUT_PYTHON) flow/gds.py $< $@ > $(ECO_PNR)/gds.log 2>&1 || { tail -5 $(ECO_PNR)/gds.log; exit 1; }
	@tail -1 $(ECO_PNR)/gds.log

$(ECO_PNR)/check_route.log: $(ECO_PNR)/final.gds flow/check_route.py
	$(LAYOUT_PYTHON) flow/check_route.py $(ECO_PNR)/final.def $(ECO_PNR)/final.gds $(TECH_LEF) \
	  > $@.new 2>&1 || { cat $@.new; exit 1; }
	@mv $@.new $@
	@tail -2 $@

$(ECO_PNR)/feed_points.toml: $(ECO_PNR)/final.def signoff/feed_points.py
	python3 signoff/feed_points.py $< $@

# Spares of the patched layout: those the patch names wired as it says, every other one whole and tied
$(ECO_PNR)/spare_check.rpt: $(ECO_PNR)/final.def $(PNR_DIR)/final.def $(ECO)/netlist.eco \
  flow/eco_spares.tcl flow/eco_patch.tcl flow/spares.tcl
	DATABASE=$(ECO_PNR)/final.odb START_DB=$(PNR_DIR)/final.odb PATCH=$(ECO)/netlist.eco REPORT=$@ \
	  $(ROUTER) -log $(ECO_PNR)/spare_check.log flow/eco_spares.tcl > /dev/null \
	  || { grep '^FAIL\|Error' $(ECO_PNR)/spare_check.log; exit 1; }
	@tail -1 $@

# Spare-cell inventory of the patched layout, with the spares that the patch took; sign-off holds the
# committed copy to the one built here
ECO_SPARE_INVENTORY = doc/spare_cells_rev02.rst
$(ECO_PNR)/spare_cells.rst: $(ECO_PNR)/final.def $(ECO)/netlist.eco flow/spare_inventory.tcl flow/eco_patch.tcl flow/spares.tcl
	DATABASE=$(ECO_PNR)/final.odb PATCH=$(ECO)/netlist.eco INVENTORY=$@ \
	  $(ROUTER) -log $(ECO_PNR)/spare_inventory.log flow/spare_inventory.tcl > /dev/null \
	  || { grep -i 'error' $(ECO_PNR)/spare_inventory.log; exit 1; }

eco-spare-inventory: $(ECO_PNR)/spare_cells.rst
	cp $< $(ECO_SPARE_INVENTORY)

eco-final: $(ECO_PNR)/final.gds $(ECO_PNR)/check_route.log $(ECO_PNR)/feed_points.toml \
  $(ECO_PNR)/spare_check.rpt $(ECO_PNR)/spare_cells.rst

# The same patch on the placed database, proved equal to the patched RTL in functional mode
eco-equiv-place: $(EQ_DIR)/eco_place/pass

$(ECO_PLACE)/2_place_eco.v: $(PNR_DIR)/2_place.odb $(ECO)/netlist.eco flow/eco_apply.tcl $(ECO_SCRIPTS)
	@mkdir -p $(@D)
	DB_IN=$(PNR_DIR)/2_place.odb PATCH=$(ECO)/netlist.eco OUT_DIR=$(ECO_PLACE) OUT_NAME=2_place_eco \
	  $(ROUTER) -log $(ECO_PLACE)/2_place_eco.log flow/eco_apply.tcl > /dev/null \
	  || { grep 'ECO-ERROR\|Error' $(ECO_PLACE)/2_place_eco.log; exit 1; }

$(EQ_DIR)/eco_scan_ref.v: $(ECO_SRC)/design.json
	@mkdir -p $(@D)
	$(SCAN_REFERENCE) $@ $(ECO_RTL_FILES) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(EQ_DIR)/eco_place/pass: $(ECO_PLACE)/2_place_eco.v $(EQ_DIR)/eco_scan_ref.v
	$(EQUIVALENCE) $(EQ_DIR)/eco_place $(ECO_PLACE)/2_place_eco.v $(EQ_DIR)/eco_scan_ref.v $(SYNTH_DIR)/stages scan

# Unit benches of the patched sources, from the copy
eco-unit: $(ECO_DIR)/design.json
	UNIT_OUT=$(abspath $(ECO_DIR))/unit sh $(ECO_SRC)/tests/run_unit.sh
	sh $(ECO_SRC)/tests/run_track_units.sh

# Sign-off of the patched layout
eco-ci-signoff: $(ECO_DIR)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$(ECO_NAME)_ci

eco-signoff-command: eco-final $(ECO_DIR)/design.json $(ECO_SYNTH)/$(TOP).v
	signoff run $(ECO_CONFIG) --out $(BUILD)/signoff/$(ECO_NAME)

eco-release: eco-final $(ECO_DIR)/design.json $(ECO_SYNTH)/$(TOP).v
	signoff run $(ECO_CONFIG) --release --out $(BUILD)/signoff/release_rev02

# Own checks, views and power of the patched layout, from the same rules with its folders
ECO_TRUNK_PLAN = doc/trunk_plan_rev02.rst
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_DIR) PNR_DIR=$(ECO_PNR) RTL_DIR=$(ECO_SRC)/rtl LAYOUT_TARGET= \
  TRUNK_PLAN=$(ECO_TRUNK_PLAN)

eco-own-checks: eco-final eco-src
	$(ECO_MAKE) own-checks

# The trunk plan of the patched layout: make eco-trunk-plan PLAN_RUN=NAME
eco-trunk-plan: eco-final
	$(ECO_MAKE) trunk-plan PLAN_RUN=$(PLAN_RUN)

eco-views: eco-final
	$(ECO_MAKE) views

eco-power-states: eco-final eco-src
	$(ECO_MAKE) power-states

eco-signoff: eco-final eco-src
	$(MAKE) -k eco-signoff-command eco-own-checks eco-views eco-power-states

# Picture of the patch in the bus region
eco-picture: $(ECO_PNR)/final_eco.png

$(ECO_PNR)/final_eco.png: $(ECO_PNR)/final.def flow/picture_eco.py
	$(LAYOUT_PYTHON) flow/picture_eco.py $< $(ECO_PNR)/1_patched_nets.txt $(ECO_PNR)/eco_stubs.txt $@ 900
