# dentil-vru

dentil-vru is the IPv4/IPv6 fragment reassembly block (`vru`) of a DPU firewall datapath, one instance per 400 Gb/s
port. It reassembles nothing: it tracks the fragments of each datagram by key in a two-way, 256-set context table, holds
up to eight fragments per datagram until the ACL engine's verdict arrives, and then forwards their descriptors to egress
or returns their buffer handles. It runs at 1.2 GHz in ASAP7, flat, with ten SRAM macros, March C- memory BIST behind an
IEEE 1149.1 TAP, and 16 scan chains. The specification is in `doc/` (start at `doc/index.rst`; ports, words, rules and
registers are in `doc/interface.rst`).

![routed layout, run eco11](runs/eco11_routed.png)

Routed layout of run eco11, the ECO database that sign-off judges, and of release 1.0 (signoff10 rebuilt the same
DEF): macros grey, standard cells coloured by unit (context
pipeline red, hold queue blue, policy queue green, egress orange, registers pink, TAP and BIST cyan), clock, repair and
hold buffers dark grey, taps light grey; fill and decap are left out.

**Release 1.0 is commit e96b274.** One `make signoff` from a clean checkout of it (run signoff10) rebuilt
the flow and the ECO and gave **SIGNOFF PASS** for `vru`, with every own check passing, and `signoff run --release` on
that build passed (run release1), and again with the row of design review I5 in `signoff/pending` (run release2). `make
handoff` in the same checkout built every view and passed every check (run handoff1). Its layout is that of eco11, with
byte-identical netlists. Every mode meets setup and hold at SS, TT and FF (+11.7 ps setup at SS, +2.7 ps hold at FF), no
pin breaks a slew, capacitance or clock-slew limit, the layout checks pass and the static drop is 0.81%. The project's
own checks pass too (`make own-checks`): the clock skews (core_clk 21.7 ps at SS and 24.1 ps at FF against 25), scan
shift through all 16 chains, the four-state reset check, every targets line, and the age walker's visit bound, which the
candidate map of 277bb30 brought from 1,312 to 195 cycles in the minimum-fragment workload (design review I1). A known
weakness remains open: under full load with most contexts able to age, the walk is again limited to one edge in four,
and the white-box flood run measures a largest gap of 1,158 cycles against the 1,024-cycle bound. A stream of fragments
of one datagram stops the walk of its way for as long as it lasts (6,192 cycles in the hammer run; design review I5,
`make visit-flood`, run flood2). The RTL was frozen at f2e0c09 and changed twice since, in 169c760 and 277bb30
(specification, section RTL freeze).

The figures below are those of signoff10 on e96b274. They equal those of eco11 and signoff9, which ran step by step in
the working folder before the release (`runs/eco11.rst`). Commits after v1.0 change nothing that the flow builds or
that a sign-off check runs. They add the white-box runs flood and hammer of design review I5, the project's own row for
them in `signoff/pending`, the hand-off fault runs (`make handoff-faults`) and the release records.

## Targets and results

Each figure names the commit and the run that produced it. Run records are in `runs/` (`runs/runs.rst` has the table).
signoff10 is `make signoff` from a clean checkout of e96b274: the flow, the ECO, `signoff run` with every check, the BIST
power run and `make own-checks`. release1 is `signoff run --release` on its build, and handoff1 is `make handoff` in
the same checkout. Their record, with that of the runs that led to the layout (route7, eco8 to eco11, signoff7 to
signoff9, RTL of 277bb30), is `runs/eco11.rst`. Figures of earlier layouts (eco7, signoff5 and signoff6, RTL of
169c760) are in `runs/eco7.rst`.

