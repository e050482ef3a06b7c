Specification
=============

The block ``vru`` keeps track of the fragments of IPv4 and IPv6 datagrams for one 400 Gb/s port of the DPU firewall.
It reassembles nothing and never sees payload. For every datagram it keeps a context, sends one policy request to the
ACL engine when the first fragment arrives, holds up to eight fragments until the verdict comes back, and then forwards
them to egress or returns their handles to the buffer manager. Once the verdict is known, later fragments pass straight
through. The DPU carries two instances, one per port.

The block is one flat level in ASAP7 at 1.2 GHz, with ten SRAM macros and about 50,000 placed instances (see Planned
size). What the ports and registers show, including the rules for requests that meet on one datagram, context or port,
is specified in the interface specification. This chapter describes how the block does it and derives its sizes and
margins. Where the two seem to differ, the interface specification is right.

Units
-----

A fragment enters on the west edge. ``frag_ingress`` registers it and ``key_hash`` turns its key into a set. The
scheduler ``slot_sched`` gives it a slot, and ``ctx_pipe`` reads both ways of the set, decides, and writes the chosen way
back. Depending on the outcome the fragment goes to ``egress_arb`` (forward or free), to ``hold_queue`` (held) and,
for a first fragment, to ``policy_queue`` (request). Verdicts from ``verdict_merge`` and evictions from ``age_walker``
take slots of their own in the same pipeline.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - module
     - function
   * - ``vru``
     - top, with the sizing parameter ``POLICY_DEPTH`` (4, accepted 2 to 5)
   * - ``frag_ingress``
     - skid buffer on the fragment port, field extraction, first and last fragment flags
   * - ``key_hash``
     - keyed Toeplitz hash of the key and ``ipv6`` bit to a set, in one stage, with a core-domain copy of the secret
   * - ``slot_sched``
     - grants each two-cycle slot to a verdict, an eviction or a fragment, or withholds it, reserves what the slot will
       need, and drives the macro address phase
   * - ``ctx_pipe``
     - reads both ways, forwards the previous slot's result, compares keys, picks the hit, free or stale way, merges
       coverage, decides forward, hold, drop or request, and writes back
   * - ``coverage_merge``
     - granule mask of a fragment, interior re-cover and overrun checks, completion test
   * - ``hold_queue``
     - hold pool in ``u_hold_0`` and ``u_hold_1``, free maps in flops, append engine, drain job queue and drain engine
   * - ``policy_queue``
     - policy request buffer of ``POLICY_DEPTH`` entries
   * - ``verdict_merge``
     - verdict input register and queue, hands verdicts to the scheduler
   * - ``egress_arb``
     - merges forwarded and drained descriptors onto ``egr_*`` and freed handles onto ``free_*``, each through an output
       FIFO whose entries the scheduler reserves
   * - ``age_walker``
     - epoch counter, walks every context and posts stale ones for eviction, paces the walks and asks for a withheld
       slot when one falls behind
   * - ``csr_axi``
     - AXI4-Lite slave and registers, on ``ctrl_clk``
   * - ``mbist_ctrl``, ``mbist_collar``
     - March C- sequencer, and one collar per macro (input mux, data background, comparator, fail flag)
   * - ``jtag_tap``
     - IEEE 1149.1 TAP controller with its instruction and data registers
   * - ``sram_256x256``, ``sram_256x128``, ``sram_256x64``
     - wrappers around the kit macros, one ``u_macro`` instance each
   * - ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - wrappers for the ICG cell, the two-flop synchronizer and the reset synchronizer

Every data port is registered at the block edge. An input passes through at most a skid-buffer mux before its first flop,
and an output leaves a flop through a buffer only, because the port budgets leave less than half of the cycle inside the
block.

Memories
--------

All ten macros are the ASAP7 platform's single-port fakerams. Each has its pins on its left edge on M4, reads in one cycle,
and returns the old word when read and written on the same edge. The kit model drives ``rd_out`` unknown after an edge
without ``ce_in``, so read data is only used in the cycle after its read edge. Every macro sits behind its wrapper, and every
wrapper input passes through its BIST collar's mux.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - instance
     - macro
     - contents
   * - ``u_key_hi_0``, ``u_key_hi_1``
     - fakeram7_256x256
     - source and destination address of the way's key
   * - ``u_key_lo_0``, ``u_key_lo_1``
     - fakeram_256x64
     - rest of the key, generation and request tracking
   * - ``u_state_0``, ``u_state_1``
     - fakeram_256x64
     - verdict state, hold list, counts and age
   * - ``u_bitmap_0``, ``u_bitmap_1``
     - fakeram_256x128
     - coverage bitmap, one bit per granule
   * - ``u_hold_0``, ``u_hold_1``
     - fakeram_256x64
     - hold pool, 256 descriptors in each bank

The suffix is the way for the lookup macros and the bank for the hold pool. A context is addressed by way and set, so
one set is one word in each of the four macros of a way.

The word layouts follow. The order of the fields within a word is left to the RTL.

.. list-table::
   :header-rows: 1
   :widths: 20 30 10 40

   * - word
     - field
     - bits
     - note
   * - key high (256)
     - source address
     - 128
     - as in the fragment descriptor
   * -
     - destination address
     - 128
     -
   * - key low (64)
     - identification
     - 32
     -
   * -
     - protocol
     - 8
     -
   * -
     - ``ipv6``
     - 1
     -
   * -
     - generation
     - 4
     - advanced at every allocation and by the core-reset sweep
   * -
     - highest end seen
     - 15
     - bytes
   * -
     - spare
     - 4
     -
   * - state (64)
     - verdict state
     - 2
     - free, pending, permit, deny
   * -
     - action index
     - 8
     - from the verdict. Before it, bit 0 marks the request as sent (pending) or outstanding (deny)
   * -
     - hold head
     - 9
     - bank and address of the first held entry
   * -
     - hold tail
     - 9
     - spare entry that the next append fills
   * -
     - hold count
     - 4
     - 0 to 8
   * -
     - received
     - 12
     - 8-byte units, saturating
   * -
     - total length
     - 15
     - bytes, 0 until a last fragment is seen
   * -
     - age
     - 5
     - epoch of allocation
   * - bitmap (128)
     - coverage
     - 128
     - one bit per granule
   * - hold (64)
     - handle
     - 32
     -
   * -
     - offset
     - 11
     - 8-byte units
   * -
     - length
     - 11
     - 8-byte units
   * -
     - next pointer
     - 9
     - bank and address of the next entry
   * -
     - last
     - 1
     - the fragment had ``mf`` clear

