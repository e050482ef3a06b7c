Runs
====

Flow runs, newest last. WNS and TNS are setup at the slow corner with 5% OCV and 25 ps uncertainty,
from the flow's own report; hold, overflow and DRC are given once a run reaches the stage that
measures them. Area is the flow's design area (cells and macros) and its utilization of the core.

========= ========= ===================== ========== =========== ====================== ========== ===== ===================== ==========================
run       commit    stage reached         WNS (ps)   TNS (ps)    hold                   overflow   DRC   area                  record
========= ========= ===================== ========== =========== ====================== ========== ===== ===================== ==========================
place0    b3f8b22   global placement      -325.9     -203,442    not judged             not run    -     19,383 um2, 55%       place0.rst
ir-early  bba208b   floorplan, grid only  -          -           -                      -          -     -                     ir_early.rst
place1    bba208b   detailed placement    -58.7      -578.6      ideal clocks, see rec. not run    -     18,844 um2, 54%       place1.rst
place2    de3a9c5   detailed placement    -50.1      -1,166.7    ideal clocks           not run    -     19,172 um2, 54%       place2.rst
place3    c048c50   detailed placement    -91.0      -12,755.7   ideal clocks           not run    -     18,989 um2, 54%       place3.rst
route1    3ad75a1+  clock tree (stopped)  -39.0      -           5,919 hold buffers     not run    -     -                     cts_grt.rst
cts2      3ad75a1+  clock tree (failed)   -          -           ODB-0370               not run    -     -                     cts_grt.rst
grt3      e0861c5   global route          -41.6      -163.8      -6.8 ps, 2,790 buffers 0          -     -                     cts_grt.rst
ctsB      e0861c5   clock tree (trial)    -34.1      -94.6       2,783 buffers          not run    -     -                     cts_grt.rst
ctsC      f2e0c09+  global route (trial)  -32.2      -32.2       3,235 buffers          0          -     -                     cts_grt.rst
route4    f2e0c09   GDS                   -31.0      -147        -60.4 ps (shift)       0          2     18,029 um2 synth      route4.rst
cts5a     f2e0c09+  clock tree (trial)    -209.7     -           not judged             not run    -     -                     cts5.rst
cts5b     f2e0c09+  clock tree (trial)    -          -           not judged             not run    -     -                     cts5.rst
cts5c     f2e0c09+  clock tree (trial)    -120.9     -           not judged             not run    -     -                     cts5.rst
cts5d     169c760+  clock tree            +25.7      0           -72.1 ps (RSZ-0064)    not run    -     -                     cts5.rst
route5    169c760+  GDS                   +10.8      0           -0.44 ps (FF)          0          0     19,483 um2, 56.0%     route5.rst
eco5      37e325d+  ECO route (stopped)   +5.5       0           +5.1 ps (before route) -          40    -                     eco5.rst
eco6      d64d77a+  ECO route (cut off)   +5.5       0           +8.0 ps (before route) -          -     -                     eco7.rst
route6    2e277a2   GDS                   +10.8      0           -1.45 ps (FF, shift)   0          0     -                     eco7.rst
eco7      2e277a2   GDS (ECO variant)     +6.4       0           +4.5 ps (FF)           0          0     19,521 um2, 55.7%     eco7.rst
route7    277bb30   GDS                   +4.1       0           -2.78 ps (FF, shift)   0          0     -                     eco11.rst
eco8      277bb30   GDS (ECO variant)     +10.0      0           +5.8 ps (FF)           -          0     -                     eco11.rst
eco9      277bb30+  GDS (ECO variant)     +10.8      0           +2.8 ps (FF)           -          0     -                     eco11.rst
eco10     277bb30+  GDS (ECO variant)     +13.8      0           +3.2 ps (FF)           -          0     -                     eco11.rst
eco11     277bb30+  GDS (ECO variant)     +11.7      0           +2.7 ps (FF)           -          0     19,786 um2, 56.4%     eco11.rst
compact1  907eb51+  global route (trial)  -11.5      -11.5       +12.0 ps, 430 buffers  0          -     18,467 um2, 65.2%     compact1.rst
croute1   1574497   GDS                   -9.4       -9.4        +4.0 ps (FF)           0          0     -                     compact_route1.rst
ceco1     1574497   GDS (ECO variant)     +5.1       0           -0.5 ps (FF)           -          0     19,923 um2, 70.3%     compact_route1.rst
ceco2     1574497+  GDS (ECO variant)     -13.8      -           +4.7 ps (FF)           -          0     -                     compact_route1.rst
crebuild1 c3e157a   global route          -11.5      -11.5       +12.0 ps, BUFx2        0          -     70.60% placed         compact_route2.rst
croute2   fe6fe55   GDS                   +28.0      0           +10.0 ps, HB4xp67      0          0     70.21% placed (GRT)   compact_route2.rst
cgk1      fe6fe55+  global route (trial)  +2.8       0           +10.0 ps               0          -     70.09% placed         compact_route2.rst
ceco3     f797e56   GDS (ECO variant)     +11.4      0           +4.3 ps (FF)           -          0     70.4% placed          compact_route2.rst
ctrim1    f797e56+  trim (trial)          +11.4      0           +3.1 ps (FF)           -          -     -                     compact_route2.rst
route8    b8b8590   GDS                   +1.45      0           -10.58 ps (FF)         0          0     18,230 um2 synth      repair1.rst
eco12     557b33f   GDS (ECO variant)     +11.1      0           +6.0 ps (FF)           -          0     19,944 um2, 57.3%     repair1.rst
route9    1ad1b9c   GDS                   +1.37      0           -10.71 ps (SS)         0          0     18,239 um2 synth      repair2.rst
eco13     1ad1b9c   GDS (ECO variant)     +14.0      0           +5.0 ps (FF)           -          0     19,922 um2, 57.2%     repair2.rst
========= ========= ===================== ========== =========== ====================== ========== ===== ===================== ==========================

