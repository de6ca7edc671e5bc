# =============================================================================
# floorplan_check.tcl : placed layout against floorplan and scan targets
# =============================================================================

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
set rev   [expr {[info exists ::env(REV)] ? $::env(REV) : ""}]

array set utilization_limit {1 60.0 2 66.0}
set edge_share       0.80
set channel_limit    12.0
set allowed_orients  {R0 R180 MX MY}

# level  chains  top layer  macros {master count}
array set planned {
    rc_cluster {8  M6 {fakeram7_64x256 4 fakeram7_256x32 1 fakeram7_128x64 4}}
    rc_engine  {8  M6 {fakeram_256x128 6 fakeram_256x64 1}}
    rhone_corr {16 M7 {rc_cluster 4 rc_engine 1}}
}

# Planned pin sides by port prefix, first match wins
array set sides {
    rc_cluster {
        dmp_ north  cmd_ north
        smp_ south  chip_ south  reg_in_ south  reg_out_ south  scan_ south
        test_mode south  clk_ south  rst_ south  cluster_id south
    }
    rc_engine {
        dmp_ north  meas_ north  cmd_ north
        smp_ south  reg_in_ south  reg_out_ south  scan_ south
        test_mode south  clk_ south  rst_ south
    }
    rhone_corr {
        smp_in_ west  smp_out_ east  meas_ north  cmd_ north
        chip_ south  ring_ south  scan_ south  test_mode south
        clk_ south  rst_ south
    }
}

# -----------------------------------------------------------------------------
# Reporting
# -----------------------------------------------------------------------------
set failures 0
set passes   0

proc result {name ok text} {
    global failures passes
    if {$ok} {
        incr passes
        puts [format "PASS  %-12s %s" $name $text]
    } else {
        incr failures
        puts [format "FAIL  %-12s %s" $name $text]
    }
}

proc give_up {text} {
    puts [format "FAIL  %-12s %s" inputs $text]
    puts "floorplan_check: could not read the inputs"
    exit 2
}

proc some {items} {
    set shown [lrange $items 0 4]
    if {[llength $items] > 5} {
        lappend shown "and [expr {[llength $items] - 5}] more"
    }
    return [join $shown ", "]
}

if {![info exists planned($level)] || $rev ni {1 2}} {
    give_up "LEVEL is rc_cluster, rc_engine or rhone_corr and REV is 1 or 2"
}
lassign $planned($level) chain_target layer_limit macro_plan
set partition [expr {$level ne "rhone_corr"}]

# -----------------------------------------------------------------------------
# Flow settings
# -----------------------------------------------------------------------------
# The settings file holds plain assignments, some of them depending on the
# revision, so it is read in an interpreter of its own for each revision.
if {[info exists ::env(FLOORPLAN_SETTINGS)]} {
    set settings_file $::env(FLOORPLAN_SETTINGS)
} else {
    set settings_file flow/$level.tcl
}

proc read_settings {file revision} {
    set reader [interp create]
    $reader eval [list set revision $revision]
    if {[catch {$reader eval [list source $file]} message]} {
        interp delete $reader
        give_up "$file: $message"
    }
    set values {}
    foreach name [$reader eval {info vars}] {
        if {[$reader eval [list array exists $name]]} continue
        dict set values $name [$reader eval [list set $name]]
    }
    interp delete $reader
    return $values
}

set settings    [read_settings $settings_file $rev]
set settings_r2 [read_settings $settings_file 2]
foreach key {signal_layers scan_chains macro_halo} {
    if {![dict exists $settings $key]} {
        give_up "$settings_file sets no $key"
    }
}
if {![dict exists $settings_r2 die_rows] && ![dict exists $settings_r2 core_rows]} {
    give_up "$settings_file sets neither die_rows nor core_rows"
}
set halo_um [dict get $settings macro_halo]

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
if {[info exists ::env(FLOORPLAN_DEF)]} {
    set def_file $::env(FLOORPLAN_DEF)
} else {
    set def_file build/${level}_r$rev/7_placed.def
}
if {[info exists ::env(PARTITION_VIEW)]} {
    set partition_view $::env(PARTITION_VIEW)
} else {
    set partition_view 7_placed
}

