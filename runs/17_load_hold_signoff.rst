Release 1.2: the load-hold ECO's slew repair and sign-off
=========================================================

After the load-hold ECO's reroute of every signal net (runs/16), both grades' tops failed sign-off's
electrical check on slew alone: 5 input pins over the 320 ps limit at the standard grade (worst
``wire11014/A``, 346.5 ps) and 10 at the fast grade (worst ``output9998/A``, 575.1 ps), all on long
nets towards the west edge. The reroute takes new global routes for every net, and no slew repair
followed it.

Slew repair
-----------

The repair takes the rerouted top (``7_eco_rerouted.*``, which the reroute now writes in place of
the final views) in three sessions:

- ``flow/fdg_top/load_hold_slew.tcl``: each input pin over 290 ps on the reroute's extraction gets
  a buffer (``BUFx4_ASAP7_75t_L``) about halfway along the route from its driver, by the standard
  grade's ``split_slow_wires``; the new cells are named ``eco_load_hold_slew_buffer_*``. They are
  legalized with every other cell locked, and the nets that they touch lose their wires and
  guides.
- ``flow/fdg_top/load_hold_slew_route.tcl``: a global route takes the nets without wires, every
  other net keeps the reroute's guides, and every signal net is detailed-routed along its guides.
  The database is written, then extracted.
- ``flow/fdg_top/load_hold_slew_final.tcl``: on that extraction, read from SPEF, the data-path
  cells of each path under the grade's setup margin (15 ps standard, 20 ps fast, the margins of the
  grade's own repairs) swap to their SLVT twins, same footprint and pins, so that no wire changes,
  then the registers of paths still under it; the stage fails if hold is not met in both modes at
  every corner. Fill and the final views follow.

Each form below ran in the working build at 8 threads from the databases of runs/16 (the reroute's
outputs, renamed), both grades side by side.

1. One session, with an incremental global route of the split nets, one detailed route, fill and
   the final views. Both grades routed with no violation and no pin over 320 ps, but the fast
   grade's top read -13.3 ps at SS. Its one failing endpoint runs from
   ``u_cdc_fifo.read_pointer[0]_reg`` through ``place6046``, ``place6044`` and the standard grade's
   slew buffer ``eco_slew_buffer_111111`` (fanout 11, 146.1 ps) to ``head_record[44]_reg``; none of
   the new buffers is on it, and its launch and capture clocks arrive at 554.6 and 483.8 ps.
   Detailed routing of every net along the same guides had moved it by 15.6 ps.
2. The same session with the SLVT swaps after the detailed route, on an extraction made in the
   session before the database was written. A trial of the swaps on the first form's fast-grade
   database gave the same figures. Sign-off of both tops then failed LVS on the GDS (see GDS
   below) and routing on 15,123 ``Min_Area/M2`` markers and some 2,000 more at the standard grade,
   with as many at the fast grade, none of which the router had reported.
3. Repair and routing in sessions of their own, with a plain global route in the routing session;
   the extraction was still made before the database was written. It was not signed off, since
   its routed DEF held no minimum-area patches either (below).
4. The three sessions above.

The routed DEF of form 1 holds 37,761 minimum-area patches (``RECT`` in the routes), those of forms
2 and 3 none: the extraction orders each net's wire anew in the session, and a database written
after it has lost the router's patches. The routing session therefore writes the database before
it extracts, and the final session reads the extraction from SPEF.

.. list-table:: Slew repair, flow's reports (working build)
   :header-rows: 1

   * - Figure
     - Standard grade
     - Fast grade
   * - pins over 320 ps and over 290 ps on the reroute's extraction
     - 5, 15
     - 10, 20
   * - wires split (one buffer each), nets that lose their wires
     - 15, 30
     - 20, 40
   * - setup at SS before the repair
     - +7.5 ps
     - +2.3 ps
   * - form 1: setup at SS after routing, pins over 320 ps
     - +4.7 ps, 0
     - -13.3 ps, 0
   * - form 4: setup at SS after routing, endpoints under the margin
     - +4.7 ps, 3 (one class, ``u_dispatcher.returned`` to ``credit``)
     - +2.3 ps, 11 (four classes: returns to credits, the reset to returns, the head register path above at +12.1 ps, returns to a queue count)
   * - form 4: path cells swapped, registers swapped
     - 17, 0
     - 23, 0
   * - form 4: setup at SS, TT, FF
     - +23.4, +217.5, +308.7 ps
     - +17.1, +184.9, +265.0 ps
   * - form 4: hold at SS, TT, FF (both modes)
     - +19.3, +9.7, +2.2 ps
     - +25.7, +15.5, +8.7 ps
   * - form 4: pins over 320 ps, detailed-routing violations left
     - 0, 0
     - 0, 0
   * - form 4: minimum-area patches in the routed DEF
     - 37,866
     - 37,072

