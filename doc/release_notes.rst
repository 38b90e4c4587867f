.. ============================================================================
.. release_notes.rst : releases of xei and their sign-off
.. ============================================================================

===========================
Veszprem-XEI Release Notes
===========================

``xei`` is the echo and crosstalk channel identifier of one port of a
multi-gig copper Ethernet PHY, a flat ASAP7 block with 80 correlator lanes
and eight 256 x 64 SRAMs. It is released in two speed grades of the same
RTL, pins and outline, ``xei`` at 1.0625 GHz and ``xei_1250`` at 1.25 GHz,
from release 1.9 as the square derivative ``xei_square`` at 1.0625 GHz, and
from release 2.0 as the wide-word derivative ``xei_w128`` at 1.0625 GHz,
with four 256 x 128 SRAMs. From release 2.1 every level is laid out anew
from the sources of its engineering change, 5 from release 2.2.

1. Release 2.2
==============

1.1 Change
----------

Release 2.2 is engineering change 5. After both resets the readies stay low
until ``axi_clk`` divides, so the first transfer is accepted on an
``axi_clk`` edge two ``clk`` cycles after the one before it. Release 2.1
accepted a read and a write offered from the release on the last of the
five undivided edges, 941 ps after the edge before, when both resets were
released together or ``rst_n`` up to two cycles first. A flop on
``axi_clk`` in the divider (``axi_divided``) takes the divider's start and
gates the readies. The AXI side also leaves its reset only once the
synchronizer of ``axi_rst_n`` on ``clk`` has (``xei_reset_sync_gated``), so
it is in reset whenever the divider can set the phase, even when the two
synchronizers take a release on different edges. The registers, ports,
pins, clocks, budgets, ID (0x5845_4902) and the phase of ``axi_clk`` are
unchanged (Specification, sections 5.2, 5.4 and 19, Interface
Specification, sections 3.1 and 3.2).

The RTL is a patch on the sources of engineering change 4
(``eco/eco5_rtl.patch``), and a second patch changes the wide-word
derivative's top (``eco/eco5_w128.patch``). The testbench of resets gains
``reset_release``, against both resets released in seven orders, and
``reset_overlap``, against one reset asserted within four cycles of the
other's release, each with a master that takes ``axi_phase`` as its clock
enable, and a separate testbench holds one synchronizer of ``axi_rst_n``
over one more edge (``make sim-reset-split``). Both fail on the RTL of
release 2.1 and pass on this one. The interface specification now also
states that a reset asserted within two ``clk`` cycles of the other's
release sets the phase of ``axi_clk`` (section 3.1). The change was
reviewed on its RTL, testbench and documents (Design Review Record, R91 to
R98), and two findings changed the RTL: the release of the AXI side waits
for the copy on ``clk`` (R91), in a form that releases in either order
(R97).

Every level is laid out anew from the patched sources. The routed ECO now
repairs each corner in a session of its own, since with both corners
loaded its hold figure was neither corner's and sign-off's hold slack of
the 1.0625 GHz grade fell to +0.04 ps on one layout. The square derivative
now misses its final utilization bound, as the 1.0625 GHz grade does
(``runs/143_eco5.rst``).

1.2 Sign-off
------------

The sign-off runs of release 2.2 are listed below. Runs 143 to 166 are
recorded in ``runs/143_eco5.rst``.

======  ===================================================  ==============================================
Run     Command                                              Result
======  ===================================================  ==============================================
143     ``make gds`` on the first form of the change         57.18% with the spares; every level met timing
        (``axi_divided`` alone), every level                 (runs 143 to 146)
147     ``make signoff SIGNOFF_FLAGS=--record``              SIGNOFF OPEN on the listed utilization;
                                                             superseded by R91
149     ``make gds`` with the held AXI release               Spare plans of ``xei`` and the square
                                                             derivative stopped above their limits
153     Sign-off's slack check of run 149                    Hold +0.04 ps, where the routed ECO read
                                                             +6.4 ps with both corners loaded
155     The same after the routed ECO by corner              Hold +5.37 ps
156     ``make gds`` on the released RTL, every level        57.47%, 58.56%, 57.29%, 55.97% (runs 156 to
                                                             159)
162     ``make signoff SIGNOFF_FLAGS=--record``              FAIL on ``crossings`` (the gated release);
                                                             listed with its reason
163     The same                                             SIGNOFF OPEN on the listed fault; +43.0 ps,
                                                             +5.94 ps, 43.81 mW; final utilization open
164     ``make GRADE=xei_1250 signoff``                      SIGNOFF PASS, every own check passed
165     ``make GRADE=xei_square signoff``                    FAIL on two utilization faults (listed since)
                                                             and its final utilization
166     ``make GRADE=xei_w128 signoff``                      FAIL on a stale fault (mended); every own check
                                                             passed
167     ``make signoff SIGNOFF_FLAGS=--release``, fresh      SIGNOFF FAIL for ``xei`` on the open
        clone of 8b2a8aa                                     ``utilization_sparse`` alone; every own
                                                             check passed but the final utilization
168     ``make GRADE=xei_1250 signoff                        SIGNOFF PASS, every own check passed
        SIGNOFF_FLAGS=--release``, fresh clone
169     ``make GRADE=xei_square signoff                      SIGNOFF FAIL on its two open utilization
        SIGNOFF_FLAGS=--release``, fresh clone               faults; every own check passed but the final
                                                             utilization
170     ``make GRADE=xei_w128 signoff                        SIGNOFF PASS, every own check passed
        SIGNOFF_FLAGS=--release``, fresh clone
171     ``.ci/run`` in a fresh clone of 8b2a8aa              Passed in 18.6 minutes beside the release runs
======  ===================================================  ==============================================

Release 2.2 is commit 8b2a8aa. Runs 167 to 171 are recorded in
``runs/167_release.rst``, and every layout of the release runs equals that of
runs 156 to 159 by MD5. Two of the four levels are signed off. ``xei`` and
``xei_square`` are not, with their final utilization open.

2. Release 2.1
==============

2.1 Change
----------

Release 2.1 is engineering change 4. A core reset alone no longer disturbs
the AXI port. The core reset reaches the AXI side through a two-stage
synchronizer on ``axi_clk``, so the readies fall on the second ``axi_clk``
edge after ``rst_n`` falls and every AXI output changes only on an
``axi_clk`` edge while ``axi_rst_n`` is high. The core leaves its reset only
once the AXI side has, so a command accepted on those two edges finds the
core in reset. The divider sets the phase of ``axi_clk`` only while both
resets are asserted, where an odd-length core reset had moved it by one
``clk`` cycle (Specification, sections 5.2, 5.4 and 18, Interface
Specification, sections 3.1, 3.2, 6.1 and 6.6). The registers, ports, pins,
clocks, budgets and ID (0x5845_4902) are unchanged, and ``rst_n`` must be
low for one ``clk`` cycle at least.

The RTL is a patch on the sources of engineering change 3
(``eco/eco4_rtl.patch``), and the wide-word derivative's own top takes the
same reset section. The change's testbench patch lets the readies stay high
for the first two ``axi_clk`` edges of a core reset, the one expectation of
the released testbench that the change moves. A new testbench
(``tests/xei_reset_tb.sv``, ``make sim-reset``) runs core resets of one to
eight cycles from either phase and falls of ``rst_n`` at 22 points of an
``axi_clk`` cycle against a master on its own divider. It fails on the RTL
of release 2.0 and passes on this one. The change was reviewed on its RTL
and documents (Design Review Record, R84 to R90), and two of the review's
findings changed the RTL: the core's release waits for the AXI side's
synchronizer to have fallen (R84), and the divider's reset term passes two
flops (R90).

The change needs new flops, so every level is laid out anew from its
sources, and each route stage places its own spares. The ECO and spare
layouts of releases 1.5 to 2.0 leave the build and CI; their scripts stay in
``eco/`` and run at commit c56ebf2. The tree stage's timing repair now
changes the cells of failing paths alone. CI runs the testbench of the
wide-word derivative again. The interface specification also gives the
outcomes that it had left open or stated wrongly: a window read pending when
``rst_n`` falls, the least widths of both resets, ABORT on the edge of a
beat and after the last beat, the fall of ``busy``, PASS_CYCLES, STATUS
while a command waits for the core, the arming for the next victim, the
readies after an AXI reset, and unlisted register bits.

2.2 Sign-off
------------

The sign-off runs of release 2.1 are listed below. Runs 121 to 137 are
recorded in ``runs/121_eco4.rst``, and the release runs in
``runs/138_release.rst``.

