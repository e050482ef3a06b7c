Design review
=============

The plan was reviewed before any design work by working concrete cases through it, and fixed for every fault that a case
could show. A second review of the fixed plan found six more cases, now settled in the interface specification. The
third table keeps the weaknesses found during implementation, by reasoning about the RTL and in the bench runs. The last
table is the review of the release 1.1 plan (the walker slot), held in the same way before its design work, with one
further row (E7) found when the walker slot's RTL was first run. Rows E5, E6 and E9 concern the ECO that built release
1.1, and the checks that cover them run at commit f92016d. The review of the release 1.2 plan (the compact derivative)
follows it. A row is covered when its named run passes, and the status of each run is in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A datagram is dropped for an interior re-cover while its request waits. Its permit then comes back with a matching
       generation, drains a list already freed to egress and forwards later fragments. A duplicate verdict, a
       ninth-fragment drop and a verdict after a core reset do the same.
     - serious
     - A verdict acts only on a context in the state and generation that it was sent for, and every other verdict is
       discarded and counted. The core-reset sweep advances every generation.
     - ``+test=verdicts``, ``make model``
   * - R2
     - The grant checks what is free now but not what the two slots in flight take at W. A second first fragment
       overflows a nearly full policy queue, a new list finds both free hold entries in one bank, or ``egr_ready`` falls
       and W has nowhere to put a descriptor.
     - serious
     - The scheduler reserves at grant everything W may need and gets back what W does not use. Output FIFOs hold one
       entry for each slot in flight.
     - ``+test=backpressure``, ``+test=pool``, ``make model``
   * - R3
     - Verdicts for three datagrams with eight held fragments each come in consecutive slots. One drain engine holds one
       head, so two lists and their handles leak.
     - serious
     - Drains are jobs in a queue reserved at grant, each carrying what its drain needs.
     - ``+test=backpressure``
   * - R4
     - A ctrl reset or a secret write during traffic changes the hash. The next fragment of a held datagram lands in
       another set, opens a second context and escapes the overlap check.
     - serious
     - The hash uses a core-domain copy of the secret, loaded only at the end of a core reset.
     - ``+test=secret``
   * - R5
     - BIST starts while a deny drain is half done, and the drain sends March data as handles. After a TAP reset aborts
       BIST, the inputs reopen with a stale free map and every fragment stalls.
     - serious
     - BIST starts only once the core side is quiet, and the inputs stay closed until the next core reset, also after an
       abort.
     - ``+test=bist_traffic``
   * - R6
     - Datagrams sent last fragment first fill the whole hold pool. Every first fragment is then refused, so no request
       or verdict can ever free it.
     - serious
     - A reserve of hold entries in each bank that only first fragments and datagrams with a request outstanding may
       use.
     - ``+test=pool``, ``make model``
   * - R7
     - A held 41-byte last fragment drains as 40 bytes, because the hold word keeps 8-byte units and the remainder was
       only in the context, already reused.
     - serious
     - The drain job carries the total length, and a last fragment leaves with the total less its start.
     - ``+test=coverage_rules``
   * - R8
     - With one feed point per bump on the checkerboard, the static drop is estimated at about 5%, and with pad-sized
       feeds about 2.5%, both above the limit at the simulated power.
     - serious
     - Feed points on the M9 straps under each pad, and M8 and M9 sized by an early drop run before the outline freezes.
     - early grid drop run (floorplan stage), sign-off IR drop
   * - R9
     - In shift, ctrl_clk was still defined as core_clk divided by two. The ctrl_clk flops of a mixed chain would shift on
       every second scan edge, and the chain would lose every second bit.
     - serious
     - In shift the clock generator drives the scan clock on both ports, the shift constraints define ctrl_clk as its own
       clock, and the integration notes require it.
     - scan shift simulation of the final netlist, sign-off timing in shift mode
   * - R10
     - A datagram of exactly 16 KB has a total of 2,048 units, which an 11-bit field stores as 0, so its first fragment
       is taken as an overrun.
     - moderate
     - Received is kept in 12 bits of 8-byte units and the total in 15 bits of bytes, with an 8-bit action index to fit
       the state word.
     - ``+test=coverage_rules``
   * - R11
     - The compute-stage budget left out the clock-to-output of an RVT scan flop at SS and the wire between the key and
       state channels.
     - moderate
     - Budget restated in the specification, section Sizes and margins. Hit and age are decided per way in its channel,
       and the forwarding select comes from a register.
     - placed timing at SS of the trial run

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A fragment that overruns the final total is accepted when it arrives before the last fragment, because the total
       is still unknown.
     - serious
     - The highest end seen is kept in the key low word. A last fragment that ends below it, or that differs from a total
       already known, drops the datagram.
     - ``+test=coverage_rules``
   * - S2
     - The skew between the ``core_clk`` and ``ctrl_clk`` ports was neither limited nor timed, although their paths are
       timed as synchronous.
     - serious
     - The integration notes give a maximum port skew, and the sign-off constraints time the crossings with the ctrl_clk
       source latency early and late by that amount.
     - sign-off timing in every mode, with the ctrl_clk source latency early and late by 10 ps
   * - S3
     - A reset port asserted asynchronously reaches synchronous-reset flops at any time and can fail their timing.
     - serious
     - The reset synchronizers take assertion as well as release on a clock edge, and their output is timed to every
       flop.
     - ``+test=resets``
   * - S4
     - The 4-bit generation wraps while a verdict is outstanding for a dropped datagram whose context was freed and reused,
       and the late verdict matches a new datagram.
     - serious
     - A dropped context with a request outstanding stays allocated in deny until its verdict returns, and does not
       age out.
     - ``+test=verdicts``
   * - S5
     - BIST erases the generations, so a verdict for a request sent before BIST can match a context allocated after the
       core reset that follows it.
     - serious
     - Verdicts are accepted and discarded once BIST runs, and the integration notes require the ACL engine to answer or
       flush before the core reset that reopens the inputs.
     - ``+test=bist_traffic``
   * - S6
     - A duplicate small fragment adds to the received count and completes a datagram early.
     - moderate
     - A context is freed only when the count reaches the total and the bitmap covers every granule below it, and the
       count saturates. The remaining ambiguity within one granule is documented in the interface specification.
     - ``+test=coverage_rules``

