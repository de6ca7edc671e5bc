# =============================================================================
# rc_cluster.views.sdc : cluster constraints for the timing views
# =============================================================================

# The views are written without driving cells, since a view counts the clock
# port's driver into every arc.
set ::sdc_views 1
source [file join [file dirname [info script]] rc_cluster.sdc]
unset ::sdc_views
