# FOYER-FTU

FOYER-FTU is the foveated display-stream unpacker and panel row packer of a
headset display bridge. It takes both eyes' region packets from the link
controller on a 256-bit valid/ready port, upscales each eye's half-resolution
periphery 2x with an edge-aware four-tap filter at 10 bits per channel, blends
in the full-resolution inset with a feathered border, and sends one
CRC-protected packet per panel row on a 128-bit port to the panel PHY adapter,
24 cycles after each row strobe. Late gaze updates arrive as 64-bit region
descriptors and take effect on a row boundary. A register port sets the block
up and can raise an interrupt at each frame start. The block is one level,
`foyer_ftu`, flat in ASAP7, with four upscaler lanes, 28 `fakeram_256x128`
macros and a planned core_clk trunk with seven regional clock gates. One
layout serves two speed grades of core_clk: the mission grade at 1.41 GHz
(709 ps) and the fast grade at 1.5 GHz (667 ps).

<img src="doc/layout.png" width="400" alt="Routed layout of foyer_ftu">

## Status

Release 1.3 takes the frame-start interrupt of release 1.2 into `rtl/` and
`tb/`, builds one database from the RTL again, and closes it at the fast grade
(core_clk at 667 ps, 20 ps of setup uncertainty). The same routed database is
signed off twice, at the mission grade by `signoff/foyer_ftu.toml` and at the
fast grade by `signoff/foyer_ftu_1500.toml`. The constraints take the grade
from `SPEED_GRADE` (1410 or 1500). No RTL file changed for timing: the levers
were threshold-voltage swaps by the router's repair (SLVT 8.2% to 13.5%) and
the hold repair of the ECO stage ([runs/025-fast-grade.rst](runs/025-fast-grade.rst)).
Release 1.3 is commit `13e05d0`, signed off at both grades: a clean checkout
built it, ran the own checks and the equivalence proof, and `signoff run
--release` ended SIGNOFF PASS for `signoff/foyer_ftu.toml` and for
`signoff/foyer_ftu_1500.toml`, 30 checks passed each, nothing open (run 026).
Final DEF sha256 `cfc7f09b…bb8f8`, GDS (write dates cleared) `58b5b536…6448`.
No RTL file changed for timing; the merge changed `ftu_row_control.sv`,
`ftu_registers.sv` and `foyer_ftu.sv` against release 1.1.

The figures below come from the database of run 025d (commit `0ccc087` for
the flow, `f0b2acd` for the views): the project's own scripts and sign-off's
record runs at both grades. The hand-off holds one netlist, LEF, Liberty and
SPEF set for both grades, and the constraints one file a grade and mode
([doc/integration.rst](doc/integration.rst)).

## Targets and results

The following table compares the targets with the figures measured on the
release 1.3 database at each grade. Figures marked as estimates rest on the
kit's typical-only SRAM model. Release 1.2's figure is given where the target
is set against it.

| Target | Limit | Mission grade, 709 ps | Fast grade, 667 ps |
|---|---|---|---|
| Setup slack, func, SS | at least 0 | +48.4 ps | +7.6 ps |
| Hold slack, worst scene | at least 0, aim +10 ps (release 1.2 +10.2 ps) | +9.98 ps (shift, FF) | +9.98 ps (shift, FF) |
| core_clk insertion delay, SS, nominal | at most 380 ps | 354.0 to 372.4 ps | same tree |
| core_clk skew, SS / FF | at most 60 ps | 18.4 / 50.6 ps | same tree |
| Flops behind a regional gate | at least 85% | 93.7% | 93.7% |
| Enables at their gates, worst setup / hold slack | met, no exception, register within 15 um | 228.8 / 136.1 ps, at most 1.86 um | 188.1 / 136.1 ps |
| SLVT share of cells | at most 25% | 13.5% | 13.5% |
| Cell area, hold cells included | at most 17,826 um2 (release 1.2 17,307 um2 plus 3%) | 17,620.2 um2 (2,048 hold cells) | same |
| Utilization, macros counted | reported (62% planned) | 62.8% | same |
| Static drop, worst rail (estimate) | at most 3% | 2.00% | 2.12% |
| Power at TT, workload (estimate) | reported (release 1.2 285.2 mW) | 287.1 mW | 304.8 mW |
| Throughput, workload run | at least 3.59 pixels per cycle | 3.85 | 3.85 (cycle count, same bench) |
| Line and branch coverage | at least 90% | 99.54% / 98.93% | same bench |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 18 of 20 | same bench |
| Scan chains, shift simulation | 16 chains by clock region | 16 chains, all 24,296 flops shifted | same |
| Final netlist against the RTL | proven equal | equivalent | same netlist |

The hold aim of +10 ps is missed by 0.02 ps in shift at FF, on the pin
registers of `egr_frame_start` and `egr_row_strobe` (run 025). The cell
count is 91,215 at synthesis and 103,571 as routed, with 2,048 hold cells
(1,848 in release 1.2).

## Open items

