Integration notes
=================

The DPU top places one ``vru`` per 400 Gb/s port. Each is a hard block of 231.565 x 155.173 um with the parser's port on
its west edge, the ACL engine's on the north, the egress queues' and the buffer manager's on the east, and the
AXI4-Lite, TAP, scan, clock and reset pins on the south. The ports are specified in the interface specification and the
floorplan in the specification. These notes list what the top must provide and what it gets back. Measured figures name
the run they come from.

Pins
----

The signal pins stand on the die edge, on M4 on the west and east edges and on M5 on the north and south. Each group in
the table is one run of pins in the order listed, each bus from bit 0, with the pins 0.096 um apart. A span runs from
the first pin's edge to the last one's and is measured from the south-west corner of the die, along x on the north and
south edges and along y on the west and east edges (run route5, floorplan).

.. list-table::
   :header-rows: 1

   * - edge
     - ports, in order from the corner
     - pins
     - layer
     - span (um)
   * - west
     - ``frag_data``, ``frag_ready``, ``frag_valid``
     - 386
     - M4
     - 102.14 to 139.13
   * - north
     - ``acl_req_data``, ``acl_req_ready``, ``acl_req_valid``
     - 386
     - M5
     - 88.13 to 125.11
   * - north
     - ``acl_vd_data``, ``acl_vd_ready``, ``acl_vd_valid``
     - 34
     - M5
     - 214.18 to 217.37
   * - east
     - ``egr_data``, ``egr_ready``, ``egr_valid``
     - 130
     - M4
     - 87.17 to 99.58
   * - east
     - ``free_handle``, ``free_ready``, ``free_valid``
     - 34
     - M4
     - 140.06 to 143.26
   * - south
     - ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
     - 34
     - M5
     - 4.42 to 7.61
   * - south
     - ``tck``, ``tdi``, ``tdo``, ``tms``, ``trst_n``
     - 5
     - M5
     - 9.60 to 10.01
   * - south
     - ``axi_*`` in name order, ``axi_araddr`` first and ``axi_wvalid`` last
     - 112
     - M5
     - 10.37 to 21.05
   * - south
     - ``core_clk``, ``core_rst_n``, ``ctrl_clk``, ``ctrl_rst_n``
     - 4
     - M5
     - 34.46 to 34.78

That is 386 pins on the west edge, 420 on the north, 164 on the east and 155 on the south. The lookup row of macros
takes the south edge from x = 36.8 um to the east corner, so every south pin sits west of it. The floorplan script gives
each group a region of its edge, and the pin placer puts the group where its logic lies within that region. A later run
can therefore move a group inside its region, and the top takes the positions from the LEF abstract of the hand-off.

Routing over the block
----------------------

The block routes its signals on M1 to M7. One third of the M7 tracks over it are left to the DPU buses that cross it, in
nine north-south bands over the full height of the die. In the block's database the bands are M7 routing obstructions,
and the LEF abstract leaves them free (run route5, floorplan).

.. list-table::
   :header-rows: 1

   * - band
     - x from (um)
     - x to (um)
     - tracks
   * - 1
     - 8.560
     - 17.136
     - 134
   * - 2
     - 34.288
     - 42.864
     - 134
   * - 3
     - 60.016
     - 68.592
     - 134
   * - 4
     - 85.744
     - 94.320
     - 134
   * - 5
     - 111.472
     - 120.048
     - 134
   * - 6
     - 137.200
     - 145.776
     - 134
   * - 7
     - 162.928
     - 171.504
     - 134
   * - 8
     - 188.656
     - 197.232
     - 134
   * - 9
     - 214.384
     - 222.960
     - 134

Each band is 8.576 um wide, and the bands repeat every 25.728 um. Together they hold 1,206 of the 3,618 M7 tracks at the
64 nm pitch, which is 33.3%. Over the block the top's buses must use only these bands. Elsewhere the abstract blocks M7
only around what this database draws, and a later database of the block may draw anywhere outside the bands.

M8 and M9 carry the block's supply mesh. The abstract gives both layers as supply pins, and the top's bumps land on the
M9 straps.

Supply
------

