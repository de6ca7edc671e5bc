# =============================================================================
# handoff.mk : views of every level for chip integration
# =============================================================================

HANDOFF        := build/handoff_r$(REV)
HANDOFF_LEVELS := rc_cluster rc_engine rhone_corr

# Views taken as the layout left them (suffix in the hand-off:file of the
# layout), and those that the hand-off session writes
HANDOFF_COPIES  := .gds:11_final.gds .lef:11_final.lef _slow.lib:11_final.lib \
	_typical.lib:11_final_typical.lib _fast.lib:11_final_fast.lib .v:11_final.v \
	_slow.spef:11_final.spef _fast.spef:11_final.spef _scan.rpt:reports/scan_chains.rpt
HANDOFF_WRITTEN := _supply.v _func.sdc _shift.sdc _pins.rpt

.PHONY: handoff handoff-first-revision test-handoff-pins

# compare_pins: $(call compare_pins,LEVEL,DEF_1,DEF_2,REPORT,MARKER)
# The report stays when the pins differ, and the marker is written only when
# they match.
compare_pins = env LEVEL=$(1) PINS_DEF_1=$(2) PINS_DEF_2=$(3) $(TCLSH) checks/kept_pins.tcl > $(4); \
	status=$$?; \
	grep -v '^moved' $(4); \
	if [ $$status -eq 0 ]; then touch $(5); else echo "$(1): pins differ between the revisions, see $(4)"; fi; \
	exit $$status

# -----------------------------------------------------------------------------
# Hand-off of one revision
# -----------------------------------------------------------------------------
# The top's build lays out its own partitions, so it knows every level of the
# revision and the hand-off is made from there.
ifneq ($(LEVEL),rhone_corr)
handoff:
	@$(MAKE) --no-print-directory handoff LEVEL=rhone_corr REV=$(REV)
else
handoff: $(HANDOFF)/manifest.txt

$(foreach p,$(PARTITIONS),$(addprefix build/$(p)_r$(REV)/,$(addprefix 11_final,.odb .def .v .spef) \
	reports/scan_chains.rpt)): partitions ;
$(OUT)/reports/scan_chains.rpt: $(OUT)/6_stitched.odb ;

# handoff_copy: $(call handoff_copy,LEVEL,SUFFIX,LAYOUT_FILE)
define handoff_copy
$(HANDOFF)/$(1)/$(1)$(2): build/$(1)_r$(REV)/$(3)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# handoff_session: $(call handoff_session,LEVEL)
define handoff_session
$(addprefix $(HANDOFF)/$(1)/$(1),$(HANDOFF_WRITTEN)) &: build/$(1)_r$(REV)/11_final.odb \
		$(foreach p,$(PARTITIONS_$(1)),$(addprefix build/$(p)_r$(REV)/11_final,.lef .lib _fast.lib)) \
		flow/common.tcl flow/$(1).tcl flow/handoff.tcl constraints/$(1).sdc checks/def_read.tcl
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/work/$(1)
	env LEVEL=$(1) OUT=$(HANDOFF)/work/$(1) SDC=constraints/$(1).sdc MACROS="$(MACROS_$(1))" \
		PARTITIONS="$(PARTITIONS_$(1))" SLVT_BARRED="$(SLVT_BARRED_$(1))" HANDOFF_DIR=$(HANDOFF)/$(1) \
		$(call pnr_run,flow/handoff.tcl,$(HANDOFF)/work/$(1)/handoff.log)
endef

$(foreach level,$(HANDOFF_LEVELS),\
	$(foreach copy,$(HANDOFF_COPIES),\
		$(eval $(call handoff_copy,$(level),$(word 1,$(subst :, ,$(copy))),$(word 2,$(subst :, ,$(copy))))))\
	$(eval $(call handoff_session,$(level))))

HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level)/$(level),\
	$(foreach copy,$(HANDOFF_COPIES),$(word 1,$(subst :, ,$(copy)))) $(HANDOFF_WRITTEN)))

# -----------------------------------------------------------------------------
# Pins of the second revision against the first
# -----------------------------------------------------------------------------
ifeq ($(REV),2)
HANDOFF_COMPARED := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/work/$(level)_pins.compared)

handoff-first-revision:
	@$(MAKE) --no-print-directory layout LEVEL=rhone_corr REV=1

$(foreach level,$(HANDOFF_LEVELS),build/$(level)_r1/11_final.def): handoff-first-revision ;

$(HANDOFF)/work/%_pins.compared: build/%_r1/11_final.def build/%_r2/11_final.def \
		checks/kept_pins.tcl checks/def_read.tcl
	@mkdir -p $(HANDOFF)/$* $(@D)
	@$(call compare_pins,$*,build/$*_r1/11_final.def,build/$*_r2/11_final.def,$(HANDOFF)/$*/$*_pins_r2_r1.rpt,$@)
endif

# -----------------------------------------------------------------------------
# Manifest
# -----------------------------------------------------------------------------
$(HANDOFF)/manifest.txt: $(HANDOFF_FILES) $(HANDOFF_COMPARED) flow/handoff_manifest.tcl
	env HANDOFF=$(HANDOFF) REV=$(REV) HANDOFF_LEVELS="$(HANDOFF_LEVELS)" $(TCLSH) flow/handoff_manifest.tcl
endif

# -----------------------------------------------------------------------------
# Pin comparison on its bad case
# -----------------------------------------------------------------------------
# A south pin moved, a south pin on another layer, two north pins swapped and
# one left above the new edge. The comparison must fail, keep its report and
# write no marker.
HANDOFF_CASE := build/handoff_case

test-handoff-pins:
	@mkdir -p $(HANDOFF_CASE)
	@rm -f $(HANDOFF_CASE)/compared
	@$(call expect_failure,$(HANDOFF_CASE)/result.log,^FAIL  south  clk_core moved,\
		( $(call compare_pins,rhone_corr,tests/cases/pins_r1.def,tests/cases/pins_r2_moved.def,$(HANDOFF_CASE)/pins_r2_r1.rpt,$(HANDOFF_CASE)/compared) ))
	@test ! -e $(HANDOFF_CASE)/compared
	@grep -q '^kept_pins: rhone_corr: FAIL' $(HANDOFF_CASE)/pins_r2_r1.rpt
	@echo "the report stays and no marker is written"
