Model checking
==============

Fragments, verdicts, the walker's evictions and the drains of the hold queue all meet on one context, one hold list and
one generation, and the slot pipeline reads a context on one edge and writes it two cycles later. We checked these rules
with two Murphi models before ``ctx_pipe`` was written. The message model treats every slot as one step and follows the
contexts, the hold pool, the drain queue and the ACL engine. The pipeline model follows the slot pipeline cycle by
cycle, with its forwarding and the scheduler's reservations, and for release 1.1 also with the age walker's request
for a withheld slot. Both models are in ``model/murphi`` and are checked with
rumur, whose generated C is compiled with ``-O2 -mcx16`` and run on two threads.

The models found five faults in the rules as first written. Each is described below with its trace, the rule we adopted,
and the bench run that covers it. The interface specification carries the adopted rules that can be seen at the ports.
Where the RTL meets a rule in another way, the finding says so.

Message model
-------------

``context_protocol.m`` holds one set of two ways, and three datagram keys that all hash to it. A step is one slot (a
fragment, a verdict or an eviction), one entry read by the drain engine, or an action of the parser, the ACL engine or
the walker. Fragments are processed as in the interface specification, sections Datagram rules, Verdicts and Aging, at a
granularity of one granule, with the rules adopted below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - model
     - block
   * - sets and ways
     - one set, two ways
     - 256 sets, two ways
   * - datagrams
     - keys 1, 2 and 3. The ACL engine denies key 1 and permits the others with their own number as action index
     - any
   * - fragments per datagram
     - key 2 up to three, of five shapes. Keys 1 and 3 up to two, one-granule shapes only
     - any
   * - held fragments per datagram
     - two, the third drops the datagram
     - eight
   * - coverage
     - three granules
     - 128 granules
   * - hold pool
     - four entries, two per bank, each list ending in a spare
     - 512 entries, 256 per bank
   * - ``HOLD_RESERVE``
     - two entries per bank
     - register, 64 per bank at reset
   * - drain queue
     - two jobs
     -
   * - generation
     - two bits
     - four bits
   * - ACL engine
     - two messages in flight, answered in any order after any delay
     - policy buffer of ``POLICY_DEPTH`` and the engine
   * - repeated verdicts
     - one, in the run ``context_duplicate``
     -
   * - core resets
     - one, in the run ``context_reset``
     -

A key may start a new datagram once no handle of its last one is inside the block. Key 2 sends the shapes below (in
granules); keys 1 and 3 send shapes 0 and 1 only. Between them they reach every drop check except the 16 KB limit.

===== =========== ======= ========================================================================================
shape granules    mf      use
===== =========== ======= ========================================================================================
0     [0, 1)      0       one-granule datagram. After shape 3 its end is below the highest end seen
1     [1, 1)      1       zero length, dropped as malformed
2     [0, 1)      1       first fragment of a three-granule datagram
3     [1, 2)      1       middle fragment. After shape 0 it ends beyond the total
4     [0, 3)      0       whole datagram. After shape 3 it re-covers its interior granule 1
===== =========== ======= ========================================================================================

The ACL engine turns each request into a verdict that it may deliver at any later step. Only the difference between a
way's generation and a verdict's tag matters to the rules, so each verdict in flight carries that difference (its lag)
in place of the generation, and a way's allocation or the reset sweep adds one to the lag of every verdict for that way.
A verdict acts only with a lag of 0. A repeated verdict's lag stops at 1, because under the rule adopted for repeats
(see Repeated verdicts) it never comes round to 0, and the check treats every other lag alike.

