.. ===========================================================================
.. r15_release_1_1.rst : setup recovery and release 1.1
.. ===========================================================================

============================================
r15 Setup recovery and release 1.1
============================================

The third change set toward release 1.1 (buffer and power recovery at both
levels, same function, RTL, outline, pins and targets), and the release.
Run r14 met the hold and repair buffer targets but left setup below
release 1.0's at the top (+12.2 against +40.9 ps), at the changed shard
(+17.6 against +19.6 ps) and in flat timing (+9.1 against +9.2 ps), and
global routing over capacity at both levels.

The changes were judged on a whole build of both levels at eight threads
(the evaluation build), by the stage logs, ``make cells``, the flat timing
check, a whole sign-off run of the changed shard and a timing-only
sign-off run of the top (``--only timing``). The shard before the late
change is byte for byte run r14's, since no change touches it. The
release run (section 7) then built and judged the release commit from
a clean clone.

1 The flat reference, read at the clock pin's transition
========================================================

Cause. Flat timing counts the top's port budgets from the mean clock
arrival of every register, the shards' included; the top's routing models
that mean from each shard's views (register count, mean arrival behind
the clock pin) and its own tree (run r14, section 2). A probe on run r14's
finished design (a scratch script, not in the repository, that loads the
design as the flat timing check does and averages the registers' clock
arrivals as the port budgets' mean does) put the
flat mean 5.2 ps after the top's at SS and 9.9 ps before it at FF; the
model had said 2.8 ps and 11.7 ps before. The shard's mean in its views is
taken at an ideal clock pin, while the top's tree gives each shard pin a
rising edge of about 36 ps at SS and 19 ps at FF, and the shard's mean
grows by a third of a ps for each ps of edge at SS (a sixth at FF).

Fix. ``flow/views.tcl`` writes the shard's mean for clock-pin transitions
of 0 to 80 ps (``mean_arrival_at_transition`` in ``views/*.clock``), and
``flat_reference_offset`` (``flow/common.tcl``) reads it at the transition
that the top's tree gives each shard pin. Applied by hand to run r14's
design (the shard's means at the measured pin transitions, weighted by
register count), the correction gives about -6.9 ps (SS) and +8.4 ps (FF),
within 2 ps of the probe.

Figures. On the evaluation build's finished design the same probe puts the
flat mean 5.9 ps (SS) and 17.7 ps (FF) before the top's; the model gave
4.0 and 16.5 ps at routing.

2 A later flat reference in the link pass
=========================================

Cause. With the corrected model, the slow corner's flat mean can lie after
the top's. That takes time from the inputs' setup and the outputs' hold in
flat timing, which the link pass (``flow/route.tcl``) did not model: it
moved only the outputs' setup and the inputs' hold. Run r14's flat setup
was limited at ``rx_valid`` into the ingress head gate (+9.1 ps flat
against +16.8 ps for the top alone).

Fix. The link pass now moves all four sides by the modelled offset at
their corner (``LINK_REPAIR_PS`` has four values in
``constraints/syncache.sdc``), and the inputs' setup keeps the setup
guard of 20 ps. The shard clock delay rounds (``flow/cts.tcl``) may leave
the slow corner's flat mean up to the offset limit (12 ps) after the
top's instead of stopping at zero. In the evaluation build the one round
would have put it 18.2 ps after the top's and was taken back, so the
shards' clock pins have no delay buffer.

3 Clock gates with slow enables
===============================

Cause. With the repair aiming at 50 ps (section 4) a first evaluation
build still ended at +6.9 ps of top flow setup, on ``rx_valid`` into
``u_ingress.u_head_gate.u_icg/ENA``. The tree builder sizes each clock
gate for its branch and had made that gate ICGx6p67DC_ASAP7_75t_R, whose
enable setup at SS is 116.7 ps on that path, against 50.7 ps for run r14's
ICGx4_ASAP7_75t_L. Timing repair leaves clock cells alone, so no repair
could mend the path.

Fix. ``speed_clock_gates`` (``flow/common.tcl``) gives every clock gate
whose enable misses the stage's setup margin the level's
``fast_clock_gate``, ICGx5_ASAP7_75t_L at the top, the shortest enable
setup among the LVT gates (103 ps at the slowest table point, against up to
207 ps for the RVT dual-clock gates). It runs after the tree and on global
routes. In the evaluation build it changed the head gate alone.

Figures (first evaluation build -> evaluation build): top flow setup at
finish +6.9 -> +28.7 ps; routed setup before the hold repair +4.1 ->
+42.2 ps.

4 A 50 ps setup aim at the top
==============================

Cause. The top's repairs on global routes and on extracted wires aimed at
10 ps of setup; the flow ended at +16.8 ps and sign-off read +12.2 ps (run
r14). About 80 ends lay below 50 ps, all on the links.

Fix. Both repairs aim at 50 ps (``route_setup_margin``,
``routed_setup_margin``). The hold repair after routing, which pads to
20 ps, then took the worst end from +42.2 to +28.7 ps in the flow.

5 The late change's 20 ps aim
=============================

Cause. The late change's routed repair aimed at 10 ps and stopped at
+12.0 ps; sign-off read the changed shard at +17.6 ps (run r14), below
release 1.0's +19.6 ps.

Fix. The repair aims at 20 ps in up to three rounds
(``eco_setup_margin``, ``eco_repair_rounds``). The second round reaches
+21.2 ps. ``[frozen]`` passes with the same spare, ``spare_decide_136``.

6 Figures of the evaluation build
=================================

Run r14's figures are those of its whole ``--record`` runs and its build
8; the evaluation build's come from the runs named in the opening
paragraph. The top's sign-off setup and hold here are from a timing-only
run; section 7 gives the release run's whole runs.

==================================================  ===============  ==================
Figure                                              Run r14          Evaluation build
==================================================  ===============  ==================
Hold buffers, shard (changed) / top                 586 / 2,344      586 / 2,770
Slew and timing repair buffers, top                 18,546           18,207
Global-route overflow, shard / top (edges)          1 / 429          1 / 437
Changed shard setup / hold at sign-off (ps)         +17.6 / +10.3    +26.1 / +10.1
Top setup / hold at sign-off (ps)                   +12.2 / +2.2     +18.8 / +12.0
Top flow setup at finish, SS (ps)                   +16.8            +28.7
Flat timing setup at SS (ps)                        +9.1             +16.4
Flat timing hold at FF, func / shift (ps)           +9.9 / +2.3      +2.7 / +2.7
Modelled flat offset at routing, SS / FF (ps)       +2.7 / +11.7     +4.0 / +16.5
Changed shard power (mW)                            71.89            71.89
==================================================  ===============  ==================

The top's worst setup path at sign-off is now ``rx_data[16]`` to
``u_ingress.head_descriptor[17]`` (+18.8 ps). Its input buffer is a hold
delay cell (HB1xp67_ASAP7_75t_R) that the hold repair made of the port
buffer, driving 12.2 fF with a 286 ps edge; sign-off reads the path about
22 ps below the flow. The flow's worst is ``synack_ready`` into
``u_synack_egress.output_valid`` (+28.7 ps).

7 Release run
=============

First release run. ``make release THREADS=8`` in a clean clone of
e5850b8 with an empty build folder ran 1 hour 52 minutes (6,715 s). It
built both levels, the shard before and after the late change and the
shard views, and judged the three with ``signoff run --release``: **SIGNOFF
PASS** for the shard (29 checks) and the changed shard (30 checks), and
**SIGNOFF FAIL** for the top, 29 checks passed and one failed, record:
``cell_area_um2`` 8,374.4 against run r14's recorded 8,099.3 um2 (the
tolerance is 2%, 162 um2). The top's setup and hold moved as well, within
the record's tolerance of 0.02 ns. ``make signoff`` stops after the own
checks, which all passed; ``make handoff`` and ``make check-cases`` did
not run. DRC passed on the default draws (the shard and the changed shard
76 of 378 windows, the top 928 of 4,640).

Record renewed. On that release build, the top and the changed shard were
run again with ``--record`` and every check but ``drc``, whose figures are
not recorded (28 and 27 checks passed). Every check of both runs passed
and wrote the figures of the table below into ``runs/signoff.csv``
(commit 2914e09). The shard's figures in the release run equalled the
recorded ones, so its rows stand.

Floorplan cases. ``tests/cases/check_floorplan`` has a case of its own for
``scan_mode`` through the port's first buffers
(``top_scan_mode_inverted.pl``: the two buffers that the port drives become
inverters, and the check finds the top's chain 0 broken). Run by hand, the
runner gave the top no ``SHARD_DIR``, and both top cases ended with an
error that it counted as a catch; it now takes the changed shard by
default and counts a case as caught only on a ``FAIL`` line (commit
70a3baf). Through ``make check-cases`` the top cases had their
``SHARD_DIR``. Commit 5e81c85, after the release commit, asks the same of
the scan shift and target case runners, which counted any failure as a
catch: a case that cut the shard's DEF short now counts as failed
(``check_targets: FAIL syncache_shard holds no standard cells`` is no
judged fault), and a runner with no case fails. On the release build of
e5850b8 all cases were caught (scan shift 8 of 8, targets 3 of 3,
floorplan 5 of 5).

DRC draws. On the release build of e5850b8, whose finish DEFs equal those
of the second release run at all three levels, ``--only drc --seed 1`` and
``--seed 2`` passed for the shard and the changed shard (76 of 378
windows each). The top's draws 1 and 2, started beside the second release
run at three and four jobs, had run the deck on 238 and 162 of their 928
windows after 79 and 52 minutes and were stopped to give the release run
their cores. After the second release run, ``--seed 1`` was run again on
its build, alone at 14 jobs, and passed (928 of 4,640 windows, 3,216 s).
``--seed 2`` followed there, alone at 14 jobs, and passed too (928 of
4,640 windows, 3,263 s). Every configuration is thus clean on its default
draw and two ``--seed`` draws.

Second release run. ``make release THREADS=8`` in a clean clone of
70a3baf with an empty build folder.

It ended with status 0 after 2 hours 30 minutes (9,021 s): **SIGNOFF
PASS** with ``--release`` for the shard (29 checks), the changed shard (30
checks) and the top (30 checks, record included, DRC clean on 928 of 4,640
windows), with the same figures as the first run; every own check passed
(flat timing setup +16.4 ps at SS, hold +2.7 ps at FF in both modes);
``make handoff`` collected 20 files naming runs r15 and commit 70a3baf;
and every case of ``make check-cases`` was caught or behaved as expected
(bumps 3, cell table 6, floorplan 5, targets 3, flat timing 5, hand-off
12, release guard 2, reset 3, scan shift 8, shard run 5, shard views 6).
Its finish DEFs equal the first run's at all three levels, byte for byte.
Release 1.1 is commit 70a3baf.

==================================================  ==================
Figure (release build of e5850b8)                   Run r15
==================================================  ==================
Setup at SS, shard / changed shard / top (ps)       +101.5 / +26.1 / +18.8
Hold at FF, shard / changed shard / top (ps)        +10.5 / +10.1 / +12.0
Flat timing setup at SS / hold at FF (ps)           +16.4 / +2.7 (func and shift)
Power, shard / changed shard / top (mW, TT)         71.87 / 71.89 / 593.24
IR drop, shard / top, VDD (VSS at the top)          0.35% / 1.29% (1.10%)
Port skew, shard / changed shard / top (ps)         11.1 / 11.5 / 30.3
Top clock latency at SS (ps)                        766
Cell area, shard / changed shard / top (um2)        3,996 / 4,043 / 8,374
Placed cells, shard / changed shard / top           21,788 / 22,311 / 57,428
Coverage, top, lines / branches                     98.8% / 97.2%
==================================================  ==================

Power is sign-off's workload figure at TT. Placed cells are sign-off's
count of each level alone; ``make cells`` on the same build gives the
table of kinds in the README (hold buffers 586 and 2,770, repair buffers
18,207 at the top, overflow 1 and 437 edges).

8 Open
======

- Global routing is still over capacity at both levels, 437 edges at the
  top and 1 in the shard (``signoff/pending``).
- Top setup at sign-off stays below release 1.0's (+18.8 against
  +40.9 ps), after three change sets (run r14's clock delay, run r14's wire
  and zone changes, this run's model, fast gates and 50 ps aim): the link
  inputs carry the hold delay that flat timing's earlier reference at FF
  needs, and sign-off reads the padded port paths below the flow
  (``signoff/pending``).
- Flat hold is +2.7 ps at FF in both modes, the narrowest of the hold
  figures.
- The crosstalk cures stay off at the top (run r14, section 1).
- The model of the flat reference read 1 to 2 ps less offset than the
  probe measured (section 1).

9 Report excerpts
=================

Lines of the second release run's log (``make release THREADS=8`` in a
clean clone of 70a3baf, with the wall time that its wrapper printed; the
clone's path is shortened to build/), in
their order:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 79 s
   PASS  drc          3 of 3 items passed, 844 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS syncache_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  slack        36 of 36 items passed, 91 s
   PASS  drc          3 of 3 items passed, 1143 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS syncache_shard_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  slack        42 of 42 items passed, 581 s
   PASS  drc          3 of 3 items passed, 6140 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS syncache: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own checks passed
   handoff: 20 files in build/handoff, runs r15 (shard) and r15 (top), commit 70a3baf65504
   rc 0 end Thu Dec 24 17:41:35 UTC 2026 wall 9021 s

Flat timing of that build (``build/checks/flat_timing.log``):

.. code-block:: text

   func   slow  setup WNS     16.4 ps  TNS        0.0 ps  hold WNS     28.7 ps  TNS        0.0 ps
   func   fast  setup WNS    181.0 ps  TNS        0.0 ps  hold WNS      2.7 ps  TNS        0.0 ps
   shift  slow  setup WNS    369.6 ps  TNS        0.0 ps  hold WNS     28.7 ps  TNS        0.0 ps
   shift  fast  setup WNS    707.8 ps  TNS        0.0 ps  hold WNS      2.7 ps  TNS        0.0 ps
