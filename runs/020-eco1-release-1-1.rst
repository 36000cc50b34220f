ECO 1 and release 1.1
=====================

Release 1.1 is release 1.0 with ECO 1, which adds status record bit 50, link
back-pressure (Interface specification, Records). The RTL change and the bench change
are patches (``eco/eco1/rtl.patch`` and ``eco/eco1/tb.patch``) that ``make`` applies to
a copy in ``build/frb_top_eco1/src``. The layout change is ``flow/eco1/eco.tcl`` on
release 1.0's routed chip ``build/frb_top/6_final.odb``, which ``make`` still rebuilds
from the frozen RTL and scripts. The ECO's sign-off configuration is
``signoff/frb_top_eco1.toml``.

The change
----------

The arbiter gives ``backpressure`` when a partition queue or the status request holds a
record while the record FIFO has no room. The configuration decoder keeps the flag
``backpressure_seen``, loads it into bit 50 when a status record is loaded, and clears
it then unless back-pressure comes in that cycle. Synthesis of the patched RTL keeps
two new registers, ``u_config_decoder.backpressure_seen`` and
``u_config_decoder.status_record[50]``, whose release 1.0 twin was a constant.

The script finds each net that the change reads from a register by the gates that
synthesis made of it, and checks each gate's cell before it uses the net:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Net in release 1.0's database
   * - status load
     - select of ``status_record[51]``'s hold mux (``o21ai`` A2), taken from the
       buffer tree where a net has room for one more load
   * - status request chosen, record granted
     - ``A1`` and ``A2`` of the ``a21oi`` in ``status_valid``'s next state, which is
       ``load | (status_valid & !(chosen & granted))``
   * - queue valid, FIFO room
     - Q of the four ``out_valid`` registers and of ``u_record_fifo.write_room``
   * - ``fifo_data[50]`` next state
     - D of ``u_arbiter.fifo_data[50]``, which is 0 when the status record is granted,
       since bit 50 was constant
   * - reset, scan enable, clock
     - those of ``status_record[51]``, the reset and scan enable taken from the
       nearest net of their buffer trees with room for two more loads

Nine cells are added: ``nor4`` and ``a21oi`` for back-pressure, an inverter of the
status load, ``a21o`` for the flag's next state, ``mux2`` for bit 50's hold, ``and4``
and ``or2`` that give ``fifo_data[50]`` the status record's bit when it is granted, and
the two scan flops (``sdfrbpq_1``). Each takes a run of filler cells of exactly its
width near the pins of its nets, and 60 filler cells are taken out (listed in
``build/frb_top_eco1/eco1.changes``). No other cell moves. The two flops join scan
chain 1 after ``status_record[51]``, so the chain grows from 2,941 to 2,943 flops, and
leaf net ``clknet_leaf_239_core_clk_in`` gains two sinks. The 24 nets that the new
cells join are routed again by incremental global routing and detailed routing, with
no router marker and no antenna violation.

Development runs (run 54)
-------------------------

On run 53's build, the first sign-off of the ECO'd chip (5b509c2) passed 30 checks,
with equivalence, LVS (28 of 28) and DRC (3 of 3, 3,000 s), and failed two:

::

    FAIL  electrical   13 of 19 items passed, 118 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst place7229/X 10 (at most 8)
            fail fanout/shift/slow_1p08V_125C: 2 pins over; worst place7229/X 10 (at most 8), fanout10019/X 9 (at most 8)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for frb_top_eco1: run once with --record, and commit it

The status load's leaf net and the scan enable's leaf net were already at the fanout
limit. The script now takes each new load from the buffer tree's nearest net with room
(the status load 176 um away, the scan enable 23 um, the reset 15 um), and bit 50's
hold mux selects on the inverted load, so the load net gains one load in place of two
(257c7b2). The record row comes from the run below. An earlier attempt named the 60
filler cells under ``[frozen] except``, and sign-off failed it as matching no change,
because its placement comparison does not count filler cells.

Release run (run 55)
--------------------

One uninterrupted ``make signoff`` from a clean clone of 257c7b2, with an empty build
folder and the lock beside it, and no other run on the 15-core machine. It rebuilt both
levels of release 1.0, signed them off, applied ECO 1, signed off ``frb_top_eco1`` beside
the chip's own sign-off (two sign-off runs at once, 8 cores each), and ran every own
check on both chips, with ``SIGNOFF_RUN_ARGS=--record``. It took 2 hours 27 minutes:

::

    SIGNOFF PASS frb_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS frb_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS frb_top_eco1: 31 passed; not applicable: rebuilt, faults, record
    make signoff: every step passed

The rebuilt ``build/frb_top/6_final.odb`` equals run 53's byte for byte, and every flow
figure of release 1.0 came out to the last digit. Sign-off's frozen check and goals on
the ECO'd chip:

::

    PASS  frozen       ports, pins, pin_order, outline, placement: 0 changes
    PASS  goals        cells_added 9 (at most 40), cells_moved 0 (at most 0), cells_removed 0 (at most 0)
            note: nets_rerouted = 31, with no bound

Sign-off counts 31 nets rerouted, where the script routed 24 again: the detailed router
also moved the wiring of seven neighbouring nets. The own checks on the ECO'd chip all
pass: flat timing (four sessions), clock trees, scan shift (chain 1 at 2,943 flops,
0 mismatches), four-state reset, routed layers (25,484 nets on Metal5 or below) and
the pinout check, unchanged against doc/pinout.csv.

