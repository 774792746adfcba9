.. ===========================================================================
.. integration.rst : views and rules for chip integration
.. ===========================================================================

==========================
Asyut-SYNC integration
==========================

1 Design
========

Asyut-SYNC (``syncache``) is delivered as a placed and routed top level that
contains eight instances of one hardened partition, ``syncache_shard``, in two
rows of four around a central spine. The chip places the top as one block,
joins its signal pins on the west and east edges, and feeds its supply from
bumps over its whole area. Ports, formats, functions and registers are given
in the Asyut-SYNC interface, and floorplan and clocking in the Asyut-SYNC
specification. This document gives what the chip needs beyond them.

Everything delivered is the build of run r17: the shard with the late
change (section 7), made as an ECO on the routed database of the frozen
shard, and the top laid out on that shard's views. Figures marked r17 come
from that build's final files or from its sign-off runs, which section 1.1
summarizes.

1.1 Results of the delivered build
----------------------------------

The sign-off runs of the delivered build give the figures below: the
changed shard by ``signoff run signoff/syncache_shard_eco.toml`` and the top
by ``signoff run signoff/syncache.toml``, both with ``--record``, and
flat timing of the top with its eight shards by the flat timing check of
``make signoff``, all in run r17 (``make signoff`` at 8 threads into an
empty build folder; the run record gives the commit). Setup is at SS and
hold at FF, both in mode ``func`` unless marked.

==================================  ==================  ==================
Figure (r17)                        Changed shard       Top
==================================  ==================  ==================
Verdict                             SIGNOFF PASS        SIGNOFF PASS
Setup WNS (ps)                      +26.1               +33.4
Hold WNS (ps)                       +10.1               +16.5; shift +16.5
Flat timing, setup and hold (ps)    n/a                 +20.0 and +5.9
Static IR drop, VDD / VSS           0.35% / 0.32% (1%)  1.29% / 1.10% (2%)
Power, TT, workload (mW)            71.89               592.82, shards
                                                        included
Clock latency at SS (ps)            303                 797
Port skew at SS (ps)                11.5 (50)           23.6 (50)
DRC markers judged                  0                   0
==================================  ==================  ==================

The flat timing check times the top's netlist with all eight shard
netlists, each with its own parasitics, and counts the port budgets from
a mean clock arrival that takes in the shards' registers. Its worst setup
path lies inside the shards, ``u_pipeline.forward_record[1]`` into the
renewal register ``u_pipeline.back_renew`` (+20.0 ps at SS); its worst
hold is the ``rx_data`` inputs into the ingress skid and head registers
(``rx_data[160]`` to ``u_ingress.skid_descriptor[161]``), +5.9 ps in both
modes at FF. The top's narrowest hold at sign-off is +16.5 ps at FF in
both modes, ``u_ingress.skid_descriptor[147]`` into
``u_ingress.head_descriptor[147]``.

2 Shard partition
=================

2.1 Outline and pins
--------------------

The shard's abstract (``syncache_shard.lef``, r17) is a block of
263.142 x 132.84 um. Its 699 signal pins are M5 shapes of 0.024 x 0.084 um on
the south edge of the outline in the reference orientation. The abstract
obstructs M1 to M6 over the whole outline, so the top routes across a shard
on M7 alone. The north row is placed R0 and the south row MX, so that every
shard turns its pins to the spine. The late change keeps the outline and the
pins (specification, section 12).

The pins are grouped as follows. The span is measured along the south edge
from the shard's origin.

=================  ==========================================  =====  =====  ==================
Group              Pins                                        Count  Dir    Span (um)
=================  ==========================================  =====  =====  ==================
Clock              ``clk``                                     1      in     153.600
Reset              ``rst_n``                                   1      in     196.512
Requests           ``req_valid``, ``req_data[307:0]``          309    in     84.192 to 200.856
Request credit     ``req_credit``                              1      out    207.744
Results            ``res_valid``, ``res_data[289:0]``          291    out    76.512 to 216.888
Result credit      ``res_credit``                              1      in     212.832
Configuration      ``cfg_isn_key[63:0]``, ``cfg_rto[5:0]``,    75     in     147.744 to 228.888
                   ``cfg_retx_limit[2:0]``, ``cfg_clear``,
                   ``tick``
