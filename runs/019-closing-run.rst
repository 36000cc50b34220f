The closing run and release 1.0
===============================

Runs 47 to 52 take both levels to sign-off on the corrected limits (``routing.top_layer``
TopMetal2 at the top, and a die area goal at each level), set ``cap_clk``'s trail against the
capture link's lanes, judge the kit's extra DRC rules at the chip and answer the surviving mutants.
Thread counts are the recorded ones: 8 for the partition's flow, 12 for the top's, 8 for each
sign-off run.

Run 47: the cap_clk trail on run 46's layout (cc7b297)
-------------------------------------------------------

A development run in a clone of cc7b297 on run 46's build: the top's closing round and the steps
after it. Two one-corner sessions after the routed extraction (``5_3_eco.link_slow`` and
``5_3_eco.link_fast``, ``flow/top/link_trim.tcl``) time settings of ``cap_clk``'s eight-stage delay
chain, with the lane NORs already swapped to the closing round's size, and write each setting's
least late and early margin with the lane that sets it. The round takes the setting whose least
of the four margins is largest, with the fewest resized stages on a tie, and the hold step then
holds the chain as set (``dont_touch``), so that its edits cannot take a margin back.

Run 47's layout, in ns (late side, early side):

.. list-table::
   :header-rows: 1

   * - Layout
     - Slow late
     - Slow early
     - Fast late
     - Fast early
   * - run 45 and 46, final (no trail)
     - +0.089
     - +0.002
     - +0.041
     - +0.474
   * - run 47, routed, chain as routed
     - +0.097 ``cap_data[7]`` fall
     - -0.003 ``cap_data[11]`` rise
     - +0.054 ``cap_data[2]`` rise
     - +0.471 ``cap_data[11]`` fall
   * - run 47, final, 46 settings (every stage ``sg13g2_buf_8`` chosen)
     - +0.035
     - +0.083
     - +0.034
     - +0.499

The least margin rose from +0.002 to +0.034 ns, but the 46 settings (each stage of one size)
left the slow corner's early side well above the other two. From fc883a5 the sessions time 166
settings: five buffer sizes, and the first stages of one size with the rest of another.

Extra DRC rules on run 46's chip
--------------------------------

The chip's DRC with the kit's extra rules (``signoff/frb_top.drc_extra.toml``, ``make
drc-extra-top``) on run 46's GDS marked 1,596 places in one of its parts (``extra5``). Parts 1 to 3
were clean, and parts 0 and 4 had not finished when the machine was replaced:

.. list-table::
   :header-rows: 1

   * - Rule
     - Count
     - Places and cause
   * - M2.d, M3.d, M4.d (minimum metal area)
     - 1,307, 151, 22
     - every one inside a partition, where the partition's own DRC (862 rules, the extra ones
       included) marks none; judged on run 52 below
   * - M2Fil.b, M3Fil.b, M4Fil.b, M5Fil.b (fill spacing)
     - 29, 71, 8, 1
     - squares of the chip's own second fill pass, 0.38 um apart, from two arrays
   * - Slt.c.TM1, Slt.c.TM2 (slits in metal wider than 30 um)
     - 3, 4
     - the straps from the core ring into the supply pads, drawn 64 um wide

