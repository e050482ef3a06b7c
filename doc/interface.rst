Interface
=========

The block sees six interfaces: the fragment port from the parser, the policy request and verdict ports to and from the ACL
engine, the egress and freed-handle ports to the egress queues and the buffer manager, an AXI4-Lite slave for the registers,
and the IEEE 1149.1 TAP. Every data port is a valid/ready pair. A transfer happens on a rising edge of the port's clock where
valid and ready are both high. A valid, once raised, stays high with its data unchanged until the transfer. A ready may fall
without a transfer.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - core clock, 1.2 GHz
   * - ``ctrl_clk``
     - in
     - 1
     -
     - south
     - control clock, 600 MHz, divided from ``core_clk`` outside the block, rising with every second core edge
   * - ``core_rst_n``
     - in
     - 1
     -
     - south
     - core domain reset, active low
   * - ``ctrl_rst_n``
     - in
     - 1
     -
     - south
     - control domain reset, active low
   * - ``frag_valid``, ``frag_ready``
     - in, out
     - 1, 1
     - core_clk
     - west
     - fragment descriptor handshake
   * - ``frag_data``
     - in
     - 384
     - core_clk
     - west
     - fragment descriptor
   * - ``acl_req_valid``, ``acl_req_ready``
     - out, in
     - 1, 1
     - core_clk
     - north
     - policy request handshake
   * - ``acl_req_data``
     - out
     - 384
     - core_clk
     - north
     - policy request
   * - ``acl_vd_valid``, ``acl_vd_ready``
     - in, out
     - 1, 1
     - core_clk
     - north
     - verdict handshake
   * - ``acl_vd_data``
     - in
     - 32
     - core_clk
     - north
     - verdict
   * - ``egr_valid``, ``egr_ready``
     - out, in
     - 1, 1
     - core_clk
     - east
     - egress descriptor handshake
   * - ``egr_data``
     - out
     - 128
     - core_clk
     - east
     - egress descriptor
   * - ``free_valid``, ``free_ready``
     - out, in
     - 1, 1
     - core_clk
     - east
     - freed handle handshake
   * - ``free_handle``
     - out
     - 32
     - core_clk
     - east
     - buffer handle returned to the buffer manager
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``, ``axi_awprot[2:0]``
     - in, out, in, in
     -
     - ctrl_clk
     - south
     - AXI4-Lite write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ctrl_clk
     - south
     - AXI4-Lite write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     -
     - ctrl_clk
     - south
     - AXI4-Lite write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``, ``axi_arprot[2:0]``
     - in, out, in, in
     -
     - ctrl_clk
     - south
     - AXI4-Lite read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     -
     - ctrl_clk
     - south
     - AXI4-Lite read data
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - in, in, in, out, in
     - 1 each
     - tck
     - south
     - IEEE 1149.1 TAP. ``tdo`` changes on the falling edge of ``tck``
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - south
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - core_clk, ctrl_clk
     - south
     - scan chain ends. Inserted in layout; in the RTL ``scan_out`` is tied low

``axi_awprot`` and ``axi_arprot`` are accepted and ignored.

Word formats
------------

All fields are little-endian bit ranges. Spare bits are driven 0 on outputs and ignored on inputs.

Fragment descriptor (``frag_data``, 384 bits):

=========== ======= =====================================================================
bits        field   meaning
=========== ======= =====================================================================
127:0       dst     destination address (IPv4 in bits 31:0, upper bits zero)
255:128     src     source address (IPv4 in bits 159:128, upper bits zero)
287:256     ident   identification (IPv4 16 bits zero-extended, IPv6 32 bits)
295:288     proto   protocol (IPv4) or next header of the fragment header (IPv6)
296         ipv6    1 for IPv6
309:297     offset  fragment offset in 8-byte units
310         mf      more-fragments flag
324:311     length  fragment payload length in bytes
356:325     handle  buffer handle
383:357     spare
=========== ======= =====================================================================

Bits 295:0 form the datagram key. Two fragments belong to one datagram when their keys and ``ipv6`` bits are equal.

Policy request (``acl_req_data``, 384 bits):

=========== ========= ==================================================================
bits        field     meaning
=========== ========= ==================================================================
295:0       key       key of the datagram, as in the fragment descriptor
296         ipv6
309:297     tag       context tag: bit 309 way, bits 308:301 set, bits 300:297 generation
341:310     handle    handle of the first fragment
355:342     length    payload length of the first fragment in bytes
383:356     spare
=========== ========= ==================================================================

