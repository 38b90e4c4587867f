.. ============================================================================
.. integration.rst : notes for chip integration of xei
.. ============================================================================

================================
Veszprem-XEI Integration Notes
================================

1. Block
========

``xei`` is a flat, hard block of 167.616 x 120.960 um (20,274.8 um2) in the
ASAP7 kit, with eight 256 x 64 SRAMs inside. It is clocked by ``clk`` and
makes its AXI clock inside by dividing ``clk`` by two. Signals are routed on
M2 to M7 inside the block, and the supply mesh is on M8 and M9. The ports and
their timing are specified in the Interface Specification. This is version
2.2 of the notes, for release 2.2 of the block, which keeps the readies low
after both resets until ``axi_clk`` divides (sections 5 and 6). Every level
of release 2.2 is laid out anew. Release 2.1 took the core reset into the
AXI side at an ``axi_clk`` edge and set the phase of ``axi_clk`` only while
both resets are asserted, release 2.0 added the wide-word derivative
``xei_w128`` of section 10, and release 1.9 the square derivative
``xei_square`` of section 9.

The block comes in two speed grades, listed below. Both have the same
function, ports, pin positions, outline, supply pins and bump rule, so
either drops into the same place of the PHY's floorplan, and the macro of
both abstracts is named ``xei``. They differ in the clock, the port budgets
(section 6) and the netlist, and each has views of its own (section 2). A
top uses the views and constraints of one grade only.

=========================  ============================  ============================
Grade                      ``xei``                       ``xei_1250``
=========================  ============================  ============================
``clk``                    1.0625 GHz, 941 ps            1.25 GHz, 800 ps
``axi_clk``                531.25 MHz, 1,882 ps          625 MHz, 1,600 ps
Views of release 2.2       ``handoff/xei*``              ``handoff/xei_1250*``
Layout of the views        run 163, not signed off       run 164
Setup slack, SS            +43.0 ps                      +20.7 ps
Hold slack, FF             +5.94 ps                      +3.38 ps
Power, TT, workload        43.81 mW                      50.96 mW
Spare cells                935 in 55 groups, none used   1,547 in 91 groups, none used
=========================  ============================  ============================

Release 2.2 keeps the readies low after both resets until ``axi_clk``
divides, so that the first transfer after a power-up is accepted on an
``axi_clk`` edge two ``clk`` cycles after the one before it, which the port
budgets cover (Interface Specification, sections 3.1 and 3.2). No register,
field, port, pin, clock, budget or ID changes, and the phase of ``axi_clk``
after both resets is that of release 2.1. The change needs a new flop, so
every level is laid out anew from its RTL (engineering change 5), with the
spares placed by its own route stage (section 8). The abstract of each level
keeps the die and every pin of release 2.0, and the views, GDS, netlist and
SPEF of a level go together. The 1.0625 GHz grade stands at 57.47% of
utilization with its spares, against the specification's 57%, and is not
signed off (README, section 3), nor is the square derivative (section 9). The views of earlier releases are no longer
in ``handoff/``. Each stands at the commit of its release (README, section
2), with the layouts that ``make`` builds there.

Release 2.1 took the core reset into the AXI side at an ``axi_clk`` edge, so
that the readies fall on the second ``axi_clk`` edge after ``rst_n`` falls
and no AXI output changes between ``axi_clk`` edges while ``axi_rst_n`` is
high. The core leaves its reset only after the AXI side has, and the phase of
``axi_clk`` is set only while both resets are asserted (engineering change
4).

Release 1.8 keeps ``STATUS.saturated`` through a REPLAY: the flag is
cleared only when the core takes a START, and by a core reset. ID reads
0x5845_4902, whose bits 7:0 are a revision field, 0x01 up to release 1.7
and 0x02 from this release, so that firmware can tell the two apart
(Interface Specification, sections 6.3, 6.6 and 6.7). No other register,
field, port, pin, clock, budget or scan chain changes. The change is
engineering change 3, made in metal and via layers alone from the spares of
release 1.7 (section 8): 11 spares in the 1.0625 GHz grade and 14 in the
1.25 GHz grade, with no cell added, moved, removed or resized. The masks
that change from release 1.7 are M1 to M5 and the vias V1 to V4, M1 only
under new V1 vias. The base layers, M6 to M9 and the vias V5 to V8 are
identical to release 1.7's, and so is the abstract of each grade, byte for
byte. A top of release 1.8 uses ``handoff/xei_eco3*`` or
``handoff/xei_1250_eco3*`` together with the GDS, netlist and SPEF of the
same grade's ECO 3 layout (``make ECO=eco3 views`` at its commit).

