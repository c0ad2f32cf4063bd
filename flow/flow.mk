# LEVELS
# etu is the block. A derivative is the same RTL under its own top name with other parameter defaults, which are
# written into a copy of the top in the derivative's own build folder.
LEVEL ?= etu
LEVELS = etu etu_queue2
LEVEL_PARAMETERS_etu_queue2 = COMPARE_QUEUE_DEPTH=2
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error no level $(LEVEL): the levels are $(LEVELS))
endif

# SOURCES
# rtl/ and tb/ hold the sources of the base layers. A metal-only change on their routed database keeps them as
# they are and puts its RTL and bench changes into patches in eco/, which make applies to a copy in the level's
# build folder. SOURCES=patched runs the whole flow on that copy, in a build folder of its own.
SOURCES ?= frozen
ifeq ($(filter $(SOURCES),frozen patched),)
$(error SOURCES is frozen or patched, not $(SOURCES))
endif
LEVEL_BUILD = build$(if $(filter-out etu,$(LEVEL)),/$(LEVEL))
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SOURCE_DIR = $(LEVEL_BUILD)/eco/src
ECO_SOURCES = $(ECO_SOURCE_DIR)/sources.sum
ECO_DESIGN_JSON = $(ECO_SOURCE_DIR)/$(DESIGN_JSON)

# The layout ends with the ECO stage, or with the metal-only patch while eco/ holds patches. A patch needs its own
# sign-off configuration, which must then read the patched layout.
FINAL_STAGE = $(if $(ECO_PATCHES),11_metal_eco,10_eco)
ifneq ($(ECO_PATCHES),)
ifeq ($(shell grep -c '11_metal_eco.def' signoff/$(LEVEL).toml),0)
$(error eco/ holds patches, but signoff/$(LEVEL).toml does not read 11_metal_eco.def)
endif
endif

