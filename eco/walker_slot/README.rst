Walker slot
===========

These patches, with ``flow/walker_slot*.mk`` and the ``walker_slot`` scripts of ``flow/``, built release 1.1 as a
functional ECO on release 1.0's routed database. They run at commit f92016d, release 1.1's build, where ``rtl/`` and
``tb/`` are release 1.0's. From commit f0ffc66 on, ``rtl/`` and ``tb/`` contain both patches, so they no longer apply,
and neither the build nor CI uses anything here. The text below describes the patches as they were applied.

Testbench
---------

The patched copy of the testbench (``tb.patch``) keeps every check of release 1.0 and adds the attack
loads that the walker slot is built for. Their step files come from ``model/gen_cases.py`` like all the
others, and the bench judges them against the reference model at the ports. The patch adds three
things that every build has:

* A run can chain tests (``+test=latency,flood``). Every domain is reset between two tests and the
  bench forgets what it learned, so each test starts as from power-up. The sign-off bench takes the
  attack loads this way without going past its twelve runs.
* A step (opcode 0x15) waits until a given cycle after the last core reset ends. The epoch counter
  counts from there, so a test can place its traffic against the epoch ticks. A test that is already
  past that cycle fails.
* Each attack run prints two figures from the ports, described below.

``tb/run_bench.sh`` in the copy takes the ECO's design file in ``BENCH_DESIGN`` and then runs from the
project's root, where the step files are.

Attack loads
~~~~~~~~~~~~

In the four new loads one permitted datagram sends copies of one 8-byte fragment at offset 128 bytes
back to back. Every copy is forwarded at once and writes the state word of way 0 of an even set, so the
walk of way 0 gets its edges only from withheld slots. In ``flood_hammer``, ``pause_stream`` and
``stale_tick`` the table is filled as in ``flood``: one fragment at offset 128 bytes for a new datagram
in every free way, none of which sends its first fragment. The first 193 hold their fragment and the
reserve drops the rest to deny, so every context can age.

================ ================================================================================
run              what it does
================ ================================================================================
``flood``        release 1.0's run: all 512 contexts can age, then 3,600 fragments of the dropped
                 datagrams in random ways
``hammer``       release 1.0's run: 16 contexts that can age in each way, then 3,000 copies of one
                 fragment of a deny datagram in way 0
``flood_hammer`` the table filled around the stream's context, and 1,500 copies of the stream right
                 behind the last flood fragment
``pause_stream`` the same table, an idle pause of 1,800 cycles (two pace rounds) in which both walks
                 run free, then 1,500 copies of the stream (design review E3)
``stale_tick``   ``AGE_CTRL`` at 4,096-cycle epochs and an age limit of 2. The table is filled in
                 epoch 0 except the stream's set, the stream's context is allocated in epoch 1, and
                 800 copies run across the tick into epoch 2, at which all 510 flood contexts go
                 stale together and the eviction queue fills (design review E4). Every flood context
                 must be evicted, with the exact count in ``CNT_EVICTIONS``
``stale_hammer`` the same epochs with 24 contexts in way 0 that go stale at the tick into epoch 2
                 while 1,400 copies of the stream run. ``CNT_EVICTIONS`` is read during the stream at
                 1,136 cycles after the tick and must show all 24. That is the visit bound of 1,024
                 cycles, one eviction slot (2 cycles) for each context and 64 cycles for the
                 pipeline and the read
================ ================================================================================

The attack runs take 7,400 to 11,200 core cycles and 0.1 to 0.2 s each. ``stale_hammer`` is the one check
of the walker slot that the ports can see. Without the request (``walk_slot_req`` tied low), or on the
release 1.0 RTL, ``CNT_EVICTIONS`` reads 0 of 24 at that point, because the walk of way 0 is still
stuck behind the stream.

Figures
~~~~~~~

================================ =======================================================================
figure                           meaning
================================ =======================================================================
``<run>_frag_cycles``            cycles per accepted fragment over the loaded window. A fragment counts
                                 when ``frag_valid`` was high in every cycle since the previous
                                 acceptance, and adds the cycles between the two, so idle gaps and
                                 barriers are left out