6cc8770 changed the flow in three places, each judged on run 52 below: ``flow/top/pad_straps.tcl``
draws each strap as pieces of at most 20 um, 5 um apart; ``flow/top/finish.py`` keeps half the fill
spacing off each piece that the first pass leaves over; ``flow/lib/stream.py`` keeps one copy of
each shape of a cell that a later GDS brings again (the chip's GDS held the via cells and kit cells
that both the DEF and the partition's GDS bring twice, which was taken for the cause of M2.d).

Mutant survivors
----------------

Sign-off's mutants check draws 30 mutants of all logic and 20 of control logic at each level.
In run 51 (CI at 6cc8770) and run 52:

- ``frb_top``: 29 of 30 and 17 of 20 caught.
- ``frb_partition``: 30 of 30 (3 proved equivalent) and 19 of 20 caught.

The partition's count had read 28 and 29 of 30 in two runs of the same RTL and bench. The bench's
seed is fixed and its runs repeat. The difference is the command's equivalence proof of the
mutants that the bench does not catch: mutants 1, 24 and 109 prove equivalent in 14 to 17 s on an
idle machine, and under a full machine the proof hit its time limit ("Reached local conflict
limit"), so the same mutant counted as a survivor. The count then follows the machine's load, not
the bench or the RTL.

Since 6cc8770 the coarse-pick case measures the sequencer's span rate and start latency first and
times its events from them, so it catches the coarse-pick bit held at 1 whatever the rate or
start latency. The other survivors, and why no test of the Interface specification can tell them
from the design, are in the closure notes (doc/closure.rst), Mutants.

Runs 48 to 50: the machine was replaced
---------------------------------------

Run 48 (``make signoff`` from a clean clone at 6cc8770) and run 49 (a CI rehearsal) were cut off
when the machine was replaced, and their builds were lost. Run 50 started ``make signoff
SIGNOFF_RUN_ARGS=--record`` again from a clean clone of 6cc8770 with an empty build folder. The
partition went through its flow and views in 20 minutes. The top stopped at its floorplan:

::

    Error: floorplan.tcl, 38 can't set "part": variable is array

``flow/top/pad_straps.tcl`` had named each strap piece ``part``, the floorplan's array of partition
instances. eceab7a gives the pieces names of their own. Sign-off's supply sources at the chip name a
point on each pad's strap, and with the straps in pieces they are printed again by
``flow/top/supply_sources.tcl`` on the new floorplan (d7e4d1f).

Run 51: CI rehearsal at 6cc8770
-------------------------------

``.ci/run`` in a clean clone, with an empty HOME and no folder beside the clone: ``make ci`` passed
in 324 s (5 minutes 23 s).

Run 52: make signoff's steps at d7e4d1f
---------------------------------------

Run 50's clone was brought to d7e4d1f, whose changes touch only the top's floorplan hooks and the
top's sign-off configuration, so the partition's stages stood as run 50 had built them (the stamps
follow the content of each stage's inputs). Then ``make signoff``'s steps ran as targets:
``layout-top``, ``signoff-partition`` beside it, ``signoff-top``, ``drc-extra-top`` beside it, and
the own checks (``make own-checks``), all with ``SIGNOFF_RUN_ARGS=--record``.

The top's flow took 35 minutes: detailed routing ended with no marker (402 s), the closing round's
router and the hold step's with none.

The cap_clk trail
~~~~~~~~~~~~~~~~~

The routed layout before the trail read the same margins as run 47's. Of the 166 settings, 51 (stage 0 ``sg13g2_buf_2``, stages 1 to 7 ``sg13g2_buf_8``)
had the largest least margin:

::

    eco: cap_clk trail routed (candidate 0): slow late 0.097 cap_data[7]/fall early -0.003 cap_data[11]/rise, fast late 0.054 cap_data[2]/rise early 0.471 cap_data[11]/fall, least -0.003, {}
    eco: cap_clk trail chosen (candidate 51): slow late 0.060 cap_data[7]/fall early 0.044 cap_data[11]/rise, fast late 0.045 cap_data[2]/rise early 0.484 cap_data[11]/fall, least 0.044, {cap_clk_delay_0 sg13g2_buf_2 cap_clk_delay_1 sg13g2_buf_8 ...}

and on the final layout (``make interface-reports``; the lanes in
runs/interface/capture-link-window.run52.txt):

.. list-table::
   :header-rows: 1

   * - Layout
     - Slow late
     - Slow early
     - Fast late
     - Fast early
   * - run 52, routed, chain as routed
     - +0.097 ``cap_data[7]`` fall
     - -0.003 ``cap_data[11]`` rise
     - +0.054 ``cap_data[2]`` rise
     - +0.471 ``cap_data[11]`` fall
   * - run 52, chosen setting as predicted
     - +0.060
     - +0.044
     - +0.045
     - +0.484
   * - run 52, final
     - +0.050 ``cap_data[3]`` fall
     - +0.062 ``cap_data[11]`` rise
     - +0.039 ``cap_data[3]`` rise
     - +0.490 ``cap_data[11]`` fall

The least margin is +0.039 ns, against -0.003 ns as routed and +0.002 ns on run 45. What limits
it is how the chain moves the four sides. Over the 166 settings, a setting that raises the slow
corner's early side by x takes about 0.92x off its late side and 0.33x off the fast corner's late
side (a least-squares fit against the chain as routed), because the pads' and buffers' delays
shrink at the fast corner. As routed, the slow early side stands at -0.003 ns, the fast late side
at +0.054 and the slow late side at +0.097, so on those slopes the slow early and fast late sides
meet near +0.040 ns; setting 51, with its first stage smaller than the rest, reaches +0.044 ns as
predicted. The final figures differ from the prediction by up to 0.018 ns, because the new stages'
wires are extracted only once they are routed.

Flow figures
~~~~~~~~~~~~

On the final layout (``timing-6_final``, flow extraction):

::

    6_final func core_clk   setup_wns   0.104 setup_tns    0.000 hold_wns   0.051 hold_tns    0.000
    6_final func fclk_a     setup_wns   0.054 setup_tns    0.000 hold_wns   0.076 hold_tns    0.000
    6_final func fclk_b     setup_wns   0.192 setup_tns    0.000 hold_wns   0.049 hold_tns    0.000
    6_final shift core_clk   setup_wns  15.461 setup_tns    0.000 hold_wns   0.021 hold_tns    0.000
    6_final func core_clk   slow registers insertion  2.606 to  3.334 skew  0.727 at 3009 pins
    6_final lanes slow port b rise spread 0.144 (-1.364 to -1.220) at 9 lanes
    6_final gray slow u_port_a.u_read_gray_sync          skew 0.526 at 10 bits

The lane spreads are in runs/interface/lane-spread.run52.txt: at most 0.144 ns at the slow corner
(port B) and 0.088 ns at the fast one (port A), against 0.4 ns.

Partition sign-off and release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    PASS  goals        2 of 2 items passed, 0 s
    figures: ... synth_cells=15827 die_area_um2=7.9464e+05 ... setup_slack_ns=0.17511 hold_slack_ns=0.0916 ...
    SIGNOFF PASS frb_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are run 41's. The die area goal is met: 794,638 um2 against 794,700. The release
bars (``make release-partition``) then passed too:

::

    SIGNOFF PASS frb_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top sign-off on run 52's layout: density
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every check passed but DRC, which failed on two density windows:

::

    FAIL  drc          3 of 5 items passed, 2554 s
            fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1200.00, 2000.00) in frb_top
            fail rule/M3Fil.h: 1 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1200.00, 2000.00) in frb_top
    SIGNOFF FAIL frb_top (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, faults, record

The window (800, 1600) to (1600, 2400) um lies mostly over partition A. Its Metal2 read 22.857% (10.93% drawn, 11.92% fill) and its Metal3 24.156%. The flow's own
measure had seen the same (``FLOW MISS: density below the kit's limits``, Metal2 22.9% and Metal3
24.1% at 800,1600) and, as designed, passed the layout on to sign-off. Run 45's layout had met
both: the second fill pass's shrink of 6cc8770 cost the window about 3 points.

The extra rules on run 52's chip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make drc-extra-top`` on the same GDS, every part finished:

.. list-table::
   :header-rows: 1

   * - Rule
     - Run 46
     - Run 52
   * - M2.d, M3.d, M4.d
     - 1,307, 151, 22
     - 1,585, 208, 2
   * - M2Fil.b, M3Fil.b, M4Fil.b, M5Fil.b
     - 29, 71, 8, 1
     - 14, 41, 9, 0
   * - Slt.c.TM1, Slt.c.TM2
     - 3, 4
     - 0, 0
   * - M2Fil.h, M3Fil.h (density, main rules)
     - 0, 0
     - 1, 1

The strap pieces cleared the slit rule. The de-duplication in the stream did not change the
minimum-area markers, and their cause is elsewhere. Each lies inside a partition, in sign-off's
checked copy of the chip, where a partition is a black box: the copy keeps the partition's own
wires but none of its vias, contacts or cells. Shapes in a 600 x 900 um box over partition C:

::

    checked copy  Metal1=78919 Via1=0 Metal2=122667 Via2=0 Metal3=48321 Cont=0
    chip GDS      Metal1=476613 Via1=185514 Metal2=347259 Via2=148257 Metal3=173166 Cont=1088502

The first marker, the Metal2 piece (2365.82, 2353.95) to (2366.02, 2354.52) um, is a 0.2 x 0.57 um
wire end. In the chip's GDS and in the partition's own GDS (at 290.3, 888.57 um, the instance
mirrored at 2656.32, 1465.38) it merges with the Metal2 pads of a ``VIA_Via1_YY`` and a
``VIA_Via2_YX`` above it (up to 889.285 um), and the partition's own DRC with the extra rules marks
none. These markers are of the black box's copy, not of the layout.

The fill squares too close together were from one polygon as well as from two: the second pass
places an array in each polygon from the polygon's own corner, so two arrays inside one polygon can
also stand 0.27 to 0.38 um apart, and the shrink did not reach them.

The fill fix (1e28b1c) and run 53
---------------------------------

The shrink is gone. After each metal layer's passes, the finish checks all its fill shapes at
0.43 um (the kit's 0.42 um with a grid step to spare) and takes both shapes of each close pair out
of their arrays. On run 52's layout:

::

    finish: 74 fill shapes closer than 0.43 um to another taken out
    finish: Metal2     drawn  17.0%  with fill  36.6% (limits 35 to 60)  windows  26.0% at 800,1600 to  43.8% at 2000,2800 (limits 25 to 75)
    finish: 112 fill shapes closer than 0.43 um to another taken out
    finish: Metal3     drawn  31.2%  with fill  46.9% (limits 35 to 60)  windows  27.9% at 800,1600 to  61.7% at 2400,2800 (limits 25 to 75)
    finish: 18 fill shapes closer than 0.43 um to another taken out
    finish: Metal4     drawn  30.3%  with fill  48.0% (limits 35 to 60)  windows  29.8% at 800,1600 to  62.0% at 800,2800 (limits 25 to 75)
    finish: 2 fill shapes closer than 0.43 um to another taken out

Run 53 is the top's ``6_final`` stage again at 1e28b1c in run 52's build (only the GDS changes; the
database, the netlist and the parasitics are run 52's), then ``signoff-top`` with ``--record``,
``release-top`` and ``drc-extra-top``.

Run 53: results
~~~~~~~~~~~~~~~

The three sign-off runs went side by side on 15 cores. The kernel killed ``make signoff-top``'s run
for memory (``Out of memory: Killed process ... (python3) ... anon-rss:9313052kB``) after its
mutants check; the other two ended:

::

    make release-top (1e28b1c, build/release-top):
    PASS  record       18 of 18 items passed, 0 s
    figures: ... die_area_um2=1.1166e+07 ... power_mw=200.55 period_ns=8.695 setup_slack_ns=0.029938 hold_slack_ns=0.034671 ...
    SIGNOFF PASS frb_top: 31 passed; not applicable: frozen, rebuilt, faults

    make drc-extra-top (build/signoff-top-drc-extra): drc passed, "ran 863 KLayout rules, density", 6,132 s
        note: not counted: 1426 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

The release bars' record check held the figures to runs/signoff.csv, which run 52's top sign-off
had written with ``--record`` from the same database (its timing, power and area figures are run
53's). Every fill spacing marker is gone, and density passes. The extra rules' minimum-area
markers inside the partitions' black boxes are back at run 46's counts (M2.d 1,307, M3.d 151, M4.d
22) and are not counted, for the cause given above.

``make LEVEL=frb_partition handoff`` and ``make LEVEL=frb_top handoff`` then ran on run 53's build
at 390511d (documents only since 1e28b1c) in 57 s, each MANIFEST naming 390511d with no local
change (15 and 16 files). Not done in this round: ``make signoff``'s own ``signoff-top`` step on
1e28b1c (killed). The top's release run on 1e28b1c is its SIGNOFF PASS.
