.. ============================================================================
.. specification.rst : Veszprem-XEI design specification
.. ============================================================================

=================================
Veszprem-XEI Design Specification
=================================

1. Design
=========

Veszprem-XEI identifies the echo response and the three near-end crosstalk
(NEXT) responses of one victim pair of a four-pair multi-gig copper PHY. During
link training it captures 2,048 symbol times. It then cross-correlates each
transmit pair's PAM16 symbols with the victim's 16-bit receive samples, 256
taps for each response, normalizes the sums to 16 bits, stores them and sends
them to the cancellers as seeds. The PHY has four ports with one instance
each.

The block is one flat level, ``xei``, in the ASAP7 kit at 1.0625 GHz (941 ps)
at the SS corner (0.63 V, 100 C) with 5% on-chip variation. It holds eight
256 x 64 SRAMs. A second speed grade, ``xei_1250``, runs the same RTL at
1.25 GHz (800 ps) in the same outline with the same pins (section 6.1), and
a derivative, ``xei_square``, runs the RTL of release 1.8 at 1.0625 GHz in a
square outline of the same area (section 16). A second derivative,
``xei_w128``, holds the same function in four 256 x 128 SRAMs in the
outline and pins of the 1.0625 GHz grade (section 17). Its ports, registers and the outcome of every conflict are
given in the interface specification. This document gives the function, the
internal pipeline and the physical plan.

2. Function
===========

2.1 Arithmetic
--------------

Code k (0 to 15) of a transmit pair stands for the line level 2k-15, so levels
run from -15 to +15 in odd steps. The coefficient for victim v, disturber pair
d and tap t is

.. code-block:: text

   c[v][d][t] = sum over n = t .. 2047 of level(x_d[n-t]) * r_v[n]

where x_d[n] is pair d's code and r_v[n] the victim's sample at symbol time n.
Symbols before the capture start count as zero. Response r of victim v uses
disturber pair d = (v + r) mod 4, so response 0 is the echo.

The widths follow from the extremes below.

=====================  ===========================  ============
Quantity               Extreme                      Width
=====================  ===========================  ============
Level                  +-15                         5 bits
Product                15 x -32,768 = -491,520      20 bits
Sum of 2,048 products  2,048 x 491,520 = 1.007e9    31 bits
Accumulator            below 2^31 = 2.147e9         32 bits
=====================  ===========================  ============

2.2 Normalizer
--------------

Each sum s is shifted right by CONFIG.shift (0 to 15), rounded half away from
zero and saturated to 16 bits:

.. code-block:: text

   y = s                         for shift = 0
   h = 2^(shift-1)               for shift > 0
   y = (s + h) >> shift          for s >= 0
   y = (s + h - 1) >> shift      for s < 0   (arithmetic shift)
   out = min(max(y, -32768), 32767)

Worked extremes are listed below.

=================  =====  ========  ==============================
s                  shift  out       Note
=================  =====  ========  ==============================
5                  1      3         2.5 rounds up
-5                 1      -3        -2.5 rounds down
-3                 2      -1        -0.75
1,006,632,960      15     30,720    largest sum, no saturation
1,006,632,960      14     32,767    saturates high
-1,006,632,960     14     -32,768   saturates low
-32,768            0      -32,768   passes unchanged
32,768             0      32,767    saturates high
-1                 15     0         -0.00003 rounds to zero
-16,384            15     -1        -0.5 rounds away from zero
=================  =====  ========  ==============================

From release 1.5 the normalizer also tells the sequencer when a word that
leaves its second stage holds a clipped coefficient, and the sequencer keeps
that as ``STATUS.saturated`` (Interface Specification, section 6.7, and
section 12). Release 1.6 makes the normalizer's test exact at -32,769
(section 13).

2.3 Passes
----------

LANES correlator lanes work in parallel. A pass computes LANES consecutive
taps b to b+LANES-1 of one response, b a multiple of LANES. A response takes
ceil(256/LANES) passes, so LANES of 64 to 80 give four passes a response, 16 a
victim and 64 for an identification of all four victims, with four captures.
Fewer than 64 lanes would need 80 passes or more. LANES is 80 (section 2.4), so
pass q (0 to 15) of a victim covers response q div 4 and base b = 80 (q mod 4).
In pass 3 of a response (b = 240), lanes 16 to 79 would compute taps 256
to 319. They do not accumulate but still drain, because the drain shifts through
them, and their words are dropped before the SRAM write and the link.

Pass 0 of each victim is the live pass. It runs on the capture stream while
the capture writer fills the transmit and receive SRAMs. Passes 1 to 15 are
stored passes and read the SRAMs, which are then only read, so no SRAM is read
and written in the same cycle. A stored pass streams samples n = b to 2,047
against transmit symbols 0 to 2,047-b, so the transmit address starts at zero
and never wraps. The live pass streams n = 0 to 2,047.

2.4 Lane count
--------------

The lane count was chosen from trial runs of synthesis and placement at each
accepted size, with the rule that the placed cell count should come nearest
to the planned 50,000. The placed count excludes taps and the clock tree. The
figures are listed below.

=====  ==============  =====  ==============  ============
LANES  Synthesis       Flops  Placed          Final (est.)
=====  ==============  =====  ==============  ============
64     33,249          5,588  34,857          39,646
72     36,339          6,066  38,066          about 43,000
80     40,752          6,544  42,620          about 48,000
=====  ==============  =====  ==============  ============

The final count at 64 lanes is the routed figure, and the others add the same
5,000 cells of clock tree and hold repair. LANES was set by this sizing rule
alone, not by throughput.

The lanes beyond 64 gain no throughput. Any LANES from 64 to 85 needs four
passes a response, so an identification takes 64 passes at 80 lanes as it
would at 64. In the fourth pass of every response, lanes 16 to 79 would
compute taps 256 to 319, which are dropped, so 64 of the 320 lane passes of a
response do no useful work. With 80 lanes the drain takes 20 cycles instead of
16, and each pass takes four cycles more. Two of the ten lane clusters hold
about 1,030 um2 of the 6,907 um2 of placed cells (section 7.4), so about 15%
of the cell area buys no throughput over a 64-lane block.

In release 1.0 those lanes still loaded the broadcast sample, formed products
and shifted their delay stages in the fourth pass, although their sums took
no clock. Clusters 2 to 9 then drew 16.6 mW during that pass, 3.8 mW of the
block's 47.5 mW averaged over the workload. Since release 1.1 a cluster whose
taps all lie beyond 255 takes no clock while its pass streams (section 3.3).
The same clusters draw 0.5 mW in the fourth pass, and the block 43.5 mW
(section 9.3).

2.5 Memories
------------

The eight SRAMs are 1RW, 256 words of 64 bits. Their contents are listed
below.

===============  ======================================  ==============================
Instance         Contents                                Word w, bits 16j+15:16j
===============  ======================================  ==============================
``u_tx0/1``      transmit codes, symbols 0-1,023 and     symbol 4w+j (+1,024 in
                 1,024-2,047                             ``u_tx1``), pair p in 4p+3:4p
``u_rx0/1``      victim samples, the same halves         sample 4w+j (+1,024)
``u_coef0-3``    coefficients of victim 0 to 3           response w div 64, tap
                                                         4 (w mod 64) + j
===============  ======================================  ==============================

3. Pass pipeline
================

3.1 Stream
----------

The pipeline of a stored pass is listed below, one row a cycle. The path from
the receive read address to the accumulator update is six cycles, within the
seven that the architecture allows. Both speed grades have this pipeline.

=====  ==============================================  =========================================
Cycle  Receive path                                    Transmit path
=====  ==============================================  =========================================
1      address register, SRAM read                     same, word (n-b)/4
2      SRAM output register in the wrapper             same
3      4:1 select of the sample to the broadcast root  4:1 select of pair d's code to the
                                                       delay-line head
4      root to the sample copy of every lane cluster   head into stage 0, every stage shifts
5      product register in every lane
6      accumulator update
=====  ==============================================  =========================================

Each SRAM word holds four symbol times, so the address registers advance every
fourth stream step and the SRAM is read once in four cycles. In the live pass
the capture input register and the second capture register take the place of
cycles 1 and 2 with the same depth, so lane taps line up with the delay line
in both kinds of pass.

At stream step k the root holds r[b+k] and the head x[k]. Stage i then holds
x[k-i], so lane i adds x[k-i] r[b+k] and computes tap b+i. Every delay stage
carries a symbol-valid bit, cleared at pass start. While it is clear the
lane's product is zero, which gives the zero symbols before the capture start.
After the last sample the root loads zero with its valid bit clear, so the
flush adds nothing.

3.2 Stall
---------

The stall freezes the pipeline from the broadcast root and the delay-line head
onward: the root, the head, the sample copies, the delay line, the product
registers and the accumulators. Every frozen stage holds for the same cycle,
so no bubble enters the pipeline and every product is added exactly once. The
capture input register and the second capture register are never frozen,
because the stream has no ready: a beat that arrives during a stall moves
into the second register and the root takes it when the stall ends.

The stall has two causes:

* a capture gap: the live pass has taken fewer than 2,048 beats and the
  capture input register holds no valid beat;
* backpressure: a pass is draining and the output queue has no room for the
  words in flight (section 4.2).

After the 2,048th beat the live pass flushes unstalled. A stored pass never
stalls while it streams. The stall is computed one cycle ahead from registered
causes (the capture input register's valid bit and the queue's registered fill
level) and registered in one copy per lane cluster, one at the root and one
beside the delay-line head. The copies are kept through synthesis. Each copy
drives only the enables of nearby clock gates. The active flag of each
cluster (section 3.3) drives the same enables and sits beside them too.

The frozen flops per lane are the 4-bit code and its valid bit, the 20-bit
product and the 32-bit accumulator, 57 in all, so the registered stall reaches
LANES x 57 = 4,560 flops through at most 32 gate enables per cluster copy.

3.3 Fourth pass
---------------

In the fourth pass of a response (b = 240) the taps of clusters 2 to 9 all
lie beyond 255. Each cluster registers an active flag (``active_copy``) in
the clear cycle at the start of every pass. The sequencer gives it the
compare of the new pass base with the cluster's first tap, b + 8c < 256,
which is valid in that cycle because the base is registered on the edge that
raises ``clear``. The flag joins the cluster's shift enable:

.. code-block:: text

   shift_enable = clear | (run & !stall_copy & active_copy)
   sum_enable   = !stall_copy & ((run & product_valid) | drain)

The shift enable drives the clock gates of the cluster's sample copy, step
flags and product registers and of its group of delay-line stages. The
cycles of a pass are listed below for a cluster whose flag is clear.

===================  =========================================================
Cycle                Cluster with active_copy clear
===================  =========================================================
Clear (SETUP)        Every gate opens once: the flag loads, the valid bits,
                     ``product_valid`` and ``product_first`` clear
Stream and flush     No clock. Sample copy, products and delay stages hold,
                     so neither the product nor the sum adders toggle
Drain step           The accumulators shift, because the drain carries lanes
                     0 to 15 through the cluster to the east exit. Their own
                     words carry taps above 255 and are dropped
Next clear           The flag loads again for the next pass
===================  =========================================================

Because ``product_valid`` stays clear, such a cluster never accumulates, and
the sum enable needs no term of its own for it. Clusters 0 and 1 and every
cluster of the first three passes work as in section 3.1. The delay stages
that stay frozen feed only frozen lanes, since stage i feeds lane i and
stage i+1, and the frozen clusters are the last eight of the chain.

An ABORT leaves the flags as they are, and the clear cycle of the next pass
loads them again. A core reset holds ``clear`` high with the base at zero,
so every flag is set before the first pass. In scan shift ``scan_en`` opens
every gate and the flags are scan flops like the others. The first pass after
the reset that ends a test loads them again. The flag is registered next to
the cluster's gates like the stall copy, and the path from the sequencer's
base register to it is a full cycle that ends at a flop. An assertion in
``xei`` checks, from the pass number alone, that no cluster whose taps lie
beyond 255 takes the shift clock while its pass streams.

4. Drain and output
===================

4.1 Drain
---------

At the end of a pass the accumulators drain as a shift register toward the
east end of the array, four lanes a cycle, into the normalizer. Lanes
LANES-4 to LANES-1 leave first, so the beats of a pass come in descending tap
order. The drain takes LANES/4 = 20 cycles when not stalled. The next pass
starts its reads when the drain is done. An accumulator is cleared in the
first stream cycle of the next pass.

The normalizer handles four sums a cycle in two pipeline stages. It and the
streamer's input register carry valid bits and stall with the drain, and the
normalizer loads only on a drain cycle that is not stalled.

4.2 Output queue
----------------

The seed streamer writes each normalized word into the victim's coefficient
SRAM and pushes it into the output queue, whose head drives the seed link.
The queue's depth and stall threshold follow from the loop latency, derived in
section 4.3.

4.3 Queue depth
---------------

A drain step in cycle t puts a word on the east exit of the array. The
normalizer registers it at the end of cycles t and t+1, and the word enters
the queue at the end of cycle t+2, so the queue count shows it from cycle
t+3. The stall is computed from the count and registered before it reaches
the drain, so a count seen in cycle k stops the drain step of cycle k+1.

The loop latency is listed below, from the drain step to the drain step that
a full queue can still stop.

=====================================================  ======
Step                                                   Cycles
=====================================================  ======
Normalizer stage 1 register                            1
Normalizer stage 2 register                            1
Queue write                                            1
Stall register in the sequencer and in every cluster   1
=====================================================  ======

With the seed link taking a beat every cycle, a word is popped in the cycle
after its push, so the count stays at one during a drain. A threshold of two
therefore never stalls a drain at full rate. When ``seed_ready`` falls, the
count reaches the threshold while three words are still in the normalizer
and the queue input, and the registered stall lets no further step through.
The depth is the threshold plus those three words:

===============  =====  ======================================
Item             Value  Reason
===============  =====  ======================================
Threshold        2      above the count of one at full rate
Words in flight  3      drain steps t-2 to t, not yet counted
Depth            5      threshold plus words in flight
===============  =====  ======================================

From an empty queue with no beat taken, drain steps 0 to 4 pass and step 5
is stalled, which fills the five entries exactly. A replay issues a read only
while the count and the reads in flight are below the depth. An assertion in
``xei_seed_streamer`` fails on a push into a full queue.

5. Control
==========

5.1 Sequencer
-------------

The pass sequencer takes commands from the AXI register file, latches CONFIG
at acceptance, arms the capture, runs the passes in order, starts each drain,
loops over the victims, and handles abort. It gives each lane cluster the
compare of the pass base with the cluster's first tap, which the cluster
registers in the clear cycle (section 3.3). Its status and counters are read
through the register file.

5.2 Resets
----------

Each clock domain has its own reset, asserted asynchronously at its pin and
released through a two-stage synchronizer (``xei_reset_sync``). Control
flops use a synchronous reset from the synchronizer output, because no ASAP7
scan flop has an asynchronous reset. The core reset reaches the AXI side
through a two-stage synchronizer on ``axi_clk`` (``xei_synchronizer``) that
samples the core's synchronizer output, so it arrives at an ``axi_clk`` edge
and is never missed, since that output stays low over at least three ``clk``
edges when ``rst_n`` is low for one cycle. The core's own synchronizer
(``xei_reset_sync_held``) releases only when the AXI side has, so a command
that the AXI side took before its readies fell finds the core in reset. The
divider sets the phase of ``axi_clk`` only while the synchronizer outputs of
both resets on ``clk`` are low, as at power-up. It then passes every edge of
``clk``, so that the AXI side takes the core reset before the core leaves it.
The AXI side's own synchronizer (``xei_reset_sync_gated``) releases only when
the synchronizer of ``axi_rst_n`` on ``clk`` has, so the AXI side is in reset
whenever the divider can still see both resets and set the phase, even when
the two synchronizers take a release on different edges. Data registers that a valid bit
qualifies carry no reset: the capture registers, the root sample, lane
products and accumulators, delay-line codes, the SRAM output registers, the
normalizer data, the queue entries and ``seed_data``. The tag fields of the
seed link (``seed_last``, ``seed_pair``, ``seed_resp`` and ``seed_tap``) are
reset, so that no control output is unknown after reset. The effect of each reset alone is
given in the interface specification, section 3.2.

5.3 Clock domain boundary
-------------------------

``axi_clk`` is ``clk`` divided by two, so paths between the domains are timed
as single-cycle paths of ``clk`` and need no synchronizer. A signal from the
AXI register file is held for two core cycles, so the core takes it only in
the cycle marked by the divider's phase, once. A pulse from the core to the
register file is issued in that same cycle, so exactly one ``axi_clk`` edge
sees it.

5.4 AXI slave
-------------

The AXI register file answers the AXI4-Lite port with no combinational path
from an input to an output, as the AMBA AXI protocol specification requires
of a slave (section A3.1.1). Its ready outputs are registers, each ANDed with
the output of the AXI reset synchronizer, with the core reset as the
synchronizer on ``axi_clk`` gives it and with ``axi_divided``, so that no
transfer is taken while either domain is in reset or on an ``axi_clk`` edge
one ``clk`` cycle after the one before it. The AXI reset is the only input that reaches a
ready without an ``axi_clk`` edge, and it only lowers it. The core reset
lowers the readies at the second ``axi_clk`` edge after ``rst_n`` falls, where
the master sees them fall too.

The readies are high while the slave is idle, and the write address and the
write data are taken apart. The channel that arrives first is held in the
register file, as a decoded address (CONFIG or COMMAND) or as the data bits
and strobes that the register map uses, and the write takes effect on the
edge that takes the second channel. The next state of each ready is computed
from the valid inputs, the held channels and the response handshake. A ready
falls on the edge that takes its channel and rises in the cycle after the
write's response is taken. Every transfer is accepted and answered on the
same edges as in release 1.1 (Interface Specification, section 6.1). Only the
first channel of a split write is taken earlier, on its own first edge.
A write is accepted only on an edge that takes a channel, so that a state
with both channels held, which scan shift can leave, writes nothing and
clears in one cycle. Readies registered from
the valid inputs of the cycle before would have cost a wait state on every
write, and were not chosen for that reason. The held channel costs 15 flops.

6. Clocks and modes
===================

The clocks are listed below.

===========  ==================================  ========  ==========  ======
SDC name     Source                              Period    Insertion   Mode
===========  ==================================  ========  ==========  ======
``clk``      port ``clk``                        941 ps    350 ps max  func
``axi_clk``  clock gate of the divider, passing  1,882 ps  420 ps max  func
             every second edge of ``clk``
``clk``      port ``clk``                        5 ns      not judged  shift
===========  ==================================  ========  ==========  ======

Skew is at most 80 ps within each clock. ``axi_clk`` is the output of one
clock gate (``u_clock_divider.u_phase_gate``) whose enable is the divider's
phase register. It is high for half a ``clk`` period in every second cycle,
so the SDC defines it with edges 1, 2 and 5 of ``clk``. In scan mode the
gate's test enable is ``scan_mode``, so the gate passes every edge of ``clk``
and every scan flop shifts and captures on one clock through the same cells
as in functional mode. No lockup latch is needed, and the clock arrival at
the AXI registers is the same in every mode. The functional mode holds
``scan_mode`` and ``scan_en`` at 0 by case analysis. The shift mode holds
``scan_mode`` at 1 and leaves ``scan_en`` free, so that the capture cycle of
a scan test is timed for setup and hold with the shift paths. Scan replaces
every flop except the reset synchronizers with SDFH cells, which have only
QN, so the chains invert. There are eight chains, stitched by placement and
ordered again by clock arrival after the tree (section 8.1).

6.1 Speed grades
----------------

The block is built in two grades from the same RTL, pins and outline, so that
either fits the same place in the PHY. Each grade is synthesized for its own
clock, and the faster grade owes its speed to that alone: for 800 ps
synthesis builds faster adders in the lanes and takes more SLVT cells
(``runs/44_grade_1250_analysis.rst``). The grades differ in the figures
below. Uncertainty, OCV, the insertion and skew limits and the scan shift
clock of 5 ns are the same in both.

=========================  =================  =================
Figure                     ``xei``            ``xei_1250``
=========================  =================  =================
``clk`` period             941 ps             800 ps
``axi_clk`` period         1,882 ps           1,600 ps
Capture input delay        375 ps (40%)       320 ps (40%)
Seed link and other ports  470 ps (50%)       400 ps (50%)
AXI4-Lite ports            850 ps (45%)       720 ps (45%)
Reset bound                941 ps             800 ps
SRAM power for IR drop     1.8 mW each        2.12 mW each
Synthesized cells          41,178, 5,922 um2  42,617, 6,028 um2
Design file                ``design.json``    ``design_1250.json``
Sign-off configuration     ``xei.toml``       ``xei_1250.toml``
Build                      ``make``           ``make GRADE=xei_1250``
=========================  =================  =================

The SDCs take the grade from ``XEI_GRADE``, which the build and the sign-off
configuration of the faster grade set to 1250. Each grade builds in a folder
of its own (``build/flow`` and ``build/flow_1250``).

7. Floorplan
============

7.1 Outline
-----------

The core was sized from the synthesized netlist of the RTL freeze by
``flow/floorplan.py`` for a starting utilization of 54% and a width 1.4 times
the height, and the grade's design file has given it since. Utilization is
counted over the area where cells can be placed: the standard cells, the area
that the scan flops add when they replace plain flops, and the taps, over the
core less the SRAMs and their 2 um halos. The SRAMs themselves are not
counted, so the figure is the density that the placer starts from. The
figures of the 80-lane design are listed below, those of the cells for the
sources of engineering change 5 (run 156).

===========================  ===========================
Item                         Value
===========================  ===========================
Standard cells (synthesis)   5,928.8 um2
Scan flop swap               475.0 um2
Taps (estimate)              51.0 um2
SRAMs, eight                 5,617.9 um2
SRAM halos                   1,493.9 um2
Free area                    11,935.0 um2
Core                         163.296 x 116.640 um
Core area                    19,046.8 um2
Die (2.16 um margin)         167.616 x 120.960 um
Die area                     20,274.8 um2
===========================  ===========================

The core height is a multiple of the 0.27 um row and the width a multiple of
0.432 um, the common grid of the site and the SRAM pin tracks.

The 1.25 GHz grade takes this outline as given (``floorplan.py --core``). Its
netlist has 101 um2 more standard cells, so it starts placement at 54.91%
(run 157). The outline is frozen, so its utilization
is recorded and bounded rather than held to 54%: the start may reach 57%,
the placed bound of the sized grade, and the placed design 60%, with the same
3 points for placement buffers. The floorplan check holds the die and every
pin of both grades to the released abstract of the 1.0625 GHz grade.

7.2 SRAM groups
---------------

The data flows from west to east, and the SRAMs stand in two groups of two
columns, each group centred on the core height. The transmit and receive SRAMs
are flush with the west core edge, mirrored (MY) so that their pins on M4 face
east toward the capture writer and the read pipeline. The coefficient SRAMs
are flush with the east core edge, as drawn (R0), with their pins facing west
toward the seed streamer. A 10 um channel between the two columns of a group
is blocked for cells, so that the outer column's pins can be reached past the
inner column. The two SRAMs of a column are 2.16 um apart.

7.3 Pins
--------

The pins are placed by edge and layer as listed below. Each group is centred on
its edge with a pitch of several tracks.

=================================================  =====  =====  ======
Ports                                              Edge   Layer  Tracks
=================================================  =====  =====  ======
``cap_valid``, ``cap_tx``, ``cap_rx``              west   M6     8
``seed_*``                                         east   M6     8
``s_axi_*``, ``axi_rst_n``, ``axi_phase``          north  M5     10
``clk``, 4 um from the southwest corner            south  M7     1
``rst_n``, ``scan_en``, ``scan_mode``, ``scan_*``  south  M5     spread
=================================================  =====  =====  ======

7.4 Placement
-------------

The placer is left free inside the core, apart from the SRAMs and the blocked
channels, and the units land as shown in ``doc/xei_units.png``. The picture
is drawn from the final DEF by ``make unit-image`` (``scripts/unit_image.py``),
with each unit's cells coloured, the SRAMs outlined and a 50 um scale. Cells
that synthesis named only by number join the unit of the registers they
drive. The placement of the release 1.3 layout (run 38) is listed below
(centroids in um from the die origin).

=========================  ========  ========  ===============
Unit                       Cells     Area um2  Centroid x, y
=========================  ========  ========  ===============
Capture writer             638       128.6     48.4, 60.4
Delay line head            103       14.9      52.6, 72.2
Lane clusters 0 to 9       3,371 to  509.5 to  see the picture
                           3,429     517.3
Normalizer                 1,023     146.1     112.1, 38.2
Seed streamer              1,900     313.8     132.0, 86.2
Pass sequencer             1,021     145.9     93.1, 57.1
AXI register file          603       85.6      103.8, 73.3
=========================  ========  ========  ===============

The transmit and receive SRAMs are flush with the west edge, with the capture
writer and the delay-line head on their core side, and the coefficient SRAMs
are flush with the east edge, with the seed streamer and the normalizer
against their west face. The data thus flows west to east as planned. The ten
clusters are not placed as a straight serpentine of columns. The chain runs
from cluster 0 in the northwest east along the north edge to cluster 2, down
through the core centre by clusters 3 to 6, and east along the south edge
from cluster 7 in the southwest through clusters 8 and 9. Each cluster's
delay-line stage sits inside it. The pass sequencer and the AXI register file
are placed near the core centre, about 45 um below the north edge that holds
the AXI pins, rather than in a strip under that edge. These paths and the AXI
port paths meet their budgets in run 39 (sections 8 and 10, and
``runs/32_hold_fixes.rst``). Release 1.3 places the cells as release 1.2
did, since its changes begin at the clock tree. The layout of release 1.1
(run 18) placed the chain around the core centre from the northeast instead.

8. Clock tree
=============

The clock enters at the southwest corner. The tree builder starts at ``clk``
with a BUFx16f root and BUFx12f buffers and builds through every clock gate,
so that every gated net gets its own subtree balanced against the free
branches, with skew bounded at 50 ps. Every register group in and around the
lane array sits behind one clock gate level, and no gate drives more than 16
flops. The clock gate of ``u_clock_divider`` is a sink of the ``clk`` tree like
the others, and the AXI registers are the leaves of its subtree. The gating
of the fourth pass (section 3.3) adds no clock gate and no gate level. It
enters the enables of the cluster and delay-line gates that the stall already
drives, and the flag gate of a cluster clocks five flops instead of four.

The SRAM clock pins would get a macro tree of their own, clocked well before
the registers. They are taken off before the tree is built and hung on their
wrapper gates after it, with each gate moved to the core side of its group
level with its SRAM's clock pin and sized to ICGx5. The wire to the pin is
routed at double width and spacing. The four gates of each group are fed by
a BUFx12f of their own, placed among them and driven from the first branch
point of the tree, the net of the level-1 buffer near the core centre. After
the tree the SDC is read again, so that the port budgets count from the
clock arrival at the registers, and timing is repaired at the slow and fast
corners.

The SRAM branch sets the SRAMs against the registers that launch into them.
An SRAM input needs 50 ps of hold, and a launch register gives about 40 ps
at FF from its clock pin (clock to QN and the wire). With the 8 ps
uncertainty and 5% OCV on both clocks, the SRAM clock must arrive at least
about 20 ps before the launch register's at FF. The branch clocks the SRAMs
30 ps ahead of the mean register arrival at FF and 60 ps at SS, so the SRAM
inputs need almost no hold repair. The skew limit of 80 ps counts the SRAMs
among the registers, so the branch cannot start higher in the tree: at SS
the SRAMs arrive from 172 ps and the latest register at 245 ps (run 38).
Clocked from a leaf, as up to release 1.2, the SRAMs arrived 40 to 53 ps
after their launch registers at FF and took 1,338 hold buffers.

