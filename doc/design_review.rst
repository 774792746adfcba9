.. ===========================================================================
.. design_review.rst : failing cases found in the plan, with fixes
.. ===========================================================================

==========================
Asyut-SYNC design review
==========================

1 Review
========

The plan was reviewed before design work by independent readers who had only
the requirements and the plan. They worked concrete cases through it step by
step, recomputed its budgets, and reported only faults that they could show
with a failing case. The plan was fixed as stated below, and no target was
relaxed. Cases DR1 to DR7 come from the first reading. Cases R2-1 to R2-3 come
from a second reading of the fixed plan, which looked at the resets and mode
changes. Case L1 was found by the first placement of the top and changed the
top's microarchitecture. Cases R3-1 to R3-8 come from a third reading, of the
specification and RTL after that change. Cases L2-1 to L2-11 come from a
reading of the late change (section 12), with its RTL and bench patches.
Sections named below are those of the Asyut-SYNC specification.

2 Findings
==========

Each finding is listed with its failing case, its severity, the fix and the
bench run (``+test`` name) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR1
     - One SYN in an idle shard and no ACK. The sweep at its due tick sent the
       first retransmit and pushed the new slot into a reschedule queue that
       only other operations drained. None came, so the entry never
       retransmitted again or expired. Every sweep's last push was left behind
       the same way, and four such entries stopped every timer of the shard.
     - high
     - The reschedule queue is removed. Every entry is due RTO ticks after its
       write, so each operation's own wheel access is a read-modify-write of
       slot ``now`` + RTO, known at issue. The one-deep forward covers two
       operations in a row on one slot (section 3.4).
     - ``dr1``, shard pipeline model
   * - DR2
     - Four SYNs to one bucket within one tick, and no ACK. The single sweep
       operation on that bucket found four due ways but had one result
       register and one result slot, so three retransmits were lost and two
       expiries in one operation counted as one.
     - high
     - The sweep issues one operation per due way. A bucket stays in the sweep
       register until S3 finds no due way left in it. Issue waits until the
       result queue can take a result from every operation in flight
       (sections 3.4 and 3.5).
     - ``dr2``, shard pipeline model
   * - DR3
     - One SYN tuple repeated every cycle. Every copy goes to one shard, whose
       request queue never empties. With strict request priority the sweep
       never got a slot, every tick after the first was an overrun, and no
       entry of that shard was retransmitted or expired during the flood.
     - medium
     - Whenever sweep work waits, every fourth operation slot goes to the
       sweep even when requests wait (section 3.4). The plan gave the slot
       only while a tick was held, which left a flooded shard's due entries
       up to one tick period late. The wider rule serves them within their
       own tick.
     - ``dr3``
   * - DR4
     - Two cases. With ENABLE at 0 and entries kept, a new hash or ISN key is
       written and ENABLE is set again, so ACKs for SYN-ACKs sent under the old
       keys miss or reach another bucket, and old entries retransmit under a
       stale bucket and fingerprint. With ``synack_ready`` low and eight SYNs
       queued, ENABLE is cleared and new keys are written 20 ns later, so the
       queued SYNs are inserted under the old hash key with an ISN from the
       new key, and all eight connections fail.
     - medium
     - Configuration writes are accepted only while ENABLE is 0 and
       STATUS.IDLE is 1, and end with PSLVERR otherwise. The next enable
       after such a write clears every tag and wheel word, with ``rx_ready``
       low until done (section 4.1).
     - ``dr4``
   * - DR5
     - RTO of 16 ticks and a retransmit limit of 5 give an entry 96 ticks of
       life. Ways inserted at ticks 0, 40, 50 and 60 and a SYN at tick 70 gave
       six-bit modular ages of 6, 30, 20 and 10, so the way from tick 40 was
       evicted instead of the one from tick 0.
     - medium
     - The age is the insertion order of the bucket's valid ways, compacted
       on every write, so it never wraps (section 3.5).
     - ``dr5``
   * - DR6
     - The top was planned at 16,000 cells. The keyed Toeplitz hash alone is
       about 10,200 cells (32 x (160 AND2 + 159 XOR2)), and the registers the
       plan names are about 8,400 flip-flops, of which 4,656 are the two-entry
       merge buffers. The top comes to 24,000 to 25,000 cells.
     - medium
     - No function is cut. A one-entry landing register per shard would leave
       one result credit over a loop of five to six cycles, which is 0.17 to
       0.2 results per cycle per shard, and the queueing that follows would
       stall the parser link. The planned size is corrected to about 24,000
       cells at the top and 216,000 in all (section 10).
     - cell count of the first synthesis at each level, ``workload``
       (``FIGURE rx_per_kcycle``)
   * - DR7
     - The shard's named registers are at least 7,100 flip-flops, 2,590 um2 at
       0.3645 um2 each, which left 810 um2 for about 17,000 other cells. At
       about 0.09 um2 a cell the shard's cells take about 4,110 um2, so an
       outline of 260 x 130 um starts at 54% instead of 52%.
     - medium
     - The outline is derived from the first synthesis's cell area, scan
       flip-flops included, at 52%. The estimate is about 265 x 133 um for a
       shard and 1,180 x 395 um for the die (section 5).
     - utilization of the first placed shard, 52% within one point
   * - R2-1
     - A reset of one clock domain alone. A core reset with ENABLE at 1 left
       the core without a valid copy of the configuration while the APB
       registers kept theirs, and the plan did not say whether the core took a
       new copy or whether the tables were cleared. An
       APB reset returned the registers to their reset values while the core
       kept entries made under the old keys, which a later enable would have
       kept under the new ones.
     - medium
     - After a core reset alone the core keeps ``rx_ready`` low until it has
       taken a new copy, which it does by itself when ENABLE is 1, and the
       tables are cleared. An APB reset alone returns ENABLE to 0, so the core
       drains and keeps its old copy, and the APB reset marks the
       configuration dirty, so the next enable clears the tables
       (section 4.3).
     - ``core_reset``, ``apb_reset``
   * - R2-2
     - ENABLE cleared while a sweep runs and a tick is held. The plan left
       timer behaviour while disabled open. If STATUS.IDLE rose with sweep
       work left, a new ISN key could be written, and an entry retransmitted
       after the next enable would carry an ISN under the new key for a
       handshake that its peer had begun under the old one.
     - medium
     - Clearing ENABLE stops new ticks and lets the current sweep and a held
       tick finish. STATUS.IDLE includes the sweep register and any held tick.
       Any configuration write marks the copy dirty, so the next enable
       clears the tables (section 4.2).
     - ``dr4``, handshake message model where it applies
   * - R2-3
     - ``rst_n`` falls shortly before a ``clk`` edge. The synchronizer's
       output fell at once and reached the synchronous-reset inputs of the
       core's flip-flops inside their setup window, so some took the reset at
       that edge and others a cycle later, any could go metastable, and the
       path could not be timed.
     - medium
     - Each synchronizer asserts asynchronously and releases through two
       flops, and its output passes through two more flops without reset,
       which drive every synchronous reset, the shards' ``rst_n`` included
       (section 4.4).
     - crossings check of sign-off on the reset, ``core_reset``
   * - L1
     - The first placement of the top. The merge at the east end drew 4,535
       nets across one cut of the 120 um spine, which holds about 3,100
       usable horizontal tracks, and one-cycle tick, clear, configuration,
       status, event and credit wires of about 900 um missed 1.0 ns by up to
       492 ps, as did the ready inputs, which reached the arbiters.
     - high
     - The merge is placed in the spine, with result stations for columns 0
       and 3, a link register and a two-entry output buffer per link, middle
       and column-pair registers for the long one-cycle signals, and a quiet
       count before the delayed shard status is trusted (seven cycles since
       R3-1)
       (sections 2.1 and 2.2). The uncontended latency became 11 to 14
       cycles by column.
     - ``latency``, ``workload``, ``backpressure``, ``dr4``; placement and
       global route of the top (run r03)

   * - R3-1
     - A tick reaches a shard through the middle and column-pair registers,
       and its status comes back through two more, seven edges in all. The
       quiet count of six let STATUS.IDLE rise one cycle before the sweep
       of that tick showed in the shards' status.
     - medium
     - The quiet count is seven, one cycle over the slowest status path
       (section 4.2).
     - ``dr4`` (a tick held behind a stalled sweep, met at every ``pclk``
       phase)
   * - R3-2
     - A configuration write accepted while the core was copying could set
       the dirty flag after the copy had sampled it, so the next enable kept
       tables made under the old keys.
     - medium
     - STATUS.IDLE is 1 only while the sequencer rests in OFF, so
       configuration writes are refused from the copy until the sequencer is
       off again (section 4.2).
     - ``dr4``
   * - R3-3
     - A ``rst_n`` pulse shorter than the distributed reset's path could end
       before the shards saw it, so the top left reset while a shard still
       ran.
     - medium
     - Each reset must be held low for at least 40 ns (section 4.4).
     - ``core_reset``, ``reset_access``
   * - R3-4
     - The rule that results leave in order across the two egress links made
       a result wait for the other link, up to 17 cycles, above the latency
       bound of 16.
     - medium
     - Order is kept on each link only, and is free across the links
       (section 4.5 of the interface).
     - ``latency``, ``backpressure``
   * - R3-5
     - In columns 0 and 3 the result credits limit issue to one operation in
       three cycles under a flood, and the sweep bound of TICK_PERIOD / 8
       did not hold there.
     - low
     - The bound is TICK_PERIOD / 12 where the credits limit issue
       (section 3.4).
     - ``dr3``
   * - R3-6
     - The workload's throughput margin depended on how closely each ACK
       followed its SYN, which the plan did not state.
     - low
     - The ACK spacing of the workload is stated in the specification.
     - ``workload`` (``FIGURE rx_per_kcycle``)
   * - R3-7
     - An APB reset changes ENABLE and the registers at the same ``pclk``
       edge, so a copy taken just after it could hold some old and some
       reset values.
     - medium
     - A copy whose synchronized enable falls before ACTIVE rises is dropped
       in the ABANDON state, which waits for any clear that it started, and
       the next enable takes a new copy (section 4.2).
     - ``apb_reset``
   * - R3-8
     - The keep-out's place was given in absolute coordinates, which moved
       off the die's southeast corner when the die was resized.
     - low
     - The keep-out is derived from the die's corner (section 5).
     - floorplan check of both levels
   * - L2-1
     - A duplicate queued while its shard holds a tick behind a stalled
       sweep. The interface row said that it issues ahead of the held tick,
       and section 3.2 said that sweep work comes before requests while a
       tick is held, which would put the renewal behind the held tick and
       its retransmit a tick later. The issue logic gives requests the slots
       before the sweep at all times, apart from every fourth slot, and
       holds the tick until the sweep register is empty and no sweep
       operation is in flight. The interface row was right.
     - medium
     - Section 3.2 states the issue order as built. The interface row gives
       both cases: a duplicate that waits while the sweep still has work
       goes ahead of the held tick, and with RTO 1 the held tick's own sweep
       retransmits it, while one that arrives after the sweep has ended goes
       behind it.
     - ``models``: a renewal behind a held tick at RTO 1 and at RTO 2, whose
       first retransmit must come at tick k + 1 + RTO
   * - L2-2
     - A renewal's SYN-ACK request and the next retransmit take retries,
       options, TSval, the key and the peer ISN of the result ISN through
       selects that the RTL patch does not touch. The bench compared them
       only with the reference model, which renews the same way, and it
       renewed with options drawn at random, so an old sack or ts bit
       could pass by chance.
     - medium
     - None in the RTL, whose selects take every field from the request
       for any SYN. The bench renews with every kept field changed and
       compares each field of the renewal's SYN-ACK request (retries 0) and
       of the next retransmit (retries 1) with the renewing SYN itself,
       together with the tick at which each is seen.
     - ``models``: renewals with ``seq`` + 1 and ``seq`` - 1, in the tick of
       the insert, after the last retransmit and behind held ticks
   * - L2-3
     - The renewal reuses the ways' compare of the stored irs, which the
       ACK check makes against ``seq`` - 1. Had a SYN been held with the
       same adjustment, a duplicate with ``seq`` + 1 would have been
       dropped and one with the stored ``seq`` renewed.
     - medium
     - None in the RTL. The request register holds a SYN's ``seq`` and an
       ACK's ``seq`` - 1 as the peer ISN, and the stored irs is the SYN's
       ``seq``, so a SYN is compared with its own ``seq`` (section 12 and
       section 4.7 of the interface).
     - ``models``: a duplicate with the stored ``seq`` and every other
       field new is dropped and the next retransmit keeps the old fields,
       and duplicates with ``seq`` + 1 and ``seq`` - 1 renew
   * - L2-4
     - A renewal in the same tick as its entry's insert or last retransmit.
       The interface said that the old slot's sweep finds no due way, but
       the old and new slots are then the same slot, and its sweep
       retransmits the renewed entry. Slot numbers wrap at 64, but the two
       slots cannot meet otherwise, because an entry is swept within 63
       ticks of its last write.
     - low
     - The interface and section 12 state the exception. The outcome
       itself is the one that the new timer requires.
     - ``models``: a renewal in the tick of its insert, retransmitted at
       tick 3, and one after its last retransmit, retransmitted at tick 5
   * - L2-5
     - The RTL patch adds the register ``back_renew``. Nothing said which
       cell takes it, or that one shard scan chain grows by one flip-flop,
       which the scan shift check and the chain lengths of section 8 depend
       on.
     - low
     - Section 12 states that it takes one of the spare scan flip-flops and
       that its chain grows by one.
     - shard ECO stage and the scan shift check
   * - L2-6
     - ``syn_match``, the OR of the way matches at the end of the full-key
       compare in S2, selects all 128 bits of the tag word between the
       renewed and the inserted word. This adds one mux level and a fanout
       of 128 after the compare, a possible setup risk in S2.
     - medium
     - The patch takes each way's first match net through a buffer of its
       own, so that the compare path gains one load, and reaches the tag
       bits through one select buffer for each half way. Every net that it
       taps is buffered beside its driver. The ECO's repair rounds size
       only patch cells. The changed shard meets setup by 19.6 ps at the
       slow corner (run r11), against 65.7 ps before the change.
     - shard ECO timing at the slow corner
   * - L2-7
     - An entry retransmitted twice, then renewed and promoted with the new
       ISN. Section 12, section 2.4 and the interface did not say whether
       ``retries`` in the promotion and in later SYN-ACK requests counts
       from the insert or from the renewal, nor what bounds the retransmits
       of an entry that is renewed again and again.
     - low
     - The count returns to 0 at a renewal, so ``retries`` counts the
       retransmits since the last renewal. An entry can then be
       retransmitted more than RETX_LIMIT times in all, but at most once in
       RTO ticks, which keeps the sweep bound of section 2.4.
     - ``models``: an ACK of the new ISN right behind a renewal promotes
       with retries 0, and a renewal after the last retransmit is
       retransmitted again with retries 1
   * - L2-8
     - A duplicate that issues while a tick is held, or after ticks were
       dropped as overruns. The documents did not say from which ``now``
       the renewal's due slot is taken, so its first retransmit could be
       expected a tick later than the design sends it.
     - low
     - The renewal is due at now + RTO with the ``now`` of the last tick
       taken. A held tick has not advanced it, and a dropped tick never
       does, so each dropped tick moves the retransmits one tick later, as
       for every entry (sections 2.4 and 12, and the interface).
     - ``models``: renewals behind held ticks. A renewal across an overrun
       is not tested apart. Its timer is that of every entry, which the
       tick storm (C4) checks.
   * - L2-9
     - A full bucket whose oldest entry is renewed, then a SYN of a new
       tuple. The documents did not say whether a renewal makes the entry
       the youngest, as an insert would, so the eviction could be expected
       to take the second oldest way.
     - low
     - A renewal keeps the entry's key, way and age, frees nothing and
       counts neither EVICT nor INSERT, so the renewed oldest entry is
       still evicted first (sections 2.4 and 12, and the interface).
     - ``models``: a renewed oldest way that a newcomer evicts
   * - L2-10
     - Software cannot tell renewals from dropped duplicates, because
       DUPLICATE counts both and no counter counts renewals.
     - low
     - None. ``evt_duplicate`` and the SYN-ACK requests show them, since
       the requests with retries 0 number INSERT plus the renewals. A
       counter would need a new event pin, and the shard keeps its pins in
       the ECO.
     - ``models``: the result burst repeated as renewals, 32 SYN-ACK
       requests with DUPLICATE up by 32 and INSERT unchanged
   * - L2-11
     - A duplicate that meets its own entry's expiry, which the interface
       allows in three orders (renewed before the tick operation and
       retransmitted at once, renewed behind it, or inserted after the
       expiry), had no bench test, and neither had renewals in the cases
       that the protocol models found (the result burst of C5, and the
       tick offsets of C1 and C3 at RTO 1).
     - medium
     - Tests added.
     - ``models``: duplicates from -6 to 17 cycles of their entry's expiry
       at RTO 1, with DUPLICATE, INSERT and EXPIRE held to the order taken
       and both ends of the range reached, and the renewal burst

3 Checks without a fault
========================

The readers also worked through the following and found no fault: the
forwarding depth (reads on even edges, writes at E+3, one forward register),
the SRAM access time of 218 ps (240 ps derated) against each pipeline stage,
the uncontended latency against the bound of 16 cycles, the request credit
loop of 8 credits over about six cycles, the pin room on both edges, the tag and record widths and the rebuild of
H[31:3], the core reset alone with ``rx_ready`` low through the clear, and the
IR-drop split of 2% at the top and 1% in each shard.