Verdict (``acl_vd_data``, 32 bits):

=========== ========= ==================================================================
bits        field     meaning
=========== ========= ==================================================================
12:0        tag       context tag as sent in the request
13          permit    1 permit, 0 deny
21:14       action    action index, passed to egress with every permitted fragment
31:22       spare
=========== ========= ==================================================================

Egress descriptor (``egr_data``, 128 bits):

=========== ========= ==================================================================
bits        field     meaning
=========== ========= ==================================================================
31:0        handle
45:32       offset    byte offset of the fragment in the datagram
59:46       length    payload length in bytes
67:60       action    action index from the verdict
80:68       tag       context tag of the datagram
81          first     offset is 0
82          last      more-fragments was 0
83          ipv6
127:84      spare
=========== ========= ==================================================================

Freed handle (``free_handle``, 32 bits): the handle of a fragment that leaves the block without going to egress.

Handles
-------

Every accepted fragment's handle leaves the block exactly once, either on ``egr_*`` or on ``free_*``, unless a core reset
intervenes (see Resets). The block never creates a handle, and it never sends the same handle twice for one acceptance.

Datagram rules
--------------

We name a fragment's byte range ``start = 8 * offset`` to ``end = start + length``. A fragment is the first when
``offset`` is 0 and the last when ``mf`` is 0. The coverage bitmap has one bit for each 128-byte granule of the datagram
(128 granules, 16 KB). A fragment touches granules ``start / 128`` to ``(end - 1) / 128``. Its interior granules are those
strictly between the first and last granule it touches.

Each datagram has one context, found by a hash of its key into one of 256 sets, with two ways per set. A context holds the
verdict state (free, pending, permit or deny), the received byte count in 8-byte units (rounded up for each fragment,
saturating at 4095), the total length in bytes (0 until a last fragment is seen), the highest fragment end seen, the
coverage bitmap, the held list and the epoch of allocation.

A fragment is processed in one slot as follows.

1. Lookup. A way hits when its state is not free and its stored key and ``ipv6`` bit equal the fragment's. A hit whose
   context is stale (see Aging) is evicted first and then treated as a miss. A context with its request outstanding is
   never stale.
2. Allocation on a miss. The fragment takes a free way, way 0 first in an even set and way 1 first in an odd set,
   otherwise a stale way in the same order, which is evicted in the same slot. The new context starts pending, with its
   generation advanced by one from the way's previous generation, its age set to the current epoch, and empty coverage,
   counts and list. When both ways hold live contexts the fragment is freed and counted (``CNT_NO_CONTEXT``).
3. Drop checks, in the pending and permit states. The datagram is dropped when the fragment

   - has length 0, or has ``mf`` set and a length that is not a multiple of 8 (malformed),
   - ends beyond 16,384 bytes,
   - ends beyond a total already known,
   - is a last fragment whose end is below the highest end seen so far, or differs from a total already known,
   - touches an interior granule whose bit is already set,
   - is the ninth fragment to be held for the datagram,
   - would be held while either bank of the hold pool has fewer unallocated entries than ``HOLD_RESERVE``, and the
     datagram's first fragment has not been seen.

   A held list of n fragments takes n + 1 pool entries, because its tail names a spare entry. Its entries alternate
   between the two banks of 256, starting in the bank with more unallocated entries (bank 0 on a tie). Both this check
   and ``STATUS`` count the entries that are not allocated.

   A dropped datagram's context goes to deny. Its held fragments are drained to ``free_*`` and the dropping fragment is
   freed. If its policy request is outstanding, the context records that, so that the context stays allocated until the
   verdict returns. This keeps the generation from wrapping while a verdict is outstanding.
4. Outcome. In the permit state the fragment goes to egress at once with the context's action index. In the deny state it
   is freed without drop checks, and its coverage is still recorded so that the context can complete. A fragment in deny
   that runs past 16 KB records its granules up to the last one (127). A last fragment that does so sets the total to
   32,767, which the saturated count never reaches, so the context completes only if a later last fragment sets a total
   within 16 KB, and otherwise ages out. A fragment of length 0 in deny sets no granule and adds nothing to the received
   count. If it is a last fragment, it sets the total to its start, which can complete the context, and at offset 0 it
   makes the total unknown again. In the pending state the fragment is appended to the datagram's held list. A first
   fragment in the pending state also sends the policy request, once per context; a repeated first fragment is held like
   any other.
