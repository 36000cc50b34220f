One-command rebuild, reproduction and the history search's start
=================================================================

The machine was replaced again and the build folder started empty. Run 34 is ``make signoff`` as
one command on a fresh clone at 57cfa81, which pins each level's flow to the thread count of its
recorded runs (8 for the partition, 12 for the top). Run 35 is a second build of 57cfa81 in
another clone, for a file-by-file comparison. A bench case written for a surviving mutant then
found the history path over its latency bound, and run 36 is ``make signoff`` again after the
fix.

Run 34: ``make signoff`` at 57cfa81
-----------------------------------

``make signoff SIGNOFF_FULL_CORES=8`` ran from 19:58 to 22:00, 2 hours 2 minutes, and ended
``make signoff: every step passed``.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - partition layout, views and timing
     - 17 min
     - function setup +0.044 ns, hold +0.083 ns (flow)
   * - top layout, timing and interface reports
     - 32 min
     - run 33's flow figures to the ps (below)
   * - partition sign-off
     - 13 min
     - ``SIGNOFF PASS frb_partition: 29 passed``; setup +0.028 ns (0.02849), hold +0.076 ns, 21.0 mW
   * - top sign-off
     - 54 min
     - ``SIGNOFF OPEN frb_top (not signed off): 29 passed; open: routing``; LVS 28 of 28 (1,953 s), DRC 3 of 3 (3,251 s)
   * - own checks
     - 6 min
     - all pass: scan shift (2,881 to 2,941 flops a chain), four-state reset, flat timing in both
       modes at both corners, clock trees, floorplan figures

The top's stage times were synthesis 6 s, floorplan 14, placement 76, clock trees 100 + 11,
global routing 177, detailed routing 531, closing round 8 + 392, hold step 8 + 329 and 9 + 157,
final stage 188 s. Its flow figures are run 33's: function setup +0.181 ns and hold +0.055 ns,
shift setup +15.327 ns and hold +0.027 ns, the capture link's window +0.094 / +0.005 ns at the slow
corner and +0.045 / +0.466 ns at the fast one, lane spread at most 0.148 ns (slow) and 0.097 ns
(fast), Gray bit skew at most 0.590 ns. Its sign-off figures are run 33's too: setup slack
+0.055 ns (0.055229), hold slack +0.018 ns (0.018216), 200.98 mW, IR drop 0.50% on VDD, and the
top layer row is its one open item (71 signal ports on their bond pads on TopMetal2).

The lock check was not applicable in this clone, since it has no locked files beside it; ``signoff
lock`` in the project's own checkout gives ``LOCK PASS``. The last line of run 34 is wrong in one
way: SIGNOFF OPEN exits 0, and the rule counted it as a passing step. From 076b167 a level's
sign-off step passes only on SIGNOFF PASS, and ``make signoff-open-bad`` sees it fail on a run
that ends SIGNOFF OPEN.

Run 35: a second build of 57cfa81
---------------------------------

Run 35 built both levels again in another fresh clone at the same thread counts, beside run 34.
Its flow logs equal run 34's line for line apart from stage times.

::

    $ make LEVEL=frb_partition reproduce REBUILT=/var/cache/frb/run34/main/build
    reproduce: all 14 files the same
    $ make LEVEL=frb_top reproduce REBUILT=/var/cache/frb/run34/main/build
    reproduce: 6_final.spef same apart from *DATE
    reproduce: 6_final.gds FAIL differs
    reproduce: FAIL 1 of 12 files differ or are missing

Every file of the top but its GDS is the same: netlists, the databases of every stage, the DEF and
the SPEF. The two GDS files hold the same 662 structures and the same shapes in each, but
1,299,203 records of the eight fill cells stand in another order. The chip's fill reads the
fillable area per tile from KLayout's tiling processor, whose threads hand the tiles over in any
order, and the fill followed that order. From d5464fe the tiles are filled in sorted order. Two
final stages on run 35's routed layout with that change write the same GDS apart from its dates
(``make LEVEL=frb_top reproduce``: all 12 files the same), and ``make LEVEL=frb_top picture`` on
run 35 gives ``doc/images/frb_top_final.png`` of run 33 byte for byte.

The history backlog
-------------------

