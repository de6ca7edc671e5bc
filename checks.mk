# =============================================================================
# checks.mk : project checks beyond the sign-off command
# =============================================================================

CHECKS_OUT   := build/checks
CHECK_LEVELS := rc_cluster rc_engine rhone_corr
CHECK_REVS   := 1 2
TCLSH        := tclsh

SCAN_CHECKS := $(foreach rev,$(CHECK_REVS),$(foreach level,$(CHECK_LEVELS),check-scan-$(level)-r$(rev)))

.PHONY: flat-swaps
.PHONY: checks check-reset-x check-scan $(SCAN_CHECKS) check-slvt check-channels \
	check-pins check-estimator-loop check-flat check-clock-tree
.PHONY: checks-bad check-reset-x-bad check-scan-bad check-slvt-bad check-channels-bad \
	check-pins-bad check-estimator-loop-bad check-flat-bad check-clock-tree-bad

# Each check runs all its items before it fails, and 'make -k checks' runs
# every check past a failing one.
CHECK_TARGETS := check-reset-x check-scan check-slvt check-channels check-pins \
	check-estimator-loop check-flat check-clock-tree

checks: $(CHECK_TARGETS)

# -----------------------------------------------------------------------------
# Four-state reset run of the top-level RTL
# -----------------------------------------------------------------------------
check-reset-x:
	@mkdir -p $(CHECKS_OUT)/reset
	@env CHECK_OUT=$(CHECKS_OUT)/reset \
		SIMULATOR="$(call sim_run,$(CHECKS_OUT)/reset/files.f,reset_x_harness)" \
		$(TCLSH) checks/reset_x.tcl

# -----------------------------------------------------------------------------
# Scan shift through every chain of each placed level
# -----------------------------------------------------------------------------
# Each run writes the netlists that it needs into a folder of its own, so
# that runs of a partition and of the top can go side by side. SCAN_STAGE
# names the database, and 11_final checks the chains after clock tree and
# repair.
SCAN_STAGE ?= 7_placed

check-scan: $(SCAN_CHECKS)

$(SCAN_CHECKS): check-scan-%:
	@level=$(firstword $(subst -r, ,$*)); rev=$(lastword $(subst -r, ,$*)); \
	root=$(CHECKS_OUT)/scan/$*; \
	levels=$$level; \
	if [ $$level = rhone_corr ]; then levels="rhone_corr rc_cluster rc_engine"; fi; \
	for each in $$levels; do \
		mkdir -p $$root/$${each}_r$$rev; \
		env LEVEL=$$each REV=$$rev STAGE=$(SCAN_STAGE) CHECK_OUT=$$root/$${each}_r$$rev \
			$(PNR) -log $$root/$${each}_r$$rev/netlist.log checks/scan_netlist.tcl > /dev/null \
			|| { echo "FAIL  inputs     no $(SCAN_STAGE) netlist of $$each revision $$rev, see $$root/$${each}_r$$rev/netlist.log"; \
			     echo "scan_shift: $$level revision $$rev: FAIL"; exit 2; }; \
	done; \
	env LEVEL=$$level REV=$$rev NETLIST_ROOT=$$root CHECK_OUT=$$root/run \
		SIMULATOR="$(call sim_netlist_run,$$root/run/files.f,scan_shift_harness)" \
		$(TCLSH) checks/scan_shift.tcl

# -----------------------------------------------------------------------------
# SLVT share of each placed level
# -----------------------------------------------------------------------------
check-slvt:
	@status=0; \
	for rev in $(CHECK_REVS); do for level in $(CHECK_LEVELS); do \
		env LEVEL=$$level REV=$$rev $(TCLSH) checks/slvt_share.tcl || status=1; \
	done; done; \
	exit $$status

# -----------------------------------------------------------------------------
# Channel widths of the top
# -----------------------------------------------------------------------------
check-channels:
	@status=0; \
	for rev in $(CHECK_REVS); do \
		env REV=$$rev $(TCLSH) checks/channel_widths.tcl || status=1; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Kept pins between the revisions
# -----------------------------------------------------------------------------
check-pins:
	@status=0; \
	for level in $(CHECK_LEVELS); do \
		env LEVEL=$$level $(TCLSH) checks/kept_pins.tcl || status=1; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Estimator loop in simulation
