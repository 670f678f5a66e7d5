# Orchha-MARB, the specification's limits for the level marb_1g_eco, the
# top-level ECO of marb_1g: marb_1g's limits with the downstream port at 50%
# of the 1,000 ps period

kind = "block"
kit = "asap7"
cells = 104000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 2.4

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0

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

# port budgets in functional mode: display 35%, camera 45%, downstream 50%,
# ring 45% of the ring clock
[[timing.port]]
name = ["dsp0_*", "dsp1_*"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name = ["cam0_*", "cam1_*", "cam2_*", "cam3_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# the downstream budget after the ECO: 50% of the period
[[timing.port]]
name = ["dn_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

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

# throughput of the workload run: one 128-bit read beat a cycle at 1.0 GHz
[[goal]]
figure = "bench_rd_gbps"
min = 16.0

[[goal]]
figure = "bench_grants_per_cycle"
min = 1.0

# the base's outline
[[goal]]
figure = "die_area_um2"
max = 47594
