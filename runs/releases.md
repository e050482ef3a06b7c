# Earlier releases and the derivative

The README's tables of release 1.0, release 1.1 and the compact derivative, as they stood at commit 9db3bbd, before the
repairs of 7893dfd and b8b8590 and the new layout. Each figure names its commit and run; the layouts they describe are
built at those commits.

## Release 1.0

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

![routed layout of the walker slot ECO, run ws5](walker_slot4_routed.png)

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

![routed layout of the compact derivative after its ECO, run ceco3](ceco3_routed.png)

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

