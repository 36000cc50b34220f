Top closing pass
================

The top was built again from its floorplan with the fixes that the first pass's sign-off run
asked for (:doc:`009-top-first-pass`), and with the partition's views and GDS after its closing
round, which the first pass had not read. The layout was built at THREADS=8 from commit 2fbbc60
onwards; the stages ran at the commits named below, and the final database, netlist, SPEF and GDS
are those of commit 372ba30.

Changes
-------

.. list-table::
   :header-rows: 1

   * - What
     - Why (first pass's figure)
     - Where
   * - Repair of loads and timing on the global routes' parasitics, and a closing round on the
       routed layout's extraction with setup repair ahead of hold repair
     - The partitions block every routing layer, so nets between a strip and the spine run round
       them where placement's estimate draws them across: ``u_config_decoder.port_enable[1]``
       had 0.305 pF of routed wire against 0.154 estimated, and setup fell from +0.029 ns after
       the tree to -1.333 ns routed (734 endpoints)
     - ``flow/top/setup.tcl`` (``repair_at_global_route``, ``repair_design_at_global_route``,
       ``eco_stage``, ``eco_setup``), ``flow/lib/global_route.tcl``, ``flow/lib/eco.tcl``
   * - A bound of 3 congestion rounds on each incremental reroute, and ``-allow_congestion`` for
       antenna repair (``incremental_route_args``, ``antenna_args``)
     - The top routes with some 300 overflowing gcells over the event FIFO SRAMs, where only
       Metal5 crosses; an incremental reroute with the default 50 rounds took over 20 minutes,
       and antenna repair's reroute after its diodes had not ended after 6 minutes
     - ``flow/top/setup.tcl``, ``flow/lib/common.tcl``, the three routing scripts
   * - One antenna round at global route, after detailed routing and after the closing round
     - 170 nets over the antenna ratio, with no antenna round at the top
     - ``flow/top/setup.tcl`` (``antenna_rounds 1``)
   * - ``test_mode``'s net freed for repair, its case moved onto its end loads, the clock muxes
       held by disabled arcs
     - 3.8 ns of slope at 1.37 pF, which repair never saw under the case
     - ``flow/lib/common.tcl`` (``repair_free_nets``), ``flow/top/setup.tcl``
   * - Two root buffers after ``core_clk``'s pad
     - The pad drove 9 loads against the fanout limit of 8
     - ``flow/top/cts.tcl``
   * - Leaf repeaters where a tree net's sinks lie beyond 50 um of its driver
     - The fclk and mclk trees are too small for the tool's sink clustering, and 138 clock pins
       had a slope above 150 ps at the typical corner
     - ``flow/top/cts.tcl``
   * - Shift hold repair held to the Gray first stages' 1 ns bound, in place of leaving their
       nets alone
     - -0.400 ns of hold in shift at the synchronisers' inputs
     - ``flow/top/shift_hold.tcl``
   * - A 1 um gap beside each IOVdd pad, closed by the ring's fill
     - The IOVdd pad breaks Cnt.b and TV2.b where it abuts a Vdd pad (nine joints)
     - ``flow/top/pads.tcl``

Changes made during the pass, each from a figure of the pass itself:

.. list-table::
   :header-rows: 1

   * - What
     - Why
     - Commit
   * - Delay cells barred from the closing round's load repair
     - With ``buf_1`` and ``buf_2`` barred, repair_design took ``sg13g2_dlygate4sd3_1`` for
       fanout buffers; two in series left ``u_arbiter.fifo_data[26]`` at -0.345 ns
     - 372ba30
   * - Margins in the closing round: 30% on load and slope, 0.25 ns on setup
     - Sign-off's extraction of the first round's layout read about 0.2 ns more on setup than the
       kit's, and more slope and load on long nets (run 21)
     - bc30641
   * - The receive lanes' pad nets kept out of the repairs from global routing on, and the
       round's routing bounded to 12 passes, its antenna round's too
     - Hold repair on the global routes put a delay cell on eight lanes of ports B and D, where
       the tree stage had met hold; three router markers outlasted 30 passes of a minute each
     - aa0ab6d, ca239f3
   * - Fill placements snapped to the kit's 5 nm grid
     - The main DRC deck marked every layer's fill off grid on the first round's layout (run 21)
     - f4e6a3f

A trial of the new global-route stage on the first pass's tree database repaired every
``core_clk`` setup miss there with 50 load buffers, 22 timing buffers and 56 resized cells, and
its incremental reroute, bounded to 3 rounds, took 3 s. Its antenna repair, then without
``-allow_congestion``, was stopped after 6 minutes in the global router's reroute.

The partition sets none of the new settings, so the edits of the flow library's scripts leave its stages
as they were; its stages were re-stamped with ``make -t`` after each such edit rather than run
again, and a rebuild from a clean checkout (below) shows them unchanged. The top's stages ahead of
a stage whose only new input was a setting that they don't read were re-stamped in the same way:
up to the tree for ``antenna_args`` and ``eco_route_iterations``, and up to detailed routing for
``eco_weak_buffers`` and the round's margins. The top has not been rebuilt from a clean checkout
to show that.

Clock tree stage
----------------

``core_clk``'s pad now drives two root buffers (5 and 4 loads), and 456 leaf repeaters went on
242 tree nets. With placement parasitics, the slowest clock pin slope at the slow corner fell from
0.451 ns (``u_port_d.fifo_write_data[9]``) to 0.092 ns. After both hold repairs:

::

    4_cts func core_clk   setup_wns   0.009 setup_tns    0.000 hold_wns   0.051 hold_tns    0.000
    4_cts func mclk       setup_wns   0.283 setup_tns    0.000 hold_wns   0.123 hold_tns    0.000
    4_cts shift core_clk   setup_wns  14.209 setup_tns    0.000 hold_wns  -0.220 hold_tns   -4.407
    4_cts link slow setup 0.036 hold 0.009
    4_cts link fast setup 0.025 hold 0.455

Shift hold repair now reaches the Gray first stages, but only within their 1 ns bound, and it
leaves them at -0.220 ns: the shift trees meet each other to within their skew, and a Gray bit
has about 0.1 ns of its bound to give.

Global and detailed routing
---------------------------

Global routing with ten rounds leaves 308 overflowing gcells (Metal5 271, Metal4 31). Repair on its
parasitics added 26 load buffers, 18 timing buffers, 59 resized cells and 148 hold buffers, and
antenna repair 80 jumpers and 186 diodes, after which global routing finds no antenna violation.
The stage took 388 s. Detailed routing ended with no marker, and its antenna round left no
violation; the stage took 1,576 s on 8 threads.

Closing round
-------------

The round reads the routed layout's extraction (the kit's rules, in a session of its own). Its
first run, with ``buf_1`` and ``buf_2`` barred from load repair, took
``sg13g2_dlygate4sd3_1`` for fanout buffers, and two of them in series left
``u_arbiter.fifo_data[26]`` at -0.345 ns on the final layout (129 endpoints, -4.078 ns in all),
where the round's own report had met setup. With the delay cells barred as well, the round added
23 load buffers (``buf_4`` to ``buf_16``), resized one cell and added 29 hold cells, and routed 103
nets again with no marker.

