.. ===========================================================================
.. plan.rst : specification, floorplan and clocking
.. ===========================================================================

==========================
Asyut-SYNC specification
==========================

1 Design
========

1.1 Function and data flow
--------------------------

Asyut-SYNC is the SYN cache of the DPU's TCP listener front end. It holds
half-open connections, so that a SYN flood never reaches the host. It is built
in ASAP7 for a 1.0 GHz core clock as one top level, ``syncache``, which
contains eight identical hardened shard partitions, ``syncache_shard``, with
ten SRAMs each.

Descriptors arrive from the packet parser on the west edge, one per cycle. The
top registers each descriptor, computes its Toeplitz hash in one cycle and
dispatches it as a request to the shard that the hash selects. The shard looks
up one bucket of its tables. A SYN takes a free way or evicts the oldest, and
its SYN-ACK request leaves at once. An ACK that matches its entry promotes it
to the connection table. Ticks of a timer wheel sweep the due buckets, and each
due entry is retransmitted or expires. The results are merged in the spine
between the two rows of shards and carried east to the promotion link and the
SYN-ACK link. Configuration and counters are reached through APB.

Ports, formats, functions, registers, resets and ordering rules are given in
the Asyut-SYNC interface document and are not repeated here.

1.2 Levels, clocks, modes and resets
------------------------------------

The names below are used unchanged in the RTL, the constraints, the layout
scripts and the sign-off configuration.

=================  ====================  ================================================
Item               Name                  Value
=================  ====================  ================================================
Top level          ``syncache``          top logic and eight shard instances
Partition          ``syncache_shard``    instances ``u_shard0`` to ``u_shard7``
Core clock         ``clk``               1.000 ns in mode ``func``
APB clock          ``pclk``              10.0 ns in mode ``func``, asynchronous to ``clk``
Modes              ``func``, ``shift``   in ``shift`` both clocks run at 10.0 ns with
                                         ``scan_mode`` at 1, and ``scan_en`` is timed
Core reset         ``rst_n``             active low, core domain
APB reset          ``presetn``           active low, APB domain
Ways per bucket    ``WAYS``              4 planned, 2 to 4 accepted, 2,048 entries a way
=================  ====================  ================================================

The shard instances are placed in two rows of four columns. Shard i serves the
descriptors whose hash has H[2:0] = i.

==============  =====  ==============  ===========
Instance        Row    Column          Orientation
==============  =====  ==============  ===========
``u_shard0``    north  0 (west end)    R0
``u_shard1``    north  1               R0
``u_shard2``    north  2               R0
``u_shard3``    north  3 (east end)    R0
``u_shard4``    south  0 (west end)    MX
``u_shard5``    south  1               MX
``u_shard6``    south  2               MX
``u_shard7``    south  3 (east end)    MX
==============  =====  ==============  ===========

No flip-flop except those of the reset synchronizers has an asynchronous
reset, because no ASAP7 scan flip-flop has one. Each shard
receives the distributed core reset on its ``rst_n`` pin and registers it like
any other input.

2 Top level
===========

2.1 Blocks
----------

The top's own logic is made of the blocks below, in the order in which a
descriptor passes them.

=======================  ==========================================================
Block                    Work
=======================  ==========================================================
Ingress                  ingress register and skid register
Hash                     Toeplitz hash of the ingress descriptor in one cycle
Dispatcher               shard select from H[2:0], 8 request credits per shard
Request station          one register stage on the way to columns 2 and 3
Result stations          one register stage on the way from columns 0 and 3
Merge buffers            two entries per shard, 2 result credits per shard
Arbiters                 one round-robin arbiter per egress link
Link registers           one per egress link, with a spare entry
Output buffers           two entries and a read pointer per link, at the port
Middle registers         tick, clear, configuration, status and events
Column pair registers    the same for two columns, and their request credits
APB completer            register file, write refusal, counter read requests
Configuration copy       core copy of the configuration and dirty flag
Counters                 ten 32-bit event counters in the core domain
Tick generator           one tick every TICK_PERIOD cycles while active
Reset synchronizers      one for ``rst_n`` on ``clk``, one for ``presetn`` on ``pclk``
=======================  ==========================================================

``rx_ready`` is driven by a flop. The skid register takes the descriptor that
is accepted in the cycle in which the hash stage stalls, so the registered
ready loses nothing. A descriptor waits in the hash register while its shard
holds no request credit, and the ingress stalls behind it.

Each of the 32 hash bits is the exclusive OR of the 160 input bits, each
ANDed with one key bit. This is about 10,200 two-input cells
(32 x (160 AND2 + 159 XOR2)) with a tree eight XOR levels deep. The key comes
from the core's copy of the configuration and is static while traffic flows.

The dispatcher drives one request bus (``req_data``, 308 bits) along the spine
with one valid bit per shard. The request station regenerates the bus for
columns 2 and 3. The merge sits in the spine, so the result stations register
the result buses of the far columns 0 and 3, and columns 1 and 2 connect to
their merge buffers directly. Every shard thus passes one or two stations,
and its latency depends on its column (section 2.2). Each shard's credits pass
the same station as its data.

Each merge buffer is a two-entry queue in the order in which its shard made its
results. Its head is offered to the arbiter of the head's link (kind 0 to the
SYN-ACK link, kind 1 to the promotion link). Each arbiter grants in round-robin
order among the heads of its kind and works from registered state alone. A
grant moves the head into the link register beside the arbiter, which drives
the wires to the output buffer at the east end of the die, about 600 um away.

The output buffer holds two entries, written in turn from the link register
and read in turn by the port. The port's data come from the entry that the
read pointer selects. The ready inputs arrive 450 ps (promotion) and 550 ps
(SYN-ACK) into the cycle, so they reach only the read pointer and the two
occupancy flags. The entries load on registered state alone, each through its
own clock gate. The output buffer offers room to the link register while one
entry is free, and the link register offers room to the arbiter while its
own spare entry is empty. Both flags come from flops, so no
ready input reaches the arbiter, and each link carries one record a cycle
while its port is ready.

