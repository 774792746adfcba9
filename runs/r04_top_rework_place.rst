.. ===========================================================================
.. r04_top_rework_place.rst : top placement after the merge rework
.. ===========================================================================

=============================================
r04 Top placement after the merge rework
=============================================

The rework that r03 called for moved the merge buffers into the middle of
the spine, added result stations for columns 0 and 3, a link register and a
two-entry output buffer per egress link, and middle and column-pair
registers on the long one-cycle signals. A later change took the egress
output register off its clock gate and opened the skid entry's gate from
registered state (run r06 and the routed trial before it). The run is
``make place DESIGN=syncache THREADS=8`` on the committed RTL, with the
placed shard's views.

===================  ===========  ==========
Figure               r03          r04
===================  ===========  ==========
WNS setup (ps)       -490         +61.6
TNS setup (ps)       -1,075,000   0
WNS hold, FF (ps)    n/a          +13.4
Cells                51,268       60,799
SLVT share           0%           0%
===================  ===========  ==========

Placed slow-corner setup is now within the 50 ps asked of 1.0 ns, with
61.6 ps to spare. The worst path runs from ``synack_ready``, with 550 ps of
its cycle outside, to the egress output register's data input. The top's
chains 8 to 10 hold 3,606, 3,606 and 3,605 flip-flops and chain 11 holds the
349 pclk flip-flops.

The cell count is 1.9 times the size limit of 32,000 cells. The
merge buffers, stations and egress registers hold 11,174 flip-flops and the
keyed hash about 10,200 cells, and repair, scan and the clock tree add the
rest. It stands as an open item of sign-off's size check.
