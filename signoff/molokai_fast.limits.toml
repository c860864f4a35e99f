kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64 = 2.0
fakeram7_256x32 = 1.2

[timing]
max_delay_ns = 0.833

# CORE AND RING CLOCKS
# The 1.2 GHz speed grade: core clock at 833 ps, ring clock unchanged.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# SCAN SHIFT AT 100 MHZ
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# PORT BUDGETS
# The same picosecond budgets as at 1.0 GHz, since the neighbours' side of each cut does not shrink with the period.
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["fail_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# THROUGHPUT AND LATENCY
# The bench's figure counts ingress bits per core cycle, so at 1.2 GHz the rate is 1.2 times it.
[[goal]]
figure = "bench_ingress_gbps"
min = 400

[[goal]]
figure = "bench_latency_cycles"
max = 16

# OUTLINE
# The frozen block's die, 214.326 x 171.450 um, fixed at its RTL freeze, so that the grade takes the same slot.
[[goal]]
figure = "die_area_um2"
min = 36740
max = 36750

# POWER
# On the workload at 833 ps: the macros' fixed estimates and leakage (about 32 mW) do not scale with the clock,
# and the 26 mW of logic and tree at 1.0 GHz scale to about 31 mW, plus upsizing and 5%.
[[goal]]
figure = "power_mw"
max = 70
