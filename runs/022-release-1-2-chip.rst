Release 1.2: the chip's second round
====================================

This round makes the chip ignore ``scan_en`` while ``test_mode`` is 0, restores the
lane spread's measure over both data edges and meets it with an edge trim in every
receive lane, and closes the ``core_clk`` tree against the strip regions. It ends with
the partition signed off at the round's commit and the chip routed, with its sign-off
open.

Scan enable in function mode
----------------------------

The pad's ``scan_en`` reached every clock gate's test enable and, after stitching,
every scan flop's scan enable, so a 1 on ``scan_en`` with ``test_mode`` at 0 opened
every gate and shifted every chain. ``scan_enable_gate`` (``u_scan_enable``) now
qualifies it with ``test_mode`` beside its pad, every unit and partition takes the
qualified net ``scan_enable``, and both levels' stitching takes that net. The
function SDC no longer holds ``scan_en`` by case analysis: ``test_mode``'s case holds
the qualified net at 0. ``make equiv`` still proves all 11 changed modules against
release 1.1's text.

The scan enable bench (``tb/frb_scan_en_tb.sv``, ``make bench-scan-en``) drives two
chips with the same pins, one with ``scan_en`` and ``scan_in`` toggling at about one
``core_clk`` falling edge in twenty. Its figures, on the RTL at 0c5072d:

.. list-table::
   :header-rows: 1

   * - RTL
     - Status records for 12 STATUS frames (toggled chip)
     - Fail records differing from the held chip
     - Verdict
   * - qualified (0c5072d)
     - 12, configuration error 0
     - 0 of 600
     - BENCH PASS
   * - unqualified (``tests/cases/scan_en/unqualified_scan_en.patch``)
     - 4, all with configuration error
     - 460 of 460 sent
     - BENCH FAIL
   * - release 1.2's ``frb_top.sv`` before the fix (405a87c), run once by hand
     - 4, all with configuration error
     - 460 of 460 sent
     - BENCH FAIL

The first form of the qualifier was a kit AND instance. Sign-off's benches model no
such cell, and run 69's partition sign-off failed to build its bench on it, so the
qualifier is now plain logic whose net keeps its name through synthesis (b0077a9).

Lane spread over both edges
---------------------------

The lane spread is again the requirement's: data delay less clock delay over a port's
nine lane flops and both data edges, failing above 0.4 ns
(``flow/top/lane_spread.tcl``). Run 52's own report gives 0.85 to 0.95 ns at the slow
corner by that measure, since the input pad passes a falling lane about 0.80 ns later
than a rising one (0.38 ns at the fast corner). Each lane now passes three NAND/NOR
pairs between pad and flop (Design plan, Lane spread), which delay its rising edge by
0.79 ns at the slow corner and 0.34 ns at the fast one in Liberty. The first attempt
met the target:

.. list-table::
   :header-rows: 1

   * - Port
     - Slow corner, run 69 (ns)
     - Fast corner, run 69 (ns)
     - Limit (ns)
   * - A
     - 0.160
     - 0.109
     - 0.4
   * - B
     - 0.144
     - 0.087
     - 0.4
   * - C
     - 0.188
     - 0.058
     - 0.4
   * - D
     - 0.220
     - 0.078
     - 0.4

``make check-interface-reports`` now builds a tree stage without the trim and without
cap_clk's lead (``tests/cases/interface/bare_tree.tcl``) and expects both reports to
fail on it. That case was not run in this round.

The core_clk tree
-----------------

Runs 64 to 68 are trials of the top to global routing. Runs 64 to 67 ran on changes over
6985b38 that 1226fe5 commits, run 68 on 1226fe5. The causes found and the changes, in
order:

- A sink's strip part is now the strip region that held it in placement, not the side
  of the core where it lies.
- The tool's root buffers stood among the spine's sinks, far from the pad, and the pad
  roots added at the end of the stage sped the spine alone by about 1 ns after every
  balance had been struck. At run 64's tree the strips' registers came 0.45 ns after
  the spine's. A root buffer beside the pad now drives the tool's roots from the start.
- The configuration decoder's status record gate hung 750 um from its tree buffer and
  its 48 registers came about 0.4 ns late. A gate that is late against its clock's free
  registers now takes its clock from a higher tree level, and a lone ``core_clk`` sink
  over 400 um from its driver takes a leaf repeater.
- The reset bypass nets are constant in function, so design repair skipped them and a
  ``nand2_1`` drove six loads across the die with 6.5 ns of slope at global routing.
  Design repair now runs with the held ``test_mode`` loads free.
- The lane flops leave their anchors as placed cells before the repairs on the global
  routes, since resizing an anchored cell stopped global routing (ODB-0359).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup (ns)
     - Hold (ns)
     - Top register spread, slow (ns)
   * - 64
     - tree, strip parts by region
     - -0.004
     - +0.051
     - 0.648
   * - 66
     - global route, spine root
     - +0.179
     - -0.052
     - 0.652
   * - 68
     - global route, late gates raised (1226fe5)
     - +0.179
     - +0.058
     - 0.579