The block's static drop is signed off with package bumps over it on a 50 um checkerboard of VDD and VSS, with pads 25 um
across. The pattern starts 25 um inside the die's south-west corner with a VDD bump, as ``flow/bumps.py`` models it. Its
pads on this outline are the following (run route5, floorplan).

.. list-table::
   :header-rows: 1
   :widths: 10 70 20

   * - rail
     - pad centres, x and y (um)
     - feed points
   * - VDD
     - (25, 25), (25, 125), (75, 75), (125, 25), (125, 125), (175, 75), (225, 25), (225, 125)
     - 480
   * - VSS
     - (25, 75), (75, 25), (75, 125), (125, 75), (175, 25), (175, 125), (225, 75)
     - 405

The grid is fed at points on the M9 straps of the pad's rail under each pad, 1.6 um apart along every strap. The M9
straps are 1.6 um wide and those of each rail repeat every 6 um, so a pad covers three to five of them. The pads at x =
225 um reach past the east edge, and only their part over the die feeds the grid. A bump pattern with another pitch,
offset or pad size needs the block's drop run again.

Drops in a hierarchy add, so the chip's static drop budget is shared between the levels. The block takes its own
signed-off figure, and the package, the bumps and the top's grid get the chip budget less that figure, on each rail and
at the same power. The block's limit is 2.4% of the supply at the simulated power of its heavier workload, which is 3%
at 1.25 times that power (specification, section IR drop). Run signoff13 measured 0.84% on VDD and 0.69% on VSS at 66.53
mW in the minimum-fragment workload on the ECO database of run eco13, and the BIST run on the same database (bist12)
0.80% and 0.66% at 61.61 mW (runs/repair2.rst). The block therefore takes 0.84% of the supply, and leaves the rest of
the chip budget to the top.

Clocks
------

The top drives ``core_clk`` and ``ctrl_clk`` from the DPU clock generator. In functional use ``ctrl_clk`` is
``core_clk`` divided by two, rising with every second core edge, and the block times the paths between the two as
synchronous, with no synchronizer. The skew between the ``core_clk`` and ``ctrl_clk`` ports of the block must therefore
be at most 10 ps, in either direction. The block's sign-off times these crossings with the ctrl_clk source latency moved
early and late by that amount, on top of the specified uncertainty (design review, S2). ``tck`` is asynchronous to both.

The block's port budgets count from the clock at its registers, taken at the register nearest the mean latency, and the
SDC of each mode in the hand-off refers every port delay to that register's clock pin. The top must therefore balance
its clock arrival at the block's ports to the block's mean register latency, so that the ports are reached that much
ahead of the top's own registers at the other end of each port. It must not balance to a placement-time estimate. On the
ECO database of run eco13, sign-off measured a mean register latency of 372.0 ps for core_clk and 355.5 ps for ctrl_clk
at SS, and 238.1 ps and 215.4 ps at FF (run signoff13). The timing models are written with the routed block's own
propagated clock trees and a source latency of 0, so their arcs start at the clock ports and the top brings its own
arrival there.

In scan shift the clock generator must bypass its divider and drive the 10 ns scan clock on both ``core_clk`` and
``ctrl_clk``. The shift constraints define ctrl_clk as a clock of its own at that period. A chain that passes from one
domain to the other shifts one bit on every scan edge only if both ports see every edge. With the divider left in, the
ctrl_clk flops would shift on every second edge and such a chain would lose every second bit (design review, R9).

Resets
------

Each clock domain has its own reset port (``core_rst_n``, ``ctrl_rst_n``, ``trst_n``), and the top may assert any of
them alone, at any time. What each one does is in the interface specification, section Resets. The block takes
``core_rst_n`` and ``ctrl_rst_n`` through synchronizers on assertion and on release, so their clocks must run while they
are asserted and when they are released. Each of the two must stay low for at least four edges of its clock, so that
the reset has acted before the port rises. ``trst_n`` resets the TAP asynchronously and is independent of the other two.
It must be released with ``tms`` high, because the block's timing has no removal check on it.

