Integration notes
=================

``fdg_top`` is the receive focal-delay generator of the beamformer, delivered as one hard macro on
ASAP7 of about 700 by 220 um (estimate). The beamformer slices abut it on the north and south
edges, and the host and the clocks connect on the west edge. Its ports and their timing are given
in the interface document (Focal-delay generator interface), and its design in the specification.

Views
-----

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - layout of ``fdg_top`` with the sixteen tiles and the eight SRAMs
   * - LEF
     - abstract of ``fdg_top``: outline, pins, routing obstructions on M1 to M7, supply pins on M8
       and M9
   * - Tile LEF and Liberty
     - abstract of ``fdg_tile``, for the pin alignment and flat timing of the tile array, and its
       timing models at SS, TT and FF; each input pin of the models carries a 320 ps
       ``max_transition``, the limit of the cells behind it
   * - Liberty
     - timing model of ``fdg_top`` in ``func`` at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - Netlist
     - gate-level Verilog of ``fdg_top`` and ``fdg_tile`` with the scan chains stitched
   * - SPEF
     - parasitics of the routed top and tile
   * - SDC
     - constraints of ``fdg_top``, one file per mode (``func`` and ``shift``)

``make handoff`` writes them to ``build/handoff`` from the repaired final databases of both
levels, with the Liberty models at SS, TT and FF, each written in a session with that corner alone
and without the constraints' driving cells.

Abutment and pins
-----------------

Channels 0 to 63 leave on the north edge and channels 64 to 127 on the south edge. Along each edge
the channels run in order from west to east, eight above or below each tile column, with a column
pitch of 80 um (a 70 um tile and a 10 um channel). ``ch_delay`` and ``ch_valid`` come straight from
registers in the tiles, through port buffers in the 5 um edge strips. The exact pin positions are
those of the LEF.

Every other port is on the west edge: the clocks, the resets, the packet port, ``strobe``, the
status outputs and the scan ports. ``core_clk`` enters at the height of the spine between the two
tile rows. The packet port is timed for a distant NoC endpoint (680 ps input and output delay).

The macro uses every layer up to M9, M8 and M9 for power only, so chip signals are not routed
over it.

Clocks and resets
-----------------

``core_clk`` (888.8 ps) and ``fabric_clk`` (1,250 ps) need no phase relation, and the block's own
crossings between them are synchronised inside. ``core_clk`` drives a tree of about 420 ps insertion
delay to the far tiles (estimate). The Liberty model carries it, and the chip balances the slices'
clock to the macro with it, so that the 320 ps output budget on ``ch_*`` holds at the slices.

``core_rst_n`` and ``fabric_rst_n`` are asynchronous, active low and synchronised inside. Either may
be asserted alone. Both clocks must run while a reset is asserted, and each reset must last at least
32 ``fabric_clk`` cycles (40 ns). The effect of each reset alone on records in flight is given in
the interface document (Resets).

Scan
----

The macro has full scan with 230 chains of at most 600 flops on ``scan_in`` and ``scan_out``, and
one ``scan_en``. Chains 224 and 225 are on ``fabric_clk``, and every other chain is on ``core_clk``.
No chain crosses a clock domain, so the macro contains no lockup latch, and the chip adds one where
it joins a macro chain to a chain on another clock.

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

The supplies are brought out as the M8 and M9 mesh, to which the chip's grid connects. Inside, the
mesh reaches the tiles' M6 straps through short M7 straps. The macro keeps its static IR drop within
3% of the supply (2% at the top and 1% in the tiles), measured from its M8 and M9 pins, and the
chip's drop down to those pins is outside that budget. Each SRAM is taken as 2 mW, 16 mW for the
eight, in the west region of the macro.

Estimates
---------

The following figures are estimates until the runs of the repository measure them:

- the cell counts (24,000 per tile, 12,000 at the top, about 3,000 hold buffers and 2,800 port
  buffers),
- the tile size of about 70 by 100 um and the macro size of about 700 by 220 um,
- the clock insertion delay of about 420 ps, and
- the top's flop count behind the sizes of its scan chains.

The kit's ``fakeram_256x64`` is an abstract model with one typical timing view (0.7 V, 25 C) and no
real power data. Every timing figure through an SRAM pin and the 2 mW per SRAM rest on it, and
are estimates.
