Closed items and how they were closed
=====================================

This record gathers the items that the project has closed, each with the runs and commits that
closed it. The reports' own lines and the diagnoses are in the records of the runs named.

Documents, model, RTL and testbench
-----------------------------------

The Interface specification, the Design plan, the Integration notes and the Design review table
are in doc/. The reference model and its generated test cases are in model/ and tests/cases/. The
RTL of both levels and the self-checking testbench pass all twelve bench runs at both levels, and
the mutants are caught above the bars.

Surviving mutants were answered by new tests. A reset with ``core_clk`` stopped in
test mode catches the lost resets of ``context_unit``'s ``out_valid`` and of the partition's
``span_valid_q``. An end span at the first entry of a coarse segment catches a coarse-pick bit.

The history path
----------------

A bench case written for a surviving mutant (the history backlog at the last span of each coarse
segment) found the history path over its latency bound. It took 17.004 core cycles per event,
where the Interface specification, Partition interface, allows 12. The RTL changed at 0408da4 to
fix it, with the failing test named as its reason, and the path now takes 11.005 cycles.

The partition
-------------

The partition was taken from RTL to a signed-off GDS: scan, clock tree, routing, a closing round
on the routed layout, fill, extraction, GDS and its timing views, one corner a session. A rebuild
from a clean checkout gives the same files as the signed-off build (``make LEVEL=frb_partition
reproduce``).

On the changed RTL the partition keeps its RTL-freeze outline (77cc803). Runs 36, 39 and 40 failed
electrical on SRAM pins. The partition's closing round and its own hold step now buffer or
resize the drivers of SRAM pins near their load or slope limits, on the routed extraction and
again after the round's routing (6037e60, 9bbd651). Run 41 at 4206373 then ended SIGNOFF PASS with
28 checks passed and nothing pending.

The top's flow
--------------

The top's flow runs through GDS. It inserts scan segments with lock-up latches and builds clock
trees with a root and trunk for each port's part of the receiver strips. The shift taps branch from
``core_clk``'s own trunks, and leaf and branch repeaters follow. Repair runs on the global routes,
and a step then leads each net whose global route crosses a partition round it. Global and
detailed routing follow, with antenna rounds. A closing round works on the routed layout's
extraction with edits of its own (tap trims, lane clock trims, slope buffers, detours round the
partitions), and a hold step in function and in shift runs on a fresh extraction. The seal ring
and density fill come last.

First full sign-off run (run 21)
--------------------------------

Of the first full sign-off run's misses, these were closed: setup at 734 endpoints, function hold,
``test_mode``'s unbuffered net, ``core_clk``'s pad fanout, clock pin slope, antenna ratio and the
rtl check on the partitions' scan inputs.

Second closing round (run 25), closed on run 27
-----------------------------------------------

The misses of the second closing round (run 25) were closed on the third round's layout (run 27):

- The routing short of ``net8656`` across partition C is led round by the closing round's detour,
  and sign-off's routing check finds no short.
- The tie cells were named like their nets, which had left 29 nets without parasitics and stopped
  Yosys. Rtl, structure, crossings, equivalence, power, IR and gate simulation now run and pass, as
  do the flow's flat timing, the scan shift and four-state runs.
- The 4 slope pins are gone (``_15554_`` drives its long net through a buffer).
- The antenna net left by the reroute is gone, because antenna rounds follow the reroute round.
- Port D's lane spread was 0.493 ns. With the lane clock trims it is 0.131 ns at the slow corner,
  and every port's is under 0.21 ns at both corners.
- LVS had stopped on the partition. The top's sign-off now names the partition's own sign-off
  report.
- In DRC the main, density, front-end and well decks find nothing that counts. The main deck marks
  only Pad.fR (1,426 places, the kit's bond pad against its I/O cell), which sign-off notes and
  does not count. The fill off grid and the TV2 cuts of run 21 are gone.

Third closing round (run 27), closed on run 28
----------------------------------------------

The misses of the third closing round (run 27) were closed on the fourth round's layout (run 28),
whose top was built again from an empty build folder in a fresh clone:

- Shift hold at the Gray first stages was -0.164 ns at 54 endpoints at the fast corner. Each fclk
  tap now branches from the trunk of its port's part of the strip, and the mclk tap from the spine
  head's chain, so the two ends of a crossing share most of their clock path. At sign-off one
  endpoint still missed, by 0.004 ns. Shift hold is met at sign-off on run 45 (below).
- Function setup (-0.004 ns) and function hold (-0.020 ns) are both met at sign-off. The hold step
  after the closing round now repairs function hold on a fresh extraction too.
- The clock slope at ``scan_lockup_1_1`` (435 ps) is gone, and sign-off's clocks check passes, 22
  of 22. The registers that placement left in the spine move into their strips at the tree stage,
  and each lock-up latch now lies within 190 um of its leaf buffer.
- In the flat clock figures ``fclk_a`` insertion was 3.656 ns and is now at most 2.519 ns for any
  fclk tree (limit 3.5). ``core_clk`` skew over both levels was 0.811 ns and is now 0.636 ns (limit
  0.8).
- The router's stale ``net8656`` markers are gone, and the round's router reports no marker.

Fourth round (runs 28 and 29), closed on runs 30 and 31
-------------------------------------------------------

The misses of the fourth round (runs 28 and 29) were closed on the fifth round's layouts (runs 30
and 31):

