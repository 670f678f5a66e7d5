# Orchha-MARB, the specification's limits for the level marb_meco, the
# metal-only revision of marb_eco: the base's limits with the downstream port
# at 50% of the period

kind = "block"
kit = "asap7"
cells = 104000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 2.0

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.035]

# port budgets in functional mode
[[timing.port]]
name = ["dsp0_*", "dsp1_*"]
modes = ["func"]
input_ns = [0.0, 0.412]
output_ns = [0.0, 0.412]

[[timing.port]]
name = ["cam0_*", "cam1_*", "cam2_*", "cam3_*"]
modes = ["func"]
input_ns = [0.0, 0.529]
output_ns = [0.0, 0.529]

# the downstream budget after the ECO: 50% of the period
[[timing.port]]
name = ["dn_*"]
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

# every other port and mode: half the period of the port's clock
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# throughput of the workload run
[[goal]]
figure = "bench_rd_gbps"
min = 13.6

[[goal]]
figure = "bench_grants_per_cycle"
min = 1.0

# outline at RTL freeze: the 218.16 um square bounding box whose L gives 52%
# starting utilization at QUEUE_DEPTH 2
[[goal]]
figure = "die_area_um2"
max = 47594
