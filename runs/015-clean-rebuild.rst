Clean rebuild of both levels, and the shift taps' trims
=======================================================

The machine that held the build folders of runs 28 to 31 was replaced, and the build started
empty. Run 32 rebuilds both levels from a fresh clone with an empty build folder, the steps of
``make signoff`` one by one: the partition's layout and views at a8628e9 (``make layout-partition``,
THREADS=8), the partition's sign-off, the top's layout at 638f079 (``make layout-top
SIGNOFF_FULL_CORES=12``), the top's sign-off and the project's own checks. 638f079 changes only the
top's closing round (below); the partition's inputs are those of a8628e9. Run 33 runs the top's
closing round, hold step and final stage again on run 32's routed layout at a69178b.

Run 32: the partition
---------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan, placement, clock tree, global routing
     - 8, 3, 37, 33, 48 s
   * - detailed routing
     - 423 s
   * - closing round
     - 4 + 245 s
   * - final stage, views (slow, fast, typical, a session each), timing
     - 12, 6 + 4 + 5, 9 + 9 s

``signoff run signoff/frb_partition.toml -j 3 --out build/signoff-partition`` ends ``SIGNOFF PASS
frb_partition: 29 passed``, with setup slack +0.028 ns (0.02849), hold slack +0.076 ns (0.076098),
15,713 synthesized cells, 21 mW, 13,767 timed endpoints: the figures of run 16, whose row stands in
``runs/signoff.csv``.

Run 32: the top
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan, placement
     - 8, 15, 66 s
   * - clock trees and their shift hold step
     - 98 and 11 s
   * - global routing
     - 199 s
   * - detailed routing
     - 503 s
   * - closing round
     - 9 + 356 s
   * - hold step, function and shift
     - 8 + 322 s, 8 + 142 s
   * - final stage
     - 192 s

