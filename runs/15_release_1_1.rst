Release 1.1: both grades from one make signoff
==============================================

``make signoff THREADS=8`` was run once, uninterrupted, in a fresh clone of commit ef4b1b5 with an
empty build folder linked under ``/var/cache``. It built the standard grade from RTL to GDS, the
fast grade from the standard grade's routed databases, the hand-off views of both grades, ran
``signoff`` on the four configurations and then every check of the project's own at both grades.
Every step passed, and the run took 19,229 s (5 h 20 min) at a peak of 12.9 GB from start to end.

.. list-table:: Steps of ``make signoff`` (scripts/signoff.sh at ef4b1b5)
   :header-rows: 1

   * - Phase
     - Step
     - Result
     - Time (s)
   * - 1
     - ``sources``, ``tile_build`` (the standard tile, synthesis to GDS, hold ECO, routed views)
     - pass
     - 0, 2,644
   * - 2
     - ``top_build`` (the standard top, floorplan to ECO, routing again, GDS, hand-off views)
     - pass
     - 8,137
   * - 2
     - beside it: ``tile_signoff``, ``g1200_tile_build``, ``g1200_tile_signoff``
     - pass
     - 993, 297, 876
   * - 3
     - ``g1200_top_build`` (the fast top's ECO and hand-off views), ``g1200_top_signoff``
     - pass
     - 816, 4,124
   * - 3
     - beside it: ``top_signoff``
     - pass
     - 4,017
   * - 3
     - then ``reset_x``, ``inside_watch``, ``scan``, ``latency``, ``slvt``
     - pass
     - 1, 16, 62, 1, 5
   * - 3
     - ``flat_timing``, ``skew``, ``idle_power``, ``ir_levels``
     - pass
     - 1,362, 1, 202, 508
   * - 3
     - ``pin_alignment``, ``handoff``, floorplan and layout checks (tile, then top)
     - pass
     - 3, 64, 14, 3, 2, 28
   * - 4
     - ``g1200_scan_tile``, ``g1200_scan_top``, ``g1200_latency``, SLVT and layout of both levels
     - pass
     - 40, 32, 0, 2, 4, 7, 19
   * - 4
     - ``g1200_flat_timing``, ``g1200_skew``, ``g1200_idle_power``, ``g1200_ir_levels``
     - pass
     - 1,262, 2, 210, 516
   * - 4
     - ``g1200_pin_alignment``, ``g1200_lef_tile``, ``g1200_lef_top``, ``g1200_handoff``
     - pass
     - 2, 0, 0, 63
   * - 
     - total
     - 39 passed, 0 failed
     - 19,229

``scripts/signoff.sh`` runs three phases. In the second, the standard top's back end (8 threads)
runs beside the tile's sign-off, the fast tile's ECO and the fast tile's sign-off (4 threads
each, in turn). In the third, the fast top's ECO and hand-off views (8 threads) and then its
sign-off run beside the standard top's sign-off and the standard grade's checks. The fast
grade's own checks follow.

Standard grade
--------------

The standard grade's outputs were compared with those of runs/13 (``cmp``):

