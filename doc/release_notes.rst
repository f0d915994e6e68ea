Release notes
=============

Release 1.2
-----------

Release 1.2 mends one behaviour of release 1.1 (design review, row L1). A load turn takes the
origin or first segment at the head of an engine FIFO whenever its stream's state allows, and
release 1.1 went on dispatching the records behind a counting load end. With a small load and the
next transmit's records sent right behind it, a load turn of the current load took the next
transmit's origin and first segment, so that stream ran during the current transmit and gave no
word at its own first strobe. In release 1.2 those records wait at the dispatcher's decode stage
until the load is complete and the load turn then in progress has ended (specification, Load
end). Ports, pins, outline, the interface's timing and the documented figures do not change, and a
host that keeps the host rules needs no change.

The change is an ECO on the routed top of both grades; the tile does not change. The patched RTL
passes the testbench, whose new case ``loadhold`` fails on release 1.1's RTL, and the ECO's
netlists are proved equivalent to the patched RTL's synthesis. Each top is routed again, its slow
wires are split and its paths under the grade's setup margin take SLVT twins (specification,
Load-hold ECO). One ``make signoff THREADS=8`` in a fresh clone of commit 08588ed gave SIGNOFF PASS
for ``fdg_tile``, ``fdg_tile_g1200``, ``fdg_top_load_hold`` and ``fdg_top_g1200_load_hold``, the
record check passing for each, and every check of the project's own passed at both grades
(runs/17). Both tiles and the standard top had been built in the clone first by the same make
targets, and ``make signoff`` found them current.

.. list-table:: Release 1.2's tops, figures of runs/17 (sign-off; power figures are estimates)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Standard grade
     - Fast grade
   * - setup at SS
     - +23.4 ps
     - +17.1 ps
   * - hold, worst of both modes and all corners
     - +2.2 ps
     - +8.7 ps
   * - slew, at most 320 ps
     - met
     - met
   * - power at TT on the workload
     - 453.6 mW
     - 480.4 mW
   * - cells added, removed (frozen check)
     - 20, 0
     - 25, 0

``make handoff`` writes release 1.2's views: the ECO's top of each grade in ``build/handoff`` and
``build/handoff/g1200``, with the tiles of release 1.1. ``make check-handoff`` and
``make check-handoff-g1200`` pass on them (runs/17). The two grades' tops no longer share their
clock wiring, since the ECO routes every net of each top again; the clock figures of each grade's
views are in the integration notes (Clocks and resets).

Release 1.1
-----------

Release 1.1 adds the fast grade of ``fdg_top``, with ``core_clk`` at 833.3 ps (1.2 GHz) at SS,
0.63 V and 100 C, beside the standard grade of release 1.0. Both grades are the same macro: the
same RTL, outline, pins, floorplan, power grid and clock wiring, and the same cycle behaviour at
the ports (specification, Grades). The fast grade is a timing ECO on the release 1.0 databases,
whose netlists and routed DEF stay byte for byte those of runs/13.

Both grades are built and signed off by one ``make signoff THREADS=8`` in a fresh clone of commit
ef4b1b5 (runs/15, 5 h 20 min): ``fdg_tile``, ``fdg_top``, ``fdg_tile_g1200`` and ``fdg_top_g1200`` give
SIGNOFF PASS with the record check passing, and flat timing, skew, latency, SLVT share, idle
power, IR drop, pin alignment, the floorplan and layout checks and the hand-off checks pass at
both grades. The standard grade's netlists, routed DEF and tile views in that run are byte for
byte those of runs/13, and the fast grade's those of runs/14.

Views of release 1.1
~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes both grades' views, the standard grade's to ``build/handoff`` and the fast
grade's to ``build/handoff/g1200``, with the same files in each (see Delivered views below). Each
grade's LEF is the same in outline and pins. Both grades now carry early timing models
(``fdg_top_{ss,tt,ff}_early.lib`` and the tile's), which the chip reads as its minimum libraries,
and ``make check-handoff`` compares each port group's setup on the late models and hold on the
early models with the netlist under the stand-alone constraints.

.. list-table:: Fast grade, figures of runs/15
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - setup at SS, sign-off
     - tile +20.4 ps, top +20.0 ps
   * - hold, sign-off
     - tile +3.8 ps, top +10.1 ps
   * - flat timing, ``func``
     - setup +18.5 ps at SS; hold +21.2, +9.8, +4.4 ps at SS, TT, FF
   * - skew at SS, TT, FF
     - 51.3, 39.8, 34.8 ps
   * - SLVT share
     - tile 1.1%, top 6.6%
   * - idle ratio (estimate)
     - 2.76%, 13.9 mW of 502.4 mW
   * - IR drop
     - tile 0.71%, top 0.95%, 1.66% in all
   * - power at TT, sign-off (estimate)
     - tile 26.6 mW, top 480.4 mW

Limitations of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

- Setup at the fast grade's top rests on the ECO's 20 ps repair margin, reached by swaps to SLVT
  alone on the dispatcher's paths (returns to credits, +19.97 ps at the repair, +20.0 ps in
  sign-off).
