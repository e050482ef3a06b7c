Repairs of release 1.1's RTL
============================

Four faults of release 1.1's block were mended in the RTL and one constraint in the SDC, and the block was laid out
again by a fresh run of the flow and the ECO. The walker slot's patches were first merged into ``rtl/`` and ``tb/``
(f0ffc66), so the repairs start from exactly release 1.1's RTL. The RTL repairs are 7893dfd and b8b8590, the tests
dcc1501 and f711c30.

Tests before and after
----------------------

Each test was run on the RTL before its repair, with the new bench and step files copied into a scratch checkout,
and on the repaired RTL (``tb/run_bench.sh``, Verilator, all twelve runs; run fixtest1).

============================ ======================================== ========================================= ===========
test (run)                   before the repair                        message                                   after
============================ ======================================== ========================================= ===========
``bist_race``                f0ffc66: BENCH FAIL, 8 errors            fragment 00d10002 of a permitted          BENCH PASS
(``bist_traffic,...``)                                                datagram, taken 1 cycles after START,
                                                                      had not left on egr_* when STATUS showed
                                                                      the run; a first fragment sent no policy
                                                                      request; a permit verdict's held
                                                                      fragments never left
``bist_hold_wait``           f0ffc66: BENCH FAIL                      fragment waits for a hold entry and no    BENCH PASS
(``bist_traffic,...``)                                                run began within 20000 cycles of START
                                                                      (STATUS 00010000, 0 of 57 verdicts taken)
``coverage_rules``           f0ffc66: BENCH FAIL, 8 errors            handle e9e80212 was due at step 781 and   BENCH PASS
                                                                      has not left (the probe after a count
                                                                      saturated at 4,095 units)
``bist_capture``             f0ffc66: fails, done read with fail      MBIST_STAT captured done with fail bits   BENCH PASS
(``bist_stuck,...``)         bits 000 after a core reset; 7893dfd:    000 ... the run ended with fail bits 020;
                             BENCH FAIL, 10 errors                    captured fail bits 020 without done after
                                                                      a new rise of START
============================ ======================================== ========================================= ===========

Each RTL repair, applied alone to f0ffc66, cleared only its own test: the quiet condition ``bist_race``, the open
verdict port and walk ``bist_hold_wait``, and the TAP's capture ``bist_capture``. The first capture repair (7893dfd,
fail bits taken only at the rise of done) still left the last run's fail bits in ``MBIST_STAT`` after done fell, which
the tightened ``bist_capture`` caught, so b8b8590 clears them when the TAP's done falls.

``bist_race`` offers from S+1, not S: a fragment taken on S is granted before the request closes anything, so it never
races. It runs each of its three cases with ``frag_ready`` high on S+1 and on S+2. In the first-fragment case the old
RTL sent no policy request at all before the run, so that case fails on the missing request before it can look at the
way. The capture test runs on ``u_state_1`` (fail bit 5) rather than ``u_state_0``, because the macro models read
``+stuck_macro`` once and the chained ``bist_stuck`` run already uses ``u_state_1``.

The fourth repair is in ``sdc/vru_ports.sdc``: ``set_timing_derate -cell_check`` at 1.10 early and late on the fakeram
cells. A trial in OpenSTA on a flop driving ``addr_in`` of ``fakeram_256x64`` showed that the late factor scales the
setup check and the early factor the hold check (50.0 to 55.0 ps each), and that neither ``-cell_delay`` nor the global
derate touches them.

Function checks on the repaired RTL (mut12)
-------------------------------------------

``make mutants`` (4 threads) on f711c30: lock, design, bench (17 items), coverage and mutants pass. Lines 919 of 919
and branches 499 of 499 are covered (one exclusion, as before). Mutants 93.3% over all modules and 95% in control
logic, with three survivors (``ctx_pipe`` lines 688, 547 and 199, argued in ``tb/README.rst`` where they recur).
``make visit-bound`` passes every white-box load (largest gaps 952, 751, 954 and 948 cycles under flood, hammer, both
and pause then stream), ``make queue-fault`` catches the room fault, and ``make visit-storm`` (run storm12, on b8b8590) still misses by one
and two cycles (1,025 and 1,026), as in release 1.1.

Weaknesses seen and not mended
------------------------------

- A fragment grant needs a credit in both hold banks, so an empty bank stops every fragment, even one of a permitted
  datagram that needs no entry, until a verdict or an eviction frees one.
- The reference model keeps a total beyond 16 KB as the real end, where the RTL keeps 32,767. Neither can complete
  such a context, since the model has no granule above 127, so the model is not an independent check of the count
  comparison for these totals.
- If a core reset or a new START comes within three TCK periods of done rising, the TAP may take fail bits while they
  change (integration notes, section Test).
- After a new rise of START, ``MBIST_STAT`` takes ten TCK edges to select again, so ``bist_capture`` cannot place a
  capture in the two TCK edges in which the old RTL showed the fault after a new START. Only the core-reset part shows
  it on f0ffc66.

New layout
==========

The repaired RTL was laid out again on release 1.0's frozen outline by a fresh run of the flow and the ECO (the walker
slot's ECO on release 1.0's database was not reused). All runs below are in the working folder, at 8 threads to global
route and 14 for detailed route and the ECO.

Flow (route8)
-------------

