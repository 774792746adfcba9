.. ===========================================================================
.. r12_release_1_0_1.rst : release 1.0.1, built from committed files alone
.. ===========================================================================

====================================================
r12 Release 1.0.1, built from committed files alone
====================================================

Release 1.0 was judged in a build folder that held files of earlier builds.
From a clean checkout and an empty build folder, ``make signoff`` stopped at
the top's finish stage: the top's picture (``flow/picture.tcl``) read the
shard abstract from ``build/syncache_shard/views``, which only an earlier
build had written, while the top is built on the changed shard's views in
``build/syncache_shard_eco/views``. This run fixes every such read, places
the top's scan pins as the interface gives them, adds the finished
databases to the hand-off, renews the record from whole runs, and then
releases from a clean clone into an empty build folder.

1 Reads of another build
========================

Every stage's inputs were read for files that only an earlier or another
build writes. The table gives each read of the shard by the top, the bump
model and the checks, what it read before and what it reads now. A clean
build writes the shard's views only in the folder named by ``SHARD_DIR``
(``build/syncache_shard_eco``).

=========================================  ====================================  ===========================================
Reader                                     Before                                Now
=========================================  ====================================  ===========================================
Top's picture (finish stage)               ``build/syncache_shard/views`` LEF,   ``SHARD_DIR``; stops when unset
                                           never written by a clean build
Top's flow settings (every stage)          ``SHARD_DIR``, else the folder above  ``SHARD_DIR``; stops when unset
Hand-off, top's constraints by mode        the folder above: ``make handoff``    ``SHARD_DIR`` of the collected shard
                                           gave it no ``SHARD_DIR``
Scan shift of the top (own check)          ``SHARD_DIR``, else the folder above  ``SHARD_DIR``; stops when unset
Target check of the top (own check)        ``SHARD_DIR``, else the unchanged     ``SHARD_DIR`` or ``--shard-def``; stops
                                           shard's DEF                           otherwise
Flat timing (own check)                    ``SHARD_DIR``, else the unchanged     ``SHARD_DIR``; stops when unset
                                           shard's netlist and SPEF
Flat timing cases (``make check-cases``)   broke the unchanged shard's files,    break copies of ``SHARD_DIR``'s files:
                                           which the check does not read: 3 of   5 of 5 caught
                                           5 cases passed unseen
Bump model (committed, generated)          not compared with the build           ``make check-bumps`` (in ``make checks``)
Top's sign-off, shard power                ``build/signoff/syncache_shard_eco``  unchanged: written by the same
                                                                                 ``make signoff``, guarded by
                                                                                 ``scripts/shard_run_current``
Changed shard's [frozen] start             ``build/syncache_shard/finish.def``   unchanged: written by the same build
=========================================  ====================================  ===========================================

Each new stop was seen to act: the ``shard_views`` cases draw the top's
picture with ``SHARD_DIR`` unset, empty and as built, and run scan shift,
the target check and flat timing without it (6 of 6); the hand-off cases
fail the complete case with the old hand-off script and pass it with the
new (12 of 12); the ``bumps`` cases fail a moved and a removed feed point
(3 of 3). ``make release`` (below) stops on a changed working tree and on a
used build folder (``release_guard``, 2 of 2).

2 Scan pins
===========

Only the top's own chains 8 to 11 had a pin region, so the ports of chains
0 to 7 took either open edge, and six went east (``scan_in[3]``,
``scan_in[7]``, ``scan_out[2]``, ``scan_out[3]``, ``scan_out[6]``,
``scan_out[7]``). Every pair now has a 10 um share of the spine's west edge,
from south to north chains 4 to 7, 8 to 11 and 0 to 3
(``scan_pin_pairs`` in ``flow/syncache.tcl``). In the final DEF all 24 scan
pins lie on the west edge; the top has 625 signal pins west and 1,028 east.
The top's placement changed with it: its setup slack at sign-off moved from
+40.9 to +27.8 ps, and flat setup from +9.2 to +3.2 ps.

3 Hand-off
==========

``make handoff`` now copies the finished databases of the top and of the
changed shard (``syncache.odb``, ``syncache_shard.odb``), and the manifest
records the version of the layout tool that wrote them
(``layout_tool_version``). The hand-off holds 20 files and its manifest.

4 Record runs
=============

``runs/signoff.csv`` was renewed by whole runs with ``--record`` of all
three configurations, on one build at 8 threads whose flow inputs are those
of the release commit (``make finish DESIGN=syncache eco-synth views
THREADS=8`` from an empty build folder, 4 minutes 47 seconds for every
stage of both levels):

- ``signoff run -j 8 signoff/syncache_shard_eco.toml --record``: SIGNOFF
  PASS, 1,040 s; no recorded figure moved.
- ``signoff run -j 4 signoff/syncache_shard.toml --record``: SIGNOFF PASS,
  1,793 s; no recorded figure moved.
- ``signoff run -j 8 signoff/syncache.toml --record``: SIGNOFF PASS,
  5,641 s (DRC 5,637 s on 928 of 4,640 windows); setup, hold, power, cell
  area and wire length moved with the new pins (table below).

The own checks (``make checks``) passed on that build, and ``make
check-cases`` passed every case.

