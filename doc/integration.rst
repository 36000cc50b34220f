Integration notes
=================

Boomslang-FRB is handed over as the complete chip ``frb_top`` in IHP SG13G2, a
square die of 3341.52 x 3341.52 um (11.17 mm2) with its pad ring, bond pads, seal
ring and density fill. It carries one fail record builder for 64 tester pins, with
15 SRAMs and four placements of the hardened partition ``frb_partition``, which is
also delivered with views of its own. The formats, registers and reset behaviour at
the pins are given in the Interface specification, and the sizes and budgets are
derived in the Design plan.

The figures below are those of the chip as built. Run 46 rebuilt both levels at
33ddd19 with every file the same as run 41's partition and run 45's top, so a
figure named for run 46 also holds for those runs. Figures at the fast corner that
pass through an SRAM rest on the kit's fast SRAM model, which is characterized at
-55 C in place of -40 C, and are estimates.

Die and pad ring
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Size (um)
     - Run
   * - die
     - 3341.52 x 3341.52
     - run 18, unchanged to run 46
   * - core, from (355.20, 355.32)
     - 2630.88 x 2630.88
     - run 46
   * - seal ring and its spacing
     - 70
     - run 46
   * - bond pad, outside its I/O cell
     - 70 x 70
     - run 46
   * - I/O cell, corner cell
     - 80 x 180, 180 x 180
     - run 46

The ring has 107 pads, 71 for signals and 36 for supplies. Inputs use
``sg13g2_IOPadIn``, the capture link's outputs ``sg13g2_IOPadOut30mA`` and the scan
outputs ``sg13g2_IOPadOut16mA``. Every chip pin is the TopMetal2 shape of its bond
pad, and the LEF abstract of the chip has only those pins. Each ``IOVDD`` pad
stands 1 um clear of the pads on both sides, because the kit's ``IOVdd`` cell
breaks Cnt.b and TV2.b where it abuts a ``Vdd`` cell, and the ring's filler closes
the gaps. The main DRC deck marks Pad.fR at 1,426 places where the kit's bond pad
meets its I/O cell, which sign-off notes and does not count (run 27).

Pinout
------

The pinout as built is the table doc/pinout.csv, written by ``make pinout`` from
the chip's final database and committed as generated. It gives each pad's pin,
direction, cell, side, position in its side's order and bond pad centre. Positions
are counted from the south end of the west and east sides and from the west end of
the north and south sides. ``make pinout-check``, which ``make signoff`` runs,
fails when the committed table differs from the one built from the final database
or breaks the floorplan's sides and order. The committed table is run 46's.

.. list-table:: Pads by side (run 46)
   :header-rows: 1
   :widths: 10 8 8 74

   * - Side
     - Signal
     - Supply
     - Order and bond pad centres
   * - west
     - 20
     - 8
     - port B at positions 3 to 12 (y 538 to 1258 um) and port A at 17 to 26
       (y 1660 to 2380 um), each clock in the middle of its lanes between an
       ``IOVSS`` and an ``IOVDD`` pad
   * - east
     - 20
     - 8
     - ``VSS`` and ``VDD`` against the keep-out at positions 1 and 2, port D at 4
       to 13 (y 805 to 1525 um) and port C at 18 to 27 (y 1927 to 2647 um)
   * - north
     - 19
     - 12
     - ``cap_data[15:8]``, ``mclk``, ``cap_clk``, ``cap_valid`` and
       ``cap_data[7:0]`` at positions 7 to 25 (x 955 to 2395 um), two
       ``IOVDD`` and ``IOVSS`` pairs on each flank
   * - south
     - 12
     - 8
     - chains 1 and 0, ``test_mode``, ``scan_en``, ``core_clk``, ``rst_n`` and
       chains 2 and 3 at positions 4 to 17 (x 1151 to 2193 um)

Supplies
--------

.. list-table::
   :header-rows: 1
   :widths: 18 12 22 48

   * - Supply
     - Nominal
     - Range over the corners
     - Pads
   * - ``VDD``, ``VSS``
     - 1.2 V
     - 1.08 to 1.32 V
     - 8 each, two on every side
   * - ``IOVDD``, ``IOVSS``
     - 3.3 V
     - 3.0 to 3.6 V
     - 10 each, two on the west, east and south sides and four on the north