5. Coverage. Every fragment that does not drop its datagram sets its granules in the bitmap, adds its rounded-up length to the
   received count and raises the highest end seen. A last fragment sets the total.
6. Completion. A datagram is complete when the total is known, the received count times 8 is at least the total, and every
   granule below the total is covered. A complete context is freed when its verdict is known (permit, or deny with no
   request outstanding). A dropping fragment does not test completion, so a context that it leaves complete stays in
   deny until a later fragment completes it, its outstanding verdict is applied, or it ages out.

Duplicates. A fragment that repeats an earlier one without touching an interior granule is accepted and counted again, so a
duplicate within one granule can still complete a datagram early. The bitmap test catches a missing granule, but not a
missing part of a granule. This remaining ambiguity is accepted.

Verdicts
--------

A verdict takes one slot. It reads the context named by its tag and acts only when the generation matches and either

- the context is pending and its request has been sent: a permit moves it to permit with the verdict's action index and
  drains the held list to egress, and a deny moves it to deny and drains the held list to ``free_*``, or
- the context is in deny with a request outstanding (a dropped datagram): the outstanding mark is cleared.

Both count in ``CNT_VERDICTS``. Every other verdict (duplicate, for a freed or evicted context, after a core reset, or
with a stale generation) is discarded and counted in ``CNT_DISCARDS``. A context that is complete when its verdict is
applied is freed in the same slot.

The ACL engine sends exactly one verdict for each request. A repeated verdict is discarded when it arrives before the way
of its tag has been allocated 15 more times, and a later one may be taken for another datagram's verdict.

A held last fragment leaves with length ``total - start``. Every other held fragment leaves with its own length.

Aging
-----

An epoch counter advances every ``2^EPOCH_SHIFT`` core cycles. A new ``EPOCH_SHIFT`` takes effect at once. The epoch
count keeps its value and ticks next within one period of the new value. A context records the epoch of its allocation
in 5 bits, and is stale once ``(epoch - age) mod 32`` reaches ``AGE_LIMIT``, unless its policy request is outstanding
(pending with the request sent, or deny with a request outstanding). A background walker checks every context, mostly
without taking a slot. A stale context that the walker finds is evicted in a slot of its own: it is freed and its held
list drains to ``free_*``. A fragment slot that finds a stale way in its set evicts it in place (lookup rules 1 and 2).
Both kinds of eviction are counted in ``CNT_EVICTIONS``.

A context with its request outstanding is freed only after its verdict, so the ACL engine must answer every request.
A request that is never answered keeps its way taken until the next core reset.

The walker reads a way's state only on an edge that no slot uses for that way. It must check every context at least once
every 1,024 cycles while it is enabled. A context that can age is checked by reading its state word. A context that
cannot age (free, or waiting for its verdict) may instead be checked through a candidate map in flops, which the walker
keeps for every pair of sets of a way and which is never clear while the pair holds a context that can age. Allocation
prefers way 0 in even sets and way 1 in odd sets, which spreads the slots' writes over both ways. Under full load every
slot still writes one way, so each walk gets about one edge in four for its reads, and a stream of fragments of one
datagram writes one way in every slot and leaves that way's walk no edge at all.

Each way therefore has a pace pointer, which steps one pair of sets every 7 cycles while the walker is enabled and goes
round the 128 pairs in 896 cycles. It also steps in every cycle in which its walk is two or more pairs ahead of it, so
the walk is never more than two pairs ahead. When either walk is eight or more pairs behind its pace pointer and the
eviction queue is empty with room for the reads and posts in flight, the walker has one slot withheld. Nothing is
granted in that slot, and both walks read on the two state edges that it leaves free. Requests are at least six cycles
apart, and none is made while an eviction is queued, so that the queued evictions take the slots.

