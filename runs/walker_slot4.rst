Walker slot ECO: released wiring held and a scan-enable buffer of its own (run ws5)
=================================================================================

Run ws3 (``walker_slot3.rst``) left 0.001 um2 of the ECO abstract's own obstructions outside release 1.0's, because
the router still rerouted released nets and a new wire could use the clearance that the keep-outs kept from the
released wiring. Run ws4 held the released wiring fixed and closed the abstract, but 21 new scan-enable pins went
over the slew limit on the released buffer ``place11894`` (design review E9). This record covers run ws5, which has
both remedies, its sign-off (wsign4), its hand-off comparison (handoff5), and the clean ``make signoff`` that
rebuilt them as the release's build (clean5, after clean3 and clean4 were cut off when the machine was replaced),
with its hand-off comparison (handoff7) and release run (wsrelease6).

What ws5 ran
------------

``make walker-slot-db WALKER_SLOT_VARIANT=walker_slot_w7 ECO_CORES=14 WALKER_SLOT_HOLD=1 WALKER_SLOT_SE_BUFFER=1`` on
the released database (commit 3f59306, which makes both switches the default; the variant folder kept ws3's
results apart). Edit, route, repair, route of the repair and finish took 49 minutes.

- Edit (``flow/walker_slot_edit.tcl``): 248 cells, the 247 of ws3 and ``walker_slot_scan_enable_buffer``
  (BUFx4f_ASAP7_75t_L). The buffer takes its input from ``net11890``, the scan-enable net of the released
  ``place11894`` (BUFx3) that the edit finds nearest the new flops, and drives the scan enable of the 21 new flops
  (net ``walker_slot_scan_enable``); it is placed at the mean of their positions. The new cells were legalized with
  every released cell locked, largest move 4.35 um from the mean of a cell's connections, and 402 fill cells under
  them were replaced. The 21 flops go into chains 3 (1), 4 (1), 5 (8), 6 (3) and 7 (8), as in ws3.
- Route (``flow/walker_slot_hold.py``, ``flow/walker_slot_route.tcl``): the wires of 55,941 released nets held
  fixed; 296 nets with changed pins and 305 that cross the new cells on M1, V1 and M2 (325 nets in all) rerouted,
  with 9,942 keep-outs on M2 to M7 that abut release 1.0's obstructions. 2,024 markers after the first iteration,
  0 after the last; no antenna violation; every net wired (19 minutes 39 seconds, 14 threads, 29.5 GB peak).
- Repair (``flow/walker_slot_timing.tcl``): the edit's 144 RVT gates swapped to LVT first, then every mode and corner
  on the extracted route:

============= ===================== ===================== =====================
scene         setup WNS (ps)        setup TNS (ps)        hold WNS (ps)
============= ===================== ===================== =====================
func_slow     8.06 -> 8.06          0.00 -> 0.00          5.66 -> 14.40
func_fast     198.33 -> 198.33      0.00 -> 0.00          -9.11 -> 1.47
shift_slow    566.84 -> 566.84      0.00 -> 0.00          5.66 -> 14.40
shift_fast    708.74 -> 708.74      0.00 -> 0.00          -9.11 -> 1.47
============= ===================== ===================== =====================

  capture and bist equal func (the ECO scripts' own terms: SDC uncertainty, extracted parasitics). No slew,
  capacitance or fanout limit was violated before or after. Hold repair added one buffer (``hold19085``, BUFx2, on
  the scan path from ``walk_slot_req`` into ``u_sched.a_kind[1]``, as in ws3); the route of its 2 nets left 0 markers.
- Wiring against the released database (``make walker-slot-wiring``, ``scripts/compare_wiring.py``,
  ``walker_slot4_wiring.txt``): of 56,313 released signal nets, 314 have other wiring, every one of them a net that
  the route was given, and none is missing (COMPARE PASS). On ws3's database the same check fails: 406 changed, 91 of
  them not given to the route, among them ``clknet_0_core_clk``, ``clknet_0_ctrl_clk``, ``clknet_0_tck`` and the tck
  leaf ``clknet_3_6__leaf_tck``.
- Scan-enable slew at SS (STA on the SPEF of handoff5, shift mode): 108.9 ps at most on the new flops (worst
  ``u_walker.walk_slot_req`` SE), and 198.9 ps on ``net11890`` (worst ``u_ctx.p_key[281]`` SE), which had 174.0 ps in
  release 1.0. In ws3 the new pins had 310.3 ps and in ws4 339.7 ps, against the limit of 320.

The worst setup path is still the released one from ``u_walker.walk_addr[6]`` (QN, 20 loads) into a state macro, at
+7.9 ps in sign-off (+9.4 ps in ws3): the pace logic's branches now join that QN net's wiring, which stays where it
was, so they run a little longer. The worst path of each mode is in ``walker_slot4_paths.txt``, and the picture of
the routed database is ``walker_slot4_routed.png``.

Sign-off
--------

wsign4, ``signoff run signoff/vru_walker_slot.toml -D variant=walker_slot_w7`` on ws5 (commit 3f59306, 4 threads):
**SIGNOFF PASS, 30 passed** (frozen, equiv, rtl and drc among them; not applicable: antenna, rebuilt, levels,
faults), setup +7.92 ps at SS, hold +2.683 ps at FF (released paths), 66.316 mW, wire length 463,180 um, cell area
7,209.9 um2, 69,491 timed endpoints. wsrelease4, ``signoff run --release`` on the same database (4 threads), was
stopped when the machine was replaced, after lock, placement, design, lvs and equiv had passed; it gave no result, and
the release run was made again on the clean builds (below).

Hand-off
--------

handoff5, ``make handoff-walker-slot HANDOFF_WALKER_SLOT_SOURCE=.../walker_slot_w7`` (views in a folder of their own):
every view is built and passes its own checks, and:

- LEF: none of the ECO's own obstructions lies outside release 1.0's on any layer (``keep.log``: 0.000 um2 of 11,069
  shapes outside the 11,081 released ones), so ``vru.lef`` is written with release 1.0's obstructions. The abstract
  comparison passes on all four lines: outline, 1,127 pins, pin order along every edge, and obstructions (11,081
  shapes against 11,081, no area covered by one abstract only). Listing: ``handoff5_lef.txt``.
- Timing models: 40 port figures at SS and 24 at FF in func move by more than 2 ps (64 and 32 in handoff3); the tck
  ports and ``acl_req_data[199]`` no longer do. What remains, at SS in func (``handoff5_models.txt``):

  - ``scan_out[6]`` clock-to-output +23.4 ps late and +18.9 ps early: its flop ``u_walker.walk_addr[11]`` drives four
    new pace loads (QN 5.5 to 8.6 fF, 89.2 to 104.3 ps) and sits on the core_clk leaf ``clkbuf_leaf_84_core_clk``,
    which gained five new flops (+1.4 ps at the leaf, +0.7 ps more at the pin).
  - ``scan_out[4]`` clock-to-output -7.5 ps: the QN net of ``u_mbist.bist_addr[5]`` keeps its pins and its wiring,
    but its coupling to neighbouring wires that the route removed or laid fell from 6.33 to 5.17 fF.
  - ``frag_data[301]`` and ``frag_data[317]``: hold -2.0 to -4.4 ps and setup +2.0 to +4.4 ps, and
    ``frag_data[305]``: hold +2.5 to +3.3 ps and setup -2.5 to -3.4 ps. Their paths keep their wiring, but the
    buffered nets on the way to their flops couple to wires that the route laid or removed beside them (``net9105``
    15.22 to 16.40 fF, ``net9100`` 14.66 to 14.97 fF, the net of ``place9106`` 16.25 to 14.77 fF).
  - ``scan_in[7]``: hold +2.1 to +2.5 ps and setup -2.3 to -2.6 ps: its first flop sits on the core_clk leaf
    ``clkbuf_leaf_72_core_clk``, which gained four new flops (21 to 25 loads, +1.2 ps at the leaf).

  Every port still meets its budget in sign-off (wsign4). The comparison fails on its own 2 ps tolerance, as in
  handoff3, and every figure beyond it is listed.
- Scan description: as in handoff3, passed and listed (``handoff5_scan.txt``): released order kept, 21 flops
  added, the ``scan_out`` polarity of chains 3, 4 and 6 inverted.

Clean ``make signoff`` (runs clean4 and clean5)
-----------------------------------------------

Run clean4: ``make signoff THREADS=8`` on a clean clone of commit f92016d with an empty HOME, on a new machine. It
built release 1.0 (flow about 70 minutes, ECO stage done 98 minutes in) and the walker slot database 150 minutes
in; the edit, route and repair lines of the walker slot equal ws5's (248 cells, largest move 4.35 um, 402 fill
cells; func_slow hold 5.66 -> 14.40 ps, func_fast hold -9.11 -> 1.47 ps, ``hold19085`` BUFx2; route 19 minutes 7
seconds, 29.7 GB peak), and the picture of its routed walker slot database is byte for byte
``walker_slot4_routed.png``. Release 1.0's sign-off in clean4 gave SIGNOFF PASS, 28 passed. The machine was
replaced while clean4 ran its own checks, so its walker slot sign-off, own checks and hand-off gave no result.