.. list-table:: Standard grade against runs/13
   :header-rows: 1

   * - Files
     - Result
   * - ``fdg_tile``: ``6_final`` and ``7_eco`` DEF and netlist, routed LEF and Liberty at SS, TT
       and FF
     - byte for byte the same
   * - ``fdg_top``: ``6_final`` and ``7_eco`` DEF and netlist, hand-off netlist and LEF
     - byte for byte the same
   * - SPEF of both levels
     - the same but for the ``*DATE`` line
   * - GDS of both levels
     - the same layout (KLayout's ``LayoutDiff``); only the time stamps in the records differ
   * - hand-off Liberty of the top
     - byte for byte those of the working build of runs/14, which added the early models

The tile's route, final and ECO stages call the flow library's procedures for detailed routing
with its violation check, fill, the physical masters and the final views
(``flow/lib/route.tcl``), and take the ECO's hold reports, net and master maps, legalization and
wire removal from ``flow/lib/eco.tcl``, in place of blocks that each script repeated. This run
shows that the change leaves the standard grade's netlists and DEF as they were. Before it, the
changed final and ECO stages were run at 8 threads in a scratch copy from the working build's
``5_route.odb`` and gave the same DEF, netlist and database. The duplicates tool now lists no
repeated block between the tile's scripts; what remains are same-shape pairs of a stage's
opening commands (``source``, ``read_db``, ``design_settings``, ``read_constraints``).

Fast grade
----------

The fast grade's DEF, netlists and views of both levels are byte for byte those of the working
build of runs/14, which gives the ECO's method and the causes behind each part of it, so its
figures are those of runs/14.

.. list-table:: Stage times of the fast grade's ECO in this run (s)
   :header-rows: 1

   * - Stage
     - ``fdg_tile`` (4 threads)
     - ``fdg_top`` (8 threads)
   * - repairs
     - 76
     - 114
   * - held routing
     - 99 (one round)
     - 185 (two rounds)
   * - final views and extraction
     - 70
     - 226

Sign-off
--------

Each configuration was run by ``make signoff`` with ``-j 4``; every one gave SIGNOFF PASS with the
record check passing against ``runs/signoff.csv``, with the figures of runs/13 (standard grade)
and runs/14 (fast grade)::

    fdg_tile        SIGNOFF PASS, 28 passed   setup +26.5 ps  hold +2.1 ps   25.0 mW   record 20 of 20
    fdg_tile_g1200  SIGNOFF PASS, 29 passed   setup +20.4 ps  hold +3.8 ps   26.6 mW   record 20 of 20
    fdg_top         SIGNOFF PASS, 30 passed   setup +14.9 ps  hold +9.5 ps   453.6 mW  record 21 of 21
    fdg_top_g1200   SIGNOFF PASS, 31 passed   setup +20.0 ps  hold +10.1 ps  480.4 mW  record 21 of 21

Not applicable: frozen (standard grade), macros (tiles), antenna (the kit has no antenna rules),
rebuilt, levels (tiles) and faults. The top's drc check read 304 of the die's 1,518 windows, as
sign-off draws them, in 4,009 s (standard) and 4,115 s (fast). The mutant checks left the
survivors of earlier runs: tile mutant 91 and top mutant 20 in both grades, and top mutant 23 at
the fast grade (see After the run). Power figures at the top are estimates on the typical-only
SRAM model.

Flat timing at 833.3 ps
-----------------------

``make flat-timing-g1200`` on both fast netlists and extractions (runs/g1200/flat), with the
standard grade's at 888.8 ps for comparison (runs/flat); every figure equals runs/13's and
runs/14's:

.. list-table:: Flat timing (ps)
   :header-rows: 1

   * - Run
     - Fast grade, setup and hold
     - Fast grade, tile to tile setup and hold
     - Standard grade, setup and hold
   * - ``func`` SS
     - +18.5, +21.2
     - +252.0, +157.6
     - +13.5, +21.2
   * - ``func`` TT
     - +191.1, +9.8
     - +415.2, +102.1
     - +209.6, +9.8
   * - ``func`` FF
     - +269.3, +4.4
     - +505.4, +70.2
     - +305.9, +2.7
   * - ``shift`` SS
     - +6,402.8, +21.2
     - +9,418.7, +157.6
     - +6,402.9, +21.2
   * - ``shift`` FF
     - +6,722.7, +4.4
     - +9,672.1, +70.2
     - +6,722.9, +2.7

The strobe relay hop from the sequencer to the relay of column 7 reads +203.9 ps at SS
(runs/g1200/flat/func_ss_strobe.txt). The fast top's worst setup paths at SS in ``core_clk``,
from its final stage's report (``build/g1200/fdg_top/reports/g1200_7_eco_setup_ss.rpt``,
extracted, derated)::

    u_dispatcher.returned[1]_reg    -> u_dispatcher.credit[16][2]_reg   +20.0
    u_cdc_fifo.read_pointer[0]_reg  -> head_record[44]_reg              +22.5
    u_dispatcher.returned[12]_reg   -> row_a_record[42]_reg             +25.0
    u_dispatcher.returned[12]_reg   -> row_a_record[49]_reg             +26.3
    u_dispatcher.returned[12]_reg   -> row_a_record[63]_reg             +26.9

