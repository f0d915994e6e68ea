kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline at the specification's 58% tile utilization: the frozen tile's
# synthesized cells with scan flops at 58%, plus its pin margins, come to
# about 68.3 x 97.2 um (6,641 um2). The bound leaves 2.4% for row and site
# rounding.
[[goal]]
figure = "die_area_um2"
max = 6800
