Design plan
===========

Boomslang-FRB rebuilds the pattern context of the fail events of 64 tester pins.
Four pin-electronics (PE) devices send fail events, each a 32-bit cycle number and
a 16-bit fail mask, on four receive ports. A shadow sequencer replays the flow
program in lockstep with the tester's pattern sequencer and broadcasts the cycle
spans that it produces to four identical partitions, one per port. A partition
finds the span that holds an event's cycle, derives the vector address, loop
iteration and scan position from it, and packs a 64-bit fail record. A record
arbiter merges the four record streams and the status records into a 512-record
FIFO, which the capture link drains to the capture memory controller.

The chip is built in IHP SG13G2 with the kit's standard cells, SRAMs and I/O cells,
at 115 MHz at the slow corner (1.08 V, 125 C). It has two levels. The partition
``frb_partition`` is hardened once and placed four times. The chip ``frb_top``
holds the pad ring, the top's own logic, seven SRAMs and the four partition
instances. Pins, frames, spans, records, registers, resets and flow control are
fixed by the Interface specification.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 9 12 22 37

   * - Unit
     - Level
     - Clock
     - Macros
     - Function
   * - ``port_receiver`` x4
     - top
     - ``fclk_x``
     -
     - lane flops, frame alignment, six beats into three 16-bit words, FIFO
       write side and dropped-frame counter. Port A also passes configuration
       frames.
   * - ``event_fifo`` x4
     - top
     - ``fclk_x``, ``core_clk``
     - RM_IHPSG13_2P_512x16
     - two-port FIFO with Gray pointers and a drop notice by handshake. The read
       side assembles one 48-bit event per 3 core cycles.
   * - ``config_fifo``
     - top
     - ``fclk_a``, ``core_clk``
     -
     - four configuration frames in flops
   * - ``config_decoder``
     - top
     - ``core_clk``
     -
     - registers, flow program writes, START and STOP, soft resets, status
       requests
   * - ``shadow_sequencer``
     - top
     - ``core_clk``
     - RM_IHPSG13_1P_512x64
     - flow program, loop, repeat and call stacks of eight, 32-bit cycle
       counter, one span per two core cycles
   * - ``record_arbiter``
     - top
     - ``core_clk``
     -
     - round robin over four partitions and the status source, one record per
       cycle
   * - ``record_fifo``
     - top
     - ``core_clk``, ``mclk``
     - 2 x RM_IHPSG13_2P_512x32
     - 512 records with Gray pointers
   * - ``capture_link``
     - top
     - ``mclk``
     -
     - four 16-bit beats per record with ``cap_valid``, forwarded clock
       ``cap_clk``
   * - ``span_window``
     - partition
     - ``core_clk``
     -
     - ``WINDOW_DEPTH`` consecutive spans from the partition's cursor in flops,
       every entry compared and offset in parallel
   * - ``span_history``
     - partition
     - ``core_clk``
     - 2 x RM_IHPSG13_2P_256x32
     - ring of the last 256 spans, window refill, coarse index in flops, binary
       search, flow control
   * - ``context_unit``
     - partition
     - ``core_clk``
     -
     - vector address, loop iteration, repeat index, scan chain and cell index
   * - ``record_packer``
     - partition
     - ``core_clk``
     -
     - up to two failing pins by number or else the mask, output skid buffer

Every SRAM, clock gate, clock mux and synchronizer is instantiated through a
wrapper in ``rtl/lib``. The SRAMs' ``A_DLY`` and ``B_DLY`` inputs are tied to 1.

``WINDOW_DEPTH`` is the sizing parameter, with 8 planned and 4 to 16 accepted. It
is set once, from the first synthesis, to come nearest 16,000 cells per partition.
The partition's cycle figures hold at the delivered depth of 5, and other depths are
not supported.

Pipeline and rates
------------------

.. list-table::
   :header-rows: 1

   * - Path
     - Rate
     - Latency
   * - receive port, PE to FIFO
     - one frame per 6 ``fclk_x`` cycles, 16.7 M events/s
     -
   * - event FIFO read side
     - one event per 3 core cycles, 38.3 M events/s
     -
   * - partition, span in the window
     - one event per 3 core cycles
     - 8 core cycles at most
   * - partition, span in the ring only
     - the port's later events wait
     - 12 core cycles at most
   * - shadow sequencer
     - one instruction and span per 2 core cycles
     -
   * - arbiter into the record FIFO
     - one record per core cycle
     -
   * - capture link
     - one record per 4 ``mclk`` cycles, 25 M records/s
     -

The four ports can deliver 66.7 M events/s and the link drains 25 M records/s, so
bursts are absorbed by 170 events in each event FIFO and 512 records in the record
FIFO. When the record FIFO is full the partitions stop retiring, and the event
FIFOs fill and finally drop frames, which are counted and flagged.

The window path takes five cycles. Cycle 1 registers the event, cycle 2 compares
it with every window entry and registers the offsets, cycle 3 selects the hit,
cycle 4 forms the context and cycle 5 packs and registers the record. An event
beyond the window but within the ring takes the history path. A coarse index in
flops (the start cycle of every 16th ring entry) narrows the search to 16 entries,
four binary-search steps read the start-cycle SRAM, one step per cycle, and the
other SRAM is read at the result, which also restarts the window there. The
search starts at once when the coarse pick lies beyond the loaded window, and
otherwise from the window's last entry once the window is full. While an event
waits past the last loaded entry the window keeps its base, because a window that
frees one span and refills one per cycle walks towards the event and never fills;
an event 16 spans ahead then took 17 cycles instead of 11. An event older than
the ring gives a no-context record at once.