The state word is full, which is why the highest end lives in the key low word and the request mark borrows bit 0 of the
action index, which has no other use until a permit. A held fragment keeps its offset and length in 11 bits of 8-byte
units. A fragment that is held ends within 16 KB, so its offset is at most 2,047 units. Unless it is the last, its
length is a multiple of 8 and at most 16,376 bytes (the largest such value in the 14-bit length field), which is 2,047
units. A held last fragment leaves with the length computed from the total (see Hold queue), so its stored length is
never used. The total is kept in bytes because a datagram of exactly 16 KB has a total of 2,048 units, one more than 11
bits hold.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - clock
     - port
     - period
     - relation
   * - core_clk
     - ``core_clk``
     - 0.833 ns
     - main clock
   * - ctrl_clk
     - ``ctrl_clk``
     - 1.667 ns
     - divided by two from core_clk outside the block, rising with every second core edge. The block receives the divided
       clock at its boundary, and its constraints define it there with exactly twice the core period and the same
       rising edge. Paths between the two are timed as synchronous, with no synchronizer.
   * - tck
     - ``tck``
     - 20 ns
     - asynchronous to both. Every crossing goes through ``sync_2ff`` and is timed with ``set_max_delay
       -ignore_clock_latency`` and ``set_false_path -hold``.

.. list-table::
   :header-rows: 1

   * - mode
     - core_clk
     - ctrl_clk
     - tck
     - constants
   * - ``func``
     - 0.833 ns
     - 1.667 ns
     - 20 ns
     - ``test_mode`` 0, ``scan_en`` 0, BIST select 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 20 ns
     - ``test_mode`` 1, ``scan_en`` timed as an input
   * - ``capture``
     - 0.833 ns
     - 1.667 ns
     - 20 ns
     - ``test_mode`` 1, ``scan_en`` 0 (at-speed capture)
   * - ``bist``
     - 0.833 ns
     - 1.667 ns
     - 20 ns
     - ``test_mode`` 0, ``scan_en`` 0, BIST select 1

In shift the DPU clock generator bypasses its divider and drives the scan clock on both ports, so the shift constraints
define ctrl_clk as a clock of its own with the scan period.

A test pattern is shifted in with ``test_mode`` and ``scan_en`` high and the 10 ns scan clock on both ports. After the
last shift edge the tester lowers ``scan_en``, and the clock generator then gives the launch and capture edges at the
functional periods, which the capture constraints time with ``scan_en`` held low. ``scan_en`` rises again before the
first edge of the next shift. Its transitions therefore have one shift period to settle at every scan flop's SE pin, so
the shift constraints leave it free and time it as an input at the scan budget, with a hold check, together with both the
shift and capture paths of each scan flop. The crossings between core_clk and ctrl_clk are timed with
the ctrl_clk source latency moved early and late by the maximum port skew given in the integration notes, on top of the
uncertainty.

Uncertainty is 25 ps for setup and 8 ps for hold on every clock in every mode. Setup is signed off at SS (0.63 V, 100 C)
with 5% OCV, and hold at SS and FF. The fakerams have a typical timing view only, so they carry a 10% derate, and every
figure below that rests on that view is an estimate.

The port budgets are the time the outside world takes of each cycle. Every port has a minimum delay of 0. Inputs are
driven by a BUFx4 of the flop's threshold flavour and outputs see 4 fF. The sign-off constraints set both, and the timing
views are written from constraints without the driving cell.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input and output delay
   * - parser
     - ``frag_*``
     - core_clk
     - 333 ps
   * - ACL engine
     - ``acl_req_*``, ``acl_vd_*``
     - core_clk
     - 417 ps
   * - egress queues, buffer manager
     - ``egr_*``, ``free_*``
     - core_clk
     - 375 ps
   * - AXI4-Lite
     - ``axi_*``
     - ctrl_clk
     - 833 ps
   * - TAP
     - ``tms``, ``tdi``, ``tdo``
     - tck
     - 45% of the period
   * - scan
     - ``scan_in``, ``scan_out``, ``scan_en``
     - core_clk, ctrl_clk
     - 40% of the shift period

The scan budget is a design choice.

Resets
------

Each clock domain has its own reset port (``core_rst_n``, ``ctrl_rst_n``, ``trst_n``). In the core and ctrl domains the
port goes through ``reset_sync``, whose three flops take both assertion and release on a clock edge, and the logic behind
it uses synchronous reset, because no ASAP7 scan flop has an asynchronous reset. The synchronized reset changes only on a
clock edge and is timed to every flop like any other data. With ``test_mode`` high the port bypasses the first two stages, so
that the tester controls the reset one clock edge ahead, and the reset tree still starts at a flop. The TAP keeps the asynchronous ``trst_n`` that IEEE 1149.1 asks for and is not scanned.

The effect of each reset at the ports is given in the interface specification, section Resets. Two internal points are
worth knowing. The core-reset sweep reads and rewrites every context and advances its generation, which is what makes
verdicts from before the reset miss. The hash uses a core-domain copy of the secret
that is loaded only at the end of a core reset, so a ctrl reset or an AXI write never moves a live datagram to another set.

Pipeline
--------

A slot is two core cycles. Every lookup macro is read on the slot's first (even) edge and written on its second (odd)
edge, so one single-port macro serves one read and one write per slot. A fragment, a verdict and an eviction each take one
slot. The fragment port is ready only in the cycle before a grant decision, so an accepted fragment is decoded and hashed
in the next cycle and can be granted there.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - cycle
     - stage
     - work
   * - 0
     - I
     - fragment accepted into the port register
   * - 1
     - H
     - descriptor decoded (byte range, granules, rounded length, malformed and overrun flags), grant decided. The hash
       leaves as four partial sums per set bit, which are registered with the grant
   * - 2
     - R
     - slot starts. The partial sums are completed to the set, and the read address goes through the address and BIST
       muxes to all eight lookup macros, which capture it on the even edge
   * - 3
     - D
     - each way's key words are compared with the fragment's key, in 32-bit pieces of the high key and 24-bit pieces of
       the low key, and only the mismatch flags are registered. The low key, state and bitmap words are registered with
       check flags: age, interior re-cover, total known, and the fragment's end against the total and the highest end,
       split at bit 7. The previous slot's write-back takes this odd edge
   * - 4
     - C
     - flags reduced to a hit per way, way chosen, coverage merged, outcome decided. A candidate state word for each way
       and a few selects and enables are registered
   * - 5
     - W
     - state, bitmap and key low write words built from the selects, the candidates and the D and slot registers, which
       still hold the slot, and written to the chosen way on the odd edge. Outputs go to the egress, hold, policy and
       freed-handle paths
   * - 6
     - E
     - egress port register drives ``egr_valid``

The key compares and the context checks sit in D, right behind the macro outputs, so they carry the macro's
clock-to-output (see Sizes and margins, section Macro read path). The C stage then starts from flags and narrow words, and
W builds the wide write words from registers. The coverage merge and the way choice never see the macro
outputs directly, and the BIST muxes sit only on paths from registers to macro inputs, behind the set completion of R and
the word build of W.

Forwarding
~~~~~~~~~~