A ``+`` after a commit means that the run used flow scripts that were committed later, as its record says. route7's
figures are the ECO's extraction of it; eco8 to eco10 give the ECO's own check (eco8 its trim step's), eco11 sign-off's
(run signoff9). eco9 to eco11 ran the ECO scripts committed in cc43d55 and the change of 049e0d7 as their record
says. cts5a to
cts5c ran the trial hooks on route4's placement; cts5d and route5 ran on the RTL of 169c760 with the flow committed in
e59e4c3, route5 from synthesis; eco5 sourced ``flow/eco_slew.tcl``, committed with its record. cts5a and cts5c give
setup before repair; route5's figures are sign-off's (run signoff3) and eco5's those of its repair step. WNS and TNS
from route1 on are with propagated clocks after the tree's repair or after global route, hold is the flow's own repair;
route4's figures are sign-off's (run signoff1), with DRC as the router's markers.

route8 and eco12 are the repaired RTL on release 1.0's outline. eco12's figures are sign-off's (run signoff11); its
repair, route and trim ran the ECO settings of release 1.0, and its hold step the settings of 557b33f (``repair1.rst``).
route9 and eco13 are the layout of the TAP's repair, built by ``make signoff`` on a clean clone of 1ad1b9c. route9's
figures are the ECO's check before repair, and eco13's are sign-off's (run signoff13).

crebuild1 is compact1's flow run again on a new machine through global route; croute2's flow is that of fe6fe55 and
cgk1 added ``GPL_KEEP_OVERFLOW=0`` on the command line (not committed). ceco3 ran step by step with the ECO scripts as
they were committed in fe6fe55 to f797e56 (its record says which step ran with which); its figures are sign-off's (run
csign2).

place0 ran on the RTL of that commit with the flow scripts as they stood, before they were committed; its netlist had
45,113 cells. mutants0 (bd14b0e+) ran on that commit with compute-stage RTL changes in progress that were committed
later in 2080ed5.

Bench and function runs that decided something:

=========== ========= =============================================== =========================
run         commit    result                                          record
=========== ========= =============================================== =========================
workload0   748366b   slot_cycles 2.082 against 2.0                   workload_throughput.rst
mutants0    bd14b0e+  23 of 30 caught over all modules, bar 26        mutants.rst
ci4         f2e0c09   make ci on a clean clone, 4 threads: pass,      this table
                      coverage 100/100, mutants 28/30 and 18/20