Final layout of the first round (commit 372ba30)
------------------------------------------------

Fill leaves every layer within the kit's limits by the finishing script's estimate (Metal2 36.7%
over the chip, its lowest 800 um window 26.4%). On the flow's extraction of the final layout
(``make LEVEL=frb_top timing-6_final interface-reports``), one corner a session for the interface
reports:

::

    6_final func core_clk   setup_wns   0.115 setup_tns    0.000 hold_wns   0.049 hold_tns    0.000
    6_final func fclk_c     setup_wns   0.171 setup_tns    0.000 hold_wns   0.054 hold_tns    0.000
    6_final func mclk       setup_wns   0.280 setup_tns    0.000 hold_wns   0.116 hold_tns    0.000
    6_final shift core_clk   setup_wns  14.848 setup_tns    0.000 hold_wns  -0.300 hold_tns   -7.298
    6_final func core_clk   slow registers insertion  3.205 to  4.083 skew  0.878 at 3009 pins
    6_final link slow setup 0.052 hold -0.030
    6_final link fast setup 0.022 hold 0.440
    6_final lanes slow port a rise spread 0.371 (-2.320 to -1.949) at 9 lanes
    FLOW FAIL: rx_b_frame reaches 0 flops from its pad

Function meets setup and hold on every clock by the flow's extraction. Three things miss:

- The lane spread report stops at port B: hold repair on the global routes had put a delay cell
  between eight pads of ports B and D and their lane flops (``hold11110`` on ``rx_b_frame``).
  The routes read the fclk trees up to 1 ns apart from placement's estimate there, so the misses
  it mended were not there after the tree. Port A's spread grew from 0.073 ns after the tree to
  0.371 ns, within 0.4.
- ``core_clk``'s skew over the top's registers grew from 0.736 ns after the tree to 0.878 ns at
  the slow corner, over the 0.8 ns that both levels together may have. The leaf repeaters give
  some sinks one buffer more than their neighbours, and the balancing steps only move means.
- The capture link's early side misses by 30 ps at the slow corner, and the shift hold at the
  Gray first stages by 0.300 ns.

Sign-off of the first round's layout (run 21)
---------------------------------------------