8.1 Scan chains and hold
------------------------

The eight chains are stitched after global placement, each in a stripe of
the core, and ordered again once the tree is built. Each chain keeps its
flops and takes them leaf net by leaf net from the latest clock arrival to
the earliest, so that no hop runs into a register clocked much later than
the one that launches it. A hop from QN to SI gives about 30 ps at FF, of
which the hold time and the uncertainty take 14 ps, so a hop may run into
a register clocked up to about 16 ps later. Leaves within 10 ps of arrival
at the slow corner (about 5 ps at FF) are therefore taken by position,
nearest first, and the last of them is walked back from the scan output.
The scan inputs drive the latest flops of their chains.

Hold is repaired to just under 0 ps at the tree and at global route, on
estimated wires, and closed in the routed ECO on extracted wires to 6 ps in
each mode, at the fast corner in a session that loads that corner alone
(setup at the slow corner in one of its own), since with both corners loaded
the session's hold figure was neither corner's (``runs/143_eco5.rst``). The ECO's
margin covers the largest difference between the
router's extraction and sign-off's at one endpoint, 5.0 ps at an output port
and 3.5 ps at registers. Up to release 1.2 the tree and global route
repaired to 15 ps and the ECO to 10 ps, and 3,101 of the 5,087 hold buffers
served no sign-off check.

9. Power
========

9.1 Grid layers
---------------

The grid runs from M1 and M2 rails to a mesh of M8 and M9, whose straps are the
block's supply pins. Every layer above M6 is joined only to its neighbours,
with vias at a wider cut pitch than the default, because the ASAP7 rules limit
the width of M6 and M7 landing pads and the spacing of V6 cuts. The layers
are listed below. The pitch is that of one rail.

=====  ==========  ========  ========  =======  ==========================
Layer  Direction   Width     Spacing   Pitch    Where
=====  ==========  ========  ========  =======  ==========================
M1     horizontal  0.018 um  rails              every row
M2     horizontal  0.018 um  rails              every row
M5     vertical    0.120 um  0.072 um  5.4 um   everywhere, and across
                                                every SRAM's M4 stripes
M6     horizontal  0.288 um  0.096 um  5.4 um   everywhere
M7     vertical    0.544 um  4.856 um  10.8 um  everywhere
M8     horizontal  1.600 um  2.400 um  8.0 um   everywhere
M9     vertical    2.400 um  1.600 um  8.0 um   everywhere
=====  ==========  ========  ========  =======  ==========================

The M8 and M9 straps stand on one grid over the whole block. Their centre
lines are at 4 um + 8k um (VSS) and 8 um + 8k um (VDD) from the die origin in
both x and y, so every crossing of two straps of one rail is a landing place
for a bump of that rail. The SRAM groups draw about twice the power density of
the lane array, and the uniform grid is denser over them than the grid of run
09, which had 2.4 um M9 straps at a 10 um pitch there and 1.6 um straps at a
20 um pitch elsewhere.

9.2 Supply bumps
----------------

The block is fed from the PHY's bump array, in which each rail has bumps at a
pitch of 40 um in x and in y, the pitch of the plan. VDD and VSS alternate in
a checkerboard, so the nearest bumps of the other rail are 28.3 um away on the
diagonal. The pad is taken as a 14 um square, half that spacing, which leaves
14 um between the pads of the two rails. The bump pitch is five strap pitches,
an odd number, so a VSS bump half a bump pitch from a VDD bump in x and y also
lands on a crossing of its own rail. The rule that the block is signed off
with is listed below.

==========================  ==========================================
Item                        Value
==========================  ==========================================
Bump pitch, each rail       40 um in x and in y
VDD bumps                   (24 + 40i, 24 + 40j) um from the die origin
VSS bumps                   (44 + 40i, 44 + 40j) um from the die origin
Pad                         14 x 14 um, centred on the bump
Landing                     crossing of an M9 and an M8 strap of the
                            bump's rail
Allowed shift of the array  any multiple of 8 um in x and in y
==========================  ==========================================

Each bump is modelled for sign-off as feed points on every M9 strap of its
rail whose centre line lies under its pad, 2 um apart along the strap, since
the pad joins M9 over its whole width and a single point would overstate the
drop in the thin M9 straps. Bumps whose pad only partly covers the block feed
the straps under the covered part. ``scripts/power_sources.py`` writes the
points from the final DEF and fails if a bump centre does not land on a
crossing of its rail.

9.3 Consumption
---------------

Sign-off computes the power at the typical corner from the activity of the
testbench's workload run, one response with the live pass and three stored
passes, then an ABORT. Its figure counts three parts: the standard cells with
their wires, the SRAMs by their typical Liberty view with the workload's
activity, and 1.8 mW more for each of the eight SRAMs, which the
specification adds for static IR drop. The IR drop of section 9.2 counts the
SRAMs the same way. ``make power-srams`` reports only the Liberty part of
each SRAM, 0.50 mW at most, which is not the SRAM part of sign-off's figure.
The parts are listed below for releases 1.0 (run 16), 1.1 (run 18), 1.2
(run 27) and 1.3 (run 39), and for the 1.25 GHz grade (run 47), whose
limits count each SRAM at 2.12 mW, the 1.8 mW scaled to its clock. Release
1.4 leaves the 1.0625 GHz grade as in release 1.3.

=========================================  ===========  ===========  ===========  ===========  ============
Part                                       Release 1.0  Release 1.1  Release 1.2  Release 1.3  ``xei_1250``
=========================================  ===========  ===========  ===========  ===========  ============
Standard cells                             30.51 mW     26.52 mW     27.10 mW     26.47 mW     31.71 mW
SRAMs, typical Liberty view                2.56 mW      2.56 mW      2.58 mW      2.47 mW      2.73 mW
SRAMs, 1.8 or 2.12 mW each                 14.40 mW     14.40 mW     14.40 mW     14.40 mW     16.96 mW
Sign-off figure                            47.47 mW     43.48 mW     44.08 mW     43.34 mW     51.40 mW
=========================================  ===========  ===========  ===========  ===========  ============

The workload's passes take 2,072 cycles at most in both grades, so a pass
of the 1.25 GHz grade lasts 1.66 us against 1.95 us. At the average power of
the workload a pass costs 85.2 nJ in the 1.25 GHz grade and 84.5 nJ in the
1.0625 GHz grade. The faster grade's standard cells draw 5.24 mW more, 0.6 mW
more than the clock ratio alone gives, for its 4.1% more cell area (6,924.5
against 6,648.5 um2 placed).

``make power-split`` (``scripts/power_split.py``) divides the figure among
the units, and runs sign-off's power check again for three windows of the
workload: the set-up and the first three passes, the fourth pass, and the
ABORT after it. Cells that synthesis named only by number join the units of
the registers they feed, and clock buffers form the clock tree. The main
groups are listed below, for the whole run and for the fourth pass. The
split was not made again for release 1.3.

=========================  =========  =========  =========  =========  =========  =========
Group                      Whole run  Whole run  Whole run  Pass 3     Pass 3     Pass 3
                           1.0        1.1        1.2        1.0        1.1        1.2
=========================  =========  =========  =========  =========  =========  =========
Lane clusters 0 and 1      5.33 mW    5.31 mW    5.37 mW    5.40 mW    5.38 mW    5.44 mW
Lane clusters 2 to 9       19.85 mW   16.47 mW   16.56 mW   15.33 mW   0.51 mW    0.56 mW
Delay line                 1.61 mW    1.38 mW    1.43 mW    1.64 mW    0.43 mW    0.42 mW
Clock tree                 2.13 mW    1.77 mW    2.13 mW    2.01 mW    1.65 mW    1.89 mW
Other logic                1.59 mW    1.60 mW    1.62 mW    1.40 mW    1.41 mW    1.40 mW
=========================  =========  =========  =========  =========  =========  =========

The lane array draws most of the standard cells' power, and the gating of
section 3.3 takes clusters 2 to 9 from 15.3 mW to 0.5 mW in the fourth pass,
which is 3.7 mW of the workload's average. The clock tree gives up 0.35 mW
more, because the gated branches stop. Release 1.2 draws 0.60 mW more than
release 1.1. Its AXI register file draws 0.06 mW as before, and the clock
tree, which reaches further in the layout of release 1.2, takes 0.36 mW of
the difference. Every SRAM figure rests on the
typical-only view and is an estimate.

10. Sizes and margins
=====================

The main budgets are listed below.

=============================  ====================================  ============
Budget                         Derivation                            Value
=============================  ====================================  ============
Register to register           941 ps less 28 ps of uncertainty      913 ps
Capture input to first flop    941 - 375 - 28 ps                     538 ps
Last flop to seed output       941 - 470 - 28 ps                     443 ps
AXI input to register          1,882 - 850 - 28 ps                   1,004 ps
Register to AXI output         1,882 - 850 - 28 ps                   1,004 ps
Static IR drop per rail        3% of 0.7 V at the typical corner     21 mV
Stall endpoints                LANES x 57                            4,560
Output queue                   threshold 2 plus 3 words in flight    5 entries
SRAM clock lead at FF          50 ps hold + 8 - 40 ps from a launch  20 ps or more
                               register, before OCV
Hold margin, routed ECO        largest extraction difference 5.0 ps  6 ps
Hold margin, tree and route    closed later in the routed ECO        -0.01 ps
=============================  ====================================  ============

The budgets of the 1.25 GHz grade are listed below. The others are as in
the 1.0625 GHz grade.

=============================  ====================================  ============
Budget                         Derivation                            Value
=============================  ====================================  ============
Register to register           800 ps less 28 ps of uncertainty      772 ps
Capture input to first flop    800 - 320 - 28 ps                     452 ps
Last flop to seed output       800 - 400 - 28 ps                     372 ps
AXI input to register          1,600 - 720 - 28 ps                   852 ps
Register to AXI output         1,600 - 720 - 28 ps                   852 ps
=============================  ====================================  ============

No AXI input reaches an AXI output within a cycle (section 5.4), so each
AXI path crosses one budget and keeps about a cycle of ``clk`` for its logic.
Up to release 1.1 the write readies followed both write valid inputs through
one gate, and that path kept 154 ps between two budgets.

11. RTL freeze
==============

The RTL is frozen at commit 93d20fc, with LANES at 80 and the outline of
section 7.1. From then on an RTL change needs a reason from a report, a review
finding or a failing test, and the outline is fixed.

Release 1.1 changes the RTL once after the freeze (commit 37f046d), for the
reason of section 2.4: the lanes whose taps are dropped in the fourth pass
drew 3.8 mW. The change is the active flag of section 3.3. It was reviewed
before it was written (Design Review Record, findings R16 to R18), and it
leaves the ports, the pass length, the outline and the clocks as they were.

Release 1.2 changes the RTL a second time (commit 2c61907), for the reasons of
finding R19: the timing views had combinational arcs from the write valids to
the write readies, against the rule of the AMBA AXI protocol specification
(section A3.1.1), and that path was the block's worst. The change is the AXI
slave of section 5.4. It was reviewed before it was written (findings R20 to
R23), and it keeps the ports, the register map, every acceptance and
response edge, the pass length, the outline and the clocks.

Release 1.3 changes no RTL. It repairs hold at its causes in the flow
(sections 8 and 8.1), after a review of the plan (findings R24 to R28).

Release 1.4 changes no RTL either. It adds the 1.25 GHz grade of section 6.1,
whose failing paths at 800 ps all closed once synthesis built the netlist for
that clock, after a review of the plan (findings R29 to R32). The synthesized
netlist of the 1.0625 GHz grade is that of release 1.3, byte for byte.

12. Engineering change 1
========================

12.1 Change
-----------

Release 1.5 adds ``STATUS.saturated`` (bit 5), so that firmware can see
whether its CONFIG.shift clipped coefficients (Interface Specification,
section 6.7). Release 1.4 is frozen, so the change is made as a functional
ECO on the routed database of each grade, and its RTL and testbench changes
are patches in ``eco/`` that the build applies to a copy of the frozen
sources. The RTL change is listed below.

=========================  ===================================================
Module                     Change
=========================  ===================================================
``xei_normalizer``         ``clipped``: the word in the second stage has a
                           coefficient above or below the range, or at 0x7FFF
                           with a rounding increment, gated by the stage's
                           valid bit
``xei_pass_sequencer``     ``saturated``: one flop, cleared by a core reset and
                           by a START or REPLAY that the core takes, else set
                           by ``clipped``
``xei_axi_regs``           STATUS bit 5 reads ``saturated``, masked like the
                           other core fields while a command is pending
``xei``                    the two new nets
=========================  ===================================================

The flag is a core-domain register read by the AXI register file like the
other status fields, over a single-cycle path of ``clk`` (section 5.3). The
register file shows a pending START or REPLAY with bit 5 low, and the core
clears the flop when it takes the command one ``axi_clk`` cycle later, so the
flag reads 0 from the edge that accepts the command.

12.2 ECO method
---------------

The ECO starts from the routed and filled database of release 1.4 of the
grade, which ``make`` rebuilds byte for byte, and runs as stages of a flow
variant of its own (``make eco``, or ``make GRADE=xei_1250 eco``):

1. The patched RTL is synthesized with the same synthesis script and
   constraints as the frozen netlist. This netlist is the ECO's reference.
2. The changed registers are the new ones and those whose input cone reads a
   new register. Their cones are copied from the new netlist into the
   database. A net of the cone is taken from the database instead where a
   database net computes the same function of the same registers and ports,
   proved over every value of at most 20 inputs, or its complement through one
   inverter. Register outputs and ports map by name.
3. Gates whose outputs load nothing after the reconnection are removed, one
   level after another.
