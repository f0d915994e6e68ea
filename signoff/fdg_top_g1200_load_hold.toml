include = ["signoff/fdg_top.limits.toml", "signoff/fdg_top.common.toml"]
design = "designs/fdg_top_g1200_load_hold.json"

# sixteen tiles and eight SRAMs: every tool gets twice its time
patience = 2

# the patched RTL's synthesis, against which the ECO's netlist is proved
[files]
synth = "build/load_hold/fdg_top/1_synth.v"
odb = "build/load_hold/g1200/fdg_top/7_eco.odb"
gds = "build/load_hold/g1200/fdg_top/7_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/g1200/fdg_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/g1200/fdg_top.shift.sdc"]

# the fast tile, signed off on its own
[[macro]]
name = "fdg_tile"
lef = "build/g1200/fdg_tile/routed/fdg_tile.lef"
gds = "build/g1200/fdg_tile/7_eco.gds"
lib = { slow = "build/g1200/fdg_tile/routed/fdg_tile_ss.lib", typical = "build/g1200/fdg_tile/routed/fdg_tile_tt.lib", fast = "build/g1200/fdg_tile/routed/fdg_tile_ff.lib" }
report = "build/signoff/fdg_tile_g1200/report.json"

# The load-hold ECO on the fast grade's routed top, as on the standard
# grade's: five cells of new logic, and the push gates swapped for their
# wider twins, which are legalized with every other cell locked; after the
# reroute of every signal net, a buffer on each wire over the slew repair's
# bar. Ports, pins, outline and the clock tree stay.
[frozen]
start = "build/g1200/fdg_top/7_eco.odb"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
reason = "functional ECO of the load hold on the signed-off fast grade"

[[goal]]
figure = "period_ns"
max = 0.8333

# five cells of the load-hold logic, and one buffer for each wire that the
# slew repair after the reroute splits (20 at this grade in runs/17), with
# room for a few more
[[goal]]
figure = "cells_added"
max = 30

[[goal]]
figure = "cells_removed"
max = 3