# -----------------------------------------------------------------------------
check-estimator-loop:
	@mkdir -p $(CHECKS_OUT)/loop
	@env CHECK_OUT=$(CHECKS_OUT)/loop \
		SIMULATOR="$(call sim_run,$(CHECKS_OUT)/loop/files.f,estimator_loop_harness)" \
		$(TCLSH) checks/estimator_loop.tcl

# -----------------------------------------------------------------------------
# Flat timing of the whole hierarchy
# -----------------------------------------------------------------------------
FLAT_MACROS := $(MACROS_rc_cluster) $(MACROS_rc_engine)

check-flat:
	@status=0; \
	for rev in $(CHECK_REVS); do \
		env REV=$$rev CHECK_OUT=$(CHECKS_OUT)/flat_r$$rev FLAT_MACROS="$(FLAT_MACROS)" \
			TIMER="$(TIMER)" $(TCLSH) checks/flat_timing.tcl || status=1; \
	done; \
	exit $$status

# Threshold swaps that bring every flat func path of revision REV to
# SWAP_TARGET ps of setup, for the top's routed_swaps list. The list is
# found on a top laid out without it.
SWAP_TARGET ?= 4

flat-swaps:
	@mkdir -p $(CHECKS_OUT)
	env REV=$(REV) CHECK_OUT=$(CHECKS_OUT)/swaps_r$(REV) FLAT_MACROS="$(FLAT_MACROS)" \
		FLAT_MODE=func FLAT_CORNER=slow FLAT_CHECK=setup \
		FLAT_RESULT=$(CHECKS_OUT)/swaps_r$(REV).result FLAT_REPORT=$(CHECKS_OUT)/swaps_r$(REV).rpt \
		SWAP_TARGET=$(SWAP_TARGET) SWAP_OUT=$(CHECKS_OUT)/swaps_r$(REV).txt \
		$(TIMER) flow/flat_swaps.tcl > $(CHECKS_OUT)/swaps_r$(REV).log 2>&1

# -----------------------------------------------------------------------------
# Clock trees of every level at the typical corner
# -----------------------------------------------------------------------------
check-clock-tree:
	@status=0; \
	for rev in $(CHECK_REVS); do \
		env REV=$$rev CHECK_OUT=$(CHECKS_OUT)/clock_tree_r$$rev LAYOUT_TOOL="$(PNR)" \
			$(TCLSH) checks/clock_tree.tcl || status=1; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Each check on its bad case
# -----------------------------------------------------------------------------
# A bad-case target succeeds only when its check judges the case a failure
# (exit 1) and names the fault. A check that cannot run exits 2, which fails
# the target as well.
checks-bad: check-reset-x-bad check-scan-bad check-slvt-bad check-channels-bad \
	check-pins-bad check-estimator-loop-bad check-flat-bad check-clock-tree-bad

# expect_failure: $(call expect_failure,LOG,PATTERN,COMMAND)
expect_failure = $(3) > $(1) 2>&1; status=$$?; \
	cat $(1); \
	if [ $$status -eq 1 ] && grep -q '$(2)' $(1); then \
		echo "bad case failed as it should"; \
	else \
		echo "bad case was not caught (exit $$status)"; exit 1; \
	fi

# stretch counter that is never cleared
check-reset-x-bad:
	@mkdir -p $(CHECKS_OUT)/reset_bad
	@$(TCLSH) tests/cases/make_bad_reset.tcl $(CHECKS_OUT)/reset_bad/rc_reset_control.sv
	@$(call expect_failure,$(CHECKS_OUT)/reset_bad.log,^FAIL  u_engine.rst_n, \
		env CHECK_OUT=$(CHECKS_OUT)/reset_bad \
		RESET_REPLACE=rtl/rc_reset_control.sv=$(CHECKS_OUT)/reset_bad/rc_reset_control.sv \
		SIMULATOR="$(call sim_run,$(CHECKS_OUT)/reset_bad/files.f,reset_x_harness)" \
		$(TCLSH) checks/reset_x.tcl)