GDS
---

The sign-off of form 2 also failed its LVS check on the GDS's wires::

    fail gds/wires: 1 wires, vias or pins of the database are missing from the GDS: on M2 at 50.736 107.307 um
    fail gds/wires: 3 wires, vias or pins of the database are missing from the GDS: on M2 at 50.736 107.307 um, on M2 at 26.796 157.905 um, on M2 at 26.796 157.995 um

The GDS logs held one warning at each place, ``Joining path (or parts of it) because of short-edged
begin or end segments``. The reordered wires ended there with a stub of 3 nm whose end has no
extension (``VIA23 ( 50730 * ) ( 50733 * 0 )`` on net ``_05451_``); KLayout's DEF reader joins such
a stub to the segment before it and gives the joined path the stub's zero extension, so the GDS
lost the last 6 nm of that segment's own end extension. A DEF copy without such stubs cleared the
check (LVS passed at both grades), but the DEFs of form 4, written before any extraction, have none,
and the copy was dropped. The GDS rule now stops on any path that the reader joins (``! grep
"Joining path"`` on its log), which the logs of form 2 fail; the streams of form 4, of both tiles
and of release 1.1's tops join none.

Sign-off in the working build
-----------------------------

With the three sessions, both tops were run through ``signoff run --record --only frozen,placement,
routing,lvs,electrical,power,slack,constrained,exceptions,sdc,goals`` in the working build, which
renewed their rows in ``runs/signoff.csv`` (commit 08588ed). Every check run passed; goals stopped
on the bench figures, which that run does not measure. Frozen: 20 cells added at the standard grade
and 25 at the fast grade (the goal is at most 30), none removed, 3 moved; 15,919 and 14,617 nets
rerouted.

``make signoff``
----------------

``make signoff THREADS=8`` was run once in a fresh clone of commit 08588ed
(``scripts/signoff.sh`` at that commit), its build folder linked under ``/var/cache``. The folder
started empty at commit b581517, in which both tiles and the standard top were built first by the
same make targets and thread counts as ``scripts/signoff.sh`` uses (the standard tile at 8 threads
in 2,449 s, then the fast tile at 4 and the standard top at 8 side by side, 7,503 s); the flow's
inputs to those stages are the same at both commits. A start of the fast top there was stopped and
its folder removed before the pull. ``make signoff`` then found the three current and
built the rest: the patched sources, the fast top, both grades' load-hold ECOs and hand-off views,
the four sign-offs and every check of the project's own. Every one of its 45 steps passed, in 7,591 s (2 h 7 min).

