Runs croute1, ceco1, csign1 and cown1: the compact derivative routed, through its ECO and first sign-off
=========================================================================================================

The placement of the trial compact1 went on through detailed route, fill and GDS (run croute1, ``make
compact-finish``, 14 threads for the route), then through the ECO stage as the variant ``compact_eco`` (run ceco1,
``make compact-eco-db``, release 1.0's ECO settings). Sign-off ran on the ECO database (run csign1, ``signoff run
signoff/vru_compact.toml``, 8 threads) beside the own checks (run cown1, ``make compact-own-checks``). All ran on
commit 1574497 in the working folder, step by step, not from a clean checkout.

.. image:: ceco1_routed.png

Routed ECO database of run ceco1, coloured as the picture of release 1.0.

Route
-----

The router converged as it does on release 1.0's layout, in 51 minutes:

============================= ======================================= =======================================
                              release 1.0 (route7 in clean5)          derivative (croute1)
============================= ======================================= =======================================
markers by iteration          18,828, 3,698, 2,926, 309, 60, ..., 0   18,964, 3,490, 2,790, 119, 1, 0
wire length                   461,016 um                              484,811 um
vias                          600,754                                 617,517
============================= ======================================= =======================================

ECO
---

.. code-block:: text

   ECO before func_slow     setup    -9.35 ps  tns      -9.35 ps  hold    15.10 ps
   ECO before func_fast     setup   180.13 ps  tns       0.00 ps  hold     3.99 ps
   ECO before limit violators in all scenes: slew 92, capacitance 0, fanout 0
   ECO: 347 core_clk leaves, mean latency 318.1 to 359.5 ps, target 353.6 ps
   ECO: 334 delay cells at core_clk leaf inputs, leaf mean latency now 346.7 to 372.1 ps
   ECO repaired func_slow     setup    10.18 ps  tns       0.00 ps  hold    22.77 ps
   ECO repaired func_fast     setup   178.83 ps  tns       0.00 ps  hold     8.04 ps
   ECO repaired limit violators in all scenes: slew 1, capacitance 0, fanout 0
   ECO cells added 506, resized 89, moved 0, removed 1
   ECO route: 0 DRC violations after detailed route, 1 antenna rounds, 0 antenna violations, 0 nets without wiring
   TRIM core_clk skew 36.3 ps before, setup 8.53 ps, hold -4.09 ps
   TRIM round 0 on func_slow: 127 leaf drivers, skew 27.0 ps, setup 5.07 ps, hold -1.90 ps, kept
   TRIM round 1 on func_fast: 23 leaf drivers, skew 24.7 ps, setup -11.71 ps, hold -1.90 ps, undone

The repairs closed setup and hold with their margins, but the full route along the kept guides moved hold at FF by
12.1 ps (8.04 to -4.09 ps), where release 1.0's ECO route moved it by at most 7.6 ps, so the 8 ps hold margin did
not cover it. The trim's swaps then brought the core_clk spread from 36.3 to 27.0 ps and hold to -1.90 ps by its own
figure. In release 1.0 the leaves spread 19.8 ps after balancing (350.0 to 369.8 ps) and 25.0 ps after the route; here
they spread 25.4 ps after balancing, because the latest leaves (to 372.1 ps) are untouched by it.

Sign-off and own checks
-----------------------

csign1 ends with ``SIGNOFF FAIL vru-compact (not signed off): 25 passed; failed: slack, clocks, electrical, record``
after 35 minutes (check lines and figures in ``csign1_summary.txt``, the worst setup and hold path of each mode in
``csign1_paths.txt``). Setup is +5.07 ps at SS, port skew 16.7 ps, power 66.59 mW in the minimum-fragment workload and
the static drop 0.885%, and the bench, gate-level runs, coverage, mutants, equivalence, crossings, DRC and LVS pass.
The record check fails only because ``runs/signoff.csv`` has no row for the derivative yet. The own checks pass but
the skews and the placed ceiling:

.. code-block:: text

   FAIL  clocks       40 of 44 items passed
           fail slew/func/TT: 87.012 ps (at most 60), u_tap.dr_shift[19]$_DFFE_PN0P_/CLK; 29 of 6899 pins over
   FAIL  electrical   21 of 25 items passed
           fail slew/func/SS: 1 pins over; worst _49941_/A2 0.3228 ns (at most 0.32)
   FAIL  slack        80 of 84 items passed
           fail hold/func/FF: -0.000495 ns (at least 0), u_hold.out_word[53]$_DFFE_PP_/QN to
           u_hold.out_word[42]$_DFFE_PP_/SI; 1 of 15033 endpoints miss
   PLACED FAIL 6_final.odb 70.7% of the core with taps and macros (ceiling 70% for compact ...)
   CLOCK FAIL core_clk slow skew 25.8 ps, late arrivals at 6424 registers (limit 25 ps)
   CLOCK FAIL tck slow skew 27.1 ps, late arrivals at 83 registers (limit 25 ps)
   CLOCK FAIL core_clk fast skew 25.5 ps, late arrivals at 6424 registers (limit 25 ps)
   CLOCK FAIL tck fast skew 28.2 ps, late arrivals at 83 registers (limit 25 ps)
   scan-sim PASS: 16 chains of 426 426 426 426 426 426 426 425 425 425 425 425 425 425 425 425 flops
   xcheck PASS (netlist and RTL); walker-slot-visit: every load passes, queue check 0 violations

The misses by class, and their causes as far as they are read:

- Hold at FF, -0.5 ps on one scan input in ``hold_queue``: the ECO route's move beyond the 8 ps margin, as above.
- Slew at SS, one pin 2.8 ps over the limit: the driver of ``_49941_/A2`` is not a buffer, so the ECO's slew step
  (which sizes up buffers) left it; it was the one violator left after the repairs.
- core_clk skew 25.8 ps at SS and 25.5 ps at FF against 25: the leaf spread above, which the trim could take only at
  SS before its FF round broke setup.
- tck skew 27.1 and 28.2 ps: the tck tree has 2 to 3 buffer levels here, and the ECO found no inverter to move up
  (release 1.0's moved one, the tdo register's), so the registers on the short branches arrive 27 ps early. Not yet
  read further.
- Clock slew 87.0 ps at TT on 29 tck pins: the same tck tree, whose TAP registers lie between the south-west corner
  and the key channel (picture), so its few buffers drive long wires. Release 1.0's tree had 57.9 ps at worst.
- Placed share 70.7% of the core against the ceiling of 70%: the ECO's 334 delay cells at the core_clk leaves and its
  506 repair cells on top of the placed 68.0%.

Not run: the BIST power run, the hand-off views, and the record of the
figures in ``runs/signoff.csv`` (the run was made without ``--record``).

Second ECO: a 14 ps hold margin (ceco2)
---------------------------------------

``make compact-eco-db COMPACT_ECO=compact_eco2 ECO_HOLD_MARGIN=14`` on the same routed database, beside csign1:

.. code-block:: text

   ECO repaired func_slow     setup     9.85 ps  tns       0.00 ps  hold    30.62 ps
   ECO repaired func_fast     setup   178.83 ps  tns       0.00 ps  hold    14.00 ps
   ECO added 943 BUFx2_ASAP7_75t_R
   TRIM core_clk skew 37.0 ps before, setup -14.71 ps, hold 4.55 ps
   TRIM core_clk skew 26.1 ps after 154 swaps, setup -13.81 ps, hold 4.69 ps

The larger margin kept hold positive through the route (+4.69 ps), but its 943 hold buffers (against 154) cost setup,
which fell to -13.81 ps after the route, and the core_clk spread stays at 26.1 ps. So the margin alone trades one
miss for another, and the placed share can only rise. No sign-off or own check ran on ceco2. The next attempt has to
take the hold cells out of the setup paths (hold repair after the route, on the routed database, or a margin per
corner) rather than widen the margin.

