Closure and sign-off
====================

Release 1.0 of Boomslang-FRB is the design at commit 1e28b1c, and its release
commit is 8cbb4a6. The commits between them change documents only. The partition
``frb_partition`` is signed off by run 52 and the chip ``frb_top`` by the release
bars of run 53, both with SIGNOFF PASS. Run 55, an uninterrupted ``make signoff``
from a clean clone of 257c7b2, which holds the same design and release 1.1's ECO, then
passed every step (the run record ECO 1 and release 1.1). The reports' own lines and the diagnoses are in the run
records The closing run and release 1.0 and Closed items and how they were closed.

Sign-off runs of release 1.0
----------------------------

Runs 48 and 49 were cut off when the machine was replaced, and their builds were
lost. The runs that built and judged the release follow.

.. list-table::
   :header-rows: 1
   :widths: 14 10 38 38

   * - Run
     - Commit
     - Steps
     - Result
   * - 50
     - 6cc8770
     - ``make signoff`` with ``--record`` from a clean clone and an empty build
       folder
     - the partition through its flow and views in 20 minutes. The top stopped at
       its floorplan, because the pad strap pieces took the name of the
       floorplan's array of partition instances (fixed at eceab7a).
   * - 51
     - 6cc8770
     - ``.ci/run`` in a clean clone
     - ``make ci`` passed in 324 s
   * - 52
     - d7e4d1f
     - ``make signoff``'s steps as targets in run 50's clone, with ``--record``
     - partition SIGNOFF PASS (29 checks) and release bars SIGNOFF PASS (30). The
       top's flow took 35 minutes and routed with no marker. Its sign-off failed
       only DRC, on two density windows (M2Fil.h, M3Fil.h).
   * - 53
     - 1e28b1c
     - the top's final stage again on run 52's database, then ``signoff-top``,
       ``release-top`` and ``drc-extra-top`` side by side on 15 cores
     - release bars SIGNOFF PASS (31 checks), and the extra DRC rules passed (863
       rules, 6,132 s). The kernel killed ``signoff-top`` for memory after its
       mutants check.
   * - 55
     - 257c7b2
     - ``make signoff`` from a clean clone with an empty build folder, with nothing
       else running on a 15-core machine
     - every step passed in 2 hours 27 minutes. Partition SIGNOFF PASS (29 checks),
       chip SIGNOFF PASS (30 checks), ``frb_top_eco1`` SIGNOFF PASS (31 checks), and
       every check of the project on both chips.

Run 53 changed only the chip's GDS. Its database, netlist and parasitics are run
52's, so the release bars' record check held run 53 to the figures that run 52
wrote in runs/signoff.csv. Run 55 reproduced the
chip's sign-off figures (setup +0.030 ns, hold +0.035 ns, 200.55 mW) and the flow's
slacks, insertion, lane spread and Gray skew to the last digit.

In run 53 ``make signoff``'s own top step did not run to its end, which left the
top's ``make signoff`` step open on 1e28b1c. Run 55 closes that item, since 257c7b2
holds the design of 1e28b1c and its top rebuilt to the same database.

The hand-off folders of both levels were written on run 53's build at 390511d
(documents only since 1e28b1c) in 57 s, each MANIFEST naming 390511d with no local
change.

Limits
------

The locked limits were corrected after run 46. ``routing.top_layer`` is TopMetal2
for ``frb_top``, because sign-off counts the chip's 71 signal ports on their
TopMetal2 bond pads, and both levels have a die area goal (at most 11,166,000 um2
for the chip, 794,700 um2 for the partition). The rule of the Design plan, Routing
layers, that the top's signals and clocks stay on Metal5 and below is held by
``make routed-layers``, and ``make check-routed-layers`` sees that check fail on a
copy with one net moved to TopMetal1. Both die area goals are met in runs 52 and 53
(11,165,756 um2 and 794,638 um2).

The capture link's trail
------------------------

The lanes of the capture link launch ahead of ``cap_clk``, whose branch carries an
eight-stage delay chain. On run 45 the slow corner's early side had +0.002 ns, and
no step aimed at that margin once the lanes were routed. From cc7b297 two
one-corner sessions after the routed extraction (``5_3_eco.link_slow`` and
``5_3_eco.link_fast``) time settings of the chain and write each setting's least
late and early margin. The closing round takes the setting whose least of the four
margins is largest, with the fewest resized stages on a tie, and the hold step
keeps the chain as set. Run 47 timed 46 settings of one buffer size each. From
fc883a5 the sessions time 166 settings, five buffer sizes and the first stages of
one size with the rest of another.

