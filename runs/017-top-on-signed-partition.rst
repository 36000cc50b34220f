The top on the signed-off partition
===================================

Runs 42 to 45 build the top on run 41's partition, the one that is signed off at 4206373 (the
partition's build folder was copied in, and its stamps, which follow the content of each stage's
inputs, rebuilt nothing). Each run is in a fresh clone at 12 threads, the top's recorded count.
Run 44's and run 45's top start from the stages of the run before them that their commit leaves
unchanged.

Run 42: the head of main at a264b09
-----------------------------------

Synthesis to detailed routing as in run 40 (the same RTL, the partition's views one hold step
later). Detailed routing ended with 303 markers, all shorts with partitions C and D on four nets:

::

    violation type: Short
        srcs: inst:u_part_d net:net9694
        bbox = (2116.6950, 1203.1550) - (2116.9050, 1203.4450) on Layer Metal4
    94 net:net9694   90 net:net8877   75 net:net11170   44 net:net10259

Each is a repair buffer of placement or of the global routing step's repair in the spine
(``max_cap9695``, ``place8878``, ``wire11171``, ``fanout10260``) with loads in the east strip. The
stage's first global route took them round the partitions: the saved guides of ``net9694`` after
a first ``global_route`` in a scratch session run along the C/D channel (y 1,440 to 1,454 um). Its
incremental reroute after the timing repair took them straight across on Metal3 to Metal5 as
overflow. The run was stopped in its closing round once the shift hold change below was ready.

Shift hold at mclk's crossings (d868dac)
----------------------------------------

Run 40's shift session had read mclk's tap at -0.070 ns into ``core_clk`` and +0.068 ns out of
it at the fast corner: no trim count serves both. ``repair_timing -hold`` put in one buffer and
gave up (RSZ-0066) under the crossings' 1 ns bound, which the setup uncertainty of 0.3 ns leaves
at about 0.66 ns of data path at the slow corner. In a scratch copy of run 40's routed layout the
session was run again with a ``sg13g2_dlygate4sd1_1`` at each short first stage: shift hold
+0.006 ns, but the bound at -0.056 ns (0.24 ns a cell at the slow corner). With
``sg13g2_buf_1`` and a check of the bound's room at the slow corner before each cell:

::

    gray hold: u_record_fifo.u_read_gray_sync.stage1[6]/D 0.0479 ns short of 0.020 (bound 0.2407 ns at the slow corner), gray_hold_0 (sg13g2_buf_1) at its D pin
    gray hold: u_record_fifo.u_read_gray_sync.stage1[5]/D 0.0143 ns short of 0.020, and its bound leaves 0.1473 ns at the slow corner: no cell
    shift hold: 10 delay cells at Gray first stages
    worst slack max 0.060
    worst slack min 0.006
    shift hold: worst hold slack -0.028 ns before the repair and 0.006 ns after; 21 nets to route again

and the session routed with no marker. That is d868dac.

Run 43: d868dac from run 42's routed layout
-------------------------------------------

The closing round ran on run 42's routed layout. Its reroute round led the four nets round their
partitions and still ended with 245 markers on the same four nets; the hold step's function
session, whose router starts from the whole layout, cleared them (257, 20, 13, 0 violations over
its passes). Its shift session put 13 buffers on Gray first stages. Flow figures on the final
layout: function setup +0.093 ns, hold +0.048 ns, shift hold +0.014 ns, and the capture link
window at the slow corner +0.093 ns late side and -0.003 ns early side (``cap_data[11]``,
rising), which stopped the flow's link report:

::

    6_final link slow setup 0.093 hold -0.003
    FLOW FAIL: capture link window missed at the slow corner

Nets led round before detailed routing (159bc66)
------------------------------------------------

