# ===========================================================================
# tools.mk : commands and options of the design tools
# ===========================================================================

THREADS ?= 4

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The run record makes a constraint that fails to apply end the run with 2
SYNTH_SCRIPT  = tools/synth.tcl
synth_command = gatesyn --run-record $(1)/synth/run.json $(SYNTH_SCRIPT)
SYNTH_VERSION = $(shell gatesyn --version)
# The synthesis log's result line: cells, registers, area and estimated slack
synth_summary = grep -h "FLOW-040" $(1)

# ---------------------------------------------------------------------------
# Place and route
# ---------------------------------------------------------------------------

PNR           = laypnr -no_init -no_splash -exit -threads $(THREADS)
PNR_VERSION   = $(shell laypnr --version)
# Settings that only laypnr has, sourced by each layout stage
PNR_SETTINGS  = tools/pnr_settings.tcl

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

SIM           = poppy sim --threads $(THREADS)
SIM_VERSION   = $(shell poppy --version)

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

EQUIV_SCRIPT  = tools/equiv.sh
EQUIV         = $(EQUIV_SCRIPT)
EQUIV_WALL_S ?= 1200
EQUIV_VERSION = $(shell eqcheck --version)

