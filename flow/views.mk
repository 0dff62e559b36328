# Hand-off views of the routed block, and their check against the layout

VIEWS_DIR = $(BUILD)/views
VIEWS_WORK = $(BUILD)/views_work
VIEW_MODES = func shift
VIEW_CORNERS = slow typ fast
VIEW_CELLS_slow = slow_1p08V_125C
VIEW_CELLS_typ = typ_1p20V_25C
VIEW_CELLS_fast = fast_1p32V_m40C
VIEW_RC_slow = rcmax
VIEW_RC_typ = rcnom
VIEW_RC_fast = rcmin

# Constraint views: the functional mode once for each grade, and scan shift
# The Liberty models are written at the 160 MHz grade's period. Their arcs do not depend on it, except the
# least period, which takes in the setup uncertainty of 3% of the period. The check holds every other arc to
# the routed timing under both functional views.
VIEW_SETS = func_160 func_140 shift
VIEW_MODE_func_160 = func
VIEW_MODE_func_140 = func
VIEW_MODE_shift = shift
VIEW_PERIOD_func_160 = $(PERIOD_160)
VIEW_PERIOD_func_140 = $(PERIOD_140)
VIEW_PERIOD_shift = $(PERIOD_160)
VIEW_MODEL_PERIOD = $(PERIOD_160)
VIEW_GRADES = design_160.json design.json

VIEW_LIBS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/rngcorr_$(mode)_$(VIEW_CELLS_$(corner)).lib))
VIEW_SPEFS = $(foreach rc,rcmax rcnom rcmin,$(VIEWS_DIR)/rngcorr_$(rc).spef)
VIEW_SDCS = $(foreach set,$(VIEW_SETS),$(VIEWS_DIR)/rngcorr_$(set).sdc)
VIEW_FILES = $(VIEWS_DIR)/rngcorr.gds $(VIEWS_DIR)/rngcorr.lef $(VIEWS_DIR)/rngcorr.v $(VIEWS_DIR)/rngcorr_pg.v \
  $(VIEW_SPEFS) $(VIEW_SDCS) $(VIEW_LIBS)
VIEW_TIMING = $(foreach set,$(VIEW_SETS),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/timing_$(set)_$(corner).tsv))
VIEW_SCRIPTS = flow/views_corners.tcl flow/kit.tcl flow/extract.tcl

.PHONY: views check-views

views: check-views

check-views: $(VIEWS_WORK)/check.pass
	@cat $(VIEWS_WORK)/check.log

# The signed-off layout
# Views are written from the routed database as it stands and never rebuild it.
$(VIEWS_WORK)/layout.sha: FORCE
	$(call stamp,$(PNR_DIR)/final.odb $(PNR_DIR)/final.def $(PNR_DIR)/final.gds,'$(ROUTER_VERSION)')

$(VIEWS_DIR)/rngcorr.gds: $(VIEWS_WORK)/layout.sha
	@mkdir -p $(@D)
	cp $(PNR_DIR)/final.gds $@

# Abstract, netlists and nominal parasitics
$(VIEWS_DIR)/rngcorr.lef $(VIEWS_DIR)/rngcorr.v $(VIEWS_DIR)/rngcorr_pg.v $(VIEWS_DIR)/rngcorr_rcnom.spef &: \
  $(VIEWS_WORK)/layout.sha flow/views_layout.tcl $(VIEW_SCRIPTS)
	@mkdir -p $(VIEWS_DIR)
	PNR_DIR=$(PNR_DIR) VIEWS_DIR=$(VIEWS_DIR) THREADS=$(THREADS) \
	  $(ROUTER) -log $(VIEWS_WORK)/layout.log flow/views_layout.tcl > /dev/null

# RC corners
# The kit's extraction rules for the flow are nominal only. The slow and fast corners take the
# nominal extraction with its capacitance scaled by 1.12 and 0.88, the spread of the kit's
# minimum and maximum rule sets, which is how sign-off times them.
$(VIEWS_DIR)/rngcorr_rcmax.spef: $(VIEWS_DIR)/rngcorr_rcnom.spef
	sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' $< > $@

$(VIEWS_DIR)/rngcorr_rcmin.spef: $(VIEWS_DIR)/rngcorr_rcnom.spef
	sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT 0.88 PF/' $< > $@