| target | limit | measured | commit, run | state |
|---|---|---|---|---|
| throughput, `bench_slot_cycles` | at most 2.0 | 1.999 | e96b274, signoff10 | met |
| latency, `bench_latency_cycles` | at most 8 cycles | 6 | e96b274, signoff10 | met |
| testbench runs on the RTL | all pass | 12 of 12 | e96b274, signoff10 | met |
| testbench runs on both netlists (`gatesim`), BIST of all ten macros among them | all pass | 24 of 24 | e96b274, signoff10 | met |
| coverage of lines and branches | 90% | 100% and 100% (898 lines, 486 branches; one exclusion, with its reason) | e96b274, signoff10 | met |
| mutants, all modules and control logic | 85% and 70% | 93.3% and 90% | e96b274, signoff10 | met |
| equivalence and RTL match, structure, crossings | pass | pass | e96b274, signoff10 | met |
| setup in all four modes at SS, TT, FF | no negative slack | +11.7 ps at SS (`u_ctx.res_covered[0]`) | e96b274, signoff10 | met |
| hold in all four modes at SS, TT, FF | no negative slack | +2.7 ps at FF | e96b274, signoff10 | met |
| slew, capacitance, fanout | Liberty's limits | 0 pins over; worst slew 0.315 ns against 0.32 at SS | e96b274, signoff10 | met |
| clock slew | 60 ps | 57.9 ps at TT | e96b274, signoff10 | met |
| port registers near the clock's mean | 5% of the period (41.65 ps) | 13.9 ps | e96b274, signoff10 | met |
| clock skew (compute-stage budget) | 25 ps | core_clk 21.7 ps, ctrl_clk 19.1 ps, tck 14.8 ps (SS); 24.1, 17.3, 10.7 ps (FF) | e96b274, signoff10 (`make targets`) | met |
| clock insertion delay | not given | core_clk 356 to 378 ps, ctrl_clk 358 to 377 ps, tck 114 to 129 ps (SS) | e96b274, signoff10 (`make targets`) | reported |
| placed instances | about 50,000 | 54,914 | e96b274, signoff10 | met |
| die area (outline frozen at f2e0c09) | 35,900 to 35,950 um2 | 35,932.6 um2 | e96b274, signoff10 | met |
| utilization at synthesis | 52% | 52.6% (core 229.39 x 152.82 um) | e96b274, signoff10 (`make targets`) | met |
| SLVT share | at most 28% of cells | 6.8% | e96b274, signoff10 (`make targets`) | met |
| scan chains | 16, lengths within 2% | 16 chains of 424 to 425 flops (0.24%) | e96b274, signoff10 (`make targets`) | met |
| lockup latch where a chain changes clock | DLLx1 at every change | 1 change, 1 DLLx1 | e96b274, signoff10 (`make targets`) | met |
| scan shift through every chain, final netlist | pass | pass, 16 chains | e96b274, signoff10 (`make scan-sim`) | met |
| no unknown control output after reset (Icarus) | pass | pass on the final netlist and the RTL | e96b274, signoff10 (`make xcheck`) | met |
| age walker visit bound (white-box bench) | 1,024 cycles | 195 cycles in the minimum-fragment workload (`make visit-bound`); 1,158 cycles in the flood run of contexts that can age and 6,192 in the hammer run of one datagram's stream (`make visit-flood`, design review I5) | e96b274, signoff10; 464a125, flood2 | met in every sign-off run; missed under both loads (I5 open) |
| power, heavier workload | estimate about 50 mW | 66.2 mW minimum-fragment workload, 61.3 mW BIST | e96b274, signoff10 | reported |
| static IR drop at the simulated power | at most 2.4% | 0.71% VDD, 0.81% VSS (workload); 0.69%, 0.76% (BIST) | e96b274, signoff10 (`make ir-report`) | met |
| routing, DRC, LVS, antennas | clean | 0 router markers; DRC and LVS pass; no antenna rules in the kit | e96b274, signoff10 | met |
| hand-off views and their checks | every view, every check | GDS, netlist, SPEF, SDC, LEF, 16 Liberty models, scan description; LEF and model checks pass (no port check of a model more than 2 ps from flat timing), and each fails on a broken copy of its view | e96b274, handoff1 (`make handoff` in a clean checkout); 215ae5e, hfaults2 (`make handoff-faults`) | met |
| `make signoff` from a clean checkout of the release commit | SIGNOFF PASS and every own check | SIGNOFF PASS, 28 passed; every own check passes; the record check within 2% of `runs/signoff.csv` | e96b274, signoff10 | met |
| release bars (`signoff run --release`) | SIGNOFF PASS | SIGNOFF PASS, 29 passed (lock compared); the same with the own row `visit-flood` in `signoff/pending` | e96b274, release1; 6b6e9c1 and that row, release2 | met |