``make finish`` on b8b8590: synthesis 46,380 cells, 6,898 of them flops, 18,230 um\ :sup:`2`; global route with no
overflow (21.4% usage); detailed route to 0 violations. With the macros' checks now derated, the routed block read
setup +1.45 ps at SS and hold -10.58 ps at FF in every mode before the ECO (release 1.0's route7: hold -2.53 ps).

ECO (eco12)
-----------

``make eco-db`` with release 1.0's ECO settings repaired to setup +10.69 ps and hold +8.05 ps, routed the block again
along its kept guides (0 markers), and trimmed both trees (core_clk 26.8 to 20.5 ps, ctrl_clk 28.4 to 14.6 ps, by the
trim's own measure). Its check and a first sign-off run on that database failed on three items:

============================================== ============================== =========================================
item                                           eco12 after the trim           cause
============================================== ============================== =========================================
slew at SS                                     16 pins, worst 0.354 ns        the scan-enable buffer of
                                               against 0.32                   ``u_hash.u_secret_gate``'s 16 ICGx5 gates
                                                                              (BUFx2, 32 loads); the repair judged it on
                                                                              placement estimates
clock slew at TT                               65.3 ps against 60, 3 pins     ``u_policy.g_entry[2]``'s gate split13, an
                                                                              ICGx5 driving 22 data flops (81.9 ps at SS)
port buffer                                    ``scan_in[7]`` on a flop's SI  scan stitching joins each ``scan_in`` to
                                                                              its chain's first flop; the flow's hold
                                                                              repair happened to buffer the other 15
hold at FF                                     +3.0 ps (passing, thin)        the full route moved hold by 5 ps
============================================== ============================== =========================================

The fix is the hold step of the compact derivative's ECO, now on for the block (``flow/eco.mk``, commit 557b33f), with
two additions in that step: a clock gate whose register pins exceed 70 ps of clock slew at SS takes the ICGx8DC
(TT read 0.73 to 0.80 of SS on those nets, so 70 ps at SS keeps TT near 55), and an input port whose net reaches
anything but a buffer gets a BUFx2. The hold margin is 5 ps. The step ran on the trim's saved database
(``6_0_eco_trimmed.odb``), exactly as ``make eco-db`` runs it from a clean folder; the first finish and check of eco12
had already run on the trim's output, which the hold step does not read.

.. code-block:: text

   ECO trimmed func_fast     setup   202.77 ps  tns       0.00 ps  hold     3.00 ps
   ECO trimmed limit violators in all scenes: slew 16, capacitance 0, fanout 0
   ECO: u_policy.g_entry[2].u_gate.u_icg_split13 to ICGx8DC_ASAP7_75t_L, clock slew 81.9 ps at SS
   ECO: 4 clock gates over 70 ps of clock slew
   ECO: scan_in[7] met 1 loads other than buffers; eco_input_buffer_0 now drives them
   ECO: 1 buffers sized up for slew, 0 slew violators left
   ECO held func_fast     setup   202.77 ps  tns       0.00 ps  hold     5.08 ps
   ECO hold: 14 cells added or resized, 32 nets rewired or moved
   ECO hold route: 58192 nets rerouted and 0 released for pin access, 0 DRC violations after detailed route

``make eco-check`` on the result: every scene meets setup and hold (setup +11.1 ps at SS, hold +4.9 ps at FF on the
ECO's extraction), with no slew, capacitance or fanout violator.

Sign-off (signoff11, bist11, own11, macro12)
--------------------------------------------

``signoff run signoff/vru.toml --record`` on eco12 gives SIGNOFF PASS vru, 28 passed (``signoff11_summary.txt``,
worst paths in ``signoff11_paths.txt``), and its figures replace the block's rows of ``signoff.csv``. The BIST power
run (bist11) and ``make own-checks`` (own11) pass, and ``make macro-slack`` (macro12) gives the worst slack at the
macro inputs against the derated 55 ps checks.

=========================================== ==================== =========================================
figure                                      eco11 (release 1.0)  eco12
=========================================== ==================== =========================================
setup, worst of every mode at SS            +11.7 ps             +11.12 ps (``u_sched.a_frag_parts[6]``)
hold, worst of every mode at FF             +2.7 ps              +6.01 ps
macro inputs, setup at SS and hold at FF    not reported         +18.10 ps and +13.55 ps (55 ps checks)
clock slew at TT                            57.9 ps              48.4 ps
port skew                                   13.9 ps              12.2 ps
core_clk skew, SS and FF (make targets)     21.7 and 24.1 ps     20.1 and 23.2 ps
ctrl_clk and tck skew at SS                 19.1 and 14.8 ps     15.5 and 9.8 ps
placed cells, cell area                     54,914               56,839, 7,336 um\ :sup:`2` (57.3% placed)
power, workload and BIST                    66.2 and 61.3 mW     66.83 and 61.90 mW
static drop, workload (VDD, VSS)            0.71%, 0.81%         0.71%, 1.01%
=========================================== ==================== =========================================

``make handoff`` on eco12 (handoff12) writes every view and passes every LEF and model check, with no model port check
more than 2 ps from flat timing (``handoff12_summary.txt``). The views are new, since the layout is new: the LEF has
release 1.0's outline and pins but its own obstructions, and the models and scan order are this layout's.

``signoff run --release`` on the same build (release13, commit e73f5ca, lock compared) gives SIGNOFF PASS vru, 29
passed, with the record check within 2% of signoff11's figures (``release13_summary.txt``).

Not run on this layout: ``make signoff`` from a clean checkout (the layout was built step by step as above).
