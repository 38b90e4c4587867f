.. ============================================================================
.. interface.rst : Veszprem-XEI ports, registers and outcomes
.. ============================================================================

====================================
Veszprem-XEI Interface Specification
====================================

1. Overview
===========

Veszprem-XEI (level ``xei``) is the echo and crosstalk channel identifier of
one port of the multi-gig copper PHY. It takes a 2,048-symbol training capture
from the receive DSP, correlates it, and sends 16-bit coefficient seeds to the
cancellers. Software controls it over an AXI4-Lite slave. This document gives
everything that is seen at the ports and in the registers. The arithmetic and
the internal pipeline are in the design specification.

All times in this document are in cycles of ``clk`` unless they are named as
``axi_clk`` cycles. The block comes in two speed grades with the same ports,
registers and cycles: ``xei`` with ``clk`` at 941 ps and ``axi_clk`` at
1,882 ps, and ``xei_1250`` with 800 ps and 1,600 ps. The port budgets of each
grade are given in the Integration Notes, section 6.

2. Ports
========

The ports of ``xei`` are listed below. Every port is synchronous to ``clk``
except the AXI4-Lite ports, which are synchronous to ``axi_clk``, and the two
reset inputs, which are asserted asynchronously.

=====================  ====  =====  =====  ========================================
Port                   Dir   Width  Edge   Function
=====================  ====  =====  =====  ========================================
``clk``                in    1      south  Core clock, 1.0625 GHz, or
                                           1.25 GHz in ``xei_1250``
``rst_n``              in    1      south  Core reset, active low
``axi_rst_n``          in    1      north  AXI reset, active low
``axi_phase``          out   1      north  High in the core cycle that ends on a
                                           rising edge of ``axi_clk``
``cap_valid``          in    1      west   Capture beat valid
``cap_tx``             in    16     west   Transmit codes, pair p in bits 4p+3:4p
``cap_rx``             in    64     west   Receive samples, pair p in bits
                                           16p+15:16p
``seed_valid``         out   1      east   Seed beat valid
``seed_ready``         in    1      east   Seed beat ready
``seed_data``          out   64     east   Four coefficients, lowest tap in 15:0
``seed_pair``          out   2      east   Victim pair
``seed_resp``          out   2      east   Response index
``seed_tap``           out   8      east   Tap of the coefficient in bits 15:0
``seed_last``          out   1      east   Last beat of a victim
``s_axi_awvalid``      in    1      north  Write address valid
``s_axi_awready``      out   1      north  Write address ready
``s_axi_awaddr``       in    16     north  Write byte address
``s_axi_wvalid``       in    1      north  Write data valid
``s_axi_wready``       out   1      north  Write data ready
``s_axi_wdata``        in    32     north  Write data
``s_axi_wstrb``        in    4      north  Write byte strobes
``s_axi_bvalid``       out   1      north  Write response valid
``s_axi_bready``       in    1      north  Write response ready
``s_axi_bresp``        out   2      north  Write response
``s_axi_arvalid``      in    1      north  Read address valid
``s_axi_arready``      out   1      north  Read address ready
``s_axi_araddr``       in    16     north  Read byte address
``s_axi_rvalid``       out   1      north  Read data valid
``s_axi_rready``       in    1      north  Read data ready
``s_axi_rdata``        out   32     north  Read data
``s_axi_rresp``        out   2      north  Read response
``scan_en``            in    1      south  Scan shift enable
``scan_mode``          in    1      south  Scan mode, clocks the AXI registers
                                           on every edge of ``clk``
``scan_in``            in    8      south  Scan chain inputs
``scan_out``           out   8      south  Scan chain outputs
=====================  ====  =====  =====  ========================================

In functional operation ``scan_en`` and ``scan_mode`` must be held low.

3. Clocks and resets
====================

3.1 Clocks
----------

``axi_clk`` is ``clk`` divided by two inside the block. Its rising edges
coincide with every second rising edge of ``clk``. ``axi_phase`` marks the core
cycle that ends on an ``axi_clk`` rising edge, so a neighbour on ``clk`` can
sample the AXI port without a synchronizer. The two clocks are synchronous and
every path between them is a single-cycle path of ``clk``.