Release 1.7 places spare cells in each grade's layout of release 1.6 for a
later change in metal layers alone (section 8). The function, registers,
ports, pins, clocks, budgets and scan chains are those of release 1.6, and
the abstract of each grade is again that of release 1.4 byte for byte. The
spares stand in sites that fill and decap cells held, and no cell moves or
changes. Only the spares' tie nets are new. They and the existing nets whose
wires the router moved (67, and 135 in the 1.25 GHz grade) run on M1 to M7,
and M8, M9 and the vias V7 and V8 are unchanged. A top of release 1.7 uses
``handoff/xei_spare*`` or ``handoff/xei_1250_spare*`` together with the
GDS, netlist and SPEF of the same grade's spare layout (``make ECO=spare
views`` at its commit).

Release 1.6 sets ``STATUS.saturated`` exactly when a coefficient's rounded
value leaves 16 bits (Interface Specification, section 6.7). Release 1.5 also
set it for a shifted value between -32,769 and -32,768.5, whose coefficient
0x8000 needs no clipping. No other register, field, port, pin, clock, budget
or coefficient changes. The change is engineering change 2, a functional ECO
on each grade's layout of release 1.5, and it adds no register, so the scan
chains of release 1.5 (section 7) stay as they are. The abstract of each
grade is again that of release 1.4 byte for byte. The ECO places 50 new
cells (49 in the 1.25 GHz grade) in free sites, removes 6 (8), resizes and
moves none, and places the fill around them again. The nets that it routed
again (182 and 217) run on M1 to M7 and the vias V1 to V6 between them. M8,
M9 and the vias V7 and V8, the supply mesh, are unchanged. A top of release
1.6 uses ``handoff/xei_eco2*`` or ``handoff/xei_1250_eco2*`` together with
the GDS, netlist and SPEF of the same grade after ECO 2 (``make ECO=eco2
views`` at its commit), and none of the views of releases 1.5 and 1.4.

Release 1.5 adds ``STATUS.saturated`` (bit 5 of the STATUS register at
0x0010), which reads 1 once a coefficient has been clipped by the normalizer
since the last START or REPLAY was accepted (Interface Specification, section
6.7). No other register, field, port, pin, clock or budget changes, and bit 5
read as 0 before. The change is a functional ECO on each grade's routed
layout of release 1.4. The abstract of each ECO'd grade is that of release
1.4 of the same grade, byte for byte, so the outline, pins, obstructions and
supply pins are unchanged. The base layers are not: the ECO places 46 new
cells (39 in the 1.25 GHz grade) in free sites, removes 7 and resizes one in
place (none in the 1.25 GHz grade), and the fill around them is placed
again. The nets that it routed again (157 and 138) run on M1 to M7 and the
vias V1 to V6 between them. M8, M9 and the vias V7 and V8, the supply mesh,
are unchanged. A top of release 1.5 uses ``handoff/xei_eco1*`` or
``handoff/xei_1250_eco1*`` together with the GDS, netlist and SPEF of the
same ECO'd grade, and none of the release 1.4 views.

Release 1.4 adds the 1.25 GHz grade and leaves the 1.0625 GHz grade's
netlist and layout as in release 1.3. Its views are those of release 1.3,
but for one comment line of ``xei_shift.sdc``. The figures of this section
for releases 1.0 to 1.3 are those of the 1.0625 GHz grade, from run 39
(``runs/32_hold_fixes.rst``) for release 1.3.

Release 1.3 changes no port, pin, outline, clock, budget or function of
release 1.2. Inside the block, hold is repaired at its causes. The SRAMs are
clocked from a branch of their own ahead of the registers that launch into
them, the scan chains are ordered by clock arrival after the tree, and the
flow's hold margins were cut to what sign-off needs. The block holds 298
hold buffers where release 1.2 held 5,087. Release 1.2 drove every output of
the AXI slave from a register, so the timing models have no arc from an
input port to an output port, as the AMBA AXI protocol specification
requires of a slave (section A3.1.1). Release 1.1 stopped the lanes whose
taps are dropped in the fourth pass of a response. The figures that changed
are listed below.

