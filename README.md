# dentil-vru

dentil-vru is the IPv4/IPv6 fragment reassembly block (`vru`) of a DPU firewall datapath, one instance per 400 Gb/s
port. It reassembles nothing: it tracks the fragments of each datagram by key in a two-way, 256-set context table, holds
up to eight fragments per datagram until the ACL engine's verdict arrives, and then forwards their descriptors to egress
or returns their buffer handles. It runs at 1.2 GHz in ASAP7, flat, with ten SRAM macros, March C- memory BIST behind an
IEEE 1149.1 TAP, and 16 scan chains. The specification is in `doc/` (start at `doc/index.rst`; ports, words, rules and
registers are in `doc/interface.rst`, and the changes of each release in `doc/changes.rst`).

![routed layout, run eco13](runs/eco13_routed.png)

Routed layout of run eco13, the ECO database that sign-off judges (`scripts/layout_png.py`): macros grey, standard
cells coloured by unit (context pipeline red, hold queue blue, policy queue green, egress orange, registers pink, TAP
and BIST cyan), clock, repair and hold buffers dark grey, the age walker mid grey, taps light grey; fill and decap are
left out.

**The current layout is eco13: release 1.1's block with four RTL faults and one constraint mended, laid out again on
release 1.0's frozen outline.** The RTL of commit 1ad1b9c is release 1.1's (the walker slot is now part of `rtl/` and
`tb/`) with these repairs (`doc/changes.rst`): a BIST request waits until both ready outputs have fallen and keeps the
verdict port and the age walk open while a fragment waits in the port register, completion compares the saturated count,
and `MBIST_STAT` shows only states that the core had, also when a core reset comes within three `tck` periods of done.
The SDC applies the fakerams' 10% derate to their setup and hold checks too (55 ps each). Each repair has a test in the
project's testbench that failed before it and passes after it (`runs/repair1.rst`, `runs/repair2.rst`). `make signoff`
ran on a clean clone of 1ad1b9c with an empty build folder: the flow (run route9), the ECO (eco13), the sign-off run
(signoff12), the BIST power run and every own check. Every step passed except the record check, which compares with the
figures recorded for the previous layout and failed on one of them (848 excepted endpoints against 832). `signoff run
--record` on eco13 then gives **SIGNOFF PASS** for `vru`, 28 passed, in every mode at SS, TT and FF (run signoff13).
`signoff run --release` on the same build passes too (run release14, 29 passed with the record check). This layout is
not tagged as a release. Release 1.0 (e96b274) and release 1.1 (f594b46, built at f92016d) are unchanged; their tables,
and that of the compact derivative, are in `runs/releases.md`.

## Targets and results

Each figure names the commit and the run that produced it. The records of the repairs, their tests and the layouts are
`runs/repair1.rst` and `runs/repair2.rst`; `runs/runs.rst` has the table of runs. eco13 is the database that `make
signoff` built on a clean clone of 1ad1b9c (runs route9 and eco13). signoff13 ran on it at commit 4a87778, whose changes
after 1ad1b9c are the bench and the documents, and own12 and bist12 ran within `make signoff` at 1ad1b9c. The fakerams
have a typical timing view only, so every figure that rests on it is an estimate (specification, section Clocks and
modes): setup and hold, the macro input slacks, clock insertion, power and drop are marked so.

