# Boomslang-FRB

Boomslang-FRB is the fail record builder of a tester pin card. It takes the fail
events of four pin-electronics devices (a 32-bit cycle number and a 16-bit fail
mask each, on four receive ports), replays the flow program in a shadow sequencer
to rebuild each event's pattern context, and sends one 64-bit fail record per event
(vector address, loop iteration, scan position, failing pins) over a 16-bit capture
link. Four identical partitions (`frb_partition`, hardened once and placed four
times) build the records. The chip (`frb_top`) holds the pad ring, 15 SRAMs, the
receivers, the sequencer, the record arbiter and FIFO and the capture link. It is
built in IHP SG13G2 for 115 MHz at the slow corner (1.08 V, 125 C).

![frb_top, final layout](doc/images/frb_top_final.png)

The chip's final layout as built at fa9541f (run 45): pads by side, the receiver strips with their event FIFO
SRAMs, partitions A over B (west) and C over D (east, mirrored), the spine of
logic between them, the flow program and record FIFO SRAMs in a row under the
capture link band, and the process-monitor keep-out at the south-east corner.
The placed picture is doc/images/frb_top_placed.png. The partition's final layout (run 41, on the changed RTL) is
doc/images/frb_partition_final.png.

## Status

Figures below are from commit fa9541f (run 45) unless a row names another run.

The partition is signed off at the head of main: its full sign-off run ends SIGNOFF PASS with
28 checks passed and nothing pending (run 41, at 4206373, on the RTL changed at 0408da4), and its
figures are the partition's rows of runs/signoff.csv.

The top is built on that signed-off partition at fa9541f (run 45) and its sign-off ends
`SIGNOFF OPEN frb_top (not signed off): 28 passed; open: routing`: LVS 28 of 28, DRC 3 of 3 (0 violations), slack 42 of 42 (setup +0.049 ns, hold +0.016 ns), electrical 19 of 19, clocks 22 of 22, IR 0.50%, 200.50 mW, mutants 29 of 30 and 17 of 20. The one open item is the pending row for
routing's top layer (below), so the top is not signed off. Its figures are the top's rows of
runs/signoff.csv, from that run's `--record`. Every project check passes on run 45's layout:
flat timing over both levels in both modes at both corners, `core_clk` insertion and skew over
both levels, the capture-link window and lane spread at both corners, Gray skew, the scan shift
through every chain, the four-state reset run and the floorplan figures.

Since run 40 the top's flow changed in three places, each recorded in
[runs/017](runs/017-top-on-signed-partition.rst):
- the hold step's shift session puts a buffer at each Gray first stage still short of shift hold,
  where the crossing's 1 ns bound leaves room (d868dac): run 40's shift hold miss at mclk's
  crossings into `core_clk` is gone (shift hold +0.014 ns in the flow, met at sign-off);
- a step after global routing leads each net whose global route crosses a partition round it by
  repeaters in the channels (159bc66): detailed routing ends with no marker (303 in run 42) in
  half the time;
- the closing round takes one delay buffer off a strip root whose registers set `core_clk`'s
  spread (fa9541f): 0.727 ns over both levels at the slow corner, where run 44 had 0.827 ns
  against the 0.8 ns allowed.

A bench case written for a surviving mutant (the history backlog at the last span of each
coarse segment) found the history path over its latency bound: 17.004 core cycles per event
against the 12 of the Interface specification, Partition interface. The RTL changed at 0408da4
to fix it (11.005 cycles), with the failing test named as its reason. The partition keeps its
RTL-freeze outline (77cc803), and its closing round and a hold step of its own buffer the
SRAM pins near their electrical limits (6037e60, 9bbd651).