The drain test measures how fast port C retires a backlog of events whose spans lie in the ring
but not in the window, each event 16 spans past the last and 10 spans into its coarse segment of
16 ring entries. The Partition interface of the Interface specification allows 12 core cycles for
such an event. Run at 15 spans into each segment as well (cf4cbb0), the bench fails:

::

    20262.0 ns: port C retired one history hit per 7.998 core cycles, 10 spans into each segment
    31410.3 ns: port C retired one history hit per 17.004 core cycles, 15 spans into each segment
    ERROR: 31410.3 ns: port C retired one history hit per 17.004 core cycles from its backlog

A trace of the window's decisions showed the cause. At 10 spans in, the coarse pick lies beyond
the loaded window, and the search starts in the cycle after the pick is ready. At 15 spans in, the
pick is the segment that begins one span past the window's base, inside the window once two spans
are loaded, so the search waits for a full window. The window never fills: the horizon frees its
base every cycle and the refill adds one span a cycle, so it held three or four spans and walked
towards the event one span a cycle, and the event was retired from the window 16 cycles later.

From 0408da4 the window keeps its base while an event waits past its last loaded span and the
window is not full. It fills in up to four cycles and the search starts from its last entry, whose
16 entries hold the event's span. The backlog then retires one event per 11.005 core cycles at
15 spans in and 7.998 at 10; the drain test's window rate stays at 3.000 core cycles per event and
the workload's link rate at 25.0 M records/s. Every bench run passes, and the top's coverage check
passes.

Run 36: ``make signoff`` at 0408da4
-----------------------------------

Run 36 ran from 21:18 to 22:38 and ended ``make signoff: failed: layout-top signoff-partition
signoff-top scan-shift-top four-state-top flat-timing clock-trees floorplan-figures``.

The partition's layout took 18 minutes, with function setup +0.202 ns and hold +0.079 ns in the
flow. Its synthesis gave 114 cells more (15,827), and the outline, derived at 52% utilization,
gained a row (1,088.64 um high, from 1,084.86). Its sign-off ended ``SIGNOFF FAIL frb_partition:
28 passed; failed: electrical``, on one SRAM output's load as sign-off extracts it:

::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_history.u_start_ram.u_macro/B_DOUT[7] 64.82 fF (at most 64)

