# =============================================================================
# common.tcl : kit, libraries and level settings for every stage
# =============================================================================

set level    $::env(LEVEL)
set revision $::env(REV)
set out      $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm     $platform/lib/NLDM

# -----------------------------------------------------------------------------
# Physical views
# -----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
# The database names a LEF library after its file, so each partition's
# abstract is read from a copy under the partition's name.
foreach partition $::env(PARTITIONS) {
    file mkdir $out/views
    file copy -force build/${partition}_r$revision/7_placed.lef $out/views/$partition.lef
    read_lef $out/views/$partition.lef
}

# -----------------------------------------------------------------------------
# Slow-corner timing views
# -----------------------------------------------------------------------------
foreach vt {LVT RVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach family {INVBUF SIMPLE AO OA} {
        read_liberty [glob $nldm/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib.gz]
    }
}
foreach macro $::env(MACROS) {
    read_liberty $nldm/$macro.lib
}
foreach partition $::env(PARTITIONS) {
    read_liberty build/${partition}_r$revision/7_placed.lib
}

source flow/$level.tcl

# -----------------------------------------------------------------------------
# Stage entry and exit
# -----------------------------------------------------------------------------
# Repair and placement keep to the cells that synthesis was allowed.
set dont_use [concat \
    {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* *x1p*_ASAP7_* *xp*_ASAP7_* ICG*} \
    $::env(SLVT_BARRED)]

proc open_stage {odb} {
    global platform
    read_db $odb
    set ::sdc_mode func
    read_sdc $::env(SDC)
    source $platform/setRC.tcl
    set_dont_use $::dont_use
}

proc close_stage {name} {
    global out
    write_db $out/$name.odb
}
