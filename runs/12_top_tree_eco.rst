Top clock tree by data flow, ECO in passes, west region at 54%
================================================================

This record follows the top's misses of runs/11 (hold down to -18.9 ps at FF, four slew misses,
the top's part of the skew at 59.9 to 65.1 ps) with four changes, and the top rebuilt from its
floorplan with them in the working build at ``THREADS=8``. The tile is that of runs/11,
unchanged.

Causes and fixes
----------------

- **Clock tree grouping.** The clock tree stage split the top's registers by position: every
  register east of the first tile's west edge was taken as a relay, so the relay trees of columns
  0 and 1 held 291 and 241 sinks, 524 of them dispatcher registers that the placer had spread into
  the spine and the first channels. The SRAM tap search put all eight SRAMs on one fourth-level
  net (21 loads over 114 um), whose leaves and SRAMs formed the late tail of the registers. The
  builder also hung single registers on upper-level buffers, some 30 ps early, and left one
  register 23 um from its leaf (the far flop of runs/10). The stage now finds the relays by
  connectivity (four a column, on their column's tap), gives the dispatcher's registers in the
  spine branches from the nearest tap, the west region's registers a tree of their own, and the
  SRAMs a hand-placed binary tree of seven buffers in their channel, one buffer to each facing
  pair. The west branches take their clock at the first column's tap, so that they hold the
  tiles' trunk stages and follow them across the corners; a branch fed from the root needed 20
  chain stages and came out 25 ps early at FF. Lone and far registers move to the nearest leaf,
  and the last two chain buffers of each branch are sized to close the gap left by whole stages.
- **ECO order.** The ECO repaired hold on clock nets that it had just retapped and that were not
  yet routed (runs/10). It now routes and extracts the retapped clock first, then runs passes of
  repairs on the extracted database, each routed and extracted again: slow loads split on their
  extracted slew on any net (the loads over the limit behind one buffer halfway to them), then
  ``repair_design``, hold in ``shift`` and ``func`` 10 ps past zero and setup 15 ps past zero. A
  pass follows while setup is negative, hold under 5 ps or a slew over 320 ps, up to three. Since
  every signal net is routed anew in each pass (incremental routing stops on DRT-1231), the worst
  setup path moved by 16 to 37 ps from the repair's estimate in a trial on the database of runs/11,
  a synchronous reset from the west region to the dispatcher's registers in the spine; hence the
  15 ps setup margin.
- **West region.** It was sized for all synthesized cells plus 3,495 planned buffers and came to
  50.1% placed. Placement keeps about 85% of the synthesized cell area there (in runs/11, 657 um2
  of relays and logic by the tiles and channel ports went east, and 159 um2 of buffers came in).
  Sized from that share it is 63.5 um wide; the die is 684.18 x 214.65 um (146,860 um2).
- **Crossing bound.** The core-to-fabric crossings (read pointer, acknowledge) are now bounded by
  one core_clk period, the launching one, so that a Gray-coded pointer settles before its next
  change is launched.

The run
-------

Floorplan and placement::

    floorplan: cells 2045 um2, 85% of them expected west, SRAMs 5618 um2, west region 63.50 um
    floorplan: die 684.180 x 214.650 um
    utilization: 54.0% of the west region, 63.50 um wide (standard cells and SRAMs)

ECO (``build/fdg_top/logs/7_eco.log``)::

    eco: 5 leaves of 65 moved
    eco: 0 far flops moved
    eco: core_clk_srams_row_0_buffer (2 SRAMs) on core_clk_srams_0_0, 5.5 ps from the registers' mean expected
    eco first: 22 wires split            (189 hold buffers, 20 resized)
    eco first: setup -9.7 ps, hold 7.8 ps, 1 pins over 320 ps of slew
    eco second: 1 wires split            (10 hold buffers, 17 resized)
    eco second: setup 15.0 ps, hold 9.4 ps, 0 pins over 320 ps of slew

.. list-table:: The top's figures by stage, flow's reports, extracted after routing (ps)
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold SS / FF
     - Top's part of the spread SS / TT / FF
     - Spread across the hierarchy SS / TT / FF
   * - runs/11, after the ECO
     - +3.2
     - -8.5 / -18.9
     - 62.4 / 59.9 / 65.1 (flat check)
     - 68.4 / 70.8 / 75.4 (flat check)
   * - Clock tree stage
     - +10.7
     - +21.2 / n/a
     - 20.0 (SS)
     - 39.2 (SS)
   * - Final stage, before the ECO
     - -16.4
     - +10.4 / -0.0
     - 34.7 / 31.0 / 31.7
     - 55.1 / 44.1 / 37.8
   * - Retapped clock routed
     - n/a
     - n/a
     - 33.7 (SS)
     - 54.3 (SS)
   * - After the ECO (two passes)
     - +15.0
     - +26.2 / +9.4 (TT +17.3)
     - 34.9 / 30.7 / 31.2
     - 55.7 / 44.5 / 38.1
   * - Routed again in its own session (the new last stage)
     - +14.9
     - +25.9 / +9.5 (TT +17.3)
     - 38.7 / 30.9 / 31.4 (flat check)
     - 51.3 / 39.8 / 34.8 (flat check)

The ECO took 67 minutes at eight threads: three detailed routes of every signal net (23, 18 and
16 minutes), with a rebuild of the chain below it running beside it at low priority.

Routing in one session
----------------------

Sign-off on the ECO's database failed its routing check although the router had reported no
violation after each of its three detailed routes::

    FAIL  routing      5 of 18 items passed, 357 s
            fail rules/Min_Area/M2: 15087 ... fail rules/Corner_Spacing/M3: 1599 ... (21,083 markers)
    FAIL  lvs          6 of 7 items passed, 466 s
            fail gds/wires: 2 wires, vias or pins of the database are missing from the GDS:
            on M2 at 104.874 105.615 um, on M2 at 50.736 107.307 um

The trial of the passes on the database of runs/11 (three routes in one session as well) gave the
same picture in ``signoff run --only routing``: 21,456 markers, 15,634 of them M2 minimum area.
The same database routed again, every net globally and in detail, in a session of its own gave a
routing check that passes (6 of 6 items, 176 s) and the same slacks within 0.1 ps::

    eco route: 0 violations after detailed routing
    func routed setup ss: worst 14.913515    hold ff: worst 9.452217    shift hold ff: worst 9.452217
    0 pins over 320 ps

So a detailed route after the first in one session leaves the minimum-area patches out, and the
flow now ends the ECO with a stage of its own (``eco_route.tcl``) that routes the repaired
database afresh. The routes inside the ECO stay, since their extraction is what each pass
repairs on, and that extraction matched the fresh route's. The two LVS misses were 3 nm M2 end
segments without extension, which KLayout's DEF reader joined into the segment before them and so
lost 6 nm of that segment's end extension; the fresh route has none (no joining warning while
streaming).

