Focal-delay generator interface
===============================

``fdg_top`` receives its delay curves from a host as 64-bit records on a valid/ready packet port on
``fabric_clk``. The beamformer's sample strobe arrives on ``core_clk``, and on every accepted strobe
the block returns one 17-bit delay word per channel and line on its channel ports. Three status
outputs tell the host when a transmit may start and whether records arrived late or were refused.
The design behind these ports is described in the specification (Focal-delay generator
specification). The block has no register map. Everything that configures it is carried by records.

Ports
-----

.. list-table:: Ports of ``fdg_top``
   :header-rows: 1
   :widths: 17 7 9 16 15 36

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - west
     - compute clock, 888.8 ps
   * - ``fabric_clk``
     - in
     - 1
     -
     - west
     - packet clock, 1,250 ps, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - west
     - core reset, active low
   * - ``fabric_rst_n``
     - in
     - 1
     - asynchronous
     - west
     - fabric reset, active low
   * - ``pkt_valid``
     - in
     - 1
     - ``fabric_clk``
     - west
     - a beat is offered
   * - ``pkt_data``
     - in
     - 64
     - ``fabric_clk``
     - west
     - one record
   * - ``pkt_ready``
     - out
     - 1
     - ``fabric_clk``
     - west
     - the block takes a beat
   * - ``strobe``
     - in
     - 1
     - ``core_clk``
     - west
     - sample strobe
   * - ``status_ready``
     - out
     - 1
     - ``core_clk``, registered
     - west
     - the next strobe starts a loaded transmit
   * - ``status_underrun``
     - out
     - 1
     - ``core_clk``, registered
     - west
     - sticky, a segment record was late
   * - ``status_error``
     - out
     - 1
     - ``core_clk``, registered
     - west
     - sticky, a record was dropped or a strobe rejected
   * - ``ch_delay``
     - out
     - 2,176
     - ``core_clk``, registered
     - north (channels 0 to 63), south (64 to 127)
     - delay word of channel ``c`` at bits ``17c+16:17c``
   * - ``ch_valid``
     - out
     - 128
     - ``core_clk``, registered
     - as ``ch_delay``
     - word valid of channel ``c`` at bit ``c``
   * - ``scan_en``
     - in
     - 1
     -
     - west
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 230
     -
     - west
     - chain inputs, tile ``k`` at ``[14k +: 14]``, top at ``[224 +: 6]``
   * - ``scan_out``
     - out
     - 230
     -
     - west
     - chain outputs in the same order

All ports are active high unless their name ends in ``_n``.

.. list-table:: Port timing
   :header-rows: 1
   :widths: 40 12 24 24

   * - Ports
     - Mode
     - Input delay
     - Output delay
   * - ``ch_delay``, ``ch_valid``, ``status_*``
     - ``func``
     -
     - 320 ps
   * - ``strobe``
     - ``func``
     - 400 ps
     -
   * - ``pkt_valid``, ``pkt_data``, ``pkt_ready``
     - ``func``
     - 680 ps
     - 680 ps
   * - every port
     - ``shift``
     - 2.5 ns
     - 2.5 ns

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives 5 fF.

Packet port
-----------

A beat is transferred at a rising ``fabric_clk`` edge at which ``pkt_valid`` and ``pkt_ready`` are
both high, and one beat carries one record. ``pkt_ready`` does not depend on ``pkt_valid``. The
block does not require ``pkt_valid`` or ``pkt_data`` to be held while ``pkt_ready`` is low, since it
reads them only at a transfer. ``pkt_ready`` is low while the CDC FIFO is full (a full record buffer
backs it up) and while either reset is in effect. The port carries at most one record per
``fabric_clk`` cycle. Between the port and the record buffer the block holds up to 17 records: 16 in
the packet input register and the CDC FIFO together, since ``pkt_ready`` counts the input register
against the FIFO's room, and one in the core side's head register.

Records
-------

.. list-table:: Record kinds and fields
   :header-rows: 1
   :widths: 18 26 12 44

   * - Kind (63:62)
     - Field
     - Bits
     - Format
   * - 0 segment
     - channel
     - 61:55
     - 0 to 127
   * -
     - line
     - 54:51
     - 0 to ``LINES - 1``
   * -
     - length
     - 50:40
     - 64 to 2,047 samples, or 0 to end the line
   * -
     - first difference ``F``
     - 39:16
     - signed, units of 2^-19 sample
   * -
     - second difference ``S``
     - 15:0
     - signed, units of 2^-19 sample
   * - 1 origin
     - channel
     - 61:55
     - 0 to 127
   * -
     - line
     - 54:51
     - 0 to ``LINES - 1``
   * -
     - unused
     - 50:32
     - ignored, written as 0
   * -
     - start delay ``D``
     - 31:0
     - unsigned, 19 fraction bits
   * - 2 control
     - opcode
     - 61:56
     - see below
   * -
     - unused
     - 55:0
     - ignored
   * - 3 reserved
     -
     -
     - dropped, sets ``status_error``

