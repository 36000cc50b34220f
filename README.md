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

<img src="doc/images/frb_top_final.png" width="360" alt="frb_top, final layout">

The chip's final layout at d7e4d1f (run 52; run 53 at 1e28b1c changed only its fill). The receiver
strips flank partitions A over B (west) and C over D (east, mirrored) with the spine between them.
The flow program and record FIFO SRAMs sit under the capture link band, and the process-monitor
keep-out is at the south-east corner.

## Release 1.0

Release 1.0 is tagged v1.0. Its design is that of 1e28b1c, built by `make signoff`'s steps in runs
50, 52 and 53 (the run record The closing run and release 1.0 in runs/); the commits after 1e28b1c
change documents only. Both levels are signed off: `frb_partition` with SIGNOFF PASS (29 checks)
and its release bars SIGNOFF PASS (30), `frb_top` with its release bars SIGNOFF PASS (31 checks).

## Targets and results

The figures are from runs 52 and 53 (d7e4d1f and 1e28b1c, the same database; run 53 changed only
the chip's fill) and the bench figures from the RTL of 0408da4. The partition's sign-off figures
in run 52 are run 41's, to the last digit.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Capture link throughput | at least 24.9 M records/s | 25.0 | testbench `+test=workload` | 0408da4 |
| Core cycles per retired event | at most 3.0 | 3.0 | testbench `+test=drain` | 0408da4 |
| History path, event to record | at most 12 core cycles | 11.005 core cycles per event in the drain backlog at 15 spans into each coarse segment, 7.998 at 10 | testbench `+test=drain` | 0408da4 |
| Setup, `frb_partition`, slow corner | slack >= 0 at 8.695 ns | +0.175 ns at sign-off, both modes | run 52 | d7e4d1f |
| Hold, `frb_partition`, fast corner | slack >= 0 | +0.092 ns at sign-off | run 52 | d7e4d1f |
| Setup, `frb_top`, slow corner, func | slack >= 0 | routed +0.054 ns (flow, `fclk_a`; `core_clk` +0.104 ns); sign-off +0.054 ns (`u_config_fifo.read_pointer[2]` into its synchronizer's bound); the least setup-type figure of sign-off is the capture link's output setup at the typical corner, +0.030 ns (`cap_data[3]`) | runs 52, 53 | 1e28b1c |
| Hold, `frb_top`, fast corner, func | slack >= 0 | routed +0.049 ns (flow, and flat over both levels); sign-off +0.043 ns | runs 52, 53 | 1e28b1c |
| Setup and hold, shift at 40 ns | slack >= 0 | setup +15.461 ns, hold +0.021 ns at the fast corner (flow); sign-off hold +0.035 ns at the fast corner | runs 52, 53 | 1e28b1c |
| Cells per partition | about 16,000 | 15,825 synthesized logic cells (`WINDOW_DEPTH` 5), 20,568 placed with scan, tree and repairs | run 41 | 4206373 |
| Top's own cells | about 14,000 | 17,125 synthesized logic cells | run 52 | d7e4d1f |
| Partition utilization | 52% | 52.1% synthesized cells in the RTL-freeze outline; 62.9% with scan, tree and repairs | run 41 | 4206373 |
| Die area goals | `frb_top` at most 11,166,000 um2, `frb_partition` at most 794,700 um2 | 3341.52 x 3341.52 um (11,165,756 um2); 732.48 x 1084.86 um (794,638 um2 as sign-off counts it); both goals met at sign-off | runs 52, 53 | 1e28b1c |
| Channels between partitions | 25 um | 25.20 um; 60 um to the event FIFO SRAMs, 161 um to the SRAM row | run 52 | d7e4d1f |
| Keep-out | 250 x 250 um, south-east | placed, free of cells and signal wires | run 18 | 4cc3a62 |
| Capture-link window, both corners | within 0.8 ns of `cap_clk` falling | routed (flow), slow: late side +0.050 ns (`cap_data[3]`), early side +0.062 ns (`cap_data[11]`); fast: +0.039 and +0.490 ns; -0.003 ns on the early side before the closing round set the trail; sign-off output setup and hold met at every corner (least +0.030 ns, typical). Lanes in runs/interface/capture-link-window.run52.txt | run 52 | d7e4d1f |
| Lane spread per port, both corners | 0.4 ns | routed, slow: A 0.114, B 0.144, C 0.049, D 0.118 ns; fast: at most 0.088 ns (A). Lanes in runs/interface/lane-spread.run52.txt | run 52 | d7e4d1f |
| Gray pointer bit skew | within 1 ns | routed: at most 0.526 ns (port A's read pointer, slow) | run 52 | d7e4d1f |
| `core_clk` insertion and skew over both levels | 6.0 ns, 0.8 ns | flat, slow: at most 3.334 ns; skew 0.727 ns over the registers of both levels | run 52 | d7e4d1f |
| `fclk_*` and `mclk` insertion | 3.5 ns | flat, slow: `fclk_a` 2.640, `fclk_b` 1.970, `fclk_c` 1.926, `fclk_d` 1.889, `mclk` 2.240 ns | run 52 | d7e4d1f |
| Scan chains | four, through the top and each partition | 2,881 to 2,941 flops a chain, each shifting its pattern through in the final netlist | run 52 | d7e4d1f |
| Four-state reset | no control output unknown after reset | none unknown in the top's final netlist with its partitions (`cap_clk`, `cap_valid`, `scan_out`), nor in the partition's | run 52 | d7e4d1f |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.066% on VDD and 0.058% on VSS; top 0.52% on VDD and 0.45% on VSS at 200.55 mW | run 52 | d7e4d1f |
| Sign-off, `frb_partition` | SIGNOFF PASS | SIGNOFF PASS, 29 checks; release bars SIGNOFF PASS, 30 checks | run 52 | d7e4d1f |
| Sign-off, `frb_top` | SIGNOFF PASS | release bars SIGNOFF PASS, 31 checks (LVS 28 of 28, DRC on the main and density rules, 2,648 s). `make signoff`'s own top step in run 53 was killed for memory, three sign-off runs at once; run 52's, on the same database before the fill fix, had passed every check but density | run 53 | 1e28b1c |

Routed figures rest on the flow's extraction of the final layout, and those marked sign-off on
the sign-off tool's own extraction. The table of runs in runs/ lists every run and its record.

## Sign-off state

| Level | Last sign-off | Commit | State |
|---|---|---|---|
| `frb_partition` | SIGNOFF PASS, 29 passed; release SIGNOFF PASS, 30 passed (run 52) | d7e4d1f | signed off |
| `frb_top` | release SIGNOFF PASS, 31 passed (run 53) | 1e28b1c | signed off |

The locked limits give `routing.top_layer` TopMetal2 for `frb_top`, since sign-off counts the chip's
ports on their TopMetal2 bond pads, and a die area goal at each level. The rule of the Design plan,
Routing layers, that the top's signals and clocks stay on Metal5 and below is held by the project's
own check `make routed-layers` (25,475 nets and 1,253,241 shapes on run 52; `make
check-routed-layers` sees it fail on a copy with one net moved to TopMetal1). signoff/pending is
empty.

Sign-off leaves the kit's extra DRC rules out of the chip's DRC, as at a release of over 10,000
cells. `make drc-extra-top` runs them. On run 53's chip that run passed: 863 rules with density,
none marked outside the black boxes. Inside partition blocks the extra rules still mark M2.d
(1,307), M3.d (151) and M4.d (22), which sign-off does not count: its checked copy keeps a
partition's wires but none of its vias, so via pads go missing, and the partition's own DRC with
the extra rules (862 rules, run 52) marks none. The kit's bond pad against its I/O cell marks
Pad.fR in 1,426 places, which sign-off notes and does not count.

## Closed

- The documents in doc/, the reference model and its test cases.
- The RTL of both levels and the testbench, which passes all twelve runs at both levels with
  mutants caught above the bars. The history path's latency was fixed at 0408da4.
- Both levels from one `make signoff`'s steps on a clean clone, with the corrected limits and both
  die area goals met, and every own check passing (runs 50 to 53).
- The capture-link window's margins: the closing round sets `cap_clk`'s trail on the routed
  extraction so that the least of the four margins is largest (+0.039 ns, from -0.003 ns).
- The slit rule at the pad straps and the fill spacing of the chip's fill.
- Hand-off views of both levels (`make LEVEL=<level> handoff`, built on run 53's build at 390511d,
  each folder's MANIFEST with its checksums and commit) and the pinout as built
  (doc/pinout.csv, held to the build by `make pinout-check`).

The run records Closed items and how they were closed and The closing run and release 1.0 give
each item's runs and commits.

## Open

- Mutant survivors, each with the reason no test of the Interface specification catches it. At the
  top 29 of 30 and 17 of 20 are caught, at the partition 30 of 30 and 19 of 20 (runs 51 to 53):
  - Top 23, port A's soft-reset responder (`soft_reset_responder.sv` line 25, acknowledge's value
    in the leaving branch held at 0): by reading the RTL, acknowledge then falls while the
    responder still holds and rises again, so the handshake can end an fclk edge later. Both sides
    still leave reset only once both pointers are cleared and synchronized, and the Interface
    specification, Soft resets, names no cycle for the handshake's end: a test that pins one would
    test the implementation, not the specification.
  - Top 92, `pick_bounded` held at 0 in a partition's history search: a history hit comes about
    two core cycles later, inside the 12-cycle bound of the Interface specification, Partition
    interface (the drain run reads 11.005 cycles at its worst backlog with the design as it is).
  - Top 98, `head_retire` held at 0 in the coarse pick's guard: no bench run reaches the guard just
    after a retirement. The one path found to it needs a ring of 256 held spans, and the mutant is
    argued unreachable but not proven so.
  - Top 108, the selected record's dropped flag loaded in every cycle: the flag is read only in a
    cycle in which a record is pushed, where both load it, so no port or register of the
    specification can differ.
  - Partition 109, the history search's `decided_before` without a reset: after reset it is written
    before it is read, so its reset value reaches no output.
  - The partition's count depends on the command's equivalence proof, which timed out under a full
    machine (28 or 29 of 30 in earlier runs, 30 of 30 with 3 proved equivalent on a quieter one).
- The shift taps' trims come in two steps. The hold step's shift session judges its changes on a
  figure in which the new trims' nets have no parasitics yet, so the trims stand whatever that
  figure says.
- About 190 nets run round a partition, because the port registers moved into their strips and
  left their logic in the spine. The closing round leads some by repeaters in the channels and
  holds the rest as routed. Electrical passes, but the logic could move with its registers.
- The link trail times the slow and fast corners only, and sign-off's least output setup is at the
  typical corner (+0.030 ns).
- `make signoff`'s own top step did not run to its end on 1e28b1c: the kernel killed it for memory
  with three sign-off runs at once (run 53). The release run on the same build passed, and run
  52's top step, on the same database with the earlier fill, failed only density.
- The hand-off's Liberty views of the chip are timed on the nominal parasitics at every corner, and
  the fast SRAM model is characterized at -55 C for -40 C: those figures are estimates (each
  hand-off folder's README lists them).

### RTL freeze

RTL is frozen at commit 4d3e15d. A later RTL change needs a reason from a report, a review or a
failing test, named in its commit message. The frozen RTL gives partitions of 732.48 x 1084.86 um at
52% utilization and a die of 3341.52 x 3341.52 um (Design plan, Die outline at RTL freeze). The
partition keeps that outline since 77cc803, and its utilization follows the cells (52.1% at 0408da4).

| Commit | Change | Reason |
|---|---|---|
| 0408da4 | `span_window`: an event past the last loaded span holds the window's base until the window is full, so that the history search starts | failing test: the drain run's history backlog at 15 spans into each coarse segment, 17.004 core cycles per event against 12 |

## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs sign-off's lock, design, bench, coverage,
mutant and early checks on both levels, the partition's flow through placement with its constraint
checks, and the floorplan check with its failing case.

`make` builds both levels through placement. `make LEVEL=frb_partition final views` takes the
partition to its final layout and timing views, and `make LEVEL=frb_top final timing-6_final
interface-reports` does the same for the chip, with the capture-link window, lane spread and Gray
skew reports. A stage runs again only when the content of one of its inputs has changed.

`make signoff` rebuilds both levels from the sources to GDS, runs `signoff run` on each and then
the project's own checks, and lists the steps that failed. It runs outside CI and takes about two
hours. The own checks are targets too (`flat-timing`, `clock-trees`, `floorplan-figures`,
`scan-shift-*`, `four-state-*`, `routed-layers`, `pinout-check`), each with a target that sees it
fail on a bad input. `make LEVEL=<level> reproduce REBUILT=<build folder>` compares a level's files
with those of another build.

`make release-partition` and `make release-top` run sign-off's release bars on a built level, and
`make drc-extra-top` the chip's DRC with the kit's extra rules. `make LEVEL=<level> handoff` gathers a level's hand-off views (GDS, LEF, Liberty, netlist, SPEF and
constraints) in build/handoff. `make pinout` writes the chip's pinout as built from its final
database, and `make pinout-check` holds the pinout table in doc/ to it.

The project needs the machine's `signoff` command, which is the sign-off tool (only its SIGNOFF PASS
signs the design off), OpenROAD, Yosys with `read_slang`, Icarus Verilog, Verilator, KLayout,
Python 3.11 or later, `jq` and the IHP SG13G2 kit in `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog: `lib` (wrappers), `partition`, `top` |
| tb/ | the top-level testbench |
| model/ | the reference model and the case generator |
| tests/cases/ | generated test cases and the own checks' bad inputs |
| sdc/ | constraints by level and mode |
| flow/ | the Tcl flow library (`lib`) and each level's settings and hooks |
| scripts/ | the project's own checks, the hand-off and the pinout |
| signoff/ | sign-off configurations, locked limits and pending items |
| designs/ | design descriptions for sign-off |
| doc/ | specification, plan, integration notes, review table, pinout |
| runs/ | the table of runs and their records |
