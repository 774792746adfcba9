.. ===========================================================================
.. r14_recovery.rst : recovery of repair buffers, flat hold and overflow
.. ===========================================================================

==================================================================
r14 Recovery: repair buffers, the flat reference and the east zone
==================================================================

The second change set toward release 1.1 (buffer and power recovery at
both levels, same function, RTL, outline, pins and targets). It starts from
run r13 (scan chains ordered by clock gate), whose flow met the hold-buffer
targets but left flat hold missed at the top's input ports, 27,223 repair
buffers at the top and global routing over capacity at both levels.

Each change below was judged at global route and at the end of the flow
on a whole build of both levels at a fixed thread count; the builds are
numbered in the order in which they ran. Builds 1 to 3 and 5 ran at
eight threads, build 4 and its variant without placement capacity
(section 5) at four, builds 7 and 8 at six, builds 9 and 10 at four and
five; build 5 gave the same top, byte for byte, at four and at eight. The figures of the last build
(build 8) come from its stage logs, ``make cells``, the own checks and the
sign-off runs of section 9. Release 1.0.1's are those of run r12.

1 Crosstalk cures at the top
============================

Cause. The repair on global routes of run r13 inserted 10,452 buffers, and
placement 1,291, for nets into or over the shards that "need sharper
edges": the layout tool buffers such nets against switching neighbours
by default. No limit of the specification and no sign-off check asks for
it.

Fix. ``tools/pnr_settings.tcl`` turns these cures off at the top; the
shard's repairs find no such net. Slew, capacitance and fanout are
repaired as before. Crosstalk on the top's nets is then guarded by nothing
that layout or sign-off measures (listed in section 10).

