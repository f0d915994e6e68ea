include = ["signoff/fdg_top.limits.toml", "signoff/fdg_top.common.toml"]
design = "designs/fdg_top_load_hold.json"

# sixteen tiles and eight SRAMs: every tool gets twice its time
patience = 2

[vars]
tile_views = "build/fdg_tile/routed"

# the patched RTL's synthesis, against which the ECO's netlist is proved
[files]
synth = "build/load_hold/fdg_top/1_synth.v"
odb = "build/load_hold/fdg_top/7_eco.odb"
gds = "build/load_hold/fdg_top/7_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/fdg_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdg_top.shift.sdc"]

[[macro]]
name = "fdg_tile"
lef = "$tile_views/fdg_tile.lef"
gds = "build/fdg_tile/7_eco.gds"
lib = { slow = "$tile_views/fdg_tile_ss.lib", typical = "$tile_views/fdg_tile_tt.lib", fast = "$tile_views/fdg_tile_ff.lib" }

# The load-hold ECO gates the dispatcher's row-queue pushes on the routed top:
# five cells of new logic, and the push gates swapped for their wider twins,
# which are legalized with every other cell locked; after the reroute of every
# signal net, a buffer on each wire over the slew repair's bar. Ports, pins,
# outline and the clock tree stay.
[frozen]
start = "build/fdg_top/7_eco.odb"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
reason = "functional ECO of the load hold on the signed-off standard grade"

# five cells of the load-hold logic, and one buffer for each wire that the
# slew repair after the reroute splits (15 at this grade in runs/17), with
# room for a few more
[[goal]]
figure = "cells_added"
max = 30

[[goal]]
figure = "cells_removed"
max = 3