# chain 0 skips a flop, and a plain flop is on no chain
check-scan-bad:
	@mkdir -p $(CHECKS_OUT)
	@$(call expect_failure,$(CHECKS_OUT)/scan_bad.log,^FAIL  chain 0 .*expected length 2, \
		env LEVEL=rc_engine REV=1 NETLIST_ROOT=tests/cases/scan_bad LIST_ROOT=tests/cases/scan_bad \
		CHECK_OUT=$(CHECKS_OUT)/scan_bad \
		SIMULATOR="$(call sim_netlist_run,$(CHECKS_OUT)/scan_bad/files.f,scan_shift_harness)" \
		$(TCLSH) checks/scan_shift.tcl)

# 4 of 10 logic cells SLVT
check-slvt-bad:
	@mkdir -p $(CHECKS_OUT)
	@$(call expect_failure,$(CHECKS_OUT)/slvt_bad.log,^FAIL  SLVT .*40.0%, \
		env LEVEL=rc_engine REV=1 SLVT_DEF=tests/cases/slvt_heavy.def $(TCLSH) checks/slvt_share.tcl)

# engine 1 um east of its place
check-channels-bad:
	@mkdir -p $(CHECKS_OUT)
	@$(call expect_failure,$(CHECKS_OUT)/channels_bad.log,^FAIL  gap u_cluster1 to u_engine, \
		env REV=1 CHANNEL_DEF=tests/cases/channel_wide_gap.def \
		CHANNEL_LEFS="rc_cluster=tests/cases/channel_rc_cluster.lef rc_engine=tests/cases/channel_rc_engine.lef" \
		$(TCLSH) checks/channel_widths.tcl)

# a south pin moved, a south pin on another layer, two north pins swapped
# and one left above the new edge
check-pins-bad:
	@mkdir -p $(CHECKS_OUT)
	@$(call expect_failure,$(CHECKS_OUT)/pins_bad.log,^FAIL  north  order changed, \
		env LEVEL=rhone_corr PINS_DEF_1=tests/cases/pins_r1.def PINS_DEF_2=tests/cases/pins_r2_moved.def \
		$(TCLSH) checks/kept_pins.tcl)

# engine stand-in whose write-back comes 13 cycles after the read
check-estimator-loop-bad:
	@mkdir -p $(CHECKS_OUT)/loop_bad
	@$(call expect_failure,$(CHECKS_OUT)/loop_bad.log,^FAIL  loop .* 13 cycles, \
		env CHECK_OUT=$(CHECKS_OUT)/loop_bad \
		LOOP_REPLACE=rtl/rc_engine.sv=tests/cases/estimator_loop_slow_engine.sv \
		SIMULATOR="$(call sim_run,$(CHECKS_OUT)/loop_bad/files.f,estimator_loop_harness)" \
		$(TCLSH) checks/estimator_loop.tcl)

# top constraints with the core clock 10% short, on the first revision
check-flat-bad:
	@mkdir -p $(CHECKS_OUT)/flat_bad
	@$(TCLSH) tests/cases/make_short_period.tcl constraints/rhone_corr.sdc $(CHECKS_OUT)/flat_bad/short_period.sdc
	@$(call expect_failure,$(CHECKS_OUT)/flat_bad.log,^FAIL  func slow setup, \
		env REV=1 CHECK_OUT=$(CHECKS_OUT)/flat_bad FLAT_SDC=$(CHECKS_OUT)/flat_bad/short_period.sdc \
		FLAT_MACROS="$(FLAT_MACROS)" TIMER="$(TIMER)" $(TCLSH) checks/flat_timing.tcl)

# clock pin of u_cluster1 behind eight buffers in a copy of the first top
check-clock-tree-bad:
	@mkdir -p $(CHECKS_OUT)/clock_tree_bad
	@env CASE_SOURCE=build/rhone_corr_r1/11_final.odb CASE_TARGET=$(CHECKS_OUT)/clock_tree_bad/rhone_corr.odb \
		$(PNR) -log $(CHECKS_OUT)/clock_tree_bad/case.log tests/cases/make_late_clock_pin.tcl > /dev/null
	@$(call expect_failure,$(CHECKS_OUT)/clock_tree_bad.log,^FAIL  partition pin spread  *[0-9][0-9][0-9]\.[0-9] ps.* to u_cluster1/clk_core, \
		env REV=1 CHECK_OUT=$(CHECKS_OUT)/clock_tree_bad CLOCK_TOP_DB=$(CHECKS_OUT)/clock_tree_bad/rhone_corr.odb \
		LAYOUT_TOOL="$(PNR)" $(TCLSH) checks/clock_tree.tcl)
