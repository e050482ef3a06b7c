Walker slot ECO: a route inside release 1.0's obstructions
==========================================================

Run handoff2 (``walker_slot1.rst``) left the ECO abstract about 290 um2 larger than release 1.0's on M2 to M7, and 35
timing-model port figures at SS more than 2 ps away from release 1.0's. This record covers the second attempt at the
abstract, runs ws3a and ws3, with the sign-off run wsign3 and the hand-off comparison handoff3 of its database. The
edit (``6_0_walker_slot_edit.odb``, 247 cells) is the same as in ws2; only the route and the repair changed.

Why the abstract grew
---------------------

Two causes were read from the ws2 database:

- The route rerouted the 295 nets with changed pins and the 304 nets that crossed the new cells on M1, V1 and M2, and
  the router was free to lay them on any track of M2 to M7. About 99 um2 of new M5 and 117 um2 of new M6 lay where
  release 1.0 had no metal.
- The detailed router also rerouted released nets that the ECO had not named, whenever they stood in the way. A
  comparison of every net's wiring with the released database found 64 such nets in ws2, among them the core_clk
  trunk nets ``clknet_0_core_clk`` and ``clknet_1_*_0_core_clk``, ``clknet_0_ctrl_clk``, ``clknet_0_tck`` and a tck
  leaf.

The timing models' largest change has another cause. ``scan_out[6]`` is driven, through two buffers, by the QN of
``u_walker.walk_addr[11]``, whose net gained the four pace loads (5.5 to 8.6 fF, QN 89.2 to 104.6 ps at SS), and whose
core_clk leaf gained five new flops (+3.0 ps of clock arrival). Neither wire on the way to the port was rerouted. Such
changes come with the edit itself, and no route removes them.

Attempt: keep-outs outside the released obstructions
----------------------------------------------------

``flow/walker_slot_keepout.py`` reads release 1.0's abstract (``make handoff`` writes it from the released database),
and writes the complement of its obstructions on each of M2 to M7, grown by a clearance, as rectangles.
``flow/walker_slot_route.tcl`` makes them routing obstructions for the route session and removes them before the
database is written. A wire that keeps its spacing from a keep-out then stays inside the released obstructions, and
``scripts/lef_keep_obstructions.py`` can give the ECO abstract release 1.0's obstruction section once every obstruction
of the ECO's own abstract lies inside it. With no clearance, the router marked thousands of released wires that touch
the keep-outs (13,165 markers at 30% of the first iteration; the run was stopped). The clearance was then set to the
spacing that the kit's rules ask of a wide shape.

======= ============================================ ============================================================
run     clearance                                    result
======= ============================================ ============================================================
ws3a    0.031 um on M2 and M3, 0.072 um on M4 to M7  1 marker after the route: Metal Spacing on M3, 0.031 um between
                                                     a keep-out and the line end of the released net ``net12112``;
                                                     0.001 um2 of the ECO's own obstructions outside the released
ws3     0.036 um on M2 and M3, 0.072 um on M4 to M7  0 markers; before the repair, 0.001 um2 on M3 and 0.002 um2 on
                                                     M4 outside the released obstructions
======= ============================================ ============================================================

The router keeps 0.018 um from a keep-out on M2 and M3, so a new wire can end up to the rest of the clearance outside
the released obstructions: in ws3, the M3 wire of the rerouted net ``net10556`` lies 3 nm beyond the released edge over
0.31 um (x 60.732 um, y 104.923 to 105.233 um). The M4 sliver was a via of the released net
``ctrl_clk_delay_net_413444``, which the router had rerouted; the router changed 86 released nets that the ECO had not
named in ws3 before the repair, and 91 in the final database.

Repair
------