The walker and the epoch counter are not modelled as time. Epochs are long against every other event, so any live
context may reach its age limit at any step. From then on it is stale whenever its request is not outstanding, and the
walker may find it at any later step. The walker's candidate map (specification, section Aging) is not modelled: it only
spares the reads of contexts that cannot be stale, so the walker's moves in the model stay the same. The parser may stop at any step. From then on the model checks that the block
drains completely with the ACL engine answering and time passing.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - property
     - kind
     - meaning
   * - hold pool structure
     - invariant
     - every entry is free, in exactly one list (held entries and spare) or in exactly one drain job. A list ends at its
       spare, and only a pending context holds one. A handle inside the block sits in exactly one hold entry. Lists and
       jobs hold one datagram's handles in arrival order
   * - a datagram owns at most one context
     - invariant
     - the two ways never hold live contexts of one key
   * - verdict applied to another datagram
     - assertion
     - a verdict that acts carries the key that sent the request
   * - forbidden datagram forwarded, fragment forwarded with another datagram's action
     - assertion
     - checked for every handle that reaches egress, forwarded at once or drained
   * - handle leaves twice
     - assertion
     - checked for every handle that leaves, on either port
   * - an outstanding request has its verdict on the way
     - invariant
     - a context with its request outstanding has an unrepeated verdict with lag 0 in flight
   * - no bank is held up by datagrams without a request
     - invariant
     - each bank has a free entry, or an entry in a drain job or in the list of a context whose request is outstanding.
       Otherwise no fragment slot can be granted until the lists age out
   * - the block drains once inputs stop
     - liveness
     - from every state after the parser stops, a state is reachable with every context free, the pool free, no job, no
       verdict in flight and no handle inside

The model leaves out byte lengths. At one-granule granularity the received count follows from the bitmap, so it is left
out, and the exact length of a held last fragment and odd last lengths are checked by the bench only
(``+test=coverage_rules``). It also leaves out the 16 KB limit, the hash, the epoch arithmetic and the walker's bound,
backpressure on ``egr_ready`` and ``free_ready`` (the pipeline model has it), the ctrl and TAP resets and BIST. A repeated
verdict and a core reset are checked in separate runs, which keeps each run well inside the five-minute limit. One run
with both (``RESETS=1 DUPLICATES=1 SHAPES=2``) passed with 4,010,296 states in 155 s.

Pipeline model
--------------

``slot_pipeline.m`` follows the pipeline of the specification, section Pipeline, with one firing of its clock rule per
core cycle. A slot is
granted in an odd cycle, reads the macros on the next even edge (R), registers their outputs on the odd edge (D),
computes in the even cycle (C) and writes on the odd edge (W). At any time two slots are in flight: one in R or D and one
in C or W. The clock rule takes ``egr_ready``, ``free_ready`` and the parser's offer as parameters, and the ACL engine
moves the head of the policy queue to the verdict register between an odd and an even edge.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - model
   * - context macros
     - one set, two ways, with state, key, generation (one bit), request outstanding, coverage, hold head, tail and count
   * - datagrams
     - keys 1 (denied) and 2 (permitted), each of two parts: a first fragment and a last fragment
   * - hold banks
     - two entries each, with the free map and next pointers
   * - output FIFOs
     - egress and freed-handle FIFOs of three entries
   * - policy queue, drain queue
     - two entries, two jobs
   * - slot kinds
     - fragments and verdicts

At grant the scheduler takes, for a fragment, one free entry from each hold bank, an egress and a freed-handle FIFO entry,
a drain job and, for a first fragment, a policy queue entry, and for a verdict a drain job, counting what the two slots in
flight hold. W asserts that each thing it uses was reserved and is there, and returns the hold entries it did not use.

Forwarding is checked against serial processing. The model keeps a shadow copy of the context table, which it updates at
every C stage in slot order with the same slot function. At C, the slot's view (the D register, with the previous slot's
result in place of the ways that slot wrote) must equal the shadow, and between slots the macros must equal it too. The
read data of a way that the slot in C will write is made undefined at the R edge, so a slot that uses it without
forwarding reads an undefined value, which rumur reports as an error.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - property
     - kind
     - meaning
   * - forwarded view differs from serial processing
     - assertion
     - at C, the forwarded view equals the shadow table
   * - the macros hold the serial state between slots
     - invariant
     - with no slot in C or W, the macros equal the shadow table
   * - granted slot found no policy entry, drain job or reservation; FIFO overflows
     - assertion
     - W finds everything it uses reserved and present
   * - every hold entry is free, reserved, or in exactly one list or job
     - invariant
     - ownership of the hold entries, including those reserved by the two slots in flight
   * - every accepted handle is in a slot, a list, a job or an output FIFO
     - invariant
     - handles are conserved between ``frag_valid`` and the output ports
   * - a waiting fragment or verdict is granted
     - liveness
     - from every state, a state is reachable in which neither the ingress register nor the verdict register waits

