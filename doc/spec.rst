Focal-delay generator specification
===================================

Design
------

The focal-delay generator computes the receive focusing delays of a 128-channel ultrasound
beamformer. The beamformer forms several receive lines per transmit, and every channel needs its own
delay curve for every line. Each curve is a chain of quadratic segments that the host sends as
records. The block evaluates the segments by forward differences and delivers one delay word per
channel and line on every sample strobe.

The block is one hard macro on ASAP7. The top level ``fdg_top`` holds the packet port, a record
buffer in eight ``fakeram_256x64`` SRAMs, the dispatcher and the sequencer. It contains sixteen
instances (``u_tile_0`` to ``u_tile_15``) of one hardened tile, ``fdg_tile``. A tile serves eight
channels with four engines, and each engine serves two neighbouring channels on every line, so it
holds ``2*LINES`` streams. The number of lines per transmit, ``LINES``, is 9.

.. list-table:: Main figures
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Channels
     - 128, in 16 tiles of 8
   * - Lines per transmit (``LINES``)
     - 9
   * - Streams
     - 128 x 9 = 1,152, in 64 engines of 18
   * - Compute clock ``core_clk``
     - 888.8 ps (1.125 GHz) at SS, 0.63 V, 100 C
   * - Fabric clock ``fabric_clk``
     - 1,250 ps (800 MHz), asynchronous to ``core_clk``
   * - Strobe spacing
     - at least 18 ``core_clk`` cycles (16.0 ns)
   * - Words per strobe
     - 1,152, which is 128 per line
   * - Word rate per stream
     - 62.5 MS/s at one strobe every 18 cycles
   * - Strobe to first word
     - 8 cycles on every channel
   * - Cells (estimate)
     - 24,000 per tile and 12,000 at the top, 396,000 in all

The ports, the record format and the rules that the host must keep are given in the interface
document (Focal-delay generator interface).

Function
--------

A stream is one channel on one line. It holds a delay ``D``, a first difference ``F`` and a second
difference ``S``. ``D`` is unsigned, 32 bits wide with 19 fraction bits, in samples. ``F`` is signed
24 bits and ``S`` signed 16 bits, both in units of 2^-19 sample. A curve starts from an origin
record, which sets ``D``, and continues through segment records, each of which carries ``F``, ``S``
and a length of 64 to 2,047 samples. A segment of length 0 ends the line.

Word ``k`` of a stream is the rounded delay ``w(k) = round(D(k))``. After each word the stream
advances by forward differences, with ``S`` sign-extended and both sums wrapping::

   D(k+1) = D(k) + F(k)                 mod 2^32
   F(k+1) = F(k) + S                    mod 2^24, inside a segment
   F(k+1), S = F, S of the next segment when k+1 ends a segment

``D(0)`` is the origin delay, and ``F(0)`` and ``S`` come from the first segment. Segment ``j`` ends
at ``k+1 = B(j)``, where ``B(j)`` is the sum of the first ``j`` lengths. A line whose segments are
followed by a length-0 record after ``B(m)`` emits words 0 to ``B(m) - 1``.

The word is the delay rounded half-up from 13.19 to 13.4 bits, saturating::

   w = min((D + 2^14) >> 15, 0x1FFFF)

The sum is formed in 33 bits. The word saturates only for ``D`` of 2^32 - 2^14 or more.

Data flow
---------

Records enter on the fabric side, are buffered at the top and travel along two row chains to the
engine that needs them. The sequencer starts a turn of every engine ring on each accepted strobe.
The words leave each tile on its channel ports.

Packet port and CDC FIFO
~~~~~~~~~~~~~~~~~~~~~~~~

One 64-bit beat on the packet port is one record. A transferred beat is held in the packet input
register and written at the next ``fabric_clk`` edge into the CDC FIFO, which holds sixteen records
in flops. The FIFO's write and read pointers cross between the clocks in Gray code through
two-stage synchronisers (``fdg_sync``). ``pkt_ready`` is a register and does not depend on
``pkt_valid``. It is high while the FIFO, as the fabric side sees it, has room for the beat in the
input register and one more, the fabric side is out of reset and the core side has acknowledged
that it is out of reset (see Resets).

The CDC reader on ``core_clk`` moves the FIFO head into a head register. A stop record there is
executed at once, even when the record buffer is full (see Stop). Every other record is written
from the head register into the record buffer when it has room. A full record buffer backs up the
CDC FIFO, so ``pkt_ready`` then falls too. The input register, the FIFO and the head register
together form the front end.

Record buffer
~~~~~~~~~~~~~

The record buffer is a circular FIFO of 2,048 records in eight single-port SRAMs
(``fdg_sram_256x64``, a wrapper of ``fakeram_256x64``). Bits 2:0 of a pointer select the bank and
bits 10:3 the address, so consecutive records fall into consecutive banks. A write and a read meet
in one bank only when the two pointers are equal modulo 8. The read then goes first and the write
waits one cycle, because the dispatcher feeds the array against a deadline while the CDC FIFO can
absorb the delay. No record is lost or reordered. The SRAM inputs are registered, and read data
land in a queue of four records whose head is the dispatcher's decode stage. A read is issued only
while that queue has room for every read in flight, so the dispatcher may stall without losing
data.

At 9 lines a complete load is 2,305 records (1,152 origin records, 1,152 first-segment records and
the load end), more than the buffer holds. Load turns empty the engine FIFOs while the rest of the
load arrives, so a load streams through the buffer.

Dispatcher
~~~~~~~~~~

The dispatcher reads the buffer once per cycle, in record order, into a decode stage, which acts on
one record per cycle.