.. list-table:: Found during implementation
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - The age walker reads a way's state only on edges that no slot uses for that way. Allocation takes the first free
       way, so under full load every slot can write way 0, and the walk of way 0 stalls. The 1,024-cycle visit bound is
       then not kept. A monitor on the walker's reads found no read of way 0 for 7,998 cycles of the minimum-fragment
       workload, and revisits of up to 620 cycles in random traffic. Stale ways are still evicted in place by fragment
       slots of their set.
     - moderate
     - Fixed in two steps. First, allocation prefers way 0 in even sets and way 1 in odd sets, so slot writes spread over
       both state macros: the largest gap fell from 8,126 to 1,312 cycles, still over the bound, because every slot
       writes one way on one of its two edges, so at full load each walk gets one edge in four and a round of 256 reads
       averages 1,024 cycles. Second, each way keeps a candidate map of one bit per pair of sets, and the walk passes a
       pair with no context that can age in one cycle without a read (specification, section Aging). The largest gap
       in the minimum-fragment workload fell to 195 cycles. What remains is row I5.
     - ``make visit-bound`` (white-box bench build): passes on ``+test=workload``, ``random``, ``latency``, ``resets``
       and ``bist_all``; a passed set counts only when the macro model's word there cannot age (fault ``walk_pass``)
   * - I2
     - With ``POLICY_DEPTH`` at 2, back-to-back first fragments lose every third slot even while the ACL engine is ready,
       because the ports are registered and the entry is reserved at the grant. Depth 2 was expected to stall only under
       backpressure.
     - moderate
     - None in the RTL. Depths 3 to 5 run at full rate, so depth 2 is not used, and the planned depth stays at 4.
     - simulation of back-to-back first fragments at depths 2 to 5 (3.0, 2.0, 2.0 and 2.0 cycles a slot). The bench
       runs depth 4
   * - I3
     - The deny drain took the last freed-handle entry in an even cycle and blocked the next fragment grant. The workload
       ran at 2.082 cycles a slot.
     - serious
     - The drain never takes the last entry of either output queue, and the freed-handle queue holds five, like the
       egress queue. The workload runs at 2.000.
     - ``+test=workload``
   * - I4
     - Four mutants survive, because no port shows them. One writes the key low word of a dropped datagram, whose
       highest end is never used again in deny. One queues a drain job for an empty list. One reloads a handle register
       with the value it already holds. One changes a BIST element register outside the March state.
     - minor
     - Listed, not removed. The testbench notes give the reasoning for each.
     - mutant run of the sign-off bench
   * - I5
     - The candidate map spares only the reads of pairs with no context that can age. Under full load with most
       contexts able to age, as in a flood of datagrams that never send a first fragment, every pair stays marked and
       each walk is again limited to one edge in four. The white-box run ``+test=flood`` fills all 512 contexts with
       such datagrams and then sends fragments of the dropped ones back to back. Its largest gap is 1,158 cycles in
       way 0 and 1,096 in way 1, with 968 and 528 gaps over the 1,024-cycle bound in 9,877 cycles (run flood1). A
       cycle model of the walk (``model/walk_model.py``, 100,000 cycles, seeds 1 to 3) agrees: it keeps the bound with
       up to 128 such contexts in each way and gives 1,188 cycles with all 256. The gap stays within a third of the
       shortest epoch (4,096 cycles), so the 5-bit age cannot wrap unseen, and fragment slots still reclaim stale ways
       of their own set in place.

       Worse, a stream of fragments of one datagram writes the way that holds it in every slot, so that way's walk
       gets no free edge at all and stops at its next marked pair for as long as the stream lasts. The white-box run
       ``+test=hammer`` sends 3,000 copies of one 8-byte fragment of a datagram in way 0 while 16 contexts that can age
       sit in other sets of way 0. The walk of way 0 makes 88 reads in 6,495 cycles and its largest gap is 6,192
       cycles, while way 1 keeps 195 (run flood2). The stream's length is the attacker's choice. Past 32 epochs the
       5-bit age of an unvisited context wraps, so its eviction by the walk is put off by up to another 32 epochs,
       though a fragment slot of its set still evicts it in place whenever it finds it stale.
     - moderate
     - Fixed in release 1.1 by the walker slot (rows E1 to E8), except for a table that goes stale at one epoch tick,
       which misses the bound by two cycles (row E8). Release 1.0 keeps the miss.
     - ``make visit-bound`` (white-box bench build): ``+test=flood``, ``hammer``, ``flood_hammer``, ``pause_stream``
       and ``stale_hammer`` keep the bound (run visit2). Release 1.0 fails on the bound in both runs (runs flood1 and
       flood2)