The stage's database in the working build is the output of those same commands, run by hand
before the stage was written, placed as the stage's output; the repaired database is the ECO's.
``make signoff`` in a fresh clone will run both stages.

Setup classes
-------------

The worst 50 endpoints at SS after the ECO (``find_timing_paths``, extracted, derated) fall into
five classes, all in the dispatcher's neighbourhood:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints of the 50
     - Worst (ps)
   * - record buffer landing register to dispatcher queue B
     - 19
     - +15.0
   * - dispatcher return to credit counters
     - 11
     - +15.3
   * - queue B read to credit counters
     - 5
     - +22.6
   * - return to the row A record register
     - 12
     - +28.2
   * - credit to the sequencer's turn count
     - 3
     - +27.5

In runs/11 the first two were the synchronous reset to the return registers in the spine (+3.2
and +7.1 ps) and the return to credit and row A record paths (+11.8 to +40 ps). No class
dominates so far that a placement or pipeline change stands out; the margin came from the ECO's
setup repair.

Mishaps and what was not run
----------------------------

Two make calls in the working build left out ``TOP_TILE_VIEWS=routed``. The first floorplanned,
placed and built the tree of the top again with the placed tile's views and was stopped in
routing, after the correct chain had written its final stage. The ECO was then run by its own
command on that final stage, and the chain below it was rebuilt with the routed views at eight
threads beside it: its final netlist and DEF are byte for byte those that the ECO read. The
second call was stopped in the floorplan before it wrote a database. The fingerprints of the
floorplan and placement were written again with the routed views and the databases' dates put
back in order. ``flow/fdg_top/top.mk`` now takes the routed views whenever they exist and no
choice is given.

Sign-off and checks
-------------------

``signoff run signoff/fdg_top.toml --record -j 8`` on the routed-again database, with only the
skew share in the pending list::

    PASS  slack        36 of 36 items passed       PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed         PASS  lvs          7 of 7 items passed
    PASS  drc, ir, crossings, mutants, gatesim, goals and the rest
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: setup_slack_ns=0.014914 hold_slack_ns=0.009452 power_mw=453.57 die_area_um2=1.4686e+05 wire_length_um=3.8326e+05
    SIGNOFF PASS fdg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing (runs/flat/verdict.txt, ``make flat-timing``, which now fails on any negative
slack)::

    run         setup_ps   hold_ps tile_setup_ps tile_hold_ps  result
    func_ss         13.5      21.2        307.5        157.6  pass
    func_tt        209.6       9.8        470.7        102.1  pass
    func_ff        305.9       2.7        560.9         70.2  pass
    shift_ss      6402.9      21.2       9418.7        157.6  pass
    shift_ff      6722.9       2.7       9672.1         70.2  pass

The skew check passes (51.3, 39.8 and 34.8 ps against 100 ps); the top's part is 38.7 ps at SS,
3.7 ps over its share, and 30.9 and 31.4 ps at TT and FF (runs/flat/check_skew.txt). Its late
end is the west region's registers at SS; the tiles' clock pins spread by 19 ps over the trunk
after routing, against 2.4 ps at the clock tree stage. Hold inside the tiles' boundary reads
6.8 ps worse at FF in flat timing (+2.7 ps) than on the top alone (+9.5 ps), within the ECO's
10 ps margin. ``make check-handoff`` and ``make check-handoff-sdc`` pass on the hand-off views
of this database (outline 684.180 x 214.650 um, 146,859 um2; core_clk insertion 495.8 to
560.3 ps at SS and 311.5 to 355.2 ps at FF; the stand-alone SDC gives every port's slack within
0.000 ps). The scan shift, four-state reset, SLVT share and tile pin alignment checks pass.

This is not a ``make signoff`` from a fresh clone with an empty build folder; that run, with
the new last routing stage run from the ECO's own output, is still to be made.
