# TOOLS
# Each step's command line; flow/flow.mk names only these variables.
THREADS ?= 8

SYNTH = gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl
SYNTH_SUMMARY = grep -E 'FLOW-040|PROOF-001'
SYNTH_REFERENCE = $(SYNTH) ref --top $(TOP) --threads $(THREADS)

PNR = laypnr
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit
export PNR_HOOKS = tools/pnr_hooks.tcl
# Log lines that fail a layout stage: errors, constraints that match nothing, unconstrained endpoints.
PNR_FAILURES = '\[ERROR|^Error|\[WARNING STA-[0-9]+\] .*(not found|is empty|does nothing)|unconstrained endpoints|PSM-0039|PSM-0038'
# Global route lines: overflow over the adjusted capacity, the words that say every such edge still has free
# tracks, wires that left the tracks, the overflow after each round, and the words of a round that ends with no
# edge short of tracks.
PNR_OVERFLOW = 'GRT-9010'
PNR_OVERFLOW_ON_TRACKS = 'all have free tracks'
PNR_OFF_TRACK = 'GRT-9013'
PNR_ROUND_OVERFLOW = 'GRT-9038'
PNR_NO_SHORT_EDGES = ' 0 edges short of tracks'

EQUIV = eqcheck
EQUIV_JOB = tools/eqcheck.yaml
EQUIV_RUN = $(EQUIV) --config

# Pictures and checks run in the open tool.
VIEWER_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit
CHECK_RUN = openroad -no_init -no_splash -threads $(THREADS) -exit

# SIMULATION
# The simulator compiles a bench and runs it in one call, in four states from X. The unit benches take these lines
# from the environment. The compile check stops before the run, so that a bench that does not build is told apart
# from one that fails.
SIM = poppy
SIM_RUN = $(SIM) sim --threads $(THREADS) --timescale 1ns/1ps
SIM_CHECK = $(SIM_RUN) --lint-only
# Option prefixes, each followed at once by its value: the top module, a parameter, a define, an include folder.
SIM_TOP = --top=
SIM_PARAMETER = -G
SIM_DEFINE = -D
SIM_INCLUDE = -I
SIM_NO_ASSERT = --no-assert
# Kit cell models without their timing checks, for benches that hold a clock gate cell.
SIM_NO_TIMING = -nospecify
# Log lines of a failed assertion, an $error or a $fatal.
SIM_ERRORS = ^(ERROR|FATAL):
export SIM_RUN SIM_CHECK SIM_TOP SIM_PARAMETER SIM_DEFINE SIM_INCLUDE SIM_NO_ASSERT SIM_NO_TIMING SIM_ERRORS

# A second start: the named modules begin in two states with random values from the seed that follows, and
# the fast forms keep the netlist runs within a few minutes.
SIM_RANDOM_START = --two-state-fast --two-state=random:
SIM_RANDOM_MODULE = --two-state-module=
export SIM_RANDOM_START SIM_RANDOM_MODULE

# NETLIST SIMULATION
# The final netlist in four states from X, with the kit's cell models and without timing. The seed is that of
# $urandom.
NETSIM_RUN = $(SIM_RUN) -nospecify
NETSIM_SEED = --seed=
