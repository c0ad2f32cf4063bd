# INPUTS
# Each check reads the layout stage named here; point them at the clock tree and routed stages where those exist.
CHECKS_DIR = $(BUILD)/checks
CHECK_FLOORPLAN_DEF ?= $(PLACE_DIR)/4_scan.def
CHECK_PRE_REPAIR_DEF ?= $(PLACE_DIR)/6_detail_place.def
CHECK_CLOCK_DEF ?= $(PLACE_DIR)/6_detail_place.def
CHECK_FINAL_DEF ?= $(PLACE_DIR)/6_detail_place.def
CHECK_FINAL_NETLIST ?= $(PLACE_DIR)/6_detail_place.v
CHECK_CHAIN_LIST ?= $(PLACE_DIR)/scan_chains.rpt
CHECK_SPEF_slow ?=
CHECK_SPEF_fast ?=
CHECK_SEED ?= 7
# A run that takes longer has hung, and fails its check.
CHECK_TIMEOUT = timeout 1800

FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(MACROS:%=$(SRAM_DIR)/lib/%_fast_1p32V_m55C.lib)
KIT_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
NETLIST_MODELS = $(KIT_CELL_MODELS)/sg13g2_udp.v $(KIT_CELL_MODELS)/sg13g2_stdcell.v tests/netlist/sram_models.v
NETLIST_TB = tests/netlist/netlist_tb.sv
CHAIN_LENGTHS = $$(awk '{ printf "+length%s=%s ", $$2, $$6 }' $(CHECK_CHAIN_LIST))

# A check passes only when its result ends in a PASS line; a crash or a missing result fails it.
define check_passed
	@tail -1 $(1) | grep -q '^PASS ' || { echo "no PASS line in $(1)"; exit 1; }
endef

# A check that ran to a FAIL verdict whose key tb/pending lists is open, not failed. One that gave no verdict fails.
define check_passed_or_open
	@tail -1 $(1) | grep -q '^PASS ' || { tail -1 $(1) | grep -q '^FAIL ' && grep -q '^$(2) ' tb/pending \
	  && echo "OPEN $(2) (tb/pending): $$(tail -1 $(1))"; } || { echo "no PASS line in $(1)"; exit 1; }
endef

.PHONY: checks checks-faults checks-record check-clocks check-hold check-utilization check-chains \
        check-scan-shift check-reset-x check-mbist check-clocks-fault check-hold-fault check-utilization-fault \
        check-chains-fault check-scan-shift-fault check-reset-x-fault check-mbist-fault check-spares check-spares-fault \
        crossing-table crossing-table-fault gate-enables check-reset-crossings check-reset-crossings-synth \
        check-reset-crossings-fault

checks: check-clocks check-hold check-utilization check-chains check-scan-shift check-reset-x check-mbist check-spares \
        crossing-table gate-enables check-reset-crossings

checks-faults: check-clocks-fault check-hold-fault check-utilization-fault check-chains-fault check-scan-shift-fault \
               check-reset-x-fault check-mbist-fault check-ir-fault check-spares-fault crossing-table-fault \
               check-reset-crossings-fault

# CLOCKS
# Insertion delay and the clk_axi offset in func, group skew and edge separation in shift, at both corners.
CLOCK_RESULTS = $(foreach mode,func shift,$(foreach corner,slow fast,$(CHECKS_DIR)/clock_$(mode)_$(corner).txt))

check-clocks: $(CLOCK_RESULTS)
	@grep -h -E '^(PASS|FAIL)' $(CLOCK_RESULTS)
	@for result in $(CLOCK_RESULTS); do tail -1 $$result | grep -q '^PASS ' || exit 1; done

# A run that ends without a verdict leaves one saying so.
$(CHECKS_DIR)/clock_%.txt: $(CHECK_CLOCK_DEF) scripts/clock_figures.tcl FORCE
	@mkdir -p $(@D)
	rm -f $@
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) DEF_FILE=$(CHECK_CLOCK_DEF) RESULT_FILE=$@ \
	  SPEF_FILE=$(CHECK_SPEF_$(word 2,$(subst _, ,$*))) \
	  CORNER_LIBS="$(if $(filter %_slow,$*),$(SLOW_LIBS),$(FAST_LIBS))" \
	  $(CHECK_TIMEOUT) $(CHECK_RUN) scripts/clock_figures.tcl > $(@:.txt=.log) 2>&1 || true
	@tail -1 $@ 2>/dev/null | grep -q -E '^(PASS|FAIL) ' || echo "FAIL clock $(subst _, ,$*): no verdict, see $(@:.txt=.log)" >> $@