4. The new register is a scan flop (SDFHx1). Its neighbour is the register
   of its module on the same clock that lies nearest to the centre of the
   start cells on its input cone. It takes the neighbour's leaf clock net and
   scan enable net, and enters the neighbour's chain right after it. So it is
   gated like its neighbours and no clock gate or tree cell is added.
5. The fill is taken out, each new cell is put at the centre of the cells on
   its nets, and the detailed placer legalizes the new cells while every start
   cell is held.
6. The nets of the new cells, the changed nets and the nets of removed gates
   lose their wires, and global and detailed routing complete them
   incrementally. The fill is put back.
7. Timing is repaired on extracted wires as the frozen flow repairs its routed
   database (shift mode, then functional mode, hold margin 6 ps). This step
   may resize a start cell in place, on any path below the margin.
8. The final report, the GDS and the views are written as for the frozen
   layout.

No tool computes the change from the RTL. The equivalence checker proves the
ECO's netlist equal to the patched RTL, and sign-off proves it against the
patched synthesized netlist and simulates the testbench on it. A register
whose function changed without reading a new register would fail both
proofs.

The sign-off configurations ``signoff/xei_eco1.toml`` and
``signoff/xei_1250_eco1.toml`` include the grade's limits unchanged, compare
the layout with its start (the ``[frozen]`` table keeps ports, placement,
pins, pin order, outline and clock tree), and bound ``cells_moved`` at 0 and
``cells_added`` at 60. The new register's clock sink and the removed gates
are the only exceptions, each listed by name.

13. Engineering change 2
========================

13.1 Change
-----------

Release 1.5 tested the range on the shifted sum before rounding, so it set
``STATUS.saturated`` for some coefficients of 0x8000 that need no clipping.
Release 1.6 sets the flag by the definition of the Interface Specification,
section 6.7, which also lists the cases at the edges of the range. The
coefficients, the set and clear edges of the flag, ABORT and the resets stay
as in release 1.5.

A stage-2 word of release 1.5 cannot tell the two cases apart. The sums
-131,073 and -393,217 at shift 2 leave the same quotient (0x7FFF), the same
increment (1), below set and above clear, although the first rounds to
-32,768 and the second to -98,304. So one more bit must cross the stage
register. No register is added: below the range the output is 0x8000
whatever the quotient, so bit 15 of the quotient is free there and carries
it. The change to ``xei_normalizer`` is listed below.

=========================  ===================================================
Signal                     Change
=========================  ===================================================
``far_below``              stage 1, each coefficient: the shifted sum lies
                           below -65,536 (a bit of 30:16+shift differs from
                           the sign)
``quotient`` bit 15        stage 1: the shifted sum's bit 15, or ``far_below``
``clip``                   stage 2: above the range, or below it unless
                           rounding carries 0x7FFF into bit 15 (-32,769
                           rounded up), or 0x7FFF rounded up without below
=========================  ===================================================

With ``far_below`` clear, a quotient of 0x7FFF below the range is exactly
-32,769, since the bits above it all equal the sign. Only the flag reads the
changed bit while the word is below the range, so every coefficient keeps
its value.

13.2 Reachable cases
--------------------

The cases that release 1.6 changes need a remainder of more than one half
below -32,768, so they exist from shift 2 on. At shifts 0 and 1 release 1.5
already gave the exact flag. The largest sum magnitude is 2,048 x 15 x 32,768
= 1,006,632,960 (section 2.1). At shift 14 the deepest edge case of the
Interface Specification's table, -32,768.75 x 16,384 = -536,883,200, lies
within it. At shift 15 the shallowest, -32,768 x 32,768 = -1,073,741,824,
lies beyond it, so 14 is the largest shift at which a 2,048-symbol capture
can test the edge. A shifted value that shares the low 16 bits of -32,769
but lies below -65,536 (the sum -393,217 at shift 2, which rounds to
-98,304) must still set the flag. Such values exist up to shift 13
(-98,305 x 8,192).

13.3 ECO method
---------------

Engineering change 2 starts from the routed database of engineering change
1 of the grade, which ``make`` rebuilds from the frozen base, and follows
the method of section 12.2 with the differences below.

1. Its RTL and testbench patches apply to the sources that engineering
   change 1 patched, in a copy of their own (``build/eco2``).
2. No register is added, so no register reads a new one. The registers
   whose next state changes are named instead: bit 15 of each coefficient's
   quotient and ``u_pass_sequencer.saturated``. Their cones are copied and
   matched as in section 12.2.
3. The gates that lay only in the old input cones of those registers are
   removed as dead, each once its last load is gone. Each net is queued once
   while gates are removed, since a gate can read one net on two pins.

The rebuild of engineering change 1 by these scripts equals that of release
1.5 byte for byte. The sign-off configurations ``signoff/xei_eco2.toml`` and
``signoff/xei_1250_eco2.toml`` include the grade's limits and feed points
unchanged, start their ``[frozen]`` comparison from the layout of
engineering change 1, and list only the removed gates as exceptions. They
bound ``cells_moved`` at 0 and ``cells_added`` at 60.

14. Spare cells
===============

Release 1.7 places groups of spare cells in the routed layout of engineering
change 2 of each grade, so that a late fix can be made in the metal and via
layers alone. The function, the netlist of every other cell and the sign-off
limits stay as in release 1.6. The spares are inserted by a stage of the
flow (``make spare``, or ``make GRADE=xei_1250 spare``) from the plan of this
section, which ``flow/spare_plan.py`` computes from the routed DEF of
engineering change 2 (``make spare-plan``).

14.1 Use
--------

A spare is used by a change of wires only. Each input that the fix needs
leaves its group's tie net and joins the nets of the new function, and the
spare's output, which no net reaches in this release, is routed to the new
loads. A load pin taken over by the spare leaves its old net. An unused input
of a used spare stays on the tie net if 0 leaves the function as wanted, or
moves to the group's TIEHI output, which has no load in this release, if it
needs 1 (the second input of a NAND2 used as an inverter).

A spare flip-flop takes its clock from the leaf net of a neighbouring
register of the same clock, its scan enable from that register's net, and
enters that register's chain, as the new register of engineering change 1
did (section 12.2). Most clock gates already drive 16 flip-flops (308 of the
395 gated leaf nets of the 1.0625 GHz grade), the most that section 8
allows, so a leaf with fewer is taken where the function allows. Otherwise
the change must show the slew and skew of the leaf with 17 loads at
sign-off.

Such a change is expected to touch M1 to M7 and the vias V1 to V6, since the
spares' pins are on M1 and the signals route on M2 to M7. It leaves unchanged
every layer below M1 (wells, diffusion, gates, implants and the local
interconnect and contacts of the cells), so that the base masks are reused,
and M8, M9, V7 and V8, which carry only the supply grid. Every cell keeps
its place, so the sign-off configuration of such a change keeps
``base_layers``.

14.2 Mix
--------

The mix is derived from the cells that engineering changes 1 and 2 added
(``make eco-cells``) and from the fixes that this design can be expected to
need. The two changes added 46 and 50 cells in the 1.0625 GHz grade and 39
and 49 in the 1.25 GHz grade. Reduced to simple functions they are AND and
OR trees of two to five inputs (AND2 to AND5, OR2 to OR5, and the AND-OR
forms AO21, AO32, AO221, AO332 and their OR-AND twins), 20 inverters in the
1.0625 GHz grade, four XOR2 gates of the flag's rounding carry, and one scan
flip-flop. ECO 2 copied four selection cones of eight-input AO332 gates, so
the two-way selection is the function that the reduced changes need most.
Late fixes of this block take the same forms: a decode term of an address or
state (an AND or NAND tree, and inverters), the next state of a register (a
two-way selection ahead of a flip-flop), an enable term (AND2 or OR2), an
inverted sense (an inverter or an XNOR2), and a new status bit (a flip-flop
and one more input of a read selection). The group is listed below.

================  ====================  =====  ==========================================
Function          Cell                  Count  Use
================  ====================  =====  ==========================================
Tie low           TIELOx1               1      drives every input of the group
Tie high          TIEHIx1               1      a constant 1 for an unused input
Inverter          INVx1                 2      inverted sense, decode terms
Buffer            BUFx2                 1      a longer wire or a larger load
NAND2, NOR2       NAND2x1, NOR2x1       1, 1   decode terms, any function
AND2, OR2         AND2x2, OR2x2         2, 2   enable terms, AND and OR trees
AOI21, OAI21      AOI21x1, OAI21x1      1, 1   set and clear terms of a next state
Two-way select    AO22x1                1      next state, a read selection
XOR2, XNOR2       XOR2x1, XNOR2x1       1, 1   compares, carries, inverted sense
Scan flip-flop    SDFHx1                1      a new register or status bit
================  ====================  =====  ==========================================

A group has 17 cells and 1.852 um2. The AOI and OAI gates take an AND or OR
of two inputs and a third. The cells are the smallest of each function that
synthesis may use: the barred ``xp`` and ``x1p`` sizes are left out, as in
the netlist. The scan flip-flop is the design's own, SDFHx1, with an output
QN. Wider terms (AND3, AO21, AO32) are built from two spares. The group is
kept this small because the amount of the 1.0625 GHz grade is bound by its
utilization (section 14.3). AND2 and OR2 come twice, because the replay of
section 14.5 builds both changes mostly from them. A spare is never swapped
for another size or flavour, since that would change the base layers.

All spares are LVT, the flavour of 90% of the cells. An idle spare only
leaks, and an SLVT spare leaks ten times as much as an LVT one (NAND2x1 at
TT, 10.1 nW against 1.0 nW) and counts against the 32% SLVT limit. A spare
used in a path of SLVT cells is slower than its neighbours, and the change
must show its timing at sign-off.

14.3 Amount and distribution
----------------------------

The core is divided into a grid of tiles. A late fix lies anywhere in the
core, so the pitch p is chosen so that four tiles' centres lie within the
20 um reach of section 14.5 from every interior point. The worst point lies
at (p/3, p/3) from a tile corner, 1.1785 p from the fourth nearest centre,
so p must not exceed 16.97 um. The core divides into 10 columns of 16.33 um
and 7 rows of 16.66 um, which puts the fourth centre at most 19.43 um away.
Nine columns (18.14 um) would put it 20.56 um away.

Every tile with a standard-cell region gets one group. That is 50 of the 70
tiles: the other 20 lie wholly over the SRAMs and their halos. The columns
beside the SRAM groups hold a strip 3.55 um wide between the halo and the
tile edge, and their groups stand in that strip. A group stands only on
sites that fill or decap cells hold in the routed layout, outside the SRAMs,
their 2 um halos and the blocked channels, and it may take free sites up to
2 um outside its tile.

The spares count against the floorplan check's bound on utilization (cells
and taps over the core less the SRAMs and their halos, section 7.1), which
is 57% in the 1.0625 GHz grade and 60% in the 1.25 GHz grade. ECO 2 of the
1.0625 GHz grade stands at 56.148%, so its spares may take 101.7 um2 at most,
1.53% of its placed cell area. The amount is therefore 1.50% in that grade
(54 groups) and 2.5% in the 1.25 GHz grade (94 groups), whose bound leaves
room. Fifty groups of one a tile take 92.6 um2, and the groups beyond them
go to the tiles by their logic area, the largest remainder first. A narrow
strip beside an SRAM halo takes no second group, which would stretch along
it. Utilization lies between 53% and 81% in every tile, close to 60% in
most, so a tile's logic area follows its standard-cell region. The figures
are listed below.

===================================  ==============  ==============
Figure                               ``xei``         ``xei_1250``
===================================  ==============  ==============
Placed cell area of ECO 2            6,657.4 um2     6,932.8 um2
Groups                               54              94
Tiles with two or three groups       4               40
Spare cells                          918             1,598
Spare area                           100.0 um2       174.1 um2
Share of the placed cell area        1.502%          2.511%
Cell area with the spares            6,757.4 um2     7,106.9 um2
Utilization of ECO 2                 56.148%         58.455%
Utilization with the spares          56.986%         59.914%
Bound of the floorplan check         57%             60%
===================================  ==============  ==============

The 1.0625 GHz grade sits 1.7 um2 under its bound, which the plan script
checks before it writes the plan. Its cell area stays within its goal of
7,019 um2. The spares only leak (1.0 nW for a NAND2x1 at TT), so power
changes by a few microwatts.

Four groups lie within 20 um of 72% of the standard-cell region of the
1.0625 GHz grade and of 96% of the 1.25 GHz grade's, and at least one group
of every point. Fewer lie in reach near the core edge and in the strips
below and above the SRAM groups, where a tile has one group in the
1.0625 GHz grade.

Within a group the cells are placed largest first, each on the free span
nearest the group's centre. The tiles are taken from the densest, so that
crowded tiles get the sites nearest their centres. In half of the groups
every cell lies within 1.5 um of the group's centre, and in every group
within 5.0 um. The farthest lie in the narrow strips beside the SRAM halos.

14.4 Connection and names
-------------------------

Every input of a spare, the flip-flop's clock, data, scan input and scan
enable included, is on its group's tie net, which the group's TIELOx1
drives. Every output of a spare is unconnected, the TIEHIx1's too. So no
spare is on a clock net or a scan chain, and the clock tree and the eight
chains stay as they are. A tie net has 33 input pins and no timing arc, and
the TIELOx1 has no capacitance limit in its Liberty view.

Spares are named ``spare_c<column>_r<row>_g<group>_<function>_<index>``,
with the tile's column (0 to 9, west to east) and row (0 to 6, south to
north), the group within the tile from 0, the function of the table in
section 14.2 in lower case (``nand2``, ``sdff``) and the index within the
group from 0. The tie net of a group is ``spare_c<column>_r<row>_g<group>_low``.
A change finds the spares of a tile by ``spare_c4_r3_*``, and those of one
function by ``spare_*_nand2_*``. Each such pattern selects one cell type.

14.5 Replay of engineering changes 1 and 2
------------------------------------------

