.. ===========================================================================
.. r13_scan_order_by_gate.rst : recovery, scan chains ordered by clock gate
.. ===========================================================================

=====================================================
r13 Recovery: scan chains ordered by clock gate
=====================================================

The first change set toward release 1.1 (buffer and power recovery at both
levels, same function, RTL, outline, pins and targets). The build of
release 1.0.1 (run r12) spends 4,245 hold buffers in each shard and 9,437
at the top, and 27,725 slew and timing repair buffers at the top; global
routing ends 2 edges over capacity in the shard and 461 at the top.
``make cells`` now fails over the targets of 2,000, 5,000 and 20,000
buffers and any overflow.

1 Cause
=======

After the shard's clock tree, 2,121 endpoints missed hold at FF (WNS
-24.6 ps), and the worst of them in the tree stage's hold report are scan
hops from QN to SI between flip-flops under different clock gates: the
chains are stitched by location after global placement, so consecutive
flip-flops often sit on different gated branches, and a capture clock that
passes another gate arrives some 28 ps later. Each such hop takes hold
buffers at every repair step.

2 Change
========

``flow/place.tcl`` still routes each chain through its strip in bands, and
then regroups that order by clock gate: the flip-flops under one gate
follow each other in the route's order, and the groups follow each other
in the order in which the route first meets them, so a chain crosses from
one gated branch to another once a group. The chain still starts on the
route's first flip-flop and ends on its last, beside its scan pins: the
path from the last flip-flop to ``scan_out`` is timed in every mode. A
first form that put the last flip-flop's group last without keeping it at
the route's end left ``scan_out[10]`` 345 ps short at the top's placement;
the form above keeps it. Where the first and the last flip-flop share a
gate, that group is split in two halves of the route.

3 Figures
=========

Both builds at 8 threads from the same synthesized netlists. The release
figures are from the release run's stage logs (run r12), the new ones from
the stage logs of a build of the change and its own checks. These are flow
figures; neither level has been signed off on the change.

==============================================  ===============  ===============
Figure                                          Release 1.0.1    With the change
==============================================  ===============  ===============
Shard: endpoints missing hold after the tree    2,121            395
Shard: hold buffers at the clock tree           2,176            380
Shard: hold buffers on global and final routes  2,069            37
Shard, changed: hold buffers (``make cells``)   4,245            417
Shard: global-route overflow (edges)            2                2
Shard: flow setup WNS at finish, SS (ps)        +54.4            +113.6
Shard, changed: ECO repair, setup WNS (ps)      +9.8             +10.2
Top: hold buffers at the clock tree             1,032            556
Top: hold buffers on global and final routes    8,406            2,651
Top: hold buffers (``make cells``)              9,437            3,211
Top: slew and timing repair buffers             27,725           27,223
Top: global-route overflow (edges)              461              426
Top: flow setup WNS at finish, SS (ps)          +33.7            +49.7
Flat timing, setup at SS (ps)                   +3.2             +9.1
Flat timing, hold at FF, func / shift (ps)      +7.0 / +6.8      -12.0 / -6.5
==============================================  ===============  ===============

The hold targets are met at both levels in the flow. The placed shard is
equivalent to the RTL (``make equiv``, scan enable and mode at 0), and
scan shift passes through every chain of both levels (shard chains of
1,787, top chains of 7,148, 3,607 and 349), with the changed shard's
renewal register in chain 3 as before.

4 Open
======

- Flat hold now fails: ``synack_ready`` to ``u_synack_egress.output_valid``
  at -12.0 ps (func, FF) and ``scan_in[10]`` to ``u_hash.out_descriptor``
  at -6.5 ps (shift, FF). Both are input ports of the top, whose budgets
  flat timing counts from a mean clock arrival that takes in the shards'
  registers; the top alone meets them. In the flat report the input delay
  counts from a flip-flop of ``u_shard2`` clocked at 439.7 ps at FF, and
  ``output_valid`` is clocked at 509.3 ps, 70 ps later, which the top's
  link hold pass (40 ps) does not cover. The hold buffers that the routed
  repair's 20 ps margin bought before covered this; the next change must
  model the flat reference in the top's repair rather than buy it back.
  ``make signoff`` fails its own checks until then.
- Slew and timing repair at the top (27,223) and global-route overflow at
  both levels are not yet addressed.
- Neither level has been signed off with the change; release 1.0.1 stays
  the released build.
