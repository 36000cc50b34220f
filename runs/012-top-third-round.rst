Top third closing round
=======================

The misses of the second round's sign-off (run 25) that can be mended on the routed layout, mended
there: the closing round and the final stage ran again on run 25's routed layout (runs 26 and 27). The
stages through detailed routing were kept, since their inputs at the new commit are the same,
byte for byte, as at 6506a38, which built them; the settings of the closing round alone moved out
of ``flow/top/setup.tcl``, which every stage reads, into the round's own files. The stages' stamps
were rewritten to the same hashes, and their outputs re-stamped (``make -t``). The partition's
closing round was re-stamped after the guarded edit to ``flow/lib/eco.tcl`` below, which changes
nothing at a level without reroute rounds. Run 26 ran at THREADS=8 and run 27 at THREADS=7.

Changes
-------

.. list-table::
   :header-rows: 1

   * - What
     - Why (figure of the run named)
     - Where
   * - Cells that share a net's name are renamed in the closing round (the lane trim's tie
       cells become ``link_trim_N_tie_low`` and ``_tie_high``)
     - The parasitics file named each tie's pin where it meant the net's: sign-off found no or
       partial parasitics on 29 of the 34 tie nets, and Yosys stopped on the final netlist, which
       left rtl, structure, crossings, equiv, power, IR and gate simulation unjudged (run 25)
     - ``flow/top/eco_edits.tcl``
   * - Lane clock trim: a receive lane flop whose fclk arrives more than 0.15 ns before its port's
       latest takes delay buffers at its clock pin
     - Port D's lanes spread by 0.493 ns at the slow corner against 0.4, all of it in the lane
       flops' clock arrivals (2.070 to 2.564 ns); the data from pin to flop is matched within
       5 ps (run 25)
     - ``flow/top/eco_edits.tcl`` (``lane_clock_window``, ``lane_clock_trim_limit``)
   * - Clock slope repair: a clock net with a register's or latch's clock pin over 0.15 ns of
       slope at the slow corner takes a repeater towards its far loads, clear of macros and
       partitions
     - ``clknet_5_29_0_fclk_b_root`` ran 1055 um from its buffer to two leaf repeaters and
       ``scan_lockup_1_1``: 435 ps at the typical corner against 150 (run 25)
     - ``flow/top/eco_edits.tcl`` (``clock_slope_repair``, ``clock_repeater``)
   * - Slope repair at the driver: a signal net over its slope limit as extracted, driven by a
       core cell, takes ``sg13g2_buf_4`` beside its driver
     - ``_15554_`` (``sg13g2_o21ai_1``, no larger size in the kit) drove 0.184 pF of routed wire at
       2.72 ns (3.03 ns at sign-off, limit 2.507); repair_design buffers by its own estimate of a
       net and left it (run 25)
     - ``flow/top/eco_edits.tcl`` (``slope_buffer``)
   * - Antenna rounds after the closing round's reroute round
     - ``net11294`` was left at ratio 536.6 against 200 by the reroute, which had no antenna round
       of its own (run 25)
     - ``flow/lib/eco.tcl``
   * - Shift hold step after the closing round: hold repair under the shift constraints on the
       round's extracted layout, with the Gray first stages held to their 1 ns bound, kept only
       where it raises the worst shift hold slack; and a report of each shift tap's balance at
       both corners
     - Shift hold missed at the Gray first stages by 0.073 ns at the slow corner and 0.160 ns at
       the fast one (run 25); the closing round repaired hold in function only
     - ``flow/top/eco_shift_hold.tcl``, ``Makefile``
   * - The top's sign-off names the partition's sign-off report
     - LVS ended in error on run 25: nothing showed the partition clean inside
     - ``signoff/frb_top.toml``

Shift hold at the Gray crossings
--------------------------------

The shift hold step's report on run 25's closing-round layout, by the flow's extraction (the
flow reads these paths 0.04 to 0.11 ns worse than sign-off), worst hold slack of each tap's
crossings in shift:

.. list-table::
   :header-rows: 1

   * - Tap
     - Trims
     - Into core_clk, slow / fast
     - Out of core_clk, slow / fast
     - Best with more trims
   * - fclk_a
     - 2
     - -0.184 / -0.163
     - +0.024 / -0.131
     - -0.177 (1 more)
   * - fclk_b
     - 8
     - -0.073 / -0.091
     - +0.018 / -0.055
     - -0.091 (none)
   * - fclk_c
     - 8
     - -0.173 / -0.203
     - +0.136 / +0.044
     - -0.112 (2 more)
   * - fclk_d
     - 8
     - -0.089 / -0.112
     - +0.048 / -0.036
     - -0.081 (1 more)
   * - mclk
     - 4
     - -0.011 / -0.102
     - +0.039 / -0.010
     - -0.076 (1 more)