Before any spare is placed, each of the two changes of each grade is made
again from the plan (``make spare-replay``, ``scripts/spare_replay.py``).
The cells that the change added are written as one module, each cell as the
function of its Liberty view, and synthesis builds it again with every cell
but the spare types barred. The new register of ECO 1 counts as one SDFHx1.
Two counts are set against the cells of each type that the rebuilt change
needs:

* pooled: the spares of the plan whose lower-left corner lies within 20 um
  of any site where the change placed a cell;
* matched: each rebuilt cell is put at the centre of the placed cells on
  its nets, as the ECO stage placed the change's own (section 12.2), and is
  matched to its own spare of its type within 20 um of that site, one spare
  to one cell.

A change could have been made in metal if every rebuilt cell is matched. The
counts of the 1.0625 GHz grade are listed below.

============  ======  ======  =======  ======  ======  =======
Spare type    ECO 1   ECO 1   ECO 1    ECO 2   ECO 2   ECO 2
              needed  pooled  matched  needed  pooled  matched
============  ======  ======  =======  ======  ======  =======
AND2x2        15      37      15       14      32      14
AO22x1        4       19      4        27      16      8
AOI21x1       7       18      7        12      16      12
BUFx2         0       18      0        0       16      0
INVx1         8       38      8        3       32      3
NAND2x1       3       19      3        3       16      3
NOR2x1        4       20      4        5       16      5
OAI21x1       8       18      8        3       16      3
OR2x2         14      37      14       14      32      14
SDFHx1        1       18      1        0       16      0
XNOR2x1       0       19      0        3       16      3
XOR2x1        0       19      0        1       16      1
Total         64      280     64       85      240     66
============  ======  ======  =======  ======  ======  =======

The counts of the 1.25 GHz grade are listed below.

============  ======  ======  =======  ======  ======  =======
Spare type    ECO 1   ECO 1   ECO 1    ECO 2   ECO 2   ECO 2
              needed  pooled  matched  needed  pooled  matched
============  ======  ======  =======  ======  ======  =======
AND2x2        12      61      12       18      60      18
AO22x1        4       30      4        30      31      15
AOI21x1       4       30      4        10      30      10
BUFx2         0       31      0        0       30      0
INVx1         7       61      7        3       59      3
NAND2x1       3       31      3        4       31      4
NOR2x1        5       30      5        6       30      6
OAI21x1       6       31      6        3       31      3
OR2x2         12      60      12       19      59      19
SDFHx1        1       30      1        0       30      0
XNOR2x1       0       30      0        0       31      0
XOR2x1        0       31      0        4       30      4
Total         54      456     54       97      452     82
============  ======  ======  =======  ======  ======  =======

ECO 1 could have been made in metal in both grades, with every cell matched
within 15 um. ECO 2 could not: it is short by 19 AO22x1 in the 1.0625 GHz
grade and by 15 in the 1.25 GHz grade, and would need spares up to 55 um and
35 um away. The cause is its form. It copied the four selection cones of
bit 15 of the quotient whole, 32 cells of eight-input AO332 and OR5 gates
close together in the normalizer, and their reduction needs 27 and 30
two-way selections there. One AO22x1 a group gives 16 within 20 um in the
1.0625 GHz grade, and the 57% bound of section 14.3 leaves no area for
more. A metal-only fix of that size is not planned for: the spares serve
changes of the size of ECO 1 and smaller.

The pooled count is the larger, since one spare counts for any number of
cells. The plan was changed twice on these counts before insertion. A group
with one AND2 and one OR2 left ECO 1 of the 1.0625 GHz grade two OR2x2
short, so the group holds two of each and one NAND2x1 fewer. A larger group
with AND3, OR3, AO21, OA21 and a second AO22 passed the pooled count of both
changes, but exceeded the utilization bound of the 1.0625 GHz grade.

The matched count rests on estimated sites. A cell whose only placed
neighbour is far off lands there, and several cells can share a site.
Routing room, timing and the wiring of a spare flip-flop to a clock leaf and
a chain are not judged, and each change is matched alone. Synthesis maps for
area and does not weigh the spares near each site, so a shortfall is no
proof that no other mapping fits.

14.6 Insertion stage
--------------------

The stage starts from the routed and filled database of engineering change 2
of the grade, which ``make`` rebuilds byte for byte, and runs in a flow
variant of its own (``base_spare``, ``g1250_spare``):

1. The fill and decap cells are taken out.
2. Each spare is created on its planned site, in the orientation of its row.
   The planned sites are free of every start cell, so nothing is legalized
   and no start cell moves.
3. Every input of each spare is joined to its group's tie net. Outputs stay
   unconnected.
4. Global and detailed routing run incrementally. The tie nets get their
   wires, and the detailed router moves the wires of some existing nets to
   clear its markers, on M1 to M7 only (67 nets in the 1.0625 GHz grade).
   The fill is put back.
5. The stage fails if a start cell moved, changed or vanished. The final
   report, DEF, GDS, netlist and parasitics are written as for the other
   levels, and the views by ``make ECO=spare views``.

No timing repair runs, since no start cell changes, and sign-off confirms
that the slack of every mode and corner is that of engineering change 2.
``make ECO=spare check-spares`` (``scripts/check_spares.py``) holds the
final netlist and DEF to the plan: every spare is on its planned site, each
input is on its group's tie net, which only the group's TIELOx1 drives,
every output is unconnected, and every other cell has the master and
connections that it had in engineering change 2, so that the clock tree and
the scan chains are unchanged.

The sign-off configurations ``signoff/xei_spare.toml`` and
``signoff/xei_1250_spare.toml`` include the grade's limits and feed points
unchanged, and compare the layout with engineering change 2. Their
``[frozen]`` table keeps ports, placement, pins, pin order, outline, clock
tree and logic, and the wires and vias of M8, M9, V7 and V8. The clock tree
and logic checks count every new flip-flop as a new clock sink and
register, although a spare flip-flop's clock is on its tie net, so the
spare flip-flops are listed as exceptions, one a group, and sign-off's
``cells_added`` counts the other spares. Sign-off's timing takes a register
clock pin on a tie net as tied, so the spare flip-flops leave no unclocked
pin. The configurations bound ``cells_moved``, ``cells_removed`` and
``cells_resized`` at 0 and ``cells_added`` at the plan's count of the
grade.

The project's checks of clocks, scan chains and hand-off SDCs list a
register whose clock pin is on a net driven by a tie cell apart, and fail
on every other register without a clock or outside a chain. A clock stopped
by the constraints or a cut clock net therefore still fails them.

14.7 Spares of each grade
-------------------------

The spares of each grade are listed below by type, as the plan places them.

============  =============  =============  =============  =============
Cell          ``xei``        ``xei``        ``xei_1250``   ``xei_1250``
              cells          um2            cells          um2
============  =============  =============  =============  =============
TIELOx1       54             2.36           94             4.11
TIEHIx1       54             2.36           94             4.11
INVx1         108            4.72           188            8.22
BUFx2         54             3.94           94             6.85
NAND2x1       54             4.72           94             8.22
NOR2x1        54             4.72           94             8.22
AND2x2        108            9.45           188            16.45
OR2x2         108            9.45           188            16.45
AOI21x1       54             6.30           94             10.96
OAI21x1       54             6.30           94             10.96
AO22x1        54             7.09           94             12.33
XOR2x1        54             9.45           94             16.45
XNOR2x1       54             9.45           94             16.45
SDFHx1        54             19.68          94             34.26
Total         918            99.99          1,598          174.04
============  =============  =============  =============  =============

15. Engineering change 3
========================

15.1 Change
-----------

Firmware re-seeds the cancellers with REPLAY after a retrain and reads
STATUS afterwards, so release 1.8 keeps ``STATUS.saturated`` through a
REPLAY. The flag is cleared only when the core takes a START, and by a core
reset, and is set as engineering change 2 defines it. The ID register's bits
7:0 become a revision field, which reads 0x02, so that firmware can tell the
changed die (ID 0x5845_4902) from earlier ones (Interface Specification,
sections 6.3, 6.6 and 6.7). The RTL change is listed below.

=========================  ===================================================
Module                     Change
=========================  ===================================================
``xei_pass_sequencer``     ``saturated`` is cleared by a START that the core
                           takes, no longer by a REPLAY
``xei_axi_regs``           ``ID`` is 0x5845_4902. While a START or REPLAY is
                           pending, STATUS bit 5 reads ``saturated`` if the
                           command is a REPLAY and 0 if it is a START
=========================  ===================================================

Without the second ``xei_axi_regs`` change, a STATUS read accepted on the
edge of a REPLAY write, or while the REPLAY waits for the core, would read
the flag as 0 and the next read as 1. The registers whose next state
changes are listed below. No register is added, so no spare flip-flop is
used, and the clock tree and the eight scan chains stay as they are.

========================================  ====================================================
Register                                  New next state
========================================  ====================================================
``u_pass_sequencer.saturated``            0 under core reset or when the core takes a START,
                                          else 1 if set or a coefficient clips
``u_axi_regs.s_axi_rdata[0]``             as before, but 0 when a read of ID (0x0000) is taken
``u_axi_regs.s_axi_rdata[1]``             as before, but 1 when a read of ID is taken
``u_axi_regs.s_axi_rdata[5]``             as before, or 1 when a read of STATUS (0x0010) is
                                          taken while a REPLAY is pending and the flag is set
========================================  ====================================================

15.2 Method
-----------

The change is made in the metal and via layers alone, on the spare layout of
each grade (section 14). No cell is added, moved, removed or resized, only
spares take the new logic, and a cell that the change leaves without a load
stays where it is. The cones are derived from the spare layout before it is
changed (``make ECO=eco3 spare-patch``, ``flow/spare_patch.py``):

1. The patched RTL is synthesized as for engineering changes 1 and 2.
2. The input cone of ``saturated`` is copied from that netlist as in section
   12.2. A net of the cone is taken from the layout where a layout net
   computes the same function or its complement, proved over every value of
   at most 20 inputs, or, over more inputs, found by 4,096 samples of the
   inputs and then proved by a solver (z3). Samples set the bits of one bus
   or register alike, so that decodes of all zeros and all ones are reached.
3. The read data bits are patched at their next state by
   ``flow/eco3_cones.v``, which keeps the old next state of each bit and adds
   the ID revision and the flag. Its kept wires (a taken read, the decodes of
   0x0000 and 0x0010, and a pending REPLAY) are taken from the layout in the
   same way. All four are found in both grades.
4. A layout net whose wiring uses M6 or M7 is never joined to a cone, since
   a new load would change its wiring on those layers. An equal net on lower
   layers, or the gates below it, is taken instead.
5. Synthesis builds what the layout lacks from the spare types alone
   (``tools/spare_cones.tcl``), and each cell is placed at the centre of the
   placed cells on its nets and given the nearest spare of its type, one
   spare to one cell (section 14.5).

The spares that each grade uses are listed below with the nets of their pins
and the distance from the spare to the farthest pin that its output drives.
Nets named ``eco3_*`` are new. In the 1.0625 GHz grade, ``_45433_`` is the
taken read, ``_45430_`` and ``_45422_`` the decodes of 0x0000 and 0x0010,
``_45406_`` the complement of a pending REPLAY, ``_45434_``, ``_45448_`` and
``eco1_net_1`` the old next states of read data bits 0, 1 and 5, and
``eco1_net_q0`` the flag's inverted output. ``_06186_`` and ``_08890_`` give
the clear, and ``_06193_`` and ``eco2_net_35`` the clip terms of engineering
change 2.

==========================  =======  ==============================================  ========
Spare                       Type     Pins                                            Loads
==========================  =======  ==============================================  ========
``spare_c5_r3_g0_and2_0``   AND2     A ``_45433_``, B ``_45430_``,                   12.5 um
                                     Y ``eco3_spare_net_1``
``spare_c6_r3_g0_inv_1``    INV      A ``eco3_spare_net_1``, Y ``eco3_spare_net_2``  0.3 um
``spare_c6_r3_g0_and2_0``   AND2     A ``_45434_``, B ``eco3_spare_net_2``,          8.1 um
                                     Y ``eco3_data_0_after``
``spare_c6_r3_g0_or2_0``    OR2      A ``eco3_spare_net_1``, B ``_45448_``,          7.3 um
                                     Y ``eco3_data_1_after``
``spare_c6_r3_g0_and2_1``   AND2     A ``_45422_``, B ``_45433_``,                   17.6 um
                                     Y ``eco3_spare_net_5``
``spare_c6_r3_g0_nor2_0``   NOR2     A ``_45406_``, B ``eco1_net_q0``,               17.1 um
                                     Y ``eco3_spare_net_6``
``spare_c6_r4_g0_aoi21_0``  AOI21    A1 ``eco3_spare_net_5``, A2                     17.0 um
                                     ``eco3_spare_net_6``, B ``eco1_net_1``,
                                     Y ``eco3_spare_net_7``
``spare_c6_r3_g0_inv_0``    INV      A ``eco3_spare_net_7``,                         4.7 um
                                     Y ``eco3_data_5_after``
``spare_c5_r3_g0_or2_1``    OR2      A ``_06186_``, B ``_08890_``,                   10.2 um
                                     Y ``eco3_spare_net_4``
``spare_c6_r3_g0_or2_1``    OR2      A ``eco2_net_35``, B ``_06193_``,               2.2 um
                                     Y ``eco3_spare_net_3``
``spare_c6_r3_g0_aoi21_0``  AOI21    A1 ``eco1_net_q0``, A2 ``eco3_spare_net_3``,    12.0 um
                                     B ``eco3_spare_net_4``, Y ``eco3_net_1``
==========================  =======  ==============================================  ========

In the 1.25 GHz grade, ``_47112_`` is the taken read, ``_47034_`` and
``_46999_`` the decodes of 0x0000 and 0x0010, ``_46981_`` a pending REPLAY,
``_47045_``, ``_47060_`` and ``eco1_net_1`` the old next states of read data
bits 0, 1 and 5, and ``eco1_net_q0`` the flag's inverted output. ``net2631``
and ``_08877_`` give the clear, and ``_06193_`` and ``eco2_net_36``,
``eco2_net_40``, ``eco2_net_44`` and ``eco2_net_48`` the clip terms. The
equal nets ``net2630`` and ``eco2_net_35``, which run on M6 and M7, are not
used.

