# =============================================================================
# synth.tcl : slow-corner synthesis of one level
# =============================================================================

set level   $env(LEVEL)
set out     $env(OUT)
set threads $env(THREADS)

set_thread_count $threads

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
set nldm $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# The SEQ files set the time unit (ps), so they go first, and the macros last.
foreach vt {LVT RVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach vt {LVT RVT SLVT} {
    foreach family {INVBUF SIMPLE AO OA} {
        read_liberty [glob $nldm/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib.gz]
    }
}
foreach macro $env(MACROS) {
    read_liberty $nldm/$macro.lib
}

# DFFHQx4 and DFFLQx4 have no scan twin, scan flops come in at layout, and
# SLVT is barred where it would push the share of SLVT cells over 35%.
set_dont_use [concat \
    {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* *x1p*_ASAP7_* *xp*_ASAP7_*} \
    $env(SLVT_BARRED)]

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach box $env(BLACK_BOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $level {*}$env(RTL_FILES)

set ::sdc_mode func
read_sdc -read_dir /opt/signoff $env(SDC)

# -----------------------------------------------------------------------------
# Build and reports
# -----------------------------------------------------------------------------
set_layout_estimate -figures [list leak_price $env(SYNTH_LEAK_PRICE)]
# The stages guide the equivalence check and leave the netlist as it is.
synthesize -effort medium -stages $out/1_synth_stages

report_results             > $out/reports/synth_results.rpt
report_estimate            > $out/reports/synth_estimate.rpt
report_cell_usage          > $out/reports/synth_cells.rpt
write_register_record      $out/reports/synth_registers.tsv

write_netlist $out/1_synth.v