.. list-table:: Release 1.1
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The odd edge inside a withheld slot carries the write-back of the slot before, which lands in the next slot.
       Under a stream the walk's read and the stream's write would meet on one edge of a single-port macro, and one of
       them would be lost.
     - serious
     - The walk reads on the withheld slot's even edge and on the odd edge three cycles later, where the withheld slot's
       own write-back would have landed. Both go through the unchanged walk arbitration, which never grants an edge
       with a state write.
     - ``+test=hammer`` and ``+test=flood_hammer`` in the sign-off bench, whose scoreboard checks every fragment, state
       and verdict at the ports. Gate simulation of the ECO netlist in sign-off's ``gatesim``. The macro models do
       not flag two accesses on one edge, so a lost access shows only through the scoreboard
   * - E2
     - Withheld slots cost fragment rate under every attack load: about 21 of 450 slots under a flood alone (2.1 cycles
       a fragment) and about 128 of 450 under a stream on a way full of candidates (2.8). The requirements charge a
       slot only to verdicts and evicted contexts.
     - serious
     - The bound stays at 1,024 cycles. The minimum-fragment workload keeps 2.0 cycles a slot with no slot withheld,
       and the rate under each attack load is measured and stated as the cost of aging under that load. Giving a
       stream's redundant read of its own set to the walk would cost no slot, but it changes the stage R address path
       of every lookup macro and is left out of the ECO.
     - rate figures of the five attack runs (specification, section Throughput), and the withheld count and
       ``slot_cycles`` of ``+test=workload``
   * - E3
     - A deadline for the pair at the walk pointer lets the walk run a round ahead during a pause. Under a stream that
       follows, every pair falls due in turn, and about 128 slots are withheld back to back. A known-verdict fragment
       then waits about 260 cycles, and the verdict port is held for 256.
     - moderate
     - A pace pointer per way steps one pair every 7 cycles. The walk may run at most two pairs ahead of it and asks
       for a slot only when it has fallen behind (eight pairs, row E7), so withheld slots come spread out. It costs
       about 30 flops (21 as built).
     - ``+test=pause_stream``: longest run of withheld slots and known-verdict wait
   * - E4
     - The request outranks evictions, while the walker stops when its eviction queue is full. After a flood every
       context goes stale at one epoch tick, the queue fills, the walk stays behind and the request never falls, so no
       slot is granted again until a core reset.
     - serious
     - No request is made while the eviction queue has no room, and, from row E8, while any eviction is queued. The
       slot pipeline's Murphi model gains the request and the withheld slot and checks for deadlock.
     - ``make model`` (slot pipeline model with the request and the withheld slot), ``+test=stale_tick`` in the
       sign-off bench, which must evict every context and forward the stream
   * - E5
     - Withholding written into the scheduler changes the next state of every register that acts on a grant. Copying
       those cones into the routed block re-places logic along the grant path, and the new leaf and repair buffers are
       neither replaced cells nor added flops, so the frozen check's except list as first written could not pass.
     - moderate
     - The request joins the existing hold beside ``bist_block``, so the edit is the pace logic and one gate.
       Equivalence proves the edited netlist against the walker slot's RTL. The except list names the new cells,
       their clock and repair buffers and any resized or moved cell, each with its reason.
     - sign-off run of the ECO configuration (checks ``frozen``, ``equiv``, ``rtl``)
   * - E6
     - A few hundred new flops stitched in placement order would land on the one or two chains that pass the walker and
       break the 2% length limit, and restitching the block would rewire every scan net.
     - moderate
     - About 30 flops, added to the nearest chains, with flops moved between chains at their seams where needed. The
       changed scan nets and chain lengths are listed in the integration notes and the scan description.
     - ``make targets`` on the ECO database (chain lengths), scan shift simulation of the ECO netlist
   * - E7
     - With the plan's threshold of two pairs behind, the minimum-fragment workload withheld about 21 slots and ran at
       2.010 cycles a slot against 2.0. A walk that needs reads can wait more than 28 cycles for a free edge while one
       way is written in many slots in a row. Without any request the lag reached 3 pairs in the workload and 5 in the
       random test.
     - moderate
     - A threshold of eight pairs, which keeps the bound: 7 x (131 + 9) = 980 cycles, against 1,024 (interface
       specification, section Aging).
     - withheld count of the white-box ``+test=workload`` run (``make visit-bound``)
   * - E8
     - When a flood goes stale at one epoch tick under a stream, 510 contexts need an eviction slot each. With the
       request dropped only while the queue had no room, the walk still withheld about one slot in four during the
       evictions, and the largest visit gaps were 1,252 and 1,292 cycles, with a known-verdict fragment held for
       1,296 cycles.
     - moderate
     - No request is made while an eviction is queued, so the evictions take those slots. The gaps fell to 1,025 and
       1,026 cycles and the wait to 1,032 (run visit2). That is the floor of one eviction slot a context (510 slots,
       1,020 cycles), so the bound stays missed by two cycles in this case. No age can wrap, because every context
       that the walk has not reached is already stale. The same load built from other seeds of the case generator
       (1 to 12, scratch cases, bench only) gives 1,026 to 1,029. A third attempt let one walk read take the last of
       the four queue entries (``room[0] = load <= 3``, ``room[1] = load <= 2 || load == 3 && !(want[0] &&
       !state_we[0])``), so that the walk keeps one eviction in reserve across the two reads that find nothing to
       evict. It gave 1,022 on the committed case and 1,022 to 1,025 over seeds 1 to 12, still over the bound on two
       of them, and it rewires the released walk request logic, so it is not in the ECO. The rest of the miss is the
       head and tail of the storm, 2 to 4 and 0 to 3 cycles with the phase of the tick. A room rule that
       over-committed the eviction queue once passed the bench, and only the two-key Murphi model caught it. The
       white-box bench now checks the queue against a reference queue in every load (``tb/evict_queue_check.sv``,
       run queue1), and fails on such a rule (``make queue-fault``, run queuefault1).
       Listed as open after three attempts.
     - ``make visit-storm`` (white-box ``+test=stale_tick``, fails on the bound)
   * - E9
     - The ECO's route gave the abstract obstructions that release 1.0 did not have (about 290 um2 on M2 to M7 in run
       ws2), because the router laid the rerouted nets anywhere and also rerouted released nets that stood in its way
       (64 in ws2, the core_clk trunk and a tck leaf among them). The 21 new flops take their scan enable from the
       released buffer ``place11894`` (BUFx3), whose net grows from 30 loads on 48.8 um to 51 on about 100 um. On the
       database of run ws3 their scan-enable pins have 310.3 ps of slew at SS against the limit of 320 (STA on the
       SPEF of run handoff3), and after the route of run ws4 339.7 ps.
     - moderate
     - Keep-outs outside release 1.0's obstructions in the route (run ws3: 0.001 um2 left outside, on M3); the
       released wiring held fixed during the route, with keep-outs that abut the obstructions (run ws4: none outside,
       no released net rerouted); and a scan-enable buffer of the new flops' own (``walker_slot_scan_enable_buffer``,
       BUFx4f, fed from ``net11890``), so that the released buffer gains one load, not 21. Both are the default since
       run ws5: nothing outside, v1.0's obstructions kept, only the 314 nets that the route was given rewired, no
       slew violation (sign-off run wsign4). Closed.
     - ``make handoff-walker-slot`` (``keep.log``, ``lef_keep_obstructions.py``, the abstract comparison; run
       handoff5), ``make walker-slot-wiring`` (run ws5), the electrical check of sign-off (run wsign4)

