# dentil-vru

dentil-vru is the IPv4/IPv6 fragment reassembly block (`vru`) of a DPU firewall datapath, one instance per 400 Gb/s
port. It reassembles nothing: it tracks the fragments of each datagram by key in a two-way, 256-set context table, holds
up to eight fragments per datagram until the ACL engine's verdict arrives, and then forwards their descriptors to egress
or returns their buffer handles. It runs at 1.2 GHz in ASAP7, flat, with ten SRAM macros, March C- memory BIST behind an
IEEE 1149.1 TAP, and 16 scan chains. The specification is in `doc/` (start at `doc/index.rst`; ports, words, rules and
registers are in `doc/interface.rst`, and the changes of each release in `doc/changes.rst`).

![routed layout, run eco12](runs/eco12_routed.png)

Routed layout of run eco12, the ECO database that sign-off judges (`scripts/layout_png.py`): macros grey, standard
cells coloured by unit (context pipeline red, hold queue blue, policy queue green, egress orange, registers pink, TAP
and BIST cyan), clock, repair and hold buffers dark grey, the age walker mid grey, taps light grey; fill and decap are
left out.

**The current layout is eco12: release 1.1's block with four RTL faults and one constraint mended, laid out again on
release 1.0's frozen outline.** The RTL of commit b8b8590 is release 1.1's (the walker slot is now part of `rtl/` and
`tb/`) with these repairs (`doc/changes.rst`): a BIST request waits until both ready outputs have fallen and keeps the
verdict port and the age walk open while a fragment waits in the port register, completion compares the saturated count,
and `MBIST_STAT` shows only states that the core had. The SDC now applies the fakerams' 10% derate to their setup and
hold checks too (55 ps each). Each repair has a test in the project's testbench that failed before it and passes after
it (`runs/repair1.rst`). The flow (run route8) and the ECO (eco12) ran step by step in the working folder, and `signoff
run --record` on eco12 gives **SIGNOFF PASS** for `vru`, 28 passed, in every mode at SS, TT and FF (run signoff11). The
BIST power run and every own check pass too. `make handoff` on it writes every view and passes every check (run
handoff12). `signoff run --release` on the same build passes too (run release13, 29 passed with the record check). This
layout is not tagged as a release, because `make signoff` from a clean checkout has not been run on it. Release 1.0
(e96b274) and release 1.1 (f594b46, built at f92016d) are unchanged; their tables, and that of the compact derivative,
are in `runs/releases.md`.

## Targets and results

Each figure names the commit and the run that produced it. The record of the repairs, their tests and the new layout
is `runs/repair1.rst`; `runs/runs.rst` has the table of runs. signoff11 ran on commit 8e8bb06 (the sign-off
configuration, constraints and bench that this table describes), on the database that the flow of b8b8590 (route8)
and the ECO scripts of 557b33f (eco12) built. The fakerams have a typical timing view only, so every figure that rests
on it is an estimate (specification, section Clocks and modes): setup and hold, the macro input slacks,
clock insertion, power and drop are marked so.