.. list-table:: Decode
   :header-rows: 1
   :widths: 40 60

   * - Record
     - Action
   * - Segment or origin
     - pushed into the row queue of its row (channels 0 to 63 row A, 64 to 127 row B), or held
       while a load end counts (see Load end)
   * - Clear flags
     - clears ``status_underrun`` and ``status_error``
   * - Load end
     - waits, then takes the load counts (see Load end)
   * - Reserved kind, unknown opcode, line of ``LINES`` or more, segment length 1 to 63
     - dropped, sets ``status_error``

Each row has a queue of four records. A queue sends its head onto its row chain when the head's
engine has a credit, at most one record per row per cycle. The decode stage stalls while the queue
of its record's row is full, which also holds back records for the other row. A full queue takes no
record in the cycle in which it sends its head. There is one credit counter per engine (64 in all),
each counting from 0 to 4, one credit per entry of the engine FIFO. A dispatch takes a credit and a
returned pop gives it back. A credit taken and a credit returned in the same cycle leave the counter
unchanged. A record with nothing ahead of it in the front end and the buffer is decoded at the 9th
or 10th ``core_clk`` edge after its transfer, four edges after the edge at which a stop in its place
would be executed, and leaves its row queue at the next edge if its engine has a credit.

Row chains and return chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Row A runs from the top through tiles 0 to 7 and row B through tiles 8 to 15. The tile in column
``c`` (``c = k mod 8``, counted from the west) registers the chain once and passes it east. Each
row has a return chain running west, registered once in every tile. It carries one pop bit per
engine of the row (bit ``4c + e`` for engine ``e`` of column ``c``), an underrun flag and a running
flag. Each tile ORs its own pulses into what arrives from the east.

.. list-table:: Record delivery, record dispatched at edge ``d`` to column ``c``
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Edge
   * - Record leaves its row queue into the top's chain output register
     - ``d``
   * - Record in the chain input register of column ``c``
     - ``d + 1 + c``
   * - Record written into the engine FIFO
     - ``d + 2 + c``
   * - Earliest pop of the record
     - ``d + 3 + c``
   * - Pop at edge ``p`` in the tile's ``credit_out`` register
     - ``p``
   * - Credit of that pop usable by a dispatch
     - ``p + c + 2``

A record written into its FIFO at the edge that ends its slot's visit is not seen by that visit.
A credit therefore comes back for reuse no earlier than ``2c + 5`` cycles after its dispatch. For
column 7 that is 19 cycles, longer than the 18-cycle turn.

Sequencer
~~~~~~~~~

The strobe input register sits at the west edge. The sequencer behind it accepts or rejects each
strobe and issues sample, load and stop turns (see Turns). Its commands (``seq_start``,
``seq_kind``) and the tile reset fan out through eight relay registers in the spine, one per tile
column, each feeding tiles ``k`` and ``k + 8``. Every tile therefore sees every command at the same
edge.

Tile
~~~~

A tile contains the record receiver, four engines and the output stage. The receiver holds the
chain input register, whose outputs are ``chain_out_*``. The tile and engine of a record are decoded
ahead of that register, and a record for one of the tile's engines (the channel's tile index
matches ``tile_index``) is written into that engine's FIFO at the next edge. The output stage
rounds the words and drives the channel ports (see Pipeline and strobe latency). ``ch_delay`` of a
channel is 0 whenever its ``ch_valid`` is 0.

Engine
------

Each engine holds a ring of ``2*LINES`` stream states behind its own clock gate, the update logic at
the ring head and a four-entry FIFO of records. Stream ``s = 2*line + (c mod 2)`` occupies slot
``s``, so the ring order is A0 B0 A1 B1 and so on, with A the even and B the odd channel. A stream
state holds 85 bits.

.. list-table:: Stream state
   :header-rows: 1
   :widths: 30 20 50

   * - Field
     - Bits
     - Meaning
   * - ``D``
     - 32
     - delay, unsigned, 19 fraction bits
   * - ``F``
     - 24
     - first difference, signed
   * - ``S``
     - 16
     - second difference, signed
   * - ``N``
     - 11
     - samples left in the segment
   * - ``st``
     - 2
     - IDLE (0), LOADED (1), ARMED (2), RUNNING (3)

The ring is a shift register. It shifts once per cycle during a turn, ``2*LINES`` cycles, and holds
otherwise, so its clock gate is open only during turns. A turn visits slots 0 to ``2*LINES - 1`` in
order. The update at the ring head adds only the low 12 bits of ``D + F`` and of ``F + S``. The
upper addends and the carries travel with the stream and are added in the next two ring stages,
long before the stream is visited again.

Each engine FIFO compares the slot of every entry with the slot of the next visit, one cycle ahead
of that visit, and registers the result for the entry that will then be the head. The pop only
selects whether that is the current head or the entry behind it. The compare and pop loop is
therefore a registered flag, the visit decision and the pop. The two channels of a line often
switch in consecutive cycles, and the flag seen by the second already reflects the pop of the
first. While no turn runs the next visit is slot 0, so the flag is right when the FIFO clock stops
between turns.

Only the FIFO head is ever compared, so records of one engine are taken in strict order. A record
names the visited stream when its tile and engine match and its slot equals the visited slot.

.. list-table:: What a visit does
   :header-rows: 1
   :widths: 16 42 42

   * - State
     - Sample turn
     - Load turn
   * - IDLE
     - nothing
     - takes an origin record naming it, sets ``D``, becomes LOADED
   * - LOADED
     - nothing
     - takes a segment record naming it, sets ``F``, ``S``, ``N`` and becomes ARMED, or becomes
       IDLE if its length is 0
   * - ARMED
     - as RUNNING, and becomes RUNNING
     - nothing
   * - RUNNING
     - emits a word, updates ``D`` and ``F``, counts ``N`` and switches segment when it ends
     - nothing