======  ===================================================  ==============================================
Run     Command                                              Result
======  ===================================================  ==============================================
121     ``make gds``, core held by an AND of two             Final utilization 57.33% with the spares, the
        synchronizer outputs                                 spare plan stopped above 57%
125     The same with the core held by its own               57.40%, stopped
        synchronizer
127     The same with the tree stage's repair held to        57.22%, stopped
        failing paths
130     ``make gds`` on the RTL of the release               57.19%, plan allowed to 57.5%, open
131     ``make GRADE=xei_1250 gds``                          59.06% against 60%
132     ``make GRADE=xei_square gds``                        56.98% against 57%
133     ``make GRADE=xei_w128 gds``                          Start 52.9%, final 56.06%
134     ``make signoff SIGNOFF_FLAGS=--record``              FAIL on ``rebuilt`` (views copied late) and
                                                             ``faults`` (a stale fault, and the open
                                                             utilization under ``utilization_sparse``);
                                                             +15.3 ps, +1.95 ps, 43.74 mW
135     ``make GRADE=xei_1250 signoff``                      FAIL on the stale fault alone; +45.8 ps,
                                                             +2.85 ps, 51.41 mW
136     ``make GRADE=xei_square signoff``                    SIGNOFF PASS, every own check passed
137     ``make GRADE=xei_w128 signoff``                      SIGNOFF PASS, every own check passed
138     ``make signoff SIGNOFF_FLAGS=--release``, fresh      SIGNOFF FAIL for ``xei`` on the open
        clone of 2532875                                     ``utilization_sparse`` alone; every own
                                                             check passed but the final utilization
139     ``make GRADE=xei_1250 signoff                        SIGNOFF PASS, every own check passed
        SIGNOFF_FLAGS=--release``, fresh clone
140     ``make GRADE=xei_square signoff                      SIGNOFF PASS, every own check passed
        SIGNOFF_FLAGS=--release``, fresh clone
141     ``make GRADE=xei_w128 signoff                        SIGNOFF PASS, every own check passed
        SIGNOFF_FLAGS=--release``, fresh clone
142     ``.ci/run`` in a fresh clone of 2532875              Passed in 15.6 minutes alone (25.3 beside the
                                                             release runs)
======  ===================================================  ==============================================

Release 2.1 is commit 2532875. Runs 138 to 142 are recorded in
``runs/138_release.rst``, and every layout of the release runs equals that of
runs 130 to 133 by MD5. Three of the four levels are signed off. ``xei`` is
not, with its final utilization of 57.19% open.

3. Release 2.0
==============

3.1 Change
----------

Release 2.0 adds ``xei_w128``, the function of release 1.8 at 1.0625 GHz
with four ``fakeram_256x128`` in place of eight ``fakeram_256x64``, in the
die and pins of the 1.0625 GHz grade (Specification, section 17). One
transmit and one receive SRAM hold eight symbol times a word, and each of
two coefficient SRAMs holds two victims, eight taps a word. The capture
writer writes every eighth beat, a stored pass reads every eighth step with
an 8:1 select in the cycle of the grade's 4:1 select, the seed streamer
writes each pair of normalized words together, and a replay reads once for
two beats. The beats and halves that wait for their write stand in the
wrappers' output registers. The changed units stand whole in ``w128/rtl``,
and the others are those of engineering change 3. The ports, registers, ID
(0x5845_4902), pass length (2,072 cycles), queue depth and clocks are those
of release 1.8, and the released testbench passes unchanged on the RTL and
both netlists. A new testbench, ``tests/xei_w128_tb.sv``, drives the new
schedules at the ports, and the interface specification now states what a
core reset leaves in the coefficients of the victim that it cuts (section
3.2). The section was reviewed before the RTL was written (Design Review
Record, R76 to R79), and the change of the gathering and of the groups'
place before its RTL was committed (R80 to R83).

The scripts of every level take the SRAM cell, its slots and the groups'
alignment from the design file, and the SDCs select the derate of the
256 x 128 SRAM by ``XEI_SRAM``. ``make`` rebuilds every released layout
byte for byte with them, and the hand-off SDCs of the released levels are
unchanged. The own checks gain ``check-abstract``, which holds the
derivative's abstract to the die and every pin of ``handoff/xei_eco3.lef``.
The picture of the worst path of each class now lists every class with the
cut-off of its table, and its legend fits the picture.

The figures of the derivative against the base layout of the 1.0625 GHz
grade are listed below, from runs 114 and 115 (``runs/111_w128.rst``).

==================================  =====================  =====================
Figure                              ``xei`` base (1.4)     ``xei_w128``
==================================  =====================  =====================
SRAMs                               8 x 256 x 64           4 x 256 x 128
Setup slack, SS                     +24.4 ps               +29.8 ps
Hold slack, FF                      +5.4 ps                +5.9 ps
Power, TT, workload                 43.34 mW               42.12 mW
Static IR drop, worst rail          0.86% (VDD)            0.67% (VDD)
``clk`` insertion delay / skew, SS  245.0 / 72.6 ps        244.3 / 56.9 ps
Routed wire length                  247,179 um             263,221 um
Hold repair cells                   298                    544
Cell area                           6,648.5 um2            6,930.2 um2, spares
                                                           counted
Utilization, start and final        53.96%, 56.07%         53.29%, 56.88%
==================================  =====================  =====================

The derivative's start lies under the band of 53.5% to 54.5% that the
specification asks. Three layouts each missed one utilization bound in the
fixed outline, and the one that keeps the final bound of 57% is released,
with the start open in ``signoff/pending`` (Specification, section 17.8).

3.2 Sign-off
------------

The sign-off runs of release 2.0 are listed below. Runs 111 to 115 are
recorded in ``runs/111_w128.rst``, with the derivative's power by unit and
hold repair cells by class.

======  ===================================================  ==============================================
Run     Command                                              Result
======  ===================================================  ==============================================
111     ``make GRADE=xei_w128 gds``, groups centred,         Start 54.51%, final 58.0% with spares; timing
        separate pack and gather registers                   met
112     The same with gathering in the output registers,     Start 53.29%, final 56.88%; timing met
        groups flush south
