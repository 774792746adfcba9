.. ===========================================================================
.. r07_first_signoff.rst : first whole sign-off run of the top
.. ===========================================================================

==========================================
r07 First whole sign-off run of the top
==========================================

The top runs from synthesis through its clock tree (the settings of run
r06), routing on M2 to M7 and finishing, on the shard views of run r05.
The runs are ``make finish DESIGN=syncache THREADS=8`` and ``signoff run
-j 12 signoff/syncache.toml`` at commit 70ac08a.

===============================  ==========  ===========
Figure                           Flow        Sign-off
===============================  ==========  ===========
Setup WNS, func, SS (ps)         +16.6       +17.5
Hold WNS, func, FF (ps)          +5.1        -5.7
Setup WNS, shift, SS (ps)        +229.8      +254.2
Global-route edges over          230         n/a
Routing violations               0           0
Placed cells (top alone)         81,760      81,760
Cells of all levels              n/a         179,261
Utilization                      n/a         65.6%
Clock latency, skew              n/a         731 ps, 45.7 ps
Port skew                        n/a         21.0 ps
Static IR drop                   n/a         3.92% (2%)
Power, shards included           n/a         594.5 mW
===============================  ==========  ===========

The verdict is FAIL, with every miss now listed in ``signoff/pending``.
Bench, coverage (98.8% of lines, 97.1% of branches), mutants, size,
equivalence, crossings, placement, macros, grid, routing, antenna, power,
corners, parasitics, clocks and the constraint checks pass. The misses:

- gatesim: as in the shard, the testbench judges port activity before the
  core reset has taken effect, from random and all-ones start states.
- structure: the reserved bits of the 512-bit link ports are constant
  outputs and unread inputs with no ``[[allow]]`` entries.
- ir: 3.92% against 2%, at ``u_shard1``, with the supply fed at the M9 pin
  shapes.
- drc and lvs: the GDS merge made no GDS, because it did not find the shard
  abstract and stopped, and the finishing stage did not fail on the missing
  file.
- slack: hold at FF of -5.7 ps from ``rx_data[232]`` to the ingress head
  register, on 4 of 25,190 endpoints, where the flow's estimate read +5.1 ps.
- electrical: 24 pins over the 0.32 ns slew limit at SS (worst 0.39 ns), and
  four ports (``presetn``, ``scan_in[6]``, ``scan_out[0]``, ``scan_out[4]``)
  without a port buffer.

Not run here: the own checks of ``make checks`` and the flat timing of the
whole design.
