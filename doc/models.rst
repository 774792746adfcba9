.. ===========================================================================
.. models.rst : protocol models of the shard and their results
.. ===========================================================================

==========================
Asyut-SYNC protocol models
==========================

1 Models
========

A shard is a read-modify-write engine over TCP handshake state, with a timer
wheel that retransmits and expires entries. Its protocol is checked before its
RTL with two small Murphi models, each at the smallest size at which requests
collide. The messages model (``model/syncache_messages.m``) follows the
handshake between remote peers and one bucket, one atomic operation at a time.
The pipeline model (``model/syncache_pipeline.m``) follows one shard cycle by
cycle, with its tables, its forward register, its sweep and only the stalls and
bypasses of section 3 of the Asyut-SYNC specification.

Both are checked with Rumur. Its generated verifier is compiled with ``-O2
-mcx16`` and runs on one thread. ``make model`` runs ``model/run.sh``, which
builds and runs every model with a limit of five minutes each, outside CI. The
script fails when a model does not build, finds an error, leaves a cover
unreached or reaches the limit. Rumur's own deadlock check is limited to
states with no enabled rule, because an idle model in which only ticks
arrive repeats its state. The liveness property of each model carries the
deadlock check.

Idle fields are undefined (Murphi ``undefine``). A model that reads an
undefined field stops with an error, so this also checks that no decision
depends on a field that the design does not keep.

2 Messages model
================

2.1 Contents
------------

Each peer opens a handshake with a SYN, may send it again, may give up, and
answers every SYN-ACK that carries its current ISN with an ACK. A peer whose
handshake has completed closes its connection. The network holds at most one
copy of each segment of a handshake and delivers them in any order. It may
lose a SYN-ACK. The shard holds one bucket and applies the operation table of
section 4.4 of the Asyut-SYNC interface. The connection table takes every
promotion. The local ISN is F of the tuple and the peer ISN, taken as
injective. The retransmit and expiry of due entries interleave freely with
descriptors, as the interface allows.

The sizes below are used. The second configuration is made by ``run.sh`` from
the same file by changing two constants.

==========================  ===========  ================
Size                        Default      Restart
==========================  ===========  ================
Peers (tuples)              3            2
ISNs per peer               1            2
Ways of the bucket          2            2
Wheel slots                 4            4
RTO                         1            1
RETX_LIMIT                  2            2
==========================  ===========  ================

In the restart configuration one peer in all may give up and open again with
a new ISN.

2.2 What it leaves out
----------------------

The model leaves out the hash, fingerprints and all but one bucket, the
record fields other than the tuple and the peer ISN, options and timestamps,
the counters, configuration changes and resets, and the pipeline (section 3
covers it). Loss of a SYN or an ACK is not modeled separately, because the
network can hold a segment indefinitely and a peer may give up. The sizes
exclude a configuration with three peers and a restart, which had explored
4.9 million states when it was stopped at five minutes.

The model assumes two properties of the environment. Segments of a tuple that
has an open connection are steered to the connection table (design rule 11).
A peer closes only once no segment of its handshake is in flight, which stands
for TCP's maximum segment lifetime. Without the second assumption an ACK that
is still in flight when its peer closes promotes a closed connection (81
states). The shard cannot tell this case apart, so it calls for no shard test.

2.3 Properties
--------------

Each property below is checked in every reachable state or at every event.

=====================================  ==============================================
Property                               Check
=====================================  ==============================================
Ownership, one entry per tuple         no two valid ways hold one tuple
Ownership, promotion exactly once      a tuple with a connection has no entry, and
                                       the connection table never receives a second
                                       promotion for a tuple
Ownership, matching ISN                every promotion carries the ISNs of a SYN-ACK
                                       that its peer accepted and acknowledged, and
                                       an ACK carrying another tuple's ISN never
                                       matches
Data                                   every SYN-ACK of one handshake carries
                                       F(tuple, irs), and the ACK is checked against
                                       F recomputed from the stored record
Order                                  a peer never receives a SYN-ACK for an ISN
                                       that it did not send
Eviction order                         the ages of the valid ways stay dense
Timer                                  every valid entry is in the wheel slot of its
                                       due tick, or in the sweep when that slot is
                                       being swept
Deadlock                               from every state, a state with the bucket, the
                                       network and every peer idle can be reached
                                       (Rumur ``liveness``)