113     Gathering in the output registers, groups centred    Start 54.01%, final 57.44%
114     ``signoff run signoff/xei_w128.toml --release`` on   Every check passed but ``faults`` (one planted
        run 112's layout, built again byte for byte          fault changed nothing) and ``record``
115     ``signoff run signoff/xei_w128.toml --record``       SIGNOFF PASS, every own check passed
116     ``make GRADE=xei_w128 signoff                        SIGNOFF PASS for ``xei_w128``, every own check
        SIGNOFF_FLAGS=--release``, fresh clone of 3392f03    passed, layout equal to run 115's
117     ``make signoff SIGNOFF_FLAGS=--release`` in a fresh  SIGNOFF PASS for ``xei`` and its ECO 1, ECO 2,
        clone of 3392f03                                     spare and ECO 3 layouts, every own check passed
118     ``make GRADE=xei_square signoff                      SIGNOFF PASS for ``xei_square``, every own
        SIGNOFF_FLAGS=--release``, fresh clone of 3392f03    check passed
119     ``make GRADE=xei_1250 signoff                        SIGNOFF PASS for the five levels of
        SIGNOFF_FLAGS=--release``, fresh clone of 3392f03    ``xei_1250``, every own check passed
120     ``.ci/run`` in a fresh clone of 3392f03              Passed in 18.1 minutes
======  ===================================================  ==============================================

Release 2.0 is commit 3392f03. Runs 116 to 120 are recorded in
``runs/116_release.rst``. Every released DEF of both grades and of the
square derivative equals release 1.9's by MD5.


4. Release 1.9
==============

4.1 Change
----------

Release 1.9 adds ``xei_square``, the function of release 1.8 at 1.0625 GHz
in an outline as wide as it is tall, for a PHY that stacks its four ports
(Specification, section 16). It is synthesized afresh from the RTL of
release 1.8, the sources of engineering change 3 that ``make`` patches, and
laid out anew with its own floorplan, pins, power grid, clock tree and
spares. Its ports, clocks, modes, port budgets and goals are those of the
1.0625 GHz grade, and its locked limits are those of that grade with a die
of at most 20,275 um2. ``make GRADE=xei_square signoff`` builds and signs it
off, and its views are ``handoff/xei_square*``.

The floorplan, pin, power grid, tap, clock tree and spare scripts serve
both outlines. They take the outline, its margins and bounds and the spare
plan from the ``floorplan`` entry of each design file and find the SRAMs,
gates and edges by query. The power straps are given by their die
coordinates. ``make`` rebuilds every released layout of both grades byte
for byte with them (run 105). The own checks gain ``check-hold-cells``,
which holds every layout to the 2,575 hold repair cells of the goal. The
section of the specification was reviewed before the layout of the release
was built (Design Review Record, R66 to R75). The figures of the derivative
against the base layout of the 1.0625 GHz grade are listed below, from run
106 (``runs/103_square.rst``).

==================================  =====================  =====================
Figure                              ``xei`` base (1.4)     ``xei_square``
==================================  =====================  =====================
Die                                 167.616 x 120.960 um   141.696 x 141.750 um
Setup slack, SS                     +24.4 ps               +25.3 ps
Hold slack, FF                      +5.4 ps                +5.5 ps
Power, TT, workload                 43.34 mW               43.13 mW
Static IR drop, worst rail          0.86% (VDD)            0.85% (VDD)
``clk`` insertion delay / skew, SS  245.0 / 72.6 ps        233.2 / 66.6 ps
Routed wire length                  247,179 um             248,648 um
Hold repair cells                   298                    319
Cell area                           6,648.5 um2            6,757.7 um2, spares
                                                           counted
Utilization, start and final        53.96%, 56.07%         53.89%, 56.90%
==================================  =====================  =====================

The caption of the ECO 3 pictures now fits their width, and the README
names the patches of all three changes. Every configuration gains the
extra testbench ``tests/xei_mutant_tb.sv``, which catches two of the four
surviving mutants, and the other two were given to the equivalence checker
without a verdict (section 14.1).

4.2 Sign-off
------------

Release 1.9 is commit 5d75b6d. The sign-off runs of release 1.9 are listed
below. Runs 103 to 106 are recorded in ``runs/103_square.rst``, and the
release runs in fresh clones, 107 to 110, in ``runs/107_release.rst``.

======  ===================================================  ==============================================
Run     Command                                              Result
======  ===================================================  ==============================================
103     ``make GRADE=xei_square signoff``, trial layout      Every check passed but ``faults``: two planted
                                                             faults without a patch or build
104     ``signoff run signoff/xei_square.toml --record``     Two faults failed without the fault, since
                                                             their case was built, not patched
105     ``make eco3`` and ``make GRADE=xei_1250 eco3`` in a  Every DEF of both grades equal to release
        scratch checkout                                     1.8's by MD5
106     ``make GRADE=xei_square signoff                      Every check passed but the hold cell fault,
        SIGNOFF_FLAGS=--record``, SRAMs centred              whose bound of 400 lay above the 319 cells;
                                                             every own check passed
107     ``make signoff SIGNOFF_FLAGS=--release`` in a fresh  SIGNOFF PASS for ``xei`` and its ECO 1, ECO 2,
        clone of 5d75b6d                                     spare and ECO 3 layouts, every own check passed
108     ``make GRADE=xei_1250 signoff                        SIGNOFF PASS for the five levels of
        SIGNOFF_FLAGS=--release``, fresh clone of 5d75b6d    ``xei_1250``, every own check passed
109     ``make GRADE=xei_square signoff                      SIGNOFF PASS for ``xei_square``, every own
        SIGNOFF_FLAGS=--release``, fresh clone of 5d75b6d    check passed
110     ``.ci/run`` in a fresh clone of 5d75b6d              Passed in 14.9 minutes
======  ===================================================  ==============================================

5. Release 1.8
==============

5.1 Change
----------

Release 1.8 is commit eb32102. It is engineering change 3, made in the
metal and via layers alone from the spare cells of release 1.7
(Specification, section 15).
``STATUS.saturated`` is now cleared only when the core takes a START, so it
survives a REPLAY, and a STATUS read while a REPLAY is accepted or waits for
the core returns it as it was. ID reads 0x5845_4902: its bits 7:0 are a
revision field, 0x01 up to release 1.7 and 0x02 from this release
(Interface Specification, sections 6.3, 6.6 and 6.7). The RTL and testbench
changes are the patches ``eco/eco3_rtl.patch`` and ``eco/eco3_tb.patch``,
applied after ECO 2's. No existing file under ``rtl/``, ``tb/`` or
``constraints/`` changed, and neither did any patch, case file or
configuration of ECO 1, ECO 2 or the spare layouts. ``make`` rebuilds
release 1.7's levels of each grade byte for byte, then ECO 3 on the spare
layout.

The cones were derived from the spare layouts and reviewed before the
layout changed (Design Review Record, R61 to R65). The flag's cone is
copied from the synthesized patched RTL, and the read data bits 0, 1 and 5
are patched at their next state over nets that the layout already holds.
Synthesis builds what the layout lacks from the spare types alone, and each
cell takes the nearest spare of its type. The change is listed below.

=========================================  ==============  ==============
Figure                                     ``xei``         ``xei_1250``
=========================================  ==============  ==============
Registers whose next state changed         4               4
Spares used                                11 of 918       14 of 1,598
Cells added, moved, removed, resized       0, 0, 0, 0      0, 0, 0, 0
Nets routed again                          27              36
Of them new                                11              14
Layers of the new wires                    M1 to M5        M1 to M5
=========================================  ==============  ==============

The masks that change from release 1.7 are M1 to M5 and the vias V1 to V4.
M1 changes only under new V1 vias. The base layers, M6 to M9 and the vias
V5 to V8 are identical to release 1.7's, which sign-off's ``frozen`` check
confirms. Every net outside the change keeps its wires.

The figures of the shipped layout of each grade before the change (release
1.7, the spare layout) and after it are listed below, from runs 98 and 99
(``runs/95_eco3.rst``).

==================================  =================  =================  =================  =================
Figure                              ``xei`` 1.7        ``xei`` 1.8        ``xei_1250`` 1.7   ``xei_1250`` 1.8
==================================  =================  =================  =================  =================
Setup slack, SS                     +24.5 ps           +24.5 ps           +19.3 ps           +19.4 ps
Hold slack, FF                      +5.4 ps            +5.4 ps            +6.2 ps            +6.2 ps
Power, TT, workload                 43.35 mW           43.35 mW           51.41 mW           51.41 mW
Static IR drop, worst rail          0.86% (VDD)        0.86% (VDD)        1.02% (VSS)        1.02% (VSS)
``clk`` insertion delay, SS         245.0 ps           245.0 ps           246.0 ps           246.1 ps
``clk`` skew, SS (SRAMs counted)    72.6 ps            72.6 ps            74.8 ps            74.8 ps
``axi_clk`` insertion delay, SS     235.1 ps           235.1 ps           240.3 ps           240.3 ps
``axi_clk`` skew, SS                3.2 ps             3.1 ps             13.3 ps            13.3 ps
Cell area                           6,757.4 um2        6,757.4 um2        7,106.9 um2        7,106.9 um2
SLVT share of cells                 9.37%              9.37%              9.76%              9.76%
==================================  =================  =================  =================  =================

The used spares now switch, which adds less than a microwatt in each grade.

5.2 Checks of the change
------------------------

``make ECO=eco3 check-spares`` holds each layout to the plan and the patch,
``make ECO=eco3 check-eco3-layers`` compares every net outside the patch,
every cell and every shape of the held layers with the spare layout, and
``make ECO=eco3 equiv`` proves each layout equal to the patched RTL. Each
has a planted fault in ``signoff/xei_eco3.toml``, and the testbench patch
has three in ``signoff/eco3_faults.toml``: a REPLAY that clears the flag, a
STATUS read on a REPLAY's edge that reads it as 0, and the old revision. All
six were caught.

The mutants check of ECO 3 left four survivors, the three of section 14
and one in the clock gate of a lane cluster's stall copy (``!rst_n``
inverted in ``busy | !rst_n``). That gate then clocks the copy also while
the block is idle, when ``stall_next`` is low, and the copy is read only
while a pass runs or drains. No test at the ports shows it, and it survived the
ECO 2 and spare configurations of release 1.7 too, where it was not listed.
Release 1.9 gives the outcome of all four (section 14.1).

5.3 Sign-off
------------

The sign-off runs of release 1.8 are listed below. Runs 95 to 99 are
recorded in ``runs/95_eco3.rst``, and the release runs in fresh clones, 100
to 102, in ``runs/100_release.rst``.

======  ===================================================  ==============================================
Run     Command                                              Result
======  ===================================================  ==============================================
95, 96  Stage on the patch of each grade in a scratch        No router violation, no cell or held shape
        variant, ``--only frozen,electrical,slack``          changed, passed
