Top first pass to GDS
=====================

The top went through scan, its clock trees, global and detailed routing, seal ring, fill,
extraction and GDS, and then through its first full sign-off run. The layout was built at commit
4cc3a62 with the partition's final views from before its closing round
(``PARTITION_VIEWS=build/frb_top/partition_views_final``); sign-off reads the partition's views
and GDS after the round (:doc:`008-partition-eco`), which added two load buffers and 38 hold
cells inside the partition.

Scan
----

Each chain k runs from ``scan_in[k]`` through the top's flops nearest partition k, into that
partition's chain of 1,907 flops and out at ``scan_out[k]``. The top's flops are split evenly, those
with the largest gap between their nearest and second nearest partition first, and each segment
walks one clock tree at a time, nearest neighbour first, with core_clk's own tree last. A lock-up
latch (``sg13g2_dllrq_1``, reset tied high) joins each pair of trees, and a synchroniser's stages
stay together, so that each first stage feeds its next stage only. The capture link's 17 launch
flops stay plain flops: as scan flops, with the chain's wire on Q, they took the window's late side
from +0.035 to -0.607 ns at the slow corner. ``scan_en`` is freed from its case analysis during
repairs, since repair had left its net from the pad to 4,000 scan enables unbuffered (-28 ns in
shift).

.. list-table::
   :header-rows: 1

   * - Chain
     - Top flops
     - Lock-up latches
     - Partition
   * - 0
     - 974
     - 1
     - ``u_part_a``
   * - 1
     - 1,034
     - 3
     - ``u_part_b``
   * - 2
     - 992
     - 2
     - ``u_part_c``
   * - 3
     - 1,033
     - 3
     - ``u_part_d``

Clock trees
-----------

The partitions stand between the spine and the receiver strips, and the tool's tree gathered its
branches in the spine, so that a strip's leaves hung off wires of up to 2 mm: ``core_clk`` reached
the top's registers from 2.9 to 4.1 ns. Each strip now has a root and a tree of its own, fed by a
trunk of ``sg13g2_buf_16`` every 500 um from the pad up the spine and through the channel between
the partitions, and strips and spine are balanced against each other and then against the
partitions' leaves. Each clock mux's shift input hangs from the pad through a trunk of its own as
well. Even so the shift taps came 1.0 ns late against the ``core_clk`` leaves, so every
``core_clk`` head takes delay buffers until they meet, which puts the leaves at about 3.9 ns.

Shift hold repair runs in a session of its own under the shift constraints. On one tree it put
seven buffers on a Gray pointer bit, and the 1 ns crossing bound then missed by 0.48 ns, since
the fclk and ``core_clk`` trees, balanced at the slow corner, differ by 0.4 ns at the fast one.
The synchronisers' input nets are now kept out of that repair, and the hold they leave in shift
is reported.

Floorplan
---------

Global routing of the first layout overflowed at 7,818 gcells after two rounds. An SRAM blocks
Metal1 to Metal4, and above it only Metal5 runs, horizontally, so nothing crosses it vertically.

.. list-table::
   :header-rows: 1

   * - Spine SRAMs
     - Strips
     - Overflow, two rounds
     - Where
   * - column on the spine's west side, 10 um from A and B
     - 300 um
     - 7,818 (clock tree)
     - along A's and B's inner pins, and between each event FIFO SRAM and its partition
   * - same column, 60 um from A and B
     - 330 um
     - 10,684 (placement)
     - the narrowed logic column of the spine
   * - flow program alone in the spine's middle
     - 330 um
     - 13,146 (placement)
     - over the flow program SRAM
   * - all three in a row under the link band
     - 330 um
     - 2,664 (placement)
     - over the north partitions, clock nets not yet built

The last floorplan was kept. After its clock trees, global routing with ten rounds leaves 320
overflowing gcells (Metal5 287, Metal4 26). Repair on the global routes and the antenna rounds were
turned off for the top: each incremental reroute ran the maze router over the residual overflow
again, and one took over 20 minutes. The detailed router finished in 668 s on 8 threads with no
marker.

Clock tree stage
----------------

With placement parasitics, after both hold repairs:

::

    4_cts func core_clk   setup_wns   0.029 setup_tns    0.000 hold_wns   0.050 hold_tns    0.000
    4_cts func mclk       setup_wns   0.290 setup_tns    0.000 hold_wns   0.120 hold_tns    0.000
    4_cts shift core_clk   setup_wns  13.924 setup_tns    0.000 hold_wns  -0.168 hold_tns   -4.659
    4_cts link slow setup 0.036 hold 0.008
    4_cts link fast setup 0.026 hold 0.455

Setup on ``fclk_a`` to ``fclk_d`` was +0.161 ns or better. The lane spread was at most 0.228 ns
(port D, slow) and the Gray bit skew at most 0.565 ns (configuration FIFO read pointer, slow).

Final layout
------------

The final stage streams the DEF with the cells', SRAMs', pads', bond pads' and partitions' layouts,
and ``flow/top/finish.py`` adds the kit's seal ring and density fill. Fill leaves Metal2 at 34.9%
over the chip against the kit's 35%, and the 800 um windows over partition A at 22.5% (Metal2) and
24.9% (Metal3) against 25%: the partitions' own layouts hold no fill. The finished layout goes to
sign-off with the miss in ``6_final.finish``.

