# Boomslang-FRB

Boomslang-FRB is the fail record builder of a tester pin card. It takes the fail events of four
pin-electronics devices (a 32-bit cycle number and a 16-bit fail mask each, on four receive
ports), replays the flow program in a shadow sequencer to rebuild each event's pattern context,
and sends one 64-bit fail record per event over a 16-bit capture link. Four placements of the
hardened partition `frb_partition` build the records. The chip `frb_top` holds the pad ring, 15
SRAMs, the receivers, the sequencer, the record arbiter and FIFO and the capture link. It is built
in IHP SG13G2 for 115 MHz at the slow corner (1.08 V, 125 C).

<img src="doc/images/frb_top_final.png" width="360" alt="frb_top, final layout">

The chip's final layout (run 52, whose fill run 53 replaced). Partitions A over B (west) and C over
D (east, mirrored) sit beside their receiver strips with the spine between them. The flow program
and record FIFO SRAMs lie under the capture link band, and the process-monitor keep-out is at the
south-east corner.

## Releases

| Release | Design commit | Release commit | State |
|---|---|---|---|
| 1.0 | 1e28b1c | 8cbb4a6 | signed off at both levels |
| 1.1 | 257c7b2 | da1f915 | release 1.0 with ECO 1, signed off at all three configurations (run 55) |