Results of one shard keep their order on each link, because its merge buffer
is a queue and each link passes its records in the order of its grants.
Across the two links the order is free, so a head is offered as soon as it
reaches the front of its queue. A head whose link is stalled still holds the
results behind it, including those for the other link.

Tick, ``cfg_clear`` and the shards' configuration (``cfg_isn_key``,
``cfg_rto``, ``cfg_retx_limit``) leave the core through a register in the
middle of the spine and a register of each column pair, so every shard gets a
tick in the same cycle. Pair 0 serves columns 0 and 1 from the channel between
them, pair 1 columns 2 and 3. ``status_ready``, ``status_idle``, the event
pulses and the request credits come back through the same pair registers, and
all but the credits of pair 0 through the middle registers as well. The
configuration is static while the core is idle, but it is registered like the
rest, so that no path needs an exception. The shards' reset comes from one
register per column.

The counters add the shards' event pulses (``evt_``) and the ingress's SYN and
ACK counts each cycle. Each column pair sums an event over its four shards into
three bits before its register, and the counters register both sums again
before adding them. A counter read raises a request level into the core,
which copies the counter into a holding register and raises an acknowledge
level. The completer returns the held value when the acknowledge arrives and
then drops the request. A new request starts only once the acknowledge has
fallen, so a handshake cut by either reset returns to zero before the next one
starts.

The tick generator counts ``clk`` cycles while the core is active. The first
tick is made TICK_PERIOD cycles after STATUS.ACTIVE rises in the core, and a
period of 0 makes no tick.

2.2 Latency
-----------

A descriptor that meets no other traffic passes the registers below. The edge
is counted from the transfer on the parser link. A shard issues only on its
even edges, so the issue edge is the first or the second after its input
register, which gives two values for the later stages.

==========================  ========  ========  ========  ========
Register                    Column 0  Column 1  Column 2  Column 3
==========================  ========  ========  ========  ========
Ingress (transfer)          0         0         0         0
Hash                        1         1         1         1
Dispatch                    2         2         2         2
Request station                                 3         3
Shard input                 3         3         4         4
Issue (SRAM read)           4 or 5    4 or 5    5 or 6    5 or 6
S3, result registered       7 or 8    7 or 8    8 or 9    8 or 9
Shard output                8 or 9    8 or 9    9 or 10   9 or 10
Result station              9 or 10                       10 or 11
Merge buffer                10 or 11  9 or 10   10 or 11  11 or 12
Link register               11 or 12  10 or 11  11 or 12  12 or 13
Output register, valid      12 or 13  11 or 12  12 or 13  13 or 14
==========================  ========  ========  ========  ========

The uncontended latency is 11 or 12 cycles in column 1, 12 or 13 in columns 0
and 2, and 13 or 14 in column 3, at least two cycles inside the
specification's bound of 16. An ACK that arrives one cycle after its SYN
issues two cycles after it, so its promotion takes one cycle more than the
SYN's request, 14 or 15 cycles in column 3.

2.3 Credit loops
----------------

The top holds 8 request credits for each shard, one per request queue entry. A
credit is taken at dispatch and returns when the request issues in the shard.
The loop runs through dispatch, the station, the shard's input register and
issue, and back through the shard's credit register, the column pair register
and the station to the dispatcher, four or five cycles in columns 0 and 1 and
six or seven in columns 2 and 3. A shard issues at most one request every two
cycles, so four credits cover the loop at that rate, and the other four absorb
bursts. Under uniform hashing a shard receives one request in eight cycles on
average, and its credits run out only in a rare burst of about eight requests
to it within a dozen cycles.

Each shard holds 2 result credits, one per merge buffer entry. A credit is
taken when a result enters the shard's output register and returns when the
entry leaves the merge buffer for a link register. The loop is about six
cycles in columns 0 and 3 (output, station, merge buffer, link register,
credit back through the station and the shard's input register) and four in
columns 1 and 2. Two credits allow one result every three cycles in the worst
column. Under uniform traffic a shard makes one result per eight cycles for
requests, plus its retransmits (section 2.4), so two credits sustain the rate.
A single credit would allow only one result in five or six cycles, and the
queueing that follows would stall the parser link.

2.4 Throughput
--------------

Eight shards at one operation every two cycles give four operations per cycle
against one descriptor per cycle, so uniformly hashed requests take one
quarter of each shard's slots (0.125 of 0.5 operations per cycle).

Sweep operations add to this. Each sweep operation follows from one write that
scheduled its slot, an insert or a retransmit, so the sweep rate is at most the
insert rate plus the retransmit rate. A shard inserts at most 0.125 entries per
cycle and retransmits each of its 256 x ``WAYS`` entries at most once in
RTO x TICK_PERIOD cycles. With ``WAYS`` = 4 the load stays within 0.5
operations per cycle whenever RTO x TICK_PERIOD is at least 4,096 cycles
(0.125 + 0.125 + 1,024 / 4,096 = 0.5). The reset values give 8,000 cycles.

The SYN-ACK link takes one request per cycle, for new SYNs and retransmits
together. Under a flood of SYNs alone the rate holds only when
entries are evicted before their first RTO. At deployed settings, with an RTO
near one second, the eight shards' 8,192 entries turn over within about
8,200 cycles, so no retransmits occur. At the reset values an entry lives
about as long as its RTO, so many entries are retransmitted, and the SYN-ACK
link then holds the parser link well below one descriptor per cycle. The rate
of one descriptor per cycle is therefore measured with complete handshakes
(a SYN followed by its ACK) and both egress links ready (section 11.1).

A renewal of the late change (section 12) schedules its entry and sends a
SYN-ACK request as an insert does. Every SYN is either inserted or a
duplicate, so inserts and renewals together stay within 0.125 per cycle, and
the sweep and link loads above hold. The bit that an earlier write left in a
renewed entry's old slot still takes one or two sweep operations (section
3.4), which are counted against that write. A renewal returns the retransmit count to 0, so an entry
that is renewed again and again can be retransmitted more than RETX_LIMIT
times in all, but never more than once in RTO ticks. Unlike an eviction, a
renewal frees no way and keeps its entry's age, so renewals add nothing to
the turnover of entries. Its timer counts the ticks that the shard takes,
so a held or dropped tick moves a renewed entry's retransmits as it moves
those of every other entry.

