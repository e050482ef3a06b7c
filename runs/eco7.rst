Runs route6, eco7, signoff4 and signoff5: the ECO database signed off
======================================================================

Run route6 is ``make finish`` from synthesis on the RTL of 169c760 and the flow of commit 2e277a2, whose base stages
are those of e59e4c3 (route5). Synthesis to global route ran on 8 threads in 26 minutes. Detailed route was stopped
once global route had written its database and started again on 14 threads; it took 33.5 minutes and 26.5 GB. Run
eco7 is ``make eco ECO_CORES=14`` on route6's database, 52 minutes from extraction to the check step. Run signoff4 is
``signoff run --record`` on eco7's database, and run signoff5 the same run without ``--record`` once the pending list
had dropped the rows that no longer failed (commit 47798de). make finish has run its detailed route on
``FLOW_ROUTE_CORES`` (14) since that commit, as route6 did, and the ECO defaults to the same thread count.

An earlier start of the same ECO (run eco6, with the route and trim steps then not yet committed) was cut off by a stop
of the machine in its detailed route at 3,240 markers. Its repair step printed the same figures as eco7's below.

Detailed route of route6
------------------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17474.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 3270.
   [INFO DRT-0199]   Number of violations = 2371.
   [INFO DRT-0199]   Number of violations = 77.
   [INFO DRT-0199]   Number of violations = 18.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 0.

The first three iterations match route5's (10 threads) marker for marker; from the fourth on the two runs differ.
Extracted with the ECO's scenes, route6 had the figures of route5: setup +10.76 ps at SS, hold -0.98 ps at FF in func
and -1.45 ps in shift, and 45 slew violators.

ECO (run eco7)
--------------

Repair step, on route6 extracted, every mode at both corners:

.. code-block:: text

   ECO before func_slow     setup    10.76 ps  hold     7.01 ps
   ECO before func_fast     setup   193.45 ps  hold    -0.98 ps
   ECO before shift_fast    setup   749.49 ps  hold    -1.45 ps
   ECO before limit violators in all scenes: slew 45, capacitance 0, fanout 0
   ECO: 80 clock gates to ICGx5_ASAP7_75t_L
   ECO: _79140__11829 now on clknet_0_tck, ahead of clkbuf_3_0__f_tck
   ECO: 335 core_clk leaves, mean latency 320.4 to 359.7 ps, target 354.4 ps
   ECO: 308 delay cells at leaf inputs, leaf mean latency now 347.5 to 367.2 ps
   ECO: 1 buffers sized up for slew, 0 slew violators left
   ECO repaired func_slow     setup     5.45 ps  hold    13.44 ps
   ECO repaired func_fast     setup   184.55 ps  hold     8.01 ps
   ECO repaired shift_fast    setup   749.49 ps  hold     8.01 ps
   ECO repaired limit violators in all scenes: slew 0, capacitance 0, fanout 0
   ECO cells added 483, resized 96, moved 0, removed 0
   ECO nets rewired or moved 1099, wires removed 616

