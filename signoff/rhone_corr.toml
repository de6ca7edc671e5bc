# =============================================================================
# rhone_corr.toml : top-level sign-off configuration
# =============================================================================

include = "signoff/rhone_corr.limits.toml"
design  = "designs/rhone_corr.json"

# view names the partitions' timing models: 7_placed until the partitions are
# routed. Their abstracts are the copies that the top was laid out with, named
# after each partition, since the database names a LEF library after its file.
[vars]
rev  = "1"
view = "11_final"

[files]
synth = "build/rhone_corr_r$rev/1_synth.v"
def   = "build/rhone_corr_r$rev/11_final.def"
gds   = "build/rhone_corr_r$rev/11_final.gds"

# -----------------------------------------------------------------------------
# Ports the specification leaves open
# -----------------------------------------------------------------------------
# In shift the tester drives and strobes every port at 5 ns of its 10 ns clock.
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
# Partitions
# -----------------------------------------------------------------------------
[[macro]]
name  = "rc_cluster"
lef   = "build/rhone_corr_r$rev/views/rc_cluster.lef"
gds   = "build/rc_cluster_r$rev/11_final.gds"
lib   = { slow = "build/rc_cluster_r$rev/${view}.lib", typical = "build/rc_cluster_r$rev/${view}_typical.lib", fast = "build/rc_cluster_r$rev/${view}_fast.lib" }
model = ["rtl/rc_cluster.sv"]

[[macro]]
name  = "rc_engine"
lef   = "build/rhone_corr_r$rev/views/rc_engine.lef"
gds   = "build/rc_engine_r$rev/11_final.gds"
lib   = { slow = "build/rc_engine_r$rev/${view}.lib", typical = "build/rc_engine_r$rev/${view}_typical.lib", fast = "build/rc_engine_r$rev/${view}_fast.lib" }
model = ["rtl/rc_engine.sv"]

# -----------------------------------------------------------------------------
# Memories inside the partitions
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
sdc  = ["constraints/rhone_corr.sdc"]
vars = { sdc_mode = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/rhone_corr.sdc"]
vars = { sdc_mode = "shift" }

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# Bumps stand on a 50 um array over each rail's M9 straps (VSS at x = 25 um,
# VDD at x = 28.6 um, then every 50 um), at heights that both revisions have.
[power]
sources.VDD = [
    ["M9",   28.6,  25.0], ["M9",   28.6,  75.0], ["M9",   28.6, 125.0], ["M9",   28.6, 175.0],
    ["M9",   78.6,  25.0], ["M9",   78.6,  75.0], ["M9",   78.6, 125.0], ["M9",   78.6, 175.0],
    ["M9",  128.6,  25.0], ["M9",  128.6,  75.0], ["M9",  128.6, 125.0], ["M9",  128.6, 175.0],
    ["M9",  178.6,  25.0], ["M9",  178.6,  75.0], ["M9",  178.6, 125.0], ["M9",  178.6, 175.0],
    ["M9",  228.6,  25.0], ["M9",  228.6,  75.0], ["M9",  228.6, 125.0], ["M9",  228.6, 175.0],
    ["M9",  278.6,  25.0], ["M9",  278.6,  75.0], ["M9",  278.6, 125.0], ["M9",  278.6, 175.0],
    ["M9",  328.6,  25.0], ["M9",  328.6,  75.0], ["M9",  328.6, 125.0], ["M9",  328.6, 175.0],
    ["M9",  378.6,  25.0], ["M9",  378.6,  75.0], ["M9",  378.6, 125.0], ["M9",  378.6, 175.0],
    ["M9",  428.6,  25.0], ["M9",  428.6,  75.0], ["M9",  428.6, 125.0], ["M9",  428.6, 175.0],
    ["M9",  478.6,  25.0], ["M9",  478.6,  75.0], ["M9",  478.6, 125.0], ["M9",  478.6, 175.0],
    ["M9",  528.6,  25.0], ["M9",  528.6,  75.0], ["M9",  528.6, 125.0], ["M9",  528.6, 175.0],
    ["M9",  578.6,  25.0], ["M9",  578.6,  75.0], ["M9",  578.6, 125.0], ["M9",  578.6, 175.0],
    ["M9",  628.6,  25.0], ["M9",  628.6,  75.0], ["M9",  628.6, 125.0], ["M9",  628.6, 175.0],
    ["M9",  678.6,  25.0], ["M9",  678.6,  75.0], ["M9",  678.6, 125.0], ["M9",  678.6, 175.0],
]
sources.VSS = [
    ["M9",   25.0,  25.0], ["M9",   25.0,  75.0], ["M9",   25.0, 125.0], ["M9",   25.0, 175.0],
    ["M9",   75.0,  25.0], ["M9",   75.0,  75.0], ["M9",   75.0, 125.0], ["M9",   75.0, 175.0],
    ["M9",  125.0,  25.0], ["M9",  125.0,  75.0], ["M9",  125.0, 125.0], ["M9",  125.0, 175.0],
    ["M9",  175.0,  25.0], ["M9",  175.0,  75.0], ["M9",  175.0, 125.0], ["M9",  175.0, 175.0],
    ["M9",  225.0,  25.0], ["M9",  225.0,  75.0], ["M9",  225.0, 125.0], ["M9",  225.0, 175.0],
    ["M9",  275.0,  25.0], ["M9",  275.0,  75.0], ["M9",  275.0, 125.0], ["M9",  275.0, 175.0],
    ["M9",  325.0,  25.0], ["M9",  325.0,  75.0], ["M9",  325.0, 125.0], ["M9",  325.0, 175.0],
    ["M9",  375.0,  25.0], ["M9",  375.0,  75.0], ["M9",  375.0, 125.0], ["M9",  375.0, 175.0],
    ["M9",  425.0,  25.0], ["M9",  425.0,  75.0], ["M9",  425.0, 125.0], ["M9",  425.0, 175.0],
    ["M9",  475.0,  25.0], ["M9",  475.0,  75.0], ["M9",  475.0, 125.0], ["M9",  475.0, 175.0],
    ["M9",  525.0,  25.0], ["M9",  525.0,  75.0], ["M9",  525.0, 125.0], ["M9",  525.0, 175.0],
    ["M9",  575.0,  25.0], ["M9",  575.0,  75.0], ["M9",  575.0, 125.0], ["M9",  575.0, 175.0],
    ["M9",  625.0,  25.0], ["M9",  625.0,  75.0], ["M9",  625.0, 125.0], ["M9",  625.0, 175.0],
    ["M9",  675.0,  25.0], ["M9",  675.0,  75.0], ["M9",  675.0, 125.0], ["M9",  675.0, 175.0],
]

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each taken only by a two-stage synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from   = ["*"]
to     = ["*first_stage*"]
reason = "the ring node's request and acknowledge toggles, the busy level and the core-reset flag each cross through a two-stage synchronizer (rc_sync)"

[[crossing]]
scheme = "qualified"
from   = ["*"]
reason = "the request's address, write data and tag, and the acknowledge's read data and status, are held while the far side samples them under its synchronized toggle"