At power-up the top asserts all three resets with the clocks running. The order of release is free, except that
``ctrl_rst_n`` must have been low for at least four ``ctrl_clk`` edges before ``core_rst_n`` rises. The core loads its
copy of the hash secret from the registers as it leaves reset, and the registers hold their reset values only from the
fourth edge. The testbench releases ``ctrl_rst_n`` and ``trst_n`` first and ``core_rst_n`` four ``ctrl_clk`` edges
later. After ``core_rst_n`` rises, the block sweeps its 512 contexts over 512 core cycles, and ``frag_ready`` and
``acl_vd_ready`` first rise after the 521st rising edge of ``core_clk`` from the release.

A core reset loses what the block holds. Descriptors inside the block at that moment, held for a verdict or on their way
out, are dropped without their handles being returned, so the buffer manager must reclaim those buffers by its own
means. A verdict that comes back after a core reset is discarded, because the sweep advances every context's generation.

BIST overwrites the generations with its test patterns, and the inputs only reopen at the next core reset. From the
start of a run until that reset the block takes every verdict and discards it. The ACL engine must therefore answer
every request that it took before that core reset, or flush it, before the sweep that follows the reset ends. A request
still pending in the ACL engine when the inputs reopen could return a verdict whose tag matches a context allocated
after the reset (design review, S5).

ACL engine
----------

The ACL engine must answer every policy request, exactly once, as the interface specification, sections Verdicts and
Aging, requires. A context whose request is outstanding does not age out, so a request that is never answered keeps its
way and its held fragments until the next core reset. A repeated verdict is safe only while the way of its tag has been
allocated fewer than 15 more times, so the ACL engine must not repeat verdicts.

Test
----

The settings of ``test_mode`` and ``scan_en`` in each mode are in the specification, section Clocks and modes. Both are
0 in functional use and in BIST, and in shift the clock generator drives the scan clock as described under Clocks. The
tester must change ``scan_en`` and ``test_mode`` only between clock pulses, at least one shift period (10 ns) before the
next edge of ``core_clk`` or ``ctrl_clk``.

With ``test_mode`` high each reset port reaches its domain one clock edge later, through the last stage of its
synchronizer only, so the tester controls the resets in shift and capture. The block has 16 scan chains between
``scan_in`` and ``scan_out`` with lockup latches where a chain crosses between the two clocks. The TAP has no
boundary-scan register, and every unused instruction selects ``BYPASS``. A BIST run is started and read through the TAP
(interface specification, section Memory BIST and the TAP), and a core reset is needed afterwards to reopen the inputs.
The chains, the TAP and the BIST procedure are described for the test team in the test notes.

Timing margins and models
-------------------------

The block is implemented and signed off with the following margins (specification, sections Clocks and modes and Flow
margins). They cover the paths inside the block, and the top does not add them again there.

.. list-table::
   :header-rows: 1

   * - margin
     - value
   * - setup repair margin in the flow
     - 28 ps
   * - hold repair margin in the flow
     - 12 ps
   * - fan-out limit
     - 32
   * - setup and hold repair margins of the ECO on extracted parasitics
     - 10 ps and 8 ps
   * - fan-out limit of the ECO
     - 64
   * - clock uncertainty, setup and hold
     - 25 ps and 8 ps
   * - on-chip variation
     - 5% early and late
   * - derate on the fakeram macros
     - 10% on the macros' clock-to-output, early and late, and on their setup and hold checks
   * - ctrl_clk source latency
     - 10 ps early and late

The hand-off check (``make handoff`` on the ECO database of run eco13, run handoff13) timed every port through each
model and through the flat routed block, in every mode at SS and FF, and no port check differed by more than 2 ps. It compares without derates, and the
models carry none. On the database of run route4 the same comparison with the sign-off derates on both sides found the
models' input checks up to 46.5 ps optimistic for setup and 25.3 ps for hold at SS (26.4 and 18.7 ps at FF), and
``scan_en`` up to 60.6 ps in shift. That comparison was not repeated on later layouts. The top must keep
that much slack at the block's inputs, or time those paths flat with the netlist and SPEF. The outputs match the flat
timing at the 4 fF load.

