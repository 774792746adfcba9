.. ===========================================================================
.. r06_top_clock_tree.rst : latency of the top's clock tree
.. ===========================================================================

=========================================
r06 Latency of the top's clock tree
=========================================

The first tree of the top used the shard's settings: RVT buffers up to
BUFx12f and clock wires priced on M5. After the tree, every port path of the
core links missed setup by up to 155 ps, and the first routed top ended at
-156.3 ps in mode func at the slow corner.

The tree was balanced. At the placement estimate, the top's 11,182 registers
had their clock between 1,277 and 1,299 ps, apart from the pclk registers,
and the shard clock pins were at 967 to 981 ps, which with the shard's own
insertion of 282 ps lines their port registers up with the top's. Its depth
was the fault. The trunk from the clock pin on the west edge took five BUFx8
stages of 80 to 105 ps each before it branched:

::

  1  17.7  29.4   67.8   88.1 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_R)
  1  17.9  44.7   80.0  168.1 ^ clkbuf_1_0_0_clk/Y (BUFx8_ASAP7_75t_R)
  ...
  2  34.2  79.6  104.6  527.2 ^ clkbuf_5_0_0_clk/Y (BUFx8_ASAP7_75t_R)

The port budgets count from the registers' mean clock arrival, so a port
path's launch reference and its capturing register share only the root of
the tree, and the 5% derate on both sides of 1.28 ns of latency took about
150 ps from each. The fix is a shorter tree, not a change of budgets.

Two trees were built from the same placement, four threads each:

=================================  ============  ============  ============
Figure                             RVT, M5       LVT, M5       LVT, M5-M7
=================================  ============  ============  ============
Register clock arrival (ps)        about 1,280   n/a           about 800
Setup WNS after the tree (ps)      -155.2        -28.2         +22.8
Setup TNS after the tree (ps)      -114,086      -3,425        0
Hold WNS, FF (ps)                  +4.8          +4.4          +4.9
Clock buffers                      1,062         1,020         957
Hold buffers                       3,365         1,885         1,609
=================================  ============  ============  ============

The third tree uses LVT buffers from BUFx4 to BUFx16f with a BUFx24 root,
clock wires priced on M7 and clock routing on M5 to M7. Its routing was
tried on the same database: 329 global-route edges over capacity, setup
+25.4 ps after repair on global routes and +24.6 ps after detailed routing,
and no routing violation. The top's flow takes these settings; the shard
keeps its own tree on M2 to M6.

Not checked in this run: the hold repair and final timing of the finishing
stage, which the full flow gives (run r07).
