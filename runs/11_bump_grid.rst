.. ============================================================================
.. 11_bump_grid.rst : supply grid for a regular bump array
.. ============================================================================

============================================
Run 11: Supply Grid for a Regular Bump Array
============================================

1. Run
======

``make gds views placed-def`` at 8 threads with the files of commit 5d2e54a
(RTL of 93d20fc), then ``signoff run signoff/xei.toml --record`` (15
minutes), ``make ir-shifted`` (the IR check with the bump array moved by
(8, 8) um) and the project's own checks (``make check-clocks check-slvt
check-utilization check-flat-timing check-scan-shift power-srams
check-floorplan xcheck``).

2. Cause
========

Run 09 passed IR drop at 1.52% (VDD) and 1.73% (VSS) with one feed point a
bump. The points were moved one by one onto the nearest crossing of an M9 and
an M8 strap of their rail, because the M9 straps over the SRAM groups (2.4 um
at a 10 um pitch) and between them (1.6 um at a 20 um pitch) stood on
different pitches and offsets. The VDD columns came out at x = 18.16, 67.16,
87.16 and 141.456 um, 49, 20 and 54 um apart, where the specification asks
for 40. Run 08 showed the drop rising from 1.41% to 4.60% with the points
2.8 um off the crossings, so the passing figure held for one point set that
no bump map would repeat.

3. Change
=========

* The M8 and M9 straps of each rail stand on one grid over the whole block:
  8 um for each rail, VSS on 4 + 8k um and VDD on 8 + 8k um from the die
  origin, 1.6 um wide on M8 and 2.4 um on M9 (``flow/pdn.tcl``). The bump
  pitch of 40 um for each rail is five strap pitches, an odd number, so a
  checkerboard array lands on crossings of its own rail for both rails, and
  again when moved by any multiple of 8 um.
* The pad is a 14 um square, half the 28.3 um between the nearest bumps of
  the two rails (Specification, section 9.2). Each bump is modelled as points
  2 um apart on every M9 strap of its rail under its pad, not as one point.
* ``scripts/power_sources.py`` writes ``[power] sources`` from the array (VDD
  from (24, 24) um, VSS from (44, 44) um) with no per-point move, and fails
  if a bump centre misses a crossing of its rail. It reads only the straps,
  so the sources follow the grid, not the placement.

The denser M8 and M9 straps carry no signal (signals end on M7), so the
change cost no routing resource. Global routing had no overflow, the router
left no marker, and the ECO stage ended at +5.4 ps of setup slack on the
flow's extraction, against +6.5 ps in run 10.

4. Results
==========

Sign-off passed every check, the die-area goal of the new lock included.

.. code-block:: text

    PASS  ir           2 of 2 items passed, 735 s
            note: static, with ideal supplies: VDD at the 96 points of power.sources; VSS at the 110 points of power.sources
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       8 of 8 items passed, 47 s
    SIGNOFF PASS xei: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The IR figures are listed below, from ``build/signoff/xei/report.json`` and
from ``make ir-shifted`` (sign-off's IR check with the other sources).

================================  ==================  ==================
Bump array                        VDD                 VSS
================================  ==================  ==================
Run 09, one point a bump, moved   1.52%, 10.6 mV      1.73%, 12.1 mV
Run 11, as stated                 0.70%, 4.93 mV      0.70%, 4.88 mV
Run 11, moved by (8, 8) um        0.94%, 6.59 mV      0.83%, 5.80 mV
================================  ==================  ==================

The worst VDD point is the clock root buffer at (3.9, 2.4) um in both runs,
in the southwest corner, which the nearest VDD bumps reach only through the
grid. The other figures are listed below, all from sign-off unless a make
target is named.

=========================================  ================================
Figure                                     Value
=========================================  ================================
Setup slack, functional, SS / TT / FF      +15.1 / +54.2 / +75.2 ps
Hold slack, functional, SS / TT / FF       +33.4 / +19.8 / +12.9 ps
Setup slack, shift, SS                     +155.6 ps
Hold slack, shift, FF                      +10.7 ps
Global route overflow, router markers      0, 0
DRC markers judged                         0
Power, TT, sustained workload              47.5 mW (SRAMs 16.9 mW)
Standard cells placed, area                47,308, 6,940.1 um2
``clk`` insertion and skew, SS             237.1 ps, 34.3 ps (``check-clocks``)
``axi_clk`` insertion, SS                  213.8 ps
SLVT share                                 6.56% (``check-slvt``)
Flat stall and broadcast, SS / FF          +557.0 / +63.5 ps, +720.3 / +26.0 ps
Scan shift, four-state reset, floorplan    PASS, PASS, PASS
=========================================  ================================

Every figure that touches an SRAM rests on its typical-only view and is an
estimate.

5. Unchecked
============

Only two positions of the bump array were analysed in this run. It can stand
at 25 positions on the 8 um grid within one bump pitch, and run 15 measured
the other 23. An array off the 8 um grid was not analysed.