97      ``make ECO=eco3 eco-sources gds views``, both        11 and 14 spares joined, DEFs equal to the
        grades                                               trials', proved equal to the patched RTL
98      ``make ECO=eco3 signoff SIGNOFF_FLAGS=--record``     SIGNOFF PASS, 31 passed, every own check
                                                             passed
99      ``make GRADE=xei_1250 ECO=eco3 signoff               SIGNOFF PASS, 30 passed, every own check
        SIGNOFF_FLAGS=--record``
100     ``make signoff SIGNOFF_FLAGS=--release`` in a fresh  SIGNOFF PASS for ``xei`` and its ECO 1, ECO 2,
        clone of eb32102                                     spare and ECO 3 layouts, every own check passed
101     ``make GRADE=xei_1250 signoff                        SIGNOFF PASS for the five levels of
        SIGNOFF_FLAGS=--release``, fresh clone of eb32102    ``xei_1250``, every own check passed
102     ``.ci/run`` in a fresh clone of eb32102              Passed in 11.1 minutes
======  ===================================================  ==============================================

6. Release 1.7
==============

6.1 Change
----------

Release 1.7 is commit c35c888. It places spare cells in the routed layout of
engineering change 2 of each grade, so that a later fix can be made in the
metal and via layers alone (Specification, section 14). The function, the
RTL, the testbench, the constraints, the netlist of every other cell and the
sign-off limits are those of release 1.6. No existing file under ``rtl/``,
``tb/`` or ``constraints/`` changed, and neither did any patch, case file or
configuration of ECO 1 and ECO 2. ``make`` rebuilds release 1.6's base, ECO 1
and ECO 2 of each grade byte for byte, and the spare stage starts from ECO
2's routed database.

The plan was written and reviewed before any spare was placed (Design
Review Record, R53 to R60). A group holds 17 LVT cells: two inverters, a
buffer, a NAND2 and a NOR2, two AND2 and two OR2, an AOI21, an OAI21, an
AO22, an XOR2, an XNOR2, a scan flip-flop SDFHx1 and a TIEHI and a TIELO.
Every input is on the group's TIELO net, the flip-flop's clock included, and
every output is open. The groups stand on a grid of 10 x 7 tiles, one in
every tile with standard cells and the rest by logic area. The floorplan
check bounds the utilization of the 1.0625 GHz grade at 57%, so that grade
takes the least of the 1.5% to 3% that the plan allows. The spares are
listed below.

===================================  ==============  ==============
Figure                               ``xei``         ``xei_1250``
===================================  ==============  ==============
Groups                               54              94
Spare cells                          918             1,598
Spare area                           100.0 um2       174.1 um2
Share of the placed cell area        1.50%           2.51%
Inputs tied                          1,782           3,102
Existing nets routed again           67              135
Cells moved, removed, resized        0, 0, 0         0, 0, 0
===================================  ==============  ==============

Before the insertion each earlier change was built again from the spare
types alone and matched, cell by cell, to the spares within 20 um. ECO 1
could have been made in metal in both grades. ECO 2 could not: it is 19
AO22x1 short in the 1.0625 GHz grade and 15 in the 1.25 GHz grade, because
it copied four eight-input selection cones whole at one spot of the
normalizer (Specification, section 14.5).

The figures of the shipped layout of each grade before the spares (release
1.6, ECO 2) and with them are listed below. Setup and hold slack, power and
IR drop are sign-off's, with the same feed points, the clock and hold cell
figures the project's own checks.

==================================  =================  =================  =================  ====================
Figure                              ``xei`` 1.6        ``xei`` 1.7        ``xei_1250`` 1.6   ``xei_1250`` 1.7
==================================  =================  =================  =================  ====================
Setup slack, SS                     +24.5 ps           +24.5 ps           +19.3 ps           +19.3 ps
Hold slack, FF                      +5.4 ps            +5.4 ps            +6.2 ps            +6.2 ps
Power, TT, workload                 43.35 mW           43.35 mW           51.40 mW           51.41 mW
Static IR drop, worst rail          0.86% (VDD)        0.86% (VDD)        1.02% (VSS)        1.02% (VSS, 7.16 mV)
``clk`` insertion delay, SS         245.0 ps           245.0 ps           246.0 ps           246.0 ps
``clk`` skew, SS (SRAMs counted)    72.6 ps            72.6 ps            74.8 ps            74.8 ps
``axi_clk`` insertion delay, SS     235.1 ps           235.1 ps           240.3 ps           240.3 ps
``axi_clk`` skew, SS                3.2 ps             3.2 ps             13.3 ps            13.3 ps
Cell area                           6,657.4 um2        6,757.4 um2        6,932.8 um2        7,106.9 um2
SLVT share of cells                 9.57%              9.37%              10.08%             9.76%
Utilization, placed stage           55.27%             55.27%             57.47%             57.47%
Utilization, final layout           56.15%             56.99%             58.46%             59.91%
Hold repair cells                   298                298                353                353
==================================  =================  =================  =================  ====================

The spares add area and leakage alone. Slack, clock arrivals and IR drop
stay those of ECO 2. The SLVT share falls because every spare is LVT. The
placed stage is that of release 1.4, which no ECO changes, and the final
utilization counts cells and taps over the core less the SRAMs and their
halos, as the floorplan check does.

6.2 Checks of the spare layout
------------------------------

The first sign-off of the spare layout of the 1.0625 GHz grade (run 89)
passed every sign-off check but the planted fault of the spare check, whose
grep looked for the wrong line, and ``record``, which had no row yet. Three
own checks failed on the 54 spare flip-flops: the clock check and the
hand-off SDC check found their clock pins unclocked, and the scan and
floorplan checks found them in no chain. These checks now list a register
whose clock pin is on a net driven by a tie cell apart, and still fail on a
cut clock net (``tests/cases/clock_net_cut.tcl``) and on a clock stopped by
the constraints. Sign-off itself takes such a clock pin as tied. The
``[frozen]`` table lists the spare flip-flops as exceptions of its clock
tree and logic checks, which count every new flip-flop as a new sink and
register (run 85).

``make ECO=spare check-spares`` holds each spare layout to its plan, and
``make ECO=spare equiv`` proves each spare layout's netlist equal to the RTL
of ECO 2. Both join the own checks of ``make signoff``, and each has a
planted fault in ``signoff/xei_spare.toml``.

6.3 Sign-off
------------

The sign-off runs of release 1.7 are listed below. Runs 84 to 91 are
recorded in ``runs/84_spare.rst``, and the release runs in fresh clones, 92
to 94, in ``runs/92_release.rst``.

======  ===================================================  ==============================================
Run     Command                                              Result
======  ===================================================  ==============================================
84      ``make gds views placed-def eco``, both grades       Base, ECO 1 and ECO 2 equal to release 1.6,
                                                             byte for byte, in 3.9 and 4.0 minutes
85      Two groups in a copy of ECO 2 of ``xei``,            ``frozen`` failed on the two spare
        ``--only structure,frozen,equiv,rtl``                flip-flops, the rest passed
86      The same with the exceptions and held layers,        Passed
        ``--only frozen,constrained,sdc,exceptions``
87, 88  ``make spare``, both grades                          918 and 1,598 spares, no start cell moved,
                                                             no router marker left
89      ``make ECO=spare signoff SIGNOFF_FLAGS=--release``   ``faults`` and ``record`` failed, and the
                                                             clock, scan and hand-off SDC checks
90      ``signoff run signoff/xei_spare.toml --record``      SIGNOFF PASS, 31 passed
91      ``make GRADE=xei_1250 ECO=spare signoff              SIGNOFF PASS, 30 passed, every own check
        SIGNOFF_FLAGS=--record``                             passed
92      ``make signoff SIGNOFF_FLAGS=--release`` in a fresh  SIGNOFF PASS for ``xei`` and its ECO 1, ECO 2
        clone of c35c888                                     and spare layouts, every own check passed
93      ``make GRADE=xei_1250 signoff                        SIGNOFF PASS for the four levels of
        SIGNOFF_FLAGS=--release``, fresh clone of c35c888    ``xei_1250``, every own check passed
94      ``.ci/run`` in a fresh clone of c35c888              Passed in 13.3 minutes
======  ===================================================  ==============================================

7. Release 1.6
==============

7.1 Change
----------