Runs 42 to 45 took run 41's partition into fresh clones and ran the top's steps one by one.
`make signoff` at 33ddd19 (run 46), from a fresh clone, then rebuilt both levels with every
file the same as run 41's partition and run 45's top, and its sign-off runs gave the same verdicts
(partition SIGNOFF PASS, top SIGNOFF OPEN on the top layer row alone).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Capture link throughput | at least 24.9 M records/s | 25.0 | testbench `+test=workload` |
| Core cycles per retired event | at most 3.0 | 3.0 | testbench `+test=drain` |
| History path, event to record | at most 12 core cycles | 11.005 core cycles per event in the drain backlog at 15 spans into each coarse segment, 7.998 at 10 (17.004 before 0408da4) | testbench `+test=drain` |
| Setup, `frb_partition`, slow corner | slack >= 0 at 8.695 ns | +0.175 ns at sign-off, both modes (4206373); +0.028 ns before the RTL change (runs 16 and 34) | [run 41](runs/016-one-command.rst) |
| Hold, `frb_partition`, fast corner | slack >= 0 | +0.092 ns at sign-off (4206373); +0.076 ns before | run 41 |
| Setup, `frb_top`, slow corner, func | slack >= 0 | routed +0.054 ns (flow, `fclk_a`; `core_clk` +0.093 ns); sign-off +0.049 ns (the worst corner, typical; +0.054 ns at the slow corner, `u_config_fifo.read_pointer[2]` into its synchronizer's bound), every setup and recovery item met | [run 45](runs/017-top-on-signed-partition.rst) |
| Hold, `frb_top`, fast corner, func | slack >= 0 | routed +0.049 ns (flow, flat over both levels too); sign-off +0.043 ns at the fast corner; the least hold figure of the run is the capture link's `cap_data[11]` output hold at the slow corner, +0.016 ns, every hold and removal item met | run 45 |
| Setup and hold, shift at 40 ns | slack >= 0 | setup +15.461 ns (flow); hold +0.014 ns at the fast corner (flow, and flat over both levels); met at sign-off at every corner, hold +0.031 ns at the fast corner (run 40 had missed by 0.009 ns) | run 45 |
| Cells per partition | about 16,000 | 15,825 synthesized (`WINDOW_DEPTH` 5; 15,711 before the RTL change), 20,568 placed with scan, tree and repairs | run 41 |
| Top's own cells | about 14,000 | 17,125 synthesized | run 17 |
| Partition utilization | 52% | 52.1% synthesized cells in the RTL-freeze outline (52.0% before the RTL change); 62.9% with scan, tree and repairs | run 41 |
| Channels between partitions | 25 um | 25.20 um; 60 um to the event FIFO SRAMs, 161 um to the SRAM row | run 28 |
| Keep-out | 250 x 250 um, south-east | placed, free of cells and signal wires | run 18 |
| Die | outline at RTL freeze | 3341.52 x 3341.52 um | run 18 |
| Capture-link window, both corners | within 0.8 ns of `cap_clk` falling | routed (flow), slow: late side +0.089 ns, early side +0.002 ns; fast: +0.041 and +0.474 ns; at sign-off every lane's output setup and hold is met (run 43's layout had read -0.003 ns on the early side) | run 45 |
| Lane spread per port, both corners | 0.4 ns | routed, slow: A 0.114, B 0.144, C 0.049, D 0.118 ns; fast: at most 0.088 ns (A) | run 45 |
| Gray pointer bit skew | within 1 ns | routed: at most 0.526 ns (port A's read pointer, slow) | run 45 |
| `core_clk` insertion and skew over both levels | 6.0 ns, 0.8 ns | flat, slow: at most 3.334 ns; skew 0.727 ns over the registers of both levels (run 44: 0.827 ns) | run 45 |
| `fclk_*` and `mclk` insertion | 3.5 ns | flat, slow: `fclk_a` 2.640, `fclk_b` 1.970, `fclk_c` 1.926, `fclk_d` 1.889, `mclk` 2.240 ns | run 45 |
| Scan chains | four, through the top and each partition | 2,881 to 2,941 flops a chain, each shifting its pattern through in the final netlist | run 45 |
| Four-state reset | no control output unknown after reset | none unknown in the top's final netlist with its partitions (`cap_clk`, `cap_valid`, `scan_out`), nor in the partition's | runs 44 and 45 |
| Static IR drop | 1.0% partition, 2.0% top | 0.07% partition; top 0.50% on VDD and 0.44% on VSS at 200.50 mW | runs 41 and 45 |
| Sign-off, `frb_partition` | SIGNOFF PASS | SIGNOFF PASS, 28 checks, at 4206373 on the changed RTL. Runs 36, 39 and 40 on the changed RTL failed electrical on SRAM pins; runs 16 and 34, before the change, passed with 29 | [run 41](runs/016-one-command.rst) |
| Sign-off, `frb_top` | SIGNOFF PASS | not signed off: SIGNOFF OPEN, 28 checks passed at fa9541f, the one open item routing's top layer row (pending); LVS 28 of 28, DRC 3 of 3 (3,538 s). Run 40 had failed on shift hold at the fast corner (-0.009 ns) | [run 45](runs/017-top-on-signed-partition.rst) |

The figures after the top's clock tree rest on placement parasitics, the routed
figures on the flow's extraction of the final layout, and those marked sign-off on
the sign-off tool's own extraction.

### RTL freeze

RTL is frozen as it stands at commit 4d3e15d, the last change to rtl/. From here
on an RTL change needs a reason from a report, a review or a failing test, named in
its commit message. The frozen RTL
gives partitions of 732.48 x 1084.86 um at 52% utilization, and with the 330 um
receiver strips, the 490 um spine, the 25 um channel, the 45 um link band, the
250 um keep-out and the kit's pad ring (seal ring gap, bond pad, I/O cell and core
ring, 355.32 um a side) the die is 3341.52 x 3341.52 um (11.17 mm2). The derivation
is in the plan (doc/plan.rst, Floorplan, Die outline at RTL freeze), and this is
the outline proposed as the goal on die area.

