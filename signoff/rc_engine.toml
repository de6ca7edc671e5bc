# =============================================================================
# rc_engine.toml : engine partition sign-off configuration
# =============================================================================

include = "signoff/rc_engine.limits.toml"
name    = "rc_engine-r$rev"
design  = "designs/rc_engine.json"

[vars]
rev = "1"

[files]
synth = "build/rc_engine_r$rev/1_synth.v"
def   = "build/rc_engine_r$rev/11_final.def"
gds   = "build/rc_engine_r$rev/11_final.gds"

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Every port is registered at the partition edge and the top adds one register
# on each link, so the partition keeps 208.8 ps of each boundary path and the
# top gets the other 450 ps (constraints/rc_engine.sdc).
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rc_engine.sdc"]
vars = { sdc_mode = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/rc_engine.sdc"]
vars = { sdc_mode = "shift" }

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement; test_mode is 0 in functional use"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["cmd_data"]
reason = "payload bits that no engine command uses and the reserved bits [50:48] of the command word are not read"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the engine has no clock gate, so its test-mode port is kept only for a port list like the clusters'"

# -----------------------------------------------------------------------------
# Bench
# -----------------------------------------------------------------------------
# Runs of the top's bench that the design's own list leaves out: ring writes
# cut by a core reset, and ring accesses of the estimator state and the shape
# table that meet a command. The files are those of the design's bench.
[[extra_bench]]
top      = "rc_tb"
plusargs = ["+test=ring_reset_write", "+test=setup_collision"]
files    = [
    "rtl/rc_bank_update.sv",
    "rtl/rc_chip_router.sv",
    "rtl/rc_clock_gate.sv",
    "rtl/rc_cluster.sv",
    "rtl/rc_cluster_node.sv",
    "rtl/rc_command_split.sv",
    "rtl/rc_dump_buffer.sv",
    "rtl/rc_dump_merge.sv",
    "rtl/rc_lane.sv",
    "rtl/rc_lane_accumulator.sv",
    "rtl/rc_lane_accumulators.sv",
    "rtl/rc_lane_carrier.sv",
    "rtl/rc_lane_code.sv",
    "rtl/rc_lane_replica.sv",
    "rtl/rc_lane_table.sv",
    "rtl/rc_lane_tap_phase.sv",
    "rtl/rc_lane_wipe.sv",
    "rtl/rc_meas_queue.sv",
    "rtl/rc_queue.sv",
    "rtl/rc_refill.sv",
    "rtl/rc_reset_control.sv",
    "rtl/rc_ring_bridge.sv",
    "rtl/rc_ring_node.sv",
    "rtl/rc_round_robin.sv",
    "rtl/rc_sample_buffer.sv",
    "rtl/rc_sample_path.sv",
    "rtl/rc_sequencer.sv",
    "rtl/rc_sram_128x64.sv",
    "rtl/rc_sram_256x32.sv",
    "rtl/rc_sram_64x256.sv",
    "rtl/rc_sync.sv",
    "rtl/rc_top_registers.sv",
    "rtl/rhone_corr.sv",
    "model/rc_model_pkg.sv",
    "tb/rc_tb_pkg.sv",
    "tb/rc_tb.sv",
    "sim/ICGx1_ASAP7_75t_R.sv",
    "sim/fakeram7_128x64.sv",
    "sim/fakeram7_256x32.sv",
    "sim/fakeram7_64x256.sv",
    "sim/fakeram_256x128.sv",
    "sim/fakeram_256x64.sv",
]
