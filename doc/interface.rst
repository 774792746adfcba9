.. ===========================================================================
.. interface.rst : ports, formats, registers and ordering rules
.. ===========================================================================

=======================
Asyut-SYNC interface
=======================

1 Overview
==========

Asyut-SYNC (``syncache``) receives TCP SYN and ACK descriptors from the packet
parser, keeps half-open connections in eight shards, and sends SYN-ACK requests
to the transmit builder and promotions to the connection table. All three
links are 512-bit valid/ready links on the core clock ``clk``. Configuration
and counters are reached through an APB completer on ``pclk``, which is
asynchronous to ``clk``.

This document gives everything that is visible at the ports of ``syncache``
and of its partition ``syncache_shard``. A testbench can be written from it
alone. Sizes are given for ``WAYS`` = 4.

2 Top-level ports
=================

2.1 Port list
-------------

The ports of ``syncache`` are listed below. The edge is that of the die.

======================  =====  =====  ==================================================
Port                    Dir    Edge   Description
======================  =====  =====  ==================================================
``clk``                 in     west   core clock, 1.0 GHz
``rst_n``               in     west   core reset, active low, asynchronous assertion
``pclk``                in     west   APB clock, 100 MHz
``presetn``             in     west   APB reset, active low, asynchronous assertion
``rx_valid``            in     west   parser link, descriptor valid
``rx_ready``            out    west   parser link, descriptor accepted
``rx_data[511:0]``      in     west   parser link, descriptor (section 3.1)
``promo_valid``         out    east   promotion link, record valid
``promo_ready``         in     east   promotion link, record accepted
``promo_data[511:0]``   out    east   promotion link, record (section 3.2)
``synack_valid``        out    east   SYN-ACK link, request valid
``synack_ready``        in     east   SYN-ACK link, request accepted
``synack_data[511:0]``  out    east   SYN-ACK link, request (section 3.2)
``apb_psel``            in     west   APB select
``apb_penable``         in     west   APB enable
``apb_pwrite``          in     west   APB write
``apb_paddr[11:0]``     in     west   APB byte address
``apb_pwdata[31:0]``    in     west   APB write data
``apb_prdata[31:0]``    out    west   APB read data
``apb_pready``          out    west   APB ready
``apb_pslverr``         out    west   APB error
``scan_en``             in     west   scan shift enable
``scan_mode``           in     west   scan test mode
``scan_in[11:0]``       in     west   scan chain inputs
``scan_out[11:0]``      out    west   scan chain outputs
======================  =====  =====  ==================================================

2.2 Link protocol
-----------------

A transfer takes place on every rising edge of ``clk`` at which valid and ready
are both 1. A sender holds valid and data stable from the cycle in which it
raises valid until the transfer. The receiver may change ready at any time.
``rx_ready`` does not depend on ``rx_valid``, and ``promo_valid`` and
``synack_valid`` do not depend on their ready inputs. All outputs of
``syncache`` are driven by registers.

Reserved input bits are ignored. Reserved output bits are 0.

2.3 Timing at the ports
-----------------------

The delays outside the die that the design is built for are given below. Each
holds for every signal of the link, in both directions. The scan ports have
theirs in mode ``shift``, and the ends of chain 11 count from ``pclk``.

==================  ===========  ============
Interface           Clock        Delay (ns)
==================  ===========  ============
Parser link         ``clk``      0.400
Promotion link      ``clk``      0.450
SYN-ACK link        ``clk``      0.550
APB                 ``pclk``     4.0
Scan ports          ``clk``      4.0
==================  ===========  ============

3 Formats
=========

3.1 Descriptor
--------------

The parser sends one descriptor per transfer on ``rx_data``. Every field is
taken from the received segment. An IPv4 address is given in its IPv4-mapped
IPv6 form.

