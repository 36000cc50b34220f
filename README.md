# Boomslang-FRB

Boomslang-FRB is the fail record builder of a tester pin card. It takes the fail events of four
pin-electronics devices (a 32-bit cycle number and a 16-bit fail mask each, on four receive
ports), replays the flow program in a shadow sequencer to rebuild each event's pattern context,
and sends one 64-bit fail record per event over a 16-bit capture link. Four placements of the
hardened partition `frb_partition` build the records. The chip `frb_top` holds the pad ring, 15
SRAMs, the receivers, the sequencer, the record arbiter and FIFO and the capture link. It is built
in IHP SG13G2 for 115 MHz at the slow corner (1.08 V, 125 C).

<img src="doc/images/frb_top_final.png" width="360" alt="frb_top, final layout, release 1.0 and 1.1"> <img src="doc/images/frb_top_release_1_2.png" width="360" alt="frb_top, final layout of release 1.2, run 73">

Left, the chip's final layout of releases 1.0 and 1.1 (run 52, whose fill run 53 replaced). Right,
release 1.2's final chip of run 73, with shorter partitions and the same die. Partitions A over B (west) and C over
D (east, mirrored) sit beside their receiver strips with the spine between them. The flow program
and record FIFO SRAMs lie under the capture link band, and the process-monitor keep-out is at the
south-east corner.

## Releases

| Release | Design commit | Release commit | State |
|---|---|---|---|
| 1.0 | 1e28b1c | 8cbb4a6 | signed off at both levels (runs 52, 53) |
| 1.1 | 257c7b2 | da1f915 | release 1.0 with ECO 1, signed off at all three configurations (runs 55, 57) |
| 1.2 | e1ce4a6 | the commit tagged v1.2 | clock gating, placed strips, ECO 1 in the RTL, `scan_en` qualified by `test_mode`, receive lane edge trims; not signed off until one `make signoff` passes every step: run 73's gave SIGNOFF PASS at both levels and failed its `flat-timing` step (Open items); release bars passed at both levels |

Each release is rebuilt from its release commit: check it out into a clean clone with an
empty `build/`, then run `make signoff`. Releases 1.0 and 1.1 build there with their own
scripts. Release 1.1's `frb_top_eco1` is release 1.0's routed chip with ECO 1 (status record
bit 50, link back-pressure) made by `flow/eco1/eco.tcl`; `make release-eco1` runs its release
bars. Run 57 rebuilt release 1.1 at da1f915 and gives the reference figures of release 1.2
(runs/021-release-1-2.rst).

Release 1.2 is a new implementation of release 1.1's function at both levels. ECO 1 is part
of the RTL and the bench, and the bench is locked for this release. Registers that load
rarely are clocked through `sg13g2_slgcp_1` clock gates with their test enable on the scan
enable, `scan_en` qualified by `test_mode` beside its pad (Design plan, Clock gating), and `make equiv` proves each changed module sequentially
equivalent to release 1.1's text. Each receive strip and each partition's inner edge is a
placement region, so no register moves after placement. A net across a partition keeps the
route that the global route gave it, and its driver is sized for that route at global route
(Design plan, Receiver strips). The partition's height is derived from its cells again (732.48 x
1043.28 um), and the die is unchanged.

Since release 1.2, main's flow puts antenna diodes beside each SRAM input at both levels (on
the chip only on nets that span 30 um or more), beside each partition input inside the
partition, and on the chip beside each top gate on a partition output, again after the repairs
that add gates; it moves each SRAM input's tie cell to the SRAM's edge at its pin, takes out the buffer chains of
the setup repair, and stands the chip's TopMetal2 straps of a supply pair 5 um apart, clear of
the pad straps. `make signoff` runs three checks of the GDS that sign-off does not make. Run 76
laid both levels out from a clean clone at 045fdcc, with the chip's closing round and final
stage at 6c3531d and 4b1d010 (doc/images/frb_top_run76.png; runs/025-chip-closure.rst):
SIGNOFF PASS at both levels, and every own check of `make signoff` passes except
`antenna-gds-top`, which finds four nets of the chip over the antenna ratio on its GDS (Known
issues, Open items).