A stop turn sets every stream to IDLE and empties the FIFO without sending pops. No word is emitted
and no underrun is set in a load or stop turn.

A sample visit of an ARMED or RUNNING stream does the following, in order:

1. It emits ``min((D + 2^14) >> 15, 0x1FFFF)``.
2. It sets ``D = D + F`` and ``F = F + S`` (wrapping, ``S`` sign-extended), and ``st`` to RUNNING.
3. If ``N`` is more than 1, ``N`` counts down. Otherwise the segment has ended. If the FIFO head is a
   segment record naming the stream, it is popped. A length of 0 then makes the stream IDLE, and any
   other length loads ``F``, ``S`` and ``N`` from the record. If the head is anything else, an
   underrun event is sent, ``N`` is set to 0 and ``F`` and ``S`` are kept.

A segment record that arrives late therefore does not stop the stream. The stream extends its
current parabola, sets the sticky underrun flag and tries again at every later visit. The record
takes effect at the visit where it is found, and its length counts from there.

Turns and stream start
----------------------

The sequencer issues three kinds of turn on ``seq_kind``: sample (0), load (1) and stop (2). Value 3
is treated as no turn. A turn occupies the sequencer for ``2*LINES`` cycles from the edge at which
it is issued. In the tiles, slot ``s`` of a turn issued at sequencer edge ``m`` is visited in the
cycle between edges ``m + 2 + s`` and ``m + 3 + s``.

Sample turns
~~~~~~~~~~~~

An accepted strobe issues a sample turn. A strobe is accepted when no turn is in progress, no stop
sequence runs and at least 18 cycles have passed since the last accepted strobe. Otherwise it is
rejected and sets ``status_error``. Every accepted strobe sets the active bit. The first strobe of a
transmit, which is one accepted while the active bit is clear, also clears the load state
(complete, counting and every load count). Later strobes of the transmit leave it alone.

Load turns
~~~~~~~~~~

Between transmits no stream runs, and a ring that does not turn takes no record. Load turns move the
origin and first-segment records from the FIFOs into the streams. A load turn takes the record at
the head of an engine FIFO whenever its stream's state allows, whatever transmit the record
belongs to, so the dispatcher keeps the next transmit's records out of the FIFOs while load turns
of the current load can still run (see Load end). A load turn is issued when no turn
is in progress, no strobe reaches the sequencer in that cycle, the active bit is clear, no stop
sequence runs, the load is not complete and some credit counter is below 4. Load turns may follow
each other back to back. A strobe that reaches the sequencer while a load turn runs is rejected.
One that arrives in the single cycle between two load turns is accepted, and no load turn starts in
that cycle. The active bit is then clear, so the strobe clears the load state, which is why the host
sends the first strobe only after ``status_ready`` is high.

Load end
~~~~~~~~

The host ends each load with a load-end record. At the decode stage it waits until both row queues
are empty, the load is not complete and no earlier load end is still counting. Then, for every
engine ``e``, the dispatcher sets ``load_count[e]`` to the records sent to ``e`` and not yet credited
back (``4 - credit[e]``, where a pop returning in the same cycle counts as returned), and the load
becomes counting. Every returned pop of ``e`` then counts ``load_count[e]`` down while it is above
0. Because each engine FIFO is strict first-in first-out, the first pops after the load end are
those of the counted records. When all 64 counts are 0 the load is complete.

Waiting for empty row queues makes the counts include every record ahead of the load end, even when
one engine's records back up the queue. A load end that arrives while the load is complete waits
until the load state is cleared by the first strobe of the next transmit or by a stop.

The records behind a load end are held at the decode stage while the load counts, and after it is
complete until the load turn then in progress has ended. A segment or origin record is pushed into
its row queue only when the counting flag is clear and, if the load is complete, no load turn is in
progress at the sequencer. Load turns therefore take only the records ahead of the load end. A
clear-flags or dropped record that reaches the decode stage ahead of a held record is acted on as
usual, and everything behind a held record waits, since records are decoded in order. Once the load
is complete no further load turn starts, so the records that follow (later segments of the
transmit, and records of the next one) reach the FIFOs without being taken, and later segments
queued behind an armed stream cannot keep load turns going. The hold does not change when
``status_ready`` rises, since that also waits for the load turn in progress to end.

The next transmit's load end may be executed while the current transmit runs. It keeps its counts,
since later strobes of a transmit leave the load state alone, and its counts include the current
transmit's records still in the FIFOs. The records behind it, the next transmit's later segments
among them, then wait in the buffer until its load is complete, which is after the current transmit
has ended and load turns have taken the next transmit's origins and first segments. A load end executed at the same edge as the first strobe of
a transmit takes precedence over the clear and also keeps its counts.

Active bit
~~~~~~~~~~

The running flag from the return chains is high while some stream of the array is RUNNING. A stream
becomes RUNNING only at its first sample visit, so in the first turn of a transmit the flag may stay
low for up to a whole turn. The active bit covers this gap. It is set by every accepted strobe and
clears after ``ACTIVE_HOLD`` consecutive cycles in which the running flag (the OR of both rows) is
low and no strobe is accepted, where ``ACTIVE_HOLD = 2*LINES + 40`` (58 at 9 lines). That is longer
than a turn plus the command path and the return path from column 7 (about 11 cycles), so no load
turn can start inside a transmit.

Status ready
~~~~~~~~~~~~

``status_ready`` is high when the load is complete, no load turn is in progress, the active bit is
clear and no stop sequence runs. It tells the host that every record sent before the load end has
been taken by its stream and that the next strobe will start the transmit.

Stop
~~~~

