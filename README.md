# dentil-vru

dentil-vru is the IPv4/IPv6 fragment reassembly block (`vru`) of a DPU firewall datapath, one instance per 400 Gb/s
port. It reassembles nothing: it tracks the fragments of each datagram by key in a two-way, 256-set context table, holds
up to eight fragments per datagram until the ACL engine's verdict arrives, and then forwards their descriptors to egress
or returns their buffer handles. It runs at 1.2 GHz in ASAP7, flat, with ten SRAM macros, March C- memory BIST behind an
IEEE 1149.1 TAP, and 16 scan chains. The specification is in `doc/` (start at `doc/index.rst`; ports, words, rules and
registers are in `doc/interface.rst`).

![routed layout, run eco7](runs/eco7_routed.png)

Routed layout of run eco7, the ECO database that sign-off judges: macros grey, standard cells coloured by unit (context
pipeline red, hold queue blue, policy queue green, egress orange, registers pink, TAP and BIST cyan), clock, repair and
hold buffers dark grey, taps light grey; fill and decap are left out.

`signoff run` gives **SIGNOFF PASS** for `vru` on the ECO database of run eco7 (run signoff5, commit 47798de, RTL of
169c760). Every mode meets setup and hold at SS, TT and FF (+6.4 ps setup at SS, +4.5 ps hold at FF), no pin breaks a
slew, capacitance or clock-slew limit, the layout checks pass and the static drop is 0.74%. The project's own checks
pass too, the clock skews among them (core_clk 24.5 ps at SS against 25), except one: the age walker's visit bound
(1,312 cycles against 1,024 in the minimum-fragment workload, design review I1), which is listed in `signoff/pending`
with its cause. So `make signoff` ends with a failure, and release 1.0 is not made. A `make signoff` from a clean
checkout of 47798de (run signoff6, 1 h 53 min) repeated the layout and every figure exactly, with SIGNOFF PASS and the
same own checks. The RTL was frozen at f2e0c09 and changed once since, in 169c760 (specification, section RTL freeze).

## Targets and results

Each figure names the commit and the run that produced it. Run records are in `runs/` (`runs/runs.rst` has the table).
Runs route6, eco7 and signoff4 to signoff6 ran on the RTL of 169c760; their record is `runs/eco7.rst`. route6 and eco7
ran the flow of 2e277a2 with detailed route restarted on 14 threads, which is what `make finish` of 47798de does.
signoff4 (`--record`) read the configuration of 2e277a2, and signoff5 that of 47798de, which differs from it only in the
pending list and runs/signoff.csv. signoff6 repeated all of it from a clean checkout of 47798de.