| Power (sign-off, workload) | Release 1.1 (run 57) | Release 1.2 | Target |
|---|---|---|---|
| `frb_partition` `power_mw` | 20.798 mW | 10.761 mW, 48.3% less (run 63, sign-off) | at most 15.60 mW |
| `frb_top` `power_mw - pad_power_mw` | 142.57 mW (200.56 - 57.99) | 84.68 mW (142.67 - 57.99), 40.6% less (run 73, sign-off); main: 84.65 mW (142.64 - 57.99, run 76, sign-off) | at most 121.18 mW |

## Targets and results

The table gives release 1.1's figures, which run 57 rebuilt, release 1.2's where its
runs measured them, and main's from run 76 (runs/025-chip-closure.rst). Routed figures are the flow's, on its extraction of the final layout,
and sign-off figures are the sign-off tool's. The bench figures hold for release 1.2 too
(its bench runs pass in CI). Release 1.2's other figures stand in runs/021-release-1-2.rst,
runs/022-release-1-2-chip.rst and runs/023-release-1-2-chip-3.rst (run 73). The lane spread is taken over
a port's nine lanes and both data edges; release 1.1's figures by that measure come from
run 52's own report (runs/interface/lane-spread.run52.txt).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Capture link throughput | at least 24.9 M records/s | 25.0 M records/s | testbench `+test=workload` |
| Core cycles per retired event | at most 3.0 | 3.0 | testbench `+test=drain` |
| History path, event to record | at most 12 core cycles | 11.005 at the worst drain backlog | testbench `+test=drain` |
| Setup and hold, `frb_partition` | slack >= 0 at 8.695 ns | sign-off +0.175 ns and +0.092 ns; main sign-off +0.157 ns and +0.084 ns | runs 52, 76 |
| Setup, `frb_top` | slack >= 0 | routed +0.054 ns (`fclk_a`), sign-off +0.030 ns; release 1.2 routed +0.091 ns (`mclk`), sign-off +0.090 ns at the slow corner and +0.056 ns at the typical; main routed +0.032 ns (`fclk_a`), sign-off +0.029 ns at the slow corner and +0.060 ns at the typical | runs 52, 53, 73, 76 |
| Hold, `frb_top` | slack >= 0 | routed +0.049 ns (function) and +0.021 ns (shift), sign-off +0.035 ns; release 1.2 routed +0.048 ns (function) and -0.000 ns (shift), sign-off +0.054 ns (function and shift, fast corner); main routed +0.051 ns (function) and +0.009 ns (shift), sign-off +0.063 ns (function) and +0.033 ns (shift, fast corner) | runs 52, 53, 73, 76 |
| Cells | about 16,000 a partition, 14,000 in the top | 15,827 and 17,125 synthesized | run 52 |
| Partition utilization | 52% | 52.1% | run 52 |
| Die area | at most 11,166,000 um2 (top), 794,700 um2 (partition) | 11,165,756 um2 and 794,638 um2 | runs 52, 53 |
| Channels between partitions | 25 um | 25.20 um | run 52 |
| Process-monitor keep-out | 250 x 250 um at the core's south-east corner | placed there as a hard blockage | run 55 (`pinout-check`) |
| Capture-link window | within 0.8 ns of `cap_clk` falling, both corners | least margin +0.039 ns (fast corner, late side); release 1.2 +0.056 ns (slow corner, early side); main +0.063 ns (slow corner, early side) | runs 52, 73, 76 |
| Lane spread per port, over both data edges | 0.4 ns, both corners | release 1.1: 0.948 ns (slow, port B), missed; release 1.2: at most 0.194 ns (slow) and 0.149 ns (fast), both port B; main: at most 0.266 ns (slow, port D) and 0.175 ns (fast, port B) | runs 52, 73, 76 |
| Gray pointer bit skew | 1 ns | at most 0.526 ns; main at most 0.529 ns | runs 52, 76 |
| `core_clk` insertion and skew | 6.0 ns and 0.8 ns | at most 3.334 ns, 0.727 ns over both levels; release 1.2 at most 3.678 ns, 0.708 ns over both levels; main at most 3.985 ns, 0.744 ns over both levels | runs 52, 73, 76 |
| `fclk_x` and `mclk` insertion | 3.5 ns | at most 2.640 ns (`fclk_a`); release 1.2 at most 2.803 ns (`fclk_b`); main at most 2.897 ns (`fclk_b`) | runs 52, 73, 76 |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.07% (run 41), top 0.52% on VDD and 0.45% on VSS | runs 41, 52 |
| Scan shift, four-state reset | every chain shifts, no control output unknown | pass at both levels and on the ECO'd chip; main: pass at both levels | runs 55, 76 |

