.. ============================================================================
.. 04_sram_gate_place.rst : placement of the SRAM clock gates
.. ============================================================================

=========================================
Run 04: Placement of the SRAM Clock Gates
=========================================

1. Run
======

``make gds`` on commit 96ca6b3, with the uncommitted changes of runs 01 and
02. The RTL change of 96ca6b3 (the seed link's tag fields) made the whole
flow run again from synthesis. The clock-pin slews were read at the typical
corner from the final SPEF.

2. Finding
==========

The clock pin of ``u_coef3`` had a slew of 60.7 ps, over the 60 ps limit.
Its gate had been placed by its enable alone, 57 um from the pin.

.. code-block:: text

    u_coef1 gate (131.27, 63.45) ICGx5_ASAP7_75t_SL  SRAM at (134.98, 21.60) R0  slew 31.7 ps
    u_coef3 gate (124.90, 83.43) ICGx5_ASAP7_75t_SL  SRAM at (161.70, 21.60) R0  slew 60.7 ps

3. Fix
======

Before the tree is built, ``flow/cts_build.tcl`` moves each SRAM gate to the
core side of its group, level with the SRAM's clock pin, and makes it ICGx5
there. The worst SRAM clock-pin slew at the typical corner, on extracted
wires, was read in run 05.

========================================  ========  ========
Figure                                    Before    After
========================================  ========  ========
Worst SRAM clock-pin slew, TT             60.7 ps   45.2 ps
Hold buffers, tree and global route       3,444     3,232
========================================  ========  ========

4. Not checked
==============

The setup and hold figures of this run were read by the report script that
saw no wires, and are not given.