# SETTINGS
TOP = $(LEVEL)
BUILD ?= $(LEVEL_BUILD)$(if $(filter patched,$(SOURCES)),/next)
RTL_DIR = $(if $(filter patched,$(SOURCES)),$(ECO_SOURCE_DIR)/rtl,rtl)
RTL_SOURCES = $(patsubst rtl/%,$(RTL_DIR)/%,$(sort $(wildcard rtl/*.v)))
ifeq ($(LEVEL),etu)
RTL_FILES = $(RTL_SOURCES)
else
LEVEL_TOP_FILE = $(if $(filter patched,$(SOURCES)),$(ECO_SOURCE_DIR)/rtl,$(BUILD)/rtl)/$(LEVEL).v
RTL_FILES = $(filter-out $(RTL_DIR)/etu.v,$(RTL_SOURCES)) $(LEVEL_TOP_FILE)
endif
SIGNOFF_CONFIG = signoff/$(LEVEL).toml
DESIGN_JSON = $(if $(filter etu,$(LEVEL)),design.json,designs/$(LEVEL).json)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PYTHON_EXE ?= python3
MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(MACROS:%=$(SRAM_DIR)/lib/%_slow_1p08V_125C.lib)
FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(MACROS:%=$(SRAM_DIR)/lib/%_fast_1p32V_m55C.lib)
LEF_FILES = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACROS:%=$(SRAM_DIR)/lef/%.lef)
FUNC_SDC = constraints/func.sdc
SDC_FILES = $(FUNC_SDC) constraints/environment.sdc
SYNTH_DIR = $(BUILD)/synth
PLACE_DIR = $(BUILD)/place
LAYOUT_DIR = $(BUILD)/layout

export TOP THREADS PLATFORM_DIR SLOW_LIBS LEF_FILES
export RTL_FILES

# STAMPS
# A stage runs again when the content of its inputs changes; the stamp's date moves only then.
STAMP = $(BUILD)/stamps
INPUTS_synth = $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk
INPUTS_floorplan = $(SYNTH_DIR)/synth.v $(SDC_FILES) flow/read_design.tcl flow/settings.tcl flow/floorplan.tcl
INPUTS_pdn = $(PLACE_DIR)/2_floorplan.odb flow/read_design.tcl flow/settings.tcl flow/pdn.tcl flow/supply_check.tcl
INPUTS_scan = $(PLACE_DIR)/3_pdn.odb flow/read_design.tcl flow/settings.tcl flow/scan_swap.tcl flow/supply_check.tcl
INPUTS_global_place = $(PLACE_DIR)/4_scan.odb $(SDC_FILES) flow/read_design.tcl flow/settings.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/supply_check.tcl flow/spare_cells.tcl
INPUTS_detail_place = $(PLACE_DIR)/5_global_place.odb $(SDC_FILES) flow/read_design.tcl flow/settings.tcl flow/detail_place.tcl flow/supply_check.tcl
BACKEND_SCRIPTS = flow/read_design.tcl flow/settings.tcl flow/route_settings.tcl flow/corner_reports.tcl flow/supply_check.tcl flow/constraint_check.tcl $(PNR_HOOKS)
INPUTS_cts = $(PLACE_DIR)/6_detail_place.odb $(SDC_FILES) $(BACKEND_SCRIPTS) flow/cts.tcl flow/clock_figures.tcl
INPUTS_global_route = $(LAYOUT_DIR)/7_cts.odb $(SDC_FILES) $(BACKEND_SCRIPTS) flow/global_route.tcl
INPUTS_detail_route = $(LAYOUT_DIR)/8_global_route.odb $(SDC_FILES) $(BACKEND_SCRIPTS) flow/detail_route.tcl flow/extract.tcl
TEST_SDC_FILES = constraints/shift.sdc constraints/capture.sdc constraints/scan_budgets.tcl
INPUTS_eco = $(LAYOUT_DIR)/9_route.odb $(SDC_FILES) $(TEST_SDC_FILES) $(BACKEND_SCRIPTS) flow/eco.tcl flow/mode_endpoints.tcl flow/extract.tcl flow/clock_figures.tcl flow/def_paths.py

.SECONDEXPANSION:
$(STAMP)/%.sum: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(INPUTS_$*) | sed 's| .*/| |'; echo '$(RTL_FILES) $(TOP)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

.PHONY: FORCE synth floorplan pdn scan global_place place detail_place cts global_route detail_route eco gds equivalence image layout-image check-floorplan check-floorplan-fault early flow-faults backend-faults congestion-image

# SYNTHESIS
synth: $(SYNTH_DIR)/synth.v

ifneq ($(LEVEL),etu)
.PHONY: level-top
level-top: $(LEVEL_TOP_FILE)

ifeq ($(SOURCES),frozen)
$(LEVEL_TOP_FILE): rtl/etu.v scripts/level_top.py flow/flow.mk
	@mkdir -p $(@D)
	python3 scripts/level_top.py rtl/etu.v $@ --module etu --level $(LEVEL) $(LEVEL_PARAMETERS_$(LEVEL):%=--parameter %)
else
$(LEVEL_TOP_FILE): $(ECO_SOURCES)
endif
endif

# PATCHED SOURCES
# A copy of rtl/, tb/ and the design descriptions with eco/'s patches applied, the derivative's top written from
# the patched etu.v, and the copied description's paths pointed into the copy. The sum file changes only when the
# content of an input does.
ECO_SOURCE_INPUTS = $(ECO_PATCHES) $(sort $(wildcard rtl/*.v tb/*)) design.json $(wildcard designs/*.json) \
                    scripts/level_top.py scripts/eco_design.py

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)

$(ECO_SOURCES): $(ECO_SOURCE_DIR)/inputs.sum
	rm -rf $(ECO_SOURCE_DIR)/rtl $(ECO_SOURCE_DIR)/tb $(ECO_SOURCE_DIR)/designs $(ECO_SOURCE_DIR)/design.json
	cp -r rtl tb designs design.json $(ECO_SOURCE_DIR)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SOURCE_DIR) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	$(if $(filter-out etu,$(LEVEL)),python3 scripts/level_top.py $(ECO_SOURCE_DIR)/rtl/etu.v $(ECO_SOURCE_DIR)/rtl/$(LEVEL).v \
	  --module etu --level $(LEVEL) $(LEVEL_PARAMETERS_$(LEVEL):%=--parameter %))
	python3 scripts/eco_design.py $(ECO_DESIGN_JSON) --source-dir $(ECO_SOURCE_DIR) --level-top $(LEVEL_BUILD)/rtl/$(LEVEL).v
	cp $< $@

ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SOURCE_DIR)/rtl/%,$(filter-out $(if $(filter-out etu,$(LEVEL)),rtl/etu.v),$(sort $(wildcard rtl/*.v)))) \
                $(if $(filter-out etu,$(LEVEL)),$(ECO_SOURCE_DIR)/rtl/$(LEVEL).v)

$(sort $(patsubst rtl/%,$(ECO_SOURCE_DIR)/rtl/%,$(wildcard rtl/*.v)) $(ECO_RTL_FILES)) $(ECO_DESIGN_JSON): $(ECO_SOURCES) ;

$(ECO_SOURCE_DIR)/inputs.sum: $(ECO_SOURCE_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_SOURCE_INPUTS); echo '$(LEVEL) $(LEVEL_PARAMETERS_$(LEVEL))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/synth.v: $(STAMP)/synth.sum
	@mkdir -p $(@D)
	SDC_FILE=$(FUNC_SDC) OUT_DIR=$(@D) $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(@D)/synth.log

# LAYOUT
# Each stage reads the checkpoint of the one before and writes its own .odb and .def.
define layout_stage
	@mkdir -p $(PLACE_DIR)
	SDC_FILE=$(FUNC_SDC) OUT_DIR=$(PLACE_DIR) $(2) $(PNR_RUN) flow/$(1).tcl > $(PLACE_DIR)/$(1).log 2>&1 || { tail -30 $(PLACE_DIR)/$(1).log; exit 1; }
	@! grep -E $(PNR_FAILURES) $(PLACE_DIR)/$(1).log
endef

floorplan: $(PLACE_DIR)/2_floorplan.odb

$(PLACE_DIR)/2_floorplan.odb: $(STAMP)/floorplan.sum
	$(call layout_stage,floorplan,NETLIST=$(SYNTH_DIR)/synth.v)

pdn: $(PLACE_DIR)/3_pdn.odb

$(PLACE_DIR)/3_pdn.odb: $(STAMP)/pdn.sum
	$(call layout_stage,pdn,INPUT_DB=$(PLACE_DIR)/2_floorplan.odb)

scan: $(PLACE_DIR)/4_scan.odb

$(PLACE_DIR)/4_scan.odb: $(STAMP)/scan.sum
	$(call layout_stage,scan_swap,INPUT_DB=$(PLACE_DIR)/3_pdn.odb)

global_place place: $(PLACE_DIR)/5_global_place.odb

$(PLACE_DIR)/5_global_place.odb: $(STAMP)/global_place.sum
	$(call layout_stage,global_place,INPUT_DB=$(PLACE_DIR)/4_scan.odb)

detail_place: $(PLACE_DIR)/6_detail_place.odb

$(PLACE_DIR)/6_detail_place.odb: $(STAMP)/detail_place.sum
	$(call layout_stage,detail_place,INPUT_DB=$(PLACE_DIR)/5_global_place.odb)

# CLOCK TREE AND ROUTING
# Both corners from the clock tree on, and port budgets against the built tree after it.
define backend_stage
	@mkdir -p $(LAYOUT_DIR)
	SDC_FILE=$(FUNC_SDC) OUT_DIR=$(LAYOUT_DIR) FAST_LIBS="$(FAST_LIBS)" $(2) $(PNR_RUN) flow/$(1).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 || { tail -30 $(LAYOUT_DIR)/$(1).log; exit 1; }
	@! grep -E $(PNR_FAILURES) $(LAYOUT_DIR)/$(1).log
endef

cts: $(LAYOUT_DIR)/7_cts.odb

$(LAYOUT_DIR)/7_cts.odb: $(STAMP)/cts.sum
	$(call backend_stage,cts,INPUT_DB=$(PLACE_DIR)/6_detail_place.odb)

# A route that leaves the tracks where they run short and then ends with every edge on its tracks passes, as
# etu's did in run CA, whose detailed route ended clean. One that still has edges short of tracks fails.
global_route: $(LAYOUT_DIR)/8_global_route.odb

$(LAYOUT_DIR)/8_global_route.odb: $(STAMP)/global_route.sum
	$(call backend_stage,global_route,INPUT_DB=$(LAYOUT_DIR)/7_cts.odb CLOCK_TREE_BUILT=1)
	@! grep -q -E $(PNR_OFF_TRACK) $(LAYOUT_DIR)/global_route.log || grep -E $(PNR_ROUND_OVERFLOW) $(LAYOUT_DIR)/global_route.log | tail -1 \
	  | grep -q -e $(PNR_NO_SHORT_EDGES) || { echo "global route: wires off the tracks, and the last round left edges short of tracks"; exit 1; }
	@grep -E $(PNR_OVERFLOW) $(LAYOUT_DIR)/global_route.log | tail -1 | tee $(LAYOUT_DIR)/8_overflow.rpt | { ! grep -v $(PNR_OVERFLOW_ON_TRACKS); }

detail_route: $(LAYOUT_DIR)/9_route.odb

$(LAYOUT_DIR)/9_route.odb: $(STAMP)/detail_route.sum
	$(call backend_stage,detail_route,INPUT_DB=$(LAYOUT_DIR)/8_global_route.odb CLOCK_TREE_BUILT=1)

eco: $(LAYOUT_DIR)/10_eco.odb

# The test modes' hold and removal endpoints are listed first, each in a session of its own.
TEST_MODES = shift capture

$(LAYOUT_DIR)/10_eco.odb: $(STAMP)/eco.sum
	@for mode in $(TEST_MODES); do \
		echo "mode endpoints: $$mode"; \
		SDC_FILE=constraints/$$mode.sdc MODE=$$mode OUT_DIR=$(LAYOUT_DIR) FAST_LIBS="$(FAST_LIBS)" INPUT_DB=$(LAYOUT_DIR)/9_route.odb CLOCK_TREE_BUILT=1 \
			$(PNR_RUN) flow/mode_endpoints.tcl > $(LAYOUT_DIR)/mode_endpoints_$$mode.log 2>&1 || { tail -30 $(LAYOUT_DIR)/mode_endpoints_$$mode.log; exit 1; }; \
		! grep -E $(PNR_FAILURES) $(LAYOUT_DIR)/mode_endpoints_$$mode.log || exit 1; \
	done
	$(call backend_stage,eco,INPUT_DB=$(LAYOUT_DIR)/9_route.odb CLOCK_TREE_BUILT=1 MODE_ENDPOINTS="$(TEST_MODES:%=$(LAYOUT_DIR)/10_%_hold.txt)")
	python3 flow/def_paths.py $(LAYOUT_DIR)/10_eco.def

# METAL-ONLY PATCH
# The patched RTL is synthesized as the base layers were, for the patched layout's equivalence and to find the
# logic that differs. The patch stage then joins spare cells to the routed database by the nets that the netlist
# search names, and routes the changed nets in the signal layers; it adds, removes and moves no cell.
ECO_DIR = $(BUILD)/eco
ECO_SYNTH = $(ECO_DIR)/synth/synth.v
ECO_NETS = $(LAYOUT_DIR)/11_eco_nets.tcl
INPUTS_eco_synth = $(ECO_RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk
INPUTS_metal_eco = $(LAYOUT_DIR)/10_eco.odb $(ECO_NETS) $(SDC_FILES) $(BACKEND_SCRIPTS) flow/metal_eco.tcl flow/extract.tcl \
                   flow/clock_figures.tcl flow/def_paths.py

.PHONY: eco-synth metal-eco
eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH): $(STAMP)/eco_synth.sum
	@mkdir -p $(@D)
	RTL_FILES="$(ECO_RTL_FILES)" SDC_FILE=$(FUNC_SDC) OUT_DIR=$(@D) $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(@D)/synth.log

$(ECO_NETS): $(LAYOUT_DIR)/10_eco.odb $(ECO_SYNTH) scripts/eco_nets.py
	python3 scripts/eco_nets.py --liberty $(word 1,$(SLOW_LIBS)) --routed $(LAYOUT_DIR)/10_eco.v --resynthesized $(ECO_SYNTH) \
	  --nets $@.new --report $(LAYOUT_DIR)/11_eco_logic.rpt
	mv $@.new $@
	@cat $(LAYOUT_DIR)/11_eco_logic.rpt

metal-eco: $(LAYOUT_DIR)/11_metal_eco.odb

# A patch starts from the released routed database: the rebuilt DEF and netlist must have the digests that the
# patch commits beside it. The fault case changes one digest, which must fail.
BASE_DIGESTS = $(firstword $(wildcard eco/*.sha256) eco/base.sha256)

.PHONY: check-base check-base-fault
check-base: $(LAYOUT_DIR)/10_eco.odb
	@test -f $(BASE_DIGESTS) || { echo "check-base: no digests in eco/"; exit 1; }
	@grep -q ' $(LEVEL)/' $(BASE_DIGESTS) || { echo "check-base: no digest of $(LEVEL) in $(BASE_DIGESTS)"; exit 1; }
	grep ' $(LEVEL)/' $(BASE_DIGESTS) | sed 's| $(LEVEL)/| $(LAYOUT_DIR)/|' | sha256sum -c -

check-base-fault: $(LAYOUT_DIR)/10_eco.odb
	@mkdir -p $(BUILD)/faults
	grep ' $(LEVEL)/' $(BASE_DIGESTS) | sed 's| $(LEVEL)/| $(LAYOUT_DIR)/|; 1s|^.|0|' > $(BUILD)/faults/base_digests.txt
	! sha256sum -c $(BUILD)/faults/base_digests.txt

$(LAYOUT_DIR)/11_metal_eco.odb: $(STAMP)/metal_eco.sum
	@test -n "$(ECO_PATCHES)" || { echo "metal-eco: no patch in eco/"; exit 1; }
	$(call backend_stage,metal_eco,INPUT_DB=$(LAYOUT_DIR)/10_eco.odb CLOCK_TREE_BUILT=1 ECO_NETS=$(ECO_NETS))
	python3 flow/def_paths.py $(LAYOUT_DIR)/11_metal_eco.def

# SPARE REPORT
# Every spare of the final layout with its kind, band and place, for a fix in the metal layers.
SPARE_REPORT = $(LAYOUT_DIR)/spares.rpt

$(SPARE_REPORT): $(LAYOUT_DIR)/$(FINAL_STAGE).odb flow/spare_report.tcl flow/settings.tcl
	INPUT_DB=$(LAYOUT_DIR)/$(FINAL_STAGE).odb SPARE_REPORT=$@ $(PNR_RUN) flow/spare_report.tcl > $(LAYOUT_DIR)/spare_report.log 2>&1 || { rm -f $@; tail -20 $(LAYOUT_DIR)/spare_report.log; exit 1; }
	@tail -1 $(LAYOUT_DIR)/spare_report.log

# GDS
# The kit's cell and memory layouts merged into the streamed DEF.
CELL_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(MACROS:%=$(SRAM_DIR)/gds/%.gds)
LAYER_MAP = $(PLATFORM_DIR)/sg13g2.map
GDS_FILE = $(LAYOUT_DIR)/$(TOP).gds

gds: $(GDS_FILE) $(SPARE_REPORT)

$(GDS_FILE): $(LAYOUT_DIR)/$(FINAL_STAGE).odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(LAYOUT_DIR)/$(FINAL_STAGE).def --lef $(LEF_FILES) --gds $(CELL_GDS) --map $(LAYER_MAP) --top $(TOP) --out $@ > $(LAYOUT_DIR)/gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/gds.log; exit 1; }
	@tail -1 $(LAYOUT_DIR)/gds.log

# PICTURES
IMAGE ?= $(PLACE_DIR)/placed.png
LAYOUT_IMAGE ?= $(LAYOUT_DIR)/layout.jpg
CONGESTION_IMAGE ?= $(LAYOUT_DIR)/congestion.png

image: $(IMAGE)

$(IMAGE): $(PLACE_DIR)/6_detail_place.odb flow/image.tcl
	DEF_FILE=$(PLACE_DIR)/6_detail_place.def IMAGE_FILE=$@ $(VIEWER_RUN) flow/image.tcl > $(PLACE_DIR)/image.log 2>&1 || { tail -20 $(PLACE_DIR)/image.log; exit 1; }

layout-image: $(LAYOUT_IMAGE)

$(LAYOUT_IMAGE): $(LAYOUT_DIR)/$(FINAL_STAGE).odb flow/layout_image.tcl
	DEF_FILE=$(LAYOUT_DIR)/$(FINAL_STAGE).def IMAGE_FILE=$@ $(VIEWER_RUN) flow/layout_image.tcl > $(LAYOUT_DIR)/image.log 2>&1 || { tail -20 $(LAYOUT_DIR)/image.log; exit 1; }

# The area of the metal-only patch, with the spares that it uses and the nets that they drive.
PATCH_IMAGE ?= $(LAYOUT_DIR)/patch.jpg

.PHONY: patch-image
patch-image: $(PATCH_IMAGE)

$(PATCH_IMAGE): $(LAYOUT_DIR)/$(FINAL_STAGE).odb flow/patch_image.tcl
	DEF_FILE=$(LAYOUT_DIR)/$(FINAL_STAGE).def IMAGE_FILE=$@ $(VIEWER_RUN) flow/patch_image.tcl > $(LAYOUT_DIR)/patch_image.log 2>&1 || { tail -20 $(LAYOUT_DIR)/patch_image.log; exit 1; }

# The global route's congestion before detailed routing, from the database that the detailed router starts on.
congestion-image: $(CONGESTION_IMAGE)

$(CONGESTION_IMAGE): $(LAYOUT_DIR)/8_global_route.odb flow/congestion_image.tcl flow/settings.tcl flow/route_settings.tcl
	DEF_FILE=$(LAYOUT_DIR)/8_global_route.def IMAGE_FILE=$@ $(VIEWER_RUN) flow/congestion_image.tcl > $(LAYOUT_DIR)/congestion.log 2>&1 || { tail -20 $(LAYOUT_DIR)/congestion.log; exit 1; }

# EQUIVALENCE
# The netlist of the CI flow against the RTL in functional mode. The checker wants its inputs one folder below
# a real working folder, and the scan outputs off both designs.
EQUIV_DIR = $(BUILD)/equivalence

equivalence: $(PLACE_DIR)/5_global_place.odb
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_REFERENCE) $(SLOW_LIBS:%=--lib %) --remove-port scan_out -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	python3 scripts/drop_ports.py scan_out < $(PLACE_DIR)/5_global_place.v > $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed "s|LIBERTY_FILES|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|; s|,\]|]|; s|TOP_MODULE|$(TOP)|g" $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_RUN) job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status

# FLOORPLAN AND SCAN CHECK
check-floorplan: $(PLACE_DIR)/6_detail_place.odb
	DEF_FILE=$(PLACE_DIR)/6_detail_place.def FLOORPLAN_REPORT=$(PLACE_DIR)/floorplan.rpt $(CHECK_RUN) scripts/check_floorplan.tcl

# The same check on a copy of the placed design with the table RAM turned over must fail, and so must one whose
# die is 60 um wider than the fixed outline.
check-floorplan-fault: $(PLACE_DIR)/6_detail_place.odb
	sed 's/^\( *- u_table_ram\.u_macro RM_[^ ]* + FIXED ( [0-9]* [0-9]* )\) N ;/\1 FS ;/' $(PLACE_DIR)/6_detail_place.def > $(PLACE_DIR)/fault_turned_macro.def
	! cmp -s $(PLACE_DIR)/6_detail_place.def $(PLACE_DIR)/fault_turned_macro.def
	! DEF_FILE=$(PLACE_DIR)/fault_turned_macro.def FLOORPLAN_REPORT=$(PLACE_DIR)/floorplan.rpt $(CHECK_RUN) scripts/check_floorplan.tcl > $(PLACE_DIR)/fault_turned_macro.log 2>&1
	grep 'FAIL macro u_table_ram.u_macro is turned' $(PLACE_DIR)/fault_turned_macro.log
	awk '/^DIEAREA / { $$7 += 60000 } { print }' $(PLACE_DIR)/6_detail_place.def > $(PLACE_DIR)/fault_wide_die.def
	! cmp -s $(PLACE_DIR)/6_detail_place.def $(PLACE_DIR)/fault_wide_die.def
	! DEF_FILE=$(PLACE_DIR)/fault_wide_die.def FLOORPLAN_REPORT=$(PLACE_DIR)/floorplan.rpt $(CHECK_RUN) scripts/check_floorplan.tcl > $(PLACE_DIR)/fault_wide_die.log 2>&1
	grep 'FAIL die and core are' $(PLACE_DIR)/fault_wide_die.log

# EARLY SIGN-OFF
# Constraints of all three modes on the placed design, before the clock tree.
early: $(PLACE_DIR)/6_detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/6_detail_place.def --out $(BUILD)/signoff/early

# FAULTS
# The layout stages must fail on a constraint that matches nothing, an unconstrained endpoint, overlapping
# macros and an open supply pin.
flow-faults: $(PLACE_DIR)/5_global_place.odb
	BUILD=$(BUILD) PNR_RUN="$(PNR_RUN)" sh tests/flow_faults.sh

# The back-end stages must fail on an unconstrained endpoint, a global route out of tracks, timing too far off
# for detailed routing and a GDS merge without the memory layouts.
backend-faults: $(GDS_FILE)
	BUILD=$(BUILD) OFF_TRACK=$(PNR_OFF_TRACK) sh tests/backend_faults.sh
