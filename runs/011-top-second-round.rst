Top second closing round
========================

The fixes that the first closing round's sign-off (run 21) and the second round's routing (run 23)
asked for, built from an empty top build folder in a fresh clone (runs 24 and 25). Every stage ran
at THREADS=8.

Changes
-------

.. list-table::
   :header-rows: 1

   * - What
     - Why (figure of the run named)
     - Where
   * - A strap's TopVia2 field leaves out each cut that would meet a via array already on the net
     - TV2.a at 60 places and TV2.b at 89, all where the north VSS straps' fields overlapped
       pdngen's arrays at the ends of the core grid's TopMetal1 stripes (run 21)
     - ``flow/top/pad_straps.tcl``
   * - Load, slope and setup repair with margins of 30%, 30% and 0.15 ns at global route, and
       0.1 ns of setup margin in the closing round
     - Sign-off's extraction read up to 0.215 ns more on setup than the kit's, 0.836 ns of slope
       at an event FIFO SRAM's address pin (limit 0.595) and 381 fF at ``place9182/X`` (limit
       300) (run 21). Margins of 30% and 0.25 ns in the closing round itself added 89 buffers and
       38 larger flops there, and its routing then left four markers (run 23)
     - ``flow/top/setup.tcl`` (``grt_slew_margin``, ``grt_cap_margin``, ``grt_setup_margin``,
       ``eco_setup_margin``), ``flow/lib/global_route.tcl``
   * - The closing round routes 24 passes, then once more the nets that its markers name
     - Two nets kept a Metal3 wire straight across partition A after 12 passes, and sign-off
       read 11 pF on the partitions' clock branches through the short (run 23)
     - ``flow/top/setup.tcl`` (``eco_route_iterations``, ``eco_reroute_rounds``),
       ``flow/lib/eco.tcl``
   * - Detailed routing bounded at 30 passes
     - One marker outlasted passes 15 to 46 in run 24, at about a minute a pass
     - ``flow/top/setup.tcl`` (``route_end_iterations``), ``flow/lib/detail_route.tcl``
   * - Leaf repeaters on the fclk and mclk trees only; lock-up latches stay on their leaf buffers
     - 204 repeaters on core_clk's nets gave some sinks one buffer more than their neighbours
       (skew 0.878 ns over the registers of both levels); ``scan_lockup_1_1`` took fclk_b at
       3.547 ns behind a repeater (run 20)
     - ``flow/top/cts.tcl``
   * - Each clock mux's shift tap set by the Gray crossings between its clock and core_clk, 0.5 ns
       ahead of their balance, and trimmed with delay buffers on the routed layout's extraction
     - Shift hold at the Gray first stages missed by 0.279 ns into core_clk at port C and by
       0.261 ns out of it at port A (run 21); the fclk trees read later routed than placed
       (below)
     - ``flow/top/clocks.tcl``, ``flow/top/cts.tcl``, ``flow/top/eco_edits.tcl``,
       ``flow/top/setup.tcl`` (``shift_tap_lead``, ``shift_tap_trim_limit``)
   * - Each capture link lane drives its pad through ``sg13g2_nor3_2`` and ``sg13g2_nand2_2``
       with tied inputs in place of its buffer, and cap_clk's lead grows from 6 to 8 stages
     - The pads pass a rising lane more slowly than a falling one: the rising lanes met the
       window's late side by 0.052 ns at the slow corner and by 0.022 ns at the fast one, while
       the falling lanes missed its early side by 0.030 ns (run 20)
     - ``flow/top/cts.tcl``, ``flow/top/query.tcl``, ``flow/top/setup.tcl``
       (``link_lane_trim``, ``link_lead_stages``)

Diagnosis
---------

Shift taps
~~~~~~~~~~

In shift every tree hangs from core_clk's pad, each fclk and the mclk tree through its mux's shift
input, and the only paths between a mux's clock and core_clk are the crossings. At a Gray first
stage hold repair may add only what the pointers' 1 ns bound leaves, about 0.2 ns. The taps had been
set by the trees' mean arrivals. With 5% OCV on some 3.5 ns of clock path on each side, a Gray
crossing in shift has about 0.16 ns of hold to give before repair, so each tap must meet its own
crossings, not the mean.