.. list-table:: Link window margins in ns, late side and early side
   :header-rows: 1

   * - Layout
     - Slow late
     - Slow early
     - Fast late
     - Fast early
   * - run 45, final, no trail
     - +0.089
     - +0.002
     - +0.041
     - +0.474
   * - run 47, final, 46 settings
     - +0.035
     - +0.083
     - +0.034
     - +0.499
   * - run 52, routed, chain as routed
     - +0.097
     - -0.003
     - +0.054
     - +0.471
   * - run 52, setting 51 as predicted
     - +0.060
     - +0.044
     - +0.045
     - +0.484
   * - run 52, final
     - +0.050
     - +0.062
     - +0.039
     - +0.490

Setting 51 has a ``sg13g2_buf_2`` first stage and ``sg13g2_buf_8`` in stages 1 to
7. Over the 166 settings, a setting that raises the slow corner's early side by x
takes about 0.92x off its late side and 0.33x off the fast corner's late side,
because the pads' and buffers' delays shrink at the fast corner. From the routed
margins the slow early and fast late sides then meet near +0.040 ns, which limits
the least margin, and setting 51 reached +0.044 ns as predicted. The final figures
differ from the prediction by up to 0.018 ns, because the new stages' wires are
extracted only once they are routed.

Fill, density and the pad straps
--------------------------------

The chip's DRC with the kit's extra rules on run 46's GDS marked fill squares too
close together and slits missing in the pad straps. 6cc8770 drew each strap from the
core ring into a supply pad as pieces of at most 20 um, 5 um apart, and shrank the
fill of the chip's second pass. The strap pieces cleared the slit rule in run 52,
but the shrink cost one 800 x 800 um window, mostly over partition A, its density,
and sign-off's DRC failed there. From 1e28b1c the shrink is gone. After each metal
layer's fill passes the finishing step checks every fill shape at 0.43 um and takes
both shapes of each close pair out of their arrays.

.. list-table:: Extra DRC rules and density at the chip
   :header-rows: 1

   * - Rule
     - Run 46
     - Run 52
     - Run 53
   * - M2.d, M3.d, M4.d (minimum metal area, not counted)
     - 1,307, 151, 22
     - 1,585, 208, 2
     - 1,307, 151, 22
   * - M2Fil.b, M3Fil.b, M4Fil.b, M5Fil.b (fill spacing)
     - 29, 71, 8, 1
     - 14, 41, 9, 0
     - 0
   * - Slt.c.TM1, Slt.c.TM2 (slits)
     - 3, 4
     - 0, 0
     - 0
   * - M2Fil.h, M3Fil.h (density, main rules)
     - 0, 0
     - 1, 1
     - 0
   * - least window density, Metal2 and Metal3
     -
     - 22.857%, 24.156%
     - 26.0%, 27.9%

The minimum-area markers lie inside the partitions in sign-off's checked copy of the
chip, where a partition is a black box that keeps its own wires but none of its
vias, contacts or cells. The first marker of run 52, a 0.2 x 0.57 um Metal2 wire
end, merges in the chip's GDS and in the partition's GDS with the Metal2 pads of a
``VIA_Via1_YY`` and a ``VIA_Via2_YX`` above it. The partition's own DRC with the
extra rules (862 rules, run 52) marks none. The markers are of the black box's copy
and not of the layout, so they are not counted. Run 46's extra rules run did not
finish every part before the machine was replaced.

Mutants
-------

Sign-off's mutants check draws 30 mutants of all logic and 20 of control logic at
each level. In runs 51 and 52 the top caught 29 of 30 and 17 of 20, and the
partition 30 of 30 (3 proved equivalent) and 19 of 20. The partition's count had
read 28 and 29 of 30 in two earlier runs of the same RTL and bench. The bench's seed
is fixed and its runs repeat, but the command's equivalence proof of mutants 1, 24
and 109 takes 14 to 17 s on an idle machine and reached its time limit on a full
one, so the count follows the machine's load. In run 55 (257c7b2) the top caught 29 of
30 and 18 of 20 with mutant 98 caught, ``frb_top_eco1`` the same draw at 29 of 30 and
17 of 20 (mutant 102, set aside at the top, stayed a survivor there because the
set-aside analysis did not finish), and the partition 28 of 30 and 19 of 20, with the
proofs of mutants 1 and 24 undecided.

Since 6cc8770 the coarse-pick case measures the sequencer's span rate and start
latency first and times its events from them, so it catches the coarse-pick bit
held at 1 whatever the rate or start latency.