The same-datagram loop, from context read through decision to write-back, closes in one slot. Slot n+1 reads its set on
the even edge before slot n's write lands, and slot n is in W while slot n+1 is in D. When both slots address the same
set, the D registers of slot n+1 take slot n's write data in place of the macro data of every word that slot n writes.
For the high key the forwarded form is the mismatch flags of slot n's key against slot n+1's. Only distance one is needed,
because slot n-1's write has landed before slot n+1 reads. Forwarding covers the keys, the generation and the validity as
well as the state and the coverage, and the age and end checks of D are made on the forwarded words. For example, when
slot n allocates way 1 of set 17 for a new datagram and slot n+1 carries that datagram's second fragment, slot n+1 hits in
way 1, and a fragment of a different datagram in slot n+1 sees way 1 as taken. The forwarding select is a register,
loaded at the end of R from a comparison of the two set addresses, while slot n is in C.

Grant order
~~~~~~~~~~~

The grant is decided in the second cycle of each slot. When ``sched_hold`` is high in that cycle the slot is withheld and
nothing is granted, not even a waiting verdict or eviction. The hold is ``bist_started`` or ``walk_slot_req``, so it is
high for the whole of a BIST run and for one grant cycle at each request of the age walker (see Aging). A
withheld slot reads neither way on its even edge and writes neither way on the odd edge three cycles later. Otherwise
the slot goes to a waiting verdict, then to an eviction from the walker's queue, then to a fragment, each only when what
it needs can be reserved (below). In release 1.0 the hold is ``bist_block`` and comes from BIST alone.

Scheduler reservations
~~~~~~~~~~~~~~~~~~~~~~

A granted slot never stalls, because the fixed read and write edges and distance-one forwarding depend on it. The scheduler
therefore grants a slot only when everything its W stage may need is free, counting what the two slots already in flight
have reserved:

- a policy queue entry, for a first fragment only,
- a held entry and a spare entry in each hold bank,
- an entry in the egress queue and one in the freed-handle queue,
- a drain job.

W returns whatever it did not use. The queues have the following sizes.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - queue
     - entries
     - note
   * - egress, freed handles
     - 5 each
     - a store of five entries, whose oldest is copied into the port register
   * - policy requests
     - ``POLICY_DEPTH``
     - the port register and ``POLICY_DEPTH`` - 1 entries behind it
   * - drain jobs
     - 4
     -
   * - walker evictions
     - 4
     -
   * - verdict port
     - 2
     - a head register and a skid entry

The drain engine takes an output queue entry for every hold entry it reads, but never the last free one. While the port is
ready, a drain's entry comes back three cycles after it is taken, so one taken in an even cycle would still be missing at
the next grant decision. Five entries cover the two slots in flight, two drain reads on their way in and the entry kept for
the grant, so a drain never holds up a fragment grant while the port is ready (design review, I3). When ``egr_ready`` or
``free_ready`` stays low the queue fills, the scheduler stops granting, and nothing is lost.

Hazards
~~~~~~~

The rules for two requests that meet on one datagram, context or port (drops, verdicts, evictions and their order at the
ports) are in the interface specification, sections Datagram rules, Verdicts and Ordering, and the testbench checks them
there. Inside the block the following must hold as well:

- A slot reads a set before the previous slot's write to it lands, and only forwarding hides this.
- The walker uses only edges of the state macros that no slot uses (see Aging). It must never take an edge that the slot
  pipeline owns, or a granted slot would stall. Its candidate map must never be clear for a pair that holds a context
  that can age, or that context would go unchecked.
- An append from write-back takes its hold bank's edge first, and the drain engine waits a cycle when it wants the same
  bank (see Hold queue). A drain must never read an entry whose append has not been written yet.
- BIST takes every macro port, so it starts only when the core side is quiet (see BIST and test).

Hold queue
----------

The pool has 512 descriptors, 256 in each bank. Two 256-bit free maps in flops track the free entries. A datagram's held
fragments form a list whose entries alternate between the banks. The tail pointer names a spare entry, allocated with the
previous append from the other bank, so an append is one write. The new fragment is written into the spare, with its next
pointer naming a fresh spare in the other bank, which becomes the new tail. A new list takes its first entry from one bank
and its spare from the other, which is why the scheduler reserves an entry and a spare in each bank.

Every drain (after a verdict, a drop or an eviction) is a job in the drain queue, reserved at grant. A job carries the
head, the count, the destination (egress or freed handles), the action index, the context tag, the ``ipv6`` bit and the
total length. The context can therefore be freed and reused while its list drains, and a held last fragment leaves with
its exact length, the total less its start. The drain engine reads one entry a cycle, and because a list alternates banks,
each bank is read on every second cycle. An append from write-back takes its bank first, and the drain waits a cycle when
both want the same bank. The spare at the end of a drained list is returned with it. Drained entries are registered and
return to the pool one cycle after they are read out, which keeps the macro output off the spare pick and the counts.

Each bank keeps a reserve of entries, set in ``HOLD_RESERVE``, which only datagrams whose first fragment has been seen may
use (interface specification, section Datagram rules). A full pool therefore never blocks the first fragments whose
verdicts would free it. The reserve is counted per bank because a fragment slot needs a free entry in each bank, and it
is at least two because one hold can take the last entry of a bank. The compare takes both bank counts after the append
of write-back and is registered (``pool_low``), so the next slot's C stage sees the hold of the slot before it. The
choice of the bank that starts a new list is made the same way.

Each output port sends one descriptor a cycle. Its queue takes a fragment from write-back and one from the drain in the
same cycle, write-back first, and the drain never takes the queue's last free entry (see Scheduler reservations).

Aging
-----

The epoch counter and its period are set by ``AGE_CTRL`` (interface specification, section Aging). A context records the
epoch of its allocation in its 5-bit age. Each way has its own walk pointer, and the walker reads the next state word of
a way on any edge that no slot uses for that way's state macro, so checking costs no slot. Its age check is registered, and
a stale context is posted to the eviction queue one cycle after its word is read out. Only such an eviction takes a slot,
and that slot checks the age again, so a context that changed in the meantime is left alone. A fragment slot also checks
the age of both ways of its set and reclaims a stale way in the same write. A context whose request is outstanding
(state bit 0 and action bit 0 both set, which is pending with the request sent or deny with the mark) is never stale,
so its way stays taken until the verdict. Without this, a context allocated by a later fragment long before its request
could age out, be reallocated 16 times and take the late verdict for another datagram.

The walker must come back to every context well within one epoch, so that the 5-bit age cannot wrap unseen. Its bound,
and its derivation from the pace figures below, are in the interface specification, section Aging. Allocation prefers
way 0 in even sets and way 1 in odd sets, so that the slots' writes, and with them the free edges, are spread over both
state macros. Under full load each walk still gets only about one edge in four, so reading all 256 words of a way takes
about 1,024 cycles on average, and longer where the writes lean on one way for a while (1,312 cycles in the
minimum-fragment workload, design review I1).