The run ``slot_pipeline`` leaves out evictions and aging, which the walker slot runs add at a smaller size (see Walker
slot). An earlier version with a walker, an epoch and eviction slots passed
19.8 million states in 11.5 minutes without an end. An eviction slot reserves one drain job and writes one way, as a
verdict slot does. It also leaves out the coverage rules beyond two parts, the drop checks other than the third held fragment and the
hold reserve, a second set (so the set compare that loads the forwarding select is not exercised), and BIST. The ACL
engine answers in order. We first checked that the pipeline returns to idle from every state, but after a minute
rumur's liveness proof still had 3,110,095 of its 3,264,504 states open, and we stopped it. The property covers the
waiting requests instead, which the proof settles in about 100 s.

Walker slot
-----------

Release 1.1 lets the age walker have a slot withheld when a walk falls behind its pace (specification, sections Pace
and Withheld slot). With ``WALKER_SLOT`` set, ``slot_pipeline.m`` gains the two walks, the eviction queue, eviction
slots and the walker's request with the scheduler's hold, cycle by cycle as ``age_walker``, ``slot_sched`` and
``ctx_pipe`` have them. With ``WALKER_SLOT`` false none of it is built in, and the run ``slot_pipeline`` gives the
same 3,264,576 states and 19,003,132 rules fired as the model adopted for release 1.0.

The model adds the following:

- Each walk reads its way's state word on every edge on which no slot reads (stage R) and no slot writes that way
  (stage W), while the eviction queue has room. A word found stale is posted two cycles after its read, because the
  read and the age check are both registered.
- The eviction queue has ``QUEUE_DEPTH`` entries. It has room while its entries and the walk reads and posts in flight
  number at most ``QUEUE_DEPTH - 2``, and it is quiet while it also holds no entry.
- An eviction slot reserves a drain job, reads its way again and evicts the context only if it is still stale, and
  the held list drains to ``free_*``. A fragment slot evicts a stale hit, and a stale way that it replaces, so it can
  write both ways as the RTL does.
- Each grant goes to a verdict, then an eviction, then a fragment. Nothing is granted while ``walk_slot_req`` is high.
- ``walk_slot_req`` is raised when a walk is behind, the queue is quiet and the spacing counter is zero. It stays high
  for a second cycle if the queue is still quiet, and the next request can come ``SLOT_SPACING`` (5) cycles after that.

Three parts of the walker are abstracted. The pace pointers are left out, and in any cycle the model may put a walk
eight pairs behind. Only a step of a walk shortens its lag, so the walker stays behind until both walks step in the
same cycle, each by reading its way or because its way holds no candidate and the walk could pass a clean pair. One
bit stands for both walks. If the model could instead drop the lag in any cycle, rumur would always find a way out of
a request that never falls, and the plan's first request would pass. Every walk read is taken at the modelled set, so
a walk posts a stale context again on each read until it is evicted, much as a flood fills the queue with the contexts
of other sets. The eviction slots of the repeats find the context gone or fresh and leave it. The candidate map is left
out, so a walk reads on every free edge while the queue has room.

Any live context may reach its age limit before an even cycle, and every copy of it in the pipeline (macros, D register,
result register and shadow) ages with it. The epoch and the ACL engine act inside the clock rule, and fragments are
offered in even cycles only, because one offered in an odd cycle would wait for the same grant. Both keep intermediate
states out of rumur's liveness proof.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - property
     - kind
     - meaning
   * - a withheld slot's edge carries a slot access
     - assertion
     - a withheld slot's even edge carries no slot read, and the odd edge three cycles later no slot write, of either
       way (design review E1)
   * - eviction queue overflows
     - assertion
     - every post finds an entry free
   * - a slot is granted while requests wait
     - liveness
     - from every state, a state is reachable in which a slot has just been granted or no verdict, eviction or
       fragment waits (design review E4)
   * - a waiting verdict is granted, a waiting eviction is granted, a waiting fragment is granted
     - liveness
     - from every state, a state is reachable in which the verdict register is empty, the eviction queue is empty or
       an eviction slot has just been granted, or the ingress register is empty. The queue is popped in order, so
       the eviction granted is the one at its head