``signoff run signoff/frb_top.toml -j 10 --out build/signoff-top`` on the layout at commit
372ba30. Its checks, as far as they had ended when this record was written:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, equiv, bench, crossings, placement, parasitics, gatesim,
       grid, corners, coverage, constrained, exceptions, sdc, macros, power, mutants, IR drop
     - pass; static drop 0.52% on VDD and 0.47% on VSS at 151 mW, with the supply at the eight
       pads of each rail
   * - rtl, antenna, clocks
     - pass on every item; each failed only on its pending row, which nothing fails under any
       more, and the rows are dropped
   * - slack
     - setup -0.100 ns in function at the slow corner (9 endpoints, -0.599 ns in all, from
       ``u_config_decoder.port_enable[1]`` to ``u_sequencer.u_call_stack.entries[14]``); function
       hold passes at every corner; the capture link's output hold -0.021 ns (10 of 17 lanes,
       slow); shift hold -0.279 ns at the slow corner (42 endpoints, the worst
       ``u_port_c.write_gray[7]`` to ``u_event_fifo_c.u_write_gray_sync.stage1[7]``)
   * - electrical
     - slope over the limit at 25 pins at the slow corner (2.804 ns at ``_15556_/A2`` against
       2.507, and 0.836 ns at ``u_event_fifo_a.u_sram.u_macro/A_ADDR[4]`` against 0.595); load
       over the limit at 8 pins (381.5 fF at ``place9182/X`` against 300, and the sequencer
       SRAM's ``A_DOUT[26]`` at 77.8 fF against 64)
   * - routing
     - the 71 signal ports on their bond pads on TopMetal2, above the locked Metal5
   * - LVS
     - pass, 28 of 28 items, after 70 minutes of the run
   * - DRC
     - the main deck and the density deck ended; the run had given no verdict when this record was
       written. The main deck marks every layer's fill off the 5 nm grid (6,498,548 markers, the
       fill tool's placements; snapped at f4e6a3f, not yet judged), TV2.a at 60 places and TV2.b at
       89, and Pad.fR at 1,426 places, which sign-off notes and does not count. The density deck
       and the front-end and well rules find nothing

Against the first pass, setup fell from -1.695 ns at 734 endpoints to -0.100 ns at 9, antenna
and clock slope pass, and rtl passes with the partitions' scan inputs held. Sign-off's extraction
reads about 0.2 ns more on setup than the kit's (-0.100 against +0.115 ns on the same path
family), and more slope and load on long nets, which is what the second round's margins answer.

Final layout of the second round (commit f4e6a3f, runs 22 and 23)
-----------------------------------------------------------------

The layout that the committed flow builds. The lanes' nets stay out of the repairs from global
routing on, the closing round repairs with margins, and its routing stops at 12 passes. The fill
placements are snapped to the kit's 5 nm grid.

The round put in 89 load buffers (``buf_4`` to ``buf_16``), 38 larger flops for setup and 31 hold
cells, and routed 430 nets again. Its routing stopped at the 12-pass bound with two markers, and
after 18 antenna diodes with four: two nets shorted across partition A on Metal3 (``net11238``
and ``net11246``, over the partition's whole width).

Fill estimates stay within the kit's limits (Metal2 36.6%, its lowest window 26.4%).

A partial sign-off run (``--only slack,electrical,clocks,antenna,routing``, so no sign-off,
``--out build/signoff-top-head``) on this layout:

::

    OPEN  electrical   7 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 3 pins over; worst partition_branch_1/X 1.145e+04 fF (at most 4800)
    OPEN  slack        34 of 42 items passed
            fail setup/func/slow_1p08V_125C: -1.5086 ns (at least 0), u_part_b/span_wait to u_sequencer.cycle_counter[30]/D; 789 of 9165 endpoints miss
            fail hold/func/fast_1p32V_m40C: -1.5522 ns (at least 0), u_arbiter.g_queue[1].u_queue.in_ready/Q to u_part_b/record_ready; 744 of 9003 endpoints miss
    PASS  antenna      1 of 1 items passed
    PASS  clocks       22 of 22 items passed
    FAIL  routing      4 of 6 items passed
            fail rules/Short/Metal3: 2 in .../routing/violations.txt: inst:u_part_a and net11238 at 1051.680 1981.980 um, inst:u_part_a and net11246 at 1051.680 2166.360 um

The shorted nets load the partitions' clock branches with some 11 pF, and timing collapses. The
margins are taken out again at 232ed52, which keeps the lanes' protection, the routing bound and
the fill on the grid; that flow has not been run end to end. The cause of the shorts, whether the
margins' extra buffers, the bounded routing or the reroutes round the overflow, is not settled.

The own checks and interface reports were started on this layout and stopped once the shorts
were found; their figures in the README are those of run 20.

Partition rebuilt from a clean checkout
---------------------------------------

The partition was built again from an empty build folder in a fresh clone at commit bd2bf1a
(``make layout-partition``, 8 threads, 38 minutes). ``make LEVEL=frb_partition reproduce``
compares its files with those that signed off in :doc:`008-partition-eco`:

::

    reproduce: 1_synth.v same byte for byte
    reproduce: 5_route.odb same byte for byte
    reproduce: 5_3_eco.odb same byte for byte
    reproduce: 6_final.odb same byte for byte
    reproduce: 6_final.v same byte for byte
    reproduce: 6_final.spef same apart from *DATE
    reproduce: 6_final.gds same apart from header dates
    reproduce: views/frb_partition_fast.lib same byte for byte
    reproduce: all 14 files the same

The comparison fails on a copy of the GDS with one shape moved by one unit (``make
reproduce-bad``). The partition's sign-off figures of run 16 therefore stand for the files that
the committed flow now builds.