The lanes of the capture link and of every receive port are listed in runs/interface/. The table
of runs in runs/runs.rst lists every run and its record.

## Sign-off state

| Configuration | Commit | Run | Result |
|---|---|---|---|
| `frb_partition` (release 1.1) | da1f915 | run 57, `make signoff` | SIGNOFF PASS, 29 checks |
| `frb_top` (release 1.0's chip) | da1f915 | run 57, `make signoff` | SIGNOFF PASS, 30 checks |
| `frb_top_eco1` (release 1.1) | da1f915 | run 57, `make signoff`, `make release-eco1` | SIGNOFF PASS, 31 checks; release bars PASS, 31 checks |
| `frb_partition` (release 1.2) | 16aef88 | run 63, `make signoff` | SIGNOFF PASS, 29 checks, lock compared; release bars not run |
| `frb_top` (release 1.2) | 16aef88 | run 63, `make signoff` | not signed off: the flow's routed setup -0.219 ns, shift hold -0.035 ns and `core_clk` skew 0.977 ns over both levels (limit 0.8) miss; its sign-off had not finished at landing, with crossings, electrical, slack and clocks failed and 20 checks passed so far |
| `frb_top` (release 1.2) | a9d9c47 | run 69, `make signoff` | not signed off: sign-off stopped with slack, clocks, crossings, bench, power, IR and 16 more passed, electrical (`scan_in[0]` pad net, dropped counter nets) and routing (one net shorted across partition A) failed, DRC, LVS, mutants and goals not reached |
| `frb_partition` (release 1.2) | 8dc23fd | run 70 (run 69's clone, fast-forwarded) | SIGNOFF PASS, 29 checks, lock compared, the same layout and figures as run 63 |
| `frb_top` (release 1.2, flow at 186fc3d) | 8dc23fd, 186fc3d | run 70 | not laid out to the end: final stage's detours left 8 router violations, no sign-off |
| `frb_partition` (release 1.2) | e1ce4a6 | run 73, `make signoff`; `make release-partition` | SIGNOFF PASS, 29 checks, lock compared, the same layout and figures as runs 63 and 70; release bars SIGNOFF PASS, 30 checks |
| `frb_top` (release 1.2) | e1ce4a6 | run 73, `make signoff`; `make release-top` | SIGNOFF PASS, 30 checks, lock compared (setup +0.056 ns, hold +0.054 ns, 142.67 mW); release bars SIGNOFF PASS, 31 checks |
| `frb_partition` (main, SRAM diodes) | 72484f4 | run 74, `make layout-partition`, `make signoff-partition` | SIGNOFF PASS, 30 checks, lock compared, record within 2% (setup +0.097 ns, hold +0.088 ns, 10.774 mW); `make antenna-gds-partition` passes |
| `frb_top` (main, SRAM diodes, TopMetal2 straps 5 um apart) | 21ebcfc | run 75, `make layout-top`, `make signoff-top` | SIGNOFF FAIL: slack (setup -0.098 ns at one endpoint, slow corner), DRC (one TM2.b marker, 2.0 um TopMetal2 space, at (3010.58, 552.16) um, where the 5 um strap pair meets the east side's pad straps) and record (wire length 2.2271e6 um against 2.1781e6, 2.2%); 28 checks passed, LVS, routing, electrical, clocks, power, IR and mutants among them |
| `frb_partition` (main, input and SRAM diodes) | 045fdcc | run 76, clean clone: `make layout-partition`, `make signoff-partition` with `--record` | SIGNOFF PASS, 28 checks (lock not compared in the clone; `signoff lock` passes in the working checkout), record renewed (setup +0.157 ns, hold +0.084 ns, 10.770 mW); `make antenna-gds-partition` passes |
| `frb_top` (main) | 4b1d010 (flow through the tree at 045fdcc, closing round at 6c3531d); sign-off at 61e7160 | run 76, clean clone: `make layout-top`, `make signoff-top` with `--record` | SIGNOFF PASS, 29 checks (lock not compared in the clone), record renewed (setup +0.029 ns, hold +0.033 ns, 142.64 mW); own checks pass but `antenna-gds-top` (Known issues) |

Run 57 ran in a clean clone without a lock folder beside it, since the lock now holds
release 1.2's bench, so sign-off reported its lock check as not compared (N/A).
Run 76 ran in a clean clone without a lock folder beside it, so its sign-offs report the lock
check as not compared (N/A); `signoff lock` in the working checkout passes (0 of 52 locked
files changed). Both levels ran with `--record`, which renews runs/signoff.csv from the run and
reports the record check as not compared. signoff/pending is empty.

## Known issues

The kit's rules and the project's own limits that sign-off does not read on the GDS are
checked by `make antenna-gds-partition`, `make antenna-gds-top` and `make topmetal2-space-top`
(runs/024-antenna-diodes.rst). Misses stand here by their names, and not in signoff/pending:

- `frb_top:antenna`: on run 76's GDS (4b1d010), 4 nets over the kit's ratio of 200 (`make antenna-gds-top`, 2,187 s): `port_horizon_b[11]`, from partition B to the hold buffer `hold8386` (272 from Metal3), and three SRAM inputs, at gates inside event FIFO A's SRAM at (572.87, 1944.03) um (233 from Metal4) and event FIFO B's at (572.87, 875.56) um (210 from Metal4) and (577.32, 902.59) um (205 from Metal4). `port_horizon_b[11]` has four diodes, all joined to the hold buffer's input only through Metal4, while the gate meets the partition's own wire on Metal3. On the same layout, 68 SRAM inputs whose driver lies 30 um or more away have no diode on their net, most of them behind buffers that the load repairs put in after the diode step, and 518 have their nearest diode more than 15 um from the pin (runs/025-chip-closure.rst). Release 1.2's chip (run 73) keeps the four SRAM nets and the partition's two that its GDS showed.
- `frb_top:drc:rule/TM2.bR`: none on run 76's GDS (`make topmetal2-space-top`: 5,686 TopMetal2 shapes, 463 wide parts); release 1.2's chip keeps its 35.
- `frb_partition:antenna`: none on run 76's GDS (`make antenna-gds-partition`).

## Open items

- The chip at 4b1d010 (run 76) is signed off (SIGNOFF PASS, 29 checks), and of `make signoff`'s own checks on its build, `scan-shift-*`, `four-state-*`, `flat-timing`, `clock-trees`, `floorplan-figures`, `pinout-check`, `routed-layers`, `antenna-gds-partition` and `topmetal2-space-top` pass, and `antenna-gds-top` fails on four nets (Known issues). The steps ran one by one in a clean clone, not as one `make signoff`. Release bars, `make drc-extra-top` and the hand-offs were not run on it.
- Antenna diodes on the chip. The diodes go in ahead of global routing and are legalised with the cells, where the rows beside the event FIFOs' SRAM pins are full; the load and hold repairs that follow put buffers before SRAM inputs and gates on partition outputs. A diode is then often far from the pin it guards and joins it only through an upper metal, or the pin's new net has none. `edge_gate_diodes` adds diodes for gates on partition outputs after each repair, but its new diodes are legalised away again (521 added in run 76; `port_horizon_b[11]` took one at each of the three steps). Next: room kept free for diodes at the SRAM pin edges before placement, the SRAM inputs' diodes checked after each repair as the partition outputs' are, and a diode inside the partition at each output pin, as at its inputs.
- The chip's `core_clk` skew of 0.744 ns (limit 0.8) is taken between the partition's earliest leaves (3.242 ns) and the top's latest, `u_event_fifo_b.tail_event[6]` (3.985 ns) at the slow corner.
- Release 1.2's chip (run 73) predates the SRAM diodes and the TopMetal2 spacing, and keeps the antenna faults and TM2.bR markers that its GDS shows (runs/024-antenna-diodes.rst).
- Run 73 (`make signoff` from a clean clone at e1ce4a6; runs/023-release-1-2-chip-3.rst) gave SIGNOFF PASS at both levels and listed two failed steps, `flat-timing` and `clock-trees`: both scripts stopped on the flow's wrap of `repair_design`, which the standalone timer lacks. faa982f gives them a stand-in, and both were run again on run 73's build (below). Sign-off's release bars pass on run 73's build at both levels: `make release-partition` SIGNOFF PASS 30 and `make release-top` SIGNOFF PASS 31 (the record compared against runs/signoff.csv). `make drc-extra-top` passes on run 73's chip (the kit's extra rules, 10,444 s; markers where a bond pad meets its I/O cell lie inside black boxes and are not counted). The hand-offs of both levels were gathered from run 73's build at aa54646, with no local change (runs/interface/handoff-*-manifest.run73.txt).
- `make flat-timing` failed on run 73's chip (release 1.2): in shift at the fast corner, flat timing on the flow's extraction reads -0.000 ns of hold (less than 0.5 ps) from `u_record_fifo.u_write_handshake.request` to `u_record_fifo.u_request_sync.stage1`, a `core_clk` to `mclk` crossing that shift times as one clock. The closing round left -0.003 ns there. Sign-off, on its own extraction, reads +0.054 ns of hold in shift at every corner, and its slack check passes. Every other flat session passes (function setup +0.091 ns, hold +0.048 ns). `make clock-trees` passes: `core_clk` insertion at most 3.678 ns and skew 0.708 ns over the registers of both levels at the slow corner (limits 6.0 and 0.8 ns), `fclk_x` and `mclk` insertion at most 2.803 ns (limit 3.5).
- The final stage's detour by load (a net round a partition whose driver is still within the closing round's load margin) crowded the spine north of partition A in runs 70 and 72, where the router held at 8 and 4 violations. Since e1ce4a6 the check at global route leaves it nothing (run 73: no detour), but the step remains as a last resort and is not clean where it acts.
- The partition's closing round (`flow/partition/eco_edits.tcl`) looks up the timer's pin names without escaping a register's brackets, as the chip's did before e1ce4a6, so its load and slope step skips register outputs. It was left as it is, since the partition is signed off unchanged and its sign-off passes the electrical check.
- `flow/lib/common.tcl` wraps `repair_design` without asking whether the command exists; the flat timing scripts work round that with a stand-in, and the guard belongs in the common setup at the next rebuild of both levels.
- The final-stage detours add repeaters round a partition where the goal of placed strips wants none. They act only on the closing round's router markers across a partition and on nets round one near their driver's load limit, and they come after hold repair, so their timing is judged by the final reports and sign-off alone.
- Simultaneous switching of the capture link's 18 outputs is not analysed.
- The `cap_clk` trail is timed at the slow and fast corners, while sign-off's least setup is at the typical corner.
- Release 1.1's mutant survivors are argued in doc/closure.rst; release 1.2's draw differs, since gated registers changed the text.
- Back-pressure in the very cycle of a status load cannot be isolated at the pins, so that rule rests on the RTL and the equivalence proof.
- The hold step's shift session judges its tap trims before their nets are extracted.
- The fast views, the scaled parasitics and the chip's `scan_out` arcs in the hand-off are estimates.
- The window slots and the context stage of the partition stay ungated (Design plan, Clock gating).
- A goal of no register moved after placement and no net led round a partition has no sign-off figure. It stands as the flow itself, which moves no register after placement and leads a net round a partition only in the final stage's detours above, and as `make check-strips` after placement.
- The scan enable bench catches the unqualified `scan_en` in its status part only on some seeds (seeds 4 and 9 pass there and fail in the record part), compares its two chips cycle by cycle from zero start values only, and does not exercise back-pressure, overflow or soft resets with `scan_en` toggling. It runs outside sign-off, so it counts for neither coverage nor mutants.

## Building and testing

`make ci` is the test command (run by `.ci/run`). It proves the changed modules against
release 1.1's text and sees the proof fail on bad gates (`make equiv equiv-bad`), runs the
scan enable bench, in which `scan_en` toggles in function mode on one of two chips and must
change nothing on the capture link, on the RTL and on the RTL with `scan_en` unqualified
(`make bench-scan-en bench-scan-en-bad`), sees the GDS checks fail on their bad layouts
(`make check-gds-rules`), runs sign-off's lock, design, bench, coverage,
mutant and early checks on both levels, the partition's flow through placement with its
constraint checks, the floorplan check with its failing case, and the chip through
placement with its strip check and its failing case (`make check-strips check-strips-bad`).
`make` builds both levels through placement, and a stage runs again only when the content
of one of its inputs has changed.

`make signoff` rebuilds both levels from the sources to GDS, runs `signoff run` on
`frb_partition` and `frb_top`, and then the project's own checks (`scan-shift-*`,
`four-state-*`, `flat-timing`, `clock-trees`, `floorplan-figures`, `pinout-check`,
`routed-layers`, `antenna-gds-*`, `topmetal2-space-top`), and lists the steps that failed.
It runs outside CI. A level's step passes only on SIGNOFF PASS. `antenna-gds-*` runs a
run-time copy of the kit's antenna deck that counts a diode or driver only from the metals
that join it, with the wiring and gates inside the SRAMs and partitions, and fails on any gate
at the kit's ratio of 200 or over; `topmetal2-space-top` measures the kit's recommended rule
TM2.bR as its rules state it. `make ci` sees both fail on small layouts that break their
rules (`make check-gds-rules`).

On a built and signed-off level, `make release-partition` and `make release-top` run
sign-off's release bars, and `make drc-extra-top` runs the chip's DRC with the kit's extra
rules. `make LEVEL=<level> handoff` gathers a level's GDS, LEF, Liberty, netlists, SPEF and
constraints in build/handoff with a MANIFEST of checksums and the commit. `make pinout`
writes the chip's pinout as built, and `make pinout-check` holds doc/pinout.csv to it.
`scripts/power_table.py` turns a sign-off run's power report into the tables in runs/power/.

## Tools

The project needs the machine's `signoff` command, which is the sign-off tool, and only its
SIGNOFF PASS signs a level off. It also needs OpenROAD, Yosys with `read_slang`, Icarus Verilog,
Verilator, KLayout, Python 3.11 or later, GNU make, `jq` and the IHP SG13G2 kit in `$PDK_ROOT`.