``flow/top/grt_detours.tcl`` runs after the global routing step: it reads the saved guides, leads
each signal net with a guide inside a partition round it by repeaters in the channels (the closing
round's procedures, now in ``flow/top/detours.tcl``), routes the changed nets again and looks once
more. On run 42's global routes, in a scratch session:

::

    global routes: 4 nets with a guide inside a partition
    global routes: net8877 over u_part_c on Metal5, 2 repeaters
    global routes: net10259 over u_part_c on Metal3, 2 repeaters
    global routes: net9694 over u_part_d on Metal5, 4 repeaters
    global routes: net11170 over u_part_c on Metal3, 2 repeaters
    global routes: 0 nets with a guide inside a partition after the detours

Run 44: 159bc66 from run 42's tree
----------------------------------

From the global routing step on. The detour session took 31 s and left no net over a partition;
detailed routing then ended with no marker in 440 s (run 40: 40 markers in 964 s), and the closing
round took 310 s (run 40: 898 s). Flow figures: function setup +0.072 ns, hold +0.049 ns, shift
hold +0.018 ns, link window +0.088 / +0.003 ns (late / early side) at the slow corner and +0.041 /
+0.474 ns at the fast one, lane spread at most 0.144 ns (port B, slow), no router marker.

The own checks then passed but one: the flat clock-trees check found ``core_clk``'s skew over
the registers of both levels 0.827 ns at the slow corner (limit 0.8):

::

    flat func slow core_clk   top       insertion  2.606 to  3.433 spread  0.827 at 3009 pins, u_event_fifo_b.u_dropped_sync.q[0]/CLK to u_event_fifo_a.event_cycle[19]/CLK
    flat func slow core_clk   partition insertion  2.757 to  2.929 spread  0.172 at 7628 pins
    flat_timing: FAIL flat func slow: core_clk skew above 0.800 ns (0.827)

The late registers all hang from strip A's branch repeaters (``clkbranch_8`` to ``clkbranch_13``,
64 of u_event_fifo_a's above 3.38 ns); the early ones are spread over the spine's leaves. The tree
stage balances each strip against the spine by their means, and strip A's root is fed through
four delay buffers of the shift tap balance (``core_clk_shift_delay_0_2`` to ``3_2``, about 0.14 ns
each). Run 44's top sign-off was started and stopped after 34 minutes, once run 45 replaced its
layout; every check that had ended by then passed but routing, open on the top layer row alone.

Run 45: fa9541f from run 44's routed layout
-------------------------------------------

The closing round now takes out the delay buffer next to a strip root where that strip's
registers set a spread over 0.76 ns and one buffer fewer narrows it by 0.02 ns or more:

::

    core_clk spine: 1965 registers, 2.772 to 3.018 ns at the slow corner
    core_clk port_a: 334 registers, 3.195 to 3.631 ns at the slow corner
    core_clk port_b: 253 registers, 3.007 to 3.514 ns at the slow corner
    core_clk spread over the top's registers 0.860 ns, target 0.760 ns
    core_clk spread: port_a fed one buffer earlier (core_clk_shift_delay_0_2, 0.141 ns taken out), 0.742 ns expected

(arrivals from the pad, on the routed layout's extraction, which the flow's reports count from
the clock's source). The round's shift tap model and its repairs followed, and the hold step's
shift session put 9 buffers on Gray first stages (worst shift hold -0.153 ns before its repair and
+0.022 ns after). Flow figures on the final layout, against run 44:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 44 (159bc66)
     - Run 45 (fa9541f)
   * - function setup, slow (worst clock)
     - +0.072 ns (core_clk)
     - +0.054 ns (fclk_a)
   * - function hold, fast
     - +0.049 ns
     - +0.049 ns
   * - shift setup / hold
     - +15.461 / +0.018 ns
     - +15.461 / +0.014 ns
   * - capture link window, slow (late / early side)
     - +0.088 / +0.003 ns
     - +0.089 / +0.002 ns
   * - capture link window, fast
     - +0.041 / +0.474 ns
     - +0.041 / +0.474 ns
   * - core_clk over the top's registers, slow
     - 2.606 to 3.433 ns, 0.827 ns
     - 2.606 to 3.334 ns, 0.727 ns
   * - router markers
     - 0
     - 0

Sign-off of run 45's top
------------------------

``signoff run signoff/frb_top.toml -j 12 --out build/signoff-top --record`` on run 45's top, with
run 41's partition sign-off report beside it, ran from 03:43 to 04:42 and ended:

::

    PASS  slack        42 of 42 items passed, 109 s
    PASS  lvs          28 of 28 items passed, 2512 s
    PASS  drc          3 of 3 items passed, 3538 s
    OPEN  routing      5 of 6 items passed, 334 s
            fail top_layer: 71 nets above Metal5: cap_clk on TopMetal2 at 1675.000 3236.000 um, ... [open: ...]
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN frb_top (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, faults, record

Its figures: setup slack +0.049 ns (the typical corner; +0.054 ns at the slow corner, at
``u_config_fifo.u_read_gray_sync.stage1[2]``'s 1 ns bound, which now carries a shift hold
buffer), hold slack +0.016 ns (the capture link's ``cap_data[11]`` output hold at the slow
corner; +0.043 ns at the fast corner), shift hold +0.031 ns at the fast corner, 200.50 mW, IR
drop 0.50% on VDD and 0.44% on VSS, electrical 19 of 19, clocks 22 of 22, mutants 29 of 30 and 17
of 20. They are the top's rows of ``runs/signoff.csv``. The run's lock row reads N/A in the clone;
``signoff lock`` in the project's working copy compares the limits.

The project's own checks on run 45's layout (``make scan-shift-top four-state-top flat-timing
clock-trees floorplan-figures``; the partition's scan shift and four-state runs on run 44, whose
partition files are the same) all pass: flat setup +0.054 ns and hold +0.049 ns in function,
shift hold +0.014 ns, ``core_clk`` at most 3.334 ns with 0.727 ns of skew over both levels at the
slow corner, every fclk and mclk tree at most 2.640 ns, four chains of 2,881 to 2,941 flops
shifted through with no mismatch, and no control output unknown after reset.

``doc/images/frb_top_final.png`` is run 45's final layout (``make LEVEL=frb_top picture``).

Run 46: ``make signoff`` at 33ddd19
-----------------------------------

``make signoff`` in a fresh clone at 33ddd19, with an empty build folder, started at 04:50. Its
layout steps took 52 minutes: the partition 18 (detailed routing 403 s, closing round 232 s) and
the top 35 (global routing 209 s and its detour step 36 s, detailed routing 449 s, closing round
381 s). Both levels' files are those that the signed-off runs judged:

::

    make LEVEL=frb_partition reproduce REBUILT=<run 46's build>   (in run 41's clone)
    reproduce: all 14 files the same
    make LEVEL=frb_top reproduce REBUILT=<run 46's build>         (in run 45's clone)
    reproduce: 6_final.spef same apart from *DATE
    reproduce: 6_final.gds same apart from header dates
    reproduce: all 12 files the same

so run 41's partition sign-off and run 45's top sign-off are those of the head's build. Its
sign-off steps then ran on that build, at -j 8, and the own checks after them; the whole run ended
at 06:55, 2 hours 4 minutes:

::

    SIGNOFF PASS frb_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  lvs          28 of 28 items passed, 2235 s
    PASS  drc          3 of 3 items passed, 3474 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN frb_top (not signed off): 29 passed; open: routing; not applicable: lock, frozen, rebuilt, faults
    make signoff: failed: signoff-top

The partition's record check compares with run 41's recorded figures, and the top's with run
45's, and both pass. The top's step fails, as it must on SIGNOFF OPEN; every own check passed
(scan shift and four-state at both levels, flat timing in both modes at both corners, the clock
trees with ``core_clk``'s skew 0.727 ns, the floorplan figures).
