# =============================================================================
# rhone_corr.views.sdc : top-level constraints for the timing views
# =============================================================================

# The views are written without driving cells, since a view counts the clock
# port's driver into every arc. The top's constraints set a driver on every
# input without a switch, so the command does nothing while they are read.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
try {
    source [file join [file dirname [info script]] rhone_corr.sdc]
} finally {
    rename set_driving_cell {}
    rename views_set_driving_cell set_driving_cell
}
