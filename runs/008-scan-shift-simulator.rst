.. ---------------------------------------------------------------------------
.. 008-scan-shift-simulator.rst : scan shift simulation in the team's simulator
.. ---------------------------------------------------------------------------

============================================
008 Scan shift simulation in the simulator
============================================

The scan shift simulation had run in Icarus Verilog, which took 14 minutes on
the first routed netlist (75,700 cells, 23,731 flops). The team's simulator ran
the same bench, netlist and cell models without specify blocks in 1 min 55 s,
with every chain checked and no bit wrong. The script now calls the simulator
through ``tools/simulate.py`` (or the command given with ``--simulator``) and
Icarus is no longer used.

The following table gives the runs of ``make scan-sim``.

==========================  ===========  ========  ==========  ==============
Netlist                     Simulator    Flops     Time        Result
==========================  ===========  ========  ==========  ==============
first route (75,700 cells)  Icarus       23,731    14 min      PASS
first route (75,700 cells)  team's       23,731    115 s       PASS
run 007 (109,855 cells)     team's       24,284    132 s       PASS
run 009 (110,796 cells)     team's       24,285    130 s       PASS
==========================  ===========  ========  ==========  ==============

The Icarus time is that of the earlier run and was not measured again.
The script's test (``tests/test_scan_shift_sim.py``) passes the two-chain case
and fails, as it must, a chain one flop short, a chain cut by a tie, a missing
chain file and a missing simulator command.
