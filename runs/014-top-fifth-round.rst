Top fifth round: the closing round's electrical margin and the capture link's falling lanes
===========================================================================================

Run 29's sign-off without DRC (runs/013) failed on three things: the capture link's
``cap_data[10]`` came 0.006 ns early for ``cap_clk``'s falling edge at the slow corner, the scan
input pad of chain 2 drove its net round partition B at 1.45 ns of slope (limit 1.2), and two
``sg13g2_buf_1`` drove 320 and 311 fF (limit 300). Run 30 runs the closing round, its hold step
and the final stage again on run 28's routed layout, at e63e725 and THREADS=12, with the changes
below. The stages through detailed routing are run 28's (runs/013), whose inputs are unchanged
at e63e725; the top's build folder was copied from run 29's, and make started at the closing
round, the first stage whose inputs had changed.

Run 29's layout also got its DRC verdict in this round (below).

Changes
-------

.. list-table::
   :header-rows: 1

   * - What
     - Why (figure of the run named)
     - Where
   * - The capture link's lane NORs (``link_trim_*_nor``) take the smaller size,
       ``sg13g2_nor3_1`` for ``sg13g2_nor3_2``, in the closing round
     - Falling lanes met the window's early side by -0.026 ns at the slow corner with 0.146 ns
       to spare on their late side; rising lanes had 0.037 ns on their late side at the fast
       corner (run 29, flow). The NOR's pull-ups act on a falling lane alone. On run 29's
       extraction, with the smaller NOR, the falling lanes read +0.024 / +0.076 ns (early /
       late) at the slow corner and the rising lanes +0.011 / +0.108; at the fast corner
       +0.471 / +0.297 and +0.717 / +0.035 ns. ``sg13g2_nor4_2`` and ``sg13g2_nor4_1`` were
       tried after it in the same session, and the swaps did not take (the figures did not
       move), so they are not judged
     - ``flow/top/eco_edits.tcl`` (capture link's falling lanes)
   * - A pad whose net runs round a partition over the bounds drives a repeater beside it, on
       the core's side and clear of the partition, and the repeater's net is led round
     - ``u_pad_scan_in_2`` drove scan chain 2's input round partition B, 467 fF as extracted
       and 1.45 ns of slope at sign-off (run 29); the round passed pads by
     - ``flow/top/eco_edits.tcl`` (``pad_buffer``)
   * - Where no load lies across the partition from the driver, so that no channel below or
       above leads round it, the net is led along the channels by repeaters at the corners of
       the shortest path of one or two corners whose legs keep 5 um clear of every partition
     - Five nets over the bounds stayed as routed in run 29 for want of such a load
     - ``flow/top/eco_edits.tcl`` (``corner_detour``, ``channel_lines``, ``clear_segment``)
   * - A detour's channel lies inside the core: a partition on the core's edge takes the other
       channel
     - Partitions B and D stand on the core's south edge (both at y = 355.32 um, the core's
       lowest row), and a detour nearer that edge put its repeaters 12.6 um outside the core,
       for legalization to find room
     - ``flow/top/eco_edits.tcl`` (``detour_net``)
   * - A driver counts as over its load limit from 85% of it on (``eco_cap_margin``, 15), in
       place of 100%
     - Sign-off's slow corner reads wire capacitance about 12% above the kit's extraction
     - ``flow/top/eco_edits.tcl``, ``flow/top/eco_checks.tcl`` (``near_limit_pins``)
   * - The hold step's function session, on its fresh extraction, gives each driver whose load
       or a pin's slope passes 85% of its limit a larger size of its buffer or inverter, or
       ``sg13g2_buf_4`` beside it; these changes stand whatever the hold repair does
     - ``rebuffer10599`` (from the round's own setup repair) and ``place9227`` drove 288 and
       282 fF as extracted, 320 and 311 fF at sign-off (run 29): the round repairs loads by its
       estimate of a net that it routes again
     - ``flow/top/eco_hold.tcl`` (loads and slopes near their limits)
   * - The closing round's inputs name ``flow/top/eco_checks.tcl``
     - The round and its hold step share ``near_limit_pins``
     - ``Makefile`` (``ECO_HOOKS``)

Run 30
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - closing round
     - 20 + 923 s
     - 34 cells renamed apart from their nets; tap trims of 1 to 3 buffers; 2 lane clock trims;
       17 lane NORs resized; 59 nets over the bounds led round (56 channel detours, one along
       two corners, ``pad_buffer_0`` beside ``u_pad_scan_in_2`` with its net led round
       partition A); 4 nets with no clear path of one or two corners and 125 nets below the
       bounds held as routed; 1 slope buffer; 25 hold buffers; 329 nets routed again, 2,880
       markers on the first pass and none after the fourth; an antenna round of 18 diodes,
       687 markers and none after the fourth pass
   * - hold step, function
     - 19 + 725 s
     - 8 drivers near their limits resized (6 ``sg13g2_buf_1`` at 261 to 288 fF against 300,
       two drivers of SRAM address pins at 0.51 ns of slope against 0.595); worst hold
       +0.006 ns before, +0.055 ns after; routed with no marker
   * - hold step, shift
     - 11 + 601 s
     - worst -0.048 ns before, -0.010 ns after (1 hold buffer), routed with no marker; every
       fclk tap's crossings meet hold in both directions at both corners, and mclk's into
       ``core_clk`` miss by 0.010 ns at the fast corner
   * - final stage
     - 324 s
     - fill, extraction, GDS

Flow figures on run 30's final layout (the flow's extraction), against run 29:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 29
     - Run 30
   * - function setup, slow
     - +0.181 ns
     - +0.181 ns (core_clk), fclk +0.191 or more, mclk +0.279
   * - function hold, fast
     - +0.054 ns
     - +0.055 ns (core_clk), +0.060 or more elsewhere
   * - shift setup / hold
     - +15.327 / -0.014 ns
     - +15.327 / -0.010 ns (mclk's crossings into core_clk, fast)
   * - capture link window, slow (late / early side)
     - +0.107 / -0.026 ns
     - +0.095 / +0.005 ns
   * - capture link window, fast
     - +0.037 / +0.449 ns
     - +0.045 / +0.466 ns
   * - lane spread, slow / fast
     - at most 0.149 / 0.097 ns
     - at most 0.148 / 0.097 ns
   * - Gray bit skew
     - at most 0.588 ns
     - at most 0.590 ns (``u_config_fifo``'s read pointer, slow)
   * - pins over 88% of a load or slope limit, slow (pads aside)
     - 5 (``rebuffer10599/X`` 288 fF, ``place9227/X`` 282, ``place9668/X`` 274,
       ``place8992/X`` 268, ``u_event_fifo_a.event_cycle[29]/Q`` 267)
     - 2 (``u_event_fifo_a.event_cycle[29]/Q`` 267 fF, on a net held as routed;
       ``u_record_fifo.u_sram_high.u_macro/B_DOUT[7]`` 0.0595 pF against 0.064)

Sign-off of run 30
------------------

``signoff run signoff/frb_top.toml -j 10 --record --out build/signoff-top`` on run 30's layout, with
the pending rows as of 7c53dfc (top layer, output hold, slope, load and DRC rows). It ends
``SIGNOFF FAIL frb_top (not signed off): 25 passed; failed: drc, slack, electrical; open:
routing``, with setup slack +0.055 ns, hold slack +0.008 ns and 201 mW:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
   * - design, size, structure, crossings, bench, equiv, placement, antenna, parasitics,
       corners, grid, coverage, gatesim, exceptions, constrained, clocks, sdc, power, macros,
       rtl, mutants, ir, levels, goals
     - pass; IR as run 28's
   * - lvs
     - pass, 28 of 28 (3,126 s)
   * - drc
     - every deck passes (main, density, front-end, well; 6,157 s); the check fails only on its
       pending row, which nothing fails under any more
   * - slack
     - every timing item passes, the capture link's output hold among them; the check fails only
       on the output hold pending row, which nothing fails under any more
   * - electrical
     - fails on one pin: ``u_record_fifo.u_sram_high.u_macro/B_DOUT[7]`` drives 66.04 fF at the
       slow corner in both modes (limit 64); the slope pending row has nothing under it any more.
       The scan input pad and the loads of run 29 pass
   * - routing
     - open on its pending row alone (top layer)
   * - record
     - not applicable: the run wrote the top's 16 figures (kept in the clone of run 30; the
       table in ``runs/signoff.csv`` holds the latest full sign-off's, below)

The SRAM's output net ``u_record_fifo.read_data[39]`` runs 282 um to a mux in the spine. As routed by
detailed routing it was 41.8 fF (the routed layout's extraction, ``5_route.spef``); the hold step's function session read
40.4 fF before its routing and 56.6 fF after it (``5_3_eco.before_shift.spef``), a reroute round the
cells that the session had resized. The hold step's electrical look ran in the function session
alone and passed macros by.

Run 29's DRC
------------

``signoff run signoff/frb_top.toml --only drc -j 4 --out build/signoff-top-drc`` on run 29's GDS
(572415d) passes, 3 of 3, after 5,366 s: the main, density, front-end and well decks find nothing
that counts, as on run 28.

Run 31: the hold step's electrical look in both sessions
--------------------------------------------------------

At eda9fc3 the hold step's electrical look takes macros' and partitions' output pins too (a buffer
at the pin), and at 4495346 it runs in the shift session as well, on the extraction after the
function session's routing. Run 31 ran the closing round, the hold step and the final stage again
on run 28's routed layout at THREADS=12, as run 30. Its first attempt stopped at the end of the
function session: the session's script, ``flow/top/eco_hold.tcl``, was edited in the run's clone
while the session was reading it, and make deleted the round's database. The second attempt ran
from the closing round with the inputs of 4495346 throughout (e16a469 changes only the pending
rows).

- Closing round (867 s): the same edits, counts and routing passes as run 30's, line for line.
- Hold step, function (727 s): 9 drivers near their limits, 8 as in run 30 and
  ``electrical_buffer_0`` at ``u_event_fifo_c.u_sram.u_macro/B_DOUT[8]`` (55.2 fF against 64);
  worst hold +0.006 ns before and +0.055 ns after; routed with no marker.
- Hold step, shift (274 s): ``fanout10289`` (257 fF against 300) to ``sg13g2_buf_2``; worst hold
  -0.048 ns before and -0.010 ns after (1 hold buffer); routed with no marker.
- Final stage (336 s). The flow figures are run 30's to the ps (table above). The only pin over
  88% of a limit as extracted is ``u_event_fifo_a.event_cycle[29]/Q`` (267 fF against 300, on a
  net held as routed; sign-off passed it on runs 29 and 30); ``u_record_fifo.read_data[39]``
  is not near its limit.

The project's own checks on run 31's final layout (``make -k own-checks``): the scan shift through
all four chains (2,881 to 2,941 flops) and the four-state reset pass at both levels, as do the
floorplan figures and the clock trees (``core_clk`` at most 3.509 ns with a skew of 0.658 ns over
both levels' registers, fclk at most 2.517 ns, mclk 2.188 ns, slow). Flat timing passes in function
at both corners and in shift at the slow corner, and fails in shift at the fast corner: -0.010 ns
at mclk's crossings into ``core_clk``, as in the flow's own report. Run 30's own checks gave the same
verdicts and figures.

Sign-off of run 31
------------------

``signoff run signoff/frb_top.toml -j 12 --record --out build/signoff-top`` on run 31's layout at
e16a469, whose pending list holds the top layer row alone. It ends ``SIGNOFF OPEN frb_top (not signed
off): 28 passed; open: routing``, with setup slack +0.055 ns, hold slack +0.008 ns and 201 mW:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
   * - design, size, structure, bench, equiv, crossings, antenna, coverage, parasitics,
       placement, corners, grid, clocks, constrained, exceptions, sdc, gatesim, macros, power,
       rtl, mutants, levels, goals
     - pass
   * - slack
     - pass, 42 of 42: function, shift and the capture link's outputs at every corner
   * - electrical
     - pass, 19 of 19
   * - ir
     - pass: 0.50% on VDD and 0.45% on VSS (limit 2.0%)
   * - lvs
     - pass, 28 of 28 (3,262 s)
   * - drc
     - pass, 3 of 3 (5,844 s): the main, density, front-end and well decks find nothing that
       counts
   * - routing
     - open on its pending row alone (top layer)
   * - record
     - not applicable: the run wrote the top's 16 figures to ``runs/signoff.csv``

SIGNOFF OPEN is not SIGNOFF PASS: the top is not signed off while the top layer row stands.

Next
----

- mclk's shift crossings into ``core_clk`` at the fast corner: -0.010 ns in the flow (sign-off
  passes). The closing round trims each shift tap by the slow corner's balance alone; choosing
  the count by both corners' hold, as the hold step's report does (+0.027 ns with one more mclk
  trim buffer), would clear it.
- Nets across partitions: 125 below the round's bounds and 4 with no clear path of one or two
  corners stay as routed. The logic that feeds and reads the moved port registers stays in the
  spine; moving it with them, or leading these nets round before routing, removes the late
  cure.
- The top's reproduction: a second build of one commit from an empty folder, to compare file
  for file.