Top mutant 98 (``head_retire`` held at 0 in the coarse pick's guard) survived release
1.0 on an argument that only a retired event could reach the guard, which needs a ring
of 256 held spans. The path is reachable through a time marker. Behind a backlog of
history hits, a marker and the next event are taken on consecutive core cycles, so the
event becomes the head in the cycle after the marker retires, while the registered
coarse pick is still the marker's. With the mutant the event's search starts from that
pick, which ends at the marker's segment 24 spans beyond the window, and the event is
given the last span of that segment. The case ``markers_before_search`` of
``+test=history`` drives this path on all four ports with backlogs of 12 and 20 hits
and checks every record. It passes on the released RTL and fails on the mutant as the
mutants check builds it (port B: record ``1000401320f06c00`` where ``1000421200007c01``
is expected). The RTL was not changed. Each remaining survivor below is given with the
reason that no test of the Interface specification can tell it from the design.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Mutant
     - Change
     - Why no test of the specification catches it
   * - top 23
     - port A's soft-reset responder (``soft_reset_responder.sv`` line 25):
       acknowledge held at 0 in the leaving branch
     - Acknowledge then falls while the responder still holds and rises again, so
       the handshake can end an fclk edge later (by reading the RTL). Both sides
       still leave reset only once both pointers are cleared and synchronized. The
       Interface specification, Soft resets, names no cycle for the handshake's
       end, and a test that pinned one would test the implementation.
   * - top 92
     - ``pick_bounded`` held at 0 in a partition's history search
     - A history hit comes about two core cycles later, inside the 12-cycle bound
       of the Interface specification, Partition interface. The drain run reads
       11.005 cycles at its worst backlog with the design as it is.
   * - top 108
     - the selected record's dropped flag loaded in every cycle
     - The flag is read only in a cycle in which a record is pushed, where both
       versions load it, so no port or register of the specification can differ.
   * - partition 109
     - the history search's ``decided_before`` without a reset
     - After reset it is written before it is read, so its reset value reaches no
       output.

Closure by round
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Round
     - Runs
     - Closed
   * - first full sign-off
     - 21
     - setup at 734 endpoints, function hold, ``test_mode``'s unbuffered net,
       ``core_clk``'s pad fanout, clock pin slope, antenna ratio and the rtl check
       on the partitions' scan inputs
   * - second closing round
     - 25, closed on 27
     - a routing short across partition C, nets without parasitics from the tie
       cells' names, slope pins, an antenna net, port D's lane spread (0.493 to
       0.131 ns), LVS on the partition, and the fill off grid and TV2 cuts in DRC
   * - third closing round
     - 27, closed on 28
     - shift hold at the Gray first stages (-0.164 ns at 54 endpoints), function
       setup and hold at sign-off, a lock-up latch's clock slope, ``fclk_a``
       insertion (3.656 to 2.519 ns) and ``core_clk`` skew (0.811 to 0.636 ns)
   * - fourth round
     - 28 and 29, closed on 30 and 31
     - the capture link's early side, a scan input pad's slope, three loads over
       their limits and run 28's recovery miss
   * - fifth round
     - 31, closed on 33
     - shift hold in the flow's own timing at mclk's crossings (-0.010 to
       +0.027 ns)
   * - the top on the signed-off partition
     - 42 to 45
     - shift hold at mclk's crossings (a buffer at each Gray first stage still
       short), router markers from nets across partitions (303 to none) and
       ``core_clk``'s skew over both levels (0.827 to 0.727 ns)
   * - ``make signoff`` at 33ddd19
     - 46
     - both levels rebuilt with every file as runs 41 and 45. The top stood open
       on its top layer row, closed by the corrected limits.
   * - the closing run
     - 47 to 53
     - the capture link's least margin (+0.002 to +0.039 ns), the slit rule at the
       pad straps, the fill spacing and density, and the release bars at both
       levels
   * - release
     - 55
     - ``make signoff``'s own top step on the released design

RTL freeze
----------

RTL is frozen at commit 4d3e15d. A later RTL change needs a reason from a report, a
review or a failing test, named in its commit message. The frozen RTL gives
partitions of 732.48 x 1084.86 um at 52% utilization and a die of 3341.52 x
3341.52 um (Design plan, Die outline at RTL freeze). The partition keeps that
outline since 77cc803.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Commit
     - Change
     - Reason
   * - 0408da4
     - ``span_window``: an event past the last loaded span holds the window's base
       until the window is full, so that the history search starts
     - failing test: the drain run's history backlog at 15 spans into each coarse
       segment took 17.004 core cycles per event against 12

Items left open
---------------

The shift taps' trims come in two steps. The hold step's shift session judges its
changes on a figure in which the new trims' nets have no parasitics yet, so the
trims stand whatever that figure says. Shift hold is met at sign-off on the
released layout (run 53).

About 190 nets run round a partition, because the port registers moved into their
strips and left their logic in the spine. The closing round leads some by repeaters
in the channels and holds the rest as routed. Electrical passes, but the logic could
move with its registers.

The ``cap_clk`` trail is timed at the slow and fast corners only, and sign-off's
least setup slack is the link's output setup at the typical corner.
The capture link's simultaneous switching is not analysed, and the north side's
supply pads for its 18 outputs remain the plan's estimate.

The hand-off's Liberty views are timed on the nominal parasitics at every corner,
the slow and fast parasitics scale one extraction, and the fast SRAM model is
characterized at -55 C for -40 C. Those figures are estimates, as each hand-off
folder's README lists.