=====================================  ==============================================

Cover points make sure that the checked states include a duplicate SYN, a
duplicate with a new ISN, an eviction, an ACK that misses, a promotion after
a retransmit, a SYN-ACK that reaches an established peer, a stale SYN-ACK,
the last retransmit, an expiry and a tick held during a sweep. A cover of an
event that the sizes rule out (eviction with two peers, a new ISN with one)
counts as reached.

3 Pipeline model
================

3.1 Contents
------------

The model holds the tag SRAM (valid, fingerprint, retransmit count, due slot
and age of each way), the record SRAMs reduced to the tuple, the wheel words,
the sweep register, the last-write register, one operation in flight, the
result queue fill, the held tick and the fourth-slot counter. Operations issue
on even edges, read at issue and write three edges later. The address compare
is made at issue against the operation in flight, and S2 selects the
last-write register when its flag is set. One rule fires an even edge and the
odd edge after it. Ticks, request arrivals and result credits change the state
between rules, which is where the issue logic sees them.

Each write is compared with an atomic reference, which applies the same
operation to the tables as they stood before the write. Since every write is
compared, this equals a reference copy that applies the operations one at a
time in issue order. The tag word, the record, the wheel word, the sweep
register and the result must all agree.

The sizes below are the smallest at which requests collide.

=========================  ===========================================
Size                       Value
=========================  ===========================================
Buckets                    2
Ways                       2
Tuples                     4, three in bucket 0 and one in bucket 1
Fingerprints               tuples 0 and 1 share one, so that only the
                           full-key compare separates them
Wheel slots                4
RTO                        1
RETX_LIMIT                 2
Result queue               2 entries
Fourth-slot rule           after 3 requests
=========================  ===========================================

RTO is 1 because only then does a tick operation share its wheel slot with
the operation before it. Slot numbers are kept relative to ``now``, which
the model turns back by one at each tick, so that the rotations of one wheel
state are stored once.

3.2 What it leaves out
----------------------

The model leaves out the request queue and its credits (a request is either
waiting or not, and its tuple is chosen at issue), the hash, the ISNs and the
record fields other than the tuple, the result contents once registered, the
counters, clear and reset, and configuration changes. A tick that arrives
while one is held changes no state and is not modeled. The record of a freed
way is undefined in the model, where the SRAM keeps it. A run with RTO 2 and
RETX_LIMIT 1, made by changing those two constants, keeps three wheel slots in
use. It passes but runs past the five-minute limit (section 4), so it is not
part of ``make model``.

3.3 Properties
--------------

Each property below is checked in every reachable state or at every write.

=====================================  ==============================================
Property                               Check
=====================================  ==============================================
Ownership                              no two valid ways of a bucket hold one tuple
Data                                   every written tag word, record and wheel word
                                       equals the reference's
Order                                  every result equals the reference's in kind,
                                       tuple and retries, with results in issue
                                       order, and no result queue overflow
Sweep (DR1, DR2)                       every valid entry is in the wheel slot of its
                                       due tick, or in the sweep register when that
                                       slot is being swept, and a tick never loads a
                                       sweep register that still holds a bucket
Deadlock                               from every state, a state with no request, no
                                       held tick, no sweep work, no operation in
                                       flight and an empty result queue can be
                                       reached (Rumur ``liveness``)
=====================================  ==============================================

Cover points make sure that the checked states include a duplicate SYN, an
eviction, an ACK that misses, a retransmit, an expiry, a sweep operation that
finds no due way, a bucket kept for a second due way, the fourth slot given to
the sweep, an issue held by the result queue, a held tick waiting for a tick
operation, a held tick waiting for a sweep operation, a tick operation issued
without room for a result, a forwarded bucket, a wheel word forwarded to a
tick operation and a wheel word forwarded between buckets.

4 Results
=========

The runs below were made with ``model/run.sh`` on one thread of the build
host, except the last, which was made by hand. Times include the liveness
check and varied by up to half between runs on this host.

============================  ===========  ============  =========  ========
Model                         States       Rules fired   Time (s)   Result
============================  ===========  ============  =========  ========
messages, default             599,397      4,538,336     74         pass
messages, restart             484,893      3,241,501     43         pass
pipeline, RTO 1               1,441,284    5,374,160     136        pass
pipeline, RTO 2, limit 1      4,112,732    15,251,226    370        pass
============================  ===========  ============  =========  ========

