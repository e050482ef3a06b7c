Runs crebuild1, croute2, cgk1, ceco3, csign2 and cown2: the compact derivative's second layout
===============================================================================================

The machine that held runs compact1 to ceco2 was replaced, so the derivative was built again from synthesis. The flow
through global route, unchanged (commit c3e157a), first gave compact1's figures again (run crebuild1): the same -11.5 ps
at ``u_ctx.d_recover[0]`` after the repair at global route, 1,996 hold buffers after the tree, and 70.60% of the core
placed at global route. The flow then changed for the derivative at the tree (run croute2, commit fe6fe55) and the
ECO stage gained steps for its misses (runs ceco3, csign2 and cown2, commit f08dd86). Placement (``3_place.odb``) is
the same in crebuild1 and croute2.

Hold repair with delay cells (croute2)
--------------------------------------

The placed share of run cown1 (70.7% against the 70% ceiling) grows after placement (68.1%) mostly at the tree, whose
hold repair inserted BUFx2 cells for 389.9 um2 by global route, 1.4% of the core. By their loads they sit mostly ahead of
scan inputs (2,592 cells, 189.0 um2) and of other inputs of logic (1,701 cells, 124.0 um2), read from crebuild1's tree.
The platform's ``*xp*`` pattern bars the delay cells HB1xp67 to HB4xp67 from every repair; for the derivative, hold
repair after the tree and in the ECO may use them (``hold_cells`` in ``flow/variants.toml``; setup is repaired first
without them), and the flow's hold margin is 10 ps instead of 12, since the derivative's ECO repairs hold again on the
routed database. Release 1.0's flow is unchanged.

============================================ ======================= =======================
after global route                           crebuild1               croute2
============================================ ======================= =======================
hold cells after the tree                    5,348 BUFx2, 389.9 um2  2,608 HB4xp67, 266.2 um2
                                                                     and 273 BUFx2, 19.9 um2
clock tree buffers                           352, 154.0 um2          352, 154.0 um2
placed share of the core (taps, macros)      70.60%                  70.21%
setup after the repair at global route       -11.5 ps                +28.0 ps
hold after the repair at global route        +12.0 ps                +10.0 ps
overflow                                     0                       0
============================================ ======================= =======================

Most hold cells still stand ahead of scan inputs (1,853 HB4xp67 cells, 189.0 um2 after croute2's tree), where a
flop's output meets its chain neighbour's scan input with the skew between their leaves against it. The saving is
0.39 points of the core.

The router converged in 29 minutes on 14 threads (markers 18,266, 3,464, 2,649, 163, 6, 6, 0; 477,469 um of wire,
600,705 vias).

Trial cgk1: no resizer changes kept from timing-driven placement
----------------------------------------------------------------

Timing-driven global placement keeps the resizer's buffers (402.3 um2, +5.9% of the design, 1,501 buffers on 394 nets
in croute2's placement). The trial cgk1 (``GPL_KEEP_OVERFLOW=0``, placement, tree and global route on croute2's
floorplan, 8 threads, not committed) discards them:

============================================ ======================= =======================
                                             croute2                 cgk1
============================================ ======================= =======================
placed share after placement                 68.08%                  67.47%
placed share after global route              70.21%                  70.09%
setup after the repair at global route       +28.0 ps                +2.8 ps
============================================ ======================= =======================

The repairs after placement put most of the area back (2,159 buffers in the placement's own repair; 385 buffers and
3,577 resized cells in the setup repair after the tree, against croute2's 101 and 827; 547 buffers and 1,329 resized
cells at global route), and setup lost 25 ps, so the flow keeps the resizer's changes.

ECO (ceco3)
-----------

``make compact-eco-db`` on croute2's routed database, with the derivative's ECO settings (``flow/compact.mk``). The run
went step by step, not in one make: the route step ended well, but the script was edited while it ran and OpenSTA's
reader then read on from a stale offset and stopped after the step (it reads the script command by command); the trim
was first run without the derivative's settings and was run again; the hold step's route was first incremental and
stopped (below). The figures are those of the steps as committed in the commit named with the sign-off run.

.. code-block:: text

   ECO before func_slow     setup   -20.09 ps  tns     -20.09 ps  hold     4.38 ps
   ECO before func_fast     setup   205.06 ps  tns       0.00 ps  hold     1.70 ps
   ECO before limit violators in all scenes: slew 53, capacitance 0, fanout 0
   ECO: tck register clock slew up to 77.5 ps at SS
   ECO: 9 tck nets split with 14 buffers, slew limit 50 ps at SS
   ECO: 347 core_clk leaves, mean latency 319.5 to 362.2 ps, target 354.5 ps
   ECO: 319 delay cells at core_clk leaf inputs, leaf mean latency now 347.5 to 373.8 ps
   ECO repaired func_slow     setup    10.10 ps  tns       0.00 ps  hold    21.09 ps
   ECO repaired func_fast     setup   203.67 ps  tns       0.00 ps  hold     8.05 ps
   ECO cells added 597, resized 93, moved 0, removed 0   (238 HB4xp67 hold cells, 329 BUFx2 leaf delay cells)
   ECO route: 0 DRC violations after detailed route      (markers 18,291, 3,504, 2,607, 214, 23, 10, 10, 1, 1, 0)
   TRIM core_clk skew 34.1 ps before, setup 5.76 ps, hold -3.14 ps
   TRIM core_clk skew 23.1 ps after 137 swaps, setup 9.13 ps, hold -0.91 ps
   TRIM ctrl_clk skew 18.6 ps after 8 swaps (25.2 before)
   TRIM tck skew 16.8 ps after 3 swaps (21.5 before)
   ECO held func_fast     setup   207.40 ps  tns       0.00 ps  hold     3.99 ps   (one hold cell)
   ECO held limit violators in all scenes: slew 0   (place11618/A, 322 ps at SS, now behind a BUFx6f)

