Design review
=============

The plan was reviewed before design work, and the micro-architecture again after it changed. Each
row is a failing case that a review showed, with its severity, the fix now in the specification and
the testbench run (``test=`` on the testbench command line) or flow run that covers it. Rows R and M
come from the first review. Rows S1 to S6 are cases 1 to 6 of the second review. Rows G1 to G4
come from the review of the fast grade's plan (core_clk at 833.3 ps, release 1.1). Row L1 is a
failing case found in release 1.1 and mended by the load-hold ECO (release 1.2).

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Load turns ran while any credit counter was below four. A later segment waiting in the FIFO of
       an armed stream kept them going, so ``status_ready`` never rose, every strobe was rejected and
       the rings kept clocking while idle. ``status_ready`` could also rise before records still in
       the CDC FIFO and the buffer had arrived.
     - serious
     - A load-end record closes each load, and its per-engine counts of outstanding records are
       counted down on pops. No load turn starts once the load is complete.
     - ``test=transmits``, ``test=stop``, ``test=workload`` (``status_ready`` low until the load
       end, and high with later segments already queued)
   * - R2
     - In a load turn an idle stream with no samples left found another stream's record at the FIFO
       head and set underrun at every transmit start. A stream that ended early took the next
       transmit's origin in a sample turn and started too early.
     - serious
     - Records are taken by stream state and turn kind, and only a running stream in a sample turn
       sets underrun.
     - ``test=transmits`` (no underrun at the next load, exact words after lines that ended early)
   * - R3
     - The ring and FIFO clock gates were closed during reset, so the synchronous reset never reached
       those flops. After a reset in mid-turn the stream states and FIFO pointers kept stale values,
       and the four fresh credits could overflow a FIFO that still held entries.
     - serious
     - Every clock gate is forced open while reset is asserted, and the state bits of every ring
       stage, the FIFO pointers and the turn counter are reset.
     - ``test=resets`` (core reset in mid-turn, then a reload of the same tiles), ``test=stop``
   * - R4
     - A reset of one domain alone broke the CDC FIFO. A core reset with write pointer 9 and read
       pointer 5 sent a multi-bit Gray jump and replayed entries 0 to 4. A fabric reset alone left
       the core reading 27 stale entries.
     - serious
     - The FIFO pointers are cleared through a handshake between the domains, and ``pkt_ready``
       rises only after both sides are out of reset.
     - ``test=resets`` (reset phase swept across a CDC transfer, stale-entry case, fabric reset
       alone with a full buffer)
   * - R5
     - With only per-engine order, equal first-segment lengths made four streams per engine switch
       together, and twelve underran because the credit round trip to column 7 is longer than a
       turn. A host sending engine by engine blocked the row queue on one engine's fifth record.
     - serious
     - Records follow one global order of need over both rows. The exact delivery rule (S1) decides
       whether a schedule is delivered in time.
     - ``test=underrun`` part A (a fifth aligned end on a far tile)
   * - R6
     - Streams with 64-sample segments need more records per strobe than the packet port's 12.8
       (0.8 G records/s), and a full buffer covers the shortfall for only a few microseconds.
     - serious
     - The sustainable average segment length is specified (specification, Record rate).
     - ``test=shortseg``, ``test=workload``
   * - R7
     - The skew split of 40, 40 and 20 ps left 20 ps for derates, while about 42 ps of on-chip
       variation lies on the trunk to the far tiles (about 420 ps of latency), giving 122 ps.
     - serious
     - Skew is the spread of arrival at one corner, with on-chip variation left to the timing
       derates. The split is 35 ps tile, 35 ps top and 30 ps drift between corners; after the
       measured runs it is 30 ps tile, 45 ps top and 25 ps drift (specification, Skew).
     - flat timing skew check: 51.3 ps at most (runs/13)
   * - M1
     - The strobe latency was counted as seven cycles, leaving out the channel A alignment stage.
     - minor
     - The latency is eight cycles, and the ninth allowed cycle is kept for a second relay stage.
     - ``test=workload`` (latency of 8)
   * - M2
     - The origin record's delay field was labelled 31:16 in bits 39:16.
     - minor
     - The delay is in bits 31:0, and bits 50:32 are written as 0.
     - ``test=workload``, ``test=records`` (origin field)
   * - M3
     - A stop queued behind records in a frozen array never reached the dispatcher, and stale FIFO
       records were loaded after it.
     - minor
     - A stop is executed as it leaves the CDC FIFO, even with the buffer full, and empties the
       engine FIFOs through a stop turn. The host sends no stop behind more records than the buffer
       can take while the array is frozen.
     - ``test=stop`` (stop with a full buffer and a frozen array)
   * - M4
     - A line field of ``LINES`` or more gave a slot that never matches and blocked that FIFO for
       good.
     - minor
     - The dispatcher drops such records and sets ``status_error``.
     - ``test=records`` (line of ``LINES`` or more)
   * - M5
     - The two channels of a line switch in consecutive cycles, so a FIFO head compare split over
       ring stages saw a stale head.
     - minor
     - The head compare is registered one visit ahead, with the pop selecting the next head's
       result, so the second channel sees the head left by the first.
     - ``test=workload``, ``test=underrun`` (both channels switching in consecutive cycles)
   * - M6
     - 416 scan nets through the 10 um spine exceeded its 364 horizontal M4 and M6 tracks.
     - minor
     - The tile's scan pins are split between its north and south edges, which puts 224 scan nets in
       the spine.
     - tile pin placement script and floorplan check
   * - M7
     - The top's 12,000-cell estimate left out about 3,000 hold buffers on the SRAM pins and 2,800
       port buffers.
     - minor
     - The west region is sized with the hold buffers, and the port buffers are placed in the edge
       strips.
     - top floorplan placement run
   * - S1
     - Traffic within the per-engine rule still underran. With four segment ends per engine in
       strobes 100 and 102 across the whole array, one buffer read per cycle and head-of-line
       blocking in the row queues could not refill the FIFOs in time.
     - serious
     - The exact delivery rule, decided by the reference model's cycle-level delivery checker,
       replaces the per-engine rule, which remains a guide.
     - ``test=underrun`` part C
   * - S2
     - With only channels 0 and 1 on every line, the load records for engine 0 backed up the row
       queue, and the load end counted before they were dispatched.
     - serious
     - A load end waits until both row queues are empty, so its counts include every earlier record.
     - ``test=transmits`` (small aperture)
   * - S3
     - A stop before the first strobe of a loaded transmit left the load state complete, and the
       next load end was held for good.
     - serious
     - A stop clears the load state and counts, and ``status_ready`` stays low until a new load end
       completes.
     - ``test=stop`` (stop before the first strobe)
   * - S4
     - The next transmit's load end reached the dispatcher before the current transmit's first
       strobe and took counts while the current load was complete.
     - serious
     - A load end is held while the load state is complete or an earlier load end is counting.
     - ``test=transmits`` (next load end held)
   * - S5
     - With only the last line in use and later segments in the FIFOs, no stream was running for
       most of the first turn. A load turn could start inside the transmit, and the next strobe was
       rejected.
     - serious
     - Every accepted strobe sets the active bit, which clears only after the running flag has been
       low and no strobe has been accepted for longer than a turn and the return path.
     - ``test=transmits`` (only the last line active)
   * - S6
     - A fabric reset alone while the array runs, with the CDC FIFO empty and both pointers at 5,
       cleared the write pointer while the core still read against read pointer 5.
     - serious
     - The write pointer is cleared only after the core acknowledges that its reads are blocked.
     - ``test=resets`` (fabric reset alone, stale entry)
   * - G1
     - The plan took 4% to 5% of margin as enough at every level. The top's ECO routes every
       signal net again after its repairs, which moved the worst path by 16 to 37 ps from the
       repair's estimate in the standard grade, so the top needed 56 to 78 ps at the repair.
     - serious
     - The top's repair was tried at 833.3 ps on the standard database through a full reroute
       before the tile work: swaps alone reached +19.9 ps and the reroute moved it to +10.9 ps.
       The fast grade's ECO routes only the nets that it touches, with every other net held, so
       its estimate stands (+19.97 ps at the repair and after routing). Scan flops swap by
       script. The register between the buffer's landing register and the decode stage was not
       needed, since that class closed at +49.9 ps after the swaps.
     - runs/14 (trial, top ECO); runs/15 (release run)
   * - G2
     - "Clock tree cells are not touched" kept the cells but not the wires: the top's reroute
       routed the clock nets again, and the frozen check compares cells and sinks only.
     - serious
     - The fast grade's ECO holds every net that it does not touch, clock nets included, and
       ``scripts/check_held_wires.py`` fails on any held net whose wiring differs from the
       standard grade's. Clock arrivals agree within 0.2 ps; the trial's full reroute moved them
       by 2 to 3.5 ps.
     - runs/14 (held-wiring check, clock report); runs/15 (held-wiring check in the release run)
   * - G3
     - A ``core_clk`` entry of 0.8333 ns in the fast configuration would never bind, since the
       locked 0.8888 ns entry matches first, so an 888.8 ps SDC would pass.
     - minor
     - The fast grade's design description sets ``core_clk`` to 0.8333 ns, so the bench runs at
       it, and its configurations have a goal on ``period_ns`` of at most 0.8333.
       ``signoff/fdg_top_g1200.toml`` passes the lock check.
     - runs/14, runs/15 (lock, bench and goals of ``fdg_tile_g1200`` and ``fdg_top_g1200``)
   * - G4
     - A second relay stage on the strobe path makes the latency 9 cycles, and the locked bench
       checks exactly 8.
     - minor
     - The fast grade keeps one relay stage and 8 cycles. The relay hop read +203.9 ps at 833.3 ps
       in flat timing of the standard databases, and flat timing reports the strobe path's hops
       in every run.
     - runs/14, runs/15 (flat timing, strobe hops)
   * - L1
     - A transmit of one line (channel 0, line 8) sent with its load end, and the next transmit's
       origin and first segment (channel 64, line 0) right behind it: the dispatcher sent the next
       transmit's records into their FIFOs while the load end counted, a load turn issued before
       the last counted pop returned took the origin and the next one the first segment, and
       channel 64 gave the next transmit's curve at every strobe of the current one and no word
       at its own first strobe. Loads of 5 to 9 lines followed at once by the next transmit on
       the other row did the same.
     - serious
     - Segment and origin records wait at the decode stage while a load end counts, and after the
       load is complete until the load turn then in progress has ended, so load turns take only
       the records ahead of the load end (specification, Load end). Made as an ECO on the routed
       top of both grades, signed off at both (release 1.2).
     - ``test=loadhold`` (the case above and twenty random pairs); runs/16, runs/17