Status and events  ``status_ready``, ``status_idle``, eight    10     out    201.600 to 226.392
                   ``evt_`` pulses
Scan inputs        ``scan_en``, ``scan_mode``,                 6      in     2.016 to 197.016
                   ``scan_in[3:0]``
Scan outputs       ``scan_out[3:0]``                           4      out    65.568 to 196.920
Total                                                          699
=================  ==========================================  =====  =====  ==================

2.2 Port budgets
----------------

Every port of the shard is registered inside it. The budget file
(``signoff/syncache_shard.budget.toml``) gives the top 600 ps of each cycle
outside every port, and the shard keeps the other 400 ps, uncertainty
included. The budgets count from the mean clock arrival at the shard's
registers.

==========================  ==========================================
Item                        Value
==========================  ==========================================
Delay outside, inputs       0 to 600 ps, modes ``func`` and ``shift``
Delay outside, outputs      0 to 600 ps, modes ``func`` and ``shift``
Driver of every input       ``BUFx4_ASAP7_75t_L``
Load on every output        5 fF
==========================  ==========================================

The timing views are written without the input driver, so their arcs hold
no driver delay and the top's own nets and buffers drive the shard's pins.

2.3 Clock insertion delay
-------------------------

Each shard builds its own clock tree from its ``clk`` pin. Its timing views
give the delay from that pin to its registers as the earliest and latest
clock tree paths of ``clk``. The top's tree drives every shard's ``clk`` pin
that much ahead of the top's own registers, so that the registers on both
sides of a shard port see the same clock.

The delivered top was built against the changed shard's views of run r17.
Their delays for a rising edge at two input slews are listed below.

=========  ================  =============  ===========
Corner     Input slew (ps)   Earliest (ps)  Latest (ps)
=========  ================  =============  ===========
slow       20                262.7          309.1
slow       40                268.4          314.6
typical    20                189.2          220.7
typical    40                193.4          224.8
fast       20                146.3          171.7
fast       40                149.2          174.5
=========  ================  =============  ===========

The top's tree was built against these values. A shard whose insertion
delay differs from them moves its port registers against the top's facing
registers by the difference, which the port skew and the flat timing of
section 1.1 judge.

2.4 Supply pins
---------------

The shard offers ``VDD`` and ``VSS`` on M6, as 25 straps of each net, 0.288 um
wide, across the core from x = 1.080 to 262.062 um at a pitch of 5.4 um. The
first ``VSS`` strap starts at y = 1.449 um and the first ``VDD`` strap at
y = 1.833 um (abstract, r17).

The top joins them from M7 (``flow/syncache.tcl``, ``flow/floorplan.tcl``):

- A pair of 0.544 um ``VDD`` and ``VSS`` straps lies every 10.8 um over each
  shard, the first ``VDD`` strap at x = 5.4 um of the shard and each ``VSS``
  strap 1.088 um east of its ``VDD`` strap. Their via arrays to M6 have a cut
  pitch of 0.078 um.
- Two ``VDD`` and ``VSS`` pairs of 0.64 um straps, 0.3 um apart, lie astride
  the middle of the shard. They cross every supply pin there and carry the
  shard's current straight to M8.

The shard's own drop analysis is fed at the crossings of the first group
with its pins. The specification's limit of 3% static IR drop is split into
1% inside the shard and 2% in the top, because the drops of the two levels
add.

3 Top level
===========

3.1 Outline and ports
---------------------

The die is 1,151.766 x 390.150 um (final DEF, r17). Its 1,653 signal pins are
on M4 and M6, within the spine's height (pin origins from y = 135.1 to
255.1 um), 625 on the west edge and 1,028 on the east edge. The supply pins
are on M9.

The ports are grouped as follows. The delay is the part of the cycle outside
the die, given for inputs and outputs alike (``constraints/syncache.sdc``,
``signoff/syncache.limits.toml``).