| target | limit | measured | commit, run | state |
|---|---|---|---|---|
| throughput, `bench_slot_cycles` | at most 2.0 | 1.999 | 4a87778, signoff13 | met |
| latency, `bench_latency_cycles` | at most 8 cycles | 6 | 4a87778, signoff13 | met |
| testbench runs on the RTL | all pass | 12 of 12, with the attack loads and the directed BIST, capture and completion tests chained in | 4a87778, signoff13 | met |
| tests of the repairs | each fails before its repair and passes after | `bist_race`, `bist_hold_wait`, `coverage_rules` and `bist_capture` fail on f0ffc66 (and `bist_capture` on 7893dfd) and pass on b8b8590; `bist_reset_capture` fails on b4c259e (6 captures of done without the fail bits) and passes on 1ad1b9c | f711c30 and dcc1501, fixtest1 (`runs/repair1.rst`); 736ce7a, fixtest2 (`runs/repair2.rst`) | met |
| testbench runs on both netlists (`gatesim`) | all pass | 24 of 24 | 4a87778, signoff13 | met |
| coverage of lines and branches | 90% | 100% and 100% (924 lines, 501 branches; one exclusion, with its reason) | 4a87778, signoff13 | met |
| mutants, all modules and control logic | 85% and 70% | 93.3% and 95% | 4a87778, signoff13 | met |
| equivalence and RTL match, structure, crossings | pass | pass (108 crossings) | 4a87778, signoff13 | met |
| setup in all four modes at SS, TT, FF (estimate) | no negative slack | +14.01 ps at SS (`u_ctx.d_end_total[3]`) | 4a87778, signoff13 | met |
| hold in all four modes at SS, TT, FF (estimate) | no negative slack | +5.02 ps at FF | 4a87778, signoff13 | met |
| macro inputs against 55 ps setup and hold (estimate) | no negative slack | setup +17.74 ps at SS (`u_state_1.u_macro/addr_in[3]`), hold +15.16 ps at FF (`u_bitmap_0.u_macro/wd_in[35]`), in every mode (`make macro-slack`) | 4a87778, macro13 | met |
| slew, capacitance, fanout | Liberty's limits | 0 pins over | 4a87778, signoff13 | met |
| buffer at every port | sign-off's rule | 0 ports meet logic directly | 4a87778, signoff13 | met |
| clock slew | 60 ps | 48.5 ps at TT | 4a87778, signoff13 | met |
| port registers near the clock's mean | 5% of the period (41.65 ps) | 12.9 ps | 4a87778, signoff13 | met |
| clock skew (compute-stage budget) | 25 ps | core_clk 22.4 ps, ctrl_clk 23.2 ps, tck 8.6 ps (SS); 23.0, 12.5, 6.1 ps (FF) | 1ad1b9c, own12 (`make targets`) | met |
| clock insertion delay (estimate at the macros) | not given | core_clk 369 to 391 ps, ctrl_clk 351 to 374 ps, tck 128 to 136 ps (SS); macros 47 to 77 ps ahead of the registers' mean | 1ad1b9c, own12 (`make targets`) | reported |
| placed instances | about 50,000 | 56,638 | 4a87778, signoff13 | met |
| die area (outline frozen at f2e0c09) | 35,900 to 35,950 um2 | 35,932.6 um2 | 4a87778, signoff13 | met |
| utilization at synthesis | 52% | 52.7% (core 229.39 x 152.82 um); 57.2% placed after the ECO | 1ad1b9c, own12 (`make targets`) | met |
| SLVT share | at most 28% of cells | 6.5% | 1ad1b9c, own12 (`make targets`) | met |
| scan chains | 16, lengths within 2% | 16 chains of 425 to 426 flops (0.23%) | 1ad1b9c, own12 (`make targets`) | met |
| lockup latch where a chain changes clock | DLLx1 at every change | 1 change, 1 DLLx1 | 1ad1b9c, own12 (`make targets`) | met |
| scan shift through every chain, final netlist | pass | pass, 16 chains, 6,807 scan flops | 1ad1b9c, own12 (`make scan-sim`) | met |
| no unknown control output after reset (Icarus) | pass | pass on the final netlist and the RTL | 1ad1b9c, own12 (`make xcheck`) | met |
| age walker visit bound (white-box bench) | 1,024 cycles | 192 cycles in the minimum-fragment workload; 952, 751, 954 and 948 under flood, hammer, both, and pause then stream (`make visit-bound`) | 1ad1b9c, own12 | met |
| visit bound, whole table stale at one tick | 1,024 cycles | 1,025 and 1,026 (`make visit-storm`) | b8b8590, storm12 | missed, open (design review E8) |
| power, heavier workload (estimate) | estimate about 50 mW | 66.53 mW minimum-fragment workload, 61.61 mW BIST | 4a87778, signoff13 and 1ad1b9c, bist12 | reported |
| static IR drop at the simulated power (estimate) | at most 2.4% | 0.84% VDD, 0.69% VSS (workload); 0.80%, 0.66% (BIST) | 4a87778, signoff13 and 1ad1b9c, bist12 (`make ir-report`) | met |
| routing, DRC, LVS, antennas | clean | 0 router markers; DRC and LVS pass; no antenna rules in the kit | 4a87778, signoff13 | met |
| hand-off views and their checks | every view, every check | GDS, netlist, SPEF, SDC, LEF, 16 Liberty models, scan description; LEF and model checks pass (no port check of a model more than 2 ps from flat timing); new views, since the layout is new (`runs/handoff13_summary.txt`) | ea83e19, handoff13 (`make handoff`) | met |
| `make signoff` from a clean checkout | SIGNOFF PASS and every own check | every step passes except the record check, which failed on the previous layout's recorded figures (848 excepted endpoints against 832) and was renewed by signoff13 | 1ad1b9c, signoff12 (`runs/signoff12_summary.txt`) | not met in one run: the record was renewed by signoff13 |
| release bars (`signoff run --release`) | SIGNOFF PASS | SIGNOFF PASS, 29 passed, the record check within 2% of signoff13's figures (lock compared; `runs/release14_summary.txt`) | ea83e19, release14 | met |
| CI (`make ci`) | passes | pass in 9.8 minutes on a clean clone, lock compared | 52f830c, ci28 | met |

## Closed and open

