Integration notes
=================

Boomslang-FRB is handed over as the complete chip ``frb_top`` in IHP SG13G2, a
square die of 3341.52 x 3341.52 um (11.17 mm2) with its pad ring, bond pads, seal
ring and density fill. It carries one fail record builder for 64 tester pins, with
15 SRAMs and four placements of the hardened partition ``frb_partition``, which is
also delivered with views of its own. The formats, registers and reset behaviour at
the pins are given in the Interface specification, and the sizes and budgets are
derived in the Design plan.

The figures below are those of release 1.0, whose design is commit 1e28b1c and
whose release commit is 8cbb4a6. The layout and the flow's figures are from run 52
(d7e4d1f). Run 53 kept run 52's database, netlist and parasitics and rebuilt only
the chip's GDS with the corrected fill at 1e28b1c, and the chip's sign-off is run
53's. The partition of run 52 gives the sign-off figures of run 41 to the last
digit. Run 55, a ``make signoff`` from a clean clone of 257c7b2 with an empty
build folder, rebuilt both levels and passed every step with the same figures.
Figures at the fast corner that pass through an SRAM rest on the kit's fast SRAM
model, which is characterized at -55 C in place of -40 C, and are estimates.

Die and pad ring
----------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Size (um)
   * - die
     - 3341.52 x 3341.52
   * - core, from (355.20, 355.32)
     - 2630.88 x 2630.88
   * - seal ring and its spacing
     - 70
   * - bond pad, outside its I/O cell
     - 70 x 70
   * - I/O cell, corner cell
     - 80 x 180, 180 x 180

Sign-off counts a die area of 11,165,756 um2 against its goal of 11,166,000 um2
and a core of 6.92 mm2 (runs 52 and 53).

The ring has 107 pads, 71 for signals and 36 for supplies. Inputs use
``sg13g2_IOPadIn``, the capture link's outputs ``sg13g2_IOPadOut30mA`` and the scan
outputs ``sg13g2_IOPadOut16mA``. Every chip pin is the TopMetal2 shape of its bond
pad, and the LEF abstract of the chip has only those pins. Each ``IOVDD`` pad
stands 1 um clear of the pads on both sides, because the kit's ``IOVdd`` cell
breaks Cnt.b and TV2.b where it abuts a ``Vdd`` cell, and the ring's filler closes
the gaps. Where the kit's bond pad meets its I/O cell the kit's DRC marks Pad.fR,
which sign-off notes and does not count (see DRC, fill and density).

Pinout
------

The pinout as built is the table doc/pinout.csv, written by ``make pinout`` from
the chip's final database and committed as generated. It gives each pad's pin,
direction, cell, side, position in its side's order and bond pad centre. Positions
are counted from the south end of the west and east sides and from the west end of
the north and south sides. ``make pinout-check``, which ``make signoff`` runs,
fails when the committed table differs from the one built from the final database
or breaks the floorplan's sides and order, and it also holds the keep-out's size
and corner. The committed table was written on run 46's layout, and ``make
pinout-check`` passed on the released layout in run 55.

.. list-table:: Pads by side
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
pad ring, with a grid on TopMetal1 and TopMetal2. The straps from the core ring
into the ``VDD`` and ``VSS`` pads are drawn as pieces of at most 20 um, 5 um apart,
because the kit's slit rule (Slt.c) marks TopMetal1 and TopMetal2 wider than 30 um.
Sign-off's supply sources at the chip lie on those pieces. The I/O supplies serve
the pad ring only.

The static IR drop limit of 3% per rail is shared as 2.0% in the top and 1.0% in
each partition. The top drops 0.52% on ``VDD`` and 0.45% on ``VSS`` at 200.55 mW
(run 52), and the partition 0.07% (run 41).

Clocks
------

There is no PLL, and every clock enters by a pad. The clocks are asynchronous to one
another, so the chip needs no fixed phase between any two of them. Each ``fclk_x``
and ``mclk`` passes a clock mux at its root, which selects ``core_clk`` while
``test_mode`` is 1.

.. list-table:: Insertion from the pin, slow corner (run 52)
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

The ``core_clk`` figures are those of the top's registers. The flat clock check
over both levels (``make clock-trees``) holds the partitions' registers to the same
limits, and it passed in run 55.

