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

The chip's final layout as built at db13739 (run 27): pads by side, the receiver strips with their event FIFO
SRAMs, partitions A over B (west) and C over D (east, mirrored), the spine of
logic between them, the flow program and record FIFO SRAMs in a row under the
capture link band, and the process-monitor keep-out at the south-east corner.
The placed picture is doc/images/frb_top_placed.png.

## Status

The partition is signed off: its full sign-off run ends SIGNOFF PASS with 29 checks
passed and nothing pending, and its figures are recorded in runs/signoff.csv. Rebuilt
from an empty build folder in a fresh clone, it comes out the same, file for file
([runs/010](runs/010-top-closing.rst)), and its closing round and final stage run again
at e1b2fa4 give the same files too. The top is not signed off. Its third closing round
([runs/012](runs/012-top-third-round.rst)) ran the closing round and the final stage again
at commit db13739 on the routed layout of run 25, which was built from an empty top build
folder in a fresh clone at 6506a38 and whose earlier stages' inputs are unchanged since (run
27). The top figures below are that layout's unless marked. On it sign-off finds function
setup short by 0.004 ns at one endpoint and function hold by 0.020 ns at one, shift hold
short at the Gray first stages, and one clock slope miss; routing has no short, and
antenna, slope, load, parasitics, LVS, equivalence, gate simulation, crossings and IR pass.
The misses are listed under Open. DRC is clean: the kit's main, density, front-end and well
decks find nothing that counts. RTL is frozen (below). Partition figures are from commit 26eb6b3
([run 16](runs/008-partition-eco.rst)).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Capture link throughput | at least 24.9 M records/s | 25.0 | testbench `+test=workload` |
| Core cycles per retired event | at most 3.0 | 3.0 | testbench `+test=drain` |
| Setup, `frb_partition`, slow corner | slack >= 0 at 8.695 ns | +0.028 ns at sign-off, both modes | [run 16](runs/008-partition-eco.rst) |
| Hold, `frb_partition`, fast corner | slack >= 0 | +0.076 ns at sign-off | run 16 |
| Setup, `frb_top`, slow corner, func | slack >= 0 | routed +0.135 ns (flow); at sign-off -0.004 ns at one endpoint (open), met in shift | [run 27](runs/012-top-third-round.rst) |
| Hold, `frb_top`, fast corner, func | slack >= 0 | routed -0.036 ns (flow); at sign-off -0.020 ns at one event FIFO SRAM address pin (open) | run 27 |
| Setup and hold, shift at 40 ns | slack >= 0 | setup +14.122 ns (flow); hold -0.209 ns (flow), at sign-off -0.085 ns slow (8 endpoints), -0.164 ns fast (54) at port C's and the configuration FIFO's Gray first stages (open) | run 27 |
| Cells per partition | about 16,000 | 15,711 synthesized (`WINDOW_DEPTH` 5), 20,113 placed with scan, tree and repairs | run 16 |
| Top's own cells | about 14,000 | 17,125 synthesized | run 17 |
| Partition utilization | 52% | 52.0% synthesized cells; 62.6% with scan, tree and repairs | run 16 |
| Channels between partitions | 25 um | 25.20 um; 60 um to the event FIFO SRAMs, 161 um to the SRAM row | run 27 |
| Keep-out | 250 x 250 um, south-east | placed, free of cells and signal wires | run 18 |
| Die | outline at RTL freeze | 3341.52 x 3341.52 um | run 18 |
| Capture-link window, both corners | within 0.8 ns of `cap_clk` falling | routed (flow), slow: late side +0.113 ns, early side -0.011 ns; fast: +0.055 and +0.461 ns; at sign-off the output delay checks pass at every corner | run 27 |
| Lane spread per port, both corners | 0.4 ns | routed, slow: A 0.120, B 0.138, C 0.085, D 0.131 ns; fast: at most 0.207 ns (D) | run 27 |
| Gray pointer bit skew | within 1 ns | routed: at most 0.727 ns (port D's read pointer, slow) | run 27 |
| `core_clk` insertion and skew over both levels | 6.0 ns, 0.8 ns | flat, slow: at most 4.691 ns; skew 0.811 ns over the registers of both levels (open), the partitions' own 0.182 ns | run 27 |
| `fclk_*` and `mclk` insertion | 3.5 ns | flat, slow: `fclk_a` 3.656 ns at lock-up latch `scan_lockup_2_4` (open); `fclk_b` 3.315, `fclk_c` 2.640, `fclk_d` 2.913, `mclk` 2.272 ns | run 27 |
| Scan chains | four, through the top and each partition | 2,881 to 2,941 flops a chain, each shifting its pattern through in the final netlist | run 27 |
| Four-state reset | no control output unknown after reset | none unknown in the top's final netlist with its partitions (`cap_clk`, `cap_valid`, `scan_out`); run 20: none at either level | runs 20 and 27 |
| Static IR drop | 1.0% partition, 2.0% top | 0.06% partition; top 0.52% on VDD and 0.46% on VSS at 207 mW | runs 16 and 27 |
| Sign-off, `frb_partition` | SIGNOFF PASS | SIGNOFF PASS, 29 checks | run 16 |
| Sign-off, `frb_top` | SIGNOFF PASS | not signed off. Run 27 ends SIGNOFF FAIL with the pending rows written for run 25: 22 checks pass, LVS (28 of 28), equivalence, gate simulation, crossings, rtl, IR, power and levels among them, and every DRC item passes; slack fails (function setup -0.004 ns, function hold -0.020 ns, shift hold), clocks and record are open; antenna, parasitics, electrical, DRC and routing failed only on stale pending rows, now dropped. With the rows of this commit, antenna, parasitics and electrical pass and slack, routing (top layer) and clocks are open | run 27 |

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
  closing round on the routed layout's extraction with its own edits (tap trims, lane
  clock trims, slope buffers, detours round the partitions) and a shift hold step, the
  seal ring and density fill.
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
- The top built from an empty build folder in a fresh clone, through GDS (run 25), and
  its closing round run again on that routed layout (run 27).
