# =============================================================================
# rc_cluster.sdc : cluster partition constraints, func and shift
# =============================================================================

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
if {![info exists ::sdc_mode]} {
    if {[info exists ::env(SIGNOFF_MODE)]} {
        set ::sdc_mode $::env(SIGNOFF_MODE)
    } else {
        set ::sdc_mode func
    }
}

# Every port is registered at the partition edge, and the top puts exactly one
# register in its channel on each link, so each boundary path runs register to
# register. Of the 658.8 ps left after setup uncertainty, the partition keeps
# 208.8 ps for clock to output and its edge buffer, or the edge buffer and the
# scan flop's setup, with up to 34 ps of port register skew. The top gets the
# other 450 ps for its link register and the channel wire.
switch $::sdc_mode {
    func {
        set core_period  678.8
        set edge_budget  450
        set test_value   0
    }
    shift {
        set core_period  10000
        set edge_budget  5000
        set test_value   1
    }
    default {
        error "rc_cluster.sdc: sdc_mode is func or shift, not $::sdc_mode"
    }
}
set scan_budget 5000

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan enable and test mode are pinned in each mode (0 in func, 1 in shift),
# so that func times the capture paths and shift times the chains alone.
set_case_analysis $test_value [get_ports scan_en]
set_case_analysis $test_value [get_ports test_mode]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The fakeram macros have only a typical view, so their own delays take
# twice the design's derate.
set macro_cells [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late  -cell_delay 1.10 $macro_cells

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
# Timing views are written without drivers, because the view would otherwise
# count the clock port's driving cell into every arc.
if {![info exists ::sdc_views] || !$::sdc_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# clk_core ports
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Sample broadcast
set sample_in [get_ports {smp_valid smp_block_start smp_data*}]
set_input_delay {*}$outside -max $edge_budget $sample_in
set_input_delay {*}$outside -min 0            $sample_in

# Dump link
set dump_in  [get_ports dmp_grant]
set dump_out [get_ports {dmp_request dmp_valid dmp_data*}]
set_input_delay  {*}$outside -max $edge_budget $dump_in
set_input_delay  {*}$outside -min 0            $dump_in
set_output_delay {*}$outside -max $edge_budget $dump_out
set_output_delay {*}$outside -min 0            $dump_out

# Commands
set command_in  [get_ports {cmd_valid cmd_data*}]
set command_out [get_ports {cmd_credit cmd_ready}]
set_input_delay  {*}$outside -max $edge_budget $command_in
set_input_delay  {*}$outside -min 0            $command_in
set_output_delay {*}$outside -max $edge_budget $command_out
set_output_delay {*}$outside -min 0            $command_out

# Chip refill
set chip_in  [get_ports {chip_req_credit chip_fill_valid chip_fill_data*}]
set chip_out [get_ports {chip_req_valid chip_req_data* chip_fill_credit}]
set_input_delay  {*}$outside -max $edge_budget $chip_in
set_input_delay  {*}$outside -min 0            $chip_in
set_output_delay {*}$outside -max $edge_budget $chip_out
set_output_delay {*}$outside -min 0            $chip_out

# Register ring
set ring_in  [get_ports reg_in_*]
set ring_out [get_ports reg_out_*]
set_input_delay  {*}$outside -max $edge_budget $ring_in
set_input_delay  {*}$outside -min 0            $ring_in
set_output_delay {*}$outside -max $edge_budget $ring_out
set_output_delay {*}$outside -min 0            $ring_out

# Reset and identity
set static_in [get_ports {rst_n cluster_id*}]
set_input_delay {*}$outside -max $edge_budget $static_in
set_input_delay {*}$outside -min 0            $static_in

# Scan
set_input_delay  {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$outside -min 0            [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0            [get_ports scan_out*]

# The chains carry no data in func, where the tester neither drives scan_in
# nor strobes scan_out, so their port paths are timed in shift alone.
if {$::sdc_mode eq "func"} {
    set_false_path -from [get_ports scan_in*]
    set_false_path -to   [get_ports scan_out*]
}