signoff1    f2e0c09   make signoff on route4: SIGNOFF FAIL, 23 pass,  signoff1.rst
                      6 open; own checks pass but core_clk skew
signoff2    169c760+  make signoff on route5: SIGNOFF FAIL, 22 pass;  route5.rst
                      power refused macro_mw 0; BIST drop 0.70%
ci6         749858c   make ci on a clean clone: flow-checks stopped   this table
                      on CORE_UTILIZATION (fixed in fff45a5)
ci7         37e325d   make ci on a clean clone, 4 threads: pass       this table
signoff3    169c760+  signoff run --record on route5 (base variant)   signoff3.rst
ci8         2e277a2   make ci on a clean clone, 8 threads: pass,      this table
                      coverage 100/100, mutants 28/30 and 18/20
signoff4    2e277a2   signoff run --record on eco7: SIGNOFF FAIL,      eco7.rst
                      only on three stale pending rows
signoff5    47798de   signoff run on eco7: SIGNOFF PASS, 29 passed    eco7.rst
signoff6    47798de   make signoff on a clean clone: SIGNOFF PASS,    eco7.rst
                      own checks fail only on the visit bound
ci9         2822e92   make ci on a clean clone, 8 threads: pass,      this table
                      coverage 100/100, mutants 28/30 and 18/20
visit1      277bb30   make visit-bound on the RTL: pass, largest gap  eco11.rst
                      195 cycles (workload), 0 passes of a context
                      that can age; fault walk_pass caught
signoff7    277bb30+  signoff run --record on eco9, stopped after ir: eco11.rst
                      electrical fails on scan_out[2] (no buffer)
ci10        b5ffe9e   make ci on a clean clone, 8 threads: pass,      this table
                      11 minutes
signoff8    277bb30+  signoff run --record on eco10: structure, equiv eco11.rst
                      and rtl fail on two port nets; scan-sim fails
                      the same two chains
signoff9    b5ffe9e+  signoff run --record on eco11: SIGNOFF PASS,    eco11.rst
                      28 passed; own checks and make handoff pass
ci11        d7a4ae2   make ci on a clean clone, 8 threads: pass,      this table
                      9 minutes
flood1      65e62ff   make visit-flood on the RTL: fails, largest     visit_flood.rst
                      gaps 1,158 and 1,096 cycles against 1,024
signoff10   e96b274   make signoff on a clean clone: SIGNOFF PASS,    eco11.rst
                      28 passed, figures and netlists of eco11; own
                      checks pass
release1    e96b274   signoff run --release on signoff10's build:     eco11.rst
                      SIGNOFF PASS, 29 passed; tag v1.0
handoff1    e96b274   make handoff on the clean clone: every view     eco11.rst
                      and check passes
flood2      464a125   make visit-flood with the hammer run: both      visit_flood.rst
                      fail; way 0 stops under one datagram's stream
                      (largest gap 6,192 cycles)
hfaults1    8c2e61d   make handoff-faults on handoff1's views: the    eco11.rst
                      views pass, five broken copies each fail
hfaults2    215ae5e   make handoff-faults with a cut chain: the scan  eco11.rst
                      description fails on it as well
ci12        16519e6   make ci on a clean clone, 8 threads: pass,      this table
                      637 s
ci13        6b6e9c1   make ci on a clean clone, 8 threads: pass,      this table
                      624 s
release2    6b6e9c1+  signoff run --release with the own row          eco11.rst
                      visit-flood in signoff/pending: SIGNOFF PASS
ci14        7ee20ba   make ci on a clean clone, 8 threads: pass,      this table
                      632 s
signoff11   3085ffd   make finish eco-db and signoff run on a new     walker_slot1.rst
                      machine: SIGNOFF PASS, 29 passed, v1.0 figures
visit2      275e34d   make walker-slot-visit: every run keeps the     walker_slot1.rst
                      bound (flood 952, hammer 751); stale_tick 1,026
