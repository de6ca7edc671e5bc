# =============================================================================
# layout_hooks.tcl : layout tool steps beyond OpenROAD's commands
# =============================================================================

# Estimates from the platform's extraction rules, so that placement and
# global-route repair foretell the routed parasitics
proc hook_estimates {} {
    set_extraction_rules_file $::platform/rcx_patterns.rules -flow
}

# Setup and hold repair on extracted wires, with routing and extraction
# again after each round. The level's full setup margin is kept, since the
# sign-off timer put the cluster's port paths 8.4 ps below this tool's figure
# (chip_fill_valid at +8.0 ps here and -0.35 ps there, with a 2 ps margin).
proc hook_routed {} {
    global hold_margin setup_margin
    repair_routed_timing \
        -setup_margin $setup_margin \
        -hold_margin [expr {$hold_margin / 2.0}] \
        -design_args {-case_ports} \
        -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
}