The walker multiplies the states of the release 1.0 model many times over, and rumur proves liveness after the search in
passes over every state, so the walker is checked in two runs at a smaller size. With each waiting request followed on
its own, the two-key run took 397 s, most of it in the proof. That run therefore checks only that some slot is
granted, and a run with one key follows each request.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - ``walker_slot``
     - ``walker_slot_one_key``
   * - datagrams
     - keys 1 (denied) and 2 (permitted)
     - key 1, permitted
   * - generation
     - one value
     - one bit
   * - held fragments per datagram
     - one, the second drops the datagram
     - one
   * - output FIFOs
     - one entry each
     - two entries each
   * - policy queue, drain queue
     - one entry, one job
     - one entry, one job
   * - eviction queue
     - two entries
     - four entries, as in the block
   * - liveness
     - some slot is granted
     - each waiting request too

One generation value is enough at two keys, because a context whose request is outstanding is never stale or freed, so
a verdict always finds its own context. With two entries the queue is quiet exactly when it has room, so only the
one-key run tells the request as built from the one that waits for room only.

The design passes both runs (see Results). At one key, the request also passes with either of its two safeguards taken
away: without the queue term but spaced (233,327 states), or as a level request that waits for a quiet queue (138,437
states). Without the queue term, though, the request takes slots from the evictions and withholds slots that a walk
waiting for room cannot use, which design review E8 measured when a whole table went stale. The sign-off bench covers E4
with ``+test=stale_tick``, where a whole table goes stale at one epoch tick under a stream.

The run ``finding_walker_request`` repeats design review E4 with the request as the plan first had it: high for as
long as a walk is behind, with no queue term and no spacing. At one key it stops in cycle 47. Key 1's first datagram is
permitted and completes in way 0, and a last fragment then starts a new context there with one fragment held. That
context ages. Walk 0 posts it, while the key's next last fragment evicts it, takes way 0 again and is dropped by the
hold reserve, so way 0 holds a deny. The eviction slot of the post finds that context fresh and leaves it. In cycle 43
the deny ages, and walk 0 reads and posts it on each of its next free edges. The walker falls behind in cycle 46, and
from cycle 48 the request is high in every grant cycle. The queue then holds three entries, so walk 0 has no room to
read, its way still holds a candidate and it cannot step. The request never falls, and neither the evictions nor the
fragment of key 1 that arrived in cycle 47 are granted again. At two keys, with both ways stale, the same run stops
after 1,539,560 states in 467 s on one thread, too long for the findings target.

The walker runs leave out the BIST hold, the core reset and its sweep, the pace arithmetic and the threshold of eight
pairs, the candidate map, a second set (so an eviction slot never meets a fragment of another set) and a lag for each
walk. The visit bound, the rate under attack loads and the stale-table case of design review E8 are rates, not
orderings, and the white-box bench measures them (``make visit-bound`` and ``make visit-storm``).

Results
-------

The table gives the runs of one ``make model``, on two threads of a machine shared with other jobs. For the walker
runs about half the time is rumur's liveness proof, which runs on one thread after the search.

.. list-table::
   :header-rows: 1
   :widths: 20 32 13 15 8 12

   * - run
     - configuration
     - states
     - rules fired
     - time (s)
     - result
   * - ``context_protocol``
     - five shapes, no reset, no repeated verdict
     - 1,266,834
     - 6,592,435
     - 38
     - pass
   * - ``context_reset``
     - one core reset, shapes 0 and 1
     - 684,648
     - 3,321,057
     - 18
     - pass
   * - ``context_duplicate``
     - one repeated verdict, shapes 0 and 1
     - 2,002,700
     - 10,117,136
     - 53
     - pass
   * - ``slot_pipeline``
     - release 1.0, as above
     - 3,264,576
     - 19,003,132
     - 160
     - pass
   * - ``walker_slot``
     - walker slot, two keys
     - 1,219,418
     - 7,157,464
     - 174
     - pass
   * - ``walker_slot_one_key``
     - walker slot, one key
     - 144,019
     - 1,313,326
     - 37
     - pass