=============================  ===========  ===========  ===========  ===========
Figure                         Release 1.0  Release 1.1  Release 1.2  Release 1.3
=============================  ===========  ===========  ===========  ===========
Power, TT, workload            47.47 mW     43.48 mW     44.08 mW     43.34 mW
Static IR drop, worst rail     0.70%        0.61%        0.73%        0.86%
Mean clk arrival, SS           195.7 ps     204.0 ps     207.0 ps     213.4 ps
Mean clk arrival, TT           148.0 ps     154.2 ps     156.0 ps     160.2 ps
Mean clk arrival, FF           121.9 ps     126.4 ps     127.9 ps     130.9 ps
axi_clk arrival, SS            197.3 ps     204.0 ps     210.3 ps     216.3 ps
Setup slack, SS                +15.1 ps     +11.4 ps     +28.2 ps     +24.4 ps
Hold slack, FF                 +10.7 ps     +12.3 ps     +13.9 ps     +5.4 ps
Port-to-port arcs per view     8            8            0            0
=============================  ===========  ===========  ===========  ===========

The hold slack inside the block is now repaired to what sign-off needs, no
longer to 15 ps over it. A top that times the block through its timing views
sees none of the internal paths. The SRAMs are clocked 60 ps ahead of the
mean register arrival at SS, inside the block only.

2. Hand-off views
=================

Each grade is handed off as the views below. ``make views`` writes those of
the 1.0625 GHz grade into ``build/flow/views``, and ``make GRADE=xei_1250
views`` those of the 1.25 GHz grade into ``build/flow_1250/views``, with
``xei_1250`` in place of ``xei`` in every file name, and with
``GRADE=xei_square`` and ``GRADE=xei_w128`` those of the derivatives. The
views of the ECO and spare layouts of releases 1.5 to 2.0 were written by
``make ECO=eco1``, ``eco2``, ``spare`` or ``eco3`` ``views`` at their
commits.
The macro of every abstract is named ``xei``. ``make handoff`` (with the
same ``GRADE``) copies the abstract, the timing models and the two SDCs into
``handoff/``, where they are committed. Each committed view starts with a line that names ``make views`` as
its writer, and sign-off's ``rebuilt`` check confirms that a rebuild gives the
committed files again. ``make check-liberty-arcs`` fails on any arc between
two ports that no clock edge starts, in the views just built and in the
committed ones.

===================  ==========================================  ==========================================
File                 Content                                     Checked by
===================  ==========================================  ==========================================
``xei.gds``          Layout, SRAMs as their abstracts            Sign-off DRC, LVS and routing checks
``xei.lef``          Abstract: outline, pins, obstructions on    Sign-off ``rebuilt`` against
                     M1 to M7, supply pins on M9                 ``handoff/xei.lef``
``xei_ss.lib``       Timing model at the slow corner             Sign-off ``rebuilt``, 1% or 0.5 ps
``xei_tt.lib``       Timing model at the typical corner          Sign-off ``rebuilt``, 1% or 0.5 ps
``xei_ff.lib``       Timing model at the fast corner             Sign-off ``rebuilt``, 1% or 0.5 ps
``xei.v``            Routed netlist, scan included               Sign-off equivalence and gate-level
                                                                 simulation of the same netlist
``xei.spef``         Parasitics of the routed nets               ``make check-handoff-sdc``, slack equal
                                                                 to sign-off's within 1 ps
``xei_func.sdc``     Functional constraints, standalone          ``make check-handoff-sdc`` and sign-off
                                                                 ``rebuilt``
``xei_shift.sdc``    Scan shift constraints, standalone          ``make check-handoff-sdc`` and sign-off
                                                                 ``rebuilt``
===================  ==========================================  ==========================================

Each Liberty view is written in a session of its own with only that corner
loaded, from the functional SDC without the port driving cell, so that the
clock port's driver is not counted into every arc. The SPEF is extracted by
OpenROAD with the kit's rules and via resistances, as sign-off extracts it.
The timing models are not compared with the standalone SDCs, and the TT
figures of the SDCs are not compared with sign-off's.

The two SDCs are plain SDC. They source no file and branch on nothing, and
every port delay is written against the clock pin of one named register of
each clock, because the port budgets count from the mean clock arrival at the
block's registers.