3 Shard
=======

3.1 SRAMs
---------

A shard holds ten single-port SRAMs, which are listed below for ``WAYS`` = 4.

==============  =====================  ============  =========================================
SRAM            Macro                  Words x bits  Contents
==============  =====================  ============  =========================================
Tag             ``fakeram_256x128``    256 x 128     one bucket a word, 32 bits a way
Record 2w       ``fakeram_256x128``    256 x 128     low word of way w's record
Record 2w+1     ``fakeram_256x128``    256 x 128     high word of way w's record
Wheel           ``fakeram7_64x256``    64 x 256      one slot a word, one bucket a bit
==============  =====================  ============  =========================================

Way w of the tag word takes bits [32w+31:32w], laid out as follows.

=========  ==============  =========================================
Bits       Field           Use
=========  ==============  =========================================
[0]        valid           entry in use
[16:1]     fp              fingerprint, H[26:11]
[19:17]    retx            retransmits sent
[25:20]    slot            wheel slot at which the entry is next due
[31:26]    age             insertion order in the bucket, 0 oldest
=========  ==============  =========================================

The record of way w is held in record SRAMs 2w and 2w+1, and uses 251 of its
256 bits.

=========  ===========  ==============  =====================================
SRAM       Bits         Field           Source
=========  ===========  ==============  =====================================
2w         [127:0]      raddr           descriptor
2w+1       [15:0]       rport           descriptor
2w+1       [31:16]      listener        descriptor
2w+1       [63:32]      irs             ``seq`` of the SYN
2w+1       [95:64]      tsval           descriptor
2w+1       [111:96]     mss             descriptor
2w+1       [115:112]    wscale          descriptor
2w+1       [116]        sack            descriptor
2w+1       [117]        ts              descriptor
2w+1       [122:118]    hash_top        H[31:27]
2w+1       [127:123]    unused          written 0
=========  ===========  ==============  =====================================

A retransmit rebuilds H[31:3] from ``hash_top``, the fingerprint and the
bucket number, which is all that F needs. Only 2 of the 6 age bits are used
at ``WAYS`` = 4, and the others are written 0.

The SRAM Liberty models are typical only (0.7 V, 25 C). Their 218 ps
clock-to-data is taken as 240 ps at the slow corner, and every figure that
rests on it is an estimate.

3.2 Operation slots and pipeline
--------------------------------

Every SRAM is single-port, so a shard starts one operation on every second
edge of ``clk`` (its even edges, counted from the end of reset) and writes on
the edges between. An operation is a request, a tick operation or a sweep
operation. Requests come before sweep work, except that every fourth slot
goes to waiting sweep work, and a held tick goes ahead of requests once the
sweep before it has ended (section 3.4). Issue waits only for work and for
room in the result queue (section 3.5). There is no other stall and no other
bypass.

The pipeline of one operation issued at edge E is as follows.

=========  =======  ==============================================================
Stage      Edge     Work
=========  =======  ==============================================================
Issue      E        read tag, all record SRAMs and one wheel word, compare the
                    bucket and slot with those of the operation in flight
S1         E+1      SRAM data registered
S2         E+2      forward mux, fingerprint and full-key compare of every way
S3         E+3      decide, write tag, record and wheel, result registered
=========  =======  ==============================================================

For a request, F is computed from the request itself (``seq`` for a SYN,
``seq`` - 1 for an ACK), because a promotion needs irs = ``seq`` - 1. Only a
retransmit computes F from a stored record.

3.3 Forwarding
--------------

An operation reads at E and writes at E+3, and the next one reads at E+2, so
only the operation just before it can hold a write that its read missed. One
forward register is enough. It holds the last operation's bucket, tag word,
the record of the way it wrote with a valid bit, and its wheel slot and word,
and S2 selects it in place of the SRAM data when the bucket or the slot
matches. The rules below were settled with the pipeline model (the Asyut-SYNC
protocol models, section 5).

- Every operation loads the forward register at S3, also one that changes
  nothing and so writes no SRAM, because the next operation compares against
  it and an older write would be stale.
- The forward flags are set at issue against the operation in flight, and no
  flag is set after an empty slot. The tag flag is never set next to a tick
  operation.
- With the tag flag set, S2 takes the whole tag word, and the written way's
  record when its valid bit is set. The other ways' records come from the
  SRAMs.

The address compare is made at issue and registered, so the forward mux in S2
is driven by a flop and takes its one fixed cycle. An insert, eviction, expiry
or promotion never sees stale state of its bucket, and two operations on one
wheel slot never lose a bit.

3.4 Timer wheel and sweep
-------------------------

Every entry is due RTO ticks after it was written, so each operation's one
wheel access is a read-modify-write of slot ``now`` + RTO, whose address is
known at issue. A SYN insert and a retransmit set their bucket's bit there.
RTO lies between 1 and 63, so this slot is never the slot being swept.

The top's tick pulse reaches every shard. A shard takes a tick with a tick
operation that advances ``now``, reads the word of the new slot into its
256-bit sweep register and writes zero to it. The sweep then issues one
operation per due way, not per bucket, so an operation never has more than
one result. It works on the lowest bucket in the sweep register, and a bucket
stays there until S3 finds no due way left in it. A due way is retransmitted
or expires as section 4.4 of the Asyut-SYNC interface states.

``now`` advances when the tick operation issues, and every later operation,
its due test included, uses the new value. A tick is held until the sweep
register is empty and no sweep or tick operation is in flight, and is then
taken ahead of requests. A second tick that arrives while one is held is
dropped and counted as an overrun. S3 clears a bucket from the sweep register
when no other due way is left in it, so the sweep operation issued just before
that clear names the bucket again, finds nothing and makes no result. A bucket
with k due ways can thus take k + 1 operations, and a bucket with none two,
when sweep operations issue back to back.