ws1         275e34d+  walker slot edit and route: 0 DRC; setup -40.5  walker_slot1.rst
                      ps at SS on the pace compare; repair crashed
ws2         3d1e023   walker slot with LVT gates, walk pointer        walker_slot1.rst
                      leaves: 0 DRC, one hold buffer, +5.7 ps setup
wsign1      3d1e023   signoff run on ws2: equiv undecided on 32 hash  walker_slot1.rst
                      registers, frozen on 21 new clock sinks
wsequiv     7a6677d   signoff run --only equiv,frozen on ws2 with     walker_slot1.rst
                      the merged reference and except list: pass
wsign2      7a6677d   signoff run --record on ws2 with the merged     walker_slot1.rst
                      reference and except list: SIGNOFF PASS, 29
handoff2    7a6677d   make handoff-walker-slot: views and checks      walker_slot1.rst
                      pass; LEF obstructions and 35 model figures
                      differ from v1.0
wsrelease1  7a6677d   signoff run --release on ws2: SIGNOFF PASS, 30  walker_slot1.rst
                      passed
ci15        2272b55   make ci on a clean clone, 8 threads, with the   this table
                      walker slot bench: pass, 551 s
wsbist1     7a6677d   signoff run --only power,ir with BIST on ws2:   walker_slot1.rst
                      61.4 mW, drop within limit
ws3a        2fb8dc8+  walker slot route with keep-outs outside        walker_slot3.rst
                      v1.0's obstructions, 0.031 um clear on M2/M3:
                      1 marker against a keep-out
ws3         b641088   keep-outs 0.036 um clear on M2/M3; repair with  walker_slot3.rst
                      the edit's gates in LVT: 0 DRC, +9.35 ps setup
wsign3      b641088   signoff run --record on ws3: SIGNOFF PASS, 29   walker_slot3.rst
                      passed, setup +9.36 ps
handoff3    b641088   make handoff-walker-slot on ws3: own            walker_slot3.rst
                      obstructions 0.001 um2 outside v1.0's; 64
                      model figures beyond 2 ps at SS
ws4         257b4e7   walker slot route with released wiring held     walker_slot3.rst
                      fixed (WALKER_SLOT_HOLD=1): 0 DRC, nothing
                      outside v1.0's obstructions; 21 scan-enable
                      pins over the slew limit; stopped after repair
e8a         702395e+  white-box stale_tick on a scratch copy with a   stale_tick3.rst
                      reserve queue entry for the walk: 1,022 on the
                      committed case, 1,025 on seeds 1 and 12; not
                      taken
ci16        702395e   make ci on a clean clone, 8 threads, niced      this table
                      beside other runs: pass, 18 minutes
faults3     cf92bc1   make handoff-faults with the obstruction keep   this table
                      cases: 29 cases, every fault caught, the views
                      as built pass
wsrelease3  257b4e7   signoff run --release on ws3, 2 threads:        walker_slot3.rst
                      SIGNOFF PASS, 30 passed
clean2      df58dbd   make signoff on a clean clone: SIGNOFF PASS     walker_slot3.rst
                      for release 1.0 (28) and the walker slot (29),
                      own checks pass, 201 minutes
handoff4    df58dbd   make handoff-walker-slot on clean2's build:     walker_slot3.rst
                      views and own checks pass; comparisons as in
                      handoff3 (0.001 um2, 64 figures at SS)
ci17        097f1e3   make ci on a clean clone, 8 threads: pass,      this table
                      9 minutes
ws5         3f59306   walker slot route with released wiring held     walker_slot4.rst
                      and the new flops' own scan-enable buffer
                      (variant walker_slot_w7): 0 DRC, 248 cells,
                      hold FF -9.11 to +1.47 ps after repair
wsign4      3f59306   signoff run on ws5, 4 threads: SIGNOFF PASS,    walker_slot4.rst
                      30 passed, setup +7.92 ps, hold +2.683 ps
handoff5    3f59306   make handoff-walker-slot on ws5: LEF equal to   walker_slot4.rst
                      v1.0's (0.000 um2 outside); 40 model figures
                      beyond 2 ps at SS, listed