- The ECO's resizer step, meant to size where the swaps leave a path under the margin, had nothing
  to do at either level. Given work on the tile (a 40 ps margin, in a scratch build), it stopped
  OpenROAD with a segmentation fault in each of the three forms tried (runs/15), so a fast grade
  that needs more than the swaps needs another sizing method.
- At the fast grade, sign-off's mutant check of the top leaves mutant 23 alive (entry 0's line-end
  select in an engine's coefficient FIFO inverted), which the standard grade's run kills. The
  locked bench is unchanged; ``make check-fifo``, a unit bench of the FIFO against a reference
  queue, kills it and runs in ``make checks`` and CI from commit 5eb8ff0, after the release run.
- The standard grade's late models were written again with the early ones, from the same
  databases, and their clock insertion figures moved by 4 to 7 ps at SS from runs/13
  (integration notes, Clocks and resets).
- OpenSTA finds no common period of ``core_clk`` at 833.3 ps and ``fabric_clk`` at 1,250 ps and
  warns of it (Warning 1010). The crossings are bounded by ``set_max_delay`` and have no hold
  relation, so no path is timed by the common period.
- Every figure that crosses an SRAM, the power and the idle ratio rest on the kit's typical-only
  SRAM model and are estimates, as in release 1.0.

Rebuilding both grades
~~~~~~~~~~~~~~~~~~~~~~

``make signoff THREADS=8`` builds the standard grade, then the fast grade from its databases, signs
off ``fdg_tile``, ``fdg_top``, ``fdg_tile_g1200`` and ``fdg_top_g1200``, and runs every check of
each grade, with independent steps side by side. In runs/15 it took 5 h 20 min at 12.9 GB. The fast grade alone,
from the standard grade's routed databases, is ``make g1200-tile g1200-top``; in runs/15 its ECO
took 245 s for the tile and 525 s for the top.

Release 1.0
-----------

Release 1.0 of ``fdg_top``, the receive focal-delay generator of the 128-channel beamformer, as one
hard macro on ASAP7 at 888.8 ps (1.125 GHz). Its figures come from one ``make signoff THREADS=8``
in a fresh clone of commit a332b3e with an empty build folder (runs/13): ``fdg_tile`` and
``fdg_top`` each give SIGNOFF PASS, and every check of the project's own passes. The signed-off
databases, the views and the figures below are those of that run.

Delivered views
---------------

``make handoff`` writes the views to ``build/handoff`` from the repaired and routed databases of
both levels. The integration notes (Integration notes, Views) describe each view and what it
leaves out.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - View
     - Contents
   * - ``fdg_top.gds``
     - layout with the sixteen tiles and the kit's standard cells; the eight SRAMs are placements
       of an empty ``fakeram_256x64`` cell that the chip merges
   * - ``fdg_top.lef``
     - abstract: outline 684.18 by 214.65 um, signal pins on M4 (west) and M5 (north and south),
       obstructions on M1 to M7, ``VDD`` and ``VSS`` pins on M8 and M9
   * - ``fdg_top_ss.lib``, ``fdg_top_tt.lib``, ``fdg_top_ff.lib``
     - late timing models in ``func``, one written per session and corner, with supply pins and
       the measured ``core_clk`` insertion as clock tree path figures
   * - ``fdg_top_ss_early.lib``, ``fdg_top_tt_early.lib``, ``fdg_top_ff_early.lib``
     - early timing models of the same corners, which the chip reads as its minimum libraries
       (added after runs/13)
   * - ``fdg_top.v``, ``fdg_top.spef``
     - gate-level netlist with the scan chains, and the top's extracted parasitics
   * - ``fdg_top.func.sdc``, ``fdg_top.shift.sdc``
     - constraints of each mode that need no other file
   * - ``fdg_tile.lef``, ``fdg_tile_{ss,tt,ff}.lib``, ``fdg_tile_{ss,tt,ff}_early.lib``,
       ``fdg_tile.v``, ``fdg_tile.spef``, ``fdg_tile.gds``
     - the tile's abstract, models, netlist, parasitics and layout, as the flat timing uses them

``make check-handoff`` reads the LEF, the Liberty models at SS and FF and the GDS in a fresh
session, as the chip would, and checks the pins against the interface document, the outline
against the GDS and the die area goal, and reports the clock insertion and the port timing. It
now reads the late and early models at SS, TT and FF and compares each port group's slack on them
with the netlist's under the stand-alone constraints.
``make check-handoff-sdc`` loads the stand-alone constraints with the netlist, the parasitics and
the tile models in a fresh OpenSTA session and compares every port's slack with the project's
constraints. Both pass in runs/13.

Figures
-------

