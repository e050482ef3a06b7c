Run signoff1: the first complete sign-off
=========================================

``make signoff THREADS=12`` on commit f2e0c09 with the database, netlist and GDS of run route4: ``signoff run`` with
every check in all four modes at SS, TT and FF (28 minutes), power and drop again on the BIST workload (12 minutes),
then the project's own checks (6 minutes). The verdict was SIGNOFF FAIL, with every miss in ``signoff/pending``. The
tool's lines are in ``signoff1_summary.txt`` and the worst setup and hold path of each mode in ``signoff1_paths.txt``.

.. code-block:: text

   SIGNOFF FAIL vru (not signed off): 23 passed; failed: routing, ir, clocks, electrical, record; open: slack;
   not applicable: frozen, antenna, rebuilt, levels, faults
   figures: synth_cells=44761 die_area_um2=35933 core_area_um2=35056 cell_area_um2=6828.4 power_mw=91.426
   setup_slack_ns=-0.031007 hold_slack_ns=-0.060424

Passed: lock, design, bench, coverage (100% of lines and branches), mutants (28 of 30, 18 of 20), gatesim (every bench
run, BIST on all ten macros among them, on the synthesized and the final netlist from four starts each), size,
equiv, rtl, structure, crossings, placement, macros, grid, drc (77 of 384 windows, markers of the 18 rules that stock
blocks break too not judged), lvs, corners, parasitics, power, sdc, constrained, exceptions and goals.

Misses
------

================= ===================================================== ===========================================
check             figure                                                cause
================= ===================================================== ===========================================
slack, setup      -31.0 ps at SS, 26 endpoints, TNS -147 ps (func,      global route estimated -3.4 ps; extracted
                  capture, bist), u_ctx.res_fresh_drop to                parasitics cost another 28 ps
                  u_ctx.d_recover[0]
slack, hold       -60.4 ps at SS in shift and capture, ctrl_rst_n and   the flow's SDC false-paths hold on the
                  core_rst_n into their synchronizers                   resets, so nothing repaired it
slack, hold       -3.5 ps (scan_in[10] to an SI pin), -2.7 ps at FF     within the flow's 5 ps margin at its estimate
                  (u_core_reset stage2 to stage3)
electrical        slew 0.363 ns against 0.32 at 40 loads of net9178     a BUFx10 with fanout 80 that repair judged
                                                                        under the limit at global route
clocks            port skew 50.5 ps against 41.65, 2 of 913 port        core_clk tree spread of about 80 ps
                  registers
routing           2 M4 spacing markers                                  stacked macros abut (see route4)
ir                2.48% VDD, 2.69% VSS at 91.4 mW (workload);           macro power is the specification's 37 mW
                  2.54% VSS at 86.4 mW (BIST)                           on top of 34 mW of fakeram Liberty power
record            no runs/signoff.csv                                   recorded once the layout checks pass
core_clk_skew     83.8 ps (slow), 77.8 ps (fast) against 25 ps          as for clocks
================= ===================================================== ===========================================

The minimum-fragment workload (91.4 mW) is heavier than BIST on all ten macros (86.4 mW), so it sets the drop figure.
Of the 91.4 mW, 70.7 mW is macros, 8.5 mW the clock network and 1.4 mW leakage at the typical corner.

Own checks
----------

.. code-block:: text

   scan_trace: PASS, 6508 of 6508 scan flops on 16 chains
   scan-sim PASS: 16 chains of 407 (x12) and 406 (x4) flops, 471 shift cycles, ctrl_clk skew +-1000 ps (99 s)
   xcheck PASS: 12689 control output samples known, from the fourth edge of each reset, over 1686 core cycles (6_final.v, 71 s)
   xcheck PASS: 12689 control output samples known, from the fourth edge of each reset, over 1686 core cycles (rtl, 1 s)
   OUTLINE PASS core 229.39 x 152.82 um, aspect 1.501 east-west, die 231.56 x 155.17 um
   UTILIZATION PASS synthesis 52.1%: cells 5,646 and macros 12,608 um2 over core 35,056 um2
   SLVT PASS 6.6% of 50793 cells (limit 28%)
   SCAN PASS balance: 406 to 407 flops, spread 0.25% (limit 2%)
   SCAN PASS lockups: 1 clock changes, 1 with one DLL latch on the launching clock, 0 latches elsewhere
   CLOCK FAIL core_clk slow skew 83.8 ps (limit 25 ps), insertion 278.3 to 362.0 ps, mean 312.1 ps
   CLOCK FAIL core_clk fast skew 77.8 ps, insertion 176.3 to 254.2 ps, mean 209.2 ps
   CLOCK PASS ctrl_clk slow skew 21.9 ps, insertion 289.0 to 311.0 ps
   CLOCK PASS tck slow skew 24.6 ps, insertion 125.7 to 150.2 ps
   CLOCK REPORT core_clk slow 10 macros 1.5 to 37.5 ps ahead of the registers' mean (planned about 50)

Next
----

Each miss has a fix that the next pass can carry, most of them as an ECO on this database: hold buffers on the two
reset inputs and the SI pin, a split of net9178, and setup repair on extracted parasitics. A gap between the stacked
macros and denser M8 and M9 straps over the macro row need a new floorplan. The core_clk spread needs a balanced tree
that does not move the registers' mean against the clock gates at the top of the tree (see the ctsC trial in
``cts_grt.rst``).

Not run: DRC on the other 307 windows of the die, which signoff samples; a timing run with the macros' own corners,
since the fakerams have one typical view.