Whenever sweep work waits, a counter of requests issued since the last sweep
operation gives the next slot to the sweep after three, so that a flood on one
shard cannot stop its timers. A slot in which nothing issues does not count.
Issue needs room in the result queue for the new operation and the one in
flight. A tick operation makes no result and issues without room in the result
queue. The sweep of a shard whose request queue never empties advances at one
operation in eight cycles, within the tick that found its entries, and no tick
is dropped while each tick's sweep needs at most TICK_PERIOD / 8 operations,
counting the extra operations per bucket. Where the result credits limit issue
to one operation in three cycles, as in columns 0 and 3 under a flood whose
requests all make results, the sweep gets one operation in twelve cycles, and
the bound is TICK_PERIOD / 12.

3.5 Entries, queues and clear
-----------------------------

The age field holds the insertion order of the bucket's valid ways. It is
compacted on every write, so it never exceeds ``WAYS`` - 1 and never wraps.

The request queue has eight entries, one per request credit, with a bypass to
issue. The result queue has four entries. A shard issues a request or sweep
operation only while its result queue can take a result from that operation
and from the one in flight. The four entries cover those two and two results
waiting for result credits.

After reset, and on each ``cfg_clear`` pulse, the shard writes zero to every
tag and wheel word, one word of each SRAM per cycle, which takes 256 cycles.
It also clears its sweep register and held tick and sets ``now`` to 0. It then
raises ``status_ready``. A pulse during a clear starts a second clear when the
first ends, and ``status_ready`` rises after the second. The record SRAMs need
no clear because the tag's valid bit covers them.

4 Configuration, resets and mode changes
========================================

4.1 Enable and the configuration copy
-------------------------------------

The APB registers live in the ``pclk`` domain, and the core works on its own
copy. ENABLE crosses to the core as a level through a two-flop synchronizer.
While the synchronized level is 1 and the core is idle and not active, the
core copies every configuration register and the dirty flag in one cycle. If
the copied dirty flag is set, the core pulses ``cfg_clear``. It then waits
for ``status_ready`` from all eight shards, which after a core reset follows
the shards' own clear, and for the quiet count of section 4.2, which the copy
restarts. It then sets ACTIVE, starts the tick generator and raises
``rx_ready``.

The sequencer's transitions are listed below. LOAD and DECIDE last one cycle
each, and ENABLE means its synchronized level.

=========  ====================================================  ==========
State      Condition                                             Next state
=========  ====================================================  ==========
OFF        ENABLE is 1 and IDLE is 1                             LOAD
LOAD       ENABLE is 1, and the copy is taken                    DECIDE
LOAD       ENABLE is 0                                           OFF
DECIDE     ENABLE is 1, and ``cfg_clear`` is pulsed if the       WAIT
           copied dirty flag is set
DECIDE     ENABLE is 0                                           ABANDON
WAIT       ENABLE is 1, the quiet count is 0 and                 ON
           ``status_ready`` is 1
WAIT       ENABLE is 0                                           ABANDON
ON         ENABLE is 0                                           OFF
ABANDON    the quiet count is 0 and ``status_ready`` is 1        OFF
=========  ====================================================  ==========

A copy is used only if the synchronized ENABLE stays 1 from the copy until
ACTIVE rises. Otherwise the sequencer abandons it. Any clear that it started
runs to its end, the sequencer returns to OFF, and the next enable takes a
new copy. An abandoned copy never raises ACTIVE, so it leaves the dirty flag
set.

The copied registers cannot change near the copy in normal operation. A
configuration write is refused while ENABLE is 1 and while the sequencer is
not in OFF, and the write that clears ENABLE and the next configuration write
are at least two ``pclk`` cycles apart, far longer than the synchronizer's
delay. These paths are held-data crossings qualified by the ENABLE
synchronizer.

The APB reset is the exception, because it changes ENABLE and every register
at the same ``pclk`` edge. Each crossing path is at most one ``clk`` cycle
long (section 9), so a copy taken at edge L can see changing registers only
if ENABLE reaches its synchronizer's first flop by edge L+1. That flop may
still resolve to 1 at L+1 but samples 0 at L+2, so the synchronized level is
0 after L+3. The copy restarts the quiet count of seven cycles, so ACTIVE
cannot rise before edge L+8, and such a copy is always abandoned, with four
cycles of margin.

The dirty flag lives in the APB domain. It is set by every accepted
configuration write and by the APB reset, and cleared by every copy that
raises ACTIVE, even for a single cycle and whatever ENABLE is by then. The
core reports such a copy on a level that rises with ACTIVE and falls at the
next copy. The next copy needs ENABLE written 0 and then 1, so the level
lasts at least two ``pclk`` cycles, and its rise, synchronized into ``pclk``,
clears the flag once ENABLE has been written 1 since the APB reset. IDLE rises
at least two ``clk`` cycles after that level, so a configuration write accepted
after the copy completes no earlier than the ``pclk`` edge that sees the use,
and the write then keeps the flag set.

4.2 Disable
-----------

Clearing ENABLE stops ``rx_ready``, stops new ticks, and lets operations in
flight, the current sweep and a held tick finish. Entries are kept. STATUS.IDLE
rises only when the ingress, the hash and dispatch stages, the stations, every
shard's request queue, pipeline, sweep register, held tick and result queue,
the merge buffers, the link registers and the output buffers are all empty. A
key change therefore cannot alter the ISN of an entry that is retransmitted
later, because any configuration write sets the dirty flag and the next enable
clears the tables.

The sequencer sees the shards' status late, so it accounts for work that the
status does not show yet. A tick, a clear or a request leaves its register in
the core at edge 0 and passes the registers below. The table gives the edge
at which each register first shows it, for a request to column 2 or 3.

===============================  ====  =====  =======
Register                         Tick  Clear  Request
===============================  ====  =====  =======
Tick, clear or dispatch          0     0      0
Middle register                  1     1
Request station                               1
Column pair register             2     2
Shard input register             3     3      2
Held tick, ``status_ready``      4     4
``status_idle``                  5            3
Column pair status register      6     5      4
Middle status register           7     6      5
===============================  ====  =====  =======