A stop record is executed as it leaves the CDC FIFO, from the head register and ahead of the
record buffer, because an array that is not turning drains nothing. The stop sequence is:

1. The record buffer is emptied, the decode stage and both row queues are flushed and a waiting load
   end is discarded. The CDC reader takes no further record until step 5.
2. The sequencer waits until a turn in progress has finished and at least 8 cycles have passed,
   so that every record dispatched up to the stop is in its FIFO before the stop turn arrives.
3. A stop turn is issued. Every stream becomes IDLE and every engine FIFO is emptied.
4. The sequencer waits ``2*LINES + 12`` cycles from the stop turn's issue, until the return chains
   are drained.
5. Every credit counter is set to 4, the load state is cleared (not complete, no counts, no pending
   load end) and the active bit is cleared. The CDC reader resumes.

Strobes during a stop sequence are rejected. The sticky flags are not changed by a stop.
``status_ready`` stays low until a new load end completes.

A stop still waits behind the records ahead of it in the front end, which must first enter the
record buffer. When the buffer is full and the array takes no records (a transmit without strobes,
or a FIFO blocked by a record that its stream cannot take), those records never leave, and only a
core reset frees the block. The host rules in the interface document keep a stop from being sent
into that state.

Record rate
-----------

A strobe comes every 18 cycles of ``core_clk``, which is 18 x 0.8888 ns = 15.998 ns. In that time
the packet port, at one record per ``fabric_clk`` cycle (0.8 G records/s), carries just under 12.8
records, since 12.8 beats take 16 ns. A stream needs one segment record per segment, so 1,152
streams with an average segment length ``L`` need 1,152 / ``L`` records per strobe. That is 12.8 at
``L`` = 90, so the port keeps up only with an average segment of more than 90 samples, and 90
itself leaves no margin.

In the fast grade (see Grades) a strobe comes every 18 x 0.8333 ns = 15.0 ns, in which the port
carries 12.0 records. The average segment must then be longer than 1,152 / 12.0 = 96 samples.

The CDC reader and the buffer read take one record per ``core_clk`` cycle, 18 per strobe, and each
row chain carries one record per cycle. These stages have margin over the port on average, but not
for bursts. Segment ends aligned across the array can need more records in a strobe than one
buffer read per cycle delivers, or more in one row than one dispatch per cycle.

The buffer covers a shortfall for a while. With segments of 64 samples the array needs 1,152 / 64 =
18 records per strobe, 5.2 more than the port carries, so a full buffer of 2,048 records lasts
2,048 / 5.2 = 394 strobes, about 6.3 us.

The credit round trip sets a further limit. A record popped at column 7 at edge ``p`` frees a
credit at ``p + 9``, and its replacement reaches the FIFO at ``p + 18`` and can be popped at
``p + 19``. The same slot is visited again at ``p + 18`` when strobes are 18 cycles apart, so a
record consumed in one turn can be replaced only for the turn after next. An engine's four FIFO
entries must therefore cover every segment end of two consecutive strobes. The delivery rules that
follow are stated in the interface document (Host rules).

Pipeline and strobe latency
---------------------------

Edge ``n`` is the ``core_clk`` edge at which the strobe input register samples ``strobe`` high. The
words of slot ``s`` pass the registers below, and channel A words are delayed one cycle so that both
channels of a line leave together.

.. list-table:: Strobe to first word
   :header-rows: 1
   :widths: 12 52 36

   * - Edge
     - Register
     - Place
   * - ``n``
     - strobe input register
     - top, west edge
   * - ``n+1``
     - sequencer, which accepts or rejects the strobe
     - top
   * - ``n+2``
     - relay register of the tile column
     - spine
   * - ``n+3``
     - tile input register (``seq_start``, ``seq_kind``)
     - tile
   * - ``n+4``
     - word register, slot 0 (visited between ``n+3`` and ``n+4``)
     - engine
   * - ``n+5``
     - rounding register, slot 0, and word register, slot 1
     - output stage
   * - ``n+6``
     - channel A alignment register, slot 0, and rounding register, slot 1
     - output stage
   * - ``n+7``
     - channel output register, slots 0 and 1 (``ch_delay``, ``ch_valid``)
     - tile, channel edge
   * - ``n+8``
     - receiver samples line 0
     - outside

In general the word register of slot ``s`` is loaded at ``n + 4 + s`` and the channel output
register of line ``l`` at ``n + 7 + 2l``, for both channels. The latency from strobe to the slot-0
word is 8 cycles on all 128 channels, inside the specification's limit of nine. The ninth cycle is
kept for a second relay stage, should the hop of about 600 um from the sequencer to the relay of
column 7 need one.

Clocking
--------

.. list-table:: Clocks and modes
   :header-rows: 1
   :widths: 20 25 55

   * - Clock
     - Period in ``func``
     - Notes
   * - ``core_clk``
     - 888.8 ps
     - sequencer, buffer, dispatcher, tiles, SRAMs
   * - ``fabric_clk``
     - 1,250 ps
     - packet port and CDC FIFO write side, asynchronous to ``core_clk``

There are two modes. In ``func`` the clocks run at the periods above with ``scan_en`` low. In
``shift`` both clocks run at 10 ns with ``scan_en`` high. Setup uncertainty is 27 ps on ``core_clk``
and 35 ps on ``fabric_clk``, and hold uncertainty is 8 ps on both. Setup is met at SS (0.63 V,
100 C) and hold at SS and FF (0.77 V, 0 C), with 5% on-chip variation.

The only paths between the clocks are the CDC FIFO entries, the Gray pointers and the reset and
handshake signals into ``fdg_sync``. They are constrained to a data-path delay of at most one
``core_clk`` period rather than declared false, so that the bits of a pointer arrive within one
cycle of each other and an entry is stable before its pointer is seen. The reset pins are
asynchronous and are not timed to their synchronisers.

