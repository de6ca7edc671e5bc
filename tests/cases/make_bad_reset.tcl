#!/usr/bin/env tclsh
# =============================================================================
# make_bad_reset.tcl : reset control whose stretch counter never clears
# =============================================================================

# Writes a copy of rtl/rc_reset_control.sv without the clear of the stretch
# counter, so the partition resets stay unknown after release. The reset
# check must fail on it.
set output [lindex $argv 0]

set channel [open rtl/rc_reset_control.sv]
set text [read $channel]
close $channel

set count [regsub {(if \(!core_sync_n\) begin\n)\s*stretch_count <= '0;\n} $text {\1} text]
if {$count != 1} {
    puts stderr "make_bad_reset: the clear of stretch_count was not found"
    exit 1
}

file mkdir [file dirname $output]
set channel [open $output w]
puts -nonewline $channel $text
close $channel