.. list-table:: Steps of ``make signoff`` (scripts/signoff.sh at 08588ed)
   :header-rows: 1

   * - Branch
     - Steps
     - Result
     - Time (s)
   * - first
     - ``sources``, ``tile_build``, ``g1200_tile_build``, ``top_build`` (found current)
     - pass
     - 1, 0, 1, 1
   * - beside the rest
     - ``tile_signoff``, ``g1200_tile_signoff``
     - pass
     - 923, 1,075
   * - first
     - ``load_hold_sources`` (patched copy, cases, synthesis, push gates)
     - pass
     - 49
   * - standard grade
     - ``load_hold_build`` (edit, reroute, slew repair, routing, swaps, GDS, hand-off views)
     - pass
     - 3,536
   * - standard grade
     - ``top_signoff``, and beside it ``reset_x``, ``inside_watch``, ``fifo``, ``scan_tile``,
       ``scan_top``, ``slvt_tile``, ``slvt_top``, ``flat_timing``, ``skew``, ``idle_power``,
       ``ir_levels``, ``pin_alignment``, ``handoff``, floorplan and layout checks; then ``latency``
     - pass
     - 3,521; 2, 16, 1, 31, 22, 1, 6, 1,381, 2, 238, 496, 2, 57, 7, 2, 1, 15; 0
   * - fast grade
     - ``g1200_top_build`` (the fast top's ECO), ``g1200_load_hold_build``
     - pass
     - 639, 3,443
   * - fast grade
     - ``g1200_top_signoff``, and beside it ``g1200_scan_tile``, ``g1200_scan_top``, SLVT and layout
       of both levels, ``g1200_flat_timing`` (after the standard grade's, by the lock),
       ``g1200_skew``, ``g1200_idle_power``, ``g1200_ir_levels``, ``g1200_pin_alignment``,
       ``g1200_handoff``; then ``g1200_latency``
     - pass
     - 3,457; 31, 25, 2, 2, 6, 20, 2,020, 2, 205, 441, 2, 57; 1
   * - last
     - ``g1200_lef_tile``, ``g1200_lef_top``
     - pass
     - 0, 0

The four sign-offs (runs/release_1_2 keeps their summaries)::

    fdg_tile                 SIGNOFF PASS, 28 passed   setup +26.5 ps  hold +2.1 ps   25.0 mW   record 20 of 20
    fdg_tile_g1200           SIGNOFF PASS, 29 passed   setup +20.4 ps  hold +3.8 ps   26.6 mW   record 20 of 20
    fdg_top_load_hold        SIGNOFF PASS, 31 passed   setup +23.4 ps  hold +2.2 ps  453.6 mW   record 21 of 21
    fdg_top_g1200_load_hold  SIGNOFF PASS, 31 passed   setup +17.1 ps  hold +8.7 ps  480.4 mW   record 21 of 21

The tiles' figures are those of runs/15. At both tops the frozen check found 20 and 25 cells added,
none removed, 20 and 26 resized, 3 moved and 15,919 and 14,617 nets rerouted; electrical (slew at
most 320 ps at every pin), routing, LVS and DRC (0 violations in the 304 windows that sign-off
draws, 1,518 in the die; the drawn set is sign-off's) passed. Equivalence with the patched RTL's synthesis passed with the note that 15 of 13,371
compare points (``row_a_record[61]``, ``row_a_record[63]``, ``row_b_record[63]`` and 12 more) rest on
20,000 random cycles, not on a full proof. Power figures rest on the typical-only SRAM model and are
estimates. The clone's rerouted and final DEFs of both grades are byte for byte those of the working build
above, with the same splits, swaps and slacks in the flow's reports.

.. list-table:: The project's own checks of the ECO's tops (runs/release_1_2)
   :header-rows: 1

   * - Check
     - Standard grade
     - Fast grade
   * - flat timing, setup at SS, TT, FF (``func``)
     - +22.0, +216.6, +308.4 ps
     - +15.7, +184.0, +266.1 ps
   * - flat timing, hold at SS, TT, FF (``func``; ``shift`` the same at SS and FF)
     - +19.2, +9.8, +1.6 ps
     - +21.2, +9.8, +4.3 ps
   * - tile-to-tile setup (SS) and hold (FF)
     - +303.2 ps, +65.6 ps
     - +252.4 ps, +70.4 ps
   * - skew at SS, TT, FF (100 ps allowed)
     - 53.0, 41.1, 38.7 ps
     - 49.4, 38.0, 35.6 ps
   * - strobe latency, spread, words per line
     - 8 cycles, 0, 128
     - 8 cycles, 0, 128
   * - SLVT share of the top
     - 0.7% (133 of 20,187)
     - 6.7% (1,352 of 20,199)
   * - idle power ratio (estimate)
     - 2.79%: 13.2 mW of 471.6 mW
     - 2.76%: 13.9 mW of 502.5 mW
   * - static IR drop, tile, top, together
     - 0.67%, 0.89%, 1.56%
     - 0.71%, 0.95%, 1.66%

Four-state reset, the inside watchers, the coefficient FIFO, scan shift on both final netlists,
pin alignment, the floorplan and layout checks, both grades' hand-off views and stand-alone SDC,
and the fast grade's LEF against the standard grade's passed as well.

Not done
--------

- ``make signoff`` did not build the tiles and the standard top in its one call; they were built
  in the same clone by the same targets before it, at commit b581517 (above).
- The comment in ``flow/fdg_top/eco.tcl``, the standard grade's own ECO, gives a second detailed
  route in one session as the cause of lost minimum-area patches; the cause found here is an
  extraction before the database is written. The file is left as it stands, since a change to it
  builds the signed-off standard top again.
- The hold margin at FF of the standard grade's top is +2.2 ps in sign-off; the ECO's hold
  repair runs in the edit stage only, and the swaps after routing leave hold as routing left it.