- Power, the static drop, the hold slack at the macro inputs and every path
  through a macro rest on the kit's typical-only SRAM model, so they are
  estimates. Sign-off adds the specification's macro power (3.5 mW at the
  mission grade, 3.72 mW at the fast grade) to what the model gives (3.96 mW
  per macro in release 1.2), so the drop is computed at about twice the macro
  power of the specification's estimate.
- Sign-off's DRC deck runs on a sample of the die's windows and judges no
  marker of the rules that stock blocks also break. The kit has no LVS deck,
  so LVS traces the GDS's metal and vias to the cells' pins and extracts no
  device.
- Three mutants survive (4, 91 and 102). No legal port sequence tells them
  apart from the design, and section 3 of the testbench document
  ([tb/README.rst](tb/README.rst)) gives the argument for each (run 017).
- The bench's twelve runs take 46 s on the release 1.2 RTL, over the 40 s that
  sign-off advises.
- Capture (scan_en at 0 in test) is not timed at block level and is left to
  chip test (design review S3).
- Sign-off's rtl check leaves 42 next states of the packer's `term` and
  `crc` registers to random cycles, and `make equivalence` proves them
  register by register on the final netlist (run 016). The proofs hold
  `scan_mode` and `scan_en` at 0, and scan is covered by the shift simulation.
- The hold aim of +10 ps is missed by 0.02 ps in shift at FF on two port
  inputs. The ECO stage leaves ends fed by ports to the repair, since delay
  cells there broke setup in run 025c.
- Hold is repaired with a fixed allowance of 7 ps at the flops behind the
  ingress and packer gates and at the inset macros. On this database sign-off's
  extraction puts them 6.3, 3.3 and 4.2 ps later at FF than the flow's
  (`scripts/extraction_gap.py`, run 025), so the packer's allowance is about
  twice what it needs. The figure is not derived in each build.
- The block has 91,215 cells at synthesis and 103,571 as routed, against about
  80,000 planned, mostly from the lanes' flops and about 25,000 tree, hold and
  repair buffers (runs 001 and 021).

## Releases

The releases are listed in the following table. Their digests, build lines
and figures are given in [doc/releases.rst](doc/releases.rst), and each older
release is rebuilt from its own commit.

| Release | Commit | State |
|---|---|---|
| 1.0 | `3a1f5ce` | SIGNOFF PASS (run 018) |
| 1.1 | `10ea11f` | SIGNOFF PASS (run 022) |
| 1.2 | `6c4bbff` | SIGNOFF PASS (run 024) |
| 1.3 | `13e05d0` | SIGNOFF PASS at both grades (run 026) |

## Documents

- [doc/specification.rst](doc/specification.rst): the block, its floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, packets, registers and timing
- [doc/design_review.rst](doc/design_review.rst): the review findings
- [doc/integration.rst](doc/integration.rst): hand-off notes for chip integration
- [doc/eco_frame_start.rst](doc/eco_frame_start.rst): the record of the release 1.2 change
- [doc/releases.rst](doc/releases.rst): the released databases
- [tb/README.rst](tb/README.rst): the testbench, its runs and the surviving mutants
- [runs/](runs/): the table of runs and a record of each run that decided something

## Building and testing

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, Yosys, Verilator, KLayout, Python 3, the team's tools listed in
[tools/README.rst](tools/README.rst), and the installed sign-off command
`signoff`. Only its verdict SIGNOFF PASS counts as signed off.

From a clean checkout, with `build/` a link to an empty scratch folder,

    make signoff THREADS=8 CPUS=0-7 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release

builds the database from the RTL to GDS with its hand-off views, runs the
project's own checks and the equivalence proof, and signs off both grades:
`signoff/foyer_ftu.toml` at 709 ps and `signoff/foyer_ftu_1500.toml` at 667 ps.

The block builds in two configurations, which `CONFIG` chooses: `foyer_ftu`
(the default, the mission configuration) and `foyer_ftu_w256` (the wide-memory
derivative of specification section 14). Each takes its design file,
constraints and flow settings (`flow/configs/CONFIG.tcl`) from it and builds
in `build/` or in `build/w256/`, for example `make finish gds
CONFIG=foyer_ftu_w256 THREADS=8 CPUS=0-7`.

The test command, which CI runs through `.ci/run`, is `make ci`. It runs the
function checks, the flow through detailed routing, the gate on router
violations and slack against `signoff/pending`, the floorplan and bump-table
checks, early sign-off of both grades and the equivalence proof.

| Target | Does |
|---|---|
| `make synth`, `place`, `route`, `finish`, `gds` | stages of the flow, in `build/flow` and `build/backend` |
| `make bench-run` | the bench runs in the simulator |
| `make own-checks` | clock report, scan shift, four-state reset, floorplan, bump table, cell counts and Vt shares |
| `make equivalence` | final netlist against the RTL, and the packer's registers one by one |
| `make handoff`, `views` | hand-off views in `build/handoff`, and the committed models in `views/` |
| `make digests` | sha256 of the final DEF and of the GDS with its write dates cleared |
