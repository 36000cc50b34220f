Release 1.2: the chip's third round
===================================

Run 69's chip failed sign-off's electrical check on four scan flop outputs whose nets
run round a partition (up to 366 fF against 300 fF), and run 70's final-stage detours
for such nets left router violations. This round finds why the flow missed those
loads, repairs them at global route, where the routes are not yet fixed, and lays the
chip out again in one ``make signoff`` from a clean clone.

Why the loads were missed
-------------------------

Two causes, both in the flow's own scripts:

- The closing round keeps every net across a partition as routed (83 nets in these
  runs), so that no incremental route takes one straight across a partition. Its
  load and slope steps therefore skip those nets, and only the global route stage
  can still resize their drivers.
- The closing round's load and slope steps looked up the timer's pin names in the
  database as printed. The timer prints a register such as
  ``u_event_fifo_a.dropped_count[4]/Q`` without escapes, while the database names the
  cell ``u_event_fifo_a.dropped_count\[4\]``, so every register output was missed and
  only gate and macro pins were repaired. ``pin_iterm`` (``flow/top/eco_checks.tcl``)
  now escapes the cell's part of the name. The partition's closing round
  (``flow/partition/eco_edits.tcl``) has the same look-up and was left as it is, since
  the partition is signed off unchanged; its sign-off passes the electrical check.

Run 71: the global route's estimate against the routed load
-----------------------------------------------------------

Run 71 ran the chip's global route stage again on a copy of run 70's clock tree
database at 7e1b399, with a first form of ``flow/top/post_repair.tcl`` that resized
any driver past 70% of its limit, and routed it. On those routes the extracted load
of every driver pin was compared with the global route's estimate
(``estimate_parasitics -global_routing``, same placement). Over 1,973 driver pins
above 50 fF the extracted load was 0.88 times the estimate (median). The nets across
a partition read far above it:

.. list-table::
   :header-rows: 1

   * - Driver
     - Estimate at global route
     - Extracted after routing
     - Ratio
   * - ``u_config_fifo.frame[13]/Q``
     - 123 fF
     - 244 fF
     - 1.98
   * - ``u_config_fifo.frame[8]/Q``
     - 156 fF
     - 297 fF
     - 1.91
   * - ``u_event_fifo_a.dropped_count[3]/Q``
     - 204 fF
     - 330 fF
     - 1.62
   * - ``u_event_fifo_a.dropped_count[7]/Q``
     - 197 fF
     - 315 fF
     - 1.60

So a margin of 30% at global route leaves such a net over its limit after routing.
The first form also buffered an SRAM data output for its slope, on the read path;
the check now acts on the nets across a partition alone, which the closing round
can't repair, and at twice the repair's margin (past 40% of the load or slope limit).
Run 71 was stopped after routing.

Run 72: the check on nets across a partition, without the escaped look-up
-------------------------------------------------------------------------

Run 72 ran the same copy from global route with the second form at e1ce4a6's text
but without ``pin_iterm``. It resized 24 drivers and buffered 6, all found through
their loads' slopes, since the register outputs' own load figures were not found in
the database. Four nets round partition A were still within the closing round's
load margin, and the final stage led them round through the channel north of it.
As in run 70, the router held at four violations there: Metal1 shorts between the
far repeaters' pins at x 1461 and 1476 um (y 2481 um) and the sequencer's nets
``loop_iteration[6]`` and ``entry_next[5]``. Run 72 was stopped in the final stage.

Run 73: ``make signoff`` at e1ce4a6
-----------------------------------

Run 73 is ``make signoff SIGNOFF_RUN_ARGS=--record`` in a clean clone with an empty
build folder and the lock beside it. The clone was made at 7e1b399, where
``make layout-partition`` built the partition; it was fast-forwarded to e1ce4a6
before ``make signoff``, which found every partition stage current (the partition's
inputs are the same at both commits) and ran everything else. The partition's
database, views and figures are run 70's (the same DEF and Liberty checksums).

