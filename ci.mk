# =============================================================================
# ci.mk : continuous integration run
# =============================================================================

CI_OUT    := build/ci
comma     := ,
CI_LEVELS := rc_cluster rc_engine rhone_corr
CI_REVS   := 1 2

# -----------------------------------------------------------------------------
# Steps
# -----------------------------------------------------------------------------
# ci_step: $(call ci_step,KEY,COMMAND)
# A step that fails counts as pending when signoff/pending has a row for its
# key, so that a known miss can land. A listed step that passes fails until
# its row is removed. Its log is build/ci/KEY.log. Each result line ends with
# the step's start, counted from CI's start, and its duration in seconds, so
# that the schedule's longest chain can be read from build/ci/results.
ci_step = mkdir -p $(CI_OUT); t0=$$(date +%s); \
	if ( $(2) ) > $(CI_OUT)/$(1).log 2>&1; then ok=1; else ok=0; fi; \
	at="start +$$(( t0 - $$(cat $(CI_OUT)/start 2>/dev/null || echo $$t0) )) s, took $$(( $$(date +%s) - t0 )) s"; \
	if [ $$ok = 1 ]; then \
		if grep -q '^$(1)[[:space:]]' signoff/pending; then \
			echo "FAIL     $(1) passed, so its row in signoff/pending must go ($$at)"; \
		else \
			echo "PASS     $(1) ($$at)"; \
		fi; \
	elif grep -q '^$(1)[[:space:]]' signoff/pending; then \
		echo "PENDING  $(1) ($$at)"; \
	else \
		echo "FAIL     $(1) ($$at)"; tail -n 15 $(CI_OUT)/$(1).log | sed 's/^/    /'; \
	fi | tee -a $(CI_OUT)/results

# -----------------------------------------------------------------------------
# Schedule
# -----------------------------------------------------------------------------
# Every step is a target of its own, and one make with CI_JOBS slots runs
# them side by side. A layout runs at THREADS (4), as every recorded layout
# did, so that it repeats exactly, and each sign-off step at CI_CORES (4).
# The top's bench step runs at CI_TOP_CORES (6): at 4 cores its mutants took
# 1,511 s and set CI's wall time (1,603 s), while the four layouts beside it
# kept 10.7 of the machine's 15 cores busy on average over the whole run.
CI_JOBS      := 4
CI_CORES     := 4
CI_TOP_CORES := 6

CI_PARTITIONS := rc_cluster rc_engine
CI_SIGNOFF    := $(addprefix ci-signoff-,$(CI_LEVELS))
CI_FLOW_PARTS := $(foreach rev,$(CI_REVS),$(foreach level,$(CI_PARTITIONS),ci-flow-$(level)-r$(rev)))
CI_FLOW_TOPS  := $(foreach rev,$(CI_REVS),ci-flow-rhone_corr-r$(rev))
CI_EQUIV      := $(foreach rev,$(CI_REVS),$(foreach level,$(CI_LEVELS),ci-equiv-$(level)-r$(rev)))
CI_EARLY      := $(foreach rev,$(CI_REVS),$(foreach level,$(CI_LEVELS),ci-early-$(level)-r$(rev)))
CI_FLOORPLAN  := $(foreach rev,$(CI_REVS),$(foreach level,$(CI_LEVELS),ci-floorplan-$(level)-r$(rev)))

# Make visits the steps in the order given, starts each that is ready when
# a slot is free, and comes back to one whose prerequisites still run only
# after the end of the list. The top's bench step, whose mutants took 18
# minutes, goes first, then the four partition layouts. Each top follows as
# soon as its partitions are routed: the partitions' bench steps wait for
# their second layout, and every check of a revision waits for its top, so
# that no step is ready ahead of a top that could start.
CI_STEPS := ci-signoff-rhone_corr \
	$(filter ci-flow-rc_cluster-%,$(CI_FLOW_PARTS)) $(filter ci-flow-rc_engine-%,$(CI_FLOW_PARTS)) \
	$(CI_FLOW_TOPS) ci-signoff-rc_cluster ci-signoff-rc_engine \
	$(CI_EARLY) $(CI_EQUIV) ci-equiv-test $(CI_FLOORPLAN) ci-floorplan-test

.PHONY: ci ci-steps $(CI_STEPS) test-floorplan-check

