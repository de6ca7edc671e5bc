# =============================================================================
# layout_hooks.tcl : layout tool steps beyond OpenROAD's commands
# =============================================================================

# Estimates from the platform's extraction rules, so that placement and
# global-route repair foretell the routed parasitics
proc hook_estimates {} {
    set_extraction_rules_file $::platform/rcx_patterns.rules -flow
}

# Setup and hold repair on extracted wires, with routing and extraction
# again after each round
proc hook_routed {} {
    global hold_margin
    repair_routed_timing \
        -setup_margin 2 \
        -hold_margin [expr {$hold_margin / 2.0}] \
        -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
}