Release 1.6 is commit cb4eee6. It is engineering change 2, a functional
ECO on the routed layout of engineering change 1 of each grade
(Specification, section 13), and it corrects two faults of release 1.5
(Design Review Record, R43 and R44).

``STATUS.saturated`` is now set exactly when a coefficient's rounded value
leaves 16 bits (Interface Specification, section 6.7). Release 1.5 also set
it for a shifted value between -32,769 and -32,768.5, which rounds to
-32,768. The normalizer carries "below -65,536" in bit 15 of its stage-1
quotient, which no output reads below the range, and its stage 2 reads the
incrementer's carry into bit 15, so no register is added. The frozen RTL,
testbench, constraints and flow files and ECO 1's files are unchanged but
for ``flow/eco_apply.tcl``, which now queues each dead net once, and ECO 1's
two sign-off configurations, which include the feed points. The RTL and
testbench changes are the patches ``eco/eco2_rtl.patch`` and
``eco/eco2_tb.patch``, applied after ECO 1's. ``make`` rebuilds release 1.4's
base and ECO 1 of each grade byte for byte, then ECO 2 on them.

The model takes the exact rule for ECO 2 and keeps release 1.5's for ECO 1's
locked case files. The saturation run adds the sums -131,072 to -131,075 at
shift 2, the same four edges at shift 14 (the largest shift that a capture
reaches, Specification section 13.2), the alias -393,217 at shift 2 and the
positive cases for every victim. Thirteen planted faults of the normalizer
are each caught by the testbench (``signoff/eco2_faults.toml``).

The ECO's cells are listed below. The cells and nets are those of sign-off's
``frozen`` check against ECO 1's layout.

==================================  ===========  ============
Cells                               ``xei``      ``xei_1250``
==================================  ===========  ============
Cones of the four quotient bits 15  32           31
Cone of the flag                    18           18
Added                               50           49
Removed (dead gates)                6            8
Resized, moved                      0, 0         0, 0
Nets routed again                   182          217
==================================  ===========  ============

7.2 Feed points of the ECO sign-off
-----------------------------------

The sign-off configurations of ECO 1 held the title of the supply feed
points but no ``[power]`` table, so sign-off fed each supply over its block
pins, not at the bump array of Specification section 9.2. Release 1.5's IR
figures for its shipped layouts were read that way, in runs 59, 60 and 62 to
66, and the fall from release 1.4 that they showed was the feed's. The
conclusion of ``runs/62_release.rst``, that the fall was the layout's, is
wrong. The feed points of each grade now stand in
``signoff/GRADE.power.toml``, written by ``make power-sources``, and every
configuration of the grade includes it. The corrected figures of ECO 1 are
listed below.

========================  ========================  ==============================
Layout                    Release 1.5 gave          With the bump array (run 68)
========================  ========================  ==============================
``xei`` with ECO 1        0.73% (VSS, 5.11 mV)      0.86% (VDD, 6.03 mV)
``xei_1250`` with ECO 1   0.87% (VSS, 6.11 mV)      1.02% (VSS, 7.16 mV)
========================  ========================  ==============================

Each equals the drop of its release 1.4 start, and the worst of the 25
positions of the array equals release 1.4's too (runs 73 and 74).

7.3 Sign-off
------------

The sign-off runs of release 1.6 are listed below. Runs 68 to 79 are
recorded in ``runs/67_eco2.rst``, and the release runs in fresh clones, 80
to 83, in ``runs/80_release.rst``.

======  ===================================================  ==============================================
Run     Command                                              Result
======  ===================================================  ==============================================
68      ``signoff run signoff/xei_eco1.toml --only ir``,     0.86% and 1.02%, as release 1.4
        and the same for ``xei_1250_eco1``
71      Sign-off of both ECO 2 layouts, every check that     20 of 20 passed in each grade
        needs no testbench
72      Whole sign-off of ``signoff/xei_eco2.toml`` on the   All passed but ``faults`` (R46) and
        development checkout                                 ``record``, mutant 29 survived
75      ``signoff run signoff/xei_eco2.toml --only ...       Figures recorded in ``runs/signoff.csv``
        --record``, with the checks that give figures
76      The same for ``signoff/xei_1250_eco2.toml``          Figures recorded
77      ``--only mutants`` on the testbench of e00c4bc       Mutant 29 caught, 93.3% and 90.0%
73, 74  ``make ECO=eco1 -j4 ir-positions``, both grades      1.13% and 1.16% at worst
78, 79  ``make ECO=eco2 -j3 ir-positions``, both grades      1.13% and 1.16% at worst, as ECO 1
80      ``make signoff SIGNOFF_FLAGS=--release`` in a fresh  The base failed ``rebuilt``: the feed points
        clone of 1f627f3                                     were not built (fixed in cb4eee6)
81      The same in a fresh clone of cb4eee6                 SIGNOFF PASS for ``xei``, ``xei_eco1`` and
                                                             ``xei_eco2``, every own check passed
82      ``make GRADE=xei_1250 signoff                        SIGNOFF PASS for ``xei_1250``,
        SIGNOFF_FLAGS=--release``, fresh clone of cb4eee6    ``xei_1250_eco1`` and ``xei_1250_eco2``, every
                                                             own check passed
83      ``.ci/run`` in a fresh clone of cb4eee6              Passed in 17.3 minutes
======  ===================================================  ==============================================

8. Release 1.5
==============

8.1 Change
----------

Release 1.5 is commit a39df3f. It adds ``STATUS.saturated`` (bit
5), so that firmware can see whether CONFIG.shift clipped coefficients
(Interface Specification, section 6.7). Release 1.4 is frozen, so the change
is engineering change 1, a functional ECO on the routed layout of each grade
(Specification, section 12). Release 1.4's RTL, testbench, constraints and
flow scripts are unchanged. The RTL and testbench changes are the patches
``eco/eco1_rtl.patch`` and ``eco/eco1_tb.patch``, which the build applies to
a copy, and the testbench patch only adds checks. ``make`` rebuilds release
1.4's routed layout of each grade byte for byte, and ``make eco`` (with
``GRADE=xei_1250`` for the faster grade) builds the ECO from it.

The testbench gains a monitor that compares every STATUS read with the
model's flag and a twelfth run, ``saturation``, which covers each clip case,
exact limits without a clip, the band below the range that rounds back to
-32,768, clearing at START and REPLAY, rejected commands, ABORT, a clip in
one victim of four and each reset alone with a read in the first cycle after
it. Fourteen planted faults of the new logic are each caught
(``signoff/eco1_faults.toml``). The specification text and the ECO plan were
reviewed on the first ECO layouts (Design Review Record, R33 to R42). R33
changed the definition of the flag for the band below the range, because an
exact test costs more cells than the ECO's bound.

The ECO's cells are listed below by the register whose cone they build
(``make eco-cells``).

=============================  ========================  ========================
Cells                          ``xei``                   ``xei_1250``
=============================  ========================  ========================
Flag register (scan flop)      1                         1
Cone of the flag               13                        6
Cone of ``s_axi_rdata[5]``     32                        32
Added                          46                        39
Removed (dead gates)           7                         7
Resized in place               1 (a hold buffer, R34)    0
Moved                          0                         0
Nets routed again              157                       138
=============================  ========================  ========================

8.2 Sign-off
------------

The sign-off runs of release 1.5 are listed below.

=====  ============================================  ===========================================
Run    Command                                       Result
=====  ============================================  ===========================================
59     ``signoff run signoff/xei_eco1.toml           30 checks passed, the fault of the ECO's
       --record``                                    equivalence check ended undecided and was
                                                     replaced (``runs/56_eco1.rst``)
60     ``signoff run signoff/xei_1250_eco1.toml      SIGNOFF PASS, 30 checks passed
       --record``
61     ``signoff run signoff/xei_1250.toml --only    2 of 2 faults caught
       faults``
=====  ============================================  ===========================================

The release runs in fresh clones are recorded in ``runs/62_release.rst``.

9. Release 1.4
==============

9.1 Change
----------

Release 1.4 is commit 363f2fa. It adds the 1.25 GHz grade, ``xei_1250``,
without changing the RTL, the function, the pins, the outline or the
1.0625 GHz grade's layout. That grade keeps the netlist and layout of
release 1.3 byte for byte. The new grade is synthesized for its own clock
and placed in the frozen outline of the first grade (Specification,
section 6.1).

