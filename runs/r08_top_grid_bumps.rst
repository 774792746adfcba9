.. ===========================================================================
.. r08_top_grid_bumps.rst : top supply grid and bump model
.. ===========================================================================

==========================================
r08 Top supply grid and bump model
==========================================

Run r07 read a static drop of 3.92% at the top against its 2% share, with
the supply fed over the M9 pin shapes. These runs found the cause and set
the grid and the bump model. All are ``signoff run`` on the top's power and
IR checks, or the sign-off's own IR script run again on the same layout with
other feed points, each with the shards at the 71.87 mW of their own
recorded run.

1 Cause
=======

The top's analysis takes a hardened shard's whole current at the middle of
its M6 supply pins: on ``u_shard1`` in run r07, 25 VSS pins each took 2.5 to
4.9 mA at x = 408.483 um. The M7 straps there lay 4.7 and 6.1 um away, so
each pin's share ran that far along the 0.288 um M6 pin (1.3 ohm a micron)
before it reached a strap. That alone made about 15 mV of the 27.4 mV drop.

2 Grid
======

=====================================================  =====================
Grid (M9 pins as the feed)                             Worst drop
=====================================================  =====================
r07: M7 pairs 10.8 um apart, M8 and M9 21.6 um apart   3.92% (VSS)
Pair of 2 um M7 straps astride each shard's middle,    0.88% (VDD)
M7 pairs 10.8 um apart over the shards, M8 and M9
10.8 um apart
=====================================================  =====================

The second row is the sign-off's IR script of run ``top_A`` (layout of the
flow at this record's commit) run again with the shards' power entered,
which the first run of ``top_A`` had lost: the shard's own run was started
at the same time and emptied the folder that the top reads its power from.

3 Bump model
============

Each bump is a 16 um pad, modelled by feed points every 2 um along each M9
strap of its net under the pad, VDD and VSS in a checkerboard.

==========================================  ============  ===========  ===========
Array                                       Straps a pad  VDD          VSS
==========================================  ============  ===========  ===========
43.2 um, from (20, 20) um                   1 or 2        n/a          3.55%
32.4 um, from (16.2, 16.2) um               1 or 2        1.72%        2.87%
32.4 um, from (30, 25) um                   1 or 2        n/a          2.47%
32.4 um, from (13.16, 36.18) um             2             2.06%        1.77%
32.4 um, from (13.16, 16.2) um              2             1.72%        1.89%
Same, ``signoff run`` (run ``top_B5``)      2             1.71%        1.87%
==========================================  ============  ===========  ===========

Last, M8 was drawn at 5.4 um instead of 10.8 um (1.6 um straps, 1.1 um
apart), on the same bump model (``signoff run`` of a scratch layout,
``top_v8``): VDD 1.16% at ``u_shard6`` and VSS 1.20% at ``u_shard2``. M8
carries no signals, so the denser grid costs no routing; it is the grid of
the final layout.

A pad that covers a single strap of its net feeds it through one strap's
width, and the drop rises by about 1%. Columns at x = 13.16 um plus
multiples of 32.4 um put two straps of each net under every pad. The last
32.4 um array is the model: 210 bumps of each net, written into the
sign-off configuration by ``scripts/bump_sources.py``. With M8 at 10.8 um it
met the 2% share with only 0.13% to spare on VSS, at ``u_shard2``; with M8
at 5.4 um the spare is 0.8%.