The core is fed by a ``VDD`` and ``VSS`` ring of 10 um each, 5 um apart, inside the
pad ring, with a grid on TopMetal1 and TopMetal2. The I/O supplies serve the pad
ring only. The static IR drop limit of 3% per rail is shared as 2.0% in the top and
1.0% in each partition. The top drops 0.50% on ``VDD`` and 0.44% on ``VSS`` at
200.50 mW (run 45), and the partition 0.07% (run 41).

Clocks
------

There is no PLL, and every clock enters by a pad. The clocks are asynchronous to one
another, so the chip needs no fixed phase between any two of them. Each ``fclk_x``
and ``mclk`` passes a clock mux at its root, which selects ``core_clk`` while
``test_mode`` is 1.

.. list-table:: Insertion from the pin over both levels, slow corner (run 45)
   :header-rows: 1
   :widths: 18 18 26 20 18

   * - Clock
     - Frequency
     - Insertion (ns)
     - Limit (ns)
     - Skew (ns)
   * - ``core_clk``
     - 115 MHz, 25 MHz in scan
     - at most 3.334
     - 6.0
     - 0.727, limit 0.8
   * - ``fclk_a``
     - 100 MHz
     - at most 2.640
     - 3.5
     -
   * - ``fclk_b``
     - 100 MHz
     - at most 1.970
     - 3.5
     -
   * - ``fclk_c``
     - 100 MHz
     - at most 1.926
     - 3.5
     -
   * - ``fclk_d``
     - 100 MHz
     - at most 1.889
     - 3.5
     -
   * - ``mclk``
     - 100 MHz
     - at most 2.240
     - 3.5
     -

At the fast corner ``core_clk`` reaches its registers within 1.197 to 1.597 ns,
0.401 ns of skew (run 46). ``cap_clk`` is ``mclk`` inverted by one cell and returned
to the capture memory controller. The lanes launch ahead of it, since its branch
carries a chain of delay stages, so that they switch about its falling edge at the
pins.