Route step: every signal wire removed and the block routed again along the kept guides (the flow's for the untouched
nets, the repair step's global route for the 1,099 rewired ones), on 14 threads in 28.6 minutes, 25.5 GB:

.. code-block:: text

   ECO route: wires of 53073 nets removed, guides kept
   [INFO DRT-0199]   Number of violations = 17802.
   [INFO DRT-0199]   Number of violations = 3240.
   [INFO DRT-0199]   Number of violations = 2400.
   [INFO DRT-0199]   Number of violations = 121.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 0.
   ECO route: 0 DRC violations after detailed route, 1 antenna rounds, 0 antenna violations, 0 nets without wiring

Run eco5's incremental route, with every untouched net held as special wiring, had stalled at 40 markers. The full route
along kept guides converged in six iterations.

Trim step, on the routed variant extracted:

.. code-block:: text

   TRIM core_clk skew 41.8 ps before, setup 6.45 ps, hold 4.20 ps
   TRIM round 0 on func_slow: 139 leaf drivers, skew 30.2 ps, setup 13.68 ps, hold -3.38 ps, undone
   TRIM core_clk skew 41.8 ps after 0 swaps, setup 6.45 ps, hold 4.20 ps

The round was undone, since it cost 7.6 ps of hold, so the trim step changed nothing. The trim step's skew is the
spread of the leaves' registers with the SDC's derates (5% early and late) on, while ``make targets`` takes the derates
off. That is why it read 41.8 ps where ``make targets`` read 24.5 ps on the same database. A trial version, not
committed, took back only the swaps that put a path below the floor and kept 132 of the 139 swaps (41.8 to 33.1 ps by
its own figure, hold +3.12 ps). On a copy of the database, ``make targets``'s core_clk skew at SS went from 24.5 to 26.0
ps, so the trial was not used. The trim step's figure is therefore not the specification's skew; the step is kept
because it stands only on rounds that keep every margin.

Check step, extracted final database against route6:

.. code-block:: text

   scene                setup WNS (ps)            setup TNS (ps)         hold WNS (ps)
   func_slow               10.8 -> 6.4                0.0 -> 0.0           7.0 -> 13.1
   func_fast            193.5 -> 186.0                0.0 -> 0.0           -1.0 -> 4.2
   shift_slow           661.5 -> 660.3                0.0 -> 0.0           6.8 -> 13.1
   shift_fast           749.5 -> 748.9                0.0 -> 0.0           -1.5 -> 4.2
   capture_slow            10.8 -> 6.4                0.0 -> 0.0          10.2 -> 13.4
   capture_fast         193.5 -> 186.0                0.0 -> 0.0            0.9 -> 4.2
   bist_slow               10.8 -> 6.4                0.0 -> 0.0          10.2 -> 13.4
   bist_fast            193.5 -> 186.0                0.0 -> 0.0            0.9 -> 4.2
   max slew violators: 45 -> 0
   ECO: every scene meets setup and hold, and no limit is violated

The full route moved hold at FF from the repaired +8.0 to +4.2 ps, 3.8 ps of the 8 ps margin, and setup at SS from
+5.45 to +6.45 ps.

Sign-off of the ECO database
----------------------------

Run signoff4 (``signoff run --record``, 8 threads) wrote runs/signoff.csv and failed slack, clocks and electrical, each
only because the pending list still held its row and nothing under it failed:

.. code-block:: text

   FAIL  electrical   25 of 26 items passed    nothing fails under the pending row vru:electrical: remove the row
   FAIL  slack        84 of 85 items passed    nothing fails under the pending row vru:slack: remove the row
   FAIL  clocks       44 of 45 items passed    nothing fails under the pending row vru:clocks: remove the row
   setup/func/SS      0.006447 ns, u_ctx.d_state[109]$_DFFE_PP_/QN to u_ctx.res_covered[1]$_DFFE_PP_/D
   hold/func/FF       0.00448 ns (every mode)
   slew/func/TT       49.075 ps (at most 60), 0 of 6602 pins over
   port_skew          13.1 ps at most (limit 41.65 ps in func)
   slew/func/SS       0 pins over; worst place10353/A 0.2994 ns (at most 0.32)
   power total        64.98 mW on the run test=workload, mode func, corner TT
   drop/VDD           0.70471 % (at most 2.4), 4.93 mV at u_state_1.u_macro
   drop/VSS           0.744 % (at most 2.4), 5.21 mV at clkload150
   routing rules      0 violations;  drc: ran 258 rules, 0 violations

Run signoff5, the same run on 6 threads without ``--record`` and with only the row walker_visit_bound left in the
pending list (commit 47798de), compared its figures with runs/signoff.csv of signoff4:

.. code-block:: text

   PASS  slack        84 of 84 items passed
   PASS  clocks       44 of 44 items passed
   PASS  electrical   25 of 25 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS vru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its whole summary is runs/signoff5_summary.txt, and its worst setup and hold path of each mode runs/signoff5_paths.txt.

The BIST power run on the same database: 60.07 mW, drop 0.69% VDD and 0.70% VSS (``make ir-report``). The own
checks on it (``make own-checks``): scan shift through all 16 chains, the four-state reset check on the final netlist
and on the RTL, and every OUTLINE, UTILIZATION, SLVT and SCAN line pass; the clock trees:

.. code-block:: text

   CLOCK PASS core_clk slow skew 24.5 ps, late arrivals at 6127 registers (limit 25 ps)
   CLOCK PASS ctrl_clk slow skew 18.6 ps, late arrivals at 391 registers (limit 25 ps)
   CLOCK PASS tck slow skew 9.3 ps, late arrivals at 83 registers (limit 25 ps)
   CLOCK PASS core_clk fast skew 21.7 ps, late arrivals at 6127 registers (limit 25 ps)
   CLOCK PASS ctrl_clk fast skew 20.0 ps, late arrivals at 391 registers (limit 25 ps)
   CLOCK PASS tck fast skew 6.5 ps, late arrivals at 83 registers (limit 25 ps)

The first start of ``make own-checks`` failed scan-sim and UTILIZATION only because the ECO variant's folder holds no
chain description and no synthesized netlist. Both now come from the flow's folder (commit 47798de), and the rerun
passed. ``make visit-bound`` fails as before (1,270 and 1,312 cycles against 1,024; design review I1).

=================================== ============== ============== ==============
figure                              route5         eco7           limit
=================================== ============== ============== ==============
setup WNS at SS (sign-off)          +10.8 ps       +6.4 ps        0
hold WNS (sign-off)                 -0.44 ps (FF)  +4.5 ps (FF)   0
slew violators (sign-off)           45             0              0
clock slew at TT                    70.8 ps        49.1 ps        60 ps
port registers from the mean        23.0 ps        13.1 ps        41.65 ps
router markers                      0              0              0
core_clk skew SS / FF               35.5 / 25.7    24.5 / 21.7    25 ps
tck skew SS / FF                    26.1 / 15.4    9.3 / 6.5      25 ps
power, workload / BIST              64.5 / 59.5    65.0 / 60.1    reported
static drop, workload               0.74% (VSS)    0.74% (VSS)    2.4%
placed instances                    52,326         52,809         about 50,000
=================================== ============== ============== ==============

Hand-off views of the ECO database
----------------------------------

``make handoff HANDOFF_JOBS=4`` on eco7's database (commit eccd285) wrote every view and passed every check in 15
minutes:

.. code-block:: text

   LEF PASS pins: 1125 signal pins for 1125 ports, 0 missing, 0 unknown, 0 with another direction
   LEF PASS free bands: 0 M7 shapes of the abstract reach into the 9 bands (limit 0)
   MODEL PASS func slow slack: 0 of 1999 port checks differ by more than 2.0 ps (limit 0)
   (and the same for every mode at SS and FF)
   SCAN description: 16 chains of 406 to 407 flops, 1 lockup latches, 91 registers off the chains
   handoff: every view written, every check passed

make signoff from a clean checkout (run signoff6)
-------------------------------------------------

``make signoff`` in a fresh clone of commit 47798de, with an empty build folder, took 1 h 53 min (16:00 to 17:53, part of
it beside other runs). It repeated route6 and eco7 exactly: the same router marker counts in both detailed routes, the
same repair and trim lines, and the same sign-off figures (setup_slack_ns=0.006447, hold_slack_ns=0.00448,
power_mw=64.976, BIST power_mw=60.068). The lock check was N/A, because the clone was not in the project's folder.

.. code-block:: text

   SIGNOFF PASS vru: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   scan-sim PASS: 16 chains of 407 407 407 407 407 407 407 407 407 407 407 407 407 407 406 406 flops, 471 shift cycles
   xcheck PASS (final netlist and RTL); every OUTLINE, UTILIZATION, SLVT, SCAN and CLOCK line PASS
   workload         BENCH FAIL 2 errors walker way 0: ... largest gap 1270 cycles, 801 gaps over 1024

make signoff exited with status 2, only because of ``make visit-bound``.