# Constraints as the chip reads them, each with clk_core at its grade's period
$(VIEWS_DIR)/rngcorr_func_160.sdc $(VIEWS_DIR)/rngcorr_func_140.sdc: $(FUNC_SDC)
$(VIEWS_DIR)/rngcorr_shift.sdc: $(SHIFT_SDC)
$(VIEW_SDCS): $(VIEWS_DIR)/rngcorr_%.sdc: $(VIEW_SPEFS) flow/views_sdc.tcl $(VIEW_SCRIPTS) $(VIEW_GRADES)
	PNR_DIR=$(PNR_DIR) VIEWS_DIR=$(VIEWS_DIR) THREADS=$(THREADS) SDC=$(filter %.sdc,$^) OUT=$@ \
	  CORE_PERIOD_NS=$(VIEW_PERIOD_$*) SLACK=$(VIEWS_WORK)/sdc_$*.slack \
	  $(ROUTER) -log $(VIEWS_WORK)/sdc_$*.log flow/views_sdc.tcl > /dev/null

# Liberty models, one session for each mode and corner
# The models are written from the block's SDC without set_driving_cell, so that
# no arc can take in the driver's delay. The chip drives the ports itself.
$(VIEWS_WORK)/rngcorr_func_model.sdc: $(FUNC_SDC)
$(VIEWS_WORK)/rngcorr_shift_model.sdc: $(SHIFT_SDC)
$(foreach mode,$(VIEW_MODES),$(VIEWS_WORK)/rngcorr_$(mode)_model.sdc):
	@mkdir -p $(@D)
	grep -v '^\s*set_driving_cell' $^ > $@

define view_model
$(VIEWS_DIR)/rngcorr_$(1)_$(VIEW_CELLS_$(2)).lib: $(VIEWS_DIR)/rngcorr_$(VIEW_RC_$(2)).spef \
  $(VIEWS_WORK)/rngcorr_$(1)_model.sdc flow/views_timing.tcl $(VIEW_SCRIPTS) $(VIEW_GRADES)
	PNR_DIR=$(PNR_DIR) THREADS=$(THREADS) CORNER=$(2) MODE=$(1) SPEF=$$< \
	  MODEL_SDC=$(VIEWS_WORK)/rngcorr_$(1)_model.sdc CORE_PERIOD_NS=$(VIEW_MODEL_PERIOD) OUT=$$@ \
	  $(ROUTER) -log $(VIEWS_WORK)/model_$(1)_$(2).log flow/views_timing.tcl > /dev/null
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,$(mode),$(corner)))))

# Port timing read back from the netlist, SPEF and SDC views, for each constraint view
define view_timing
$(VIEWS_WORK)/timing_$(1)_$(2).tsv: $(VIEWS_DIR)/rngcorr.v $(VIEWS_DIR)/rngcorr_$(VIEW_RC_$(2)).spef \
  $(VIEWS_DIR)/rngcorr_$(1).sdc $(VIEWS_DIR)/rngcorr_$(VIEW_MODE_$(1))_$(VIEW_CELLS_$(2)).lib \
  flow/check_views_timing.tcl $(VIEW_SCRIPTS)
	VIEWS_DIR=$(VIEWS_DIR) THREADS=$(THREADS) CORNER=$(2) MODE=$(VIEW_MODE_$(1)) SDC=$(VIEWS_DIR)/rngcorr_$(1).sdc OUT=$$@ \
	  $(ROUTER) -log $(VIEWS_WORK)/timing_$(1)_$(2).log flow/check_views_timing.tcl > /dev/null
endef
$(foreach set,$(VIEW_SETS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_timing,$(set),$(corner)))))

# Each view against the layout and the routed timing
$(VIEWS_WORK)/check.pass: $(VIEW_FILES) $(VIEW_TIMING) flow/check_views.py
	@rm -f $@
	$(LAYOUT_PYTHON) flow/check_views.py $(VIEWS_DIR) $(PNR_DIR)/final.def $(PNR_DIR)/final.gds $(VIEWS_WORK) \
	  $(foreach set,$(VIEW_SETS),$(set)$(if $(filter func,$(VIEW_MODE_$(set))),=$(VIEW_PERIOD_$(set)))) \
	  > $(VIEWS_WORK)/check.log 2>&1 || { cat $(VIEWS_WORK)/check.log; exit 1; }
	@touch $@
