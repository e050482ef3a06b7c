Runs route7, eco8 to eco11 and signoff7 to signoff9: the layout of the walker's candidate map
=============================================================================================

The RTL of commit 277bb30 gave the age walker a candidate map (specification, section Aging; design review I1), 256
flops with their set, clear and select logic. Synthesis gave 46,073 cells and 18,208.6 um\ :sup:`2` (Yosys), against
44,335 cells before. Run route7 is ``make signoff`` on that commit from an empty build folder, with the flow of 47798de:
synthesis to global route on 8 threads, detailed route on 14. Its ECO (run eco8) and the first start of sign-off are
described below; the own clock-tree check failed on eco8, so the ECO's clock steps changed and the ECO ran again from
its repair step on route7's database (run eco9). Sign-off on eco9 (run signoff7) found a port without a buffer, so the
repair step gained port buffers and the ECO ran once more (run eco10). Sign-off on eco10 (run signoff8) found that the
way the buffers were wired left two ports on nets of the same name as another net, so the step changed and the ECO ran
a last time (run eco11). Run signoff9 is ``signoff run --record`` on eco11's database.

Global and detailed route of route7
-----------------------------------

Global route had no overflow (21.85% of the resources used, 552,734 um of wire). Its timing repair left the worst
setup slack at +14.9 ps, where route6's had reached +28.0 ps with the 28 ps margin; the path that stopped it was a
counter (``cnt_discards[31]``), not the walker. Detailed route on 14 threads took 44 minutes and 27.1 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 18828.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 3698.
   [INFO DRT-0199]   Number of violations = 2926.
   [INFO DRT-0199]   Number of violations = 309.
   [INFO DRT-0199]   Number of violations = 60.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

(Repeated counts between these lines are left out.) Extracted with the ECO's scenes, route7 had setup +4.06 ps at SS
and hold -2.53 ps at FF in func and -2.78 ps in shift, and 45 slew violators.

ECO of run eco8, and why it ran again
-------------------------------------

The ECO ran inside ``make signoff``. A script that was to run the sign-off step with ``--record`` in place of the
plain run matched the recipe's shell as well and stopped it at the ECO's check step, so from there the steps ran one
by one. Run eco8 repaired to setup +11.42 ps at SS and hold +8.03 ps at
FF, routed the block again along the kept guides to 0 markers, and left setup +10.00 ps and hold +5.82 ps on its own
extraction. Its trim step read 44.9 ps of core_clk skew and stood down:

.. code-block:: text

   TRIM core_clk skew 44.9 ps before, setup 10.00 ps, hold 5.82 ps
   TRIM round 0 on func_slow: 201 leaf drivers, skew 32.1 ps, setup 4.33 ps, hold 3.47 ps, undone

``make targets``'s clock check on eco8's database then failed both trees at both corners:

.. code-block:: text

   CLOCK FAIL core_clk slow skew 26.7 ps, late arrivals at 6403 registers (limit 25 ps)
   CLOCK FAIL ctrl_clk slow skew 31.3 ps, late arrivals at 391 registers (limit 25 ps)
   CLOCK FAIL core_clk fast skew 28.0 ps, late arrivals at 6403 registers (limit 25 ps)
   CLOCK FAIL ctrl_clk fast skew 31.6 ps, late arrivals at 391 registers (limit 25 ps)

Two causes were read off the database. First, the trim step's skew counted the scan lockup latch
``scan_lockup_15``, which opens on the other edge and sat at 392.2 ps against the registers' 347.2 to 372.0 ps; the
skew budget and ``make targets`` count edge-triggered registers only. Without the latch the step reads 24.8 ps. Second,
nothing balanced ctrl_clk after its tree: its 22 leaves ranged from 339.7 ps (``clkbuf_leaf_19_ctrl_clk``) to 369.2
ps at SS, each leaf within 3 ps of its own mean.

The trim step now leaves latches out and trims ctrl_clk after core_clk. Run again on eco8's routed database alone
(``make eco-trim eco-finish``, 6 minutes), it kept two core_clk rounds (24.8 to 19.8 ps) and one ctrl_clk round (28.8 to
20.0 ps), but ``make targets`` still read ctrl_clk at FF 0.1 ps over the budget, with its earliest and latest leaf
drivers already swapped as far as they go:

