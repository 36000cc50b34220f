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

The chip's final layout: pads by side, the receiver strips with their event FIFO
SRAMs, partitions A over B (west) and C over D (east, mirrored), the spine of
logic between them, the flow program and record FIFO SRAMs in a row under the
capture link band, and the process-monitor keep-out at the south-east corner.
The placed picture is doc/images/frb_top_placed.png.

## Status

The partition is signed off: its full sign-off run ends SIGNOFF PASS with 29 checks
passed and nothing pending, and its figures are recorded in runs/signoff.csv. The
top is taken through scan, clock trees, global and detailed routing, seal ring,
fill and GDS, and its first full sign-off run is recorded in
[runs/009](runs/009-top-first-pass.rst). RTL is frozen (below). Partition figures
are from commit 26eb6b3 ([run 16](runs/008-partition-eco.rst)); top figures are
from commit 4cc3a62 ([runs 17 to 19](runs/009-top-first-pass.rst)) unless the run
named says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Capture link throughput | at least 24.9 M records/s | 25.0 | testbench `+test=workload` |
| Core cycles per retired event | at most 3.0 | 3.0 | testbench `+test=drain` |
| Setup, `frb_partition`, slow corner | slack >= 0 at 8.695 ns | +0.028 ns at sign-off, both modes | [run 16](runs/008-partition-eco.rst) |
| Hold, `frb_partition`, fast corner | slack >= 0 | +0.076 ns at sign-off | run 16 |
| Setup, `frb_top`, slow corner, func | slack >= 0 | after the clock tree +0.029 ns; routed -1.333 ns (flow), -1.695 ns at sign-off, 734 endpoints (open) | [runs 17 to 19](runs/009-top-first-pass.rst) |
| Hold, `frb_top`, fast corner, func | slack >= 0 | after the clock tree +0.050 ns; routed -0.177 ns (flow), -0.128 ns at sign-off (open) | runs 17 to 19 |
| Setup and hold, shift at 40 ns | slack >= 0 | setup +14.621 ns; hold -0.227 ns (flow) and -0.400 ns at sign-off at synchroniser inputs (open) | runs 18 and 19 |
| Cells per partition | about 16,000 | 15,711 synthesized (`WINDOW_DEPTH` 5), 20,113 placed with scan, tree and repairs | run 16 |
| Top's own cells | about 14,000 | 17,125 synthesized | run 17 |
| Partition utilization | 52% | 52.0% synthesized cells; 62.6% with scan, tree and repairs | run 16 |
| Channels between partitions | 25 um | 25.20 um; 60 um to the event FIFO SRAMs, 161 um to the SRAM row | run 18 |
| Keep-out | 250 x 250 um, south-east | placed, free of cells and signal wires | run 18 |
| Die | outline at RTL freeze | 3341.52 x 3341.52 um | run 18 |
| Capture-link window, both corners | within 0.8 ns of `cap_clk` falling | routed, slow: late side +0.051 ns, early side -0.023 ns (open); fast: +0.028 and +0.445 ns | run 18 |
| Lane spread per port, both corners | 0.4 ns | routed: at most 0.261 ns (port D, slow) | run 18 |
| Gray pointer bit skew | within 1 ns | routed: at most 0.681 ns (port C's read pointer, slow) | run 18 |
| `core_clk` insertion and skew over both levels | 6.0 ns, 0.8 ns | routed, flat: at most 4.155 ns; skew 0.742 ns slow, 0.400 ns fast | run 18 |
| `fclk_*` and `mclk` insertion | 3.5 ns | routed, flat: at most 3.422 ns and 2.315 ns | run 18 |
| Scan chains | four, through the top and each partition | 2,881 to 2,941 flops a chain, each shifting its pattern through in the final netlists | run 18 |
| Four-state reset | no control output unknown after reset | none at either level | run 18 |
| Static IR drop | 1.0% partition, 2.0% top | 0.06% partition; top 0.53% on VDD and 0.46% on VSS at 146 mW | runs 16 and 19 |
| Sign-off, `frb_partition` | SIGNOFF PASS | SIGNOFF PASS, 29 checks | run 16 |
| Sign-off, `frb_top` | SIGNOFF PASS | first full run: 20 checks pass, LVS among them, 7 fail (slack, electrical, clocks, antenna, routing, and equiv and rtl on the partitions' scan inputs, since configured); DRC had not ended (open) | run 19 |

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
  with trunks into the receiver strips and buffered shift taps, global and detailed
  routing, the seal ring and density fill.
- The project's own checks, each seen to fail on a bad input: the floorplan check,
  the capture-link window, lane spread and Gray skew reports, flat timing and clock
  insertion over both levels, the partition and channel figures, the scan shift
  simulation through every chain and the four-state reset simulation.

### Open

- `frb_top` is not signed off; every miss of its first sign-off run stands in
  signoff/pending with its figure. The main ones are below.
- Routed setup on `core_clk`: -1.695 ns at sign-off over 734 endpoints, most of them
  the sequencer's stacks, after nets such as `u_config_decoder.port_enable[1]` were
  routed far longer than placement estimated (0.317 pF, 2.0 ns slope). The top has
  no closing round on its routed layout yet, and repair at global route is off.
- Hold: -0.128 ns in function (31 endpoints, fast corner) and -0.400 ns in shift at
  the synchronisers' inputs, which shift hold repair leaves alone to keep the Gray
  pointers' 1 ns bound.
- The capture link's early side misses by 23 ps at the slow corner on the routed
  layout.
- Electrical: `test_mode` leaves its pad unbuffered (4.2 ns slope), 26 pins over
  their load limit, `core_clk`'s pad drives 9 loads against 8, and 138 clock pins
  have a slope above 150 ps at the typical corner.
- 170 nets over the antenna ratio: the top runs no antenna rounds yet, since each
  incremental reroute took over 20 minutes.
- Routing: the 71 signal ports end on their bond pads on TopMetal2, above the
  locked top layer of Metal5. The core's signal wiring stays on Metal2 to Metal5;
  the locked limit leaves no room for a pad ring's bond pads.
- Density: Metal2 at 34.9% of the chip against 35%, and 800 um windows over the
  partitions below 25% on Metal2 and Metal3, since the partitions' layouts hold no
  fill. Nine pad joints where an IOVdd pad meets another pad need a 1 um I/O filler.
- The top's DRC: its first full sign-off run had not ended it when this pass
  landed (LVS passed after 70 minutes on the 167 MB GDS). The rtl check failed on the partitions' scan inputs like equiv did; equiv
  passes with those pins held at 0 in `[[inserted]]`, and rtl has not run again.
- The partition's layout at the top was built against the partition's views from
  before its closing round; sign-off reads the views after it.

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
SPEF and constraints in build/handoff.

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