Timed at 800 ps, release 1.3's netlist missed by 70.6 ps at placement, in
the lane products, the accumulate loops and the seed streamer's beat counter
behind ``seed_ready`` (run 44). The same RTL synthesized for 800 ps missed by
18.6 ps at placement and passed sign-off once routed (runs 45 and 47), so no
RTL change was made (``runs/44_grade_1250_analysis.rst``). The plan was
reviewed before the grade was signed off (Design Review Record, R29 to R32).

The worst setup slack of each class at SS is listed below, from the
placement estimate for run 44 and the router's extraction for run 47.

==============================  ===============  ===============
Class                           Run 44 (before)  Run 47 (after)
==============================  ===============  ===============
Lane product                    -70.6 ps         +16.5 ps
Accumulate loop                 -61.1 ps         +14.8 ps
Seed port (``seed_ready``)      -55.8 ps         +68.2 ps
Pass sequencer                  +59.7 ps         +71.8 ps
Normalizer and seed streamer    +101.0 ps        +73.4 ps
SRAM inputs                     +188.9 ps        +132.7 ps
Sample or stall broadcast       +262.0 ps        +149.6 ps
==============================  ===============  ===============

Sign-off reads the grade's worst setup path, the accumulate loop, at
+19.5 ps. The worst path of each class is drawn in
``runs/xei_1250_worst_paths.png``, and the record of the grade's sign-off is
``runs/47_grade_1250_signoff.rst``. The release also gives
``scripts/hold_report.tcl`` and ``scripts/timing_session.tcl`` one shared
session setup, and traces release 1.3's IR drop rise to a clock leaf buffer
at a rail end (run 46).

9.2 Sign-off
------------

The release was signed off by the runs below (``runs/50_release.rst``).

===  ===============================================  =========================================
Run  Command                                          Result
===  ===============================================  =========================================
50   ``signoff run signoff/xei.toml --release``       SIGNOFF PASS, 31 checks passed
51   ``signoff run signoff/xei_1250.toml --release``  SIGNOFF PASS, 30 checks passed
52   ``make signoff``, fresh clone                    SIGNOFF PASS, own checks passed, 23.0 min
53   ``make GRADE=xei_1250 signoff``, fresh clone     SIGNOFF PASS, own checks passed, 18.5 min
54   ``.ci/run``, fresh clone                         Passed in 18.2 min, beside run 50
55   ``.ci/run``, fresh clone of 6767dff              Passed in 9.9 min, alone
===  ===============================================  =========================================

Runs 50 and 51 ran on commit 363f2fa and left nothing open and no pending
list. Runs 52 and 53 started from an empty build folder, and each rebuilt its
final DEF and its six committed views byte for byte. Commit 6767dff has the
same sources as the release. The release is rebuilt by checking out commit
363f2fa and running ``make signoff`` (1.0625 GHz grade) and ``make
GRADE=xei_1250 signoff`` (1.25 GHz grade) with an empty build folder.

10. Release 1.3
===============

10.1 Change
-----------

Release 1.3 is commit 1d223a6. It repairs hold at its causes, without
changing the RTL, the function, pins, outline or clocks (Specification,
sections 8 and 8.1). Release 1.2's layout held 5,087 hold buffers, 10.7% of
its placed cells. ``make hold-report`` put each in a class by the path it
repairs (``runs/31_hold_analysis.rst``). Of those, 3,101 served no sign-off
check, 1,338 sat on SRAM inputs, 324 on scan hops and 324 on port paths. The
flow now changes the three things below (``runs/32_hold_fixes.rst``).

* The tree and global-route stages repair hold to just under 0 ps, and the
  routed ECO closes it on extracted wires to 6 ps. This covers the largest
  difference between the router's extraction and sign-off's at one endpoint
  (4.8 ps in this layout). They repaired to 15 and 10 ps before, and the
  router padded endpoints that met those margins.
* Each SRAM group's clock gates hang on a buffer of their own from the
  tree's first branch point, so the SRAMs are clocked ahead of the registers
  that launch into them. Clocked from a leaf, they arrived 40 to 53 ps after
  those registers at FF and needed 50 ps of hold more.
* After the tree each scan chain keeps its flops and takes them leaf net by
  leaf net from the latest clock arrival to the earliest. No hop then runs
  into a register clocked much later than its own.

The plan was reviewed before the flow was changed (Design Review Record,
R24 to R28). The hold repair cells by class are listed below, each from the
hold report of its run (``runs/hold_release_1_2.rst`` and
``runs/hold_release_1_3.rst``, with a picture of each).

===============================  =====================  =====================
Class                            Release 1.2 (run 25)   Release 1.3 (run 38)
===============================  =====================  =====================
Scan-in of a chain hop           2,945                  65
SRAM input pin                   1,365                  8
Lane product or accumulator      342                    27
Capture input port               246                    137
AXI input port                   75                     30
Delay line, copies, other        114                    31
Needed in no mode or corner      3,101                  103
Total (cell area)                5,087 (405.4 um2)      298 (23.7 um2)
===============================  =====================  =====================

The port paths now hold most of them. Each input carries a minimum delay of
0 against the mean clock arrival, and the registers that capture from the
ports are clocked after the mean. The figures that moved are listed below.

==================================  ============  ============  ========
Figure                              Release 1.2   Release 1.3   Runs
==================================  ============  ============  ========
Hold repair cells                   5,087         298           25, 38
Placed cells                        48,140        43,605        25, 39
Cell area                           7,019.1 um2   6,648.5 um2   25, 39
Power, TT, workload                 44.08 mW      43.34 mW      25, 39
Hold slack, FF                      +13.9 ps      +5.4 ps       25, 39
Setup slack, func, SS               +28.2 ps      +24.4 ps      25, 39
clk skew, SS (own check)            44.9 ps       72.6 ps       25, 38
Static IR drop, worst rail          0.73%         0.86%         25, 39
==================================  ============  ============  ========

The worst hold path of both modes is now a scan hop between two lane
clusters (+5.4 ps at FF), where it was a scan hop into the pass sequencer
(+13.9 ps). The worst setup path of the functional mode is a lane's product
register (+24.4 ps at SS), where it was a lane's accumulate loop
(+28.2 ps). That of the shift mode is the 941 ps reset bound (+173.9 ps,
against +146.2 ps). CI now also builds the tree stage and follows every
chain in its netlist.

10.2 Sign-off
-------------

The release was signed off by the runs below (``runs/40_release.rst``).

===  ============================================  =========================================
Run  Command                                       Result
===  ============================================  =========================================
40   ``signoff run signoff/xei.toml --release``    SIGNOFF PASS, 31 checks passed
41   ``make signoff``, fresh clone                 SIGNOFF PASS, own checks passed, 24.0 min
42   ``.ci/run``, fresh clone of 85cf9d9           Passed in 7.9 min
===  ============================================  =========================================

Run 40 ran on commit 1d223a6 and left nothing open and no pending list. In
run 41, which started from an empty build folder, ``make views`` wrote the
six committed views of ``handoff/`` again byte for byte, and every figure
equalled those of runs 38 and 39. Commit 85cf9d9 has the same sources as the
release. The release is rebuilt by checking out commit 1d223a6 and running
``make signoff`` with an empty build folder.

11. Release 1.2
===============

11.1 Change
-----------

Release 1.2 is commit f875228. It makes the AXI4-Lite slave drive every
output from a register, without changing what the block does, its register
map, size, outline, pins or clocks. The timing models therefore have no arc
from an input port to an output port (Specification, section 5.4).

In release 1.1 the write readies followed both write valids through one
gate. The timing models then held eight arcs from the valids to the readies,
which the AMBA AXI protocol specification forbids a slave (section A3.1.1),
and that path was the block's worst setup path. The readies are now
registers, high while the slave is idle. The write address and data are
taken apart, and the channel offered first is held until the other arrives.
Every transfer is accepted and answered on the same ``axi_clk`` edges as in
release 1.1. Only the first channel of a split write is taken on its own
first edge instead of waiting for the second (Interface Specification,
section 6.1, and Integration Notes, section 5). The change was reviewed
before its RTL was written (Design Review Record, R19 to R23), and the
testbench checks that changed are listed in section 3 of that record. The
figures that moved are listed below.

==================================  ============  ============  ========
Figure                              Release 1.1   Release 1.2   Runs
==================================  ============  ============  ========
Port-to-port arcs, each view        8             0             21, 25
Setup slack, func, SS               +11.4 ps      +28.2 ps      21, 25
Hold slack, FF                      +12.3 ps      +13.9 ps      21, 25
Power, TT, workload                 43.48 mW      44.08 mW      21, 25
Static IR drop, worst rail          0.61%         0.73%         21, 25
Placed cells                        46,641        48,140        21, 25
Registers                           6,505         6,520         21, 25
==================================  ============  ============  ========