Clock gates
~~~~~~~~~~~

Between transmits and in freeze the array idles with its clocks running, and standard-cell power
must then stay at or below 15% of sustained power. Each tile therefore has its clock gates
(``fdg_clock_gate``, an ICG cell whose test enable is ``scan_en``) at its clock entry.

.. list-table:: Tile clock gates
   :header-rows: 1
   :widths: 25 40 35

   * - Gate
     - Clocks
     - Open while
   * - ring 0 to 3
     - one engine ring and its update logic
     - a turn runs, or reset
   * - FIFO
     - four engine FIFOs and the record receiver
     - a turn runs, a record is in the receiver or arriving, or reset
   * - output
     - output stage
     - a sample turn runs and for three cycles after it, or reset

At 9 lines a turn lasts 18 cycles. At the minimum strobe spacing each sample turn follows the last
without a gap, so the ring clocks run in every cycle while the array streams. They stop whenever no
turn runs, which the idle power limit relies on. The rings hold 85 x 18 x 64 = 97,920 flops,
which is most of the array's clock load.

Skew
~~~~

Skew is the spread of clock arrival over every ``core_clk`` register and SRAM clock pin at one
corner. It is measured at SS, TT and FF by flat timing across the hierarchy, and the specification
allows 100 ps.

.. list-table:: Skew budget
   :header-rows: 1
   :widths: 30 15 55

   * - Part
     - Budget
     - Covers
   * - Tile
     - 30 ps
     - clock pin to every register, through the gates at the clock entry
   * - Top
     - 45 ps
     - the sixteen tile clock pins, the top registers and the SRAMs
   * - Drift between corners
     - 25 ps
     - change of balance at TT and FF of a tree balanced at SS

