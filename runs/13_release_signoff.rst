Release run: make signoff in a fresh clone
==========================================

``make signoff THREADS=8`` was run once, uninterrupted, in a fresh clone of commit a332b3e with an
empty build folder linked under ``/var/cache``. It built both levels from RTL to GDS, the ECO stages
and the hand-off views, ran ``signoff`` on each level and then every check of the project's own.
Every step passed. The hand-off check and the stand-alone SDC check, which that commit's
``make signoff`` did not yet call, were then run by their make targets (``make check-handoff``,
``make THREADS=4 check-handoff-sdc``) in the same clone and build, and passed; later commits call
them from ``make signoff``.

The tile's final netlist and routed DEF are byte for byte those of runs/11, and the top's those
of runs/12, whose last routing stage had been run by hand in the working build: the scripted
stage, run here from the ECO's own output, gave the same DEF and netlist. The records of runs/10
to runs/12 give the causes and fixes of each class of miss behind this result.

.. list-table:: Steps of ``make signoff`` (scripts/signoff.sh at a332b3e)
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``tile_build`` (synthesis to GDS, hold ECO, routed views, picture)
     - built
     - 2,523
   * - ``tile_signoff``
     - SIGNOFF PASS, 28 checks, record 20 of 20
     - 591
   * - ``top_build`` (floorplan to ECO, routing again, GDS, hand-off views)
     - built
     - 9,142
   * - ``top_signoff``
     - SIGNOFF PASS, 30 checks, record 21 of 21
     - 2,476
   * - ``reset_x``, ``inside_watch``, ``scan``, ``latency``, ``slvt``
     - pass
     - 3, 15, 64, 0, 8
   * - ``flat_timing``, ``skew``
     - pass
     - 955, 2
   * - ``idle_power``, ``ir_levels``
     - pass, 2.79%; pass, 1.56%
     - 205, 524
   * - ``pin_alignment``, floorplan and layout checks of both levels
     - pass
     - 4, 23, 3, 5, 26
   * - total
     - 18 passed, 0 failed
     - 16,569 (4 h 36 min)

Sign-off
--------

Tile (``signoff run signoff/fdg_tile.toml -j 8``)::

    PASS  slack        30 of 30 items passed       PASS  electrical   13 of 13 items passed
    PASS  drc (36 of 70 windows), lvs, routing, ir, power, gatesim, mutants, record and the rest
    figures: setup_slack_ns=0.026473 hold_slack_ns=0.002077 power_mw=25.009 die_area_um2=6641.4
             cell_area_um2=4177.6 wire_length_um=81877
    SIGNOFF PASS fdg_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top (``signoff run signoff/fdg_top.toml -j 8``)::

    PASS  slack        36 of 36 items passed       PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed         PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed (304 of 1518 windows, 2,468 s)
    PASS  crossings, macros, levels, ir, power, gatesim, mutants, goals and the rest
    PASS  record       21 of 21 items passed
    figures: setup_slack_ns=0.014914 hold_slack_ns=0.009452 power_mw=453.57 die_area_um2=1.4686e+05
             cell_area_um2=2818.5 wire_length_um=3.8326e+05
    SIGNOFF PASS fdg_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The surviving mutants are those of earlier runs: tile mutant 91 (``output_busy`` stuck at 1) and
top mutant 20 (``credit_full`` at a credit of 5); ``make check-inside-watch`` fails on the first
and holds every credit at 4 or below.

Flat timing and skew
--------------------

Both final netlists, each tile's parasitics read under its instance (runs/flat/verdict.txt)::

    run         setup_ps   hold_ps tile_setup_ps tile_hold_ps  result
    func_ss         13.5      21.2        307.5        157.6  pass
    func_tt        209.6       9.8        470.7        102.1  pass
    func_ff        305.9       2.7        560.9         70.2  pass
    shift_ss      6402.9      21.2       9418.7        157.6  pass
    shift_ff      6722.9       2.7       9672.1         70.2  pass

The skew check (runs/flat/check_skew.txt) gives 51.3, 39.8 and 34.8 ps at SS, TT and FF against
100 ps, with the tile's part at 24.4, 20.5 and 18.7 ps, the top's at 38.7, 30.9 and 31.4 ps and the
drift at most 8.2 ps, all within the specification's revised split (30, 45 and 25 ps).

Worst setup paths of the top at SS in the final stage's report
(``build/fdg_top/reports/7_eco_setup_ss.rpt``, extracted, derated), the classes of runs/12
(Setup classes)::

    u_dispatcher.returned[1]_reg         -> u_dispatcher.credit[16][2]_reg    core_clk   +14.9
    u_record_buffer.landing_read[1]_reg  -> u_dispatcher.queue_b[3][53]_reg   core_clk   +15.0
    u_record_buffer.landing_read[1]_reg  -> u_dispatcher.queue_b[3][34]_reg   core_clk   +16.4
    pkt_valid                            -> u_cdc_fifo.beat_record[53]_reg    fabric_clk +234.8
    u_cdc_fifo.entry[1][60]_reg          -> head_stop_reg                     max_delay  +442.6

The routed top's picture is runs/fdg_top_route.png, from this run's ``build/fdg_top/7_eco.png``.

Hand-off
--------

``make check-handoff`` on the views of this run::

    outline 684.180 x 214.650 um, 146859 um2 (goal 151000 um2), GDS outline and boundary the same
    GDS cells without layout: fakeram_256x64 (8 placements)
    SS core_clk insertion from the Liberty (ps): min rise 495.83954 fall 509.66708, max rise 560.26172 fall 583.16882
    FF core_clk insertion from the Liberty (ps): min rise 311.53387 fall 323.95377, max rise 355.16364 fall 375.69962
    port slack on the Liberty with the interface's budgets, chip clocks at the mean rise insertion (ps)
      ports               SS setup   SS hold  FF setup   FF hold
      strobe                 284.4     122.9     372.9      51.4
      pkt_valid,pkt_data     283.8      33.0     358.1      14.3
      ch_delay               331.9     142.5     434.7      66.4

``make check-handoff-sdc``: 2,839 ports in each mode, largest slack difference 0.000 ps between
the stand-alone constraints and the project's; the worst port slacks are in the integration
notes (Constraints).

The two hand-off checks were each run once on a bad copy of the views (``CHECKED_VIEWS`` naming
a copy under ``/tmp``) and failed with exit status 2; the same targets on the views of this run
were then run again and passed:

- ``make check-handoff`` with ``ch_delay[0]``'s pin moved in the LEF to the west edge
  (``RECT 0 120 0.2 120.024``)::

      FAIL ch_delay[0]: at 0.000 120.000 on edge west, the interface gives north

- ``make check-handoff-sdc`` with ``ch_delay[0]``'s output delay raised from 320 to 330 ps in the
  stand-alone ``func`` constraints::

      ch_delay[0]: setup slack 358.296 ps, 368.296 ps with the project's constraints
      func: 2839 ports, largest slack difference 10.000 ps

What was not run
----------------

The drc check of the top ran on 304 of the die's 1,518 windows, as sign-off draws them. No run
with another thread count was made.