if {![info exists ::env(FLOW_HOME)]} {
    give_up "FLOW_HOME is not set"
}
set platform $::env(FLOW_HOME)/platforms/asap7
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
# The database names a LEF library after its file, and every partition's
# abstract has the same file name, so each is read from a copy named after
# its partition.
set copies [file join /tmp floorplan_check_[pid]]
foreach {master count} $macro_plan {
    if {$partition} {
        lappend lefs $platform/lef/$master.lef
        continue
    }
    set abstract build/${master}_r$rev/$partition_view.lef
    if {![file readable $abstract]} {
        give_up "cannot read $abstract"
    }
    file mkdir $copies
    file copy -force $abstract $copies/$master.lef
    lappend lefs $copies/$master.lef
}
foreach file [concat $lefs [list $def_file]] {
    if {![file readable $file]} {
        give_up "cannot read $file"
    }
}
foreach file $lefs {
    if {[catch {read_lef $file} message]} {
        give_up "$file: $message"
    }
}
if {[catch {read_def $def_file} message]} {
    give_up "$def_file: $message"
}
file delete -force $copies

set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "$def_file holds no design"
}
set dbu  [expr {double([$block getDbUnitsPerMicron])}]
set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [expr {([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {([$die yMax] - [$die yMin]) / $dbu}]
set halo [expr {round($halo_um * $dbu)}]
puts "floorplan_check: $level revision $rev, $def_file"
puts [format "outline %.3f x %.3f um" $die_width $die_height]

set macros {}
set cells  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# The second revision's height follows from its row count, whatever
# revision is being checked.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]
if {[dict exists $settings_r2 die_rows]} {
    set height_r2 [expr {[dict get $settings_r2 die_rows] * $row_height}]
} else {
    set height_r2 [expr {[dict get $settings_r2 core_rows] * $row_height \
        + $die_height - ([$core yMax] - [$core yMin]) / $dbu}]
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
set counted {}
foreach inst $macros {
    dict incr counted [[$inst getMaster] getName]
}
set wrong {}
foreach {master count} $macro_plan {
    set found [expr {[dict exists $counted $master] ? [dict get $counted $master] : 0}]
    if {$found != $count} {
        lappend wrong "$master $found of $count"
    }
}
result macros [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? [some $wrong] : "[llength $macros] placed as planned"}]

set turned {}
foreach inst $macros {
    if {[$inst getOrient] ni $allowed_orients} {
        lappend turned "[$inst getName] [$inst getOrient]"
    }
}
result orientation [expr {![llength $turned]}] \
    [expr {[llength $turned] ? [some $turned] : "every macro in $allowed_orients"}]

# Standard cells inside a macro's halo. Touching the halo's edge is allowed.
set cell_boxes [lmap cell $cells {
    set box [$cell getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$cell getName]
}]
set intruders {}
foreach inst $macros {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $halo}]
    set y1 [expr {[$box yMin] - $halo}]
    set x2 [expr {[$box xMax] + $halo}]
    set y2 [expr {[$box yMax] + $halo}]
    foreach cell $cell_boxes {
        lassign $cell cx1 cy1 cx2 cy2 name
        if {$cx1 < $x2 && $cx2 > $x1 && $cy1 < $y2 && $cy2 > $y1} {
            lappend intruders "$name at [$inst getName]"
        }
    }
}
result halos [expr {![llength $intruders]}] \
    [expr {[llength $intruders] ? "[llength $intruders] cells: [some $intruders]" \
        : "no cell within $halo_um um of a macro"}]

# Columns: macros whose halos overlap in x, clipped to the die
if {$partition} {
    set spans {}
    foreach inst $macros {
        set box [$inst getBBox]
        lappend spans [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}] \
            [expr {max([$box yMin] - $halo, [$die yMin])}] \
            [expr {min([$box yMax] + $halo, [$die yMax])}]]
    }
    set columns {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span x1 x2 y1 y2
        if {[llength $columns] && $x1 < [lindex $columns end 1]} {
            lassign [lindex $columns end] cx1 cx2 cy1 cy2
            lset columns end [list $cx1 [expr {max($cx2, $x2)}] \
                [expr {min($cy1, $y1)}] [expr {max($cy2, $y2)}]]
        } else {
            lappend columns $span
        }
    }
    set tallest 0.0
    foreach column $columns {
        lassign $column x1 x2 y1 y2
        set tallest [expr {max($tallest, ($y2 - $y1) / $dbu)}]
    }
    result columns [expr {$tallest <= $height_r2}] \
        [format "tallest of %d columns %.2f um, revision 2 height %.2f um" \
            [llength $columns] $tallest $height_r2]
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin])}]
set utilization [expr {100.0 * $used / $core_area}]
if {$partition} {
    set limit $utilization_limit($rev)
    result utilization [expr {$utilization <= $limit}] \
        [format "%.1f%% of the core in cells, taps and macros (at most %.0f%%)" $utilization $limit]
} else {
    puts [format "note  utilization  %.1f%% of the core in cells, taps and macros" $utilization]
}

