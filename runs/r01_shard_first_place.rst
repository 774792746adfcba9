.. ===========================================================================
.. r01_shard_first_place.rst : first placements of the shard
.. ===========================================================================

==================================
r01 First placements of the shard
==================================

The first synthesized shard (17,486 cells, 7,147 flops) was placed on the
derived outline of 260.93 x 130.68 um core, 484 rows, with the record SRAMs
in four facing pairs along the north edge and the tag and wheel pair at the
east end. Utilization was 51.9% at the floorplan and 52.8% placed.

Setup missed by 55.5 ps, with a TNS of -25,786 ps. Every failing endpoint
was an SE pin of a scan flop, reached from the ``scan_en`` port against its
400 ps budget at 1.0 ns. The worst functional path had +9.0 ps.

A second run held each record pair's read-data registers in its pin
channel, as the floorplan plan suggests. It made setup worse, -163.8 ps and
a TNS of -167,416 ps, with the S2 register ``back_tsval`` at -98 ps and the
way-3 SRAM address pins at -95 ps. The read stage has about 600 ps spare,
while the stage after it carries the forward mux and the full-key compare,
so the registers were released and the compare logic was left to the
placer. Setup repair after legalization then gave -4.5 ps and a TNS of
-19.2 ps, with 24 tracks of overflow on a trial global route.

===================  ==========  ===========  ===========
Figure               First run   Pinned S1    Repair added
===================  ==========  ===========  ===========
WNS (ps)             -55.5       -163.8       -4.5
TNS (ps)             -25,786     -167,416     -19.2
Overflow (tracks)    n/a         n/a          24
===================  ==========  ===========  ===========

Not checked in these runs: hold, and the scan-enable fix of r02.
