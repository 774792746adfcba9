.. ===========================================================================
.. r11_late_change.rst : late change on the routed shard, release 1.0
.. ===========================================================================

=================================================
r11 Late change on the routed shard, release 1.0
=================================================

The late change (specification, section 12) is applied to the closed shard
of run r10 as a patch on its routed database. ``make eco`` synthesizes the
changed RTL (``eco/late_change.patch`` on ``rtl/``), writes the gate patch
(``scripts/eco_delta``), applies it (``flow/eco.tcl``) and finishes the
patched database in ``build/syncache_shard_eco``. The top is rebuilt on the
changed shard's views by ``make finish DESIGN=syncache THREADS=8``. The
shard is judged by ``signoff run -j 4 signoff/syncache_shard_eco.toml
--record`` and then ``--release`` (at commit a3ea197), the top by ``signoff
run -j 8 signoff/syncache.toml --release`` (at commit f85fe4c), after its
moved figures were recorded with ``--only``.

1 The patch
===========

No tool computes a functional patch, so the patch is built from the routed
netlist. ``scripts/eco_delta`` simulates the netlist's combinational logic
on 512 random words at every register and SRAM output, with the functions
of the Liberty cells, and takes as tap points the nets whose word equals
that of an RTL signal: the forward mux of each tag bit (126 of 128 found),
each way's stored irs and its compare bit with ``seq`` (109 of 128 compare
bits found, the rest built from the irs), and the result push (two nets and
one complement, 16 loads). Each way's match is taken from the D input of
``back_match``, walked back through buffers, because a match is almost
never true under random words and every match would share one word. The
patch then holds the renewed tag word and its selects, the 32-bit compare
of each way, the renewal register, and the S3 writes of a renewal (tag,
wheel and high record banks, the forward registers and the result push).

``flow/eco.tcl`` reads the finish database of run r10, removes the fill,
starts an incremental global route and applies the patch. A gate takes a
spare of its master within 60 um of its place, and otherwise becomes a new
cell. New cells are legalized with every start cell locked. The spare scan
flop ``spare_decide_128`` becomes ``u_pipeline.back_renew`` on the back
register's gated clock and joins that register's chain after
``back_match[0]``, so chain 3 grows by one. Repair keeps every start cell at
its size, so that no start cell moves. Each net that the patch taps is
buffered beside its driver, so that the compare and forward paths gain one
small load each.

===================================  ==========
Patch figure                         Value
===================================  ==========
Gates of the patch                   558
Gates taken from spares              64
New cells                            494
Spare scan flop taken                1
Spares left                          235 of 300
Pins moved                           168
Start cells moved or resized         0
Routing violations                   0
===================================  ==========

The spares' mix was chosen for the plan's first form of the change, a
32-bit compare in S3. The patch that meets the RTL selects all 128 bits of
the tag word and compares each way in S2, so most of its gates are AO22
selects and tap buffers that the mix did not hold, and they are new cells
in free sites beside their endpoints.

2 Timing of the patch
=====================

The first patch put the select of the tag word behind each way's match on
its shallowest net and a slew buffer of 43 loads: setup read -240.8 ps at
SS. The match nets gained loads on the compare path, and the weak forward
muxes drove the new selects far away. Each way's match now goes through a
buffer of its own, the selects through one buffer per half way, every tap
through a buffer beside its driver, and the tag selects sit between the old
driver and the flop. Two repair rounds on the extracted wires size only
patch cells.

==============================================  ========  ========
Shard, func, after the patch                    Setup SS  Hold FF
==============================================  ========  ========
First patch, flow timing (ps)                   -240.8    +4.3
Taps and select buffers, flow timing (ps)       +9.2      +7.0
Sign-off (ps)                                   +19.6     +5.4
Run r10, before the change (ps)                 +65.7     +7.1
==============================================  ========  ========

3 The top with the changed shard
================================

The top is rebuilt on the changed shard's LEF and Liberty, each corner
written in a run of its own. Flat timing of the top with all eight shards
(``make check-flat_timing``, each shard with its own SPEF) first read
-4.7 ps on ``read_pointer`` to ``synack_data`` and then -2.2 ps of hold on
``synack_ready``, where the top alone met both, because flat, the mean
clock arrival of the port budgets takes in the shards' registers. The top's
route stage now repairs the three links once more against budgets
tightened by 50 ps (setup) and 40 ps (hold) and then reads the true budgets
again. Flat timing is then met: setup +9.2 ps at SS and hold +2.6 ps at FF,
in both modes.

4 Figures
=========

The table gives the release runs' figures. Setup is at SS and hold at FF,
both in the func mode.

==================================  ====================  ====================
Figure                              Shard, changed        Top
==================================  ====================  ====================
Verdict, ``--release``              SIGNOFF PASS (30)     SIGNOFF PASS (30)
Setup WNS, func, SS (ps)            +19.6                 +40.9 (record run)
Hold WNS, func, FF (ps)             +5.4                  +12.8 (record run)
Flat timing, setup and hold (ps)    n/a                   +9.2 and +2.6
Static IR drop, VDD / VSS           0.45% / 0.46% (1%)    see section 5
Power (mW)                          71.77                 592.41, shards included
Synthesized cells                   17,529                35,439
Die (um2)                           34,956 (35,000)       449,362
Port skew at SS (ps)                11.6 (50)             see section 5
Coverage, lines and branches        100% and 100%         see section 5
Mutants, all and control            30 of 30, 19 of 20    see section 5
Equivalence with the changed RTL    7,148 registers       n/a
Frozen ports, pins, order, outline  0 changes             n/a
==================================  ====================  ====================

The shard's frozen check also keeps the place of every start cell, with
``spare_decide_128`` as its one listed exception.

5 Release of the top
====================

The top's release run at commit f85fe4c gives **SIGNOFF PASS** with 30
checks (frozen, antenna, rebuilt and faults not applicable), DRC and the
levels check on the changed shard's release run included:

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS syncache: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its main figures: setup +40.9 ps, hold +12.8 ps, 592.44 mW. Release 1.0 is
commit f85fe4c.

6 Not judged or still weak
==========================

- Shard hold is met by 5.4 ps, against 7.1 ps before the change, and flat
  hold by 2.6 ps on ``rx_data``.
- The shard's setup margin fell from 65.7 to 19.6 ps: the renewal's tag
  select follows the full-key compare in S2 (finding L2-6).
- The renewed word's handles rest on random simulation, and the patch rests
  on equivalence with the changed RTL as synthesized, which passes.
- The three surviving mutants of run r10 are not revisited.
