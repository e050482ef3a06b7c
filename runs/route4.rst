Run route4: the full-size block to GDS, and the first complete sign-off run
==========================================================================

Commit f2e0c09, ``make finish`` from an empty flow folder, 8 threads, 2 h 51 min (detailed routing 2 h 6 min, 23.8 GB
peak). The flow scripts are those of commit e0861c5, unchanged since. ``make signoff`` then ran on the same database
(run signoff1, see its own record).

Clock tree and global route
---------------------------

.. code-block:: text

   CTS: 7 buffers ahead of the ctrl_clk tree, mean latency at the slow corner ctrl_clk 313.9 ps, core_clk 323.7 ps
   worst slack max -70.44     (tree built, SDC sourced again, before repair)
   worst slack min -56.64
   [INFO RSZ-0032] Inserted 3170 hold buffers.
   worst slack max -0.11
   worst slack min 4.89
   Total          3724005        798149           21.43%             0 /  0 /  0     (global route)
       final |  3 | 151 |  55 |  0 |  32 |  +0.0% |   -3.436 | ... | cnt_evictions\[31\]$_SDFF_PN0_/D
       final |  0 |   0 |   0 |  +0.2% |   0.694 |   0.000 | u_ctx.d_bitmap[114]$_DFFE_PP_/SI

The change of f2e0c09 took ``acl_req_ready`` out of the policy entries' clock-gate enables, and setup after the tree's
repair went from -34.2 ps (grt3) to -0.1 ps. Global route had no overflow and left setup 3.4 ps short on two endpoints.

Detailed route
--------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17726.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 2806.     (iteration 1)
   [INFO DRT-0199]   Number of violations = 2075.     (iteration 2)
   [INFO DRT-0199]   Number of violations = 2.        (iterations 12 to 64)
   violation type: Metal Spacing
        srcs: inst:u_state_0.u_macro net:g_way\[0\].u_key_lo_collar.mem_rdata\[0\]
        bbox = (146.1280, 43.1040) - (146.1520, 43.1520) on Layer M4
   violation type: Metal Spacing
        srcs: inst:u_state_1.u_macro net:g_way\[1\].u_key_lo_collar.mem_rdata\[0\]
        bbox = (162.1520, 43.1040) - (162.1760, 43.1520) on Layer M4
   [INFO ANT-0002] Found 0 net violations.

The router cleared all but two markers. Both sit where ``u_key_lo_0`` and ``u_key_lo_1`` stand directly on
``u_state_0`` and ``u_state_1``: the stacked macros abut at y = 43.104 um, and the lowest pin of the upper macro
(``rd_out[0]``, on M4 from 0.048 to 0.072 um above its edge) is closer to the lower macro's M4 obstruction than M4
spacing allows, so no route to that pin can be clean. The fix is a gap between the stacked macros in
``flow/macro_place.tcl``. It needs a new floorplan and so a new run, and is not in this one.

Figures
-------

================================================ ==================================
figure                                           route4
================================================ ==================================
stages                                           synthesis to GDS, 10,278 s
hold buffers (tree, global route)                3,170 and 0
global route overflow                            0 (21.4% of the resources used)
router markers after 64 iterations               2 (M4 spacing at the stacked macros)
antenna violations                               0
flow's setup at global route                     -3.4 ps on 2 endpoints
================================================ ==================================

Sign-off figures of this database are in the record of run signoff1. The layout picture is ``route4_routed.png``.