The reference register is chosen by ``make views`` from the routed layout.
Every register of the clock, SRAM pins aside, has its early and its late
clock arrival measured at SS, TT and FF, and the register whose largest
distance from the mean early and the mean late arrival over the three corners
is least is taken. The late arrival counts for setup and the early one for
hold, and two registers at the same midway arrival can differ by a picosecond
in each. Release 1.1 chose by the midway arrival alone. The name is the RTL
register with the suffix that synthesis adds, and it is chosen again for
every layout, so it changes from release to release. Release 2.2 uses
``g_cluster[0].u_cluster.g_lane[3].u_lane.product_low[6]$_DFF_P_/CLK`` for
``clk`` in both SDCs and ``u_axi_regs.window_request$_SDFF_PP0_/CLK`` for
``axi_clk``, each within 0.39 ps of the means at every corner. The 1.25 GHz
grade uses ``g_cluster[4].u_cluster.g_lane[1].u_lane.sum_high[2]$_DFF_P_/CLK``
for ``clk`` and ``u_axi_regs.s_axi_bresp[0]$_DFFE_PP_/CLK`` for ``axi_clk``
in the functional SDC, and
``g_cluster[4].u_cluster.g_lane[1].u_lane.sum_high[13]$_DFF_P_/CLK`` in the
shift SDC, each within 0.12 ps of the means at every corner. An integrator
uses each SDC only with the netlist and SPEF of the same release, and takes
the SDCs of a new release with its netlist rather than editing the names.
A top that times the block through its Liberty views needs no reference pin,
since the arcs of the views include the block's clock tree.

``make check-handoff-sdc`` reads each SDC in a fresh OpenSTA session on
``xei.v`` and ``xei.spef``. It fails on a warning, on any item of ``check_setup`` and on a
worst slack more than 1 ps from sign-off's (``runs/12_handoff.rst``). With
release 1.3 the largest difference is 0.20 ps, in the setup slack of the
shift mode at SS, and with the 1.25 GHz grade 0.25 ps, in the setup slack of
the functional mode at FF (run 47). In the
shift mode every clock gate's test enable is held at 1, and OpenSTA passes no
clock edge through the conditional clock arcs of the kit's ICG views then, so
109 endpoints (the AXI registers and outputs) stay untimed. The check reads
copies of the kit's SEQ views without those conditions, as a top that times
the block in OpenSTA in the shift mode must do too.

Paths through the SRAMs in these views rest on the SRAM's typical-only timing
view and are estimates.

3. Pins and supplies
====================

The pins lie by edge, as listed below. The top should route to them on the
layer given and keep its own wires off the block below M8.

=================================================  =====  =====
Ports                                              Edge   Layer
=================================================  =====  =====
``cap_valid``, ``cap_tx``, ``cap_rx``              west   M6
``seed_*``                                         east   M6
``s_axi_*``, ``axi_rst_n``, ``axi_phase``          north  M5
``clk``, 4 um from the southwest corner            south  M7
``rst_n``, ``scan_en``, ``scan_mode``, ``scan_*``  south  M5
=================================================  =====  =====

The supply pins are the M9 straps of VDD and VSS, which run the full height of
the block on one 8 um grid for each rail. The M8 straps run its full width on
the same grid. The centre lines of VSS straps are at 4 + 8k um and those of
VDD at 8 + 8k um from the block origin, in x (M9) and y (M8). The block is
signed off with the bump rule below (Specification, section 9.2).

==========================  =============================================
Item                        Value
==========================  =============================================
Rails                       VDD and VSS, checkerboard
Bump pitch, each rail       40 um in x and in y
VDD bumps                   (24 + 40i, 24 + 40j) um from the block origin
VSS bumps                   (44 + 40i, 44 + 40j) um from the block origin
Pad                         14 x 14 um, joined to the M9 straps of its
                            rail under it
==========================  =============================================

Every bump of such an array lands on a crossing of an M9 and an M8 strap of
its rail, and so does the array moved by any multiple of 8 um in x and y.
Sign-off measures the block's own static drop at the typical corner on the
sustained workload, with each SRAM counted at its Liberty power plus the 1.8
mW of the specification. Release 1.3 drops 0.86% on VDD and 0.85% on VSS
with the array as stated (run 39), against 0.73% and 0.60% for release 1.2.
The drop of each release was measured at all 25 positions that the array can
take on the 8 um grid within one bump pitch (``runs/15_ir_positions.rst``,
``runs/19_checks.rst``, ``runs/26_checks.rst`` and ``runs/40_release.rst``).
The extremes are listed below. VSS of release 1.3 drops most, 0.94%, with
the array moved by (8, 24) um. The 1.25 GHz grade, with each SRAM at
2.12 mW, drops 0.72% on VDD and 1.02% on VSS as stated and 1.16% at worst,
on VDD with the array moved by (16, 8) um (runs 47 and 49).

