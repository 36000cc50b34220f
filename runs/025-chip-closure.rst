Chip closure with the antenna diodes: repair chains, gated branches, tie cells, pad straps
=========================================================================================

Run 75's chip (runs/024-antenna-diodes.rst) missed setup at the slow corner by 0.098 ns
at sign-off, missed the ``core_clk`` skew (0.906 ns over the registers of both levels,
limit 0.8), broke TM2.b at one place and kept two nets over the antenna ratio on its GDS.
Each miss was traced to its cause on run 75's databases and mended in the flow
(045fdcc), and run 76 laid both levels out again from a clean clone.

Causes and changes
------------------

.. list-table::
   :header-rows: 1

   * - Miss on run 75
     - Cause
     - Change
   * - Setup -0.098 ns, ``u_sequencer.instruction[18]`` to ``cycle_counter[2]``
     - The global route stage's setup repair strung 48 ``sg13g2_buf_1``
       (``rebuffer8184`` to ``rebuffer8231``) in series within 30 um, 5.6 ns of the path.
       It was the only chain of repair buffers in the chip.
     - ``flow/top/post_repair.tcl``: every run of four or more ``rebuffer`` cells in
       series, each driving the next alone, is taken out by name after the repairs.
   * - ``core_clk`` skew 0.906 ns
     - 63 registers behind arbiter queue 1's tail gate arrived at 3.0 ns, the rest of the
       top's at 3.35 to 3.91 ns. The tree stage had found the gate 0.26 ns late and
       moved it up three tree levels, one for each balance step of lateness, while a
       level here saves 0.3 to 0.4 ns.
     - ``flow/top/cts.tcl``: a late gate climbs a level only while that leaves it nearer
       the free registers than it was, judged by the arrivals at the two nets.
   * - Crowded channel beside event FIFO B (1,005 overflow)
     - Placement kept each event FIFO's 144 tie cells in the FIFO's strip region, about
       100 um from the SRAM pins that they hold, so each net kept an SRAM diode.
     - ``flow/top/cts.tcl``: each tie cell whose only load is an SRAM input moves to the
       SRAM's edge at that pin and is legalised before the tree (1,295 cells).
   * - TM2.b at (3010.58, 552.16) um
     - The VDD core stripe that moved to stand 5 um from its pair ended 0.32 um from the
       east VDD pad's strap, a net of its own beside it.
     - ``flow/top/pad_straps.tcl``: a pad strap's span keeps its clearance from a stripe
       of its own net beside it on the same layer that does not overlap it.
   * - ``port_horizon_d[20]`` at ``hold8272``, 229 from Metal3
     - Hold repair after the diodes put a new gate on a partition output net, with no
       diode beside it.
     - ``edge_gate_diodes`` in ``flow/top/eco_checks.tcl``, called after the global
       route stage's repairs and after each hold step of the closing round: a diode
       beside each top gate on a partition output net without one within 15 um.
   * - ``event_cycle_a[10]`` inside partition A, 208 from Metal4
     - The top's diode outside the pin joined the pin only through Metal5.
     - ``flow/partition/diodes.tcl``: a diode just inside the partition's edge at each
       input pin (190), joined to the gate on the partition's own metals.

On run 75's global route database the chain finder takes out the one chain (48 cells)
and ``edge_gate_diodes`` finds 75 gates without a diode. A tree-stage trial of the
changed top on run 74's partition views (not kept) read a flat ``core_clk`` skew of
0.376 ns with estimated parasitics, against 0.724 ns on run 75's tree stage, and its
floorplan's supply straps had no TopMetal2 space under 2.0 um, against one on run 75's.

Run 76
------

Run 76 is ``make layout-partition``, ``make layout-top``, ``make signoff-partition``
and ``make signoff-top`` (both with ``SIGNOFF_RUN_ARGS=--record``) and the own checks of
``make signoff``, run one by one in a clean clone of main with an empty build folder,
some side by side. The partition was laid out at 045fdcc. The chip's closing round
stopped at 045fdcc and was run again at 6c3531d, and its final stage at 4b1d010
(below); the stages before them kept their content stamps.