Changes since the freeze:

| Commit | Change | Reason |
|---|---|---|
| 0408da4 | `span_window`: an event past the last loaded span holds the window's base until the window is full, so that the history search starts | failing test: the drain run's history backlog at 15 spans into each coarse segment, 17.004 core cycles per event against 12 |

The partition keeps its RTL-freeze outline since 77cc803, and its utilization follows the
cells (52.1% at 0408da4).

### Closed

- The interface specification, the plan, the integration notes and the review
  table (doc/).
- The reference model and its generated test cases (model/, tests/cases/).
- The RTL of both levels and the self-checking testbench, which passes all twelve
  runs at both levels, with mutants caught above the bars.
- The partition from RTL to a signed-off GDS: scan, clock tree, routing, a closing
  round on the routed layout, fill, extraction, GDS and its timing views, one
  corner a session.
- The top's flow through GDS: scan segments with lock-up latches, its clock trees
  with a root and trunk for each port's part of the receiver strips, shift taps branched
  from `core_clk`'s own trunks, leaf and branch repeaters,
  repair on the global routes, a step that leads each net whose global route crosses a
  partition round it, global and detailed routing with antenna rounds, a
  closing round on the routed layout's extraction with its own edits (tap trims, lane
  clock trims, slope buffers, detours round the partitions) and a hold step in function
  and in shift on a fresh extraction, the seal ring and density fill.
- The partition's rebuild from a clean checkout, which gives the same files as the
  signed-off build (`make LEVEL=frb_partition reproduce`).
- Of the first full sign-off run's misses: setup at 734 endpoints, function hold,
  `test_mode`'s unbuffered net, `core_clk`'s pad fanout, clock pin slope, antenna
  ratio and the rtl check on the partitions' scan inputs (run 21).