.. list-table:: Control opcodes
   :header-rows: 1
   :widths: 12 18 70

   * - Opcode
     - Name
     - Action
   * - 1
     - clear flags
     - clears ``status_underrun`` and ``status_error`` when the dispatcher decodes it, in record
       order
   * - 2
     - load end
     - ends a load (see Host rules)
   * - 3
     - stop
     - executed as it leaves the CDC FIFO, ahead of the records in the buffer (see Stop)
   * - any other
     -
     - dropped, sets ``status_error``

A segment record with a length of 1 to 63, and a segment or origin record with a line of ``LINES``
or more, is dropped and sets ``status_error``. A dropped record uses no credit and has no other
effect.

Channel ``c`` is served by tile ``c/8`` and engine ``(c mod 8)/2`` of that tile. Its stream on line
``l`` has slot ``s = 2l + (c mod 2)``, and the slots of an engine are visited in the order A0 B0 A1
B1 and so on, where A is the even and B the odd channel. The words follow from the records as given
in the specification (Function).

Delay words
-----------

Edge ``n`` is the ``core_clk`` edge at which ``strobe`` is sampled high. For an accepted strobe the
word of line ``l`` of every channel is on ``ch_delay`` and ``ch_valid`` in the cycle after edge
``n + 7 + 2l`` and is sampled by the receiver at edge ``n + 8 + 2l``. Both channels of an engine and
all 128 channels carry the same line in the same cycle.

.. list-table:: Word timing
   :header-rows: 1
   :widths: 30 70

   * - Line
     - Receiver edge
   * - 0
     - ``n + 8``
   * - 1
     - ``n + 10``
   * - ``l``
     - ``n + 8 + 2l``
   * - 8, the last
     - ``n + 24``

``ch_valid`` of a channel is high for exactly one cycle per word. A word is sent only for a stream
that is armed or running when its slot is visited, so a line that has not been loaded or has ended
leaves ``ch_valid`` low in its cycle. ``ch_delay`` of a channel is 0 whenever its ``ch_valid`` is 0.
A rejected strobe, a load turn and a stop produce no words.

Strobe
------

``strobe`` is sampled at every rising ``core_clk`` edge. Every cycle in which it is sampled high
counts as one strobe, and a strobe is therefore one cycle long. A strobe is accepted when no turn is
in progress, no stop sequence runs and at least 18 cycles have passed since the last accepted strobe
(a strobe at ``n + 18`` after one accepted at ``n`` is accepted). Otherwise it is rejected, sets
``status_error`` and produces no words. A rejected strobe does not restart the 18-cycle count.

An accepted strobe starts a sample turn and sets the active bit, and ``status_ready`` is low from
edge ``n + 2`` at the latest. The first strobe of a transmit, which is one accepted while the active
bit is clear, also clears the load state. A strobe accepted with no stream loaded runs a turn that
produces no words.

Status outputs
--------------

.. list-table:: Status outputs
   :header-rows: 1
   :widths: 20 40 40

   * - Output
     - Set, or high, when
     - Cleared, or low, when
   * - ``status_ready``
     - the load is complete, no load turn is in progress, the active bit is clear and no stop
       sequence runs
     - an accepted strobe (by edge ``n + 2``), a stop, a core reset
   * - ``status_underrun``
     - a running stream's segment ended and the next segment record was not at the head of its
       engine FIFO
     - a clear-flags record, a core reset
   * - ``status_error``
     - a record is dropped or a strobe is rejected
     - a clear-flags record, a core reset

The sticky flags are set within 10 cycles of their event. A rejected strobe sets ``status_error`` by
edge ``n + 2``. An underrun pulse returns through up to eight tile registers, and
``status_underrun`` is high no later than 10 cycles after the word emitted at the missed switch is
on the channel port. A clear-flags record takes effect when the dispatcher decodes it. For a record
with nothing ahead of it in the front end and the buffer, the edge of decode is given in the
specification (Dispatcher).

Resets
------

