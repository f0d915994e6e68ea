Integration notes
=================

``fdg_top`` is the receive focal-delay generator of the beamformer. It is delivered as one hard
macro on ASAP7 of 684.18 by 214.65 um (runs/13). The beamformer slices abut it on the north and
south edges, and the host and the clocks connect on the west edge. Its ports and their timing are
given in the interface document (Focal-delay generator interface), and its design in the
specification. Every figure below was read from the hand-off views and reports of runs/13, the
release run: one ``make signoff`` in a fresh clone, in which both levels give SIGNOFF PASS. The
timing models were written again afterwards, with early models added, from the same databases;
their figures name the working build of the release 1.0 databases.

The figures below are those of the release 1.0 and 1.1 databases. Release 1.2 (release notes) is
the load-hold ECO on each grade's routed top, and its tops are the delivered ones. Their ports,
pins, pin order and outline are those below (sign-off's frozen check), the constraints are
unchanged, and ``make check-handoff`` and ``make check-handoff-g1200`` pass on release 1.2's views
(runs/17). The ECO routes every net of each top again, the clock nets among them, so release 1.2's
clock insertion is that of the table below, and the chip balances to it (Clocks and resets); the
port arcs and budgets in the later sections are release 1.1's, with which release 1.2's views were
not compared figure by figure.

.. list-table:: Release 1.2, clock insertion in the Liberty views (ps; runs/17, ``make handoff``)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Standard SS
     - Standard FF
     - Fast SS
     - Fast FF
   * - ``core_clk`` ``min_clock_tree_path``, rise and fall
     - 486.8, 500.4
     - 303.1, 314.4
     - 494.4, 508.4
     - 309.0, 321.1
   * - ``core_clk`` ``max_clock_tree_path``, rise and fall
     - 555.7, 583.2
     - 350.8, 367.7
     - 560.4, 583.1
     - 353.9, 371.1
   * - ``fabric_clk`` ``min_clock_tree_path`` and ``max_clock_tree_path``, rise
     - 110.5, 137.1
     - 66.5, 85.0
     - 112.6, 135.6
     - 67.0, 83.9

Grades
------

The macro comes in two grades with the same outline, pins, floorplan, power grid and clock wiring
(specification, Grades). The standard grade runs ``core_clk`` at 888.8 ps and the fast grade at
833.3 ps; every other figure of the interface is the same, and the chip sees no difference at the
ports but the period. In release 1.1 the fast grade's routed top keeps the standard grade's clock
nets wire for wire, and its clock reports read the same arrivals within 0.2 ps (runs/14), so the
clock insertion below holds for both grades; in release 1.2 each grade's top is routed again on its
own, and each grade's clock insertion is that of the table above. The fast grade's views are written in the same way from its own
databases and constraints (``build/handoff/g1200``), and its LEF equals the standard grade's in
outline and pins. The fast grade draws more power: 480.4 mW at TT on the workload in sign-off
against 453.6 mW, 26.6 mW of it in each tile against 25.0 mW (runs/14, estimates).

Views
-----

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - ``fdg_top.gds``
     - layout of ``fdg_top`` with the sixteen tiles and the kit's standard cells; the eight SRAMs
       are placements of an empty cell (see GDS and SRAMs)
   * - ``fdg_top.lef``
     - abstract: outline, 2,839 signal pins, obstructions on M1 to M7 over the whole outline,
       ``VDD`` and ``VSS`` pins on M8 and M9
   * - ``fdg_top_ss.lib``, ``fdg_top_tt.lib``, ``fdg_top_ff.lib``
     - late timing model in ``func`` at SS (0.63 V, 100 C), TT and FF (0.77 V, 0 C), read as the
       maximum library of each corner, with supply pins and a 320 ps ``max_transition`` on every
       input (see Timing models)
   * - ``fdg_top_ss_early.lib``, ``fdg_top_tt_early.lib``, ``fdg_top_ff_early.lib``
     - early timing model of each corner (libraries ``fdg_top_ss_early``, ``fdg_top_tt_early`` and
       ``fdg_top_ff_early``, cell ``fdg_top``), read as the minimum library
   * - ``fdg_top.v``
     - gate-level netlist with the scan chains stitched and the tiles as instances of ``fdg_tile``
   * - ``fdg_top.spef``
     - parasitics of the routed top, tile internals excluded
   * - ``fdg_top.func.sdc``, ``fdg_top.shift.sdc``
     - constraints of each mode, standing alone (see Constraints)
   * - ``fdg_tile.lef``, ``fdg_tile_{ss,tt,ff}.lib``, ``fdg_tile_{ss,tt,ff}_early.lib``,
       ``fdg_tile.v``, ``fdg_tile.spef``, ``fdg_tile.gds``
     - tile abstract, late and early timing models, netlist, parasitics and layout, for the pin
       alignment and the flat timing of the tile array

``make handoff`` writes the views of both grades, the standard grade's to ``build/handoff`` and the
fast grade's to ``build/handoff/g1200``, each from the repaired final databases of both levels of
its grade and with its own constraints (``make handoff-standard`` and ``make handoff-g1200`` write
one grade). Each Liberty model, late or early, is written in a session of its own with its corner
alone, and the abstract is written once, in the session of the late SS model. ``make
check-handoff-g1200`` and ``make check-handoff-sdc-g1200`` check the fast grade's views.

``make check-handoff-sdc`` loads the netlist, the SPEF, the tile models and each mode's SDC in a
fresh OpenSTA session at SS, TT and FF and compares the worst setup and hold slack of every port
with those of the project's own constraints on the routed database. In ``func`` it also reports
the worst slack of each port group at each corner and the clock arrival at the reference pins of
the port delays.
``make check-handoff`` runs it first, then reads the LEF, the late and early Liberty models at SS,
TT and FF and the GDS in a fresh OpenROAD session, as the chip would, and fails on any message
from the readers. It checks every interface port against its pin (direction, edge, layer, channel
order), the supply pins and obstructions, the outline against the GDS and against the
specification's area goal, and reports the clock insertion and the port timing of the models
against the budgets. It then times the models under the stand-alone ``func`` constraints and
compares each port group's slack with the netlist's (see Constraints).

Outline and floorplan
---------------------

.. list-table:: Outline and floorplan (runs/13)
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - outline
     - 684.18 by 214.65 um, 146,859 um2 (goal 151,000 um2)
   * - tile
     - 68.31 by 97.224 um
   * - tile column pitch
     - 78.192 um, a channel of 9.882 um between tiles
   * - first tile column
     - x = 63.504 um, west of it the SRAMs and the top's logic in a region 63.5 um wide
   * - row A (tiles 0 to 7, R0)
     - y = 112.32 um
   * - row B (tiles 8 to 15, MX)
     - y = 5.136 um
   * - spine between the rows
     - 9.96 um
   * - edge strips
     - 5.106 um north, 5.136 um south, 5.022 um east

The LEF outline equals the top cell's extent and its die area shape (235/0) in the GDS.

Abutment and pins
-----------------

Channels 0 to 63 leave on the north edge and channels 64 to 127 on the south edge, on M5. Along
each edge the channels run in order from west to east, eight above or below each tile column. The
18 pins of channel ``c`` (17 bits of ``ch_delay`` and ``ch_valid[c]``) lie within 6.552 um from
x = 70.176 + 78.192 j + 6.912 i um, where j is the tile column, (c mod 64) div 8, and i is c mod 8,
so channel 0 and channel 64 start at 70.176 um and channels 63 and 127 end at 672.456 um. Each
channel pin is 0.024 by 0.2 um and sits straight above or below the tile pin that drives it.
``ch_delay`` and ``ch_valid`` come straight from registers in the tiles, through port buffers in
the edge strips.

Every other port is on the west edge, on M4, with pins of 0.084 by 0.024 um (``core_clk`` 0.4 um
long).

.. list-table:: West edge pins (runs/13)
   :header-rows: 1
   :widths: 50 50

   * - Ports
     - Height (um)
   * - ``scan_in``, ``scan_out``
     - 0.72 to 213.864, in a band at each edge and one around the spine, by the tile edge that the
       chain reaches
   * - ``strobe``, ``status_*``, ``core_rst_n``
     - 76.56 to 77.352
   * - ``scan_en``
     - 101.712
   * - ``core_clk``
     - 107.328, at the spine
   * - ``pkt_valid``, ``pkt_data``, ``pkt_ready``, ``fabric_clk``, ``fabric_rst_n``
     - 137.424 to 150.312

The exact pin positions are those of the LEF. No signal pin is on M8 or M9.

The abstract obstructs M1 to M7 over the whole outline, so the chip routes no signal across the
macro below M8. M8 and M9 carry the macro's supply mesh, which the abstract gives as pins, and chip
wiring on those layers must keep the spacing rules to them.

GDS and SRAMs
-------------

The GDS holds the cell ``fdg_top``, the routed tile as the cell ``fdg_tile`` (sixteen placements)
and the kit's standard cells. The kit has no layout of ``fakeram_256x64``, so the GDS places an
empty cell of that name eight times (``u_record_buffer.gen_bank[0..7].u_sram.u_ram``) with the
origin and orientation of the kit's abstract of the SRAM. The integrator merges the SRAM's layout
under that cell name before DRC and LVS of the chip. ``make check-handoff`` lists it as the only
cell of the GDS without layout.

Clocks and resets
-----------------

``core_clk`` (888.8 ps) and ``fabric_clk`` (1,250 ps) need no phase relation, and the block's own
crossings between them are synchronised inside. ``core_clk`` enters at the spine, and the macro's
tree reaches the tile clock pins and then every register inside the tiles and at the top.

.. list-table:: Clock insertion (ps; clock reports of runs/13, Liberty figures of the working build)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - SS
     - FF
   * - ``core_clk`` Liberty ``min_clock_tree_path``, rise and fall
     - 500.0, 514.2
     - 313.3, 326.0
   * - ``core_clk`` Liberty ``max_clock_tree_path``, rise and fall
     - 564.8, 587.9
     - 357.0, 377.9
   * - ``core_clk`` arrival at the top's registers (clock report), range and mean
     - 523.4 to 558.3, 545.0
     - 327.4 to 358.7, 346.8
   * - ``core_clk`` arrival at the tiles' flops (clock report)
     - 512.6 to 568.5
     - 321.0 to 359.2
   * - ``core_clk`` arrival at the SRAM clock pins (clock report), mean
     - 538.3
     - 346.1
   * - ``fabric_clk`` Liberty ``min_clock_tree_path`` and ``max_clock_tree_path``, rise
     - 112.0, 136.0
     - 67.0, 84.5
   * - ``fabric_clk`` arrival at its registers (clock report), mean
     - 141.3
     - 83.7

The Liberty figures are the earliest and latest arrival over every register and SRAM clock pin
that the clock reaches, the tiles' own insertion included, without derates; they are written from
the latency that the routed database gives, since ``write_timing_model`` writes only the network
delay of the one sink that it picks. They are taken from the clock pin with the slew that the
stand-alone constraints' driver gives there, its own delay left out, as are the arcs (see Timing
models), and are those of the models written in the working build of the release 1.0 databases.
The models of runs/13, taken with an ideal transition at the pin, gave 4 to 7 ps less at SS.