The models do not carry the block's own bounds on its asynchronous inputs, ``core_rst_n`` and ``ctrl_rst_n`` in ``func``
and ``bist`` and ``trst_n`` in every mode. The top must constrain these inputs itself. Inside the block, in ``func`` and
``bist``, the reset ports are bounded to one core period (833 ps) to the first stage of their synchronizers and
``trst_n`` to 10 ns, all without a hold check.

Each mode and corner has a late and an early model. The top must read the late one with ``read_liberty -max`` and the
early one (``vru_<mode>_<corner>_early.lib``) with ``read_liberty -min``.

Hand-off views
--------------

``make handoff`` builds the views from the final database of the flow into ``build/handoff/``, and then checks the LEF
abstract and every timing model against that database. It fails when a view is missing or a check fails.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - content
   * - ``gds/vru.gds``
     - the block's layout
   * - ``netlist/vru.v``
     - final netlist
   * - ``spef/vru_slow.spef``, ``spef/vru_fast.spef``
     - extracted parasitics. The kit's RC rules have one corner, so the fast file equals the slow one
   * - ``sdc/vru_<mode>.sdc``
     - the constraints of each mode (``func``, ``shift``, ``capture``, ``bist``), resolved on the routed block
   * - ``lef/vru.lef``
     - LEF abstract with the outline, the signal pins, VDD and VSS pins on M8 and M9, and obstructions on M1 to M7 only
       where the block draws, with the M7 bands left free
   * - ``lib/vru_<mode>_<corner>.lib``, ``lib/vru_<mode>_<corner>_early.lib``
     - late and early Liberty models of each mode at SS (``slow``) and FF (``fast``), written from the port constraints
       without the input driving cell
   * - ``scan/chains.txt``, ``scan/chain_NN.csv``, ``scan/unscanned.csv``
     - scan description for the test team, as in the test notes, section Scan chains

Release 1.1
-----------

Release 1.1 added the walker slot as a functional ECO on the routed database of release 1.0 (changes in release 1.1).
The ECO kept the outline, the pins and the port timing that the DPU top had integrated, so the top should be able to
take the new views without changing anything of its own. We checked that by building the views again from the ECO
database and comparing them with those of v1.0. The ECO and the targets that compare its views (``make
handoff-walker-slot`` and ``make handoff-walker-slot-compare``) stay in the tree outside the build and CI, and they run
at commit f92016d, release 1.1's build.

``make handoff-walker-slot`` builds v1.0's views into ``build/handoff/`` as ``make handoff`` does, and the views of the
ECO database into ``build/handoff_walker_slot/`` with the same rules and the same checks of the LEF abstract and the
timing models. It then compares the two sets and writes its listings into ``build/handoff_walker_slot/compare/``.
The target fails when a view is missing, an own check fails or a comparison fails. ``make
handoff-walker-slot-compare`` runs the comparisons alone on views that are already built.

.. list-table::
   :header-rows: 1
   :widths: 16 42 28 14

   * - view
     - compared
     - fails on
     - listing
   * - LEF abstract
     - outline (macro, class, size, foreign origin, units); direction, use, layer and rectangles of every pin, VDD
       and VSS included; the order of the signal pins along each edge; the area of the obstructions on each layer
     - any difference, at the abstract's grid of 1 nm
     - ``lef.txt``
   * - timing models
     - every port figure of the late and the early model of each mode at SS and FF: capacitance, setup and hold of
       each data edge, clock-to-output delay and output transition at the 4 fF port load (with the pin's own
       capacitance added, as the models are built), and the clock tree path delays of the clock pins
     - a time that moves by more than 2 ps, a capacitance that moves by more than 1.2 fF, a port or arc that is in one
       model only, and a port of another direction
     - ``models.txt``, ``models_<mode>_<corner>.txt``
   * - scan chains
     - length and ``scan_out`` inversion of each chain, cells added, cells moved between chains, the first shift
       position that changed, and every scan input or ``scan_out`` port that another cell now drives or that sits on
       another net
     - a released chain cell that is on no chain, and released cells that shift in another order than in v1.0
     - ``scan.txt``

Obstructions are compared as areas, so the same area cut into other rectangles counts as equal. For each layer that
differs, ``lef.txt`` gives the area that only one of the two abstracts blocks. An area blocked only by the new abstract
is where the top may already have routed over the v1.0 block.