Before and after
----------------

Release 1.0 is ``frb_top`` and release 1.1 is ``frb_top_eco1``, both from run 55.
Sign-off's figures are at 5% OCV on its own extraction, the flow's on the kit's
extraction rules. Figures not listed, among them every other clock's setup and hold in
the flow, the link window's four margins, every port's lane spread and every Gray skew
at both corners, are equal.

.. list-table::
   :header-rows: 1
   :widths: 50 16 16 18

   * - Figure
     - Release 1.0
     - Release 1.1
     - Limit
   * - sign-off setup, func slow / typ / fast (ns)
     - +0.054 / +0.030 / +0.056
     - +0.054 / +0.030 / +0.056
     - >= 0
   * - sign-off hold, func fast (ns)
     - +0.043
     - +0.043
     - >= 0
   * - sign-off hold, shift fast (ns)
     - +0.035
     - +0.033
     - >= 0
   * - flow setup and hold, ``core_clk`` func (ns)
     - +0.104, +0.051
     - +0.104, +0.051
     - >= 0
   * - flow setup and hold, ``fclk_a`` func (ns)
     - +0.054, +0.076
     - +0.054, +0.076
     - >= 0
   * - flow hold, ``core_clk`` shift (ns)
     - +0.021
     - +0.019
     - >= 0
   * - capture-link window, slow late / early, fast late / early (ns)
     - 0.050 / 0.062 / 0.039 / 0.490
     - 0.050 / 0.062 / 0.039 / 0.490
     - >= 0
   * - lane spread, slow / fast, worst port (ns)
     - 0.144 / 0.088
     - 0.144 / 0.088
     - 0.4
   * - ``core_clk`` insertion at registers, slow, and skew (ns)
     - 3.334, 0.727
     - 3.334, 0.728
     - 6.0, 0.8
   * - ``core_clk`` registers, fast skew (ns)
     - 0.400
     - 0.401
     -
   * - IR drop VDD / VSS
     - 0.516% / 0.445%
     - 0.516% / 0.445%
     - 2.0%
   * - power (mW)
     - 200.55
     - 200.56
     -
   * - placed cells, registers, cell area (um2)
     - 27,432, 4,050, 514,602
     - 27,441, 4,052, 514,809
     -
   * - die area (um2)
     - 11,165,756
     - 11,165,756
     - 11,166,000

The least hold at sign-off is the same path in both (shift mode, fast corner,
``u_record_fifo.read_gray[7]`` to ``u_read_gray_sync.stage1[7]``), 1.8 ps shorter after
the ECO, whose rerouted neighbours lie in the same part of the spine.

Release bars (run 56)
---------------------

``signoff run --release`` on run 55's build, after ``make signoff`` had ended:

::

    SIGNOFF PASS frb_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS frb_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF FAIL frb_top_eco1 (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults
            error run: runs/signoff.csv has no row for frb_top_eco1: run once with --record, and commit it

The ECO'd chip's first release run failed only its record check. Its rows, written by
run 55's ``--record``, had been taken out of the checkout (``git checkout
runs/signoff.csv``, to build the hand-off from a clean tree) while the run was still
going. Every other check passed, with DRC in 3,325 s. A second release run with the rows
put back was stopped unfinished, so the release bars of ``frb_top_eco1`` stay open with
31 of 32 checks passed. Run 55's own sign-off of the same build passed its record check
with ``--record``, and the rows are now committed, so the next ``make release-eco1`` on
a build of 257c7b2 reads them.

Tests and what they leave unchecked
-----------------------------------

The patched bench adds the back-pressure cases to ``+test=overflow``, ``+test=chip_reset``
and ``+test=soft_reset`` and passes on the patched RTL (20 of 20 items). On the released
RTL it fails in those three runs, which ``make eco1-bench-on-release`` checks in CI:

::

    fail run/test=overflow: ... no link back-pressure bit after the floods: status 83e09a61de5b0000
    fail run/test=chip_reset: ... after a full record FIFO: link back-pressure bit 0, expected 1
    fail run/test=soft_reset: ... soft reset of port A after back-pressure: link back-pressure bit 0, expected 1

These rules cannot be told apart at the pins, and are listed as weaknesses:

- Back-pressure that meets a status load in its cycle. A status loaded while the FIFO is
  full leaves its own record waiting, so back-pressure always goes on after the load,
  and a design whose load cleared the flag whatever came in that cycle passes the whole
  patched bench. The outcome rests on the RTL as written and on equivalence.
- A second STATUS while the first record waits loads nothing. The bench sees only that
  one record is sent, since the flag is set again at once by the continuing
  back-pressure.
- The checks that the flag is 0 after a chip reset or a second soft reset cannot fail on
  the released RTL, which always reads 0. The chip-reset case fails there only by its
  earlier read of 1.

Sign-off's mutant draw of run 55 for ``frb_top_eco1`` is release 1.0's draw, since it
comes from each expression's own text, and none of its 50 mutants lies in the ECO's
lines. It catches 29 of 30 and 17 of 20. Top mutant 98 is caught by the new
``+test=history`` case at both configurations. Mutant 102 (the flow program SRAM's write
enable held at 0 while reading) is set aside at ``frb_top`` and a survivor at
``frb_top_eco1``, where the set-aside analysis did not finish. The partition caught 28 of
30 in run 55. Run 52 had proved mutants 1 and 24 equivalent, and in run 55 their proofs
stayed undecided, so they count as survivors (closure notes, Mutants).
