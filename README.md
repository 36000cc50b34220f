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

The chip's final layout as built at 6506a38 (run 25): pads by side, the receiver strips with their event FIFO
SRAMs, partitions A over B (west) and C over D (east, mirrored), the spine of
logic between them, the flow program and record FIFO SRAMs in a row under the
capture link band, and the process-monitor keep-out at the south-east corner.
The placed picture is doc/images/frb_top_placed.png.

## Status

The partition is signed off: its full sign-off run ends SIGNOFF PASS with 29 checks
passed and nothing pending, and its figures are recorded in runs/signoff.csv. Rebuilt
from an empty build folder in a fresh clone, it comes out the same, file for file
([runs/010](runs/010-top-closing.rst)), and its closing round and final stage run again
at e1b2fa4 give the same files too. The top is not signed off. Its second closing round
([runs/011](runs/011-top-second-round.rst)) was built from an empty top build folder in
a fresh clone at commit 6506a38 (run 25), and the top figures below are that layout's
unless marked. On it sign-off finds setup in both modes, function hold, the capture
link's window and every load limit met; its misses are listed under Open. The fixes
that its own figures asked for (commits 0e70ae4 and 941b9ea) have not been built. RTL
is frozen (below). Partition figures are from commit 26eb6b3
([run 16](runs/008-partition-eco.rst)).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Capture link throughput | at least 24.9 M records/s | 25.0 | testbench `+test=workload` |
| Core cycles per retired event | at most 3.0 | 3.0 | testbench `+test=drain` |
| Setup, `frb_partition`, slow corner | slack >= 0 at 8.695 ns | +0.028 ns at sign-off, both modes | [run 16](runs/008-partition-eco.rst) |
| Hold, `frb_partition`, fast corner | slack >= 0 | +0.076 ns at sign-off | run 16 |
| Setup, `frb_top`, slow corner, func | slack >= 0 | routed +0.139 ns (flow); met at sign-off in both modes | [run 25](runs/011-top-second-round.rst) |
| Hold, `frb_top`, fast corner, func | slack >= 0 | routed +0.051 ns (flow); met at sign-off | run 25 |
| Setup and hold, shift at 40 ns | slack >= 0 | setup +14.122 ns (flow); hold -0.203 ns (flow), at sign-off -0.073 ns slow and -0.160 ns fast at port C's and the configuration FIFO's Gray first stages, 53 endpoints (open) | run 25 |
| Cells per partition | about 16,000 | 15,711 synthesized (`WINDOW_DEPTH` 5), 20,113 placed with scan, tree and repairs | run 16 |
| Top's own cells | about 14,000 | 17,125 synthesized | run 17 |
| Partition utilization | 52% | 52.0% synthesized cells; 62.6% with scan, tree and repairs | run 16 |
| Channels between partitions | 25 um | 25.20 um; 60 um to the event FIFO SRAMs, 161 um to the SRAM row | run 20 |
| Keep-out | 250 x 250 um, south-east | placed, free of cells and signal wires | run 18 |
| Die | outline at RTL freeze | 3341.52 x 3341.52 um | run 18 |
| Capture-link window, both corners | within 0.8 ns of `cap_clk` falling | routed (flow), slow: late side +0.117 ns, early side -0.016 ns; fast: +0.057 and +0.460 ns; met at sign-off (output delays, both corners) | run 25 |
| Lane spread per port, both corners | 0.4 ns | routed, slow: A 0.370, B 0.240, C 0.085 and D 0.493 ns (open); fast: at most 0.367 ns | run 25 |
| Gray pointer bit skew | within 1 ns | routed: at most 0.726 ns (port D's read pointer, slow) | run 25 |
| `core_clk` insertion and skew over both levels | 6.0 ns, 0.8 ns | run 25, flat: not measured (the check fails on 29 partly annotated tie nets); the top's own registers alone spread 0.811 ns at the slow corner (flow, open). Run 20, flat: at most 4.083 ns, skew 0.878 ns | runs 20 and 25 |
| `fclk_*` and `mclk` insertion | 3.5 ns | run 25 (flow): `fclk_a` up to 3.656 ns (open); run 20, flat: `fclk_b` 3.547 ns at a lock-up latch, the others at most 3.406 ns, `mclk` 2.309 ns | runs 20 and 25 |
| Scan chains | four, through the top and each partition | run 20: 2,881 to 2,941 flops a chain, each shifting its pattern through in the final netlists; run 25: not run, Yosys stops on its netlist (a tie cell named like its net) | runs 20 and 25 |
| Four-state reset | no control output unknown after reset | run 20: none at either level; run 25: not run, as above | runs 20 and 25 |
| Static IR drop | 1.0% partition, 2.0% top | 0.06% partition; top 0.52% on VDD and 0.47% on VSS at 151 mW | runs 16 and 21 |
| Sign-off, `frb_partition` | SIGNOFF PASS | SIGNOFF PASS, 29 checks | run 16 |
| Sign-off, `frb_top` | SIGNOFF PASS | second round's layout, run started at 14:21 on the final layout: design, size, bench, coverage, mutants, placement, grid, corners, constrained, exceptions, sdc and macros pass; slack (shift hold), electrical (4 slope pins), clocks (lock-up latch slope), antenna (1 net), parasitics (29 tie nets) and routing (one short, top layer) open or failing; rtl, structure, equiv, gatesim, crossings, power, IR, LVS and DRC had not ended when this landed (open). First round's layout (run 21): 21 checks passed, LVS among them (28 of 28) | runs 21 and 25 |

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
  with trunks into the receiver strips, buffered shift taps and leaf repeaters,
  repair on the global routes, global and detailed routing with antenna rounds, a
  closing round on the routed layout's extraction, the seal ring and density fill.
- The partition's rebuild from a clean checkout, which gives the same files as the
  signed-off build (`make LEVEL=frb_partition reproduce`).
- Of the first full sign-off run's misses: setup at 734 endpoints, function hold,
  `test_mode`'s unbuffered net, `core_clk`'s pad fanout, clock pin slope, antenna
  ratio and the rtl check on the partitions' scan inputs (run 21).
- Of the first closing round's misses (run 21), on the second round's layout (run 25):
  setup in both modes (-0.100 ns before), the capture link's early side (-0.021 ns), every
  load limit (8 pins) and 21 of the 25 slope misses, with margins at global route and a
  lane edge trim.
- The top built from an empty build folder in a fresh clone, through GDS (run 25).
- The project's own checks, each seen to fail on a bad input: the floorplan check,
  the capture-link window, lane spread and Gray skew reports, flat timing and clock
  insertion over both levels, the partition and channel figures, the scan shift
  simulation through every chain and the four-state reset simulation.

### Open

- `frb_top` is not signed off. Every miss of sign-off on the second closing round's layout
  (run 25) stands in signoff/pending with its figure; the main ones follow.
- Shift hold at the Gray first stages: -0.073 ns at the slow corner and -0.160 ns at the fast
  one (53 endpoints, port C's into `core_clk` and the configuration FIFO's). The shift taps are
  trimmed on the routed layout by the slow corner's balance, and eight trim buffers that set
  port C's tap at the slow corner leave it 0.44 ns early at the fast one.
- Electrical: slope over the limit at 4 pins, `_15556_/A2` 3.032 ns against 2.507, by
  sign-off's extraction (2.72 ns in the flow, which no repair took up).
- Clock slope: the lock-up latches now hang on their leaf buffers, and `scan_lockup_1_1/GATE_N`
  sees 435 ps against 150 ps at the typical corner (3 pins). Behind a leaf repeater it took
  fclk_b 0.047 ns beyond the tree's 3.5 ns. `fclk_a` reaches 3.656 ns in the flow's report.
- Routing: `net8656`, from a repair buffer in the spine to the east strip, stays on Metal5
  straight across partition C through every routing pass (one short at sign-off). The closing
  round's detour (0e70ae4) leads the net round the partition: in its trial the written database
  has no wire across the partition, but the router's last report still names the short there;
  the cause is not settled, and no layout with the detour has been built.
- The lane trim's tie cells were named like their nets: sign-off's parasitics check misses 29
  tie nets, the flow's flat timing fails on them, and Yosys stops on the netlist, so the scan
  shift and four-state simulations did not run on run 25; sign-off's flattening of the final
  netlist for gate simulation stopped on the same clash. They are named apart from 941b9ea on,
  which has not been built.
- Antenna: one net over the ratio (`net11294`, 536.6 against 200, on Metal3), left by the
  closing round's reroute, which has no antenna round of its own.
- Lane spread: port D 0.493 ns against 0.4 at the slow corner, from its nine lane flops'
  fclk_d arrivals alone; the flops hang from different leaves.
- `core_clk` skew over both levels was 0.878 ns on run 20's layout; on run 25's the flat check
  did not run, and the top's own registers spread 0.811 ns at the slow corner.
- Routing: the 71 signal ports end on their bond pads on TopMetal2, above the locked
  top layer of Metal5. The core's signal wiring stays on Metal2 to Metal5; the locked
  limit leaves no room for a pad ring's bond pads, and appears to misstate the
  requirement for a chip with pads.
- DRC: run 25's layout has no DRC verdict yet. On the first round's layout (run 21) the kit's
  main deck marked every layer's fill off the 5 nm grid (6,498,548 markers; snapped from
  f4e6a3f on), TV2.a at 60 places and TV2.b at 89 (the strap cuts over pdngen's arrays, left
  out from bd55e38 on); Pad.fR, which sign-off notes and does not count, at 1,426. The deck's
  extra rules are left out at the top, as at a release of over 10,000 cells; on the first pass
  they found M2.d (1,738), M3.d (156) and Slt.c on the top metals (7).
- The top's rebuild from a clean checkout (run 25) has no second build of the same commit to
  compare with (`make LEVEL=frb_top reproduce`). The partition's stages in both builds were
  re-stamped (`make -t`) after the flow library's guarded edits; runs/011 names them.
- The top's mutants pass; three survivors are listed in its report (context_unit's
  out_valid has no reset, a soft-reset responder branch and a history coarse-pick
  bit).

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
on each and then the project's own checks, and lists the steps that failed. It
runs outside CI and takes about two hours on 8 threads. The own checks are also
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