.. code-block:: text

   CLOCK PASS core_clk slow skew 21.7 ps      CLOCK PASS core_clk fast skew 24.4 ps
   CLOCK PASS ctrl_clk slow skew 19.8 ps      CLOCK FAIL ctrl_clk fast skew 25.1 ps

The repair step therefore balances ctrl_clk's leaves as well as core_clk's, in the same way (specification, section
Clock tree), and the ECO ran again from its repair step as run eco9.

ECO of run eco9
---------------

``make eco-repair eco-route eco-trim eco-finish ECO_CORES=14`` on route7's database, 40 minutes:

.. code-block:: text

   ECO: 344 core_clk leaves, mean latency 326.8 to 360.2 ps, target 356.9 ps
   ECO: 264 delay cells at core_clk leaf inputs, leaf mean latency now 350.0 to 369.8 ps
   ECO: 22 ctrl_clk leaves, mean latency 335.8 to 359.9 ps, target 359.9 ps
   ECO: 16 delay cells at ctrl_clk leaf inputs, leaf mean latency now 359.5 to 386.4 ps
   ECO repaired func_slow     setup    11.42 ps  tns       0.00 ps  hold    19.23 ps
   ECO repaired func_fast     setup   206.59 ps  tns       0.00 ps  hold     8.03 ps
   ECO repaired limit violators in all scenes: slew 0, capacitance 0, fanout 0
   ECO cells added 448, resized 83, moved 0, removed 0
   ECO route: wires of 55262 nets removed, guides kept
   [INFO DRT-0199]   Number of violations = 19095.    (then 3594, 3047, 287, 122, 48, 6, 2, 2)
   [INFO DRT-0199]   Number of violations = 0.
   ECO route: 0 DRC violations after detailed route, 1 antenna rounds, 0 antenna violations, 0 nets without wiring
   TRIM core_clk skew 22.4 ps before, setup 10.84 ps, hold 1.77 ps
   TRIM core_clk skew 19.6 ps after 22 swaps, setup 10.84 ps, hold 1.77 ps
   TRIM ctrl_clk skew 28.0 ps before, setup 10.84 ps, hold 1.77 ps
   TRIM round 0 on func_slow: 5 leaf drivers, skew 19.2 ps, setup 10.84 ps, hold 2.82 ps, kept
   TRIM ctrl_clk skew 19.2 ps after 5 swaps, setup 10.84 ps, hold 2.82 ps

A BUFx2 ahead of a leaf driver's input adds 17 to 40 ps at SS by placement estimate, more than the 7 ps window, so the
estimate after balancing shows ctrl_clk's leaves overshooting (359.5 to 386.4 ps). After the route the trim step read
ctrl_clk at 28.0 ps, and ``make targets`` on the final database reads both trees within the budget (below). Two
trials that took a delay cell out again where it overshot were run on route7's database in a separate session and not
used: the first, with the resizer's ``remove_buffers``, gave meaningless latencies (7,703 ps and more); the second,
rewiring the leaf by hand, estimated ctrl_clk's leaf means at 343.9 to 380.2 ps, and with a ceiling at the latest leaf
at 330.2 to 357.4 ps, no narrower than the committed balancing's 359.5 to 386.4 ps. Neither trial went through a
route.

The full route moved hold at FF from the repaired +8.0 to +1.8 ps, 6.2 ps of the 8 ps margin. The check step:

.. code-block:: text

   scene                setup WNS (ps)            setup TNS (ps)         hold WNS (ps)
   func_slow               4.1 -> 10.8                0.0 -> 0.0          -2.0 -> 14.3
   func_fast            198.2 -> 196.7                0.0 -> 0.0           -2.5 -> 2.8
   shift_slow           566.1 -> 563.8                0.0 -> 0.0          -2.3 -> 14.3
   shift_fast           708.1 -> 707.0                0.0 -> 0.0           -2.8 -> 2.8
   capture_slow            4.1 -> 10.8                0.0 -> 0.0          -1.1 -> 14.3
   capture_fast         198.2 -> 196.7                0.0 -> 0.0           -1.8 -> 2.8
   bist_slow               4.1 -> 10.8                0.0 -> 0.0          -1.1 -> 14.3
   bist_fast            198.2 -> 196.7                0.0 -> 0.0           -1.8 -> 2.8
   max slew violators: 45 -> 0
   ECO: every scene meets setup and hold, and no limit is violated

Sign-off of eco9 (run signoff7) and the port buffers of eco10
--------------------------------------------------------------