The port budgets are referred to the clock pin of one register near the mean arrival
(``u_record_buffer.bank_write_data[13]_reg`` on ``core_clk`` and ``u_cdc_fifo.entry[14][17]_reg``
on ``fabric_clk`` in the stand-alone constraints), so they hold when the slices' registers are
clocked that much after the macro's clock pin. The chip therefore balances the slices' clock to
the macro pin's arrival plus the macro's mean insertion: the mean of the Liberty's rise figures,
532.4 ps at SS and 335.2 ps at FF, lies within 13 ps of the top registers' mean arrival. Balanced
so, the models meet every port budget of the interface document at SS and FF (``make
check-handoff`` in runs/13, and again with the early models in the working build of the release
1.0 databases; see Constraints). With release 1.2's views the mean of the rise figures is
521.2 ps at SS and 327.0 ps at FF in the standard grade and 527.4 ps and
331.4 ps in the fast grade, and the chip balances to those.

``core_rst_n`` and ``fabric_rst_n`` are asynchronous, active low and synchronised inside. Either may
be asserted alone. Both clocks must run while a reset is asserted, and each reset must last at least
32 ``fabric_clk`` cycles (40 ns). The effect of each reset alone on records in flight is given in
the interface document (Resets).

Timing models
-------------

The Liberty models are written by OpenROAD's ``write_timing_model`` on the routed top in ``func``,
one session a corner and model. The tool sets the constraints' derates aside and writes one figure
an arc, the latest, so every arc is set again from the same session's own timing with the
derates of the constraints (5%, and 10% on the SRAM).