Figures (build 1 against run r13's flow): top repair buffers 27,223 ->
20,480; the repair on global routes inserted 18 buffers instead of 12,005.
Global-route overflow rose from 426 to 552 edges.

2 The flat reference, modelled
==============================

Cause. Flat timing counts the top's port budgets from the mean clock
arrival of all 68,000 registers, the shards' included, where the top alone
counts from its own 10,825. The tree clocked the shards' registers about
22 ps (slow) and 24 ps (fast) before the top's, so flat timing read the
inputs' hold and the outputs' setup worse than the top. Run r13 bought
that with fixed link margins of 50 and 40 ps, and flat hold still failed
at ``synack_ready`` (-12.0 ps) and ``scan_in[10]`` (-6.5 ps, not in the
margins at all).

Fix. The shard's views record its register count and mean clock arrival
behind its clock pin at each corner (``views/*.clock``, written by
``flow/views.tcl``). The top's routing computes from them and its own tree
where the flat mean lies (``flat_reference_offset``), and repairs the link
ports once more against budgets moved by that offset plus a guard (10 ps
hold, 20 ps setup). An earlier flat reference takes time from the outputs'
setup and the inputs' hold and gives as much to the others, so the setup
margin moves the outputs' budgets alone and the hold margin the inputs'
alone; the core scan data inputs take the hold margin too. Input paths
that the repair cannot pad at their end get delay cells behind the port
(``repair_port_hold``).

Figures. Flat hold at FF went from -12.0 (func) and -6.5 ps (shift) in run
r13 to +12.3 and +5.1 ps (build 2) and +9.9 and +2.3 ps (build 8). In
build 5 the model gave offsets of 27.8 ps (slow) and 25.7 ps (fast) at
routing, against 21.6 and 23.7 ps measured on the finished design by flat
timing's own means; the model is the more cautious. Moving the inputs'
setup margin off (build 4 to 5) let the link pass close hold (it had left
``output_valid`` at -21.5 ps on the moved budgets), at the cost of the top
flow's setup, +32.4 -> +8.7 ps: the hold delay on ``synack_ready``'s paths
costs about twice as much at the slow corner.

3 Signal wires priced as the top routes them
============================================

Cause. Before global routing every signal wire is priced at the platform's
32 ohm and 0.173 fF a micron, a mix near M2 and M3. The top's nets longer
than 100 um came out of routing 17% on M2, 6% on M3, 25% on M4, 13% on
M5, 26% on M6 and 12% on M7, which by the platform's layer values is 22.4
ohm and 0.175 fF a micron; placement buffered them for a resistance that
routing does not give (19,664 repair buffers stood in the top after
placement).

Fix. The top sets ``signal_wire_rc`` to those values.

Figures (build 1 -> 2): top repair buffers 20,480 -> 17,478; top flow
setup +7.8 -> +23.7 ps; overflow 552 -> 672 edges.

4 East port buffers in the zone
===============================

Cause. The zone that holds the egress registers beside their pins is a
region, which fences every other cell out. The 1,024 egress port buffers
that placement makes stood in one column at the zone's west edge
(x 1,086 to 1,090 um), and every egress register's wire ran out of the
zone to its buffer and back to its pin. Those port nets filled the
congestion report's edges at x 1,000 to 1,100 um.

Fix. The buffers of the ports that ``zone_ports`` gives to the zone join
it beside their pins, after ``buffer_ports`` and after each later port
buffer repair (``hold_port_buffers_in_zones``).

Figures (build 3 -> 4): top overflow 757 -> 373 edges; top flow setup
+19.9 -> +32.4 ps; no port net among the congested edges.

5 Placement reads routing's capacity
====================================

Cause. Global placement judges congestion from global routes, but saw the
full tracks of every layer, while routing keeps 25% (15% on M5 and M6) in
reserve; it read the top's spine at 0.97 to 1.13 of capacity and swelled
few cells.

Fix. ``set_route_adjustments`` gives placement the same reserve.

Figures: shard overflow 2 -> 1 edge (build 3). At the top, alone (build 2
-> 3) 672 -> 757 edges; with the zone's port buffers, 429 edges without it
(build 4 at four threads, placement capacity left out) and 373 with it
(build 4).

6 Shard clock delay
===================

Cause. Section 2's offset is a skew: the tree builder takes a shard's clock
pin as a sink with the insertion delay of its timing view, and clocked the
shards' registers about 22 to 27 ps before the top's own.

Fix. ``flow/cts.tcl`` puts a BUFx4 in front of each shard's clock pin while
the flat mean at the fast corner lies more than 12 ps before the top's, and
stops before a round that would take the slow corner's past it (a buffer's
delay there is about twice its fast one). A round that passes it anyway is
taken back. In build 8 one round took the modelled offsets from 32.6 and
26.7 ps to 8.3 and 13.5 ps.

Figures (build 5 -> 8): top flow setup +8.7 -> +16.8 ps; top hold buffers
2,845 -> 2,344; flat setup +8.4 -> +9.1 ps; overflow 373 -> 429 edges. Two
rounds (build 7) took the slow offset to -16.7 ps. A top built on other
shard views (section 8) started from 15.4 and 21.4 ps, and its one round
went to -8.7 ps at the slow corner: kept, flat setup failed at ``rx_data``
by 7.6 ps, which the take-back rule now prevents.

7 Scan checks through inverter pairs
====================================

The top's repair now buffers ``scan_mode`` partly with inverter pairs.
Scan shift and the floorplan check followed it through buffers alone and
read chains 2, 3, 6 and 7 as broken at their port gates. Both now follow
it through inverters with its polarity, and count a gate only where
``scan_mode`` arrives true. New case ``top_scan_mode_inverted`` is caught
(scan shift cases 8 of 8); the floorplan check's copy of the rule has no
case of its own.

8 Tried and not kept
====================

==========================================  ==========================================================
Change                                      Result
==========================================  ==========================================================
Partial blockage (6 um, 50%) in the tag     Shard overflow 2 -> 2 edges, usage at the worst edge
and wheel SRAMs' channel (build 1)          14 -> 16 of 14; taken out
``-routability_driven`` at placement        No change at either level: the placer judges congestion from
                                            global routes by default
100 congestion rounds for global routing    No change: the router ends its rounds once every edge over
                                            the reserve still has free tracks
Gates whose loads all lie in the zone       2,538 gates joined the zone; top overflow 373 -> 937,
joining it (build 6)                        top flow setup -2.9 ps; taken out
Late change repaired to 20 ps of setup      Changed shard flow setup +12.0 -> +21.2 ps; the top,
instead of 10 (builds 9 and 10)             rebuilt on the new views, placed otherwise: with the
                                            shard clock delay kept (build 9), flat setup failed at
                                            ``rx_data`` (-7.6 ps) and 1,318 edges were over capacity;
                                            with it taken back (build 10), top flow setup +4.4 ps and
                                            440 edges. Not kept for this run
==========================================  ==========================================================

9 Figures
=========

Build 8 (commit 28e3fd2 for the top; the shard and the changed shard are
the same files as those of build 5, compared byte for byte). Commit fede5bf, built again into an empty folder at eight threads, gave
the same DEF of the shard, the changed shard and the top, byte for byte. Release 1.0.1's figures are run r12's; run r13's are its flow
figures. Sign-off figures come from the whole ``--record`` runs of the
three configurations, each SIGNOFF PASS (shard 28 checks passed, changed
shard 29, top 29, the rest not applicable); flow figures from the stage
logs; buffers from ``make cells``; flat figures from the flat timing check.

==================================================  ===============  ===============  ===============
Figure                                              Release 1.0.1    Run r13 (flow)   Run r14
==================================================  ===============  ===============  ===============
Hold buffers, shard (changed)                       4,245            417              586
Hold buffers, top                                   9,437            3,211            2,344
Slew and timing repair buffers, top                 27,725           27,223           18,546
Global-route overflow, shard / top (edges)          2 / 461          2 / 426          1 / 429
Placed cells, design, fill and macros aside         339,948          n/a              295,429
Shard setup / hold at sign-off (ps)                 +65.7 / +7.1     n/a              +101.5 / +10.5
Changed shard setup / hold at sign-off (ps)         +19.6 / +5.4     n/a              +17.6 / +10.3
Top setup / hold at sign-off (ps)                   +27.8 / +13.1    n/a              +12.2 / +2.2
Top flow setup at finish, SS (ps)                   +33.7            +49.7            +16.8
Flat timing setup at SS (ps)                        +3.2             +9.1             +9.1
Flat timing hold at FF, func / shift (ps)           +7.0 / +6.8      -12.0 / -6.5     +9.9 / +2.3
Power, shard / changed shard (mW)                   71.74 / 71.77    n/a              71.87 / 71.89
Power, top with its shards (mW)                     592.68           n/a              592.76
IR drop, shard / top, VDD                           0.45% / 1.28%    n/a              0.35% / 1.29%
Top clock latency at SS (ps)                        724              n/a              839
Port skew, shard / top (ps)                         11.6 / 23.0      n/a              11.1 / 26.7
Top cell area (um2)                                 9,349            n/a              8,099
==================================================  ===============  ===============  ===============

Power is sign-off's workload figure at TT; it moved by less than 0.2% at
each configuration.
The top's worst setup paths at sign-off are ``rx_valid`` to
``u_ingress.u_head_gate.u_icg/ENA`` (+12.2 ps) and ``synack_ready`` to
``u_synack_egress.output_full`` (+26.9 ps); its worst hold path is in shift
mode (+2.2 ps), and in func mode ``rx_data[297]`` to
``u_ingress.head_descriptor[266]`` (+5.8 ps). Every own check passes on
build 8: scan shift at both levels (every chain, 0 wrong bits), reset in
four-state simulation, floorplan and scan, targets, flat timing, and the
bump model. DRC passed on every draw judged: the shard and the changed
shard on their default draws and on draws 1 and 2 (``--only drc --seed
N``, 76 of 378 windows each), the top on its default draw and draws 1 and 2 (928
of 4,640 windows each). CI (``.ci/run``) passed in a
clean clone of 00dc648 with an empty HOME (32 minutes).

10 Open
=======

- Global routing is still over capacity at both levels (section 8 and
  ``signoff/pending``).
- Setup is below release 1.0's at the top (+12.2 against +40.9 ps), at the
  changed shard (+17.6 against +19.6 ps) and in flat timing (+9.1 against
  +9.2 ps); at the top also below release 1.0.1's +27.8 ps. The top's
  limit is its input paths, which now carry the hold delay of flat
  timing's earlier reference (section 2). The changed shard's is the late
  change's routed repair, whose 10 ps aim left +12.0 ps in the flow.
- Top hold at sign-off is +2.2 ps (shift), against +13.1 ps in release
  1.0.1.
- The crosstalk cures are off at the top (section 1).
- The model's register count is 10 a shard below flat timing's own, and
  the floorplan check's rule for ``scan_mode`` through inverters has no
  case of its own (section 7).
- The late change's 20 ps aim and a top that stays in place on new shard
  views are the next change set; release 1.1 is not built.