The routed ws3 edit was 0.51 ps short of setup at SS, on the path from ``bist_started`` through the new hold gate into
``u_ctx.p_key[18]``, 6.3 ps slower than in ws2, spread over the new gates and the released nets that the route
changed. Hold was -10.72 ps at FF on the scan path from ``walk_slot_req`` into ``u_sched.a_kind[1]``, as in ws2.
``repair_timing -setup`` stopped with signal 11 twice: in ``GlobalRouter::getPinGridPositions`` under buffer removal,
and, with buffer removal off, in ``GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster`` when it resized a cell.

The repair step (``flow/walker_slot_timing.tcl``) now swaps the edit's 144 RVT gates to their LVT twins straight after
reading the database, before the timing session is built: the twins have the same outline and pins, so the routing
stands, and the swap made there does not stop. Every released cell is dont-touch for the design and setup repairs, so
no released cell can change its master, and buffer removal and cloning are left out. After the swap setup was +9.35 ps
at SS, and hold repair added one buffer (``hold19085``, BUFx2, as in ws2); the route of its 2 nets left 0 markers.

============= ===================== ===================== =====================
scene         setup WNS (ps)        setup TNS (ps)        hold WNS (ps)
============= ===================== ===================== =====================
func_slow     -0.51 -> 9.35         -1.02 -> 0.00         4.03 -> 14.48
func_fast     198.17 -> 198.17      0.00 -> 0.00          -10.72 -> 1.47
shift_slow    566.97 -> 566.97      0.00 -> 0.00          4.03 -> 14.48
shift_fast    708.79 -> 708.79      0.00 -> 0.00          -10.72 -> 1.47
============= ===================== ===================== =====================