The clock arrivals of the same trees, placed (run 24's tree stage, placement parasitics) against
routed (run 22's final layout, the kit's extraction), by the registers' unit, slow corner:

::

    clock     registers of     count   routed later by, mean (least to most), ns
    fclk_a    u_port_a           224   +0.481 (+0.304 to +1.002)
    fclk_a    u_config_fifo      203   +0.363 (+0.306 to +0.514)
    fclk_b    u_port_b           142   +0.240 (+0.182 to +0.596)
    core_clk  u_event_fifo_a     245   +0.157 (+0.031 to +0.442)
    core_clk  u_event_fifo_d     245   +0.103 (+0.031 to +0.235)
    core_clk  u_sequencer        860   +0.093 (-0.024 to +0.246)
    mclk      u_record_fifo      111   -0.003 (-0.014 to +0.009)

The fclk trees read up to 0.5 ns later routed than placed, while mclk's reads as placed, so no tap
set at placement holds on the routed layout. The tree stage therefore sets each tap 0.5 ns ahead of
the balance that its crossings want, and the closing round adds delay buffers at the mux, read off
the routed layout's extraction. Read on run 22's routed layout, whose taps were set by the means,
the closing round's script finds:

::

    u_fclk_a_mux shift tap at 2.082 ns, 1.769 ns wanted: 0 trim buffers
    u_fclk_a_mux shift tap late by 0.312 ns, which no trim buffer can take back
    u_fclk_b_mux shift tap at 1.368 ns, 1.396 ns wanted: 0 trim buffers
    u_fclk_c_mux shift tap at 1.811 ns, 2.124 ns wanted: 3 trim buffers
    u_fclk_d_mux shift tap at 1.672 ns, 1.911 ns wanted: 2 trim buffers
    u_mclk_mux shift tap late by 0.399 ns, which no trim buffer can take back

Port C's tap early and port A's late are the two misses that sign-off found on the first round's
layout (into core_clk at port C, out of it at port A).

Capture link edges
~~~~~~~~~~~~~~~~~~

Each lane's window at its pin, late and early side, read in a session on run 22's final database
with placement parasitics, for two lanes, with the lane's buffer kept or replaced by two inverting
cells whose other inputs are tied off (figures in ns, slow then fast corner):

::

    lane driver                    rise late  rise early  fall late  fall early
    buffer (as built), slow           +0.049      +0.200     +0.266      +0.009
    buffer (as built), fast           +0.034      +0.800     +0.417      +0.455
    nor2_2 and nand2_2, slow          -0.072      +0.275     +0.048      +0.170
    nor2_2 and nand2_2, fast          -0.018      +0.832     +0.305      +0.538
    nor3_2 and nand2_2, slow          -0.083      +0.284     -0.040      +0.246
    nor3_2 and nand2_2, fast          -0.022      +0.835     +0.269      +0.569

The buffer leaves the rising edge 0.20 ns later in the window than the falling one at the slow
corner and 0.36 ns at the fast one. With the NOR3 and the NAND2 the gap is 0.04 and 0.28 ns, and the
lanes' delay grows, which the cap_clk lead takes up. With the trim and the tree, seven lead stages
gave the window -0.008/+0.147 ns at the slow corner and +0.007/+0.526 ns at the fast one, and eight
+0.088/+0.039 and +0.048/+0.480 (late/early side, placement parasitics).

Run 24
------

Commit c27d389: the first four changes above with the taps set by the crossings' clock arrivals
alone (no data delays, no lead, no trim). The tree stage put 252 leaf repeaters on 118 fclk and mclk
tree nets. Detailed routing was stopped at its 46th pass, with one marker left since the 15th, once
the next run's changes were ready.

Run 25
------

Commit 6506a38, built from an empty top build folder in a fresh clone, with the partition as
signed off (its stages re-stamped after the flow library's guarded edits; the partition sets none
of the new settings). The stages up to the tree ran at b3f4c1b, which differs from 6506a38 only in
``route_end_iterations``, a setting that only detailed routing reads.

::

    frb_top: 4_cts took 338 s
    frb_top: 5_1_grt took 342 s
    frb_top: 5_route took 4410 s
    frb_top: 5_3_eco took 5151 s
    frb_top: 6_final took 517 s

The tree stage put 252 leaf repeaters on 118 fclk and mclk tree nets and none on core_clk's, drove
the 17 lanes through their edge trim, and set the taps 0.5 ns ahead of their crossings' balance,
for which every core_clk head took delay (core_clk's top leaves at 4.719 ns on average at the slow
corner, placement parasitics). The closing round trimmed the taps on the routed layout's
extraction::

    u_fclk_a_mux shift tap at 2.218 ns, 2.394 ns wanted: 2 trim buffers
    u_fclk_b_mux shift tap at 1.391 ns, 2.161 ns wanted: 8 trim buffers
    u_fclk_c_mux shift tap at 2.075 ns, 2.911 ns wanted: 8 trim buffers
    u_fclk_d_mux shift tap at 1.788 ns, 2.560 ns wanted: 8 trim buffers
    u_mclk_mux shift tap at 2.240 ns, 2.626 ns wanted: 4 trim buffers

Detailed routing stopped at 30 passes with two markers, and its antenna round ended with three.
The closing round added 12 load buffers, 48 hold buffers and the 30 trim buffers, and its routing,
antenna round and reroute round each ended on the same short: ``net8656``, from the repair buffer
``place8657`` in the spine to two loads in the east strip, runs on Metal5 straight across
partition C (three markers, 1923.84 to 2656.32 um at y 1923 to 1926 um). The global router leaves
such a net across the partition as overflow, and rerouting it from its global route alone gives the
same route.

Flow figures on the final layout (kit's extraction):

::

    6_final func core_clk   setup_wns   0.139 setup_tns    0.000 hold_wns   0.051 hold_tns    0.000
    6_final shift core_clk   setup_wns  14.122 setup_tns    0.000 hold_wns  -0.203 hold_tns   -5.762
    6_final link slow setup 0.117 hold -0.016
    6_final link fast setup 0.057 hold 0.460
    6_final lanes slow port a rise spread 0.370 (-2.375 to -2.006) at 9 lanes
    6_final lanes slow port b rise spread 0.239 (-2.512 to -2.272) at 9 lanes
    6_final lanes slow port c rise spread 0.085 (-1.868 to -1.783) at 9 lanes
    6_final lanes slow port d rise spread 0.493 (-2.391 to -1.898) at 9 lanes
    6_final gray slow u_port_d.u_read_gray_sync          skew 0.726 at 10 bits

Port D's lane spread comes from its lane flops' fclk_d arrivals alone (2.057 to 2.550 ns at the
slow corner), with the data at every flop within 5 ps: the nine flops hang from different leaves.
The capture link's early side at the slow corner moved by 0.055 ns from the tree to the routed
layout, as in run 20 (0.033 ns).

Sign-off (``signoff run signoff/frb_top.toml -j 10 --out build/signoff-top``, started on the final
layout; the checks that had ended when this record was written):

::

    FAIL  slack        39 of 44 items passed, 382 s
        fail pending/setup/*: nothing fails under the pending row frb_top:slack:setup/*: remove the row
        fail pending/output_hold/*: nothing fails under the pending row frb_top:slack:output_hold/*: remove the row
        fail hold/shift/slow_1p08V_125C: -0.072835 ns (at least 0), u_port_c.write_gray[6]/Q to u_event_fifo_c.u_write_gray_sync.stage1[6]/D; 7 of 13195 endpoints miss
        fail hold/shift/typ_1p20V_25C: -0.11464 ns (at least 0), ...; 26 of 13195 endpoints miss
        fail hold/shift/fast_1p32V_m40C: -0.15958 ns (at least 0), ...; 53 of 13195 endpoints miss
    OPEN  electrical   17 of 19 items passed, 377 s
        fail slew/func/slow_1p08V_125C: 4 pins over; worst _15556_/A2 3.032 ns (at most 2.507), _15554_/Y 3.029 ns (at most 2.507)
    FAIL  clocks       20 of 22 items passed, 480 s
        fail slew/func/typ_1p20V_25C: 435.18 ps (at most 150), scan_lockup_1_1/GATE_N; 3 of 4060 pins over
    FAIL  antenna      0 of 1 items passed, 283 s
        fail nets: 1 nets break an antenna rule: net11294 on Metal3 at _13847_/B (ratio 536.60, at most 200.00)
    FAIL  parasitics   0 of 3 items passed, 375 s
        fail slow_1p08V_125C: 29 of 25606 loaded nets have no or partial parasitics (unrouted or open?): link_trim_0_low, link_trim_0_high, ...
    FAIL  routing      4 of 6 items passed, 790 s
        fail rules/Short/Metal5: 1 in build/signoff-top/routing/violations.txt: inst:u_part_c and net8656 at 2290.080 1926.120 um

Against run 21: setup in both modes, function hold and the capture link's early side now pass, all
load limits hold and the slope misses fall from 25 pins to 4, and the worst shift hold moves from
-0.279 ns at the slow corner to -0.073 ns (-0.160 ns at the fast one, 53 endpoints, all at port C's
and the configuration FIFO's Gray first stages). The new misses come from the new cells:

- The lane trim's tie cells were named like their nets (``link_trim_0_low``). The parasitics file
  then names the tie's pin as the net's, so that neither the flow's timer nor sign-off found
  parasitics for 29 of the 34 tie nets, and Yosys stops on the final netlist ("Cannot add cell
  `\link_trim_0_high' because a signal with the same name was already created"), so that the scan
  shift and four-state simulations could not run; sign-off's flattening of the final netlist for
  gate simulation (``gatesim/final/flatten.log``) stopped on the same line. The cells are named
  apart from 941b9ea on.
- The lock-up latches on their leaf buffers: ``scan_lockup_1_1/GATE_N`` sees 435 ps of slope at the
  typical corner, where behind a repeater it had taken fclk_b 0.047 ns late.
- Shift hold at port C: the taps are trimmed by the slow corner's balance, and eight buffers that
  set port C's tap at the slow corner leave it 0.44 ns early at the fast one
  (``u_port_c.write_gray[6]`` clocked at 1.807 ns against its synchroniser's 2.243 ns).

Closing round's detour
----------------------

The reroute round's detour (commit 0e70ae4) was tried in a session of its own on run 25's closing
round database, with 3 routing passes a call and no antenna round. It found the short and led the
net round the partition:

::

    eco: reroute round 1, 1 markers on 1 nets: net8656
    detour: net8656 round u_part_c through the channel at y 1452.8 um, 2 loads

The net's connections, global route and wires changed as meant: in the database that the round
wrote, ``net8656`` runs from ``place8657`` to ``fanout11174`` and down the spine on Metal2 and
Metal3 to ``detour_net8656_0`` in the channel at y 1453 um, ``detour_net8656_middle`` runs along
the channel on Metal3, and ``detour_net8656_out`` takes the two east loads from
``detour_net8656_1`` past the partition's east end; no wire of the three crosses the partition.
The router's last pass still counted one Metal5 short, and its report names ``net8656`` across
partition C at the old place (y 1924.76 um). The report and the written database disagree, and
the cause is not settled; sign-off's routing check on a layout built with the detour will judge.

Partition
---------

The partition sets none of the new settings. Its closing round, final stage and views were run
again in the fresh clone at e1b2fa4, and ``make LEVEL=frb_partition reproduce`` found all 14 files
the same as the signed-off build's (the SPEF and GDS apart from their dates). After the guarded
edits of ``global_route.tcl``, ``eco.tcl`` and ``detail_route.tcl`` (bd55e38, b3f4c1b, 6506a38)
its stages were re-stamped with ``make -t`` in both builds rather than run again.