==========================  =======  ==============================================  ========
Spare                       Type     Pins                                            Loads
==========================  =======  ==============================================  ========
``spare_c5_r4_g0_and2_1``   AND2     A ``_47112_``, B ``_47034_``,                   8.9 um
                                     Y ``eco3_spare_net_1``
``spare_c5_r4_g1_inv_0``    INV      A ``eco3_spare_net_1``, Y ``eco3_spare_net_2``  1.7 um
``spare_c5_r4_g1_and2_0``   AND2     A ``_47045_``, B ``eco3_spare_net_2``,          2.8 um
                                     Y ``eco3_data_0_after``
``spare_c5_r4_g1_or2_0``    OR2      A ``eco3_spare_net_1``, B ``_47060_``,          2.2 um
                                     Y ``eco3_data_1_after``
``spare_c5_r4_g0_and2_0``   AND2     A ``_46981_``, B ``_46999_``,                   6.8 um
                                     Y ``eco3_spare_net_8``
``spare_c5_r4_g1_nand2_0``  NAND2    A ``_47112_``, B ``eco3_spare_net_8``,          15.7 um
                                     Y ``eco3_spare_net_9``
``spare_c5_r4_g1_inv_1``    INV      A ``eco1_net_1``, Y ``eco3_spare_net_10``       17.6 um
``spare_c5_r3_g1_oai21_0``  OAI21    A1 ``eco1_net_q0``, A2 ``eco3_spare_net_9``,    18.1 um
                                     B ``eco3_spare_net_10``,
                                     Y ``eco3_data_5_after``
``spare_c6_r3_g1_and2_1``   AND2     A ``eco2_net_40``, B ``eco2_net_44``,           12.8 um
                                     Y ``eco3_spare_net_3``
``spare_c6_r2_g2_and2_0``   AND2     A ``eco2_net_36``, B ``eco3_spare_net_3``,      14.8 um
                                     Y ``eco3_spare_net_4``
``spare_c5_r3_g1_aoi21_0``  AOI21    A1 ``eco2_net_48``, A2 ``eco3_spare_net_4``,    2.0 um
                                     B ``_06193_``, Y ``eco3_spare_net_5``
``spare_c5_r3_g1_inv_1``    INV      A ``eco3_spare_net_5``, Y ``eco3_spare_net_6``  7.7 um
``spare_c5_r3_g0_aoi21_0``  AOI21    A1 ``eco1_net_q0``, A2 ``eco3_spare_net_6``,    0.4 um
                                     B ``_08877_``, Y ``eco3_spare_net_7``
``spare_c5_r3_g0_and2_0``   AND2     A ``eco3_spare_net_7``, B ``net2631``,          12.5 um
                                     Y ``eco3_net_1``
==========================  =======  ==============================================  ========

The 1.0625 GHz grade uses 11 spares (3 AND2, 3 OR2, 2 INV, 2 AOI21, 1 NOR2)
and the 1.25 GHz grade 14 (6 AND2, 3 INV, 2 AOI21, 1 OR2, 1 NAND2, 1 OAI21),
each within 11.3 um of the site estimated for it. No AO22, XOR2, XNOR2, BUF,
tie or flip-flop spare is used, and no input of a used spare is left over,
so no input moves to a TIEHI. The estimated sites rest on the placed cells
around them and do not judge routing room.

15.3 Nets and layers
--------------------

The nets that the change touches are the following:

* new nets: the spares' outputs, 11 in the 1.0625 GHz grade and 14 in the
  1.25 GHz grade, four of which drive the changed registers;
* layout nets that gain a spare input: 12 in the 1.0625 GHz grade and 15 in
  the 1.25 GHz grade, as the tables list;
* the old next states of the read data bits, which lose their register and
  gain a spare input;
* the old next state of the flag (``eco2_net_33`` in the 1.0625 GHz grade
  and ``eco2_net_32`` in the 1.25 GHz grade), which loses its only load,
  the driving gate staying in place;
* the tie nets of the groups whose spares are used, which lose those
  spares' inputs.

The change is routed on M1 to M5 with the vias V1 to V4. M6, M7, M8, M9 and
the vias V5 to V8 are held as in the spare layout, and so are the base
layers, since no cell moves. The masks that may change are therefore M1 to
M5 and V1 to V4. A held net keeps its wiring, and a net that loses a pin
keeps its wiring on the held layers. In the 1.25 GHz grade the old next
state of the flag runs on M6 and M7, so those pieces and their vias stay,
joined to the gate that drives them. Of its pieces below them that led to
the register, the M5 piece that lands the last V5 via stays, so that the
via keeps its landing, and the pieces from there down to the register are
taken out.

15.4 Stage
----------

The stage starts from the routed and filled database of the spare layout of
the grade, which ``make`` rebuilds byte for byte, and runs in a flow variant
of its own (``base_eco3``, ``g1250_eco3``):

1. Each used spare's inputs leave the group's tie net and join the nets of
   the patch, its output drives its new net, and the data input of each
   changed register moves to the output of its cone. The fill stays.
2. The held nets and the held pieces of the changed nets are written as
   fixed shapes in a scratch session from the DEF, and only the changed nets
   are routed there, on M1 to M5. Their new wiring is spliced back into the
   layout.
3. The stage fails if a cell moved, changed or vanished, if a wire of a net
   outside the patch changed, or if a shape on M6 to M9 or V5 to V8 changed.
   Timing may be repaired only by other spares and wiring.
4. The final report, DEF, GDS, netlist, parasitics and views are written as
   for the other levels.

``make ECO=eco3 check-spares`` holds the final netlist to the plan and the
patch: every used spare is connected as the patch gives it, every other spare
is still tied and unloaded, and every other cell has the connections of the
spare layout, but for the moved data inputs. The equivalence checker proves
each layout against the patched RTL (``make ECO=eco3 equiv``).

The sign-off configurations ``signoff/xei_eco3.toml`` and
``signoff/xei_1250_eco3.toml`` include the grade's limits and feed points
unchanged. Their ``[frozen]`` table starts from the spare layout's DEF and
keeps ports, base layers, pins, pin order, outline and clock tree, and the
wires and vias of M6 to M9 and V5 to V8. They bound ``cells_added``,
``cells_moved``, ``cells_removed`` and ``cells_resized`` at 0.

16. Square derivative
=====================

The derivative ``xei_square`` serves a PHY that stacks its four ports, so
that each port's identifier gets a square slot of the same area as the
rectangle's. It has the function of release 1.8, the RTL with engineering
changes 1, 2 and 3, synthesized afresh from that RTL, and the ports, clocks,
modes, port budgets and goals of the 1.0625 GHz grade. Its layout is new:
floorplan, pins, power grid, clock tree and spares are derived below for
the square from the same data flow, by the same scripts as the rectangle,
which take the outline and its numbers from the design file
``design_square.json`` (``make GRADE=xei_square``).

16.1 Outline
------------

The die must be as wide as it is tall, to within one step of the placement
grid, and no larger than the rectangle's die (20,275 um2). Starting
utilization, counted as in section 7.1 with the spares left out, must be
54%, and the floorplan check bounds it between 53.5% and 54.5%. The area to
be placed is that of the netlist of release 1.8, listed below.

=============================  ===============
Item                           Value
=============================  ===============
Standard cells (synthesis)     5,918.2 um2
Scan flop swap                 474.9 um2
Taps (estimate)                55.6 um2
Placed area at the start       6,448.7 um2
Free area for 54%              11,942 um2
SRAMs and halos                7,111.8 um2
Core area for 54%              19,054 um2
=============================  ===============

A square core of that area has sides of 138.03 um. The core width is a
multiple of 0.432 um and its origin lies on that grid, so that sites and
SRAM pins keep their tracks. The height and the origin in y are multiples
of the 0.27 um row. The die's width therefore lies on the 0.432 um grid and
its height on the 0.27 um grid, and the two can differ by a multiple of one
site (0.054 um). Under 20,275 um2 each side is at most 142.39 um. The
sides that lie on both grids are multiples of 2.16 um, and the largest such
square, 140.400 um, holds a core of 137.808 x 138.240 um with 22.4 um2 less
free area than the die taken here. Its layout would stand about 0.11 points
higher, with only about 4 um2 of cells left under the final bound of 57%
once the spares are in. The pairs closest to square above it are
142.128 x 142.020 um (two sites apart) and 141.696 x 141.750 um (one site
apart). The second is taken, which leaves about 17 um2 under the bound.

=============================  ====================================
Item                           Value
=============================  ====================================
Die                            141.696 x 141.750 um, 20,085.4 um2
Core                           138.240 x 137.970 um, 19,073.0 um2
Core origin                    (1.728, 1.890) um
Rows                           511 of 0.27 um, 2,560 sites wide
Free area                      11,961.2 um2
Starting utilization           53.9% (estimate of the floorplan
                               script), 53.5% to 54.5% allowed
Final utilization              57% at most, spares counted
=============================  ====================================

The margins of 1.728 um and 1.890 um are 0.432 um and one row narrower than
the rectangle's 2.16 um. ``make GRADE=xei_square check-utilization`` holds
the floorplan's start to 53.5% to 54.5% and the final layout, spares
counted, to 57%, both from the design file, and the floorplan check holds
the placed layout between 53.5% and 57%, the die area and the square. The power straps are given by their
die coordinates (section 16.4), so the grid keeps its bump landings.

16.2 SRAM groups
----------------

The data still flows west to east: the capture enters on the west edge and
the seeds leave on the east edge, so the groups keep the rectangle's plan
(section 7.2). The transmit and receive SRAMs stand flush with the west core
edge, mirrored so that their pins face the capture writer and the delay-line
head, and the coefficient SRAMs stand flush with the east edge, pins facing
the normalizer and the seed streamer. Each group is centred on the core
height, to the nearest step of the 2.16 um grid of the die, which keeps the
SRAM pins on M4 tracks. A 10 um channel between its columns is blocked for
cells, the SRAMs of a column stand 2.16 um apart, and each has a 2 um halo.

===========  ============  ===========  =========================
SRAM         Column        Orientation  Lower-left corner (um)
===========  ============  ===========  =========================
``u_rx1``    west, outer   MY           (1.728, 28.080)
``u_tx1``    west, outer   MY           (1.728, 72.240)
``u_rx0``    west, inner   MY           (28.448, 28.080)
``u_tx0``    west, inner   MY           (28.448, 72.240)
``u_coef1``  east, inner   R0           (96.528, 28.080)
``u_coef0``  east, inner   R0           (96.528, 72.240)
``u_coef3``  east, outer   R0           (123.248, 28.080)
``u_coef2``  east, outer   R0           (123.248, 72.240)
===========  ============  ===========  =========================

The channels run from (18.448, 28.080) to (28.448, 114.240) um in the west
group and from (113.248, 28.080) to (123.248, 114.240) um in the east group.

Between the groups the lane array gets a region 51.4 um wide over the full
core height, against 76.4 um by 116.6 um in the rectangle, and strips of
26.2 um below and 25.6 um above the groups span the whole core width. The
sequencer and the AXI register file are left to the placer, as in the
rectangle (section 7.4).

16.3 Pins
---------

The pins keep the edges, layers and pitches of section 7.3, and each group
is centred on its edge by ``flow/pins.tcl``, which reads the die from the
database. Each edge is 141.696 um (north and south) or 141.750 um (west and
east) long. The ranges are the pin centres' coordinates along the edge.

===================================  =====  =====  =====  ===================
Ports                                Edge   Layer  Count  Range (um)
===================================  =====  =====  =====  ===================
``cap_valid``, ``cap_tx``,           west   M6     81     y 50.192 to 91.152
``cap_rx``
``seed_*``                           east   M6     79     y 50.704 to 90.640
``s_axi_*``, ``axi_rst_n``,          north  M5     116    x 43.020 to 98.220
``axi_phase``
``clk``                              south  M7     1      x 4.048
``rst_n``, ``scan_mode``,            south  M5     3      x 14.028 to 15.948
``scan_en``
``scan_in``, ``scan_out``            south  M5     16     x 8.364 to 133.308
===================================  =====  =====  =====  ===================

The clock pin is 4.05 um from the southwest corner, as in the rectangle.
The capture and seed pins lie level with the SRAM groups and route over
them on M5 to M7, as in the rectangle.

16.4 Power grid
---------------

The grid has the layers, widths and pitches of section 9.1. Every strap is
placed by the die coordinate of its first centre line (M5 2.460 um, M6
2.673 um, M7 9.160 um, M8 and M9 4.000 um), from which ``flow/pdn.tcl``
takes off the core origin. The M8 and M9 straps of each rail therefore stand
on the same 8 um grid from the die origin as in the rectangle, and the bump
array of section 9.2 lands on crossings of its rail. On the square die the
array has 16 VDD and 16 VSS bumps over the block, which
``scripts/power_sources.py`` turns into 78 and 116 feed points, against 12
and 20 bumps (96 and 110 points) on the rectangle.

The die area, the cells and the SRAMs are those of the rectangle, so the
power density is about the same. The feed points differ: the four VDD
bumps at x = 144 um feed no point, since their pads cover no VDD strap
inside the die, so the 78 VDD points carry about 23% more current each than
the rectangle's 96. The rectangle dropped 0.86% (6.04 mV) on VDD with each
SRAM at 1.8 mW, which scales to about 1.1% for the square, against the limit
of 3%. The worst point is expected where it was in the rectangle, at a clock
leaf buffer at the end of a row beside an SRAM halo. Sign-off measures the
drop on the routed layout.

16.5 Clock tree
---------------

