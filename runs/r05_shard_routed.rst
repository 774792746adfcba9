.. ===========================================================================
.. r05_shard_routed.rst : the shard through routing, GDS and sign-off
.. ===========================================================================

=================================================
r05 The shard through routing, GDS and sign-off
=================================================

The shard runs from its placed database through the clock tree, routing on
M2 to M6 and finishing, then its LEF abstract and one Liberty view a corner,
each written in a session of its own. Three settings decided the run. The
SRAM clock pins stay on the register tree, since taken off and driven after
the tree they were clocked about 110 ps after their registers at the fast
corner. M5 and M6, which carry no cell pins, keep a global-route reserve of
0.15 against 0.25 below. The routed database keeps 12 ps of hold, because
flat timing at the top reads hold inside a shard a few ps worse than the
shard alone.

The run is ``make views DESIGN=syncache_shard THREADS=8`` followed by
``signoff run -j 6 signoff/syncache_shard.toml`` at commit 70ac08a. A
rebuild of the same inputs at eight threads gave the same database.

===============================  ==========  ===========
Figure                           Flow        Sign-off
===============================  ==========  ===========
Setup WNS, func, SS (ps)         +102.7      +117.8
Hold WNS, func, FF (ps)          +11.9       +8.2
Setup WNS, shift, SS (ps)        +9,092      +9,118
Global-route edges over          4           n/a
Routing violations               0           0
Cells                            25,126      25,126
Utilization                      n/a         54.2%
Static IR drop                   n/a         0.34% (1%)
Clock latency, skew              n/a         282 ps, 24.5 ps
Port skew                        n/a         13.3 ps
Power                            n/a         71.9 mW
===============================  ==========  ===========

Sign-off's verdict is OPEN. Every layout, timing, power and deck check
passes. Three items are open: gatesim, in which the testbench judges the
egress links before the core reset has taken effect from random start
states; structure, where ``scan_mode`` is an unread input of the common
scan interface, now listed under ``[[allow]]`` with its reason but not yet
judged again; and the record of the run in ``runs/signoff.csv``.
