.. ===========================================================================
.. r16_dirty_flag_scan_timing.rst : dirty flag, scan_en and scan port timing
.. ===========================================================================

==================================================
r16 Dirty flag, scan_en in shift, scan port budget
==================================================

One RTL mend and two constraint mends on release 1.1, laid out and signed
off at all three configurations (the shard before the late change, the
changed shard and the top), with flat timing again. Nothing else changed:
the outline, pins, floorplan, flow settings and targets are release 1.1's.

1 The dirty flag after a disable as ACTIVE rises
================================================

Cause. The APB side cleared the dirty flag only when ACTIVE, after its
two-flop synchronizer into pclk, rose while the ENABLE register was still
1. A disable write that took effect within the synchronizer's delay after
ACTIVE rose left the flag set, although the copy had been used and nothing
had been written since, so the next enable cleared every live entry. The
sequencer also makes an ACTIVE pulse of one clk cycle when ENABLE falls
just as it enters ON, which a level synchronizer on pclk can miss. The
locked bench's run dr4 ends with this race (eleven rounds, the disable
write started every fourth clk cycle up to the rise of rx_ready), and
failed there with a result mismatch and then its watchdog.

Fix (``rtl/syncache_control.v``, ``rtl/syncache_apb.v``, ``rtl/syncache.v``).
The core drives ``copy_used``, set as the sequencer enters ON and cleared
at the next copy. The next copy needs ENABLE written 0 and then 1, so the
level lasts at least two pclk cycles and is never missed. It crosses in the
status synchronizer (now four bits wide), and its rise clears the flag once
ENABLE has been written 1 since the APB reset, so that a use still in the
synchronizer at an APB reset is ignored. A configuration write accepted in
the same cycle wins. Specification 4.1 and interface 5.3 give the new rule.

Bench. All twelve runs pass on the RTL in Verilator, dr4 included; 8 of
its 11 race rounds took descriptors before the disable.

2 scan_en timed in shift
========================

Cause. Both SDC files held scan_en at 1 in shift and at 0 in func, so no
sign-off mode, flat timing run or hand-off SDC timed its paths to the scan
enables and the clock gates' test enables, while the layout-only
exceptions on scan_en gave that shift timing as their reason.

Fix (``constraints/syncache.sdc``, ``constraints/syncache_shard.sdc``).
Shift holds only scan_mode at 1 at both levels, as layout does. The three
clk-to-pclk crossing bounds at the top now end at the D pins, so that
scan_en's paths to the scan enables of those pclk flops are timed in shift
like any other pclk flop rather than claimed by the one-cycle bound.

3 Scan ports at 4 ns outside in shift
=====================================

Cause. The top's SDC and sign-off configuration gave scan_in and scan_out
the parser link's 400 ps outside the die in both modes, against the
specification's 4 ns in shift (section 9), and the integration document
(section 3.1) passed 0.400 ns on to the chip team.

Fix. In shift every scan port, scan_en and scan_mode included, has 4 ns
outside the die in the top SDC and in the sign-off configuration's port
budgets; func and layout keep 400 ps on the scan data ports, which leaves
less inside than shift. Integration 3.1 and the interface's delay table
give 4.0 ns.

4 The late change's bench patch at an offset
============================================

dr4's race added 52 lines to the bench ahead of the late change's bench
patch, whose hunks then applied only at an offset, which ``make eco-rtl``
refused. The bench patch may now apply at an offset; fuzz stays refused
for both patches, and offsets for the RTL patch, since ``rtl/`` is frozen.
An RTL copy with one line inserted is refused.

5 Scan checks through a clock inverter
======================================

Timing repair at the top's placement put a CKINVDCx20 between chain 10's
flop ``u_result_station0.credit_out`` and the next flop's scan input
(QN, INVx2, CKINVDCx20, SI). The scan shift and floorplan checks followed
only BUF, HB and INV cells, and on this build reported chain 10 broken
after that flop and 2,857 flops on no chain, although the chain is whole.
Both take CKINV cells as inverters now (commit 71e382f); chain 10 then
passes with 3,606 flops, and every case of both runners is still caught
(scan shift 8 of 8, floorplan 5 of 5).

6 Run
=====

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in the working copy,
with an empty build folder, on the layout inputs of commit 1547933 (the
commits after it up to 71e382f change only the scan checks and
documents). It built both levels, the shard before and after the late
change and the shard views, signed off the three configurations with
``--record`` and ran the own checks. The shards' sign-off ran beside CI
in a clean clone of 1547933. The top's DRC took 10,618 s at 8 jobs.

Flow. The shard's final setup in the flow is +92.2 ps at SS and its hold
+12.1 ps at FF; the late change's repair ends in round 2 at +21.2 ps with
the spare of run r15 (``spare_decide_136``, 558 gates, 64 from spares).
Both shard configurations give the same sign-off figures as in run r15,
timed endpoints aside. The top's netlist changed with the RTL mend (36,211
synthesized cells, against 35,439), and its layout with it: global routing
ended 1,194 edges over the adjusted capacity (run r15: 437), every one
with free tracks left; detailed routing left no violation. The flow's
final setup is +6.8 ps at SS (``synack_ready`` into
``u_synack_egress.output_valid``, behind three hold cells), hold +16.9 ps
at FF.