``<run>_wait_cycles``            longest wait of a fragment whose verdict was known at its acceptance,
                                 from the accepting cycle to the first cycle of ``egr_valid`` (or
                                 ``free_valid``) that carries it. Such a fragment is one that the model
                                 lets out at the step that sent it, in every placement of the verdicts
================================ =======================================================================

In the new loads these fragments are the copies of the stream and leave on ``egr_*``. In ``flood`` and
``hammer`` every one of them belongs to a deny context and leaves on ``free_*``.

White-box checks
~~~~~~~~~~~~~~~~

The white-box build (``+define+BENCH_WHITEBOX``) keeps the visit bound of release 1.0 and adds a
monitor of withheld slots. A slot is withheld when the scheduler's ``hold`` is high in a grant cycle
(``phase`` and ``loaded``) while no BIST has started. The monitor counts those, the longest run of
consecutive withheld slots and the peak fill of the eviction queue, and prints them on a line
``walker slots:`` after the two visit lines. In the run that measures the slot rate (``workload``) a
single withheld slot is a bench error, because the minimum-fragment workload must lose no slot.

Both checks read inside the block, so sign-off's bench, which must stay at the ports and also runs on
the netlists, has neither of them. They run in ``make walker-slot-visit``.

Results
~~~~~~~

``make walker-slot-visit`` and ``make walker-slot-storm`` (``stale_tick``) on the patched RTL of 275e34d, run
visit2. The gap is the largest gap between two visits of one
context, in cycles. Withheld counts the withheld slots against the grant cycles of the run.

================ =========== ======= ============ ============ ================ =======
run              rate        wait    gap way 0    gap way 1    withheld         longest
================ =========== ======= ============ ============ ================ =======
``workload``     1.999 [1]_          192          195          0 of 4,321       0
``random``                           144          183          0 of 6,383       0
``latency``                  6 [2]_  160          142          0 of 726         0
``resets``                           130          129          0 of 2,495       0
``bist_all``                         129          129          0 of 5,289       0
``flood``        2.098       8       952          944          210 of 5,407     1
``hammer``       2.126       8       751          192          193 of 3,699     1
``flood_hammer`` 2.546       8       954          834          600 of 3,700     1
``pause_stream`` 2.538       8       948          810          591 of 4,601     1
``stale_tick``   3.188       1,032   **1,025**    **1,026**    266 of 5,556     1
``stale_hammer`` 2.176       10      889          129          100 of 5,189     1
================ =========== ======= ============ ============ ================ =======

.. [1] ``slot_cycles``, which also counts verdict and eviction slots, against the limit of 2.0.
.. [2] ``latency_cycles``, against the limit of 8 cycles without contention.

The longest run of withheld slots is one slot in every load, including the pause of E3, so the wait of
a known-verdict fragment stays at 8 cycles there. The eviction queue peaks at 3 entries in
``stale_tick`` and at 1 or 0 elsewhere. For comparison, the release 1.0 RTL under the same bench (with
the probe of ``hold`` pointed at ``bist_block``) gives gaps of 1,158 and 1,096 cycles (``flood``), 6,192 (``hammer``, way 0), 3,823 (``flood_hammer``, way 0),
3,400 (``pause_stream``, way 0) and 2,619 (``stale_tick``, way 0), with rates of 2.000 and waits of 6
cycles, and 2.780 and 732 cycles in ``stale_tick``.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each new check was run once on an input that must fail it. The changed RTL was made in a scratch copy.