ci:
	@rm -rf $(CI_OUT)
	@mkdir -p $(CI_OUT)
	@start=$$(date +%s); echo $$start > $(CI_OUT)/start; \
	$(MAKE) --no-print-directory -j$(CI_JOBS) ci-steps; \
	echo "----------------------------------------------------------------"; \
	echo "wall time: $$(( $$(date +%s) - start )) s with $(CI_JOBS) jobs of $(THREADS) threads" \
		| tee $(CI_OUT)/wall_time; \
	sort -k2 $(CI_OUT)/results > $(CI_OUT)/results.sorted; \
	pending=$$(grep -c '^PENDING' $(CI_OUT)/results || true); \
	passed=$$(grep -c '^PASS' $(CI_OUT)/results || true); \
	failed=$$(grep -c '^FAIL' $(CI_OUT)/results || true); \
	steps=$$(echo $(CI_STEPS) | wc -w); \
	echo "pending: $$pending, listed in signoff/pending"; \
	echo "$$passed passed, $$failed failed, of $$steps steps"; \
	test $$failed -eq 0 && test $$((passed + pending)) -eq $$steps

ci-steps: $(CI_STEPS)

# Lock, design, bench, coverage and mutants at every level
$(CI_SIGNOFF): ci-signoff-%:
	@$(call ci_step,signoff-$*,\
		signoff run signoff/$*.toml -j $(if $(filter rhone_corr,$*),$(CI_TOP_CORES),$(CI_CORES)) \
			--only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants \
			--out build/signoff-ci-$*)

# Full-size layout through the final stage. The top is laid out against the
# routed partitions' views. Each step fails on a
# router rule, an unrouted net, an illegal macro, a loose supply or negative
# slack in either mode at either corner.
ci-level = $(firstword $(subst -r, ,$(1)))
ci-rev   = $(lastword $(subst -r, ,$(1)))

$(CI_FLOW_PARTS) $(CI_FLOW_TOPS): ci-flow-%:
	@$(call ci_step,flow-$*,\
		$(MAKE) --no-print-directory final LEVEL=$(call ci-level,$*) REV=$(call ci-rev,$*))

$(foreach rev,$(CI_REVS),$(eval ci-flow-rhone_corr-r$(rev): \
	$(foreach level,$(CI_PARTITIONS),ci-flow-$(level)-r$(rev))))

# The checks of a revision wait for its top (see the schedule above).
$(foreach rev,$(CI_REVS),$(foreach level,$(CI_LEVELS),$(eval \
	ci-equiv-$(level)-r$(rev) ci-early-$(level)-r$(rev) ci-floorplan-$(level)-r$(rev): \
	ci-flow-rhone_corr-r$(rev))))
$(foreach level,$(CI_PARTITIONS),$(eval ci-signoff-$(level): ci-flow-$(level)-r2))

# Last netlist of each level against the RTL, and the check on its bad case
$(CI_EQUIV): ci-equiv-%:
	@$(call ci_step,equiv-$*,\
		$(MAKE) --no-print-directory equiv LEVEL=$(call ci-level,$*) REV=$(call ci-rev,$*))

ci-equiv-test: ci-equiv-rhone_corr-r1
	@$(call ci_step,equiv-check-test,\
		$(MAKE) --no-print-directory test-equiv LEVEL=rhone_corr REV=1)

# Constraints and taps on each placed layout
$(CI_EARLY): ci-early-%:
	@$(call ci_step,early-$*,\
		signoff run signoff/$(call ci-level,$*).toml -j $(CI_CORES) \
			--early build/$(call ci-level,$*)_r$(call ci-rev,$*)/7_placed.def \
			-D rev=$(call ci-rev,$*) --out build/signoff-ci-early-$*)

# Floorplan and scan targets on each placed layout, and the check's own case
$(CI_FLOORPLAN): ci-floorplan-%:
	@$(call ci_step,floorplan-$*,\
		env LEVEL=$(call ci-level,$*) REV=$(call ci-rev,$*) $(PNR) checks/floorplan_check.tcl)

ci-floorplan-test:
	@$(call ci_step,floorplan-check-test,$(MAKE) --no-print-directory test-floorplan-check)

# -----------------------------------------------------------------------------
# Floorplan check on its bad case
# -----------------------------------------------------------------------------
# The case has a macro turned R90, a buffer in its halo and a sample pin on
# the north edge, so the check must exit 1 and name all three.
test-floorplan-check:
	@mkdir -p $(CI_OUT)
	@env LEVEL=rc_cluster REV=1 \
		FLOORPLAN_DEF=tests/cases/bad_floorplan.def \
		FLOORPLAN_SETTINGS=tests/cases/bad_floorplan_settings.tcl \
		$(PNR) checks/floorplan_check.tcl > $(CI_OUT)/bad_floorplan.log 2>&1; \
	status=$$?; \
	grep '^FAIL\|^PASS' $(CI_OUT)/bad_floorplan.log; \
	test $$status -eq 1 \
		&& grep -q '^FAIL  orientation  u_bank R90' $(CI_OUT)/bad_floorplan.log \
		&& grep -q '^FAIL  halos .*u_near at u_bank' $(CI_OUT)/bad_floorplan.log \
		&& grep -q '^FAIL  pins .*smp_valid on north, planned south' $(CI_OUT)/bad_floorplan.log \
		&& echo "floorplan check fails the bad case as it should"