Closed: the specification, interface specification, integration notes, test description and review tables; the Python
reference model; the RTL of every unit with the walker slot; the self-checking testbench with its twelve runs, the
attack loads, the directed BIST tests, full line and branch coverage and the mutant check; the two Murphi models (`make
model`, outside CI); the constraints of the four modes, with the macros' derate on their checks; the flow from synthesis
to GDS on the frozen outline and the ECO stage on the routed block (repairs in every mode and corner on extracted
parasitics, full routes along kept guides, the trim of the clock leaves, and hold, slew, clock-gate and port-buffer
repairs on the route's extraction); the sign-off configuration of every check; the project's own checks, each seen to
fail on a bad input; releases 1.0 (e96b274) and 1.1 (f594b46); and the four RTL faults and the derate of the macro
checks, each with its test, in the layout of eco13, built by `make signoff` from a clean checkout (SIGNOFF PASS, run
signoff13).

Open:
- the visit bound when the whole table goes stale at one epoch tick, 1,025 and 1,026 cycles against 1,024 (row
  `visit-storm` in `signoff/pending`, design review E8, three attempts);
- `make signoff` passes in one run only once `runs/signoff.csv` holds the layout's figures: on a new layout its record
  check fails until `signoff run --record` renews them (signoff12, then signoff13);
- weaknesses found and not mended (`runs/repair1.rst`, `runs/repair2.rst`): an empty hold bank stops every fragment
  grant; the reference model keeps a total beyond 16 KB as the real end, so it is no independent check of the count
  comparison there; no test places a new rise of `START` or a TAP reset within three `tck` periods of done, and a
  capture after a new `START` needs an instruction load first;
- release 1.1's timing-model figures beyond 2 ps against v1.0 (row `handoff-walker-slot`);
- the compact derivative (`runs/releases.md`): its layout of run ceco3 is of the RTL before the repairs and misses
  core_clk skew and the placed ceiling (rows `compact-skew` and `compact-placed`); release 1.2 was not made;
- design review row I4: surviving mutants, each argued in `tb/README.rst`.

## Running

Tools: the installed `signoff` command, which is the project's sign-off and is needed by `make ci`, `make bench`,
`make mutants`, `make early` and `make signoff`; OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform; Yosys;
Verilator; Icarus Verilog for the own netlist checks; rumur from Debian for `make model`.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: `signoff run --only lock,design,bench,coverage,mutants`, the flow of the block and of the compact derivative through global placement with their checks, `signoff run --early` on both placed databases, and the floorplan script's stop on a short pin edge |
| `make bench` | the twelve testbench runs under `signoff` |
| `make place`, `make cts`, `make grt`, `make route` | the flow up to that stage, in `build/flow` |
| `make finish` | the flow to the final database, netlist, SPEF and GDS: 8 threads to global route, 14 for detailed route (`FLOW_CORES`, `FLOW_ROUTE_CORES`) |
| `make eco-db` | the ECO stage on the routed database, as the flow variant `eco` (repairs, full route along kept guides, trim, final report and GDS) |
| `make eco` | `make eco-db` and its check of every mode and corner against the routed block |
| `make signoff` | `make finish`, the ECO, then `signoff run` with every check, power and drop on the BIST workload, and the own checks; fails if any of them fails (on a new layout the record check fails until `signoff run --record` renews `runs/signoff.csv`) |
| `make handoff` | the hand-off views and their own checks, into `build/handoff` |
| `make handoff-faults` | the LEF and model checks on broken copies of those views, each of which must fail, and on the views as built, which must pass |
| `make own-checks` | `make scan-sim`, `make xcheck`, `make visit-bound` and `make targets` |
| `make scan-sim`, `make xcheck`, `make targets` | the own checks on the final netlist and database: scan shift through all chains, the four-state reset check, and the targets that `signoff` does not measure |
| `make visit-bound` | the white-box bench: the age walker's visit bound and withheld slots in the workload and under every attack load, with the eviction-queue check |
| `make visit-storm` | the white-box run in which the whole table goes stale at one epoch tick; it misses the bound by two cycles (open) |
| `make queue-fault` | the eviction-queue check on the room fault of `tb/faults`, which must be caught |
| `make ir-report` | the worst drop of each rail in the workload and BIST sign-off runs |
| `make model` | the two Murphi models |
| `make compact-...`, `make signoff-compact` | the compact derivative's flow, ECO and checks (`flow/compact.mk`) |
| `tb/run_bench.sh` | the bench alone in Verilator; `--whitebox` and `--faults` build the white-box and deliberate-fault versions |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |
| `python3 model/walk_model.py` | the cycle model of the age walk at full load |
| `openroad -no_init -python scripts/layout_png.py ODB PNG` | the layout picture |
| `python3 scripts/worst_paths.py build/signoff/vru OUT [RUN]` | the worst setup and hold path of each mode from a sign-off run |

The walker slot's ECO of release 1.1 (`eco/walker_slot/`, `flow/walker_slot*.mk` and its scripts, `make
walker-slot-db`, `make walker-slot-wiring`, `make handoff-walker-slot`) stays in the tree outside the build and CI; it
runs at commit f92016d. `build/` holds every generated file and is never committed.
