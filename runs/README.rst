Runs
====

Each row is one run that decided something. Figures are setup and hold worst slack with the
constraints' derates and uncertainty, with ideal clocks before the clock tree and extracted
parasitics after routing. Overflow is global routing's, DRC the router's and the deck's.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - ``LINES``
     - Stage reached
     - WNS SS (ps)
     - TNS SS (ps)
     - Hold FF (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - First synthesis and the choice of LINES
     - ``fdg_tile``
     - 8 and 9
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,846 and 3,087
   * - Tile placement
     - ``fdg_tile``
     - 8
     - detailed placement
     - +134.7
     - 0
     - -25.2
     - not routed
     - not routed
     - 3,326
   * - Tile placement
     - ``fdg_tile``
     - 9
     - detailed placement
     - +112.0
     - 0
     - -25.1
     - not routed
     - not routed
     - 3,738
   * - Top placement
     - ``fdg_top``
     - 8
     - detailed placement
     - +80.4
     - 0
     - -18.5
     - not routed
     - not routed
     - 105,813 (macros included)
   * - Top placement
     - ``fdg_top``
     - 9
     - detailed placement
     - +70.2
     - 0
     - -12.9
     - not routed
     - not routed
     - 114,397 (macros included)

   * - Tile clock tree, routing and sign-off
     - ``fdg_tile``
     - 9
     - routed, extracted, full sign-off
     - +22.3
     - 0
     - -6.4 (func), -12.8 (shift)
     - 0
     - 0
     - 4,170
   * - Tile hold ECO and sign-off
     - ``fdg_tile``
     - 9
     - ECO on the routed database, SIGNOFF PASS
     - +22.5
     - 0
     - +1.4
     - 0
     - 0
     - 4,179
   * - Top clock tree and routing
     - ``fdg_top``
     - 9
     - detailed route
     - +0.5
     - 0
     - +5.0
     - 0
     - 0
     - 133,559 (macros and fill included)

   * - Tile rebuilt with gated clocks timed in shift, hold ECO, sign-off
     - ``fdg_tile``
     - 9
     - ECO on the routed database, SIGNOFF PASS
     - +26.5
     - 0
     - +2.1
     - 0
     - 0
     - 4,178
   * - Top ECO and first full sign-off
     - ``fdg_top``
     - 9
     - ECO on the routed database, SIGNOFF FAIL (7 checks)
     - +7.3
     - 0
     - +10.0
     - 0
     - 0 router, 80 deck markers in 304 windows
     - 133,559 (macros and fill included)
   * - Top rebuilt with those fixes, sign-off
     - ``fdg_top``
     - 9
     - ECO on the routed database, SIGNOFF FAIL (routing, electrical)
     - +8.8
     - 0
     - +9.9
     - 0
     - 0 router, 3 M6 spacing in sign-off's check, deck clean in 304 windows
     - 133,571 (macros and fill included)
   * - Top ECO with the previous tile views (trial, runs/10)
     - ``fdg_top``
     - 9
     - ECO on the routed database, ``signoff run --only routing``
     - +5.8
     - 0
     - +0.4
     - 0
     - 0 router, no marker in sign-off's routing check
     - not recorded
   * - ``make signoff`` in a fresh clone (runs/11)
     - ``fdg_tile`` and ``fdg_top``
     - 9
     - both levels, full sign-off: tile SIGNOFF PASS, top SIGNOFF FAIL (slack, record)
     - tile +26.5, top +3.2
     - 0
     - tile +2.1, top -18.9
     - 0
     - 0 router, deck clean in 304 windows
     - 133,571 (macros and fill included)
   * - Top with the clock tree by data flow and the ECO in passes (runs/12)
     - ``fdg_top``
     - 9
     - ECO on the routed database; sign-off stopped after routing, LVS and design failed
     - +15.0 (flat +13.8)
     - 0
     - +9.4 (flat +2.7)
     - 0
     - 0 router, 21,083 in sign-off's routing check
     - 132,443 (macros and fill included)
   * - ``make signoff`` in a fresh clone, the release run (runs/13)
     - ``fdg_tile`` and ``fdg_top``
     - 9
     - both levels, full sign-off: SIGNOFF PASS at both, record check passing
     - tile +26.5, top +14.9 (flat +13.5)
     - 0
     - tile +2.1, top +9.5 (flat +2.7)
     - 0
     - 0 router; sign-off's drc passes in 36 (tile) and 304 (top) windows
     - 132,443 (macros and fill included)

   * - Fast grade, timing ECO at 833.3 ps (runs/14)
     - ``fdg_tile_g1200`` and ``fdg_top_g1200``
     - 9
     - ECO on the release 1.0 databases in the working build, full sign-off: tile SIGNOFF PASS with
       the record check passing, top SIGNOFF PASS with the record check passing
     - tile +20.4, top +20.0 (flat +18.5)
     - 0
     - tile +3.8, top +10.1 (flat +4.4)
     - 0
     - 0 router; sign-off's drc passes
     - 132,443 (macros and fill included)
   * - ``make signoff`` of both grades in a fresh clone, the release run of 1.1 (runs/15)
     - ``fdg_tile``, ``fdg_top``, ``fdg_tile_g1200``, ``fdg_top_g1200``
     - 9
     - both grades, full sign-off: SIGNOFF PASS for all four, record check passing; netlists and
       DEF the same as runs/13 and runs/14
     - standard tile +26.5, top +14.9; fast tile +20.4, top +20.0 (flat +13.5, +18.5)
     - 0
     - standard tile +2.1, top +9.5; fast tile +3.8, top +10.1 (flat +2.7, +4.4)
     - 0
     - 0 router; sign-off's drc passes in 36 (tile) and 304 (top) windows
     - 132,443 (macros and fill included)

   * - Load-hold ECO, touched nets routed with the rest held (runs/16)
     - ``fdg_top_load_hold``, ``fdg_top_g1200_load_hold``
     - 9
     - edit and held routing of both grades' tops; sign-off FAIL: 16 routing violations against
       held wires, and eight checks stopped on cells named as nets
     - standard +14.9, fast +20.0 (flow)
     - 0
     - standard +9.4, fast +10.1 (flow)
     - 0
     - 16 in sign-off's routing check at each grade
     - 132,443 (macros and fill included, as below)
   * - Load-hold ECO, every signal net routed again (runs/16)
     - ``fdg_top_load_hold``, ``fdg_top_g1200_load_hold``
     - 9
     - edit and full reroute of both grades' tops, full sign-off: SIGNOFF FAIL at both, electrical
       (slew) alone, listed in signoff/pending; tiles SIGNOFF PASS again
     - standard +7.5, fast +2.3 (flat +6.0, +2.3)
     - 0
     - standard +1.5, fast +8.9 (flat +0.9, +4.3)
     - 0
     - 0 router; slew over 320 ps on 5 and 10 input pins
     - 132,443 (macros and fill included)
   * - Load-hold ECO, slew repair in one session with SLVT swaps on its own extraction (runs/17)
     - ``fdg_top_load_hold``, ``fdg_top_g1200_load_hold``
     - 9
     - repair, routing and swaps of both grades' tops in the working build; sign-off FAIL: routing
       (15,123 ``Min_Area/M2`` markers at the standard grade, patches lost to the extraction's
       reorder of the wires) and LVS (3 nm end stubs that KLayout's DEF reader joined)
     - standard +19.2, fast +17.5 (flow)
     - 0
     - standard +1.7, fast +8.4 (flow)
     - 0
     - 0 router; sign-off's routing check failed at both grades
     - 132,443 (macros and fill included)
   * - ``make signoff`` of both grades with the load-hold ECO in a fresh clone, the release run of 1.2 (runs/17)
     - ``fdg_tile``, ``fdg_tile_g1200``, ``fdg_top_load_hold``, ``fdg_top_g1200_load_hold``
     - 9
     - both grades, full sign-off: SIGNOFF PASS for all four, record check passing; 45 steps passing
     - standard top +23.4, fast top +17.1 (flat +22.0, +15.7); tiles as runs/15
     - 0
     - standard top +2.2, fast top +8.7 (flat +1.6, +4.3); tiles as runs/15
     - 0
     - 0 router; sign-off's drc passes in 36 (tile) and 304 (top) windows
     - 132,443 (macros and fill included)

The records are 01_first_synthesis.rst to 17_load_hold_signoff.rst. The pictures
fdg_tile_place.png, fdg_top_place.png and fdg_top_route.png are the flow's pictures (``make
tile-picture``, ``make top-picture``, and ``build/fdg_top/7_eco.png`` from ``make top-eco``), reduced
with ImageMagick (``convert -resize 1600x -colors 64``), and fdg_tile_route.png, the routed tile
with its cells coloured by unit, is drawn at its size by ``make tile-route-picture``. The
route pictures of both levels are from runs/13. fdg_top_congestion.png is ``make top-congestion-picture`` (runs/10),
reduced in the same way. fdg_top_g1200_route.png is the fast grade's routed top
(``build/g1200/fdg_top/7_eco.png`` from ``make g1200-top``), reduced in the same way; runs/g1200
holds the fast grade's flat timing and check reports, and runs/flat and runs/checks the
standard grade's, as written again by runs/15 (the same figures as runs/13 and runs/14, with the
run times of runs/15). runs/load_hold holds the load-hold ECO's flat timing, skew and check reports and its
sign-off summaries of runs/16, and runs/release_1_2 those of runs/17, the release run of 1.2;
fdg_top_load_hold_route.png is the standard grade's top after the ECO of runs/17
(``build/load_hold/fdg_top/7_eco.png`` from ``make load-hold``), reduced in the same way.
