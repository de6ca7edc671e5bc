# Top level: limits from the Rhone-CORR specification
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.6788
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "smp_in_*"
modes = ["func"]
input_ns = [0.0, 0.270]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "smp_out_*"
modes = ["func"]
output_ns = [0.0, 0.270]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "meas_*"
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "chip_*"
modes = ["func"]
input_ns = [0.0, 0.305]
output_ns = [0.0, 0.305]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_channel_samples_per_kcycle"
min = 21333

[[goal]]
figure = "bench_forward_latency_cycles"
max = 6

# Outline at RTL freeze: partitions at 60% utilization, channels and gaps of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 174200