- The capture link's early side. The lane NORs take the smaller size in the closing round, and the
  window reads +0.005 / +0.095 ns (early / late) at the slow corner and +0.466 / +0.045 ns at the
  fast one. Every lane's output hold and setup are met at sign-off.
- ``u_pad_scan_in_2/p2c``'s slope (1.45 ns against 1.2). The pad drives a repeater beside it, whose
  net is led round partition A through the channel.
- The loads of ``rebuffer10599`` and ``place9227`` (320 and 311 fF against 300), and the record FIFO
  SRAM's ``B_DOUT[7]`` of run 30 (66 fF against 64). In both of its sessions the hold step now
  resizes or buffers each driver over 85% of a load or slope limit as extracted. Electrical passes,
  19 of 19, on run 31.
- Run 28's recovery miss (-0.076 ns) is met at sign-off on runs 29 to 31.
- DRC of run 29 and of run 30 passes on every deck (5,366 and 6,157 s).

Fifth round (run 31), closed on run 33
--------------------------------------

Of the fifth round's open items (run 31), shift hold in the flow's own timing was -0.010 ns at the
fast corner at mclk's crossings into ``core_clk``. On run 33 it is +0.027 ns, and the flat timing
check passes in both modes at both corners. The hold step's shift session adds the shift tap trims
that its hold slacks call for.

Clean builds and reproduction
-----------------------------

The top was built from an empty build folder in a fresh clone through GDS in runs 25, 28 and 32.
Run 32 rebuilt both levels so on a new machine, with the partition's sign-off figures and the top's
flow figures as before.

Runs 34 and 35 reproduced both levels. Every file of the partition was the same, and every file of
the top but the GDS, whose fill shapes came in another order. From d5464fe the fill goes in tile
order, and ``make LEVEL=frb_top reproduce`` compares the top's 12 files.

The project's own checks
------------------------

Each of the project's own checks has been seen to fail on a bad input: the floorplan check, the
capture-link window, lane spread and Gray skew reports, flat timing and clock insertion over both
levels, the partition and channel figures, the scan shift simulation through every chain and the
four-state reset simulation.

``make signoff`` as one command
-------------------------------

``make signoff`` ran as one command from a fresh clone at 57cfa81 (run 34, 2 hours 2 minutes). It
took both levels to GDS and ran both sign-off runs and the own checks. Since 076b167 a level's step
passes only on SIGNOFF PASS, and ``make signoff-open-bad`` sees it fail on SIGNOFF OPEN.

The top on the signed-off partition (runs 42 to 45)
---------------------------------------------------

Runs 42 to 45 took run 41's partition into fresh clones and ran the top's steps one by one. Since
run 40 the top's flow changed in three places, each recorded in the run record The top on the
signed-off partition.

Shift hold at mclk's crossings into ``core_clk`` could not be served in both directions by any tap
trim count. The hold step's shift session now puts a buffer at each Gray first stage still short of
shift hold, where the crossing's 1 ns bound leaves room (d868dac). Run 40's shift hold miss is gone.
Shift hold is +0.014 ns in the flow and met at sign-off.

The global routing step's incremental reroute took nets across partitions C and D. A step after
global routing now leads each net whose global route crosses a partition round it by repeaters in
the channels (159bc66). Detailed routing then ends with no marker (303 in run 42) in half the time.

``core_clk``'s skew over both levels was 0.827 ns on run 44 against the 0.8 ns allowed. The closing
round now takes one delay buffer off a strip root whose registers set the spread, so strip A's root
is fed one delay buffer earlier (fa9541f). The skew is 0.727 ns over both levels at the slow corner.

Run 45's sign-off at fa9541f ended with one item open:

::

    SIGNOFF OPEN frb_top (not signed off): 28 passed; open: routing

