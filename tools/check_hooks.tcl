# =============================================================================
# check_hooks.tcl : layout tool steps for the routed layout checks
# =============================================================================

# Opens, dead ends and rings in the routed wires, by metal alone
proc hook_wiring_faults {} {
    return [check_wiring]
}
