Release 1.2: clock gating and placed strips
===========================================

Release 1.2 is a new implementation of release 1.1's function at both levels. ECO 1
(status record bit 50) is part of the RTL and the bench, registers that load rarely are
clocked through clock gates, the receive strips are placement regions, and the
partition's outline is derived again from its cells.

Release 1.1's reference (run 57)
--------------------------------

Run 57 is ``make signoff`` and then ``make release-eco1`` in a clean clone of release
1.1's release commit da1f915 with an empty build folder and no lock folder beside it.
The bench is locked for release 1.2, so release 1.1's bench would not match the lock,
and sign-off reports the lock as not compared (N/A) in every configuration of this run.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Result
   * - ``frb_partition``
     - SIGNOFF PASS, 29 checks; power 20.798 mW, setup +0.175 ns, hold +0.092 ns
   * - ``frb_top`` (release 1.0's chip)
     - SIGNOFF PASS, 30 checks; power 200.55 mW of which pads 57.99 mW, setup +0.030 ns,
       hold +0.035 ns
   * - ``frb_top_eco1`` (release 1.1's chip)
     - SIGNOFF PASS, 31 checks; power 200.56 mW of which pads 57.99 mW, setup +0.030 ns,
       hold +0.033 ns; release bars (``make release-eco1``) SIGNOFF PASS,
       31 checks, the record check among them

The power tables of release 1.1's levels, sign-off's figures and each unit's share from
``power/instances.tsv``, are in ``runs/power/release-1-1-frb_partition.rst`` and
``runs/power/release-1-1-frb_top.rst``, with release 1.1's chip in
``runs/power/release-1-1-frb_top_eco1.rst`` (made by ``scripts/power_table.py``). In the
partition the clock network takes 11.47 of 20.80 mW, then ``u_history`` 3.03 mW, the
partition's own registers 2.63 mW, ``u_window`` 1.66 mW and ``u_packer`` 1.61 mW. At the
chip, whose instances hold its own cells and SRAMs while the partitions enter with their
signed-off power, the pads take 58.0 mW and the clock network 37.1 mW, and no unit of the
top's own logic exceeds 5.1 mW (``u_sequencer``). The gated groups follow this: the
partition's history, record path and event registers, and at the top the sequencer's
stacks, the configuration registers and the record queues.

The gates
---------

The plan's groups are gated except where a gate would not be exact or its enable would
come too late (Design plan, Clock gating). ``make equiv`` proves the 11 changed modules
against release 1.1's text in 82 s, each with its submodules flattened, SRAMs and pads
cut, ``scan_en`` at 0 and every gated register mapped back to an enable flop.
``make equiv-bad`` sees the proof fail on a demonstration stack gated on push and pop
only, on the design's own stack with the update left out of the top entry's enable, and
on three malformed gates.

The context stage was gated on its input valid at first. That gate is exact only inside
the partition, where the stage's inputs change one cycle before the valid, so the
module's own proof failed on 60 points. The stage stays on the free-running clock.

Partition trials (runs 58 to 60)
--------------------------------

Run 58 took the gated partition to its final layout and ran sign-off's power, slack and
clocks checks. Power fell to 10.49 mW, but setup missed by 0.158 ns from
``span_data_q[49]`` to ``head_lead[31]``. The closing round's ``repair_design`` had taken
a delay cell as a fanout buffer on that net, with 8 loads and 1.15 ns of delay::

    hold7679/X (sg13g2_dlygate4sd3_1)    0.906   2.963
    place6691/X (sg13g2_buf_4)           0.299   3.262
    fanout7768/X (sg13g2_dlygate4sd3_1)  1.148   4.410

The partition's closing round now keeps delay cells out of ``repair_design`` as the top's
does. Run 59 (context gate removed as well) passed every sign-off check but two: the
record check, since its figures moved, and the fanout limit on one gated clock tree,
whose root buffer drove 16 loads::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_packer.output_clk/X 16 (at most 8)

After the tree builder, a clock net over 8 loads is now split by position behind clock
buffers at both levels. Run 60 gives flow setup +0.237 ns and hold +0.077 ns, with the
partition's registers at 1.189 to 1.353 ns at the slow corner.

Chip trials (runs 61 and 62)
----------------------------

The pads of the west and east sides were centred on the partitions, so the shorter
partition (1043.28 um against 1084.86 um) moved them. Port B's lowest supply pad met the
corner cell, and once that was cleared the bond positions and sign-off's power sources
differed from release 1.1's. Those pads now take their bond positions from the released
pinout (doc/pinout.csv), and ``make pinout-check`` passes on the chip's floorplan.

Run 61 built the chip's trees with every gated clock as a tree net of its own. Without
``-no_insertion_delay`` the tree builder counts a gate's subtree into its clock pin, but
its estimate left the top's gated registers early, 3.446 ns mean against 3.783 ns for
the free ones. Run 62 adds delay buffers at the clock input of each early gate, one for
each 0.1 ns. At global routing run 62 read:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 62
   * - ``core_clk`` setup and hold (function)
     - +0.183 ns, +0.030 ns
   * - ``fclk_a`` to ``fclk_d`` and ``mclk`` setup
     - +0.180 to +0.267 ns
   * - shift hold, before the closing round's shift session
     - -0.107 ns (TNS -5.3 ns)
   * - ``core_clk`` top registers, slow corner
     - 3.144 to 3.621 ns
   * - global routing overflow
     - 542, most over the event FIFO SRAMs
   * - strip and edge regions after placement (``make check-strips``)
     - 20 passed, no sink, crossing end or edge register outside its region

The strip regions keep every ``fclk_x`` sink in its strip (63, 19, 18 and 18 sinks lay
outside on release 1.1's placement), so the move step and the detour step are gone.
An incremental global route of a repaired net could cross a partition, so the top's
global route runs again in full after its repairs.

Release run (run 63)
--------------------

Run 63 is ``make signoff SIGNOFF_RUN_ARGS=--record`` in a clean clone with an empty build
folder and the lock folder beside it. It did not run as one uninterrupted command:

.. list-table::
   :header-rows: 1

   * - Time (UTC)
     - Commit
     - Event
   * - 03:12
     - a01f34a
     - ``make signoff`` started
   * - 03:28, 03:39
     - d46dab7, b6f415b
     - the clone fast-forwarded during the partition's layout, for the record queue's top
       bit (early chip check) and the pads from the released pinout; neither touches a
       partition stage
   * - 03:55
     - b6f415b
     - the chip's global routing stopped in hold repair (RSZ-3006, a buffer before a pin
       of a link cell kept as it is); stopped
   * - 04:06
     - 9fce2db
     - started again on the same build (the partition was up to date), the nets into the
       link cells held out of the repairs
   * - 04:09
     - 9fce2db
     - the antenna repair could not put a diode on such a net (ODB-0373); stopped
   * - 04:13
     - 16aef88
     - started again on the same build; the chip rebuilt from its floorplan, and its
       layout completed at 05:09
   * - 05:09
     - 16aef88
     - the partition's sign-off started; own checks on the chip ran beside it

The partition's layout is that of run 60, figure for figure.

``frb_partition`` passed sign-off with the lock compared (SIGNOFF PASS, 29 checks,
``--record`` renewing its rows of ``runs/signoff.csv``)::

    figures: synth_cells=13663 die_area_um2=7.6418e+05 core_area_um2=7.487e+05
    cell_area_um2=2.7994e+05 wire_length_um=8.2213e+05 power_mw=10.761
    setup_slack_ns=0.21515 hold_slack_ns=0.072646
    SIGNOFF PASS frb_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - ``frb_partition``
     - Release 1.1 (run 57)
     - Release 1.2 (run 63)
   * - ``power_mw`` (goal at most 15.60)
     - 20.798
     - 10.761 (48.3% less)
   * - ``internal_``, ``switching_``, ``leakage_power_mw``
     - 17.096, 3.697, 0.004
     - 8.634, 2.123, 0.004
   * - ``clock_``, ``sequential_``, ``combinational_``, ``macro_power_mw``
     - 11.473, 9.037, 0.261, 0.027
     - 6.501, 4.003, 0.229, 0.027
   * - synthesized cells, cell area
     - 15,827, 297,511 um2
     - 13,663, 279,937 um2
   * - core, die
     - 722.88 x 1077.30 um, 794,638 um2
     - 722.88 x 1035.72 um, 764,182 um2
   * - utilization at synthesis
     - 52.1%
     - 51.9%
   * - wire length
     - 901,831 um
     - 822,126 um
   * - setup, hold (sign-off)
     - +0.175, +0.092 ns
     - +0.215, +0.073 ns

By unit (``runs/power/release-1-2-frb_partition.rst``) the clock network falls from
11.47 to 6.45 mW, ``u_history`` from 3.03 to 0.36 mW and ``u_packer`` from 1.61 to
0.11 mW, while ``u_window`` (ungated) stays at 1.66 mW. The partition's release bars and
hand-off were not run in this session.

The chip's layout completed with no router marker, but it does not close:

.. list-table::
   :header-rows: 1

   * - Figure (the flow's, routed)
     - Release 1.1 (run 57)
     - Release 1.2 (run 63)
     - Limit
   * - ``core_clk`` setup, function, slow
     - +0.054 ns
     - -0.219 ns (TNS -0.423 ns, 3 endpoints)
     - >= 0
   * - ``core_clk`` hold, function, fast
     - +0.049 ns
     - +0.050 ns
     - >= 0
   * - hold in shift
     - +0.019 ns
     - -0.035 ns (TNS -0.114 ns)
     - >= 0
   * - ``core_clk`` skew over both levels (``make clock-trees``), slow and fast
     - 0.728 and 0.401 ns
     - 0.977 and 0.548 ns
     - 0.8 ns
   * - ``fclk_x`` and ``mclk`` setup
     - +0.054 ns least
     - +0.065 ns least (``fclk_a``)
     - >= 0
   * - ``fclk_x`` and ``mclk`` insertion, slow
     - at most 2.640 ns
     - at most 2.871 ns (``fclk_b``)
     - 3.5 ns
   * - capture-link window, slow and fast
     - +0.050 / +0.062 ns setup, +0.039 / +0.490 ns hold
     - +0.072 / +0.057 ns setup, +0.059 / +0.479 ns hold
     - >= 0
   * - lane spread, slow and fast
     - at most 0.144 and 0.088 ns
     - at most 0.131 and 0.136 ns
     - 0.4 ns
   * - Gray pointer bit skew
     - at most 0.526 ns
     - at most 0.484 ns
     - 1 ns
   * - synthesized logic cells, top
     - 17,125
     - 13,413
     - about 14,000
   * - global routing overflow
     - 270
     - 440
     -
   * - ``make pinout-check``, ``make routed-layers``
     - pass
     - pass
     -

The setup miss is the sequencer's cycle counter, launched from ``u_sequencer.instruction``
whose clock the tree stage took from port A's strip part (x_side puts a register left of
the strip edge in the strip), 4.050 ns into the cycle behind ten of the shift-balance delay
buffers, and a chain of five ``rebuffer`` cells on the path. The skew is that spread: the
strip parts' registers take the strip trunk and its balance chain, and the shift-balance
delays add up to 1.0 ns that the spine's registers do not all carry. The next round needs
the tree stage to assign the top's registers to a strip part by region membership rather
than by x, and the shift taps balanced without delaying the strip parts' own registers.

Sign-off's power check alone (``--only power``, in its own folder, beside the full
sign-off that did not finish in the session) on that routed chip, with each partition at
the 10.76 mW of its own run::

    figures: power_mw=141.54
    note: each frb_partition counts with the 10.76 mW of its own run

.. list-table::
   :header-rows: 1

   * - ``frb_top``
     - Release 1.1 (run 57)
     - Release 1.2 (run 63)
   * - ``power_mw``
     - 200.561
     - 141.542
   * - ``pad_power_mw``
     - 57.992
     - 57.993
   * - ``power_mw - pad_power_mw`` (goal at most 121.18)
     - 142.569
     - 83.549 (41.4% less)
   * - ``internal_``, ``switching_``, ``leakage_power_mw``
     - 65.591, 51.768, 0.009
     - 49.845, 48.645, 0.009
   * - ``clock_``, ``sequential_``, ``combinational_``, ``macro_power_mw``
     - 37.424, 18.814, 0.979, 85.351
     - 25.208, 12.399, 0.743, 45.198

The four partitions give 40 mW of the saving and the top's own clock network 12.8 mW
(``runs/power/release-1-2-frb_top.rst``). The chip's full sign-off of run 63 was still
running when the session had to land, so it has no verdict here. Its checks that had
finished by then (lock, design, size, structure, equiv, bench, parasitics, corners,
placement, gatesim, antenna, coverage, constrained, exceptions, sdc, grid, power, ir,
routing and macros) passed, and four failed::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_event_fifo_d.read_pointer[9]
         (core_clk) to u_port_d.u_read_gray_sync.stage1[9] (fclk_d)
    fail slew/func/slow_1p08V_125C: 8 pins over; worst _17956_/B1 6.162 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 7 pins over; worst u_event_fifo_a.dropped_count[2]/Q
         392.8 fF (at most 300), u_config_decoder.port_soft_reset[3]/Q 391.2 fF (at most 300)
    fail setup/func/slow_1p08V_125C: -0.17586 ns (at least 0), u_sequencer.instruction[11]/Q to
         u_sequencer.cycle_counter[15]/D; 2 of 9217 endpoints miss, by 0.2954 ns in all
    fail slew/func/typ_1p20V_25C: 175.71 ps (at most 150), u_config_decoder.port_soft_reset[1]/CLK

The crossing is a Gray pointer's top bit, which synthesis now keeps under the name of the
binary pointer's equal bit (``read_pointer[9]`` in place of ``read_gray[9]``), so the
configuration's entry for ``read_gray`` missed it. The entry now names that bit too, and
sign-off's crossings check passes with it on run 63's chip (``--only crossings``, after the
run). The slew and load misses are nets that
cross a partition and were led round it by the removed detour step; they are now held as
routed and need repeaters placed in the channels at the clock tree stage instead. The
setup miss and the clock slope are the strip part assignment above.

What was not run: the release bars, ``make drc-extra-top`` and the hand-off of either level
on release 1.2, since the chip is not signed off.