The sequencer reads the middle status registers, so the status is current
from edge 7 for a tick, 6 for a clear and 5 for a request. The core sees a
tick or a dispatch one edge after it is made and loads a quiet count at edge
1. The tick itself holds IDLE low at edge 1, and the count must hold it low
at edges 2 to 7, so it must still be nonzero after edges 1 to 6, which takes
six cycles. A clear loads the count at edge 0, and the wait for
``status_ready`` must not act on the middle register before edge 6, which
again takes six cycles. A request takes four. The quiet count is seven
cycles, one more than the longest need, and every tick, clear, dispatch and
copy restarts it. Until it runs out, IDLE stays low and the sequencer does
not act on ``status_ready``.

The stations, merge buffers, link registers and output buffers report through
one register in the middle of the spine, all with the same delay, so a record
that moves between them at one edge never shows as gone. A shard's last
result reaches a station or a merge buffer one cycle before the shard's
status can show it idle. The dispatcher's request credit counts also keep
IDLE low until every credit has come back.

STATUS.IDLE is 1 only while the sequencer is in OFF and stays there. It is 0
while ACTIVE is 1, because a STATUS read shows the core as it was about two
``pclk`` cycles earlier, and a tick can still be made in the cycle after the
synchronized ENABLE falls. It is 0 from the copy until the sequencer is back
in OFF, so configuration writes are refused while a copy or a clear is in
progress.

4.3 Reset of one domain
-----------------------

After a core reset alone the core's copy of the configuration can no longer
be trusted, and after an APB reset alone the registers are back at their reset
values while the core still holds entries made under the old copy. The rules
below keep the two domains consistent.

=====================  ==============================================================
Reset                  Behaviour
=====================  ==============================================================
Core reset alone       The core keeps ``rx_ready`` low until the tables are cleared
                       and it has taken a new copy of the configuration. It takes
                       the copy by itself when ENABLE is 1. The APB registers keep
                       their values.
APB reset alone        ENABLE returns to 0, so the core drains with its old copy,
                       whose results still leave on the egress links. The APB reset
                       sets the dirty flag, so the next enable clears the tables.
=====================  ==============================================================

STATUS.CORE_RESET is the distributed core reset brought into ``pclk`` through
a two-flop synchronizer. It falls within three ``pclk`` cycles after ``rst_n``
rises while ``clk`` runs. A counter read that starts while it is 1 ends with
PSLVERR, so a counter read in the first ``pclk`` cycle after the release ends
with PSLVERR or returns 0.

4.4 Reset distribution
----------------------

Each reset synchronizer asserts asynchronously and releases through two flops.
Its output then passes through two more flops without reset, and these drive
every synchronous reset of the domain, including the shards' ``rst_n`` through
one further register per column. No flop with a synchronous reset then sees
the asynchronous edge inside its setup and hold window, and every reset path
is timed as ordinary logic. Both resets take effect at the third edge of
their clock after the port falls and need that clock to run. A shard leaves
reset two cycles after the top's core logic, so no result can reach a merge
buffer that is still in reset. ``scan_mode`` holds the synchronizers' outputs
inactive.

Each reset must be held low for at least 40 ns, four ``pclk`` cycles. A
shorter ``rst_n`` pulse can end before the distributed reset has reached the
shards, so the top would leave reset while a shard still runs and take its
last result, credit or event, and the ``pclk`` synchronizer could miss it, so
STATUS.CORE_RESET would never show it.

5 Floorplan
===========

5.1 Shard outline
-----------------

The shard outline is a 2:1 rectangle whose core area is the cell area plus the
macro area over 0.52. The macro sizes are those of the LEF outlines.

=========================  ======  ==================  ==============
Item                       Count   Size each           Area (um2)
=========================  ======  ==================  ==============
``fakeram_256x128``        9       16.72 x 84.0 um     12,640
``fakeram7_64x256``        1       33.25 x 46.8 um     1,556
Scan flip-flops (SDFHx1)   7,100   0.3645 um2          2,588
Other cells                17,000  about 0.09 um2      1,530
Total                                                  18,314
Core area at 52%                                       35,220
=========================  ======  ==================  ==============

A 2:1 rectangle of 35,220 um2 is about 265 x 133 um (265.1 x 132.8 um on
492 rows of 0.270 um). The cell area in this table is an estimate. The first
synthesis gives the real cell area, scan flip-flops included, and the outline
follows from it by the same rule. The outline can shrink only while the
macros still fit along the north edge (section 5.2), which needs a width of
about 250 um.

5.2 Shard placement
-------------------

All SRAM pins are on M4 along one long edge of the macro. The SRAMs stand
along the north edge in five groups, with their pin edges facing across a
12 um channel. The western member of each pair is placed MY and the eastern
R0.

=====================  ======================  ==========  ==================================
Group (west to east)   SRAMs                   Width (um)  Channel holds
=====================  ======================  ==========  ==================================
Way 0                  record 0, record 1      45.44       way 0 compare logic, S1 registers
Way 1                  record 2, record 3      45.44       way 1 compare logic, S1 registers
Way 2                  record 4, record 5      45.44       way 2 compare logic, S1 registers
Way 3                  record 6, record 7      45.44       way 3 compare logic, S1 registers
Tag and wheel          tag, wheel              61.97       tag and wheel registers, forward
=====================  ======================  ==========  ==================================

The groups take 243.7 um of the width, which leaves about 3.5 um between
groups and at each end. The band along the south edge, about 49 um high,
holds the port registers, request queue, issue, sweep and decide logic and the
result queue, with the request side to the west and the result side to the
east, in the order of the pins. M5 and M6 may cross the SRAMs, and the shard
routes up to M6.

5.3 Top die
-----------

The die holds two rows of four shards with 12 um channels between the columns
and a spine about 120 um high between the rows. The spine carries the request
bus, the result buses, the stations and the merge. The ingress, hash, APB
completer, control and dispatcher sit at its west end. The merge buffers,
arbiters and link registers sit in the spine between column 1 and column 3,
and the output buffers in an east zone about 60 um wide beside the egress
pins. The die's width and height are the sums below.

=============================  ==========  =============================  ==========
Width                          um          Height                         um
=============================  ==========  =============================  ==========
West margin                    12          South margin                   4.5
Four shard columns             4 x 265.1   South row                      132.8
Three channels                 3 x 12      Spine                          120
Channel to the east zone       12          North row                      132.8
East zone                      60          North margin                   4.5
Total                          1,180       Total                          395
=============================  ==========  =============================  ==========