==================================  ==============  ==============  ==============
Figure                              Shard           Changed shard   Top
==================================  ==============  ==============  ==============
Verdict                             SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
Setup WNS, func, SS (ps)            +65.7           +19.6           +27.8 (r11 +40.9)
Hold WNS, func, FF (ps)             +7.1            +5.4            +13.1 (r11 +12.8)
Static IR drop, VDD / VSS           0.44% / 0.47%   0.45% / 0.46%   1.28% / 1.10%
Power (mW)                          71.74           71.77           592.68 (r11 592.41)
Cell area (um2)                     4,154.4         4,202.1         9,348.9 (r11 9,400.9)
Wire length (um)                    305,447         315,102         2,044,322 (r11 2,028,920)
Port skew at SS (ps)                13.3            11.6            23.0
Coverage, lines and branches        100% and 100%   100% and 100%   98.8% and 97.2%
Mutants, all and control            30/30, 19/20    30/30, 19/20    30/30, 20/20
DRC markers judged                  0               0               0
Flat timing, setup and hold (ps)    n/a             n/a             +3.2 and +6.8
==================================  ==============  ==============  ==============

5 Release run
=============

The release procedure of the README was run on commit 774298d, with the
record of section 4 committed:

    git clone REPOSITORY release && cd release      # main at 774298d
    ln -s /var/cache/asyut/release/build build      # a new, empty folder
    make release THREADS=8

``make release`` found the working tree clean and the build folder empty,
then ran ``make signoff SIGNOFF_FLAGS=--release``, ``make handoff`` and
``make check-cases``. It ended with status 0 after 7,788 s (2 hours 10
minutes) at 8 threads: every stage of both levels from synthesis, the three
sign-off runs with ``--release`` (-j 8), the own checks, the hand-off and
the cases.

=====================================  ==================  ==================  ==================
Release run (``--release``)            Shard               Changed shard       Top
=====================================  ==================  ==================  ==================
Verdict                                SIGNOFF PASS (29)   SIGNOFF PASS (30)   SIGNOFF PASS (30)
Not applicable                         frozen, antenna,    antenna, rebuilt,   frozen, antenna,
                                       rebuilt, levels,    levels, faults      rebuilt, faults
                                       faults
Lock, record                           pass, 18 of 18      pass, 18 of 18      pass, 19 of 19
Setup WNS, func, SS (ps)               +65.7               +19.6               +27.8
Hold WNS, func, FF (ps)                +7.1                +5.4                +13.1
Static IR drop, VDD / VSS              0.44% / 0.47%       0.45% / 0.46%       1.28% / 1.10%
Power (mW)                             71.74               71.77               592.68
Port skew at SS (ps)                   13.3                11.6                23.0
Coverage, lines and branches           100% and 100%       100% and 100%       98.8% and 97.2%
Mutants, all and control               30/30, 19/20        30/30, 19/20        30/30, 20/20
DRC markers judged                     0                   0                   0 (928 of 4,640
                                                                               windows)
Run time (s)                           787                 967                 5,404 (DRC)
=====================================  ==================  ==================  ==================

The top's levels check read the changed shard's release run of the same
``make signoff``, after ``scripts/shard_run_current`` had passed it.

Own checks (``make checks``), all passed: scan shift of the shard (four
chains of 1,787 flip-flops) and of the top (chains 0 to 7 of 7,148, 8 to 10
of 3,607, 11 of 349), reset in four-state simulation, floorplan and scan of
both levels, targets of both levels, flat timing (setup +3.2 ps at SS, hold
+7.0 ps at FF in func and +6.8 ps in shift), and the bump model, equal to
the committed one. ``make handoff`` collected 20 files and the manifest,
at commit 774298d with a clean tree, runs r12, and the layout tool's
version. ``make check-cases`` passed every case: bumps 3, floorplan 4,
targets 3, flat timing 5, hand-off 12, release guards 2, reset 3, scan
shift 7, shard run guard 5, shard views 6.

The release build equals the record build of section 4: the synthesized
netlists, final DEF, netlists, SPEF and databases of all three
configurations and the shard views have the same SHA-256, and the GDS files
differ only in their date records (the same digest with BGNLIB and BGNSTR
left out). Every recorded figure of the release runs equals the record.

6 Against run r11
=================

- The shards are unchanged: every recorded figure and the views are those
  of run r11.
- The top's scan pins moved to the west edge, and its placement with them:
  setup +27.8 ps (+40.9), hold +13.1 ps (+12.8), power 592.68 mW (592.41),
  wire length 2,044,322 um (2,028,920), port skew 23.0 ps (34.5 at r10),
  clock latency at SS 724 ps; flat timing setup +3.2 ps (+9.2) and hold
  +6.8 ps (+2.6).
- The hand-off holds the two finished databases; its manifest names the
  layout tool's version and runs r12.
- The record (``runs/signoff.csv``) comes from whole runs of all three
  configurations.

7 Not judged or still weak
==========================

- Flat setup is met by 3.2 ps, on the ``synack_data`` output against its
  port budget, which flat counts from a mean clock arrival that takes in
  the shards' registers.
- The GDS writer stamps each build's date, so the GDS files, and the
  hand-off's hashes of them, differ from build to build although the
  layout is the same.
- CI stops at placement and never runs ``make release``; only a release
  run shows that the whole procedure works from committed files.