=============  ==========  ==================================================
Bits           Field       Description
=============  ==========  ==================================================
[127:0]        raddr       remote address
[143:128]      rport       remote port
[159:144]      listener    listener ID
[191:160]      seq         sequence number
[223:192]      ack         acknowledgement number (ACK only)
[255:224]      tsval       TSval of the timestamp option
[287:256]      tsecr       TSecr of the timestamp option (not used)
[303:288]      mss         MSS option
[307:304]      wscale      window scale option
[308]          sack        SACK-permitted option present
[309]          ts          timestamp option present
[310]          kind        0 for a SYN, 1 for an ACK
[511:311]      reserved
=============  ==========  ==================================================

3.2 Promotion record and SYN-ACK request
----------------------------------------

Both egress links use the format below. On ``synack_data`` the fields describe
the SYN-ACK to be sent, with sequence number ``iss`` and acknowledgement
number ``irs`` + 1. On ``promo_data`` they describe the connection to be
created.

=============  ==========  ==================================================
Bits           Field       Description
=============  ==========  ==================================================
[127:0]        raddr       remote address
[143:128]      rport       remote port
[159:144]      listener    listener ID
[191:160]      irs         peer ISN, the ``seq`` of the SYN
[223:192]      iss         local ISN, F(H[31:3], irs) of section 4.2
[255:224]      tsval       SYN-ACK: TSval of the SYN, to be echoed.
                           Promotion: TSval of the ACK
[271:256]      mss         MSS option of the SYN
[275:272]      wscale      window scale option of the SYN
[276]          sack        SACK permitted in the SYN
[277]          ts          timestamps in the SYN
[280:278]      retries     SYN-ACK: 0 for the first, n for the n-th
                           retransmit. Promotion: retransmits sent
[283:281]      shard       H[2:0]
[291:284]      bucket      H[10:3]
[511:292]      reserved
=============  ==========  ==================================================

4 Functions
===========

4.1 Hash
--------

The hash H[31:0] is the Toeplitz hash of the 160-bit string
I = {raddr, rport, listener} under the 192-bit key K (``HASH_KEY``). I[159]
is the first bit of the string and K[191] the first bit of the key. For each
j from 0 to 159 at which I[159-j] is 1, the 32-bit window K[191-j : 160-j] is
added into H by exclusive OR. H is 0 when no bit of I is set. The windows use
K[191:1], so K[0] has no effect.

The hash is split as follows.

=============  ============================================
Bits           Use
=============  ============================================
H[2:0]         shard
H[10:3]        bucket within the shard
H[26:11]       fingerprint, kept in the tag
H[31:27]       kept in the record
=============  ============================================

4.2 Local ISN
-------------