.. list-table:: Arcs of the models
   :header-rows: 1
   :widths: 25 40 35

   * - Arc
     - Late model
     - Early model
   * - clock to output
     - latest arrival at the output
     - earliest arrival at the output
   * - setup
     - latest data against the earliest capture clock
     - as in the late model
   * - hold
     - earliest data against the latest capture clock
     - as in the late model
   * - clock tree paths
     - earliest and latest insertion, without derates
     - as in the late model

The clock-to-output tables keep the load dependence of the port buffers, and the arcs start at the
macro's pins with the slews that the stand-alone constraints' drivers (``BUFx4_ASAP7_75t_L``) give
there, the drivers' own delay left out. The chip reads the late model of each corner as the
maximum library and the early one as the minimum library, and applies none of its own derates to
the macro's arcs, which carry the macro's already.

Constraints
-----------

The project's constraints take their reference pins from a procedure of the sign-off
installation, which the chip does not have. ``fdg_top.func.sdc`` and ``fdg_top.shift.sdc`` are
therefore written by ``flow/fdg_top/handoff_sdc.tcl`` after the project's constraints have been
applied to the routed database, with every port delay and its reference pin written out, and need
no other file. Their first line says so. The SRAM derates name the cell alone
(``*/fakeram_256x64``), so they apply to any library name under which the SRAM's view is read. The
reference pins are registers of the netlist, so the constraints are used with ``fdg_top.v`` and
``fdg_top.spef``, and not with the Liberty model.

