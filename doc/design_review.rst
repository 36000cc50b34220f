Design review
=============

The plan was reviewed three times. Each review worked concrete cases
through the plan and recomputed its budgets, and reported only faults that it could
show with a failing case. Findings 1 to 13 come from the first review, R1 to R6
from the second and G1 to G4 from the review of release 1.2's clock gating and
placed strips. E1 is not a review finding: it is the case in which release 1.1's change
(ECO 1) meets another request on one register, listed with the outcome that the Interface
specification gives. Every fix below is in the Design plan and the Interface
specification. Tests are runs of the top-level testbench ``tb/frb_tb.sv``, selected
by ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 5 16 27 8 26 18

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The window held the newest spans, not the ones events need.
     - The sequencer runs about 250 spans ahead soon after START, every event takes
       the history path, and a port retires 9.6 M events/s against 16.7 M/s
       offered, so its FIFO drops frames within about 24 us.
     - serious
     - The window holds ``WINDOW_DEPTH`` spans from the partition's own cursor and
       is refilled from the ring.
     - ``+test=flow`` (one port at full rate with the sequencer far ahead),
       ``+test=drain`` (3.0 core cycles per event)
   * - 2
     - A quiet port or a far event deadlocked the sequencer.
     - Port A's ring fills with short loop spans up to cycle 2,140 while its next
       fail is at 5,000, or port B sends nothing. No entry is freed and
       ``span_ready`` stays low for good.
     - serious
     - The horizon includes the event at the head of the stream, an idle partition
       follows the tester horizon less ``LAG``, and ``span_wait`` forces the next
       span out.
     - ``+test=flow`` (silent port, far event, ``LAG`` below the real spread)
   * - 3
     - The dropped flag had no path to the record.
     - A flag taken from the Gray-coded drop counter lands on an event written up
       to 170 events before the loss.
     - serious
     - The write side keeps the address of the first event after a drop and hands
       it across, and the read side raises ``event_dropped`` with that event.
     - ``+test=overflow``
   * - 4
     - An event older than every held span was taken for a future one.
     - Port B is in soft reset for 10 us. Its first event, at cycle 960,000 against
       an oldest span at 1,000,000, waits forever.
     - serious
     - Serial-number comparison. An event earlier than the oldest held span gets a
       no-context record at once.
     - ``+test=soft_reset`` (an event older than the ring after a port reset),
       ``+test=wrap``, ``+test=wrap_burst``
   * - 5
     - The capture link's soft reset cut a record in half.
     - A reset after beat 2 leaves the controller two beats off and moves the lane
       edges away from the falling edge of ``cap_clk``.
     - serious
     - The reset is synchronized to ``mclk`` and applied at a record boundary with
       ``cap_valid`` low, and the output flops reset synchronously.
     - ``+test=soft_reset`` (link resets in mid-traffic, every record checked
       for four beats)
   * - 6
     - Port A's soft reset cut off configuration.
     - A reset held by a register bit can never be cleared through port A, and a
       partial reset makes the decoder replay stale frames.
     - serious
     - Soft resets are self-clearing pulses, and port A's frame alignment and
       configuration FIFO stay out of port A's reset.
     - ``+test=soft_reset`` (configuration frame in the first cycle after port
       A's reset)
   * - 7
     - The capture-link window had no budget.
     - The pads, derate and uncertainty use most of the window, and launch routes
       of 0.7 to 1.5 mm of unequal length would not fit.
     - serious
     - A per-corner budget, launch cells of one kind on one short ``mclk`` leaf
       with matched routes, and the record FIFO placed south of the link.
     - the flow's capture-link window report at both corners after the top's
       clock tree, and sign-off's output timing once the design is routed
   * - 8
     - The lane spread limit was smaller than the input pad's own edge difference.
     - ``sg13g2_IOPadIn`` passes a falling lane about 0.8 ns later than a rising one
       at the slow corner, so one lane over both edges spans more than 0.4 ns.
     - serious
     - Each lane passes an edge trim of NAND and NOR stages that slows its rising
       data by the pad's edge difference, and the spread is taken over the nine
       lanes and both data edges.
     - the flow's lane spread report at both corners (``flow/top/lane_spread.tcl``),
       which fails above 0.4 ns
   * - 9
     - The loop iteration wrapped at 256.
     - Iteration 300 of a loop is recorded as 44.
     - minor
     - The kind takes 2 bits and the iteration 10 bits, counted modulo 1024.
     - ``+test=cases`` (the ``wrap`` case runs a loop of 1,100 passes, whose
       pass 1,024 is recorded as 0)
   * - 10
     - Internal resets were not held in shift.
     - Shifted data in a reset synchronizer or a soft-reset bit resets a whole
       domain in the middle of a load.
     - minor
     - While ``test_mode`` is 1 every internal reset follows ``rst_n`` alone.
     - scan shift simulation through every chain (not yet written)
   * - 11
     - The die size left out the bond pads and the seal ring.
     - The estimate missed 140 um on each side, so the die was 280 um too small.
     - minor
     - The pad ring adds 355 um on each side.
     - the die derivation in the Design plan and the top's floorplan script
   * - 12
     - The strips and the spine were narrower than their SRAMs.
     - An event FIFO SRAM placed R0 is 402.61 um wide, more than its strip.
     - minor
     - All seven top SRAMs are rotated, and the strips and spine are sized with
       halos.
     - the flow's macro legality check at the top's floorplan
   * - 13
     - The history step loop had no margin under derate.
     - An 8.0 ns budget grows to 8.7 ns with 5% derate and 0.3 ns uncertainty, and
       a modular compare adds a subtraction.
     - minor
     - The loop uses the sign of one 32-bit subtraction, and its budget includes
       derate and uncertainty.
     - the partition's placed timing line ``history_search_loop`` (+0.053 ns at
       the slow corner), then sign-off's setup timing
   * - R1
     - A backlogged port lost the spans its queued events still needed.
     - With the record FIFO full and 170 events in port A's FIFO, another port's far
       event raises the tester horizon and A's ring frees spans that those events
       need, since ``LAG`` covers only reporting latency. ``span_wait`` likewise
       overwrote A's full ring.
     - serious
     - The tester horizon frees spans, and ``span_wait`` overwrites them, only in a
       partition whose stream is idle.
     - ``+test=flow`` (a backlogged port keeps its spans while another waits far
       ahead)
   * - R2
     - A port without fails broke serial comparison.
     - After 2^31 cycles without fails a port's horizon of 0 compares as later
       than the others, and every partition discards new spans.
     - serious
     - An idle port's horizon is raised to the tester horizon less ``LAG``, and an
       enabled port sends an event or marker at least every 2^30 cycles.
     - ``+test=silent_port`` (ports silent while the tester moves on by more
       than 2^31 cycles)
   * - R3
     - STOP and START overtook queued events.
     - Events still queued at STOP are matched against the spans of the next run.
     - serious
     - STOP gives a span of kind end, so later events get no-context records.
       START is accepted only while every enabled stream is idle, and clears the
       rings, windows and horizons.
     - ``+test=config``, ``+test=wrap`` (events beyond the end span)
   * - R4
     - A port's soft reset could replay old FIFO contents as new fails.
     - The read side leaves reset while the write pointer still holds its old
       value, and reads the old words as new events.
     - serious
     - Both FIFO sides reset and leave reset by handshake, in the event FIFOs and in
       the record FIFO.
     - ``+test=soft_reset`` (a soft reset with the FIFO pointers away from 0, and
       link resets with a full record FIFO)
   * - R5
     - A matched capture-link launch misses the late side.
     - 4.27 x 1.05 - 4.05 x 0.95 + 0.3 = 0.94 ns against 0.8 ns for a rising lane
       at the slow corner, and the clock path's variation is charged to both sides.
     - serious
     - The lanes launch 0.24 ns ahead of ``cap_clk``, the path from the ``mclk``
       pin to the pads' inputs stays below 0.93 ns, and the link moves to the
       30 mA pad if that is not reached.
     - the flow's capture-link window report at both corners
       (``flow/top/link_window.tcl``). After the top's clock tree the 16 mA pads
       missed by 12 ps at the slow corner, and the link now uses the 30 mA pad
       (worst lane +0.035 and +0.003 ns at the slow corner)
   * - R6
     - A drop notice could arrive after the event it flags.
     - An event written into an empty FIFO right after drops becomes visible
       through the Gray pointer before the notice's handshake ends.
     - serious
     - The write pointer passed to the read side is held back for that event until
       the read side acknowledges the notice.
     - ``+test=overflow`` (FIFOs drained empty before the next event)
   * - E1
     - Release 1.1's back-pressure flag meets a status load on one register.
     - Back-pressure comes in the core cycle in which a STATUS request loads the status record.
       Copying and clearing the flag in that cycle would lose that cycle's back-pressure, and
       setting it would report back-pressure that came after the load.
     - moderate
     - The record takes the flag as it was before that cycle, and the flag is set again for the
       next status record (Interface specification, Records and Order of requests).
     - ``+test=overflow``, ``+test=chip_reset`` and ``+test=soft_reset`` (back-pressure
       set, cleared by the load, kept across soft resets)
   * - G1
     - Stack entries gated on push lose every loop update and every pop.
     - LOOP 3, VEC, ENDLOOP, HALT. ENDLOOP writes the remaining count into entry 0
       by an update, so a push-only gate stays shut, the loop never ends and every
       span carries iteration 0. A count of 1 also loses the pop.
     - serious
     - A group's enable is the OR of every branch that assigns it, and each gated
       module is proved equivalent to its release 1.1 text.
     - ``make equiv``, seen to fail on a stack gate without the update
       (``make equiv-bad``), and ``+test=flow``, ``+test=cases``
   * - G2
     - The capture link's beat register and the record FIFO's read register were
       gated on the record's take.
     - The beat register shifts in each ``mclk`` cycle after the take, so a record
       1234_5678_9ABC_DEF0 leaves as 1234, 5678, 5678, 5678. The read register
       loads a cycle after the fetch, so gated on the take it reloads the old SRAM
       output.
     - serious
     - The beat register stays ungated, and the read register is enabled on
       ``fetch_pending``.
     - ``make equiv``, ``+test=workload`` and ``+test=drain`` against the model
   * - G3
     - Partition stages gated on the valid of the stage before miss loads from their
       queues.
     - Under back-pressure the arbiter takes R1 in a cycle with no new context and
       the packer moves R2 out of the skid buffer. An output gate on the context
       valid stays shut, so R1 is sent twice and R2 is lost. The head loads from
       the waiting register with the input idle.
     - serious
     - The record output is enabled on ``load_output``, the head on ``head_load``
       and each skid entry on its own write.
     - ``make equiv``, ``+test=history`` and ``+test=drain``
   * - G4
     - Strip regions that leave out the cells which release 1.0 moved after
       placement.
     - Placement put each port's dropped-frame counter, its Gray copy, its
       ``fclk_x`` reset synchronizer and a core synchronizer 0.9 to 1.3 mm away in
       the spine, and ``fclk_a`` insertion read 3.656 ns against 3.5 ns.
     - serious
     - Each strip region also holds those cells and the ``core_clk`` synchronizer
       stages of the port's crossings.
     - the chip's floorplan check after global placement (``make
       check-strips``), seen to fail on a register outside its strip, and the
       insertion and shift hold reports