The local ISN is F(x, p), where x = {H[31:3], 3'b000} and p is the peer ISN,
under the 64-bit key S (``ISN_KEY``). All sums are modulo 2\ :sup:`32`, and
rotl(v, n) rotates v left by n bits.

.. code-block:: text

   a0 = x ^ S[31:0]
   b0 = p ^ S[63:32]
   a1 = a0 + rotl(b0, 7)
   b1 = b0 ^ rotl(a1, 13)
   a2 = a1 + rotl(b1, 16)
   F  = a2 ^ b1

4.3 Entries
-----------

Each shard holds 256 buckets of ``WAYS`` ways, 2,048 entries per way over the
eight shards. An entry holds the full key (raddr, rport, listener), the peer
ISN, the TSval and options of its SYN, its retransmit count, the slot of the
timer wheel at which it is next due, and its age. The age orders the valid
ways of one bucket by insertion, 0 for the oldest.

The shard keeps a wheel of 64 slots and a slot pointer ``now``, which
advances by one at each tick that it takes. ``RTO`` and ``RETX_LIMIT`` are
the values of section 5.

4.4 Operations
--------------

A descriptor is handled in the shard and bucket that its hash selects. An
entry matches a descriptor when it is valid and its full key equals the
descriptor's.

================  ===========================================================
Descriptor        Outcome
================  ===========================================================
SYN, entry        Duplicate. The SYN is dropped and counted (``DUPLICATE``).
matches           The late change renews the entry instead when ``seq``
                  differs from its irs (section 4.7).
SYN, no match,    The SYN takes the lowest-numbered free way. A SYN-ACK request
free way          with retries 0 is sent. The entry is due at slot
                  now + RTO (``INSERT``).
SYN, no match,    The way of age 0 is evicted (``EVICT``), and the SYN takes it
bucket full       as above (``INSERT``).
ACK               Promoted when an entry matches, seq = irs + 1 and
                  ack = iss + 1 (``PROMOTE``). The entry is freed and a
                  promotion is sent. Otherwise nothing changes and the ACK
                  is counted (``ACK_MISS``).
================  ===========================================================

The ages of the bucket are kept dense. An inserted entry gets the number of
other valid ways as its age, an eviction or a freed entry lowers the ages
above it by one, and ages never wrap.

At a tick the shard takes every bucket of slot ``now`` + 1, and ``now``
advances. For each valid entry of those buckets whose due slot equals the new
``now``, in rising bucket and way order, one of the following takes place.

=================  ===========================================================
Retransmit count   Outcome
=================  ===========================================================
below RETX_LIMIT   The count rises by one, a SYN-ACK request with that count in
                   ``retries`` is sent, and the entry is due again at
                   now + RTO (``RETRANSMIT``).
at or above limit  The entry is freed (``EXPIRE``).
=================  ===========================================================

An entry inserted while ``now`` is n is therefore retransmitted at the ticks
that bring ``now`` to n + RTO, n + 2 RTO and so on, RETX_LIMIT times, and
expires at the tick that brings ``now`` to n + (RETX_LIMIT + 1) RTO.

A tick that arrives while the shard is still handling the buckets of the
previous one is held, and taken when that work ends. A tick that arrives
while one is already held is dropped and counted (``OVERRUN``), and ``now``
does not advance for it. While due entries wait, at most three requests
issue between two sweep operations, whatever the request load.

4.5 Ordering
------------

Where requests meet on one address or resource, the outcome is as follows.

=========================================  ==================================================
Case                                       Outcome
=========================================  ==================================================
Descriptors to one shard                   Handled in the order of arrival. Each sees the
                                           result of every earlier one, whatever their
                                           spacing.
A SYN and its ACK close together           The ACK is promoted, even on the next cycle,
                                           because it reaches the shard after its SYN.
                                           An ACK that arrives before its SYN misses.
Two operations on one bucket back to back  The second sees the first's result.
A due entry and a descriptor on one        The order between them is free. The outcome is
bucket                                     that of some serial order in which descriptors
                                           keep their order and due entries keep theirs.
                                           For example, an ACK that meets the expiry of its
                                           entry is either promoted or counted as a miss.
Operations on one wheel slot               Every entry that is due at that slot is found.
A tick during the handling of the          Held, or dropped and counted when one is held
previous one                               already (section 4.4).
Results of one shard                       Leave in the order in which the shard made them
                                           on each link. Across the two links the order is
                                           free.
Results of different shards                The order is free. Each link gives its free
                                           cycles to the shards in round-robin order.
APB access during an APB reset             Not accepted. ``apb_pready`` is 0.
APB access during a core reset             Section 6.
Configuration writes with traffic in       Refused with PSLVERR (section 5.2).
flight
A descriptor of a tuple that was           Handled as any other. A SYN makes a new entry and
already promoted                           a later matching ACK a second promotion, so the
                                           parser must steer the segments of established
                                           connections to the connection table.
=========================================  ==================================================

A result of one shard can wait behind results of the other link that the
shard made before it, so a stalled SYN-ACK link can also hold that shard's
later promotions.

4.6 Throughput and latency
--------------------------

The design accepts one descriptor per cycle under uniformly hashed traffic
while both egress links are ready. The rate is exact when each eight
consecutive descriptors reach different shards. With random tuples a rare
burst of requests to one shard holds ``rx_ready`` low for a cycle. A
descriptor that meets no other traffic reaches its egress port, valid, within
16 cycles of its transfer on the parser link. The latency depends on the
shard's column and lies between 11 and 14 cycles. ``rx_ready`` is 0 while the
design is not active (section 5.3) and when the shard that the next descriptor
needs has no room.

4.7 Late change
---------------

The late change is a variant of the shard, built from the frozen design by a
patch. Ports, formats, registers and every other outcome stay as stated
above. The frozen design drops every duplicate SYN. In the changed design a
duplicate SYN is handled as follows. The stored irs is compared with the
SYN's own ``seq``, so ``seq`` + 1 and ``seq`` - 1 both count as different.

=====================  ======================================================
Duplicate SYN          Outcome
=====================  ======================================================
``seq`` equal to the   Dropped and counted (``DUPLICATE``), as in the frozen
stored irs             design.
``seq`` different      Renewed and counted (``DUPLICATE``). The entry takes
                       ``seq`` as its irs, and the SYN's TSval and options.
                       Its retransmit count returns to 0, and it is due at
                       slot now + RTO. It keeps its way, key and age. A
                       SYN-ACK request with retries 0 and the new iss is sent.
=====================  ======================================================

A renewed entry is retransmitted RETX_LIMIT times with the new irs and
expires (RETX_LIMIT + 1) x RTO ticks after the renewal, unless it is
promoted, evicted or renewed again first. Its retransmit count, and so
``retries`` in its later SYN-ACK requests and in its promotion, counts only
the retransmits since the last renewal.

The renewal is due at now + RTO, with the ``now`` of the last tick that its
shard has taken (section 4.4). A held tick has not yet advanced ``now``, and a
tick dropped as an overrun never advances it, so each dropped tick moves the
entry's later retransmits one tick period later, as it does for every entry.

The wheel slot at which the entry was due before still holds its bucket.
When that slot is swept, the entry is not due there and nothing is sent for
it, so the renewal costs one or two sweep operations but no result. The
exception is a renewal in the same tick as the entry's insert, last
retransmit or last renewal. The old and the new slot are then the same, and that slot's sweep
retransmits the renewed entry with retries 1 and the new irs, as its new
timer requires.

A renewal is not an eviction. An eviction frees the oldest way of a full
bucket for a SYN of another tuple and counts ``EVICT`` and ``INSERT``. A
renewal frees no way and keeps the entry's key, way and age, so a renewed
entry that is the oldest of a full bucket is still the next to be evicted.
A renewal is not an insert either, so the SYN-ACK requests with retries 0
number ``INSERT`` plus the renewals. No counter tells renewals from dropped
duplicates, since ``DUPLICATE`` counts both.

The outcomes below follow from the shard pipeline (Asyut-SYNC specification,
section 3). An operation reads its bucket when it issues and writes it three
edges later. The next operation of the shard issues two edges after it and
takes those writes from the forward register, the renewed record included.
Requests keep their order. The order between a tick and a request is free
(section 4.5), except behind a held tick, as the last row states.

====================================  ======================================================
Case                                  Outcome
====================================  ======================================================
A renewal, then an ACK for the old    The ACK is compared with the new irs and misses
ISN, back to back                     (``ACK_MISS``). An ACK for the new ISN right behind
                                      the renewal promotes the entry with retries 0. In the
                                      other order the ACK promotes the entry, and the SYN
                                      is then inserted as a new entry (``INSERT``).
A duplicate and the sweep of its      The order is free. If the entry is due and the sweep
bucket                                comes first, the entry is retransmitted with the old
                                      irs and then renewed, or it expires at its limit and
                                      the SYN is inserted (``EXPIRE`` and ``INSERT``, no
                                      ``DUPLICATE``). If the renewal comes first, the entry
                                      is due at now + RTO. A renewal made after the shard
                                      took the tick is then not due at the slot being
                                      swept. With RTO 1 a renewal made before the shard
                                      takes the tick is due at that slot and is
                                      retransmitted at once, with retries 1 and the new
                                      irs. Other due ways of the bucket are retransmitted
                                      or expire in either order.
A renewal of an entry at its last     The count returns to 0, so the entry is retransmitted
retransmit                            RETX_LIMIT times again before it expires. A duplicate
                                      that meets the expiry itself is the case above.
Two duplicates with different         The second is compared with the first's ``seq``. It
``seq``, back to back                 renews the entry again when its ``seq`` differs, even
                                      if it equals the irs stored before the first, and is
                                      dropped when it is the same. Both are counted, and
                                      their SYN-ACK requests leave in arrival order.
A duplicate while a tick is held      The held tick issues once its shard's sweep register
                                      is empty and no sweep or tick operation is in flight,
                                      and then goes ahead of requests. Until then requests
                                      go ahead of the sweep, within the bound of
                                      section 4.4. A duplicate that waits at issue while
                                      the sweep still has work therefore issues ahead of
                                      the held tick, and its renewal is due at now + RTO of
                                      the last tick taken. With RTO 1 this is the held
                                      tick's slot, and the held tick's own sweep
                                      retransmits the entry with retries 1. With a larger
                                      RTO the first retransmit comes RTO - 1 ticks after
                                      the held tick. A duplicate that reaches issue after
                                      the sweep has ended issues behind the held tick, as
                                      behind any tick taken.
====================================  ======================================================

The ports show a tick only by its nominal time, so the first retransmit
after a renewal near a tick comes RTO - 1 or RTO ticks after the nominal
tick nearest the renewal.

5 Registers
===========

5.1 Register map
----------------

The registers are 32 bits wide and word aligned. Bits not listed read 0 and
are ignored on write. An address that is not listed, and a write to a
read-only register, end with PSLVERR. A read that ends with PSLVERR returns 0.

=======  ===============  ======  ============  ===============================================
Offset   Name             Access  Reset         Fields
=======  ===============  ======  ============  ===============================================
0x000    CTRL             RW      0x0000_0000   [0] ENABLE
0x004    STATUS           RO      0x0000_0001   [0] IDLE, [1] ACTIVE, [2] CORE_RESET
0x008    TICK_PERIOD      RW      0x0000_03E8   [31:0] clk cycles per tick, 0 stops ticks
0x00C    RTO              RW      0x0000_0008   [5:0] ticks, 1 to 63
0x010    RETX_LIMIT       RW      0x0000_0003   [2:0] retransmits before expiry
0x020    HASH_KEY0        RW      0x0000_0000   K[31:0]
0x024    HASH_KEY1        RW      0x0000_0000   K[63:32]
0x028    HASH_KEY2        RW      0x0000_0000   K[95:64]
0x02C    HASH_KEY3        RW      0x0000_0000   K[127:96]
0x030    HASH_KEY4        RW      0x0000_0000   K[159:128]
0x034    HASH_KEY5        RW      0x0000_0000   K[191:160]
0x040    ISN_KEY0         RW      0x0000_0000   S[31:0]
0x044    ISN_KEY1         RW      0x0000_0000   S[63:32]
0x100    CNT_SYN          RO      0             SYN descriptors accepted
0x104    CNT_ACK          RO      0             ACK descriptors accepted
0x108    CNT_INSERT       RO      0             entries inserted
0x10C    CNT_DUPLICATE    RO      0             duplicate SYNs, dropped or renewed
0x110    CNT_EVICT        RO      0             entries evicted
0x114    CNT_PROMOTE      RO      0             ACKs promoted
0x118    CNT_ACK_MISS     RO      0             ACKs that promoted nothing
0x11C    CNT_RETRANSMIT   RO      0             SYN-ACK retransmit requests
0x120    CNT_EXPIRE       RO      0             entries expired
0x124    CNT_OVERRUN      RO      0             ticks dropped
=======  ===============  ======  ============  ===============================================

The counters are 32 bits wide and wrap. They count in the core domain, and
each read copies one of them through a handshake, with wait states.

5.2 Configuration writes
------------------------

TICK_PERIOD, RTO, RETX_LIMIT, HASH_KEY0 to 5 and ISN_KEY0 to 1 are the
configuration. A write to any of them is accepted only while ENABLE is 0 and
STATUS.IDLE is 1. Any other write to them ends with PSLVERR and changes
nothing. A write of 0 to RTO ends with PSLVERR. CTRL and reads can be used at
any time.

5.3 Enable
----------

The core works on its own copy of the configuration. When ENABLE is set, the
core waits until it is idle, takes the copy, and sets STATUS.ACTIVE. If any
configuration register was written, or the APB domain was reset, since the
last copy that set ACTIVE, every tag and wheel word is cleared first, as after
a core reset, and ``now`` returns to 0. ``rx_ready`` rises once ACTIVE is 1 and every shard
is ready.

When ENABLE is cleared, ``rx_ready`` falls within 4 cycles of ``clk`` after
the write, operations in flight finish, and results still leave on the egress
links. No new tick is made, and the shard finishes the tick that it holds.
Entries are kept. STATUS.ACTIVE falls, and STATUS.IDLE rises once the
ingress, the hash and dispatch stages, the stations, every shard's request
queue, pipeline, sweep work, held tick and result queue, the merge buffers and
the egress registers are all empty. STATUS.IDLE is 0 while ACTIVE is 1 and
from the copy until a copy or clear is finished or abandoned, so that no
configuration write is accepted while the core may still read the registers.

Ticks are made every TICK_PERIOD cycles of ``clk`` while STATUS.ACTIVE is 1.

6 Resets
========

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. Internal logic leaves reset a few cycles after the port rises.
Each reset must be held low for at least 40 ns.

At power-up every flip-flop holds an arbitrary value until the reset of its
domain acts. The core reset acts at the third rising edge of ``clk`` after
``rst_n`` falls, so ``rx_ready``, ``promo_valid`` and ``synack_valid`` are 0
from that edge on. Before it their values are undefined, and a transfer that
they show at one of the first three edges carries nothing. The APB outputs are
defined in the same way from the third rising edge of ``pclk`` after
``presetn`` falls.

============  ===================================================================
Reset         What it does
============  ===================================================================
``rst_n``     Resets the core domain: ingress, dispatch, every shard, merge,
              egress, tick generator and counters. ``rx_ready``,
              ``promo_valid`` and ``synack_valid`` fall within 4 cycles of ``clk`` after ``rst_n`` falls, and what
              was in flight is lost. After release the shards clear their
              tables. If ENABLE is 1, the core then takes a new copy of the
              configuration and becomes ACTIVE, without software action.
              The APB registers keep their values. While the core is in reset,
              STATUS.CORE_RESET is 1 and a counter read ends with PSLVERR.
              STATUS.IDLE is 1 during the reset, and after it while ENABLE is
              0, so configuration writes are accepted. Other APB accesses
              proceed.
``presetn``   Resets the APB domain: every register of section 5 except the
              counters, which only ``rst_n`` clears, returns to its reset
              value, so ENABLE becomes 0. The core sees ENABLE fall and
              behaves as in section 5.3, finishing what is in flight with its
              old copy. The next enable clears the tables. These registers
              take their reset values, and ``apb_pready`` is 0, from the
              third rising edge of ``pclk`` after ``presetn`` falls until
              the logic leaves reset, so ``rx_ready`` falls within 3 cycles
              of ``pclk`` and 4 of ``clk``, and an access that starts in
              the first cycle after ``presetn`` rises waits until the logic
              behind it is out of reset.
============  ===================================================================

No port accepts a transfer while the logic behind it is in reset.
Descriptors accepted in the cycles before ``rx_ready`` falls are lost with
the rest of the core's state.

7 Shard partition
=================

7.1 Ports
---------

Every port of ``syncache_shard`` is registered inside the shard. Its pins lie
on the south edge of the outline in the reference orientation.

=========================  =====  ====================================================
Port                       Dir    Description
=========================  =====  ====================================================
``clk``                    in     core clock
``rst_n``                  in     synchronous reset, active low, from the top's
                                  reset distribution
``tick``                   in     one-cycle tick pulse
``req_valid``              in     request valid
``req_data[307:0]``        in     request (section 7.2)
``req_credit``             out    one-cycle pulse, a request queue entry was freed
``res_valid``              out    result valid
``res_data[289:0]``        out    result (section 7.3)
``res_credit``             in     one-cycle pulse, a merge buffer entry was freed
``cfg_isn_key[63:0]``      in     ISN key S
``cfg_rto[5:0]``           in     RTO
``cfg_retx_limit[2:0]``    in     RETX_LIMIT
``cfg_clear``              in     one-cycle pulse, clear the tables. A pulse
                                  during a clear starts a second clear when
                                  the first ends.
``status_ready``           out    tables cleared, requests can be taken
``status_idle``            out    queues, pipeline, sweep work and held tick empty
``evt_insert``             out    one-cycle event pulses, one per counted event
``evt_duplicate``          out
``evt_evict``              out
``evt_promote``            out
``evt_ack_miss``           out
``evt_retransmit``         out
``evt_expire``             out
``evt_overrun``            out
``scan_en``                in     scan shift enable
``scan_mode``              in     scan test mode
``scan_in[3:0]``           in     scan chain inputs
``scan_out[3:0]``          out    scan chain outputs
=========================  =====  ====================================================

The ``cfg_`` inputs change only while the shard is idle. The top holds 8
request credits and the shard 2 result credits after reset. A sender may send
only while it holds a credit, and each credit pulse returns one.

7.2 Request
-----------

The request carries the descriptor and its hash.

=============  ==========  ==============================
Bits           Field       Source
=============  ==========  ==============================
[0]            kind        descriptor kind
[8:1]          bucket      H[10:3]
[24:9]         fp          H[26:11]
[29:25]        hash_top    H[31:27]
[157:30]       raddr       descriptor
[173:158]      rport       descriptor
[189:174]      listener    descriptor
[221:190]      seq         descriptor
[253:222]      ack         descriptor
[285:254]      tsval       descriptor
[301:286]      mss         descriptor
[305:302]      wscale      descriptor
[306]          sack        descriptor
[307]          ts          descriptor
=============  ==========  ==============================

7.3 Result
----------

A result is a SYN-ACK request or a promotion. The top adds the shard number
and copies the rest into the egress format of section 3.2.

=============  ==========  ==============================
Bits           Field       Egress bits
=============  ==========  ==============================
[0]            kind        0 SYN-ACK, 1 promotion
[128:1]        raddr       [127:0]
[144:129]      rport       [143:128]
[160:145]      listener    [159:144]
[192:161]      irs         [191:160]
[224:193]      iss         [223:192]
[256:225]      tsval       [255:224]
[272:257]      mss         [271:256]
[276:273]      wscale      [275:272]
[277]          sack        [276]
[278]          ts          [277]
[281:279]      retries     [280:278]
[289:282]      bucket      [291:284]
=============  ==========  ==============================

7.4 Timing budget
-----------------

The top uses at most 600 ps of each cycle outside a shard port, so the shard
keeps 400 ps between each port and its register, uncertainty included.

8 Scan
======

In mode ``shift`` both clocks run at 10 ns with ``scan_mode`` at 1, and
``scan_en`` is 1 while the chains shift and 0 for a capture cycle. Every
flip-flop except those of the reset synchronizers is a scan flip-flop, and
every clock gate is open while ``scan_en`` is 1. The top has
twelve chains. Chain i, for i from 0 to 7, runs from ``scan_in[i]`` through
the four chains of shard i, in order, to ``scan_out[i]``. Chains 8 to 11 hold
the top's own flip-flops. A chain inverts its data at each ASAP7 scan
flip-flop, since that cell has only an inverting output, so the expected
pattern at ``scan_out`` follows from the chain's length. ``scan_mode`` holds
the reset synchronizers' outputs inactive, so that the clear of the shards
does not start during shift.