Both clocks must run while a reset is asserted, because the block's flops have synchronous resets.
Each reset, alone or together with the other, must be held low for at least 32 ``fabric_clk``
cycles (40 ns in ``func``). The derivation is in the specification (Resets).

The edge counts in this section and under Stop hold when every synchroniser takes a change at the
first edge that samples it. A synchroniser that resolves a change one edge late delays the event by
one edge. Edges are counted from the change of the pin, the first edge after it being the first.

.. list-table:: ``pkt_ready`` around a reset
   :header-rows: 1
   :widths: 50 50

   * - Event
     - ``pkt_ready``
   * - ``fabric_rst_n`` falls
     - low from the 4th ``fabric_clk`` edge
   * - ``core_rst_n`` falls
     - low from the 5th or 6th ``fabric_clk`` edge
   * - both pins rise together
     - high from the 7th or 8th ``fabric_clk`` edge
   * - ``core_rst_n`` rises after ``fabric_rst_n``
     - high from the 5th or 6th ``fabric_clk`` edge after ``core_rst_n``
   * - ``fabric_rst_n`` rises after ``core_rst_n``, or alone
     - high from the 7th or 8th ``fabric_clk`` edge after ``fabric_rst_n``

A beat offered in the first cycle after a reset ends waits for ``pkt_ready`` and is then transferred
as usual. Under a core reset, beats transferred after a reset pin falls and before ``pkt_ready``
falls are discarded. Under a fabric reset alone, those that the core reads before the reset reaches
it are kept (see below).

``ch_valid``, ``ch_delay`` and the status outputs are 0 no later than 8 ``core_clk`` cycles after
``core_rst_n`` falls and stay 0 until a strobe or a load changes them. Let ``r`` be the first
``core_clk`` edge at which ``core_rst_n`` is sampled high. A strobe sampled at ``r + 2`` or earlier
is ignored and sets no flag. From ``r + 3`` on strobes are accepted by the usual rules.

.. list-table:: What each reset does
   :header-rows: 1
   :widths: 34 33 33

   * -
     - Core reset, alone or with fabric reset
     - Fabric reset alone
   * - Records in the CDC FIFO, and beats transferred after the pin falls
     - discarded
     - discarded, except those that the core had already read (see below)
   * - Records in the buffer, the dispatcher and the row queues
     - discarded
     - kept, and dispatched as usual
   * - Records on the chains and in the engine FIFOs
     - discarded
     - kept
   * - Streams
     - all idle
     - keep running
   * - Credits, load state, active bit
     - reset (credits to 4, load not complete)
     - unchanged
   * - Status outputs and sticky flags
     - 0
     - unchanged
   * - Strobes
     - ignored while in reset
     - accepted as usual

After a fabric reset alone the core side goes on reading the CDC FIFO until the reset reaches it,
about 3 ``core_clk`` cycles after the fabric side has taken it. The records that it reads by then
are written into the buffer and kept if the buffer has room for them. The beat in the packet input
register, the rest of the CDC FIFO and a record left in the head register are discarded. The records
that reach the buffer are therefore an unbroken prefix of the records transferred at the port, in
order and without duplicates. No record is lost when no beat was transferred in the 16
``fabric_clk`` cycles before ``fabric_rst_n`` falls and the record buffer had room for the records
still in the front end. Otherwise the host cannot tell which of its last records were kept, and it
sends a stop record or resets the core before its next load.

Stop
----

A stop record is executed when it leaves the CDC FIFO, at the 5th or 6th ``core_clk`` edge after
its transfer when nothing is ahead of it in the front end. It discards the records in the buffer, the
dispatcher and the row queues, lets a turn in progress finish, empties every engine FIFO, sets every
stream idle and restores every credit to 4. The load state is cleared, so ``status_ready`` stays low
until a new load end completes, and the sticky flags are not changed.

The stop sequence lasts ``2*LINES + 20`` to ``4*LINES + 12`` cycles (38 to 48) from the edge at which
the stop is executed, the longer when a turn has just started. Strobes sampled in that time are
rejected. Records transferred after the stop stay in the front end until the sequence ends and are
then taken as usual.

A stop is executed even when the record buffer is full, but records ahead of it in the front end
enter the buffer first. If the buffer has no room for them and the array takes no records, the stop
waits for good, and only a core reset frees the block.

Host rules
----------

1. Records are sent in one global order of need over all engines and both rows, by strobe and then
   by ring slot. Records needed at the same visit (same strobe and slot, different engines) may come
   in any order. All records of a transmit precede those of the next.
