.. ===========================================================================
.. r10_closure.rst : closing sign-off of both levels
.. ===========================================================================

===================================
r10 Closing sign-off of both levels
===================================

Both levels are rebuilt by ``make finish DESIGN=syncache THREADS=8`` and
judged by ``signoff run -j 7 signoff/syncache_shard.toml --record`` and then
``signoff run -j 8 signoff/syncache.toml --record`` at commit 8221db2, the
top only after ``scripts/shard_run_current`` found the shard's run whole and
on the current shard files. The own checks ran as ``make checks`` on the
same databases. The shard gives **SIGNOFF PASS** and the top
**SIGNOFF PASS**.

1 What changed since run r09
============================

Each change is fixed at its cause and has a commit of its own:

- Grid: the top's M7 straps astride each shard's middle are two pairs of
  0.64 um, within M7's widest rule (M7.W.2); the rail connection from M2 to
  M7 has a cut pitch of {0.34 0.08} (V6.S.1-2-3); the shard's M5 straps
  keep 0.2 um from every SRAM pin column, which removes the M4-M5 via that
  ended 36 nm from a record SRAM's pin wire (M4.S.2).
- Egress: the ready inputs reach only the read pointer and two occupancy
  flags of a two-entry output buffer, in place of the load of all 292
  output flops.
- Repair: HB delay cells serve hold repair alone, and chains of slew
  buffers that each repair pass left at a driver are removed after it.
- Spares: 300 spare cells and 75 tie cells in the shard for the late
  change.
- Bench: three phases that catch four surviving mutants.

2 Figures
=========

The table gives the sign-off figures of both runs. Setup is at SS and hold
at FF, both in the func mode.

==================================  ===============  ===============
Figure                              Shard            Top
==================================  ===============  ===============
Verdict                             SIGNOFF PASS     SIGNOFF PASS
Setup WNS, func, SS (ps)            +65.7            +30.0
Hold WNS, func, FF (ps)             +7.1             +13.7
Static IR drop, VDD / VSS           0.44% / 0.47% (1%)  1.28% / 1.10% (2%)
Power (mW)                          71.74            592.4, shards included
Logic cells of the netlist          17,735           34,845
Placed cells, taps and fill aside   25,295           74,582
Die (um2)                           34,956 (at most 35,000)  449,362
Clock latency at SS (ps)            272              836
Port skew at SS (ps)                13.3 (50)        34.5 (50)
Coverage, lines and branches        100% and 100%    98.8% and 97.1%
Mutants, all and control            30 of 30, 19 of 20  30 of 30, 20 of 20
Routing violations                  0                0
==================================  ===============  ===============

3 DRC draws
===========

The ASAP7 deck runs on a draw of windows, 36 or a fifth of the die's,
whichever is more. Each level was judged on its default draw and on two
others. A marker in a rule that stock blocks also break is counted apart
and not judged.

==============  =======  ===============  =========  ==============
Level           Draw     Windows          Judged     Stock markers
==============  =======  ===============  =========  ==============
syncache_shard  default  76 of 378        0          31,756
syncache_shard  seed 1   76 of 378        0          31,527
syncache_shard  seed 2   76 of 378        0          32,143
syncache        default  928 of 4,640     0          763,089
syncache        seed 1   928 of 4,640     0          754,545
syncache        seed 2   928 of 4,640     0          753,853
==============  =======  ===============  =========  ==============

The default draws are part of the whole runs above; the other draws ran
as ``signoff run --only drc --seed N`` on the same GDS files, as the
reports' input hashes show. The shard's draws 1 and 2 had first run on the
shard's GDS from before the repair change and passed there too; they were
run again on the final GDS. The top's global routing ends with 481 edges
over capacity, against 183 at run r09, and detailed routing leaves no
violation.

4 Own checks
============

================================  ==========================================
Check                             Result
================================  ==========================================
Scan shift, shard                 4 chains, 0 wrong bits; 32 spare flops off
                                  the chains with tied inputs
Scan shift, top                   12 chains, 0 wrong bits
Reset in four-state simulation    pass, no unknown value after the reset
                                  acts
Floorplan and scan, both levels   pass
Threshold mix and keep-out        SLVT 0% at both levels; no net crosses
                                  the keep-out
Flat timing, top with 8 shards    setup +26.3 ps at SS; hold +2.6 ps at FF,
                                  both modes
================================  ==========================================

Flat timing and the top's own timing differ at the ports. The port budgets
count from the mean clock arrival over the registers. Flat, that mean takes
in the shards' registers, so the top's input ports read their hold about
18 ps tighter than the top alone: ``rx_data`` into the ingress registers
has +20.5 ps of hold in the top's own timing (the layout tool's timer on
the final database) and +2.6 ps flat. Setup reads +26.3 ps flat against +30.0 ps at the top
alone.

5 Open
======

- Three mutants survive, each argued and not proved to change nothing at
  the ports or registers: shard #102 of the default draw (the slot pointer
  restarts at 32 after a clear, and all slot arithmetic wraps at 64),
  shard #108 of draw 7 (bit 1 of the result queue's write pointer flips on
  every cycle, which cancels between writes two cycles apart) and top #12
  of draw 7 (one stage-one tag register loads on every edge). Both levels
  still pass their mutant bars.
- Flat hold is met by 2.6 ps, on ``rx_data`` into the ingress registers.
- The top holds 28,564 slew and timing repair buffers beside 35,181 logic
  cells (``make cells``); slew repair on global routes keeps 20% of the
  limit in hand.

6 Report excerpts
=================

The last lines of the two whole runs:

::

    PASS  slack        36 of 36 items passed, 77 s
    PASS  ir           2 of 2 items passed, 772 s
    PASS  drc          3 of 3 items passed, 884 s
    PASS  mutants      2 of 2 items passed, 942 s
    SIGNOFF PASS syncache_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  slack        42 of 42 items passed, 573 s
    PASS  ir           2 of 2 items passed, 1725 s
    PASS  mutants      2 of 2 items passed, 1802 s
    PASS  drc          3 of 3 items passed, 5020 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS syncache: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
