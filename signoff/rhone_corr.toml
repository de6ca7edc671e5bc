# =============================================================================
# rhone_corr.toml : top-level sign-off configuration
# =============================================================================

include = "signoff/rhone_corr.limits.toml"
name    = "rhone_corr-r$rev"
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

# In func the scan_in ports reach only the partitions' scan_in pins, which are
# untimed there, and keep the tester's budget.
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 5.0]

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
report = "build/signoff-rc_cluster-r$rev/report.json"

[[macro]]
name  = "rc_engine"
lef   = "build/rhone_corr_r$rev/views/rc_engine.lef"
gds   = "build/rc_engine_r$rev/11_final.gds"
lib   = { slow = "build/rc_engine_r$rev/${view}.lib", typical = "build/rc_engine_r$rev/${view}_typical.lib", fast = "build/rc_engine_r$rev/${view}_fast.lib" }
model = ["rtl/rc_engine.sv"]
report = "build/signoff-rc_engine-r$rev/report.json"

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
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement; test_mode is 0 in functional use"

# Chain 15 changes clock twice: from the core flops to the ring node's flops
# and back to the partitions' chains. A DLLx1 lockup latch after the last flop
# of each clock holds its bit through the high phase of that clock, so the
# first flop on the other clock cannot take the next bit in the same shift.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where scan chain 15 changes between clk_core and clk_ring, added with the chains after global placement"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# Each rail has its bumps on a 50 um array, VDD from (29.2, 25) um and VSS
# from (54.2, 50) um, each centred on an M9 strap of its rail and at heights
# that both revisions have. A bump of 16 um feeds its strap along its whole
# width, so it stands here as five points 4 um apart.
[power]
sources.VDD = [
    ["M9",   29.2,  17.0], ["M9",   29.2,  21.0], ["M9",   29.2,  25.0], ["M9",   29.2,  29.0], ["M9",   29.2,  33.0],
    ["M9",   29.2,  67.0], ["M9",   29.2,  71.0], ["M9",   29.2,  75.0], ["M9",   29.2,  79.0], ["M9",   29.2,  83.0],
    ["M9",   29.2, 117.0], ["M9",   29.2, 121.0], ["M9",   29.2, 125.0], ["M9",   29.2, 129.0], ["M9",   29.2, 133.0],
    ["M9",   29.2, 167.0], ["M9",   29.2, 171.0], ["M9",   29.2, 175.0], ["M9",   29.2, 179.0], ["M9",   29.2, 183.0],
    ["M9",   79.2,  17.0], ["M9",   79.2,  21.0], ["M9",   79.2,  25.0], ["M9",   79.2,  29.0], ["M9",   79.2,  33.0],
    ["M9",   79.2,  67.0], ["M9",   79.2,  71.0], ["M9",   79.2,  75.0], ["M9",   79.2,  79.0], ["M9",   79.2,  83.0],
    ["M9",   79.2, 117.0], ["M9",   79.2, 121.0], ["M9",   79.2, 125.0], ["M9",   79.2, 129.0], ["M9",   79.2, 133.0],
    ["M9",   79.2, 167.0], ["M9",   79.2, 171.0], ["M9",   79.2, 175.0], ["M9",   79.2, 179.0], ["M9",   79.2, 183.0],
    ["M9",  129.2,  17.0], ["M9",  129.2,  21.0], ["M9",  129.2,  25.0], ["M9",  129.2,  29.0], ["M9",  129.2,  33.0],
    ["M9",  129.2,  67.0], ["M9",  129.2,  71.0], ["M9",  129.2,  75.0], ["M9",  129.2,  79.0], ["M9",  129.2,  83.0],
    ["M9",  129.2, 117.0], ["M9",  129.2, 121.0], ["M9",  129.2, 125.0], ["M9",  129.2, 129.0], ["M9",  129.2, 133.0],
    ["M9",  129.2, 167.0], ["M9",  129.2, 171.0], ["M9",  129.2, 175.0], ["M9",  129.2, 179.0], ["M9",  129.2, 183.0],
    ["M9",  179.2,  17.0], ["M9",  179.2,  21.0], ["M9",  179.2,  25.0], ["M9",  179.2,  29.0], ["M9",  179.2,  33.0],
    ["M9",  179.2,  67.0], ["M9",  179.2,  71.0], ["M9",  179.2,  75.0], ["M9",  179.2,  79.0], ["M9",  179.2,  83.0],
    ["M9",  179.2, 117.0], ["M9",  179.2, 121.0], ["M9",  179.2, 125.0], ["M9",  179.2, 129.0], ["M9",  179.2, 133.0],
    ["M9",  179.2, 167.0], ["M9",  179.2, 171.0], ["M9",  179.2, 175.0], ["M9",  179.2, 179.0], ["M9",  179.2, 183.0],
    ["M9",  229.2,  17.0], ["M9",  229.2,  21.0], ["M9",  229.2,  25.0], ["M9",  229.2,  29.0], ["M9",  229.2,  33.0],
    ["M9",  229.2,  67.0], ["M9",  229.2,  71.0], ["M9",  229.2,  75.0], ["M9",  229.2,  79.0], ["M9",  229.2,  83.0],
    ["M9",  229.2, 117.0], ["M9",  229.2, 121.0], ["M9",  229.2, 125.0], ["M9",  229.2, 129.0], ["M9",  229.2, 133.0],
    ["M9",  229.2, 167.0], ["M9",  229.2, 171.0], ["M9",  229.2, 175.0], ["M9",  229.2, 179.0], ["M9",  229.2, 183.0],
    ["M9",  279.2,  17.0], ["M9",  279.2,  21.0], ["M9",  279.2,  25.0], ["M9",  279.2,  29.0], ["M9",  279.2,  33.0],
    ["M9",  279.2,  67.0], ["M9",  279.2,  71.0], ["M9",  279.2,  75.0], ["M9",  279.2,  79.0], ["M9",  279.2,  83.0],
    ["M9",  279.2, 117.0], ["M9",  279.2, 121.0], ["M9",  279.2, 125.0], ["M9",  279.2, 129.0], ["M9",  279.2, 133.0],
    ["M9",  279.2, 167.0], ["M9",  279.2, 171.0], ["M9",  279.2, 175.0], ["M9",  279.2, 179.0], ["M9",  279.2, 183.0],
    ["M9",  329.2,  17.0], ["M9",  329.2,  21.0], ["M9",  329.2,  25.0], ["M9",  329.2,  29.0], ["M9",  329.2,  33.0],
    ["M9",  329.2,  67.0], ["M9",  329.2,  71.0], ["M9",  329.2,  75.0], ["M9",  329.2,  79.0], ["M9",  329.2,  83.0],
    ["M9",  329.2, 117.0], ["M9",  329.2, 121.0], ["M9",  329.2, 125.0], ["M9",  329.2, 129.0], ["M9",  329.2, 133.0],
    ["M9",  329.2, 167.0], ["M9",  329.2, 171.0], ["M9",  329.2, 175.0], ["M9",  329.2, 179.0], ["M9",  329.2, 183.0],
    ["M9",  379.2,  17.0], ["M9",  379.2,  21.0], ["M9",  379.2,  25.0], ["M9",  379.2,  29.0], ["M9",  379.2,  33.0],
    ["M9",  379.2,  67.0], ["M9",  379.2,  71.0], ["M9",  379.2,  75.0], ["M9",  379.2,  79.0], ["M9",  379.2,  83.0],
    ["M9",  379.2, 117.0], ["M9",  379.2, 121.0], ["M9",  379.2, 125.0], ["M9",  379.2, 129.0], ["M9",  379.2, 133.0],
    ["M9",  379.2, 167.0], ["M9",  379.2, 171.0], ["M9",  379.2, 175.0], ["M9",  379.2, 179.0], ["M9",  379.2, 183.0],
    ["M9",  429.2,  17.0], ["M9",  429.2,  21.0], ["M9",  429.2,  25.0], ["M9",  429.2,  29.0], ["M9",  429.2,  33.0],
    ["M9",  429.2,  67.0], ["M9",  429.2,  71.0], ["M9",  429.2,  75.0], ["M9",  429.2,  79.0], ["M9",  429.2,  83.0],
    ["M9",  429.2, 117.0], ["M9",  429.2, 121.0], ["M9",  429.2, 125.0], ["M9",  429.2, 129.0], ["M9",  429.2, 133.0],
    ["M9",  429.2, 167.0], ["M9",  429.2, 171.0], ["M9",  429.2, 175.0], ["M9",  429.2, 179.0], ["M9",  429.2, 183.0],
    ["M9",  479.2,  17.0], ["M9",  479.2,  21.0], ["M9",  479.2,  25.0], ["M9",  479.2,  29.0], ["M9",  479.2,  33.0],
    ["M9",  479.2,  67.0], ["M9",  479.2,  71.0], ["M9",  479.2,  75.0], ["M9",  479.2,  79.0], ["M9",  479.2,  83.0],
    ["M9",  479.2, 117.0], ["M9",  479.2, 121.0], ["M9",  479.2, 125.0], ["M9",  479.2, 129.0], ["M9",  479.2, 133.0],
    ["M9",  479.2, 167.0], ["M9",  479.2, 171.0], ["M9",  479.2, 175.0], ["M9",  479.2, 179.0], ["M9",  479.2, 183.0],
    ["M9",  529.2,  17.0], ["M9",  529.2,  21.0], ["M9",  529.2,  25.0], ["M9",  529.2,  29.0], ["M9",  529.2,  33.0],
    ["M9",  529.2,  67.0], ["M9",  529.2,  71.0], ["M9",  529.2,  75.0], ["M9",  529.2,  79.0], ["M9",  529.2,  83.0],
    ["M9",  529.2, 117.0], ["M9",  529.2, 121.0], ["M9",  529.2, 125.0], ["M9",  529.2, 129.0], ["M9",  529.2, 133.0],
    ["M9",  529.2, 167.0], ["M9",  529.2, 171.0], ["M9",  529.2, 175.0], ["M9",  529.2, 179.0], ["M9",  529.2, 183.0],
    ["M9",  579.2,  17.0], ["M9",  579.2,  21.0], ["M9",  579.2,  25.0], ["M9",  579.2,  29.0], ["M9",  579.2,  33.0],
    ["M9",  579.2,  67.0], ["M9",  579.2,  71.0], ["M9",  579.2,  75.0], ["M9",  579.2,  79.0], ["M9",  579.2,  83.0],
    ["M9",  579.2, 117.0], ["M9",  579.2, 121.0], ["M9",  579.2, 125.0], ["M9",  579.2, 129.0], ["M9",  579.2, 133.0],
    ["M9",  579.2, 167.0], ["M9",  579.2, 171.0], ["M9",  579.2, 175.0], ["M9",  579.2, 179.0], ["M9",  579.2, 183.0],
    ["M9",  629.2,  17.0], ["M9",  629.2,  21.0], ["M9",  629.2,  25.0], ["M9",  629.2,  29.0], ["M9",  629.2,  33.0],
    ["M9",  629.2,  67.0], ["M9",  629.2,  71.0], ["M9",  629.2,  75.0], ["M9",  629.2,  79.0], ["M9",  629.2,  83.0],
    ["M9",  629.2, 117.0], ["M9",  629.2, 121.0], ["M9",  629.2, 125.0], ["M9",  629.2, 129.0], ["M9",  629.2, 133.0],
    ["M9",  629.2, 167.0], ["M9",  629.2, 171.0], ["M9",  629.2, 175.0], ["M9",  629.2, 179.0], ["M9",  629.2, 183.0],
    ["M9",  679.2,  17.0], ["M9",  679.2,  21.0], ["M9",  679.2,  25.0], ["M9",  679.2,  29.0], ["M9",  679.2,  33.0],
    ["M9",  679.2,  67.0], ["M9",  679.2,  71.0], ["M9",  679.2,  75.0], ["M9",  679.2,  79.0], ["M9",  679.2,  83.0],
    ["M9",  679.2, 117.0], ["M9",  679.2, 121.0], ["M9",  679.2, 125.0], ["M9",  679.2, 129.0], ["M9",  679.2, 133.0],
    ["M9",  679.2, 167.0], ["M9",  679.2, 171.0], ["M9",  679.2, 175.0], ["M9",  679.2, 179.0], ["M9",  679.2, 183.0],
    ["M9",  729.2,  17.0], ["M9",  729.2,  21.0], ["M9",  729.2,  25.0], ["M9",  729.2,  29.0], ["M9",  729.2,  33.0],
    ["M9",  729.2,  67.0], ["M9",  729.2,  71.0], ["M9",  729.2,  75.0], ["M9",  729.2,  79.0], ["M9",  729.2,  83.0],
    ["M9",  729.2, 117.0], ["M9",  729.2, 121.0], ["M9",  729.2, 125.0], ["M9",  729.2, 129.0], ["M9",  729.2, 133.0],
    ["M9",  729.2, 167.0], ["M9",  729.2, 171.0], ["M9",  729.2, 175.0], ["M9",  729.2, 179.0], ["M9",  729.2, 183.0],
]
sources.VSS = [
    ["M9",   54.2,  42.0], ["M9",   54.2,  46.0], ["M9",   54.2,  50.0], ["M9",   54.2,  54.0], ["M9",   54.2,  58.0],
    ["M9",   54.2,  92.0], ["M9",   54.2,  96.0], ["M9",   54.2, 100.0], ["M9",   54.2, 104.0], ["M9",   54.2, 108.0],
    ["M9",   54.2, 142.0], ["M9",   54.2, 146.0], ["M9",   54.2, 150.0], ["M9",   54.2, 154.0], ["M9",   54.2, 158.0],
    ["M9",   54.2, 192.0], ["M9",   54.2, 196.0], ["M9",   54.2, 200.0], ["M9",   54.2, 204.0], ["M9",   54.2, 208.0],
    ["M9",  104.2,  42.0], ["M9",  104.2,  46.0], ["M9",  104.2,  50.0], ["M9",  104.2,  54.0], ["M9",  104.2,  58.0],
    ["M9",  104.2,  92.0], ["M9",  104.2,  96.0], ["M9",  104.2, 100.0], ["M9",  104.2, 104.0], ["M9",  104.2, 108.0],
    ["M9",  104.2, 142.0], ["M9",  104.2, 146.0], ["M9",  104.2, 150.0], ["M9",  104.2, 154.0], ["M9",  104.2, 158.0],
    ["M9",  104.2, 192.0], ["M9",  104.2, 196.0], ["M9",  104.2, 200.0], ["M9",  104.2, 204.0], ["M9",  104.2, 208.0],
    ["M9",  154.2,  42.0], ["M9",  154.2,  46.0], ["M9",  154.2,  50.0], ["M9",  154.2,  54.0], ["M9",  154.2,  58.0],
    ["M9",  154.2,  92.0], ["M9",  154.2,  96.0], ["M9",  154.2, 100.0], ["M9",  154.2, 104.0], ["M9",  154.2, 108.0],
    ["M9",  154.2, 142.0], ["M9",  154.2, 146.0], ["M9",  154.2, 150.0], ["M9",  154.2, 154.0], ["M9",  154.2, 158.0],
    ["M9",  154.2, 192.0], ["M9",  154.2, 196.0], ["M9",  154.2, 200.0], ["M9",  154.2, 204.0], ["M9",  154.2, 208.0],
    ["M9",  204.2,  42.0], ["M9",  204.2,  46.0], ["M9",  204.2,  50.0], ["M9",  204.2,  54.0], ["M9",  204.2,  58.0],
    ["M9",  204.2,  92.0], ["M9",  204.2,  96.0], ["M9",  204.2, 100.0], ["M9",  204.2, 104.0], ["M9",  204.2, 108.0],
    ["M9",  204.2, 142.0], ["M9",  204.2, 146.0], ["M9",  204.2, 150.0], ["M9",  204.2, 154.0], ["M9",  204.2, 158.0],
    ["M9",  204.2, 192.0], ["M9",  204.2, 196.0], ["M9",  204.2, 200.0], ["M9",  204.2, 204.0], ["M9",  204.2, 208.0],
    ["M9",  254.2,  42.0], ["M9",  254.2,  46.0], ["M9",  254.2,  50.0], ["M9",  254.2,  54.0], ["M9",  254.2,  58.0],
    ["M9",  254.2,  92.0], ["M9",  254.2,  96.0], ["M9",  254.2, 100.0], ["M9",  254.2, 104.0], ["M9",  254.2, 108.0],
    ["M9",  254.2, 142.0], ["M9",  254.2, 146.0], ["M9",  254.2, 150.0], ["M9",  254.2, 154.0], ["M9",  254.2, 158.0],
    ["M9",  254.2, 192.0], ["M9",  254.2, 196.0], ["M9",  254.2, 200.0], ["M9",  254.2, 204.0], ["M9",  254.2, 208.0],
    ["M9",  304.2,  42.0], ["M9",  304.2,  46.0], ["M9",  304.2,  50.0], ["M9",  304.2,  54.0], ["M9",  304.2,  58.0],
    ["M9",  304.2,  92.0], ["M9",  304.2,  96.0], ["M9",  304.2, 100.0], ["M9",  304.2, 104.0], ["M9",  304.2, 108.0],
    ["M9",  304.2, 142.0], ["M9",  304.2, 146.0], ["M9",  304.2, 150.0], ["M9",  304.2, 154.0], ["M9",  304.2, 158.0],
    ["M9",  304.2, 192.0], ["M9",  304.2, 196.0], ["M9",  304.2, 200.0], ["M9",  304.2, 204.0], ["M9",  304.2, 208.0],
    ["M9",  354.2,  42.0], ["M9",  354.2,  46.0], ["M9",  354.2,  50.0], ["M9",  354.2,  54.0], ["M9",  354.2,  58.0],
    ["M9",  354.2,  92.0], ["M9",  354.2,  96.0], ["M9",  354.2, 100.0], ["M9",  354.2, 104.0], ["M9",  354.2, 108.0],
    ["M9",  354.2, 142.0], ["M9",  354.2, 146.0], ["M9",  354.2, 150.0], ["M9",  354.2, 154.0], ["M9",  354.2, 158.0],
    ["M9",  354.2, 192.0], ["M9",  354.2, 196.0], ["M9",  354.2, 200.0], ["M9",  354.2, 204.0], ["M9",  354.2, 208.0],
    ["M9",  404.2,  42.0], ["M9",  404.2,  46.0], ["M9",  404.2,  50.0], ["M9",  404.2,  54.0], ["M9",  404.2,  58.0],
    ["M9",  404.2,  92.0], ["M9",  404.2,  96.0], ["M9",  404.2, 100.0], ["M9",  404.2, 104.0], ["M9",  404.2, 108.0],
    ["M9",  404.2, 142.0], ["M9",  404.2, 146.0], ["M9",  404.2, 150.0], ["M9",  404.2, 154.0], ["M9",  404.2, 158.0],
    ["M9",  404.2, 192.0], ["M9",  404.2, 196.0], ["M9",  404.2, 200.0], ["M9",  404.2, 204.0], ["M9",  404.2, 208.0],
    ["M9",  454.2,  42.0], ["M9",  454.2,  46.0], ["M9",  454.2,  50.0], ["M9",  454.2,  54.0], ["M9",  454.2,  58.0],
    ["M9",  454.2,  92.0], ["M9",  454.2,  96.0], ["M9",  454.2, 100.0], ["M9",  454.2, 104.0], ["M9",  454.2, 108.0],
    ["M9",  454.2, 142.0], ["M9",  454.2, 146.0], ["M9",  454.2, 150.0], ["M9",  454.2, 154.0], ["M9",  454.2, 158.0],
    ["M9",  454.2, 192.0], ["M9",  454.2, 196.0], ["M9",  454.2, 200.0], ["M9",  454.2, 204.0], ["M9",  454.2, 208.0],
    ["M9",  504.2,  42.0], ["M9",  504.2,  46.0], ["M9",  504.2,  50.0], ["M9",  504.2,  54.0], ["M9",  504.2,  58.0],
    ["M9",  504.2,  92.0], ["M9",  504.2,  96.0], ["M9",  504.2, 100.0], ["M9",  504.2, 104.0], ["M9",  504.2, 108.0],
    ["M9",  504.2, 142.0], ["M9",  504.2, 146.0], ["M9",  504.2, 150.0], ["M9",  504.2, 154.0], ["M9",  504.2, 158.0],
    ["M9",  504.2, 192.0], ["M9",  504.2, 196.0], ["M9",  504.2, 200.0], ["M9",  504.2, 204.0], ["M9",  504.2, 208.0],
    ["M9",  554.2,  42.0], ["M9",  554.2,  46.0], ["M9",  554.2,  50.0], ["M9",  554.2,  54.0], ["M9",  554.2,  58.0],
    ["M9",  554.2,  92.0], ["M9",  554.2,  96.0], ["M9",  554.2, 100.0], ["M9",  554.2, 104.0], ["M9",  554.2, 108.0],
    ["M9",  554.2, 142.0], ["M9",  554.2, 146.0], ["M9",  554.2, 150.0], ["M9",  554.2, 154.0], ["M9",  554.2, 158.0],
    ["M9",  554.2, 192.0], ["M9",  554.2, 196.0], ["M9",  554.2, 200.0], ["M9",  554.2, 204.0], ["M9",  554.2, 208.0],
    ["M9",  604.2,  42.0], ["M9",  604.2,  46.0], ["M9",  604.2,  50.0], ["M9",  604.2,  54.0], ["M9",  604.2,  58.0],
    ["M9",  604.2,  92.0], ["M9",  604.2,  96.0], ["M9",  604.2, 100.0], ["M9",  604.2, 104.0], ["M9",  604.2, 108.0],
    ["M9",  604.2, 142.0], ["M9",  604.2, 146.0], ["M9",  604.2, 150.0], ["M9",  604.2, 154.0], ["M9",  604.2, 158.0],
    ["M9",  604.2, 192.0], ["M9",  604.2, 196.0], ["M9",  604.2, 200.0], ["M9",  604.2, 204.0], ["M9",  604.2, 208.0],
    ["M9",  654.2,  42.0], ["M9",  654.2,  46.0], ["M9",  654.2,  50.0], ["M9",  654.2,  54.0], ["M9",  654.2,  58.0],
    ["M9",  654.2,  92.0], ["M9",  654.2,  96.0], ["M9",  654.2, 100.0], ["M9",  654.2, 104.0], ["M9",  654.2, 108.0],
    ["M9",  654.2, 142.0], ["M9",  654.2, 146.0], ["M9",  654.2, 150.0], ["M9",  654.2, 154.0], ["M9",  654.2, 158.0],
    ["M9",  654.2, 192.0], ["M9",  654.2, 196.0], ["M9",  654.2, 200.0], ["M9",  654.2, 204.0], ["M9",  654.2, 208.0],
    ["M9",  704.2,  42.0], ["M9",  704.2,  46.0], ["M9",  704.2,  50.0], ["M9",  704.2,  54.0], ["M9",  704.2,  58.0],
    ["M9",  704.2,  92.0], ["M9",  704.2,  96.0], ["M9",  704.2, 100.0], ["M9",  704.2, 104.0], ["M9",  704.2, 108.0],
    ["M9",  704.2, 142.0], ["M9",  704.2, 146.0], ["M9",  704.2, 150.0], ["M9",  704.2, 154.0], ["M9",  704.2, 158.0],
    ["M9",  704.2, 192.0], ["M9",  704.2, 196.0], ["M9",  704.2, 200.0], ["M9",  704.2, 204.0], ["M9",  704.2, 208.0],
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
scheme   = "synchroniser"
from     = ["u_ring_node.request", "u_ring_bridge.acknowledge", "u_ring_bridge.busy", "u_reset_control.core_rst_n"]
to       = ["*first_stage*"]
gated_by = ["u_reset_control.core_rst_n"]
reason   = "the ring node's request and acknowledge toggles, the busy level and the core-reset flag each cross through a two-stage synchronizer (rc_sync), which the core domain's own synchronized reset clears"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.request_address", "u_ring_node.request_data", "u_ring_node.request_write", "u_ring_node.request_tag", "u_ring_bridge.acknowledge_data", "u_ring_bridge.acknowledge_error", "u_ring_bridge.acknowledge_tag", "u_ring_bridge.write_performed"]
reason = "the request's address, write data and tag, and the acknowledge's read data and status, are held while the far side samples them under its synchronized toggle, and the performed-write record is settled three core cycles after a core reset and held until the request falls, while the ring node reads it under the synchronized reset flag"

# -----------------------------------------------------------------------------
# Bench
# -----------------------------------------------------------------------------
# Late chip fills and a window half left between two slots, runs that the
# design's own list of twelve leaves out, built from the files of the
# design's bench. The runs of the repairs after release 1.0 stand in the
# design's list, since the release bars count only that list's runs for the
# mutant check.
[[extra_bench]]
top      = "rc_tb"
plusargs = ["+test=t5", "+test=refill_slot_edge"]
files    = [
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