The routed fast top's picture is runs/fdg_top_g1200_route.png, a reduced copy of
``build/g1200/fdg_top/7_eco.png`` from the same DEF as this run's.

Checks
------

.. list-table:: Own checks of both grades in this run
   :header-rows: 1

   * - Check
     - Standard grade (888.8 ps)
     - Fast grade (833.3 ps)
   * - skew at SS, TT, FF
     - 51.3, 39.8, 34.8 ps
     - 51.3, 39.8, 34.8 ps
   * - strobe latency, words per line
     - 8 cycles, spread 0, 128
     - 8 cycles, spread 0, 128
   * - scan shift on both final netlists
     - pass
     - pass
   * - SLVT share, tile and top
     - 0.3%, 0.6%
     - 1.1%, 6.6%
   * - idle ratio (estimate)
     - 2.79%, 13.164 of 471.518 mW
     - 2.76%, 13.879 of 502.408 mW
   * - IR drop, tile and top together
     - 1.559%
     - 1.661%
   * - pin alignment, floorplan and layout checks
     - pass
     - pass
   * - held wiring (fast grade only)
     -
     - tile 23,169 and top 24,688 nets equal to the start
   * - LEF in outline and pins against the standard grade's
     -
     - tile 382 and top 2,841 pins equal
   * - hand-off (models against the netlist, each port group and corner)
     - within -0.7 to +1.4 ps
     - within -0.7 to +1.4 ps

The four-state reset check and the inside watchers ran on the RTL, which both grades share.

After the run
-------------

Commit 5eb8ff0 adds ``make check-fifo``, a unit bench of the engine's coefficient FIFO in Icarus
Verilog. Random traffic within the engine's use of the FIFO (no write into a full FIFO, a pop only
of a named head, no write or pop during a flush) drives it, and every head field is compared with
a reference queue each cycle. It passes on the RTL (18,140 compares in 20,000 cycles) and was run
on copies of the RTL with four mutants, each caught:

- entry 0's line-end select inverted, the mutant that survives sign-off's mutant check of
  ``fdg_top_g1200`` (runs/14): ``head_line_end`` wrong in cycle 2
- entry 0's origin select inverted: ``head_origin`` wrong in cycle 2
- bit 40 of the head payload stuck at 1: wrong in cycle 18
- the head flag of the following entry raised on an empty queue: ``head_named`` wrong in cycle
  1,909

It also fails on a missing tool or file, a compile error and a time-out. CI on a clean clone of
5eb8ff0 passed 11 of 11 in 1,172 s. The release run above did not include it.

The ECO's resizer step was tried on the fast tile in a scratch build (3 threads) with a repair
margin of 40 ps, so that the swaps leave work for it: the swaps took the worst path from -29.3 to
+23.1 ps, with 22 endpoints under 40 ps. In each of three forms, OpenROAD stopped with a
segmentation fault on its first move:

.. list-table:: Resizer step given work (scratch build, fast tile, 40 ps margin)
   :header-rows: 1

   * - Form
     - Stop
   * - as in ``flow/fdg_tile/g1200_eco.tcl``
     - buffer removal, in ``GlobalRouter::getPinGridPositions``
   * - with ``-skip_buffer_removal`` on both calls
     - cell sizing, in ``GlobalRouter::addDirtyNet`` from the master swap's callback
   * - as the second, after ``estimate_parasitics -placement`` and the SPEF read again
     - a segmentation fault after RSZ-0099

The step did no harm in the release, since the swaps left no path under the margin at either
level, but a grade that needs sizing beyond the swaps needs another method.

Not run or not closed
---------------------

- The top's drc check read 304 of the die's 1,518 windows at each grade, as sign-off draws them.
- The ECO's resizer step does not work when given work (After the run).
- Top mutant 23 survives sign-off's mutant check at the fast grade; the locked bench is unchanged
  and ``make check-fifo``, which kills it, came after this run.
- No run with another thread count was made.
