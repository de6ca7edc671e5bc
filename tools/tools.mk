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

# Steps of the layout tool's own, which the flow's stages call by name
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# pnr_run: $(call pnr_run,SCRIPT,LOG)
pnr_run = $(PNR) -log $(2) $(1) > /dev/null

# Flat timing of the whole hierarchy runs in the layout tool's own timer.
TIMER := $(PNR)

# -----------------------------------------------------------------------------
# Simulation and equivalence
# -----------------------------------------------------------------------------
SIM   := poppy
EQUIV := eqcheck

# equiv_run: $(call equiv_run,NETLIST,FOLDER)
# A check without an answer within the budget fails. The cluster, the
# largest level, took 30 s and 1.4 GB.
EQUIV_WALL_S    := 1800
EQUIV_MEMORY_GB := 16
equiv_run = env SYNTH='$(SYNTH)' EQUIV='$(EQUIV)' EQUIV_WALL_S=$(EQUIV_WALL_S) \
	EQUIV_MEMORY_GB=$(EQUIV_MEMORY_GB) tclsh tools/equiv.tcl $(1) $(2)

# sim_run: $(call sim_run,FILE_LIST,TOP)
# Four-state run from all X, without two-state randomization.
sim_run = $(SIM) sim -f $(1) --top $(2)

# sim_netlist_run: $(call sim_netlist_run,FILE_LIST,TOP)
# The same for a gate-level netlist, without the cells' specify blocks.
sim_netlist_run = $(SIM) sim -nospecify -f $(1) --top $(2)
