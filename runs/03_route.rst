.. ============================================================================
.. 03_route.rst : first routing at 80 lanes
.. ============================================================================

===========================
Run 03: Routing at 80 Lanes
===========================

1. Run
======

``make route`` on commit 8911fdd, with the uncommitted changes of runs 01
and 02, from the tree of run 02.

2. Results
==========

Global routing began with 1,845 tracks of overflow on 1,622 edges and
ended with none after two extra rounds. The tightest area used 83% of what
detailed routing can fill. Repair at global routing found no setup miss and
added 560 hold buffers. Detailed routing ended with no marker after five
rounds (3,460 markers in the first).

============================  ============
Figure                        Value
============================  ============
Overflow, first routes        1,845 tracks
Overflow, final               0
Hold buffers at global route  560
Router markers, final         0
Signal wire length            253,438 um
============================  ============

3. Not checked
==============

The timing of this run was read by a report script that did not yet read
back the extraction, so it saw no wires. Its figures were void and are not
given. Run 05 reads routed timing correctly.
