# =============================================================================
# views.tcl : partition abstract and one corner's timing model
# =============================================================================

# One corner a session: with several loaded, every model takes the slow
# corner's clock to output, which hides hold misses at the top.
set corners [list $::env(VIEW_CORNER)]
source flow/common.tcl
read_db $out/11_final.odb

# The views' constraints leave out the port drivers, which would add the
# clock driver's delay to every arc of the model.
set ::sdc_mode func
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef $out/11_final.spef

set suffix [dict get $partition_lib $corners]
write_timing_model -library_name ${level}_$corners -cell_name $level $out/11_final$suffix.lib
if {$corners eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/11_final.lef
}
