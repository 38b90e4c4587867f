.. ============================================================================
.. 08_outline.rst : outline from the placeable area
.. ============================================================================

=======================================
Run 08: Outline from the Placeable Area
=======================================

1. Run
======

``make views`` on commit 351ee71 with the flow changes of run 07, then
``signoff run signoff/xei.toml --record`` (13 minutes).

2. Change
=========

``flow/floorplan.py`` now sizes the core so that the standard cells, the scan
swap and the taps fill 54% of the core less the SRAMs and their 2 um halos.
The core went from 22,279 um2 to 19,046.8 um2 (163.296 x 116.640 um).

3. Results
==========

The layout routed with no overflow and no router marker. The ECO stage left
setup at +7.0 ps (SS) and hold at +14.3 ps (FF). Sign-off passed every check
but IR drop.

.. code-block:: text

    FAIL  ir           1 of 2 items passed, 778 s
            fail drop/VDD: 4.5953 % (at most 3), 32.2 mV at clkbuf_leaf_2_clk (37.962, 4.05)
            note: static, with ideal supplies: VDD at the 12 points of power.sources

The drop was almost even over the die, 22 to 32 mV. The solver's own script
was run again on this layout with one layer's resistance set near zero at a
time. The figures are listed below.

=====================================  ==============  ===============
Resistance set near zero               Average drop    Worst drop
=====================================  ==============  ===============
none                                   25.7 mV         32.2 mV
V5 to V8                               24.4 mV         30.7 mV
M1 to M6 and V1 to V4                  22.3 mV         22.9 mV
M7                                     22.7 mV         26.0 mV
M8                                     21.9 mV         28.9 mV
M9                                     4.4 mV          8.7 mV
M7, M8 and M9                          1.3 mV          3.3 mV
=====================================  ==============  ===============

The drop lay in M9 between the feed points and the M8 straps. The points
stood at rows 20, 60 and 100 um, 2.8 um off the nearest M8 strap of their
rail. With the points moved onto the crossings of an M9 and an M8 strap of
their rail, over the M8 to M9 via array, the same script read 9.9 mV (1.41%)
on VDD and 11.7 mV (1.67%) on VSS. Widening the M9 straps between the SRAM
groups to 2.4 um at a 10 um pitch, with the points unchanged, read 27.3 mV,
so the grid was kept as it is.

4. Fix
======

``scripts/power_sources.py`` puts each feed point on the crossing of the
nearest M9 and M8 straps of its rail, still 40 um apart for each rail. Run 09
confirms the drop in a whole sign-off run.