Release 1.2, the compact derivative
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - With release 1.0's channel widths the lookup row is 193.7 um wide in a 206.2 um core, so the south pins get one
       region of 10.5 um. The 155 south pins need 18.3 um at one pin every second M5 track between the straps, and pin
       placement fails.
     - serious
     - Each channel is sized from the cells that release 1.1 places in it, at 55% of its rows (key 19.0, state 13.9,
       coverage 11.9, hold 14.7 um), which leaves the south pins 21.7 um. The floorplan script stops when an edge's
       region is shorter than its pins need.
     - the floorplan of run compact1; ``make compact-floorplan-fault`` (stops at 10.47 um for 18.34 um), and the pin
       check of ``make compact-flow-ci`` in CI
   * - C2
     - The floorplan check of CI and the utilization script of ``make targets`` hard-code release 1.0's die and core, a
       start of 52% and a placed ceiling of 65%, so both fail on the derivative, which places at about 68%.
     - serious
     - One parameter set per layout (``flow/variants.toml``) gives the outline, the start utilization, the placed
       ceiling with its reason (70% for the derivative) and the floorplan's channels. The flow's settings, the
       floorplan script and both checks read it.
     - ``make compact-flow-ci`` in CI; ``make targets`` in ``make signoff-compact``
   * - C3
     - Budget figures of the plan were off: 13,500 um\ :sup:`2` of rows outside the halos, not 15,300, 12 bump sites
       against 15, and routing demand up by about a tenth while cell density in the logic area rises by half.
     - moderate
     - The specification derives them again from the derivative's own synthesis (section Compact derivative).
     - the specification; run compact1
   * - C4
     - A hold pair centred in the 54 um strip leaves 5.9 um above and below it, and the flops of ``hold_queue`` and
       ``egress_arb`` alone fill 44% of the east region. The coverage channel's mouth lies under the pair.
     - moderate
     - The pair stands against the north edge, so that the strip over the row keeps full rows across the whole width
       and the region west of the pair keeps its full height. The specification states where each unit sits.
     - density map and global route congestion of run compact1
   * - C5
     - The early grid run was fixed at 50 mW while the heavier workload measures 66.3 mW, and the integration notes gave
       the block's drop share from release 1.0's 15 bumps.
     - moderate
     - The early run takes its power from the parameter set (66.3 mW for the derivative) on the derivative's 12 bumps,
       and the integration notes restate the drop share.
     - ``make compact-ir-early`` (run cir1: 1.47% VDD, 1.07% VSS); the ``ir`` check of sign-off
