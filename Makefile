# =============================================================================
# Makefile : Rhone-CORR synthesis and layout
# =============================================================================

LEVEL ?= rc_cluster
REV   ?= 1

include tools/tools.mk

OUT      := build/$(LEVEL)_r$(REV)

# The constraints follow LEVEL unless given on the command line. An exported
# value from a parent make would otherwise lay out every level of a CI step
# under the first level's SDC.
ifneq ($(origin SDC),command line)
SDC := constraints/$(LEVEL).sdc
endif
ifneq ($(origin VIEWS_SDC),command line)
VIEWS_SDC := constraints/$(LEVEL).views.sdc
endif
SETTINGS := flow/$(LEVEL).tcl

RTL_FILES := rtl/rc_pkg.sv $(filter-out rtl/rc_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------
MACROS_rc_cluster  := fakeram7_256x32 fakeram7_64x256 fakeram7_128x64
MACROS_rc_engine   := fakeram_256x128 fakeram_256x64
MACROS_rhone_corr  :=

PARTITIONS_rhone_corr := rc_cluster rc_engine

CLOCKS_rc_cluster  := clk_core
CLOCKS_rc_engine   := clk_core
CLOCKS_rhone_corr  := clk_core clk_ring

# SLVT cells that synthesis and repair may not use, to hold the SLVT share of
# each level at or below 35%.
SLVT_BARRED_rc_cluster  :=
SLVT_BARRED_rc_engine   :=
SLVT_BARRED_rhone_corr  :=

MACROS      := $(MACROS_$(LEVEL))
PARTITIONS  := $(PARTITIONS_$(LEVEL))
PARTITION_VIEWS := $(foreach p,$(PARTITIONS),$(addprefix build/$(p)_r$(REV)/11_final,.lef .lib _fast.lib _typical.lib))
PARTITION_GDS   := $(foreach p,$(PARTITIONS),build/$(p)_r$(REV)/11_final.gds)

CLOCKS      := $(CLOCKS_$(LEVEL))

export LEVEL REV OUT SDC VIEWS_SDC THREADS MACROS PARTITIONS RTL_FILES CLOCKS
export BLACK_BOXES := $(PARTITIONS)
export SLVT_BARRED := $(SLVT_BARRED_$(LEVEL))

PICTURE := env QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------
# A stage runs again only when the sum over its inputs changes. The stamp is
# rewritten only then, so its date moves only with the content.
stamp = mkdir -p $(@D)/reports; \
	{ echo '$(2)'; md5sum $(1); } | md5sum > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# Every stage of the top reads the partitions' views, so their content is in
# every stage's sum: a top placed against older views was not placed again.
FLOW_COMMON := flow/common.tcl $(SETTINGS) $(SDC) $(LAYOUT_HOOKS) $(PARTITION_VIEWS)

.PHONY: all synth floorplan pdn scan global stitch place picture partitions partition-views clean FORCE
.PHONY: cts groute route final views layout gds signoff
.PHONY: equiv test-equiv
.DELETE_ON_ERROR:
all: place

synth:     $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
pdn:       $(OUT)/3_pdn.odb
scan:      $(OUT)/4_scan.odb
global:    $(OUT)/5_global.odb
stitch:    $(OUT)/6_stitched.odb
place:     $(OUT)/7_placed.def $(if $(PARTITIONS),,$(OUT)/7_placed.lef)
picture:   $(OUT)/7_placed.png $(if $(wildcard $(OUT)/11_final.def),$(OUT)/11_final.png)
cts:       $(OUT)/8_cts.odb
groute:    $(OUT)/9_groute.odb
route:     $(OUT)/10_route.odb $(OUT)/10_route.checked
final:     $(OUT)/11_final.odb $(if $(PARTITIONS),,views $(OUT)/7_placed.lef) $(OUT)/11_final.checked
views:     $(OUT)/11_final.lef
layout:    place $(OUT)/11_final.odb $(if $(PARTITIONS),,views) $(OUT)/11_final.gds
gds:       layout final

# -----------------------------------------------------------------------------
# 1 Synthesis
# -----------------------------------------------------------------------------
$(OUT)/1_synth.stamp: FORCE
	@$(call stamp,$(RTL_FILES) $(SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(MACROS) $(PARTITIONS) $(SLVT_BARRED) $(SYNTH_LEAK_PRICE))

$(OUT)/1_synth.v: $(OUT)/1_synth.stamp
	$(call synth_run,$(OUT)/1_synth.log)

# -----------------------------------------------------------------------------
# 2 to 7 Layout through detailed placement
# -----------------------------------------------------------------------------
# The top is laid out against the routed partitions' views and streamed with
# their GDS. Its stages wait for the views alone, and only its GDS for the
# partitions' GDS, so that a top's layout does not wait for two streams. A
# partition that fails its own checks still hands its views on, and fails in
# its own build.
ifneq ($(PARTITIONS),)
partition_make = $(foreach p,$(PARTITIONS),$(MAKE) $(1) LEVEL=$(p) REV=$(REV) \
	    SDC=$(subst $(LEVEL),$(p),$(SDC)) VIEWS_SDC=$(subst $(LEVEL),$(p),$(VIEWS_SDC)) &&) true

partition-views:
	$(call partition_make,views)

partitions:
	$(call partition_make,layout)

$(PARTITION_VIEWS): partition-views ;
$(PARTITION_GDS): partitions ;
endif

$(OUT)/2_floorplan.stamp: $(OUT)/1_synth.v $(PARTITION_VIEWS) FORCE
	@$(call stamp,$(OUT)/1_synth.v $(PARTITION_VIEWS) $(FLOW_COMMON) flow/floorplan.tcl flow/pins.tcl flow/macros_$(LEVEL).tcl,$(REV))

$(OUT)/2_floorplan.odb: $(OUT)/2_floorplan.stamp
	$(call pnr_run,flow/floorplan.tcl,$(OUT)/2_floorplan.log)

$(OUT)/3_pdn.stamp: $(OUT)/2_floorplan.odb FORCE
	@$(call stamp,$(OUT)/2_floorplan.odb $(FLOW_COMMON) flow/pdn.tcl,)

$(OUT)/3_pdn.odb: $(OUT)/3_pdn.stamp
	$(call pnr_run,flow/pdn.tcl,$(OUT)/3_pdn.log)

$(OUT)/4_scan.stamp: $(OUT)/3_pdn.odb FORCE
	@$(call stamp,$(OUT)/3_pdn.odb $(FLOW_COMMON) flow/scan_swap.tcl,)

$(OUT)/4_scan.odb: $(OUT)/4_scan.stamp
	$(call pnr_run,flow/scan_swap.tcl,$(OUT)/4_scan.log)

$(OUT)/5_global.stamp: $(OUT)/4_scan.odb FORCE
	@$(call stamp,$(OUT)/4_scan.odb $(FLOW_COMMON) flow/global_place.tcl,)

$(OUT)/5_global.odb: $(OUT)/5_global.stamp
	$(call pnr_run,flow/global_place.tcl,$(OUT)/5_global.log)

$(OUT)/6_stitched.stamp: $(OUT)/5_global.odb FORCE
	@$(call stamp,$(OUT)/5_global.odb $(FLOW_COMMON) flow/scan_stitch.tcl,)

$(OUT)/6_stitched.odb: $(OUT)/6_stitched.stamp
	$(call pnr_run,flow/scan_stitch.tcl,$(OUT)/6_stitched.log)

$(OUT)/7_placed.stamp: $(OUT)/6_stitched.odb FORCE
	@$(call stamp,$(OUT)/6_stitched.odb $(FLOW_COMMON) flow/detail_place.tcl,)

$(OUT)/7_placed.odb $(OUT)/7_placed.def &: $(OUT)/7_placed.stamp
	$(call pnr_run,flow/detail_place.tcl,$(OUT)/7_placed.log)

# Partition views for the top: abstract and slow-corner timing model
$(OUT)/7_views.stamp: $(OUT)/7_placed.odb FORCE
	@$(call stamp,$(OUT)/7_placed.odb $(FLOW_COMMON) $(VIEWS_SDC) flow/abstract.tcl,)

$(OUT)/7_placed.lef $(OUT)/7_placed.lib &: $(OUT)/7_views.stamp
	$(call pnr_run,flow/abstract.tcl,$(OUT)/7_views.log)

# -----------------------------------------------------------------------------
# 8 to 11 Clock tree, routing and final
# -----------------------------------------------------------------------------
$(OUT)/8_cts.stamp: $(OUT)/7_placed.odb FORCE
	@$(call stamp,$(OUT)/7_placed.odb $(FLOW_COMMON) flow/cts.tcl,)

$(OUT)/8_cts.odb: $(OUT)/8_cts.stamp
	$(call pnr_run,flow/cts.tcl,$(OUT)/8_cts.log)

$(OUT)/9_groute.stamp: $(OUT)/8_cts.odb FORCE
	@$(call stamp,$(OUT)/8_cts.odb $(FLOW_COMMON) flow/global_route.tcl,)

$(OUT)/9_groute.odb: $(OUT)/9_groute.stamp
	$(call pnr_run,flow/global_route.tcl,$(OUT)/9_groute.log)

$(OUT)/10_route.stamp: $(OUT)/9_groute.odb FORCE
	@$(call stamp,$(OUT)/9_groute.odb $(FLOW_COMMON) flow/detail_route.tcl,)

$(OUT)/10_route.odb: $(OUT)/10_route.stamp
	$(call pnr_run,flow/detail_route.tcl,$(OUT)/10_route.log)

$(OUT)/11_final.stamp: $(OUT)/10_route.odb FORCE
	@$(call stamp,$(OUT)/10_route.odb $(FLOW_COMMON) flow/final.tcl,)

$(OUT)/11_final.odb $(OUT)/11_final.def $(OUT)/11_final.v $(OUT)/11_final.spef &: $(OUT)/11_final.stamp
	$(call pnr_run,flow/final.tcl,$(OUT)/11_final.log)

# Partition views for the top: abstract and one timing model a corner, each
# corner in a session of its own
$(OUT)/11_views.stamp: $(OUT)/11_final.odb FORCE
	@$(call stamp,$(OUT)/11_final.odb $(OUT)/11_final.spef $(FLOW_COMMON) $(VIEWS_SDC) flow/views.tcl,)

$(OUT)/11_final.lef $(OUT)/11_final.lib $(OUT)/11_final_fast.lib $(OUT)/11_final_typical.lib &: $(OUT)/11_views.stamp
	$(foreach corner,slow fast typical,\
	    VIEW_CORNER=$(corner) $(call pnr_run,flow/views.tcl,$(OUT)/11_views_$(corner).log) &&) true

# -----------------------------------------------------------------------------
# Layout checks
# -----------------------------------------------------------------------------
# Router rules, unrouted nets, placement, macros and supply after the route,
# and slack at both corners as well after the final stage. A failing check
# fails the build, and the layout stays for inspection.
CHECK_HOOKS := tools/check_hooks.tcl

$(OUT)/%.checked: $(OUT)/%.odb flow/check_layout.tcl $(CHECK_HOOKS)
	@env CHECK_STAGE=$* CHECK_HOOKS=$(CHECK_HOOKS) $(call pnr_run,flow/check_layout.tcl,$(OUT)/$*_check.log); \
	status=$$?; \
	cat $(OUT)/reports/$*_check.rpt; \
	if [ $$status -eq 0 ]; then touch $@; else echo "$(LEVEL) r$(REV) $*: layout checks fail, see $(OUT)/$*_check.log"; fi; \
	exit $$status

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
# The kit draws no fakeram macro, so those cells stay empty in the stream.
PLATFORM := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(PLATFORM)/lef/$(macro).lef) \
	$(foreach p,$(PARTITIONS),$(OUT)/views/$(p).lef)
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	$(PARTITION_GDS)

$(OUT)/11_gds.stamp: $(OUT)/11_final.def $(PARTITION_GDS) FORCE
	@$(call stamp,$(OUT)/11_final.def $(PARTITION_GDS) flow/merge_gds.py,)

$(OUT)/11_final.gds: $(OUT)/11_gds.stamp
	python3 flow/merge_gds.py --def $(OUT)/11_final.def --tech $(PLATFORM)/KLayout/asap7.lyt \
	    --lef $(GDS_LEFS) --gds $(GDS_CELLS) --empty 'fakeram*' --out $@ > $(OUT)/11_gds.log

# -----------------------------------------------------------------------------
# Equivalence with the RTL
# -----------------------------------------------------------------------------
# STAGE names the stage whose netlist is checked, the routed one unless given.
# The top is checked with its partitions as black boxes, and each partition at
# its own level.
STAGE ?= 11_final

$(OUT)/%.v: $(OUT)/%.odb flow/netlist.tcl
	env STAGE=$* $(call pnr_run,flow/netlist.tcl,$(OUT)/$*_netlist.log)

equiv: $(OUT)/1_synth.v $(OUT)/$(STAGE).v
	$(call equiv_run,$(OUT)/$(STAGE).v,$(OUT)/equiv_$(STAGE))

# The case turns one AND gate of the netlist into an OR gate, so the check
# must end with a difference (exit 1), not a pass and not a refusal.
test-equiv: $(OUT)/1_synth.v $(OUT)/$(STAGE).v
	mkdir -p $(OUT)/equiv_case
	tclsh tests/cases/make_bad_netlist.tcl $(OUT)/$(STAGE).v $(OUT)/equiv_case/bad.v
	$(call equiv_run,$(OUT)/equiv_case/bad.v,$(OUT)/equiv_case/check) \
		> $(OUT)/equiv_case/result.log; \
	status=$$?; \
	cat $(OUT)/equiv_case/result.log; \
	test $$status -eq 1 \
		&& grep -q '^equiv $(LEVEL): FAIL, exit 1 ' $(OUT)/equiv_case/result.log \
		&& echo "equivalence check fails the bad netlist as it should"

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------
# Sixteen colours keep a picture under 300 KB for a README.
$(OUT)/%.png: $(OUT)/%.def flow/picture.tcl
	env STAGE=$* $(PICTURE) -log $(OUT)/$*_picture.log flow/picture.tcl > /dev/null
	convert $@ -colors 16 PNG8:$@

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# Every level of both revisions from a clean build to GDS, a whole sign-off
# run on each, and the project's own checks. The layouts go side by side as
# in CI. Whole runs go two at a time on 7 cores each, partitions first, since
# three runs side by side took the machine's 47 GB. Every run goes ahead past
# a failure, and the target fails at the end if any did. RELEASE=1 applies
# the release bars, and RECORD=1 writes the runs' figures to runs/signoff.csv.
SIGNOFF_LEVELS := rc_cluster rc_engine rhone_corr
SIGNOFF_REVS   := 1 2
SIGNOFF_JOBS   := 2
SIGNOFF_CORES  := 7
SIGNOFF_FLAGS  := $(if $(RELEASE),--release) $(if $(RECORD),--record)
SIGNOFF_OUT    := build/signoff-verdicts

SIGNOFF_KEYS    := $(foreach rev,$(SIGNOFF_REVS),$(foreach level,$(SIGNOFF_LEVELS),$(level)-r$(rev)))
SIGNOFF_LAYOUTS := $(addprefix signoff-layout-,$(SIGNOFF_KEYS))
SIGNOFF_RUNS    := $(addprefix signoff-run-,$(SIGNOFF_KEYS))
signoff-level = $(firstword $(subst -r, ,$(1)))
signoff-rev   = $(lastword $(subst -r, ,$(1)))

.PHONY: signoff-clean signoff-checks $(SIGNOFF_LAYOUTS) $(SIGNOFF_RUNS)

signoff:
	@rm -rf $(SIGNOFF_OUT)
	@mkdir -p $(SIGNOFF_OUT)
	@$(MAKE) --no-print-directory signoff-clean
	@$(MAKE) --no-print-directory -j3 $(SIGNOFF_LAYOUTS)
	@$(MAKE) --no-print-directory -j$(SIGNOFF_JOBS) $(SIGNOFF_RUNS)
	@$(MAKE) --no-print-directory signoff-checks
	@echo "----------------------------------------------------------------"
	@cat $(SIGNOFF_OUT)/verdicts
	@! grep -q '^FAIL' $(SIGNOFF_OUT)/verdicts

# A project check that fails counts as pending where signoff/pending has a
# row for it, and a listed check that passes fails until its row goes.
signoff-checks:
	@mkdir -p $(SIGNOFF_OUT)
	@for check in $(CHECK_TARGETS); do \
		if $(MAKE) --no-print-directory $$check > $(SIGNOFF_OUT)/$$check.log 2>&1; then \
			if grep -q "^$$check[[:space:]]" signoff/pending; then \
				echo "FAIL  $$check passed, so its row in signoff/pending must go"; \
			else \
				echo "PASS  $$check"; \
			fi; \
		elif grep -q "^$$check[[:space:]]" signoff/pending; then \
			echo "PENDING  $$check, listed in signoff/pending"; \
		else \
			echo "FAIL  $$check, see $(SIGNOFF_OUT)/$$check.log"; \
		fi; \
	done | tee -a $(SIGNOFF_OUT)/verdicts

signoff-clean:
	@$(foreach key,$(SIGNOFF_KEYS),rm -rf build/$(call signoff-level,$(key))_r$(call signoff-rev,$(key));)

$(SIGNOFF_LAYOUTS): signoff-layout-%:
	@$(MAKE) --no-print-directory layout LEVEL=$(call signoff-level,$*) REV=$(call signoff-rev,$*) \
		SDC=constraints/$(call signoff-level,$*).sdc VIEWS_SDC=constraints/$(call signoff-level,$*).views.sdc \
		> $(SIGNOFF_OUT)/layout-$*.log 2>&1 \
		|| echo "FAIL  $* has no layout, see $(SIGNOFF_OUT)/layout-$*.log" >> $(SIGNOFF_OUT)/verdicts

$(SIGNOFF_RUNS): signoff-run-%:
	@signoff run signoff/$(call signoff-level,$*).toml -D rev=$(call signoff-rev,$*) -j $(SIGNOFF_CORES) \
		$(SIGNOFF_FLAGS) --out build/signoff-$(call signoff-level,$*)-r$(call signoff-rev,$*) \
		> $(SIGNOFF_OUT)/run-$*.log 2>&1; \
	echo "$$(tail -n 1 $(SIGNOFF_OUT)/run-$*.log | grep -q '^SIGNOFF PASS' && echo PASS || echo FAIL)  $* $$(tail -n 1 $(SIGNOFF_OUT)/run-$*.log)" \
		>> $(SIGNOFF_OUT)/verdicts

# A top waits for its partitions: its layout streams their GDS, and its run
# reads their verdicts.
$(foreach rev,$(SIGNOFF_REVS),$(eval signoff-layout-rhone_corr-r$(rev): \
	$(foreach level,$(filter-out rhone_corr,$(SIGNOFF_LEVELS)),signoff-layout-$(level)-r$(rev))))
$(foreach rev,$(SIGNOFF_REVS),$(eval signoff-run-rhone_corr-r$(rev): \
	$(foreach level,$(filter-out rhone_corr,$(SIGNOFF_LEVELS)),signoff-run-$(level)-r$(rev))))

clean:
	rm -rf $(OUT)

FORCE:

# -----------------------------------------------------------------------------
# Checks and continuous integration
# -----------------------------------------------------------------------------
include checks.mk
include ci.mk
include handoff.mk