Run signoff7 (``signoff run --record``, 8 threads) on eco9's database passed every check that finished but one:

.. code-block:: text

   FAIL  electrical   24 of 25 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[2]

Scan stitching connects each scan_out port to the QN net of its chain's last flop, which may also drive logic. In
route6 and eco7 the repairs had put a wire buffer ahead of every such port by chance; in eco9 ``scan_out[2]`` met two
NAND2 gates and a third load directly. signoff7 was stopped after its drop check, before mutants, DRC and the clock
checks had finished, and the repair step gained a port-buffer step (``flow/eco_ports.tcl``): each output port whose net
has a load besides the port gets a buffer of its own, legalized and sized with the other repairs. Run eco10 is the ECO
again from the repair step, with everything else as in eco9:

.. code-block:: text

   ECO: scan_out[15] met 1 loads besides the port; eco_port_buffer_0 now drives it
   ECO: scan_out[2] met 3 loads besides the port; eco_port_buffer_1 now drives it
   ECO: scan_out[5] met 1 loads besides the port; eco_port_buffer_2 now drives it
   ECO: 3 port buffers added

The repairs gave the same figures as eco9's (setup +11.42 ps at SS, hold +8.03 ps at FF; 451 cells added, three more
than eco9's). The route along kept guides converged in ten iterations (19,079, 3,666, 2,950, 372, 87, 25, 4, 3, 3,
0 markers) with 0 antenna violations. The trim step:

.. code-block:: text

   TRIM core_clk skew 25.1 ps before, setup 13.82 ps, hold 2.16 ps
   TRIM round 0 on func_slow: 23 leaf drivers, skew 21.0 ps, setup 13.82 ps, hold 2.16 ps, kept
   TRIM round 1 on func_fast: 3 leaf drivers, skew 19.8 ps, setup 13.82 ps, hold 2.16 ps, kept
   TRIM ctrl_clk skew 27.6 ps before, setup 13.82 ps, hold 2.16 ps
   TRIM round 0 on func_slow: 5 leaf drivers, skew 18.9 ps, setup 13.82 ps, hold 3.21 ps, kept
   TRIM ctrl_clk skew 18.9 ps after 5 swaps, setup 13.82 ps, hold 3.21 ps

Sign-off of eco10 (run signoff8), and run eco11
-----------------------------------------------

Run signoff8 (``signoff run --record``) on eco10's database passed electrical, slack, clocks' neighbours and most
other checks, but failed three on the port buffers:

.. code-block:: text

   FAIL  structure    5 of 7 items passed
         fail loop: 2 combinational loops not listed under [[allow]] what = "loop": (eco_port_buffer_0), (eco_port_buffer_2)
         fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[15], scan_out[5]
   FAIL  equiv        5 of 7 items passed
         fail registers: 2 of 6877 registers' next states differ from the synthesised netlist: u_csr.axi_rdata[7], u_sched.a_frag_parts[2]
         fail loops: only in the final netlist: the loop through scan_out[5], the loop through scan_out[15]
   FAIL  rtl          5 of 7 items passed      (the same two registers and loops against the RTL)

The nets of ``scan_out[5]`` and ``scan_out[15]`` carried the port's own name. The step had moved the port to a new net
behind the buffer, so the written netlist had a net ``scan_out[5]`` driven by the old buffer and reading the new one,
and an ``assign scan_out[5]`` from the new one: one name, two drivers, and a loop. ``make own-checks`` on the same
database failed scan-sim on exactly those two chains (``SCAN FAIL: 2 of 16 chains wrong``) and passed everything else,
the walker's visit bound included. The step now leaves the port on its net and moves the driver and the other loads to
a new net ahead of the buffer. Run eco11 is the ECO again from the repair step with that change; the port nets of its
placed database each hold only the port and the buffer that drives it.

Run eco11, ``make eco-repair eco-route eco-trim eco-finish ECO_CORES=14`` on route7's database with that change, 43
minutes. Its repair step printed the same port and repair lines as eco10's. The route along kept guides took 13
iterations (19,116, 3,614, 3,149, 309, 109, 42, 30, 29, 28, 28, 22, 22, 0 markers), and the trim step:

.. code-block:: text

   TRIM core_clk skew 25.0 ps before, setup 11.69 ps, hold 0.41 ps
   TRIM round 0 on func_slow: 20 leaf drivers, skew 21.0 ps, setup 11.69 ps, hold 0.41 ps, kept
   TRIM round 1 on func_fast: 2 leaf drivers, skew 19.6 ps, setup 11.69 ps, hold 0.41 ps, kept
   TRIM ctrl_clk skew 27.6 ps before, setup 11.69 ps, hold 0.41 ps
   TRIM round 0 on func_slow: 5 leaf drivers, skew 18.5 ps, setup 11.69 ps, hold 1.47 ps, kept
   TRIM ctrl_clk skew 18.5 ps after 5 swaps, setup 11.69 ps, hold 1.47 ps

The route took hold at FF from the repaired +8.0 ps to +0.4 ps, 7.6 ps of the 8 ps margin and more than the 7 ps that
the margin was sized for; the trim step's swaps brought it back to +1.5 ps. ``make targets``'s clock check on eco11's
final database:

.. code-block:: text

   CLOCK PASS core_clk slow skew 21.7 ps, late arrivals at 6403 registers (limit 25 ps)
   CLOCK PASS ctrl_clk slow skew 19.1 ps, late arrivals at 391 registers (limit 25 ps)
   CLOCK PASS tck slow skew 14.8 ps, late arrivals at 83 registers (limit 25 ps)
   CLOCK PASS core_clk fast skew 24.1 ps, late arrivals at 6403 registers (limit 25 ps)
   CLOCK PASS ctrl_clk fast skew 17.3 ps, late arrivals at 391 registers (limit 25 ps)
   CLOCK PASS tck fast skew 10.7 ps, late arrivals at 83 registers (limit 25 ps)

core_clk at FF keeps 0.9 ps of the budget, and hold at FF 1.5 ps by the ECO's figure: both are thin, and a route that
moves them further would need the ECO's hold margin or the trim's skew target raised.

Sign-off of eco11 (run signoff9)
--------------------------------

Run signoff9 is ``signoff run --record`` on eco11's database, 8 threads, 13 minutes, configuration of b5ffe9e (the
pending list empty). It wrote runs/signoff.csv and passed every check:

.. code-block:: text

   SIGNOFF PASS vru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS      0.011687 ns, u_ctx.d_state[56]$_DFFE_PP_/QN to u_ctx.res_covered[0]$_DFFE_PP_/D
   hold/func/FF       0.002683 ns (every mode), u_csr.hash_secret[146] to u_csr.hash_secret[105]/SI
   slew/func/TT       57.932 ps (at most 60), 0 of 6878 pins over
   port_skew          13.9 ps at most (limit 41.65 ps in func)
   slew/func/SS       0 pins over; worst place10652/A 0.3152 ns (at most 0.32)
   power total        66.2 mW on the run test=workload, mode func, corner TT
   drop/VDD           0.71343 % (at most 2.4), 4.99 mV at u_state_1.u_macro
   drop/VSS           0.81014 % (at most 2.4), 5.67 mV at clkload155
   coverage           898 of 898 lines, 486 of 486 branches
   mutants            28 of 30 (all), 18 of 20 (control); the four survivors of design review I4
   routing rules      0 violations; drc: ran 258 rules, 0 violations

The record check is N/A in a ``--record`` run; a run without it has not been made on eco11. Its whole summary is
runs/signoff9_summary.txt, and its worst setup and hold path of each mode runs/signoff9_paths.txt.

The BIST power run on the same database: 61.3 mW, drop 0.69% VDD and 0.76% VSS. ``make own-checks`` on eco11 passed:
scan shift through all 16 chains (424 and 425 flops, 489 shift cycles), the four-state reset check on the final netlist
and on the RTL, every OUTLINE, UTILIZATION (52.6% at synthesis), SLVT (6.8%), SCAN and CLOCK line, and the walker's
visit bound (largest gap 192 and 195 cycles in the minimum-fragment workload, 0 passes of a context that can age).
``make handoff HANDOFF_JOBS=3`` wrote every view and passed every check: the LEF pins and free M7 bands, and the 16
Liberty models, no port check more than 2 ps from flat timing in any mode at SS or FF.

Clock slew at TT rose from 49.1 ps (eco7) to 57.9 ps against 60, and hold at FF is +2.7 ps: eco11 meets every limit
with less room than eco7 had.

