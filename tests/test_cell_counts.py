#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_cell_counts.py : cell kinds, scan chains and SLVT share
# ---------------------------------------------------------------------------
import subprocess
import sys

LEF = "tests/cases/cell_kinds.lef"
failures = []


def run(netlist, *options):
    result = subprocess.run([sys.executable, "flow/cell_counts.py", netlist, *options, "--lef", LEF],
                            capture_output=True, text=True)
    return result.returncode, [" ".join(line.split()) for line in result.stdout.splitlines()]


def expect_fail(netlist, message, *options):
    code, lines = run(netlist, *options)
    if code == 0 or not any(message in line for line in lines):
        failures.append(f"{netlist} {' '.join(options)}: expected a failure with '{message}'")


# ---------------------------------------------------------------------------
# Kinds, areas, power and chains of a good netlist
# ---------------------------------------------------------------------------

code, lines = run("tests/cases/cell_kinds.v", "25", "--chains", "--power", "tests/cases/cell_kinds_power.tsv")
if code != 0:
    failures.append("tests/cases/cell_kinds.v: a good netlist failed")
expected = [
    "hold cells 1 4.0 0.040",
    "buffers, inverters 4 6.0 0.150",
    "clock tree 6 20.0 5.000",
    "flops 8 64.0 1.950",
    "clock gates 2 12.0 1.000",
    "logic 2 5.0 0.100",
    "tie, physical 1 0.5 0.000",
    "macros 1 200.0 3.500",
    "standard cells 24 111.5 8.240",
    "SLVT share 16.7%",
    "0 4 scan_out[0] u_gate_packer.enable_q$_DFF_P_ g_lane[0].u_lane.tap[0]$_DFF_P_",
    "1 4 scan_out[1] g_lane[0].u_gate.enable_q$_DFF_P_ u_registers.config$_DFF_P_",
    "chain lane0 packer ungated desc_clk reg_clk crossings",
    "0 1 2 1 0 0 2",
    "1 1 0 1 1 1 3",
    "chains 2, flops on chains 8 of 8, crossings 5",
]
for line in expected:
    if line not in lines:
        failures.append(f"tests/cases/cell_kinds.v: missing '{line}'")

# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------

expect_fail("tests/cases/slvt_heavy.v", "MISS SLVT share 66.7%", "25")
expect_fail("tests/cases/flow_gate_pass/eco.txt", "no cells found", "25")
expect_fail("tests/cases/unknown_master.v", "FAIL no LEF macro for NAND2xp5_ASAP7_75t_R")
expect_fail("tests/cases/unknown_pin.v", "FAIL pin Z of BUFx2_ASAP7_75t_R is not in the LEF")
expect_fail("tests/cases/cell_kinds.v", "instances without power: 1", "--power", "tests/cases/cell_kinds_power_short.tsv")
# a chain may leave through a clock inverter that timing repair put in
code, lines = run("tests/cases/chain_clock_inverter.v", "--chains")
if code != 0 or "chains 1, flops on chains 2 of 2, crossings 0" not in lines or any("MISS" in line for line in lines):
    failures.append("tests/cases/chain_clock_inverter.v: a chain through a clock inverter was not traced")

expect_fail("tests/cases/chain_broken.v", "MISS chain 0 (scan_in[0]) ends after first without a scan_out", "--chains")
expect_fail("tests/cases/chain_orphan.v", "MISS flops on no chain: 1, first orphan", "--chains")
expect_fail("tests/cases/flop_unclocked.v", "MISS flop second has no clock", "--chains")

for failure in failures:
    print(failure)
if failures:
    sys.exit(1)
print("cell count test passed")