The clock enters at the southwest corner and the tree is built as in
section 8, by the same script, which finds the SRAM gates, the SRAM edges
and the core centre by query. The farthest register from the clock pin
lies 273.2 um away (Manhattan, placed layout), against 277.1 um in the
rectangle, because the square's far corner is 135.9 + 139.9 um from the pin
and the rectangle's 161.4 + 118.8 um. Insertion delay should therefore stay
near the rectangle's 245 ps at SS, under the limit of 350 ps (420 ps for
``axi_clk``), and skew near its 73 ps, under 80 ps. The inner SRAM columns
face the core centre from 25.7 um, against 38.2 um in the rectangle, so the
SRAM branch, which starts at the first branch point near the centre, is
shorter, and the SRAMs lead the mean register arrival at FF by less than
the rectangle's 28 to 36 ps. The trial layout gave 20 to 28 ps, about the
20 ps that section 8 asks for the SRAM inputs to need no hold repair. Hold
at the SRAM inputs is judged by sign-off at every corner.

16.6 Stall and broadcast
------------------------

The stall copies and the broadcast root reach the 653 lane endpoints of
section 3.2. The longest nets run from the 16 sample bits of the broadcast
root, beside the receive read path in the southwest, to the sample copy of
the farthest cluster. The narrower lane region stacks the clusters higher,
so in the trial placement (run 103) the sample bits lie 202.5 um from the
sample copy of cluster 2 and at most 213.2 um from any of its flops,
against 171.2 um and 186.3 um in the rectangle. About 31 um more wire costs
about 16 ps at SS with a BUFx12 every 40 um. The rectangle's setup slack at
SS (run 100) is +562.0 ps for the broadcast, +559.1 ps for the worst stall
copy and +522.0 ps for the worst active copy, so the cost is small against
it. The tightest margin of these paths is the hold of the broadcast at FF,
+18.3 ps in the rectangle, which a longer wire does not reduce. The stall
copies drive only their own cluster's gate enables, whose farthest lane
register lies 96.1 um from the copy in the square against 102.0 um in the
rectangle. Flat timing is measured on the routed layout by ``make
GRADE=xei_square check-flat-timing`` at SS and FF.

16.7 Spares
-----------

The spares follow section 14: groups of the same 17 cells, placed in the
routed and repaired layout on fill and decap sites, inputs on the group's
tie net and outputs open. The square places them in its own route stage,
after the routed repair, and signs off the layout with them. The tile pitch
must not exceed 16.97 um (section 14.3), so the 138.24 um core takes 9 x 9
tiles of 15.36 x 15.33 um, which puts the fourth nearest centre at most
18.1 um from any interior point. Every tile with a standard-cell region and
room for two groups gets one, the rest by logic area. The design file asks
for 1.6% of the placed cell area, and the plan script fails when the asked
or the planned share lies outside 1.5% to 3% or the layout with the spares
exceeds the final bound of 57%.

16.8 Goals
----------

The derivative carries the goals of the 1.0625 GHz grade: 44.1 mW at TT on
the workload, 7,019 um2 of cells and 2,575 hold repair cells at most. The
first two are sign-off goals of ``signoff/xei_square.toml``, and ``make
check-hold-cells`` counts the hold cells of the final layout in every grade.

16.9 Expected cost and gain
---------------------------

The square keeps the die area, the cells and the SRAMs of the rectangle, so
area, power and IR drop should stay within a few percent of it. Its
perimeter is 566.9 um against 577.2 um, and the edges that hold pins are
shorter, which costs nothing at these pin counts (at most 55 um of a 141.7 um
edge). The lane region is narrower and taller, so the serpentine of clusters
folds more and the broadcast nets lengthen by up to about 31 um
(section 16.6), costing slack on those paths but not their closure. The far
corner is slightly nearer the clock pin, so the tree should not lose
insertion delay or skew. The strips above and below the SRAM groups are
wider than in the rectangle, which gives the sequencer, the register file
and the normalizer more room near the groups that they serve.

17. Wide-word derivative
========================

The derivative ``xei_w128`` holds the words of the block in four
``fakeram_256x128`` SRAMs in place of eight ``fakeram_256x64``. The kit's
256 x 128 macro (16.72 x 84.0 um, pins on its west edge on M4, the same
1.345 pJ a clock edge, 218 ps clock to output and 128.9 uW of leakage as the
256 x 64 macro) holds the words of two of the smaller macros, so the block
needs half the macros, wrappers, SRAM clock gates, halos and channel ends,
and reads each SRAM once in eight stream steps instead of four. It drops
into the place of the 1.0625 GHz grade: it has that grade's die, pins,
clocks, modes and port budgets and the function of release 1.8 (the RTL
with engineering changes 1, 2 and 3), bit for bit at the ports. Its design
file is ``design_w128.json`` (``make GRADE=xei_w128``). Its changed units
stand whole in ``w128/rtl/``, and the design file takes every other unit
from the sources of engineering change 3. The sections below replace the
memories of section 2.5, the stored pass reads of section 3.1, the
coefficient writes and replay reads of section 4, the SRAM groups and free
area of sections 7.1 and 7.2, the SRAM clock branch of section 8 and the
SRAM count of the power figures of section 9.3. The function, the pass
pipeline, the stall, the clocks, the pins and the grid hold as written.

17.1 Word layouts
-----------------

The contents of the four SRAMs are listed below. Bits 16j+15:16j of a word
hold one 16-bit field, j = 0 to 7.

===============  ======================================  ==================================
Instance         Contents                                Word w, bits 16j+15:16j
===============  ======================================  ==================================
``u_tx``         transmit codes, symbols 0 to 2,047      symbol 8w+j, pair p in 4p+3:4p
``u_rx``         victim samples, samples 0 to 2,047      sample 8w+j
``u_coef0``      coefficients of victims 0 and 1         victim w div 128,
                                                         response (w mod 128) div 32,
                                                         tap 8 (w mod 32) + j
``u_coef1``      coefficients of victims 2 and 3         victim 2 + w div 128, the
                                                         same response and tap
===============  ======================================  ==================================

A coefficient of victim v, response r and tap t thus lies in ``u_coef``
v div 2, word 128 (v mod 2) + 32r + t div 8, field t mod 8. Bits 63:0 of a
word hold taps t to t+3 and bits 127:64 taps t+4 to t+7, which are the two
64-bit words (seed beats) of the 1.0625 GHz grade at addresses 2k and
2k+1 of the victim.

17.2 Capture writes
-------------------

The capture writer keeps the second capture register of section 3.1 and
gathers the seven beats in front of it in the output registers of the
transmit and receive wrappers, which no read uses during a live pass. Each
wrapper's output register is eight parts of 16 bits, and part j loads
either the macro's read data, in the cycle after a read, or the wrapper's
store input, when its store enable is high. Beat n (n = 0 to 2,047) is
written together with beats 8 (n div 8) to n-1 when n mod 8 = 7. The
transmit and receive SRAMs are written in the same cycle, each at word
n div 8, as listed below for one group of eight valid beats. A capture gap
delays the group and changes nothing else, since a part loads only with a
taken beat.

========================  ==========================================
Beat of the group         Action of the capture writer
========================  ==========================================
0 to 6                    Stores the codes in part n mod 8 of the
                          ``u_tx`` output register and the sample in
                          part n mod 8 of the ``u_rx`` output register
7                         Writes word n div 8 of ``u_tx`` and ``u_rx``,
                          parts 0 to 6 from the output registers and
                          part 7 from the second capture register
========================  ==========================================

A live pass writes 256 words into each of the two SRAMs, against 512 into
each pair of the grade. No stored pass runs while the capture writes, so
no read meets a write or a store on these SRAMs. A read always has the
priority over a store, and the test enable opens the part gates to load
read data, as in the grade. The output registers thus replace 224 flops
of separate pack registers and their 14 clock gates.

17.3 Stored pass reads
----------------------

A stored pass with base b streams samples n = b to 2,047. Stream step k
reads nothing unless k mod 8 = 0, when it reads word (b+k) div 8 of
``u_rx`` and word k div 8 of ``u_tx``. The base is a multiple of 80 and
thus of 8, so the two SRAMs are read in the same cycle and both select
fields are k mod 8. The pipeline is listed below, one row a cycle. It has
the depth of section 3.1, six cycles from the receive read address to the
accumulator update.

=====  ==============================================  =========================================
Cycle  Receive path                                    Transmit path
=====  ==============================================  =========================================
1      address register, read of ``u_rx`` word         same, ``u_tx`` word k div 8
       (b+k) div 8 when k mod 8 = 0
2      output register of the wrapper, loaded only     same
       in the cycle after a read
3      8:1 select of sample (b+k) mod 8 to the         8:1 select of symbol k mod 8, then
       broadcast root                                  pair d's code to the delay-line head
4      root to the sample copy of every lane cluster   head into stage 0, every stage shifts
5      product register in every lane
6      accumulator update
=====  ==============================================  =========================================

The output register of each wrapper holds a word for eight stream steps,
and the select, two cycles behind the read address, walks its eight fields.
The 8:1 select stands where the grade has a 2:1 select of the SRAM half
and a 4:1 select of the field, so the logic depth of cycle 3 is unchanged.
A stored pass never stalls while it streams (section 3.2), so the output
register is never asked to hold a word longer.

17.4 Coefficient writes
-----------------------

The drain gives the words of a pass in descending tap order, four taps a
word (section 4.1). Each pass base is a multiple of 8 and the first word
of a pass carries taps b+76 to b+79, so the words of every pass come in
pairs: first taps 8m+4 to 8m+7 (the high half), then taps 8m to 8m+3
(the low half) of the same SRAM word. In the fourth pass of a response the
words with taps above 255 are dropped before the streamer (section 2.4),
and the first word that passes carries taps 252 to 255, a high half too.

The streamer pushes every word into the output queue as in section 4.2,
and the SRAM write takes the pairs as listed below.

======================  ===================================================
Word from the drain     Action of the seed streamer
======================  ===================================================
High half, taps 8m+4    Stores the word in parts 4 to 7 of the output
to 8m+7                 register of ``u_coef`` v div 2, pushes it into the
                        queue, writes nothing
Low half, taps 8m       Writes word 128 (v mod 2) + 32r + m of ``u_coef``
to 8m+3                 v div 2 with parts 4 to 7 of the output register in
                        bits 127:64 and the word in bits 63:0, and pushes
                        the word into the queue
======================  ===================================================

The output register of a coefficient wrapper is free while an
identification runs, because window reads are served and replays run only
while the block is idle (section 17.5), and it serves as the gather
register.

A stall or backpressure freezes the drain between the two halves, and the
output register holds the high half until the low half arrives. Nothing
else changes, since the write and the push of the low half take place in
the same cycle as in the grade. An ABORT stops every push and write from
the edge that accepts it, and a core reset clears the pipeline. A
half-gathered word is then never written, and the SRAM word keeps all eight
of its old taps. The grade had written the high half in that case. The
interface specification (sections 3.2 and 6.4) leaves the coefficients of
a victim whose identification was aborted or cut by a core reset
undefined, old or new word by word, so the outcome is within it. Both
halves of an SRAM word belong to one victim, so the other victim of the
SRAM keeps every word. The next pass of the victim starts a new pair. The
stored half is data only, with no valid bit and no reset, and the next
window read or replay loads the output register afresh.

17.5 Replay and window reads
----------------------------

A replay sends the 256 beats of its victim in the grade's order, response 0
tap 0 first. Its issue logic is that of section 4.3, one beat a cycle while
the queue has room for every beat in flight. Beat 2k reads word
128 (v mod 2) + k of ``u_coef`` v div 2 and takes bits 63:0. Beat 2k+1
reads nothing and takes bits 127:64 from the wrapper's output register,
which holds the word of beat 2k, because no other access reaches that SRAM
while the block is busy (no window read is served, and no identification
writes). A window read of 32-bit part h of 64-bit word a of victim v
(section 6.5 of the interface specification) reads word
128 (v mod 2) + a div 2 of ``u_coef`` v div 2 and returns bits
64 (a mod 2) + 32h + 31 to 64 (a mod 2) + 32h of it, with the timing of the
grade.

The accesses that can meet on one SRAM are listed below with their outcome.

=========================================  ===================================================
Accesses                                   Outcome
=========================================  ===================================================
Capture write and stored read,             Never in the same cycle: a live pass reads
``u_tx`` or ``u_rx``                       nothing, a stored pass writes nothing
Coefficient writes of two victims that     Never: one identification runs at a time
share a ``u_coef``
Window read and a coefficient write due    The window read gets SLVERR, since the block is
(busy, with or without a half-gathered     busy, and the stored half stays in the output
word)                                      register
Window read and replay, same SRAM          SLVERR while the replay runs. A REPLAY write and a
                                           window read on the same ``axi_clk`` edge are taken
                                           write first, as in the grade
Replay beat 2k+1 and any other access      Never: the block is busy, so the output register
                                           still holds the word of beat 2k
Window read of either half of a word,      Independent reads of the same SRAM word, each of
one read after another                     its own part
=========================================  ===================================================

17.6 Output queue
-----------------

The loop of section 4.3 is unchanged: a word still leaves the array, passes
the two normalizer stages and enters the queue in the cycle it did, and the
stall still takes one register. The store of a high half takes place in
the cycle of its push and adds no cycle to the loop. The replay issues one beat a cycle as
before, and a beat that takes its data from the output register is in
flight for the same two cycles as one that reads the SRAM. The depth and
threshold therefore stay as derived there.

===============  =====  ======================================================
Item             Value  Reason
===============  =====  ======================================================
Threshold        2      above the count of one at full rate
Words in flight  3      drain steps t-2 to t, not yet counted, as in the grade
Depth            5      threshold plus words in flight
Replay bound     5      count plus beats in flight, whether a beat reads the
                        SRAM or the output register
===============  =====  ======================================================

17.7 SRAM accesses
------------------