=================================== ============== ============== ==============
figure                              eco7           eco11          limit
=================================== ============== ============== ==============
setup WNS at SS (sign-off)          +6.4 ps        +11.7 ps       0
hold WNS at FF (sign-off)           +4.5 ps        +2.7 ps        0
clock slew at TT                    49.1 ps        57.9 ps        60 ps
port registers from the mean        13.1 ps        13.9 ps        41.65 ps
core_clk skew SS / FF               24.5 / 21.7    21.7 / 24.1    25 ps
ctrl_clk skew SS / FF               18.6 / 20.0    19.1 / 17.3    25 ps
tck skew SS / FF                    9.3 / 6.5      14.8 / 10.7    25 ps
power, workload / BIST              65.0 / 60.1    66.2 / 61.3    reported
static drop, workload               0.74% (VSS)    0.81% (VSS)    2.4%
placed instances                    52,809         54,914         about 50,000
walker visit bound (workload)       1,312          195            1,024 cycles
=================================== ============== ============== ==============

signoff10, release1 and handoff1: the release commit from a clean checkout
--------------------------------------------------------------------------

Commit e96b274 was cloned into an empty folder, and ``make signoff`` ran there with an empty HOME (run signoff10,
2 hours 12 minutes, exit 0). It rebuilt synthesis, the flow and the ECO, and its base and ECO netlists are
byte-identical to route7's and eco11's. Its final DEF is identical to eco11's, its SPEF differs only in the header's
date, and its GDS only in the dates of the library and structure records (210 records), so the routed picture of
eco11 shows the released layout. The sign-off run gave the figures of signoff9 again, and its record check
passed against runs/signoff.csv:

::

  PASS  record       17 of 17 items passed, 0 s
  figures: bench_slot_cycles=1.999 bench_latency_cycles=6 synth_cells=46063 die_area_um2=35933 ... power_mw=66.197
           period_ns=0.833 setup_slack_ns=0.011687 hold_slack_ns=0.002683 timed_endpoints=69302
  SIGNOFF PASS vru: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check had nothing to compare in that folder. The BIST power run gave 61.3 mW again, and ``make own-checks``
passed with the eco11 figures (scan shift through 16 chains of 424 and 425 flops, the four-state reset check, every
targets line with core_clk skew 21.7 and 24.1 ps, and the visit bound at 192 and 195 cycles). The worst setup and hold
paths of each mode are those of runs/signoff9_paths.txt.

``signoff run --release`` on that build, from the project's own folder where the lock can be compared (run release1),
gave SIGNOFF PASS with 29 checks passed and nothing open (runs/release1_summary.txt). ``make handoff HANDOFF_JOBS=3`` in
the clean folder (run handoff1) wrote every view and passed every check: 0 of 1,999 to 2,001 port checks of any of the
16 Liberty models more than 2.0 ps from flat timing, and the LEF check. Commit e96b274 is tagged v1.0.

``make handoff-faults`` on handoff1's views (commit 8c2e61d, run hfaults1, 32 seconds) ran the LEF and timing-model
checks on the views as built, which passed, and on five broken copies, each of which failed with its own line:

::

  caught  lef_band: LEF FAIL free bands: 9 M7 shapes of the abstract reach into the 9 bands (limit 0), widest 0.0 0.0 231.565 155.173 ...
  caught  lef_pin: LEF FAIL edges: 1 signal pins off the die edge, 0 on another edge than the floorplan's (limit 0): acl_req_data[0]
  caught  lef_supply: LEF FAIL supply: VDD POWER with 63 shapes on M6, VSS GROUND with 65 shapes on M8/M9 (expected M8 and M9 only)
  caught  model_arcs: MODEL FAIL func slow arcs: 2 port checks timed on one side only (limit 0), acl_req_valid setup (no arc in the model) ...
  caught  model_corner: MODEL FAIL func fast slack: 1991 of 1999 port checks differ by more than 2.0 ps (limit 0), ...

The scan description's own lines were not run on a broken database in hfaults1. In hfaults2 (commit 215ae5e, 41
seconds) the same target also cut chain 3 at ``scan_in[3]`` in a copy of the database: the description passed on the
database as built and failed on the copy (``SCAN FAIL chain 3: ends after 0 cells without reaching scan_out[3]``),
and the other seven results were those of hfaults1.

The misses of ``make visit-flood`` (design review I5) were then listed in signoff/pending under the project's own key
``visit-flood``. ``signoff run --release`` on signoff10's build with that row in place (run release2, commit 6b6e9c1
and the row) again gave SIGNOFF PASS with 29 checks passed, so the row is carried as the project's own and judged by no
check of ``signoff``.