## Release 1.1: the walker slot

![routed layout of the walker slot ECO, run ws5](runs/walker_slot4_routed.png)

Release 1.1 fixes design review I5 as a functional ECO on the released database: a pace pointer per way, and a slot
withheld for a walk that falls eight pairs behind it (specification, section Aging; `doc/changes.rst`). `rtl/` and
`tb/` stay as released, the RTL and bench change is the patch in `eco/walker_slot/`, and the layout is the flow variant
`walker_slot`, which edits the released database and routes only what the edit touched. The route holds the wiring of
every other released net fixed and keeps new wiring inside release 1.0's abstract obstructions (keep-outs,
`flow/walker_slot_hold.py`, `flow/walker_slot_keepout.py`); the 21 new flops take their scan enable from a buffer of
their own (design review E9), and the repair swaps the edit's gates to LVT (`runs/walker_slot4.rst`; earlier routes in
`runs/walker_slot1.rst` and `runs/walker_slot3.rst`). Its configuration `signoff/vru_walker_slot.toml` has the same
locked limits and a `[frozen]` table that holds it to release 1.0's ports, pins, outline, placement and clock tree.
The picture above is the routed ECO database of run ws5 (`scripts/layout_png.py`, colours as in release 1.0's
picture; the walker's cells, the new ones among them, are mid grey).

**Release 1.1 is commit f594b46, whose build is that of f92016d.** `make signoff` from a clean checkout of f92016d (run clean5, 8 threads) gives SIGNOFF PASS for release 1.0 (28 passed) and for the walker slot (29 passed; the lock is not compared outside the project's own tree) and passes every own check of both, among them the visit bound under flood, hammer, both at once and pause then stream. Its walker slot database has ws5's edit, route and repair lines and the same picture, byte for byte, and `signoff run --release` passes on it (run wsrelease6, 30 passed with the lock compared). Two items stay open and listed: the timing-model figures that move more than 2 ps, and the visit bound when the whole table goes stale at one epoch tick (E8). Release 1.0's figures above stand for v1.0.

| target | limit | measured | commit, run | state |
|---|---|---|---|---|
| `make signoff` from a clean checkout, both configurations | SIGNOFF PASS for both, own checks pass | SIGNOFF PASS for release 1.0 (28 passed) and the walker slot (29 passed); every own check of both passes (scan shift, reset checks, visit bounds 952, 751, 954, 948 cycles, targets, walker-slot-check, walker-slot-wiring); `make signoff` exit 0 | f92016d, clean5 | met |
| sign-off of the ECO configuration | SIGNOFF PASS | SIGNOFF PASS, 30 passed (frozen, equiv and rtl among them) | 3f59306, wsign4 on ws5; f92016d, clean5 and wsrelease6 on clean5's build | met |
| frozen: ports, pins, pin order, outline, placement, clock tree | unchanged but for listed cells | no released cell moved or resized; 21 new flops as clock sinks and the scan-enable buffer, listed | 3f59306, wsign4 | met |
| released wiring | unchanged but for nets given to the route | 314 of 56,313 released signal nets rewired, every one given to the route; none missing (`make walker-slot-wiring`) | 3f59306, ws5; f92016d, clean5 (the same 314, COMPARE PASS) | met |
| cells added | about 30 flops and their logic | 248 cells (21 scan flops, the scan-enable buffer; 144 gates LVT after the route), 1 hold buffer | 3f59306, ws5 | reported |
| setup, all modes, SS to FF | no negative slack | +7.92 ps at SS (`u_walker.walk_addr[6]` into a state macro; +9.36 ps in ws3) | 3f59306, wsign4 | met |
| hold, all modes | no negative slack | +2.683 ps at FF (released paths) | 3f59306, wsign4 | met |
| throughput, `bench_slot_cycles` | at most 2.0 | 1.999, no slot withheld (white-box count 0 of 4,321) | 3f59306, wsign4; 275e34d, visit2 | met |
| latency, `bench_latency_cycles` | at most 8 cycles | 6 | 3f59306, wsign4 | met |
| visit bound under flood, hammer, both at once, pause then stream | 1,024 cycles | 952, 751, 954, 948 (way 0; way 1 at most 944) | 275e34d, visit2 (`make walker-slot-visit`); f92016d, clean5 (the same figures, in its own checks) | met |
| visit bound, whole table stale at one tick (`+test=stale_tick`) | 1,024 cycles | 1,025 and 1,026 (1,026 to 1,029 on other seeds of the case; a third attempt gave 1,022 here but 1,025 on two seeds) | 275e34d, visit2; f92016d, storm3 (`make walker-slot-storm`) | missed after three attempts, open (E8) |
| fragment rate under attack loads | stated | flood 2.098, hammer 2.126, both 2.546, pause then stream 2.538, stale tick 3.188 cycles a fragment | 3f59306, wsign4 | reported |
| known-verdict fragment's longest wait under attack loads | stated | 8 cycles in each, 1,032 when the table goes stale at once | 3f59306, wsign4 | reported |
| deadlock freedom of the request (E4) | no state without progress | slot pipeline model passes; the plan's first request is caught | 75e2c15, `make model` (its runs are the table of `doc/model_checking.rst`, section Results) | met |
| scan chains | 16, within 2% | 424 to 432 flops (1.85%) | 3f59306, wsign4 | met |
| electrical, all modes | within limits | pass; scan-enable slew at SS 108.9 ps on the new flops and 198.9 ps on the released `net11890` (174.0 ps in release 1.0), limit 320 ps | 3f59306, wsign4; handoff5 | met |
| power | reported | 66.316 mW minimum-fragment workload, 61.393 mW BIST; drop 0.81% and 0.76% | f92016d, wsrelease6 and clean5 (`walker_slot_bist_power`) | reported |
| LEF equal to v1.0's in outline, pins, obstructions | equal | equal: outline, 1,127 pins, pin order, and obstructions (11,081 shapes; the ECO's own lie 0.000 um2 outside v1.0's) | 3f59306, handoff5; f92016d, handoff7 on clean5 (the same LEF checks pass; the same 40 and 24 model figures) | met |
| timing models against v1.0's | every change listed | 40 port figures beyond 2 ps at SS and 24 at FF in func, largest `scan_out[6]` +23.4 ps; all listed (`runs/handoff5_models.txt`, integration notes) | 3f59306, handoff5 | listed |
| scan description against v1.0's | every change listed | released order kept, 21 flops added, `scan_out` of chains 3, 4, 6 inverted (`runs/handoff5_scan.txt`) | 3f59306, handoff5 | listed |
| release bars of the ECO configuration (`signoff run --release`) | SIGNOFF PASS | SIGNOFF PASS, 30 passed (lock compared), on clean5's walker slot database; figures equal to wsign4's (`runs/wsrelease6_summary.txt`); wsrelease5 gave the same on clean4's | f92016d, wsrelease6 | met |

## Release 1.2: the compact derivative

![routed layout of the compact derivative after its ECO, run ceco3](runs/ceco3_routed.png)

Release 1.2 adds `vru_compact`, release 1.1's block (the walker slot's patched RTL and bench, unchanged) on an outline
for 65% utilization at synthesis instead of 52%, for the DPU's two instances. Its layout is new: a fresh synthesis,
the flow variant `compact` and its ECO variant `compact_eco`, with the floorplan redesigned from the data flow (channels
sized from their cells, the hold pair against the north edge, pin regions checked against their pins) and the grid,
M7 bands and bumps laid again (specification, chapter Compact derivative; `doc/compact.rst`). Outline, start
utilization, placed ceiling, floorplan, the flow's hold margin and hold cells of each layout come from one parameter
set, `flow/variants.toml`; the derivative's ECO steps beyond release 1.0's are set in `flow/compact.mk` (specification,
section Repairs and ECO). Its configuration is `signoff/vru_compact.toml` with the locked
`signoff/vru_compact.limits.toml`. The picture is the routed ECO database of run ceco3, coloured as release 1.0's.

**The derivative's layout of run ceco3 is signed off (SIGNOFF PASS vru-compact, 28 passed, run csign2 on commit
f797e56, figures in `runs/signoff.csv`), but release 1.2 is not made.** The layout was built step by step in the working
folder (runs croute2 and ceco3, `runs/compact_route2.rst`), not by `make signoff-compact` from a clean checkout, and the
own checks (run cown2) miss two targets of `make targets`: core_clk skew 25.3 ps at SS against 25, and the placed share
70.4% against the 70% ceiling. Both stand in `signoff/pending` after two attempts each. `signoff run --release` on
the same build also passes (run crelease1, 29 passed with the record check), but that build is the working folder's. The first layout (runs croute1
to cown1, commit 1574497, `runs/compact_route1.rst`) is superseded; some of its figures stand in parentheses below.