The ECO's abstract is meant to keep v1.0's obstructions. The ECO route keeps its wiring on M2 to M7 inside them: it
routes with keep-outs over the rest of each layer (``flow/walker_slot_keepout.py``), which are removed before the
database is written. The views of the ECO database then write the database's own abstract (``lef/vru.lef.own``), and
``scripts/lef_keep_obstructions.py`` checks that each of its obstructions lies inside v1.0's (``lef/keep.log``). Only
then is ``lef/vru.lef`` written, the database's own abstract with v1.0's obstruction section in place of its own.
Obstructed area of v1.0 that the ECO no longer fills stays obstructed. When the check fails, no ``vru.lef`` is
written and the comparison of abstracts fails for want of one.

The 2 ps tolerance of the timing models is the accuracy to which the hand-off check holds every model against the
flat timing of its routed block. A figure that moves by less is within that accuracy, so v1.0's model still describes
the ECO block at that port. The 1.2 fF tolerance is the load that slows the specification's driving cell
(``BUFx4_ASAP7_75t_L``, about 1.6 ps per fF at SS at its smallest loads) by the same 2 ps. ``models.txt`` has one
line for each mode and corner with its counts and largest change, followed by every figure beyond the tolerance.
``models_<mode>_<corner>.txt`` lists every figure of both models side by side with its change. A figure is marked
``changed`` when it moves by 0.005 ps (or fF) or more, and ``BEYOND`` past the tolerance.

For the scan comparison, the released cells are read in shift order from chain 0 to chain 15, and they must keep that
order. New cells may be inserted anywhere, and a released cell may only change chain at the seam between two
neighbouring chains, where the ECO moves flops to keep the lengths within 2% of each other. For example, when the ECO
adds a flop to chain 6 and moves the last flop of chain 6 to the head of chain 7, the comparison passes and lists the
added flop, the moved flop and every scan input and ``scan_out`` port whose driving cell changed, each with its net.
The test team takes the new chain order and inversions from ``scan/chain_NN.csv`` of the new views, and the balance of
the lengths is held by the scan check of ``make targets`` on the ECO database.

Each change that a comparison lists is given in these notes with the run that found it. ``make handoff-faults`` also
runs every comparison on v1.0's views against themselves, which must pass, and against doctored copies, which must
fail: a pin moved by one pitch along its edge (which the LEF check alone passes), two pins exchanged, an obstruction
removed, the outline one row taller, a setup or clock-to-output figure moved by 2.5 ps, an input capacitance raised by
1.5 fF, a port without its arcs, two flops exchanged in a chain, a flop moved into the middle of another chain and a
flop left off the chains. A clock-to-output figure moved by 1.5 ps, a flop moved at a seam and a flop added must pass.
The obstruction keep check must pass v1.0's abstract against itself and refuse a copy with an M5 obstruction over
the whole outline (run faults3).

Changes found in run handoff5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run handoff5 compared the views of the ECO database of run ws5, the release's build, with those of release 1.0. Both
sets pass their own checks. The changes are these; the second is open (row ``handoff-walker-slot`` in
``signoff/pending``).

- LEF abstract: outline, all 1,127 pins, the pin order along every edge and the obstructions are equal to v1.0's.
  None of the database's own obstructions lies outside v1.0's, so ``vru.lef`` carries v1.0's obstruction section
  (``runs/handoff5_lef.txt``). The route held every released wire fixed and kept the new wiring inside v1.0's
  obstructions; only the 314 nets that it was given have other wiring than in v1.0 (run ws5). The top's routing over
  the block needs no change.
- Timing models: in func, 40 port figures at SS and 24 at FF move by more than 2 ps; shift, capture and bist add the
  ports of their own modes. Every figure beyond the tolerance, mode by mode, is in ``runs/handoff5_models.txt``,
  copied from the comparison's listing. The largest is ``scan_out[6]`` clock-to-output, +23.4 ps at SS: its flop
  ``u_walker.walk_addr[11]`` drives four new pace loads and sits on a core_clk leaf with five new flops.
  ``scan_out[4]`` leaves 7.5 ps earlier. Of the functional ports, ``frag_data[301]`` and ``frag_data[317]`` need up
  to 4.4 ps less hold and have as much more setup, ``frag_data[305]`` needs up to 3.3 ps more hold and has 3.4 ps
  less setup, and ``scan_in[7]`` needs 2.5 ps more hold; these follow the coupling of their nets to wires that the
  route laid beside them, and new flops on a clock leaf (``runs/walker_slot4.rst``). Every port still meets its
  budget in sign-off (run wsign4). The top takes the models of release 1.1 in place of v1.0's.
