# HAND-OFF VIEWS
# Every view of the final layout in one folder. Timing models and constraints are written one corner or mode to a
# session.
VIEWS_DIR = $(BUILD)/views
VIEWS_WORK = $(BUILD)/views_work
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift capture
IR_MAPS = func_VDD func_VSS shift_VDD shift_VSS
IR_MAP_DIR ?= $(BUILD)/checks/ir
FINAL_DB = $(LAYOUT_DIR)/10_eco.odb
FINAL_DEF = $(LAYOUT_DIR)/10_eco.def

TYP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(MACROS:%=$(SRAM_DIR)/lib/%_typ_1p20V_25C.lib)
VIEW_LIBS_slow = $(SLOW_LIBS)
VIEW_LIBS_typ = $(TYP_LIBS)
VIEW_LIBS_fast = $(FAST_LIBS)
MODEL_NOTE_typ = Typical figures are estimates: the block was repaired and signed off at the slow and fast corners only.

PHYSICAL_VIEWS = $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_pg.v $(VIEWS_DIR)/$(TOP)_typ.spef
SCALED_SPEF = $(VIEWS_DIR)/$(TOP)_slow.spef $(VIEWS_DIR)/$(TOP)_fast.spef
MODELS = $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.lib)
MODE_SDC = $(VIEW_MODES:%=$(VIEWS_DIR)/$(TOP)_%.sdc)
CHAIN_TRACE = $(VIEWS_WORK)/chains.trace
VIEW_FILES = $(VIEWS_DIR)/$(TOP).gds $(PHYSICAL_VIEWS) $(SCALED_SPEF) $(MODELS) $(MODE_SDC) $(VIEWS_DIR)/$(TOP)_scan.yaml \
             $(IR_MAPS:%=$(VIEWS_DIR)/ir_%.png) $(VIEWS_DIR)/NOTES.txt

# view_session SCRIPT LOG VARIABLES
define view_session
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	TOP=$(TOP) VIEWS_DIR=$(VIEWS_DIR) INPUT_DB=$(FINAL_DB) $(3) $(PNR_RUN) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
	@! grep -E $(PNR_FAILURES) $(2)
endef

.PHONY: views

views: $(VIEWS_DIR)/MANIFEST.txt

$(VIEWS_DIR)/MANIFEST.txt: $(VIEW_FILES)
	@{ echo "$(TOP) views, commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . || echo ', with changes not committed')"; \
	  cd $(VIEWS_DIR) && sha256sum $(notdir $(VIEW_FILES)); } > $@
	@cd $(VIEWS_DIR) && ls -l $(notdir $(VIEW_FILES)) | awk '{ printf "%12d  %s\n", $$5, $$9 }'

$(VIEWS_DIR)/$(TOP).gds: $(GDS_FILE)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/NOTES.txt: flow/views_notes.txt
	@mkdir -p $(@D)
	cp $< $@

# The abstract, both netlists, the typical parasitics and the chain trace, which follows each flop's clock in shift.
$(PHYSICAL_VIEWS) $(CHAIN_TRACE) &: $(FINAL_DB) flow/views.tcl flow/read_design.tcl flow/settings.tcl flow/route_settings.tcl \
                                     constraints/shift.sdc constraints/environment.sdc constraints/scan_budgets.tcl
	$(call view_session,flow/views.tcl,$(VIEWS_WORK)/views.log,SDC_FILE=constraints/shift.sdc CLOCK_TREE_BUILT=1 CHAIN_TRACE=$(CHAIN_TRACE))

# Slow and fast parasitics are the typical extraction with the capacitance scale of the flow's own corner files.
$(SCALED_SPEF): $(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_DIR)/$(TOP)_typ.spef $(LAYOUT_DIR)/10_eco_%.spef flow/scale_spef.py
	python3 flow/scale_spef.py $(VIEWS_DIR)/$(TOP)_typ.spef $(LAYOUT_DIR)/10_eco_$*.spef $@

$(MODELS): $(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/$(TOP)_%.spef flow/timing_model.tcl flow/read_design.tcl flow/settings.tcl \
                                      constraints/model.sdc
	$(call view_session,flow/timing_model.tcl,$(VIEWS_WORK)/model_$*.log,SDC_FILE=constraints/model.sdc CLOCK_TREE_BUILT=1 \
	  CORNER=$* OUT_FILE=$@ SLOW_LIBS="$(VIEW_LIBS_$*)" $(if $(MODEL_NOTE_$*),MODEL_NOTE="$(MODEL_NOTE_$*)"))

$(MODE_SDC): $(VIEWS_DIR)/$(TOP)_%.sdc: $(SCALED_SPEF) flow/mode_sdc.tcl constraints/%.sdc constraints/environment.sdc \
                                        constraints/scan_budgets.tcl
	$(call view_session,flow/mode_sdc.tcl,$(VIEWS_WORK)/sdc_$*.log,SDC_FILE=constraints/$*.sdc OUT_FILE=$@ FAST_LIBS="$(FAST_LIBS)")

$(VIEWS_DIR)/$(TOP)_scan.yaml: $(CHAIN_TRACE) $(PLACE_DIR)/scan_chains.rpt $(VIEWS_DIR)/$(TOP)_shift.sdc \
                               $(VIEWS_DIR)/$(TOP)_capture.sdc flow/scan_description.py
	python3 flow/scan_description.py --trace $(CHAIN_TRACE) --stitching $(PLACE_DIR)/scan_chains.rpt --design $(TOP) \
	  --shift $(VIEWS_DIR)/$(TOP)_shift.sdc --capture $(VIEWS_DIR)/$(TOP)_capture.sdc --out $@

# The maps are drawn from the sign-off runs of both modes, which views do not start.
$(VIEWS_DIR)/ir_%.png: $$(wildcard $(IR_MAP_DIR)/$$*.png)
	@mkdir -p $(@D)
	@test -f $(IR_MAP_DIR)/$*.png || { echo "views: no IR map $(IR_MAP_DIR)/$*.png; draw the maps of both modes first (make ir-maps), or name their folder in IR_MAP_DIR"; exit 1; }
	cp $(IR_MAP_DIR)/$*.png $@
