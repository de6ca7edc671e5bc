# =============================================================================
# picture.tcl : picture of a placed or routed level
# =============================================================================

source flow/common.tcl
set stage $::env(STAGE)
read_def $out/$stage.def

# About 800 pixels across. A routed partition shows cells and macros only,
# since at that scale its wires cover everything. The top keeps its signal
# wires, which show the channels between the partitions' abstracts.
set die [[ord::get_db_block] getDieArea]
set width [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set hidden {Nets/Power Nets/Ground {Instances/Physical/Fill cell}}
if {$stage ne "7_placed"} {
    lappend hidden Misc/Instances/Names
    if {![llength $::env(PARTITIONS)]} {
        lappend hidden Nets/Signal Nets/Clock
    }
}
set options {}
foreach option $hidden {
    lappend options -display_option [list $option false]
}
save_image -resolution [expr {$width / 800.0}] {*}$options $out/$stage.png