Cycle numbers are compared as serial numbers, by the sign of one 32-bit
difference. The held spans of a partition always cover less than 2^30 cycles, so
every comparison is correct.

Flow control
~~~~~~~~~~~~

The ring must hold every span that the port's queued events still need, and the
sequencer must never wait for a partition that can make no progress. A port's
horizon is the later of its newest retired event or marker and the event waiting
at the head of its stream. The tester horizon is the latest horizon of all enabled
ports. A partition that holds events frees only spans that end at or before its
own horizon. A partition whose stream is idle follows the tester horizon less
``LAG``. Its horizon is raised to that value and it frees the spans that end there.
Only an idle partition lets a forced span (``span_wait``) overwrite its oldest
entry. A port in reset is idle, and a disabled port is left out of every flow
control signal. The exact rules are given in the Interface specification, section
Flow control.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 24 20 7 18 14 17

   * - Macro
     - Use
     - Count
     - Size (um)
     - Orientation
     - Clock to output, slow (ns)
   * - RM_IHPSG13_2P_512x16
     - event FIFO
     - 4
     - 402.61 x 219.77
     - R90 west, R270 east
     - 6.40
   * - RM_IHPSG13_1P_512x64
     - flow program
     - 1
     - 784.48 x 191.34
     - R90
     - 6.46
   * - RM_IHPSG13_2P_512x32
     - record FIFO halves
     - 2
     - 685.49 x 219.77
     - R90
     - 6.60
   * - RM_IHPSG13_2P_256x32
     - span ring, two per partition
     - 8
     - 702.83 x 136.97
     - R0 and MX
     - 5.31

Sizes are from the kit's LEF, and clock-to-output from its slow Liberty at 0.06 ns
clock transition and 10 fF load. All four macros have every signal pin on one edge
on Metal2 and block Metal1 to Metal4, so only Metal5 can cross them. At the slow
corner their address inputs have a setup of -0.73 ns and a hold of 0.84 ns (0.34 ns
at the fast corner). The kit's fast SRAM Liberty is characterized at -55 C, and it
stands in for the -40 C fast corner.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ns)
     - Reaches
   * - ``core_clk``
     - pad, south
     - 8.695
     - all core logic and the partitions, the core side of every FIFO
   * - ``fclk_a`` to ``fclk_d``
     - pad, with its port
     - 10.0
     - lane flops, receiver, FIFO write side, configuration FIFO write side
       (``fclk_a``)
   * - ``mclk``
     - pad, north
     - 10.0
     - record FIFO read side, capture link
   * - ``cap_clk``
     - generated from ``mclk`` on the output ``cap_clk``
     - 10.0
     - the capture memory controller

All clocks enter by pads and are asynchronous to one another. There is no PLL.
The crossings are the event and record FIFO pointers in Gray code, the
configuration FIFO from ``fclk_a`` to ``core_clk``, the dropped-frame counters in
Gray code, the drop notices by handshake and the soft resets through reset
synchronizers. The bits of each Gray pointer must arrive within 1 ns of one
another.