These sums give about 1,180 x 395 um. The flow derives the die from the
measured shard outline, with a column pitch of 274.752 um on the 0.432 um
grid that puts the shard pins on M5 tracks, and reaches 1,151.712 x 390.150 um
(run r03). The 50 x 50 um keep-out is taken from the die's southeast corner
(x from the die's width less 50 um to its width, y 0 to 50 um), below the
egress pins. It is covered by a placement blockage and by routing blockages on
every signal layer, so that it holds no cell and no signal wire. Supply
stripes may cross it.

The spine is the top's main routing channel, with 2,500 M4 tracks and 1,875
M6 tracks in 120 um, of which about 3,100 are usable for horizontal wires.
Each result bus runs only from its shard or station to the merge, so no cut
carries all eight. East of the merge the spine carries the two link buses
(2 x 292 wires) beside the request bus of columns 2 and 3 (312 wires). The
busiest cut lies just beside the merge, where the result buses of four shards
(4 x 291 wires) run beside the request bus, about 1,500 wires. The top routes
up to M7 and keeps M8 and M9 for power.

Only the output buffers are held to a zone. The merge is left to placement
within the spine, since its link registers reach the output buffers in one
cycle from anywhere east of the middle of the spine. The column pair registers
and the result stations belong in the channels beside their columns: pair 0
and the station of column 0 between columns 0 and 1, pair 1 and the station of
column 3 between columns 2 and 3. No one-cycle wire from a top register then
runs more than about 600 um, which costs about 600 ps with repeaters.

5.4 Pins
--------

The top's pins are placed as follows.

================================  ======  ==================================================
Pins                              Edge    Placement
================================  ======  ==================================================
Parser link, APB, clocks, resets  west    within the spine's height, on M4 and M6
Scan                              west    within the spine's height, on M4 and M6
Promotion link                    east    upper part of the edge, on M4 and M6
SYN-ACK link                      east    between the keep-out and the promotion link
================================  ======  ==================================================

The west edge holds about 625 pins in 120 um and the east edge 1,028 pins in
the 345 um above the keep-out. The shard's 699 pins lie on its south edge on
M5, with ``req_`` and ``cfg_`` pins in the west half, ``res_`` pins in the
east half and ``clk`` near the middle. Requests come from the west and results
go east in every column, so the mirrored south row keeps the same order.

6 Clocking
==========

Each shard builds its own clock tree from its ``clk`` pin. The SRAM clock pins
are sinks of the register tree, so that the SRAM clock-to-data time is counted
from a balanced clock. The shard's timing views carry its insertion delay.

The top's ``clk`` tree is a trunk along the spine's centre line with taps to
the eight shard clock pins and to the top's register groups. The taps to the
shards are balanced against the insertion delay in the shard's timing views,
so that the registers on both sides of a shard port see the same clock. The
``pclk`` tree is small and stays at the west end.

Clock gates are ICG cells behind a wrapper. Their test enable is driven by
``scan_en``, so every gate is open during shift.

7 Power grid
============

Each shard has M1 and M2 follow-pin rails, M5 and M6 stripes and its supply
pins on M6. The M5 stripes cross the SRAMs and drop to their M4 supply rails.
An SRAM's supply rails end 24 nm short of its signal pins, so the M5 pattern
is offset until every strap stands at least 0.2 um from each SRAM's pin
column. A via closer to the pin edge breaks the 40 nm M4 spacing to the
pin's wire. The top adds M7, M8 and M9 stripes and is fed from bumps on M9.
The M7 stripes land on the shards' M6 supply pins. Every stacked via array
above M6, and the one from the M2 rails to M7, has a cut pitch that keeps
45 nm between cuts.

=========  ==========  ============  =========  =========================
Layer      Width (um)  Spacing (um)  Pitch      Use
=========  ==========  ============  =========  =========================
M7         0.544       0.544         10.8       VSS and VDD pair, over the
                                                spine and over each shard
M7         0.64        0.3           1.88       two VSS and VDD pairs
                                                astride the middle of each
                                                shard
M8         1.6         1.1           5.4        supply only
M9         1.6         1.6           10.8       supply only, top pins
=========  ==========  ============  =========  =========================

Over each shard the M7 pairs lie 10.8 um apart, as the shard's own drop
analysis assumes for its feed points. The analysis of the top takes a
shard's whole current at the middle of its M6 supply pins. Two pairs of
0.64 um straps, centred on that line, cross every pin there and carry the
current straight to M8 and M9. M7 may be at most 0.64 um wide, so the
straps come in pairs rather than one wide pair. Without them, the current
ran up to 6 um along the 0.288 um pins to the nearest 0.544 um strap, and
the drop reached 3.9%.
M8 and M9 carry no signals, so they are drawn far denser than in the first
plan (21.6 um): M9 at 10.8 um, and M8 at 5.4 um, which takes the current
from the bumps to the shards' middle straps over twice as many paths.

The top is fed from a bump model. Flip-chip micro-bumps sit on a 32.4 um
square array, three M9 pitches, with VDD and VSS alternating in a
checkerboard, so that each bump's nearest neighbours of its own net are
45.8 um away. Each bump has a 16 um pad, placed across the strap grid so
that it covers two M9 straps of its own net, and is modelled by feed points
every 2 um along each of them over the pad's height. The array starts 13.16
um from the die's west edge and 16.2 um from its south edge, and holds 210
bumps of each net. ``scripts/bump_sources.py`` writes these feed points
from the top's DEF into the sign-off configuration. A chip that mounts the
die otherwise must supply at least this bump density over the shards.

The specification's limit of 3% static IR drop is split into 2% at the top and
1% in each shard, because the drops of the two levels add. At the 0.7 V
nominal supply these are 14 mV and 7 mV. The SRAM current per shard follows
from the full-load powers.

=====================  =====  ==========  =================  ==========
Macro                  Count  Power (mW)  Current each (mA)  Total (mA)
=====================  =====  ==========  =================  ==========
``fakeram_256x128``    9      4           5.71               51.4
``fakeram7_64x256``    1      3           4.29               4.3
Shard                                                        55.7
Die (eight shards)                                           446
=====================  =====  ==========  =================  ==========

This derivation assumes that the powers are averages at full load (one access
every two cycles) at 0.7 V, that each macro draws a constant current spread
evenly over its M4 rails, and that the drop inside the macro is not counted.
The cells' current comes from the workload run's activity and is added by the
power analysis.

8 Scan
======

The design is fully scanned with SDFH flip-flops, whose only output is
inverting. The reset synchronizers' flops are not scanned. The chains are as
follows.

=============  ====================================  =====================
Chain          Contents                              Length
=============  ====================================  =====================
Shard 0 to 3   the shard's flip-flops, balanced      about 1,800 each
Top 0 to 7     the four chains of the shard of that  about 7,100 each
               number, in order
Top 8 to 10    the top's ``clk`` flip-flops          to be measured
Top 11         the top's ``pclk`` flip-flops         to be measured
=============  ====================================  =====================

The ``pclk`` flip-flops have a chain of their own, so that no chain crosses
between the two clocks. The stages of a synchronizer are stitched in order, so
a first stage feeds only its second stage and no chain ends on a first stage.
Chains are stitched by location after the first global placement. ``scan_en``
is distributed by a buffer tree in each level, and mode ``shift`` times it into
every scan flip-flop and clock gate, because it switches them between shift and
capture.

9 Timing budgets
================

Timing is closed at the slow corner and checked for hold at both corners. The
budgets are listed below.

=============================  ===================================================
Item                           Value
=============================  ===================================================
Setup corner                   SS, 0.63 V, 100 C
Hold corners                   SS and FF
On-chip variation              5% early and late, on cells and nets
Uncertainty                    30 ps setup, 8 ps hold
Parser link                    400 ps outside the die, both directions
Promotion link                 450 ps outside the die, both directions
SYN-ACK link                   550 ps outside the die, both directions
APB                            4 ns outside the die on ``pclk``
Scan ports                     4 ns outside the die, in mode ``shift`` only
Shard ports                    600 ps outside the shard, 400 ps inside
``clk`` to ``pclk`` crossings  data path at most 1.0 ns
Threshold voltage              SLVT at most 28% of cells, LVT unrestricted
=============================  ===================================================

The shard keeps 400 ps between each port and its register, uncertainty
included, and the top uses the other 600 ps. The crossings are bounded at one
core period because the synchronizers and the held data expect a value to
settle within one cycle of the faster clock. The reset inputs reach only the
clear pins of their synchronizers.

10 Size
=======

The top was first estimated at 16,000 cells. The hash alone is about 10,200
cells, and the registers of section 2.1 are about 11,200 flip-flops, of which
4,656 are the merge buffers (8 x 2 x 291) and 2,336 the link registers and
output buffers (2 links x 4 entries x 292), so the top is planned at about
36,000 cells. A one-entry landing register per shard would save most of the
merge buffers, but it would leave one result credit per shard (section 2.3).

============================  ================  ==========================================
Level                         Planned cells     First synthesis
============================  ================  ==========================================
``syncache_shard``, each      24,000            to be measured at the first synthesis
``syncache``, own logic       36,000            to be measured at the first synthesis
Design                        228,000           to be measured at the first synthesis
SRAMs                         80                80 at ``WAYS`` = 4
============================  ================  ==========================================

``WAYS`` is chosen after the first synthesis as the value whose shard cell
count comes nearest the planned 24,000. The shard has 2 x ``WAYS`` + 2 SRAMs,
and its outline is derived again for the chosen value.

================  ======================================  ====================
``WAYS``          Shard cells                             SRAMs per shard
================  ======================================  ====================
2                 to be measured at the first synthesis   6
3                 to be measured at the first synthesis   8
4                 to be measured at the first synthesis   10
================  ======================================  ====================

11 Verification
===============

11.1 Reference model and testbench
----------------------------------

A reference model implements the hash, F, the operations, the wheel and the
counters of the interface document. The self-checking top-level testbench is
written from that document and this one by an engineer other than the RTL's
author. It drives the parser link and APB, holds the egress links' ready
inputs, and checks every result and counter against the model. Where the
interface leaves an order free, the bench accepts any order that it allows.
The bench knows a tick only by its nominal time (section 2.1), so it sends no
order-sensitive descriptor close to a tick and accepts a tick's results within
a window shorter than the tick period.

The runs below are selected by ``+test``.

===================  ==============================================================
Run                  What it checks
===================  ==============================================================
workload             complete handshakes with uniformly hashed tuples, each ACK 32
                     to 512 cycles after its SYN, both links ready, ticks every
                     1,000 cycles, prints ``FIGURE rx_per_kcycle`` over a window of
                     4,000 cycles (at least 1,000) and gives the activity for power
latency              isolated SYNs and ACKs to every shard with ticks stopped,
                     prints ``FIGURE latency_cycles`` (at most 16, 11 to 14
                     expected by column, section 2.2)
backpressure         random ready on both egress links, nothing lost, duplicated
                     or reordered within a shard on either link
core_reset           ``rst_n`` alone in mid-traffic, outputs low within 4 cycles,
                     tables cleared, ACTIVE regained without software, PSLVERR on a
                     counter read, a descriptor and an APB access in the first
                     cycle after the release
apb_reset            ``presetn`` alone in mid-traffic, registers at reset values,
                     drain with the old copy, next enable clears the tables
reset_access         a descriptor and an APB access in the first cycle after each
                     reset ends
dr1                  one SYN in an idle shard, every retransmit and the expiry at
                     its tick
dr2                  four due ways in one bucket and one in another, four
                     retransmits, four expiries, the other bucket, exact counters,
                     and a slot reused one wheel turn after its sweep, whose lone
                     retransmit leaves within its tick period
dr3                  one SYN tuple every cycle over several ticks, other entries of
                     that shard retransmit, overrun counter at 0, and no tick
                     dropped after a core reset that followed a full wheel slot
dr4                  disable under backpressure, key write refused until idle, new
                     keys, old ACKs miss and are counted, new handshakes complete,
                     and ENABLE cleared at every fourth cycle up to the rise of
                     ``rx_ready`` after a configuration write, after which the
                     next enable keeps every entry made before the disable and
                     each ACK promotes
dr5                  a bucket filled over more than 64 ticks evicts its oldest entry,
                     and in every shard expiries beside valid ways leave their
                     fingerprints and age order, so that an ACK and an eviction
                     find them
===================  ==============================================================

The late change's bench is a patch (section 12). With it applied and
``+late_change`` given, the reference model and every run expect the late change
(section 12, and section 4.7 of the Asyut-SYNC interface). ``dr3`` then
expects the flood entry to be retransmitted once, at tick 10, and not yet
expired, and ``dr5`` acknowledges the renewed ISN of entry 2. ``models``
repeats the result burst as renewals, which make 32 SYN-ACK requests and no
insert. At RTO 1 and RETX_LIMIT 2 it adds a renewal while a tick is held
behind a stalled sweep, and a duplicate at every offset from -6 to 17 cycles
of its own entry's expiry, where ``DUPLICATE``, ``INSERT`` and ``EXPIRE`` must
agree on one of the orders that the interface allows. At RTO 2 and
RETX_LIMIT 1 it adds a renewal with ``seq`` + 1 that restarts its timer, with
an insert on the same wheel slot right behind it, a renewal with ``seq`` - 1,
repeats with the stored ``seq`` and every other field new, renewals in the
tick of the insert and after the last retransmit, where the old and the new
due slot are one, a renewed oldest way that a newcomer still evicts, renewals
back to back with ACKs of the old and the new ISN and with each other, a
renewal at every offset from -6 to 13 cycles of the tick that sweeps another
due way of its bucket, and a renewal while a tick is held. For the directed
renewals and the held ticks, every field of each SYN-ACK request and of the
next retransmit is compared with the SYN that it answers, and so is the tick
at which it is seen. The frozen RTL fails these runs with the switch.

11.2 Other checks
-----------------

The sign-off command runs the testbench on the RTL and the netlists, with
mutants from the first landing whose bench passes and coverage from RTL
freeze. Two Murphi models check the protocol before its RTL. One models the
handshake messages between peers and one bucket, the other the shard pipeline
cycle by cycle with its tables and only the stalls and bypasses of section 3.
Their own document gives their sizes, what they leave out and the tests made
from their counterexamples.

The project's own scripts cover the rest. A scan shift simulation shifts a
pattern through every chain of the netlist and checks it at ``scan_out``,
inverted once per flip-flop. A short four-state simulation of the netlist
checks that no control output (``rx_ready``, ``promo_valid``,
``synack_valid``, ``apb_pready``, ``apb_pslverr``) is unknown after reset.
Flat timing reads the top and all eight shard netlists with their extracted
parasitics and checks setup and hold at both corners. A floorplan check holds
the placed design to the utilization, keep-out, pin sides, macro orientation,
scan chains and routing layers given here.

12 Late change
==============

The security review's change lands in the shard as an ECO after the design
closes. A duplicate SYN whose ``seq`` differs from the stored irs renews its
entry. The renewal overwrites the record's high word (irs, tsval and
options), sets the retransmit count to 0, schedules the entry at ``now`` +
RTO and sends a SYN-ACK request with retries 0 and the new ISN. The entry
keeps its way, key and age, and it is still counted as a duplicate. A
duplicate with the same ``seq`` is dropped as before. The outcomes at the
ports, and where a renewal meets a tick, a sweep or another request, are
given in section 4.7 of the Asyut-SYNC interface.

