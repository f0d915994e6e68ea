kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 2.0 }

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["ch_*", "status_*"]
modes = ["func"]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["strobe"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["pkt_*"]
modes = ["func"]
input_ns = [0.0, 0.680]
output_ns = [0.0, 0.680]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_line_words_per_strobe"
min = 128

[[goal]]
figure = "bench_strobe_latency_cycles"
max = 9

[[goal]]
figure = "bench_strobe_latency_spread_cycles"
max = 0

# Outline at the specification's utilizations: two rows of eight tiles at
# 58%, channels of at most 10 um, a 10 um spine, 5 um edge strips and a west
# region holding the top's cells and the eight SRAMs at 54%, about
# 687.6 x 214.4 um (147,464 um2). The bound leaves 2.4% for row and site
# rounding.
[[goal]]
figure = "die_area_um2"
max = 151000
