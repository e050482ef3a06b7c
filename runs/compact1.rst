Run compact1: trial of the compact derivative to global route
=============================================================

The first layout of the compact derivative, from a fresh synthesis of the walker slot's patched copy through the
floorplan, placement, clock tree and global route (``make compact-grt``, 8 threads), on the flow and parameter set
committed with this record. We judged it at global route from the placed picture, the density and routing demand
maps (``scripts/trial_maps.py``, 5 um bins), the flow's repair lines and the worst paths at SS and FF with scan flops,
clock gates, 5% OCV, 25 ps uncertainty and the port budgets against the built trees (``make compact-trial-timing``).
Release 1.0's flow database (clean5's ``base`` variant, the same flow on a 52% outline) is the reference.

.. image:: compact1_placed.png

Placed cells after global route: context pipeline red, hold queue blue, policy queue green, egress orange, registers
pink, TAP and BIST cyan, buffers and unnamed logic dark grey.

Floorplan
---------

.. code-block:: text

   Floorplan: left edge 51.38 um for 386 pins, which need 37.06 um
   Floorplan: top edge 144.03 um for 420 pins, which need 47.01 um
   Floorplan: right edge 51.38 um for 164 pins, which need 15.74 um
   Floorplan: bottom edge 21.67 um for 155 pins, which need 18.34 um
   Floorplan: core 206.17 x 137.43 um, lookup row 182.50 um and 84.0 um tall, south-west corner 23.67 um wide
   Floorplan: 8 M7 bands, 1088 of 3255 tracks (33.4%) reserved
   outline of compact 206.17 x 137.43 um, utilization 65.2% synthesized, 68.0% placed (ceiling 70.0%)
   scan 16 chains of 425 to 426 flops
   SLVT PASS 6.0% of 48204 cells (limit 28%): L 13215, R 32086, SL 2903

The first attempt put the hold pair at y = 96.51 um, and ``place_macro`` moved it up by 0.018 um to the M4 pitch and
out of the core (``FLW-0112``). The floorplan script now rounds the pair down to the pitch. The floorplan check of CI
and the early sign-off run (run cearly1, ``make compact-early``: lock, placement, exceptions, constrained and sdc
pass) both pass on the placed database. The early drop run on the grid alone (run cir1, ``make compact-ir-early``)
gives 1.47% on VDD and 1.07% on VSS at 66.3 mW, against 0.83% and 1.07% for release 1.0's outline at the same power.

Timing
------

After placement, with ideal clocks and before any setup repair, the derivative read far worse than release 1.0 at
the same step. The synthesized netlists time alike without wires (122.2 and 122.3 ps), so the loss is in the
placement. The channels now hold less of the context logic than in release 1.0 (key 522 against 653 um\ :sup:`2`,
state 337 against 426, coverage 234 against 344), and the rest sits above the row (``u_ctx`` 390 against 245
um\ :sup:`2`), because the placer's target density of 0.6 is close to the derivative's mean and leaves it little
room to pull connected logic together. The worst path ran from ``u_ctx.res_sel_fresh[1]`` through two placement
buffers of 20 and 15 loads to the end compare ``u_ctx.d_end_total[5]``, 25 um away.

The clock tree's repair closed it, with somewhat more work than in release 1.0:

================================================== ======================== ========================
step                                               release 1.0 (base)       derivative
================================================== ======================== ========================
after placement, ideal clocks: WNS, TNS            -22.7 ps, -1,245.4 ps    -129.6 ps, -12,054.5 ps
clock tree repair: resized, buffers                581, 72                  827, 101
clock tree repair: setup at the end                +28.0 ps (the margin)    +28.1 ps
clock tree repair: hold buffers                    4,670                    1,996
global route: usage, overflow                      21.9%, 0                 30.9%, 0
global route: wire length                          552,734 um               580,877 um
global route repair: WNS, endpoints below 0        +14.9 ps, 0              -11.5 ps, 1
global route repair: hold buffers                  310                      430
================================================== ======================== ========================

At global route, with the port budgets against the built trees, the only setup miss is ``u_ctx.d_recover[0]``
at -12.4 ps (SS), a re-cover check that collects its inputs from the coverage channel through nets of 24 and 32 fF.
The next paths are the policy port's clock gate enables at +11.9 ps. Hold is +5.7 ps.

Density and routing demand
--------------------------

======================= ========================= =========================
map, 5 um bins          release 1.0 (base)        derivative
======================= ========================= =========================
cell density            median 42%, highest 87%   median 60%, highest 90%
horizontal demand       median 15%, highest 90%   median 23%, highest 93%
vertical demand         median 6%, highest 71%    median 15%, highest 75%
======================= ========================= =========================

.. image:: compact1_density.png

.. image:: compact1_horizontal.png

The densest bins (80 to 90%) lie in the north-west, around the policy queue, and in the south-west corner, which
holds 961 um\ :sup:`2` of ``csr_axi``, hash and ingress logic (48% of the corner). The channels stay at 25 to 35% of
their full width. The horizontal demand peaks in the strip between the lookup row and the hold pair, where the
context pipeline's words run east to the hold and egress logic, as it did under release 1.0's hold pair. With the pair
against the north edge the strip keeps full rows over the whole width, and the region west of the pair holds the
policy queue, most of the hold queue and part of ``egress_arb`` at 58% of its area, with the rest of ``egress_arb``
in the east margin (40%).

Decision
--------

No overflow, hold met, and one setup endpoint 12 ps short, in a block whose ECO stage repairs setup on extracted
parasitics in every mode and corner. We route this placement as it is (run croute1) and leave ``d_recover[0]`` to the
ECO. If extraction moves it much further, the next attempt is a higher placement density for the derivative, so that
the D-stage checks stay in their channels.

Not checked here: the timing of the shift, capture and bist modes (the flow times the functional mode with the test
inputs free), and FF setup.
