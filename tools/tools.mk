# =============================================================================
# tools.mk : tool commands and options for the build
# =============================================================================

THREADS ?= 4

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# Price on the leakiest threshold, which steers the SLVT share of each level.
# On the engine 0.04 gave 23.5% SLVT, 0.12 gave 13.6% and 0.4 gave 9%, with
# the slack falling from the first to the last.
SYNTH_LEAK_PRICE_rc_cluster := 0.4
SYNTH_LEAK_PRICE_rc_engine  := 0.12
SYNTH_LEAK_PRICE_rhone_corr := 0.4
export SYNTH_LEAK_PRICE = $(SYNTH_LEAK_PRICE_$(LEVEL))

# synth_run: $(call synth_run,LOG)
synth_run = $(SYNTH) $(SYNTH_SCRIPT) 2> $(1)

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
PNR := laypnr -exit -no_splash -threads $(THREADS)

# pnr_run: $(call pnr_run,SCRIPT,LOG)
pnr_run = $(PNR) -log $(2) $(1) > /dev/null

# -----------------------------------------------------------------------------
# Simulation and equivalence
# -----------------------------------------------------------------------------
SIM   := poppy
EQUIV := eqcheck