wsrelease4  3f59306   signoff run --release on ws5: stopped when the  walker_slot4.rst
                      machine was replaced, after lock, placement,
                      design, lvs and equiv had passed; no result
clean3      3f59306   make signoff on a clean clone: stopped in the   walker_slot4.rst
                      release 1.0 ECO route when the machine was
                      replaced; no result
ci19        f92016d   make ci on a clean clone of the new machine,    this table
                      8 threads, beside clean4: pass, 10 minutes
storm3      f92016d   make walker-slot-storm: BENCH FAIL, largest      this table
                      gap 1,025 cycles in way 0 and 1,026 in way 1
                      (limit 1,024), as in visit2; E8 stays open
clean4      f92016d   make signoff on a clean clone: release 1.0      walker_slot4.rst
                      SIGNOFF PASS, 28 passed; walker slot database
                      as ws5; stopped in the own checks when the
                      machine was replaced
wsrelease5  f92016d   signoff run --release on clean4's walker slot   walker_slot4.rst
                      database, 4 threads: SIGNOFF PASS, 30 passed,
                      figures as wsign4
wsrecord4   f92016d   signoff run --record on clean4's walker slot    this table
                      database: stopped when the machine was
                      replaced; no result, runs/signoff.csv kept
clean5      f92016d   make signoff on a clean clone, 8 threads,       walker_slot4.rst
                      empty HOME: SIGNOFF PASS for release 1.0 (28)
                      and the walker slot (29), every own check
                      passes, exit 0; 357 minutes
wsrelease6  f92016d   signoff run --release on clean5's walker slot   wsrelease6_summary.txt
                      database, 4 threads: SIGNOFF PASS, 30 passed
handoff7    f92016d   make handoff-walker-slot on clean5's build:     walker_slot4.rst
                      LEF and scan comparisons pass; 40 model
                      figures beyond 2 ps at SS, as handoff5
ci20        f92016d   make ci on a clean clone, beside clean5: pass   this table
queue1      f594b46+  white-box bench with the eviction-queue check,  queue_check1.rst
                      both RTLs, every load: no violation, largest
                      fill 3 of 4 (stale_tick, 510 posts); visit
                      figures and the 21 faults unchanged
queuefault1 f594b46+  make walker-slot-queue-fault: stale_tick        queue_check1.rst
                      fails on the queue check alone, 5 entries at
                      cycle 9019; the same fault passes the bench
                      without the check
wsrecord7   f594b46+  signoff run --record on clean5's walker slot    wsrecord7_summary.txt
                      database with the lock copied, 4 threads:
                      SIGNOFF PASS, 29 passed, lock compared;
                      runs/signoff.csv rows of vru-walker_slot now
                      from the release's build (setup 7.92 ps)