==================  ========  ========  ========  ========  ========  ========  ========  ========
Bump array          VDD, 1.0  VSS, 1.0  VDD, 1.1  VSS, 1.1  VDD, 1.2  VSS, 1.2  VDD, 1.3  VSS, 1.3
==================  ========  ========  ========  ========  ========  ========  ========  ========
As stated           0.70%     0.70%     0.61%     0.61%     0.73%     0.60%     0.86%     0.85%
Moved by (8, 8)     0.94%     0.83%     0.83%     0.76%     0.86%     0.66%     0.89%     0.87%
Moved by (16, 8)    1.11%     0.76%     0.98%     0.67%     1.06%     0.67%     1.02%     0.85%
Moved by (16, 24)   1.14%     0.71%     0.98%     0.62%     1.17%     0.67%     1.13%     0.91%
Moved by (32, 8)    0.78%     0.94%     0.69%     0.68%     0.74%     0.86%     0.96%     0.83%
==================  ========  ========  ========  ========  ========  ========  ========  ========

The ECOs of releases 1.5 and 1.6 drop as listed below, each with the array as
stated and at worst over the 25 positions (runs 73, 74, 78 and 79). Release
1.5 gave 0.73% and 0.87% for its ECO layouts, read with the supplies fed at
the block pins, which its sign-off configurations did by fault.

======================  ====================  ====================  ====================  ====================
Bump array              ``xei`` ECO 1         ``xei`` ECO 2         ``xei_1250`` ECO 1    ``xei_1250`` ECO 2
======================  ====================  ====================  ====================  ====================
As stated               0.86% (VDD)           0.86% (VDD)           1.02% (VSS)           1.02% (VSS)
Worst position          1.13% (16, 24)        1.13% (16, 24)        1.16% (16, 8)         1.16% (16, 8)
======================  ====================  ====================  ====================  ====================

Wherever the array stands on the 8 um grid, the top's grid and bumps keep
1.83% or more of the 3% that the whole supply path may drop with release 1.2,
2.02% with release 1.1 and 1.86% with release 1.0. With release 1.3 it keeps
1.87% or more, and with the 1.25 GHz grade 1.84% or more, and so do the
ECOs of releases 1.5 and 1.6. An array off
that grid
lands between the straps and was not analysed.

4. Power
========

Sign-off gives the 1.0625 GHz grade 43.34 mW at the typical corner on the
sustained workload (run 39), against 44.08 mW in release 1.2, 43.48 mW in
release 1.1 and 47.47 mW in release 1.0, and the 1.25 GHz grade 51.40 mW
(run 47). The figure has three parts, listed below. The SRAMs' part is mostly the allowance of the
specification, which sign-off adds to each SRAM for static IR drop on top of
what its typical Liberty view gives with the workload's activity.

===========================================  ===========  ===========  ===========  ===========  ============
Part                                         Release 1.0  Release 1.1  Release 1.2  Release 1.3  ``xei_1250``
===========================================  ===========  ===========  ===========  ===========  ============
Standard cells and their wires               30.51 mW     26.52 mW     27.10 mW     26.47 mW     31.71 mW
Eight SRAMs, typical Liberty view            2.56 mW      2.56 mW      2.58 mW      2.47 mW      2.73 mW
Eight SRAMs, 1.8 or 2.12 mW each             14.40 mW     14.40 mW     14.40 mW     14.40 mW     16.96 mW
Total                                        47.47 mW     43.48 mW     44.08 mW     43.34 mW     51.40 mW
===========================================  ===========  ===========  ===========  ===========  ============

``make power-srams`` reports each SRAM's Liberty power alone, 0.50 mW at most
(0.57 mW in the 1.25 GHz grade), and holds it to the 1.8 mW of the
specification (2.12 mW in the 1.25 GHz grade). It is not the SRAM part of
the total above. The IR drop of section 3 counts each SRAM at its Liberty
power plus 1.8 mW, as the total does. A top that sums its blocks should take
the total, or the standard cells plus its own figure for the SRAMs, but not
both SRAM figures. Every SRAM figure rests on the typical-only view and is an
estimate. The split of the total by unit and by pass is given in the
Specification, section 9.3.

5. Clocks and AXI transfers
===========================

``clk`` drives the block's tree from its pin at the southwest corner. The
mean clock arrival at the registers, halfway between the mean early and the
mean late arrival, is listed below for each grade, and the timing models
carry it. A top that balances its own tree to the block should
use the arrivals of the grade it places. ``axi_clk`` is given at the AXI
registers, after the ``clk`` edge at the pin.

