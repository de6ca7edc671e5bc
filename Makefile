# =============================================================================
# Makefile : Rhone-CORR synthesis and layout
# =============================================================================

LEVEL ?= rc_cluster
REV   ?= 1

include tools/tools.mk

OUT      := build/$(LEVEL)_r$(REV)
SDC      ?= constraints/$(LEVEL).sdc
VIEWS_SDC ?= constraints/$(LEVEL).views.sdc
SETTINGS := flow/$(LEVEL).tcl

RTL_FILES := rtl/rc_pkg.sv $(filter-out rtl/rc_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------
MACROS_rc_cluster  := fakeram7_256x32 fakeram7_64x256 fakeram7_128x64
MACROS_rc_engine   := fakeram_256x128 fakeram_256x64
MACROS_rhone_corr  :=

PARTITIONS_rhone_corr := rc_cluster rc_engine

# SLVT cells that synthesis and repair may not use, to hold the SLVT share of
# each level at or below 35%.
SLVT_BARRED_rc_cluster  :=
SLVT_BARRED_rc_engine   :=
SLVT_BARRED_rhone_corr  :=

MACROS      := $(MACROS_$(LEVEL))
PARTITIONS  := $(PARTITIONS_$(LEVEL))
PARTITION_VIEWS := $(foreach p,$(PARTITIONS),build/$(p)_r$(REV)/7_placed.lef build/$(p)_r$(REV)/7_placed.lib)

export LEVEL REV OUT SDC VIEWS_SDC THREADS MACROS PARTITIONS RTL_FILES
export BLACK_BOXES := $(PARTITIONS)
export SLVT_BARRED := $(SLVT_BARRED_$(LEVEL))

PICTURE := env QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------
# A stage runs again only when the sum over its inputs changes. The stamp is
# rewritten only then, so its date moves only with the content.
stamp = mkdir -p $(@D)/reports; \
	{ echo '$(2)'; md5sum $(1); } | md5sum > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FLOW_COMMON := flow/common.tcl $(SETTINGS) $(SDC)

.PHONY: all synth floorplan pdn scan global stitch place picture partitions clean FORCE
.DELETE_ON_ERROR:
all: place

synth:     $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
pdn:       $(OUT)/3_pdn.odb
scan:      $(OUT)/4_scan.odb
global:    $(OUT)/5_global.odb
stitch:    $(OUT)/6_stitched.odb
place:     $(OUT)/7_placed.def $(if $(PARTITIONS),,$(OUT)/7_placed.lef)
picture:   $(OUT)/7_placed.png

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
ifneq ($(PARTITIONS),)
partitions:
	$(foreach p,$(PARTITIONS),$(MAKE) place LEVEL=$(p) REV=$(REV) \
	    SDC=$(subst $(LEVEL),$(p),$(SDC)) VIEWS_SDC=$(subst $(LEVEL),$(p),$(VIEWS_SDC)) &&) true

$(PARTITION_VIEWS): partitions ;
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
# Pictures
# -----------------------------------------------------------------------------
$(OUT)/7_placed.png: $(OUT)/7_placed.def flow/picture.tcl
	$(PICTURE) -log $(OUT)/picture.log flow/picture.tcl > /dev/null

clean:
	rm -rf $(OUT)

FORCE:
