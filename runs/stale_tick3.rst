Visit bound when the whole table goes stale at one tick
=======================================================

Design review E8 leaves ``+test=stale_tick`` of the walker slot bench 1 and 2 cycles over the 1,024-cycle bound (run
visit2: 1,025 in way 0, 1,026 in way 1). Run e8a looked at where those cycles go and tried a third change, on a
scratch copy of the patched sources, with the white-box bench only. Nothing of it is in the ECO.

Where the cycles go
-------------------

The epoch reads 2 from cycle 8228, and the flood holds 510 contexts. A trace probe bound into a separate build
(the visit monitor unchanged, its gaps recomputed from the trace and equal to the monitor's) gave, for the largest
gap, way 1 set 118 from 8229 to 9255:

=================================================== ====== =========================================================
span                                                cycles what happens
=================================================== ====== =========================================================
read of set 118 to the first eviction grant         2      sets 3 and 117 read stale at 8228, queued at 8231
grant cycles 8231 to 9253 (512 grants)              1,022  510 evictions and 2 withheld slots, nothing else granted
last eviction grant to the revisit                  2      way 1 reaches set 118 after its own last stale sets
=================================================== ====== =========================================================

In the storm every slot leaves the walks one free edge, so reads and evictions run one for one, and the queue holds
one entry and one read in flight at 499 of 506 grants. Set 58 holds the stream's own context in way 0 and nothing in
way 1, so their reads post no eviction, and the grant two cycles later finds the queue empty. The walk is behind and
the queue is quiet, so that slot is withheld. The floor of this load is 1,018 cycles of eviction grants, a head of 2
to 4 cycles and a tail of 0 to 3, set by the phase of the tick, and 2 cycles for each slot that carries no eviction.

Third attempt
-------------

The room rule let one walk read take the last of the four queue entries, but never both ways on one edge:

    room[0] = used + in_flight <= 3
    room[1] = used + in_flight <= 2 || used + in_flight == 3 && !(want[0] && !state_we[0])

The walk then keeps one eviction in reserve, the first read of set 58 uses it up, and the storm takes 510 evictions in
511 grants. The committed case gave 1,022 and 1,022. Every other white-box run gave the same figures as before
(workload 0 of 4,321 slots withheld at 1.999 cycles a slot, flood 952/944, hammer 751/192, flood and hammer 954/834,
pause then stream 948/810, stale and hammer 889/129), every regular bench run passed, the bench's 21 faults were
caught, and a copy of the slot pipeline model with the new rule passed (one key: 146,437 states; two keys: 1,362,146).
A rule without the ``state_we`` term did worse (1,024 to 1,030).

The same load built from other seeds of the case generator (scratch cases, bench only) shows the limit:

============= ================================ ================================
seed          before: way 0 / way 1            after: way 0 / way 1
============= ================================ ================================
1             1,028 / 1,026                    1,021 / 1,025
2 to 6, 8     1,027 to 1,028 / 1,020 to 1,026  1,020 to 1,024 / 1,022 to 1,024
7 (committed) 1,025 / 1,026                    1,022 / 1,022
9 to 11       1,027 to 1,029 / 1,023 to 1,026  1,020 to 1,022 / 1,022 to 1,024
12            1,028 / 1,026                    1,021 / 1,025
============= ================================ ================================

Seed 1 keeps a 3-cycle tail, because way 1's last evictions block its own free edges. So the change does not hold the
bound for every phase of the tick, and it rewires the released walk request logic of both ways, which feeds the state
macros' address path, where the ECO so far only taps released flops. It is not taken. A second reserve entry (a
five-entry queue) was not tried.

Unchecked: gate-level simulation, coverage and mutants of the changed rule. The bench has no check that the eviction
queue never overflows; a rule that over-committed it passed the bench, and only the two-key Murphi model caught it.