======================  ====================  =====================
Mean arrival            ``xei`` (run 163)     ``xei_1250`` (run 164)
======================  ====================  =====================
``clk``, SS             217.9 ps              211.1 ps
``clk``, TT             164.9 ps              159.3 ps
``clk``, FF             135.6 ps              131.1 ps
``axi_clk``, SS         221.7 ps              222.0 ps
======================  ====================  =====================


The AXI port runs on ``axi_clk``, whose rising edges are every second rising
edge of ``clk``. ``axi_phase`` is high in the ``clk`` cycle that ends on an
``axi_clk`` edge. The AXI master must run on the same ``clk`` and use
``axi_phase`` as its clock enable, or be clocked by a divider in step with it.
The phase is set only while both resets are asserted together, as at
power-up (Interface Specification, section 3.1), so a divider must be set
from ``axi_phase`` after such a reset. It then stays in step through any
reset of one domain alone.
Its inputs must arrive within 850 ps of the ``axi_clk`` edge (720 ps in the
1.25 GHz grade) and it receives the block's outputs 850 ps (720 ps) before
the next one, as the port budgets state.
Every AXI output comes from a register, so the master may pass a ready or a
valid through its own logic without a register and still meet one budget.

The slave holds ``s_axi_awready`` and ``s_axi_wready`` high while no write is
in progress, takes the write address and data apart, and accepts a write on
the edge that takes its second channel (Interface Specification, section
6.1). The cycles of each transfer as a master sees them, with ``s_axi_bready``
and ``s_axi_rready`` high, are listed below in ``axi_clk`` cycles. Edge 0 is
the first edge at which the transfer is offered, or at which the second
channel of a split write is offered. They equal release 1.1's, except that
the first channel of a split write is taken on its own first edge, where
release 1.1 waited for the second.

===========================================  ===============  ==========  ===========
Transfer                                     Channels taken   Accepted    Response
                                                                          taken
===========================================  ===============  ==========  ===========
Write, address and data together             edge 0           edge 0      edge 1
Write, one channel k edges before the other  edge -k and 0    edge 0      edge 1
Next write, offered at once                  edge 2           edge 2      edge 3
Register read                                edge 0           edge 0      edge 1
Next read, offered at once                   edge 2           edge 2      edge 3
Coefficient window read                      edge 0           edge 0      edge 8 at
                                                                          the latest
===========================================  ===============  ==========  ===========

A write or a register read therefore takes two ``axi_clk`` cycles from offer
to offer when the master is always ready.

6. Port budgets
===============

Every budget counts from the mean clock arrival at the block's registers, as
listed below for each grade. Each keeps its share of the period in both.
Inputs are driven by a BUFx4 of the RVT library.

==============  =========  ==================  ==================  ===========
Ports           Clock      Input delay         Output delay        Load
                           ``xei``, 1250       ``xei``, 1250
==============  =========  ==================  ==================  ===========
``cap_*``       ``clk``    375 ps, 320 ps      none                2 fF
``seed_*``      ``clk``    470 ps, 400 ps      470 ps, 400 ps      10 fF
``s_axi_*``     axi_clk    850 ps, 720 ps      850 ps, 720 ps      5 fF
Others          ``clk``    470 ps, 400 ps      470 ps, 400 ps      5 fF
==============  =========  ==================  ==================  ===========

``rst_n`` and ``axi_rst_n`` are asynchronous. They are bounded at one
``clk`` period to their synchronizers (941 ps, or 800 ps in the 1.25 GHz
grade) and have no hold requirement. Either may be asserted at
any time. ``rst_n`` must be held low for at least one ``clk`` cycle, and
``axi_rst_n`` over at least one rising edge of ``axi_clk``. At power-up both
must be low together. Both low together at any later time set the phase of
``axi_clk`` again, as does one asserted within two ``clk`` cycles of the
other's release (Interface Specification, section 3.1), so a master on its
own divider must then be set from ``axi_phase`` again (section 5). The outcome of each reset alone is given in section
3.2 of the Interface Specification. A write channel that the slave has taken is kept
through a core reset and dropped by an AXI reset, so the AXI master must be
reset together with ``axi_rst_n``, never by ``rst_n`` alone.

7. Test
=======

Scan has eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, of 814 to 815
flops each, with every register but the reset synchronizers in a chain. The
chains shift at 5 ns with ``scan_mode`` and ``scan_en`` high. The scan flops
have only an inverting output, so a chain delivers its pattern true or
inverted by the number of its flops and inverters. The chains of release 2.2
are listed below, the same in both grades.

