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

Release 1.0 is commit `3a1f5ce`. Its routed database is signed off. A clean
checkout of that commit ran `make signoff THREADS=8 CPUS=0-7 SIGNOFF_JOBS=6`,
which built every stage from synthesis to GDS, the hand-off views, the
project's own checks and the equivalence proofs, and then the whole `signoff
run signoff/foyer_ftu.toml --release` in both modes (`func`, `shift`) at SS and
FF ended SIGNOFF PASS with nothing open (run 018). Nothing stands in
`signoff/pending`. Later commits add only records, documents and two make
targets that change no build result.

The RTL is frozen: `rtl/` has not changed since commit `ebdc435`, and
`design.json` since `d3e4067`. The outline, 427.14 x 213.57 um, is fixed with
it, and the locked limits bound the die area to 91,225 um2.

The project's own checks of what sign-off does not measure all pass on the
same database: the clock report (insertion delay, skew, gated share, enable
distance), scan shift through all 16 chains, the four-state reset simulation,
the floorplan and bump-table checks, the cell counts and Vt shares, the
Liberty check of the hand-off models, and the equivalence proof of the final
netlist against the RTL.

Open or weak points:

- Setup at SS in `func` passes by 13.8 ps, on ingress inputs, 0.2 ps
  short of the 14 ps (2% of the period) aimed at. The ingress capture edge
  arrives about 61 ps before the derated reference of the port budget
  (run 014).
- Power, the static drop and every path through a macro rest on the kit's
  typical-only SRAM model, so they are estimates. Sign-off adds the
  specification's 3.5 mW per macro to the 3.96 mW that the model gives, so the
  drop is computed at about twice the macro power of the specification's
  estimate.
- Sign-off's DRC deck ran on a sample of the die's windows, which it draws, and
  judges no marker of the rules that stock blocks also break. The kit has no
  LVS deck, so LVS traces the GDS's metal and vias to the cells' pins and
  extracts no device.
- Three mutants survive (4, the `term_valid` reset in the packer; 92, the
  `groups_left` count in the inset buffer; 103, `write_half_b` on inset writes
  in the ingress). No legal port sequence tells them apart from the design, and
  the testbench document ([tb/README.rst](tb/README.rst), section 3) gives the
  argument for each (run 017).
- About 9,700 hold cells remain, 59% of them on scan inputs where a chain
  crosses clock regions and 1,293 at the macro inputs (run 015). Stitching the
  chains by clock region is a later area and power job.
- The cell count is 91,266 at synthesis and 110,619 as routed, against about
  80,000 planned, mostly from the lanes' flops and about 15,000 tree, hold and
  repair buffers (runs 001 and 015). The design was neither padded nor cut.
- Sign-off's rtl check leaves 42 register next states of the packer to random
  cycles: all 32 bits of `u_packer.term` and bits 0, 10, 14, 15, 20, 22, 23, 27,
  30 and 31 of `u_packer.crc`. `make equivalence` proves these, with the other
  22 bits of `u_packer.crc`, register by register on the final netlist (run
  016). The equivalence proofs hold `scan_mode` and `scan_en` at 0, and
  glitches on clocks and resets and the crossings are outside them. Scan is
  covered by the scan shift simulation instead.

## Release 1.0

| Item | Value |
|---|---|
| Commit | `3a1f5ce` |
| Sign-off | `signoff run signoff/foyer_ftu.toml --release`, SIGNOFF PASS, 30 checks passed (run 018, 113 min) |
| Build | clean checkout, `make signoff THREADS=8 CPUS=0-7 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release` |
| Final DEF, sha256 | `7766ca6652f0d3c13e8b9155e89537c5cc7408d3988c11a4e71cd853529c361d` |
| Final GDS, sha256 | `26743661042083dd2b038b26dd63f9a57c95714146e619853f5ab36289e43958 (write dates cleared, `make digests`)` |
| Committed views | `views/`: Liberty models at SS, TT and FF and the LEF abstract, held equal to the rebuilt ones by sign-off |
| Hand-off | `make handoff` writes every view with a manifest into `build/handoff` ([doc/integration.rst](doc/integration.rst), section 8) |

To rebuild and check the release, check out the commit, make `build/` a link
to an empty scratch folder and run the build line above. In run 018 the
release sign-off ran as the same command from `make signoff-full`, because the
first call also asked for `--record`, which sign-off refuses under
`--release`. The flow is deterministic at a pinned thread count: the DEF and GDS must come out with the
digests above, and sign-off compares its figures with
[runs/signoff.csv](runs/signoff.csv). The record of the run is
[runs/018-release.rst](runs/018-release.rst).

## Targets and results

The figures below come from run 018, the clean build of release 1.0 and its
whole sign-off (`build/signoff/full/report.json` of that build), and from the
project's own checks on the same database. The slack figures in
[runs/signoff.csv](runs/signoff.csv) were renewed from the same build with
`signoff run --record --only slack,size`. Figures that involve
the SRAMs rest on the kit's typical-only macro model and are estimates.

The following table compares the specification's targets with the measured
figures. "Sign-off" marks figures of the sign-off command, "own" those of the
project's scripts.

| Target | Limit | Measured | By |
|---|---|---|---|
| Clock period, core_clk | 709 ps | met in both modes at SS, TT and FF | sign-off |
| Setup slack, func, SS | at least 0 | +13.8 ps | sign-off |
| Hold slack, worst scene | at least 0 | +10.8 ps | sign-off |
| core_clk port-register skew, SS / FF | 35.45 ps | 13.6 / 24.2 ps | sign-off |
| Throughput, `FIGURE pixels_per_cycle` | at least 3.59 | 3.8494 | sign-off |
| Static drop, VDD / VSS (estimate) | at most 3% | 1.92% / 1.79% | sign-off |
| Power at TT (estimate) | | 287.0 mW, 208.8 mW of it in macros | sign-off |
| Router violations, DRC, LVS | none | 0, pass, pass | sign-off |
| Line and branch coverage | at least 90% | 99.54% / 98.92% | sign-off |
| Mutants caught, all / control | 85% / 70% | 96.7% / 90.0% | sign-off |
| Die area, outline at 2:1 | at most 91,225 um2 | 91,224.3 um2 (427.14 x 213.57 um) | sign-off |
| Utilization | outline at 62% of the synthesized area | 62.1% synthesized, 63.4% routed | own, sign-off |
| core_clk insertion delay, SS | at most 380 ps nominal | 334.1 to 364.3 ps (late with derate 391.2 ps) | own |
| core_clk skew, SS / FF | at most 60 ps | 30.2 / 44.0 ps | own |
| Flops behind a regional gate | at least 85% | 93.7% (22,580 of 24,088) | own |
| Enable register to its gate | within 15 um | 1.26 to 1.61 um | own |
| SLVT share of cells | at most 25% | 9.0% | own |
| Scan chains shifted | 16 | 16, 24,287 flops | own |
| Control outputs known after reset | all | all | own |
| Liberty models against the block, SS and FF | within 1% or 2 ps | within 0.74 ps | own |
| Cells as placed | about 80,000 | 91,266 synthesized, 110,619 routed | own |

The clock report of this database is committed as
[runs/018-clock-report.txt](runs/018-clock-report.txt).

## Documents

- [doc/specification.rst](doc/specification.rst): the block specification with
  its floorplan, clocking and budgets.
- [doc/interface.rst](doc/interface.rst): ports, packets, registers and timing,
  enough to verify from.
- [doc/design_review.rst](doc/design_review.rst): review findings D1 to D15.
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
| `make own-checks` | clock report, scan shift, four-state reset, floorplan, bump table, cell counts and Vt shares, Liberty check |
| `make equivalence` | final netlist against the RTL, and the packer's CRC registers one by one |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist, SDCs, clock report and manifest in `build/handoff` |
| `make views` | copies the Liberty models and the LEF abstract of the last hand-off into `views/` |
| `make check-liberty` | the hand-off Liberty models against the block's own port timing at SS and FF |
| `make signoff` | every stage from a clean build, the hand-off, the own checks, the equivalence proof and the whole sign-off (`SIGNOFF_FLAGS` takes `--record` or `--release`) |

A stage reruns only when the content of its inputs changes. `build/` may be a
link to a scratch folder; nothing under it is committed.