==============  =============================================  =====  ============  =======  ==========
Group           Ports                                          Count  Edge          Clock    Delay (ns)
==============  =============================================  =====  ============  =======  ==========
Clocks          ``clk``, ``pclk``                              2      west
Resets          ``rst_n``, ``presetn``                         2      west          own      see below
Parser link     ``rx_valid``, ``rx_ready``, ``rx_data``        514    west          clk      0.400
Promotion link  ``promo_valid``, ``promo_ready``,              514    east          clk      0.450
                ``promo_data``
SYN-ACK link    ``synack_valid``, ``synack_ready``,            514    east          clk      0.550
                ``synack_data``
APB             ``apb_`` ports                                 81     west          pclk     4.0
Scan control    ``scan_en``, ``scan_mode``                     2      west          clk      4.0
Scan chains     ``scan_in[11:0]``, ``scan_out[11:0]``          24     west          clk      4.0
==============  =============================================  =====  ============  =======  ==========

Each scan chain's pair of pins has its own 10 um share of the spine's west
edge, from south to north chains 4 to 7 (through the south row of shards),
8 to 11 (the top's own) and 0 to 3 (through the north row). The ends of
chain 11 count from ``pclk``.

Each delay holds from 0 for hold to the value given for setup. The links and
APB have it in both modes, and the scan ports in mode ``shift``, where they
are used. In ``func`` the scan controls are held at 0. It counts from the mean clock arrival at the top's registers, not
from the clock pin, so the chip's registers that face these ports must see
their clock as late as the top's registers do. The top's clock latency at
SS is 797 ps (r17).

The reset inputs are asserted asynchronously and reach only the clear pins
of their synchronizers. Each is timed with no delay outside the die, at
most 1.0 ns to its synchronizer, and no hold check.

The remaining timing conditions are listed below.

=========================  ====================================================
Item                       Value
=========================  ====================================================
``clk``                    1.000 ns in mode ``func``, 10.0 ns in ``shift``
``pclk``                   10.0 ns in both modes, asynchronous to ``clk``
Modes                      ``func`` with ``scan_en`` and ``scan_mode`` at 0,
                           ``shift`` with ``scan_mode`` at 1 and ``scan_en``
                           timed
Uncertainty                30 ps setup, 8 ps hold
On-chip variation          5% early and late, on cells and nets
Setup corner               slow (section 8)
Hold corners               slow and fast
Driver of every input      ``BUFx4_ASAP7_75t_L``
Load on every output       5 fF
=========================  ====================================================

3.2 Power grid and bump model
-----------------------------

Above the shards the top carries supply on M7, M8 and M9. M8 straps of
1.6 um lie every 5.4 um and M9 straps of 1.6 um every 10.8 um, and neither
layer carries signals. The top is fed from flip-chip micro-bumps on M9, as
modelled in ``signoff/syncache.bumps.toml``, which ``scripts/bump_sources.py``
writes from the top's floorplan DEF. The top's drop analysis rests on this
model, so the package must give at least this bump density over the shards.

The bump model is summarized below.

=========================  ====================================================
Item                       Value
=========================  ====================================================
Array                      32.4 um square, three M9 pitches
Nets                       ``VDD`` and ``VSS`` in a checkerboard, 45.8 um to the
                           nearest bump of the same net
Pad                        16 um, over two M9 straps of its own net
Feed points                every 2 um along each of those straps over the pad
First column and row       x = 13.160 um, y = 16.2 um
Bumps                      210 ``VDD``, 210 ``VSS``
=========================  ====================================================

The SRAMs of one shard draw 55.7 mA at full load, 446 mA over the die, from
the specification's macro powers of 4 mW (``fakeram_256x128``) and 3 mW
(``fakeram7_64x256``) at 0.7 V.

3.3 Keep-out
------------

A square of 50 x 50 um at the die's southeast corner (x = 1,101.766 to
1,151.766 um, y = 0 to 50 um) is kept for the chip's process and temperature
monitor. It holds no cell and no signal wire of the top. Routing blockages
cover it on M1 to M7 and a placement blockage covers the rows inside it
(final DEF, r17). Supply straps may cross it.