``rst_n`` asserts every domain asynchronously and is released through a
synchronizer in each of the six domains. Soft resets are self-clearing pulses from
configuration. A port reset and the capture link reset clear both sides of their
FIFO, and the two sides leave reset by handshake, so that no stale word is read as
new. While ``test_mode`` is 1 every internal reset follows ``rst_n`` alone.

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` is 1 and every
flop is clocked from the ``core_clk`` pad at 40 ns through a clock mux at the root
of each ``fclk_x`` and ``mclk`` tree. ``scan_en`` stays free in ``shift``, so
capture at 25 MHz is timed in that mode too.

Clock gating
~~~~~~~~~~~~

From release 1.2 a register group of one domain with one enable, 8 bits or more,
that does not load in most cycles is clocked through a ``clock_gate`` instance
(``sg13g2_slgcp_1``) placed in the module that holds it, and its registers have no
hold multiplexer. The enable is the OR of every branch of the RTL that assigns the
group, synchronous clears included, and each gated module is proved sequentially
equivalent to its release 1.1 text (``make equiv``). The gate's test enable is the
scan enable, so every gate is open in ``shift`` while ``scan_en`` is 1.

.. list-table::
   :header-rows: 1

   * - Level and clock
     - Group (gates)
     - Enable
   * - partition, ``core_clk``
     - coarse index entries (16, 32 bits each)
     - write of the entry's ring slot
   * - partition, ``core_clk``
     - history search bounds, steps and result (3)
     - search start, active step, last step, each held off by clear and abort
   * - partition, ``core_clk``
     - event head, waiting event and selected span (3, 49 to 102 bits)
     - ``head_load``, the take into the waiting register, ``retire``
   * - partition, ``core_clk``
     - record output and the four skid entries (5, 64 bits each)
     - ``load_output``, the write of the entry
   * - top, ``core_clk``
     - flow stack entries (24, 9 to 43 bits)
     - push or pop, and the update of the top entry
   * - top, ``core_clk``
     - lag, program words, start address, status record (5)
     - the configuration write, ``status_load``
   * - top, ``core_clk``
     - record queue head and tail entry of each partition (8, 64 bits each)
     - head load, tail load
   * - top, ``fclk_x``
     - high byte, configuration words and frame, FIFO write address and data (5 a port)
     - the beat that writes them
   * - top, ``mclk``
     - record FIFO read register (1, 64 bits)
     - ``fetch_pending`` outside the link reset

The context stage loads in every cycle in release 1.1's text. A gate on its input
valid would be exact only inside the partition, where its inputs change one cycle
before the valid, so it would not prove alone and stays ungated. The window slots
also stay on the free-running clock. Their load terms pass through the
restart decision and the frame arithmetic and would reach a gate about 7 ns into the
8.695 ns cycle, and no earlier register holds the same condition. The lane flops,
the capture link's beat register and launch flops, the ``cap_clk`` cell, every
synchronizer, Gray pointer and reset synchronizer, the span bus, the horizon
registers, the clock muxes and the SRAM clock pins are not gated, because the lane
spread, the link window and the Gray skew are measured at their clock pins or
because they load in every cycle.

A gate's clock pin is earlier than its flops by the tree below it, so the enables
are formed from registers and checked by the gating setup and hold checks in both
modes at every corner. The clock tree builder balances the gated branches with the
free ones, and the ``core_clk`` insertion and skew budgets include the gate stage.

Test
----

The chip has four scan chains. Chain k runs from ``scan_in[k]`` through the top's
flops nearest partition k, then through partition k's own chain, to
``scan_out[k]``, with ports A to D numbered 0 to 3. Clock gates are
``sg13g2_slgcp_1`` with their test enable on the scan enable. The scan enable is
``scan_en`` qualified by ``test_mode`` in ``scan_enable_gate`` beside the ``scan_en``
pad (``u_scan_enable``, net ``scan_enable``), and it drives every clock gate's test enable, every scan
flop's scan enable and each partition's ``scan_en`` pin, so ``scan_en`` is ignored
while ``test_mode`` is 0. Scan pins have 15 ns of input and output delay at 25 MHz.

A chain that passes from one clock tree to another does so through a lock-up latch,
because the trees are balanced only to the chip's skew. In ``shift`` every
``fclk_x`` and ``mclk`` leaf must arrive within 0.8 ns of the ``core_clk`` leaves.
Without that, the crossing paths, which become single-clock paths in ``shift``,
would see about 4.5 ns of skew between a 1.5 ns tree and a 6 ns tree and fail
hold in capture. The shift input of each clock mux is therefore taken from the
``core_clk`` tree at the insertion that matches.

What must match is not the trees' means but the crossings themselves: between a
mux's clock and ``core_clk`` the only paths are the crossings, and at a Gray
pointer's first stage hold repair may add only what the pointer's 1 ns bound leaves.
Each shift input (tap) is therefore set where the earliest data of the Gray
crossings into ``core_clk`` comes as far after its capture clock as the earliest
data of the crossings out of ``core_clk``. The fclk trees read later routed than
placed, so the clock tree stage sets each tap 0.5 ns ahead of that balance and the
closing round on the routed layout's extraction trims it with delay buffers at the
mux (runs/011).

That balance was not enough on the third closing round's layout (runs/012). The taps
were taken from ``core_clk``'s pad through trunks of their own, not from its tree, so
the two ends of a crossing in ``shift`` shared only the pad and about 4 ns of each
clock path was its own. The 5% OCV derates set about 0.4 ns of that against each hold
check, where the data paths take 0.33 ns, and at every fclk tap the slacks of the two
directions added up to less than nothing at the fast corner.

From the fourth round on (runs/013) each tap branches from ``core_clk``'s own tree, so
that the common path, which the pessimism removal gives back, holds most of the
insertion. Each port's part of its receiver strip has a ``core_clk`` root, trunk and
tree of its own (see Clocking), and the port's tap branches from the end of that
trunk, ahead of the root. An fclk tree from its mux is deeper than a strip part's tree
from its root, so ``core_clk`` takes the difference as delay buffers behind the branch
points and at the heads of the spine's tree and the partitions' trunk alike, which
keeps its balance. The ``mclk`` tap, whose mux lies at the north edge far from the
pad, branches from the spine head's delay chain at the deepest point from which it is
not late. With every fclk register in its strip the trees read closer routed to placed,
and the lead is 0.15 ns.

A chain holds partition k's flops, about 2,600 by estimate, and the top's flops of
its quarter, about 700 by estimate. One load takes about 3,300 shift cycles, 132 us
at 25 MHz.

Floorplan
---------

The die is square. Ports A and B have their pads on the west side (A north of B),
C and D on the east side (C north of D), the capture link and ``mclk`` on the north
side, and ``core_clk``, ``rst_n`` and the test pins on the south side. The pads of
each side are listed in the Integration notes.

Die and pad ring
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From the die edge inward
     - Width (um)
     - Basis
   * - seal ring and its spacing
     - 70
     - kit
   * - bond pad, 70 x 70 um, outside its I/O cell
     - 70
     - kit
   * - I/O cell, 80 x 180 um (corner cell 180 x 180 um)
     - 180
     - LEF
   * - core ring, VDD and VSS of 10 um each with 5 um spacing
     - 35
     - plan
   * - total on each side
     - 355
     -

The die is the core plus twice the ring, 355.32 um once it is rounded to the row
grid. The core of 2630.88 um gives a die of 3341.52 um, and each side then has
3341.52 - 2 x 140 - 2 x 180 = 2701.52 um between the corner cells, which is 33 I/O
sites of 80 um and 61.52 um of filler. The north side uses 31 sites and the west
and east sides 28 each, so the die is set by the core.

Die outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~

The frozen RTL gives a partition outline of 732.48 x 1084.86 um at 52%
utilization, and the top's floorplan script builds the die from it as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Width (um)
     - Height (um)
   * - strips, partitions and spine: 2 x 330 + 2 x 732.48 + 490
     - 2614.96
     -
   * - partitions, channel and link band: 2 x 1084.86 + 25 + 45
     -
     - 2239.72
   * - square core, the larger side rounded up to 30.24 um
     - 2630.88
     - 2630.88
   * - ring on each side, 70 + 70 + 180 + 35 = 355 um on the 0.48 um site and 3.78 um row grids
     - 355.20
     - 355.32
   * - die, core plus twice the larger ring
     - 3341.52
     - 3341.52

From release 1.2 the partition's height is derived again from its synthesized
cells at 52% utilization. Gated registers lose their hold multiplexers, so the
outline is 732.48 x 1043.28 um and the rows take 2 x 1043.28 + 25 + 45 = 2156.56 um.
The columns still set the square core, so the die is unchanged.

30.24 um is the least common multiple of the site width and the row height, so
the core holds whole sites and rows. The width of the columns sets the core, and
391 um of its height lie between the north partitions and the link band, open to
the strips' and the spine's logic. The die
is 3341.52 x 3341.52 um, 11.17 mm2, and this is the outline proposed as the goal
on die area.

Core arrangement
~~~~~~~~~~~~~~~~

From west to east the core holds a receiver strip, the column of partitions A over
B, the central spine, the column of C over D, and a receiver strip. A band along
the north edge carries the capture link. Coordinates are from the south-west corner
of the core, as the floorplan script places them at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Holds
   * - west receiver strip
     - 0 to 330
     - 0 to 2630.88
     - receivers A and B, their event FIFOs
   * - partition B
     - 330 to 1062.48
     - 0 to 1084.86
     - ``frb_partition``, R0
   * - partition A
     - 330 to 1062.48
     - 1110.06 to 2194.92
     - ``frb_partition``, R0
   * - spine
     - 1062.48 to 1568.40
     - 0 to 2585.88
     - sequencer, decoder, arbiter, record FIFO, span and record registers
   * - partition D
     - 1568.40 to 2300.88
     - 0 to 1084.86
     - ``frb_partition``, MY
   * - partition C
     - 1568.40 to 2300.88
     - 1110.06 to 2194.92
     - ``frb_partition``, MY
   * - east receiver strip
     - 2300.88 to 2630.88
     - 0 to 2630.88
     - receivers C and D, their event FIFOs
   * - north band
     - 330 to 2300.88
     - 2585.88 to 2630.88
     - capture link launch flops, ``cap_clk`` cell, ``mclk`` leaf
   * - keep-out
     - 2380.88 to 2630.88
     - 0 to 250
     - reserved for the process monitor

The spine takes the 15.92 um by which the square core exceeds the sum of the
columns, and the 391 um between the north partitions and the link band hold
logic of the strips and the spine.

A and B are placed R0 and C and D mirrored (MY), so that every partition has its
event pins on its outer edge and its span, record, configuration and flow control
pins on its inner edge. A and B, and C and D, are separated by a plain 25 um
channel.

Partition
~~~~~~~~~

Utilization is the standard cells plus the SRAMs over the partition's core area::

    A_core = (N * a + A_sram) / 0.52

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Basis
   * - N, cells at ``WINDOW_DEPTH`` 8
     - 16,000
     - estimate, to be replaced by the first synthesis
   * - a, mean cell area
     - 20 um2
     - estimate: about 2,600 scan flops of 63.5 um2, the rest about 11.5 um2
   * - A_sram, two RM_IHPSG13_2P_256x32
     - 192,533 um2
     - LEF
   * - A_core
     - 985,600 um2
     - estimate
   * - core, 760 x 1300 um
     - 988,000 um2, 51.9%
     - estimate
   * - outline, core plus 5 um on each side
     - 770 x 1310 um
     - estimate

The width is chosen so that the core comes out square. With the strips and the
spine fixed, a square core needs 2 h + 70 = 1150 + 2 w for a partition core of
w x h, and w x h = A_core then gives w = 759 um and h = 1299 um. The ring SRAMs,
702.83 um wide with a 10 um halo on each side, fit that width with 37 um to
spare. A narrower partition that only just holds its SRAMs would be taller and
would make the die larger. Because the partition routes only up to Metal4 and its
SRAMs block Metal1 to Metal4, nothing inside the partition can cross an SRAM. The
start-cycle SRAM therefore sits along the north edge (R0, pins facing south) and
the other along the south edge (MX, pins facing north), with the logic between
them. Each window entry adds about 330 cells and 7,500 um2 (estimate), which is
19 um of partition height, so ``WINDOW_DEPTH`` 4 gives about 1225 um and 16 about
1450 um of core height.

Receiver strips
~~~~~~~~~~~~~~~

A strip is 330 um wide. Next to the pads, a 40 um column holds each port's lane
flops, frame alignment and receiver in the shadow of its own pads. Then comes the
column of event FIFO SRAMs, 219.7 um wide when rotated, after a 10 um halo, and a
60 um channel where their pins and the partition's event pins meet. The first
routed floorplan had 300 um strips and a 30 um channel, and global routing
overflowed there. The west SRAMs are placed
R90 and the east ones R270, so that their pins face the partitions. The FIFO write
and read logic sits above and below each SRAM in its column, and the read side
ends at the partition's outer edge. On the east side port D's receiver, SRAM and
pads start above the keep-out.

From release 1.2 each port's strip is a placement region (a fence) from the core
edge to its partition's outer edge. At global placement it holds the port's lane
flops, frame alignment, receiver, event FIFO, dropped-frame counter and its Gray
copy, its ``fclk_x`` reset synchronizer, every sink of its ``fclk_x`` tree, the
``core_clk`` synchronizer stages of its crossings and, on port A, the
configuration FIFO's write side. Logic joins a region when every load of its
outputs is in that region, and a clock gate joins the region of its registers. A
second region at each partition's inner edge holds the spine's registers that
serve that partition alone (its record queue, horizon and idle flag). No register
is moved after placement. The global route is run again in full after its
repairs, since an incremental route of a repaired net can cross a partition. The
closing round keeps each net across a partition as routed, so it can't repair that
net's driver. Such a driver is therefore judged on the global routes after the full
route, at twice the repair's margin: past 40% of its load or slope limit it takes
the next larger size of its cell, or a buffer beside it where its cell has none
(``flow/top/post_repair.tcl``). On run 71's routes those nets' routed loads read up
to 1.9 times the global route's estimate, where other nets read 0.88 times it
(median); run 69's sign-off had read up to 366 fF against 300 fF on four such scan
flop outputs. The closing round's routes are incremental, so the final stage leads
round its partition, by repeaters in the channels, each net that the closing round
left shorted across a partition, and, as a last resort, each net round one whose
driver is still within the closing round's load margin (``flow/top/final_edits.tcl``).
The second kind crowded the spine north of partition A in runs 70 and 72 (router
shorts with the sequencer's nets at the far repeaters), so the flow relies on the
check at global route to leave it nothing. ``make check-strips``
fails on any ``fclk_x`` sink, crossing end or edge register outside its region
after placement.

Spine
~~~~~

The spine takes the 490 um that a square core leaves and holds logic only. The
flow program SRAM and the two record FIFO SRAMs lie in a row (R0, pins facing
south) in the band between the north partitions and the capture link band, the
flow program at the west end and the record FIFO under the link's pads. The first
routed floorplan stacked all three SRAMs in a column along the spine's west side,
10 um from A and B, and a second one stood the flow program in the spine's middle.
Global routing overflowed along the column in each, since an SRAM leaves no
vertical layer to cross it. From north to south the spine holds the arbiter, the
sequencer, and at its south end the ``core_clk`` root, the
reset synchronizers and the configuration decoder. The span bus, the tester
horizon and the record buses are registered in the spine and again at each
partition's inner edge, so every leg of them has a whole cycle.

North band
~~~~~~~~~~

The capture link's 17 launch flops and the cell that forms ``cap_clk`` sit in a
45 um band (eleven rows) along the north core edge, each under its own pad, with a
short route to the pad's input. They hang on one leaf level of the ``mclk`` tree,
which enters at the ``mclk`` pad in the middle of the link's pads. The ``cap_clk``
branch is built so that its pad input switches 0.24 ns after the lanes' pad inputs
(see Capture link window). It therefore carries the launch flops' clock-to-output
and the lead on top of the cell that forms ``cap_clk``. The band spans the link's
pads, which is more than the spine, because top signals cannot cross a
partition.

Routing layers
~~~~~~~~~~~~~~

Partitions route signals on Metal1 to Metal4, with their grid on Metal5 and
TopMetal1 and their supply pins on TopMetal1. The top routes signals up to Metal5
and carries power on TopMetal1 and TopMetal2. Over a partition the top has only
TopMetal2, which connects to the partition's supply pins, so top signals never
cross a partition. Over a top SRAM top signals can use Metal5 only.

Top area
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Area (um2)
     - Basis
   * - core
     - 7,236,100
     -
   * - four partition outlines
     - 4,034,800
     - estimate
   * - keep-out
     - 62,500
     - requirement
   * - left for the top
     - 3,138,800
     -
   * - seven top SRAMs
     - 805,328
     - LEF
   * - 14,000 top cells at 20 um2
     - 280,000
     - estimate
   * - top utilization
     - 34.6%
     - estimate

The top is shaped by the partitions, the SRAM columns and the pads' shadow, not by
its area.

Clocking
--------

``core_clk`` enters at the middle of the south side, under the spine. Its trunk
runs up the spine to mid-height and branches to the clock pins at the four
partitions' inner edges and to the top's leaves. Each ``fclk_x`` enters at its pad
in the middle of its port's lanes, passes the shift clock mux, and drives a short
tree in its receiver strip. ``mclk`` enters at the middle of the north pads and
drives the launch flops in the north band and the record FIFO read side below.

The top's ``core_clk`` sinks in a receiver strip belong to the port whose fclk
registers lie nearest them in height, and each port's part of the strip has a root at
its sinks' centre, a tree of its own, and a buffered trunk from the pad up the spine,
through the channel between the partitions and along the strip. One root a strip left
the leaves at a strip's ends 0.4 ns after those near the root at the fast corner. A
strip tree net whose loads lie more than 400 um from its driver takes a repeater at
their centre. The strip regions keep each ``fclk_x`` tree and its lock-up latches in
their strip (see Receiver strips).

Each gated clock gets a tree of its own below its gate, and the tree builder counts
that tree into the gate's clock pin. Its estimate left the top's gated registers about
0.3 ns ahead of the free ones, so a gate whose registers are early takes delay buffers
at its clock input, one for each 0.1 ns of the difference, before the trees are
balanced against the partitions. A gate whose registers are late takes its clock from a
tree level higher while that leaves it nearer the free registers than it was. A tree net over the kit's fanout limit of 8 is split
behind clock buffers at both levels.

.. list-table:: Insertion at the slow corner
   :header-rows: 1
   :widths: 36 16 16 32

   * - Part
     - Budget (ns)
     - Limit (ns)
     - Basis
   * - ``core_clk`` input pad, rising
     - 0.16
     -
     - Liberty
   * - ``core_clk`` top tree to the partition pins
     - 2.9
     -
     - estimate
   * - ``core_clk`` partition tree, pin to leaf
     - 2.4
     -
     - estimate
   * - ``core_clk`` reserve
     - 0.54
     -
     -
   * - ``core_clk`` total from the pin
     - 6.0
     - 6.0
     - requirement
   * - ``fclk_x`` at the lane flops, pad and mux included
     - 1.5
     - 2.4 for lane hold, 3.5 from the pin
     - estimate
   * - ``fclk_x`` at the FIFO SRAM write clock
     - 2.0
     - 3.5
     - estimate
   * - ``mclk`` to the launch flops
     - 0.45
     - about 0.4 to keep L at 0.8 (see Capture link window), 3.5 from the pin
     - estimate
   * - ``mclk`` to the record FIFO read side
     - 1.5
     - 3.5
     - estimate

The ``core_clk`` skew of 0.8 ns covers both levels. It is shared as 0.3 ns among the
top's leaves and the partition pins (each carrying the partition's own insertion),
0.3 ns inside a partition, and 0.2 ns for the difference between the partition's
insertion in its timing model and in its layout.

Budgets
-------

The setup uncertainty is 0.3 ns and the hold uncertainty 50 ps. On-chip variation
is 5% early and late on cells and nets. All figures below are at the slow corner
unless marked.

Receive lanes
~~~~~~~~~~~~~

The lanes are valid at the pins from 4.5 ns before to 2.5 ns after the rising edge
of ``fclk_x``. The constraints are therefore an input delay of 5.5 ns (max) and
2.5 ns (min) against the clock at its pin. With Dd the data delay and Dc the clock
delay from the pins to a lane flop, each derated, the flop requires::

    setup:  Dd(late) - Dc(early) <= 10 - 5.5 - 0.3 - 0.3 = 3.9 ns
    hold:   Dc(late) - Dd(early) <= 2.5 - 0.05 - 0.05  = 2.4 ns

taking 0.3 ns of setup and up to 0.05 ns of hold for ``sg13g2_sdfrbpq_1``. The
rising input pad takes 0.13 ns, so with a short route Dd(early) is about 0.15 ns
and Dc(late) may reach 2.55 ns, which is 2.4 ns of insertion before derate. The
3.5 ns allowed from the pin would need about 1.2 ns of hold delay in every lane,
which the lane spread cannot carry. The plan therefore holds the insertion at the
lane flops to 1.5 ns. That leaves about 1.0 ns of hold margin and, with a falling
pad of 1.07 ns at 1 ns input transition, about 4.1 ns of setup margin (estimate).

Lane spread
~~~~~~~~~~~

Per port, the spread of data delay minus clock delay from the pins to the nine lane
flops must stay within 0.4 ns at both corners. The spread is taken over the nine
lanes and both data edges against the rising clock, since a port's lanes switch
both ways at one ``fclk_x`` edge.

``sg13g2_IOPadIn`` passes a falling lane about 0.8 ns later than a rising one at the
slow corner and 0.38 ns later at the fast corner, driven by the board's 16 mA pad
into a lane flop (run 52). Each lane therefore passes an edge trim between its pad
and its flop: ``sg13g2_nand4_1``, ``sg13g2_nor4_1``, ``sg13g2_nand4_1``,
``sg13g2_nor4_1``, ``sg13g2_nand3_1`` and ``sg13g2_nor3_1``, with their other inputs
tied off. The stacked devices of each stage slow the edge that ends in a rising
lane, so the trim delays a rising lane by about 0.8 ns more than a falling one at
the slow corner and 0.35 ns more at the fast corner (Liberty, 8 fF load), which
follows the pad's own difference at both corners. The trim stands 15 um inward of
its lane flop, which stays in front of its pad, and repair leaves it and the lane's
nets as the tree stage built them.

.. list-table::
   :header-rows: 1

   * - Part
     - Budget (ns)
     - Basis
   * - input pad and edge trim, rising against falling lane
     - 0.10
     - Liberty
   * - pad load within 10 fF of one another, 1.2 ps/fF rising and 1.8 ps/fF falling
     - 0.02
     - Liberty
   * - pad-to-flop routes, each flop under its pad
     - 0.03
     - estimate
   * - ``fclk_x`` arrival at the nine flops
     - 0.15
     - estimate
   * - reserve
     - 0.10
     -
   * - total
     - 0.40
     - requirement

The nine lane flops hang from several leaves of their fclk tree. On the second
closing round's layout port D's flops took fclk_d from 2.070 to 2.564 ns at the slow
corner, and its lanes spread 0.493 ns. The closing round therefore trims each lane
flop whose clock comes more than 0.15 ns before its port's latest with delay buffers
at its clock pin. On the third round's layout every port's lanes spread under 0.14 ns
at the slow corner and 0.21 ns at the fast one (runs/012).

The input pad's falling delay grows by about 0.45 ns for each ns of input
transition, so the board must keep the transitions of a port's lanes matched.

Capture link window
~~~~~~~~~~~~~~~~~~~

``cap_data`` and ``cap_valid`` must switch within 0.8 ns of the falling edge of
``cap_clk`` at the pins, with 10 pF on every pin, at both corners. Each side of the
window is its own 0.8 ns limit. The late side is a setup check against the falling
edge with 0.3 ns of uncertainty, and the early side a hold check against the same
edge with 0.05 ns. Both checks are made against the edge at which the lanes
launch, so the link outputs carry a multicycle of 0 for setup and -1 for hold,
without which the setup check would fall on the next falling edge, a whole period
later. Each pad path is derated late on one side and early on the other.

.. list-table:: ``sg13g2_IOPadOut16mA`` into 10 pF at 0.1 ns input transition (Liberty)
   :header-rows: 1

   * - Corner
     - Rise (ns)
     - Fall (ns)
   * - slow
     - 4.268
     - 4.048
   * - fast
     - 1.841
     - 1.498

.. list-table:: Window used by the pads with derate and uncertainty (ns, limits -0.8 and +0.8)
   :header-rows: 1

   * - Corner
     - Late, lane rising
     - Late, lane falling
     - Early, lane falling
     - Early, lane rising
   * - slow
     - 0.936
     - 0.705
     - -0.455
     - -0.245
   * - fast
     - 0.811
     - 0.450
     - -0.200
     - 0.127

At the slow corner the late side of a rising lane is 4.268 x 1.05 - 4.048 x 0.95 +
0.3 = 0.936 ns, which is beyond 0.8 ns, and at the fast corner it is 0.811 ns. A
launch matched to ``cap_clk`` therefore fails at both corners. The lanes launch
ahead of ``cap_clk`` instead, so that the ``cap_clk`` branch carries a lead d over
the lanes' branches.

Let L be the delay from the ``mclk`` pin to the input of a lane's pad, through the
input pad, the ``mclk`` tree, the launch flop and its route. L earns no common-path
credit against the generated ``cap_clk``, so it is charged late on one side and
early on the other, 10% in all on each side, and the lead is derated with it. At
the slow corner the two sides require::

    late:   0.95 d >= 0.136 + 0.1 L
    early:  1.05 d <= 0.345 - 0.1 L

.. list-table:: Lead allowed at the slow corner (ns)
   :header-rows: 1

   * - L
     - 16 mA pad, lead
     - 16 mA pad, range
     - 30 mA pad, lead
     - 30 mA pad, range
   * - 0.6
     - 0.207 to 0.272
     - 0.065
     - 0.173 to 0.285
     - 0.112
   * - 0.8
     - 0.228 to 0.253
     - 0.025
     - 0.194 to 0.266
     - 0.072
   * - 0.9
     - 0.238 to 0.243
     - 0.005
     - 0.205 to 0.257
     - 0.052
   * - 1.0
     - none
     -
     - 0.215 to 0.247
     - 0.032

The lead is centred at 0.24 ns whatever L is. With perfectly matched lanes L must
stay below 0.93 ns, and each 0.1 ns taken off L widens the range by 20 ps. That
range is all that is left for the spread among the 18 pad inputs, made of clock
skew at the launch cells, their clock-to-output, their routes and the pads' input
transitions (the rising pad delay moves by 0.35 ns per ns of input transition). At
the fast corner a lead that scales with the cells, about 0.11 ns, sits inside an
allowed range of 0.06 to 0.53 ns, so the slow corner decides.

The budget is a lead of 0.24 ns, L at most 0.8 ns and at most 25 ps of spread among
the pad inputs, each pad input driven with a transition of at most 0.1 ns. This is
the tightest figure of the chip. L is made of the input pad (0.13 ns), the clock
tree along the band and the flop's clock-to-output (about 0.4 ns), and with launch
cells spread along 1.5 mm of pads it is estimated at 0.9 to 1.0 ns. The 16 mA pad
is therefore likely to miss. With ``sg13g2_IOPadOut30mA`` (4.110 and 3.907 ns at
the slow corner) the lead is 0.23 ns and the range is 32 ps even at L = 1.0 ns.
The window report after the top's clock tree confirmed it: with 16 mA pads the two
sides summed to -0.018 ns at the slow corner, so no lead could close them. The 17
lanes and ``cap_clk`` therefore use the 30 mA pad.

The 30 mA pad passes a rising lane more slowly than a falling one into 10 pF: on the
first routed layout the rising lanes met the late side by 0.052 ns at the slow corner
and by 0.022 ns at the fast one, while the falling lanes missed the early side by
0.030 ns at the slow corner with 0.28 ns to spare on their late side. Each lane
therefore drives its pad through an edge trim, ``sg13g2_nor3_2`` with its other
inputs tied low and ``sg13g2_nand2_2`` with its other input tied high. Both act on a
falling lane through stacked transistors, so that it reaches its pad later against
a rising one (0.04 ns apart in the window at the slow corner in place of 0.20 ns, and
0.28 in place of 0.36 ns at the fast one), and the ``cap_clk`` lead grows to eight
stages to centre both edges (runs/011). On the routed layout the falling lanes still
came early (-0.026 ns at the slow corner, run 29), so the closing round gives each
NOR the smaller size, ``sg13g2_nor3_1``, whose weaker pull-ups act on a falling lane
alone: +0.005 / +0.095 ns (early / late side) at the slow corner and +0.466 / +0.045
ns at the fast one (run 30, runs/014).

The kit's Liberty gives both pads a ``max_capacitance`` below the 10 pF board load
(2.1 pF and 2.6 pF at the slow corner), while their delay tables reach 15 pF. The
capacitance check will flag the 18 link outputs for that reason.

History search loop
~~~~~~~~~~~~~~~~~~~

One binary-search step runs from the start-cycle SRAM's clock through its output,
the sign of a 32-bit subtraction and a 2:1 address select back to the SRAM's
address pins, within one period. Launch and capture are the same clock pin, so no
skew enters.

.. list-table::
   :header-rows: 1

   * - Item
     - ns
     - Basis
   * - period
     - 8.695
     - requirement
   * - setup uncertainty
     - -0.30
     - requirement
   * - SRAM clock to output, 5.31 with 5% derate
     - -5.58
     - Liberty
   * - SRAM address setup of -0.73
     - +0.73
     - Liberty
   * - left for logic and wire, derated
     - 3.55
     -
   * - subtraction sign 1.6, select 0.3, wire 0.4, with 5% derate
     - -2.42
     - estimate
   * - slack
     - 1.13
     - estimate

Without the credit of the SRAM's negative setup the slack is 0.40 ns.

Sequencer loop and SRAM read paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer's loop is split over its two cycles per instruction. In the first,
the flow program SRAM is read and its output goes straight into the instruction
register. In the second, the next address is formed from the instruction register
and the stack tops and goes straight to the SRAM's address pins.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Path
     - Needed (ns)
     - Available (ns)
     - Slack (ns)
   * - flow program SRAM to instruction register, 6.46 derated, 0.3 setup
     - 7.08
     - 8.40
     - 1.31, for wire only
   * - instruction register to SRAM address, 0.45 clock to output, 2.0 select,
       0.3 wire, derated (estimate)
     - 2.89
     - 9.13
     - 6.2
   * - event FIFO SRAM to read register (``core_clk``)
     - 7.02
     - 8.40
     - 1.38
   * - record FIFO SRAM to read register (``mclk``)
     - 7.23
     - 9.70
     - 2.47

One instruction per cycle would put the SRAM read (6.78 ns derated) and the
address logic (about 2.4 ns) in one period, more than the 9.13 ns available even
with the SRAM's negative setup. No logic may stand between an SRAM
output and its register on these paths.

Every SRAM input driven from a flop needs about 0.6 ns of hold delay at the slow
corner, since the address and data hold is 0.84 ns and a flop's clock-to-output is
0.27 ns at light load. The SRAM's negative setup pays for it.

Clock domain crossings
~~~~~~~~~~~~~~~~~~~~~~

The bits of each Gray pointer, and of each Gray-coded counter, must arrive at their
synchronizers within 1 ns of one another. Each pointer register sits within 300 um
of its first synchronizer stage and its bits are routed together, which is expected
to keep the spread below 0.3 ns (estimate). The receiver's pointer and the event
FIFO's read side are both in the receiver strip. The record FIFO's write pointer
runs from the arbiter to the read side in the spine.

Partition ports
~~~~~~~~~~~~~~~

Every partition input and output is registered at the partition's edge and again
in the top, except the scan chain, the test controls and the synchronized reset.
Of the 8.695 ns period the top takes 5.0 ns from its register to the partition pin,
clock skew included, and the partition takes the remaining 3.695 ns, less
uncertainty, from its pin to its register. Outputs are budgeted the same way. In
``shift`` the top takes 20 ns of the 40 ns period.

IR drop
~~~~~~~

Static IR drop is limited to 3% per rail, shared between the levels because their
drops add along a path from a pad into a partition.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured from
   * - ``frb_partition``
     - 1.0%
     - its TopMetal1 supply pins to its cells
   * - ``frb_top``
     - 2.0%
     - the supply pads to its cells and to every partition's supply pins
   * - both
     - 3.0%
     - the pads to a partition's cells

The top has two VDD and two VSS pads on each side, and two IOVDD and two IOVSS
pads on each side except the north, where four pairs serve the link's 18 outputs
of 16 mA into 10 pF (estimate, to be checked by the first IR analysis and the
outputs' simultaneous switching).

Cells
~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Basis
   * - ``frb_partition`` at ``WINDOW_DEPTH`` 8
     - 16,000
     - estimate
   * - top's own logic
     - 14,000
     - estimate
   * - of which receivers and event FIFO logic, four ports
     - 6,000
     - estimate
   * - of which shadow sequencer
     - 3,000
     - estimate
   * - of which arbiter, record FIFO logic and capture link
     - 2,500
     - estimate
   * - of which configuration decoder and status
     - 1,500
     - estimate
   * - of which spine registers and tester horizon
     - 1,000
     - estimate
   * - placed, four partitions and the top
     - 78,000
     - estimate
   * - unique
     - 30,000
     - estimate

Figures to be replaced
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Replaced by
   * - partition cells and mean cell area
     - 16,000 cells, 20 um2
     - first synthesis
   * - partition outline, core and die
     - 770 x 1310 um, 2690 um, 3400 um
     - floorplan after the first synthesis
   * - clock insertions and skew shares
     - as in Clocking
     - first clock tree of each level
   * - L, ``mclk`` pin to the lane pads' inputs
     - 0.9 to 1.0 ns
     - capture-link window report of the first full layout
   * - lane spread parts
     - as in Lane spread
     - lane spread report of the first full layout
   * - history loop and sequencer address logic
     - 2.42 ns and 2.89 ns
     - first placed timing of each level
   * - supply pads
     - two of each kind on each side, four IOVDD and IOVSS on the north
     - first IR analysis and the link's simultaneous switching
