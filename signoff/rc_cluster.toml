# =============================================================================
# rc_cluster.toml : cluster partition sign-off configuration
# =============================================================================

include = "signoff/rc_cluster.limits.toml"
name    = "rc_cluster-r$rev"
design  = "designs/rc_cluster.json"

[vars]
rev = "1"

[files]
synth = "build/rc_cluster_r$rev/1_synth.v"
def   = "build/rc_cluster_r$rev/11_final.def"
gds   = "build/rc_cluster_r$rev/11_final.gds"

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Every port is registered at the partition edge and the top adds one register
# on each link, so the partition keeps 208.8 ps of each boundary path and the
# top gets the other 450 ps (constraints/rc_cluster.sdc).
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
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rc_cluster.sdc"]
vars = { sdc_mode = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/rc_cluster.sdc"]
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
# Bench
# -----------------------------------------------------------------------------
# Runs of the top's bench that the design's own list leaves out: late chip
# fills, bursts of sample words that overrun every cluster, chip requests held
# back by the link, and blocks at the legal rate after an overrun. The files
# are those of the design's bench.
[[extra_bench]]
top      = "rc_tb"
plusargs = [
    "+test=t5",
    "+test=overruns",
    "+test=request_hold",
    "+test=overrun_recovery",
]
files    = [
    "rtl/rc_chip_router.sv",
    "rtl/rc_combiner.sv",
    "rtl/rc_command_split.sv",
    "rtl/rc_discriminator.sv",
    "rtl/rc_dump_merge.sv",
    "rtl/rc_dump_queue.sv",
    "rtl/rc_engine.sv",
    "rtl/rc_engine_node.sv",
    "rtl/rc_estimator.sv",
    "rtl/rc_formatter.sv",
    "rtl/rc_meas_queue.sv",
    "rtl/rc_multiplier.sv",
    "rtl/rc_queue.sv",
    "rtl/rc_reset_control.sv",
    "rtl/rc_ring_bridge.sv",
    "rtl/rc_ring_node.sv",
    "rtl/rc_round_robin.sv",
    "rtl/rc_sample_path.sv",
    "rtl/rc_smoother.sv",
    "rtl/rc_sram_256x128.sv",
    "rtl/rc_sram_256x64.sv",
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

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["cmd_data"]
reason = "payload bits [47:44] that no cluster command uses, the reserved bits [50:48], and the channel's cluster bits [59:58], which the top has already used to route the command, are not read"