At every fclk tap the two directions' slacks add up to less than nothing at the fast corner, so
no setting of the tap meets both, and the 1 ns Gray bound leaves no room to pad the worst
endpoints: the step's hold repair put in two buffers and the worst stayed at -0.203 ns. The cause
is the clock paths. In shift both ends of a crossing take core_clk from the pad, one through the
tap's delay chain, trunk, mux and fclk tree, the other through core_clk's own delay chain, trunk
and tree, about 4.2 and 4.8 ns at the slow corner. The two share only the pad, so the 5% early
and late derates of the constraints set about 0.4 ns of each path's hold against it, where the
data paths are 0.33 ns. The cure lies in the tree stage: the taps branching from core_clk's own
chain and trunk, so that the common path, which the pessimism removal gives back, grows. It is
left for the next round, which rebuilds from the tree.

Sign-off gives these hold paths more slack than the flow does. On run 27's layout at
the fast corner it gives, into ``core_clk`` and out of it: port A +0.031 and -0.038 ns, port B
-0.075 and +0.033, port C -0.164 and +0.115, port D -0.079 and +0.038, the record FIFO -0.123 and
+0.119, the configuration FIFO -0.113 and +0.115. The sums lie between -0.049 and +0.002 ns, so
at sign-off's figures a tap set by both corners' balance, with pads of a few tens of ps that the
1 ns bound can carry, may meet both directions; by the flow's figures it can't. The tree-stage
cure above is the one that leaves room at both.

Runs
----

Run 26 (16acaf2) put a repeater on four clock nets with a lock-up latch or register pin over
0.15 ns of slope. The incremental global route took each repeater's new net straight across a
partition, where the tree's route had gone round it, and the round's routing left four shorts
with partitions A and C (three of them these clock nets, the fourth ``net8656``) after 24
passes. It was stopped in its antenna round, and the clock slope repair is left off from 9870b69
on; its report of the four nets stays in the round's log.

Run 27 (db13739) is the round that stands, each routing call bounded at 8 passes:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - closing round (``5_3_eco``)
     - 3,078 s
     - 34 cells renamed; 24 lane clock trim buffers (port A 9, B 1, D 14); slope buffers at
       ``_15554_``, ``hold10619`` and ``place9153``; 151 cells new or resized and 222 nets routed
       again; one marker after 8 passes, ``net8656`` across partition C; antenna round (5 nets);
       reroute round with the detour; antenna round after it (1 net)
   * - shift hold step
     - 19 s and 54 s
     - three hold buffers, worst shift hold slack -0.209 ns before and after: the layout stands
   * - final stage
     - 460 s
     - fill, extraction, GDS

The router's last report still names ``net8656`` across partition C on Metal5, twice. The written
database routes it round the partition: the final DEF gives ``net8656`` from ``place8657`` down
the spine to ``detour_net8656_0`` in the channel at y 1451.5 um, ``detour_net8656_middle`` along
the channel on Metal3, and ``detour_net8656_out`` up the east strip on Metal4 to its two loads,
with no wire over partition C. The report is the router's own and was not read again in a fresh
session; sign-off's routing check reads the layout.