The pipeline model must fail when the forward is removed. With
``REMOVE_FORWARD`` set to true it stops after 121 states and 181 rules, in
0.005 s, with the assertion that the sweep register differs from the
reference (counterexample C1). The switch is a constant at the top of the
model and is false by default.

5 Design rules from the models
==============================

Writing the models forced the decisions below. Each is stated as a rule of
the design, with the counterexample of section 6 that a different choice
gives.

.. list-table::
   :header-rows: 1
   :widths: 6 80 14

   * - Rule
     - Statement
     - Reason
   * - 1
     - Every operation loads the last-write register at S3 with its bucket's
       tag word, the record of the way that it wrote (with a valid bit) and its
       wheel word, also when it changed nothing. An operation that changes
       nothing need not write the SRAMs.
     - C2
   * - 2
     - The forward flags are set at issue by comparing the new operation's
       bucket and wheel slot with those of the operation in flight, not with
       the last-write register, which at that edge still holds the write
       before. No flag is set after an empty slot. A tick operation has no
       bucket, so the tag flag is never set when either operation is a tick
       operation.
     - C2
   * - 3
     - With the tag flag set, S2 takes the whole tag word from the register and
       the record of the written way when the register's record is valid. The
       other ways' records come from the SRAMs.
     - C6, C7
   * - 4
     - ``now`` advances when the tick operation issues. Every operation issued
       after it uses the new value for its wheel slot and its due test.
     - C3
   * - 5
     - A tick is held until the sweep register is empty and no sweep or tick
       operation is in flight, and is then taken ahead of requests. A tick
       operation loads the sweep register only at its S3.
     - C4
   * - 6
     - A sweep operation names the lowest bucket of the sweep register at
       issue. S3 handles the lowest due way and clears the bucket when no other
       due way is left. The sweep operation issued before that clear names the
       bucket again, finds no due way, writes no change and makes no result, so
       a bucket with k due ways can take k + 1 sweep operations, and a bucket
       with none two, when sweep operations issue back to back.
     - none
   * - 7
     - A held tick waits while a sweep operation is in flight, including one
       that finds no due way.
     - none
   * - 8
     - A request or sweep operation issues only while the result queue has
       room for a result from it and from a request or sweep operation in
       flight, whether or not they make one. A tick operation makes no result
       and issues without room in the result queue.
     - C5
   * - 9
     - Requests issued while the sweep register holds a bucket are counted.
       After three, the next operation goes to the sweep. A slot in which
       nothing issues is not counted, and the count clears when a sweep
       operation issues or the sweep register empties.
     - none
   * - 10
     - A due test compares a way's due slot with the ``now`` of the operation,
       taken at its issue.
     - C3
   * - 11
     - Descriptors of a tuple that has an open connection must reach the
       connection table and never the SYN cache. The SYN cache by itself
       promotes such a tuple again.
     - M1
   * - 12
     - A duplicate SYN with a new ISN is dropped while the old entry lives. The
       restarted peer waits until that entry is promoted, evicted or expired,
       at most (RETX_LIMIT + 1) x RTO ticks, and the old entry's SYN-ACKs still
       carry the old irs. The late change of section 12 of the Asyut-SYNC
       specification alters this.
     - none

Rule 6 adds up to one sweep operation per due bucket, and up to two per
bucket with none, to the sweep load that section 3.4 of the Asyut-SYNC
specification derives.

6 Counterexamples and bench tests
=================================

Each counterexample below was found by changing one rule of section 5 in a
copy of the model, or by removing the forward with the switch. The states,
rules fired and times are those of the failing run.