``make check-handoff-sdc`` gave the same worst setup and hold slack on all 2,839 ports as the
project's constraints in both modes, with a largest difference of 0.000 ps (runs/13).

.. list-table:: Worst port slack in ``func`` over SS, TT and FF (ps, runs/13)
   :header-rows: 1
   :widths: 50 25 25

   * - Ports
     - Setup
     - Hold
   * - ``ch_delay``
     - 349.2
     - 50.2
   * - ``ch_valid``
     - 357.5
     - 59.4
   * - ``status_*``
     - 333.9
     - 63.3
   * - ``strobe``
     - 206.9
     - 15.7
   * - ``pkt_valid``, ``pkt_data``
     - 234.8, 363.8
     - 22.2, 10.5
   * - ``pkt_ready``
     - 327.8
     - 84.5
   * - ``scan_in``, ``scan_out`` (hold only in ``func``)
     -
     - 13.3, 49.9

The figures are those of the routed netlist with its parasitics, the tile views and the
constraints, with the 5% derates and the uncertainties.

``make check-handoff`` times the Liberty models as the chip reads them, one instance of
``fdg_top`` with the late models as maximum and the early ones as minimum libraries, under the
stand-alone ``func`` constraints. Their port delays refer to registers inside the macro, so each
is set on the macro's clock at every corner with the reference pin's arrival in the netlist added,
early to the minimum delays and late to the maximum ones, as the netlist timing uses it. The check
fails where a port group's worst setup slack on the late models or hold slack on the early models
reads more than 5 ps better than on the netlist at any corner, or more than 10 ps worse. The
models' arcs do not depend on the slews at the pins and are taken for those of the constraints'
drivers, which leaves the differences below. The models of runs/13, without derates, gave
``strobe`` a hold constraint 21 ps smaller at FF, and the late figures read for hold give the
outputs 25 ps or more.

.. list-table:: Port slack of the models less that of the netlist, range over SS, TT and FF (ps, working build of the release 1.0 databases)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Setup, late models
     - Hold, early models
     - Hold, late models
   * - ``ch_delay``
     - +0.5 to +0.9
     - +0.5 to +1.3
     - +45.4 to +75.8
   * - ``ch_valid``
     - +0.5 to +0.9
     - +0.5 to +1.3
     - +46.4 to +77.7
   * - ``status_*``
     - +0.5 to +0.9
     - +0.5 to +1.3
     - +54.8 to +92.1
   * - ``strobe``
     - +0.4 to +0.8
     - +0.1 to +0.2
     - +0.1 to +0.2
   * - ``pkt_valid``
     - +0.9 to +1.0
     - -0.7 to -0.2
     - -0.7 to -0.2
   * - ``pkt_data``
     - +0.9 to +1.0
     - -0.6 to -0.2
     - -0.6 to -0.2
   * - ``pkt_ready``
     - -0.1 to +0.6
     - +0.9 to +1.4
     - +25.1 to +46.8
   * - ``scan_in`` (hold only)
     -
     - -0.4 to +0.1
     - -0.4 to +0.1
   * - ``scan_out`` (hold only)
     -
     - +0.5 to +1.4
     - +33.8 to +64.9