Only a candidate can be stale: a context that is neither free nor waiting for its verdict (state bits 1:0 not free, and
not state bit 0 with state bit 2). Each way therefore keeps a candidate map in flops, one bit for each pair of sets
(128 bits a way). A state write from the slot pipeline that leaves a candidate is registered and sets its pair's bit on
the next edge; until then the registered write stands in for the bit. A walk that stands at the first set of a pair whose
bit is clear, and that no registered write marks, passes the pair in one cycle without a read and asks for no edge in
that cycle. Otherwise it reads both sets of the pair on free edges as before. The bit is cleared when the second read has
come back, if neither word was a candidate and no write that left a candidate reached the pair after the first of the two
reads was granted; a write that lands before a read is seen by that read. A set bit therefore never hides a candidate,
and the map only spares reads. The pass decision for the pair ahead is registered one cycle early from the map, so the
pointer selects the map through flops only. The map is cleared by a core reset, whose sweep frees every context before
the walk is enabled.

With the map, the walk reads only pairs that hold a candidate or held one since the walk last read them. In the
minimum-fragment workload at most a few contexts are candidates at once, because a datagram's context waits for its
verdict from its first fragment on and is freed by the verdict or the last fragment, and the largest gap between visits
fell to 195 cycles (``make visit-bound``). Under full load with many candidates, as in a flood of datagrams that never
send a first fragment, every pair is marked and the walk is again limited to about one edge in four. A stream of
fragments of one datagram writes its way in every slot and leaves that way's walk no edge at all. Free edges alone
therefore cannot keep the bound, and release 1.1 paces the walks and withholds a slot for them when one falls behind.
Release 1.0 has no pace pointer, and its largest gaps under these two loads were 1,158 and 6,192 cycles (runs flood1
and flood2, design review I5).

Pace
~~~~

Each way has a pace pointer, a 7-bit pair index. A 3-bit counter shared by both ways runs from 0 to 6 while the walker is
enabled, and on every seventh enabled cycle each pace pointer steps one pair, so it goes round the 128 pairs of its way
in 896 cycles. The lead of a walk is its pair (``walk_addr[7:1]``) less its pace pointer, as a 7-bit difference. While
the lead is 2 or more the pace pointer steps in every cycle as well, so it is pulled along and the walk is never more
than two pairs ahead. The pace never stops the walk, which still reads on every free edge and passes clean pairs at one
a cycle. The pull only keeps a walk from banking a lead during a quiet spell that a long stream would then use up.

When either walk is eight or more pairs behind (a lead of -8 or less), the enable is high, the eviction queue is empty
and the spacing counter is zero, the walker raises its registered output ``walk_slot_req``. Empty means that no entry
is used and that the reads and posts in flight are at most 2, so that the queue has room for them as when a walk asks
for a read. The request lasts two cycles, the second only if the queue is still empty, so that it covers one grant
cycle whatever the phase. The spacing counter keeps the next request back for six cycles, so no two withheld slots are
adjacent. When the request meets the later of its two possible grant cycles, the walk's second read lands in the cycle
in which the spacing ends, so a walk that still looks eight pairs behind asks again at once and may have one slot
withheld sooner than it needs. The pace logic adds 21 flops: the two pace pointers, the pace counter, the spacing
counter and the request.

A lag of more than 64 pairs reads as a lead in the 7-bit difference. The pace pointer is then pulled round to the walk
and the rest of the lag is given up. Only evictions that keep the queue busy can hold a walk back for the 400 cycles or
so that this takes (see Withheld slot).

Withheld slot
~~~~~~~~~~~~~

``walk_slot_req`` holds off the grant like a BIST run (see Grant order). The withheld slot reads neither way on its even
edge and writes neither way on the odd edge three cycles later, where its own write-back would have landed. The walks
take those two edges through the unchanged arbitration of ``ctx_pipe``, which grants a walk an edge of its way's state
macro whenever it asks and the edge is neither a slot's read edge nor a state write. A withheld slot therefore lets each
walk read a whole pair. The odd edge inside the withheld slot is not free, because it carries the write-back of the
slot before (design review E1).

No request is made while an eviction is queued. The request outranks evictions, so a walk that stopped on a full
queue and kept asking would withhold every slot, and the queue would never drain (design review E4). Dropping the
request only while the queue had no room still let it take about one slot in four from the evictions when a whole
table went stale at once (design review E8), so the request now waits until the queue is empty. A walk can then fall
further behind for as long as evictions wait, and queued evictions wait in turn behind verdicts.

The threshold is eight pairs. With the two pairs of the first plan the minimum-fragment workload withheld about 21
slots and ran at 2.010 cycles a slot, because a walk that needs reads can wait more than 28 cycles for a free edge while
one way is written in many slots in a row. Without any request the lag reached 3 pairs in that workload and 5 in the
random test, and eight pairs still keeps the bound (design review E7).

For example, take a stream of one permitted datagram in way 0 of an even set while every context of way 0 is a
candidate. Every slot of the stream reads both ways on its even edge and writes way 0 on its odd edge, so the walk of
way 0 stops at its next pair while its pace pointer steps on every 7 cycles. Within about 70 cycles the walk is eight
pairs behind, ``walk_slot_req`` is raised for two cycles and the next grant cycle grants nothing. The walk of way 0
reads the first set of its pair on the withheld slot's even edge and the second on the odd edge three cycles later,
and so moves one pair. From then on each pace step brings one withheld slot, and the walk keeps to its pace: a round of
128 pairs in 896 cycles, with 128 of the round's 448 slots withheld, so the stream runs at about 2.8 cycles a fragment.
The walk of way 1, whose way the stream does not write, reads on the stream's odd edges and stays at its pace without
help.

BIST and test
-------------

BIST runs March C- at core speed on any subset of the ten macros, all ten at once by default. It is started and read
through the TAP, which reports done and one fail bit for each macro. The instruction codes, data registers, macro numbering
and the sequence are in the interface specification, section Memory BIST and the TAP. A run makes ten accesses to each of
the 256 words of a macro, so it takes at least 2,560 core cycles (2.1 us) after the core side is quiet.

When a run is requested, ``mbist_ctrl`` raises ``close_inputs``, and the core closes its ports and empties itself in the
order that the interface specification, section Memory BIST and the TAP, gives. The core's ``quiet`` register rises once
``close_inputs`` is high, both ready flops are low, the pipeline is idle and every queue is empty, and only then does
``mbist_ctrl`` switch the collars to BIST. The inputs stay closed until the next core reset, also after a run aborted by
a TAP reset, because the run leaves the contexts and free maps stale.

All core_clk and ctrl_clk flops except the synchronizers (the two reset synchronizers and the BIST start synchronizer)
are scan flops on 16 chains, ordered by placement, with lengths within 2% of each other. A DLLx1 lockup latch sits wherever a chain passes from one clock to the other, and no
chain ends on a synchronizer's first stage. The test enables of the clock gates follow ``scan_en``. The block has no
boundary-scan register, because its ports are not package pins.

The testbench injects a stuck bit into one macro model by plusarg and checks that the TAP reports exactly that macro.

Floorplan
---------

The core is a rectangle of about 3:2 with the long side east-west, sized at RTL freeze for 52% utilization. Utilization is
standard-cell plus macro area of the synthesized netlist over the core area. See Sizes and margins for the outline.

