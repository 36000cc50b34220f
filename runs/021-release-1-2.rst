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

RELEASE_SECTION