# -----------------------------------------------------------------------------
# Channels
# -----------------------------------------------------------------------------
# At the top, the partitions stand in one row with channels between them
# and along the die edges.
if {!$partition} {
    set boxes [lsort -integer -index 0 [lmap inst $macros {
        set box [$inst getBBox]
        list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName]
    }]]
    set gaps {}
    set previous [$die xMin]
    set previous_name "west edge"
    foreach box $boxes {
        lassign $box x1 x2 y1 y2 name
        lappend gaps [list "$previous_name to $name" [expr {($x1 - $previous) / $dbu}]]
        lappend gaps [list "south of $name" [expr {($y1 - [$die yMin]) / $dbu}]]
        lappend gaps [list "north of $name" [expr {([$die yMax] - $y2) / $dbu}]]
        set previous $x2
        set previous_name $name
    }
    lappend gaps [list "$previous_name to east edge" [expr {([$die xMax] - $previous) / $dbu}]]
    set wide {}
    set widest 0.0
    foreach gap $gaps {
        lassign $gap where width
        set widest [expr {max($widest, $width)}]
        if {$width > $channel_limit + 1e-6} {
            lappend wide [format "%s %.3f um" $where $width]
        }
    }
    result channels [expr {![llength $wide]}] \
        [expr {[llength $wide] ? [some $wide] \
            : [format "widest %.3f um (at most %.0f um)" $widest $channel_limit]}]
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
proc planned_side {name} {
    global sides level
    foreach {prefix side} $sides($level) {
        if {[string match $prefix* $name]} {
            return $side
        }
    }
    return ""
}

set layer_order {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend layer_order [$layer getName]
    }
}
set layer_cap [lsearch $layer_order $layer_limit]