The phase of ``axi_clk`` is set whenever both resets are asserted together,
as at power-up. Each reset reaches the divider through its synchronizer on
``clk``, so the phase is also set when one reset is asserted before the
second rising edge of ``clk`` after the other is released (third when that
release misses the synchronizer's setup). From the fourth rising edge of
``clk`` after both resets are seen asserted together until the fifth after
the first of them is released (sixth when the release misses the
synchronizer's setup), ``axi_clk`` rises on every rising edge of ``clk`` and
``axi_phase`` is high. After that it rises on every second edge. No transfer
is accepted on these undivided edges (section 3.2). A reset of one domain
asserted later than that never moves the phase.

3.2 Resets
----------

Each reset is asserted asynchronously and released through a two-stage
synchronizer on its own clock. The core reset also reaches the AXI side
through a two-stage synchronizer on ``axi_clk``, so the readies fall on the
second ``axi_clk`` edge after ``rst_n`` falls, and the core leaves its reset
only when the AXI side has. ``rst_n`` must be held low for at least one ``clk``
cycle, and ``axi_rst_n`` over at least one rising edge of ``axi_clk``. The
effect of each reset alone is given below.

===============================  ===============================  ===============================
Item                             ``rst_n`` low (core reset)       ``axi_rst_n`` low (AXI reset)
===============================  ===============================  ===============================
Identification or replay         Aborted, STATUS returns to idle  Runs to its end with the
                                                                  configuration it latched
Counters (PASS_CYCLES and on)    Cleared                          Kept
CONFIG                           Kept                             Returns to its default
Seed link                        ``seed_valid`` low, queue        Runs normally, a beat on offer
                                 emptied                          stays on offer
Capture beats                    Ignored                          Taken normally
AXI transfers                    Accepted on the first two        None accepted, every
                                 ``axi_clk`` edges after          transaction in progress is
                                 ``rst_n`` falls, none after      dropped without a response
                                 (ready outputs low)
Window read already accepted     SLVERR with read data zero, or   Dropped, late core data is
                                 OKAY with the stored word if     ignored
                                 ``rst_n`` falls in the ``clk``
                                 cycle before the response edge
Coefficient SRAM contents        Kept                             Kept
``STATUS.saturated``             Cleared                          Kept, and set by a coefficient
                                                                  that the running identification
                                                                  saturates
===============================  ===============================  ===============================

A core reset that cuts an identification leaves the coefficient SRAM of
its victim with an undefined mix of old and new words, as an ABORT does
(section 6.4). Every other victim's words are kept.

The first cycle after a reset ends is the first ``axi_clk`` rising edge at
which the readies are high again, and after a core reset the core leaves its
reset on that edge too. A transfer offered in that cycle is accepted
normally. While either reset is seen on the AXI side ``s_axi_awready``,
``s_axi_wready`` and ``s_axi_arready`` are low, and they rise no later than
4 ``axi_clk`` cycles (8 ``clk`` cycles) after either reset is released, except
the ready of a write channel that the slave still holds and a ready that a
pending response or a waiting window read keeps low (section 6.1).

After both resets the readies also stay low until ``axi_clk`` divides. They
rise on the last undivided ``axi_clk`` edge at the earliest, so the first
transfer is accepted on an edge two ``clk`` cycles after the one before it.
When both resets are released in the same ``clk`` cycle, or ``rst_n`` up to
two cycles before ``axi_rst_n`` or one cycle after it, the readies rise on the
fifth rising edge of ``clk`` after the first release, and a transfer offered
from the release is accepted on the seventh (the sixth and the eighth when
the first release misses the synchronizer's setup).

A transfer accepted on the first two ``axi_clk`` edges after ``rst_n`` falls,
before the readies fall, ends as one accepted just before the core reset. A
register read returns OKAY with the register as it stands at its accepting
edge. A CONFIG write takes effect. A write to COMMAND gets its usual
response, and a command that it starts or aborts is cut by the reset. A
window read, like one accepted earlier and still waiting, ends with SLVERR
and read data zero on the third ``axi_clk`` edge after ``rst_n`` falls,
unless ``rst_n`` falls in the ``clk`` cycle before its response edge.

A write channel taken before a core reset is kept through it, and its write
is accepted when the other channel is taken after the reset. A write channel
taken before an AXI reset is dropped with the rest of its write. The AXI
master must therefore be reset with ``axi_rst_n``, as the AXI protocol resets
both ends of an interface together. A master reset by ``rst_n`` alone would
have its next write paired with the channel that the slave kept.

4. Capture stream
=================

A capture beat is taken on a rising edge of ``clk`` with ``cap_valid`` high.
There is no ready signal. One beat is one symbol time n and carries the four
transmit codes and the four receive samples of that symbol time.

============  ===========  ====================================================
Field         Bits         Meaning
============  ===========  ====================================================
``cap_tx``    4p+3:4p      PAM16 code k of pair p, line level 2k-15
``cap_rx``    16p+15:16p   Receive sample of pair p, two's complement
============  ===========  ====================================================

A START command arms the capture. The capture is armed within 4 ``clk`` cycles
after ``s_axi_bvalid`` of the START write rises, and ``STATUS.capturing`` is
then high. The armed capture takes the next 2,048 valid beats as symbols 0 to
2,047. Beats before arming and after the 2,048th are not taken. Gaps of any
length are allowed and only stretch the capture. In an identification of all
four victims the capture is armed again for each victim before the previous
victim's last beat (``seed_last``) is first offered, which
``STATUS.capturing`` shows.

5. Seed link
============

5.1 Beat
--------

A seed beat is transferred on a rising edge of ``clk`` with ``seed_valid`` and
``seed_ready`` both high. Once ``seed_valid`` is high, it and every other
``seed_`` output hold their values until the beat is taken. Only the core
reset ends an offered beat.

===============  =======  =================================================
Field            Bits     Meaning
===============  =======  =================================================
``seed_data``    16j+15:  Coefficient of tap ``seed_tap`` + j, j = 0 to 3,
                 16j      16-bit two's complement
``seed_pair``    1:0      Victim pair v
``seed_resp``    1:0      Response r: 0 echo, 1 to 3 NEXT from pair (v+r) mod 4
``seed_tap``     7:0      Tap of the coefficient in bits 15:0, a multiple of 4
``seed_last``    0        High on the last beat of a victim
===============  =======  =================================================

5.2 Order
---------

An identification of victim v sends 256 beats, one for every group of four taps
of every response, in the order of its 16 passes. The block has 80 lanes
(CAPS.lanes). Pass q (0 to 15) covers response r = q div 4 and taps b = 80 (q
mod 4) to b+79, of which taps above 255 are not sent. So passes 0 to 2 of a
response send 20 beats each and pass 3 sends 4 (taps 240 to 255). Within a pass
the beats come in descending tap order: the highest group first (taps b+76, or
252 in pass 3) and taps b last. ``seed_last`` is high on the beat of response 3
and tap 240, the last beat of pass 15.

A replay of victim v sends the same 256 words from the coefficient SRAM in
ascending order of SRAM address: response 0 taps 0 to 3 first, response 3 taps
252 to 255 last. ``seed_last`` is high on that last beat.

An identification of all four victims sends victims 0 to 3 in turn, each as
above.

5.3 Flow control
----------------

``seed_ready`` may be low for any number of cycles. No beat is lost or
repeated. Backpressure can stretch the drain of a pass, never the streaming
part of a pass.

6. AXI4-Lite slave
==================

6.1 Transfers
-------------

Every AXI output comes from a register. The ready registers pass through one
AND with the output of the AXI reset synchronizer and with the register that
takes the core reset on ``axi_clk`` (section 3.2). An AXI reset lowers the
readies at once. While ``axi_rst_n`` is high every AXI output changes only on
an ``axi_clk`` edge, and the timing views of the block have no arc from an
input port to an output port.

The slave takes one write and one read at a time. The write address and the
write data are taken apart. While no write is in progress ``s_axi_awready``
and ``s_axi_wready`` are both high, so each channel is taken on the first
edge at which its valid is high. A channel taken before the other is held in
the slave, and its ready stays low until the write has ended. A write is
accepted on the edge that takes its second channel, or both channels
together, and it takes effect on that edge. Both readies are low from the
edge that accepts a write until the edge that takes its response, and they
are high again in the cycle after that edge.

A read is accepted on an edge with ``s_axi_arvalid`` and ``s_axi_arready``
high. ``s_axi_arready`` is high while no read response is pending and no
window read waits for the core. When a write and a read are accepted on the
same edge, the write takes effect first. A write is judged on the edge that
accepts it, so busy (section 6.4) and the order against a read (section 6.6)
are those of that edge, whenever its first channel was taken.

Register reads return their data in the ``axi_clk`` cycle after acceptance.
Coefficient window reads return within 8 ``axi_clk`` cycles. Writes respond in
the ``axi_clk`` cycle after acceptance.

The cycles of each transfer, as a master that keeps ``s_axi_bready`` and
``s_axi_rready`` high sees them, are listed below. Edge 0 is the first
``axi_clk`` edge at which the master offers the transfer, or the first at
which the other channel of a split write is offered.

===========================================  ===============  ================  ===========
Transfer                                     Channels taken   Accepted          Response
                                                                                taken
===========================================  ===============  ================  ===========
Write, address and data offered together     edge 0           edge 0            edge 1
Write, one channel offered k edges before    edge -k and 0    edge 0            edge 1
the other
Next write, offered at once                  edge 2           edge 2            edge 3
Register read                                edge 0           edge 0            edge 1
Next read, offered at once                   edge 2           edge 2            edge 3
Coefficient window read                      edge 0           edge 0            edge 8 at the
                                                                                latest
===========================================  ===============  ================  ===========

A master that is always ready meets no wait state, so a write or a register
read takes two ``axi_clk`` cycles from offer to offer, as in release 1.1. Release 1.1 took the
address and the data only together, with readies that followed both write
valid inputs through a gate. Its acceptance edges were those of the table,
but the first channel of a split write waited for the second.

6.2 Responses
-------------

Every access gets OKAY (0) or SLVERR (2). SLVERR is returned, with read data
zero and no effect, for the cases below:

* an address with bits 1:0 not zero;
* an address that no register or window word decodes;
* a write to a read-only register or to the coefficient window;
* a START or REPLAY write accepted while busy, or with both bits set;
* a coefficient window read while busy.

6.3 Register map
----------------

The registers are listed below. Addresses are byte addresses.

==============  ============  ====  ===================================================
Address         Name          Type  Fields
==============  ============  ====  ===================================================
0x0000          ID            RO    31:8 constant 0x58_4549, 7:0 revision (0x01 up to
                                    release 1.7, 0x02 from release 1.8)
0x0004          CAPS          RO    7:0 LANES, 15:8 passes per victim (16)
0x0008          CONFIG        RW    1:0 victim, 2 all victims, 11:8 shift
0x000C          COMMAND       WO    0 START, 1 REPLAY, 2 ABORT (reads as zero)
0x0010          STATUS        RO    see below
0x0014          PASS_CYCLES   RO    15:0 cycles of the last pass, 31:16 largest
                                    since START, each counted from the first
                                    stream cycle of a pass to its last drain
                                    step, stall cycles included. Each field
                                    saturates at 65,535.
0x0018          STALL_CYCLES  RO    31:0 stall cycles since START, saturating
0x001C          PASS_COUNT    RO    31:0 passes completed since START
0x2000-0x3FFF   COEF          RO    coefficient window (section 6.5)
==============  ============  ====  ===================================================

In every register, bits that no table lists read as zero. CONFIG resets to
zero, and its writes follow ``s_axi_wstrb`` byte by byte. CONFIG may be
written at any time. A command latches CONFIG when it is accepted, and a
change afterwards does not reach a running command.

The fields of STATUS are listed below. After a core reset every field is zero.

=======  ==========  ========================================================
Bits     Field       Meaning
=======  ==========  ========================================================
0        busy        A command is accepted and has not ended
1        capturing   The capture is armed and has taken fewer than 2,048 beats
2        replaying   A replay is running
3        done        The last command ended normally
4        aborted     The last command ended by ABORT
5        saturated   A coefficient was saturated since the last START was
                     accepted (section 6.7, from release 1.5)
9:8      victim      Victim of the running or last command
13:10    pass        Pass of the running or last identification, 0 to 15
=======  ==========  ========================================================

From the edge that accepts a START or REPLAY, STATUS shows the accepted
command: busy, its victim (0 for all victims), replaying for a REPLAY and
pass 0 for a START. ``done`` and ``aborted`` are cleared when the next START
or REPLAY is accepted, and ``saturated`` when the next START is accepted. Up
to release 1.7 a REPLAY cleared ``saturated`` too. A START or REPLAY that gets
SLVERR clears nothing.

6.4 Commands
------------

A write to COMMAND with ``s_axi_wstrb[0]`` low, or with bits 2:0 zero, has no
effect and responds OKAY. Otherwise the bits act as follows.

=====================  =======================  ===========================================
Bits 2:0 written       Block idle               Block busy
=====================  =======================  ===========================================
ABORT (any other bit)  No effect, OKAY          Abort, OKAY
START                  Identification starts,   SLVERR, no effect
                       OKAY
REPLAY                 Replay starts, OKAY      SLVERR, no effect
START and REPLAY       SLVERR, no effect        SLVERR, no effect
=====================  =======================  ===========================================

``busy`` reads as one from the ``axi_clk`` cycle after a START or REPLAY write
is accepted. It falls one ``clk`` cycle after the edge that takes the last seed
beat of the command, so a STATUS read accepted two or more ``clk`` cycles
after that edge returns 0.

START identifies victim CONFIG.victim, or all four victims in turn when
CONFIG.all is set, with the normalizer shift CONFIG.shift. Each identified
victim's 256 words are written to its coefficient SRAM as they are sent.

REPLAY sends the 256 stored words of victim CONFIG.victim. CONFIG.all is
ignored. A replay of a victim that was never identified since power-up sends
undefined data.

ABORT stops the running command. The beat on offer after the edge that
accepts the ABORT stays on offer until it is taken and completes, and no beat
is offered after it. ``busy`` falls once that beat is taken and the pipeline
is empty (within 64 cycles of ``seed_valid`` falling). An ABORT accepted
after the last seed beat of the command has been taken has no effect, and the
command ends done. The coefficient SRAM of an aborted victim holds an
undefined mix of old and new words.

6.5 Coefficient window
----------------------

The window serves reads of the four coefficient SRAMs while the block is idle.
Address bits are decoded as listed below.

=========  ===========================================================
Bits       Meaning
=========  ===========================================================
12:11      Victim v
10:3       SRAM word, 64r + t/4 for response r and taps t to t+3
2          Half: 0 gives taps t (15:0) and t+1 (31:16), 1 gives t+2 and t+3
=========  ===========================================================

6.6 Requests that meet
----------------------

The outcome of every case where two requests meet on one address or resource
is given below.

==============================================  ==========================================
Case                                            Outcome
==============================================  ==========================================
Write and read accepted on the same edge        The write takes effect first
START or REPLAY write and window read           The read gets SLVERR
accepted on the same edge
START or REPLAY write accepted one ``axi_clk``  The read is served with the stored word
cycle after a window read                       (OKAY)
Window read while busy                          SLVERR
START or REPLAY while busy                      SLVERR, the running command is unchanged
ABORT and a beat on offer                       The beat on offer after the edge that
                                                accepts the ABORT completes, and no beat
                                                is offered after it
ABORT after the last seed beat is taken         No effect, the command ends done
Window read pending when ``rst_n`` falls        SLVERR with read data zero on the third
                                                ``axi_clk`` edge after ``rst_n`` falls,
                                                or OKAY with the stored word if ``rst_n``
                                                falls in the ``clk`` cycle before the
                                                response edge
Transfer accepted on the first two ``axi_clk``  Ends as one accepted just before the
edges after ``rst_n`` falls                     core reset (section 3.2)
Window read pending when ``axi_rst_n`` falls    Dropped, no response
Core reset during an identification             Aborted, ``seed_valid`` low from the first
                                                ``clk`` edge after ``rst_n`` falls
AXI reset during an identification              The identification finishes normally
Transfer in the first cycle after a reset       Accepted normally (section 3.2)
STATUS read in the first cycle after a core     ``saturated`` reads 0
reset
STATUS read in the first cycle after an AXI     ``saturated`` reads as the core holds it
reset
START write answered OKAY and STATUS read       The read returns ``saturated`` as 0
accepted on the same edge
REPLAY write answered OKAY and STATUS read      The read returns ``saturated`` as it was
accepted on the same edge                       (0 up to release 1.7)
START or REPLAY write answered OKAY and STATUS  ``saturated`` reads 0 after a START and
read accepted one ``axi_clk`` cycle later,      as it was after a REPLAY (0 up to
while the core has not yet taken the command    release 1.7)
START or REPLAY write answered SLVERR and       The read returns ``saturated`` as it was
STATUS read accepted on the same edge
ABORT while words are in the normalizer or      Set by every clipped coefficient in the
the queue                                       normalizer's first stage or further on
                                                after the edge that accepts the ABORT
                                                (section 6.7)
One write channel taken and the other not yet,  The channel is kept, and the write is
when ``rst_n`` falls                            accepted with the other after the reset
One write channel taken and the other not yet,  The channel is dropped, no response
when ``axi_rst_n`` falls
CONFIG write during a command                   Takes effect at the next command
==============================================  ==========================================

6.7 Saturation flag
-------------------

``STATUS.saturated`` tells firmware whether CONFIG.shift clipped any
coefficient. It is 1 when at least one coefficient has been saturated by the
normalizer since the last START was accepted. A coefficient is
saturated exactly when its value after the shift and the rounding half away
from zero (Specification, section 2.2) lies outside -32,768 to 32,767, and
the normalizer then clips it to 0x7FFF or 0x8000. The cases at the edges of
the range are listed below, with the sum given as a multiple of 2^s for a
shift s. The rows with a quarter need a shift of 2 or more.

================================  ===============  ============  ====
Sum / 2^s                         Rounded          Coefficient   Flag
================================  ===============  ============  ====
32,767.25                         32,767           0x7FFF        0
32,767.5                          32,768           0x7FFF        1
-32,768                           -32,768          0x8000        0
-32,768.25 (above -32,768.5)      -32,768          0x8000        0
-32,768.5                         -32,769          0x8000        1
-32,768.75 (below -32,768.5)      -32,769 or less  0x8000        1
================================  ===============  ============  ====

At shift 2 the sums -131,072 and -131,073 leave the flag clear, and
-131,074 and -131,075 set it, and so does -393,217, which rounds to -98,304.
At shift 0 no sum rounds, and the flag is set by a sum above 32,767 or below
-32,768.

Release 1.5 also set the flag for a shifted value between -32,769 and
-32,768.5, whose coefficient 0x8000 needs no clipping (a sum of -131,073 at
shift 2, for example). That erratum is corrected in release 1.6.

Only taps 0 to 255 are normalized, so a tap that the fourth pass of a response
drops (Specification, section 2.4) never sets the flag. In an identification
of all victims a coefficient of any victim sets it, and it stays set through
the later victims.

The normalizer has two stages (Specification, section 2.2). The flag is set
on the ``clk`` edge at which the word that holds the clipped coefficient
leaves the second stage, before the word is written to its SRAM or offered
on the seed link. So a STATUS read accepted at the first ``axi_clk`` edge at
or after the ``clk`` edge that first offers the beat returns 1. The flag then
holds until the next START is accepted, or until a core reset. A REPLAY, a
START answered with SLVERR, ABORT and an AXI reset leave it as it is. A
REPLAY normalizes nothing, so after a replay the flag still gives what the
identifications since the last START clipped, and firmware can re-seed the
cancellers and read STATUS afterwards. Up to release 1.7 an accepted REPLAY
cleared the flag, which then read 0 during and after the replay. The core
takes a START only while the normalizer is empty, so the flag is never set
and cleared in the same cycle. The RTL gives the clear priority.

An ABORT clears the normalizer's valid bits on the first ``clk`` edge after
the edge that accepts it. A word that the normalizer's first stage holds
after the accepting edge sets the flag on that next edge if it holds a
clipped coefficient, although the abort drops it before it is written or
offered. Every word further on has set the flag already. Words that enter the
normalizer later do not set it.

The flag reads 0 after a core reset. Release 1.4 and earlier read bit 5 as 0.