| target | limit | measured | commit, run | state |
|---|---|---|---|---|
| throughput, `bench_slot_cycles` | at most 2.0 | 1.999 | 8e8bb06, signoff11 | met |
| latency, `bench_latency_cycles` | at most 8 cycles | 6 | 8e8bb06, signoff11 | met |
| testbench runs on the RTL | all pass | 12 of 12, with the attack loads and the new BIST and completion tests chained in | 8e8bb06, signoff11 | met |
| tests of the repairs | each fails before its repair and passes after | `bist_race`, `bist_hold_wait`, `coverage_rules` and `bist_capture` fail on f0ffc66 (and `bist_capture` on 7893dfd) and pass on b8b8590 | f711c30 and dcc1501, fixtest1 (`runs/repair1.rst`) | met |
| testbench runs on both netlists (`gatesim`) | all pass | 24 of 24 | 8e8bb06, signoff11 | met |
| coverage of lines and branches | 90% | 100% and 100% (919 lines, 499 branches; one exclusion, with its reason) | 8e8bb06, signoff11 | met |
| mutants, all modules and control logic | 85% and 70% | 93.3% and 95% | 8e8bb06, signoff11 | met |
| equivalence and RTL match, structure, crossings | pass | pass (106 crossings) | 8e8bb06, signoff11 | met |
| setup in all four modes at SS, TT, FF (estimate) | no negative slack | +11.12 ps at SS (`u_sched.a_frag_parts[6]`) | 8e8bb06, signoff11 | met |
| hold in all four modes at SS, TT, FF (estimate) | no negative slack | +6.01 ps at FF | 8e8bb06, signoff11 | met |
| macro inputs against 55 ps setup and hold (estimate) | no negative slack | setup +18.10 ps at SS (`u_state_1.u_macro/addr_in[4]`), hold +13.55 ps at FF (`u_state_1.u_macro/wd_in[31]`), in every mode (`make macro-slack`) | 8e8bb06, macro12 | met |
| slew, capacitance, fanout | Liberty's limits | 0 pins over; worst slew 0.317 ns against 0.32 at SS | 8e8bb06, signoff11 | met |
| buffer at every port | sign-off's rule | 0 ports meet logic directly | 8e8bb06, signoff11 | met |
| clock slew | 60 ps | 48.4 ps at TT | 8e8bb06, signoff11 | met |
| port registers near the clock's mean | 5% of the period (41.65 ps) | 12.2 ps | 8e8bb06, signoff11 | met |
| clock skew (compute-stage budget) | 25 ps | core_clk 20.1 ps, ctrl_clk 15.5 ps, tck 9.8 ps (SS); 23.2, 15.8, 6.8 ps (FF) | 8e8bb06, own11 (`make targets`) | met |
| clock insertion delay (estimate at the macros) | not given | core_clk 371 to 391 ps, ctrl_clk 387 to 402 ps, tck 121 to 131 ps (SS); macros 50 to 79 ps ahead of the registers' mean | 8e8bb06, own11 (`make targets`) | reported |
| placed instances | about 50,000 | 56,839 | 8e8bb06, signoff11 | met |
| die area (outline frozen at f2e0c09) | 35,900 to 35,950 um2 | 35,932.6 um2 | 8e8bb06, signoff11 | met |
| utilization at synthesis | 52% | 52.7% (core 229.39 x 152.82 um); 57.3% placed after the ECO | 8e8bb06, own11 (`make targets`) | met |
| SLVT share | at most 28% of cells | 6.5% | 8e8bb06, own11 (`make targets`) | met |
| scan chains | 16, lengths within 2% | 16 chains of 425 to 426 flops (0.23%) | 8e8bb06, own11 (`make targets`) | met |
| lockup latch where a chain changes clock | DLLx1 at every change | 1 change, 1 DLLx1 | 8e8bb06, own11 (`make targets`) | met |
| scan shift through every chain, final netlist | pass | pass, 16 chains, 6,807 scan flops | 8e8bb06, own11 (`make scan-sim`) | met |
| no unknown control output after reset (Icarus) | pass | pass on the final netlist and the RTL | 8e8bb06, own11 (`make xcheck`) | met |
| age walker visit bound (white-box bench) | 1,024 cycles | 195 cycles in the minimum-fragment workload; 952, 751, 954 and 948 under flood, hammer, both, and pause then stream (`make visit-bound`) | 8e8bb06, own11 | met |
| visit bound, whole table stale at one tick | 1,024 cycles | 1,025 and 1,026 (`make visit-storm`) | b8b8590, storm12 | missed, open (design review E8) |
| power, heavier workload (estimate) | estimate about 50 mW | 66.83 mW minimum-fragment workload, 61.90 mW BIST | 8e8bb06, signoff11 and bist11 | reported |
| static IR drop at the simulated power (estimate) | at most 2.4% | 0.71% VDD, 1.01% VSS (workload); 0.69%, 0.96% (BIST) | 8e8bb06, signoff11 and bist11 (`make ir-report`) | met |
| routing, DRC, LVS, antennas | clean | 0 router markers; DRC and LVS pass; no antenna rules in the kit | 8e8bb06, signoff11 | met |
| hand-off views and their checks | every view, every check | GDS, netlist, SPEF, SDC, LEF, 16 Liberty models, scan description; LEF and model checks pass (no port check of a model more than 2 ps from flat timing); new views, since the layout is new (`runs/handoff12_summary.txt`) | 8e8bb06, handoff12 (`make handoff`) | met |
| `make signoff` from a clean checkout | SIGNOFF PASS and every own check | not run on this layout | - | not run |
| release bars (`signoff run --release`) | SIGNOFF PASS | SIGNOFF PASS, 29 passed, the record check within 2% of signoff11's figures (lock compared; `runs/release13_summary.txt`) | e73f5ca, release13 | met |
| CI (`make ci`) | passes | pass in 12.4 and 11.7 minutes on clean clones, lock compared | 8e8bb06, ci26; e73f5ca, ci27 | met |

## Closed and open

Closed: the specification, interface specification, integration notes, test description and review tables; the Python
reference model; the RTL of every unit with the walker slot; the self-checking testbench with its twelve runs, the
attack loads, the directed BIST tests, full line and branch coverage and the mutant check; the two Murphi models (`make
model`, outside CI); the constraints of the four modes, with the macros' derate on their checks; the flow from synthesis
to GDS on the frozen outline and the ECO stage on the routed block (repairs in every mode and corner on extracted
parasitics, full routes along kept guides, the trim of the clock leaves, and hold, slew, clock-gate and port-buffer
repairs on the route's extraction); the sign-off configuration of every check; the project's own checks, each seen to
fail on a bad input; releases 1.0 (e96b274) and 1.1 (f594b46); and the four RTL faults and the derate of the macro
checks, each with its test, in the layout of eco12 (SIGNOFF PASS, run signoff11).

Open:
- the visit bound when the whole table goes stale at one epoch tick, 1,025 and 1,026 cycles against 1,024 (row
  `visit-storm` in `signoff/pending`, design review E8, three attempts);
- `make signoff` from a clean checkout of the new layout, which is needed before it can be released; a known limit of
  the status read (integration notes, section Test);
- weaknesses found and not mended (`runs/repair1.rst`): an empty hold bank stops every fragment grant, and the reference
  model keeps a total beyond 16 KB as the real end, so it is no independent check of the count comparison there;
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
| `make signoff` | `make finish`, the ECO, then `signoff run` with every check, power and drop on the BIST workload, and the own checks; fails if any of them fails |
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