The accesses of one victim's identification, sixteen passes with bases 0,
80, 160 and 240, are listed below against the grade's. A stored pass of
base b reads the transmit and receive SRAMs (2,048 - b)/8 times each,
against (2,048 - b)/4 in the grade. Each access clocks one macro once.

==================================  ==========  ================
Accesses of one victim              ``xei``     ``xei_w128``
==================================  ==========  ================
Live pass, capture writes           1,024       512
Stored passes, reads                14,400      7,200
Coefficient writes                  256         128
Total                               15,680      7,840
Replay of one victim, reads         256         128
Window read, 32 bits                1           1
==================================  ==========  ================

A full identification of four victims makes 31,360 accesses against 62,720.
At 2.69 pJ a cycle of the macro clock the SRAM clocks draw about half the
grade's energy, and the leakage of four macros is 0.52 mW against 1.03 mW.
The gathering of capture beats and coefficient halves in the wrappers'
output registers adds no flop to the grade's: the output registers keep
their 512 flops, and 2:1 selects at their inputs take the place of 288
flops that separate gather registers would need.

17.8 Floorplan
--------------

The die (167.616 x 120.960 um), the core (163.296 x 116.640 um at 2.16,
2.16 um) and every pin are those of the 1.0625 GHz grade (sections 7.1 and
7.3). Each group keeps two columns, one SRAM a column, with the grade's
10 um channel between them and a 2 um halo round each SRAM. The groups
stand flush with the south core edge, in the southwest and southeast
corners. The receive SRAM is the inner column, next to the broadcast root,
and the transmit SRAM the outer one, whose pins reach the delay-line head
through the channel. The coefficient SRAMs face the normalizer and the seed
streamer.

===========  ============  ===========  =========================
SRAM         Column        Orientation  Lower-left corner (um)
===========  ============  ===========  =========================
``u_tx``     west, outer   MY           (2.160, 2.160)
``u_rx``     west, inner   MY           (28.880, 2.160)
``u_coef0``  east, inner   R0           (122.016, 2.160)
``u_coef1``  east, outer   R0           (148.736, 2.160)
===========  ============  ===========  =========================

The channels run from (18.880, 2.160) to (28.880, 86.160) um and from
(138.736, 2.160) to (148.736, 86.160) um. The areas that the SRAMs block
are listed below against the grade's.

=============================  ==============  ==============
Item                           ``xei``         ``xei_w128``
=============================  ==============  ==============
SRAMs                          5,617.9 um2     5,617.9 um2
Halos                          1,493.9 um2     1,165.8 um2
Channels, blocked              1,723.2 um2     1,680.0 um2
Blocked, SRAMs and halos       7,111.8 um2     6,783.7 um2
Free area of the core          11,935.0 um2    12,263.2 um2
=============================  ==============  ==============

The free area is counted as in section 7.1, the core less the SRAMs and
their halos. Each channel is blocked for cells over its whole width, of
which 4 um lies within the halos of its two columns.

The derivative must start between 53.5% and 54.5%, spares left out, and
end at 57% or less, spares counted. In the grade's outline no layout of the
derivative met both. Three layouts were built, listed below.

=====  =============================================  ========  ==============  ==========
Run    Layout                                         Start     Before spares   Final
=====  =============================================  ========  ==============  ==========
111    Groups centred, separate pack and gather       54.51%    57.15%          58.0%
       registers (free area 12,105.4 um2)
112    Groups flush south, gathering in the output    53.29%    56.03%          56.88%
       registers (free area 12,263.2 um2)
113    Groups centred, gathering in the output        54.01%    56.57%          57.44%
       registers (free area 12,105.4 um2)
=====  =============================================  ========  ==============  ==========

The derivative grows 2.6 to 2.7 points from its start to its routed and
repaired layout, against 2.2 points in the grade, because repair adds about
970 more buffers on its wider SRAM buses and hold repair about 250 more
cells. With spares of at least 1.5% of the cell area (0.85 points) the
start must then lie below about 53.6% for the final bound to hold, which
only the lower end of the band allows, and no outline change is open to
the derivative. The layout of run 112 was taken, since it keeps the final
bound, which leaves room for a change, and misses the start band on the
side of more free area, as every layout of the derivative since has done.
The released layout starts at 52.85% (run 159, section 19.1), which stands
open in ``signoff/pending``, and ``design_w128.json`` records the start with
a lower bound of 52.5%, as the 1.25 GHz grade records its own start
(section 7.1).

In run 111 the derivative had 186 more registers than release 1.8, in
separate pack and gather registers. The capture beats and coefficient
halves are now gathered in the wrappers' output registers (sections 17.2
and 17.4), which takes 288 flops and 14 clock gates out. The groups stand
flush with the south core edge, where a halo is not needed, which gives
157.8 um2 of free area back, and their clock pins then stand at
y = 85.73 um, 25.2 um above the core centre against 42.5 um when centred
(section 17.9). The groups leave a strip 30.6 um tall above them over the
whole core width, for the lane array, the sequencer and the register file.

The pins of the south edge keep the grade's places, so some now lie below
an SRAM column, as listed below. Their nets rise on M5 or M7 over the
macro, whose obstructions end at M4, to the first free rows at y = 88.16 um
or beside the group. The reset and scan nets are timed by sign-off in both
modes.

=================================================  ==============  ==================
Pins                                               x (um)          Below
=================================================  ==============  ==================
``clk`` (M7)                                       4.048           ``u_tx``
``scan_in[0]``, ``scan_out[0]``                    9.996, 10.956   ``u_tx``
``rst_n``, ``scan_mode``, ``scan_en``              14.0 to 16.0    ``u_tx``
``scan_in[1]``, ``scan_out[1]``                    30.972,         ``u_rx``
                                                   31.932
``scan_in[6]``, ``scan_out[6]``                    135.708,        ``u_coef0``
                                                   136.668
``scan_in[7]``, ``scan_out[7]``                    156.684,        ``u_coef1``
                                                   157.644
=================================================  ==============  ==================

Spares follow section 14 and are placed in the derivative's own route stage
as in the square derivative (section 16.7): 10 x 7 tiles of the core, as in
the grade, at 1.5% to 3% of the placed cell area. The plan gives a tile a
group only where it has room for two groups, so the pocket 6 um wide and
2 um tall between the halos at each channel's north end (y 86.16 to
88.16 um), which the channel blockage leaves open, gets none of its own.

The power grid is that of section 9.1, with the macro grid over each SRAM's
M4 stripes. The bump array and feed points are those of the grade, since
the die and the straps are. Sign-off counts each 256 x 128 SRAM at 3.6 mW
for IR drop, the 1.8 mW of each of the two macros it replaces, so the SRAM
power density and its total (14.4 mW) are the grade's. The grade dropped
0.86% (6.04 mV) on VDD, and the derivative is estimated at the same, against
3%. The drop of one macro is spread over a column of 84 um fed by the same
straps as the two macros of the grade, so no new hot spot is expected.

17.9 Clock tree
---------------

The tree is built as in section 8 by the same script, which finds the SRAM
gates and edges by query. Each group now has two SRAM gates, fed by one
BUFx12f. The macro's clock pin lies 83.568 um above its lower edge, so the
four SRAM clock pins all stand at y = 85.73 um, 25.2 um above the core
centre where the SRAM branch starts, against two at 58.9 um and two at
103.1 um in the grade. The branch to the SRAMs is about as long on average
as the grade's. The clock pin lies below ``u_tx``, so the root buffer, which
stood 5 um from the pin in the grade, stands beside the west group, and the
wire from the pin to it adds the same delay to every register and SRAM. Section 8 asks for
the SRAM clock to lead its launch registers by about 20 ps at FF, which the
grade met with 30 ps and the square with 20 to 28 ps. The lead of the
derivative is measured on its tree, and hold at the SRAM inputs is judged
by sign-off at every corner. A lead below 20 ps costs hold buffers on the
SRAM inputs, which ``make GRADE=xei_w128 check-hold-cells`` counts against
the goal of 2,575. On the released layout the SRAM inputs took 166 hold
cells, against 8 in the grade, so the lead was not reached, and the block
holds 544 hold cells in all (``runs/hold_w128.rst``).

17.10 Goals
-----------

The derivative carries the goals of the 1.0625 GHz grade: 44.1 mW at TT on
the workload with each SRAM counted at 3.6 mW, 7,019 um2 of cells and 2,575
hold repair cells at most. The released testbench, the testbench of pass 3
and the coefficient-window testbench pass unchanged on its RTL and netlist.
Its own testbench (``tests/xei_w128_tb.sv``) drives the new schedules at the
ports. ``make GRADE=xei_w128 check-abstract`` holds its abstract to the
released abstract of the grade's engineering change 3: the die and every
pin's name, layer and rectangle.

17.11 Expected cost and gain
----------------------------

The wider macro halves the SRAM clock energy and leakage (section 17.7) and
gives 328 um2 of free area back with the groups in the corners. Sign-off's
SRAM allowance is the same 14.4 mW, so power should fall by about 1 mW from
the grade's 43.35 mW. The gathering costs no flop, since the wrappers'
output registers (512 flops, as in the grade) hold the beats and halves
that wait for their write, behind 2:1 selects. The grade's three pack
registers of the capture writer (96 flops) go. Each macro has 267 pins on one 84 um
edge against 139 on 42 um, so the pin density on the edge is about the same,
and the write data of a capture word now fans out to one macro instead of
two. The read data of ``u_rx`` and ``u_tx`` is 128 bits wide, and the 8:1
select keeps cycle 3 at its depth. The wrappers hold their words for eight
cycles, so their output registers toggle half as often.

18. Engineering change 4
========================

Engineering change 4 takes the core reset into the AXI side at an
``axi_clk`` edge and sets the phase of ``axi_clk`` only while both resets
are asserted (sections 5.2 and 5.4, Interface Specification, sections 3.1
and 3.2). A core reset alone had moved ``axi_clk`` by one ``clk`` cycle after
an odd number of cycles, and had lowered the readies at the moment ``rst_n``
fell, between ``axi_clk`` edges. Its RTL is a patch on the sources of
engineering change 3 (``eco/eco4_rtl.patch``), with the same reset section in
the wide-word derivative's own top. It adds two units, ``xei_synchronizer``
and ``xei_reset_sync_held``, and four flops: a synchronizer of ``axi_rst_n``
on ``clk`` and the core's held release. The synchronizer of the core reset on
``axi_clk`` loses its clear, and the divider's alignment flop becomes the
second stage of its reset term. The registers of the function, the ports,
pins, clocks, budgets and ID (0x5845_4902) are those of release 1.8.

18.1 Layouts
------------

The change needs new flops, and ``xei_reset_sync_held`` an asynchronous
clear that no spare has, so it is not made in metal. Every level is laid out
anew from the patched sources instead: both grades in their frozen outline
and pins, and both derivatives in theirs. The route stage of every level
places its spares as the derivatives' stage did (section 16.6), on the tile
grid and share of its design file. The ECO and spare layouts of releases 1.5
to 2.0 are built at the commit of release 2.0's records (c56ebf2). The
layouts of this change are those of release 2.1 (commit 2532875), and those
of engineering change 5 replace them (section 19.1).

19. Engineering change 5
========================

Engineering change 5 keeps the readies low after both resets until
``axi_clk`` divides (sections 5.2 and 5.4, Interface Specification, sections
3.1 and 3.2). With both resets released together, or ``rst_n`` up to two
cycles before ``axi_rst_n``, the readies of change 4 were high for the last
of the undivided ``axi_clk`` edges, so a transfer offered from the release
was accepted 941 ps after the edge before it, which neither 850 ps budget of
the port covers. The same could happen to a response when the two
synchronizers of ``axi_rst_n`` took its release on different edges and
``rst_n`` fell within the next two cycles, since the divider then set the
phase with the AXI side out of reset. The RTL of the change is a patch on the
sources of engineering change 4 (``eco/eco5_rtl.patch``), and a second patch
makes the same change in the wide-word derivative's top
(``eco/eco5_w128.patch``). It adds one flop on ``axi_clk`` in the divider
(``axi_divided``), which takes the divider's ``started`` flop, and one term
of the ready gate in ``xei_axi_regs``. The AXI side's reset synchronizer
becomes a unit of its own, ``xei_reset_sync_gated``, whose release waits for
the one on ``clk`` (section 5.2). The divider's phase logic, the
phase of ``axi_clk``, the registers of the function, the ports, pins,
clocks, budgets and ID (0x5845_4902) are those of release 2.1.

19.1 Layouts
------------

The change adds a flop and a reset synchronizer with an asynchronous clear,
which no spare has, so every level is laid out anew from the patched sources
with the flow and design files of release 2.1, as for change 4 (section
18.1). The figures of the layouts are listed below, from runs 156 to 159
(``runs/143_eco5.rst``).

===============================  =============  =============  =============  =============
Figure                           ``xei``        ``xei_1250``   square         ``xei_w128``
===============================  =============  =============  =============  =============
Synthesized area, SRAMs in       11,436.7       11,538.1       11,436.7       11,472.1
Registers                        6,526          6,526          6,526          6,424
Starting utilization             54.1%          54.9%          54.0%          52.9%
Spares, share of the cell area   1.52%          2.49%          1.60%          1.52%
Utilization with the spares      57.47%         58.56%         57.29%         55.97%
Bound with the spares            57%            60%            57%            57%
===============================  =============  =============  =============  =============

The 1.0625 GHz grade misses its bound by 0.47 points and the square
derivative by 0.29 points, with the same netlist. Both layouts missed setup
on lane paths after the tree stage, by 12 ps in the grade and 67 ps in the
derivative, which the repair on global routes closed by sizing 3,301 and
1,753 cells, most on paths that met. The routed ECO now also repairs hold at
the fast corner alone, which adds buffers on input ports in the shift mode
(``runs/143_eco5.rst``). Both misses are open in
``signoff/pending``. The netlist of the grade also holds the logic of
engineering changes 1 to 3, which its frozen layout of release 1.4 did
not, and the spares take the least share of 1.5%.
