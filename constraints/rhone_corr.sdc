# =============================================================================
# rhone_corr.sdc : top-level constraints, func and shift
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

# In shift the tester runs both clocks at 10 ns and times every port at 5 ns.
switch $::sdc_mode {
    func {
        set core_period     678.8
        set ring_period     10000
        set test_value      0
        set sample_budget   270
        set north_budget    340
        set south_budget    305
        set ring_budget     5000
    }
    shift {
        set core_period     10000
        set ring_period     10000
        set test_value      1
        set sample_budget   5000
        set north_budget    5000
        set south_budget    5000
        set ring_budget     5000
    }
    default {
        error "rhone_corr.sdc: sdc_mode is func or shift, not $::sdc_mode"
    }
}
set scan_budget    5000
set crossing_bound 678.8

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 20 [get_clocks {clk_core clk_ring}]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_ring}]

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

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# clk_core ports
# -----------------------------------------------------------------------------
set core_outside [at_mean_arrival clk_core]

# Sample input, west
set sample_in [get_ports {smp_in_valid smp_in_data*}]
set_input_delay {*}$core_outside -max $sample_budget $sample_in
set_input_delay {*}$core_outside -min 0              $sample_in

# Sample forward, east
set sample_out [get_ports {smp_out_valid smp_out_data*}]
set_output_delay {*}$core_outside -max $sample_budget $sample_out
set_output_delay {*}$core_outside -min 0              $sample_out

# Measurement and command links, north
set north_in  [get_ports {meas_ready cmd_valid cmd_data*}]
set north_out [get_ports {meas_valid meas_data* cmd_ready}]
set_input_delay  {*}$core_outside -max $north_budget $north_in
set_input_delay  {*}$core_outside -min 0             $north_in
set_output_delay {*}$core_outside -max $north_budget $north_out
set_output_delay {*}$core_outside -min 0             $north_out

# Chip request and fill, south
set chip_in  [get_ports {chip_req_ready chip_fill_valid chip_fill_channel* chip_fill_half chip_fill_data*}]
set chip_out [get_ports {chip_req_valid chip_req_channel* chip_req_half chip_fill_ready}]
set_input_delay  {*}$core_outside -max $south_budget $chip_in
set_input_delay  {*}$core_outside -min 0             $chip_in
set_output_delay {*}$core_outside -max $south_budget $chip_out
set_output_delay {*}$core_outside -min 0             $chip_out

# Scan, south
set_input_delay  {*}$core_outside -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$core_outside -min 0            [get_ports scan_in*]
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0            [get_ports scan_out*]

# The chains carry no data in func, where the tester does not strobe
# scan_out, so its port paths are timed in shift alone. The scan_in ports
# reach only the partitions' scan_in pins, which are untimed in func.
if {$::sdc_mode eq "func"} {
    set_false_path -to [get_ports scan_out*]
}

# The partitions' scan_out pins feed only the chains: the top's segments and
# the next partition's scan_in. The partitions leave them untimed in func, and
# with scan_en at 0 every scan flop takes D, which the equivalence of each
# level's netlist with its RTL under scan_en = 0 proves.
if {$::sdc_mode eq "func"} {
    set_false_path -through [get_pins {u_cluster*/scan_out* u_engine/scan_out*}]
}

# -----------------------------------------------------------------------------
# clk_ring ports
# -----------------------------------------------------------------------------
set ring_outside [at_mean_arrival clk_ring]

# Register ring, south
set ring_in  [get_ports {ring_in_valid ring_in_data*}]
set ring_out [get_ports {ring_out_valid ring_out_data*}]
set_input_delay  {*}$ring_outside -max $ring_budget $ring_in
set_input_delay  {*}$ring_outside -min 0            $ring_in
set_output_delay {*}$ring_outside -max $ring_budget $ring_out
set_output_delay {*}$ring_outside -min 0            $ring_out

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------
# rst_core_n and rst_ring_n are asynchronous and reach only their own
# two-stage synchronizers. Bound the wire to the first stage to one core
# period and drop hold, which has no meaning for an asynchronous input.
set reset_in [get_ports {rst_core_n rst_ring_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_in
set_false_path -hold -from $reset_in

# -----------------------------------------------------------------------------
# clk_ring and clk_core crossings
# -----------------------------------------------------------------------------
# The ring node's request, acknowledge, busy and reset flags pass between the
# two clocks through synchronizers, and the request and read data are held
# stable while they are sampled. Bound every such path to one core period,
# ignoring clock latency, and drop hold, which the handshake makes irrelevant.
if {$::sdc_mode eq "func"} {
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
    set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
}

# In shift the two clocks run in phase at 10 ns, and chain 15 steps between
# them through lockup latches, which are timed as they stand. The latch on
# clk_ring passes its bit at the falling edge, half a ring period before the
# core flop after it samples. Every scan flop takes SI there, but the cells'
# timing arcs check D whatever SE holds, so the crossings' own paths into the
# D pins of core registers would take hold buffers sized to the 300 ps
# between the trees, and those would break the crossing bound in func. In
# shift those D pins keep the func bound from clk_ring and drop hold. The
# synchronizers' first stages are plain flops on no chain, and the next
# capture reloads them.
if {$::sdc_mode eq "shift"} {
    set core_d_pins {}
    foreach pin [all_registers -clock clk_core -data_pins] {
        if {[get_property $pin lib_pin_name] eq "D"} {
            lappend core_d_pins $pin
        }
    }
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_ring] -to $core_d_pins
    set_false_path -hold -from [get_clocks clk_ring] -to $core_d_pins
}
