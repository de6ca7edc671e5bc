#!/usr/bin/env tclsh
# =============================================================================
# make_short_period.tcl : top constraints with a 10% shorter core clock
# =============================================================================

# Writes a copy of the top's constraints whose func core period is cut by
# 10%, so the flat timing check must fail on setup at the slow corner.
lassign $argv input output

set channel [open $input]
set text [read $channel]
close $channel

set count [regexp {set core_period\s+([0-9.]+)} $text -> period]
if {$count != 1} {
    puts stderr "make_short_period: no func core period in $input"
    exit 1
}
set short [format %.1f [expr {0.9 * $period}]]
regsub {(set core_period\s+)[0-9.]+} $text "\\1$short" text

file mkdir [file dirname $output]
set channel [open $output w]
puts -nonewline $channel $text
close $channel
