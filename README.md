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
`foyer_ftu`, flat in ASAP7, with four upscaler lanes and a planned core_clk
trunk with seven regional clock gates.

The block builds in two configurations from one commit, chosen by `CONFIG`:

- `foyer_ftu`, the mission configuration, with 28 `fakeram_256x128` macros.
  One layout serves the mission grade at 1.41 GHz (709 ps) and the fast grade
  at 1.5 GHz (667 ps).
- `foyer_ftu_w256`, the wide-memory derivative, with 14 `fakeram7_256x256`
  macros, the same ports, pins, outline, registers and cycle counts, closed at
  the mission grade ([specification](doc/specification.rst), section 14).

<img src="doc/layout.png" width="300" alt="Routed layout of foyer_ftu"> <img src="doc/layout_foyer_ftu_w256.png" width="300" alt="Routed layout of foyer_ftu_w256">

## Status

Release 1.6 gives the derivative's desc_clk flops the hold allowance that its
reg_clk flops took in release 1.5, which lifts its worst hold from +9.01 to
+10.32 ps. The mission configuration keeps release 1.5's database and
sign-off. Release 1.5 repaired two faults of the RTL in both configurations
and laid both out again. An inset packet that is still being written when the
strobe of its row comes is discarded, so it costs its own row only, and the
held words of the register crossings no longer change under a core reset
([specification](doc/specification.rst), sections 5 and 9).

`signoff run --release` ended SIGNOFF PASS, 30 checks passed and nothing
open, for `signoff/foyer_ftu_w256.toml` at commit `09f04b5` (run 035), and
for `signoff/foyer_ftu.toml` (709 ps) and `signoff/foyer_ftu_1500.toml`
(667 ps) at release 1.5 (run 031). Between the two commits the files that the
mission's sign-off reads changed only in `doc/interface.rst`, which it checks
for existence, and in the derivative's rows of `runs/signoff.csv`. Every own
check and both equivalence proofs of each configuration pass.

| Configuration | Final DEF, sha256 | GDS, write dates cleared | Release |
|---|---|---|---|
| Mission (both grades) | `4c6ed229…3933` | `70f52418…babc` | 1.5 |
| Derivative | `22b5918a…f0b9` | `7657da39…4b9d` | 1.6 |

The figures below come from sign-off's record runs on these databases (run
030 at commit `acdbd6a` for the mission, equal in what it builds to
`f8e2a2d`, and run 034 at `09f04b5` for the derivative) and from the
project's own checks on them. Clean checkouts of `f8e2a2d` and `09f04b5`
build the two databases to these digests at eight threads (runs 033 and 035).
The full digests and build lines are in [doc/releases.rst](doc/releases.rst).

## Targets and results

The following table compares the targets with the figures measured on each
database. Figures marked as estimates rest on the kit's typical-only SRAM
model.

| Target | Limit | Mission, 709 ps | Mission, 667 ps | Derivative, 709 ps |
|---|---|---|---|---|
| Setup slack, func, SS | at least 0 | +52.0 ps | +11.3 ps | +36.5 ps |
| Hold slack, worst scene | at least 0, aim +10 ps | +9.42 ps (func, FF) | +9.42 ps | +10.32 ps (func and shift, FF) |
| core_clk insertion delay, nominal | at most 380 ps | 331.1 to 355.9 ps (SS), 220.7 to 266.6 ps (FF) | same tree | 357.6 to 376.7 ps (SS), 233.5 to 273.9 ps (FF) |
| core_clk skew, SS / FF | at most 60 ps | 24.8 / 45.9 ps | same tree | 19.1 / 40.4 ps |
| Flops behind a regional gate | at least 85% | 93.7% | 93.7% | 93.4% |
| Enables at their gates, worst setup / hold | met, register within 15 um | 153.7 / 128.4 ps, 1.80 um | 113.0 / 128.4 ps | 121.0 / 162.0 ps, 1.61 um |
| SLVT share of cells | at most 25% | 14.3% | 14.3% | 11.1% |
| Die area, outline | at most 91,225 um2 | 91,224.3 um2 | same | 91,224.3 um2, same outline and pins |
| Utilization, macros counted | reported | 62.7% | same | 65.3% |
| Cell area | reported | 17,363.8 um2 | same | 19,953.5 um2 |
| Cells, synthesized / routed | reported | 91,283 / 103,755 | same | 104,867 / 122,741 |
| Static drop, worst rail (estimate) | at most 3% | 2.06% | 2.19% | 1.68% |
| Power at TT, workload (estimate) | reported | 286.3 mW | 304.1 mW | 241.4 mW |
| Throughput, workload run | at least 3.59 pixels a cycle | 3.85 | 3.85 | 3.85 |
| Line and branch coverage | at least 90% | 99.54% / 98.92% | same bench | 99.40% / 98.82% |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 29 / 18 | same bench | 29 / 19 |
| Read-to-port depth, D_ROW | at most 18 cycles, 24 | 16 and 17, 24 | same | 16 and 17 on every lane, 24, asserted in every run |
| Scan chains, shift simulation | 16 by clock region | 16, all 24,295 flops | same | 16, all 27,389 flops |
| Final netlist against the RTL | proven equal | equivalent | same | equivalent |

## Open items

- Power, the static drop, the hold slack at the macro inputs and every path
  through a macro rest on the kit's typical-only SRAM model, so they are
  estimates. The derivative's macros are counted at the specification's
  7.0 mW each.