| target | limit | release 1.1 | derivative | commit, run | state |
|---|---|---|---|---|---|
| die area | at most 29,500 um2 (derivative) | 35,932.6 um2 | 29,123.0 um2 (208.345 x 139.783 um) | f797e56, csign2 | met |
| utilization at synthesis | at least 65% (derivative) | 52.6% | 65.2% (cells 5,858 and macros 12,608 um2, core 206.172 x 137.43 um) | f797e56, cown2 (`make targets`) | met |
| placed share of the core | at most 70% (derivative), 65% (release 1.0) | 56.8% after the ECO | 68.1% after placement, 70.21% after global route, 70.4% after the ECO (first layout: 70.7%) | fe6fe55, croute2; f797e56, cown2 | missed after the ECO (two attempts) |
| pin regions against their pins | every edge long enough | as release 1.0 | south 21.67 um for 18.34 um needed; west, north and east with room | 1574497, compact1 | met |
| global route | no overflow | 0 | 0, usage 30.6% | fe6fe55, croute2 | met |
| routing, DRC, LVS | clean | clean | 0 router markers; DRC and LVS pass | f797e56, ceco3, csign2 | met |
| setup, all modes, SS to FF | no negative slack | +7.92 ps | +11.38 ps at SS | f797e56, csign2 | met |
| hold, all modes | no negative slack | +2.683 ps | +4.30 ps at FF (first layout: -0.495 ps) | f797e56, csign2 | met |
| slew, capacitance, fanout | Liberty's limits | 0 pins over | 0 pins over | f797e56, csign2 | met |
| clock slew | 60 ps | 57.9 ps | 51.3 ps at TT (first layout: 87.0 ps on tck) | f797e56, csign2 | met |
| clock skew | 25 ps | core_clk 21.7, tck 14.8 ps (SS, release 1.0's tree) | core_clk 25.3 (SS) and 20.4 ps (FF); ctrl_clk 19.6 and 10.2 ps; tck 17.9 and 14.3 ps | f797e56, cown2 (`make targets`) | missed (core_clk at SS, two attempts) |
| port skew | sign-off's limit | 13.9 ps (release 1.0, signoff9) | 14.9 ps | f797e56, csign2 | met |
| scan chains | 16, within 2% | 16 of 424 to 432 | 16 of 425 to 426 (0.23%), one lockup latch | f797e56, cown2 | met |
| scan shift and reset check on the netlist | pass | pass | pass, 16 chains; no unknown control output (netlist and RTL) | f797e56, cown2 | met |
| visit bounds and eviction queue (white-box) | 1,024 cycles, no queue violation | 952, 751, 954, 948 | the same RTL: 952, 751, 954, 948; 0 queue violations | f797e56, cown2 | met |
| SLVT share | at most 28% | 6.8% | 7.7% | f797e56, cown2 | met |
| function checks on RTL and netlists, coverage, mutants, equivalence, crossings | pass | pass | pass (bench 17, gatesim 24, equiv, rtl, crossings) | f797e56, csign2 | met |
| power, heavier workload | reported | 66.3 mW | 66.44 mW, minimum-fragment workload; 61.50 mW with BIST on all ten macros (drop 0.872%) | f797e56, csign2; cbist1 | reported |
| static IR drop | at most 2.4% | 0.81% | 0.919% at the workload's power (early grid run 1.47% VDD, 1.07% VSS at 66.3 mW, run cir1) | f797e56, csign2 | met |
| release bars (`signoff run --release`) | SIGNOFF PASS | SIGNOFF PASS, 30 passed (wsrelease6) | SIGNOFF PASS, 29 passed (record within 2% of csign2's figures, lock compared), on the working folder's build, not a clean one (`runs/crelease1_summary.txt`) | f797e56, crelease1 | met on this build |
| hand-off views | every view, every check | pass | not built (`make handoff-compact`) | - | not run |
| `make signoff-compact` from a clean checkout | SIGNOFF PASS and every own check | - | not run | - | not run |
| CI with the derivative's flow | passes, near 20 minutes | - | pass in 10 to 15.5 minutes on clean clones, lock compared | f08dd86, ci23; f797e56, ci24; c411dc2, ci25 | met |

A release is named by its commit; the repository carries no tags. To rebuild one, check out its commit and run `make
signoff` (releases 1.0 and 1.1, both configurations) or, from release 1.2 on, `make signoff-compact`.

## Closed and open

Closed: the specification, interface specification, integration notes, test description and review tables; the Python
reference model; the RTL of every unit; the self-checking testbench with its twelve runs, full line and branch coverage
and the mutant check; the two Murphi models (`make model`, outside CI); the constraints of the four modes, with the
resets asynchronous in func and bist and timed inputs in the test modes, and `scan_en` timed in shift; the flow from
synthesis to GDS with the frozen outline, a gap between the stacked macros, M5 straps every 2.7 um, clock gates split to
the leaf level and the core_clk leaves balanced after the tree; the ECO stage on the routed block (clock gates to ICGx5,
leaf balancing, repairs in every mode and corner on extracted parasitics, a full detailed route along kept guides, a
threshold-voltage trim of the clock leaves that keeps every margin); the sign-off configuration of every check; the
hand-off views (`make handoff`) with their own checks; the project's own checks (scan shift, four-state reset check,
targets from the database, the walker's visit bound and its check of passed sets), each seen to fail on a bad input;
the age walker's candidate map (design review I1 closed, 1,312 to 195 cycles); the ECO's balancing of ctrl_clk, its
trim of both trees without the lockup latch, and its port buffers; the clean `make signoff` of e96b274 and release 1.0
with both netlist simulations (scan shift through every chain, `make scan-sim`, and BIST of all ten macros
with per-macro pass and fail through the TAP, `+test=bist_all` in sign-off's `gatesim`) run on its final netlist. Release 1.1 (f594b46): the walker slot ECO, design review I5 closed but for the stale-tick case, with the clean
`make signoff` of f92016d (run clean5) and its release run (wsrelease6). Since then: the white-box bench checks the walker's eviction
queue against a reference in every load, and fails on a room rule that over-commits it (`tb/evict_queue_check.sv`, runs
queue1 and queuefault1, `runs/queue_check1.rst`); `runs/signoff.csv` holds the walker slot's figures of the release's
build (run wsrecord7). The compact derivative's layout of run ceco3 gives SIGNOFF PASS (run csign2, figures in
`runs/signoff.csv`), with its tck clock slew, hold and slew misses of the first layout closed in the ECO (specification,
section Repairs and ECO).

Open:
- release 1.1 (section above): the timing-model figures beyond 2 ps, each listed in the integration notes (row
  `handoff-walker-slot` in `signoff/pending`), and the visit bound when the whole table goes stale at one epoch tick,
  1,025 and 1,026 cycles against 1,024 (row `walker-slot-storm`, design review E8, three attempts);
- release 1.2, the compact derivative (section above): its layout of run ceco3 gives SIGNOFF PASS (run csign2), but
  `make targets` misses core_clk skew (25.3 ps at SS against 25) and the placed ceiling (70.4% against 70%), each in
  `signoff/pending` after two attempts; `make signoff-compact` from a clean checkout and the hand-off views have not
  been made, so release 1.2 is not made;
- design review row I5 on release 1.0 (fixed in release 1.1 but for the case above): under full load with most contexts able to age (a flood of datagrams that never send a first
  fragment), the walk is again limited to one edge in four and exceeds the 1,024-cycle bound. The white-box flood run
  (`make visit-flood`, run flood2) fails with a largest gap of 1,158 cycles in way 0 and 1,096 in way 1, and the cycle
  model (`model/walk_model.py`) gives up to 1,188. That gap stays within a third of the shortest epoch. Worse, a stream
  of fragments of one datagram writes its way in every slot and stops that way's walk for as long as the stream lasts
  (hammer run: 6,192 cycles in way 0, way 1 at 195); fragment slots still evict stale ways of their own set in place.
  A slot withheld for a starved walk would fix both and needs an RTL change and a new layout. The miss stands in
  `signoff/pending` under the project's own key `visit-flood`, which `signoff` does not judge (run release2, `runs/eco11.rst`);
- design review row I4: surviving mutants, each argued in `tb/README.rst`;
- thin margins on eco11: hold +2.7 ps at FF (the ECO's route used 7.6 of its 8 ps hold margin), clock slew 57.9 of 60
  ps at TT, core_clk skew 24.1 of 25 ps at FF.

## Running

Tools: the installed `signoff` command, which is the project's sign-off and is needed by `make ci`, `make bench`,
`make mutants`, `make early` and `make signoff`; OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform; Yosys;
Verilator; Icarus Verilog for the own netlist checks; rumur from Debian for `make model`.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, and `make walker-slot-bench` |
| `make bench` | the twelve testbench runs under `signoff` |
| `make place`, `make cts`, `make grt`, `make route` | the flow up to that stage, in `build/flow` |
| `make eco` | the ECO stage on the routed database, as the flow variant `eco`, with its check of every mode and corner against the routed block (about 45 minutes on 14 threads) |
| `make handoff` | the hand-off views and their own checks, into `build/handoff` |
| `make handoff-faults` | the LEF and model checks on broken copies of those views (an M7 obstruction over the die, a pin moved off its edge, VDD on M6, a model without one port's arcs, the slow model against fast timing) and the scan description on a database with a cut chain, each of which must fail, and on the views as built, which must pass |
| `make finish` | the flow to the final database, netlist, SPEF and GDS: 8 threads to global route, 14 for detailed route (`FLOW_CORES`, `FLOW_ROUTE_CORES`), about 65 minutes |
| `make signoff` | `make finish`, the ECO (`make eco`), then `signoff run` with every check, power and drop on the BIST workload, and the own checks (about 2 hours of flow and ECO and 40 minutes of checks); then the walker slot ECO and the same for it (about an hour more); fails if any of them fails |
| `make scan-sim`, `make xcheck`, `make targets` | the own checks on the final netlist and database: scan shift through all chains, the four-state reset check, and the targets that `signoff` does not measure |
| `make visit-bound` | the age walker's visit bound in a white-box bench build (`tb/run_bench.sh --whitebox`) |
| `make visit-flood` | the same bound under a flood of contexts that can age (`+test=flood`) and under one datagram's stream (`+test=hammer`); both fail on release 1.0's RTL (design review I5, fixed in release 1.1) |
| `make walker-slot-src`, `make walker-slot-bench` | the patched copy in `build/walker_slot/src`, and its testbench under the ECO configuration (in CI) |
| `make walker-slot-visit`, `make walker-slot-storm` | the white-box runs of the patched copy: visit bound and withheld slots under every load; the stale-tick run, which misses by two cycles |
| `make walker-slot-synth`, `make walker-slot-reference`, `make walker-slot-db` | the patched copy's synthesis, the equivalence reference, and the ECO database (edit, incremental route, repairs, finish) |
| `make walker-slot-db WALKER_SLOT_HOLD=0 WALKER_SLOT_SE_BUFFER=0` | the earlier route of run ws3: released nets may be rerouted and the new flops share a released scan-enable buffer (not the release's; the defaults are 1) |
| `make walker-slot-check`, `make walker-slot-own-checks` | every mode and corner of the ECO against release 1.0, and the own checks on the ECO |
| `make walker-slot-wiring` | the wiring of every released net in the ECO database against release 1.0's: only nets given to the route may differ (`scripts/compare_wiring.py`; part of `make signoff`) |
| `make handoff-walker-slot` | the ECO's hand-off views and their comparison with release 1.0's |
| `make ir-report` | the worst drop of each rail in the workload and BIST sign-off runs |
| `make model` | the two Murphi models |
| `tb/run_bench.sh` | the bench alone in Verilator; `--faults` builds the deliberate-fault version |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |
| `python3 model/walk_model.py` | the cycle model of the age walk at full load (design review I5) |
| `openroad -no_init -python scripts/layout_png.py ODB PNG` | the layout picture |
| `python3 scripts/worst_paths.py build/signoff/vru OUT [RUN]` | the worst setup and hold path of each mode from a sign-off run |

`build/` holds every generated file and is never committed.
