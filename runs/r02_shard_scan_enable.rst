.. ===========================================================================
.. r02_shard_scan_enable.rst : scan enable timed over the shift period
.. ===========================================================================

================================================
r02 Scan enable timed over the shift period
================================================

In layout the constraints leave ``scan_en`` free, so that shift paths get
hold repair in the same database. They also timed it against the 1.0 ns
core cycle with a 400 ps budget outside, which no buffer tree over 7,147 SE
pins can meet, and every setup failure of r01 came from it. ``scan_en``
changes only in mode shift, where the clock runs at 10 ns, so the layout
constraints now give its setup ten cycles. Sign-off reads the constraints
in mode func, where ``scan_en`` is held at 0, or in mode shift at 10 ns, and
never sees that exception.

The run is ``make place DESIGN=syncache_shard THREADS=4`` on the same RTL.

===================  ==========  ==========
Figure               Before      After
===================  ==========  ==========
WNS setup (ps)       +9.9        +108.3
TNS setup (ps)       0           0
WNS hold, FF (ps)    n/a         +6.1
Cells                21,113      20,365
SLVT share           0%          0%
Utilization          52.8%       53%
===================  ==========  ==========

The worst path now runs from ``u_pipeline.back_bucket`` to
``u_sweep.first_bucket``, the decode of the bucket whose last due way was
handled followed by the 256-bit priority encode of the sweep register.