The bound follows from these figures. Let a walk reach pair p at cycle t1 and leave it one round later at t2, so that a
check of a context in that pair and the next check of it both fall between t1 and t2. At t1 the walk is at most two
pairs ahead of its pace pointer, and at t2 at most L pairs behind, so the pointer has moved by at most 128 + 2 + L =
130 + L pairs. It steps at least once in every 7 enabled cycles, so t2 - t1 < 7 (131 + L). While the eviction queue has
room and no eviction waits, the requests keep L at 9: a request is made at eight pairs behind, and the pointer steps at most once more before
the withheld slot's reads move the walk on. Every gap is then below 7 x 140 = 980 cycles, within the bound of 1,024.

L can grow while evictions are queued, because the walk then asks for no slot and stops when the queue has no room,
and queued evictions are granted only after waiting verdicts. When most of the table goes stale at one epoch tick,
every stale context needs an eviction slot of its own, and the walks go no faster than the queue drains. For all 510
contexts of a full table that takes at least 1,020 cycles, and the bound is then missed by a few cycles (specification,
section Throughput). No age can wrap in that case, because every context that the walk has not yet reached is stale
already. The testbench measures the
largest gap under each attack load (specification, section Throughput). Release 1.0 has no pace pointer and withholds
no slot for the walker, so it misses the bound under a flood of contexts that can age and under a stream on one way
(design review, I5).

Throughput and latency
----------------------

The scheduler decides one slot every two core cycles. A slot withheld for a BIST run or for the walker (section Aging)
grants nothing, not even a waiting verdict or eviction. Any other slot goes to a waiting verdict first, then an
eviction, then a fragment. With fragments offered back to back, no backpressure and no slot withheld, one fragment is
accepted every two cycles. A stream of minimum-size fragments with their verdicts withholds no slot and keeps to at most
2.0 cycles a slot. Under loads that keep many contexts able to age, or that write one way in every slot, withheld slots
lower the fragment rate, and the rate measured under each attack load is given in the specification, section
Throughput.

A fragment whose datagram is in the permit state reaches ``egr_valid`` 6 cycles after the cycle in which it was accepted,
when ``egr_ready`` is high and no verdict, eviction, withheld slot or drain competes. The limit is 8 cycles. The longest
wait of such a fragment under each attack load is given in the same section.

The following cycle timing can be seen at the ports and registers.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - event
     - timing
   * - ``frag_ready``
     - high only in the cycle before a grant decision, and only when the port register will be empty, so at most every
       other cycle. An accepted fragment is granted in the next cycle unless a withheld slot, a verdict, an eviction or
       a missing queue entry takes precedence, and ``frag_ready`` stays low until it is granted
   * - ``frag_ready`` and ``acl_vd_ready`` after a core reset
     - first high after the 521st rising edge of ``core_clk`` that follows the release of ``core_rst_n`` (the
       synchronizer, the 512-cycle sweep and the pipeline)
   * - ``CNT_FRAGMENTS``, ``CNT_REQUESTS``, and ``CNT_DISCARDS`` for a verdict discarded during BIST
     - one cycle after the transfer. Other counters change at the write-back of their slot
   * - eviction found by the walker
     - enters the eviction queue one cycle after the walker reads it, then waits for a slot of its own
   * - drained hold entries
     - back in the pool, and in ``STATUS``, one cycle after the drain reads them

Ordering
--------

Where requests meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two fragments of one datagram
     - processed in the order accepted
   * - fragments forwarded at once, on ``egr_*``
     - leave in the order accepted
   * - held fragments of one datagram
     - leave in the order they were held
   * - held fragments against fragments forwarded after the verdict
     - order free: a later fragment may overtake held ones still draining
   * - a verdict and a fragment of the same datagram
     - a verdict accepted two or more cycles before the fragment is applied first; otherwise the order is free
   * - drains of two datagrams
     - in the order of their verdicts, drops or evictions
   * - policy requests
     - sent in the order of their slots
   * - handles freed in their own slot (a dropping fragment, a fragment in deny, a fragment counted in
       ``CNT_NO_CONTEXT``)
     - leave in the order of their slots. Against drained handles the order is free
   * - ``egr_*`` against ``free_*``
     - independent, order free
   * - an eviction and a fragment of the same context
     - order free; a fragment processed after the eviction allocates a new context
   * - an AXI read and a write to one register
     - order free; a read returns either the old or the new value
   * - a counter read while it counts
     - returns the count at some cycle during the read

Backpressure on ``egr_ready`` or ``free_ready`` stops new slots but loses nothing. Backpressure on ``acl_req_ready``
stops fragments once the policy request buffer is full.