The worst setup path was ``s_axi_awvalid`` to ``s_axi_wready`` at
+11.4 ps. It is now the 32-bit accumulate loop of a lane (+28.2 ps), and the
AXI ports keep +256 ps or more. The layout grew by hold buffers spread over
the whole array, not by the register file, which gained 15 flops. Of the
0.60 mW more power, 0.36 mW is drawn by the clock tree (run 27). The records
of the change are ``runs/23_axi_registers.rst`` (change, layout and
sign-off) and ``runs/26_checks.rst`` (IR drop at every position of the bump
array, power by unit and CI).

11.2 Sign-off
-------------

The release was signed off by the runs below (``runs/29_release.rst``).

===  ============================================  =========================================
Run  Command                                       Result
===  ============================================  =========================================
29   ``signoff run signoff/xei.toml --release``    SIGNOFF PASS, 31 checks passed
30   ``make signoff``, fresh clone                 SIGNOFF PASS, own checks passed, 23.6 min
28   ``.ci/run``, fresh clone of 0cd6e38           Passed in 9.4 min
===  ============================================  =========================================

Run 29 ran on commit f875228 and left nothing open and no pending list. In
run 30, which started from an empty build folder, ``make views`` wrote the
six committed views of ``handoff/`` again byte for byte, and every figure
equalled run 25's. Commit 0cd6e38 has the same sources as the release. The
release is rebuilt by checking out commit f875228 and running ``make
signoff`` with an empty build folder.

12. Release 1.1
===============

12.1 Change
-----------

Release 1.1 is commit 98b8f1d. It recovers the power of the lanes whose taps
are dropped, without changing what the block does, its size, outline, pins
or clocks. The lane count was set by the planned cell count, not by
throughput. An identification takes 64 passes at 80 lanes as it would at 64,
and in the fourth pass of every response 64 of the 80 lanes would compute
taps that are dropped (Specification, section 2.4).

Each lane cluster now registers whether any of its taps lies below 256 at
the start of a pass, and a cluster that has none takes no clock while the
pass streams (Specification, section 3.3). The change was reviewed before
its RTL was written (Design Review Record, R16 to R18), and an extra
testbench checks the fourth pass and the mode changes around it. Power at TT
on the workload, by sign-off, is listed below.

==========================  ===========  ===========  ==============
Part                        Release 1.0  Release 1.1  Runs
==========================  ===========  ===========  ==============
Block                       47.47 mW     43.48 mW     13 and 18
Logic (standard cells)      30.51 mW     26.52 mW     16 and 18
Lane clusters 2 to 9        19.85 mW     16.47 mW     16 and 18
Same, in the fourth pass    15.33 mW     0.51 mW      16 and 18
Clock tree                  2.13 mW      1.77 mW      16 and 18
SRAMs with 1.8 mW each      16.96 mW     16.96 mW     16 and 18
==========================  ===========  ===========  ==============

The split by unit comes from ``make power-split`` (runs 16 and 18). The
records of the change are ``runs/16_power_baseline.rst``,
``runs/18_tail_gating.rst`` and ``runs/19_checks.rst`` (extra testbench,
mutants, CI and IR drop at every position of the bump array).

12.2 Sign-off
-------------

The release was signed off by the runs below (``runs/21_release.rst``).

===  ============================================  =========================================
Run  Command                                       Result
===  ============================================  =========================================
21   ``signoff run signoff/xei.toml --release``    SIGNOFF PASS, 31 checks passed
22   ``make signoff``, fresh clone                 SIGNOFF PASS, own checks passed, 21.6 min
19   ``.ci/run``, fresh clone of 25b7897           Passed in 9.7 min
===  ============================================  =========================================

Run 21 ran on commit 98b8f1d and left nothing open and no pending list. In
run 22, which started from an empty build folder, ``make views`` wrote the
six committed views of ``handoff/`` again byte for byte, and every figure
equalled run 18's. Commit 25b7897 has the same sources as the release. The
release is rebuilt by checking out commit 98b8f1d and running ``make
signoff`` with an empty build folder.

13. Release 1.0
===============

Release 1.0 is commit 77d92d6, with the RTL frozen at 93d20fc. It is the
first release of the block at 1.0625 GHz, on the 8 um supply grid and its
bump array, with the abstract, timing models and SDCs committed in
``handoff/``. Its main figures are listed below (``runs/13_release.rst``),
and they equal those of run 11 on the same layout.

===================================  ===========================
Figure                               Runs 13 and 14
===================================  ===========================
Setup slack, func, SS                +15.1 ps
Hold slack, shift, FF                +10.7 ps
Power, TT, workload                  47.5 mW (SRAMs 16.9 mW)
Placed standard cells                47,308 (6,940.1 um2)
Static IR drop, VDD and VSS          0.70%
===================================  ===========================

It was signed off by the runs below.

===  ============================================  ========================================
Run  Command                                       Result
===  ============================================  ========================================
13   ``signoff run signoff/xei.toml --release``    SIGNOFF PASS, 31 checks passed
14   ``make signoff``, fresh clone                 SIGNOFF PASS, own checks passed, 24 min
===  ============================================  ========================================

CI (``.ci/run``) passed in a fresh clone of commit 77d92d6 in 12 minutes,
beside run 13. The IR drop was analysed with the bump array as stated only,
and run 15 measured it afterwards at all 25 positions of the array on the
grid. The release is rebuilt by checking out commit 77d92d6 and running
``make signoff`` with an empty build folder.

14. Surviving mutants
=====================

Three mutants of the sign-off mutant check survive the testbench in both
grades. Each changes an internal register only in a sequence that the
register file refuses, so no test at the ports can catch them. In the table
below, cycle t is the ``clk`` cycle in which a coefficient SRAM performs a
window read, the first cycle after the ``axi_clk`` edge that follows the
acceptance of the read. The register file takes the window data at the end
of cycle t+3. Cycle r is the cycle in which a replay reads a word, which
enters the output queue at the end of cycle r+2.

=====================================  ============================================  ==========================
Mutant                                 Sequence that would expose it                 Ruled out by
=====================================  ============================================  ==========================
``u_coef0.read_pending`` held at 1     A drain word of victim 0 written to           Specification 2.3, 4.1,
                                       ``u_coef0`` in cycle t or t+1 of a window     4.2, 5.1, Interface
                                       read of victim 0, or in cycle r of a          Specification 6.2, 6.4,
                                       replay of victim 0                            6.5, 6.6
``u_coef2.access`` held at 1 in the    A drain word of victim 2 written to           The same
read flag                              ``u_coef2`` in cycle t of a window read of
                                       victim 2
``take_start`` held at 1 in the logic  A drain step after a REPLAY accepted with     Specification 2.2, 4.1,
of ``shift``                           another CONFIG.shift, or after a core reset,  5.1, Interface
                                       with no START in between                      Specification 6.3, 6.4
=====================================  ============================================  ==========================

The SRAM wrapper loads its output register only in the cycle after a read.
The first mutant loads it in every cycle, and the second in every cycle after
one without a write. After a write the macro returns the old contents of the
written word, so both mutants can replace the read data with that word. The
first shows a different word at the end of cycle t+3 after a write in cycle t
or t+1, and in the queue after a write in cycle r. The second shows it only
after a write in cycle t itself, which takes the address of the window read
because the window has priority at the SRAM address.

A coefficient SRAM is written only by the seed streamer, with the normalized
words of a drain (Specification, sections 4.1 and 4.2). A drain happens only
in a pass of an identification, which the sequencer starts on a START
(section 5.1), and the first drain word comes after the 2,048 beats of the
live pass (section 2.3). A window read is served only while the block is
idle, and gets SLVERR while it is busy (Interface Specification, sections
6.2, 6.5 and 6.6). Busy lasts from the START until its last seed beat has
been taken (section 6.4), which is after the last word was written. A REPLAY
is refused while an identification runs, and a START while a replay runs
(section 6.4). The nearest legal case is a START accepted one ``axi_clk``
cycle after a window read (section 6.6), whose first drain word comes more
than 2,048 cycles after cycle t+3. The register file enforces these refusals
itself, so no sequence at the ports reaches the collision.