- Sign-off's DRC deck runs on a sample of the die's windows and judges no
  marker of the rules that stock blocks also break. The kit has no LVS deck,
  so LVS traces the GDS's metal and vias to the cells' pins.
- Mutant survivors: 4, 91 and 102 in the mission configuration
  ([tb/README.rst](tb/README.rst), section 3), 5 and 91 in the derivative
  ([design review](doc/design_review.rst), section 6). No legal port sequence
  tells any of them apart from the design.
- The mission's hold aim of +10 ps is missed by 0.58 ps at FF, from
  `u_descriptor` into eye 1's inset buffer (+9.42 ps), whose flops have no
  allowance. A trial with an allowance for every group cleared those paths
  but stopped at +9.47 ps in shift on the pin registers of `egr_row_strobe`
  and `egr_frame_start`, which the repair leaves for their setup at 667 ps
  (22.5 and 20.6 ps), and took 3.2 times the hold cells, so it was not adopted
  ([runs/034](runs/034-hold-allowances.rst)).
- The hold repair pads port-fed ingress ends beyond the aim in both
  configurations. Scan flops keep their hold check on `D` in shift, and
  sign-off keeps every clocked port's hold check, so no exception can take it
  out ([runs/025](runs/025-fast-grade.rst) section 5,
  [runs/027](runs/027-wide-floorplan.rst)).
- The derivative's hold allowances were derived once, on run 027b, except the
  reg_clk and desc_clk groups (runs 030 and 034). Its tree balances to 398 ps
  because two lane spine taps carry 1,000 to 2,250 sinks each, so its
  insertion delay is 357.6 to 376.7 ps at SS against the limit of 380 ps. The sink split was not
  looked into ([runs/030](runs/030-ingress-crossing-repair.rst) section 3.3).
- The locked bench applies only 16, 32 and 1,920 pixels a lane, never makes
  an inset packet meet the swap of its bank and never resets a domain during
  a crossing's handshake. The directed tests cover these cases (`make
  w256-directed`, `make directed`). They check the held words of the crossings
  by name inside the block and cannot see metastability. The bench's panel
  sink rejects a legal three-cycle core reset that takes effect on a header
  edge; the locked runs never make one.
- Status events gathered in the core but not yet sent when a core reset comes
  are lost.
- The bench's twelve runs take about 35 s on the mission configuration and
  39 s on the derivative.
- Capture (scan_en at 0 in test) is not timed at block level.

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
| 1.4 | `d37039c` | derivative SIGNOFF PASS (run 029); mission configuration: release 1.3's database and SIGNOFF PASS |
| 1.5 | `f8e2a2d` | SIGNOFF PASS at both mission grades and for the derivative (run 031) |
| 1.6 | `09f04b5` | derivative SIGNOFF PASS (run 035); mission configuration: release 1.5's database and SIGNOFF PASS |

The functional-ECO stage of release 1.2 (`eco/eco.mk`, `eco/functional_eco.tcl`
and the netlist patcher) stays in the tree for later ECOs. Neither the layout
flow nor CI calls it; release 1.2 ran it at `ac09a59`.

## Documents

- [doc/specification.rst](doc/specification.rst): the block, its floorplan, clocking and budgets, and the derivative (section 14)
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

`CONFIG` picks the configuration: `foyer_ftu` (the default) builds in
`build/flow`, `build/backend` and `build/handoff`, and `foyer_ftu_w256` in
`build/w256/`. Each takes its design file, constraints and flow settings
(`flow/configs/CONFIG.tcl`) from it. From a clean checkout, with `build/` a
link to an empty scratch folder,

    make signoff THREADS=8 CPUS=0-7 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release
    make signoff CONFIG=foyer_ftu_w256 THREADS=8 CPUS=0-7 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release

build each configuration from the RTL to GDS with its hand-off views, run the
project's own checks and the equivalence proof, and sign off: the mission at
both grades, the derivative at 709 ps.

The test command, which CI runs through `.ci/run`, is `make ci`. It runs the
model test, then places both configurations and takes each flow through detailed
routing, the ECO stage and finish, side by side. Each flow is followed by its
gate on router violations and on setup and hold slack of both modes at every
corner against `signoff/pending`, its floorplan and bump-table checks and its
equivalence proof. Beside the flows, early sign-off (`signoff run --early`)
judges each placement at every grade of its configuration, and sign-off's
function checks of both configurations and the directed tests (`make
w256-directed` and `make directed`) run on the last three cores. The back-end
check tests come last, and CI fails when any of these steps fails. `.ci/run`
passed with an empty HOME on a fresh clone of `2cb4a6c` in 1,330 s (22 min)
against the aim of 30 minutes (run 035), early sign-off of all three grades
included.

| Target | Does |
|---|---|
| `make synth`, `place`, `route`, `finish`, `gds` | stages of the flow |
| `make bench-run` | the bench runs in the simulator |
| `make w256-directed` | the derivative's two directed tests |
| `make directed` | the directed tests of both configurations ([tests/README.rst](tests/README.rst)) |
| `make own-checks` | clock report, scan shift, four-state reset, floorplan, bump table, cell counts and Vt shares |
| `make equivalence` | final netlist against the RTL, and the packer's registers one by one |
| `make handoff`, `views` | hand-off views, and the committed models in `views/` or `views/w256/` |
| `make digests` | sha256 of the final DEF and of the GDS with its write dates cleared |
| `make early` | early sign-off on the placement |
