Top fourth round: the clock trees rebuilt for shift
====================================================

Run 27's sign-off left shift hold short at the Gray first stages by up to 0.164 ns at the fast
corner, one clock slope pin at a lock-up latch, and, in the flow's own checks, ``fclk_a``'s
insertion over 3.5 ns and ``core_clk``'s skew over 0.8 ns. All of them lay in the tree stage
(runs/012, Next). Run 28 rebuilt the top from an empty top build folder in a fresh clone, with the
partition's build copied from its signed-off build (all inputs of its sign-off report unchanged),
at THREADS=12. Its make was stopped and started again three times, each time between stages and
after a commit that changed a later stage's inputs alone: at aa04256 during global routing (the
hold step below), at d6aa73d after global routing (the tree stage's second change, so from the
tree), and at 6a10c14 during the closing round (the nets across partitions). Each restart ran
again from the first stage whose inputs had changed, so every stage of the final build has the
inputs of 6a10c14; 699b1b6 changes only the pending rows.

Changes
-------

.. list-table::
   :header-rows: 1

   * - What
     - Why (figure of the run named)
     - Where
   * - The registers that placement left in the spine move into their fclk strip at the tree
       stage: each port's dropped-frame counter, its Gray copy, its clock's reset synchronizer and
       the lock-up latches among them (18 a port), with the core's synchronizer of the Gray copy
       (8) and the tie cells on their pins
     - 17 registers of every fclk tree lay 0.9 to 1.3 mm from their strip, so each fclk tree
       reached into the spine: ``fclk_a`` insertion 3.656 ns at ``scan_lockup_2_4`` (limit 3.5),
       ``scan_lockup_1_1`` 967 um from its leaf (435 ps of slope against 150), and fclk trees
       1.4 to 2.2 ns deep from their mux (run 27's placement)
     - ``flow/top/cts.tcl`` (strip registers), ``strip_register_spread``
   * - Each port's part of its receiver strip gets its own ``core_clk`` root, tree and trunk (four
       parts in place of two strips); the core_clk ends of a port's Gray crossings belong to its
       part wherever they lie
     - With one root a strip the tree spanned 1.3 mm of the strip, and its leaves at the strip's
       ends came 0.4 ns after those near the root at the fast corner (first trial); on run 28's
       first global routes ``u_event_fifo_a``'s read pointer hung on port B's part
     - ``flow/top/cts.tcl`` (strip parts)
   * - Branch repeaters: a strip tree net, core_clk's or an fclk tree's, whose loads lie over
       400 um from its driver takes a repeater at their centre
     - ``clkbuf_4_9__f_core_clk_west_root_net`` drove loads 820 um away (0.17 ns of wire and
       0.33 ns of slope, fast); ``clkbuf_4_0__f_fclk_a_root`` reached a leaf 600 um away round the
       event FIFO SRAM, 0.40 ns late (run 28's first global routes)
     - ``flow/top/cts.tcl`` (strip branch repeaters), ``branch_reach``
   * - Each fclk tap branches from the trunk end of its port's strip part; the delay that the
       deeper fclk trees ask of core_clk goes behind the branch points and at the heads of the
       spine's tree and the partitions' trunk; the ``mclk`` tap branches from the spine head's
       chain at the deepest point from which it is not late. ``shift_tap_lead`` 0.5 to 0.15 ns
     - The taps hung from core_clk's pad through trunks of their own, so the two ends of a
       crossing shared only the pad: about 4 ns unshared on each side and 0.4 ns of OCV against
       each hold check (run 27)
     - ``flow/top/cts.tcl`` (shift clock taps), ``flow/top/setup.tcl``
   * - The hold step after the closing round repairs function hold too, each mode in a session of
       its own on the round's layout extracted afresh; its keep-or-drop test now compares ns with
       ns (it compared the timer's units, so it kept nothing)
     - Function hold missed by 0.020 ns at sign-off behind a slope buffer whose driver's net kept
       the whole routed wire's extraction in the round (run 27); on run 27's layout the function
       session finds -0.036 ns and puts in one hold buffer (+0.051 ns)
     - ``flow/top/eco_hold.tcl`` (was ``eco_shift_hold.tcl``), ``Makefile``
   * - Nets with pins on both sides of a partition keep their routes through the closing round
       (dont-touch for its repairs; the slope buffers pass them by)
     - The round's repairs touched four nets of the moved registers and their reset; the
       incremental global route took them straight across partition A and the reroute round's
       detours left all eight markers (run 28's first closing round, d6aa73d)
     - ``flow/top/eco_edits.tcl``

Trials at the tree stage
------------------------

On run 27's placement, worst hold slack at the Gray first stages in shift, before repair, and the
sum of each tap's two directions at the fast corner:

.. list-table::
   :header-rows: 1

   * - Tree
     - Parasitics
     - Worst, slow / fast (ns)
     - Sums at the fast corner (ns)
   * - run 27's (taps from the pad, lead 0.5)
     - placement
     - -0.481 (fast)
     - run 25's closing-round layout: -0.28 to -0.11
   * - registers moved, one part a strip, lead 0.5
     - placement
     - -0.447 / -0.372
     - A -0.125, B +0.11, C +0.16, D +0.17, mclk +0.05
   * - as above with branch repeaters, lead 0.15
     - placement
     - -0.061 / -0.133
     - A -0.013, B +0.13, C +0.18, D +0.14, mclk +0.06
   * - a part a port
     - placement
     - -0.056 / -0.069
     - A +0.03, B +0.16, C +0.20, D +0.20, mclk +0.10
   * - a part a port (run 28's first tree)
     - global routes
     - -0.134 / -0.338
     - A -0.36 (port A's read pointer on port B's part; a 600 um fclk_a branch)
   * - crossing ends to their port's part, fclk branch repeaters (run 28)
     - global routes
     - -0.125 / -0.155
     - A +0.04, B +0.12, C +0.15, D +0.18, mclk +0.07

The tree stage of run 28: core_clk's top leaves 2.511 to 2.887 ns (mean 2.748) before the shift
delay, the partitions' leaves 2.783 ns; 0.8 ns of delay behind the taps' branch points, so the
leaves come at 3.54 ns (4.72 ns in run 27); 109 leaf repeaters and 22 branch repeaters; the taps
within 0.03 ns of their targets; every lock-up latch within 190 um of its leaf buffer.

Run 28
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, placement
     - 19, 37, 177 s
     - as run 25: 17,125 logic cells, 62.0% of the core
   * - clock trees and their shift hold step
     - 206 and 28 s
     - as above
   * - global routing
     - 427 s
     - overflow 290 (262 on Metal5, as run 25's 311), wire demand 11.2% (9.5%)
   * - detailed routing
     - 1,166 s
     - no marker, with antenna rounds
   * - closing round
     - 819 s
     - 34 cells renamed apart from their nets; tap trims of 1 to 3 buffers; 2 lane clock trims;
       180 nets across a partition kept as routed; 2 slope buffers (``_05857_``, across partition
       A, left as routed); 25 hold buffers; 117 nets routed again, no marker
   * - hold step, function
     - 14 + 717 s
     - worst +0.004 ns before, +0.052 ns after (3 hold buffers), routed with no marker
   * - hold step, shift
     - 14 + 245 s
     - worst -0.056 ns before, -0.023 ns after (1 hold buffer), routed with no marker; every
       tap's crossings meet hold in both directions at both corners but mclk's into core_clk at
       the fast corner (-0.023 ns)
   * - final stage
     - 348 s
     - fill, extraction, GDS

Flow figures on run 28's final layout (the flow's extraction), against run 27:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 27
     - Run 28
   * - function setup, slow
     - +0.135 ns
     - +0.181 ns (core_clk), fclk +0.195 or more, mclk +0.279
   * - function hold, fast
     - -0.036 ns (fclk_d)
     - +0.052 ns (core_clk), +0.060 or more elsewhere
   * - shift setup / hold
     - +14.122 / -0.209 ns
     - +15.323 / -0.023 ns (``u_record_fifo.u_read_gray_sync.stage1[6]``, fast)
   * - core_clk insertion and skew over both levels, slow
     - 4.691, 0.811 ns
     - 3.485, 0.636 ns (the partitions' own 0.170)
   * - fclk insertion, slow
     - up to 3.656 ns (fclk_a)
     - up to 2.519 ns (fclk_a, at ``scan_lockup_1_2``); mclk 2.187 ns
   * - lane spread, slow / fast
     - at most 0.138 / 0.207 ns
     - at most 0.148 / 0.097 ns
   * - capture link window, slow (late / early side)
     - +0.113 / -0.011 ns
     - +0.107 / -0.026 ns
   * - capture link window, fast
     - +0.055 / +0.461 ns
     - +0.037 / +0.449 ns
   * - Gray bit skew
     - at most 0.727 ns
     - at most 0.519 ns (port D's read pointer, slow)

The project's own checks on run 28's final layout: scan shift (four chains, 2,881 to 2,941 flops),
four-state reset, floorplan figures and clock trees pass; flat timing passes in function at both
corners and in shift at the slow corner, and fails in shift at the fast corner on the hold above
(-0.023 ns); the capture link window report fails its early side at the slow corner (-0.026 ns).

Sign-off of run 28
------------------

``signoff run signoff/frb_top.toml -j 10 --record --out build/signoff-top`` on run 28's layout, with
the pending rows of 699b1b6 (the top layer row alone). It ends ``SIGNOFF FAIL frb_top (not signed off):
26 passed; failed: slack, electrical; open: routing``, at 201 mW:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
   * - design, size, structure, equiv, bench, crossings, coverage, placement, gatesim,
       antenna, grid, parasitics, corners, power, constrained, exceptions, sdc, macros, rtl,
       ir, mutants
     - pass; IR 0.50% on VDD and 0.45% on VSS
   * - clocks
     - pass, 22 of 22: no clock pin over its slope limit (run 27: ``scan_lockup_1_1``, 435 ps)
   * - lvs
     - pass, 28 of 28
   * - slack
     - fail, 39 of 42: recovery -0.076 ns at the slow corner,
       ``u_core_reset.stage2`` to ``u_event_fifo_a.u_dropped_sync.stage1[1]/RESET_B``; output
       hold -0.006 ns at the slow corner at ``cap_data[10]``; shift hold -0.004 ns at the fast
       corner, ``u_record_fifo.read_gray[6]`` to ``u_record_fifo.u_read_gray_sync.stage1[6]``.
       Function setup and hold, and shift hold at the slow and typical corners, pass
   * - electrical
     - fail, 11 of 19: ``_18790_/Y`` 445 fF (limit 300) and ``scan_lockup_3_8/Q`` 338 fF, both
       on nets round a partition; ``place9191/A`` 2.808 ns of slope (limit 2.507), on
       ``_18790_``'s net
   * - routing
     - open on its pending row alone (top layer)
   * - drc
     - pass, 3 of 3, after 7,714 s: the main, density, front-end and well decks find nothing
       that counts (the density deck alone took 4,891 s)
   * - levels, goals
     - pass
   * - record
     - not applicable: the run wrote the top's 16 figures to ``runs/signoff.csv``

Run 29: nets across partitions led round them
---------------------------------------------

Every slack and electrical miss of run 28 but the capture link's lies on a net round a partition
that the closing round held as routed. At 572415d the round leads such a net round its partition by
two repeaters in the channel (the detour of the reroute round) where a load sees over 1.0 ns of
slope at the slow corner or its driver is over its load limit, as often as it still spans one,
and holds the rest as routed. Run 29 ran the closing round and the final stage again on run 28's
routed layout at THREADS=5 and 6: the stages through detailed routing are run 28's, whose inputs
are the same at 572415d; the partition's closing round was re-stamped (``make -t``) after the
guarded edit to ``flow/lib/eco.tcl``, which changes nothing where no net is held. The first
attempt at ebe930a stopped in the round's antenna round, where a diode would not go on a held
net; 572415d lets the antenna repair put diodes on held nets.

- Closing round (1,287 s): 58 nets over the bounds, 55 detours put in (111 ``sg13g2_buf_8``;
  for 5 nets no load lay across the partition from the driver, and they stay as routed),
  127 nets held; 288 nets routed again, 2,856 markers on the first pass and none after the
  fourth; no reroute round.
- Hold steps: function +0.005 ns before and +0.055 ns after (5 buffers); shift -0.048 ns
  before and -0.014 ns after (1 buffer); every fclk tap's crossings meet hold in both
  directions at both corners, and mclk's into ``core_clk`` miss by 0.014 ns at the fast corner.
- Final stage (472 s). Flow figures: function setup +0.181 ns and hold +0.054 ns; shift setup
  +15.327 ns and hold -0.014 ns; lane spread at most 0.149 ns (slow); Gray bit skew at most
  0.588 ns; capture link window at the slow corner +0.107 / -0.026 ns, at the fast corner
  +0.037 / +0.449 ns.

The project's own checks on run 29's final layout: scan shift and four-state reset pass; flat
timing passes in function at both corners (``core_clk`` 3.499 ns at most, skew 0.648 ns over both
levels) and in shift at the slow corner, and fails in shift at the fast corner (-0.014 ns).

``signoff run signoff/frb_top.toml --only`` on every check that reads the layout but DRC
(structure, equiv, rtl, crossings, gatesim, placement, macros, grid, routing, antenna, power,
ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels,
goals), with the pending rows of 699b1b6:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
   * - structure, equiv, rtl, crossings, gatesim, placement, macros, grid, antenna, power, ir,
       corners, parasitics, clocks, sdc, constrained, exceptions
     - pass
   * - slack
     - fail, 41 of 42: output hold -0.006 ns at ``cap_data[10]`` at the slow corner. The recovery
       and shift hold misses of run 28 are met
   * - electrical
     - fail, 15 of 19: 1.45 ns of slope at ``u_pad_scan_in_2/p2c`` at the slow corner (limit
       1.2); ``rebuffer10599/X`` 320 fF and ``place9227/X`` 311 fF (limit 300), 3 pins in
       function and 4 in shift. The loads of run 28 (``_18790_``, ``scan_lockup_3_8``) are met
   * - routing
     - open on its pending row alone (top layer)
   * - lvs
     - pass, 28 of 28
   * - levels
     - pass
   * - goals
     - error: the goal reads the bench's link figure, and bench was not in this run

The run ends ``SIGNOFF FAIL frb_top (not signed off): 19 passed; failed: slack, electrical, goals;
open: routing``, with setup slack +0.043 ns and power 201 mW.

DRC was started on run 29's GDS and stopped before its decks ran: the density deck alone took
4,891 s on run 28's, and it could not end before the session's close. Run 29 has no DRC
verdict.

Next
----

- The nets across partitions. Moving the port registers into their strips left their logic in the
  spine, and about 180 nets now run round a partition. Sign-off reads the long ones slower than
  the flow does, and the closing round can neither buffer them nor route them again. They carry
  every miss of slack but one and every electrical miss above. Either lead them round in the
  channels by repeaters before routing, or move the logic with the registers.
- The capture link window's early side at the slow corner: cap_data[10] comes 0.006 ns early at
  sign-off (-0.026 ns in the flow), with 0.107 ns to spare on the late side.
- mclk's crossings into core_clk at the fast corner: the tap branches from the spine head's chain,
  so those crossings share little of their clock paths.