=====  =========  ==========
Chain  Flops      Pattern
=====  =========  ==========
0      814        true
1      815        inverted
2      814        true
3      815        inverted
4      814        true
5      815        inverted
6      814        true
7      815        inverted
=====  =========  ==========

In capture (``scan_mode`` high, ``scan_en`` low) the AXI registers are
clocked through the same clock gate as in functional mode, and capture is
timed at 5 ns in the shift mode's SDC. Both resets must be asserted together
after a scan test and released with ``scan_mode`` low, because the shifted
state can leave a write channel held in the AXI slave and the divider in any
phase, and ``axi_clk`` passes every edge of ``clk`` while ``scan_mode`` is
high. Each chain is ordered by clock
arrival once the tree is built, so the order follows each layout. Scan
patterns are made from the netlist of the release and grade that they test.

The spare flip-flops (section 8) are in no chain. Their
clock, data, scan input and scan enable are on their group's tie net.

8. Spare cells
==============

Each level of release 2.2 holds groups of spare cells for a later change in
metal and via layers alone (Specification, sections 14 and 18.1), placed by
its own route stage. A group has 17 cells within a few micrometres of each
other. Every input of a spare is on the group's tie net, which the group's
TIELOx1 drives, and every output is unconnected. In both grades the groups
stand on a grid of 10 x 7 tiles of 16.33 x 16.66 um, one or more in each
tile with standard cells. The spares of each grade are listed below by type.

============  =======  ============  ==============================
Cell          ``xei``  ``xei_1250``  Name
============  =======  ============  ==============================
TIELOx1       55       91            ``spare_*_tielo_*``
TIEHIx1       55       91            ``spare_*_tiehi_*``
INVx1         110      182           ``spare_*_inv_*``
BUFx2         55       91            ``spare_*_buf_*``
NAND2x1       55       91            ``spare_*_nand2_*``
NOR2x1        55       91            ``spare_*_nor2_*``
AND2x2        110      182           ``spare_*_and2_*``
OR2x2         110      182           ``spare_*_or2_*``
AOI21x1       55       91            ``spare_*_aoi21_*``
OAI21x1       55       91            ``spare_*_oai21_*``
AO22x1        55       91            ``spare_*_ao22_*``
XOR2x1        55       91            ``spare_*_xor2_*``
XNOR2x1       55       91            ``spare_*_xnor2_*``
SDFHx1        55       91            ``spare_*_sdff_*``
Total         935      1,547         ``spare_*``
============  =======  ============  ==============================

A spare's full name is ``spare_c<column>_r<row>_g<group>_<function>_<index>``
and a group's tie net ``spare_c<column>_r<row>_g<group>_low``, with the
tile's column from 0 in the west and row from 0 in the south. All spares
are LVT.

The chip's own tools must keep the spares, their tie nets and their places:
an optimization, a netlist clean-up or a fill step that removes cells
whose outputs drive nothing, or ties and buffers that it did not insert,
would take away what the next change needs. OpenSTA's ``check_setup``
lists the spare flip-flops' clock pins as unclocked register pins, because
they are on a tie net. Sign-off takes them as tied, and the block's checks
list them apart.

No spare is used in release 2.2. A later change keeps every cell in its
place and, like engineering change 3 of release 1.8, may hold M6 and above.

9. Square derivative
====================

``xei_square`` is the function of the grades at 1.0625 GHz in a square
outline of 141.696 x 141.750 um (20,085.4 um2), for a PHY that stacks its
four ports so that each identifier gets a square slot (Specification,
section 16). Its ports, clocks, modes, port budgets, scan chains, supply
pins on M9 and bump rule (section 3) are those of the 1.0625 GHz grade.
Its netlist is that of the 1.0625 GHz grade, synthesized from the same
sources, and its registers are laid out anew in its outline. The macro
of its abstract is named ``xei`` as well. A top uses the views of one
outline only.

The pins stand on the same edges and layers as in the rectangle, each group
centred on its edge. Their centres are listed below in um from the die's
lower-left corner, along the edge. The abstract ``handoff/xei_square.lef``
gives every pin's shape.

