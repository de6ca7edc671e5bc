# =============================================================================
# scan_swap.tcl : plain flip-flops to the kit's scan flip-flops
# =============================================================================

source flow/common.tcl
open_stage $out/3_pdn.odb

# DFFHQN and SDFH share clock, D and QN, and SDFH adds SE and SI. With SE low
# both store D and drive its complement, so the swap keeps the function.
# The database swaps masters only between cells of equal pin count, so each
# flop is built again under its own name. Synchronizer first stages stay
# plain and off every chain.
set db    [ord::get_db]
set block [ord::get_db_block]
set swapped 0
set kept {}

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master -> edge drive vt]} {
        continue
    }
    if {[string match *first_stage* [$inst getName]]} {
        lappend kept [$inst getName]
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    incr swapped
}

# Any other register left plain would break a chain.
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match SDF* [$master getName]]
            && ![string match ICG* [$master getName]]
            && [$inst getName] ni $kept && ![$inst isBlock]} {
        lappend plain "[$inst getName] ([$master getName])"
    }
}
if {[llength $plain]} {
    error "registers without a scan twin: [lrange $plain 0 9]"
}

puts "scan: $swapped flip-flops swapped, [llength $kept] synchronizer first stages kept plain"
set report [open $out/reports/scan_swap.rpt w]
puts $report "swapped $swapped"
foreach name $kept {
    puts $report "plain $name"
}
close $report

close_stage 4_scan