- Of the second closing round's misses (run 25), on the third round's layout (run 27):
  - the routing short of `net8656` across partition C, led round it by the closing
    round's detour (sign-off's routing check finds no short);
  - the tie cells named like their nets, which had left 29 nets without parasitics and
    stopped Yosys: rtl, structure, crossings, equivalence, power, IR and gate simulation
    now run and pass, as do the flow's flat timing, the scan shift and four-state runs;
  - the 4 slope pins (`_15554_` drives its long net through a buffer);
  - the antenna net left by the reroute (antenna rounds follow the reroute round);
  - port D's lane spread, 0.493 ns, now 0.131 ns at the slow corner, and every port's
    under 0.21 ns at both corners (lane clock trims);
  - LVS, which had stopped on the partition: the top's sign-off names the partition's
    own sign-off report;
  - DRC: the main, density, front-end and well decks find nothing that counts; the main
    deck marks only Pad.fR (1,426 places, the kit's bond pad against its I/O cell, which
    sign-off notes and does not count), and the fill off grid and the TV2 cuts of run 21
    are gone.
- Of the third closing round's misses (run 27), on the fourth round's layout (run 28), whose
  top was built again from an empty build folder in a fresh clone:
  - shift hold at the Gray first stages, -0.164 ns at 54 endpoints at the fast corner: each
    fclk tap now branches from the trunk of its port's part of the strip and the mclk tap
    from the spine head's chain, so the two ends of a crossing share most of their clock
    path. At sign-off one endpoint misses, by 0.004 ns (open, below);
  - function setup (-0.004 ns) and function hold (-0.020 ns): both met at sign-off. The hold
    step after the closing round now repairs function hold on a fresh extraction too;
  - clock slope at `scan_lockup_1_1` (435 ps): sign-off's clocks check passes, 22 of 22. The
    registers that placement left in the spine move into their strips at the tree stage, and
    each lock-up latch now lies within 190 um of its leaf buffer;
  - flat clock figures: `fclk_a` insertion 3.656 ns, now at most 2.519 ns for any fclk tree
    (limit 3.5), and `core_clk` skew over both levels 0.811 ns, now 0.636 ns (limit 0.8);
  - the router's stale `net8656` markers: the round's router reports no marker.
- Of the fourth round's misses (runs 28 and 29), on the fifth round's layouts (runs 30 and 31):
  - the capture link's early side: the lane NORs take the smaller size in the closing round,
    and the window reads +0.005 / +0.095 ns (early / late) at the slow corner and +0.466 /
    +0.045 ns at the fast one; every lane's output hold and setup are met at sign-off;
  - `u_pad_scan_in_2/p2c`'s slope (1.45 ns against 1.2): the pad drives a repeater beside it,
    whose net is led round partition A through the channel;
  - the loads of `rebuffer10599` and `place9227` (320 and 311 fF against 300), and the record
    FIFO SRAM's `B_DOUT[7]` of run 30 (66 fF against 64): the hold step now resizes or buffers,
    in both of its sessions, each driver over 85% of a load or slope limit as extracted;
    electrical passes, 19 of 19, on run 31;
  - run 28's recovery miss (-0.076 ns): met at sign-off on runs 29 to 31;
  - DRC of run 29 and of run 30: every deck passes (5,366 and 6,157 s).
- Of the fifth round's open items (run 31), on run 33: shift hold in the flow's own timing,
  -0.010 ns at the fast corner at mclk's crossings into `core_clk`, now +0.027 ns; the flat
  timing check passes in both modes at both corners. The hold step's shift session adds the
  shift tap trims that its hold slacks call for.
- The top built from an empty build folder in a fresh clone, through GDS (runs 25, 28 and
  32), and both levels rebuilt so on a new machine (run 32), with the partition's sign-off
  figures and the top's flow figures as before.
- The project's own checks, each seen to fail on a bad input: the floorplan check,
  the capture-link window, lane spread and Gray skew reports, flat timing and clock
  insertion over both levels, the partition and channel figures, the scan shift
  simulation through every chain and the four-state reset simulation.