2. A load is all origin records in slot order, then all first-segment records in slot order, then
   one load-end record. Later segments follow in order of need. Every stream of a transmit gets one
   origin and then its segments, the last of which has length 0.
3. Delivery: every segment record must be at the head of its engine FIFO at the visit at which the
   previous segment of its stream ends. A record written into its FIFO at the edge that ends that
   visit is too late. Whether a schedule (the records with the cycles at which they are offered, and
   the strobe cycles) meets this rule is decided by the reference model's cycle-level delivery
   checker. It models one buffer read per cycle in record order, the row-queue order, four credits
   per engine and the delivery latencies of the specification (Row chains and return chains). Its
   verdict is the rule, and items 4 and 5 only help a host to meet it.
4. Two bounds follow from the block's rates and are necessary, but not sufficient. On average over
   the strobes, the segment ends may not exceed 18 per strobe over the whole array, because the
   buffer is read once per cycle, nor 18 per strobe in one row, because each row dispatches one
   record per cycle.
5. A guide for normal traffic is an average segment of more than 90 samples in the standard grade
   and more than 96 in the fast grade, at most four segment ends per engine in any two consecutive
   strobes, and first-segment lengths staggered so that ends
   are spread over the strobes. The guide is not a guarantee. Traffic that keeps it still underruns
   when segment ends line up across the array, for example at about 25 ends per strobe over the
   array and 32 in one row, which break the bounds of item 4.
6. The packet port carries at most one record per ``fabric_clk`` cycle, just under 12.8 records per
   strobe in the standard grade (a strobe every 16.0 ns) and 12.0 in the fast grade (a strobe every
   15.0 ns), and the record buffer holds 2,048 records ahead of need. The derivation of the segment
   length above is in the specification (Record rate).
7. The first strobe of a transmit is sent only after ``status_ready`` is high. Strobes are at least
   18 ``core_clk`` cycles apart. After the last strobe of a transmit no strobe is sent until
   ``status_ready`` is high again.
8. While the array takes no records (a transmit without strobes, or a FIFO blocked by a record that
   its stream cannot take), a stop is sent only when the records ahead of it in the front end fit
   into the free space of the record buffer.

A host that keeps these rules never sees a rejected strobe or an underrun, and its first strobe after
``status_ready`` is always accepted.

Where requests meet
-------------------