cir1        907eb51+  make compact-ir-early, grid alone at 66.3 mW    compact1.rst
                      on 12 bumps: 1.47% VDD, 1.07% VSS (release
                      1.0's outline at 66.3 mW: 0.83%, 1.07%)
cearly1     907eb51+  make compact-early on compact1's placement:     compact1.rst
                      lock, placement, exceptions, constrained, sdc
                      pass (SIGNOFF PARTIAL, 5 passed)
ci21        1574497   make ci on a clean clone beside the route,      this table
                      niced: the flow of release 1.0 stopped under
                      make -j2 (no rule for 2_1_floorplan.sdc)
ci22        478166c   make ci on a clean clone beside the route,      this table
                      niced, lock compared: pass, 20.4 minutes
csign1      1574497   signoff run on ceco1, 8 threads: SIGNOFF FAIL,  compact_route1.rst
                      25 passed; hold -0.5 ps (FF), one slew pin,
                      tck clock slew 87.0 ps, no record row yet
cown1       1574497   make compact-own-checks on ceco1: scan shift,   compact_route1.rst
                      reset checks and white-box loads pass; skew
                      core_clk 25.8, tck 28.2 ps, placed 70.7% fail
ci23        f08dd86   make ci on a clean clone beside the ECO run,    this table
                      lock compared: pass, 15.5 minutes
csign2      f797e56   signoff run --record on ceco3, 8 threads:       compact_route2.rst
                      SIGNOFF PASS vru-compact, 28 passed; setup
                      +11.38, hold +4.30 ps, clock slew 51.3 ps
crelease1   f797e56   signoff run --release on ceco3, 6 threads:      crelease1_summary.txt
                      SIGNOFF PASS vru-compact, 29 passed, record
                      check within 2% of csign2's figures
ci24        f797e56   make ci on a clean clone beside sign-off runs,  this table
                      lock compared: pass, 12 minutes
ci25        c411dc2   make ci on a clean clone, lock compared: pass,  this table
                      10 minutes
cbist1      f797e56   signoff run --only power,ir with BIST on all    this table
                      ten macros, on ceco3: 61.50 mW, drop 0.872%,
                      both pass (SIGNOFF PARTIAL, 2 passed)
cown2       f797e56   make compact-own-checks on ceco3: scan shift,   compact_route2.rst
                      reset checks, white-box loads and queue check
                      pass; core_clk skew 25.3 ps (SS), placed 70.4%
                      fail
fixtest1    f711c30   tb/run_bench.sh, the new tests on the RTL of     repair1.rst
                      f0ffc66 and 7893dfd: each fails; on b8b8590
                      all twelve runs pass
storm12     b8b8590   make visit-storm: 1,025 and 1,026 cycles         signoff/pending
                      against 1,024 (E8, open)
mut12       f711c30   make mutants, 4 threads: coverage 919/919       repair1.rst
                      lines and 499/499 branches, mutants 28/30 and
                      19/20
signoff11   8e8bb06   signoff run --record on eco12, 8 threads:       repair1.rst
                      SIGNOFF PASS vru, 28 passed; setup +11.12 ps,
                      hold +6.01 ps, 66.83 mW
bist11      8e8bb06   signoff run --only power,ir with BIST on all    repair1.rst
                      ten macros, on eco12: 61.90 mW, drop 0.96%
own11       8e8bb06   make own-checks on eco12: every check passes;   repair1.rst
                      core_clk skew 20.1 (SS) and 23.2 ps (FF)
macro12     8e8bb06+  make macro-slack on eco12: macro inputs setup   repair1.rst
                      +18.10 ps (SS), hold +13.55 ps (FF)
ci26        8e8bb06   make ci on a clean clone, lock compared: pass,  this table
                      12.4 minutes
handoff12   8e8bb06   make handoff on eco12: every view written,      repair1.rst
                      every check passed
release13   e73f5ca   signoff run --release on eco12, 6 threads:      repair1.rst
                      SIGNOFF PASS vru, 29 passed, record check
ci27        e73f5ca   make ci on a clean clone, lock compared: pass,  this table
                      11.7 minutes
fixtest2    736ce7a   tb/run_bench.sh, bist_reset_capture on the TAP  repair2.rst
                      of b4c259e: BENCH FAIL, 6 captures of done
                      without the fail bits; on 1ad1b9c all twelve
                      runs pass
signoff12   1ad1b9c   make signoff on a clean clone (route9, eco13):  repair2.rst
                      every step passes except the record check
                      (848 excepted endpoints against 832)
bist12      1ad1b9c   within make signoff: BIST power run on eco13,   repair2.rst
                      61.61 mW, drop 0.80%
own12       1ad1b9c   within make signoff: every own check passes;    repair2.rst
                      core_clk skew 22.4 (SS) and 23.0 ps (FF)
signoff13   4a87778   signoff run --record on eco13, 8 threads:       repair2.rst
                      SIGNOFF PASS vru, 28 passed; setup +14.01 ps,
                      hold +5.02 ps, 66.53 mW
macro13     4a87778   make macro-slack on eco13: macro inputs setup   repair2.rst
                      +17.74 ps (SS), hold +15.16 ps (FF)
handoff13   ea83e19   make handoff on eco13: every view written,      repair2.rst
                      every check passed
release14   ea83e19   signoff run --release on eco13, 6 threads:      repair2.rst
                      SIGNOFF PASS vru, 29 passed, record check
ci28        52f830c   make ci on a clean clone, lock compared: pass,  this table
                      9.8 minutes
=========== ========= =============================================== =========================