The global route stage resized 37 drivers of nets across a partition (26 scan flops
from ``sg13g2_sdfrbpq_1`` to ``_2``, 11 buffers) and buffered 12 whose cell has no
larger size. The router left 9 markers, the closing round none, and no net was
within the load margin at the final stage, so it added no detour. The flow's figures
on the final layout (``6_final.*.summary``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 73
     - Run 69
   * - Setup, function, slow (worst clock)
     - +0.091 ns (``mclk``); ``core_clk`` +0.109, ``fclk_x`` +0.176 to +0.194
     - +0.032 ns (``fclk_a``)
   * - Hold, function, fast
     - +0.048 ns (``core_clk``)
     - +0.052 ns
   * - Hold, shift, fast
     - -0.000 ns (the closing round left -0.003 ns)
     - -0.020 ns
   * - Capture-link window, slow late / early
     - +0.072 / +0.056 ns
     - +0.077 / +0.059 ns
   * - Capture-link window, fast late / early
     - +0.064 / +0.480 ns
     - +0.060 / +0.477 ns
   * - Lane spread, both edges, slow / fast
     - at most 0.194 ns (port B) / 0.149 ns (port B)
     - at most 0.220 / 0.109 ns
   * - ``core_clk`` top registers, slow
     - 2.969 to 3.678 ns, 0.708 ns apart
     - 3.337 to 4.015 ns
   * - Router markers after the closing round, final stage
     - 0, 0 (no detour)
     - 2 (across partition A)

Sign-off of run 73
------------------

``frb_partition``: SIGNOFF PASS, 29 checks, lock compared, with the figures of run 70.

``frb_top``: SIGNOFF PASS, 30 checks, lock compared; the electrical (19 of 19) and
routing (6 of 6) checks that run 69 failed pass. From its ``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - Setup slack, function, slow / typical / fast
     - +0.090 / +0.056 / +0.079 ns
   * - Hold slack, function, slow / typical / fast
     - +0.072 / +0.102 / +0.054 ns
   * - Hold slack, shift, slow / typical / fast
     - +0.157 / +0.090 / +0.054 ns
   * - ``power_mw``, ``pad_power_mw``, difference
     - 142.67, 57.99, 84.68 mW (release 1.1: 142.57 mW without pads; target at most 121.18)
   * - ``clock_power_mw``, ``macro_power_mw``
     - 26.30, 45.20 mW
   * - Cell area, wire length
     - 487,520 um2, 2,178,100 um

Checks' times: LVS 1,903 s, DRC 3,247 s, mutants 915 s; the whole run about 58 minutes.

Own checks of ``make signoff``::

    PASS  scan-shift-partition, scan-shift-top, four-state-partition, four-state-top,
          floorplan-figures, pinout-check, routed-layers
    FAIL  flat-timing, clock-trees: flat_timing.tcl stopped at line 7,
          "can't rename repair_design": the flow's common setup wraps that command,
          which the standalone timer lacks

``make signoff`` therefore ended ``failed: flat-timing clock-trees``. faa982f puts a
stand-in ``repair_design`` ahead of the common setup in the flat timing script, and
both steps were run again in the same clone on the same build:

- ``make clock-trees``: PASS. ``core_clk`` insertion 2.969 to 3.678 ns at the top's
  registers and 3.153 to 3.343 ns at the partitions', skew 0.708 ns over the registers
  of both levels at the slow corner (0.311 ns fast); limits 6.0 and 0.8 ns. ``fclk_x``
  insertion at most 2.803 ns (``fclk_b``) and ``mclk`` 2.481 ns, limit 3.5 ns.
- ``make flat-timing``: FAIL in shift at the fast corner, hold -0.000 ns (less than
  0.5 ps) from ``u_record_fifo.u_write_handshake.request`` to
  ``u_record_fifo.u_request_sync.stage1``, on the flow's extraction. That crossing
  from ``core_clk`` to ``mclk`` is one clock in shift, where ``mclk`` is taken from
  ``core_clk``. The closing round's shift hold step left -0.003 ns there. Sign-off
  reads +0.054 ns on its own extraction. Function setup +0.091 ns, function hold
  +0.048 ns and shift setup pass flat.

Release bars on run 73's build (same clone; it was fast-forwarded to faa982f, which
changes only the flat timing script, while ``make release-top`` ran):

- ``make release-partition``: SIGNOFF PASS, 30 checks (the record compared, 16 of 16).
- ``make release-top``: SIGNOFF PASS, 31 checks (the record compared, 19 of 19; DRC
  3,366 s, LVS 1,890 s).
- ``make drc-extra-top`` (the chip's DRC with the kit's extra rules): PASS, 3 of 3
  items, 10,444 s. 1,426 markers where a bond pad meets its I/O cell lie inside black
  boxes and are not counted, as in release 1.0.

Hand-offs: ``make LEVEL=frb_partition handoff`` and ``make LEVEL=frb_top handoff`` on run
73's build, in the same clone fast-forwarded to aa54646 with no local change
(runs/interface/handoff-frb_partition-manifest.run73.txt and
handoff-frb_top-manifest.run73.txt).
