.. ---------------------------------------------------------------------------
.. 016-equivalence-points.rst : packer CRC registers proved on the final netlist
.. ---------------------------------------------------------------------------

=========================================
016 Packer CRC registers proved formally
=========================================

The sign-off of run 013 passed its rtl check with a note that it is not a full
proof::

    PASS  registers  24325 of 24367 registers' next states proved equal to the RTL
    PASS  random     0 differences from the RTL in 64 random runs of 20000 cycles
    note  not a full proof: 42 of 77160 compare points rest on 20000 random cycles
          (u_packer.term[0], u_packer.term[10], u_packer.term[11] and 39 more)

The equivalence proof of the final netlist (``make equivalence``) passed on the
same database. It compares the 167 outputs and the 3,892 macro input pins with
registers free, so it names no register, and none of its points rests on
simulation.

1 Points
========

The 42 points are register next states of the packer. The following table
lists them, with the width of the parity that each next state computes.

=====================  ================================  ==============================
Register               Bits left to random cycles        Next state
=====================  ================================  ==============================
``u_packer.term``      all 32                            parity of 55 to 69 of the 128
                                                         beat bits
``u_packer.crc``       0, 10, 14, 15, 20, 22, 23, 27,    parity of 13 to 20 state bits
                       30, 31                            and one ``term`` bit
=====================  ================================  ==============================

2 Cause
=======

The rtl check pairs registers by name and sweeps the next states with a
solver that gives up after 3,000 conflicts. Synthesis rebuilds each parity as a
tree of two-input gates (815 XOR2 and 48 XNOR2 of the 1,411 cells in the cone
of these registers), and the sweep settled none of the ``term`` bits and ten
``crc`` bits of 16 to 20 state bits each. The registers were not re-encoded,
although signoff/foyer_ftu.toml lists them under ``[[retimed]]`` as such. Every
one of them stands in both netlists under its RTL name and holds the RTL value,
with the flop's QN output giving its complement.

3 What was tried
================

A proof of the whole final netlist with registers paired by name ended without
an answer after 2 min 32 s, with 47,700 registers given no partner. The same
proof on the synthesized netlist paired nearly all of them, but still ended
without an answer after 2 min 49 s, on registers without a partner. Neither run
compared a single point.

The packer was then proved on its own. ``make equivalence`` writes the
reference of ``ftu_packer`` alone and cuts both it and the final netlist at
their registers. Each register output of the cut becomes an input that stands
for the RTL register of the same name, and the next states of ``term`` and
``crc`` become outputs. The netlist's cut holds 1,411 cells and reads 195
register outputs (``assembled_beat``, ``term``, ``crc``, ``term_header``,
``term_valid`` and ``term_crc``). The 64 next states were then proved register
by register. The same cut of the synthesized netlist (1,286 cells) was also
proved.

4 Results
=========

The runs were made on commit 6324dcb with the database of run 013, three
threads on three cores. The following table compares the two proofs.

===============================  ======================  =========================
Figure                           Final netlist, ports    Packer cut, registers
===============================  ======================  =========================
verdict                          EQUIVALENT (exit 0)     EQUIVALENT (exit 0)
compare points                   167 outputs,            64 next states
                                 3,892 macro pins
registers                        free                    paired by name
wall time of the proof           42.6 s                  2.0 s
peak memory                      2,503 MB                254 MB
===============================  ======================  =========================

The whole of ``make equivalence``, synthesis with stages included, took
1 min 20 s. ``make equivalence-test`` took 3 min 37 s. Its changed AND gate in
the register block and its changed XOR gate in the packer cut both ended as
NOT-EQUIVALENT (exit 1), and a missing netlist was refused (exit 3) in both
folders. Before that, the cut with the complement dropped from one ``crc``
input also ended as NOT-EQUIVALENT.

The following table gives the state of the 42 points before and after.

==========================  ============================  ===============================
Points                      Run 013                       Run 016
==========================  ============================  ===============================
``u_packer.term``, 32       64 random runs of 20,000      proved on the final and the
                            cycles                        synthesized netlist
``u_packer.crc``, 10        64 random runs of 20,000      proved on the final and the
                            cycles                        synthesized netlist
==========================  ============================  ===============================

5 What stays open
=================

No register next state now rests on simulation alone. The cut proof takes the
195 register outputs that it reads as equal to the RTL registers of their
names. For ``term`` and ``crc`` this is the proof's own induction, and for the
other 131 it rests on the rtl check, which proved them on the synthesized
netlist, and on the sign-off equivalence of the final netlist with that
netlist. Sign-off itself was not run again, so its rtl check will still report
the 42 points as resting on random cycles. Glitches on clocks and resets, the
crossings and scan shift (scan_en and scan_mode held at 0) stay outside both
proofs.