.. list-table:: Outcome of conflicting requests
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A write and a read on one buffer bank in one cycle
     - The read goes first and the write follows one cycle later. No record is lost or reordered.
       The extra cycle is absorbed by the CDC FIFO and is seen at the port at most as a later
       ``pkt_ready``.
   * - A credit taken and a credit returned for one engine in one cycle
     - The counter is unchanged.
   * - A load end taking its counts while a pop of the same engine returns
     - The pop counts as returned and is not included in the count.
   * - A load end executed at the same edge as the first strobe of a transmit
     - The load end takes precedence and keeps its counts.
   * - A load end executed while a transmit runs
     - It keeps its counts, because later strobes of a transmit leave the load state alone.
   * - A load end while the load is complete, or while an earlier load end is counting
     - It waits at the decode stage, and the records behind it wait in the buffer, until the first
       strobe of the next transmit or a stop clears the load state.
   * - Segment or origin records behind a load end that is counting, including records of the next
       transmit sent at once behind the current one
     - They wait at the decode stage until the load is complete and the load turn then in progress
       has ended, so no load turn of the current load takes them. A record of the next transmit is
       first seen on its channel at that transmit's own first strobe.
   * - Stop against records in the front end
     - Records ahead of the stop enter the buffer and are discarded with it. Records behind the stop
       stay in the front end and are taken after the stop sequence.
   * - Stop behind records that wait for a full buffer
     - The stop waits until those records have entered the buffer. If the array takes no record,
       only a core reset frees it (see Host rules, item 8).
   * - Stop against records in the buffer, the decode stage and the row queues
     - Discarded, including a waiting load end and clear-flags records not yet decoded.
   * - Stop against records on the chains and in the engine FIFOs
     - Records on the chains reach their FIFOs, and the stop turn then empties every FIFO without
       returning pops. Every credit is set to 4.
   * - Stop against a turn in progress
     - The turn finishes and its words are sent. The stop turn follows.
   * - Stop and strobe close together
     - The order is free. A strobe that reaches the sequencer no later than the cycle in which the
       stop is executed is accepted by the usual rules and its turn finishes before the stop turn.
       A later strobe during the stop sequence is rejected and sets ``status_error``.
   * - Stop during a stop sequence
     - The second stop stays in the front end until the first sequence ends and then runs its own.
   * - Strobe during a load turn
     - Rejected, sets ``status_error``.
   * - Strobe in a cycle in which a load turn could start, including the one cycle between two
       back-to-back load turns
     - The strobe is accepted by the usual rules and no load turn starts in that cycle. The active
       bit is clear, so the strobe clears the load state, and the counts of a load end already
       executed are lost.
       This is why the first strobe waits for ``status_ready``.
   * - Strobes closer than 18 cycles
     - The later one is rejected and sets ``status_error``. The accepted turn runs on.
   * - Strobe held high for several cycles
     - Each cycle is a strobe, so the second and later ones are rejected and set ``status_error``.
   * - Late segment record
     - At the end of the segment the stream keeps its differences and goes on along its current
       parabola, and ``status_underrun`` is set. The stream tries again at each later visit and
       takes the record at the first visit where it is at the head of the FIFO. The new segment's
       length counts from that visit. Records behind it in that FIFO wait.
   * - Reserved kind, unknown opcode, segment length 1 to 63, line of ``LINES`` or more
     - Dropped at decode, sets ``status_error``, uses no credit. The next record follows.
   * - A record that its stream cannot take (an origin for a stream that is not idle, a segment for
       an idle stream)
     - It stays at the head of its engine FIFO and blocks that engine. No flag is set for the record
       itself, but streams of that engine whose segments end underrun. A load that counts it does not
       complete, and only a stop or a core reset clears it.
   * - Clear-flags record and a flag-setting event in one cycle
     - The flag stays set. An underrun pulse still on a return chain when the clear is decoded sets
       the flag after the clear.
   * - Pops, underrun and running pulses of several tiles in one cycle
     - Merged by OR on the return chain. Pops of different engines use different bits and none is
       lost.
   * - Beat offered while ``pkt_ready`` is low
     - Not transferred. There is no other effect.
   * - Core reset during a transfer, a turn or a stop
     - The reset wins. Every record in the block is discarded (see Resets).
   * - Fabric reset during a transfer
     - Records still in the CDC FIFO are discarded and the kept records form a prefix (see Resets).

Tile ports
----------

``fdg_tile`` is given here for integration. It has no parameters and takes ``LINES`` from the
package ``fdg_pkg``. Row A holds tiles 0 to 7 and row B tiles 8 to 15, tile ``k`` in column
``k mod 8``. The chain runs from the top through columns 0 to 7 of each row, and the return chain
back from column 7 to the top. The ``credit_in_*`` inputs of column 7 are tied to 0.

.. list-table:: Ports of ``fdg_tile``
   :header-rows: 1
   :widths: 24 7 8 61

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - compute clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset, active low, synchronised and registered by the top
   * - ``tile_index``
     - in
     - 4
     - strap tied at the top, tile ``k`` gets ``k``
   * - ``seq_start``
     - in
     - 1
     - one-cycle pulse, a turn starts
   * - ``seq_kind``
     - in
     - 2
     - 0 sample, 1 load, 2 stop, 3 no turn
   * - ``chain_in_valid``, ``chain_in_record``
     - in
     - 1, 64
     - row chain from the west
   * - ``chain_out_valid``, ``chain_out_record``
     - out
     - 1, 64
     - registered copy of ``chain_in``, to the east
   * - ``credit_in_pop``
     - in
     - 32
     - pops from the tiles to the east
   * - ``credit_in_underrun``, ``credit_in_running``
     - in
     - 1 each
     - flags from the tiles to the east
   * - ``credit_out_pop``
     - out
     - 32
     - registered ``credit_in_pop`` OR the tile's four pop pulses at bits ``4*tile_index[2:0] +: 4``
   * - ``credit_out_underrun``
     - out
     - 1
     - registered OR of ``credit_in_underrun`` and the tile's underrun pulse
   * - ``credit_out_running``
     - out
     - 1
     - registered OR of ``credit_in_running`` and "some stream of this tile is running"
   * - ``ch_delay``
     - out
     - 136
     - channel ``j`` (global ``8k + j``) at bits ``17j+16:17j``, registered
   * - ``ch_valid``
     - out
     - 8
     - registered
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of the clock gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - 14 each
     - scan chains, ``scan_out`` tied to 0 before stitching

The pin sides of the tile are given in the specification (Floorplan).