The eight lookup macros stand in one row along the south edge, in three facing pairs. The west macro of each pair is
mirrored (MY) so that its pins face east, and the east macro is unmirrored (R0), so both face a channel between them. The
logic that uses a pair sits in its channel.

.. list-table::
   :header-rows: 1

   * - pair
     - west macro
     - channel
     - east macro
     - logic in the channel
   * - keys
     - ``u_key_hi_0`` (MY)
     - about 24 um
     - ``u_key_hi_1`` (R0)
     - both 256-bit compares, key write muxes
   * - state
     - ``u_key_lo_0`` over ``u_state_0`` (MY)
     - about 16 um
     - ``u_key_lo_1`` over ``u_state_1`` (R0)
     - low key compares, state logic
   * - coverage
     - ``u_bitmap_0`` (MY)
     - about 16 um
     - ``u_bitmap_1`` (R0)
     - coverage merge

The pairs stand back to back, west to east in the order of the table, with small halos, and the row is flush with the
south and east core edges. The south-west corner that remains holds ``csr_axi``, ``jtag_tap`` and ``mbist_ctrl`` above the
south pins. The fragment port enters on the west above that corner, and ingress and hash sit there, next to the key channel.
The context logic sits above the mouths of the state and coverage channels. The policy queue and verdict merge sit at the
north centre under their pins. The hold pair (``u_hold_0`` MY facing ``u_hold_1`` R0) and ``egress_arb`` sit in the east,
above the row and next to the east pins. Only the 2-bit hit results cross between channels.

::

                            north: acl_req_*, acl_vd_*
     +---------------------------------------------------------------------------+
     |                   policy_queue   verdict_merge                            |
     |                                                      +--------+ +--------+|
   W | frag_ingress                                         | hold_0 | | hold_1 || E
     | key_hash               context logic                 |   MY   | |   R0   ||
     |                                                      +--------+ +--------+|
     |                                                          egress_arb       |
     |          +----------+   +----------++-------+  +-------++-------+ +-------+
     | csr_axi  | key_hi_0 |   | key_hi_1 ||key_lo0|  |key_lo1||bitmap0| |bitmap1|
     | jtag_tap |          |   |          ||state0 |  |state1 ||       | |       |
     | mbist    |    MY    |   |    R0    ||  MY   |  |  R0   ||  MY   | |  R0   |
     +----------+----------+---+----------++-------+--+-------++-------+-+-------+
                    south: axi_*, TAP, scan, clocks and resets

The sketch is not to scale. The channels are the gaps between the two macros of a pair.

Each key-low macro stands 0.048 um above its state macro. A macro's M4 obstruction counts as wide metal, which needs
0.072 um of space to a minimum-width wire, and the lowest pin (``rd_out[0]``) sits 0.048 um above the macro's bottom edge,
so the pin's wire needs at least 0.024 um between the macros. One M4 pitch keeps the upper macro's pins on the tracks.
Stacked without a gap, the pair left two spacing markers after detailed routing (run route4).

Macro halos leave room for about five hold buffers on each macro input. The macro clock pins are tapped about 50 ps ahead
of the register tree so that their input hold needs few buffers (see Sizes and margins).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - west
     - ``frag_*`` (384 + 2)
     - 386
   * - north
     - ``acl_req_*`` (384 + 2), ``acl_vd_*`` (32 + 2)
     - 420
   * - east
     - ``egr_*`` (128 + 2), ``free_*`` (32 + 2)
     - 164
   * - south
     - ``axi_*`` (112), TAP (5), scan (34), clocks and resets (4)
     - 155

Routing layers
~~~~~~~~~~~~~~

Signals route on M1 to M7. One third of the M7 tracks over the block are reserved for DPU buses that cross it. They are
M7 routing blockages in evenly spaced north-south bands, and the LEF abstract leaves the bands free. M7 is vertical in
ASAP7 with a 64 nm pitch, so over a core about 229 um wide that is about 1,190 of about 3,580 tracks, some 76 um of width
in all. The floorplan places nine bands of 134 tracks over the die's 3,618 tracks, 1,206 in all (33.3%, 77.2 um). The wide buses over and between the 256x256 macros must stay off those bands.

Power grid
~~~~~~~~~~

The grid uses the M1 and M2 rails of the cell rows, M5 straps every 2.7 um and M6 straps every 5.4 um that also run over
the macros and reach their M4 supply pins, via stacks through M7 outside the reserved bands, and an M8 and M9 mesh. Supply enters from package bumps over
the block, VDD and VSS in a checkerboard (see the integration notes for the bump pattern). Each bump is modelled as feed points on the
M9 straps under its pad. The M8 and M9
straps are sized by an early drop run on the grid alone, before the outline is frozen. The M5 pitch comes from run
signoff1, where M5 ran every 5.4 um. A row that a macro's halo cuts short can then end up to 4.4 um from the nearest
strap of its rail, and the drop peaked at 2.69% under the clock buffers at such row ends in the channel between the
stacked macros, against about 1% a few microns away. At 2.7 um no row end is more than 2.7 um from its strap.

Clock tree
~~~~~~~~~~

The core_clk tree is built by the tree builder and then finished by the flow's clock-tree hooks. Synthesis gives one
clock gate to each enable, and each of the five gates (the three policy entries, the policy port register and the hash
secret copy) drives 300 to 360 registers. Left to the tree builder, such a gate gets a subtree of its own and stands
about 170 ps ahead of its registers (run grt3), which leaves its enable well under half a cycle and its registers
unbalanced against the free ones. Before the tree is built, each gate is therefore split by location into copies that
drive at most 32 neighbouring registers directly, sized up to ICGx3 in the clock buffers' flavour, and the gates' and
macros' clock pins are taken off the net. The tree builder then sees only the free registers. Afterwards each gate copy
and each macro goes on the input net of the nearest leaf buffer.

The upper levels of the tree come out unequal by about 60 ps at the leaf inputs. Each leaf driver, a leaf buffer or a
gate copy, whose registers arrive early gets delay buffers at its input until its registers' mean latency at SS is within
7 ps of the 98th percentile of the leaves. The macros are balanced the same way to 45 ps ahead of that target, for their
input hold. The ctrl_clk tree then gets a buffer chain at its root that brings its mean latency to within 10 ps of
core_clk's.

Routing and the ECO's repairs move the leaves again. The ECO stage therefore balances the leaves of core_clk and of
ctrl_clk once more on the extracted parasitics of the routed block, in the same way, and its trim step then swaps the
threshold flavour of the earliest and latest leaf drivers of both trees on the ECO's own extraction (see Flow
margins). ctrl_clk had no balancing after the tree until run eco9; on the database of run eco8 its 22 leaves spread
31.3 ps at SS.

Sizes and margins
-----------------

