MBIST_STAT after a core reset close to done
===========================================

The repair of b8b8590 took the fail bits at the first ``tck`` edge with the synchronized done high and set done in
``MBIST_STAT`` on that same edge. The synchronized done trails the core by two ``tck`` edges, so a core reset (or a new
rise of ``START``) that cleared done and the fail bits in the core just before that edge left the TAP showing done with
fail bits sampled after the clear. A failing macro then read as passing until the TAP saw done fall, up to two edges
later.

Commit 1ad1b9c keeps the sample at the first edge with the synchronized done high, but sets done in ``MBIST_STAT`` only
after three more edges with it high. The last of them carries the core's done as the first synchronizer flop took it one
edge after the sample, so the core had not cleared the bits when they were taken. A 2-bit count, done and the fail bits
clear on any edge where the synchronized done is low, and a capture masks the fail bits with done, so a capture inside
the three edges shows not done with no fail bit. Done now reaches ``MBIST_STAT`` six or seven ``tck`` edges after it
rises in the core, against three or four before. The running flag is unchanged. The core lowers done and raises running
close together only at a new rise of ``START``, which is written through ``MBIST_CTRL``, and an ``MBIST_STAT`` capture
needs an instruction load of at least eight ``tck`` edges after it.

Test before and after (fixtest2)
--------------------------------

``bist_reset_capture`` (commit 736ce7a) runs the stuck-bit BIST 56 times. Each run ends with a core reset alone, 8
cycles long, from 1 to 199 core cycles after D, the first core cycle in which a ``STATUS`` read shows done, and the TAP
captures ``MBIST_STAT`` 0 to 6 ``tck`` periods after D. Every capture must show done with the run's fail bits or no done
and no fail bit, and a second capture 16 ``tck`` periods later must be clear. It is chained after ``bist_capture`` in the
stuck-bit line (``u_state_1``), since the bench has twelve runs at most. ``tb/run_bench.sh`` ran all twelve lines on
each RTL.

================= ================================================================ ===========================
RTL               ``bist_stuck,bist_capture,bist_reset_capture`` (``u_state_1``)    the other eleven lines
================= ================================================================ ===========================
b4c259e (before)  BENCH FAIL, 6 errors: 15 done with fail bits 020, 35 clear, 6      pass
                  other (done with fail bits 000, resets at D+13 to D+51)
1ad1b9c (after)   BENCH PASS: 6 done with fail bits 020, 50 clear, 0 other          pass
================= ================================================================ ===========================

.. code-block:: text

   BENCH ERROR t=47193000 cycle=56585 test=bist_reset_capture: MBIST_STAT captured done with fail bits 000 and running
   0 in run 7, core reset at D+13, captured at D+88, 0 idle TCK periods after D, the run ended with fail bits 020

The test also runs alone with ``+stuck_macro=u_state_0`` (fail bit 4): 6 errors before, a pass after. A scratch copy of
the mended TAP without the mask of the fail bits was caught by it (fail bits without done), while ``bist_capture``
passed on that copy.

Weaknesses of the test, listed and not mended:

- Only a core reset is placed close to done. A new rise of ``START`` or a TAP reset there is not exercised, and a
  capture after a new ``START`` needs an instruction load of about ten ``tck`` edges first.
- No capture comes in the first three ``tck`` periods after D, since the TAP needs Select-DR-Scan and Capture-DR.
- D comes from back-to-back AXI reads, so it can trail the core's done by one read, and the phase of ``tck`` against the
  core is fixed for each offset.
- The offsets beyond 72 cycles step by 9, so the confirmation window is sampled coarsely (6 captures show done).

Layout (route9, eco13)
----------------------

``make signoff`` ran on a clean clone of 1ad1b9c with an empty build folder (144 minutes, 8 threads to global route, 14
for detailed route and the ECO). Synthesis gives 46,531 cells, 6,900 of them flops, and 18,239 um\ :sup:`2`. Global
route has no overflow (22.1% usage), and detailed route ends with 0 violations. Before the ECO, its check read setup
+1.37 ps and hold -10.71 ps at SS, -3.66 ps at FF, with 33 slew violators.