The stages ran about twice as fast as run 28's on the machine before (runs/013) at the same
thread count. The closing round's edits, counts and routing are run 31's; its shift tap trims
now come from a rule of both corners (638f079, below) and are the same counts as before: 1, 2, 3
and 2 buffers on the fclk taps A to D and 3 on mclk's. The flow figures on the final layout are
run 31's to the ps: function setup +0.181 ns and hold +0.055 ns; shift setup +15.327 ns and hold
-0.010 ns (mclk's crossings into ``core_clk``, fast); the capture link's window +0.095 / +0.005 ns
(late / early side) at the slow corner and +0.045 / +0.466 ns at the fast one. The final layout's
picture (``make LEVEL=frb_top picture``) is the same file, byte for byte, as run 31's in
``doc/images/frb_top_final.png``.

The project's own checks on run 32's final layouts (``make -k own-checks``) give run 31's verdicts
and figures: the scan shift through all four chains (2,881 to 2,941 flops) and the four-state
reset pass at both levels, as do the floorplan figures (partition utilization 62.6% with scan,
tree and repairs; every channel within its plan) and the clock trees (``core_clk`` at most
3.509 ns with a skew of 0.658 ns over both levels' registers; ``fclk_a`` 2.517, ``fclk_b`` 1.973,
``fclk_c`` 1.889, ``fclk_d`` 1.943 and ``mclk`` 2.188 ns, slow). Flat timing passes in function at
both corners and in shift at the slow corner, and fails in shift at the fast corner: -0.010 ns at
mclk's crossings into ``core_clk``.

The shift taps' trims
---------------------

At 638f079 the closing round chooses each shift tap's trim count as the one that gives the worse
direction of its crossings at the worse corner the most margin, each trim buffer taken as
0.106 ns at the slow corner and 0.046 ns at the fast one. Before, the count rounded the slow
corner's balance alone. The round's margins are the arrivals of its model (``tap_sides`` in
``flow/top/clocks.tcl``): the earliest data at each capture less the capture's clock, without the
capture's hold requirement or the credit for the clock path that both ends share. For mclk's tap
they read, untrimmed, -0.334 / -0.179 ns into ``core_clk`` (slow / fast) and +0.292 / +0.123 ns out
of it; three trims give the best worst side, -0.041 ns, and a fourth would take the slow corner's
outward side to -0.132 ns. The hold step's shift session reads the hold slacks themselves on the
same crossings after those three trims: +0.140 / -0.010 ns into ``core_clk`` and +0.281 /
+0.078 ns out of it, so that one more trim gives +0.027 ns at the worse side. The model's sides
differ from the slacks by 0.03 to 0.31 ns, and by more on the outward side, so a rule of both
corners on the model cannot find the fourth trim.

At a69178b the hold step's shift session puts the further trims in itself, after its hold repair
and on the slacks that the repair leaves, since trims put in ahead of the repair had made it abort in the
delay calculator (``flow/top/eco_hold.tcl``). Run 33 is that change on run 32's routed layout.

Run 33
------

Run 33 copied run 32's build folders to a fresh clone at a69178b; make started at the closing
round, the first stage whose inputs had changed, at THREADS=12 while run 32's sign-off ran.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - closing round
     - 11 + 504 s
     - run 32's edits, counts and routing, line for line
   * - hold step, function
     - 10 + 506 s
     - 9 drivers near their limits resized or buffered (run 31's); worst hold +0.006 ns before,
       +0.055 ns after; routed with no marker
   * - hold step, shift
     - 9 + 196 s
     - worst hold -0.048 ns before the repair; after it each tap's crossings read as in run 32
       (mclk's into ``core_clk`` -0.010 ns at the fast corner, every fclk tap's +0.003 ns or
       more), and one further trim buffer went in at each of the five taps, by the hold slacks
       (mclk's to +0.027 ns at the worse side, fclk A to D's to +0.050 to +0.077 ns); the
       session's own figure, with the five new nets not yet extracted, was -0.015 ns; 14 nets
       routed again with no marker
   * - final stage
     - 265 s
     - fill, extraction, GDS

Flow figures on run 33's final layout (the flow's extraction), against run 32:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 32
     - Run 33
   * - function setup, slow / hold, fast
     - +0.181 / +0.055 ns
     - +0.181 / +0.055 ns
   * - shift setup / hold
     - +15.327 / -0.010 ns
     - +15.327 / +0.027 ns
   * - capture link window, slow (late / early side)
     - +0.095 / +0.005 ns
     - +0.094 / +0.005 ns
   * - capture link window, fast
     - +0.045 / +0.466 ns
     - +0.045 / +0.466 ns
   * - lane spread, slow / fast
     - at most 0.148 / 0.097 ns
     - at most 0.148 / 0.097 ns
   * - Gray bit skew
     - at most 0.590 ns
     - at most 0.590 ns (``u_config_fifo``'s read pointer, slow)

The project's own checks on run 33's final layouts (``make -k own-checks``): flat timing passes
in both modes at both corners, shift hold at the fast corner +0.027 ns over 47,408 endpoints; the
scan shift through all four chains (2,881 to 2,941 flops), the four-state reset, the floorplan
figures and the clock trees (run 32's insertion and skew figures) pass.

Sign-off of run 32
------------------

``signoff run signoff/frb_top.toml -j 12 --out build/signoff-top`` on run 32's layout at 638f079,
with the partition's sign-off of run 32 beside it. It ends ``SIGNOFF OPEN frb_top (not signed
off): 29 passed; open: routing``: every check passes, LVS (28 of 28, 2,289 s) and DRC (3 of 3,
4,165 s: the main, density, front-end and well decks find nothing that counts) among them, but
routing, which is open on its one pending row, the locked top layer (71 signal ports on their
bond pads on TopMetal2). Setup slack +0.055 ns, hold slack +0.008 ns (0.007558), 200.97 mW,
IR drop 0.50% on VDD: run 31's figures. The record check, not applicable on run 31, passes here
(18 of 18); the run was made without ``--record``, so ``runs/signoff.csv`` is not from it.

Sign-off of run 33
------------------

``signoff run signoff/frb_top.toml -j 8 --record --out build/signoff-top`` on run 33's layout at
a69178b, beside the end of run 32's sign-off, with run 32's partition sign-off report. It ends
``SIGNOFF OPEN frb_top (not signed off): 28 passed; open: routing``: every check passes, LVS (28
of 28, 1,991 s), DRC (3 of 3, 4,035 s), slack (42 of 42), electrical (19 of 19), clocks, IR (0.50%
on VDD) and mutants among them, but routing, open on its one pending row, the locked top layer.
The record check is not applicable where the run writes its figures (``--record``), and its 16
figures are the top's rows of ``runs/signoff.csv``. Setup slack +0.055 ns (0.055229), hold slack
+0.018 ns (0.018216, the capture link's ``cap_data[10]`` output hold; run 32: +0.008 ns),
200.98 mW. The first two attempts of this run were stopped at their start: one to add
``--record``, and one that ended in an error in the IR check, for want of the partition's sign-off
report in the run's build folder, which was then copied from run 32's.

