Load-hold ECO on both grades
============================

A transmit of one line (channel 0, line 8) sent with its load end, and the next transmit's origin
and first segment (channel 64, line 0) sent right behind it, gave the next transmit's curve on
channel 64 at every strobe of the first transmit and no word at its own first strobe (review row
L1). The dispatcher went on sending records behind a load end while that load end counted, and a
load turn takes whatever heads an engine FIFO when its stream's state allows. The last counted
record was taken at slot 16, at the end of a turn, so the next load turn was issued before that pop
had returned; it took the next transmit's origin, and the turn after it the first segment.

Mend and test
-------------

Segment and origin records now wait at the decode stage while a load end counts, and after the load
is complete until the load turn then in progress has ended (``load_hold`` in the dispatcher, with
``load_turn_busy`` from the sequencer), so load turns take only the records ahead of the load end.
``rtl/`` stays frozen: ``eco/load_hold.patch`` changes the dispatcher, the sequencer, the top, the
reference model, the case generator and the testbench's case folder, and ``make
load-hold-sources`` applies it to ``build/load_hold/src``, where the patched model writes the case
``loadhold``. The case holds the eight records above with the first transmit's 64 strobes, twenty
seeded pairs of small loads (5 to 9 lines on one row) with the next transmit on the other row right
behind, and eight rounds in which a ready-low window fails if the hold ends with the counting flag
alone (the load turn in flight then takes the next origin, and ``status_ready`` rises a turn early).
Regenerated with the patched model, every other case's files are byte for byte as they were.

.. list-table:: ``signoff run --only bench`` on the top's RTL
   :header-rows: 1

   * - RTL
     - ``loadhold``
     - Other runs
   * - frozen (``rtl/``)
     - fails: ``cycle 131 channel 64: ch_valid 1, expected 0 (strobe 0 line 0)``
     - pass
   * - hold on the counting flag alone
     - fails: ``status_ready high at core cycle 55898 where it must stay low``
     - pass
   * - patched (``build/load_hold/src``)
     - passes
     - pass

Coverage and mutants of ``fdg_top_load_hold`` (``--only lock,design,bench,coverage,mutants``)
passed with the one survivor of earlier runs, top mutant 20 (``credit_full`` at a credit of 5).

The ECO's edit
--------------