- `make signoff` as one command from a fresh clone, at 57cfa81 (run 34, 2 hours 2 minutes):
  both levels to GDS, both sign-off runs and the own checks. Since 076b167 a level's step
  passes only on SIGNOFF PASS (`make signoff-open-bad`).
- Reproduction of both levels (runs 34 and 35): every file of the partition the same, and every
  file of the top but the GDS, whose fill shapes came in another order; from d5464fe the fill
  goes in tile order, and `make LEVEL=frb_top reproduce` compares the top's 12 files.
- The history path's latency (0408da4): 11.005 core cycles per event where it took 17.004.
- The partition on the changed RTL signed off (run 41): its RTL-freeze outline is kept, and
  its closing round and its own hold step buffer or resize the drivers of SRAM pins near their
  load or slope limits, on the routed extraction and again after the round's routing.
- The top on the signed-off partition (runs 42 to 45, records in runs/017): shift hold at
  mclk's crossings into `core_clk`, which no tap trim count could serve in both directions,
  takes a buffer at each Gray first stage still short where its 1 ns bound leaves room
  (d868dac); the nets that the global routing step's incremental reroute took across partitions
  C and D are led round before detailed routing (159bc66), which then ends with no marker; and
  `core_clk`'s skew over both levels, 0.827 ns on run 44, is 0.727 ns once the closing round
  feeds strip A's root one delay buffer earlier (fa9541f).
- Mutant survivors answered by tests: a reset with `core_clk` stopped in test mode catches
  the lost resets of `context_unit`'s `out_valid` and the partition's `span_valid_q`, and an
  end span at the first entry of a coarse segment catches a coarse-pick bit.

### Open

- `frb_top` is not signed off. Its sign-off at fa9541f (run 45) ends SIGNOFF OPEN, with the
  top layer row below as its only open item.
- The capture link window's early side at the slow corner is thin: +0.002 ns in the flow on
  run 45 (`cap_data[11]`, rising; `cap_data[12]` +0.006 ns), and run 43's layout read -0.003 ns at
  `cap_data[11]`. The lanes' cells are matched by hand at the tree stage and held through the
  repairs, and no step of the flow aims at a margin on that side once the lanes are routed.
- Routing: the 71 signal ports end on their bond pads on TopMetal2, above the locked
  top layer of Metal5. The core's signal wiring stays on Metal2 to Metal5; the locked
  limit leaves no room for a pad ring's bond pads, and appears to misstate the
  requirement for a chip with pads. This is the one pending row (signoff/pending).
- The shift taps' trims come in two steps. The closing round counts them on its model of the
  crossings' balance (the arrivals alone, at both corners since 638f079), which differs from
  the hold slacks by 0.03 to 0.31 ns and chose the same counts as before on run 32; the hold
  step's shift session then adds the trims that the hold slacks call for (a69178b, run 33: one
  at each tap). That session judges whether its changes stand on its own figure, in which the
  new trims' nets have no parasitics yet: on run 33 it read -0.015 ns where the final
  extraction reads +0.027 ns. The trims stand whatever that figure says.
- Nets across partitions. Moving the port registers into their strips left their logic in the
  spine, and about 190 nets run round a partition. A net that the global routes take across one
  is led round before detailed routing (4 nets in run 44). The closing round leads those whose
  slope or load passes its bounds round by repeaters in the channels (60 in run 45), and holds
  the rest as routed (126). Electrical passes at sign-off, but the logic could move with its
  registers instead.
- DRC's extra rules are left out at the top, as at a release of over 10,000 cells; on the first
  pass they found M2.d (1,738), M3.d (156) and Slt.c on the top metals (7), not judged since.