# West and east pins keep their coordinates in the second revision, so they
# are held below the share of its height, the lower of the two.
set edge_top [expr {$edge_share * $height_r2}]
set misplaced {}
set high_layer {}
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set want [planned_side $name]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            incr pin_count
            set found ""
            if {[$box xMin] <= [$die xMin]} { set found west }
            if {[$box xMax] >= [$die xMax]} { set found east }
            if {[$box yMin] <= [$die yMin]} { set found south }
            if {[$box yMax] >= [$die yMax]} { set found north }
            if {$want eq ""} {
                lappend misplaced "$name has no planned side"
            } elseif {$found ne $want} {
                lappend misplaced "$name on [expr {$found eq "" ? "no edge" : $found}], planned $want"
            } elseif {$found in {west east} && [$box yMax] / $dbu > $edge_top + 1e-6} {
                lappend misplaced [format "%s at %.2f um, above %.2f um" $name [expr {[$box yMax] / $dbu}] $edge_top]
            }
            if {[lsearch $layer_order [[$box getTechLayer] getName]] > $layer_cap} {
                lappend high_layer "$name on [[$box getTechLayer] getName]"
            }
        }
    }
}
result pins [expr {$pin_count > 0 && ![llength $misplaced]}] \
    [expr {[llength $misplaced] ? [some $misplaced] \
        : "$pin_count pins on their planned sides, west and east below [format %.2f $edge_top] um"}]

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
# Routed wires are held to the same layer by sign-off, so only the settings
# and the pins are read here.
set signal_top [lindex [split [dict get $settings signal_layers] -] end]
set problems $high_layer
if {[lsearch $layer_order $signal_top] < 0} {
    lappend problems "signal_layers names no routing layer: [dict get $settings signal_layers]"
} elseif {[lsearch $layer_order $signal_top] > $layer_cap} {
    lappend problems "signal_layers reaches $signal_top"
}
result layers [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [some $problems] : "signals up to $signal_top (at most $layer_limit)"}]

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# A chain runs from scan_in[i] through scan flops, buffers, inverters,
# lockup latches and partitions (scan_in[j] to scan_out[j]) to a scan_out
# port. Every net on it must reach exactly one next element.
proc passes_through {master} {
    expr {[string match BUF* $master] || [string match INV* $master]
          || [string match HB* $master] || [string match DLL* $master]
          || [string match DHL* $master]}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc next_elements {net} {
    set found {}
    set waiting [list $net]
    set seen {}
    while {[llength $waiting]} {
        set waiting [lassign $waiting current]
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                lappend found [list partition $inst $pin]
            } elseif {[passes_through $master] && $pin in {A D}} {
                set onward [output_net $inst]
                if {$onward ne "NULL"} {
                    lappend waiting $onward
                }
            }
        }
    }
    return $found
}

set on_chain {}
set complete 0
set broken {}
set lengths {}
for {set chain 0} {$chain < $chain_target} {incr chain} {
    set head [$block findBTerm "scan_in\[$chain\]"]
    if {$head eq "NULL" || [$head getNet] eq "NULL"} {
        lappend broken "scan_in\[$chain\] missing or unconnected"
        continue
    }
    set net [$head getNet]
    set flops 0
    set segments 0
    set ending ""
    while {$ending eq ""} {
        set next [next_elements $net]
        if {[llength $next] != 1} {
            set ending "scan_in\[$chain\] reaches [llength $next] elements after $flops flops"
            break
        }
        lassign [lindex $next 0] kind object pin
        switch $kind {
            port {
                set ending done
                lappend lengths "$flops"
            }
            flop {
                if {[dict exists $on_chain [$object getName]]} {
                    set ending "scan_in\[$chain\] meets [$object getName] twice"
                    break
                }
                dict set on_chain [$object getName] $chain
                incr flops
                set net [output_net $object]
            }
            partition {
                incr segments
                set tail [$object findITerm [string map {scan_in scan_out} $pin]]
                set net [expr {$tail eq "NULL" ? "NULL" : [$tail getNet]}]
            }
        }
        if {$ending eq "" && $net eq "NULL"} {
            set ending "scan_in\[$chain\] stops after $flops flops"
        }
    }
    if {$ending eq "done" && $flops + $segments > 0} {
        incr complete
    } elseif {$ending eq "done"} {
        lappend broken "scan_in\[$chain\] holds no scan flop"
    } else {
        lappend broken $ending
    }
}

set loose {}
foreach inst $cells {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
        lappend loose [$inst getName]
    }
}
set setting_chains [dict get $settings scan_chains]
if {$setting_chains != $chain_target} {
    lappend broken "scan_chains is $setting_chains in $settings_file"
}
if {[llength $loose]} {
    lappend broken "[llength $loose] scan flops on no chain: [some $loose]"
}
result chains [expr {$complete == $chain_target && ![llength $broken]}] \
    [expr {[llength $broken] ? "$complete of $chain_target complete; [some $broken]" \
        : "$complete of $chain_target from scan_in to scan_out, [dict size $on_chain] flops"}]

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
puts "floorplan_check: $level revision $rev: $passes passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
