.. ============================================================================
.. 31_hold_analysis.rst : hold repair of release 1.2 by class, run 31
.. ============================================================================

============================================
Run 31: Hold Repair of Release 1.2 by Class
============================================

1. Run
======

Run 31 rebuilt the layout of commit dda13b7 with ``make gds`` on 8 threads
(2.1 minutes). Its final DEF equals that of run 30, the clean rebuild of
release 1.2, byte for byte, which in turn equals run 25. ``make hold-report``
(``scripts/hold_report.tcl`` and ``scripts/hold_report.py``) then read the
routed database with sign-off's extracted parasitics of run 30 at FF and SS,
in the functional and the shift mode, one timer session each. Its worst hold
slack equals sign-off's in every session (FF +13.88 ps, SS +32.81 against
sign-off's +32.75 ps, the router's timer on the same parasitics). The tables
are ``hold_release_1_2.rst`` and the picture ``hold_release_1_2.png``.

2. Rule and count
=================

A hold repair cell is an instance named ``hold<N>``. The repair gives that
name to every buffer that it inserts for hold and no other step uses it. The
stage logs count 5,151 insertions, the figure of the records of release 1.2.
The databases after each stage show where they went.

=================  ========  =======  ===========
Stage              Inserted  Removed  In database
=================  ========  =======  ===========
floorplan                64        0           64
global placement          0       64            0
clock tree            3,631        0        3,631
global route            671        0        4,302
routed ECO, shift       706        0        5,008
routed ECO, func         79        0        5,087
=================  ========  =======  ===========

The floorplan stage repairs hold on ideal clocks, and the buffer removal
ahead of global placement takes those 64 cells out again. The routed layout
of run 25 therefore holds 5,087 hold repair cells of 405.4 um2.

3. Classes
==========

Each cell was put in one class by the worst hold path through it: the modes
and corners in which that path would fail without its hold cells, its
endpoint, and its cause. The largest classes are listed below. No cell was
left unclassified.

=====  =========================  ===========================  =====  ========
Class  Needed in                  Endpoint, cause              Cells  Area um2
=====  =========================  ===========================  =====  ========
1      none, flow margin only     scan-in of a chain hop,      2,621  201.9
                                  capture clock later
2      func and shift, FF and SS  SRAM input pin, SRAM hold      917   76.9
3      func and shift, FF         SRAM input pin, SRAM hold      421   34.5
4      none, flow margin only     lane product or                342   25.5
                                  accumulator, capture later
5      func and shift, FF         scan-in of a chain hop,        318   27.9
                                  capture clock later
6      func and shift, FF and SS  capture input port, port       200   16.5
                                  minimum delay
=====  =========================  ===========================  =====  ========

Together, 3,101 cells (61%) serve no sign-off check: their paths meet hold at
every corner in both modes without them. Of the remaining 1,986, 1,338 sit on
SRAM inputs, 324 on scan hops and 324 on paths from input ports. Not one
register-to-register path is short on a balanced clock. On each of them the
data path (about 30 ps at FF from QN to SI) exceeds the 5.5 ps hold time and
the 8 ps uncertainty, and the need comes from the capture clock arriving
after the launch clock.

4. Causes
=========

**Margin.** The flow repairs hold to 15 ps (``HOLD_SLACK_MARGIN``) at the
tree and at global route, and to 10 ps in the routed ECO, on top of the 8 ps
uncertainty of the SDC. The repair also pads endpoints that meet its margin
narrowly, up to 0.6% of the cell area in each call. In the functional ECO
no endpoint missed the 10 ps margin, yet 79 cells went in on 162 endpoints
that met it narrowly. A BUFx2 adds about 13 ps
at FF, so the repaired paths end at a median of +26.5 ps at FF, and none
below +15.3 ps. The estimate at the tree agrees with sign-off within 1.5 ps
on nine scan hops in ten (median 0.1 ps), and the routed ECO works on
extracted wires, so the margin buys no safety that sign-off needs.

**Pessimism and corners.** Sign-off and the flow both remove the common clock
path pessimism (``sta::crpr_enabled`` is 1 in both, and no script changes
it), credited at 6 to 16 ps on these paths. The flow times both corners in
one session and sign-off one corner a session. That matters only for the AXI
clock, which is not among the large classes.

**SRAM clock.** The SRAM needs 50 ps of hold on every input, against 5.5 ps
for a flop. All four west SRAM gates were hung on one leaf net whose buffer
stood 75 um south of them, and the ICGx5 delay reached 52.6 ps at FF. The
SRAM clock pins arrived at 162 to 168 ps at FF, 40 to 53 ps after their
launch registers (114 to 120 ps), so each input needed about 100 ps of delay.

**Scan hops.** The chains are stitched after global placement, before the
tree, in vertical stripes ordered by position. A hop crosses from one leaf
net or gated branch to another at random. At FF a hop needs its capture
clock no more than about 16 ps after its launch clock (5% OCV on each side
and the 8 ps uncertainty take the rest of the 30 ps data path), and a hop
from the capture writer into the sequencer had 38 ps.

**Ports.** Each input carries a minimum delay of 0 against the mean clock
arrival at the registers. The capture input registers sit a gate below a
leaf and are clocked 17 ps (FF) to 33 ps (SS) after the mean, and the early
arrival of the reference gets no pessimism credit against the late arrival
of the capture register.

5. Plan of fixes
================

One fix is planned for each large class, at its cause.

==========================  ============================================  ===============
Classes                     Fix                                           Judged at
==========================  ============================================  ===============
1, 4 and every margin-only  Repair at the tree and at global route to     tree, global
class (3,101 cells)         just under 0 ps, which also ends the          route, ECO
                            padding, and close in the routed ECO on
                            extracted wires to 3 ps, which covers the
                            router's extraction against sign-off's (up
                            to 2.7 ps, run 12)
2 and 3 (1,338)             A clock buffer for each SRAM group, fed       tree, clock
                            from the tree's first branch point, so that   check at SS, TT
                            the SRAMs are clocked about 60 ps ahead of    and FF
                            the register mean at SS and 35 ps at FF,
                            within the 80 ps skew limit (the clock check
                            counts the SRAMs as registers)
1 and 5 (2,945)             Stitch the chains again after the tree:       tree, scan
                            each chain keeps its flops and length and     shift check
                            takes them leaf net by leaf net from the
                            latest clock arrival to the earliest
6 and the port classes      None. Port registers must stay near the       not changed
(373)                       mean arrival, and clocking the capture
                            input registers earlier would move the
                            same need into the next stage
==========================  ============================================  ===============

The plan was reviewed before the flow was changed (Design Review Record, R24
to R28), and the trials that led to it and the review's changes are
recorded in ``runs/32_hold_fixes.rst``.