``scripts/load_hold_nets.py`` found, by simulating the frozen synthesized netlist on random register
states, the three gates that drive a push or its inverse: ``_16842_`` (AND4, row A's push),
``_16612_`` (OR3, row A's inverse) and ``_16616_`` (OR4, row B's inverse, whose inverter gives row B's
push). On the synthesized netlist of the patched RTL it fails, since no net there carries the old
push. ``flow/fdg_top/load_hold_eco.tcl`` swapped each for its wider twin with the hold term on the
new input, and added five cells for the hold term, on each grade's routed top.

The first run of the standard grade estimated no loss after the edit and read +5.2 ps at SS once
routed: row B's inverse push took 89.0 ps as an OR5x1 against 79.5 ps as an OR4x1, and the nets of
the replaced gate had lost their parasitics with the old cell. The edit stage now reads the start's
extraction again (6.2 ps on that path) and swaps a wider twin that leaves its path under the lower
of the grade's repair margin and the start's worst slack to its SLVT twin; ``_16616_`` became
OR5x1 SLVT and the estimate returned to the start's +14.9 ps. An earlier form of that rule, with the
margin alone, swapped eight cells of the start's own worst path (returns to credits, +14.9 ps), which
the hold does not need, and was dropped.

Routing
-------

The touched nets (25, and one released held net) were first routed with every other net held as
special wiring, as in the fast grade's ECO. Both configurations then failed sign-off:

- rtl, structure, crossings, equiv, frozen, power, ir and gatesim stopped in Yosys: the hold term's
  cells had the names of their output nets (``Cannot add cell `\eco_load_hold' because a signal with
  the same name was already created``). The cells are now ``eco_load_hold_gate_*``.
- routing found 16 violations at both grades, between the rerouted register nets near the spine and
  held nets, the clock spine net among them::

      Corner Spacing/M2: _00005_ and _06070_ at 82.561 106.281 um
      Lef58EolKeepOut/M4: _00005_ and clknet_2_1_0_core_clk_spine_0 at 70.494 106.368 um
      Lef58SpacingEndOfLine/M5: _00004_ and clknet_2_1_0_core_clk_spine_0 at 70.572 106.315 um

The router keeps its spacing to special wiring but not these rules. The detailed router's own rule
check on the spliced DEF found the same 16. Releasing every held net that such a violation named
and routing again did not converge:

.. list-table:: Violations on routed nets after each held round (detailed router's rule check)
   :header-rows: 1

   * - Round
     - Standard grade
     - Fast grade
   * - 1
     - 16 (8 held nets released)
     - 16 (8)
   * - 2
     - 14 (10)
     - 14 (10)
   * - 3
     - 10 (6)
     - 9 (5)
   * - 4
     - 17 (14)
     - 18 (11)

The ECO now routes every signal net again, as the standard grade's own ECO ends
(``flow/fdg_top/load_hold_route.tcl``). Its first form ran a global route on the edited database
and found only 52 guides on the fast grade (102 um of wire), since the global router leaves nets
with wires alone and the standard grade's database carried the guides of its own routing session;
wires and guides are now removed first. Both grades then routed with no violation in 14 to 15
minutes at 8 threads (1,156 s and 1,147 s with fill and the final views).

.. list-table:: Each grade's top before and after the ECO (flow's reports, SS and FF)
   :header-rows: 1

   * - Figure
     - Standard, start
     - Standard, ECO
     - Fast, start
     - Fast, ECO
   * - setup at SS
     - +14.9 ps
     - +7.5 ps
     - +20.0 ps
     - +2.3 ps
   * - hold at FF
     - +9.5 ps
     - +1.5 ps
     - +10.1 ps
     - +8.7 ps
   * - ``core_clk`` spread across the hierarchy
     - 55.9 ps
     - 60.7 ps
     - 55.9 ps
     - 57.3 ps
   * - input pins over the 320 ps slew limit
     - 0
     - 5, at most 346 ps
     - 0
     - 10, at most 575 ps

The new global routes took the long nets to the west edge, which the standard grade's ECO had split
for slew (``eco_slew_buffer_*``) on its own routes, along other tracks, and a few of their loads
now miss the slew limit: ``output9998/A`` at 575 ps and ``output9997/A`` at 568 ps in the fast
grade, ``wire11014/A`` at 346 ps in the standard grade. Setup and hold margins fell as well, to a
few ps.

Sign-off and checks
-------------------

Each configuration was run with ``--record``, its first run, which wrote its figures to
``runs/signoff.csv``::

    fdg_tile                 SIGNOFF PASS, 28 passed   setup +26.5 ps  hold +2.1 ps   25.0 mW   record 20 of 20
    fdg_tile_g1200           SIGNOFF PASS, 29 passed   setup +20.4 ps  hold +3.8 ps   26.6 mW   record 20 of 20
    fdg_top_load_hold        SIGNOFF FAIL, 29 passed, failed: electrical   setup +7.5 ps  hold +1.5 ps   453.6 mW
    fdg_top_g1200_load_hold  SIGNOFF FAIL, 29 passed, failed: electrical   setup +2.3 ps  hold +8.9 ps   480.4 mW

Both tops failed on slew alone::

    fail slew/func/SS: 5 pins over; worst wire11014/A 0.3465 ns (at most 0.32), wire10883/A 0.3382 ns (at most 0.32)
    fail slew/func/SS: 10 pins over; worst output9998/A 0.5751 ns (at most 0.32), output9997/A 0.5683 ns (at most 0.32)

Equivalence with the patched RTL's synthesis, the RTL check, gate-level simulation, crossings,
routing, DRC (0 violations in the 304 windows that sign-off draws), LVS, IR, mutants, levels and
the goals passed at both grades. The frozen check passed with 5 cells added, 3 resized, 3 moved,
none removed, and 15,906 (standard) and 14,640 (fast) nets rerouted. The slew misses stand in
``signoff/pending``; with them listed, ``--only electrical`` gives SIGNOFF OPEN. Power figures
rest on the typical-only SRAM model and are estimates.

Every check of the project's own passed on the ECO's tops at both grades, run as
``scripts/signoff.sh`` runs them: four-state reset, the inside watchers and the coefficient FIFO on
the patched RTL, scan shift on both final netlists, strobe latency (8 cycles, 128 words a line),
SLVT share (top 0.6% and 6.6%), flat timing in every mode and corner, skew, idle power, IR drop
(top 0.89% and 0.95%), pin alignment, the floorplan and layout checks, the hand-off views and
stand-alone SDC, and the fast grade's LEF against the standard grade's.

.. list-table:: Flat timing of the ECO's tops (runs/load_hold, ps)
   :header-rows: 1

   * - Run
     - Standard setup
     - Standard hold
     - Fast setup
     - Fast hold
   * - ``func`` SS
     - +6.0
     - +18.5
     - +2.3
     - +21.2
   * - ``func`` TT
     - +199.9
     - +9.0
     - +170.3
     - +9.8
   * - ``func`` FF
     - +304.0
     - +0.9
     - +261.4
     - +4.3

Skew over every register and SRAM clock pin was 53.1, 41.5 and 39.0 ps at SS, TT and FF in the
standard grade and 49.9, 38.1 and 35.7 ps in the fast grade (100 ps allowed).

Not done
--------

- No slew repair was run on the rerouted tops. The next step is a repair stage on the routed
  database that splits the slow wires, as ``split_slow_wires`` does in the standard grade's ECO,
  with the split nets routed against every other net as regular wiring.
- ``make signoff`` was not run in one piece in a fresh clone. After the machine was replaced, the
  build folder started empty and the steps ran in the working build in the order of
  ``scripts/signoff.sh``: the tile and the frozen top at commit b914a29, whose flow scripts are
  those of the later commits, then the ECO and its sign-off at commit 0494f95.
- The tile's configurations were run again on the rebuilt tile: ``fdg_tile`` SIGNOFF PASS, 28
  checks, and ``fdg_tile_g1200`` SIGNOFF PASS, 29 checks, the record check passing 20 of 20 at both,
  with the figures of runs/15.