.. list-table::
   :header-rows: 1

   * - Check
     - Run 45
   * - LVS
     - 28 of 28
   * - DRC
     - 3 of 3 (0 violations)
   * - Slack
     - 42 of 42 (setup +0.049 ns, hold +0.016 ns)
   * - Electrical
     - 19 of 19
   * - Clocks
     - 22 of 22
   * - IR drop, power
     - 0.50%, 200.50 mW
   * - Mutants
     - 29 of 30 and 17 of 20

The one open item was the pending row for routing's top layer (below). Every project check passed
on run 45's layout: flat timing over both levels in both modes at both corners, ``core_clk``
insertion and skew over both levels, the capture-link window and lane spread at both corners, Gray
skew, the scan shift through every chain, the four-state reset run and the floorplan figures.

Run 46 at 33ddd19
-----------------

``make signoff`` at 33ddd19 (run 46), from a fresh clone with an empty build folder, rebuilt both
levels to GDS in 52 minutes. Every file was the same as run 41's partition (14 files) and run 45's
top (12 files, SPEF and GDS apart from their dates), so those two sign-off runs judge the build at
33ddd19. The sign-off steps then ended SIGNOFF PASS for the partition (29 passed, its record check
against run 41's figures among them) and SIGNOFF OPEN for the top (29 passed, the record check
against run 45's figures among them, open on the top layer row). Every own check passed. The run
took 2 hours 4 minutes and ended:

::

    make signoff: failed: signoff-top

because a level's step passes only on SIGNOFF PASS.

The top layer row
-----------------

The 71 signal ports end on their bond pads on TopMetal2, above the top layer of Metal5 then
locked. The core's signal wiring stays on Metal2 to Metal5. The locked limit left no room for a pad
ring's bond pads and appeared to misstate the requirement for a chip with pads, so routing's top
layer stood as the one pending row in signoff/pending.

The locked limits have since been corrected (cc7b297). ``routing.top_layer`` is TopMetal2 for
``frb_top``, and the top layer row has left signoff/pending. The rule of the Design plan, Routing
layers, that the top's signals and clocks stay on Metal5 and below is now held by the project's own
check ``make routed-layers``, because sign-off counts the ports on their TopMetal2 bond pads.
``make check-routed-layers`` sees it fail on a copy with one net moved to TopMetal1. The floorplan
check takes its top layer from the plan (Metal4 in the partition). Both levels gained a goal on die
area: at most 11,166,000 um2 for ``frb_top`` (3341.52 x 3341.52 um) and at most 794,700 um2 for
``frb_partition`` (732.48 x 1084.86 um).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Closed by
   * - History path, core cycles per event
     - 17.004
     - 11.005
     - 0408da4
   * - Port D lane spread, slow corner
     - 0.493 ns (run 25)
     - 0.131 ns (run 27)
     - lane clock trims
   * - Shift hold at the Gray first stages, fast corner
     - -0.164 ns at 54 endpoints (run 27)
     - one endpoint short by 0.004 ns (run 28)
     - fclk and mclk taps from their trunks
   * - ``fclk_a`` insertion, flat
     - 3.656 ns (run 27)
     - at most 2.519 ns for any fclk tree (run 28)
     - strip registers moved at the tree stage
   * - ``core_clk`` skew over both levels
     - 0.811 ns (run 27)
     - 0.636 ns (run 28)
     - strip registers moved at the tree stage
   * - Shift hold in the flow, mclk into ``core_clk``, fast corner
     - -0.010 ns (run 31)
     - +0.027 ns (run 33)
     - a69178b
   * - Detailed routing markers
     - 303 (run 42)
     - none (run 44)
     - 159bc66
   * - ``core_clk`` skew over both levels, slow corner
     - 0.827 ns (run 44)
     - 0.727 ns (run 45)
     - fa9541f
   * - Capture-link window, least of the four margins
     - +0.002 ns (run 45)
     - +0.039 ns (run 52)
     - cc7b297, fc883a5
   * - Extra DRC rules, slits at the pad straps (Slt.c)
     - 7 (run 46)
     - none (run 52)
     - 6cc8770
   * - Extra DRC rules, fill spacing (MxFil.b)
     - 109 (run 46)
     - none (run 53)
     - 1e28b1c
   * - Density windows, Metal2 and Metal3
     - 22.9% and 24.1% (run 52)
     - 26.0% and 27.9% (run 53)
     - 1e28b1c

The closing run
---------------

Runs 50 to 53 took both levels through ``make signoff``'s steps from a clean clone on the corrected
limits, with both die area goals met: the run record The closing run and release 1.0.