The plan split the 100 ps as 35 ps tile, 35 ps top and 30 ps drift. The split above replaces it,
from the flat timing of runs/12: the tile's part came to 24.4, 20.5 and 18.7 ps and the drift to
at most 8.2 ps at SS, TT and FF, while the top's part stayed at 38.7 ps at SS (30.9 and 31.4 ps at
TT and FF) with a tree built from the data flow (relay registers on their column's tap, the west
region's registers and the SRAMs on branches of their own, all balanced to the tiles). What keeps
the top's part above 35 ps at SS is the spread of the sixteen tile clock pins along the 684 um
trunk after routing (about 19 ps, against 2.4 ps at the tree stage) and the west region's late
registers at SS. The total stays within the 100 ps that the specification allows at every corner;
only the parts move.

The figure is taken from flat timing of both final netlists, with each tile's extracted parasitics
read under its instance, at late arrival and without derates. Drift is the change from SS of the
difference between the mean arrival at the top's registers and at the tiles' registers.

On-chip variation is not part of this figure. The trunk to the far tiles has about 420 ps of
latency (estimate), and 5% early and late derates on it come to about 42 ps, which the timing runs
already apply. Counting them again in the skew would leave almost nothing for the tree. The trunk
runs on M6 along the spine with a wide non-default rule, which keeps the latency and the wire share
of the drift low. The tree taps each tile pair from the spine, mirrored across it, and the top
balances its own registers and the SRAMs to the tiles' insertion delay. Sinks behind the tile gates
and ungated sinks are balanced to each other inside the tile budget.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are asynchronous and active low, one per clock domain. Flops have
synchronous resets, because none of the kit's scan flops has an asynchronous one. Both clocks must
therefore run while a reset is asserted.

Each reset pin enters an ``fdg_sync`` in its own domain and is then registered once for distribution.
Let ``r`` be the first edge that samples the pin high. The distribution register goes high at
``r + 2``, so the flops of the domain leave reset at edge ``r + 3``. The tile reset
(``fdg_tile.core_rst_n``) comes from the relay register of the tile column, like the turn commands,
so the tiles leave reset one edge later. Assertion takes the same path. Every clock gate in the
tile is forced open while the reset is asserted, so that the synchronous reset reaches the ring,
FIFO and receiver flops. The stream state bits of every ring stage, the FIFO pointers and head
flags, the turn counter and the valid bits of the receiver and the output stage are reset. The data
fields are not.

The fabric reset is also synchronised into the core domain, and the CDC FIFO uses a handshake so
that the core never reads against a write pointer that is being cleared. The core side blocks reads,
clears its read pointer and empties its head register while the core reset or the fabric reset (as
seen in the core domain) is asserted, and sends this blocked state to the fabric side through
``fdg_sync``. The fabric side clears its write pointer only while it sees the blocked state, and
holds ``pkt_ready`` low and discards the beat in the input register while its own reset or the
blocked state is asserted.

.. list-table:: What a reset clears
   :header-rows: 1
   :widths: 30 70

   * - Reset
     - Effect
   * - Core, alone or with fabric
     - the front end (the CDC FIFO through the handshake), the record buffer, the dispatcher, the
       credits (to 4), the load state, the sequencer, every tile (streams IDLE, FIFOs empty), the
       sticky flags and the status outputs
   * - Fabric alone
     - the front end only. The record buffer and the array are not reset and keep running.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset must last until the last state that it clears has been cleared, and until the core, still
blocked, has seen the cleared write pointer. The longest chain is a fabric reset through the
handshake. Each synchroniser is counted with one extra cycle for the unknown phase.

.. list-table:: Longest reset chain
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Clock
     - Cycles
   * - Fabric synchroniser and distribution register
     - fabric
     - 3
   * - Fabric reset into the core domain
     - core
     - 3
   * - Core blocks its reads
     - core
     - 1
   * - Blocked state into the fabric domain
     - fabric
     - 3
   * - Fabric clears its write pointer
     - fabric
     - 1
   * - Cleared write pointer back into the core domain
     - core
     - 3

This is 7 fabric and 7 core cycles, 7 x 1.25 + 7 x 0.889 = 15.0 ns, or 12 fabric cycles. The
core reset's own chain is shorter. Its synchroniser and distribution register (3 cycles), the relay
register (1) and the first edge through the opened clock gates (1) take 5 core cycles, 4.4 ns, and
its path through the handshake takes 7 core and 4 fabric cycles, 11.2 ns.

The minimum length of either reset, alone or together, is 32 ``fabric_clk`` cycles (40 ns in
``func``). That is more than twice the longest chain, which leaves room for a synchroniser that
takes a cycle longer to settle and for a second relay stage. In ``shift`` both clocks run at 10 ns
and the chain is 14 cycles, which 32 cycles also covers.

Scan
----

The block has full scan. Every chain holds at most 600 flops and stays inside one partition and one
clock domain. A chain is then clocked from one balanced tree, and hold on its shift paths is met like
any other, so no lockup latch is needed.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 25 20 15 40

   * - Partition
     - Clock
     - Chains
     - ``scan_in`` and ``scan_out`` bits
   * - Tile ``k`` (0 to 15)
     - ``core_clk``
     - 14
     - ``14k`` to ``14k + 13``
   * - Top
     - ``fabric_clk``
     - 2
     - 224 and 225
   * - Top
     - ``core_clk``
     - 4
     - 226 to 229

That gives 16 x 14 + 6 = 230 chains. A tile's ring holds 85 bits per stream, 6,120 flops. With the
FIFOs, the chain and return registers and the output stage a tile has about 7,650 flops in
synthesis, so each of its 14 chains holds at most 547. At the top the CDC FIFO's 1,024 entry flops
and its input register fill the two ``fabric_clk`` chains, and the head register, row queues,
counters and registers on ``core_clk`` (about 1,500 flops, estimate) fit in four.

Chains are stitched after synthesis, and ``scan_out`` is tied to 0 in the RTL. In ``shift`` the clock
gates are held open by ``scan_en``.

Floorplan
---------

The sizes below are estimates made before synthesis.

A tile is estimated at about 4,100 um2 of cells. At 58% utilization that needs 4,100 / 0.58 = 7,070
um2, so a tile is about 70 um wide and 100 um tall. Two rows of eight tiles with 10 um channels
between them are 8 x 70 + 7 x 10 = 630 um wide. A 10 um spine between the rows and a 5 um strip
along the north and south edges for port buffers and scan wiring give a height of
2 x 100 + 10 + 2 x 5 = 220 um.

The west region holds the SRAMs and the top logic at 54%. The eight SRAMs take 8 x 16.72 x 42.0 =
5,620 um2. The top's 12,000 cells and about 3,000 hold buffers on the SRAM pins, at the tile's average
of 4,100 / 24,000 = 0.17 um2 per cell, take about 2,560 um2. Together that is 8,180 um2, which at 54%
needs 15,150 um2, a region about 70 um wide over the full height. The about 2,800 port buffers sit in
the edge strips and along the west edge. The die is therefore about 700 by 220 um, an aspect ratio
of about 3.2.

.. list-table:: Outline (estimate)
   :header-rows: 1
   :widths: 40 60

   * - Region
     - Size and contents
   * - West region
     - about 70 x 220 um: CDC FIFO at the west edge by the packet pins, SRAMs in two columns of four
       with their pins facing a logic channel between them (buffer controller), dispatcher and
       sequencer east of the SRAMs between the row chain entries
   * - Row A
     - tiles 0 to 7, orientation R0, channel pins facing north
   * - Spine
     - 10 um between the rows: clock trunk, relay registers, reset and command wiring, scan wiring
   * - Row B
     - tiles 8 to 15, orientation MX (mirrored about the horizontal axis), channel pins facing south
   * - Edge strips
     - 5 um along the north and south edges: port buffers and scan wiring
   * - Channels
     - 10 um between neighbouring tiles, crossed by the row and return chains

Tile ``k`` of a row stands in column ``k mod 8``, counted from the west. The SRAMs need room at their
pins for hold buffers.

The flow derives the outline again from the synthesized netlist. The tile's core is sized for 58%
of its cell area with scan flops (3,645 um2), about 0.7 as wide as it is tall, which gives a
66.2 x 95.0 um core and a 68.3 x 97.2 um die. The west region is sized for the SRAMs
(5,618 um2) and 85% of the top's synthesized cells (2,045 um2) at 54%, since placement puts the
spine's relays and the logic beside the tiles and channel ports outside it and adds fewer buffers
inside it. It is 63.5 um wide and holds 54.0% once placed. With 9.9 um channels, a 10 um spine and
5 um strips the die is 684.2 x 214.7 um, an aspect ratio of 3.2. These figures come from the placement runs recorded in the project's run
records, and they move when the netlist does.

Pins
~~~~

.. list-table:: Tile pin sides (orientation R0)
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Pins
   * - North
     - ``ch_delay[135:0]``, ``ch_valid[7:0]`` (channel 0 of the tile at the west end),
       ``scan_in[13:7]``, ``scan_out[13:7]``
   * - South
     - ``core_clk``, ``core_rst_n``, ``seq_start``, ``seq_kind``, ``tile_index``, ``scan_en``,
       ``scan_in[6:0]``, ``scan_out[6:0]``
   * - West
     - ``chain_in_valid``, ``chain_in_record``, ``credit_out_pop``, ``credit_out_underrun``,
       ``credit_out_running``
   * - East
     - ``chain_out_valid``, ``chain_out_record``, ``credit_in_pop``, ``credit_in_underrun``,
       ``credit_in_running``

Each east pin sits at the height of its west counterpart, so neighbours meet across the 10 um
channel with straight wires, and the mirrored row matches as well. The south edge faces the spine in
both rows. Splitting the scan pins between the north and south edges puts 16 x 7 x 2 = 224 scan nets
in the spine and 8 x 7 x 2 = 112 in each edge strip. A 10 um channel has 208 horizontal tracks on M4
(48 nm pitch) and 156 on M6 (64 nm), 364 in all, and a 5 um strip has 182, so each carries its scan
nets at about 62% of its tracks.

On ``fdg_top``, channels 0 to 63 leave on the north edge and channels 64 to 127 on the south edge,
toward the beamformer slices that abut there. The packet port, the strobe, the status outputs, the
clocks, the resets and the scan ports enter on the west edge.

Routing layers
~~~~~~~~~~~~~~

.. list-table:: Routing layers
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Layers
   * - Tile
     - M1 to M6. The supply pins are horizontal M6 straps.
   * - Top
     - M1 to M7. M7 runs vertically over the tiles, and horizontal top wiring runs in the spine and
       the edge strips.
   * - Power
     - M8 and M9 carry power only.

Power grid and IR drop
----------------------

The tile's grid ends in horizontal M6 straps, which are its supply pins. The top meshes M8 and M9
over the die and reaches the tile straps and its own grid in the west region through short M7
straps.

The specification allows 3% static IR drop on each rail. Drops along the path from the block's M8
and M9 pins to a tile's cells add, so the budget is shared out between the levels.

.. list-table:: IR-drop budget
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Budget
     - Measured from
   * - Tile
     - 1%
     - the tile's M6 supply pins
   * - Top
     - 2%
     - the block's M8 and M9 pins to the tile pins and top cells
   * - Total
     - 3%
     -

Each SRAM is taken as 2 mW, 16 mW for the eight, which load the grid of the west region.

Grades
------

The macro is built in two grades. The standard grade runs ``core_clk`` at 888.8 ps (1.125 GHz) and
the fast grade at 833.3 ps (1.2 GHz), both at SS, 0.63 V and 100 C. A faster system then runs
66.7 MS/s per stream with the same part footprint. The two grades have the same RTL, outline,
pins, floorplan, power grid and clock tree, and the same cycle behaviour at the ports, so either
grade drops into the same place on the chip and the chip sees no difference but the period.

Everything else holds unchanged in the fast grade: 5% OCV, 27 ps setup and 8 ps hold uncertainty
on ``core_clk``, ``fabric_clk`` at 1,250 ps, the port budgets in ps, hold at SS, TT and FF in
``func`` and ``shift``, the skew budget, the strobe latency of 8 cycles, 128 words per line per
strobe, at most 28% SLVT cells and the limits on idle power and IR drop.

.. list-table:: What differs between the grades
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Standard grade
     - Fast grade
   * - ``core_clk`` period
     - 888.8 ps
     - 833.3 ps
   * - Bound on the crossings and on ``core_rst_n``
     - 888.8 ps
     - 833.3 ps
   * - Strobe spacing at 18 cycles
     - 16.0 ns
     - 15.0 ns
   * - Records per strobe on the packet port
     - 12.8
     - 12.0
   * - Average segment needed at 9 lines
     - more than 90 samples
     - more than 96 samples
   * - Tile's internal share of a port path
     - 461.8 ps
     - 406.3 ps

The tile's port budgets stay in ps (400 ps on every tile port), since they come from the top's
budgets and from the relay and strip wiring outside the tile. The tile's own share of a port
path, the period less the uncertainty and the budget, falls with the period.

The fast grade is a timing ECO on the routed databases of the standard grade, tile first. Cells on
the failing paths swap to their SLVT twins, which have the same footprint and pins, so no wire
changes. The scan flops that start or end those paths swap by script, since the resizer may not
pick them. Hold is then repaired in both modes. Only new cells move, and only their nets and the
nets that the resizer left without wires are routed again, with every other net held as it is,
the clock nets among them. Both grades therefore have the same clock wiring, skew and insertion
delay.

.. list-table:: Fast grade (figures of the run records)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``fdg_tile``
     - ``fdg_top``
   * - setup at SS, sign-off
     - +20.4 ps
     - +20.0 ps
   * - hold, sign-off (worst of SS, TT and FF)
     - +3.8 ps
     - +10.1 ps
   * - setup at SS and hold at FF, flat timing across the hierarchy
     -
     - +18.5 ps, +4.4 ps (whole macro)
   * - cells swapped to SLVT, SLVT share
     - 194, 1.1%
     - 1,214, 6.6%
   * - hold cells added, nets routed again
     - 2, 6
     - 7, 17
   * - static IR drop (own analysis, 2 mW per SRAM)
     - 0.71%
     - 0.95%
   * - power at TT on the workload (estimate)
     - 26.6 mW
     - 480.4 mW
   * - idle ratio (estimate)
     -
     - 2.76% (whole macro)

The figures are those of runs/15, the release run of both grades, whose fast-grade databases are
byte for byte those of runs/14. The skew across the
hierarchy is that of the standard grade (51.3, 39.8 and 34.8 ps at SS, TT and FF), since the
clock wiring is held. The relay hop from the sequencer to the relay of column 7 has +203.9 ps at
833.3 ps, so the fast grade keeps one relay stage and the latency of 8 cycles.

Load-hold ECO
-------------

The load hold (Load end) is an ECO on the routed top of each grade. The tile does not change.
Synthesis keeps no name for the row-queue pushes, so ``scripts/load_hold_nets.py`` finds the gates
of the frozen top's synthesized netlist that drive a push or its inverse, by simulating every net on
random register states against the pushes that the frozen RTL computes from the same registers. It
finds three: the AND4 of row A's push and the OR3 and OR4 of the inverse pushes of rows A and B (row
B's push is an inverter of its inverse, which follows). Each takes the hold term as one more input,
as its wider twin placed where it was (``flow/fdg_top/load_hold_eco.tcl``). The hold term is five new
cells driven by the registers that the RTL names: an AND5 of the sequencer's turn count at zero, an
inverter and an OR4 for no load turn in progress or no load complete, an AND2 with the inverted
counting flag, and an inverter for the inverse pushes.

The new and swapped cells are legalized with every other cell locked, and every signal net of the
top is then routed again along a new global route (``flow/fdg_top/load_hold_route.tcl``), as the
standard grade's own ECO ends, since routing only the touched nets against every other net held as
special wiring left spacing violations that the router does not check against special wiring
(runs/16). The reroute takes new routes for the clock nets too, so the two grades' ECO tops do not
share their clock wiring, though the clock tree's cells and sinks are those of release 1.1.

A repair stage then takes the rerouted top (``flow/fdg_top/load_hold_slew.tcl``). Each input pin
over 290 ps of slew on the reroute's extraction, 30 ps inside the cells' 320 ps limit, gets a
buffer about halfway along the route from its driver, as the standard grade's own ECO splits slow
wires; only the split nets are routed globally again, and every signal net is detailed-routed
along its guides. On the routed extraction, the data-path cells of each path under the grade's
setup margin (15 ps in the standard grade, 20 ps in the fast grade) swap to their SLVT twins, whose
footprint and pins are the same, so that no wire changes; hold must stay met in both modes at
every corner, since no hold repair follows. Fill and the final views come last.

Each grade's ECO has a sign-off configuration of its own (``signoff/fdg_top_load_hold.toml``,
``signoff/fdg_top_g1200_load_hold.toml``) with the top's limits and a frozen table that keeps the
ports, pins, pin order, outline and clock tree's cells and sinks, and its equivalence is proved
against the synthesis of the patched RTL.

