.. ===========================================================================
.. index.rst : table of layout runs
.. ===========================================================================

=================
Asyut-SYNC runs
=================

1 Runs
======

Each run that decided something is listed below, with its record. Setup is
at the slow corner with 5% OCV and 30 ps uncertainty, hold at the fast
corner, both on placement estimates unless the stage says otherwise.
Overflow is in global-route tracks. Area is the standard-cell area without
macros, taps or fill.

=====  ==============  ===============  ========  ==========  ========  =========  =====  ==========
Run    Level           Stage reached    WNS (ps)  TNS (ps)    Hold      Overflow   DRC    Area (um2)
=====  ==============  ===============  ========  ==========  ========  =========  =====  ==========
r01    syncache_shard  placement        -55.5     -25,786     n/a       n/a        n/a    3,507
r01    syncache_shard  trial route      -23.2     -35         n/a       61         n/a    n/a
r02    syncache_shard  placement        +108.3    0           +6.1      n/a        n/a    3,737
r03    syncache        placement        -490      -1,075,000  n/a       2,813      n/a    n/a
r04    syncache        placement        +61.6     0           +13.4     n/a        n/a    n/a
r05    syncache_shard  sign-off         +117.8    0           +8.2      4 edges    0      4,136
r06    syncache        clock tree       +22.8     0           +4.9      n/a        n/a    n/a
r06    syncache        detailed route   +24.6     0           -4.0      329 edges  0      n/a
r07    syncache        sign-off         +17.5     0           -5.7      230 edges  0      10,258
r08    syncache        supply grid      n/a       n/a         n/a       n/a        n/a    n/a
r09    syncache_shard  sign-off         +117.8    0           +8.2      4 edges    0      4,136
r09    syncache        sign-off         +1.9      0           +14.1     183 edges  0      10,032
r10    syncache_shard  sign-off         +65.7     0           +7.1      2 edges    0      4,154
r10    syncache        sign-off         +30.0     0           +13.7     481 edges  0      9,519
r11    syncache_shard  ECO, sign-off    +19.6     0           +5.4      n/a        0      4,202
r11    syncache        sign-off         +40.9     0           +12.8     n/a        n/a    9,401
r12    syncache_shard  sign-off         +65.7     0           +7.1      n/a        0      4,154
r12    syncache_shard  ECO, sign-off    +19.6     0           +5.4      n/a        0      4,202
r12    syncache        sign-off         +27.8     0           +13.1     n/a        0      9,349
r13    syncache_shard  finish (flow)    +113.6    0           +12.3     2          0      n/a
r13    syncache        finish (flow)    +49.7     0           +19.6     426        0      n/a
r14    syncache_shard  sign-off         +101.5    0           +10.5     1 edge     0      3,996
r14    syncache_shard  ECO, sign-off    +17.6     0           +10.3     n/a        0      4,043
r14    syncache        sign-off         +12.2     0           +2.2      429 edges  0      8,099
r15    syncache_shard  sign-off         +101.5    0           +10.5     1 edge     0      3,996
r15    syncache_shard  ECO, sign-off    +26.1     0           +10.1     n/a        0      4,043
r15    syncache        sign-off         +18.8     0           +12.0     437 edges  0      8,374
r16    syncache_shard  sign-off         +101.5    0           +10.5     1 edge     0      3,996
r16    syncache_shard  ECO, sign-off    +26.1     0           +10.1     n/a        0      4,043
r16    syncache        sign-off         +15.2     0           +9.9      1,194      0      8,102
r17    syncache_shard  sign-off         +101.5    0           +10.5     1 edge     0      3,996
r17    syncache_shard  ECO, sign-off    +26.1     0           +10.1     n/a        0      4,043
r17    syncache        sign-off         +33.4     0           +16.5     136 edges  0      8,225
=====  ==============  ===============  ========  ==========  ========  =========  =====  ==========

The RTL is frozen from commit 5c56e9e, after run r06's routed trial called
for the egress change. A later RTL change needs a reason from a report, a
review finding or a failing test. The egress output buffer changed once
since, for the ready inputs' budget that run r09 reported, and the dirty
flag's clear once, for the failing dr4 disable race (run r16).

2 Records
=========

The records are kept one file per run:

- ``r01_shard_first_place.rst``
- ``r02_shard_scan_enable.rst``
- ``r03_top_first_place.rst``
- ``r04_top_rework_place.rst``
- ``r05_shard_routed.rst``
- ``r06_top_clock_tree.rst``
- ``r07_first_signoff.rst``
- ``r08_top_grid_bumps.rst``
- ``r09_second_signoff.rst``
- ``r10_closure.rst``
- ``r11_late_change.rst``
- ``r12_release_1_0_1.rst``
- ``r13_scan_order_by_gate.rst``
- ``r14_recovery.rst``
- ``r15_release_1_1.rst``
- ``r16_dirty_flag_scan_timing.rst``
- ``r17_top_density.rst``

Overflow from run r05 on is the number of global-route edges over the
adjusted capacity, and DRC is the router's count; the decks' own result is
in each record.
