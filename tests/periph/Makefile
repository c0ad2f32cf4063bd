ROOT    := $(abspath ../..)
RTL     ?= $(ROOT)/rtl
BUILD   ?= $(ROOT)/build/tests/periph

include $(ROOT)/tools/tools.mk

TESTS := tb_time_base tb_capture tb_compare_depth1 tb_compare_depth2 tb_compare_depth3 \
         tb_shutdown tb_angle

# The channels' clock gates are kit cells, so their benches read the kit's cell models.
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CELLS := $(KIT_MODELS)/sg13g2_udp.v $(KIT_MODELS)/sg13g2_stdcell.v

RTL_time_base := etu_time_base.v
RTL_capture   := etu_capture.v etu_capture_channel.v etu_clock_gate.v
RTL_compare   := etu_compare.v etu_compare_channel.v etu_clock_gate.v
RTL_shutdown  := etu_shutdown.v $(RTL_compare)
RTL_angle     := etu_angle.v etu_time_base.v $(RTL_capture)

.PHONY: all clean $(TESTS)

all: | $(BUILD)
	@passed=0; failed=0; \
	for test in $(TESTS); do \
	    if $(MAKE) --no-print-directory $$test > $(BUILD)/$$test.log 2>&1; then \
	        passed=$$((passed + 1)); echo "PASS $$test"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL $$test (see $(BUILD)/$$test.log)"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(BUILD):
	mkdir -p $@

# Each bench runs from X, and again with its units starting from random values.
RANDOM_SEED ?= 2

# one testbench from its name, source, RTL files, options and units under test
define testbench
$(1): | $(BUILD)
	$(SIM_RUN) $(SIM_NO_TIMING) $(SIM_INCLUDE)$(CURDIR) $(4) $(SIM_TOP)$(basename $(2)) $(addprefix $(RTL)/,$(3)) \
	  $(CELLS) $(CURDIR)/$(2)
	$(SIM_RUN) $(SIM_NO_TIMING) $(SIM_RANDOM_START)$(RANDOM_SEED) $(addprefix $(SIM_RANDOM_MODULE),$(5)) \
	  $(SIM_INCLUDE)$(CURDIR) $(4) $(SIM_TOP)$(basename $(2)) $(addprefix $(RTL)/,$(3)) $(CELLS) $(CURDIR)/$(2)
endef

$(eval $(call testbench,tb_time_base,tb_time_base.sv,$(RTL_time_base),,etu_time_base))
$(eval $(call testbench,tb_capture,tb_capture.sv,$(RTL_capture),,etu_capture))
$(eval $(call testbench,tb_compare_depth1,tb_compare.sv,$(RTL_compare),$(SIM_PARAMETER)QUEUE_DEPTH=1,etu_compare))
$(eval $(call testbench,tb_compare_depth2,tb_compare.sv,$(RTL_compare),$(SIM_PARAMETER)QUEUE_DEPTH=2,etu_compare))
$(eval $(call testbench,tb_compare_depth3,tb_compare.sv,$(RTL_compare),$(SIM_PARAMETER)QUEUE_DEPTH=3,etu_compare))
$(eval $(call testbench,tb_shutdown,tb_shutdown.sv,$(RTL_shutdown),,etu_shutdown etu_compare))
$(eval $(call testbench,tb_angle,tb_angle.sv,$(RTL_angle),,etu_angle etu_capture etu_time_base))

clean:
	rm -rf $(BUILD)
