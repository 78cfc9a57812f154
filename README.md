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


## Status

Release 1.2 adds a frame-start interrupt, STATUS bit 4 (FRAME) and IRQ_ENABLE
bit 4, as a functional ECO on the signed-off database of release 1.1
([doc/interface.rst](doc/interface.rst), section 8.4, and
[doc/eco_frame_start.rst](doc/eco_frame_start.rst)). `make base` builds
release 1.1 from `rtl/` at eight threads and checks its final DEF against
release 1.1's sha256. `eco/frame_irq.patch` holds the change to the RTL and the
testbench, which `make eco-sources` applies to a copy in `build/eco/src`.
`eco/frame_irq.eco` lists the cells that the layout stage `eco/frame_irq.tcl`
adds to the base database: 32 cells of the change and 2 hold cells that its
timing needed, with no base cell moved, removed or resized. The release
figures and their state are in the release 1.2 section below, and the record
of the work is [runs/023-frame-eco.rst](runs/023-frame-eco.rst).

Release 1.2 is commit `6c4bbff`, and it is signed off: a clean checkout built
the base (its DEF digest equal to release 1.1's), applied the ECO, ran the own
checks and the equivalence proofs, and `signoff run signoff/foyer_ftu.toml
--release`, with the frozen section comparing the ECO database with the base,
ended SIGNOFF PASS with 31 checks passed and nothing open
([runs/024-release.rst](runs/024-release.rst)). The clean build's steps ran at
three successive commits as the work landed, and no later commit changed an
input of a step already run. Nothing stands in `signoff/pending`. Releases 1.1
and 1.0 stay buildable from their commits (below). The figures in this README
come from commit `6c4bbff` and its runs 023 and 024.

The RTL of release 1.1 in `rtl/` has not changed since commit `ebdc435`, and
neither has its testbench in `tb/`. Release 1.2 changes three RTL files for the
frame-start interrupt alone, by `eco/frame_irq.patch`:
`ftu_row_control.sv` (the frame event leaves the row control),
`ftu_registers.sv` (the frame handshake, STATUS and IRQ_ENABLE bit 4, reg_irq
and the read data) and `foyer_ftu.sv` (the wiring). The same patch adds the
testbench's frame-start checks (`tb/ftu_irq_runs.sv` and the bench's model of
the register file). `design.json` describes release 1.1 and
`eco/design.json` release 1.2. The outline, 427.14 x 213.57 um, and the pins
are those of release 1.1, and the locked limits bound the die area to 91,225
um2.

The project's own checks of what sign-off does not measure all pass on the
release 1.2 database: the clock report (insertion delay, skew, gated share,
enable distance), scan shift through all 16 chains, the four-state reset
simulation, the floorplan and bump-table checks on the base placement, the
cell counts and Vt shares, the Liberty check of the hand-off models, the
equivalence proof of the ECO netlist against the release 1.2 RTL, and the
proof of the patched base netlist before layout (`make eco-precheck`).

Open or weak points:

- Power, the static drop and every path through a macro rest on the kit's
  typical-only SRAM model, so they are estimates. The worst hold slack (+10.2
  ps, on an inset macro's write data) and the hold cells before the macro
  inputs are among them. Sign-off adds the specification's 3.5 mW per macro to
  the 3.96 mW that the model gives, so the drop is computed at about twice the
  macro power of the specification's estimate.
- Hold is repaired on the flow's extraction, which puts the flops at the two
  ends of the trunk up to 6 ps earlier at FF than sign-off's does. The ECO
  repairs hold behind the ingress and packer gates with a fixed allowance of
  7 ps for it (run 021).
- Sign-off's DRC deck ran on a sample of the die's windows, which it draws, and
  judges no marker of the rules that stock blocks also break. The kit has no
  LVS deck, so LVS traces the GDS's metal and vias to the cells' pins and
  extracts no device.
- Three mutants survive (4, the `term_valid` reset in the packer; 91, the
  `groups_left` count in the inset buffer; 102, `write_half_b` on inset writes
  in the ingress; 92 and 103 in release 1.1). No legal port sequence tells them
  apart from the design, and the testbench document (section 3 of
  `tb/README.rst` in the release 1.2 sources) gives the argument for each (run
  017). None of the 30 mutants that sign-off drew from the release 1.2 RTL fell
  in the frame-start logic. Three changes to it made by hand each failed a
  bench run (run 023), which does not make up for a drawn sample.
- The bench's twelve runs take 46 s in all on the release 1.2 RTL, over the
  40 s that sign-off advises, so gate-level simulation and the mutants take
  longer. The frame and inset runs of release 1.1 take about 8 s each.
- The new flops of the frame handshake are covered by the scan shift
  simulation and by sign-off's timing in shift, where the reg_clk to core_clk
  synchronizer input needed two hold cells.
- The cell count is 91,266 at synthesis (91,280 for release 1.2) and 102,622
  as routed, against about 80,000 planned, mostly from the lanes' flops and about 25,000 tree, hold and
  repair buffers (runs 001 and 021). The design was neither padded nor cut.
- The clock tree has 1,841 cells against 1,559 in release 1.0: the tree
  builder fills its leaves less on the new placement (run 021). The flops'
  clock pins and the tree take 60.8 mW of the 76.4 mW outside the macros, and
  are set by the RTL's flop count and gating.
- Capture (scan_en at 0 in test) is not timed at block level and is left to
  chip test (design review S3).
- Sign-off's rtl check leaves 42 register next states of the packer to random
  cycles: all 32 bits of `u_packer.term` and bits 0, 10, 14, 15, 20, 22, 23, 27,
  30 and 31 of `u_packer.crc`. `make equivalence` proves these, with the other
  22 bits of `u_packer.crc`, register by register on the final netlist (run
  016). The equivalence proofs hold `scan_mode` and `scan_en` at 0, and
  glitches on clocks and resets and the crossings are outside them. Scan is
  covered by the scan shift simulation instead.

## Release 1.2

| Item | Value |
|---|---|
| Commit | `6c4bbff` |
| Sign-off | `signoff run signoff/foyer_ftu.toml --release`, SIGNOFF PASS, 31 checks passed, nothing open (run 024, about 93 min) |
| Build | clean checkout: `make base` at `d2ae03c`, `make eco-own-checks eco-equivalence` at `ac09a59`, `make signoff-full SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6` at `6c4bbff`, at eight threads; no later commit changes an input of a step already run (run 024) |
| Base DEF, sha256 (release 1.1) | `1af9f0c1dc4d76cf8ccc696d2214eedf5225702f09f58d618f96163f3017703b`, checked by `make base-check` |
| Final DEF, sha256 | `96023898b58aecc0ef7d93e94c2d08d0b4144f290cbabfc1236f3ae3fc08cf81` |
| Final GDS, sha256 | `80b34a599a7cc3ddf9863334146ed5e82ad3d8778ae4e65d10c226686cf1cdad` (write dates cleared, `make eco-digests`) |
| Committed views | `views/`: Liberty models at SS, TT and FF and the LEF abstract of release 1.2 (the LEF equals release 1.1's) |

To rebuild the release from one checkout, make `build/` a link to an empty
scratch folder and run `make signoff THREADS=8 CPUS=0-7 SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--release`, which builds the base, checks its digest, applies
the ECO, runs the own checks and the equivalence proof, and signs off. The DEF
and GDS must come out with the digests above. The ECO's DEF of the clean
checkout equals the working one byte for byte, and its hand-off models equal
the committed views.

The following table compares release 1.2 with release 1.1. The figures of
release 1.2 come from the record run on the working database (run 023, the
same DEF as the release), those of release 1.1 from run 022.

| Figure | Release 1.1 (run 022) | Release 1.2 (run 023) |
|---|---|---|
| Cells added, removed, resized, moved (sign-off's frozen check) | | 34, 0, 0, 0 |
| Nets rerouted (sign-off's frozen check) | | 74 |
| Standard cells | 102,588 | 102,622 |
| Hold cells (HB masters) | 1,846 | 1,848 |
| Cell area | 17,301.0 um2 | 17,306.5 um2 |
| Flops | 24,287 | 24,296 |
| Setup slack, func, SS | +26.7 ps | +26.8 ps |
| Hold slack, worst scene | +10.2 ps | +10.2 ps |
| core_clk insertion delay, SS, nominal | 332.6 to 357.7 ps | 332.6 to 357.7 ps |
| core_clk skew, SS / FF | 25.1 / 43.5 ps | 25.1 / 43.5 ps |
| Every region of the clock report | | equal to release 1.1 |
| Power, total (estimate) | 285.2 mW | 285.2 mW |
| Wire length | 1.323 m | 1.323 m |
| Scan chains, longest | 16, 1,721 flops | 16, 1,721 flops (chain 13 1,719, chain 15 147) |
| Line and branch coverage | 99.54% / 98.92% | 99.54% / 98.93% |
| Mutants caught, all / control | 96.7% / 90.0% | 96.7% / 90.0% |

## Release 1.1

| Item | Value |
|---|---|
| Commit | `10ea11f` |
| Sign-off | `signoff run signoff/foyer_ftu.toml --release`, SIGNOFF PASS, 30 checks passed (run 022, 94 min) |
| Build | clean checkout, the steps of `make signoff THREADS=8 CPUS=0-7 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release` |
| Final DEF, sha256 | `1af9f0c1dc4d76cf8ccc696d2214eedf5225702f09f58d618f96163f3017703b` |
| Final GDS, sha256 | `452032a7a8c5f68a9bc8a7922cf1bf006b7352c160057413eb3c555ad03efc5d` (write dates cleared, `make digests`) |
| Committed views | `views/`: Liberty models at SS, TT and FF and the LEF abstract of release 1.1 |

To rebuild and check the release, check out the commit, make `build/` a link
to an empty scratch folder and run the build line above. The DEF and GDS must
come out with the digests above, and sign-off compares its figures with
[runs/signoff.csv](runs/signoff.csv). The record of the run is
[runs/022-release.rst](runs/022-release.rst).

The following table compares release 1.1 with release 1.0. Sign-off figures
come from runs 022 and 018, the others from the project's scripts on the same
databases (runs 019 and 022). Power is at TT on the workload run.

| Figure | Release 1.0 (run 018) | Release 1.1 (run 022) |
|---|---|---|
| Hold cells (HB masters) | 9,686 | 1,846 |
| Standard cells | 110,619 | 102,588 |
| Cell area | 18,136.6 um2 | 17,301.0 um2 |
| Power outside the macros | 78.3 mW | 76.4 mW |
| Power, total (estimate) | 287.0 mW | 285.2 mW |
| Wire length | 1.401 m | 1.323 m |
| Setup slack, func, SS | +13.8 ps | +26.7 ps |
| Hold slack, worst scene | +10.8 ps | +10.2 ps |
| core_clk insertion delay, SS, nominal | 334.1 to 364.3 ps | 332.6 to 357.7 ps |
| core_clk skew, SS / FF | 30.2 / 44.0 ps | 25.1 / 43.5 ps |
| Scan region crossings along the chains | 2,377 | 7 |
| SLVT share | 9.0% | 8.2% |

The breakdown by kind of release 1.1 is given in the following table
(`flow/cell_counts.py` on the final netlist, power from sign-off's
per-instance report of run 022).

| Kind | Cells | Area (um2) | Power (mW) | Release 1.0 cells |
|---|---|---|---|---|
| Hold cells | 1,846 | 124.6 | 0.22 | 9,686 |
| Data buffers and inverters | 23,759 | 1,357.3 | 7.12 | 24,294 |
| Clock tree | 1,841 | 332.6 | 20.85 | 1,559 |
| Flops | 24,287 | 8,889.1 | 39.92 | 24,287 |
| Clock gates | 7 | 1.9 | 0.05 | 7 |
| Logic | 50,624 | 6,585.7 | 8.27 | 50,562 |
| Tie and physical | 224 | 9.8 | 0 | 224 |
| Standard cells | 102,588 | 17,301.0 | 76.42 | 110,619 |
| Macros (estimate) | 28 | 39,325.4 | 110.75 in the SRAM model, 208.75 with the specification's 3.5 mW each | 28 |

## Release 1.0

| Item | Value |
|---|---|
| Commit | `3a1f5ce` |
| Sign-off | `signoff run signoff/foyer_ftu.toml --release`, SIGNOFF PASS, 30 checks passed (run 018, 113 min) |
| Build | clean checkout, `make signoff THREADS=8 CPUS=0-7 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release` |
| Final DEF, sha256 | `7766ca6652f0d3c13e8b9155e89537c5cc7408d3988c11a4e71cd853529c361d` |
| Final GDS, sha256 | `26743661042083dd2b038b26dd63f9a57c95714146e619853f5ab36289e43958` (write dates cleared, `make digests`) |
| Committed views | `views/`: Liberty models at SS, TT and FF and the LEF abstract, held equal to the rebuilt ones by sign-off |
| Hand-off | `make handoff` writes every view with a manifest into `build/handoff` ([doc/integration.rst](doc/integration.rst), section 8) |

To rebuild and check the release, check out the commit, make `build/` a link
to an empty scratch folder and run the build line above. In run 018 the
release sign-off ran as the same command from `make signoff-full`, because the
first call also asked for `--record`, which sign-off refuses under
`--release`. The flow is deterministic at a pinned thread count: the DEF and GDS must come out with the
digests above, and sign-off compares its figures with the
`runs/signoff.csv` of that commit. The record of the run is
[runs/018-release.rst](runs/018-release.rst).

## Targets and results

The figures below are those of release 1.2. The sign-off figures come from the
record run on the ECO database (run 023, `build/signoff/record12`) and the
function sign-off of the release 1.2 sources, the others from the project's
own checks on the same database, whose DEF the clean build of the release
reproduced (run 024). Figures that involve the SRAMs rest on the
kit's typical-only macro model and are estimates.

The following table compares the specification's targets with the measured
figures. "Sign-off" marks figures of the sign-off command, "own" those of the
project's scripts.

| Target | Limit | Measured | By |
|---|---|---|---|
| Clock period, core_clk | 709 ps | met in both modes at SS, TT and FF | sign-off |
| Setup slack, func, SS | at least 0 | +26.8 ps | sign-off |
| ECO: cells moved, removed, resized | none | 0, 0, 0 (34 added, 74 nets rerouted) | sign-off |
| Hold slack, worst scene | at least 0 | +10.2 ps | sign-off |
| core_clk port-register skew, SS / FF | 35.45 ps | 8.9 / 21.4 ps | sign-off |
| Throughput, `FIGURE pixels_per_cycle` | at least 3.59 | 3.8494 | sign-off |
| Static drop, VDD / VSS (estimate) | at most 3% | 2.02% / 1.86% | sign-off |
| Power at TT (estimate) | | 285.2 mW, 208.8 mW of it in macros | sign-off |
| Router violations, DRC, LVS | none | 0, pass, pass | sign-off |
| Line and branch coverage | at least 90% | 99.54% / 98.93% | sign-off |
| Mutants caught, all / control | 85% / 70% | 96.7% / 90.0% | sign-off |
| Die area, outline at 2:1 | at most 91,225 um2 | 91,224.3 um2 (427.14 x 213.57 um) | sign-off |
| Utilization | outline at 62% of the synthesized area | 62.1% synthesized, 62.5% routed | own, sign-off |
| core_clk insertion delay, SS | at most 380 ps nominal | 332.6 to 357.7 ps (late with derate 383.2 ps) | own |
| core_clk skew, SS / FF | at most 60 ps | 25.1 / 43.5 ps | own |
| Flops behind a regional gate | at least 85% | 93.7% (22,580 of 24,092) | own |
| Enable register to its gate | within 15 um | 1.26 to 1.80 um | own |
| SLVT share of cells | at most 25% | 8.2% | own |
| Scan chains shifted | 16 | 16, 24,296 flops | own |
| Control outputs known after reset | all | all | own |
| Liberty models against the block, SS and FF | within 1% or 2 ps | within 0.54 ps | own |
| Cells as placed | about 80,000 | 91,280 synthesized, 102,622 routed | own |

The clock report of this database is committed as
[runs/022-clock-report.txt](runs/022-clock-report.txt), and that of release 1.0
as [runs/018-clock-report.txt](runs/018-clock-report.txt).

## Documents

- [doc/specification.rst](doc/specification.rst): the block specification with
  its floorplan, clocking and budgets.
- [doc/interface.rst](doc/interface.rst): ports, packets, registers and timing,
  enough to verify from.
- [doc/design_review.rst](doc/design_review.rst): review findings D1 to D15,
  the scan plan's S1 to S7 and the frame-start interrupt's E1 to E7.
- [doc/eco_frame_start.rst](doc/eco_frame_start.rst): the frame-start
  interrupt ECO of release 1.2, its logic, cell patch, layout and checks.
- [doc/integration.rst](doc/integration.rst): the hand-off document for chip
  integration, with the views and their check.
- [tb/README.rst](tb/README.rst): the testbench, its runs and the surviving
  mutants.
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
lock,design,bench,mutants,coverage` on the release 1.2 sources, the whole
release 1.1 flow at full size through detailed routing, its ECO and finish at
eight threads with the check of its DEF digest (`make base`), the gate on
router violations and extracted slack against `signoff/pending`, the
floorplan check and its failing-input test, the check of the sign-off bump
table against the power grid, early sign-off on the placed DEF, the
frame-start ECO with its own gate, and the equivalence proof of the ECO
netlist against the release 1.2 RTL.

Other targets:

| Target | Does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place` | front of the flow, in `build/flow` |
| `make trunk`, `cts`, `route`, `eco`, `finish`, `gds` | back end, in `build/backend` |
| `make bench-run` | the twelve bench runs in Verilator |
| `make own-checks` | clock report, scan shift, four-state reset, floorplan, bump table, cell counts and Vt shares, Liberty check |
| `make base`, `base-check` | the release 1.1 database at eight threads, and its DEF digest |
| `make eco-sources`, `eco-synth` | the release 1.2 sources in `build/eco/src`, and their synthesis |
| `make eco-precheck` | the cell patch on the base netlist, proved equal to the release 1.2 RTL |
| `make eco-finish`, `eco-gds`, `eco-handoff`, `eco-views` | the ECO stage and what follows it, in `build/eco` |
| `make eco-own-checks`, `eco-equivalence`, `eco-digests` | the own checks, the equivalence proof and the digests of release 1.2 |
| `make eco-patch ECO_WORK=DIR` | writes `eco/frame_irq.patch` from edited copies of `rtl/` and `tb/` |
| `make equivalence` | final netlist against the RTL, and the packer's CRC registers one by one |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist, SDCs, clock report and manifest in `build/handoff` |
| `make views` | copies the Liberty models and the LEF abstract of the last hand-off into `views/` |
| `make check-liberty` | the hand-off Liberty models against the block's own port timing at SS and FF |
| `make signoff` | from a clean build: the release 1.1 base and its digest, the ECO, its hand-off, own checks and equivalence proof, and the whole sign-off of release 1.2 (`SIGNOFF_FLAGS` takes `--record` or `--release`) |

A stage reruns only when the content of its inputs changes. `build/` may be a
link to a scratch folder; nothing under it is committed.