The full route again moved hold at FF (8.05 to -3.14 ps), the trim brought it to -0.91 ps, and the hold step after the
route repaired it on the route's extraction with one cell. The one slew violator after the route (``place11618/A``)
is driven by a scan flop, whose larger sizes ``DONT_USE_CELLS`` bars, and the slew step first missed it, because it
looked the flop up by a name with brackets; it now finds the database cell from the timing graph and puts a BUFx6f
next to such a driver (commit d4e4815).

The hold step's route first ran only on the nets that it touched (7 nets and those crossing its cells): the router
stopped on a pin without access point on an untouched scan-enable net (DRT-1231, ``u_policy.g_entry[0].data[333]/SE``),
and with that net released as well it ended with 113 markers that it did not clear in 64 iterations (metal spacing and
shorts, on the rerouted nets and around the ctrl_clk delay chain at the west edge). The derivative's hold step now
routes the whole block again along the kept guides, as the route step does (``ECO_HOLD_ROUTE_FULL``). Its first version
removed every wire before the global route, which then routed every net anew, the clock nets too: the ECO's check
read setup -100.5 ps at SS, hold -87.8 ps at FF and 146 slew violators, and a sign-off run on that database was
stopped. With the guides of the touched nets made first and every wire removed after (commit f797e56), the full route
converged in 23 minutes (markers 18,033, 3,567, 2,647, 103, 9, 0).

The database that this last route read was the one that the stopped incremental route had written, which already held
the hold step's three cell changes (one HB4xp67, one resized buffer and the BUFx6f for ``place11618/A``), so the hold
step found nothing more to do, and the route started from the flow's and the ECO's guides with the guides of the nets
that the incremental attempts had routed. A run of ``make compact-eco-db`` from the start makes the same three changes
and the guides of those nets afresh; it has not been run.

.. code-block:: text

   ECO check (make compact-eco-check), before the ECO -> after:
   func_slow       setup -20.1 -> 11.4 ps    hold 4.4 -> 11.9 ps
   func_fast       setup 205.1 -> 205.1 ps   hold 1.7 -> 3.1 ps
   max slew violators: 53 -> 0
   ECO: every scene meets setup and hold, and no limit is violated

.. image:: ceco3_routed.png

Routed ECO database of run ceco3, coloured as the picture of release 1.0.

Sign-off (csign2) and own checks (cown2)
----------------------------------------

``signoff run signoff/vru_compact.toml -j 8 --record`` on ceco3's database, commit f797e56, 15.5 minutes:
``SIGNOFF PASS vru-compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``. The record
check is not applicable on the run that writes the figures; ``runs/signoff.csv`` now holds the derivative's rows.
Before it, a run with the pending rows of ceco1's misses still in place failed only on those rows ("nothing fails
under the pending row"); the rows were removed and the run made again. Check lines and figures are in
``csign2_summary.txt``, the worst setup and hold path of each mode in ``csign2_paths.txt``.

======================================= ===================== =====================
figure                                  csign1 (ceco1)        csign2 (ceco3)
======================================= ===================== =====================
setup, all modes, SS to FF              +5.07 ps              +11.38 ps
hold, all modes                         -0.495 ps (FF)        +4.30 ps
slew pins over the limit                1                     0
clock slew at TT                        87.0 ps (tck)         51.3 ps
port skew                               16.7 ps               14.9 ps
power, minimum-fragment workload        66.59 mW              66.44 mW
static drop                             0.885%                0.919%
cell area                               7,314.8 um2           7,218.1 um2
placed cells                            56,118                53,699
======================================= ===================== =====================

``make compact-own-checks`` on the same database (run cown2): scan shift through all 16 chains (425 to 426 flops),
the four-state reset check on the netlist and on the RTL, and every white-box load with the visit bounds (largest gap
954 cycles) and the eviction-queue check (0 violations) pass. ``make targets`` passes the outline, utilization at
synthesis (65.2%), SLVT share (7.7%), scan chains, ctrl_clk skew (19.6 and 10.2 ps) and tck skew (17.9 and 14.3 ps),
and misses two:

.. code-block:: text

   PLACED FAIL 6_final.odb 70.4% of the core with taps and macros (ceiling 70% for compact ...)
   CLOCK FAIL core_clk slow skew 25.3 ps, late arrivals at 6424 registers (limit 25 ps)
   CLOCK PASS core_clk fast skew 20.4 ps, late arrivals at 6424 registers (limit 25 ps)

The trim left core_clk at 23.1 ps by its own measure before the hold step's full route moved the leaves again. Both
misses stay in ``signoff/pending`` with their attempts.

Trial ctrim1: the trim again on the final route
-----------------------------------------------

The ECO's trim step, run again on ceco3's final route with its own extraction (in a copy of the variant, with a step
that was tried and not committed), measured core_clk at 22.7 ps (SS) and 21.2 ps (FF), ctrl_clk 19.0 ps and tck
17.7 ps, and made no swap that kept its margins. Its measure is the spread of the midpoints of each register's early
and late latency with the SDC's derates; ``make targets`` takes the late arrivals without derates and reads 25.3 ps on
the same route. A trim on the measure of ``make targets`` is the next attempt at the core_clk skew.

