make signoff in a fresh clone
=============================

``make signoff THREADS=8`` was run in a fresh clone of the repository with an empty build folder
linked under ``/var/cache``. The first invocation, at commit b1446ce, built and signed off the tile
(``tile_build`` 1,805 s, ``tile_signoff`` 434 s, SIGNOFF PASS); its netlists are the same, byte for
byte, as those of the working build. The run was stopped twice in the top's back end while the
flow was being fixed (runs/10) and started again with ``make signoff``: once at c69b251, when the
tile's views gained the input slew limits and were written again, and once at ae20b8c. The last
invocation found the tile up to date, signed it off again (393 s, SIGNOFF PASS, the same figures)
and built the top from its floorplan: the make of ``make signoff`` itself had written the top's
floorplan fingerprint with the placed tile's views, so every ``make signoff`` floorplanned the top
again. Commit 85fda3c fixes that parse, and was taken into the clone while the top's back end ran;
it changes no stage.

.. list-table:: Steps of the last invocation
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``tile_build``, ``tile_signoff``
     - up to date; SIGNOFF PASS, 27 checks
     - 0, 393
   * - ``top_build`` (floorplan to ECO, GDS, hand-off views)
     - built
     - 4,196
   * - ``top_signoff``
     - **SIGNOFF FAIL**: 27 passed; failed slack and record; electrical open
     - 2,055
   * - ``reset_x``, ``scan``, ``latency``, ``slvt``
     - pass
     - 1, 40, 1, 5
   * - ``flat_timing``, ``skew``
     - pass (the check runs the timing; the hold misses are the top's, below)
     - 763, 1
   * - ``idle_power``, ``ir_levels``
     - pass, 2.78%; pass, 1.55%
     - 177, 495
   * - floorplan and layout checks of both levels
     - pass
     - 31

Sign-off of the top::

    FAIL  slack        hold/func/FF: -0.01891 ns, u_dispatcher.queue_a[1][39]_reg/QN to
                       u_record_buffer.write_pointer[2]_reg/SI; 12 of 8016 endpoints miss
                       (5 at SS, 7 at TT; the same in shift)
    OPEN  electrical   slew/func/SS: 4 pins over; worst output9839/A 0.4268 ns, place7081/A 0.4003 ns
    FAIL  record       cell_area_um2, hold_slack_ns and wire_length_um differ from the record of runs/09
    PASS  routing, drc (304 sampled windows), lvs, crossings, rtl, equiv, macros, ir, power and the rest
    figures: setup_slack_ns=0.003198 hold_slack_ns=-0.01891 power_mw=453.52 wire_length_um=3.9408e+05

The causes of the hold and slew misses are in runs/10. ``signoff run signoff/fdg_top.toml
--record -j 4`` was then run in the clone on the same database and wrote its figures to
runs/signoff.csv; they are the same as above, and that run's verdict was SIGNOFF FAIL with 27
checks passed, slack failed and electrical open (its pending list did not yet hold the hold
row).

Flat timing (both final netlists, each tile's SPEF under its instance; summaries in runs/flat/):

.. list-table:: Flat timing (ps)
   :header-rows: 1

   * - Run
     - Setup
     - Hold
     - Tile to tile setup
     - Tile to tile hold
     - Skew
   * - func SS
     - +1.5
     - -8.5 (5 endpoints)
     - +303.1
     - +153.9
     - 68.4
   * - func TT
     - +186.2
     - -14.4 (7)
     - +466.5
     - +98.6
     - 70.8
   * - func FF
     - +267.8
     - -18.9 (12)
     - +557.1
     - +66.8
     - 75.4
   * - shift SS
     - +6,438.1
     - -8.5 (5)
     - +9,414.3
     - +153.9
     -
   * - shift FF
     - +6,754.5
     - -18.9 (12)
     - +9,668.3
     - +66.8
     -

Skew is within 100 ps at every corner. The tile's part is 24.4, 20.5 and 18.7 ps; the top's part
is 62.4, 59.9 and 65.1 ps against its 35 ps share, and the drift from SS is -9.3 ps at TT and
-16.9 ps at FF. The own checks' outputs are in runs/checks/ and runs/flat/check_skew.txt.