Decisions
---------

The rules left the following open. The models use the choice given here.

- The grant reserves one free entry in each hold bank for a fragment. A new list takes its first entry from one bank and
  its spare from the other, and an append takes a new spare from the bank opposite its tail, so one entry per bank is
  always enough. The entries are taken from the free map at grant, and W returns the ones it did not use. Two slots in
  flight therefore never pick the same entry.
- A new list starts in the bank with more free entries, bank 0 on a tie (in the pipeline model, in bank 0).
- The spare at the end of a drained list goes back to the free map when the job is posted. The job stops after its count
  and never reads the spare.
- When an append of W and the drain engine want the same hold bank in the same cycle, the drain engine waits a cycle. A
  granted slot never stalls, and an append's bank follows the list, so no fixed edge can be left free for it.
- A hit whose context is stale is evicted, and the fragment allocates the same way. A slot then writes one way only,
  which the forwarding and the walker's use of idle edges rely on.
- The eviction slot reads the context again and evicts it only if it is still stale.
- Every fragment slot reserves an egress and a freed-handle FIFO entry and a drain job, because its outcome is known
  only at C. Verdict and eviction slots reserve a drain job.
- The policy request takes its tag from the way that W writes.
- The drop check "a last fragment whose end differs from a total already known" never decides alone. A last fragment
  that ends below the total ends below the highest end seen, and one that ends beyond it ends beyond the total.

Findings
--------

Late verdict after aging
~~~~~~~~~~~~~~~~~~~~~~~~

As first written, aging freed a stale context even with its request outstanding, and a verdict that came later "may be
discarded as stale". The run ``finding_aging`` stops after ten steps. Key 2's one-fragment datagram takes way 0 and
sends its request. The context ages out. A zero-length fragment of key 2 finds it stale, evicts it (the held fragment
drains to ``free_*``, the request is still outstanding) and takes way 0 again, one generation on, and is dropped. Way 0
is freed and taken again by keys 1 and 3, and at the fourth allocation after the request key 3's one-fragment datagram
finds the two-bit generation back at the value of the request. Key 2's permit then arrives and is applied to key 3's
context. With four bits the same takes 16 allocations. The deadline of ``AGE_LIMIT - 1`` epochs does not close the gap,
because it runs from the request, while the age runs from the allocation, and a request is sent only when the first
fragment arrives.

We adopted this rule: a context whose request is outstanding (pending with its request sent, or deny with the
outstanding mark) is never stale. The walker does not post it and a fragment slot does not evict it, so it keeps its
state and held list, and its verdict applies as usual. It is freed only after its verdict has cleared the mark, when it
is complete or found stale. The ACL engine must answer every request, or the way stays taken until a core reset. Covered
by ``+test=verdicts``: a datagram whose first fragment follows a later one keeps its context past the age limit with its
request outstanding, 17 further datagrams pass through the other way of its set, and the late permit drains its
fragments to egress.

Hold reserve counted over the pool
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

As first written, a fragment of a datagram whose first fragment is unseen was dropped when the pool had fewer free
entries than ``HOLD_RESERVE``. The run ``finding_reserve`` (reserve of two) stops after two steps. Key 2 sends two middle
fragments. The first starts a list with one entry in each bank, leaving two free. The second is held too, writes the
spare and takes a new spare from bank 0, which is then empty. Every fragment slot needs an entry in each bank, so no
fragment, not even key 2's first, is granted until the list ages out. A hold takes up to two entries, and the grant needs
an entry in each bank, while the rule counted the pool as a whole. At the block's size the same happens with entries
to spare. About 170 lists of one fragment hold 170 entries in each bank. Second fragments appended to the half whose
spares are in bank 0 then take the rest of bank 1, while bank 0 still has about 86 free entries, more than the reserve of
64.

