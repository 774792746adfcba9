.. ===========================================================================
.. r03_top_first_place.rst : first placements of the top
.. ===========================================================================

===============================
r03 First placements of the top
===============================

The top (30,028 cells after synthesis, 9,122 flops) was placed on a die of
1,151.7 x 390.2 um, with the shards of the placed shard's abstract in two
rows around a 120.15 um spine, channels of 11.66 um, and the keep-out cut
from the rows and from every signal layer at the southeast corner.

With no placement zones, the egress registers landed about 450 um from
their east-edge pins and setup missed by 509 ps, with 213 tracks of
overflow. Holding the merge buffers and arbiters in the east zone, at 60 or
100 um width, with or without routability-driven placement, or in the
east end of the spine, gave between 109,006 and 479,932 tracks of
overflow: 4,535 nets cross a cut at x = 1,070 um inside the spine, which
holds about 3,100 usable horizontal tracks on M4 and M6. Holding only the
egress registers in the east zone routed, and left these misses at global
route:

================================================  ==========
Path                                              Slack (ps)
================================================  ==========
``synack_ready`` to the arbiter's priority mask   -484
``synack_ready`` to a merge buffer credit         -383
merge buffer count to egress data                 -306
shard 3 and 7 events to the counters              -492
``tick`` to ``u_shard7``                          -456
``cfg_clear`` to ``u_shard7``                     -477
shard status to the enable sequencer              -422
``req_credit`` to the request station             -284
================================================  ==========

The ready inputs arrive 450 and 550 ps into the cycle and must meet only a
register enable, and the others are one-cycle signals across about 900 um,
where a repeated wire costs about 1 ps per um. These are RTL faults. The
fixes are a two-entry egress buffer whose ready only selects what it loads,
the merge moved to the middle of the spine with a pipeline register east to
each egress, and registers on the long one-cycle signals.

===================  ===========  ==========
Figure               No zones     Egress held
===================  ===========  ==========
WNS setup (ps)       -509         -490
Overflow (tracks)    213          2,813
Cells                n/a          51,268
===================  ===========  ==========
