# Thread program images for the top-level testbench, from the project root:
#   make -f tb/bench.mk programs          regenerate tb/etu_programs.svh
#   make -f tb/bench.mk check-programs    fail when the committed images are stale

PYTHON ?= python3
ASSEMBLER ?= scripts/rv32i_asm.py
PROGRAM_SOURCES := $(sort $(wildcard tests/cases/*.s))
PROGRAM_IMAGES := tb/etu_programs.svh

.PHONY: programs check-programs

programs: $(PROGRAM_IMAGES)

$(PROGRAM_IMAGES): $(PROGRAM_SOURCES) tb/program_images.py $(ASSEMBLER)
	$(PYTHON) tb/program_images.py --assembler $(ASSEMBLER) -o $@ $(PROGRAM_SOURCES)

check-programs:
	@mkdir -p build
	$(PYTHON) tb/program_images.py --assembler $(ASSEMBLER) -o build/etu_programs.svh $(PROGRAM_SOURCES)
	@diff -q build/etu_programs.svh $(PROGRAM_IMAGES) >/dev/null || \
	  { echo "tb/etu_programs.svh is stale: run 'make -f tb/bench.mk programs'"; exit 1; }
	@echo "program images are current"