The wider gates are slower. Row B's inverse push, an OR4x1 before, took 9.5 ps more as an OR5x1
in the standard grade, so where a wider twin leaves its path under the lower of the grade's repair
margin and the start's worst slack, it takes its SLVT twin. In the fast grade two of the three
push gates were SLVT cells already, and none needed the swap.

.. list-table:: Load-hold ECO (figures of runs/17, the flow's reports)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Standard grade
     - Fast grade
   * - cells added: logic, slew buffers
     - 5, 15
     - 5, 20
   * - cells swapped: wider twins, SLVT twins after routing
     - 3 (one of them SLVT), 17
     - 3 (two SLVT as before), 23
   * - setup at SS: start, after the reroute, final
     - +14.9 ps, +7.5 ps, +23.4 ps
     - +20.0 ps, +2.3 ps, +17.1 ps
   * - hold at FF: start, after the reroute, final
     - +9.5 ps, +1.5 ps, +2.2 ps
     - +10.1 ps, +8.7 ps, +8.7 ps
   * - input pins over 320 ps of slew: after the reroute, final
     - 5 (at most 346 ps), 0
     - 10 (at most 575 ps), 0

Both grades' ECO tops give SIGNOFF PASS (runs/17).

Cell flavours
-------------

LVT is the primary flavour. SLVT is used on critical paths only, at most 28% of the cells. The paths
expected to need it are the ring's accumulate and segment switch, the FIFO head compare and pop, and
the chain hops between tiles.

Sizing
------

``LINES`` sets the ring length, the turn length and the record rate, and the tile's area grows with
it mainly through the ring. The specification allows 6 to 9 lines. The value was chosen from the
first synthesis of ``fdg_tile`` in the tile flow, in which Yosys maps the tile to ASAP7 LVT cells
before the scan flops are swapped in.

.. list-table:: Synthesis of ``fdg_tile``
   :header-rows: 1
   :widths: 20 40 40

   * - ``LINES``
     - Cells
     - Cell area (um2)
   * - 8
     - 18,036
     - 2,846
   * - 9
     - 19,479
     - 3,087

Nine lines come nearest to the estimate of 24,000 cells per tile, so ``LINES`` is 9. The table below
compares the values that the specification allows.

.. list-table:: Effect of ``LINES``
   :header-rows: 1
   :widths: 12 12 22 18 36

   * - ``LINES``
     - Turn (cycles)
     - Ring flops per tile
     - Streams
     - Average segment (samples)
   * - 6
     - 12
     - 4,080
     - 768
     - 64, the shortest segment (the rate alone needs more than 60)
   * - 7
     - 14
     - 4,760
     - 896
     - more than 70
   * - 8
     - 16
     - 5,440
     - 1,024
     - more than 80
   * - 9
     - 18
     - 6,120
     - 1,152
     - more than 90

RTL freeze
----------

The RTL is frozen at the state of ``rtl/`` last changed in commit 59728fc. Both levels are routed
from it, and later commits changed only the testbench, the scripts and the flow. An RTL change from
here on needs a reason from a run report, a review finding or a failing test, and is recorded in
the run records with that reason.

The one change since is the load hold (Load end), made as an ECO for the failing case of review
row L1 (runs/16). ``rtl/``, the model and the bench stay as frozen, so that ``make`` rebuilds the
signed-off databases, and ``eco/load_hold.patch`` carries the change to the dispatcher, the
sequencer, the reference model, the case generator and the testbench. ``make`` applies it to a
copy in ``build/load_hold/src``, from which the bench, its case ``loadhold`` and the synthesis for
the equivalence proof are built. The delivered top of each grade is that grade's routed top with
the ECO's edit (Load-hold ECO).
