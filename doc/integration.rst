Integration notes
=================

The DPU top places one ``vru`` per 400 Gb/s port. Each is a hard block with the parser's port on its west edge, the ACL
engine's on the north, the egress queues' and the buffer manager's on the east, and the AXI4-Lite, TAP, scan, clock and
reset pins on the south. The ports are specified in the interface specification and the floorplan in the
specification. These notes list what the top must provide, and what it gets back.

Clocks
------

The top drives ``core_clk`` and ``ctrl_clk`` from the DPU clock generator. In functional use ``ctrl_clk`` is ``core_clk``
divided by two, rising with every second core edge, and the block times the paths between the two as synchronous, with
no synchronizer. The skew between the ``core_clk`` and ``ctrl_clk`` ports of the block must therefore be at most 10 ps,
in either direction. The block's sign-off times these crossings with the ctrl_clk source latency moved early and late by
that amount, on top of the specified uncertainty (design review, S2). ``tck`` is asynchronous to both.

In scan shift the clock generator must bypass its divider and drive the 10 ns scan clock on both ``core_clk`` and
``ctrl_clk``. The shift constraints define ctrl_clk as a clock of its own at that period. A chain that passes from one
domain to the other shifts one bit on every scan edge only if both ports see every edge. With the divider left in, the
ctrl_clk flops would shift on every second edge and such a chain would lose every second bit (design review, R9).

The clocks must run while a reset is asserted and when it is released, because the block takes both through a
synchronizer.

Resets
------

Each clock domain has its own reset port (``core_rst_n``, ``ctrl_rst_n``, ``trst_n``), and the top may assert any of them
alone. What each one does is in the interface specification, section Resets.

A core reset loses what the block holds. Descriptors inside the block at that moment, held for a verdict or on their
way out, are dropped without their handles being returned, so the buffer manager must reclaim those buffers by its own
means. A verdict that comes back after a core reset
is discarded, because the reset advances every context's generation.

BIST overwrites the generations with its test patterns, and the inputs only reopen at the next core reset. The ACL engine
must therefore have answered or flushed every request that it took before that core reset is asserted. A request still
pending in the ACL engine at that point could return a verdict whose tag matches a context allocated after the reset
(design review, S5).

ACL engine
----------

The ACL engine must answer every policy request, exactly once, as the interface specification, sections Verdicts and
Aging, requires. A context whose request is outstanding does not age out, so a request that is never answered keeps its
way and its held fragments until the next core reset. A repeated verdict is safe only while the way of its tag has been
allocated fewer than 15 more times, so the ACL engine must not repeat verdicts.

Supply
------

The block expects supply bumps over it on a 50 um checkerboard of VDD and VSS, with pads 25 um across. Its grid is fed at
points on the M9 straps under each pad, and that is how its static IR drop is signed off. A different bump pattern or pad
size needs the drop run again.

The block's own limit is a static drop of 2.4% of the supply at the simulated power of its heavier workload. That is its
share of the chip's budget. Drops in a hierarchy add, so the package, the bumps and the top's own grid must fit in what
the chip's budget leaves after it.

Routing over the block
----------------------

One third of the M7 tracks over the block are left free for DPU buses that cross it, in evenly spaced north-south bands.
The LEF abstract leaves those bands free. M8 and M9 carry the block's supply mesh, and the top's bumps land on its M9
straps.

Test
----

The settings of ``test_mode`` and ``scan_en`` in each mode are in the specification, section Clocks and modes. Both are
0 in functional use and in BIST, and in shift the clock generator drives the scan clock as described under Clocks.
The tester must change ``scan_en`` and ``test_mode`` only between clock pulses, at least one shift period (10 ns) before
the next edge of either core clock. The block's timing holds both as constants in every mode and does not check their
transitions.

With ``test_mode`` high each reset port reaches its domain one clock edge later, through the last stage of its
synchronizer only, so the tester controls the resets in shift and capture. The block has 16 scan chains between ``scan_in`` and ``scan_out`` with lockup latches where a
chain crosses between the two clocks. The TAP has no boundary-scan register, and every unused instruction selects
``BYPASS``. A BIST run is started and read through the TAP (interface specification, section Memory BIST and the TAP),
and a core reset is needed afterwards to reopen the inputs.

Hand-off views
--------------

The block is handed to the top with the following views, built from its final database.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - view
     - content
   * - GDS
     - the block's layout
   * - LEF abstract
     - outline, pins and obstructions, with the M7 bands left free
   * - timing models
     - Liberty, one for each mode (``func``, ``shift``, ``capture``, ``bist``) at each signed-off corner, written from
       constraints without the input driving cell
   * - netlist, SPEF, SDC
     - final netlist, extracted parasitics, and the constraints of each mode
   * - scan chains
     - for the test team, each chain's ports, length, order of cells and lockup latches
   * - TAP
     - for the test team, the instruction codes, data registers and BIST procedure
