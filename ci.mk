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
# its row is removed. Its log is build/ci/KEY.log.
ci_step = if ( $(2) ) > $(CI_OUT)/$(1).log 2>&1; then \
		if grep -q '^$(1)[[:space:]]' signoff/pending; then \
			echo "FAIL     $(1) passed, so its row in signoff/pending must go"; \
		else \
			echo "PASS     $(1)"; \
		fi; \
	elif grep -q '^$(1)[[:space:]]' signoff/pending; then \
		echo "PENDING  $(1)"; \
	else \
		echo "FAIL     $(1)"; tail -n 15 $(CI_OUT)/$(1).log | sed 's/^/    /'; \
	fi | tee -a $(CI_OUT)/results

.PHONY: ci ci-signoff ci-flow ci-early ci-floorplan test-floorplan-check

ci:
	@rm -rf $(CI_OUT)
	@mkdir -p $(CI_OUT)
	@$(MAKE) --no-print-directory ci-signoff
	@$(MAKE) --no-print-directory ci-flow
	@$(MAKE) --no-print-directory ci-equiv
	@$(MAKE) --no-print-directory ci-early
	@$(MAKE) --no-print-directory ci-floorplan
	@echo "----------------------------------------------------------------"
	@pending=$$(grep -c '^PENDING' $(CI_OUT)/results || true); \
	passed=$$(grep -c '^PASS' $(CI_OUT)/results || true); \
	failed=$$(grep -c '^FAIL' $(CI_OUT)/results || true); \
	echo "pending: $$pending, listed in signoff/pending"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Lock, design, bench, coverage and mutants at every level
ci-signoff:
	@mkdir -p $(CI_OUT)
	@$(foreach level,$(CI_LEVELS),\
		$(call ci_step,signoff-$(level),\
			signoff run signoff/$(level).toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants --out build/signoff-ci-$(level));)

# Full-size layout through the final stage, partitions first. The top is
# laid out against the routed partitions, which are built to their GDS. Each
# step fails on a router rule, an unrouted net, an illegal macro, a loose
# supply or negative slack at either corner.
ci-flow:
	@mkdir -p $(CI_OUT)
	@$(foreach rev,$(CI_REVS),$(foreach level,$(CI_LEVELS),\
		$(call ci_step,flow-$(level)-r$(rev),\
			$(MAKE) --no-print-directory final LEVEL=$(level) REV=$(rev));))

# Last netlist of each level against the RTL, and the check on its bad case
.PHONY: ci-equiv
ci-equiv:
	@mkdir -p $(CI_OUT)
	@$(foreach rev,$(CI_REVS),$(foreach level,$(CI_LEVELS),\
		$(call ci_step,equiv-$(level)-r$(rev),\
			$(MAKE) --no-print-directory equiv LEVEL=$(level) REV=$(rev));))
	@$(call ci_step,equiv-check-test,\
		$(MAKE) --no-print-directory test-equiv LEVEL=rhone_corr REV=1)

# Constraints and taps on each placed layout
ci-early:
	@mkdir -p $(CI_OUT)
	@$(foreach rev,$(CI_REVS),$(foreach level,$(CI_LEVELS),\
		$(call ci_step,early-$(level)-r$(rev),\
			signoff run signoff/$(level).toml --early build/$(level)_r$(rev)/7_placed.def \
				-D rev=$(rev) --out build/signoff-ci-early-$(level)-r$(rev));))

# Floorplan and scan targets on each placed layout, and the check's own case
ci-floorplan:
	@mkdir -p $(CI_OUT)
	@$(foreach rev,$(CI_REVS),$(foreach level,$(CI_LEVELS),\
		$(call ci_step,floorplan-$(level)-r$(rev),\
			env LEVEL=$(level) REV=$(rev) $(PNR) checks/floorplan_check.tcl);))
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