Resets
------

Each domain has its own reset. The block needs its clocks running during a reset: assertion and release are both taken
through a three-stage synchronizer, so the synchronized reset follows its port by three clock edges. The registers it
clears take it on the next edge, so every output of the domain is defined from the fourth clock edge after the port
falls, and the domain leaves reset within four edges of the port rising. ``core_rst_n`` and ``ctrl_rst_n`` must each
stay low for at least four edges of their clock, so that the reset has acted before the port rises.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``core_rst_n``
     - Clears the pipeline, policy buffer, hold queue, drain queue, output FIFOs, walker, counters and BIST engine. On
       release, the hash secret copy is loaded from the registers, and all 512 contexts are swept to free over 512 cycles,
       each generation advanced by one. A ``HASH_SECRET`` write answered before ``core_rst_n`` rises is in the copy, and
       one taken after the rise may not be. ``frag_ready`` and ``acl_vd_ready`` stay low and no core output is valid
       until the sweep ends (see Throughput and latency for the exact cycle). Fragments held or on their way out are
       lost, and their handles are not returned. The ACL engine must have answered or flushed every earlier request
       before the sweep ends.
   * - ``ctrl_rst_n``
     - Returns the registers to their reset values. Traffic goes on. The hash secret copy in use does not change.
   * - ``trst_n``
     - Returns the TAP to Test-Logic-Reset, clears ``MBIST_CTRL`` and so aborts a running BIST.

An access in progress when ``core_rst_n`` or ``ctrl_rst_n`` falls, or taken on one of the four edges up to and including
the one on which the reset acts, may be lost. A fragment's handle is then not returned, and an AXI access gets no
response, so the AXI master must have no access outstanding during a ctrl reset, or be reset with ``ctrl_rst_n``. After
that edge the domain's ports accept nothing until it leaves reset. The first access after any reset ends is served
normally.

Registers
---------

The AXI4-Lite slave has a 12-bit byte address and 32-bit registers on word addresses. It takes a write when address and
data are both valid, and answers every access with OKAY, or SLVERR for an unmapped address or a write to a read-only
register (which then has no effect). Address bits 1:0 are ignored. ``axi_wstrb`` selects the bytes written. One write
and one read can be served at the same time.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5652_0100
     - block identifier and version
   * - 0x004
     - ``STATUS``
     - RO
     -
     - bit 0 fragment port open (the core-reset sweep has ended, and no BIST run has been requested since), bit 1 BIST
       running, bit 2 BIST done, bits 25:16 unallocated hold pool entries
   * - 0x008
     - ``AGE_CTRL``
     - RW
     - 0x0000_0810
     - bits 4:0 ``EPOCH_SHIFT`` (12 to 24; lower values act as 12, higher as 24), bits 12:8 ``AGE_LIMIT`` (2 to 31; lower
       values act as 2). Both read back as written, and the limits apply only to their use. Other bits read as 0 and
       ignore writes
   * - 0x00C
     - ``HOLD_RESERVE``
     - RW
     - 0x0000_0040
     - bits 9:0 reserve of hold pool entries in each bank (values below 2 act as 2), reads back as written. Other bits
       read as 0 and ignore writes
   * - 0x010 to 0x034
     - ``HASH_SECRET0`` to ``HASH_SECRET9``
     - RW
     - see below
     - hash secret, bits 31:0 in ``HASH_SECRET0``. Takes effect at the next core reset
   * - 0x040
     - ``CNT_FRAGMENTS``
     - RO
     - 0
     - fragments accepted
   * - 0x044
     - ``CNT_REQUESTS``
     - RO
     - 0
     - policy requests sent
   * - 0x048
     - ``CNT_VERDICTS``
     - RO
     - 0
     - verdicts applied
   * - 0x04C
     - ``CNT_DISCARDS``
     - RO
     - 0
     - verdicts discarded
   * - 0x050
     - ``CNT_DROPS``
     - RO
     - 0
     - datagrams dropped by a drop check
   * - 0x054
     - ``CNT_EVICTIONS``
     - RO
     - 0
     - contexts evicted by age
   * - 0x058
     - ``CNT_NO_CONTEXT``
     - RO
     - 0
     - fragments freed because both ways were live

