# =============================================================================
# scan_netlist.tcl : netlist and chain order for the scan check
# =============================================================================

set level $::env(LEVEL)
set rev   $::env(REV)
set stage $::env(STAGE)
set out   $::env(CHECK_OUT)

read_db build/${level}_r$rev/$stage.odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "scan_netlist: build/${level}_r$rev/$stage.odb holds no design"
    exit 2
}

file mkdir $out
write_verilog $out/netlist.v

# -----------------------------------------------------------------------------
# Partition chains on each chain
# -----------------------------------------------------------------------------
# Walk back from the port through buffers, inverters, this level's own flops
# and lockup latches, and partitions, to the scan_in port. Each line lists
# the partition chains from the nearest to the farthest, and the inverters
# passed.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

set order [open $out/composition.txt w]
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set net [$bterm getNet]
    set segments {}
    set inverters 0
    while {$net ne "NULL"} {
        set iterm [driver_of $net]
        if {$iterm eq "NULL"} break
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set pin    [[$iterm getMTerm] getName]
        if {[$master isBlock] && [regexp {^scan_out\[(\d+)\]$} $pin -> bit]} {
            lappend segments "[$inst getName]:[$master getName]:$bit"
            set net [[$inst findITerm "scan_in\[$bit\]"] getNet]
        } elseif {[regexp {^(BUF|HB|INV)} [$master getName] -> kind]} {
            if {$kind eq "INV"} {
                incr inverters
            }
            set net [[$inst findITerm A] getNet]
        } elseif {[string match SDF* [$master getName]]} {
            set net [[$inst findITerm SI] getNet]
        } elseif {[string match DLL* [$master getName]]} {
            set net [[$inst findITerm D] getNet]
        } else {
            break
        }
    }
    puts $order "$chain $inverters $segments"
}
close $order