The third mutant loads the sequencer's ``shift`` from the latched command in
every idle cycle, instead of only when a START is taken. Its ``shift``
therefore differs after a REPLAY accepted with another CONFIG.shift, or after
a core reset, which leaves the latched command in the AXI domain unchanged.
The normalizer uses ``shift`` only on a drain step (Specification, sections
2.2 and 4.1). Every drain step belongs to an identification that began with a
START (section 5.1), and both designs load the same CONFIG.shift in the cycle
in which the sequencer takes it (Interface Specification, sections 6.3 and
6.4). A REPLAY sends the stored words without the normalizer, and the
sequencer returns to idle only when the normalizer is empty, so no drain step
falls in an idle cycle.

This reading was tried in a side-by-side simulation that is not part of the
project. Each mutant, in a renamed copy of the RTL, ran beside the design on
the inputs of the eleven testbench runs and of the nearest legal sequences
(window reads as soon as busy falls, window reads on each edge of a START and
of a REPLAY of the same victim, and REPLAYs with another shift before a
START). The mutated registers differed in thousands of cycles, but no output
port differed in any cycle. Internal nets forced into the sequences of the
table made the ports differ. No proof of equivalence was run.

14.1 Outcome in release 1.9
---------------------------

Release 1.9 answered each survivor with a test or a proof from the reset.
A fourth survivor belongs to the list: in the configurations on the
sources of engineering change 2 and 3 (``xei_eco2``, ``xei_spare``,
``xei_eco3``, their 1.25 GHz twins, and the derivative), mutant 30 inverts
``!rst_n`` in ``busy | !rst_n``, the enable of the clock gate of cluster 1's
stall copy. It survived the ECO 2 and spare configurations of release 1.7
too, whose records did not list it. The outcome of each survivor is listed
below.

=======  ==============================================  ==================================================
Mutant   Change                                          Outcome
=======  ==============================================  ==================================================
7        ``u_coef0.read_pending`` held at 1              Caught by run ``coef_window`` of
                                                         ``tests/xei_mutant_tb.sv``, with every clock gate
                                                         opened for one edge
105      ``u_coef2.access`` held at 1 in the read flag   Caught by the same run
106      ``take_start`` held at 1 in the logic of        Survives: the sequential proof from the reset
         ``shift``                                       ends without a verdict
30       ``!rst_n`` inverted in the enable of the        Survives: the sequential proof from the reset
         stall copy's clock gate, cluster 1              ends without a verdict
=======  ==============================================  ==================================================

Mutants 7 and 105 change no output while ``scan_en`` is low. They differ at
the ports when the clock gates open outside an access: the RTL wires every
gate's test enable to ``scan_en``, and one edge of ``scan_en`` between the
SRAM read of a window access and its response clocks the macro without an
access, so that its data output is lost. The design's output register loads
only in the cycle after a read and keeps the word, while the mutated one
loads again and returns the lost output. Run ``coef_window`` identifies
victims 0 and 2, then reads two window words of each victim's buffer, once
plainly and once with the pulse on each of the eight edges after the read is
accepted, and checks every word. It holds the RTL to clock gating that only
saves power. In the netlist ``scan_en`` also shifts the scan flops, so the
run is a test of the RTL alone, and sign-off runs extra testbenches on the
RTL only. It is an extra testbench of every configuration, and the mutants
check of ECO 3 caught 29 of the 30 mutants drawn over all modules and 19 of
the 20 in control logic with it. At a release sign-off counts the design's
own testbench alone, which catches 28 of 30 and 18 of 20.

Mutants 106 and 30 were given to the equivalence checker as the mutated RTL
against the RTL, from the reset of both clock domains, with a relation
between the two designs' registers as its hints (``make mutant-proof``,
``tests/mutant_proofs``). For mutant 106 the relation is that both copies of
``shift`` agree in every state but IDLE, REPLAY and ABORT, and that a drain
step comes only in DRAIN. Its induction step was proved, but the checker
then searched for a pairing of its own and ended without a verdict after
12 minutes. For mutant 30 the relation is that both stall copies agree
unless neither ``run`` nor ``drain`` is high, with ``busy`` high outside
IDLE. The checker proved 23,215 of its 27,586 goals and ended without a
verdict. Runs with other modes, budgets and start values ended the same
way. Both remain survivors. ``make mutant-proof-fault`` gives the checker
mutant 9, which the testbench catches, and it answers not equivalent.

15. Open points of releases 1.5 to 1.9
======================================

The open points of the ECO and spare layouts and of the square derivative,
as the README of release 1.9 gave them, are listed below. They still hold.

* The spares of ``xei`` take 1.50% of its cell area, the least that the
  plan allows, because the floorplan check bounds its utilization at 57%
  and the spares bring it to 56.99%.
* ECO 2 would be 19 AO22x1 short of these spares in ``xei`` and 15 in
  ``xei_1250`` (Specification, section 14.5). The spares serve changes of
  the size of ECO 1 and smaller. ECO 3 took 11 and 14.
* The read data bits of ECO 3 are patched by a next state written by hand
  over nets of the layout (``flow/eco3_cones.v``), which the equivalence
  checker proves. In ``xei_1250`` the flag's old next state keeps its M5 to
  M7 wire, joined to its driver alone, because M6 and M7 are held.
* Sign-off's ``[frozen]`` checks of the spare layouts list the spare
  flip-flops as exceptions. Most clock gates already drive 16 flip-flops.
* The spare stage's detailed route moved the wires of 67 existing nets of
  ``xei`` and 135 of ``xei_1250``, on M1 to M7, to clear its markers.
* The 1.25 GHz grade starts placement at 55.18%, not the 54% for which the
  outline was sized, and is placed at 57.47%. Its checks record both and
  bound them at 57% and 60% (Specification, section 7.1, and Design Review
  Record, R29). With the spares it stands at 59.91%.
* ``clk`` skew at SS is 74.8 ps in the 1.25 GHz grade and 72.6 ps in the
  1.0625 GHz grade, against 80 ps, because the SRAMs are counted and clocked
  ahead of the mean. Little room is left for a change of the tree.
* The accumulate loop (+19.5 ps) and the lane product (+22.8 ps) are the
  worst setup paths of the 1.25 GHz grade in sign-off and limit its period.
  No shorter period was tried.
* Mutants 106 (every configuration) and 30 (sources of ECO 2 and 3, and the
  derivative) survive. The equivalence checker gave no verdict on them from
  the reset. Mutants 7 and 105 are caught only by an extra testbench of the
  RTL that opens the clock gates through ``scan_en`` (section 14.1).
* Sign-off's ``rtl`` check is not a full proof of the RTL against the
  synthesized netlist. In each grade 1,361 of the registers' next states,
  most of them lane product bits, are left undecided and rest on random
  cycles. They are covered by the full proof of each placed netlist against
  the RTL (``make equiv``, in CI for both grades, and ``make ECO=spare
  equiv`` on each spare layout), by sign-off's ``equiv`` proof of the
  synthesized netlist against the final one, and by gate-level simulation
  of every testbench run on both netlists from four start states.
* Every figure that touches an SRAM rests on its typical-only view and is an
  estimate. Sign-off's power counts each SRAM at its typical Liberty power
  plus the allowance of the specification for IR drop (1.8 mW, or 2.12 mW in
  the 1.25 GHz grade). ``make power-srams`` gives the Liberty part alone
  (Integration Notes, section 4).
* The worst static IR drop of both grades sits where a clock leaf buffer
  stands at the end of a row beside an SRAM halo, fed from one side
  (``runs/46_ir_rise.rst``). Bump arrays off the 8 um grid were not
  analysed.
* Scan patterns must be made from the netlist of the release and grade that
  they test, because each layout orders its chains by clock arrival.
* ECO 1 copies 32 cells for the read path of STATUS bit 5, where a few
  would do, because synthesis of the patched RTL builds the AXI read
  multiplexer in other gates than release 1.4 (R34).
* The alias of -32,769 far below the range is tested at shifts 2 and 9: at
  shift 14 no capture reaches below -65,536 after the shift. The planted
  fault of ECO 2's own proof reads the flag inverted, since a copy with
  release 1.5's flag left the proof undecided after 12 minutes (R46).
* CI runs the design and testbench checks of ECO 3 in both grades. Those
  of ECO 1 and 2, and the spare and ECO 3 layouts, which start from routed
  layouts, run only in ``make signoff``.
* The derivative's die is one site (0.054 um) wider than tall. An exact
  square of 140.4 um would leave about 4 um2 of cells under the final
  utilization bound of 57% (R66). The derivative stands 0.10 points under it,
  so a change of its layout has little room.
* The derivative's IR drop at other positions of the bump array, its power
  by unit and its hold cells by class were not analysed.