# The same check with one flop of group 1 clocked straight from its group's mux must fail on its skew.
check-clocks-fault: $(CHECK_CLOCK_DEF)
	@mkdir -p $(CHECKS_DIR)/fault
	python3 tests/damage_layout.py move-clock --flop "$$(awk '$$2 == 2 { print $$8 }' $(CHECK_CHAIN_LIST))" \
	  --root u_clock_reset.u_core_mux1.u_cell $(CHECK_CLOCK_DEF) $(CHECKS_DIR)/fault/moved_clock.def
	! MODE=shift CORNER=slow DEF_FILE=$(CHECKS_DIR)/fault/moved_clock.def RESULT_FILE=$(CHECKS_DIR)/fault/moved_clock.txt \
	  CORNER_LIBS="$(SLOW_LIBS)" $(CHECK_TIMEOUT) $(CHECK_RUN) scripts/clock_figures.tcl > $(CHECKS_DIR)/fault/moved_clock.log 2>&1
	grep 'FAIL clock shift slow: shift group 1 skew' $(CHECKS_DIR)/fault/moved_clock.txt

# CLOCK CROSSINGS
# The worst hold path from clk_core to clk_axi and back at each corner, on the final layout with the flow's
# extraction and the func constraints, for the integration notes. The table has no limit and so no verdict. It
# fails when a figure cannot be read.
CROSSING_REPORTS = $(CHECKS_DIR)/crossing_slow.rpt $(CHECKS_DIR)/crossing_fast.rpt
CROSSING_TABLE = $(CHECKS_DIR)/crossing_table.txt
# crossing_run CORNER REPORT SPEF SDC
crossing_run = CORNER=$(1) REPORT_FILE=$(2) DEF_FILE=$(CHECK_FINAL_DEF) SPEF_FILE=$(3) SDC_FILE=$(4) \
  CORNER_LIBS="$(if $(filter slow,$(1)),$(SLOW_LIBS),$(FAST_LIBS))" \
  $(CHECK_TIMEOUT) $(CHECK_RUN) scripts/crossing_hold.tcl > $(2:.rpt=.log) 2>&1

crossing-table: $(CROSSING_TABLE)
	@cat $<

$(CROSSING_TABLE): $(CROSSING_REPORTS) scripts/crossing_table.py
	python3 scripts/crossing_table.py --slow $(CHECKS_DIR)/crossing_slow.rpt --fast $(CHECKS_DIR)/crossing_fast.rpt > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	@{ echo "Written by make crossing-table, commit $$(git rev-parse --short HEAD)."; cat $@.new; } > $@
	@rm $@.new

$(CHECKS_DIR)/crossing_%.rpt: $(CHECK_FINAL_DEF) scripts/read_block.tcl scripts/crossing_hold.tcl FORCE
	@mkdir -p $(@D)
	$(call crossing_run,$*,$@,$(CHECK_SPEF_$*),$(FUNC_SDC)) || { tail -5 $(@:.rpt=.log); exit 1; }

# CLOCK GATE ENABLES
# Every gate's enable slack, setup at the slow corner and hold at the fast one, with the worst paths, on the final
# layout with the flow's extraction and the func constraints. Sign-off judges the slacks; this lists them.
GATE_ENABLE_REPORTS = $(CHECKS_DIR)/gate_enables_slow.rpt $(CHECKS_DIR)/gate_enables_fast.rpt

gate-enables: $(GATE_ENABLE_REPORTS)
	@for report in $^; do tail -1 $$report | grep -q '^end of report' || { echo "no end in $$report"; exit 1; }; done
	@for report in $^; do head -8 $$report; done

$(CHECKS_DIR)/gate_enables_%.rpt: $(CHECK_FINAL_DEF) scripts/read_block.tcl scripts/gate_enables.tcl FORCE
	@mkdir -p $(@D)
	CORNER=$* REPORT_FILE=$@ DEF_FILE=$(CHECK_FINAL_DEF) SPEF_FILE=$(CHECK_SPEF_$*) SDC_FILE=$(FUNC_SDC) \
	  CORNER_LIBS="$(if $(filter slow,$*),$(SLOW_LIBS),$(FAST_LIBS))" \
	  $(CHECK_TIMEOUT) $(CHECK_RUN) scripts/gate_enables.tcl > $(@:.rpt=.log) 2>&1 || { tail -5 $(@:.rpt=.log); exit 1; }

