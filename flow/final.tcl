# =============================================================================
# final.tcl : fill, final checks, netlist, parasitics and reports
# =============================================================================

set corners {slow fast}
source flow/common.tcl
open_stage $out/10_route.odb 1
add_shift_mode
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Repair on extracted wires
# -----------------------------------------------------------------------------
# A level may repair setup on extracted wires to a wider margin than before
# routing (routed_setup_margin in the level's settings).
if {[info exists routed_setup_margin]} {
    set setup_margin $routed_setup_margin
}
run_hook routed

# -----------------------------------------------------------------------------
# Routed ECO
# -----------------------------------------------------------------------------
# Threshold swaps that a level's settings list as instance and cell
# (routed_swaps), for paths that the sign-off timer finds short where this
# flow's timer does not. A swap keeps the footprint and pins, so no wire moves.
if {[info exists routed_swaps]} {
    foreach {instance master} $routed_swaps {
        set inst [$block findInst $instance]
        if {$inst eq "NULL"} {
            error "routed ECO: no instance $instance"
        }
        set old [$inst getMaster]
        set new [[ord::get_db] findMaster $master]
        if {$new eq "NULL" || [$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
            error "routed ECO: $master does not keep the footprint of [$old getName]"
        }
        replace_cell [get_cells $instance] $master
        puts "routed ECO: $instance [$old getName] -> $master"
    }
}

# An input port must meet a buffer or an inverter before any other logic.
# Timing repair before routing may take out the buffer of a port with slack
# to spare, so such a port gets a buffer again here, and the router wires
# the new nets around the existing ones. The buffer stands at the pin and
# drives the whole wire to the loads, so it is a strong LVT one: a BUFx4 at
# the pin cost 20 ps of setup, and halfway to the loads 28 ps, since the
# port's weak driver then charged half the wire.
set unbuffered {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] in $::env(CLOCKS)} {
        continue
    }
    foreach iterm [$net getITerms] {
        set load [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && ![string match {BUF*} $load] && ![string match {INV*} $load]} {
            lappend unbuffered $bterm
            break
        }
    }
}
if {[llength $unbuffered]} {
    global_route -start_incremental
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    foreach bterm $unbuffered {
        set box   [$bterm getBBox]
        set x     [expr {([$box xMin] + [$box xMax]) / 2 / $micron}]
        set y     [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]
        set index [string map {[ _ ] {}} [$bterm getName]]
        set_dont_touch [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [[$bterm getNet] getName] \
            -location [list $x $y] -buffer_name eco_${index}_buffer -net_name eco_${index}_net]
        puts [format "routed ECO: buffer at %s, placed at %.1f %.1f um" [$bterm getName] $x $y]
    }
    detailed_placement
    global_route -end_incremental
    detailed_route
}

# -----------------------------------------------------------------------------
# Fill and checks
# -----------------------------------------------------------------------------
# Fillers of every threshold, so that each gap takes its neighbours' implant
set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file $out/reports/final_antenna.rpt

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $out/11_final.odb
write_def $out/11_final.def
write_verilog $out/11_final.v

# -----------------------------------------------------------------------------
# Parasitics and timing
# -----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/11_final.spef
read_spef $out/11_final.spef
report_stage_timing final
report_clock_skew -digits 1 > $out/reports/final_skew.rpt
report_clock_skew -hold -digits 1 >> $out/reports/final_skew.rpt
report_cells final
set power [lindex [sta::design_power [sta::cmd_scene]] 3]
summary_line final power_mw [format %.1f [expr {1000.0 * $power}]]

report_ir_drop final
