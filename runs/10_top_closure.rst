Top closure: trunk spacing, tile slew limits, clock ECO
========================================================

This record follows the two misses of runs/09 (three M6 spacing markers on the clock trunk, seven
west-edge slew misses) and the top's skew share, and ends in ``make signoff`` run whole in a fresh
clone.

Causes found
------------

- **M6 spacing.** The trunk's rule was three times the minimum width with twice the minimum
  spacing (64 nm). The M6 and M7 spacing table of the kit's technology LEF asks 72 nm beside any
  wire wider than 32 nm, and the three markers were 64 nm gaps. The rule now takes its spacing
  from that table at its own width. The register branch's delay-chain nets had also inherited the
  trunk's rule from the net that ``insert_buffer`` split (17 nets, a few um each); they now route
  on the default rule.
- **Global routing with the wider rule.** With 72 nm spacing, two global-route cells in the spine
  beside the first tile column came out one and two tracks over (capacity 24, usage 25; capacity
  21, usage 23), while M6 and M7 were 11% and 0.3% used. M6 and M7 now keep a tenth of their
  tracks in global routing instead of a quarter, and global routing ends without overflow.
- **Slew the flow and sign-off could not see.** ``write_timing_model`` writes the tile's pins
  without ``max_transition``. Read with the limit, the database of runs/09 has 161 tile input pins
  over 320 ps, the scan inputs of the far tiles up to 2.7 ns, and neither the top's repair nor
  sign-off's electrical check saw them. The tile's views now carry 320 ps on every input pin, the
  limit that the kit writes on its cells' inputs.
- **The seven west-edge misses.** ``repair_design`` in the ECO works on its own estimate of a
  wire and does not see these two-pin wires over the limit. The ECO now splits every two-pin wire
  that its repairs left untouched and whose extracted slew is over 300 ps, with a buffer halfway
  along its route outside the macros.
- **The top's skew share.** The clock tree builder gave one fourth-level buffer of the register
  tree sixteen leaves spread over some 50 um among the SRAMs, and its far leaves came out about
  30 ps late. The SRAMs at the north ends of the columns found no register-tree sink within 25 um
  nearer than 54 ps late. The ECO now moves each register-tree leaf more than 10 ps from the
  registers' mean to an upper tree net within 50 um that brings it within 8 ps (at most two
  leaves a net), lets the SRAM clock retap reach 100 um, and counts the new wire's delay in both.
- **A detailed-routing stop.** With 442 new cells and the old wires of the untouched nets kept,
  the router stopped twice in its second pass on a spine flop's scan input (DRT-1231, no access
  point), an error that ends the process. The ECO now removes every signal wire and routes all
  nets in detail along the global routes.
- **The final stage's own report** timed on ideal wires, since it extracted without reading the
  SPEF back; it now reads it back.

Congestion
----------

runs/fdg_top_congestion.png is global routing's congestion on the clock tree stage's database of
runs/11, as the routing stage sets global routing up (``make top-congestion-picture``). The spine
is crowded from the west edge to the third tile column, where the trunk's segments run side by
side on M6 with the relay branches and the chain and return paths, and most of all in the channel
beside the first tile column, where the two overflowing cells lay; the SRAM channel of the west
region is the other crowded place.

Trial on the previous tile views
--------------------------------

The ECO above was run on a top rebuilt from the floorplan with the previous tile views (without
the input slew limits), in the working build:

.. list-table:: Top ECO with the previous tile views (ps)
   :header-rows: 1

   * - Item
     - Result
   * - Setup, func, extracted after the ECO
     - +5.8 at SS
   * - Hold, func, extracted after the ECO
     - +20.0 at SS, +0.4 at FF
   * - Detailed routing
     - 0 violations
   * - Top registers at SS
     - 516.8 to 552.0 ps, spread 35.2 ps (43.8 ps in runs/09)
   * - SRAM clock pins at SS
     - 511.4 to 550.5 ps (490.7 to 560.6 ps in runs/09)
   * - Top's part of the skew (flow's clock report)
     - 40.6 ps (69.9 ps in runs/09)
   * - ``signoff run --only routing``
     - no M6 marker; the check asks for the pending row's removal, which was made
   * - Slew after the ECO
     - 99 pins over 320 ps, most of them the inputs of the new split buffers on the long scan
       wires, which the previous views had hidden at the tile pins

This trial decided the routing fix and the clock ECO; its slew result is why the views changed.

Build with the tile's slew limits
---------------------------------

With the limits in the tile's views the top was built again from its floorplan, in a fresh clone
by ``make signoff`` (runs/11). The top's placement repair buffered the long scan wires to the far
tiles (18,330 cells placed against 17,873 in runs/09); global routing ended without overflow and
detailed routing without violations.

On this database the clock tree builder again left one flop far from its leaf: a relay flop in
the spine, 37 um from the leaf buffer of its cluster, took a global route of some 250 um around
the crowded spine and 769 ps of clock slew (flow's clock report after routing: top registers
509.2 to 829.5 ps). The ECO moves every register clock pin over 150 ps of slew to the nearest leaf
of a core_clk tree within 20 um whose arrival suits; this one moved to a leaf 11.9 um away.

.. list-table:: ECO of the build with the tile's slew limits (flow's figures, ps)
   :header-rows: 1

   * - Step
     - Result
   * - Retaps
     - 5 register-tree leaves, 1 far flop, 8 SRAM buffers (expected within 1.8 ps of the registers'
       mean)
   * - Repairs, on the final stage's extraction
     - setup at SS from -17.1 to +5.6; hold in shift and func +10.0 at FF; 6 wires split; 166
       cells added, 21 resized
   * - Detailed routing of every signal net
     - 0 violations
   * - Extracted after the ECO
     - setup +3.2 at SS; hold -8.5 at SS, -14.4 at TT, -18.9 at FF (5, 7 and 12 endpoints)
   * - Clock report at SS
     - top registers 502.4 to 564.8 ps (62.4 ps), SRAM pins 518.2 to 541.7 ps, clock pin slew at
       most 37.3 ps

The hold misses come from the order of the ECO's steps. Its hold repair timed the retapped clock
nets without their new wires, and the routing that followed moved them: the worst path, from
``u_dispatcher.queue_a[1][39]_reg`` to the scan input of ``u_record_buffer.write_pointer[2]_reg``,
is captured through ``clkbuf_leaf_38``, one of the moved leaves, whose new parent now drives 14
loads and whose own stage came out at 44 ps. The next step is a second pass of the repairs and the
routing on the ECO's routed and extracted database, so that every repair sees the clock as routed.

A second pass of the ECO's repairs and routing was run by hand on this database (the ECO script
from its slew repair on, reading ``7_eco.odb`` and its SPEF, six threads; it is not yet a stage of
the flow): hold repaired in shift and func 10 ps past zero, 75 cells added, every signal net routed
again in detail with 0 violations. Extracted, it gave setup +8.6 ps at SS and hold +12.8, +16.4 and
+9.6 ps at SS, TT and FF, with one slew miss left (``output9827/A``, 435 ps). Hold moved by
0.5 ps at FF through that routing, against 29 ps through the first pass's.