.. list-table:: Figures of runs/13
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Sign-off
     - ``fdg_tile`` SIGNOFF PASS, 28 checks; ``fdg_top`` SIGNOFF PASS, 30 checks; record check
       passing at both
   * - Setup at SS, 888.8 ps
     - tile +26.5 ps, top +14.9 ps; flat across the hierarchy +13.5 ps
   * - Hold at SS, TT and FF, both modes
     - tile +2.1 ps, top +9.5 ps; flat +21.2, +9.8 and +2.7 ps
   * - Tile-to-tile paths, flat
     - setup +307.5 ps at SS, hold +70.2 ps at FF
   * - ``core_clk`` skew, flat
     - 51.3, 39.8 and 34.8 ps at SS, TT and FF (100 ps allowed)
   * - Outline
     - 684.18 by 214.65 um, 146,859 um2 (goal 151,000); tile 68.31 by 97.224 um, 6,641 um2
   * - Strobe latency
     - 8 cycles on every channel (at most 9)
   * - Power at TT on the workload
     - 453.6 mW (estimate, typical-only SRAM model)
   * - Idle power ratio
     - 2.79% (estimate; at most 15%)
   * - Static IR drop
     - tile 0.669%, top 0.890%, 1.559% together (3% allowed), own analysis with an ideal supply
       at every M9 stripe
   * - ``core_clk`` insertion, Liberty min to max rise
     - 495.8 to 560.3 ps at SS, 311.5 to 355.2 ps at FF

Known limitations
-----------------

- The kit's ``fakeram_256x64`` has one typical timing view (0.7 V, 25 C), an abstract and no
  layout. Timing through an SRAM pin is taken from that view at every corner with a 10% cell delay
  derate on the SRAM, and the IR analysis takes 2 mW for each SRAM. Every figure that crosses an
  SRAM is an estimate; the chip must time the SRAM's own views at SS and FF once it has them.
- The idle power ratio is an estimate: the sixteen tiles are taken equal to one gate-level tile
  (``u_tile_0``), the activity comes from a simulation without cell delays, and the SRAMs are left
  out.
- The Liberty models of runs/13 carry one late figure per arc without derates, and hold read on
  them at the chip is optimistic. Early models (``fdg_top_{ss,tt,ff}_early.lib``) are now
  delivered as the chip's minimum libraries, and both sets carry the macro's derates, so the chip
  applies none of its own to the macro. Measured on the release 1.0 databases with the early
  models (``make check-handoff``, in the working build of the release 1.0 databases), each port
  group's setup slack on the late models and hold slack on the early ones lies within 0.7 ps
  worse and 1.4 ps better than on the netlist with the stand-alone constraints at SS, TT and FF,
  where the check allows 5 ps better and 10 ps worse. The late models read for hold give the
  outputs 25 to 92 ps too much. The arcs are single figures for the slews of the constraints'
  drivers at the pins, and the resets' recovery arcs are nominal.
- The models cover ``func`` only and carry no power data; the LEF carries no antenna data.
- The kit has no LVS deck: sign-off traces the GDS's metal and vias to the cells' pins and
  extracts no device. DRC markers in the rules that the kit's stock blocks break too are not judged.
- The kit's sequential Liberty stops gated clocks under the ``shift`` case analysis; the project
  times ``shift`` with copies of the kit's libraries without that condition, and the chip must do
  the same.
- Two mutants survive sign-off's mutant check: tile mutant 91 (``output_busy`` stuck at 1,
  which holds the output stage's clock gate open and shows at no port) is caught by
  ``make check-inside-watch``, which watches the gate's enable; top mutant 20 (``credit_full`` at
  a credit of 5) changes nothing that an input can reach, and the same check holds every credit at
  4 or below in each of its runs.
- The locked limits set the cell counts at 48,000 for the tile and 24,000 for the top, twice the
  plan's estimates; neither level comes near them.
- The skew budget's split between tile, top and drift was revised on the measured figures to
  30, 45 and 25 ps (specification, Skew); the total of 100 ps is unchanged and met with 48.7 ps to
  spare at SS.
- Setup at the top rests on the ECO's 15 ps repair margin (+14.9 ps at SS); its worst paths are
  the dispatcher's (runs/12, runs/13).
- Nothing stands in ``signoff/pending``.

Rebuilding
----------

From a checkout, with the tools that the README names installed::

    make signoff THREADS=8

builds both levels from RTL to GDS, the ECO stages and the hand-off views, runs ``signoff`` on
each level and then every check of the project's own, and ends with the count of passed and
failed steps. It took 4 hours 36 minutes at eight threads in runs/13 and 5 hours 20 minutes in
runs/15; in runs/17, with both tiles and the standard top already built, the rest took 2 hours
7 minutes. Results go under
``build/``; each stage's database is kept, and a stage is built again when the content of its
inputs changes.
``make ci`` is the shorter test command that CI runs.