===================================  =====  =====  =====  =====================================
Ports                                Edge   Layer  Count  Centres (um)
===================================  =====  =====  =====  =====================================
``cap_valid``, ``cap_tx``,           west   M6     81     y = 50.192 to 91.152, 0.512 apart
``cap_rx``
``seed_*``                           east   M6     79     y = 50.704 to 90.640, 0.512 apart
``axi_rst_n``, ``axi_phase``,        north  M5     116    x = 43.020 to 98.220, 0.480 apart
``s_axi_*``
``clk``                              south  M7     1      x = 4.048
``rst_n``, ``scan_mode``,            south  M5     3      x = 14.028, 14.988, 15.948
``scan_en``
``scan_in[k]``, ``scan_out[k]``      south  M5     16     x = 8.364 + 17.712 k and 0.960 more
===================================  =====  =====  =====  =====================================

The order of the ports within an edge is that of the rectangle. The
derivative's views are written by ``make GRADE=xei_square views`` into
``build/flow_square/views`` as ``xei_square*`` (GDS, abstract, Liberty SS,
TT and FF, netlist, SPEF and the SDC of each mode), and ``make
GRADE=xei_square handoff`` copies the abstract, the timing models and the
SDCs into ``handoff/``. They differ from the grade's views in the die, the
pin coordinates, the obstructions and the arcs' delays. The supply straps
stand on the same 8 um grid from the die origin, so the bump array lands on
crossings of its rails as in the rectangle. The spares of the derivative
are 986 cells in 58 groups on a grid of 9 x 9 tiles of 15.36 x 15.33 um, of
the types and names of section 8, placed in its own layout with none used.
The layout of release 2.2 stands at 57.29% of utilization with its spares,
against the specification's 57%, and is not signed off (README, section 3).

10. Wide-word derivative
========================

``xei_w128`` is the function of the grades at 1.0625 GHz with four
256 x 128 SRAMs (``fakeram_256x128``) in place of the grade's eight
256 x 64 (Specification, section 17). It keeps the grade's outline and
pins: the die of 167.616 x 120.960 um and every pin's name, layer and
rectangle equal those of ``handoff/xei.lef``, which ``make
GRADE=xei_w128 check-abstract`` checks, so it drops into the place of the
1.0625 GHz grade in the PHY's floorplan. Its ports, registers, ID, clocks,
modes, port budgets, scan chains, supply pins on M9 and bump rule (section
3) are those of that grade, and its feed points equal the grade's
(``signoff/xei_w128.power.toml``). The macro of its abstract is named
``xei``.

Its SRAMs are listed below. They stand flush with the south core edge, the
transmit and receive SRAMs in the southwest corner and the coefficient
SRAMs in the southeast corner, each with its pins facing the core.

===========  =========================================  =========================
SRAM         Contents                                   Lower-left corner (um)
===========  =========================================  =========================
``u_tx``     transmit codes, eight symbol times a word  (2.160, 2.160), MY
``u_rx``     victim samples, eight a word               (28.880, 2.160), MY
``u_coef0``  coefficients of victims 0 and 1            (122.016, 2.160), R0
``u_coef1``  coefficients of victims 2 and 3            (148.736, 2.160), R0
===========  =========================================  =========================

The views are written by ``make GRADE=xei_w128 views`` into
``build/flow_w128/views`` as ``xei_w128*`` (GDS, abstract, Liberty SS, TT
and FF, netlist, SPEF and the SDC of each mode), and ``make GRADE=xei_w128
handoff`` copies the abstract, the timing models and the SDCs into
``handoff/``. They differ from the grade's views as follows:

* The abstract has the same die and pins, with the obstructions of the new
  layout: the SRAM blocks in the two south corners instead of centred on
  the core height.
* The netlist is synthesized from the derivative's RTL, so it is not the
  netlist of ``xei``, and its scan chains hold 801 to 803 flops in another
  order. Scan patterns must be made from it.
* The SDCs derate the 256 x 128 SRAM's arcs, as the grade's derate the
  256 x 64 SRAM's, and their port delays count from this layout's clock
  arrivals.
* The timing models give this layout's arc delays. The spares are 935 cells
  in 55 groups, of the types and names of section 8, none used.

A top takes the GDS, netlist, SPEF and views of one layout together. The
derivative counts each SRAM at 3.6 mW for static IR drop, the 1.8 mW of the
two macros that it replaces, so the block's share of the drop is budgeted as
for the grade. It dropped 0.64% on VDD at the grade's bump array (run 166).
A coefficient half that waits for its write is lost on ABORT or a core
reset, where the grade had written it. The Interface Specification leaves
the coefficients of an aborted victim undefined either way (sections 3.2
and 6.4).