- Mutant survivors: at the top one of the whole set (a soft-reset responder branch, which moves
  the handshake by a clock) and three of the control set (a coarse-pick bit held at 0, which
  only delays a history hit; the coarse pick's guard after a retirement, which no search meets
  because the retired event's span becomes the window's base; the selected record's dropped
  flag loaded in every cycle, which no record reads), 29 of 30 and 17 of 20 caught. At the
  partition run 41's sign-off counted 28 of 30 and 19 of 20 (a bit of the far-behind compare's
  lead, bit 4 of the window's loaded count, which never exceeds 5, and the history search's
  `decided_before` with no reset), and another run of the same check on the same RTL and bench
  29 of 30 and 20 of 20. The test
  for the coarse-pick bit catches it only while its events arrive 6.3 to 8.0 us after the
  run starts, so a change to the sequencer's rate or the start latency needs its delays
  measured again.
- `make signoff` at the head: run 46 at 33ddd19, from a fresh clone with an empty build folder,
  rebuilt both levels to GDS in 52 minutes, every file the same as run 41's partition (14 files)
  and run 45's top (12 files, SPEF and GDS apart from their dates), so those two sign-off runs
  judge the head's build. Its sign-off steps then ended SIGNOFF PASS for the partition (29
  passed, its record check against run 41's figures among them) and SIGNOFF OPEN for the top (29
  passed, the record check against run 45's figures among them; open on the top layer row), and
  every own check passed; the run took 2 hours 4 minutes and ends `make signoff: failed:
  signoff-top`, since a level's step passes only on SIGNOFF PASS.

## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs sign-off's lock,
design, bench, coverage and mutant checks on both levels, the partition's flow
through placement with its constraint checks, the floorplan check and its failing
case, and sign-off's early checks on both levels.

`make` builds both levels through placement and writes the partition's timing
views for the top. `make LEVEL=frb_partition final views` takes the partition to
its final layout and its timing views, one corner a session, and `make LEVEL=frb_top
final timing-6_final interface-reports` does the same for the chip, with the
capture-link window, lane spread and Gray skew reports. Every stage is keyed on
the content of its inputs, so a stage runs again only when one of them changed.
`make LEVEL=<level> handoff` gathers a level's GDS, LEF, Liberty views, netlist,
SPEF and constraints in build/handoff. `make LEVEL=<level> reproduce
REBUILT=<build folder>` compares a level's files with those of another build, such
as a clean checkout's (GDS and SPEF apart from their dates), and `make
reproduce-bad` sees it fail on a GDS with one shape moved.

`make signoff` rebuilds both levels from the sources to GDS, runs `signoff run`
on each and then the project's own checks, and lists the steps that failed; a
level's sign-off step passes only on SIGNOFF PASS (`make signoff-open-bad` sees it
fail on SIGNOFF OPEN). It runs outside CI and took 2 hours 2 minutes in run 34
(each level's flow at the thread count of its recorded runs, 8 and 12, and
sign-off on 8). The own checks are also
targets of their own: `flat-timing`, `clock-trees`, `floorplan-figures`,
`scan-shift-partition`, `scan-shift-top`, `four-state-partition` and
`four-state-top`, each with a target that sees it fail on a bad input
(`check-flat-timing`, `check-clock-trees`, `check-floorplan-figures`,
`scan-shift-bad`, `four-state-bad`, `LEVEL=frb_top check-interface-reports`).

The project needs the machine's `signoff` command (the sign-off tool: only its
SIGNOFF PASS signs the design off), OpenROAD, Yosys with `read_slang`,
Icarus Verilog, Verilator, KLayout, `jq` and the IHP SG13G2 kit in `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog: `lib` (wrappers), `partition`, `top` |
| tb/ | the top-level testbench |
| model/ | the reference model and the case generator |
| tests/cases/ | generated test cases and the floorplan check's bad input |
| sdc/ | constraints by level and mode |
| flow/ | the Tcl flow library (`lib`) and each level's settings and hooks |
| scripts/ | the project's own checks: floorplan, flat timing, floorplan figures, scan shift and four-state simulations |
| signoff/ | sign-off configurations, locked limits and pending items |
| designs/ | design descriptions for sign-off |
| doc/ | specification, plan, integration notes, review table |
| runs/ | the table of runs and their records |