Run wsrelease5, ``signoff run signoff/vru_walker_slot.toml --release`` (commit f92016d, 4 threads) on clean4's
walker slot database, which ran to its end before the machine was replaced: **SIGNOFF PASS, 30 passed**, the lock
compared, figures equal to wsign4's (setup +7.92 ps, hold +2.683 ps, 66.316 mW, wire length 463,180 um, cell area
7,209.9 um2, 69,491 timed endpoints, every bench figure). Its report went with the machine; the figures here are
from its log as read at the end of the run.

Run clean5: ``make signoff THREADS=8`` on a clean clone of commit f92016d with an empty HOME, started 08:05 and
ended with exit 0 after 357 minutes (slower than clean4). Release 1.0: SIGNOFF PASS, 28 passed
(the lock is not compared outside the project's own tree), BIST power and drop pass, and the own checks pass (scan
shift through 16 chains, the reset check on the netlist and the RTL, the visit bound with largest gap 192 cycles,
targets). The walker slot: its edit, route and repair lines equal ws5's, its picture equals
``walker_slot4_routed.png`` byte for byte, walker-slot-check passes (func_slow setup 11.7 -> 7.9 ps, hold 14.4 ps;
func_fast hold 1.5 ps; no limit violator), walker-slot-wiring passes (314 of 56,313 released nets rewired, all given
to the route, none missing), its sign-off gives SIGNOFF PASS, 29 passed (setup +7.92 ps, hold +2.683 ps,
66.316 mW), its BIST power 61.393 mW with 0.76% drop, and its own checks pass: scan shift through 16 chains of 424 to
432 flops, the reset check on the netlist and the patched RTL, and the white-box visit runs (largest gap in way 0:
flood 952, hammer 751, flood and hammer 954, pause then stream 948, stale hammer 889 cycles; 0 gaps over 1,024).

Run wsrelease6, ``signoff run signoff/vru_walker_slot.toml --release`` (4 threads) on clean5's walker slot
database: **SIGNOFF PASS, 30 passed**, the lock compared, figures equal to wsign4's (``wsrelease6_summary.txt``).

Run handoff7, ``make handoff-walker-slot`` on clean5's build: every view built and every view's own check passed;
the LEF equals v1.0's in outline, 1,127 pins, pin order and obstructions (the ECO's own 11,069 shapes lie 0.000 um2
outside v1.0's 11,081); the scan comparison passes (released order kept, 21 cells added) and lists 5 chains with
other scan nets; the model comparison lists 40 port figures beyond 2 ps at SS and 24 at FF in func, largest
``scan_out[6]`` +23.42 ps, as in handoff5, so the target exits non-zero on the listed models only (row
``handoff-walker-slot`` in ``signoff/pending``). make ci on a clean clone of f92016d (run ci20) passed.