The table gives the main figures, and the subsections below derive them. Figures marked as estimates rest on the
typical-only SRAM view or on the per-macro power figures.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - item
     - figure
     - against
   * - throughput
     - 2.0 cycles a slot, 600 M/s, no slot withheld
     - 595 Mpps of minimum frames
   * - latency, verdict known
     - 6 cycles
     - 8 cycles
   * - compute stage at SS
     - about 590 ps, about 100 ps of it wire
     - 833 ps cycle
   * - D stage at SS
     - 240 ps macro clock-to-output (estimate), then a 32-bit compare
     - about 516 ps left for wire, forwarding mux and compare
   * - macro input setup and hold
     - 55 ps and 55 ps (estimate)
     - early clock tap of 50 ps
   * - flops
     - about 6,440 in the RTL
     - about 8,300 planned
   * - macro area
     - 12,608 um\ :sup:`2`
     -
   * - core outline
     - about 229 x 152 um
     - 52% utilization
   * - power
     - about 50 mW, 1.44 W/mm\ :sup:`2` (estimate)
     -
   * - static IR drop
     - 2.4% at the simulated power
     - 3% at 1.25 times that power

Throughput
~~~~~~~~~~

A minimum Ethernet frame takes 84 bytes on the wire (64 bytes, preamble and gap), which is 672 bits. At 400 Gb/s that is
400e9 / 672 = 595.2 million frames a second. One slot every two cycles at 1.2 GHz gives 600 million slots a second, so a
stream of minimum-size fragments fits with 0.8% to spare. Every verdict and every evicted context takes a slot too. At full
line rate only that 0.8% is left for them, and beyond it each verdict holds the parser back for one slot. The bench
figure ``slot_cycles`` therefore counts every slot in its window (fragments, verdicts and evictions) and must not exceed
2.0.

A slot withheld for the walker carries nothing (see Aging). The minimum-fragment workload withholds none, because its
walks keep within eight pairs of their pace on free edges alone. Its ``slot_cycles`` stays at 1.999 and its largest
visit gaps are 192 and 195 cycles. Loads that keep many contexts able to age, or that write one way in every slot, do
withhold slots, and each costs the fragment port one slot. The requirements charge slots only to verdicts and evicted
contexts, so this is a cost that release 1.1 adds. It is the price of keeping the visit bound under such a load
(design review E2).

The testbench measures it under these attack loads, at the ports in the sign-off bench and with the visit gaps in its
white-box build (``make visit-bound``, and ``make visit-storm`` for ``stale_tick``):

- ``flood``: datagrams that never send their first fragment take all 512 contexts, and 3,600 fragments of the 319 that
  the hold reserve dropped to deny follow back to back,
- ``hammer``: 16 contexts that can age in each way, then 3,000 copies of one fragment of a datagram in way 0, which
  the ninth copy drops to deny,
- ``flood_hammer``: the table filled as in ``flood`` except for the stream's own way, then 1,500 copies of one fragment
  of a permitted datagram in way 0,
- ``pause_stream``: as ``flood_hammer``, with an idle pause of 1,800 cycles before the stream (design review E3),
- ``stale_tick``: the table filled in epoch 0 with ``EPOCH_SHIFT`` 12 and ``AGE_LIMIT`` 2, so that it all goes stale
  at one epoch tick while a stream of 800 copies runs (design review E4).

The rate counts the cycles between acceptances while fragments are offered without a break. A known-verdict fragment is
one whose verdict was known when it was accepted, and its wait runs from its acceptance to the first cycle of
``egr_valid`` or ``free_valid``.

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 16 16 22

   * - run
     - fragment rate (cycles per fragment)
     - withheld slots
     - longest run of withheld slots
     - known-verdict wait (cycles)
     - largest visit gap way 0 / way 1 (cycles)
   * - ``flood``
     - 2.098
     - 210 of 5,407
     - 1
     - 8
     - 952 / 944
   * - ``hammer``
     - 2.126
     - 193 of 3,699
     - 1
     - 8
     - 751 / 192
   * - ``flood_hammer``
     - 2.546
     - 600 of 3,700
     - 1
     - 8
     - 954 / 834
   * - ``pause_stream``
     - 2.538
     - 591 of 4,601
     - 1
     - 8
     - 948 / 810
   * - ``stale_tick``
     - 3.188
     - 266 of 5,556
     - 1
     - 1,032
     - 1,025 / 1,026 (over the bound)
   * - ``stale_hammer``
     - 2.176
     - 100 of 5,189
     - 1
     - 10
     - 889 / 129

The figures are from run visit2, on the sources of release 1.1 (commit 275e34d). Withheld slots are counted against all
grant cycles of the run. ``stale_hammer`` lets 24 contexts of the streamed way go stale at one tick and checks at the
ports that all of them are evicted in time.

``stale_tick`` misses the visit bound by two cycles. All 510 contexts go stale at one tick, every one of them needs an
eviction slot of its own, and the walk waits for room in the eviction queue, so it cannot clear the table faster than
510 slots, or 1,020 cycles. A request held off while any eviction is queued keeps the withheld slots out of the way of
the evictions (with requests dropped only when the queue had no room, this run measured 1,252 and 1,292 cycles). No age
can wrap in this case, because every context that the walk has not reached yet is already stale, but the bound as
specified is not met. The run is listed as open.

Way 0 is the streamed way in every run but ``flood``. Requests are at least six cycles apart and each covers one grant
cycle, so at least two slots are granted between two withheld ones. Release 1.0 withholds no slot for the walker and
misses the visit bound under ``flood`` and ``hammer`` instead (see Aging).

Latency
~~~~~~~

From the pipeline table, a fragment accepted in cycle 0 reaches the egress register, and so ``egr_valid``, in cycle 6.
The fragment port is ready only in the cycle before a grant decision, so a fragment never waits for the slot phase, and
without contention every such fragment takes exactly 6 cycles, within the limit of 8 that the parser's buffer is sized
to. The bench reports the longest case as ``latency_cycles``.

A withheld slot counts as contention too. The minimum-fragment workload withholds none, so its latency is as in release
1.0. Under an attack load a known-verdict fragment can wait for withheld slots as well as for the verdicts and
evictions ahead of it, and its longest wait in each run is given in the table of section Throughput.

Compute stage
~~~~~~~~~~~~~

The C stage runs from the D registers to the registered candidates and selects within one core cycle at SS. The RVT scan
flop (SDFHx1) has about 115 ps clock-to-output and 35 ps setup at SS, with a few fF of load and a sharp clock.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - core_clk period
     - 833
   * - setup uncertainty
     - -25
   * - flop clock-to-output
     - -115
   * - flop setup
     - -35
   * - clock skew
     - -25
   * - clock OCV
     - -15
   * - remaining
     - 618
   * - after 5% derate (618 x 0.95)
     - 587

That leaves about 590 ps for logic and wire. About 100 ps of it is wire between the key and state channels, so the logic
gets about 490 ps. To keep the way choice off the wire, the key and age checks of each way are registered in D in its own
channel, and only the reduced hit and stale bits cross. The forwarding select comes from a register. The same budget
applies to W, which builds the write words from registers, and to the forwarded paths into D, which start at the W
registers and pass the word build and the forwarding mux before the D checks.