The ECO repaired to setup +9.24 ps and hold +8.01 ps with 427 buffers added and 84 cells resized, routed every net again
along the kept guides (0 markers), and trimmed core_clk from 24.2 to 19.8 ps by its own measure (18 swaps). The ctrl_clk
trim was undone, since it cost 0.13 ps of hold, so ctrl_clk stays at 22.5 ps. After the trim, hold read -2.17 ps at FF
with 2 slew violators. The hold step mended both and upsized four policy clock gates to ICGx8DC (73.7 to 75.8 ps of clock
slew at SS). The full hold route ended with 0 violations. The ECO's check on the result:

.. code-block:: text

   ECO after func_slow     setup    14.01 ps  tns       0.00 ps  hold    10.02 ps
   ECO after func_fast     setup   186.28 ps  tns       0.00 ps  hold     3.30 ps
   ECO after limit violators in all scenes: slew 0, capacitance 0, fanout 0
   ECO: every scene meets setup and hold, and no limit is violated

Sign-off (signoff12, signoff13, bist12, own12, macro13)
-------------------------------------------------------

The sign-off run inside ``make signoff`` (signoff12) passed 28 checks and failed only the record check, on the one
figure that the new layout moved beyond 2%: 848 excepted endpoints against 832 recorded for eco12. The other steps of
``make signoff`` all passed. ``signoff run --record`` on the same database at 4a87778, whose changes after 1ad1b9c are
the bench and the documents, gives SIGNOFF PASS vru, 28 passed (signoff13), and its figures replace the block's rows of
``signoff.csv``.

=========================================== ===================== =========================================
figure                                      eco12                 eco13
=========================================== ===================== =========================================
setup, worst of every mode at SS            +11.12 ps             +14.01 ps (``u_ctx.d_end_total[3]``)
hold, worst of every mode at FF             +6.01 ps              +5.02 ps
macro inputs, setup at SS and hold at FF    +18.10 and +13.55 ps  +17.74 and +15.16 ps (55 ps checks)
clock slew at TT                            48.4 ps               48.5 ps
port skew                                   12.2 ps               12.9 ps
core_clk skew, SS and FF (make targets)     20.1 and 23.2 ps      22.4 and 23.0 ps
ctrl_clk skew, SS and FF (make targets)     15.5 and 15.8 ps      23.2 and 12.5 ps
placed cells, cell area, placed share       56,839, 7,336 um2,    56,638, 7,314 um2, 57.2%
                                            57.3%
power, minimum-fragment workload and BIST   66.83 and 61.90 mW    66.53 and 61.61 mW
static drop, workload (VDD, VSS)            0.71% and 1.01%       0.84% and 0.69%
static drop, BIST (VDD, VSS)                0.69% and 0.96%       0.80% and 0.66%
coverage, lines and branches                919/919 and 499/499   924/924 and 501/501
mutants, all and control                    28/30 and 19/20       28/30 and 19/20 (the same three survivors)
crossings                                   106                   108 (the two new TAP flops under trst_n)
=========================================== ===================== =========================================

The summaries are ``signoff12_summary.txt``, ``signoff13_summary.txt`` (worst paths in ``signoff13_paths.txt``),
``bist12_summary.txt``, ``own12_summary.txt`` and ``macro13_summary.txt``; the routed picture is ``eco13_routed.png``.
The scan chains are unchanged in count and length (16 chains of 425 to 426 flops), because the TAP's registers are on
no chain.

Hand-off and release bars (handoff13, release14)
------------------------------------------------

``make handoff`` on eco13 (handoff13, at ea83e19) wrote every view and passed every check. No port check of a timing
model differs by more than 2 ps from flat timing in any mode or corner, and the LEF keeps the outline, the pins and the
M7 bands of the earlier layouts, with 10,990 obstruction shapes against 11,024 for eco12. ``signoff run --release`` on the
same database (release14, at ea83e19, lock compared) gives SIGNOFF PASS vru, 29 passed, including the record check
against signoff13's figures. The summaries are ``handoff13_summary.txt`` and ``release14_summary.txt``.
