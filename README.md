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

Release 1.3 is in progress and is not signed off. It takes the frame-start
interrupt of release 1.2 into `rtl/` and `tb/`, builds one database from the
RTL again, and closes it at the fast grade. The same routed database is then
signed off twice, at the mission grade by `signoff/foyer_ftu.toml` and at the
fast grade by `signoff/foyer_ftu_1500.toml`. The constraints take the grade
from `SPEED_GRADE` (1410 or 1500).

Until the release 1.3 build has run, the layout picture, the views in
`views/`, the cell counts and the bench and mutant figures under open items
are those of release 1.2 (commit `6c4bbff`, runs 023 and 024), which was
signed off at the mission grade.

## Targets and results

The following table compares the specification's targets with the figures
measured on the release 1.3 database at each grade. Figures marked as
estimates rest on the kit's typical-only SRAM model.

| Target | Limit | Mission grade, 709 ps | Fast grade, 667 ps |
|---|---|---|---|
| Setup slack, func, SS | at least 0 | (run 025) | (run 025) |
| Hold slack, worst scene | at least 0, aim +10 ps | (run 025) | (run 025) |
| core_clk insertion delay, SS | at most 380 ps | (run 025) | (run 025) |
| core_clk skew, SS / FF | at most 60 ps | (run 025) | (run 025) |
| Flops behind a regional gate | at least 85% | (run 025) | (run 025) |
| Enable setup and hold at each gate | met, no exception | (run 025) | (run 025) |
| SLVT share of cells | at most 25% | (run 025) | (run 025) |
| Cell area | at most 17,826 um2 (release 1.2 plus 3%) | (run 025) | (run 025) |
| Utilization, macros counted | 62% | (run 025) | (run 025) |
| Static drop per rail (estimate) | at most 3% | (run 025) | (run 025) |
| Power at TT (estimate) | reported | (run 025) | (run 025) |
| Throughput, workload run | at least 3.59 pixels per cycle | (run 025) | (run 025) |
| Line and branch coverage | at least 90% | (run 025) | (run 025) |
| Mutants caught, all / control | 85% / 70% | (run 025) | (run 025) |
| Scan chains, shift simulation | 16 chains shifted | (run 025) | (run 025) |
| Final netlist against the RTL | proven equal | (run 025) | (run 025) |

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
- The block has 91,280 cells at synthesis and 102,622 as routed in release
  1.2, against about 80,000 planned, mostly from the lanes' flops and about
  25,000 tree, hold and repair buffers (runs 001 and 021).

## Releases

The releases are listed in the following table. Their digests, build lines
and figures are given in [doc/releases.rst](doc/releases.rst), and each older
release is rebuilt from its own commit.

| Release | Commit | State |
|---|---|---|
| 1.0 | `3a1f5ce` | SIGNOFF PASS (run 018) |
| 1.1 | `10ea11f` | SIGNOFF PASS (run 022) |
| 1.2 | `6c4bbff` | SIGNOFF PASS (run 024) |
| 1.3 | | in progress |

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