capture and bist equal func (ECO scripts' own terms: SDC uncertainty, extracted parasitics). No slew, capacitance or
fanout limit is violated. No released cell moved or was resized; the placement is the one of ws2, and the layout
picture of ws2 (``walker_slot1_routed.png``) stands for ws3: a new picture of ws3's database was byte for byte the same.

Sign-off
--------

wsign3, ``signoff run --record`` of ``signoff/vru_walker_slot.toml`` on ws3 (commit b641088): **SIGNOFF PASS, 29
passed** (frozen, equiv and rtl among them), setup +9.36 ps at SS, hold +2.683 ps at FF (released paths, as before),
66.31 mW, wire length 463,078 um. The worst path of each mode is in ``walker_slot3_paths.txt``; the worst setup path
is now a released one, from ``u_walker.walk_addr[6]`` (QN with 20 loads) into a state macro, at +9.4 ps. wsrelease3,
``signoff run --release`` on the same build (2 threads), gave SIGNOFF PASS, 30 passed, with the lock compared.

Hand-off
--------

handoff3 (``make handoff-walker-slot`` on ws3):

- LEF: the ECO's own abstract has 0.001 um2 on M3 outside release 1.0's obstructions (the 3 nm of ``net10556``
  above) and none on M2 and M4 to M7, against about 290 um2 in handoff2. ``lef_keep_obstructions.py`` therefore
  refuses to give it release 1.0's obstructions, no ``vru.lef`` is written, and the comparison of abstracts cannot
  read one. The released obstructions that the ECO no longer fills come to 2.6 um2 on M2, 3.6 on M3, 3.4 on M4, 4.7
  on M5 and 41.8 on M6.
- Timing models: 64 port figures at SS and 32 at FF in func move by more than 2 ps (35 and 24 in handoff2). The
  largest is again ``scan_out[6]``, +25.4 ps at SS. New beyond the tolerance are the tck port figures (clock tree
  paths +2.1 to +2.5 ps, ``tdi``, ``tms``, ``trst_n``, ``tdo``), which follow the tck leaf ``clknet_3_6__leaf_tck``
  that the router rerouted although the ECO did not name it.
- Scan description: as in handoff2, passed and listed.

The remaining misses have one cause that the keep-outs cannot reach: the router still reroutes released nets, and the
clearance that their wires need from a keep-out is room that a new wire can use outside. The third attempt holds the
released wiring fixed during the route.

Third attempt: released wiring held fixed (run ws4)
---------------------------------------------------

``flow/walker_slot_hold.py`` re-encodes the wire of every net that the route keeps as FIXED before the route and as
ROUTED after it, keeping every shape (checked shape by shape on all 55,942 kept nets; a round trip on the edit gave
the same wiring). The router reroutes no fixed wire and checks no rule between two fixed shapes, so the keep-outs can
abut the released obstructions (``walker_slot_keepout.py --held``, no clearance). ws4 ran it on the ws3 edit, with
``WALKER_SLOT_HOLD=1``, in a variant folder of its own:

- Route: 2,019 markers after the first iteration, 0 after the last, no antenna violation, every net wired.
- The ECO's own abstract of the routed database has no obstruction outside release 1.0's on any layer
  (``lef_keep_obstructions.py``: COMPARE PASS, 0.000 um2), and a net-by-net comparison with the released database
  finds wiring changed only on the 316 nets that the route was given, and on no other.
- Repair: setup +9.21 ps at SS and hold -10.54 ps at FF before, +9.21 ps and +1.47 ps after one hold buffer. But 21
  scan-enable pins of the new flops were over the 320 ps slew limit at SS before and after the repair (worst
  ``u_walker.pace[7]`` SE, 339.7 ps). Their net ``net11890`` is driven by the released ``place11894`` (BUFx3), which
  had 30 loads on 48.8 um in release 1.0 and has 51 on 101.3 um with the ECO; the repair may not resize a released
  cell. In ws3 the same net had 99.6 um, and those pins have 310.3 ps at SS (STA on the SPEF of handoff3), against
  sign-off's worst slew of 315.2 ps on a released pin (``place10652/A``).

ws4 was stopped after its repair, before the route of the hold buffer's nets, and was not signed off. The route mode
is in the scripts and off by default (``WALKER_SLOT_HOLD ?= 0``), so ``make`` still builds ws3. It needs a buffer of
its own for the new flops' scan enable in the edit (design review E6) before it can be the release's route.

Clean ``make signoff`` (run clean2)
-----------------------------------

Commit df58dbd was cloned into an empty folder and ``make signoff THREADS=8`` ran there with an empty HOME (exit 0,
3 hours 21 minutes, of which about 6 minutes paused while another route ran). It rebuilt synthesis, the flow and the
ECO of release 1.0, then the walker slot synthesis, reference and ECO database, and ran both sign-offs, both BIST
power runs and the own checks of both. The walker slot database repeats ws3: the same route (2,014 markers after the
first iteration, 0 at the end), the same repair figures, and a final netlist identical byte for byte to ws3's.

================================== ====================================== ======================================
item                               release 1.0 (``signoff/vru.toml``)     walker slot (``vru_walker_slot.toml``)
================================== ====================================== ======================================
sign-off                           SIGNOFF PASS, 28 passed                SIGNOFF PASS, 29 passed
setup, hold                        +11.687 ps, +2.683 ps                  +9.36 ps, +2.683 ps
power, workload and BIST           66.20 mW, 61.29 mW                     66.31 mW, 61.39 mW
own checks                         pass                                   pass (visit runs: flood 952, hammer
                                                                          751, both 954, pause then stream 948)
core_clk skew, SS and FF           21.7 ps, 24.1 ps                       21.8 ps, 24.1 ps
================================== ====================================== ======================================

``make handoff-walker-slot`` on the same build (run handoff4) repeated handoff3: the views and their own checks pass,
0.001 um2 of the ECO's own obstructions lies outside release 1.0's, 64 model figures at SS in func move by more than
2 ps, and the scan comparison passes with its list.

Later commits change the walker slot flow only behind two switches that are off by default (``WALKER_SLOT_HOLD``,
``WALKER_SLOT_SE_BUFFER``); with both off, the edit step of the latest scripts gave the same database as ws3's edit.