A renewal is not an eviction. It frees no way and counts neither EVICT nor
INSERT, and because its age stays, a renewed entry that is the oldest of a
full bucket is still the next to be evicted. After a renewal the retransmit
count, and with it ``retries`` in the entry's later SYN-ACK requests and in
its promotion, counts only the retransmits since the renewal. The due slot
is taken from ``now`` like that of any other write. A renewal that issues
while a tick is held is therefore due RTO ticks after the last tick taken,
one tick earlier than if it had issued behind the held tick, and each tick
dropped as an overrun moves its retransmits one tick later. No counter tells
renewals from dropped duplicates.

The match is already known in S2, the record write path already carries the
descriptor's fields, and each way already compares its stored irs with the
request's peer ISN for the ACK check. The request register holds a SYN's
``seq`` as its peer ISN and an ACK's ``seq`` - 1, so for a SYN the same
compare is made against its own ``seq``, and ``seq`` + 1 and ``seq`` - 1 both
renew. The change therefore adds only a renewed tag word, write enables for
the high record word, the result logic and one register, ``back_renew``. The
bit that the entry's last write left in its old slot stays in the wheel. Its
sweep operation finds the entry not due and sends nothing, unless the renewal
came in the same tick as that write. The two slots are then one, and that
sweep retransmits the renewed entry as its new timer requires.

The renewed word is chosen by ``syn_match``, the OR of the way matches at the
end of the full-key compare in S2. It selects all 128 bits of the tag word,
which adds one mux level and a fanout of 128 behind the compare. The compare
already drives the freed word of an ACK into the same register, and the path
is checked at the slow corner in every placed context of the ECO'd shard.
``back_renew`` takes one of the spare scan flip-flops, so one shard scan
chain grows by one flip-flop, and the scan shift check is run again on the
ECO'd shard.

The outline and pins stay. Clusters of spare cells (gates and scan flip-flops,
about 300 cells) are placed beside the decide logic in the south band and in
each way's pin channel beside the record write path. The frozen design's RTL
and scripts stay as they are. The RTL change is ``eco/late_change.patch`` and
the bench change ``eco/late_change_bench.patch``, which ``make eco-rtl``
applies to copies of ``rtl/`` and ``tb/`` in ``build/eco``.
``designs/syncache_shard_eco.json`` and ``design_eco.json`` describe the
changed design and its bench runs, and ``make eco-bench`` runs the patched
testbench on the patched RTL. The ECO runs as a script on the routed database. The ECO'd shard
must meet the same targets in all eight placed contexts, and flat timing is
run again.