We adopted a reserve per bank: such a fragment is dropped when either bank has fewer than ``HOLD_RESERVE`` unallocated
entries. The run ``finding_reserve_one`` shows that a reserve of one per bank is too small, since the hold can take the
last entry of a bank. ``HOLD_RESERVE`` must therefore be at least two, the model uses two, and in the block values below
two act as two. Covered by ``+test=pool`` (130 one-fragment lists whose second fragments take bank 0 only, until its
reserve drops them while the pool as a whole is far above it, then the pool filled by datagrams sent last fragment
first).

Verdicts across a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

As first written, the sweep advanced every generation by one and verdicts for requests sent before the reset were left
to the generation check. The run ``finding_reset`` stops after eight steps. Key 1's datagram takes way 0 and sends its
request, and the core is reset. Way 0 is then taken and freed by key 1's datagram sent again and by key 2's, and key 2's
next datagram takes it at the generation of the first request. Key 1's deny from before the reset is applied to it.

We adopted this rule: during the sweep ``acl_vd_ready`` is high and every verdict is discarded, and the ACL engine
delivers its verdicts for requests sent before the reset before the sweep ends, or is reset with the core. The RTL does
not implement the first part, because ``acl_vd_ready`` stays low during the sweep, and the interface specification
instead requires the ACL engine to have answered or flushed every earlier request before the sweep ends. Covered by
``+test=verdicts`` (verdict across a core reset) and ``+test=resets``.

Repeated verdicts
~~~~~~~~~~~~~~~~~

As first written, every repeated verdict was to be discarded. The run ``finding_duplicate`` stops after ten steps. Key 1's
datagram takes way 0, its deny arrives and frees the context, and the ACL engine repeats the deny later. Way 0 is taken
four more times, and the repeat is applied to key 3's datagram, the fourth. No tag of fixed width can reject a repeat
that comes arbitrarily late.

We adopted this rule: the ACL engine sends one verdict for each request. A repeated verdict is discarded when it arrives
before its way has been allocated 15 more times. Unless its contexts age out, a way takes at least two slots to be
allocated and freed, so that is about 30 slots or more. The run ``context_duplicate`` checks this with one repeat. Covered by ``+test=verdicts`` (duplicate
verdict, sent right after the first).

Drain room in the cycle of a grant
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

As first written, the drain engine pushed a descriptor when the FIFO's entries and the reservations of the two slots in
flight left room. The run ``finding_drain_room`` stops in its 20th cycle, with ``free_ready`` low throughout. Key 2's last
fragment is dropped by the reserve, which puts one entry in the freed-handle FIFO. Key 1 sends its first fragment twice,
both are held, and key 1's deny drains them. The first drained entry makes two in the FIFO. In the odd cycle in which key
1's next fragment is granted against those two, the drain engine pushes the second, because that grant is not yet a slot
in flight. The fragment is freed at W and finds the FIFO full.

We adopted this rule: the drain engine pushes only when the FIFO's entries, the reservations of the two slots in flight
and the reservation of a slot granted in the same cycle leave room. The grant has priority. The RTL meets it with
output credits instead, where a drain never takes the last credit, which is kept for a grant. Covered by
``+test=backpressure`` (``free_ready`` low during a deny drain while fragments keep arriving).

Deliberate faults
-----------------

Each property was seen to fail. ``make -C model/murphi model-faults`` builds each fault below into a copy of its model,
by the constant ``FAULT``, and passes only if every run stops on the property named.

