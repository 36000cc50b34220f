Antenna diodes beside the SRAMs, and TopMetal2 strap spacing
============================================================

The GDS of b4f199e broke the kit's antenna ratio on six SRAM input nets, four of the
chip and two of the partition, which check_antennas passes: the SRAMs' LEFs give each
input's gate area but not the SRAM's own wire up to that gate, which takes up to 41%
of the ratio. Measured on the GDS with the metal and gates inside the macros:

.. list-table::
   :header-rows: 1

   * - Level
     - Pin
     - Ratio, from
   * - ``frb_top``
     - ``u_record_fifo.u_sram_high.u_macro/A_ADDR[7]``
     - 283, Metal3
   * - ``frb_top``
     - ``u_event_fifo_a.u_sram.u_macro/B_ADDR[7]``
     - 271, Metal4
   * - ``frb_top``
     - ``u_record_fifo.u_sram_low.u_macro/A_ADDR[6]``
     - 270, Metal4
   * - ``frb_top``
     - ``u_event_fifo_d.u_sram.u_macro/A_BIST_ADDR[8]``
     - 258, Metal4
   * - ``frb_partition``
     - ``u_history.u_body_ram.u_macro/B_ADDR[5]``
     - 244, Metal3
   * - ``frb_partition``
     - ``u_history.u_body_ram.u_macro/B_ADDR[7]``
     - 239, Metal3

The limit is 200. The same GDS had 35 places, one for each supply pair of the chip's
TopMetal2 straps, where two 6 um straps stood 4 um apart over the whole core, against
the 5 um that the kit recommends beside TopMetal2 wider than 5 um over a run of more
than 50 um (TM2.bR).

Changes (72484f4, eb86671)
--------------------------

- ``flow/lib/diodes.tcl``: an ``sg13g2_antennanp`` just outside the SRAM edge nearest
  each SRAM input, legalised with the level's own diodes ahead of global routing. The
  chip's partition-edge diodes moved from ``flow/top/pre_route.tcl`` to
  ``flow/top/diodes.tcl`` unchanged.
- ``flow/top/diodes.tcl``: the chip takes out again the diode of an SRAM input whose
  net spans under 30 um (run 74's chip, below).
- ``flow/top/power.tcl``: the TopMetal2 straps of a pair stand 5 um apart; the
  TopMetal1 straps keep 4 um.
- ``make antenna-gds-partition``, ``make antenna-gds-top``: a run-time copy of the
  kit's antenna deck that counts a diode or a driver only from the metals that join
  it, on the level's final GDS. ``make topmetal2-space-top``: TM2.bR as the kit's rules
  state it, since the kit's deck measures that space only from a wide line to a
  narrower one. ``make check-gds-rules`` sees both fail on small layouts that break
  their rules.

Run 74: partition, and the chip with every SRAM diode
-----------------------------------------------------

Run 74 is ``make layout-partition`` and ``make layout-top`` in the development build at
72484f4's flow, on a new machine with an empty build folder.

The partition placed 616 diodes (two SRAMs, 308 inputs each); legalisation moved cells
0.9 um on average and at most 32.8 um. Global routing kept no overflow, the router and
the closing round left no marker, and the flow's final timing is setup +0.123 ns and
hold +0.077 ns. ``make signoff-partition``: SIGNOFF PASS, 30 checks, lock compared,
record within 2% (setup +0.097 ns, hold +0.088 ns, ``power_mw`` 10.774 mW; run 63:
+0.175 and +0.092 ns, 10.761 mW). ``make antenna-gds-partition``: no gate over the
ratio (222 s).

The chip placed 1,644 SRAM diodes and 1,407 at the partitions' edges; legalisation
moved cells 3.1 um on average and at most 189 um, and 287 SRAM diodes ended 50 um or
more from their pin, where the rows beside the SRAMs' pin edges were full. Global
routing kept 970 overflow (run 71, the same flow without SRAM diodes: 463), mostly
over and beside event FIFO B. The router left 21 markers, the closing round 41 and its
function hold step 14, all but one Metal5 shorts over event FIFO B and D: the channel
between each event FIFO SRAM and its partition holds the SRAM's pins, its diodes, the
partition-edge diodes and the receive port's logic, and the router led port B's nets
and clock over the SRAM. The run was stopped in its shift hold step.

Of the chip's 1,644 SRAM inputs, 764 lie on nets whose pins span under 30 um and 788
on nets that span over 100 um. A net that spans under 30 um holds under 90 um of wire
even when routed round three times its span, under half of what the SRAM's own wire
leaves of the ratio, and its driver lies within that span. ``flow/top/diodes.tcl``
takes those diodes out again.

Run 75: the chip with the SRAM diodes of long nets
--------------------------------------------------

Run 75 is ``make layout-top`` from global routing at 72484f4, on run 74's clock tree
database: 880 SRAM diodes and 1,407 at the partitions' edges. Global routing kept 1,005
overflow, 215 of its congested tiles within the 200 um square at (600, 600) um beside
event FIFO B. The router left 15 markers, again Metal5 shorts over event FIFO B and one
over event FIFO D; the closing round 24, its function hold step 8 and its shift hold
step 8. Seven of the last eight are Metal5 shorts over event FIFO B's SRAM, all on one
net, ``net1141``: the tie-high of the SRAM's ``A_BM[4]``, whose tie cell placement had
left some 100 um from the pin, with its SRAM diode. The eighth, ``config_frame[3]``
across partition A, the final stage led round the partition. Its reroute still left the
seven shorts, and the stage was stopped in its filler placement.

144 of event FIFO B's inputs are tied, each by a tie cell of its own that placement
left about 100 um south of its pin, so each of those nets runs along the channel and
kept its SRAM diode. 394f70f takes the SRAM diode out of a tie net that the closing
round's markers name, since the tie's own output diffusion guards the gate from the
metals that join it, and moves the tie cell to the SRAM edge beside its pin, from
where legalisation takes it to the nearest free site.

The final stage then ran again on run 75's closing round database, and its filler
placement again ran for over half an hour, where a new session places the chip's
622,000 fillers in two seconds. The stage listed every placed instance before it
removed the fillers, and set that list LOCKED and PLACED round legalisation, so the
removed fillers' handles wrote into other objects; a saved database from that path
could not be read back (an MTerm index out of range), and its DEF named a filler's pin
A on two ``fclk_a`` leaf clock nets. 21ebcfc makes the list after the removal and puts
the moved and new cells on the site grid first.

With 21ebcfc the final stage legalised the tie cell and both repeaters of
``config_frame[3]``'s detour, placed 622,212 fillers, and the router left no marker.
The tie cell found its nearest free site where the net's diode had stood, at (628.8,
653.9) um, 96 um south of the pin (624.8, 749.8) um.

