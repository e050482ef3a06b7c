# dentil-vru

dentil-vru is the IPv4/IPv6 fragment reassembly block (`vru`) of a DPU firewall datapath, one instance per 400 Gb/s
port. It reassembles nothing: it tracks the fragments of each datagram by key in a two-way, 256-set context table, holds
up to eight fragments per datagram until the ACL engine's verdict arrives, and then forwards their descriptors to egress
or returns their buffer handles. It runs at 1.2 GHz in ASAP7, flat, with ten SRAM macros, March C- memory BIST behind an
IEEE 1149.1 TAP, and 16 scan chains. The specification is in `doc/` (start at `doc/index.rst`; ports, words, rules and
registers are in `doc/interface.rst`).

![routed layout, run route4](runs/route4_routed.png)

Routed layout of run route4: macros grey, standard cells coloured by unit (context pipeline red, hold queue blue, policy
queue green, egress orange, registers pink, TAP and BIST cyan), clock, repair and hold buffers dark grey, taps light
grey; fill and decap are left out.

The block is **not signed off**. Run signoff1 (`make signoff` on commit f2e0c09 and the routed database of run route4)
ended in SIGNOFF FAIL with 23 checks passed and six open, each listed in `signoff/pending` with its figure and cause. The
RTL is frozen at commit f2e0c09 (see the specification, section RTL freeze).

## Targets and results

Each figure names the commit and the run that produced it. Run records are in `runs/` (`runs/runs.rst` has the table).

| target | limit | measured | commit, run | state |
|---|---|---|---|---|
| throughput, `bench_slot_cycles` | at most 2.0 | 1.999 | f2e0c09, signoff1 | met |
| latency, `bench_latency_cycles` | at most 8 cycles | 6 | f2e0c09, signoff1 | met |
| testbench runs on the RTL | all pass | 12 of 12 | f2e0c09, signoff1 | met |
| testbench runs on both netlists (`gatesim`), BIST of all ten macros among them | all pass | 24 of 24 | f2e0c09, signoff1 | met |
| coverage of lines and branches | 90% | 100% and 100% (one exclusion, with its reason) | f2e0c09, signoff1 | met |
| mutants, all modules and control logic | 85% and 70% | 28 of 30, 18 of 20 | f2e0c09, signoff1 | met |
| equivalence and RTL match, structure, crossings | pass | pass | f2e0c09, signoff1 | met |
| setup in all four modes at SS, TT, FF | no negative slack | -31.0 ps at SS, 26 endpoints (func, capture, bist) | f2e0c09, signoff1 | not met |
| hold in all four modes at SS, TT, FF | no negative slack | -60.4 ps at the reset synchronizers in shift and capture; -3.5 ps elsewhere | f2e0c09, signoff1 | not met |
| slew, capacitance, fanout | Liberty's limits | 40 loads of one net at 0.363 ns against 0.32 | f2e0c09, signoff1 | not met |
| port registers near the clock's mean | 5% of the period (41.65 ps) | 50.5 ps at 2 of 913 | f2e0c09, signoff1 | not met |
| clock skew (compute-stage budget) | 25 ps | core_clk 83.8 ps, ctrl_clk 21.9 ps, tck 24.6 ps (SS) | f2e0c09, route4, `make targets` | not met |
| clock insertion delay | not given | core_clk 278 to 362 ps, ctrl_clk 289 to 311 ps (SS) | f2e0c09, route4, `make targets` | reported |
| placed instances | about 50,000 | 50,793 | f2e0c09, signoff1 | met |
| utilization at synthesis | 52% | 52.1% (core 229.39 x 152.82 um) | f2e0c09, route4, `make targets` | met |
| SLVT share | at most 28% of cells | 6.6% | f2e0c09, route4, `make targets` | met |
| scan chains | 16, lengths within 2% | 16 chains of 406 to 407 flops (0.25%) | f2e0c09, route4, `make targets` | met |
| lockup latch where a chain changes clock | DLLx1 at every change | 1 change, 1 DLLx1 | f2e0c09, route4, `make targets` | met |
| scan shift through every chain, final netlist | pass | pass, 16 chains | f2e0c09, signoff1 (`make scan-sim`) | met |
| no unknown control output after reset (Icarus) | pass | pass on the final netlist and the RTL | f2e0c09, signoff1 (`make xcheck`) | met |
| power, heavier workload | estimate about 50 mW | 91.4 mW minimum-fragment workload, 86.4 mW BIST | f2e0c09, signoff1 | reported |
| static IR drop at the simulated power | at most 2.4% | 2.48% VDD, 2.69% VSS (workload) | f2e0c09, signoff1 | not met |
| routing, DRC, LVS, antennas | clean | 2 router markers (M4 spacing at the stacked macros); DRC and LVS pass; no antenna rules in the kit | f2e0c09, signoff1 | not met |

## Closed and open

Closed: the specification, interface specification, integration notes and review tables; the Python reference model;
the full RTL of every unit, frozen at f2e0c09; the self-checking testbench with its twelve runs, full line and branch
coverage and the mutant check; the two Murphi models (`make model`, outside CI); the constraints of the four modes; the
flow from synthesis to GDS with its floorplan script, power grid, scan swap and stitching, macro clock taps and
ctrl_clk balancing after the tree; the sign-off configuration of every check; the project's own checks (scan shift,
four-state reset check, targets from the database), each seen to fail on a bad input.

Open (misses with their figures are listed in `signoff/pending`, and run signoff1's record gives each cause):
- setup -31.0 ps after extraction, and hold at the reset synchronizers in the test modes (-60.4 ps), which the flow does
  not repair because its SDC false-paths the resets' hold;
- one net over the slew limit, two port registers outside the clock's mean, and the core_clk tree's 84 ps of skew;
- two router markers where the key and state macros are stacked without a gap;
- static drop 2.69% against 2.4%, with the specification's macro power added on top of the fakeram Liberty's own;
- `runs/signoff.csv` is not recorded yet, and no ECO stage has run;
- design review rows I1 (the age walker stalls on a way that every slot writes) and I4 (four surviving mutants, each
  argued in `tb/README.rst`);
- the flow constraints free `scan_en` and `test_mode` with a one-shift-period bound and no hold check; sign-off holds
  both by case analysis in every mode, so the transition timing of `scan_en` at the ATE is not judged by any run;
- the hand-off views (LEF, Liberty) are not built yet.

## Running

Tools: the installed `signoff` command, which is the project's sign-off and is needed by `make ci`, `make bench`,
`make mutants`, `make early` and `make signoff`; OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform; Yosys;
Verilator; Icarus Verilog for the own netlist checks; rumur from Debian for `make model`.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make bench` | the twelve testbench runs under `signoff` |
| `make place`, `make cts`, `make grt`, `make route` | the flow up to that stage, in `build/flow` |
| `make finish` | the flow to the final database, netlist, SPEF and GDS (about 3 hours on 8 threads) |
| `make signoff` | `make finish`, then `signoff run` with every check, power and drop on the BIST workload, and the own checks; fails if any of them fails |
| `make scan-sim`, `make xcheck`, `make targets` | the own checks on the final netlist and database: scan shift through all chains, the four-state reset check, and the targets that `signoff` does not measure |
| `make model` | the two Murphi models |
| `tb/run_bench.sh` | the bench alone in Verilator; `--faults` builds the deliberate-fault version |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |
| `openroad -no_init -python scripts/layout_png.py ODB PNG` | the layout picture |
| `python3 scripts/worst_paths.py build/signoff/vru OUT [RUN]` | the worst setup and hold path of each mode from a sign-off run |

`build/` holds every generated file and is never committed.