.. list-table::
   :header-rows: 1
   :widths: 25 8 37 30

   * - run
     - ``FAULT``
     - change
     - caught by
   * - ``fault_generation``
     - 1
     - a verdict acts without the generation check (run with one repeated verdict)
     - verdict applied to another datagram
   * - ``fault_drop_frees``
     - 2
     - a drop frees a context with its request outstanding
     - verdict applied to another datagram
   * - ``fault_drain_keeps``
     - 3
     - the drain engine does not return entries
     - hold pool structure (ownership)
   * - ``fault_drop_leaks``
     - 4
     - a drop forgets its held list
     - hold pool structure (ownership)
   * - ``fault_evict_frees``
     - 5
     - the fragment that evicts a stale hit is also freed
     - hold pool structure (handles)
   * - ``fault_lookup``
     - 6
     - lookup ignores way 1
     - a datagram owns at most one context
   * - ``fault_reserve``
     - 7
     - no hold reserve
     - no bank is held up by datagrams without a request
   * - ``fault_deny_forward``
     - 8
     - a deny drains to egress
     - forbidden datagram forwarded
   * - ``fault_order``
     - 9
     - a second fragment is linked in front of the first
     - hold pool structure (order)
   * - ``fault_walker``
     - 10
     - the walker never evicts a pending context
     - the block drains once inputs stop
   * - ``fault_lost_request``
     - 11
     - a first fragment marks its request outstanding but sends none
     - an outstanding request has its verdict on the way
   * - ``fault_action``
     - 12
     - a permit records another action index
     - fragment forwarded with another datagram's action
   * - ``fault_no_forwarding``
     - 1
     - no forwarding
     - forwarded view differs from serial processing
   * - ``fault_state_only``
     - 2
     - keys and generation taken from the macro data, not forwarded
     - read of an undefined value
   * - ``fault_one_in_flight``
     - 3
     - the grant counts one slot in flight
     - FIFO overflow, or a missing reservation at W
   * - ``fault_drain_ignores``
     - 4
     - the drain engine ignores reservations
     - FIFO overflows
   * - ``fault_no_reserve``
     - 5
     - no hold reserve
     - a waiting fragment or verdict is granted
   * - ``fault_keeps_reserved``
     - 6
     - W keeps the hold entries it did not use
     - every hold entry is free, reserved, or in exactly one list or job
   * - ``fault_lost_free``
     - 7
     - a freed fragment is not pushed into the FIFO
     - every accepted handle is in a slot, a list, a job or an output FIFO
   * - ``fault_gen_not_written``
     - 8
     - W writes every field but the generation
     - the macros hold the serial state between slots
   * - ``fault_withheld_eviction``
     - 9
     - the hold stops verdicts and fragments but not evictions
     - a withheld slot's edge carries a slot access
   * - ``fault_withheld_write``
     - 10
     - the result register keeps its write enable when no slot is in C, so W writes the last result again
     - a withheld slot's edge carries a slot access
   * - ``fault_room_in_flight``
     - 11
     - the queue's room leaves out the reads and posts in flight
     - eviction queue overflows
   * - ``fault_verdict_room``
     - 12
     - a verdict is granted only while the eviction queue has room
     - a waiting verdict is granted

The first twelve are faults of ``context_protocol.m``, the rest of ``slot_pipeline.m``, and faults 9 to 12 run at the
size of ``walker_slot_one_key``. The assertion "handle leaves
twice" backs up the handle check of the pool structure, which caught a second leave first in every fault we tried.

Running the models
------------------

``make model`` at the top level runs ``make -C model/murphi model``, which builds and runs the six passing runs.
``make -C model/murphi model-findings`` repeats the traces of the findings with the rules as first written, and the
walker request of design review E4, on one thread so that each trace is the same every time. ``make -C model/murphi model-faults`` runs the deliberate faults. Every run
goes through ``model/murphi/run_model.sh``, which copies a model to ``build/murphi`` with its constants set, runs rumur
and the C compiler, and runs the verifier with a time limit of 600 s (``MODEL_TIME_LIMIT``) on two threads
(``MODEL_THREADS``). It prints one line per run (``MODEL PASS``, ``MODEL CAUGHT`` or ``MODEL FAIL``) and keeps the trace
in ``build/murphi/NAME.log``. A run that cannot be built, times out or stops without a result fails. To repeat one trace by
hand::

   cd model/murphi
   ./run_model.sh ../../build/murphi context_protocol.m my_run "verdict applied" OUTSTANDING_NEVER_STALE=false