=================================== ==================================================== ==================================
check                               bad input                                            result
=================================== ==================================================== ==================================
visit bound                         ``walk_slot_req`` tied low, ``hammer``               way 0 gap 6,192 cycles, fails
visit bound                         release 1.0 RTL, the six attack loads                every run fails
no withheld slot in ``workload``    request at two pairs behind (``BEHIND`` 7'd126)      21 withheld, ``slot_cycles``
                                                                                         2.010, fails
evictions during ``stale_hammer``   ``walk_slot_req`` tied low, or release 1.0 RTL       ``CNT_EVICTIONS`` 0 of 24, fails
attack figures                      ``flood`` with the steps of ``bist_stuck``           no rate and no wait, fails
wait until a cycle                  ``stale_tick`` with its first wait at cycle 600      already past, fails
=================================== ==================================================== ==================================

``tb/run_bench.sh --faults`` in the copy (with ``BENCH_DESIGN``) still catches all 21 faults of release
1.0.

Sign-off bench
~~~~~~~~~~~~~~

The ECO's design file runs the twelve runs of release 1.0, with ``test=latency`` going on to the six
attack loads in one run (``+test=latency,flood,hammer,flood_hammer,pause_stream,stale_tick,stale_hammer``).
Their twelve figures become ``bench_<run>_frag_cycles`` and ``bench_<run>_wait_cycles``, and the
configuration records each with a goal that has no bound, since the specification states them rather
than bounds them. ``make walker-slot-bench`` passes. The twelve runs take 2.1 to 2.5 s of processor time
together, 0.6 s of it in the chained run.

``make walker-slot-mutants`` runs coverage and mutants on the patched RTL. Coverage is 917 of 917
lines and 498 of 498 branches, with the exclusion of release 1.0. The mutant check catches 28 of 30
over all modules and 19 of 20 in control logic. The draw has five mutants in the changed modules
(``age_walker``, ``slot_sched``, ``vru``), and all are caught. One of them, ``slot_wait != 3'd0``
inverted in the spacing counter, stops every request after reset. It survived until ``stale_hammer``
was added, because no other check at the ports depends on the request. The three survivors are in
``ctx_pipe`` and are the ones listed for release 1.0 in the testbench's own notes (the key-low write on
a dropped datagram, a drain job for an empty list, the load condition of the handle register).

We also drew twice more (``--seed 2`` and ``--seed 3``, 29 and 26 of 30, 17 and 18 of 20) to see more
of the changed modules. Of the 14 mutants that these draws put there, ten were caught, among them
every one in ``slot_sched``, ``vru`` and the pace logic. Four in the release 1.0 part of
``age_walker`` survived, and we found no port check that catches them reliably:

* The pair compare of one candidate bit inverted (``marked_pair[w] == 7'(i)``), so that bit is set
  by a write to any other pair and not by a write to its own. The pair is missed only until a state
  write elsewhere sets it, so a stale context there is evicted about one walk round late.
* One pair's candidate bit inverted on every update, so it toggles while nothing writes the pair. The
  walk then passes the pair on about every second arrival, which again delays an eviction by a round.
  The white-box check of passes (``walk_pass``) flags such a pass of a context that can age, as it
  did on a copy whose bit for one pair was never set.
* Bit 2 of the set in one entry of the eviction queue held at 1. The eviction slot checks the age of
  the context it names again, so it leaves the wrong one alone, and the walk posts the stale one again
  on its next round. In ``stale_tick`` the wrong set is stale too and is evicted in its place.
* A post of way 0 counted in flight all the time, which keeps one read fewer in flight. It slows the
  walk only while the queue is busy, in an eviction storm, and no port shows more than a later
  eviction.

Misses
~~~~~~

``stale_tick`` misses the visit bound by two cycles, so it runs in ``make walker-slot-storm`` and not among
the own checks, and it is listed in ``signoff/pending``. All 510 flood contexts go stale at one tick, and
each eviction takes a slot of its own, so the evictions alone need 1,020 cycles, and the walk reads only
while the queue has room. With the request dropped only while the queue had no room, one slot in four was
still withheld during the evictions, and the gaps were 1,252 and 1,292 cycles with a known-verdict wait of
1,296. The request is now held off while any eviction is queued (design review E8), which gives 1,025 and
1,026 cycles and a wait of 1,032, the floor that one eviction slot a context leaves. The block keeps
granting and evicts every context, so E4 itself passes.

The chained run also passes on both netlists in sign-off's gate simulation, and its figures are in the
record table (run wsign2).
