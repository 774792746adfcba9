.. ===========================================================================
.. r17_top_density.rst : the top's layout recovered after the RTL mend
.. ===========================================================================

===================================================
r17 Top placement density and setup repair rate
===================================================

Run r16 laid out the dirty flag's RTL mend and the scan timing mends, and
the top's layout fell below release 1.1's figures: sign-off setup +15.2 ps
(release 1.1: +18.8 ps), global routing 1,194 edges over the adjusted
capacity (release 1.1: 437), and the top's DRC draws 1 and 2 not run to
their end. This run changes two layout settings of the top and nothing
else: RTL, constraints, outline, pins, floorplan and targets are run
r16's. The shard's flow settings are unchanged, and both shard
configurations are byte for byte run r16's (section 4).

1 Cause
=======

Congestion. The top's spine holds about 8,000 um2 of cells in about
128,000 um2, so global placement packs each cluster of cells to the
density target. At 0.60, the eight merge buffers, where the shards' result
buses meet, filled about 110 x 100 um at x 650 to 750 um, and 1,029 of
run r16's 1,194 edges over capacity lay there (x 600 to 750 um, y 150 to
250 um).

Setup. Run r16's worst path in the flow ran from ``rx_valid`` at x = 2 um
to the ingress head clock gate and back, 372 um out and 103 um back. The
setup repair on global routes stopped at -31.6 ps because each further
step cost more area than its default rate of area for slack allows, and
the top's cells take under 2% of its core.

2 Changes
=========

- ``flow/syncache.tcl``: the top's placement density target is 0.40
  (was 0.60), with the reason beside it.
- ``tools/pnr_settings.tcl``: the top's setup repair may spend more cell
  area for each ps of slack that it wins, so that it goes on where run
  r16's repair stopped; the shard's settings are unchanged.

3 Evaluation builds
===================

Each build ran at 8 threads from run r16's floorplan of the top and its
shard views, both changes in, with only the density varied. Sign-off
timing is ``signoff run --only slack`` on the build.

=======  ========  ================  ==========  =======================
Density  Overflow  Flow setup at SS  Hold at FF  Sign-off setup / hold
=======  ========  ================  ==========  =======================
0.60     1,194     +6.8 ps           +16.9 ps    +15.2 / +9.9 ps (r16)
0.40     136       +45.1 ps          +17.8 ps    +33.4 / +16.5 ps
0.30     176       -2.3 ps           +19.9 ps    not run
=======  ========  ================  ==========  =======================

The run r16 row has the old repair rate. At 0.40 the merge keeps 14 of
the edges; the other 122 lie at the egress zone's west edge. At 0.30 the
longer wires cost setup and the zone's edge overflowed more, so 0.40 was
kept.

4 Run
=====

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of
commit 4f67113 with an empty build folder (2 hours 20 minutes). It built
both levels, the shard before and after the late change and the shard
views, signed off the three configurations with ``--record`` and ran the
own checks. The top's DRC took 6,178 s at 8 jobs.

Shard. Both shard configurations are byte for byte run r16's: the finish
DEF of the shard (sha256 ``09cbba18fd8d8513...``) and of the changed shard
(``ceaf36df4fff48ef...``), the changed shard's LEF (``7f640483c78800fa...``)
and its slow Liberty (``ea7c396333da7b0d...``) equal those of the run r16
build, and their sign-off figures in ``runs/signoff.csv`` did not change.

Top flow. Global routing ends 136 edges over the adjusted capacity (run
r16: 1,194), 122 of them at the egress zone's west edge (x 1,090 to 1,096
um, y 174 to 216 um) and 14 at x 554 to 717 um; every such edge keeps free
tracks, and detailed routing leaves no violation. The setup repair on
global routes ends at +53.4 ps (run r16: -31.6 ps); the flow's final setup
is +45.1 ps at SS (``synack_ready`` into ``u_synack_egress.output_valid``,
behind three hold cells of 176 ps) and its hold +17.8 ps at FF.

Sign-off. **SIGNOFF PASS** for the shard (28 checks), the changed shard
(29 checks) and the top (29 checks); record is not applicable in a
``--record`` run, which wrote the figures into ``runs/signoff.csv``.
Every own check passed; flat timing:

.. code-block:: text

   func   slow  setup WNS     20.0 ps  TNS        0.0 ps  hold WNS     14.5 ps  TNS        0.0 ps
   func   fast  setup WNS    206.6 ps  TNS        0.0 ps  hold WNS      5.9 ps  TNS        0.0 ps
   shift  slow  setup WNS    374.6 ps  TNS        0.0 ps  hold WNS     14.5 ps  TNS        0.0 ps
   shift  fast  setup WNS    707.4 ps  TNS        0.0 ps  hold WNS      5.9 ps  TNS        0.0 ps

Flat setup is now limited inside the shards
(``u_pipeline.forward_record[1]`` into the renewal register
``u_pipeline.back_renew``, +20.0 ps at SS), and flat hold at the ``rx_data``
inputs into the ingress skid and head registers (+5.9 ps at FF).

Draws. Each ``signoff run --only drc --seed N`` below ended with
``PASS drc``:

==============  =====  ====  =================  =======
Configuration   Draw   Jobs  Windows            Time
==============  =====  ====  =================  =======
shard           1, 2   3     76 of 378 each     720 s, 705 s
changed shard   1, 2   2     76 of 378 each     1,463 s, 1,446 s
top             1, 2   4     928 of 4,640 each  8,650 s, 8,719 s
==============  =====  ====  =================  =======

The changed shard's and the top's draws ran on the build of the sign-off
run above. The shard's draws ran, beside it, on a build of commit 6b692b5
in the working copy, whose shard finish DEF has the same sha256.

Cases and CI. On the sign-off run's build every case of ``make
check-cases`` was caught or behaved as expected (bumps 3, cell table 6,
floorplan 5, targets 3, flat timing 5, hand-off 12, release guard 2, reset
3, scan shift 8, shard run 5, shard views 6). CI (``.ci/run``) passed with
an empty HOME in clean clones of 4f67113 (28 minutes) and of f7f9b8c (35
minutes).

Hand-off. ``make handoff THREADS=4`` on the same build, in the clone at
commit f5872e8, collected 20 files naming run r17 for both levels.

==================================================  ======================  ======================
Figure                                              Run r16                 Run r17
==================================================  ======================  ======================
Setup at SS, shard / changed shard / top (ps)       +101.5 / +26.1 / +15.2  +101.5 / +26.1 / +33.4
Hold at FF, shard / changed shard / top (ps)        +10.5 / +10.1 / +9.9    +10.5 / +10.1 / +16.5
Top setup / hold in shift, SS / FF (ps)             +408.7 / +9.9           +390.9 / +16.5
Flat timing setup at SS / hold at FF (ps)           +18.0 / +2.9            +20.0 / +5.9
Power, shard / changed shard / top (mW, TT)         71.87 / 71.89 / 592.65  71.87 / 71.89 / 592.82
IR drop, top, VDD / VSS                             1.29% / 1.10%           1.29% / 1.10%
Port skew in func, changed shard / top (ps)         11.5 / 38.6             11.5 / 23.6
Clock latency of the top at SS (ps)                 856                     797
Cell area, top (um2)                                8,102                   8,225
Hold buffers / repair buffers, top                  1,914 / 18,756          2,719 / 18,303
Global-route overflow, shard / top (edges)          1 / 1,194               1 / 136
==================================================  ======================  ======================

Setup and hold figures are estimates (typical-only SRAM models). The
top's hold at FF is +16.5 ps in both modes (``u_ingress.skid_descriptor``
into ``u_ingress.head_descriptor``).

5 Open
======

- Global routing ends 136 edges over the adjusted capacity at the top and
  1 in the shard; the target is 0 (``signoff/pending``).
- The top's sign-off setup is +33.4 ps, below release 1.0's +40.9 ps, the
  recovery's target (``signoff/pending``). The flow reads +45.1 ps on the
  same path; the hold cells behind the link input carry the difference.
- Flat hold, +5.9 ps at FF, is the design's narrowest hold figure.

6 Report excerpts
=================

Lines of the sign-off run's log (``make signoff THREADS=8
SIGNOFF_FLAGS=--record``), in their order:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 112 s
   PASS  drc          3 of 3 items passed, 876 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS syncache_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        36 of 36 items passed, 91 s
   PASS  drc          3 of 3 items passed, 918 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS syncache_shard_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  slack        42 of 42 items passed, 509 s
   PASS  drc          3 of 3 items passed, 6178 s
           note: the deck ran on 928 of the die's 4640 windows; --seed draws others
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS syncache: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own checks passed

The top's worst paths in sign-off's slack check (``report.json``):

.. code-block:: text

   setup/func/SS  | 0.033367 ns (at least 0), synack_ready to u_synack_egress.output_valid$_DFF_P_/D
   hold/func/FF   | 0.016455 ns (at least 0), u_ingress.skid_descriptor[147]$_DFF_P_/QN to u_ingress.head_descriptor[147]$_DFF_P_/D
   setup/shift/SS | 0.39089 ns (at least 0), u_apb.counter_index[3]$_DFFE_PP_/QN to u_counters.snapshot[7]$_DFF_P_/D
   hold/shift/FF  | 0.016455 ns (at least 0), u_ingress.skid_descriptor[147]$_DFF_P_/QN to u_ingress.head_descriptor[147]$_DFF_P_/D

The draws' verdict lines:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 720 s     (shard, --seed 1)
   PASS  drc          3 of 3 items passed, 705 s     (shard, --seed 2)
   PASS  drc          3 of 3 items passed, 1463 s    (changed shard, --seed 1)
   PASS  drc          3 of 3 items passed, 1446 s    (changed shard, --seed 2)
   PASS  drc          3 of 3 items passed, 8650 s    (top, --seed 1)
   PASS  drc          3 of 3 items passed, 8719 s    (top, --seed 2)
