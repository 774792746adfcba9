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

=====  ==============  ===============  ========  ==========  ========  ========  =====  ==========
Run    Level           Stage reached    WNS (ps)  TNS (ps)    Hold      Overflow  DRC    Area (um2)
=====  ==============  ===============  ========  ==========  ========  ========  =====  ==========
r01    syncache_shard  placement        -55.5     -25,786     n/a       n/a       n/a    3,507
r01    syncache_shard  trial route      -23.2     -35         n/a       61        n/a    n/a
r02    syncache_shard  placement        +108.3    0           +6.1      n/a       n/a    3,737
r03    syncache        placement        -490      -1,075,000  n/a       2,813     n/a    n/a
=====  ==============  ===============  ========  ==========  ========  ========  =====  ==========

2 Records
=========

The records are kept one file per run:

- ``r01_shard_first_place.rst``
- ``r02_shard_scan_enable.rst``
- ``r03_top_first_place.rst``