Flow figures on run 27's final layout (the flow's extraction):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 25
     - Run 27
   * - func setup, worst clock
     - +0.139 ns
     - +0.135 ns (core_clk)
   * - func hold
     - +0.051 ns
     - -0.036 ns at ``u_event_fifo_d.u_sram.u_macro/A_ADDR[8]``, fclk_d: the slope buffer
       beside ``hold10619`` took out the slow wire that had held the path; the others +0.051 ns
       or more
   * - shift hold
     - -0.203 ns
     - -0.209 ns
   * - lane spread, slow
     - A 0.370, B 0.240, C 0.085, D 0.493 ns
     - A 0.120, B 0.138, C 0.085, D 0.131 ns
   * - lane spread, fast
     - at most 0.367 ns
     - at most 0.207 ns (D)
   * - capture link window, slow (late / early side)
     - +0.117 / -0.016 ns
     - +0.113 / -0.011 ns
   * - capture link window, fast
     - +0.057 / +0.460 ns
     - +0.055 / +0.461 ns
   * - Gray skew
     - at most 0.726 ns
     - at most 0.727 ns (port D's read pointer, slow)
   * - core_clk, the top's registers, slow
     - skew 0.811 ns
     - 3.880 to 4.691 ns, skew 0.811 ns
   * - fclk_a insertion, slow
     - up to 3.656 ns
     - up to 3.656 ns

The flow's window report misses the early side at the slow corner by 0.011 ns, as it did on run
25 by 0.016 ns, where sign-off's output delay checks met the window at both corners.

Sign-off
--------

``signoff run signoff/frb_top.toml -j 10 --out build/signoff-top`` on run 27's layout, started
at 18:19 with the pending rows as they stood at db13739, written for run 25:

.. list-table::
   :header-rows: 1

   * - Checks
     - Result on run 27
   * - design, size, structure, equiv, bench, crossings, placement, gatesim, coverage, grid,
       corners, power, constrained, exceptions, sdc, macros, ir, mutants, rtl
     - pass; structure, equiv, crossings, gatesim, power, ir and rtl had stopped on the tie
       cells' names on run 25. IR: 0.52% on VDD and 0.46% on VSS
   * - lvs
     - pass, 28 of 28, after 3,619 s; the partition is taken as clean from its own sign-off
       report, named in ``signoff/frb_top.toml``
   * - antenna, parasitics, electrical
     - every item passes; each check failed only on its stale pending row ("nothing fails
       under the pending row"), and the rows are dropped
   * - routing
     - no short: ``net8656``'s detour holds. ``top_layer`` open on its pending row; the
       stale row for the short is dropped
   * - slack
     - function setup -0.004 ns at one endpoint (``u_config_decoder.port_enable[3]`` to
       ``u_sequencer.u_call_stack.entries[21]/D``); function hold -0.020 ns at the fast
       corner at ``u_event_fifo_d.u_sram.u_macro/A_ADDR[8]``; shift hold -0.085 ns at the slow
       corner (8 endpoints), -0.122 ns at the typical (35) and -0.164 ns at the fast (54), at
       the Gray first stages of port C's and the configuration FIFO's crossings into core_clk
   * - clocks
     - open: 435 ps of slope at ``scan_lockup_1_1/GATE_N`` at the typical corner (3 pins)
   * - drc
     - clean, after 6,878 s: the main, density, front-end and well decks find nothing that
       counts. The main deck marks only Pad.fR (1,426, noted and not counted by sign-off), so
       the fill off grid and the TV2 cuts of run 21 are gone; the check failed only on its stale
       pending row, now dropped

The run ends ``SIGNOFF FAIL frb_top (not signed off): 22 passed; failed: routing, antenna, drc,
parasitics, slack, electrical; open: clocks, record``. Of the failed checks only slack has a miss
of its own without a row (the function setup miss); the others failed on rows that nothing fails
under any more. Levels and goals pass, and the run gives 207.14 mW.

Excerpt of the run's log:

::

    PASS  structure    7 of 7 items passed, 47 s
    PASS  equiv        6 of 6 items passed, 52 s
    PASS  crossings    10 of 10 items passed, 58 s
    PASS  gatesim      24 of 24 items passed, 242 s
    FAIL  slack        37 of 42 items passed, 354 s
            fail setup/func/slow_1p08V_125C: -0.004287 ns (at least 0), u_config_decoder.port_enable[3]/Q to u_sequencer.u_call_stack.entries[21]/D; 1 of 9165 endpoints miss, by 0.004287 ns in all
            fail hold/func/fast_1p32V_m40C: -0.020221 ns (at least 0), u_port_d.fifo_write_address[8]/Q to u_event_fifo_d.u_sram.u_macro/A_ADDR[8]; 1 of 9003 endpoints miss, by 0.02022 ns in all
            fail hold/shift/slow_1p08V_125C: -0.084694 ns (at least 0), u_port_c.write_gray[6]/Q to u_event_fifo_c.u_write_gray_sync.stage1[6]/D; 8 of 13195 endpoints miss, by 0.3577 ns in all
            fail hold/shift/fast_1p32V_m40C: -0.16427 ns (at least 0), u_port_c.write_gray[6]/Q to u_event_fifo_c.u_write_gray_sync.stage1[6]/D; 54 of 13195 endpoints miss, by 3.584 ns in all
    PASS  ir           2 of 2 items passed, 855 s
    PASS  lvs          28 of 28 items passed, 3619 s
            note: black boxes, not checked inside: frb_partition (passed in build/signoff-partition/report.json)
    FAIL  drc          3 of 4 items passed, 6878 s
            fail pending/*: nothing fails under the pending row frb_top:drc:*: remove the row
            note: not counted: 1426 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    PASS  levels       1 of 1 items passed, 0 s

With the pending rows brought up to date (8ecd2e8), ``signoff run signoff/frb_top.toml --only
slack,clocks,routing,antenna,parasitics,electrical -j 4 --out build/signoff-top-pending`` on the
same layout gives antenna, parasitics and electrical PASS and slack, routing and clocks OPEN, each
miss on its row:

::

    PASS  antenna      1 of 1 items passed, 148 s
    PASS  parasitics   3 of 3 items passed, 274 s
    PASS  electrical   19 of 19 items passed, 275 s
    OPEN  slack        37 of 42 items passed, 275 s
    OPEN  routing      5 of 6 items passed, 304 s
    OPEN  clocks       20 of 22 items passed, 382 s

The project's own checks on run 27's final layout: floorplan figures, scan shift (four chains,
2,881 to 2,941 flops each) and the four-state reset pass; flat timing fails on function hold at
the fast corner (fclk_d -0.036 ns), shift hold (-0.209 ns), core_clk skew over both levels
(0.811 ns against 0.8) and fclk_a insertion (3.656 ns at ``scan_lockup_2_4`` against 3.5).

Next
----

- The tree stage: shift taps that share more of core_clk's clock path; the lock-up latches
  behind repeaters near them, with fclk_a's insertion kept under 3.5 ns; core_clk's top
  registers within 0.8 ns.
- The closing round's edits: the slope buffers and lane clock trims with parasitics for their
  new nets before the round's hold repair, so that the repair sees them; a setup margin that
  covers sign-off's extraction on the configuration decoder's long nets.
- The closing round's routing report read again in a fresh session, to tell a stale marker
  from a real one.
