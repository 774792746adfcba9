.. ===========================================================================
.. r09_second_signoff.rst : second whole sign-off of both levels
.. ===========================================================================

==========================================
r09 Second whole sign-off of both levels
==========================================

Both levels are rebuilt by ``make finish DESIGN=syncache THREADS=8`` from
synthesis to GDS at commit a76f5fb, and judged by ``signoff run
signoff/syncache_shard.toml --record`` and ``signoff run -j 8
signoff/syncache.toml --record``. The shard's
database is byte for byte that of run r05. The own checks ran as ``make
checks THREADS=4`` on the same databases.

1 Top level
===========

===============================  ==========  ===========
Figure                           Flow        Sign-off
===============================  ==========  ===========
Setup WNS, func, SS (ps)         +7.6        +1.9
Hold WNS, func, FF (ps)          +19.2       +14.1
Setup WNS, shift, SS (ps)        +283.7      n/a
Global-route edges over          183         n/a
Routing violations               0           0
Cells (top alone)                80,059      80,059
Logic cells of the netlist       n/a         37,381
Static IR drop                   n/a         1.20% (2%)
Power, shards included           n/a         593.9 mW
===============================  ==========  ===========

The shard gives SIGNOFF PASS (27 checks pass, the rest do not apply). The
top passes 28 checks and fails DRC, now listed in ``signoff/pending``. On
the sampled windows (928 of 4,640) three rules break:

- M7.W.2, 13 markers: the 2 um M7 straps astride each shard's middle are
  wider than the 0.64 um that M7 allows;
- V6.S.1-2-3, 136,789 markers: the core grid's stacked vias from M2 to M7
  stand closer than 45 nm; that connection needs a wider cut pitch, as
  the shard connection already has;
- M4.S.2, 70 markers, all inside the shard's own GDS: at about (125.56,
  75.46) um in the shard an M4-M5 via's M4 enclosure ends 36 nm from an M4
  wire, against 40 nm. The shard's own DRC drew 76 of its 378 windows and
  not that one.

The top's setup is met by 1.9 ps at SS on the ``synack_ready`` paths, hold
by 14.1 ps at FF. Port skew is 21.8 ps, clock latency 802 ps at SS.

What changed since run r07 (each with its commit):

- gate simulation: the bench judges the ports from the core reset's first
  effect, as the interface now states;
- structure: the reserved link bits are listed under ``[[allow]]``;
- GDS: the merge finds the shard's abstract and places the mirrored bottom
  row right; a missing GDS or LEF macro now fails the finishing stage;
- electrical: ports keep their buffers through setup repair, the reserved
  outputs' drivers are port buffers beside their pins, and slew repair
  runs with scan_mode free;
- hold: margins of 15 and 20 ps on global and extracted routes;
- IR drop: M8 at 5.4 um, M9 at 10.8 um, and 2 um M7 straps astride each
  shard's middle (run r08), fed from the bump model.

The first whole top run of this record lost the shards' power, because the
shard's GDS had been written again (the merge fix) after the shard's
recorded run, and the top would not take figures from a run of older
files. The shard's run was repeated on the new files (SIGNOFF PASS again),
and the top's power, IR and levels checks were run again with
``--only power,ir,levels --record``; the figures above are theirs.

2 Own checks
============

================================  ==========================================
Check                             Result
================================  ==========================================
Scan shift, shard                 4 chains, 0 wrong bits
Scan shift, top                   12 chains, eight of 7,147 flops through
                                  their shard's four chains, 0 wrong bits
Reset in four-state simulation    pass, no unknown value after the reset
                                  acts
Floorplan and scan, both levels   pass
Threshold mix and keep-out        pass; SLVT 0%, no net in the keep-out
Flat timing, top with 8 shards    setup +1.7 ps at SS; hold -0.5 ps at FF
================================  ==========================================

The flat timing's one miss is the hold of ``synack_ready`` into
``u_synack_egress.output_data[70]``. The port budgets count from the mean
clock arrival at the registers; flat, that mean takes in every register
inside the shards, which sit earlier on the tree than the top's egress
registers, so the port's hold reads about 20 ps tighter than in the top's
own timing, where it meets with +19.2 ps. The same port has 1.7 ps of setup
left flat, so a margin for one takes the other.