Sign-off. **SIGNOFF PASS** for the shard (28 checks), the changed shard
(29 checks) and the top (29 checks); record is not applicable in a
``--record`` run, which writes the figures into ``runs/signoff.csv``.
Every own check passed; flat timing:

.. code-block:: text

   func   slow  setup WNS     18.0 ps  TNS        0.0 ps  hold WNS     30.6 ps  TNS        0.0 ps
   func   fast  setup WNS    196.0 ps  TNS        0.0 ps  hold WNS      2.9 ps  TNS        0.0 ps
   shift  slow  setup WNS    393.6 ps  TNS        0.0 ps  hold WNS     30.6 ps  TNS        0.0 ps
   shift  fast  setup WNS    707.6 ps  TNS        0.0 ps  hold WNS      2.9 ps  TNS        0.0 ps

Hand-off. ``make handoff THREADS=4`` on the same build collected 20
files naming runs r16 for both levels. Its shift constraints hold only
scan_mode by case analysis, and give scan_en and the scan ports 4 ns
outside the die.

Cases and draws. On the same build every case of ``make check-cases``
was caught or behaved as expected (bumps 3, cell table 6, floorplan 5,
targets 3, flat timing 5, hand-off 12, release guard 2, reset 3, scan
shift 8, shard run 5, shard views 6). The changed shard's DRC draws 1 and
2 (``--only drc --seed 1`` and ``--seed 2``, 4 jobs each, side by side)
passed, 76 of 378 windows each (1,428 and 1,378 s). The top's draw 1
(``--only drc --seed 1`` at 14 jobs) was stopped after 145 of its 928
windows in 41 minutes, with no verdict, since it could not end in the
time left.

scan_en in shift. At the top the worst scan_en path in the flow's final
shift timing at SS keeps 3,975 ps (into ``u_shard3``, 4 ns outside the
die); in the changed shard 8,592.8 ps. Sign-off's shift setup at SS is
+408.7 ps at the top and +8,600.6 ps in the shard.

==================================================  ======================  ======================
Figure                                              Run r15                 Run r16
==================================================  ======================  ======================
Setup at SS, shard / changed shard / top (ps)       +101.5 / +26.1 / +18.8  +101.5 / +26.1 / +15.2
Hold at FF, shard / changed shard / top (ps)        +10.5 / +10.1 / +12.0   +10.5 / +10.1 / +9.9
Top setup / hold in shift, SS / FF (ps)             n/a                     +408.7 / +9.9
Flat timing setup at SS / hold at FF (ps)           +16.4 / +2.7            +18.0 / +2.9
Power, shard / changed shard / top (mW, TT)         71.87 / 71.89 / 593.24  71.87 / 71.89 / 592.65
IR drop, top, VDD / VSS                             1.29% / 1.10%           1.29% / 1.10%
Port skew in func, changed shard / top (ps)         11.5 / 30.3             11.5 / 38.6
Cell area, top (um2)                                8,374                   8,102
Hold buffers / repair buffers, top                  2,770 / 18,207          1,914 / 18,756
Global-route overflow, shard / top (edges)          1 / 437                 1 / 1,194
Coverage, top, lines / branches                     98.8% / 97.2%           99.7% / 98.8%
Mutants, top, all / control                         30 / 20                 30 / 20
Timed endpoints, shard / top                        32,230 / 52,267         39,406 / 63,510
==================================================  ======================  ======================

Setup and hold figures are estimates (typical-only SRAM models). The
timed endpoints grow because shift now times scan_en to every scan enable
and clock gate test enable.

7 Open
======

- Global routing ends 1,194 edges over the adjusted capacity at the top,
  against 437 in release 1.1 and the best of 373 (run r14); the target is
  0. The top's layout moved with its netlist, and no attempt was made
  here to win the edges back.
- The top's sign-off setup is +15.2 ps, below release 1.1's +18.8 ps and
  release 1.0's +40.9 ps, the recovery's target.
- DRC draws 1 and 2 ran on the changed shard only; the shard before the
  late change and the top were judged on their default draws.
- The top's hold in shift at FF (+9.9 ps) is now the top's narrowest hold
  figure at sign-off.

8 Report excerpts
=================

Lines of the run's log (``make signoff THREADS=8
SIGNOFF_FLAGS=--record``), in their order:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 160 s
   PASS  drc          3 of 3 items passed, 1981 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS syncache_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        36 of 36 items passed, 158 s
   PASS  drc          3 of 3 items passed, 1844 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS syncache_shard_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  slack        42 of 42 items passed, 1362 s
   PASS  drc          3 of 3 items passed, 10618 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS syncache: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own checks passed

The top's worst paths in sign-off's slack check (``report.json``):

.. code-block:: text

   setup/func/SS  | 0.015188 ns (at least 0), rx_valid to u_ingress.u_head_gate.u_icg/ENA
   hold/func/FF   | 0.016301 ns (at least 0), rx_data[196] to u_ingress.head_descriptor[197]$_DFF_P_/D
   hold/shift/FF  | 0.009886 ns (at least 0), scan_in[4] to u_shard4/scan_in[0]
   output_setup/shift/FF | 5.5015 ns (at least 0), u_shard3/scan_out[3] to scan_out[3]
