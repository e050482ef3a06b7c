Runs route1, cts2, grt3, ctsB and ctsC: the first clock trees and global route
===============================================================================

These runs took the RTL of commit 3ad75a1 from placement through the clock tree to global route, 8 threads, slow corner
with 5% OCV and 25 ps setup uncertainty. The flow sources the SDC again after the tree, so from here on every figure is
with propagated clocks and the port budgets measured against the built trees.

route1: macros on the tree's root and a short ctrl_clk tree
-----------------------------------------------------------

The first tree took the macro clock pins off before the tree and hung each one on the input net of its nearest leaf
buffer afterwards. A buffer whose loads were only the clock gates counted as a leaf, so ``u_key_hi_0`` landed on the
first level of the tree.

.. code-block:: text

   CTS: u_key_hi_0.u_macro clk on clknet_0_core_clk, 3.976 um from its leaf buffer
   Clock core_clk   361.54 source latency u_ctx.res_valid$_SDFF_PN0_/CLK ^
                   -126.41 target latency u_key_hi_0.u_macro/clk ^
   Clock ctrl_clk   173.03 source latency ... -111.76 target latency ...
   worst slack max -164.92
   worst slack min -194.24
   [INFO RSZ-0046] Found 1663 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5919 hold buffers.

The tree builder builds each clock on its own. The core_clk registers came out at about 330 to 360 ps and the ctrl_clk
registers at 110 to 175 ps, and the two clocks are timed together, so every path from a ctrl_clk register into the core
(the hash secret, the age and reserve settings) missed hold by up to 194 ps. Hold repair put in 5,919 buffers. The run was
stopped at the start of global route.

Fix. A leaf buffer is now one that drives a register, so every macro sits one buffer ahead of its neighbours. A chain of
BUFx4 cells at the root of the ctrl_clk tree brings its mean latency at the slow corner up to core_clk's, inserted until
it is within 10 ps.

cts2: dont_touch stops the tree builder
---------------------------------------

The lockup latch was marked dont_touch before the tree so that repair would leave it at DLLx1. The tree builder must
reconnect every clock pin, so it stopped:

.. code-block:: text

   [ERROR ODB-0370] Attempt to disconnect term CLK of dont_touch instance scan_lockup_15

Fix. The latch goes back to DLLx1 before the tree and is marked dont_touch only after it, ahead of timing repair.

grt3: balanced trees, global route
----------------------------------

.. code-block:: text

   CTS: 8 buffers ahead of the ctrl_clk tree, mean latency at the slow corner ctrl_clk 338.2 ps, core_clk 324.6 ps
   worst slack max -167.21    (before repair)
   worst slack min -69.87
   [INFO RSZ-0032] Inserted 2784 hold buffers.
   worst slack max -34.23     (after repair)
   [INFO GRT-0096] Final congestion report:
   Total          3709368        789990           21.30%             0 /  0 /  0
       final |  3 |  250 |  61 |  0 |  61 |  +0.0% |  -41.555 | ... | u_policy.g_entry\[1\].u_gate.u_icg/ENA
       final |  0 |    6 |            0 |    +0.2% |  -6.846 |  -6.846 | u_ctx.d_bitmap[102]$_DFFE_PP_/SI

Global route had no overflow, with 21% of the resources used and 5% of M7. The worst setup paths after repair were all
from ``acl_req_ready``:

.. code-block:: text

   u_policy.g_entry[1].u_gate.u_icg/ENA   -43.58
   u_policy.g_entry[2].u_gate.u_icg/ENA   -42.57
   u_policy.g_entry[0].u_gate.u_icg/ENA   -39.41
   u_policy.u_out_gate.u_icg/ENA           -7.23
   u_policy.credits[0]/D                   -2.34
   u_ctx.d_stale[1]/D                      +1.30

The port arrives 417 ps into the cycle, and the clock gates sit near the top of the tree, about 170 ps ahead of the
registers, so their enables had well under half a cycle. The policy entries were loaded only when a push did not go
straight to the port register, which made every entry's enable depend on ``acl_req_ready``. A push that goes straight to
the port register finds every entry free, so commit f2e0c09 loads the entry at the write pointer on every push.

The core_clk tree's registers span 326 to 398 ps at the slow corner (placement parasitics). Most of that spread is
already at the leaf buffers' inputs (292 to 343 ps), all at the same depth of seven buffers, so it comes from unequal
wire in the upper levels rather than from the leaf clusters.

ctsB: a wider buffer list
-------------------------

With ``CTS_BUF_LIST`` set to BUFx4, BUFx8, BUFx12f and BUFx24 in place of the builder's own choice of BUFx24 alone, the
tree, the setup result (-34.1 ps) and the hold repair (2,783 buffers) came out the same, so the setting was not kept.

ctsC: leaf balancing
--------------------

On the RTL of commit f2e0c09, a trial of the tree hook put BUFx4 delay cells ahead of every early leaf buffer of
core_clk, one a round, until each leaf's registers were within 12 ps of the 95th percentile of the leaves. It ran beside
run route4 (same placement, 4 threads) and was stopped after global route.

.. code-block:: text

   CTS: 374 core_clk leaves, mean latency 294.0 to 353.4 ps, target 340.9 ps
   CTS: 396 delay cells at leaf inputs, leaf mean latency now 329.0 to 355.5 ps
   [INFO RSZ-0032] Inserted 2952 hold buffers.
   worst slack max -27.11
       final |  3 | 165 |  56 |  0 |  17 |  +0.0% |  -32.171 | ... | u_policy.u_out_gate.u_icg/ENA

The spread of the leaves fell from 59 to 27 ps, but hold repair still needed about as many buffers (2,952 at the tree
and 283 at global route, against 3,170 and none in route4), and every register moved about 17 ps later. The port
budgets count from the registers' mean, so the clock gate of the policy port register, which sits near the top of the
tree, lost those 17 ps and missed setup by 32 ps at global route, where route4 missed by 3.4 ps. The hook was not kept,
so the spread of the core_clk tree stays a listed miss.

=================================== ============== ============== ==============
figure                              route1         grt3           ctsB
=================================== ============== ============== ==============
core_clk / ctrl_clk mean latency    ~345 / ~150 ps 324.6 / 338.2  324.6 / 338.2
hold buffers at the tree            5,919          2,784          2,783
setup WNS after the tree's repair   -39.0 ps       -34.2 ps       -34.1 ps
setup WNS after global route        not run        -41.6 ps       not run
global route overflow               not run        0              not run
=================================== ============== ============== ==============

Not judged in these runs: hold at the fast corner with routed parasitics, and the clock figures of sign-off.