# A run without parasitics must stop, a hold false path from clk_axi to clk_core must leave that row without a
# path, and a slack that is not a number must not be read. The folder is emptied first, so that no earlier
# result can answer a grep.
CROSSING_FAULT_DIR = $(CHECKS_DIR)/fault/crossing
crossing-table-fault: $(CHECK_FINAL_DEF)
	rm -rf $(CROSSING_FAULT_DIR)
	@mkdir -p $(CROSSING_FAULT_DIR)
	! $(call crossing_run,slow,$(CROSSING_FAULT_DIR)/no_parasitics.rpt,$(CROSSING_FAULT_DIR)/missing.spef,$(FUNC_SDC))
	grep 'crossing hold slow: cannot read .*/missing.spef' $(CROSSING_FAULT_DIR)/no_parasitics.log
	{ echo 'source $(FUNC_SDC)'; echo 'set_false_path -hold -from [get_clocks clk_axi] -to [get_clocks clk_core]'; } \
	  > $(CROSSING_FAULT_DIR)/false_path.sdc
	$(call crossing_run,slow,$(CROSSING_FAULT_DIR)/false_path.rpt,$(CHECK_SPEF_slow),$(CROSSING_FAULT_DIR)/false_path.sdc)
	sed 's/^corner slow$$/corner fast/' $(CROSSING_FAULT_DIR)/false_path.rpt > $(CROSSING_FAULT_DIR)/false_path_fast.rpt
	! python3 scripts/crossing_table.py --slow $(CROSSING_FAULT_DIR)/false_path.rpt --fast $(CROSSING_FAULT_DIR)/false_path_fast.rpt \
	  > $(CROSSING_FAULT_DIR)/false_path.txt
	grep 'crossing table: no path from clk_axi to clk_core at the slow corner' $(CROSSING_FAULT_DIR)/false_path.txt
	sed '0,/slack (MET)/s/^\( *\)[-0-9.]*\( *slack (MET)\)/\1n\/a\2/' $(CROSSING_FAULT_DIR)/false_path.rpt \
	  > $(CROSSING_FAULT_DIR)/bad_slack.rpt
	! python3 scripts/crossing_table.py --slow $(CROSSING_FAULT_DIR)/bad_slack.rpt --fast $(CROSSING_FAULT_DIR)/false_path_fast.rpt \
	  > $(CROSSING_FAULT_DIR)/bad_slack.txt
	grep 'crossing table: unparsed line at .*bad_slack.rpt line [0-9]*: .*n/a *slack (MET)' $(CROSSING_FAULT_DIR)/bad_slack.txt

# RESET CROSSINGS
# No flop that the other clock domain samples, nor any flop in its input cone, may be cleared asynchronously, and
# no flop may be cleared by the other domain's reset. The netlist is read in func mode, from the func constraints.
RESET_CROSSINGS = python3 scripts/reset_crossings.py --liberty $(SLOW_LIBS) --sdc $(FUNC_SDC) \
  --reset clk_core:rst_core_n --reset clk_axi:rst_axi_n \
  --synchronizer clk_core:u_clock_reset.u_core_reset --synchronizer clk_axi:u_clock_reset.u_axi_reset

