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
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["cmd_data"]
reason = "payload bits [47:44] that no cluster command uses, the reserved bits [50:48], and the channel's cluster bits [59:58], which the top has already used to route the command, are not read"