``cap_clk`` is ``mclk`` inverted by one cell and returned to the capture memory
controller. The lanes launch ahead of it, since its branch carries a chain of eight
delay stages, so that they switch about its falling edge at the pins. The closing
round times 166 settings of that chain on the routed extraction, at the slow and
fast corners, and keeps the setting whose least margin of the link's window is
largest. The hold step then holds the chain as set. In run 52 the chosen setting
has a ``sg13g2_buf_2`` first stage and ``sg13g2_buf_8`` in stages 1 to 7. It
raised the least margin from -0.003 ns as routed to the figures given under Port
budgets at the pins.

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
     - spread over both data edges at the slow corner A 0.106, B 0.194, C 0.134,
       D 0.186 ns, at the fast corner A 0.085, B 0.149, C 0.051, D 0.081 ns, run 73
       (release 1.2, each lane through its edge trim; runs/interface/lane-spread.run73.txt).
       Release 1.1's lanes spread 0.85 to 0.95 ns at the slow corner by that measure
       (run 52), which misses 0.4 ns. The least routed setup slack of an fclk is
       +0.176 ns (``fclk_c``, run 73)
   * - capture link
     - ``cap_data`` and ``cap_valid`` switch within 0.8 ns of the falling
       ``cap_clk`` at the pins, 10 pF on each pin, both corners
     - margins at the slow corner +0.050 ns late (``cap_data[3]``) and +0.062 ns
       early (``cap_data[11]``), at the fast corner +0.039 ns late
       (``cap_data[3]``) and +0.490 ns early (``cap_data[11]``), run 52. Output
       setup and hold are met at sign-off at every corner, run 53. Release 1.2:
       slow +0.072 ns late (``cap_data[7]``) and +0.056 ns early (``cap_data[13]``),
       fast +0.064 ns late (``cap_data[0]``) and +0.480 ns early (``cap_data[13]``),
       run 73 (runs/interface/capture-link-window.run73.txt), signed off
   * - scan
     - 15 ns input and output delay at 25 MHz against ``core_clk``
     - shift setup +15.461 ns and hold +0.021 ns at the fast corner in the flow,
       run 52, and met at sign-off, run 53
   * - ``rst_n``
     - 5.0 ns from the pin to its synchronizers, no hold requirement
     - met at sign-off, run 53
   * - Gray pointers
     - bits of one code within 1 ns at their first stages
     - at most 0.526 ns (port A's read pointer, slow corner), run 52

Every input is timed as driven by the kit's 16 mA output pad, which stands for the
PE devices, the capture memory controller and the tester. The output pads'
Liberty gives a ``max_capacitance`` of 2.6 pF (30 mA) and 2.1 pF (16 mA), below the
10 pF board load. Sign-off holds those pins to the range of their delay tables
instead, 30 pF and 15 pF.

Reset and test mode
-------------------

``rst_n`` is active low and asserts every domain at once, without a clock; the
capture link's outputs follow at the next rising edge of ``mclk`` (Interface
specification, Soft resets). Each of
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
flops (run 52), so one load takes at most 2,941 shift cycles, 118 us at 25 MHz.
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
   * - disabled ports
     - The forwarded clock of a disabled port may stop once the chip reset has
       ended.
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
the nominal extraction through the SPEF's ``C_UNIT``, as sign-off forms its own.
The three files of each level were compared with sign-off's on run 46's layouts,
where they were the same line for line but for the date. That comparison has not
been repeated on the released layouts. The timing models of every corner are timed
on the nominal parasitics, so they differ slightly from sign-off's corner timing.
The SDC files are written by the timer from the project's constraints, in which
each exception has its reason, and they need no script of the project. Every arc
of the fast timing models that passes an SRAM, and every ``scan_out`` arc of the
chip's models, which reaches the end of a chain through the partition's timing
model, is an estimate.
No view rests on a typical-only model.

The release 1.0 folders were written on run 53's build at 390511d, which differs
from 1e28b1c in documents only. The two took 57 s, and each MANIFEST names
390511d with no local change (15 files for the partition, 16 for the chip).

The partition as a hardened block
---------------------------------

``frb_partition`` is one port's record builder, clocked by ``core_clk``. Its
outline is 732.48 x 1084.86 um (794,638 um2 as sign-off counts it, against a goal
of 794,700 um2), with a core of 722.88 x 1077.30 um that holds two
RM_IHPSG13_2P_256x32 SRAMs along its north (R0) and south (MX) edges and
297,511 um2 of standard cells (run 52). It is signed off on its own with SIGNOFF
PASS (29 checks, and 30 on the release bars) in run 52, and again in runs 55 and 56.

.. list-table:: Placements in the chip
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