The flow's figures on run 75's final layout (``6_final.*.summary``), against run 73:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 75
     - Run 73
   * - Setup, function, slow (worst clock)
     - -0.029 ns (``core_clk``, ``u_sequencer.cycle_counter[2]``); ``fclk_a`` +0.054, ``mclk`` +0.153
     - +0.091 ns (``mclk``); ``core_clk`` +0.109
   * - Hold, function / shift, fast
     - +0.051 / +0.017 ns
     - +0.048 / -0.000 ns
   * - Capture-link window, slow late / early; fast late / early
     - +0.063 / +0.065; +0.058 / +0.481 ns
     - +0.072 / +0.056; +0.064 / +0.480 ns
   * - Lane spread, both edges, slow / fast
     - at most 0.194 ns (port D) / 0.131 ns (port B)
     - at most 0.194 / 0.149 ns (port B)
   * - ``core_clk`` top registers, slow
     - 3.000 to 3.906 ns, 0.906 apart (latest ``u_event_fifo_b.word[1]``)
     - 2.969 to 3.678 ns, 0.708 apart
   * - Router markers, final stage
     - 0
     - 0

The one setup miss runs through 48 ``sg13g2_buf_1`` in series (``rebuffer8184`` to
``rebuffer8231``, 5.6 ns of the path) that the global route stage's setup repair
strung between ``_15727_`` and ``place4909``. Run 74's chip had the same chain at its
global route. ``make clock-trees`` fails on the ``core_clk`` skew (0.906 ns over the
registers of both levels at the slow corner, limit 0.8); ``make routed-layers`` and
``make pinout-check`` pass; ``make topmetal2-space-top`` passes (5,691 TopMetal2 shapes,
463 wide parts, no space under 5 um beside them over a run of more than 50 um).

Sign-off of run 75
------------------

``make signoff-top`` at 21ebcfc on run 75's build: slack FAILS: setup at the slow corner -0.098 ns
at one endpoint of 9,217, ``u_sequencer.instruction[18]`` to
``u_sequencer.cycle_counter[2]``. Lock, design, size, structure, equiv, crossings,
placement, bench, antenna, parasitics, electrical (19 of 19), corners, coverage, power,
grid, gatesim, constrained, clocks (22 of 22), sdc, exceptions, macros, routing (6 of
6), IR, mutants, rtl, LVS (28 of 28), levels and goals pass. DRC FAILS on one marker of
TM2.b (TopMetal2 space or notch under 2.0 um) at (3010.58, 552.16) um, where the
TopMetal2 strap that now stands 5 um from its pair meets the east side's pad straps.
Record FAILS on the wire length (2.2271e6 um against the recorded 2.1781e6, 2.2%).
Verdict: SIGNOFF FAIL, 28 passed (DRC 3,853 s).

``make antenna-gds-top`` on run 75's GDS (2,934 s, four threads): 4 gates of 2 nets over
the ratio, and no SRAM input.

.. list-table::
   :header-rows: 1

   * - Net
     - Gate
     - Ratio, from
   * - ``port_horizon_d[20]`` (partition D's output)
     - ``hold8272`` (``sg13g2_dlygate4sd3_1``), which hold repair put in after the
       diodes; the net's diode stands beside the gate that the buffer replaced
     - 229, Metal3
   * - ``event_cycle_a[10]``
     - inside partition A, beside its pin at (685.9, 1978.2) um; the diode stands
       outside the pin
     - 208, Metal4

