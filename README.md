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

The chip's final layout at fa9541f (run 45). The receiver strips flank partitions A over B (west)
and C over D (east, mirrored) with the spine between them. The flow program and record FIFO SRAMs
sit under the capture link band, and the process-monitor keep-out is at the south-east corner.

## Targets and results

The top's figures are from run 45, the partition's from run 41 and the bench figures from the RTL
of 0408da4. Run 46 (`make signoff` at 33ddd19) rebuilt both levels with every file the same.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Capture link throughput | at least 24.9 M records/s | 25.0 | testbench `+test=workload` | 0408da4 |
| Core cycles per retired event | at most 3.0 | 3.0 | testbench `+test=drain` | 0408da4 |
| History path, event to record | at most 12 core cycles | 11.005 core cycles per event in the drain backlog at 15 spans into each coarse segment, 7.998 at 10 (17.004 before 0408da4) | testbench `+test=drain` | 0408da4 |
| Setup, `frb_partition`, slow corner | slack >= 0 at 8.695 ns | +0.175 ns at sign-off, both modes (4206373); +0.028 ns before the RTL change (runs 16 and 34) | run 41 | 4206373 |
| Hold, `frb_partition`, fast corner | slack >= 0 | +0.092 ns at sign-off (4206373); +0.076 ns before | run 41 | 4206373 |
| Setup, `frb_top`, slow corner, func | slack >= 0 | routed +0.054 ns (flow, `fclk_a`; `core_clk` +0.093 ns); sign-off +0.049 ns (the worst corner, typical; +0.054 ns at the slow corner, `u_config_fifo.read_pointer[2]` into its synchronizer's bound), every setup and recovery item met | run 45 | fa9541f |
| Hold, `frb_top`, fast corner, func | slack >= 0 | routed +0.049 ns (flow, flat over both levels too); sign-off +0.043 ns at the fast corner; the least hold figure of the run is the capture link's `cap_data[11]` output hold at the slow corner, +0.016 ns, every hold and removal item met | run 45 | fa9541f |
| Setup and hold, shift at 40 ns | slack >= 0 | setup +15.461 ns (flow); hold +0.014 ns at the fast corner (flow, and flat over both levels); met at sign-off at every corner, hold +0.031 ns at the fast corner (run 40 had missed by 0.009 ns) | run 45 | fa9541f |
| Cells per partition | about 16,000 | 15,825 synthesized (`WINDOW_DEPTH` 5; 15,711 before the RTL change), 20,568 placed with scan, tree and repairs | run 41 | 4206373 |
| Top's own cells | about 14,000 | 17,125 synthesized | run 17 | 4cc3a62 |
| Partition utilization | 52% | 52.1% synthesized cells in the RTL-freeze outline (52.0% before the RTL change); 62.9% with scan, tree and repairs | run 41 | 4206373 |
| Channels between partitions | 25 um | 25.20 um; 60 um to the event FIFO SRAMs, 161 um to the SRAM row | run 28 | 6a10c14 |
| Keep-out | 250 x 250 um, south-east | placed, free of cells and signal wires | run 18 | 4cc3a62 |
| Die | outline at RTL freeze, at most 11,166,000 um2 | 3341.52 x 3341.52 um | run 18 | 4cc3a62 |
| Capture-link window, both corners | within 0.8 ns of `cap_clk` falling | routed (flow), slow: late side +0.089 ns, early side +0.002 ns; fast: +0.041 and +0.474 ns; at sign-off every lane's output setup and hold is met (run 43's layout had read -0.003 ns on the early side) | run 45 | fa9541f |
| Lane spread per port, both corners | 0.4 ns | routed, slow: A 0.114, B 0.144, C 0.049, D 0.118 ns; fast: at most 0.088 ns (A) | run 45 | fa9541f |
| Gray pointer bit skew | within 1 ns | routed: at most 0.526 ns (port A's read pointer, slow) | run 45 | fa9541f |
| `core_clk` insertion and skew over both levels | 6.0 ns, 0.8 ns | flat, slow: at most 3.334 ns; skew 0.727 ns over the registers of both levels (run 44: 0.827 ns) | run 45 | fa9541f |
| `fclk_*` and `mclk` insertion | 3.5 ns | flat, slow: `fclk_a` 2.640, `fclk_b` 1.970, `fclk_c` 1.926, `fclk_d` 1.889, `mclk` 2.240 ns | run 45 | fa9541f |
| Scan chains | four, through the top and each partition | 2,881 to 2,941 flops a chain, each shifting its pattern through in the final netlist | run 45 | fa9541f |
| Four-state reset | no control output unknown after reset | none unknown in the top's final netlist with its partitions (`cap_clk`, `cap_valid`, `scan_out`), nor in the partition's | runs 44 and 45 | 159bc66, fa9541f |
| Static IR drop | 1.0% partition, 2.0% top | 0.07% partition; top 0.50% on VDD and 0.44% on VSS at 200.50 mW | runs 41 and 45 | 4206373, fa9541f |
| Sign-off, `frb_partition` | SIGNOFF PASS | SIGNOFF PASS, 28 checks, at 4206373 on the changed RTL. Runs 36, 39 and 40 on the changed RTL failed electrical on SRAM pins; runs 16 and 34, before the change, passed with 29 | run 41 | 4206373 |
| Sign-off, `frb_top` | SIGNOFF PASS | not signed off: SIGNOFF OPEN, 28 checks passed at fa9541f, the one open item routing's top layer row (pending); LVS 28 of 28, DRC 3 of 3 (3,538 s). Run 40 had failed on shift hold at the fast corner (-0.009 ns) | run 45 | fa9541f |

Routed figures rest on the flow's extraction of the final layout, and those marked sign-off on
the sign-off tool's own extraction. The table of runs in runs/ lists every run and its record.

## Sign-off state

| Level | Last sign-off | Commit | State |
|---|---|---|---|
| `frb_partition` | SIGNOFF PASS, 28 passed (run 41), and again 29 passed in run 46 at 33ddd19 | 4206373 | signed off, die area goal not yet judged |
| `frb_top` | SIGNOFF OPEN, 28 passed, open on the top layer row alone (run 45), and again 29 passed in run 46 at 33ddd19 | fa9541f | not signed off |

The locked limits were corrected after run 46. `routing.top_layer` is now TopMetal2 for `frb_top`,
and the top layer row has left signoff/pending. Both levels gained a goal on die area: at most
11,166,000 um2 for `frb_top` (3341.52 x 3341.52 um) and at most 794,700 um2 for `frb_partition`
(732.48 x 1084.86 um). Sign-off counts the chip's ports on their TopMetal2 bond pads, so the rule of
the Design plan, Routing layers, that the top's signals and clocks stay on Metal5 and below is held
by the project's own check `make routed-layers` (`make check-routed-layers` sees it fail on a copy
with one net moved to TopMetal1). The floorplan check takes its top layer from the plan (Metal4 in
the partition). The top's sign-off with the corrected limits is still to be run, so the top is not
yet signed off. Run 46 ended `make signoff: failed: signoff-top`, because a level's step passes
only on SIGNOFF PASS.

