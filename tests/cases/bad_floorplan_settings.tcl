# =============================================================================
# bad_floorplan_settings.tcl : settings of the bad floorplan case
# =============================================================================

set die_sites       1000
set die_rows        [expr {$revision == 1 ? 200 : 180}]
set macro_halo      2.16
set scan_chains     8
set signal_layers   M2-M6
