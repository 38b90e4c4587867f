.. ============================================================================
.. 56_eco1.rst : engineering change 1 on the routed layouts (runs 56 to 61)
.. ============================================================================

==========================================
Runs 56 to 61: Engineering Change 1 (ECO)
==========================================

1. Method
=========

Engineering change 1 adds ``STATUS.saturated`` to both grades as a
functional ECO on the routed layouts of release 1.4 (Specification, section
12). The patched RTL was synthesized with the frozen synthesis script. No
setting made the new netlist match the frozen one gate for gate: the lanes'
multipliers came out with other but equal gates (5,592 register inputs
differed in structure), so structure alone could not tell the changed
registers. The ECO takes as changed the new register and every register
whose cone reads it. Only ``s_axi_rdata[5]`` does. Each cone is copied
into the database with every net reused that a database net computes, proved
over all values of its inputs, and the equivalence checker then proves the
whole layout against the patched RTL, which would fail if any other register
had changed.

2. Runs
=======

Run 56 (files of 404828f) built the ECO of the 1.0625 GHz grade and ran
sign-off's logic, timing, layout and deck checks on it. Every one passed,
with setup +24.6 ps and hold +5.4 ps. The ECO copied 45 cells, took 31 nets
from the database, placed and routed them in about a minute, and its own
count reported no start cell moved or resized. The frozen check found one
resized cell.

.. code-block:: text

   eco cones: 1 new registers, 1 changed register inputs
   eco cones: 45 cells copied, 31 nets taken from the database
   eco xei_shift before: setup WNS 175.3 ps, hold WNS 5.1 ps
   [INFO RSZ-0132] Resized 1 instances.
   figures: cells_added=46 cells_removed=7 cells_resized=1 cells_moved=0 nets_rerouted=155

The resized cell is ``hold4527`` (BUFx2 to BUFx4), on a scan hop that
release 1.4 left at 5.1 ps in the router's extraction, under the 6 ps margin
of the timing repair that the ECO runs as the frozen flow runs it. It stays
in place. Run 57 built the ECO of the 1.25 GHz grade, with 39 cells added,
none resized, setup +14.9 ps and hold +6.2 ps in the router's extraction.

The review of runs 56 and 57 (Design Review Record, R33 to R42) found that
the normalizer clips a sum whose shifted value is -32,769 and rounds to
-32,768, so the flag rose where the text called the coefficient unclipped.
Run 58 synthesized an exact test (a fourth range bit for each coefficient):
the ECO would have copied 93 cells with 5 new registers, over the bound of 60.
The definition follows the normalizer instead, and the testbench and model
take it. The review also found that the new register's neighbour had been
chosen by name, and that an ECO build ran the frozen flow's placement in its
own variant, which overwrote the frozen synthesized netlist in the build
folder (restored from release 1.4's build, and the rules now exist only
outside an ECO build).

Runs 59 and 60 are the sign-off of the final ECO of each grade, recorded in
``runs/signoff.csv``. Run 59 (files of ebb446b) passed 30 checks. Its
``faults`` check failed on one item: the planted fault of the ECO's own
equivalence check dropped the flag from STATUS, synthesis then removed the
register from the reference, and the proof ended undecided (exit 2) instead
of naming a difference. The check failed as it must, but without the text
that the fault expects. The fault now reads the flag inverted, which the
checker finds NOT-EQUIVALENT (tried by hand, exit 1). Run 61 showed that the
two new faults of ``signoff/xei_1250.toml`` fail their checks.

.. code-block:: text

   run 59: SIGNOFF FAIL xei_eco1: 30 passed; failed: faults
           faults: equiv_status_bit_5: the command exited with 2 and did not print 'NOT-EQUIVALENT'
   run 60: SIGNOFF PASS xei_1250_eco1: 30 passed
   run 61: PASS  faults       2 of 2 items passed

3. Figures
==========

The figures of each grade before (release 1.4, runs 39 and 47) and after the
ECO (runs 59 and 60) are listed below. Slack, power and IR drop are
sign-off's. Insertion, skew, SLVT and flat timing are the project's own
checks, which all passed on both ECO layouts, as did the scan shift, the
utilization and floorplan checks, the SRAM power, the four-state reset check,
the timing models' arcs and the proof of each ECO netlist against the patched
RTL (``make ECO=eco1 equiv``: EQUIVALENT).

==================================  ==========  ==========  ==========  ==========
Figure                              xei 1.4     xei 1.5     1250 1.4    1250 1.5
==================================  ==========  ==========  ==========  ==========
Setup slack, SS                     +24.4 ps    +24.5 ps    +19.5 ps    +19.3 ps
Hold slack, FF                      +5.4 ps     +5.4 ps     +6.2 ps     +6.2 ps
Power, TT, workload                 43.34 mW    43.35 mW    51.40 mW    51.40 mW
Static IR drop, worst rail          0.86%       0.73%       1.02%       0.87% (VSS, 6.11 mV)
``clk`` insertion, SS               245.0 ps    245.0 ps    246.0 ps    246.0 ps
``clk`` skew, SS, SRAMs counted     72.6 ps     72.6 ps     74.8 ps     74.8 ps
``axi_clk`` insertion, SS           235.0 ps    235.1 ps    240.3 ps    240.3 ps
SLVT share                          9.58%       9.58%       10.10%      10.09%
Flat timing SS, setup / hold        +522.0 /    +522.0 /    +406.4 /    +406.4 /
                                    +50.6 ps    +50.6 ps    +58.1 ps    +58.1 ps
Hold repair cells                   298         298         353         353
Cell area                           6,648.5     6,652.1     6,924.5     6,927.4
Scan chains                         813 to 815  813 to 816  813 to 815  813 to 816
Cells added / removed / resized                 46 / 7 / 1              39 / 7 / 0
Nets routed again                               157                     138
==================================  ==========  ==========  ==========  ==========

The worst static IR drop fell with the ECO, from 0.86% to 0.73% in the
1.0625 GHz grade at the same cell (``_49238_``, 6.03 mV to 5.11 mV on VDD).
The frozen layout, checked again with the same sign-off version (power and
IR checks alone), still gives 0.86%. The ECO added 46 cells far from that
place and placed the fill again, and the cause of the fall was not traced.
In the 1.25 GHz grade the worst drop moved to ``clkbuf_leaf_32_clk`` at
0.87% (VSS, 6.11 mV), against 1.02% in release 1.4.

Correction (release 1.6, run 68): the ECO's sign-off configurations had no
feed points, so these IR figures were read with each supply fed over its
block pins. With the bump array the ECO drops 0.86% (VDD, 6.03 mV at
``_49238_``) in the 1.0625 GHz grade and 1.02% (VSS, 7.16 mV at
``clkbuf_leaf_32_clk``) in the 1.25 GHz grade, as release 1.4 did, and the
fall above was the feed's (Design Review Record, R43).

Not run here: the IR check at the other positions of the bump array, the
extra testbench's runs on the ECO's netlist outside sign-off, and a scan
pattern test beyond the shift check. The figures that touch an SRAM are
estimates, since its view is typical only.
