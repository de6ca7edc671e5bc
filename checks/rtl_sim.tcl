# =============================================================================
# rtl_sim.tcl : file list and simulator run for RTL checks
# =============================================================================

# The sourcing check sets check_name, name_width, work, harness, time_limit
# and replace_variable, which names the variable that swaps RTL files, as in
# "rtl/a.sv=tests/b.sv".

proc give_up {text} {
    puts [format "%-5s %-*s %s" FAIL $::name_width inputs $text]
    puts "$::check_name: FAIL"
    exit 2
}

proc read_text {file} {
    if {![file readable $file]} {
        give_up "cannot read $file"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
if {![info exists env(SIMULATOR)] || $env(SIMULATOR) eq ""} {
    give_up "SIMULATOR is not set"
}
set replace {}
if {[info exists env($replace_variable)]} {
    foreach pair $env($replace_variable) {
        lassign [split $pair =] from to
        dict set replace $from $to
    }
}

set sources [list rtl/rc_pkg.sv]
foreach file [lsort [glob -nocomplain rtl/*.sv]] {
    if {$file ne "rtl/rc_pkg.sv"} {
        lappend sources $file
    }
}
lappend sources {*}[lsort [glob -nocomplain sim/*.sv]] $harness
set sources [lmap file $sources {
    expr {[dict exists $replace $file] ? [dict get $replace $file] : $file}
}]
foreach file $sources {
    if {![file readable $file]} {
        give_up "cannot read $file"
    }
}

file mkdir $work
set list [open $work/files.f w]
puts $list [join $sources \n]
close $list

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
# The simulator exits 1 on a failed assertion, so the sourcing check reads a
# failed run before it judges it.
set status [catch {exec timeout $time_limit {*}$env(SIMULATOR) > $work/run.log 2>@1} message]
if {$status && [lindex $::errorCode 0] ne "CHILDSTATUS"} {
    give_up "the simulator did not run to its end: $message"
}
if {$status && [lindex $::errorCode 2] == 124} {
    give_up "the simulation ran past $time_limit s"
}
