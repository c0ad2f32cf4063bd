# TOOLS
# Each step's command line; flow/flow.mk names only these variables.
THREADS ?= 8

SYNTH = gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl
SYNTH_REFERENCE = $(SYNTH) ref --top $(TOP) --threads $(THREADS)

PNR = laypnr
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit

EQUIV = eqcheck
EQUIV_RUN = $(EQUIV) --config

# Pictures and checks run in the open tool.
VIEWER_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit
CHECK_RUN = openroad -no_init -no_splash -threads $(THREADS) -exit
