# HAND-OFF VIEWS
# Every view of the final layout in one folder. Timing models and constraints are written one corner or mode to a
# session.
VIEWS_DIR = $(BUILD)/views
VIEWS_WORK = $(BUILD)/views_work
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift capture
IR_MAPS = func_VDD func_VSS shift_VDD shift_VSS
FINAL_DB = $(LAYOUT_DIR)/$(FINAL_STAGE).odb
FINAL_DEF = $(LAYOUT_DIR)/$(FINAL_STAGE).def

TYP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(MACROS:%=$(SRAM_DIR)/lib/%_typ_1p20V_25C.lib)
VIEW_LIBS_slow = $(SLOW_LIBS)
VIEW_LIBS_typ = $(TYP_LIBS)
VIEW_LIBS_fast = $(FAST_LIBS)
MODEL_NOTE_typ = Typical figures are estimates: the block was repaired at the slow and fast corners only.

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

.PHONY: views check-views check-views-timing check-views-abstract check-views-netlist views-faults \
        check-views-timing-fault check-views-abstract-fault check-views-netlist-fault clock-pin-load clock-pin-load-fault \
        check-views-footprint check-views-footprint-fault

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
$(SCALED_SPEF): $(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_DIR)/$(TOP)_typ.spef $(LAYOUT_DIR)/$(FINAL_STAGE)_%.spef flow/scale_spef.py
	python3 flow/scale_spef.py $(VIEWS_DIR)/$(TOP)_typ.spef $(LAYOUT_DIR)/$(FINAL_STAGE)_$*.spef $@

