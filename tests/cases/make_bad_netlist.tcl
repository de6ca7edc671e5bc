# =============================================================================
# make_bad_netlist.tcl : a netlist with one gate changed
# =============================================================================

lassign $argv source target

set channel [open $source]
set text [read $channel]
close $channel

# First AND2x2 of the netlist becomes an OR2x2 of the same threshold
set pattern {\n AND2x2_ASAP7_75t_(R|L|SL) (\S+) }
if {![regexp -indices $pattern $text match vt name]} {
    puts stderr "make_bad_netlist: no AND2x2 in $source"
    exit 1
}
set vt   [string range $text {*}$vt]
set name [string range $text {*}$name]
set text [string replace $text {*}$match "\n OR2x2_ASAP7_75t_$vt $name "]

set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "make_bad_netlist: $name is now OR2x2_ASAP7_75t_$vt"