| target | limit | measured | commit, run | state |
|---|---|---|---|---|
| throughput, `bench_slot_cycles` | at most 2.0 | 1.999 | 47798de, signoff5 | met |
| latency, `bench_latency_cycles` | at most 8 cycles | 6 | 47798de, signoff5 | met |
| testbench runs on the RTL | all pass | 12 of 12 | 47798de, signoff5 | met |
| testbench runs on both netlists (`gatesim`), BIST of all ten macros among them | all pass | 24 of 24 | 47798de, signoff5 | met |
| coverage of lines and branches | 90% | 100% and 100% (one exclusion, with its reason) | 47798de, signoff5 | met |
| mutants, all modules and control logic | 85% and 70% | 93.3% and 90% | 47798de, signoff5 | met |
| equivalence and RTL match, structure, crossings | pass | pass | 47798de, signoff5 | met |
| setup in all four modes at SS, TT, FF | no negative slack | +6.4 ps at SS (`u_ctx.res_covered[1]`) | 47798de, signoff5 | met |
| hold in all four modes at SS, TT, FF | no negative slack | +4.5 ps at FF | 47798de, signoff5 | met |
| slew, capacitance, fanout | Liberty's limits | 0 pins over; worst slew 0.299 ns against 0.32 at SS | 47798de, signoff5 | met |
| clock slew | 60 ps | 49.1 ps at TT | 47798de, signoff5 | met |
| port registers near the clock's mean | 5% of the period (41.65 ps) | 13.1 ps | 47798de, signoff5 | met |
| clock skew (compute-stage budget) | 25 ps | core_clk 24.5 ps, ctrl_clk 18.6 ps, tck 9.3 ps (SS); 21.7, 20.0, 6.5 ps (FF) | 47798de, eco7, `make targets` | met |
| clock insertion delay | not given | core_clk 351 to 376 ps, ctrl_clk 343 to 362 ps, tck 124 to 133 ps (SS) | 47798de, eco7, `make targets` | reported |
| placed instances | about 50,000 | 52,809 | 47798de, signoff5 | met |
| die area (outline frozen at f2e0c09) | 35,900 to 35,950 um2 | 35,932.6 um2 | 47798de, signoff5 | met |
| utilization at synthesis | 52% | 52.0% (core 229.39 x 152.82 um) | 47798de, eco7, `make targets` | met |
| SLVT share | at most 28% of cells | 6.8% | 47798de, eco7, `make targets` | met |
| scan chains | 16, lengths within 2% | 16 chains of 406 to 407 flops (0.25%) | 47798de, eco7, `make targets` | met |
| lockup latch where a chain changes clock | DLLx1 at every change | 1 change, 1 DLLx1 | 47798de, eco7, `make targets` | met |
| scan shift through every chain, final netlist | pass | pass, 16 chains | 47798de, eco7 (`make scan-sim`) | met |
| no unknown control output after reset (Icarus) | pass | pass on the final netlist and the RTL | 47798de, eco7 (`make xcheck`) | met |
| age walker visit bound (white-box bench) | 1,024 cycles | 1,312 cycles in the minimum-fragment workload | 47798de, eco7 (`make visit-bound`), again in signoff6 | not met |
| power, heavier workload | estimate about 50 mW | 65.0 mW minimum-fragment workload, 60.1 mW BIST | 47798de, signoff5 (workload); 2e277a2, BIST run beside signoff4; both again in signoff6 | reported |
| static IR drop at the simulated power | at most 2.4% | 0.70% VDD, 0.74% VSS (workload); 0.69%, 0.70% (BIST) | 47798de, signoff5 (workload); 2e277a2, BIST run beside signoff4 (`make ir-report`) | met |
| routing, DRC, LVS, antennas | clean | 0 router markers; DRC and LVS pass; no antenna rules in the kit | 47798de, signoff5 | met |
| hand-off views and their checks | every view, every check | GDS, netlist, SPEF, SDC, LEF, 16 Liberty models, scan description; LEF and model checks pass (no port check of a model more than 2 ps from flat timing) | 47798de, eco7 (`make handoff`) | met |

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
targets from the database, the walker's visit bound), each seen to fail on a bad input.

Open:
- design review row I1, the walker's visit bound: 1,312 against 1,024 cycles at full load, where each walk gets about one
  edge in four (listed in `signoff/pending`). A fix needs walker edges that the single-port state macros do not have, so
  it is an RTL change with a new layout; one attempt so far (the way preference of 169c760, 7,998 to 1,312 cycles);
- design review row I4: surviving mutants, each argued in `tb/README.rst`;
- release 1.0 is not made, since `make signoff` fails on the visit bound.

## Running

Tools: the installed `signoff` command, which is the project's sign-off and is needed by `make ci`, `make bench`,
`make mutants`, `make early` and `make signoff`; OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform; Yosys;
Verilator; Icarus Verilog for the own netlist checks; rumur from Debian for `make model`.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make bench` | the twelve testbench runs under `signoff` |
| `make place`, `make cts`, `make grt`, `make route` | the flow up to that stage, in `build/flow` |
| `make eco` | the ECO stage on the routed database, as the flow variant `eco`, with its check of every mode and corner against the routed block (52 minutes on 14 threads) |
| `make handoff` | the hand-off views and their own checks, into `build/handoff` |
| `make finish` | the flow to the final database, netlist, SPEF and GDS: 8 threads to global route, 14 for detailed route (`FLOW_CORES`, `FLOW_ROUTE_CORES`), about 65 minutes |
| `make signoff` | `make finish`, the ECO (`make eco`), then `signoff run` with every check, power and drop on the BIST workload, and the own checks (about 2 hours of flow and ECO and 40 minutes of checks); fails if any of them fails |
| `make scan-sim`, `make xcheck`, `make targets` | the own checks on the final netlist and database: scan shift through all chains, the four-state reset check, and the targets that `signoff` does not measure |
| `make visit-bound` | the age walker's visit bound in a white-box bench build (`tb/run_bench.sh --whitebox`) |
| `make ir-report` | the worst drop of each rail in the workload and BIST sign-off runs |
| `make model` | the two Murphi models |
| `tb/run_bench.sh` | the bench alone in Verilator; `--faults` builds the deliberate-fault version |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |
| `openroad -no_init -python scripts/layout_png.py ODB PNG` | the layout picture |
| `python3 scripts/worst_paths.py build/signoff/vru OUT [RUN]` | the worst setup and hold path of each mode from a sign-off run |

`build/` holds every generated file and is never committed.