Counters are 32 bits, wrap, and are cleared by a core reset only. The secret resets to the 40-byte sequence
6d 5a 56 da 25 5b 0e c2 41 67 25 3d 43 a3 8f b0 d0 ca 2b cb ae 7b 30 b4 77 cb 2d a3 80 30 f2 0c 6a 42 b7 3b be ac 01 fa,
its first byte in bits 7:0 of ``HASH_SECRET0``.

Hash
----

The set is a Toeplitz hash of the 297-bit vector ``k = {ipv6, key}`` (``k[295:0]`` is the key, ``k[296]`` the ``ipv6``
bit) with the 320-bit secret ``S`` (``S[31:0]`` from ``HASH_SECRET0``). Bit ``j`` of the set, for ``j`` from 0 to 7, is
the XOR over all ``i`` of ``k[i] AND S[i + j]``. With an all-zero secret every datagram maps to set 0.

Memory BIST and the TAP
-----------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures 0101 and resets to ``IDCODE``. The block has
no boundary-scan register, so every code not listed selects ``BYPASS``.

=========== =============== ======= ==========================================================
code        instruction     length  data register
=========== =============== ======= ==========================================================
0001        ``IDCODE``      32      0x1565_2001
1000        ``MBIST_CTRL``  11      bits 9:0 macro mask, bit 10 ``START``. Captures its current value
1001        ``MBIST_STAT``  12      bits 9:0 fail, bit 10 done, bit 11 running. Capture only. The bits shifted in
                                    pass through to ``tdo`` and are not stored
1111        ``BYPASS``      1
=========== =============== ======= ==========================================================

Macro numbering for the mask and fail bits:

===== ============== ===== ==============
bit   macro          bit   macro
===== ============== ===== ==============
0     ``u_key_hi_0`` 5     ``u_state_1``
1     ``u_key_hi_1`` 6     ``u_bitmap_0``
2     ``u_key_lo_0`` 7     ``u_bitmap_1``
3     ``u_key_lo_1`` 8     ``u_hold_0``
4     ``u_state_0``  9     ``u_hold_1``
===== ============== ===== ==============

``MBIST_CTRL`` resets to mask 0x3FF with ``START`` 0. A rise of ``START`` requests a run on the masked macros. The core
closes ``frag_ready`` at once. While the fragment port's register holds a fragment, or may still take one, it keeps
``acl_vd_ready`` and the age walk open, because a fragment waiting there for a hold entry can only get one from a
verdict or an eviction. It then closes ``acl_vd_ready``, finishes the verdicts it has taken and the evictions that the
walker has queued, and waits until the pipeline, drain queue, policy buffer and output FIFOs are empty and both ready
outputs are low. Every fragment and verdict that was taken is therefore processed before the run starts. The core then
runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) on every masked macro at once, at core speed.
With an empty mask the run takes its usual length, tests no macro and ends with done and no fail bit. From the start of
the run until the next core reset, ``acl_vd_ready`` is high and every verdict is discarded and counted in
``CNT_DISCARDS``, because the run overwrites the generations that would reject it. A fall of ``START`` before the run
has begun withdraws the request, and the inputs stay closed until the next core reset.

A fail bit is set by any read that differs from the expected word. Done is set at the end and stays until the next rise
of ``START`` or a core reset. A fall of ``START``, or a TAP reset, aborts a run in progress and clears running and done.
After the run has ended, either one leaves done and the fail bits as they are. After a run, complete or aborted,
``frag_ready`` stays low until the next core reset, and the memory contents are lost.

Done and running reach the TAP through two-flop synchronizers. The TAP samples the fail bits at the first ``tck`` edge
with its synchronized done high, and shows done and those bits only after the synchronized done has stayed high for
three more edges, which proves that the core still had done one edge after the sample. Done therefore appears in
``MBIST_STAT`` at the sixth ``tck`` edge after it rises in the core, or at the seventh when the first flop of the
synchronizer misses it. On the edge where the synchronized done is low, the TAP clears done and the fail bits. Every
capture of ``MBIST_STAT`` shows a state that the core had (done with the fail bits of the run, or not done with no fail
bit), also when a core reset or a new rise of ``START`` comes close after done.

Test
----

``test_mode`` high takes each reset port into the last stage of its synchronizer, so the reset acts one clock edge after
the port, and ``scan_en`` high shifts every
scan chain. Both are 0 in functional use.
