#!/usr/bin/env tclsh
# =============================================================================
# handoff_manifest.tcl : file list of one revision's hand-off
# =============================================================================

set handoff  $::env(HANDOFF)
set revision $::env(REV)
set levels   $::env(HANDOFF_LEVELS)

# -----------------------------------------------------------------------------
# Views and the runs that made them
# -----------------------------------------------------------------------------
# Each view of a level: file suffix, run, and the layout files it was made
# from. The slow and fast parasitics are one extraction, since the kit has a
# single rule set, which sign-off also applies at both corners.
set views {
    .gds          gds      {11_final.def}
    .lef          views    {11_final.odb}
    _slow.lib     views    {11_final.odb 11_final.spef}
    _typical.lib  views    {11_final.odb 11_final.spef}
    _fast.lib     views    {11_final.odb 11_final.spef}
    .v            final    {11_final.odb}
    _supply.v     handoff  {11_final.odb}
    _slow.spef    final    {11_final.odb}
    _fast.spef    final    {11_final.odb}
    _func.sdc     handoff  {11_final.odb}
    _shift.sdc    handoff  {11_final.odb}
    _pins.rpt     handoff  {11_final.odb}
    _scan.rpt     scan     {6_stitched.odb}
}

set runs {
    gds      "GDS merge"        "make layout LEVEL=<level>: flow/merge_gds.py, with the cells' and partitions' GDS"
    views    "routed views"     "make views LEVEL=<level>: flow/views.tcl, one session a corner from constraints/<level>.views.sdc, the abstract in the slow one"
    final    "final"            "make layout LEVEL=<level>: flow/final.tcl, parasitics from the kit's one rule set (rcx_patterns.rules), which serves both corners"
    scan     "scan stitching"   "make layout LEVEL=<level>: flow/scan_stitch.tcl, the length and polarity of each chain"
    handoff  "hand-off"         "make handoff: flow/handoff.tcl, constraints/<level>.sdc read in each mode"
    compare  "pin comparison"   "make handoff REV=2: checks/kept_pins.tcl"
}

proc fail {text} {
    puts "handoff_manifest: FAIL: $text"
    exit 2
}

set entries {}
set sources {}
foreach level $levels {
    set layout build/${level}_r$revision
    set listed {}
    foreach {suffix run files} $views {
        set from [lmap file $files {string cat $layout/ $file}]
        lappend entries [list $level/$level$suffix $run $from]
        lappend listed $level$suffix
    }
    if {$revision == 2} {
        set from [list build/${level}_r1/11_final.def build/${level}_r2/11_final.def]
        lappend entries [list $level/${level}_pins_r2_r1.rpt compare $from]
        lappend listed ${level}_pins_r2_r1.rpt
    }

    # Every file of the folder must be listed, and every listed file made.
    foreach path [glob -nocomplain -directory $handoff/$level -tails *] {
        if {$path ni $listed} {
            fail "$handoff/$level/$path is not a view of the hand-off"
        }
    }
}

foreach entry $entries {
    lassign $entry path run from
    if {![file isfile $handoff/$path]} {
        fail "$handoff/$path is missing"
    }
    foreach source $from {
        if {![file isfile $source]} {
            fail "$source is missing"
        }
        if {$source ni $sources} {
            lappend sources $source
        }
    }
}

# md5sum prints one "sum  path" line for each file, in the order given.
proc checksums {paths} {
    if {[catch {exec md5sum {*}$paths} text]} {
        fail "md5sum: $text"
    }
    set sums {}
    foreach line [split $text \n] {
        dict set sums [lindex $line 1] [lindex $line 0]
    }
    return $sums
}

set file_sums   [checksums [lmap entry $entries {string cat $handoff/ [lindex $entry 0]}]]
set source_sums [checksums $sources]

if {[catch {exec git rev-parse --short HEAD} commit]} {
    set checkout "not a git checkout"
} elseif {[catch {exec git status --porcelain --untracked-files=no} changes] || $changes ne ""} {
    set checkout "$commit, with local changes"
} else {
    set checkout $commit
}

# -----------------------------------------------------------------------------
# Manifest
# -----------------------------------------------------------------------------
set manifest [open $handoff/manifest.txt w]
puts $manifest "Rhone-CORR hand-off, revision $revision"
puts $manifest "Checkout at hand-off: $checkout"
puts $manifest "The work folder holds the hand-off sessions' logs and is no part of the set."
puts $manifest ""
puts $manifest "Files"
puts $manifest [format "%-38s %11s  %-32s  %-8s  %s" file bytes md5 run from]
foreach entry $entries {
    lassign $entry path run from
    puts $manifest [format "%-38s %11d  %-32s  %-8s  %s" $path [file size $handoff/$path] \
        [dict get $file_sums $handoff/$path] $run [join $from ", "]]
}

puts $manifest ""
puts $manifest "Runs"
puts $manifest [format "%-8s  %-16s  %s" run stage "make target and script"]
foreach {run stage text} $runs {
    if {$run eq "compare" && $revision != 2} {
        continue
    }
    puts $manifest [format "%-8s  %-16s  %s" $run $stage $text]
}

puts $manifest ""
puts $manifest "Layout files"
puts $manifest [format "%-38s %11s  %s" file bytes md5]
foreach source $sources {
    puts $manifest [format "%-38s %11d  %s" $source [file size $source] [dict get $source_sums $source]]
}
close $manifest
puts "handoff_manifest: [llength $entries] files listed in $handoff/manifest.txt"