Run 69: make signoff from a clean clone
---------------------------------------

Run 69 is ``make signoff SIGNOFF_RUN_ARGS=--record`` in a clean clone of a9d9c47 with
an empty build folder and the lock folder beside it. An earlier start on 7e2a52a was
stopped at the chip's closing round, which took a lane trim NAND for a lane flop
(STA-0130), fixed in a9d9c47.

The partition's layout is the same as run 63's (setup +0.215 ns, hold +0.073 ns,
10.761 mW at sign-off). Its sign-off failed its bench, coverage, mutants, gate-level
simulation, power, IR and goals checks, all on the bench build: the kit AND of the
first qualifier has no model there. The chip's routed figures, the flow's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 69
   * - setup, function, slow corner
     - +0.073 ns (``core_clk``), +0.032 ns (``fclk_a``)
   * - hold, function / shift, fast corner
     - +0.052 ns / -0.020 ns
   * - top registers' ``core_clk`` arrival, slow corner
     - 3.337 to 4.015 ns
   * - capture link window, slow / fast corner
     - +0.077 / +0.060 ns late side, +0.059 / +0.477 ns early side
   * - Gray pointer bit skew
     - at most 0.720 ns (limit 1 ns)
   * - global routing overflow
     - 591
   * - router markers after the closing round
     - 2 (``config_frame[18]`` shorted with ``u_part_a``)

The chip's sign-off was stopped after these checks, to free the machine for the fixes
below::

    PASS  lock, size, design, structure, bench (20 of 20), equiv, placement,
          crossings, antenna, coverage, parasitics, slack (42 of 42), corners, grid,
          gatesim, constrained, clocks (22 of 22), exceptions, sdc, power, macros, ir
    FAIL  electrical   13 of 19 items passed
          slew/func/slow_1p08V_125C: worst u_pad_scan_in_0/p2c 1.525 ns (at most 1.2)
          capacitance/func/slow_1p08V_125C: 4 pins over; worst
          u_event_fifo_a.dropped_count[4]/Q 366.1 fF (at most 300)
    FAIL  routing      5 of 6 items passed
          rules/Short/Metal5: config_frame[18] and inst:u_part_a at 1051.680 2190.720 um
    not reached: drc, lvs, mutants, goals

Setup and hold, every clock slope and the crossings pass at sign-off, which run 63's
chip missed. What remains open on the chip:

- ``config_frame[18]`` was routed again straight across partition A by the closing
  round's incremental global route. The final stage now leads any net that a marker of
  the closing round shorts with a partition round it by two channel repeaters and routes
  the changed nets again (``flow/top/final_edits.tcl``). On a copy of run 69's closing
  database that step led ``config_frame[18]`` through the channel at y 2479.7 um, and
  the router ended with no violation.
- ``scan_in[0]``'s pad net is held at 0 in function, so repair left it unbuffered. The
  repairs now free the ``scan_in`` pads' nets as they free ``test_mode``'s (8dc23fd).
- Nets from the event FIFOs' dropped counters to the decoder reach over 300 fF at
  sign-off's slow corner. The closing round's design repair buffers by its own estimate,
  which runs straight across the partition, while the route goes round it. The final
  stage's detour now also takes each net round a partition whose driver is within the
  closing round's load margin (186fc3d). On the same copy of run 69's closing database
  it led seven nets round (``config_frame[18]`` and ``[29]``, ``dropped_count_a[2]``,
  ``[4]`` and ``[5]``, ``dropped_count_b[3]`` and one more) by 14 repeaters, 15 um apart
  along each channel, and the router ended with no violation. Its first form stacked
  each channel's repeaters on one spot and the router ended with 144 violations.

Run 70: the round's commit
--------------------------

Run 70 continues run 69's clone, fast-forwarded to b0077a9 and then to 8dc23fd. The
partition's final stage ran again for the new hook in ``flow/lib/final.tcl`` and
gave the same database, views and figures. Its sign-off with ``--record`` ended
SIGNOFF PASS, 29 checks, the lock compared, and wrote the same figures to
runs/signoff.csv as run 63 (10.761 mW, setup +0.215 ns, hold +0.073 ns). The
fast-forward to 8dc23fd came during that sign-off and changes the chip's flow
settings only.

The chip was laid out again in the same clone from 8dc23fd, and the clone was
fast-forwarded to 186fc3d before its final stage, which changes that stage alone. The
closing round ended with no router marker, so no net was left across a partition, but
ten nets round a partition were within the closing round's load margin and the final
stage led them round. Four of them run through the channel north of partition A,
where the sequencer's nets lie, and the router held at 8 violations for its last
passes (shorts and spacing between the detours' channel nets and the sequencer's loop
iteration nets, and with a hold buffer). The final stage was still running when the
round ended, so run 70's chip has no final figures and no sign-off.

The detour by load is therefore not ready: run 69's copy routed clean with six such
nets, run 70 did not with ten. A detour should avoid the crowded channel or go in
ahead of the closing round, where the routes are not yet fixed.
