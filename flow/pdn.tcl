# =============================================================================
# pdn.tcl : power grid
# =============================================================================

source flow/common.tcl
open_stage $out/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Cell rails and lower straps
# -----------------------------------------------------------------------------
# A partition's M6 straps are its supply pins, which the top joins through M7.
# The top's M9 straps are its own supply pins, where the chip's bumps land.
if {[llength $::env(PARTITIONS)]} {
    define_pdn_grid -name core -voltage_domains CORE -pins M9
} else {
    define_pdn_grid -name core -voltage_domains CORE -pins M6
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# -----------------------------------------------------------------------------
# Top mesh
# -----------------------------------------------------------------------------
# M8 and M9 carry the mesh. The rails alternate every 5 um, so that each
# rail's bumps on a 50 um array land on straps of their own. The via pitches
# keep V6 and V8 cuts at the deck's spacing.
if {[llength $::env(PARTITIONS)]} {
    set mesh_spacing [expr {$mesh_pitch / 2.0 - 1.6}]
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
    add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing $mesh_spacing -pitch $mesh_pitch -offset 4.2
    add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing $mesh_spacing -pitch $mesh_pitch -offset 4.2
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

    # The channel straps stop a halo short of each partition. Ending them at
    # its edge left no room below the partition's M5 pins, and the router
    # failed 700 times there on spacing to the strap ends.
    define_pdn_grid -name partitions -voltage_domains CORE -macro \
        -cells $::env(PARTITIONS) -grid_over_boundary -halo $macro_halo
    add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
    add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
    add_pdn_connect -grid partitions -layers {M7 M8}
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
if {[llength $::env(MACROS)]} {
    define_pdn_grid -name sram -voltage_domains CORE -macro \
        -cells $::env(MACROS) -orient {R0 R180 MX MY} \
        -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
    add_pdn_connect -grid sram -layers {M4 M5}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

close_stage 3_pdn