Macro read path
~~~~~~~~~~~~~~~

The fakeram Liberty gives 218 ps clock-to-output at its typical corner, for every load and slew in its tables. With the
10% derate that is 218 x 1.10 = 240 ps (estimate). The macro clock is tapped 50 ps early, so a path from the macro outputs
to a D register has 833 + 50 - 25 - 240 - 35 - 25 - 15 = 543 ps, and 543 x 0.95 = 516 ps after the 5% derate. That is
about 70 ps less than the C stage gets from a flop. In it go the wire from the macro pins, the forwarding mux, and the
check itself: a 32-bit piece of the high key compare (an XOR and a 32-input OR), a 24-bit piece of the low key, the
128-bit re-cover test, the age lookup, or an 8-bit or 7-bit half of an end compare. The flags therefore sit in the channel
next to the macros, and the C stage starts from them.

Macro inputs
~~~~~~~~~~~~

The fakeram Liberty gives 50 ps setup and 50 ps hold on every input, 55 ps each with the derate (estimate). The inputs
come from registers through a few levels of logic (the set completion of R or the word build of W) and the BIST mux,
which leaves 833 - 50 (early tap) - 25 - 115 - 55 - 25 - 15 = 548 ps before the derate.
Hold needs the input to stay 55 + 8 = 63 ps after the macro's edge. The early tap gives 50 ps of it, and with 25 ps of skew
against it about 38 ps remain. The RVT scan flop's clock-to-output at FF is about 35 ps, so the collar's mux or a single
buffer closes it, and the halos keep room for more if the tap lands late.

Flops
~~~~~

The first RTL had about 6,440 flops, against the 8,300 planned. We counted them in a generic Yosys synthesis of the RTL
(``read_slang``, ``synth -top vru``), with the hierarchy kept for the figures per unit. That run gives 6,470, and a flat
run 6,436, because it merges or removes a few constant and duplicate flops across units.

.. list-table::
   :header-rows: 1

   * - unit
     - planned
     - RTL
   * - ingress and hash (``frag_ingress``, ``key_hash``)
     - 800
     - 663
   * - pipeline and macro output registers (``slot_sched``, ``ctx_pipe``)
     - 3,500
     - 1,718
   * - policy queue (``POLICY_DEPTH`` 4)
     - 1,536
     - 1,435
   * - hold queue and drain jobs
     - 900
     - 948
   * - egress and freed-handle queues
     - 550
     - 722
   * - registers and counters (``csr_axi``, counters in ``vru``)
     - 650
     - 617
   * - BIST and TAP (``mbist_ctrl``, collars, ``jtag_tap``, their synchronizers)
     - 350
     - 162
   * - verdict port, walker, reset synchronizers
     -
     - 205
   * - total
     - 8,286
     - 6,470

The pipeline makes most of the difference. D registers mismatch flags in place of the two 256-bit high keys, and W reads
the slot's fields from the D and slot registers instead of a full result register. The output queues, at five entries
each, are larger than planned.

All flops except the TAP's and the reset synchronizers' are scan flops, about 6,350, so each of the 16 scan chains has
about 400. Chains within 2% of each other differ by at most 8 flops, and one load takes about 4.0 us at the shift period.

Macro area
~~~~~~~~~~

The sizes are read from the kit's LEF files in the ASAP7 platform.

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - area (um\ :sup:`2`)
     - count
     - total (um\ :sup:`2`)
   * - fakeram7_256x256
     - 33.25 x 84.00
     - 2,793.00
     - 2
     - 5,586.00
   * - fakeram_256x128
     - 16.72 x 84.00
     - 1,404.48
     - 2
     - 2,808.96
   * - fakeram_256x64
     - 16.72 x 42.00
     - 702.24
     - 6
     - 4,213.44
   * - all ten
     -
     -
     - 10
     - 12,608.40

A key low macro over a state macro is 84 um tall, as tall as the others, so the row is 84 um high. Its width is
2 x 33.25 + 24 for the key pair plus 2 x (2 x 16.72 + 16) for the other two, 189.4 um, and about 194 um with the halos
between the pairs.

Core outline
~~~~~~~~~~~~

The logic area comes from the trial synthesis. The estimate of about 5,500 um\ :sup:`2` of standard cells gives

- cell and macro area 12,608 + 5,500 = 18,108 um\ :sup:`2`,
- core area at 52% utilization 18,108 / 0.52 = 34,823 um\ :sup:`2`,
- for a 3:2 rectangle, width sqrt(1.5 x 34,823) = 228.5 um and height 34,823 / 228.5 = 152.4 um.

The core is therefore about 229 x 152 um. The macro row takes 194 um of the width, leaving about 35 um in the south-west
corner, and 84 um of the height, leaving about 68 um above it for the context, policy and hold logic.

Planned size
~~~~~~~~~~~~

The trial synthesis set ``POLICY_DEPTH`` and the planned size. The first synthesis of the full RTL gave 45,113 cells at
depth 4 (run place0). Once the compute stage was restructured we synthesized depths 3, 4 and 5 and placed depths 4 and
5 (runs place1 to place3):

.. list-table::
   :header-rows: 1

   * - RTL
     - ``POLICY_DEPTH``
     - synthesized cells
     - placed instances
   * - run place1
     - 3
     - 42,468
     - not placed
   * - run place1
     - 4
     - 43,544
     - 49,083
   * - run place1
     - 5
     - 44,953
     - not placed
   * - final, run place2
     - 5
     - 45,816
     - 51,599
   * - final, run place3
     - 4
     - 44,344
     - 50,337 (45,564 cells, 4,763 taps, 10 macros)

Each step moves about 1,100 to 1,500 cells, a little more than the plan's 900. On the final RTL depth 4 comes nearest to
the plan's 50,000 placed instances, so ``POLICY_DEPTH`` is 4 and the planned size stays at 50,000. A policy entry is
reserved at the grant and comes back only when the request has left the registered port, three grant decisions later, so
back-to-back first fragments need three entries to run at one every slot. At a depth of 2 they lose every third slot
even while the ACL engine is ready, and depths 3 to 5 run at full rate (design review, I2). Nothing is padded or cut to
meet the size.

Power
~~~~~

The per-macro figures are estimates of each macro's whole power, 7 mW for a 256x256, 4 mW for a 256x128 and 2.5 mW for a
256x64. The fakeram Liberty views give every macro between 3.35 and 3.39 mW, nearly all of it internal power of the clock
pin, in the workload and in BIST alike (runs signoff1 and its BIST power run). A macro therefore counts the larger of its
estimate and its Liberty figure. Sign-off adds ``macro_mw`` to each macro's Liberty power, so it is the estimate less
3.35 mW, the lowest Liberty figure: 3.65 mW for a 256x256, 0.65 mW for a 256x128, and nothing for a 256x64, whose Liberty
figure is above its estimate.