.. list-table:: Pins in R0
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
     - met over both levels in the flat timing check in both modes at both
       corners, in run 55
   * - port timing, shift
     - the top takes 20 ns of the 40 ns period
     - met over both levels in the same check
   * - clock
     - ``core_clk`` only, its insertion inside the block given in its Liberty
     - within the chip's insertion and skew limits over both levels in the flat
       clock check, in run 55
   * - reset
     - ``rst_n`` already synchronized to ``core_clk`` by the top
     -
   * - scan
     - one chain, ``scan_in`` to ``scan_out``, clocked by ``core_clk``
     - shifts its pattern through in the chip's final netlist, in run 55
   * - IR drop
     - 1.0% from its supply pins to its cells
     - 0.07%, run 41

Process monitor keep-out
------------------------

A keep-out of 250 x 250 um at the core's south-east corner, from (2736.08, 355.32)
to (2986.08, 605.32) um in die coordinates, is reserved for the process monitor that
product test places at tape-out. It is a hard placement blockage with routing
obstructions on Metal1 to Metal5, and it was found free of cells and signal wires
in run 18. The monitor itself is not part of the design, and nothing is wired to
it. No signal pad faces the keep-out. The east side's ``VSS`` and ``VDD`` pads at
positions 1 and 2 stand beside it, and port D's pads start above it at y 765 um.
The pinout check fails on a signal pad whose I/O cell faces it.

Sign-off
--------

Sign-off is the machine's ``signoff`` command, configured in signoff/ for each
level. Only its SIGNOFF PASS signs a level off. Both levels of release 1.0 are
signed off. Release 1.2 is not signed off (README, Sign-off state).

.. list-table::
   :header-rows: 1
   :widths: 18 14 38 30

   * - Level
     - Commit
     - Run
     - Result
   * - ``frb_partition``
     - d7e4d1f
     - run 52, sign-off and release bars
     - SIGNOFF PASS, 29 and 30 checks
   * - ``frb_top``
     - 1e28b1c
     - run 53, release bars
     - SIGNOFF PASS, 31 checks
   * - both, and the ECO'd chip
     - 257c7b2
     - run 55, ``make signoff`` from a clean clone, uninterrupted, on a 15-core
       machine with nothing else running, 2 hours 27 minutes
     - SIGNOFF PASS, 29 checks (partition), 30 checks (chip) and 31 checks
       (``frb_top_eco1``), and the project's checks passed on both chips

Sign-off's least slacks at the chip, over every mode and corner, are +0.030 ns in
setup and +0.035 ns in hold (runs 52 and 53, and the same in run 55). The locked limits give the chip ``routing.top_layer``
TopMetal2, since sign-off counts its ports on their TopMetal2 bond pads. The
Design plan, Routing layers, keeps the top's signals and clocks on Metal5 and
below, and the project's ``make routed-layers`` holds the routed chip to that rule.

DRC, fill and density
~~~~~~~~~~~~~~~~~~~~~

Sign-off's DRC of the chip runs the kit's main and density rules, and leaves the
extra rules out, as at a release of over 10,000 cells. ``make drc-extra-top`` runs
the chip's DRC with the extra rules as well. On run 53's chip it passed with 863
rules, density included.

.. list-table:: Extra DRC rules on the released chip (run 53)
   :header-rows: 1
   :widths: 30 14 56

   * - Rule
     - Markers
     - Judgement
   * - M2.d, M3.d, M4.d (minimum metal area)
     - 1,307, 151, 22
     - not counted. Every one lies inside a partition in sign-off's checked copy,
       where a partition is a black box that keeps its wires but none of its vias,
       so the via pads that complete a wire end are missing. The partition's own
       DRC with the extra rules (862 rules, run 52) marks none.
   * - Pad.fR
     - 1,426
     - not counted. The kit's bond pad meets its I/O cell.
   * - MxFil.b (fill spacing)
     - 0
     -
   * - Slt.c.TM1, Slt.c.TM2 (slits)
     - 0
     -
   * - M2Fil.h, M3Fil.h (density)
     - 0
     -

Sign-off's antenna check reads the router's view, in which an SRAM input carries its
gate area but not the SRAM's own wire up to that gate (up to 41% of the ratio), and a
partition carries no antenna values. The flow puts an antenna diode beside each SRAM
input of the partition and each SRAM input of the chip whose net spans 30 um or more
(72484f4), just inside the partition's edge at each partition input, and beside each
chip gate that a partition output drives, again after the repairs of the global route
stage and of each hold step of the closing round (045fdcc). The chip's tree stage moves
each tie cell whose only load is an SRAM input to the SRAM's edge at that pin, since the
tie's output diffusion guards the gate, and where the closing round leaves such a tie net
shorted, the final stage takes its diode out and moves its tie cell towards the pin
(394f70f). ``make antenna-gds-partition`` and ``make antenna-gds-top`` judge the ratio on
the GDS with the macros' own wiring and gates, and count a diode or driver only from
the metals that join it. The chip's TopMetal2 straps of a supply pair stand 5 um apart,
for the kit's recommended rule TM2.bR (5 um beside TopMetal2 wider than 5 um over a run
of more than 50 um), which ``make topmetal2-space-top`` measures, and each pad strap keeps
its clearance from a core stripe of its own net that runs beside it (045fdcc). Their
results on each layout stand in the README (Known issues).

