Eviction queue check
====================

Since release 1.1 the white-box bench measured the walker's visit bound and its withheld slots, but nothing
checked its eviction queue. In run e8a a room rule that over-committed the queue passed the bench, and only the
two-key Murphi model caught it. We added ``tb/evict_queue_check.sv`` to the white-box build. It is bound into
``age_walker``, keeps a reference queue, and fails the run on more than four entries, a pop from an empty queue, a
stored or popped word that differs from the reference, or a count that differs from it. The runs below are on
uncommitted work on top of f594b46, with 4 build threads. Each white-box build took 45 to 55 s, and each run 0.06 to
0.45 s.

Passing runs (queue1)
---------------------

Release 1.0 RTL, ``tb/run_bench.sh --whitebox`` and ``tb/run_bench.sh --whitebox "flood hammer"``, and the patched
copy, ``make walker-slot-visit`` and ``make walker-slot-storm``. Posts, pops and fill are from the new check's line,
and the gaps (largest visit gap of way 0 and way 1, in cycles) from the bench's own lines.

============ ============ =================== ===== ==== ==== =============
RTL          run          verdict             posts pops fill gaps
============ ============ =================== ===== ==== ==== =============
release 1.0  workload     BENCH PASS          0     0    0    192 / 195
release 1.0  random       BENCH PASS          8     8    1    144 / 183
release 1.0  latency      BENCH PASS          0     0    0    160 / 142
release 1.0  resets       BENCH PASS          0     0    0    130 / 129
release 1.0  bist_all     BENCH PASS          0     0    0    129 / 129
release 1.0  flood        BENCH FAIL 2 errors 0     0    0    1,158 / 1,096
release 1.0  hammer       BENCH FAIL 1 errors 0     0    0    6,192 / 195
patched copy workload     BENCH PASS          0     0    0    192 / 195
patched copy random       BENCH PASS          8     8    1    144 / 183
patched copy latency      BENCH PASS          0     0    0    160 / 142
patched copy resets       BENCH PASS          0     0    0    130 / 129
patched copy bist_all     BENCH PASS          0     0    0    129 / 129
patched copy flood        BENCH PASS          0     0    0    952 / 944
patched copy hammer       BENCH PASS          0     0    0    751 / 192
patched copy flood_hammer BENCH PASS          0     0    0    954 / 834
patched copy pause_stream BENCH PASS          0     0    0    948 / 810
patched copy stale_hammer BENCH PASS          24    24   1    889 / 129
patched copy stale_tick   BENCH FAIL 2 errors 510   510  3    1,025 / 1,026
============ ============ =================== ===== ==== ==== =============

Every run reports 0 violations. The three failures are the known visit-bound misses (design review I5 on release
1.0, E8 on ``stale_tick``), and every error in them is a visit-bound error. All gaps, withheld counts, rates and waits
are those of runs flood2 and visit2, so the check changes nothing that it observes. The fill equals the bench's own
``eviction queue peak`` in every run of the patched copy. For example, ``stale_tick`` prints::

    walker slots: 266 of 5556 grant cycles withheld, longest run 1, eviction queue peak 3
    walker queue: 510 posts, 510 pops, largest fill 3 of 4, 0 violations

The white-box builds also ran the seven cases that no make target gives them (``bist_stuck``, ``verdicts``,
``backpressure``, ``pool``, ``secret``, ``bist_traffic``, ``coverage_rules``) on both RTLs. All pass with no
violation, ``verdicts`` with 2 posts and the others with none. The chained sign-off run of the patched copy
(``+test=latency,flood,...,stale_hammer``) gives 534 posts and pops and a fill of 3, and fails only on
``stale_tick``'s bound. ``tb/run_bench.sh --faults`` still catches all 21 faults, on release 1.0 and on the patched
copy (``BENCH_DESIGN``), with no queue violation in any fault run. The regular bench (``tb/run_bench.sh``, which has
no check) passes its 12 runs with the changed verdict filter.

Fault run (queuefault1)
-----------------------

The first over-committing rule we tried lets both ways take the last entries, with ``used + in_flight <= 3`` in
place of ``<= 2``. On a scratch copy it passes every white-box run and all 12 regular runs, both without the check and with it,
because the queue never goes past 3 entries. We then tried looser rules on ``stale_tick``, the only load with more
than 24 posts:

================================ ==================================== ============ ===============================
walk room (``walk_req``)         slot request (``quiet``)             largest fill ``stale_tick``
================================ ==================================== ============ ===============================
``used + in_flight <= 2``        empty queue (release 1.1)            3            bound only (1,025 / 1,026)
``<= 3``                         empty queue                          3            passes
``<= 4``                         empty queue                          3            passes
no room term                     empty queue                          3            passes (1,024 / 1,020)
``<= 3``                         ``used + in_flight <= 2`` (pre-E8)   4            bound only
``<= 4``                         pre-E8                               4            passes
``<= 5``                         pre-E8                               5            queue check and bound
no room term                     pre-E8                               overflow     queue check only
================================ ==================================== ============ ===============================

In the storm every granted slot reads both ways on its even edge and writes one way on the odd edge, so the walks
share one free edge a slot, while each slot pops one eviction. Reads and pops therefore run one for one whatever the
room rule says. Only a slot that pops nothing and leaves both walks both edges, a withheld slot, lets the queue grow,
and since E8 a slot is withheld only while the queue is empty. So no room rule of the walk alone overflows under the
committed loads, and the fault also needs the request rule of before E8. Rules that count only the stored entries
(``used <= 2`` or ``used <= 3``, as in the model's ``fault_room_in_flight``) gave a fill of 3 or 4, with the request of before
E8 or with one that waits for ``used == 0``.

The fault is ``tb/faults/room_overcommit.patch``: the walk reads without the room term, and the request waits only
for ``used + in_flight <= 2``. Without the check it passes all eleven white-box loads of the patched copy and the 12
regular runs. ``stale_tick`` even keeps the visit bound (995 and 920 cycles, wait 946), because the walk finds the context
of a lost entry still stale on its next round and posts it again, so every context is evicted and ``CNT_EVICTIONS``
matches.
The bench's own monitor prints ``eviction queue peak 7`` there but has no limit for it. ``make
walker-slot-queue-fault`` lays the copy, applies the patch and runs ``stale_tick``:

::

    stale_tick        0.43 s  BENCH FAIL 3 errors ... walker queue: 587 posts, 539 pops, largest fill 53 of 4, 10735 violations
    BENCH ERROR t=7523000 cycle=9019 test=stale_tick: walker queue: 5 entries after this edge, more than 4 (used_next 5)
    walker-slot-queue-fault: caught by the queue check

The three errors are the check's overflow, stored-entry and popped-word messages, and the target passes. The counts
after the first violation are not meaningful, since the design's 3-bit count wraps.

Not run or not checked
----------------------

* The Murphi model with the fault's rules. Its own fault run with the room rule that ignores reads in flight
  (``fault_room_in_flight``) exists, but no model run was made for this record.
* The empty-pop and count messages never fired, since the scheduler pops only a valid head. The reference is
  emptied by a core reset, but no run resets the core while entries are queued.
* ``make walker-slot-bench``, mutants and coverage, since sign-off's bench does not compile the check.
