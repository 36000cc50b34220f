Partition closing round
=======================

The routed partition missed sign-off on hold at nine SRAM data inputs and on the
load of one SRAM output (:doc:`005-partition-back-end`). The flow now has a
closing round between detailed routing and the final database, stage
``5_3_eco`` in ``flow/lib/eco.tcl``, which a level turns on with ``eco_stage`` in
its setup. The partition turns it on, and its final stage reads ``5_3_eco.odb``.
The top does not, and its final stage still reads ``5_route.odb``.

The run was ``make LEVEL=frb_partition THREADS=4 final views timing-6_final`` at
commit 26eb6b3. The stage inputs had changed, so it ran from synthesis, and the
stages up to detailed routing gave the same database as before, byte for byte.

The round
---------

The routed database is extracted with the kit's rules in a session of its own,
since extraction reorders every routed wire and the detailed router then stops on
them as non-orthogonal (DRT-1010). A second session reads that SPEF at both
corners, takes out the fill and opens an incremental global route. Loads are
repaired with ``repair_design -cap_margin 15`` and hold with ``repair_timing
-hold -hold_margin 0.08``. Every other cell is locked while the new cells are
legalized, the nets of new and moved cells lose their wires, and global and
detailed routing run again. Fill and the antenna loop of the routing stage
follow.

.. list-table::
   :header-rows: 1

   * - Change
     - Count
   * - Load buffers, ``sg13g2_buf_4``, at ``B_DOUT[10]`` of the start RAM and
       ``B_DOUT[15]`` of the body RAM
     - 2
   * - Hold delay cells, ``sg13g2_dlygate4sd3_1``, on 35 endpoints
     - 38
   * - Nets routed again
     - 79
   * - Antenna diodes after the first routing pass, with one more pass
     - 2
   * - Router markers
     - 0

The round took 1,066 s on 4 threads, after 8 s of extraction. The new buffer at
the start RAM's ``B_DOUT[10]`` stands 41 um from the pin, and the SRAM now drives
10.2 fF at sign-off's slow corner.

The margins follow from the figures. The kit's extraction rules are nominal, and
sign-off takes 1.12 times their capacitance at the slow corner and 0.88 times at
the fast one, while the flow reads the nominal SPEF at both. A capacitance margin
of 15% covers those 12% and leaves 3% for the nets that the round routes again.
It caught the body RAM's ``B_DOUT[15]`` as well, at 60.6 fF in the flow and within
a few percent of its limit at sign-off. The hold margin is that of the trial
round. The round repairs on extracted parasitics, so the margin only has to cover
sign-off's minimum RC at the fast corner, 7 ps here, and the rerouted nets,
whose wires add delay. It cost 38 delay cells, 621 um2 or 0.2% of the cell area.

``repair_design`` sizes a new buffer for a net that has no wires yet, and chose
``sg13g2_buf_1``. In a first trial of the stage the ``buf_1`` at ``B_DOUT[10]``
drove the 43 fF of the net's routed rest with a 0.28 ns edge, and the read path
fell from +0.153 to -0.061 ns in the flow. The round therefore keeps
``sg13g2_buf_1`` and ``sg13g2_buf_2`` out of the load repair
(``eco_weak_buffers``), and the path now has +0.044 ns.

Why the load was missed
-----------------------

At placement ``repair_design`` put ``wire8391`` (``sg13g2_buf_4``) 324 um from
the SRAM pin and estimated the net up to it at 59.7 fF, 93% of the 64 fF limit.
Routed, the net has 68.9 fF of wire by the kit's extraction, 23% more than the
estimate, where 60 of the 64 SRAM outputs came out under theirs. The flow's
maximum-capacitance report on the SPEF did flag the pin, as 0.07 pF against 0.06
pF in its two digits, since it reads the nominal extraction at both corners
(72.7 fF). Sign-off's electrical report read 80.8 fF at the slow corner, 72.8 fF
at the typical and 64.8 fF at the fast, which is the wire capacitance scaled by
1.12, 1.0 and 0.88.

The trial round ran ``repair_design`` on the extracted parasitics. It counted the
violation (RSZ-0036), since it checks each load as read from the SPEF, but it
buffers a net by its own Steiner estimate at the layers' capacitance per micron.
For this net that estimate is 59.7 fF, under the limit, so it inserted nothing,
and an SRAM output cannot be resized. With the 15% margin it repairs against
54.4 fF, below the estimate, and buffers the net. No explicit buffer at the pin
was needed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (runs 13 and 14)
     - After the round
   * - Setup, flow extraction, slow (ns)
     - +0.071
     - +0.044
   * - Hold, flow extraction, fast (ns)
     - -0.034
     - +0.083
   * - History search loop, flow extraction (ns)
     - +0.318
     - +0.292
   * - Setup, sign-off, slow (ns)
     - +0.041
     - +0.028
   * - Hold, sign-off, fast (ns)
     - -0.041
     - +0.076
   * - Worst SRAM output load, sign-off, slow (fF)
     - 80.8
     - 58.5
   * - Placed cells
     - 20,071
     - 20,113
   * - Cell area (um2)
     - 294,145
     - 294,806

Hold reads the same in the shift mode, whose setup has 16.4 ns to spare. The
worst setup path now runs from
``B_DOUT[10]`` through both buffers to ``u_history.decided_before``. The new
buffer's output net routed to 79.6 fF of wire where the SRAM's net had 68.9 fF,
so the path has +0.028 ns at sign-off, the least of any endpoint. The clock tree
is unchanged, with ``core_clk`` latency 1.368 ns, skew 0.158 ns and port skew
0.133 ns at sign-off.

The timing views for the top were written again from the new final database, one
corner a session.

Sign-off
--------

With the hold and load rows taken out of the pending list, a first full run
(``signoff run signoff/frb_partition.toml -j 4 --out build/signoff-partition-eco``,
27 minutes, most of it the DRC deck, the mutants and gate-level simulation) ended
SIGNOFF OPEN with 29 checks passed and only the missing record open. With that
row gone too, the run with ``--record`` wrote the partition's figures to
``runs/signoff.csv`` and ended SIGNOFF PASS, with 29 checks passed and frozen,
rebuilt, levels, faults and record not applicable. Nothing of the partition is
pending any more.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - Setup, slow (ns)
     - +0.028
   * - Hold, fast (ns)
     - +0.076
   * - Hold, slow and typical (ns)
     - +0.294, +0.195
   * - DRC markers
     - 0
   * - Cell area (um2)
     - 294,806
   * - Utilization
     - 62.6%
   * - Wire length (mm) and vias
     - 891, 139,663
   * - Workload power (mW), clock network
     - 21.0, 11.7
   * - Static drop
     - 0.06%

LVS matched every pin and port, the antenna check found nothing, and the bench,
coverage, mutants (28 of 30 and 19 of 20) and gate-level simulation passed as
before. The partition's setup margin at sign-off is now 28 ps, on the start RAM's
``B_DOUT[10]`` read path. A further round that moves ``wire8391`` up to the new
buffer, or sizes that buffer up, could win some of it back.