The chip's finishing step adds the density fill. After each metal layer's fill
passes it checks every fill shape at 0.43 um, the kit's fill spacing of 0.42 um with
a grid step to spare, and takes both shapes of each close pair out of their arrays.
On the released layout that took out 74 shapes on Metal2, 112 on Metal3, 18 on
Metal4 and 2 on Metal5, with the densities below against the kit's limits of 35% to
60% over the chip and 25% to 75% in any 800 x 800 um window (run 53).

.. list-table:: Metal density with fill (run 53)
   :header-rows: 1

   * - Layer
     - Drawn
     - With fill
     - Least window, at (800, 1600) um
   * - Metal2
     - 17.0%
     - 36.6%
     - 26.0%
   * - Metal3
     - 31.2%
     - 46.9%
     - 27.9%
   * - Metal4
     - 30.3%
     - 48.0%
     - 29.8%

The least windows, from (800, 1600) to (1600, 2400) um, lie mostly over partition A.

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1, which adds status record bit 50, link
back-pressure (Interface specification, Records). The pins, pad ring, die, pinout,
floorplan and every released cell's place are those of release 1.0. Nine cells stand
in the fill of the released layout, and the two new flops extend scan chain 1 from
2,941 to 2,943 flops. The hand-off of the changed chip is built by ``make
handoff-eco1`` into ``build/handoff/frb_top_eco1`` with the same files as release
1.0's, and its figures are those of run 55 (runs/020-eco1-release-1-1.rst). Every
timing, interface and power figure above stays within its limit, and the figures
that moved are these:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure
     - Release 1.0
     - Release 1.1
     - Limit
   * - sign-off hold, shift mode, fast corner
     - +0.035 ns
     - +0.033 ns
     - >= 0
   * - the flow's hold, ``core_clk`` in shift mode
     - +0.021 ns
     - +0.019 ns
     - >= 0
   * - ``core_clk`` skew at registers, slow and fast corners
     - 0.727 and 0.400 ns
     - 0.728 and 0.401 ns
     - 0.8 ns
   * - power on the bench workload
     - 200.55 mW
     - 200.56 mW
     -
   * - scan chain 1
     - 2,941 flops
     - 2,943 flops
     -

Status record bit 50 is the only change seen at the pins. Software that ran on release
1.0 reads bit 50 as 0 there and can read it as link back-pressure from release 1.1 on.

Release 1.2
-----------

Release 1.2 is a new implementation of release 1.1's function. The pins, the pinout,
the pad order, the die, the clocks, the modes and every interface timing limit are
those of release 1.1, and status record bit 50 behaves as in release 1.1. Inside,
registers that load rarely are clocked through clock gates (``sg13g2_slgcp_1``) whose
test enable is the scan enable, ``scan_en`` qualified by ``test_mode`` next to its pad,
so every gate is open while both are 1 and the scan chains shift as before. Every scan
flop takes the same qualified enable, so ``scan_en`` has no effect while ``test_mode``
is 0. The partition is 732.48 x 1043.28 um, and every pad keeps its release 1.1 bond
position (doc/pinout.csv). The figures of the release 1.2 layout and its sign-off are
in runs/021-release-1-2.rst, runs/022-release-1-2-chip.rst and
runs/023-release-1-2-chip-3.rst (run 73). Each receive lane passes an edge trim
between its pad and its flop (Design plan, Lane spread).

Open items and items left out
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Reason
   * - capture link at the typical corner
     - The closing round times the ``cap_clk`` trail at the slow and fast corners
       only. Sign-off's least setup slack (see Sign-off) is the link's output
       setup at the typical corner.
   * - simultaneous switching of the capture link
     - Not analysed. The north side's four ``IOVDD`` and ``IOVSS`` pairs for the 18
       outputs into 10 pF remain the plan's estimate.
   * - process monitor
     - Placed by product test at tape-out, so only its keep-out is in the design.
   * - hand-off estimates
     - The fast views take the kit's SRAM model at -55 C for -40 C, the slow and
       fast parasitics scale one extraction, and the chip's ``scan_out`` arcs reach
       into the partition's timing model (see Hand-off files).