Setup slack was +0.201 ns and hold slack +0.069 ns at sign-off, bench, coverage and mutants
passed (28 of 30 and 20 of 20). The taller partitions took 6.3 um from the channels north of
partitions A and C (153.72 um against the plan's 160.00), which the floorplan figures check
reported. From 77cc803 the partition keeps its RTL-freeze outline, 722.88 x 1,077.30 um of core,
and its utilization follows the cells (52.1%).

The top's routing ended with 17 markers (run 34: none), all shorts of two nets straight across
partitions A and B, in 1,691 s (run 34: 531 s). Both are test nets that the repairs at placement
buffer from the spine: ``net11320`` from ``load_slew11321`` east of partition B to
``u_part_b/test_mode`` and to the select of ``u_fclk_b_mux`` west of it, and ``net10030`` to a
scan enable west of partition A. The closing round's own routing left 18 markers on four such
nets, and its reroute round stopped at once:

::

    eco: reroute round 1, 18 markers on 4 nets: net10455 u_event_fifo_d.phase\[0\]$_DFFE_PN0P_.Q net10030 net11320
    [ERROR ODB-0372] Attempt to disconnect iterm ANTENNA_393/A of dont_touch net net10455

The round holds every net across a partition (dont-touch) through its edits, and the reroute's
detour met that hold when it moved the far loads, an antenna diode among them.

Runs 37 and 38: the reroute round
---------------------------------

Both ran the top's closing round again on run 36's routed layout. Run 37 (1da6f2b) passed the held
nets by and routed them again as they were: the incremental global route took all four straight
across their partitions, and the markers went from 18 to 114. Run 38 (34f84d6) releases the hold
while the detour moves the far loads and sets it again. Three of the four nets were led round
through the channel at y 1,456.6 um (the fourth has no load across its partition), and the round
ended with 20 markers on the same four nets, the same wires straight across partitions A, B and D
as before the reroute. Run 38 was stopped after the closing round. Run 39 builds the top on the
partition with its frozen outline.

Runs 39 and 40: the partition on the changed RTL
-------------------------------------------------

Run 39 built the partition at 77cc803, with its RTL-freeze outline (52.1% utilization): function
setup +0.241 ns and hold +0.090 ns in the flow. Its sign-off ended ``SIGNOFF FAIL frb_partition:
27 passed; failed: electrical, record``. Electrical failed on the body SRAM's pins, which the
closing round's repairs leave alone:

::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_history.u_body_ram.u_macro/A_DIN[16] 0.6805 ns (at most 0.5952), u_history.u_body_ram.u_macro/A_DIN[21] 0.6434 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_history.u_body_ram.u_macro/B_DOUT[4] 69.26 fF (at most 64)

The record check failed because the figures had moved (setup slack +0.246 ns against the recorded
+0.028 ns). At 6037e60 the partition's closing round takes each driver whose load, or a pin's
slope, passes 85% of its limit as extracted (``eco_cap_margin``), as the top's hold step does: a
larger buffer or inverter, or a buffer beside an SRAM's pin. Run 40 ran that round on run 39's
routed layout:

::

    electrical: u_history.u_body_ram.u_macro/B_DOUT[3] 0.0679 against 0.0640; electrical_buffer_0 beside u_history.u_body_ram.u_macro (RM_IHPSG13_2P_256x32_c2_bm_bist) drives its 1 loads
    electrical: u_history.u_body_ram.u_macro/A_DIN[16] 0.6032 against 0.5952; place8179 from sg13g2_buf_1 to sg13g2_buf_2
    electrical: 7 drivers near their limits resized or buffered

It routed with no marker, setup +0.241 ns and hold +0.090 ns in the flow. ``signoff run
signoff/frb_partition.toml -j 6 --record`` ended ``SIGNOFF FAIL frb_partition: 27 passed;
failed: electrical`` on one pin that the round had not touched:

::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_history.u_body_ram.u_macro/B_DOUT[1] 67.84 fF (at most 64)

The round's own routing round the new buffers beside the SRAM lengthened that net, which its
extraction before the edits had read under 85% of the limit. The top's hold step looks again on
a second extraction for the same reason; the partition's round does not yet, and the pin stands
in signoff/pending with its figure. Every other check passed: setup slack +0.209 ns, hold slack
+0.092 ns, 20.80 mW, DRC and LVS, bench, coverage and mutants. Its figures are the partition's
rows of ``runs/signoff.csv``. The partition's own checks pass on run 40's final netlist: the scan shift
through its chain of 1,907 flops and the four-state reset (20,569 cells).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 34 (57cfa81)
     - Run 40 (6037e60)
   * - synthesized cells
     - 15,713
     - 15,827
   * - utilization (synthesized cells and SRAMs)
     - 52.0%
     - 52.1%
   * - setup / hold slack at sign-off
     - +0.028 / +0.076 ns
     - +0.209 / +0.092 ns
   * - power at sign-off
     - 21.0 mW
     - 20.8 mW
   * - electrical at sign-off
     - 19 of 19
     - 17 of 19 (``B_DOUT[1]``, 67.84 fF, both modes)

Run 40: the top on the changed partition
----------------------------------------

Run 40 built the top from synthesis on run 40's partition at 6037e60. The global route ended with
overflow 250 (229 on Metal5; run 34: 290, 262 on Metal5), and the detailed router with 40 markers
after 964 s, all shorts of one net straight across partition D:

::

    25 violation type: Short  srcs: inst:u_part_d net:net9683  on Layer Metal5
     9 violation type: Short  srcs: inst:u_part_d net:net9683  on Layer Metal4
     6 violation type: Short  srcs: inst:u_part_d net:net9683  on Layer Metal3

``net9683`` is the test mode select of the fclk C and D clock muxes. ``max_cap9684``, a buffer
that the repairs at placement put in the spine just west of partition D (x 1,911 um), drives
the two mux selects and their diodes in the receiver strip east of partitions C and D
(x 2,981 um), and the route runs at y 1,205 um through partition D. Runs 36 to 38 show the same
kind of net: a test or scan enable buffered from the spine, with loads on the far side of a
partition. The closing round's reroute leads a marker's net round its partition (run 38), but
left the wires across. These nets need leading round before routing.

Run 41: the partition's second look
-----------------------------------

From 9bbd651 the partition has a hold step of its own (``flow/partition/eco_hold.tcl``): after
the closing round, a function session and then a shift session each extract the layout afresh,
run the round's electrical pass on that extraction, and route what they change. Run 41 ran it on
run 40's routed layout:

::

    electrical: u_history.u_body_ram.u_macro/B_DOUT[1] 0.0617 against 0.0640; electrical_func_buffer_0 beside u_history.u_body_ram.u_macro (RM_IHPSG13_2P_256x32_c2_bm_bist) drives its 1 loads
    func hold: 2 nets to route again
    shift hold: nothing near its limit; the closing round's layout stands

It routed with no marker, setup +0.213 ns and hold +0.090 ns in the flow. ``signoff run
signoff/frb_partition.toml -j 8 --record`` at 4206373 ended ``SIGNOFF PASS frb_partition: 28
passed``, electrical 19 of 19, with setup slack +0.175 ns (0.175115), hold slack +0.092 ns,
20.80 mW, IR drop 0.07%, mutants 28 of 30 and 19 of 20 (survivors: a bit of the far-behind
compare's lead, bit 4 of the window's loaded count, which never exceeds 5, and the history
search's ``decided_before`` without reset). Its figures are the partition's rows of
``runs/signoff.csv``. The record check is not applicable in a run that writes the figures.

Run 40: the top's closing round and hold step
---------------------------------------------

The closing round's reroute led ``net9683`` round partition D through the channel at
y 1,452.8 um (three loads onto the detour's repeaters) and still ended with 17 markers on it.
The hold step's function session, whose router starts from the whole layout, cleared them (12
violations after its first pass, none after the next), and the shift session routed with none.
Flow figures on the final layout, on run 40's partition (6037e60):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 34 (57cfa81)
     - Run 40 (6037e60)
   * - function setup, slow / hold, fast
     - +0.181 / +0.055 ns
     - +0.133 / +0.054 ns
   * - shift setup / hold
     - +15.327 / +0.027 ns
     - +15.131 / -0.028 ns (TNS -0.102 ns)
   * - capture link window, slow (late / early side)
     - +0.094 / +0.005 ns
     - +0.076 / +0.019 ns
   * - capture link window, fast
     - +0.045 / +0.466 ns
     - +0.041 / +0.476 ns
   * - router markers
     - 0
     - 0

The shift hold miss is at mclk's crossings into ``core_clk`` at the fast corner
(``u_record_fifo.read_gray[6]`` to ``u_record_fifo.u_read_gray_sync.stage1[6]``, -0.028 ns); the
shift session put in 7 tap trims and ended at -0.076 ns in its own figure. The top's layout
was built on run 40's partition, before run 41's second look, so it is not the layout of the head
of main.

``doc/images/frb_partition_final.png`` is run 41's final partition layout (``make
LEVEL=frb_partition picture``); ``doc/images/frb_top_final.png`` stays run 33's, which run 34
and run 35 gave again byte for byte.

Sign-off of run 40's top
------------------------

``signoff run signoff/frb_top.toml -j 12 --out build/signoff-top`` on run 40's top, beside run
40's partition sign-off, ended ``SIGNOFF FAIL frb_top (not signed off): 26 passed; failed:
slack, levels, record; open: routing``:

::

    fail hold/shift/fast_1p32V_m40C: -0.008923 ns (at least 0), u_record_fifo.read_gray[6]/Q to u_record_fifo.u_read_gray_sync.stage1[6]/D; 2 of 13194 endpoints miss, by 0.01709 ns in all
    fail frb_partition: build/signoff-partition/report.json says FAIL
    fail excepted_endpoints: 700, recorded as 710 (within 0.02)

Routing is open on the top layer row alone, with no short or open, so the closing round and hold
step cleared ``net9683``. LVS (28 of 28, 1,810 s) and DRC (3 of 3, 3,016 s) pass, as do
electrical, clocks, IR (0.49%) and power (200.49 mW); setup slack +0.045 ns. The levels check
fails because run 40's partition failed electrical, which run 41 closes; the record check compares
with run 33's recorded figures. The shift hold miss is the flow's -0.028 ns, read 0.019 ns
better by sign-off.
