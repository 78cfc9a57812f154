# FOYER-FTU

FOYER-FTU is the foveated display-stream unpacker and panel row packer of a
headset display bridge. It takes both eyes' region packets from the link
controller on a 256-bit valid/ready port, upscales each eye's half-resolution
periphery 2x with an edge-aware four-tap filter at 10 bits per channel, blends
in the full-resolution inset with a feathered border, and sends one
CRC-protected packet per panel row on a 128-bit port to the panel PHY adapter,
exactly 24 cycles after each row strobe. Late gaze updates arrive as 64-bit
region descriptors and take effect on a row boundary. The block is one level,
`foyer_ftu`, flat in ASAP7 at 1.41 GHz (709 ps), with four upscaler lanes, 28
`fakeram_256x128` macros and a planned core_clk trunk with seven regional clock
gates. Its timing is therefore flat as well.

![Routed layout of foyer_ftu](doc/layout.png)

## Status

The routed database of commit `f178ab5` is signed off: the whole `signoff
run signoff/foyer_ftu.toml` in both modes (`func`, `shift`) at SS and FF ended
SIGNOFF PASS, with 28 checks passed and none open (run 013). Nothing stands in
`signoff/pending`. The block is one level, so its timing is flat and sign-off
times the whole netlist with its extracted parasitics.

The RTL is frozen as of run 012: `rtl/` has not changed since commit
`ebdc435`, and `design.json` since `d3e4067`, which gave scan_clk its period.
A later RTL change needs a reason from a report, a review or a failing test.
The outline, 427.14 x 213.57 um, is fixed with it; the locked limits bound
the die area to at most 91,225 um2.

The project's own checks of what sign-off does not measure all pass on the
same database: the clock report (insertion delay, skew, gated share, enable
distance), scan shift through all 16 chains, the four-state reset simulation,
the floorplan check, the bump-table check, the cell counts and Vt shares, and
the equivalence proof of the final netlist against the RTL.

Open or weak points:

- Three mutants survive (4, `term_valid` reset in the packer; 92, the
  `groups_left` count in the inset buffer; 103, `write_half_b` on inset writes
  in the ingress). No bench run tells them apart at the ports; they are listed
  weaknesses of the bench, within the mutant limits.
- Setup at SS in `func` passes by 3.2 ps, on an ingress input path.
- Power, the static drop and every path through a macro rest on the kit's
  typical-only SRAM model, so they are estimates.
- Sign-off's DRC deck ran on 190 of the die's 946 windows, which it draws, and
  judges no marker of the 14 rules that stock blocks also break. The kit has
  no LVS deck, so LVS traces the GDS's metal and vias to the cells' pins and
  extracts no device.
- The cell count is 91,266 at synthesis and 110,633 as routed, against about
  80,000 planned, mostly from the lanes' flops and about 15,000 tree, hold and
  repair buffers (runs 001 and 012). The design was neither padded nor cut.
- The equivalence proof holds `scan_mode` and `scan_en` at 0 and compares 42
  of 77,160 points on random cycles only. Scan is covered by the scan shift
  simulation instead.

## Targets and results

The figures below come from one build of commit `f178ab5` (`make gds
THREADS=8 CPUS=0-7` from an empty build folder), the whole sign-off run of that
database (run 013, `signoff run signoff/foyer_ftu.toml --record -j 6`, whose
figures stand in [runs/signoff.csv](runs/signoff.csv)), and the project's own
checks on the same database (`make own-checks`, `make equivalence`). The runs
are recorded in [runs/](runs/). Figures that involve the SRAMs rest on the
kit's typical-only macro model and are estimates.

The following table compares the specification's targets with the measured
figures. "Sign-off" marks figures of the sign-off command, "own" those of the
project's scripts.

| Target | Limit | Measured | By |
|---|---|---|---|
| Clock period, core_clk | 709 ps | met in both modes at SS, TT and FF | sign-off |
| Setup slack, func, SS | at least 0 | +3.2 ps | sign-off |
| Hold slack, worst scene | at least 0 | +10.3 ps (FF) | sign-off |
| core_clk port-register skew, SS / FF | 35.45 ps | 13.6 / 24.2 ps | sign-off |
| Throughput, `FIGURE pixels_per_cycle` | at least 3.59 | 3.8494 | sign-off |
| Static drop, VDD / VSS (estimate) | at most 3% | 1.92% / 1.79% | sign-off |
| Power at TT (estimate) | | 287.1 mW, 208.8 mW of it in macros | sign-off |
| Router violations, DRC, LVS | none | 0, pass, pass | sign-off |
| Line and branch coverage | at least 90% | 99.54% / 98.92% | sign-off |
| Mutants caught, all / control | 85% / 70% | 96.7% / 90.0% | sign-off |
| Die area, outline at 2:1 | at most 91,225 um2 (427.14 x 213.57 um) | 91,224.3 um2 | sign-off |
| Utilization | outline at 62% of the synthesized area | 62.1% synthesized, 63.4% routed | own, sign-off |
| core_clk insertion delay, SS | at most 380 ps | 334.1 to 364.3 ps | own |
| core_clk skew, SS / FF | at most 60 ps | 30.2 / 44.0 ps | own |
| Flops behind a regional gate | at least 85% | 93.7% (22,580 of 24,088) | own |
| Enable register to its gate | within 15 um | 1.26 to 1.61 um | own |
| SLVT share of cells | at most 25% | 9.6% | own |
| Scan chains shifted | 16 | 16, 24,287 flops | own |
| Control outputs known after reset | all | all | own |
| Cells as placed | about 80,000 | 91,266 synthesized, 110,633 routed | own |

The clock report of this database is committed as
[runs/013-clock-report.txt](runs/013-clock-report.txt).

## Documents

- [doc/specification.rst](doc/specification.rst): the block specification with
  its floorplan, clocking and budgets.
- [doc/interface.rst](doc/interface.rst): ports, packets, registers and timing,
  enough to verify from.
- [doc/design_review.rst](doc/design_review.rst): review findings D1 to D15.
- [doc/integration.rst](doc/integration.rst): notes for chip integration and
  the hand-off views.
- [runs/](runs/): the table of runs and a record of each run that decided
  something.
- [tools/README.rst](tools/README.rst): the synthesis, layout, simulation and
  equivalence tools, their versions and which step each runs.

## Building and testing

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, Yosys, Verilator, KLayout, Python 3, the team's tools listed in
[tools/README.rst](tools/README.rst), and the installed sign-off command
`signoff`, which is the project's sign-off. Only its verdict SIGNOFF PASS
counts as signed off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-test, `signoff run --only
lock,design,bench,mutants,coverage`, the whole flow at full size through
detailed routing and the ECO, the gate on router violations and extracted
slack against `signoff/pending`, the floorplan check and its failing-input
test, the check of the sign-off bump table against the power grid, early
sign-off on the placed DEF, and the equivalence proof of the final netlist.

Other targets:

| Target | Does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place` | front of the flow, in `build/flow` |
| `make trunk`, `cts`, `route`, `eco`, `finish`, `gds` | back end, in `build/backend` |
| `make bench-run` | the twelve bench runs in Verilator |
| `make own-checks` | clock report, scan shift, four-state reset, floorplan, bump table, cell counts and Vt shares |
| `make equivalence` | final netlist against the RTL |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist and SDCs in `build/handoff` |
| `make signoff` | every stage from a clean build, then the whole sign-off and the own checks |

A stage reruns only when the content of its inputs changes. `build/` may be a
link to a scratch folder; nothing under it is committed.
