# =============================================================================
# abstract.tcl : partition abstract and slow-corner timing model
# =============================================================================

source flow/common.tcl
read_db $out/7_placed.odb

# The views' constraints leave out the port drivers, which would add the
# clock driver's delay to every arc of the model.
set ::sdc_mode func
read_sdc $::env(VIEWS_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $out/7_placed.lef
write_timing_model -library_name ${level}_ss -cell_name $level $out/7_placed.lib