Partition. 190 input diodes and 616 SRAM diodes; global routing kept no overflow and
the router and closing round no marker. The flow's final timing: setup +0.181 ns and
hold +0.079 ns. The layout is identical to the one that the development build made of
the same content (the same DEF). ``make signoff-partition``: SIGNOFF PASS, 28 checks
passed (setup +0.157 ns, hold +0.084 ns, ``power_mw`` 10.770 mW); the lock is not
compared in a clone without the lock folder beside it, and ``signoff lock`` in the
working checkout passes (0 of 52 locked files changed). ``make antenna-gds-partition``:
no gate over the ratio (244 s). ``make scan-shift-partition`` and ``make
four-state-partition`` pass.

Chip, tree stage: 1,295 tie cells moved toward their SRAM pins, where legalisation left
each event FIFO's ties 10 to 50 um from their pins (about 100 um on run 75). Arbiter
queue 1's tail gate, which climbed three levels on run 75, was within half a balance step
of the free registers and stays; of the ``core_clk`` gates only queue 1's output gate
climbs, one level, and ends 0.018 ns early; queue 2's output gate, 0.054 ns late, stays.
Flat ``core_clk`` skew with estimated parasitics: 0.412 ns.

Chip, global route stage: 1,644 SRAM diodes placed and 1,076 taken out again on nets
spanning under 30 um (764 on run 75), 1,398 diodes at the partitions' edges, 1,966 in
all (2,287 on run 75). Global routing kept 370 overflow (1,005 on run 75, 463 on run
71 without SRAM diodes). The setup repair left two chains, 36 and 5 buffers, both taken
out; ``edge_gate_diodes`` put 246 diodes beside gates that the repairs had added. The
stage took 28 minutes (76 on run 75).

Chip, closing round. At 045fdcc it stopped in ``repair_design`` (RSZ-3006): a load
repair wanted a buffer before ``_17630_/A2``, a capture link cell that the database
holds (dont-touch) since the global route stage, on a net that the round's session had
left free. 6c3531d holds the nets into the link cells through the round's repairs as
the global route stage does. The round then left no router marker; its function hold
step put 138 diodes beside gates on partition outputs.