- Scan chains: every released cell keeps its chain and its shift order. The 21 new flops go into chains 3 (1), 4 (1),
  5 (8), 6 (3) and 7 (8), so the chains hold 424 to 432 flops, and the ``scan_out`` polarity of chains 3, 4 and 6
  inverts because each gained an odd number of flops. The 39 scan inputs and ports with another driver are listed in
  ``runs/handoff5_scan.txt``.

Run handoff3, on the earlier build of run ws3, had let 0.001 um2 of the ECO's own obstructions lie outside v1.0's
(one rerouted M3 wire), so no abstract with v1.0's obstructions was written, and had 64 and 32 model figures beyond
the tolerance, the tck ports among them (``runs/handoff3_models.txt``).

Compact derivative
------------------

The compact derivative (Compact derivative) is release 1.1's block on a smaller outline, with the
same ports, edges, clocks, modes, resets, test access and port budgets. Everything above holds for it, except what this
section gives. Its views are built from its own layout, so the top takes it as a new block: the outline, every pin
position, the M7 bands and the bump sites move.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0 and 1.1
     - compact derivative
   * - die
     - 231.565 x 155.173 um
     - 208.345 x 139.783 um
   * - west pins (``frag_*``)
     - y 87.2 to 153.9 um
     - region y 87.13 to 138.51 um
   * - north pins (``acl_*``)
     - the whole north edge
     - region x 1.08 to 145.11 um, west of the hold pair
   * - east pins (``egr_*``, ``free_*``)
     - y 87.2 to 153.9 um
     - region y 87.13 to 138.51 um
   * - south pins
     - x 1.08 to 34.8 um
     - region x 1.08 to 22.75 um, in the order scan, TAP, AXI4-Lite, clocks and resets
   * - M7 bands
     - 9 bands, 134 tracks each, every 25.728 um
     - 8 bands, 136 tracks each, every 25.984 um
   * - bump sites over the block
     - 8 VDD, 7 VSS
     - 6 VDD, 6 VSS

The pin regions are those that the floorplan script gives each group. The placer puts a group where its logic lies
within its region, and the pins' exact positions are in the derivative's LEF abstract.

The derivative's M7 bands, from its floorplan, with 1,088 of its 3,255 tracks (33.4%):

.. list-table::
   :header-rows: 1

   * - band
     - x from (um)
     - x to (um)
   * - 1
     - 8.816
     - 17.520
   * - 2
     - 34.800
     - 43.504
   * - 3
     - 60.784
     - 69.488
   * - 4
     - 86.768
     - 95.472
   * - 5
     - 112.752
     - 121.456
   * - 6
     - 138.736
     - 147.440
   * - 7
     - 164.720
     - 173.424
   * - 8
     - 190.704
     - 199.408

The bumps follow the same checkerboard from 25 um inside the south-west corner, which over the smaller die gives 12
pads. Their feed points lie on the M9 straps of each pad's rail, as for release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 10 70 20

   * - rail
     - pad centres, x and y (um)
     - feed points
   * - VDD
     - (25, 25), (25, 125), (75, 75), (125, 25), (125, 125), (175, 75)
     - 390
   * - VSS
     - (25, 75), (75, 25), (75, 125), (125, 75), (175, 25), (175, 125)
     - 360

With fewer pads the farthest point from a VDD pad grows from about 41 to about 66 um. On the grid alone at the heavier
workload's 66.3 mW, the early drop run gives 1.47% on VDD and 1.07% on VSS for the derivative, against 0.83% and 1.07%
for release 1.0's outline at the same power (run cir1). The block's share of the chip's drop budget is its own signed-off
figure, as above, and not release 1.1's 0.81%.