Release 1.1 is release 1.0 with ECO 1, which adds status record bit 50 (link back-pressure,
Interface specification, Records). Its design commit is 257c7b2, and its release commit da1f915
holds the records of runs 55 and 56 and the commit after it names it here. The RTL and bench changes are the
patches in eco/eco1/, which `make` applies to a copy, and the layout change is
flow/eco1/eco.tcl on release 1.0's routed chip: nine cells in the fill, no released
cell moved, 24 nets routed again by the script (31 by sign-off's count). Release 1.0's RTL and
scripts are unchanged, and run 55 rebuilt its chip's final database byte for byte. runs/020-eco1-release-1-1.rst gives the ECO's
cells, nets and before-and-after figures.

Release 1.0's layout and flow figures are from run 52 and its chip sign-off from run 53, both on
the design of 1e28b1c. The commits after it up to 8cbb4a6 change documents only, and the hand-off
folders were rebuilt on run 53's build. The integration notes (doc/integration.rst) describe the
chip as released, and doc/closure.rst gives its sign-off runs and how it was closed.

## Targets and results

Routed figures are the flow's, on its extraction of the final layout. Sign-off figures are the
sign-off tool's, on its own extraction. The bench figures are from the RTL of 0408da4. The
figures are release 1.0's, which run 55 rebuilt to the last digit. Release 1.1 gives the same
figures but for sign-off's least hold, +0.033 ns in place of +0.035 ns, and the flow's shift hold,
+0.019 ns in place of +0.021 ns (runs/020-eco1-release-1-1.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Capture link throughput | at least 24.9 M records/s | 25.0 M records/s | testbench `+test=workload` |
| Core cycles per retired event | at most 3.0 | 3.0 | testbench `+test=drain` |
| History path, event to record | at most 12 core cycles | 11.005 at the worst drain backlog | testbench `+test=drain` |
| Setup and hold, `frb_partition` | slack >= 0 at 8.695 ns | sign-off +0.175 ns and +0.092 ns | run 52 |
| Setup, `frb_top` | slack >= 0 | routed +0.054 ns (`fclk_a`), sign-off +0.030 ns | runs 52, 53 |
| Hold, `frb_top` | slack >= 0 | routed +0.049 ns (function) and +0.021 ns (shift), sign-off +0.035 ns | runs 52, 53 |
| Cells | about 16,000 a partition, 14,000 in the top | 15,827 and 17,125 synthesized | run 52 |
| Partition utilization | 52% | 52.1% | run 52 |
| Die area | at most 11,166,000 um2 (top), 794,700 um2 (partition) | 11,165,756 um2 and 794,638 um2 | runs 52, 53 |
| Channels between partitions | 25 um | 25.20 um | run 52 |
| Process-monitor keep-out | 250 x 250 um at the core's south-east corner | placed there as a hard blockage | run 55 (`pinout-check`) |
| Capture-link window | within 0.8 ns of `cap_clk` falling, both corners | least margin +0.039 ns (fast corner, late side) | run 52 |
| Lane spread per port | 0.4 ns, both corners | at most 0.144 ns (slow, port B) | run 52 |
| Gray pointer bit skew | 1 ns | at most 0.526 ns | run 52 |
| `core_clk` insertion and skew | 6.0 ns and 0.8 ns | at most 3.334 ns, 0.727 ns over both levels | run 52 |
| `fclk_x` and `mclk` insertion | 3.5 ns | at most 2.640 ns (`fclk_a`) | run 52 |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.07% (run 41), top 0.52% on VDD and 0.45% on VSS | runs 41, 52 |
| Scan shift, four-state reset | every chain shifts, no control output unknown | pass at both levels and on the ECO'd chip | run 55 |

The lanes of the capture link and of every receive port are listed in runs/interface/. The table
of runs in runs/runs.rst lists every run and its record.

## Sign-off state

| Configuration | Commit | Run | Result |
|---|---|---|---|
| `frb_partition` | 257c7b2 | run 55, `make signoff`; run 56, release bars | SIGNOFF PASS, 29 checks; release bars PASS, 30 checks |
| `frb_top` (release 1.0) | 257c7b2 | run 55, `make signoff`; run 56, release bars | SIGNOFF PASS, 30 checks; release bars PASS, 31 checks |
| `frb_top_eco1` (release 1.1) | 257c7b2 | run 55, `make signoff`; run 56, release bars | SIGNOFF PASS, 31 checks; release bars open: 31 of 32 passed, record failed (run 56) |

Run 55 is one uninterrupted `make signoff` from a clean clone of 257c7b2 with an empty build
folder and nothing else on the machine. It rebuilt release 1.0's levels, whose databases and
figures equal run 52's and 53's, signed them off, applied ECO 1, signed off `frb_top_eco1`, and
passed every own check on both chips, in 2 hours 27 minutes. `make drc-extra-top` passed on run
53's chip with 863 rules, and was not run on the ECO'd chip. signoff/pending is empty.

## Open items

- Simultaneous switching of the capture link's 18 outputs is not analysed.
- The `cap_clk` trail is timed at the slow and fast corners, while sign-off's least setup (+0.030 ns) is at the typical corner.
- Mutant survivors (run 55: top 23, 92, 108, partition 109, and partition 1 and 24 whose proofs stayed undecided), each argued in doc/closure.rst. Top mutant 98 is now caught by a bench case.
- ECO 1: back-pressure in the very cycle of a status load cannot be isolated at the pins, so that rule rests on the RTL and equivalence (runs/020-eco1-release-1-1.rst).
- The kit's extra DRC rules were not run on the ECO'd chip.
- `frb_top_eco1`'s release bars failed only the record check, whose rows had been taken out of the run's checkout during the run, and a second run was stopped unfinished (run 56).
- The hold step's shift session judges its tap trims before their nets are extracted.
- About 190 nets run round a partition, because the port registers moved into their strips without their logic.
- The fast views, the scaled parasitics and the chip's `scan_out` arcs in the hand-off are estimates.

## Building and testing

`make ci` is the test command (run by `.ci/run`). It runs sign-off's lock, design, bench,
coverage, mutant and early checks on both levels and on ECO 1's patched RTL and bench, the
patched bench on the released RTL, the partition's flow through placement with its constraint
checks, and the floorplan check with its failing case. It also runs `make equiv`, which proves
every RTL module whose text differs from release 1.1's sequentially equivalent to that text at
its ports, from reset and with `scan_en` held at 0, and `make equiv-bad`, where the proof must fail
on a stack gate that leaves out `update` and on gates that it cannot map. Release 1.1's RTL is kept
in tests/cases/equiv/release_1_1, written by scripts/equiv/save_reference. `make` builds both levels through
placement, and a stage runs again only when the content of one of its inputs has changed.

`make signoff` rebuilds both levels from the sources to GDS, applies ECO 1 to the routed chip
(`layout-eco1`), runs `signoff run` on `frb_partition`, `frb_top` and `frb_top_eco1`, and then the
project's own checks on both chips (`scan-shift-*`, `four-state-*`, `flat-timing*`,
`clock-trees*`, `floorplan-figures`, `pinout-check*`, `routed-layers*`), and lists the steps that
failed. It runs outside CI. A level's step passes only on SIGNOFF PASS.

On a built and signed-off level, `make release-partition`, `make release-top` and `make
release-eco1` run sign-off's release bars, and `make drc-extra-top` runs the chip's DRC with the kit's extra rules. `make
LEVEL=<level> handoff` gathers a level's GDS, LEF, Liberty, netlists, SPEF and constraints in
build/handoff with a MANIFEST of checksums and the commit. `make handoff-eco1` does the same for the ECO'd chip in
build/handoff/frb_top_eco1. `make pinout` writes the chip's pinout as built, and `make
pinout-check` holds doc/pinout.csv to it. `make eco1-bench-on-release` runs the patched bench on
the released RTL, where the back-pressure cases must fail.

## Tools

The project needs the machine's `signoff` command, which is the sign-off tool, and only its
SIGNOFF PASS signs a level off. It also needs OpenROAD, Yosys with `read_slang`, Icarus Verilog,
Verilator, KLayout, Python 3.11 or later, GNU make, `jq` and the IHP SG13G2 kit in `$PDK_ROOT`.