The figures were measured with the early models by ``make check-handoff``; the last column is the
same check with the late models copied in place of the early ones, which it fails. A positive
figure is optimistic. The inputs' hold constraints are the same in both models, so only the
outputs move. Read with the early models as minimum libraries, hold at the ports is within 1.4 ps
of the netlist, and the chip may sign it off on the models. The models cover ``func`` only, so the
scan ports in ``shift`` are timed on the netlist with ``fdg_top.shift.sdc``.

Scan
----

The macro has full scan with 230 chains on ``scan_in`` and ``scan_out`` and one ``scan_en``. No
chain crosses a clock domain, so the macro contains no lockup latch, and the chip adds one where it
joins a macro chain to a chain on another clock.

.. list-table:: Scan chains (runs/13)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Chains
     - Partition
     - Clock
     - Flops per chain
   * - 0 to 223
     - tile ``k`` on chains ``14k`` to ``14k+13``
     - ``core_clk``
     - 546
   * - 224, 225
     - top
     - ``fabric_clk``
     - 557
   * - 226 to 229
     - top
     - ``core_clk``
     - 426, 426, 426, 425

The longest chain has 557 flops, against the limit of 600.

.. list-table:: Modes
   :header-rows: 1
   :widths: 15 25 60

   * - Mode
     - ``scan_en``
     - Clocks and ports
   * - ``func``
     - 0
     - ``core_clk`` 888.8 ps, ``fabric_clk`` 1,250 ps, port budgets of the interface document
   * - ``shift``
     - 1
     - both clocks 10 ns, 2.5 ns input and output delay on every port, clock gates held open

``scan_en`` must be 0 in functional operation, since it opens every clock gate in the tiles.

Power
-----

The supplies are brought out as the M8 and M9 mesh, to which the chip's grid connects. ``VDD`` and
``VSS`` each have vertical M9 stripes of 1.6 um at a 6.4 um pitch over the full height (107 each)
and horizontal M8 stripes of 1.6 um at a 6.4 um pitch (33 for ``VDD`` and 34 for ``VSS``).
Inside, the mesh reaches the tiles' M6 straps through short M7 straps.

The macro's static IR drop is analysed with an ideal supply at every M9 stripe. In runs/13 it was
0.890% of 0.7 V at the top and 0.669% in the tiles, 1.559% together, within the 3% budget (2% at
the top and 1% in the tiles). The chip's drop down to the M9 pins is outside that budget, so the
chip's grid must reach every M9 stripe. Each SRAM is taken as 2 mW, 16 mW for the eight, in the
west region of the macro.

What the views leave out
------------------------

- The Liberty models cover ``func`` only, carry no power data and no paths inside the macro (the
  crossings and the internal hold paths). Their arcs include the ``func`` constraints' derates
  (see Timing models). The ``area`` attribute is the cells' area (75,152 um2), not the outline.
- The arcs are single figures for the slews of the constraints' drivers at the pins; a chip's
  slower clock or data edge at a pin moves the macro's paths by an amount that the models do not
  show. The recovery arcs of ``core_rst_n`` and ``fabric_rst_n`` keep the figure that
  ``write_timing_model`` gives under the constraints' ``set_max_delay``, without derates.
- The tile's models are nominal, as the project's own timing of the top derates them. The late
  ones keep the tile constraints' 5 fF port load inside their clock-to-output arcs, which the
  early ones leave out.
- The LEF carries no antenna data.
- The SPEF holds the top's nets only. Flat timing reads ``fdg_tile.spef`` under each instance
  ``u_tile_0`` to ``u_tile_15``.
- The GDS has no SRAM layout (see GDS and SRAMs).
- The kit's Liberty gives the clock gates' falling clock arc a ``when`` condition that stops the
  gated clocks in OpenSTA under the ``shift`` mode's case on ``scan_en``. The project times with
  copies of the kit's sequential libraries without that condition, and the chip must do the same
  to time ``shift`` through the tiles.

Estimates
---------

The kit's ``fakeram_256x64`` is an abstract model with one typical timing view (0.7 V, 25 C) and no
real power data. Every timing figure through an SRAM pin and the 2 mW per SRAM rest on it, and
are estimates.