Port budgets at the pins
------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Port
     - Budget
     - As built
   * - receive lanes
     - valid from 4.5 ns before to 2.5 ns after the rising ``fclk_x`` at the pins,
       9 lanes of a port spread within 0.4 ns at both corners
     - spread at the slow corner A 0.114, B 0.144, C 0.049, D 0.118 ns, at the fast
       corner at most 0.088 ns (A), run 45. The least setup slack of an fclk is
       +0.054 ns (``fclk_a``, run 46)
   * - capture link
     - ``cap_data`` and ``cap_valid`` switch within 0.8 ns of the falling
       ``cap_clk`` at the pins, 10 pF on each pin, both corners
     - margins at the slow corner +0.089 ns late and +0.002 ns early, at the fast
       corner +0.041 ns late and +0.474 ns early, run 45
   * - scan
     - 15 ns input and output delay at 25 MHz against ``core_clk``
     - shift setup +15.461 ns, hold +0.014 ns at the fast corner in the flow and
       +0.031 ns at sign-off, run 45
   * - ``rst_n``
     - 5.0 ns from the pin to its synchronizers, no hold requirement
     - met at sign-off, run 45
   * - Gray pointers
     - bits of one code within 1 ns at their first stages
     - at most 0.526 ns (port A's read pointer, slow corner), run 45

Every input is timed as driven by the kit's 16 mA output pad, which stands for the
PE devices, the capture memory controller and the tester. The output pads'
Liberty gives a ``max_capacitance`` of 2.6 pF (30 mA) and 2.1 pF (16 mA), below the
10 pF board load. Sign-off holds those pins to the range of their delay tables
instead, 30 pF and 15 pF.

Reset and test mode
-------------------

``rst_n`` is active low and asserts every domain at once, without a clock. Each of
the six clock domains leaves reset two of its own clock edges after ``rst_n``
rises, so the clocks must run when it is released. The flow program keeps its
contents through a chip reset. Soft resets of each port and of the capture link are
requested by configuration frames and need nothing from the board.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks and resets
   * - function
     - 0
     - ignored
     - each clock from its own pin, each reset through its synchronizer
   * - scan
     - 1
     - 1 to shift, 0 to capture
     - every flop from ``core_clk`` at 25 MHz, every internal reset from ``rst_n``

The chip has four scan chains. Chain k runs from ``scan_in[k]`` through the top's
flops nearest partition k, then through partition k's own chain, to
``scan_out[k]``, with ports A to D numbered 0 to 3. A chain holds 2,881 to 2,941
flops (run 45), so one load takes at most 2,941 shift cycles, 118 us at 25 MHz.
Scan inputs are sampled, and scan outputs change, on the rising edge of
``core_clk``. Where a chain passes from one clock tree to another it does so through
a lock-up latch.

Board requirements
------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Requirement
   * - capture link loads
     - 10 pF on each of ``cap_data[15:0]``, ``cap_valid`` and ``cap_clk``. The
       link's window is timed for that load, and another load moves it.
   * - capture controller
     - ``mclk`` at 100 MHz, and the lanes sampled on the rising edge of
       ``cap_clk``. The link has no flow control.
   * - receive ports
     - Each PE device forwards ``fclk_x`` with its lanes, valid as in the budget
       above, device and board skew included. The nine lanes of a port need matched
       transition times, since the input pad's falling delay grows by about 0.45 ns
       per ns of transition at the slow corner.
   * - event order
     - The events of one port arrive in increasing cycle order.
   * - ``LAG``
     - Written before START, as the largest difference in reporting latency
       between the PE devices, in tester cycles. The reset value is 64.
   * - markers
     - At least one enabled port sends an event or a time marker in every 2^30
       tester cycles.
   * - runs
     - The PE devices let their streams drain before the next START, which the
       chip refuses while any enabled stream holds events.
   * - other outputs
     - ``scan_out`` loads of at most 10 pF.
   * - test
     - ``test_mode`` tied to 0 in operation, and ``core_clk`` at 25 MHz in scan.

Hand-off files
--------------

``make LEVEL=<level> handoff`` gathers a level's views from its final database in
build/handoff/<level>, for ``frb_top`` and ``frb_partition`` alike. The folder is
written afresh each time. Its MANIFEST gives every file's sha256 and the commit of
the checkout that wrote it, marked ``-dirty`` where the checkout held changes, and
its README lists the files and the figures in them that are estimates.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - File
     - Content
     - Made by
   * - ``<level>.gds``
     - the layout. The chip's holds its partitions, pad ring, bond pads, seal ring
       and fill, as sign-off reads it. The partition's has no fill, which the chip's
       finishing step adds over it.
     - the final stage, and at the top its seal ring and fill step
   * - ``<level>.def``
     - the placed and routed design
     - the final stage
   * - ``<level>.lef``
     - abstract
     - ``make views``, slow session
   * - ``<level>_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models at 1.08 V 125 C, 1.2 V 25 C and 1.32 V -40 C
     - ``make views``, one corner a session
   * - ``<level>.v``
     - routed netlist without supply pins
     - the final stage
   * - ``<level>.pg.v``
     - routed netlist with supply pins
     - hand-off session on the final database
   * - ``<level>_typ.spef``
     - parasitics, nominal
     - hand-off session, the flow's extraction rules
   * - ``<level>_slow.spef``, ``_fast.spef``
     - the nominal parasitics with every capacitance scaled by 1.12 and 0.88
     - hand-off session
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - constraints by mode, clocks propagated
     - hand-off session, the timer's ``write_sdc``
   * - ``frb_top_pinout.csv``
     - the pinout as built
     - ``make pinout``'s script

The kit's extraction rules hold one corner, so the slow and fast parasitics scale
the nominal extraction through the SPEF's ``C_UNIT``, as sign-off forms its own. On
run 46's layouts the three files of each level are the same as sign-off's, line for
line, but for the date. The timing models of every corner are timed on the nominal
parasitics, so they differ slightly from sign-off's corner timing. The SDC files are
written by the timer from the project's constraints, in which each exception has
its reason, and they need no script of the project. Every arc of the fast timing
models that passes an SRAM, and every ``scan_out`` arc of the chip's models, which
reaches the end of a chain through the partition's timing model, is an estimate.
No view rests on a typical-only model.

From run 46's build the partition's hand-off takes about 30 s and the chip's about
45 s, once the chip's timing views exist (about 45 s more).

The partition as a hardened block
---------------------------------

``frb_partition`` is one port's record builder, clocked by ``core_clk``. Its
outline is 732.48 x 1084.86 um, with a core of 722.88 x 1077.30 um that holds two
RM_IHPSG13_2P_256x32 SRAMs along its north (R0) and south (MX) edges and 20,568
placed cells (run 41). It is signed off on its own (SIGNOFF PASS, runs 41 and 46).

.. list-table:: Placements in the chip (run 46)
   :header-rows: 1

   * - Instance
     - Port
     - Orientation
     - Lower left corner (um)
   * - ``u_part_a``
     - A
     - R0
     - (685.44, 1465.38)
   * - ``u_part_b``
     - B
     - R0
     - (685.44, 355.32)
   * - ``u_part_c``
     - C
     - MY
     - (1923.84, 1465.38)
   * - ``u_part_d``
     - D
     - MY
     - (1923.84, 355.32)

A and B lie 25.20 um apart, as do C and D. The block is placed only in R0 or MY and
must never be rotated, since its pins, SRAMs and grid assume a vertical long side.
``part_id[1:0]`` is tied to the port number at each instance.

.. list-table:: Pins in R0 (run 46)
   :header-rows: 1
   :widths: 22 38 40

   * - Edge and layer
     - Pins
     - Placement
   * - west, Metal3
     - 53, the ``event_*`` pins, ``stream_empty`` and ``port_reset``
     - 1.0 x 0.2 um at a 2.52 um pitch, y 477.12 to 608.16 um
   * - east, Metal3
     - 244, the span, horizon, record, flow control, configuration, clock, reset
       and scan pins
     - 1.0 x 0.2 um at a 2.52 um pitch, y 236.46 to 848.82 um, ``core_clk`` at
       584.22 um
   * - TopMetal1
     - ``VDD`` and ``VSS``
     - 15 straps each, 2.2 um wide and the block's full height, at a 50.4 um
       pitch

The abstract obstructs Metal1 to TopMetal1 over the whole outline. The top routes
nothing over a partition but its TopMetal2 grid, which joins the partition's
TopMetal1 straps, so no top signal crosses a partition.

.. list-table:: Budgets against the chip
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Budget
     - As built
   * - port timing, function
     - every port registered inside. The top takes 5.0 ns of the 8.695 ns period
       from its register to the pin, and the partition the rest.
     - least setup slack over both levels into a partition +1.566 ns (C) and out of
       one +0.610 ns (D) at the slow corner, least hold slack +0.058 ns (into B) at
       the fast corner, run 46
   * - port timing, shift
     - the top takes 20 ns of the 40 ns period
     - hold at least +0.058 ns into and out of every partition at the fast corner,
       run 46
   * - clock
     - ``core_clk`` only, its insertion inside the block given in its Liberty
     - 1.025 to 1.259 ns at the slow corner in the timing model. Over both levels
       its registers see 2.757 to 2.929 ns from the chip's pin, run 46
   * - reset
     - ``rst_n`` already synchronized to ``core_clk`` by the top
     -
   * - scan
     - one chain, ``scan_in`` to ``scan_out``, clocked by ``core_clk``
     - shifts its pattern through in the chip's final netlist, run 45
   * - IR drop
     - 1.0% from its supply pins to its cells
     - 0.07%, run 41

Process monitor keep-out
------------------------

A keep-out of 250 x 250 um at the core's south-east corner, from (2736.08, 355.32)
to (2986.08, 605.32) um in die coordinates, is reserved for the process monitor that
product test places at tape-out. It is a hard placement blockage with routing
obstructions on Metal1 to Metal5, and it is free of cells and signal wires (run 18).
The monitor itself is not part of the design, and nothing is wired to it. No signal
pad faces the keep-out. The east side's ``VSS`` and ``VDD`` pads at positions 1 and
2 stand beside it, and port D's pads start above it at y 765 um. The pinout check
fails on a signal pad whose I/O cell faces it.

Open items and items left out
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Reason
   * - ``frb_top`` is not signed off
     - Run 46's sign-off ended SIGNOFF OPEN on routing's top layer row alone, with
       the limit then locked at Metal5, below the bond pads' TopMetal2 pins. Under
       the corrected limit of TopMetal2, routing passes on run 46's layout and the
       row is no longer pending, but no full sign-off run has passed since.
   * - capture link, early side
     - +0.002 ns at the slow corner (run 45) is the thinnest margin of the chip. The
       lanes' cells are matched by hand at the tree stage and held through the
       repairs.
   * - DRC extra rules at the top
     - Left out, as at a release of over 10,000 cells. Their first pass found M2.d
       (1,738), M3.d (156) and Slt.c on the top metals (7), which have not been
       judged since.
   * - simultaneous switching of the capture link
     - Not analysed. The north side's four ``IOVDD`` and ``IOVSS`` pairs for the 18
       outputs into 10 pF remain the plan's estimate.
   * - process monitor
     - Placed by product test at tape-out, so only its keep-out is in the design.
   * - hand-off estimates
     - The fast views take the kit's SRAM model at -55 C for -40 C, the slow and
       fast parasitics scale one extraction, and the chip's ``scan_out`` arcs reach
       into the partition's timing model (see Hand-off files).
