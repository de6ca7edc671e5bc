# =============================================================================
# equiv.tcl : eqcheck of one level's netlist against the RTL
# =============================================================================

proc fail {message} {
    puts "equiv $::env(LEVEL): $message"
    exit 6
}

proc yaml_list {items} {
    return "\[[join [lmap item $items {string cat ' $item '}] {, }]\]"
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# -----------------------------------------------------------------------------
# Work folder
# -----------------------------------------------------------------------------
# eqcheck refuses any path through a symbolic link (build/ is one) and any
# input in its own working folder, so it runs in the real path and reads
# everything from in/.
if {[llength $argv] != 2 || [lindex $argv 1] eq ""} {
    fail "usage: tclsh tools/equiv.tcl NETLIST FOLDER"
}
lassign $argv netlist folder
set folder [file normalize $folder]
file delete -force $folder
file mkdir $folder/in

set nldm [file normalize $env(FLOW_HOME)/platforms/asap7/lib/NLDM]
set libraries {}
foreach vt {LVT RVT SLVT} {
    lappend libraries $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach vt {LVT RVT SLVT} {
    foreach family {INVBUF SIMPLE AO OA} {
        lappend libraries [glob $nldm/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib.gz]
    }
}
foreach macro $env(MACROS) {
    lappend libraries $nldm/$macro.lib
}

# -----------------------------------------------------------------------------
# Reference
# -----------------------------------------------------------------------------
set level   $env(LEVEL)
set threads $env(THREADS)
set command [list {*}$env(SYNTH) ref --top $level --threads $threads \
    --remove-port scan_out --findings $folder/in/ref.findings -o $folder/in/ref.v]
foreach library $libraries {
    lappend command --lib $library
}
foreach box $env(BLACK_BOXES) {
    lappend command --blackbox $box
}
if {[catch {exec {*}$command {*}$env(RTL_FILES) >& $folder/ref.log}]} {
    fail "no reference, see $folder/ref.log"
}

# An x in the reference (a case without default, say) may take any value in
# the netlist. Three-state drivers have no place in this design.
set golden_x free
set x_findings {}
foreach line [split [read_text $folder/in/ref.findings] \n] {
    set kind [lindex [split $line] 0]
    switch -- $kind {
        x - undriven - full_case - parallel_case {
            set golden_x dont_care
            lappend x_findings $line
        }
        z - stop {
            fail "reference finding '$line'"
        }
    }
}

# -----------------------------------------------------------------------------
# Netlist copy
# -----------------------------------------------------------------------------
# scan_out becomes an internal wire, as the reference has no such port.
set text [read_text $netlist]
if {![regexp -indices "module\\s+$level\\s*\\(\[^;\]*\\);" $text header]} {
    fail "no module $level in $netlist"
}
set ports [string range $text {*}$header]
if {![regsub {\mscan_out\s*,\s*} $ports {} ports]
        && ![regsub {\s*,\s*scan_out(\s*\);)$} $ports {\1} ports]} {
    fail "no scan_out port in $netlist"
}
set text [string replace $text {*}$header $ports]
if {![regsub -line {^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;} $text {\1wire\2 scan_out;} text]} {
    fail "no scan_out declaration in $netlist"
}

# The partitions' scan pins keep the RTL's wiring at the top, so they are
# compared as they stand. Only the partitions' scan_out pins drive more in
# the netlist, namely the scan inputs of the top's own segments.
write_text $folder/in/net.v $text

set out $env(OUT)
if {![file isdirectory $out/1_synth_stages]} {
    fail "no synthesis stages in $out/1_synth_stages"
}
file copy $out/1_synth_stages $folder/in/stages

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------
set clocks $env(CLOCKS)
set job [open $folder/job.yaml w]
puts $job "input_paths:"
puts $job "  - [yaml_list {in/ref.v in/ref.v.boxes}]"
puts $job "  - [yaml_list {in/net.v in/ref.v.boxes}]"
puts $job "verilog_design1_top: '$level'"
puts $job "verilog_design2_top: '$level'"
puts $job "liberty_files: [yaml_list $libraries]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: [yaml_list $clocks]"
# Glitches and crossings between the clocks are left to the crossing check.
if {[llength $clocks] > 1} {
    puts $job "control_rule: off"
}
puts $job "constants: {scan_en: 0}"
puts $job "hints: [yaml_list in/stages]"
puts $job "threads: $threads"
puts $job "budget_wall_s: $env(EQUIV_WALL_S)"
puts $job "budget_rss_gb: $env(EQUIV_MEMORY_GB)"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------
# Only eqcheck's exit 0 passes. Its other codes are passed on: 1 for a
# difference, 2 for no answer within the budget, 3 to 5 for inputs it
# refused or a run that failed.
cd $folder
set start [clock milliseconds]
set status 0
if {[catch {exec {*}$env(EQUIV) --config job.yaml >& eqcheck.out} result options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] ne "CHILDSTATUS"} {
        fail "eqcheck did not run: $result"
    }
    set status [lindex $code 2]
}
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

set verdict "no verdict, see $folder/eqcheck.out"
foreach line [split [read_text eqcheck.out] \n] {
    if {[regexp {Verdict: (.*)$} $line -> found]} {
        set verdict $found
    }
}
foreach line $x_findings {
    puts "equiv $level: reference finding '$line', so golden_x: dont_care"
}
puts [format "equiv %s: %s, exit %d after %.0f s: %s" $level \
    [expr {$status == 0 ? "PASS" : "FAIL"}] $status $seconds $verdict]
exit $status