- The project's own checks, each seen to fail on a bad input: the floorplan check,
  the capture-link window, lane spread and Gray skew reports, flat timing and clock
  insertion over both levels, the partition and channel figures, the scan shift
  simulation through every chain and the four-state reset simulation.

### Open

- `frb_top` is not signed off. Every miss of sign-off on the third closing round's layout
  (run 27) stands in signoff/pending with its figure; the main ones follow.
- Shift hold at the Gray first stages: -0.085 ns at the slow corner (8 endpoints), -0.122 ns
  at the typical and -0.164 ns at the fast one (54), at port C's and the configuration FIFO's
  crossings into `core_clk`. In shift both ends of a crossing take `core_clk` from its pad, one
  through a tap's chain, trunk, mux and fclk tree, the other through `core_clk`'s own chain,
  trunk and tree, about 4 ns each that they don't share, and the 5% OCV derates set about
  0.4 ns of that against each hold check where the data paths take 0.33 ns. At every fclk tap
  the two directions' slacks add up to less than nothing at the fast corner, so no tap setting
  meets both, and the 1 ns Gray bound leaves no room to pad (runs/012). The cure is in the tree
  stage: taps that branch from `core_clk`'s own chain and trunk, so that more of the two paths
  is shared. Not started.
- Function setup: -0.004 ns at one endpoint (`u_config_decoder.port_enable[3]` to
  `u_sequencer.u_call_stack.entries[21]/D`) by sign-off's extraction; the flow reads +0.135 ns.
- Function hold: -0.020 ns at `u_event_fifo_d.u_sram.u_macro/A_ADDR[8]` at the fast corner
  (-0.036 ns in the flow). The closing round's slope buffer beside `hold10619` took out the
  slow wire that had held the path, and the round's hold repair, which runs after the edits,
  saw the buffer's new net without parasitics.
- Clock slope: `scan_lockup_1_1/GATE_N` sees 435 ps against 150 ps at the typical corner
  (3 pins): the latch sits 1055 um from its buffer on `clknet_5_29_0_fclk_b_root`. A repeater
  put in on the routed layout ran its new net across partition A (run 26), so the clock slope
  repair is left off, and the cure lies in the tree stage.
- Clock insertion and skew (flat, slow): `fclk_a` reaches 3.656 ns at lock-up latch
  `scan_lockup_2_4` against 3.5, and `core_clk` spreads 0.811 ns over the registers of both
  levels against 0.8 (the top's own registers).
- The flow's capture link window report misses its early side at the slow corner by 0.011 ns
  (0.016 ns on run 25); sign-off's output delay checks pass at every corner.
- Routing: the 71 signal ports end on their bond pads on TopMetal2, above the locked
  top layer of Metal5. The core's signal wiring stays on Metal2 to Metal5; the locked
  limit leaves no room for a pad ring's bond pads, and appears to misstate the
  requirement for a chip with pads.
- The router's last report in the closing round still names `net8656` across partition C
  (2 markers), where the written database routes it round the partition and sign-off's routing
  check finds no short; the report was not read again in a fresh session.
- DRC's extra rules are left out at the top, as at a release of over 10,000 cells; on the first
  pass they found M2.d (1,738), M3.d (156) and Slt.c on the top metals (7), not judged since.
- The top's rebuild from a clean checkout has no second build of the same commit to compare
  with (`make LEVEL=frb_top reproduce`). Run 27 kept run 25's stages through detailed routing,
  whose inputs are unchanged; the partition's stages were re-stamped (`make -t`) after the
  flow library's guarded edits (runs/011, runs/012).
- The top's mutants pass; three survivors of the whole set are listed in its report
  (context_unit's out_valid has no reset, a soft-reset responder branch and a history
  coarse-pick bit), and five of the control set (run 27).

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