Chip, final stage. The extraction of the closing round's routes split one net,
``lane_trim_c_2_high_net`` (the tie-high of receive lane C2's edge trim): pins B and C
of ``lane_trim_c_2_0`` read no path from the tie cell, in the flow's SPEF as in
sign-off's, and the router reported no marker. The split stood from the first detailed
route on. A first sign-off of that layout failed its parasitics check on the net (and
``make flat-timing`` and ``make clock-trees`` stopped on it); it was stopped before its
DRC and LVS ended. a58be0b and 4b1d010 extract the closing round's routes in a session
of their own and route each net that the extraction reads in parts again with the final
stage's edits: the net then reads as one tree from the tie cell to its eight pins, and
the router left no marker.

The flow's figures on run 76's final layout (``6_final.*.summary``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 76
     - Run 75
   * - Setup, function, slow (worst clock)
     - +0.032 ns (``fclk_a``); ``core_clk`` +0.062
     - -0.029 ns (``core_clk``)
   * - Hold, function / shift, fast
     - +0.051 / +0.009 ns
     - +0.051 / +0.017 ns
   * - Capture-link window, slow late / early; fast late / early
     - +0.075 / +0.063; +0.064 / +0.482 ns
     - +0.063 / +0.065; +0.058 / +0.481 ns
   * - Lane spread, both edges, slow / fast
     - at most 0.266 ns (port D) / 0.175 ns (port B)
     - at most 0.194 / 0.131 ns
   * - Gray pointer bit skew
     - at most 0.529 ns
     - n/a
   * - Global routing overflow
     - 370
     - 1,005

Own checks on run 76's build (4b1d010)
--------------------------------------

``make clock-trees`` passes: ``core_clk`` insertion at most 3.985 ns
(``u_event_fifo_b.tail_event[6]``) and skew 0.744 ns over the registers of both levels
at the slow corner (top 3.378 to 3.985 ns, partition 3.242 to 3.436 ns; limits 6.0 and
0.8 ns); ``fclk_x`` and ``mclk`` insertion at most 2.897 ns (``fclk_b``, limit 3.5).

``make flat-timing`` passes in all four sessions (function and shift, slow and fast
corners). ``make topmetal2-space-top`` (5,686 TopMetal2 shapes, 463 wide parts, no
marker), ``make routed-layers``, ``make pinout-check``, ``make floorplan-figures``, ``make
scan-shift-top`` and ``make four-state-top`` pass.

``make antenna-gds-top`` (2,187 s) fails: 8 gates of 4 nets over the ratio.

.. list-table::
   :header-rows: 1

   * - Net
     - Gate
     - Ratio, from
   * - ``port_horizon_b[11]`` (partition B's output)
     - ``hold8386`` (``sg13g2_dlygate4sd3_1``) at (1428.0, 945.0) um
     - 272, Metal3
   * - an SRAM input
     - inside ``u_event_fifo_a.u_sram.u_macro`` at (572.87, 1944.03) um
     - 233, Metal4
   * - an SRAM input
     - inside ``u_event_fifo_b.u_sram.u_macro`` at (572.87, 875.56) um
     - 210, Metal4
   * - an SRAM input
     - inside ``u_event_fifo_b.u_sram.u_macro`` at (577.32, 902.59) um
     - 205, Metal4

``port_horizon_b[11]`` carries four diodes: ``partition_diode_982`` from the diode step and
one from each ``edge_gate_diodes`` call (``post_repair_edge_diode_88``,
``func_hold_edge_diode_49``, ``shift_hold_edge_diode_48``), the last three placed at the
buffer; legalisation left them 33 to 42 um from it. The buffer's input joins the partition's pin on Metal2 and
Metal3; every diode joins the net through Metal4. The gate so meets the partition's wire up to
its pin on Metal3 with no diode joined below Metal4.

The report names the SRAM gates but not their pins. Of the chip's 1,631 SRAM inputs on run
76's layout, 7 have a diode within 15 um of the pin, 1,038 have their driver (a tie cell
among them) within 30 um and no diode near, 68 on longer nets have no diode on their net,
and 518 on longer nets have their nearest diode more than 15 um from the pin. Beside the
flagged gates, event FIFO B's address inputs are driven from 120 to 430 um away through
``wire*``, ``slope_buffer_*`` and ``load_slew*`` buffers that the load repairs put in after
the diode step, most of them with no diode on the new net and the others with their nearest
diode 160 to 210 um away, and the tie nets there have their diodes 120 to 250 um away. Legalisation moved cells up to 196 um at the global route stage's diode step,
where the rows beside the SRAM pins were full.

Sign-off of run 76
------------------

``make signoff-partition`` at 045fdcc: SIGNOFF PASS, 28 checks passed (above).

``make signoff-top SIGNOFF_RUN_ARGS=--record`` at 61e7160 on the final stage of 4b1d010
(61e7160 empties signoff/pending and changes no flow file): SIGNOFF PASS, 29 checks
passed; lock, frozen, rebuilt, faults and record not applicable (no lock folder beside
the clone; the record renewed). Setup +0.029 ns at the slow corner
(``u_config_fifo.read_pointer[2]`` to ``u_config_fifo.u_read_gray_sync.stage1[2]``), +0.060
ns at the typical (``cap_data[11]``'s output setup) and +0.080 ns at the fast; hold +0.063 ns
in function and +0.033 ns in shift at the fast corner. Power 142.64 mW, of which 84.65 mW is
not the pads'. Wire length 2.1599e6 um (run 75: 2.2271e6). DRC 3 of 3 items (3,297 s),
LVS, routing, electrical, clocks, IR and mutants pass.