4 Scan
======

The design is fully scanned, except the flip-flops of the reset
synchronizers. In mode ``shift`` (section 3.1) every clock gate is open and
``scan_mode`` holds the reset synchronizers' outputs inactive. Top chain i,
for i from 0 to 7, runs from ``scan_in[i]`` through the four chains of
``u_shard<i>`` in order to ``scan_out[i]``. Each scan flip-flop inverts its
data, so a chain of odd length inverts the pattern.

The chain lengths below were counted in the final netlists of run r17, by
following each chain from its ``scan_in`` port through the scan flip-flops
and the buffers between them. The scan shift check of that run found no
wrong bit in any chain.

=============  =====  ==========================================  ================
Chain          Clock  Contents                                    Flip-flops (r17)
=============  =====  ==========================================  ================
Shard 0 to 3   clk    the shard's flip-flops                      1,787 each
Top 0 to 7     clk    the four chains of the shard of that        7,148 each
                      number
Top 8 to 10    clk    the top's ``clk`` flip-flops                3,608, 3,608
                                                                  and 3,606
Top 11         pclk   the top's ``pclk`` flip-flops               352
=============  =====  ==========================================  ================

Spare flip-flops stay off the chains. The one that the late change puts to
use, the renewal register ``u_pipeline.back_renew``, joined shard chain 3,
because every flip-flop in use is scanned; 31 spare flip-flops stay off the
chains, their inputs tied low.

5 Resets
========

``rst_n`` resets the core domain on ``clk`` and ``presetn`` the APB domain on
``pclk``. Each is asserted asynchronously and released through a two-flop
synchronizer of its own domain, followed by two flip-flops that drive every
synchronous reset of that domain. Each reset acts at the third rising edge
of its clock after the port falls, so its clock must run while it is low,
and each must be held low for at least 40 ns.

At power-up both resets must be asserted while both clocks run, because
every flip-flop holds an arbitrary value until the reset of its domain acts.
Before the third edge of each clock the outputs of that domain are
undefined, and a transfer that they show carries nothing. Each reset is
defined alone, so they can be released in either order. The core starts
work only after ENABLE is set (Asyut-SYNC interface, section 5.3).

The sequence of each reset is as follows.

===========  ===================================================================
Reset        Sequence
===========  ===================================================================
``rst_n``    ``rx_ready``, ``promo_valid`` and ``synack_valid`` are 0 from the
             third ``clk`` edge after ``rst_n`` falls, and what was in flight is
             lost. The shards leave reset two cycles after the top's core
             logic, clear their tables in 256 cycles and raise
             ``status_ready``. If ENABLE is 1, the core then takes a new copy
             of the configuration and becomes active without software, and
             ``rx_ready`` rises. The APB registers keep their values. While the
             core is in reset, STATUS.CORE_RESET is 1 and a counter read ends
             with PSLVERR.
``presetn``  Every register except the counters, which only ``rst_n`` clears,
             returns to its reset value, so ENABLE becomes 0. ``apb_pready`` is
             0 from the third ``pclk`` edge after ``presetn`` falls until the
             logic leaves reset. The core sees ENABLE fall,
             ``rx_ready`` falls within 3 cycles of ``pclk`` and 4 of ``clk``,
             and the work in flight finishes with the old configuration. The
             next enable clears the tables.
===========  ===================================================================

No port accepts a transfer while the logic behind it is in reset.

6 Registers
===========

The APB completer decodes a 12-bit byte address on ``pclk``. Its register
map, the rules for configuration writes and the enable sequence are given in
the Asyut-SYNC interface, sections 5.1 to 5.3.

7 Late change
=============

The delivered shard carries the security review's late change, made as an
ECO on the frozen shard's database. Ports, formats and registers are those
of the frozen design, so the top's ports and constraints do not change with
it. The top is laid out on the changed shard's views, and its GDS holds the
changed shard's layout, which the hand-off checks (section 8).

