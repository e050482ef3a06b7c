Runs crebuild1, croute2, cgk1, ceco3, csign2 and cown2: the compact derivative's second layout
===============================================================================================

The machine that held runs compact1 to ceco2 was replaced, so the derivative was built again from synthesis. The flow
through global route, unchanged (commit c3e157a), first gave compact1's figures again (run crebuild1): the same -11.5 ps
at ``u_ctx.d_recover[0]`` after the repair at global route, 1,996 hold buffers after the tree, and 70.60% of the core
placed at global route. The flow then changed for the derivative at the tree (run croute2, commit fe6fe55) and the
ECO stage gained steps for its misses (runs ceco3, csign2 and cown2, commit f08dd86). Placement (``3_place.odb``) is
the same in crebuild1 and croute2.

Hold repair with delay cells (croute2)
--------------------------------------

The placed share of run cown1 (70.7% against the 70% ceiling) grows after placement (68.1%) mostly at the tree, whose
hold repair inserted BUFx2 cells for 389.9 um2 by global route, 1.4% of the core. By their loads they sit mostly ahead of
scan inputs (2,592 cells, 189.0 um2) and of other inputs of logic (1,701 cells, 124.0 um2), read from crebuild1's tree.
The platform's ``*xp*`` pattern bars the delay cells HB1xp67 to HB4xp67 from every repair; for the derivative, hold
repair after the tree and in the ECO may use them (``hold_cells`` in ``flow/variants.toml``; setup is repaired first
without them), and the flow's hold margin is 10 ps instead of 12, since the derivative's ECO repairs hold again on the
routed database. Release 1.0's flow is unchanged.

============================================ ======================= =======================
after global route                           crebuild1               croute2
============================================ ======================= =======================
hold cells after the tree                    5,348 BUFx2, 389.9 um2  2,608 HB4xp67, 266.2 um2
                                                                     and 273 BUFx2, 19.9 um2
clock tree buffers                           352, 154.0 um2          352, 154.0 um2
placed share of the core (taps, macros)      70.60%                  70.21%
setup after the repair at global route       -11.5 ps                +28.0 ps
hold after the repair at global route        +12.0 ps                +10.0 ps
overflow                                     0                       0
============================================ ======================= =======================

Most hold cells still stand ahead of scan inputs (1,853 HB4xp67 cells, 189.0 um2 after croute2's tree), where a
flop's output meets its chain neighbour's scan input with the skew between their leaves against it. The saving is
0.39 points of the core.

The router converged in 29 minutes on 14 threads (markers 18,266, 3,464, 2,649, 163, 6, 6, 0; 477,469 um of wire,
600,705 vias).

Trial cgk1: no resizer changes kept from timing-driven placement
----------------------------------------------------------------

Timing-driven global placement keeps the resizer's buffers (402.3 um2, +5.9% of the design, 1,501 buffers on 394 nets
in croute2's placement). The trial cgk1 (``GPL_KEEP_OVERFLOW=0``, placement, tree and global route on croute2's
floorplan, 8 threads, not committed) discards them:

============================================ ======================= =======================
                                             croute2                 cgk1
============================================ ======================= =======================
placed share after placement                 68.08%                  67.47%
placed share after global route              70.21%                  70.09%
setup after the repair at global route       +28.0 ps                +2.8 ps
============================================ ======================= =======================

The repairs after placement put most of the area back (2,159 buffers in the placement's own repair; 385 buffers and
3,577 resized cells in the setup repair after the tree, against croute2's 101 and 827; 547 buffers and 1,329 resized
cells at global route), and setup lost 25 ps, so the flow keeps the resizer's changes.