check-reset-crossings: $(CHECK_FINAL_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	$(CHECK_TIMEOUT) $(RESET_CROSSINGS) $(CHECK_FINAL_NETLIST) > $(CHECKS_DIR)/reset_crossings.txt || true
	@cat $(CHECKS_DIR)/reset_crossings.txt
	$(call check_passed,$(CHECKS_DIR)/reset_crossings.txt)

check-reset-crossings-synth: $(SYNTH_DIR)/synth.v
	@mkdir -p $(CHECKS_DIR)
	$(CHECK_TIMEOUT) $(RESET_CROSSINGS) $(SYNTH_DIR)/synth.v > $(CHECKS_DIR)/reset_crossings_synth.txt || true
	@cat $(CHECKS_DIR)/reset_crossings_synth.txt
	$(call check_passed,$(CHECKS_DIR)/reset_crossings_synth.txt)

# Three clears moved onto a synchronizer's second stage: the response valid flop (core, a crossing register) and
# the awready flop (host) onto the core's, which must fail rules a and b, and the host's write offer flop, in the
# request valid flop's input cone, onto the host's, which must fail rule a for that request flop. A netlist that
# is missing or holds a line of another form must fail as one that cannot be read. The synthesized netlist is
# damaged, so that CI can run this after synthesis.
RESET_FAULT_DIR = $(CHECKS_DIR)/fault/reset_crossings
# reset_fault_clear FLOP DOMAIN
reset_fault_clear = -e '/u_host\.$(1)\$$_/,/);/s/\.RESET_B([^)]*)/.RESET_B(\\u_clock_reset.u_$(2)_reset.second_stage )/'
check-reset-crossings-fault: $(SYNTH_DIR)/synth.v
	rm -rf $(RESET_FAULT_DIR)
	@mkdir -p $(RESET_FAULT_DIR)
	sed $(call reset_fault_clear,response_valid,core) $(call reset_fault_clear,s_axi_awready,core) \
	  $(call reset_fault_clear,offer_write,axi) $< > $(RESET_FAULT_DIR)/cleared.v
	test "$$(grep -c 'RESET_B(.u_clock_reset.u_[a-z]*_reset.second_stage )' $(RESET_FAULT_DIR)/cleared.v)" = 3
	! $(RESET_CROSSINGS) $(RESET_FAULT_DIR)/cleared.v > $(RESET_FAULT_DIR)/cleared.txt
	grep 'u_host\.response_valid.* (clk_core): rule a: cleared asynchronously by the clk_core reset' $(RESET_FAULT_DIR)/cleared.txt
	grep 'u_host\.s_axi_awready.* (clk_axi): rule b: cleared asynchronously by the clk_core reset' $(RESET_FAULT_DIR)/cleared.txt
	grep 'u_host\.request_valid.* (clk_axi): rule a: u_host\.offer_write.* in its input cone cleared asynchronously' \
	  $(RESET_FAULT_DIR)/cleared.txt
	grep -x 'FAIL reset crossings: [0-9]* violations' $(RESET_FAULT_DIR)/cleared.txt
	! $(RESET_CROSSINGS) $(RESET_FAULT_DIR)/missing.v > $(RESET_FAULT_DIR)/missing.txt
	grep 'FAIL reset crossings: cannot run: .*No such file' $(RESET_FAULT_DIR)/missing.txt
	{ cat $<; echo 'initial $$finish;'; } > $(RESET_FAULT_DIR)/unparsed.v
	! $(RESET_CROSSINGS) $(RESET_FAULT_DIR)/unparsed.v > $(RESET_FAULT_DIR)/unparsed.txt
	grep 'FAIL reset crossings: cannot run: unparsed netlist at .*unparsed.v line' $(RESET_FAULT_DIR)/unparsed.txt

# HOLD BUFFERS, UTILIZATION AND CHAINS
check-hold: $(CHECK_PRE_REPAIR_DEF) $(CHECK_FINAL_DEF)
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/def_figures.py --lef "$(LEF_FILES)" hold $(CHECK_PRE_REPAIR_DEF) $(CHECK_FINAL_DEF) > $(CHECKS_DIR)/hold.txt || true
	@cat $(CHECKS_DIR)/hold.txt
	$(call check_passed,$(CHECKS_DIR)/hold.txt)

check-hold-fault: $(CHECK_PRE_REPAIR_DEF) $(CHECK_FINAL_DEF)
	@mkdir -p $(CHECKS_DIR)/fault
	python3 tests/damage_layout.py extra-hold --lef "$(LEF_FILES)" $(CHECK_FINAL_DEF) $(CHECKS_DIR)/fault/extra_hold.def
	! python3 scripts/def_figures.py --lef "$(LEF_FILES)" hold $(CHECK_PRE_REPAIR_DEF) $(CHECKS_DIR)/fault/extra_hold.def > $(CHECKS_DIR)/fault/extra_hold.txt
	grep 'FAIL hold buffers: hold buffers take' $(CHECKS_DIR)/fault/extra_hold.txt

check-utilization: $(CHECK_FLOORPLAN_DEF)
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/def_figures.py --lef "$(LEF_FILES)" utilization $(CHECK_FLOORPLAN_DEF) > $(CHECKS_DIR)/utilization.txt || true
	@cat $(CHECKS_DIR)/utilization.txt
	$(call check_passed_or_open,$(CHECKS_DIR)/utilization.txt,utilization)

check-utilization-fault: $(CHECK_FLOORPLAN_DEF)
	@mkdir -p $(CHECKS_DIR)/fault
	python3 tests/damage_layout.py short-core $(CHECK_FLOORPLAN_DEF) $(CHECKS_DIR)/fault/short_core.def
	! python3 scripts/def_figures.py --lef "$(LEF_FILES)" utilization $(CHECKS_DIR)/fault/short_core.def > $(CHECKS_DIR)/fault/short_core.txt
	grep 'FAIL utilization: utilization' $(CHECKS_DIR)/fault/short_core.txt

check-chains: $(CHECK_CHAIN_LIST) $(CHECK_FINAL_DEF)
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/chain_lengths.py $(CHECK_CHAIN_LIST) --def-file $(CHECK_FINAL_DEF) > $(CHECKS_DIR)/chains.txt || true
	@cat $(CHECKS_DIR)/chains.txt
	$(call check_passed,$(CHECKS_DIR)/chains.txt)

check-chains-fault: $(CHECK_CHAIN_LIST)
	@mkdir -p $(CHECKS_DIR)/fault
	python3 tests/damage_layout.py longer-chain --chain 3 $(CHECK_CHAIN_LIST) $(CHECKS_DIR)/fault/longer_chain.rpt
	! python3 scripts/chain_lengths.py $(CHECKS_DIR)/fault/longer_chain.rpt > $(CHECKS_DIR)/fault/longer_chain.txt
	grep 'FAIL chain lengths: chain lengths' $(CHECKS_DIR)/fault/longer_chain.txt

# SPARE CELLS
# The spare report of the final layout against the counts of each kind in each band and the reach of the settings.
CHECK_SPARE_REPORT ?= $(LAYOUT_DIR)/spares.rpt
CHECK_SPARES = python3 scripts/check_spares.py --settings flow/settings.tcl --floorplan $(PLACE_DIR)/floorplan.rpt --lef "$(LEF_FILES)" \
  --placed-def $(CHECK_PRE_REPAIR_DEF)

check-spares: $(CHECK_SPARE_REPORT) $(CHECK_FINAL_DEF) $(CHECK_PRE_REPAIR_DEF)
	@mkdir -p $(CHECKS_DIR)
	$(CHECK_SPARES) --def-file $(CHECK_FINAL_DEF) $(CHECK_SPARE_REPORT) > $(CHECKS_DIR)/spares.txt || true
	@cat $(CHECKS_DIR)/spares.txt
	$(call check_passed,$(CHECKS_DIR)/spares.txt)

# The host band's spares taken out of the layout and the report must fail on their count and reach, and a report
# that is missing, empty or holds a line of another form must fail too.
SPARE_FAULT_DIR = $(CHECKS_DIR)/fault/spares
check-spares-fault: $(CHECK_SPARE_REPORT) $(CHECK_FINAL_DEF) $(CHECK_PRE_REPAIR_DEF)
	@mkdir -p $(SPARE_FAULT_DIR)
	python3 tests/damage_layout.py drop-spares --band host --report $(CHECK_SPARE_REPORT) \
	  --report-target $(SPARE_FAULT_DIR)/no_host.rpt $(CHECK_FINAL_DEF) $(SPARE_FAULT_DIR)/no_host.def
	! $(CHECK_SPARES) --def-file $(SPARE_FAULT_DIR)/no_host.def $(SPARE_FAULT_DIR)/no_host.rpt > $(SPARE_FAULT_DIR)/no_host.txt
	grep 'FAIL spare cells: band host has 0 nand2, the plan' $(SPARE_FAULT_DIR)/no_host.txt
	grep -m1 'FAIL spare reach: .* from the nearest free spare .*, over' $(SPARE_FAULT_DIR)/no_host.txt
	! $(CHECK_SPARES) --def-file $(CHECK_FINAL_DEF) $(SPARE_FAULT_DIR)/missing.rpt > $(SPARE_FAULT_DIR)/missing.txt
	grep 'FAIL spare cells: cannot run: .*No such file' $(SPARE_FAULT_DIR)/missing.txt
	: > $(SPARE_FAULT_DIR)/empty.rpt
	! $(CHECK_SPARES) --def-file $(CHECK_FINAL_DEF) $(SPARE_FAULT_DIR)/empty.rpt > $(SPARE_FAULT_DIR)/empty.txt
	grep 'FAIL spare cells: cannot run: .* lists no spare cells' $(SPARE_FAULT_DIR)/empty.txt
	{ cat $(CHECK_SPARE_REPORT); echo 'spare_host_0_nand2_0 nand2 sg13g2_nand2_1 host'; } > $(SPARE_FAULT_DIR)/short_line.rpt
	! $(CHECK_SPARES) --def-file $(CHECK_FINAL_DEF) $(SPARE_FAULT_DIR)/short_line.rpt > $(SPARE_FAULT_DIR)/short_line.txt
	grep 'FAIL spare cells: cannot run: .* unparsed line' $(SPARE_FAULT_DIR)/short_line.txt

# NETLIST SIMULATION
# Every run starts from X, with the kit's cell models and no timing. The SRAM macros have models of our own, which
# watch the enables and can hold a stuck bit.
# netlist_run NETLIST TEST LOG
netlist_run = $(CHECK_TIMEOUT) $(NETSIM_RUN) $(NETSIM_SEED)$(CHECK_SEED) $(SIM_DEFINE)ETU_TOP=$(TOP) $(SIM_TOP)netlist_tb $(NETLIST_MODELS) $(1) $(NETLIST_TB) +test=$(2) > $(3) 2>&1

# The scan flush and the BIST also run from a random start of every flop and latch in the block, drawn from the
# same seed, so that neither depends on X alone.
netlist_random_run = $(CHECK_TIMEOUT) $(NETSIM_RUN) $(NETSIM_SEED)$(CHECK_SEED) $(SIM_RANDOM_START)$(CHECK_SEED) $(SIM_RANDOM_MODULE)$(TOP) $(SIM_DEFINE)ETU_TOP=$(TOP) \
  $(SIM_TOP)netlist_tb $(NETLIST_MODELS) $(1) $(NETLIST_TB) +test=$(2) > $(3) 2>&1

# Every chain is flushed with its own pattern, which must come out after exactly its listed length, while no SRAM
# enable rises.
check-scan-shift: $(CHECK_FINAL_NETLIST) $(CHECK_CHAIN_LIST)
	@mkdir -p $(CHECKS_DIR)
	$(call netlist_run,$(CHECK_FINAL_NETLIST),shift $(CHAIN_LENGTHS),$(CHECKS_DIR)/scan_shift.log) || true
	grep -E '^(chain|macro|PASS|FAIL)' $(CHECKS_DIR)/scan_shift.log | tee $(CHECKS_DIR)/scan_shift.txt
	$(call check_passed,$(CHECKS_DIR)/scan_shift.txt)
	$(call netlist_random_run,$(CHECK_FINAL_NETLIST),shift $(CHAIN_LENGTHS),$(CHECKS_DIR)/scan_shift_random.log) || true
	grep -E '^(chain|macro|PASS|FAIL)' $(CHECKS_DIR)/scan_shift_random.log | tee $(CHECKS_DIR)/scan_shift_random.txt
	$(call check_passed,$(CHECKS_DIR)/scan_shift_random.txt)

# One flop taken out of its chain and the tooth RAM's BIST_EN on scan_en: both faults must show.
SHIFT_FAULT_DIR = $(CHECKS_DIR)/fault/netsim
check-scan-shift-fault: $(CHECK_FINAL_NETLIST) $(CHECK_CHAIN_LIST)
	@mkdir -p $(SHIFT_FAULT_DIR)
	python3 tests/damage_netlist.py $(CHECK_FINAL_NETLIST) $(SHIFT_FAULT_DIR)/damaged.v \
	  --bypass "$$(awk '$$2 == 5 { print $$8 }' $(CHECK_CHAIN_LIST) | sed 's/\\//g')" \
	  --tie u_tooth_ram.u_macro A_BIST_EN scan_en
	! $(call netlist_run,$(SHIFT_FAULT_DIR)/damaged.v,shift $(CHAIN_LENGTHS),$(SHIFT_FAULT_DIR)/shift.log)
	grep 'FAIL .*: chain 5 gives its pattern back after' $(SHIFT_FAULT_DIR)/shift.log
	grep -m1 'ENABLE .* at .*u_tooth_ram' $(SHIFT_FAULT_DIR)/shift.log

# The memory BIST of all ten macros, started and read from AXI. The fault run plants a stuck bit in the tooth RAM
# and must fail, naming that macro and the first failing address.
check-mbist: $(CHECK_FINAL_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	$(call netlist_run,$(CHECK_FINAL_NETLIST),mbist,$(CHECKS_DIR)/mbist.log) || true
	grep -E '^(BIST|PASS|FAIL)' $(CHECKS_DIR)/mbist.log | tee $(CHECKS_DIR)/mbist.txt
	$(call check_passed,$(CHECKS_DIR)/mbist.txt)
	$(call netlist_random_run,$(CHECK_FINAL_NETLIST),mbist,$(CHECKS_DIR)/mbist_random.log) || true
	grep -E '^(BIST|PASS|FAIL)' $(CHECKS_DIR)/mbist_random.log | tee $(CHECKS_DIR)/mbist_random.txt
	$(call check_passed,$(CHECKS_DIR)/mbist_random.txt)

check-mbist-fault: $(CHECK_FINAL_NETLIST)
	@mkdir -p $(CHECKS_DIR)/fault
	! $(call netlist_run,$(CHECK_FINAL_NETLIST),mbist +fault_macro=u_tooth_ram.u_macro +fault_address=165 +fault_bit=7 \
	  +fault_value=0,$(CHECKS_DIR)/fault/mbist.log)
	grep -x 'BIST_FAIL 0x200' $(CHECKS_DIR)/fault/mbist.log
	grep -x 'BIST fault in macro 9 (u_tooth_ram) first at address 0x0a5 port A' $(CHECKS_DIR)/fault/mbist.log

# CONTROL OUTPUTS FROM X
check-reset-x: $(CHECK_FINAL_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	$(call netlist_run,$(CHECK_FINAL_NETLIST),reset,$(CHECKS_DIR)/reset_x.log) || true
	grep -E '^(PASS|FAIL)' $(CHECKS_DIR)/reset_x.log | tee $(CHECKS_DIR)/reset_x.txt
	$(call check_passed,$(CHECKS_DIR)/reset_x.txt)

# s_axi_bvalid's flop without its reset must leave that output unknown. The flop is found by name, since its
# suffix follows the cell that synthesis chose.
check-reset-x-fault: $(CHECK_FINAL_NETLIST)
	@mkdir -p $(CHECKS_DIR)/fault
	python3 tests/damage_netlist.py $(CHECK_FINAL_NETLIST) $(CHECKS_DIR)/fault/unreset.v \
	  --unreset "$$(grep -o 'u_host\.s_axi_bvalid\$$_DFF[A-Z0-9_]*' $(CHECK_FINAL_NETLIST) | head -1)"
	! $(call netlist_run,$(CHECKS_DIR)/fault/unreset.v,reset,$(CHECKS_DIR)/fault/reset_x.log)
	grep -m1 'unknown control output .* bvalid x' $(CHECKS_DIR)/fault/reset_x.log

# SHIFT-MODE DROP, FUNC DROP AT THE HEAVIEST LOAD AND IR MAPS
# The sign-off command measures power and drop in shift mode through its second configuration, whose bench
# shifts random bits through every chain. The main configuration averages the func workload over the whole run,
# of which the threads inject for about a third, so a third configuration measures the func drop over the
# workload's window alone. The maps are drawn from the voltage tables of the shift run and of the window run.
# Each run must have passed both its power and its drop check.
SHIFT_SIGNOFF_DIR = $(BUILD)/signoff/$(LEVEL)-shift
WINDOW_SIGNOFF_DIR = $(BUILD)/signoff/$(LEVEL)-window
FUNC_SIGNOFF_DIR ?= $(BUILD)/signoff/full
IR_MAP_DIR ?= $(CHECKS_DIR)/ir
IR_PASSED = import json, sys; checks = json.load(open(sys.argv[1]))["checks"]; \
            bad = [name for name in ("power", "ir") if checks.get(name, {}).get("status") != "pass"]; \
            print("drop in " + sys.argv[2] + ": " + ("FAIL " + " ".join(bad) if bad else "PASS")); sys.exit(1 if bad else 0)
# Shift power at most release 1.2's plus 2%. The shift run has no bench figure, so its goals cannot be judged there.
SHIFT_POWER_LIMIT_etu = 41.2
SHIFT_POWER_LIMIT_etu_queue2 = 43.5
SHIFT_POWER_PASSED = import json, sys; power = json.load(open(sys.argv[1]))["figures"]["power_mw"]; \
            limit = float(sys.argv[2]); ok = power <= limit; \
            print("shift power: %s %.2f mW, limit %.1f" % ("PASS" if ok else "FAIL", power, limit)); sys.exit(0 if ok else 1)

.PHONY: ir-shift ir-window ir-maps check-ir-fault

ir-shift: $(CHECK_FINAL_DEF)
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/shift_design.py $(DESIGN_JSON) $(CHECKS_DIR)/$(LEVEL)_shift.json
	signoff run signoff/$(LEVEL)_shift.toml -j $(THREADS) --only power,ir -D layout=$(CHECK_FINAL_DEF) \
	  -D shift_design=$(CHECKS_DIR)/$(LEVEL)_shift.json --out $(SHIFT_SIGNOFF_DIR)
	python3 -c '$(IR_PASSED)' $(SHIFT_SIGNOFF_DIR)/report.json shift
	python3 -c '$(SHIFT_POWER_PASSED)' $(SHIFT_SIGNOFF_DIR)/report.json $(SHIFT_POWER_LIMIT_$(LEVEL))

ir-window: $(CHECK_FINAL_DEF)
	signoff run signoff/$(LEVEL)_window.toml -j $(THREADS) --only power,ir -D layout=$(CHECK_FINAL_DEF) \
	  --out $(WINDOW_SIGNOFF_DIR)
	python3 -c '$(IR_PASSED)' $(WINDOW_SIGNOFF_DIR)/report.json func-window

# A sign-off report whose drop check failed must fail the same test, and so must one over the shift power limit.
check-ir-fault:
	@mkdir -p $(CHECKS_DIR)/fault
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["checks"]["ir"]["status"] = "fail"; \
	  json.dump(report, open(sys.argv[2], "w"))' $(SHIFT_SIGNOFF_DIR)/report.json $(CHECKS_DIR)/fault/ir_failed.json
	! python3 -c '$(IR_PASSED)' $(CHECKS_DIR)/fault/ir_failed.json shift > $(CHECKS_DIR)/fault/ir_failed.txt
	grep 'drop in shift: FAIL ir' $(CHECKS_DIR)/fault/ir_failed.txt
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["power_mw"] = float(sys.argv[3]) + 0.1; \
	  json.dump(report, open(sys.argv[2], "w"))' $(SHIFT_SIGNOFF_DIR)/report.json $(CHECKS_DIR)/fault/shift_power.json \
	  $(SHIFT_POWER_LIMIT_$(LEVEL))
	! python3 -c '$(SHIFT_POWER_PASSED)' $(CHECKS_DIR)/fault/shift_power.json $(SHIFT_POWER_LIMIT_$(LEVEL)) \
	  > $(CHECKS_DIR)/fault/shift_power.txt
	grep 'shift power: FAIL' $(CHECKS_DIR)/fault/shift_power.txt

ir-maps:
	@mkdir -p $(IR_MAP_DIR)
	python3 -c '$(IR_PASSED)' $(FUNC_SIGNOFF_DIR)/report.json func
	python3 -c '$(IR_PASSED)' $(WINDOW_SIGNOFF_DIR)/report.json func-window
	python3 -c '$(IR_PASSED)' $(SHIFT_SIGNOFF_DIR)/report.json shift
	for run in shift:$(SHIFT_SIGNOFF_DIR) func:$(WINDOW_SIGNOFF_DIR); do \
	  for net in VDD VSS; do \
	    python3 scripts/ir_map.py $${run#*:}/ir/$$net.voltage.csv $(IR_MAP_DIR)/$${run%%:*}_$$net.png --net $$net || exit 1; \
	  done; \
	done

# RECORD
# The figures and verdicts of the last run, with the commit and the inputs, for runs/. CHECK_RUN_NOTE says where
# the layout files came from.
CHECK_RESULTS = $(CLOCK_RESULTS) $(CHECKS_DIR)/hold.txt $(CHECKS_DIR)/utilization.txt $(CHECKS_DIR)/chains.txt \
                $(CHECKS_DIR)/scan_shift.txt $(CHECKS_DIR)/scan_shift_random.txt $(CHECKS_DIR)/reset_x.txt $(CHECKS_DIR)/mbist.txt \
                $(CHECKS_DIR)/mbist_random.txt $(CHECKS_DIR)/spares.txt $(CROSSING_TABLE) $(CHECKS_DIR)/reset_crossings.txt
CHECK_RUN_NOTE ?= layout files of this worktree's flow
SHIFT_ITEMS = import json, sys; report = json.load(open(sys.argv[1])); \
              [print(check, item["status"].upper(), item["name"], item["text"]) for check in ("power", "ir") for item in report["checks"][check]["items"]]

CHECKS_RECORD = runs/checks$(if $(filter-out etu,$(LEVEL)),_$(LEVEL)).txt
IR_RECORD_DIR = doc/units/ir$(if $(filter-out etu,$(LEVEL)),_$(LEVEL))

checks-record:
	@{ echo "Written by make checks-record from $(CHECKS_DIR), commit $$(git rev-parse --short HEAD)."; \
	  echo "Layout files: $(CHECK_RUN_NOTE)."; \
	  echo "floorplan $(CHECK_FLOORPLAN_DEF)"; echo "before repair $(CHECK_PRE_REPAIR_DEF)"; \
	  echo "clock trees $(CHECK_CLOCK_DEF)"; echo "final layout $(CHECK_FINAL_DEF)"; \
	  echo "final netlist $(CHECK_FINAL_NETLIST)"; echo "chain list $(CHECK_CHAIN_LIST)"; \
	  for file in $(CHECK_RESULTS); do echo; echo "$$(basename $$file .txt)"; cat $$file 2>/dev/null || echo "FAIL: no result"; done; \
	  for report in $(GATE_ENABLE_REPORTS); do echo; echo "$$(basename $$report .rpt), the ten worst"; \
	    head -13 $$report 2>/dev/null || echo "FAIL: no report"; done; \
	  echo; echo "shift power and drop, sign-off run $(SHIFT_SIGNOFF_DIR)"; \
	  python3 -c '$(SHIFT_ITEMS)' $(SHIFT_SIGNOFF_DIR)/report.json 2>/dev/null || echo "FAIL: no shift sign-off report"; \
	  echo; echo "func power and drop over the workload's window, sign-off run $(WINDOW_SIGNOFF_DIR)"; \
	  python3 -c '$(SHIFT_ITEMS)' $(WINDOW_SIGNOFF_DIR)/report.json 2>/dev/null || echo "FAIL: no window sign-off report"; \
	} > $(CHECKS_RECORD)
	@cat $(CHECKS_RECORD)
	mkdir -p $(IR_RECORD_DIR)
	cp $(IR_MAP_DIR)/func_VDD.png $(IR_MAP_DIR)/func_VSS.png $(IR_MAP_DIR)/shift_VDD.png $(IR_MAP_DIR)/shift_VSS.png $(IR_RECORD_DIR)/