.. list-table::
   :header-rows: 1

   * - item
     - mW
   * - 2 x fakeram7_256x256 at 7 mW
     - 14
   * - 2 x fakeram_256x128 at 4 mW
     - 8
   * - 6 x fakeram_256x64 at their Liberty 3.36 mW
     - 20
   * - clock of about 6,440 flops
     - about 9
   * - total before logic
     - about 51

The clock figure allows about 1.4 uW a flop at 1.2 GHz for its clock pin and its share of the tree. The block therefore
draws about 51 mW before its logic. The planned 50 mW was set with the 256x64 estimate of 2.5 mW and is now exceeded
before the logic is counted. Sign-off measures the power on the simulated workloads, and the drop limit below is taken
at that measured power. The
sign-off power comes from the simulated activity of the heavier of two workloads, the minimum-fragment burst with verdict
drains (``+test=workload``) and BIST on all ten macros at once (``+test=bist_all``).

IR drop
~~~~~~~

The limit is 3% per rail at 1.25 times the power of the heavier workload. Static drop is linear in current, so that is
3 / 1.25 = 2.4% at the simulated power, about 17 mV of the 0.7 V nominal supply.

The bumps form the checkerboard described in the integration notes, section Supply. A bump's four nearest neighbours
are of the other rail, so the nearest bump of the same rail is diagonal, 50 x sqrt(2) = 71 um away. Over a 229 x 152 um
core that is about 14 bump sites, about seven for each rail, depending on where the top's grid lands. With one feed point
for each bump the estimated drop is about 5%, and with feed points across the whole 25 um pad about 2.5%, both above the
2.4% limit. The grid is therefore fed under the whole pad, and the M8 and M9 straps are sized by the early drop run until
the drop fits. A pad feeds its rail only where a strap of that rail runs under it, so the straps of each rail must repeat
at less than the pad width, wherever the top's grid lands.

Flow margins
~~~~~~~~~~~~

The flow repairs setup with 28 ps and hold with 12 ps of margin, and limits fan-out to 32. In run signoff1 the
extracted setup slack at SS was 28 ps worse than global route had estimated (-31.0 against -3.4 ps), and a 5 ps hold
margin left -3.5 ps on a scan input and -2.7 ps at FF. A placement buffer with 80 loads broke the slew limit there after
extraction. The flow's constraints keep the hold checks of the reset ports that the test modes time, and the routed
block goes through an ECO stage that repairs slew, setup and hold again on extracted parasitics, with each mode's
constraints in turn.

The ECO repairs with 10 ps of setup and 8 ps of hold margin and a fan-out limit of 64. It then removes every signal
wire and routes the whole block again along the kept guides, since routing only the rewired nets among held wires
stalled (run eco5). A full route along kept guides can move hold by up to 7 ps, which the 8 ps margin covers; in run
eco7 it took hold at FF from +8.0 to +4.2 ps and setup at SS from +5.45 to +6.45 ps, and in run eco11 hold from +8.0
to +0.4 ps, more than the margin was sized for; the trim step's swaps then left +1.5 ps by the ECO's figure and +2.7 ps
by sign-off's (run signoff9). A later run that loses more should raise the hold margin rather than accept a miss. Before its repairs the ECO balances the leaves of core_clk and of ctrl_clk on the extracted parasitics (see
Clock tree), and gives a buffer of its own to every output port whose net also drives logic. Scan stitching connects
each ``scan_out`` port to the net of its chain's last flop, which may drive logic too, and a port must meet logic only
through a buffer or pad. A last trim step swaps the threshold flavour of core_clk and then ctrl_clk leaf drivers on the extracted
routed block, and keeps a round of swaps only where every mode and corner keeps 5 ps of setup and 3 ps of hold (or its
slack before the step, if lower). Its skew is the spread of the leaves' edge-triggered registers, each midway between
its early and late arrival with the SDC's derates; latches are left out as in the skew budget. With the scan lockup
latch counted, the step had read 41.8 ps in run eco7 and 44.9 ps in run eco8 and kept no round. In run eco11 it took
core_clk from 25.0 to 19.6 ps and ctrl_clk from 27.6 to 18.5 ps by its own figure, and ``make targets`` then read
21.7 and 19.1 ps at SS, 24.1 and 17.3 ps at FF.

RTL freeze
----------

The RTL is frozen at commit f2e0c09. Its last three changes came from timing reports. Run place3 put the two worst setup
paths at ports, so the test-mode reset bypass moved ahead of the synchronizer's last stage, and the verdict port got a
register ahead of its skid logic. Run grt3 then showed the policy entries' clock gates missing setup from
``acl_req_ready``, so the entries now load on every push. From here on, an RTL change needs a reason from a report, a
review or a failing test, and its commit gives that reason.

One change followed, in commit 169c760, for two reasons. Design review I1 (the age walk of way 0 stalled for the
whole minimum-fragment workload) made allocation prefer way 0 in even sets and way 1 in odd sets. Run signoff1's worst
setup path (``u_ctx.res_fresh_drop`` through an OR gate to the bitmap write word) made the keep bit of each way a
register of its own. The netlist of that commit has 44,218 cells and 17,982 um\ :sup:`2`, 52.0% of the core.

A second change followed for design review I1, because the way preference left the walk's largest gap at 1,312 cycles
against 1,024 in the minimum-fragment workload (``make visit-bound`` in run eco7). The walker gained the candidate map
(see Aging), 256 flops and their set, clear and select logic, which spares the reads of pairs with no context that can
age. The netlist of that commit has 46,073 cells and 18,209 um\ :sup:`2` (Yosys); in the floorplan database its cells
take 5,825 um\ :sup:`2`, 52.6% of the core with the macros (``make targets`` on run eco11), within the 52% +-1 of the
frozen outline.

The walker slot (see Aging) followed for design review I5, first as release 1.1's functional ECO and then in the RTL
itself (commit f0ffc66). Commit 7893dfd then mended four faults that failing tests showed: a BIST request now waits
until both ready outputs have fallen and keeps the verdict port and the age walk open while the fragment register holds
a fragment, completion compares the saturated count, and the TAP takes the fail bits once at the rise of done. Commit
1ad1b9c made the TAP show done and the fail bits only after the synchronized done has stayed high past their sample. The
flow's synthesis of that commit has 46,531 cells, 6,900 of them flops, and 18,239 um\ :sup:`2`.

The outline follows from the synthesized netlist of commit f2e0c09 at 52% utilization and 3:2, and is fixed from now on.
The flow takes it as an explicit die and core area, and the floorplan check holds the flow to it.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - synthesized area (Yosys, cells and macros)
     - 18,029 um\ :sup:`2` (44,771 cells)
   * - area in the floorplan database (LEF sizes)
     - 18,254 um\ :sup:`2`: 5,646 of cells and 12,608 of macros
   * - core
     - 229.39 x 152.82 um, 35,056 um\ :sup:`2`, 52.1% utilization
   * - die
     - 231.56 x 155.17 um, 35,933 um\ :sup:`2`