$(MODELS): $(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/$(TOP)_%.spef $(VIEWS_DIR)/$(TOP)_func.sdc flow/timing_model.tcl \
                                      flow/read_design.tcl flow/settings.tcl constraints/model.sdc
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

# CHECKS
# The timing models in a top with the block as its one instance, against the block's own timing at each corner,
# and the abstract against the final layout. A run that ends without a verdict leaves one saying so.
VIEW_CHECKS_DIR = $(CHECKS_DIR)/views
VIEW_TIMING_RESULTS = $(VIEW_CORNERS:%=$(VIEW_CHECKS_DIR)/timing_%.txt)
TECH_LEF = $(firstword $(LEF_FILES))

check-views: check-views-timing check-views-abstract check-views-footprint check-views-netlist clock-pin-load

check-views-timing: $(VIEW_TIMING_RESULTS)
	@grep -h -E '^(PASS|FAIL)' $(VIEW_TIMING_RESULTS)
	@for result in $(VIEW_TIMING_RESULTS); do tail -1 $$result | grep -q '^PASS ' || exit 1; done

# The func constraints with the clock pins driven ideally, as the timing models were written. A model lumps its
# clock pin's load, which a driving cell would see in place of the block's clock net. The clock pin load
# measurement below gives what that costs.
VIEW_CHECK_SDC = $(VIEW_CHECKS_DIR)/func_ideal_clocks.sdc
CLOCK_DRIVERS = ^set_driving_cell .*clk_core
ENVIRONMENT_SOURCE = ^source constraints/environment.sdc$$

$(VIEW_CHECK_SDC): $(FUNC_SDC) constraints/environment.sdc
	@mkdir -p $(@D)
	grep -q '$(CLOCK_DRIVERS)' constraints/environment.sdc
	sed '/$(CLOCK_DRIVERS)/d' constraints/environment.sdc > $(@D)/environment_ideal_clocks.sdc
	grep -q '$(ENVIRONMENT_SOURCE)' $(FUNC_SDC)
	sed 's|$(ENVIRONMENT_SOURCE)|source $(@D)/environment_ideal_clocks.sdc|' $(FUNC_SDC) > $@

# block_timing CORNER PREFIX [SDC]
define block_timing
	CORNER_LIBS="$(VIEW_LIBS_$(1))" LEF_FILES="$(LEF_FILES)" DEF_FILE=$(FINAL_DEF) SPEF_FILE=$(VIEWS_DIR)/$(TOP)_$(1).spef \
	  SDC_FILE=$(or $(3),$(VIEW_CHECK_SDC)) OUT_PREFIX=$(2) \
	  $(CHECK_TIMEOUT) $(CHECK_RUN) scripts/block_port_timing.tcl > $(2).log 2>&1 || true
endef

# model_timing CORNER MODEL RESULT BLOCK_PREFIX [VARIABLES]
define model_timing
	TOP=$(TOP) CORNER=$(1) LEF_FILES="$(TECH_LEF) $(VIEWS_DIR)/$(TOP).lef" CORNER_LIBS="$(VIEW_LIBS_$(1))" MODEL_LIB=$(2) \
	  BLOCK_PREFIX=$(4) RESULT_FILE=$(3) $(5) \
	  $(CHECK_TIMEOUT) $(CHECK_RUN) scripts/check_views_timing.tcl > $(3:.txt=.log) 2>&1 || true
endef

$(VIEW_CHECKS_DIR)/timing_%.txt: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef $(FINAL_DEF) \
                                  $(VIEW_CHECK_SDC) scripts/read_block.tcl scripts/block_port_timing.tcl scripts/check_views_timing.tcl FORCE
	@mkdir -p $(@D)
	rm -f $@ $(VIEW_CHECKS_DIR)/block_$*.*
	$(call block_timing,$*,$(VIEW_CHECKS_DIR)/block_$*)
	$(call model_timing,$*,$(VIEWS_DIR)/$(TOP)_$*.lib,$@,$(VIEW_CHECKS_DIR)/block_$*)
	@tail -1 $@ 2>/dev/null | grep -q -E '^(PASS|FAIL) ' || echo "FAIL views timing $*: no verdict, see $(@:.txt=.log) and $(VIEW_CHECKS_DIR)/block_$*.log" >> $@

# The fast model against the block's slow timing must fail. The block's timing is read again into the fault
# folder rather than taken from the check, whose rule always runs and would rewrite the build's slow results.
check-views-timing-fault: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_fast.lib $(VIEWS_DIR)/$(TOP)_slow.spef $(FINAL_DEF) \
                          $(VIEW_CHECK_SDC) scripts/read_block.tcl scripts/block_port_timing.tcl scripts/check_views_timing.tcl
	@mkdir -p $(VIEW_CHECKS_DIR)/fault
	rm -f $(VIEW_CHECKS_DIR)/fault/block_slow.* $(VIEW_CHECKS_DIR)/fault/fast_model.*
	$(call block_timing,slow,$(VIEW_CHECKS_DIR)/fault/block_slow)
	$(call model_timing,slow,$(VIEWS_DIR)/$(TOP)_fast.lib,$(VIEW_CHECKS_DIR)/fault/fast_model.txt,$(VIEW_CHECKS_DIR)/fault/block_slow)
	grep '^FAIL views timing slow: [0-9]* port slacks differ' $(VIEW_CHECKS_DIR)/fault/fast_model.txt

# CLOCK PIN LOAD
# The models against the block at the slow and fast corners, once with ideal clock pins as the views check runs
# them and once with the func drivers on the clock pins. A driver sees each model's lumped pin load where the block
# has its clock input nets, so the second comparison less the first is what the lumped load costs a top. Every
# port slack of both runs must stay within the views check's tolerance, and a missing run, file or figure fails.
CLOCK_LOAD_DIR = $(VIEW_CHECKS_DIR)/clock_pin_load
CLOCK_LOAD_CORNERS = slow fast
CLOCK_LOAD_RUNS = $(foreach corner,$(CLOCK_LOAD_CORNERS),ideal_$(corner) driven_$(corner))
CLOCK_LOAD_SDC_ideal = $(VIEW_CHECK_SDC)
CLOCK_LOAD_SDC_driven = $(FUNC_SDC)
CLOCK_LOAD_RESULT = $(VIEW_CHECKS_DIR)/clock_pin_load.txt
CLOCK_LOAD_MODELS = $(CLOCK_LOAD_CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.lib)
run_clocks = $(word 1,$(subst _, ,$(1)))
run_corner = $(word 2,$(subst _, ,$(1)))

$(CLOCK_LOAD_RUNS:%=$(CLOCK_LOAD_DIR)/model_%.ports): $(CLOCK_LOAD_DIR)/model_%.ports: \
    $$(VIEWS_DIR)/$$(TOP)_$$(call run_corner,$$*).lib $$(VIEWS_DIR)/$$(TOP)_$$(call run_corner,$$*).spef \
    $(VIEWS_DIR)/$(TOP).lef $(FINAL_DEF) $(VIEW_CHECK_SDC) $(FUNC_SDC) constraints/environment.sdc \
    scripts/read_block.tcl scripts/block_port_timing.tcl scripts/check_views_timing.tcl
	@mkdir -p $(@D)
	rm -f $@ $(CLOCK_LOAD_DIR)/block_$*.* $(CLOCK_LOAD_DIR)/model_$*.*
	$(call block_timing,$(call run_corner,$*),$(CLOCK_LOAD_DIR)/block_$*,$(CLOCK_LOAD_SDC_$(call run_clocks,$*)))
	$(call model_timing,$(call run_corner,$*),$(VIEWS_DIR)/$(TOP)_$(call run_corner,$*).lib,$(CLOCK_LOAD_DIR)/model_$*.txt,$(CLOCK_LOAD_DIR)/block_$*,PORT_FILE=$@)

HEAVY_CLOCK_PIN = import re, sys; text = open(sys.argv[1]).read(); start = text.index("pin(\"clk_core\")"); \
  end = text.index("timing()", start); scaled = lambda found: "%.6f" % (10 * float(found.group(0))); \
  part = re.sub(r"(?<=capacitance : )[0-9.]+|(?<=capacitance_range \()[0-9.]+|(?<=, )[0-9.]+(?=\);)", scaled, text[start:end]); \
  open(sys.argv[2], "w").write(text[:start] + part + text[end:])
CLOCK_LOAD_TOLERANCE = $(shell sed -n 's/^set slack_tolerance \([0-9.]*\).*/\1/p' scripts/check_views_timing.tcl)

# clock_load_table MODELS RUNS RESULT [TOLERANCE]
define clock_load_table
	python3 scripts/clock_pin_load.py --design $(TOP) --layout $(FINAL_DEF) --commit $$(git rev-parse --short HEAD) \
	  --tolerance $(if $(4),$(4),$(CLOCK_LOAD_TOLERANCE)) --runs $(2) $(foreach corner,$(CLOCK_LOAD_CORNERS),--corner $(corner) $(filter %_$(corner).lib,$(1))) > $(3) || true
endef

clock-pin-load: $(CLOCK_LOAD_RUNS:%=$(CLOCK_LOAD_DIR)/model_%.ports) $(CLOCK_LOAD_MODELS) scripts/clock_pin_load.py
	$(call clock_load_table,$(CLOCK_LOAD_MODELS),$(CLOCK_LOAD_DIR),$(CLOCK_LOAD_RESULT))
	@cat $(CLOCK_LOAD_RESULT)
	$(call check_passed,$(CLOCK_LOAD_RESULT))

# The slow model with its clk_core capacitance line taken out must fail, and so must a port file cut short, a
# tolerance of 0.1 ps, and a slow model whose clk_core pin load is ten times the block's, timed again with driven
# clock pins.
clock-pin-load-fault: $(CLOCK_LOAD_RUNS:%=$(CLOCK_LOAD_DIR)/model_%.ports) $(CLOCK_LOAD_MODELS) scripts/clock_pin_load.py
	rm -rf $(CLOCK_LOAD_DIR)/fault
	mkdir -p $(CLOCK_LOAD_DIR)/fault/cut
	sed '/pin("clk_core")/,/capacitance :/{/^ *capacitance :/d}' $(VIEWS_DIR)/$(TOP)_slow.lib > $(CLOCK_LOAD_DIR)/fault/$(TOP)_slow.lib
	! cmp -s $(VIEWS_DIR)/$(TOP)_slow.lib $(CLOCK_LOAD_DIR)/fault/$(TOP)_slow.lib
	$(call clock_load_table,$(CLOCK_LOAD_DIR)/fault/$(TOP)_slow.lib $(VIEWS_DIR)/$(TOP)_fast.lib,$(CLOCK_LOAD_DIR),$(CLOCK_LOAD_DIR)/fault/no_capacitance.txt)
	rm $(CLOCK_LOAD_DIR)/fault/$(TOP)_slow.lib
	tail -1 $(CLOCK_LOAD_DIR)/fault/no_capacitance.txt | grep '^FAIL clock pin load $(TOP): no capacitance for clock pin clk_core'
	cp $(foreach run,$(CLOCK_LOAD_RUNS),$(foreach kind,slack latency sdc,$(CLOCK_LOAD_DIR)/block_$(run).$(kind)) $(CLOCK_LOAD_DIR)/model_$(run).ports) \
	  $(CLOCK_LOAD_DIR)/fault/cut
	head -n -3 $(CLOCK_LOAD_DIR)/model_driven_fast.ports > $(CLOCK_LOAD_DIR)/fault/cut/model_driven_fast.ports
	$(call clock_load_table,$(CLOCK_LOAD_MODELS),$(CLOCK_LOAD_DIR)/fault/cut,$(CLOCK_LOAD_DIR)/fault/cut_port_file.txt)
	tail -1 $(CLOCK_LOAD_DIR)/fault/cut_port_file.txt | grep '^FAIL clock pin load $(TOP): no end line in .*/model_driven_fast.ports'
	$(call clock_load_table,$(CLOCK_LOAD_MODELS),$(CLOCK_LOAD_DIR),$(CLOCK_LOAD_DIR)/fault/tight.txt,0.0001)
	tail -1 $(CLOCK_LOAD_DIR)/fault/tight.txt | grep '^FAIL clock pin load $(TOP): [0-9]* of [0-9]* port slacks .* by more than 0.000 ns'
	mkdir -p $(CLOCK_LOAD_DIR)/fault/heavy
	python3 -c '$(HEAVY_CLOCK_PIN)' $(VIEWS_DIR)/$(TOP)_slow.lib $(CLOCK_LOAD_DIR)/fault/heavy/$(TOP)_slow.lib
	cp $(foreach run,$(CLOCK_LOAD_RUNS),$(foreach kind,slack latency sdc,$(CLOCK_LOAD_DIR)/block_$(run).$(kind)) $(CLOCK_LOAD_DIR)/model_$(run).ports) \
	  $(CLOCK_LOAD_DIR)/fault/heavy
	$(call model_timing,slow,$(CLOCK_LOAD_DIR)/fault/heavy/$(TOP)_slow.lib,$(CLOCK_LOAD_DIR)/fault/heavy/model_driven_slow.txt,$(CLOCK_LOAD_DIR)/block_driven_slow,PORT_FILE=$(CLOCK_LOAD_DIR)/fault/heavy/model_driven_slow.ports)
	$(call clock_load_table,$(CLOCK_LOAD_DIR)/fault/heavy/$(TOP)_slow.lib $(VIEWS_DIR)/$(TOP)_fast.lib,$(CLOCK_LOAD_DIR)/fault/heavy,$(CLOCK_LOAD_DIR)/fault/heavy_pin.txt)
	tail -1 $(CLOCK_LOAD_DIR)/fault/heavy_pin.txt | grep '^FAIL clock pin load $(TOP): [0-9]* of [0-9]* port slacks .* by more than 0.020 ns'

check-views-abstract: $(VIEWS_DIR)/$(TOP).lef $(FINAL_DEF) scripts/check_abstract.py
	@mkdir -p $(VIEW_CHECKS_DIR)
	python3 scripts/check_abstract.py $(VIEWS_DIR)/$(TOP).lef $(FINAL_DEF) > $(VIEW_CHECKS_DIR)/abstract.txt || true
	@cat $(VIEW_CHECKS_DIR)/abstract.txt
	$(call check_passed,$(VIEW_CHECKS_DIR)/abstract.txt)

# cap_in[3] moved 8.4 um along the west edge must fail.
check-views-abstract-fault: $(VIEWS_DIR)/$(TOP).lef $(FINAL_DEF)
	@mkdir -p $(VIEW_CHECKS_DIR)/fault
	python3 scripts/move_lef_pin.py $(VIEWS_DIR)/$(TOP).lef $(VIEW_CHECKS_DIR)/fault/moved_pin.lef --pin 'cap_in[3]' --dy 8.4
	! python3 scripts/check_abstract.py $(VIEW_CHECKS_DIR)/fault/moved_pin.lef $(FINAL_DEF) > $(VIEW_CHECKS_DIR)/fault/moved_pin.txt
	grep '^  pin cap_in\[3\] shapes differ' $(VIEW_CHECKS_DIR)/fault/moved_pin.txt
	tail -1 $(VIEW_CHECKS_DIR)/fault/moved_pin.txt | grep '^FAIL abstract'

# The abstract's outline, pins, pin layers and supply taps against release 3.0's, which the chip's floorplan holds.
# The reference is written by the same script from release 3.0's layout.
FOOTPRINT_REFERENCE = tests/cases/footprint_$(TOP).txt

check-views-footprint: $(VIEWS_DIR)/$(TOP).lef $(FOOTPRINT_REFERENCE) scripts/check_footprint.py
	@mkdir -p $(VIEW_CHECKS_DIR)
	python3 scripts/check_footprint.py check $(VIEWS_DIR)/$(TOP).lef $(FOOTPRINT_REFERENCE) > $(VIEW_CHECKS_DIR)/footprint.txt || true
	@cat $(VIEW_CHECKS_DIR)/footprint.txt
	$(call check_passed,$(VIEW_CHECKS_DIR)/footprint.txt)

# cap_in[3] moved 8.4 um along the west edge must fail, and so must a reference that is missing.
check-views-footprint-fault: $(VIEWS_DIR)/$(TOP).lef $(FOOTPRINT_REFERENCE)
	@mkdir -p $(VIEW_CHECKS_DIR)/fault
	python3 scripts/move_lef_pin.py $(VIEWS_DIR)/$(TOP).lef $(VIEW_CHECKS_DIR)/fault/moved_pin.lef --pin 'cap_in[3]' --dy 8.4
	! python3 scripts/check_footprint.py check $(VIEW_CHECKS_DIR)/fault/moved_pin.lef $(FOOTPRINT_REFERENCE) \
	  > $(VIEW_CHECKS_DIR)/fault/footprint_moved.txt
	grep '^  pin cap_in\[3\]: reference' $(VIEW_CHECKS_DIR)/fault/footprint_moved.txt
	! python3 scripts/check_footprint.py check $(VIEWS_DIR)/$(TOP).lef $(VIEW_CHECKS_DIR)/fault/no_reference.txt \
	  > $(VIEW_CHECKS_DIR)/fault/footprint_missing.txt
	tail -1 $(VIEW_CHECKS_DIR)/fault/footprint_missing.txt | grep '^FAIL footprint: cannot run: .*No such file'

# The netlist with supply pins against the final netlist, instance by instance and pin by pin, with every supply
# pin of the LEF on its rail.
CELL_LEF = $(wordlist 2,$(words $(LEF_FILES)),$(LEF_FILES))

check-views-netlist: $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_pg.v scripts/check_views_netlist.py
	@mkdir -p $(VIEW_CHECKS_DIR)
	python3 scripts/check_views_netlist.py $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_pg.v --lef $(CELL_LEF) \
	  > $(VIEW_CHECKS_DIR)/netlist.txt || true
	@cat $(VIEW_CHECKS_DIR)/netlist.txt
	$(call check_passed,$(VIEW_CHECKS_DIR)/netlist.txt)

# Three damaged copies must fail: two nets swapped on the first a22oi, an extra buffer, and a flop's VSS on VDD.
# pg_fault DAMAGE NAME
define pg_fault
	python3 scripts/damage_pg_netlist.py $(VIEWS_DIR)/$(TOP)_pg.v $(VIEW_CHECKS_DIR)/fault/$(2).v $(1)
	! python3 scripts/check_views_netlist.py $(VIEWS_DIR)/$(TOP).v $(VIEW_CHECKS_DIR)/fault/$(2).v --lef $(CELL_LEF) \
	  > $(VIEW_CHECKS_DIR)/fault/$(2).txt
	rm $(VIEW_CHECKS_DIR)/fault/$(2).v
	tail -1 $(VIEW_CHECKS_DIR)/fault/$(2).txt | grep '^FAIL views netlist: '
endef

check-views-netlist-fault: $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_pg.v scripts/check_views_netlist.py \
                           scripts/damage_pg_netlist.py
	@mkdir -p $(VIEW_CHECKS_DIR)/fault
	$(call pg_fault,--swap sg13g2_a22oi_1 A1 B1,pg_swapped)
	grep '^  instance .* (sg13g2_a22oi_1) pin A1: ' $(VIEW_CHECKS_DIR)/fault/pg_swapped.txt
	$(call pg_fault,--extra-cell,pg_extra_cell)
	grep '^  instance extra_buffer (sg13g2_buf_1) only in pg_extra_cell.v' $(VIEW_CHECKS_DIR)/fault/pg_extra_cell.txt
	$(call pg_fault,--wrong-rail sg13g2_sdfrbpq_1,pg_wrong_rail)
	grep '^  instance .* (sg13g2_sdfrbpq_1) ground pin VSS: VDD in pg_wrong_rail.v, not VSS' \
	  $(VIEW_CHECKS_DIR)/fault/pg_wrong_rail.txt

views-faults: check-views-timing-fault check-views-abstract-fault check-views-footprint-fault check-views-netlist-fault \
              clock-pin-load-fault

# The sign-off target runs these with the project's other checks.
PROJECT_CHECKS += check-views