## Closed

- The documents in doc/, the reference model and its test cases.
- The RTL of both levels and the testbench, which passes all twelve runs at both levels with
  mutants caught above the bars. The history path's latency was fixed at 0408da4.
- The partition to a signed-off GDS, and the top's flow through GDS, both reproduced file for file.
- The misses of the top's sign-off runs and own checks from run 21 to run 44, by run 45's layout.
- The project's own checks, each seen to fail on a bad input, and `make signoff` as one command.

The run record Closed items and how they were closed gives each item's runs and commits.

## Open

- `frb_top` is not signed off. Its sign-off with the corrected limits has not yet been run.
- The capture-link window's early side at the slow corner is thin (+0.002 ns at `cap_data[11]` in
  run 45, -0.003 ns on run 43's layout), because no step aimed at that margin once the lanes were
  routed. From cc7b297 the closing round picks the `cap_clk` delay-chain setting with the largest
  least window margin, which no run has built yet.
- The shift taps' trims come in two steps. The hold step's shift session judges its changes on a
  figure in which the new trims' nets have no parasitics yet (-0.015 ns on run 33, where the final
  extraction reads +0.027 ns), so the trims stand whatever that figure says.
- About 190 nets run round a partition, because the port registers moved into their strips and
  left their logic in the spine. Those that the global routes take across one are led round before
  detailed routing (4 nets in run 44). The closing round leads 60 by repeaters in the channels
  (run 45) and holds 126 as routed. Electrical passes, but the logic could move with its registers.
- DRC's extra rules are left out at the top, as at a release of over 10,000 cells. On the first
  pass they found M2.d (1,738), M3.d (156) and Slt.c on the top metals (7), not judged since. A
  sign-off configuration with those rules is kept in signoff/ and has not been run.
- Mutant survivors. The top catches 29 of 30 and 17 of 20. A soft-reset responder branch moves
  the handshake by a clock, a coarse-pick bit held at 0 only delays a history hit, the coarse pick's
  guard after a retirement is met by no search, and no record reads the selected record's dropped
  flag. The partition caught 28 of 30 and 19 of 20 in run 41 (29 of 30 and 20 of 20 in another run),
  missing a bit of the far-behind compare's lead, bit 4 of the window's loaded count (never above 5)
  and the history search's `decided_before` with no reset. The coarse-pick test catches its bit only
  while events arrive 6.3 to 8.0 us after the start, so a change of sequencer rate or start latency
  needs those delays measured again.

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

`make LEVEL=<level> handoff` gathers a level's hand-off views (GDS, LEF, Liberty, netlist, SPEF and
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