Routed timing and interface reports
-----------------------------------

On the flow's extraction of the final layout (``make LEVEL=frb_top timing-6_final
interface-reports``), one corner a session for the interface reports:

::

    6_final func core_clk   setup_wns  -1.333 setup_tns -340.617 hold_wns  -0.177 hold_tns   -0.985
    6_final func fclk_d     setup_wns   0.209 setup_tns    0.000 hold_wns  -0.119 hold_tns   -0.365
    6_final func mclk       setup_wns   0.291 setup_tns    0.000 hold_wns   0.120 hold_tns    0.000
    6_final shift core_clk   setup_wns  14.621 setup_tns    0.000 hold_wns  -0.227 hold_tns   -8.549
    6_final link slow setup 0.051 hold -0.023
    6_final link fast setup 0.028 hold 0.445

Setup on ``core_clk`` misses at 734 endpoints, most of them the flow program's stacks in the
sequencer. The worst path starts at ``u_config_decoder.port_enable[1]``, whose Q drives 0.317 pF of
routed wire with a 2.0 ns slope. Repair at global route, turned off above, would have buffered
such nets, and a closing round on the routed layout, as the partition has, is the next step. The
capture link's early side misses by 23 ps at the slow corner. The lane spread is at most 0.261 ns
(port D, slow) and the Gray bit skew at most 0.681 ns (port C's read pointer, slow), both within
their budgets.

Flat timing over both levels (``make flat-timing clock-trees floorplan-figures``), with the
partition's final netlist and SPEF under each instance, gives the same ``core_clk`` misses and
two more out of partitions B and D into the sequencer's loop stack (-0.089 and -0.066 ns at the
slow corner). ``core_clk`` reaches the registers of both levels from the pin in at most 4.155 ns,
with a skew of 0.742 ns at the slow corner and 0.400 ns at the fast one, within 6.0 and 0.8 ns.
``fclk_a`` to ``fclk_d`` reach their registers in at most 3.422 ns and ``mclk`` in 2.315 ns, the
latest sinks being lock-up latches. Every partition channel holds its plan: 60 um at the outer
edges, 505.92 um across the spine, 25.20 um between the partitions of a column and 161.28 um to the
SRAM row.

Sign-off
--------

The full sign-off run (``signoff run signoff/frb_top.toml -j 8 --out build/signoff-top``, at
commit 4cc3a62) read the final layout and the partition's views and GDS after its closing round.
Its checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, crossings, placement, bench, gatesim, coverage, mutants,
       parasitics, corners, grid, constrained, exceptions, sdc, power, macros, IR drop
     - pass; static drop 0.53% on VDD and 0.46% on VSS at 146 mW, with the supply at the
       eight pads of each rail
   * - equiv, rtl
     - 4 of 2,416 macro inputs differ, the partitions' ``scan_in``, which the top's segments
       now feed. With those pins held at 0 beside ``scan_en`` in ``[[inserted]]``, a rerun of
       equiv alone at commit 7f38f07 passes; rtl, which took 46 minutes, was not run again.
   * - slack
     - setup -1.695 ns in function at the slow corner (734 endpoints); hold -0.128 ns in
       function at the fast corner (31 endpoints) and -0.400 ns in shift at the synchronisers'
       inputs; the capture link's output hold -0.014 ns at 12 lanes at the slow corner
   * - electrical
     - ``test_mode``'s pad output at a 4.2 ns slope, 26 pins over their load limit (417.6 fF at
       most), ``core_clk``'s pad driving 9 loads against 8
   * - clocks
     - slope above 150 ps at 138 clock pins at the typical corner, 537 ps at most
   * - antenna
     - 170 nets over the ratio, with no antenna rounds at the top
   * - routing
     - the 71 signal ports end on their bond pads on TopMetal2, above the locked top layer,
       Metal5; the core's signal wiring stays on Metal2 to Metal5
   * - LVS
     - pass, 28 of 28 items, after 70 minutes of the run
   * - DRC
     - not ended when this record was written: the chip's GDS holds 167 MB with its fill

Each miss stands in ``signoff/pending`` with its figure. Excerpts:

::

    FAIL  slack        34 of 42 items passed, 359 s
            fail setup/func/slow_1p08V_125C: -1.6952 ns (at least 0), u_config_decoder.port_enable[1]/Q to u_sequencer.u_repeat_stack.entries[110]/D; 734 of 9164 endpoints miss, by 586.9 ns in all
            fail hold/shift/slow_1p08V_125C: -0.39961 ns (at least 0), u_event_fifo_a.read_gray[1]/Q to u_port_a.u_read_gray_sync.stage1[1]/D; 51 of 13194 endpoints miss, by 9.027 ns in all
    PASS  ir           2 of 2 items passed, 1401 s
    PASS  mutants      2 of 2 items passed, 1383 s

The run had not ended when this pass landed, so it has no verdict line yet. Of the checks that
ended, 20 passed, LVS among them, 7 failed (antenna, clocks, electrical, equiv, routing, rtl,
slack) and 2 had
nothing to judge (frozen, rebuilt). At the guide's advice for a top, the next runs leave DRC out
until the rest passes.
