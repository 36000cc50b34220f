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

The chip's final layout as built at f4e6a3f (run 22): pads by side, the receiver strips with their event FIFO
SRAMs, partitions A over B (west) and C over D (east, mirrored), the spine of
logic between them, the flow program and record FIFO SRAMs in a row under the
capture link band, and the process-monitor keep-out at the south-east corner.
The placed picture is doc/images/frb_top_placed.png.

## Status

The partition is signed off: its full sign-off run ends SIGNOFF PASS with 29 checks
passed and nothing pending, and its figures are recorded in runs/signoff.csv. Rebuilt
from an empty build folder in a fresh clone, it comes out the same, file for file
([runs/010](runs/010-top-closing.rst)). The top is not signed off. Its closing pass
([runs/010](runs/010-top-closing.rst)) repairs on the global routes and closes on the
routed layout's extraction. The layout of the pass's first closing round (commit
372ba30, runs 20 and 21) is the one that went through a full sign-off run, and the top
figures below are its own unless marked. A second round with larger repair margins
(commit f4e6a3f, runs 22 and 23) came out with two nets shorted across partition A, and
its margins are taken out again. The flow at 232ed52 is 372ba30's with the receive lanes
kept out of the repairs, the closing round's routing bounded and the fill on the kit's
5 nm grid; it has not been run end to end. RTL is frozen (below). Partition figures
are from commit 26eb6b3 ([run 16](runs/008-partition-eco.rst)).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Capture link throughput | at least 24.9 M records/s | 25.0 | testbench `+test=workload` |
| Core cycles per retired event | at most 3.0 | 3.0 | testbench `+test=drain` |
| Setup, `frb_partition`, slow corner | slack >= 0 at 8.695 ns | +0.028 ns at sign-off, both modes | [run 16](runs/008-partition-eco.rst) |
| Hold, `frb_partition`, fast corner | slack >= 0 | +0.076 ns at sign-off | run 16 |
| Setup, `frb_top`, slow corner, func | slack >= 0 | after the tree +0.009 ns; routed +0.115 ns (flow), -0.100 ns at sign-off, 9 endpoints (open) | [runs 20 and 21](runs/010-top-closing.rst) |
| Hold, `frb_top`, fast corner, func | slack >= 0 | routed +0.049 ns (flow), +0.038 ns at sign-off | runs 20 and 21 |
| Setup and hold, shift at 40 ns | slack >= 0 | setup +14.731 ns; hold -0.300 ns (flow) and -0.279 ns at sign-off at the Gray first stages (open) | runs 20 and 21 |
| Cells per partition | about 16,000 | 15,711 synthesized (`WINDOW_DEPTH` 5), 20,113 placed with scan, tree and repairs | run 16 |
| Top's own cells | about 14,000 | 17,125 synthesized | run 17 |
| Partition utilization | 52% | 52.0% synthesized cells; 62.6% with scan, tree and repairs | run 16 |
| Channels between partitions | 25 um | 25.20 um; 60 um to the event FIFO SRAMs, 161 um to the SRAM row | run 20 |
| Keep-out | 250 x 250 um, south-east | placed, free of cells and signal wires | run 18 |
| Die | outline at RTL freeze | 3341.52 x 3341.52 um | run 18 |
| Capture-link window, both corners | within 0.8 ns of `cap_clk` falling | routed, slow: late side +0.052 ns, early side -0.030 ns (open); fast: +0.022 and +0.440 ns | run 20 |
| Lane spread per port, both corners | 0.4 ns | routed: port A 0.371 ns (slow); ports B and D not measured, with a hold cell between eight pads and their flops (open) | run 20 |
| Gray pointer bit skew | within 1 ns | routed: at most 0.730 ns (port D's read pointer, slow) | run 20 |
| `core_clk` insertion and skew over both levels | 6.0 ns, 0.8 ns | routed, flat: at most 4.083 ns; skew 0.878 ns slow (open), 0.482 ns fast | run 20 |
| `fclk_*` and `mclk` insertion | 3.5 ns | routed, flat: `fclk_b` 3.547 ns at a lock-up latch (open), the others at most 3.406 ns; `mclk` 2.309 ns | run 20 |
| Scan chains | four, through the top and each partition | 2,881 to 2,941 flops a chain, each shifting its pattern through in the final netlists | run 20 |
| Four-state reset | no control output unknown after reset | none at either level | run 20 |
| Static IR drop | 1.0% partition, 2.0% top | 0.06% partition; top 0.52% on VDD and 0.47% on VSS at 151 mW | runs 16 and 21 |
| Sign-off, `frb_partition` | SIGNOFF PASS | SIGNOFF PASS, 29 checks | run 16 |
| Sign-off, `frb_top` | SIGNOFF PASS | first round's layout: 21 checks pass, LVS among them (28 of 28), and rtl, antenna and clocks pass every item but fail on their pending rows, since dropped; slack, electrical and routing open; the main and density DRC decks ended with the fill off grid (6,498,548 markers, since snapped), TV2.a (60) and TV2.b (89), and the run had no verdict yet (open) | run 21 |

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
- The project's own checks, each seen to fail on a bad input: the floorplan check,
  the capture-link window, lane spread and Gray skew reports, flat timing and clock
  insertion over both levels, the partition and channel figures, the scan shift
  simulation through every chain and the four-state reset simulation.

### Open

- `frb_top` is not signed off. Every miss of the full run on the first round's layout
  (run 21) stands in signoff/pending with its figure; the main ones follow.
- Setup: -0.100 ns at 9 endpoints at the slow corner, from
  `u_config_decoder.port_enable[1]` into the sequencer's call stack. Sign-off's
  extraction reads about 0.2 ns more than the kit's (+0.115 ns in the flow). The margins
  tried against it in the second round broke the routing (below).
- Hold in shift at the Gray pointers' first synchroniser stages: -0.279 ns at 42
  endpoints. Shift hold repair now reaches them, but only within their functional
  1 ns bound, which leaves about 0.1 ns to give; the shift trees meet no closer.
- The capture link's early side: -0.021 ns at 10 of 17 lanes at the slow corner at
  sign-off (-0.030 ns in the flow). The falling lanes reach their pads some 0.2 ns
  before the rising ones, and the window's margin is a few tens of picoseconds.
- Electrical: slope over the limit at 25 pins (2.804 ns at `_15556_/A2` against 2.507,
  0.836 ns at an event FIFO SRAM address pin against 0.595) and load over the limit at
  8 pins (381.5 fF against 300), all by sign-off's extraction.
- Receive lanes: hold repair on the global routes put a delay cell between eight pads
  of ports B and D and their lane flops, so the lane spread report stops at port B. The
  lanes' nets are kept out of the repairs from 232ed52 on, which has not been built.
- `core_clk` skew over the registers of both levels is 0.878 ns at the slow corner
  against 0.8 ns, and `fclk_b` reaches a lock-up latch at 3.547 ns against 3.5 ns. The
  leaf repeaters that brought every clock pin's slope within 150 ps give some sinks
  one buffer more than their neighbours, and the balancing steps move only the means.
- Routing: the 71 signal ports end on their bond pads on TopMetal2, above the locked
  top layer of Metal5. The core's signal wiring stays on Metal2 to Metal5; the locked
  limit leaves no room for a pad ring's bond pads, and appears to misstate the
  requirement for a chip with pads.
- DRC: on the first round's layout the kit's main deck marks every layer's fill off
  the 5 nm grid (6,498,548 markers; the fill is snapped from f4e6a3f on, not yet
  judged), TV2.a at 60 places and TV2.b at 89; Pad.fR, which sign-off notes and does
  not count, at 1,426. The density deck and the front-end and well rules find nothing.
  The run had not given its verdict when this landed. The deck's extra rules are left
  out at the top, as at a release of over 10,000 cells; on the first pass they found
  M2.d (1,738), M3.d (156) and Slt.c on the top metals (7).
- The second round (f4e6a3f): its routing stopped at 12 passes with four markers, two
  nets shorted across partition A on Metal3, and sign-off read 11 pF on the partitions'
  clock branches, setup -1.509 ns and hold -1.949 ns (run 23). Its margins are removed
  at 232ed52; the cause of the shorts is not settled.
- The top has not been rebuilt from a clean checkout, and the flow at 232ed52 has not
  been run end to end. Stages of the working build were re-stamped (`make -t`) after
  edits that only added a setting that a later stage reads; runs/010 lists them.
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