At the ports the change alters only the handling of a duplicate SYN whose
``seq`` differs from the stored irs:

- The entry is renewed with the new irs, TSval and options, and a SYN-ACK
  request with retries 0 and the new iss leaves on the SYN-ACK link.
- The renewal is counted in CNT_DUPLICATE like a dropped duplicate, so the
  SYN-ACK requests with retries 0 number CNT_INSERT plus the renewals.
- The renewed entry is retransmitted up to RETX_LIMIT times with the new irs
  and expires (RETX_LIMIT + 1) x RTO ticks after the renewal, unless it is
  promoted, evicted or renewed first.

A duplicate whose ``seq`` equals the stored irs is dropped as before. The
outcomes where a renewal meets an ACK, a sweep, a held tick or another
duplicate are listed in the Asyut-SYNC interface, section 4.7.

8 Hand-off folder
=================

``scripts/handoff`` collects the views into one folder, ``build/handoff`` by
default, with the shard taken from its ECO build
(``build/syncache_shard_eco``). ``make handoff`` runs it after building
whatever is missing. The constraints of
each mode are written by a run of the layout tool on the level's final
database (``flow/sdc_modes.tcl``), so that they hold the port budgets against
the built clock tree and source no outside file.

The script fails when a file is missing or empty, when the layout tool's
version is not given, when
``runs/handoff_runs.toml`` names no sign-off run with a record under
``runs/``, when the top's GDS holds another layout of the shard than the
shard's GDS, or when a copy differs from its source after copying.

The folder contains the files below.

==============================================  ===============================================
File                                            Contents
==============================================  ===============================================
``syncache_shard/syncache_shard.gds``           layout of the shard
``syncache_shard/syncache_shard.lef``           abstract of the shard
``syncache_shard/syncache_shard_slow.lib``      timing view at SS, 0.63 V, 100 C
``syncache_shard/syncache_shard_typical.lib``   timing view at TT, 0.70 V, 25 C
``syncache_shard/syncache_shard_fast.lib``      timing view at FF, 0.77 V, 0 C
``syncache_shard/syncache_shard.odb``           finished database of the shard
``syncache_shard/syncache_shard.def``           placed and routed shard
``syncache_shard/syncache_shard.v``             final netlist of the shard
``syncache_shard/syncache_shard.spef``          extracted parasitics of the shard
``syncache_shard/syncache_shard_func.sdc``      constraints of the shard, mode ``func``
``syncache_shard/syncache_shard_shift.sdc``     constraints of the shard, mode ``shift``
``syncache_shard/syncache_shard.budget.toml``   port budgets of the shard
``syncache/syncache.gds``                       layout of the top, shards included
``syncache/syncache.odb``                       finished database of the top, shards as blocks
``syncache/syncache.def``                       placed and routed top, shards as blocks
``syncache/syncache.v``                         final netlist of the top, shards as instances
``syncache/syncache.spef``                      extracted parasitics of the top
``syncache/syncache_func.sdc``                  constraints of the top, mode ``func``
``syncache/syncache_shift.sdc``                 constraints of the top, mode ``shift``
``syncache/syncache.bumps.toml``                bump model of the top
``MANIFEST.json``                               every file above with its size, SHA-256, kind,
                                                source and sign-off run, the commit and the
                                                layout tool's version
==============================================  ===============================================

The two databases (``.odb``) are OpenROAD databases written by the project's
layout tool. A database is read by the version of the layout tool that wrote
it: the manifest names it (``layout_tool_version``), and the Design tools
document (``tools/README.rst``), section 1, lists it with the other tools.

Times in the constraints are in ps and loads in fF, the units of the ASAP7
libraries. The SRAMs (``fakeram_256x128``, ``fakeram7_64x256``) have no drawn
layout and are empty cells in both GDS files. Their abstracts and timing
models are those of the ASAP7 platform, and their timing models are typical
only, so every figure that rests on them is an estimate.

9 Open items
============

The open items of the design and of its hand-off are kept in the README's
list.
