Walker slot ECO on the released database
========================================

The walker slot (design review I5, rows E1 to E8) was built as the flow variant ``walker_slot`` on the released
database, which ``make finish eco-db`` rebuilt from the committed files of 3085ffd on a new machine. Sign-off of that
rebuild (run signoff11) gave SIGNOFF PASS, 29 passed, with the release's figures (setup +11.687 ps, hold +2.683 ps,
66.2 mW), and its own checks and BIST power run (61.3 mW) passed.

The edit (``flow/walker_slot_edit.tcl``) inserts the pace logic, synthesized alone from
``eco/walker_slot/walker_slot_pace.sv`` against the released flops' QN nets, and joins the request to the grant term
``!phase | bist_started | !loaded`` (cell ``_44892_``) through one OR gate. The new flops become scan flops, take the
core_clk leaves of the walk pointers, and go into the nearest chains, at most eight a chain. Every released cell is
locked while the new ones are legalized, and released fill is put back under its own name wherever the new fill equals
it. The route (``flow/walker_slot_route.tcl``) removes the wiring of the nets whose pins changed and of the nets whose
M1, V1 or M2 wiring crosses a new cell, and routes only those.

Runs
----

ws1 (the scripts of 275e34d with the fill handling of 3d1e023) ended in the repair step. The routed edit was 40.5 ps short of setup at SS::

    ECO before func_slow     setup   -40.54 ps  tns     -56.83 ps  hold    14.41 ps
    u_walker.pace[13]$_SDFFE_PN0P_/D  ... -40.5 slack (VIOLATED)
    walk_addr[10] QN  fanout 17  slew 209.5 ps ... XNOR2x2_ASAP7_75t_R 104.8 ps
    capture clock 332.1 ps against launch 391.6 ps

The path runs from a walk pointer flop, whose QN already drives 16 pins, through the 7-bit lead and its compare into
a pace flop. The RVT-only gates took the slow slew badly, and the new flops sat on a leaf 59.5 ps earlier than the
walk pointers' leaf. ``repair_timing`` then stopped with signal 11 in ``GlobalRouter::getPinGridPositions`` while
rebuffering. The fix for ws2 was three changes: LVT and RVT gates under the speed script with a 500 ps target, the new
flops on the walk pointers' own leaves, and setup repair by sizing and swaps without rebuffering.

ws2 (3d1e023) is the database that sign-off judges. The route of the edit rerouted 295 nets with changed pins and 304
that crossed new cells, with 0 DRC violations and 0 antenna violations. The repair added one hold buffer
(``hold19085``, BUFx2) on the scan path from ``walk_slot_req`` into ``u_sched.a_kind[1]``, which was 8.7 ps short at
FF, and the second route rerouted its 2 nets, again with 0 violations. ``make walker-slot-check`` against the released
database, in the ECO scripts' own terms (SDC uncertainty, extracted parasitics):

============= ===================== ===================== =====================
scene         setup WNS (ps)        setup TNS (ps)        hold WNS (ps)
============= ===================== ===================== =====================
func_slow     11.7 -> 5.7           0.0 -> 0.0            14.4 -> 14.4
func_fast     198.6 -> 198.2        0.0 -> 0.0            1.5 -> 1.5
shift_slow    568.6 -> 565.5        0.0 -> 0.0            14.4 -> 14.4
shift_fast    709.5 -> 708.1        0.0 -> 0.0            1.5 -> 1.5
============= ===================== ===================== =====================

capture and bist equal func. No slew, capacitance or fanout limit is violated before or after.

======================== =============================================================================
item                     ws2
======================== =============================================================================
cells added              247 of the pace logic (21 scan flops), 1 hold buffer
released cells moved     none; none resized
fill                     402 fill and decap cells replaced by new fill around the new cells
chains                   3 +1, 4 +1, 5 +8, 6 +3, 7 +8: 424 to 432 flops, spread 1.85% (limit 2%)
clock                    21 new sinks on six core_clk leaves of the walk pointers, no clock buffer added
worst setup              +5.7 ps at SS, ``bist_started`` through the new hold gate into the grant cone
======================== =============================================================================

wsign1 (``signoff run`` on ws2, with files.synth the fresh synthesis of the patched copy) gave 27 passed and failed
equiv, frozen and record. Equiv left the 32 registers of ``u_sched.a_frag_parts`` undecided: the fresh ABC run
restructured the hash's 75-input XOR trees, and ``&sat -C 50000`` did not decide them. The rtl check proved every
other register against the patched RTL, the pace registers among them, and left those 32 and ``u_egress.egr_head[34]``
to its random runs. Frozen failed only on the clock tree, with the 21 new flops as new sinks. The fixes: files.synth is
now the released synthesis with the pace netlist merged by the same edit (``make walker-slot-reference``), and the
frozen table's ``except`` names the 21 flops with their reason. wsequiv (equiv and frozen alone) then passed.

wsign2 is ``signoff run --record`` on ws2 with that configuration: **SIGNOFF PASS, 29 passed**, setup +5.703 ps,
hold +2.683 ps, 66.31 mW, 46,310 synthesized cells. Its BIST power run (wsbist1) gave 61.4 mW, and
``make walker-slot-own-checks`` passed: scan shift through 16 chains of 424 to 432 flops, the four-state check on the
netlist and the patched RTL, every white-box run of ``make walker-slot-visit``, and every targets line (core_clk skew
21.9 ps at SS and 24.1 ps at FF). The worst path of each mode is in ``walker_slot1_paths.txt``. wsrelease1,
``signoff run --release`` on the same build from the project folder, gave SIGNOFF PASS, 30 passed, with the lock
compared.

Hand-off
--------

handoff2 (``make handoff-walker-slot``) built both sets of views with their own checks, which pass, and failed on two
of the three comparisons with release 1.0:

- LEF: outline, all 1,127 pins and their order are equal. The obstructions are not. The rerouted nets draw on M2 to
  M7 where release 1.0 drew nothing, about 290 um2 in all (51.7 um2 on M7, 117.1 on M6, 99.0 on M5), so the
  abstract's obstructions grow.
- Timing models: 35 port figures at SS and 24 at FF move by more than the 2 ps tolerance, all on ports whose nets
  the route crossed or whose chains changed. The largest is ``scan_out[6]`` clock-to-output, +24.6 ps at SS. The
  functional ports move by at most 6.0 ps (``frag_data[305]`` setup), and sign-off's port budgets still pass.
- Scan description: every released chain cell keeps its order, 21 cells are added, and the ``scan_out`` polarity of
  chains 3, 4 and 6 inverts, because each gained an odd number of flops.

What limits both misses is the rip-up of crossing nets, which reached port nets and upper layers. A route that keeps
port nets and M4 and above out of the rip-up is the next attempt. Both are listed as open.