.. list-table::
   :header-rows: 1
   :widths: 6 20 56 18

   * - Case
     - Change
     - Trace
     - Found after
   * - C1
     - forward removed
     - A SYN issues, a tick arrives, and the tick operation issues in the next
       slot on the same wheel slot. It reads the wheel word before the SYN
       writes its bit, so the sweep register lacks the bucket and the entry
       waits a whole wheel turn.
     - 121 states, 181 rules, 0.005 s
   * - C2
     - register loaded only by writes
     - An ACK that misses changes nothing and leaves the register as it was.
       A tick operation issued in the next slot, on the same wheel slot, has
       its flag set and takes an older write from the register.
     - 314 states, 415 rules, 0.007 s
   * - C3
     - ``now`` advanced at S3
     - A tick operation issues and a SYN issues in the next slot. The SYN takes
       its due slot from the old ``now``, which is the slot being swept, so its
       entry is in neither the wheel nor the sweep register.
     - 125 states, 166 rules, 0.005 s
   * - C4
     - tick taken behind a tick
     - A SYN issues, two ticks arrive, and the second tick operation issues in
       the slot after the first, before the first has loaded the sweep
       register. The second load overwrites the first, and the SYN's entry is
       lost.
     - 689 states, 1,329 rules, 0.011 s
   * - C5
     - room for its own result only
     - Three SYNs issue back to back while the merge takes no result, and the
       third result finds the queue full.
     - 915 states, 1,731 rules, 0.018 s
   * - C6
     - tag word not forwarded
     - Two copies of one SYN issue in consecutive slots, and the second inserts
       a second entry for the tuple.
     - 125 states, 186 rules, 0.006 s
   * - C7
     - record not forwarded
     - The same two SYNs. The second sees the forwarded tag but compares the
       full key with the record from before the write.
     - 125 states, 186 rules, 0.005 s
   * - M1
     - no steering to the connection table
     - A peer sends its SYN twice, and its ACK promotes the entry. The delayed
       SYN copy then inserts a new entry, its SYN-ACK reaches the established
       peer, which acknowledges it again, and the tuple is promoted twice.
     - 1,288 states, 3,829 rules, 0.034 s

Each counterexample calls for the bench test below. The outcomes are those of
section 4.4 of the Asyut-SYNC interface, and the bench computes each ACK's
numbers from F so that it need not wait for the SYN-ACK.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Test
     - Stimulus
     - Expected outcome
   * - tick_forward (C1, C2, C3)
     - RTO 1, RETX_LIMIT 2, ticks running. SYNs of new tuples to one shard at
       every offset from 16 cycles before to 16 cycles after a tick, one per
       tick period, some of them right behind an ACK that misses, and no ACK
       for the entries.
     - Each entry is retransmitted at the first or second tick after its SYN,
       again one tick later, and expires at the tick after that. No entry is
       late by a wheel turn. RETRANSMIT is 2n and EXPIRE is n for n SYNs.
   * - bucket_back_to_back (C6, C7)
     - One shard, consecutive cycles. First a SYN twice. Then SYNs of tuples
       A and B that share bucket and fingerprint, followed by the ACK of B.
     - One INSERT, one DUPLICATE and one SYN-ACK for the first pair. Two
       INSERTs and two SYN-ACKs for A and B, then PROMOTE of B while the entry
       of A stays.
   * - noop_between_writes (C2)
     - One shard, consecutive cycles. A SYN to bucket a, an ACK that misses in
       bucket b, a SYN of a new tuple to bucket b and the ACK of an existing
       entry of bucket b.
     - Both SYNs are inserted, each in its own bucket. The missing ACK is
       counted as ACK_MISS and the other ACK promotes its entry.
   * - tick_storm (C4)
     - TICK_PERIOD 2, or tick pulses on consecutive even edges at the shard,
       with a few entries in two buckets.
     - Every entry is retransmitted RETX_LIMIT times and expires. Ticks taken
       equal ticks made less OVERRUN, and no entry outlives (RETX_LIMIT + 1) x
       RTO ticks taken.
   * - result_burst (C5)
     - synack_ready low, a burst of SYNs of new tuples to one shard, then
       synack_ready high.
     - rx_ready falls, no result is lost, duplicated or reordered, and INSERT
       equals the SYN-ACKs.
   * - promote_twice (M1)
     - SYN of tuple A and its ACK, then the same SYN again and the same ACK
       again.
     - The repeated SYN is inserted, its SYN-ACK carries the same iss with
       retries 0, and the second ACK promotes A again. The test pins the
       behaviour that rule 11 keeps out of use.
   * - restart_new_isn (rule 12)
     - SYN of tuple A with seq x, then a SYN of A with seq y while the entry
       lives, no ACK, then the SYN with seq y again after the expiry.
     - DUPLICATE is counted and no SYN-ACK carries irs y while the entry lives.
       Retransmits carry irs x. After the expiry the SYN with seq y is
       inserted. With ``+late_change`` the first SYN with seq y
       renews the entry, its SYN-ACK and the retransmits carry irs y, and the
       second is dropped.
