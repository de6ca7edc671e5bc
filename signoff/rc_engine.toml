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
