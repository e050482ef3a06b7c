Compact derivative
==================

``vru_compact`` is release 1.1's block on a smaller outline. The DPU carries two instances, and release 1.0's outline
was sized for 52% of its core at synthesis, which left the north-west quarter and the strip above the hold pair
sparsely filled. The derivative starts at 65% instead. Its ports, edges, clocks, modes and limits are those of release
1.1, and the interface specification applies as it stands. It builds from ``rtl/`` and ``tb/``, which contain the
walker slot.

The layout is new. It comes from a fresh synthesis of ``rtl/`` through the flow as the variant ``compact`` and through
the ECO stage as the variant ``compact_eco``, whose database sign-off judges. Its sign-off configuration is
``signoff/vru_compact.toml`` (name ``vru-compact``), which includes the derivative's limits file and has no frozen
table. ``make signoff-compact`` builds and checks it from a clean checkout.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - compact derivative
   * - RTL and testbench
     - release 1.0's with the walker slot patch
     - ``rtl/`` and ``tb/``, which contain the walker slot
   * - layout
     - ECO on release 1.0's database
     - fresh synthesis, flow variant ``compact``, ECO variant ``compact_eco``
   * - utilization at synthesis
     - 52.6%
     - 65.2%
   * - core
     - 229.392 x 152.82 um
     - 206.172 x 137.43 um
   * - die
     - 231.565 x 155.173 um, 35,932.6 um\ :sup:`2`
     - 208.345 x 139.783 um, 29,123.0 um\ :sup:`2`
   * - channels (key, state, coverage, hold)
     - 24, 16, 16, 16 um
     - 19.0, 13.9, 11.9, 14.7 um
   * - hold pair
     - centred above the lookup row
     - against the north edge
   * - north pins
     - the whole north edge
     - west of the hold pair
   * - M7 bands
     - 9 bands, 1,206 of 3,618 tracks
     - 8 bands, 1,088 of 3,255 tracks
   * - bump sites over the block
     - 15 (8 VDD, 7 VSS)
     - 12 (6 VDD, 6 VSS)
   * - placed ceiling
     - 65%
     - 70%
   * - hold repair after the tree
     - BUFx2 and up, 12 ps margin
     - also the delay cells HB1xp67 to HB4xp67, 10 ps margin
   * - ECO
     - release 1.0's steps
     - release 1.0's steps and those of section Repairs and ECO

The outline, the start utilization, the placed ceiling, the channels and the hold pair's place of each layout are held
in one parameter set, ``flow/variants.toml``. The flow's settings, the floorplan script, the floorplan check of CI and the
utilization script of ``make targets`` all read it, with ``VRU_LAYOUT`` naming the layout (``base`` for releases 1.0
and 1.1, ``compact`` here).

Outline
-------

The synthesis of release 1.1's sources for run compact1 (``make compact-synth``) had 46,385 instances. In the floorplan
database its standard cells took 5,858.4 um\ :sup:`2` and the ten macros 12,608.4 um\ :sup:`2`, 18,466.8 um\ :sup:`2` in
all. At 65% that needs a core of 28,410 um\ :sup:`2`, or 206.4 x 137.6 um at 3:2. On the site grid (0.054 x 0.27 um) we
take 3,818 sites by 509 rows:

- core 206.172 x 137.43 um = 28,334.2 um\ :sup:`2`, aspect 1.500,
- utilization at synthesis 18,466.8 / 28,334.2 = 65.2%,
- die with release 1.0's margins (1.08 um west and south, 1.093 um east, 1.273 um north) 208.345 x 139.783 um
  = 29,123.0 um\ :sup:`2`.

The die is 1.3% under the ceiling of 29,500 um\ :sup:`2` and 19.0% smaller than release 1.1's. The ceiling would have held
a synthesis of up to about 18,650 um\ :sup:`2` at 65%. Like release 1.0's, the outline is fixed from here on, so a later
netlist change can't move it, and the floorplan check holds the synthesized netlist to 65% to 66% of this core.

The placed ceiling is 70%: 65% at synthesis, about 2.7 points of scan flops and tap cells on the smaller core (2.2
points on release 1.0's), and room for the repairs.

Floorplan
---------

The data flow is that of release 1.0 (specification, section Floorplan). The lookup row of eight macros runs along the
south edge, flush with the east core edge, with the key pair in the west, the state and key low stacks in the middle and
the coverage pair in the east. The hold pair stands in the east above the row. Fragments come in on the west edge,
requests and verdicts on the north, egress and freed handles on the east, and AXI4-Lite, TAP, scan, clocks and resets on
the south.

Channels
~~~~~~~~

With release 1.0's channel widths the lookup row is 193.7 um wide and leaves the south-west corner 12.5 um, so the south
pins get 10.5 um against the 18.3 um they need (design review C1). Each channel is therefore sized from the cells that it
holds. The cells are those that release 1.1's routed layout (run clean5) places between the two macros of the pair, and
each channel gets 55% of its rows between the halos, about the density of the whole logic area at that cell area:

    width = 2 x 2 um (halos) + cells / (0.55 x channel height)

.. list-table::
   :header-rows: 1

   * - channel
     - height (um)
     - cells in release 1.1 (um\ :sup:`2`)
     - density there
     - width in release 1.1 (um)
     - width (um)
   * - key (``u_key_hi_0``, ``u_key_hi_1``)
     - 84
     - 689
     - 41%
     - 24
     - 19.0
   * - state (state and key low stacks)
     - 84
     - 455
     - 45%
     - 16
     - 13.9
   * - coverage (``u_bitmap_0``, ``u_bitmap_1``)
     - 84
     - 362
     - 36%
     - 16
     - 11.9
   * - hold (``u_hold_0``, ``u_hold_1``)
     - 42
     - 247
     - 49%
     - 16
     - 14.7

The density column is release 1.1's, over the rows between the halos. The channels hold the macros' neighbours: the
D-stage checks next to the read data, the BIST collars' muxes and the hold buffers at the macro inputs, so their cell
area follows the macros and not the outline. The key channel's width is not set by its routing either, because the
256-bit key comes in once for both macros and only the reduced hit flags leave, so about 300 nets cross its mouth.

The lookup row is then 182.5 um wide, and the south-west corner 23.7 um, of which 21.7 um is left for the south pins
outside the halo of ``u_key_hi_0``. The corner holds ``csr_axi``, the TAP and the BIST controller next to their pins.

Hold pair
~~~~~~~~~

The height above the row is 53.4 um, and a centred pair would leave 5.7 um above and below it (design review C4).
The pair therefore stands against the north edge (``u_hold_0`` MY and ``u_hold_1`` R0, y = 96.48 to 138.48 um), 12 um
from the east edge, with a 14.7 um channel. This keeps two regions with full rows:

- the strip between the row's halo and the pair's halo, 87.13 to 94.48 um (27 rows across the whole width), into which
  the state and coverage channels open, and where the context logic and ``coverage_merge`` sit over their channels,
- the region west of the pair, 87.13 to 138.51 um, with the full 51.4 um of rows, which holds ``hold_queue``,
  ``policy_queue`` and ``verdict_merge`` under the north pins, and the east margin of 12 um with the strip below the
  pair, which holds ``egress_arb`` next to the east pins.

In the trial placement (run compact1, after global route) the region above the row west of the pair holds 4,525
um\ :sup:`2` of cells, 58% of its area, among them the whole policy queue, most of ``hold_queue`` and about half of
``egress_arb``. The east margin holds the rest of ``egress_arb`` at 40%, and the hold channel is at 30%. The context
pipeline keeps 390 um\ :sup:`2` above the row, mostly in the strip over the key and state channels, and the south-west
corner holds 961 um\ :sup:`2` (48%) of ``csr_axi``, hash and ingress logic.

Pins
~~~~

Pins take every second track of their layer, M4 on the west and east edges and M5 on the north and south. On the north
and south edges the M5 supply straps take 0.384 um of every 2.7 um, so a pin needs 0.096 / (1 - 0.384 / 2.7) = 0.112 um
there. A group gets at least 1 um. The floorplan script stops when an edge's region is shorter than its pins need, and
``make compact-floorplan-fault`` shows it stopping on this outline with release 1.0's channel widths (10.47 um for
18.34 um).

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - region (um)
     - length (um)
     - needed (um)
   * - west
     - ``frag_*``
     - 386
     - y 87.13 to 138.51
     - 51.38
     - 37.06
   * - north
     - ``acl_req_*``, ``acl_vd_*``
     - 420
     - x 1.08 to 145.11, west of the hold pair
     - 144.03
     - 47.01
   * - east
     - ``egr_*``, ``free_*``
     - 164
     - y 87.13 to 138.51
     - 51.38
     - 15.74
   * - south
     - scan and ``test_mode`` (34), TAP (5), ``axi_*`` (112), clocks and resets (4)
     - 155
     - x 1.08 to 22.75
     - 21.67
     - 18.34

Power grid and bumps
--------------------

The grid is release 1.0's (specification, section Power grid), laid again on the new outline: M1 and M2 rails, M5
straps every 2.7 um, M6 every 5.4 um, M7 pairs in the gaps between the reserved bands, and M8 and M9 straps 1.6 um wide
every 6 um. The floorplan script reserves a third of the M7 tracks in bands about 25 um apart, 8 bands with 1,088 of the
3,255 tracks (33.4%).

The bumps stay on the 50 um checkerboard from 25 um inside the die's lower-left corner. Over the smaller die that gives
12 sites, 6 for each rail, against 15 over release 1.0, so the farthest point from a VDD pad grows from about 41 to
about 66 um. ``flow/bumps.py`` writes their feed points on the M9 straps under each 25 um pad (390 for VDD and 360 for
VSS), and the sign-off configuration takes them from there.

The early drop run on the grid alone (``make compact-ir-early``) loads it with the heavier workload's power measured on
release 1.1, 66.3 mW (run wsrelease6), not the plan's 50 mW estimate (design review C5): 37.0 mW on the ten macros at
their estimates and 29.3 mW spread over the tap cells.

.. list-table::
   :header-rows: 1

   * - grid and bumps at 66.3 mW
     - VDD
     - VSS
   * - release 1.0's outline, 15 bumps
     - 5.25 mV, 0.83%
     - 6.73 mV, 1.07%
   * - derivative, 12 bumps
     - 9.29 mV, 1.47%
     - 6.75 mV, 1.07%

Both are within the 2.4% limit at the simulated power. The block's share of the chip's drop budget is restated in the
integration notes, section Compact derivative.

Repairs and ECO
---------------

The derivative's flow and ECO are release 1.0's (integration notes, section Timing margins and models) with these
differences, each set for the layout in ``flow/variants.toml`` or in ``flow/compact.mk``, so that release 1.0's flow
and ECO are unchanged.

- Hold repair after the tree and in the ECO may use the delay cells HB1xp67 to HB4xp67, which the platform's ``*xp*``
  pattern otherwise bars; setup is repaired first without them. The hold cells after the tree took 266.2 um\ :sup:`2`
  where BUFx2 cells took 358.5 (run croute2 against crebuild1), most of them ahead of scan inputs. The flow's hold
  margin is 10 ps instead of 12, since the ECO repairs hold again after its route.
- The ECO splits the tck register nets when any of them exceeds 50 ps of clock slew at SS: every such net gives its
  registers to BUFx4 cells, one for each group of at most 8 neighbours, so that every tck register gets the same one
  buffer level more. Release 1.0's tree reached the TAP registers with 57.9 ps at TT; the derivative's reached them
  with 87.0 ps (run csign1), because they lie between the south-west corner and the key channel.
- The ECO sizes up logic drivers of slew violators (release 1.0's sizes up buffers only), in its repair step and
  again on the route's extraction.
- The trim of the clock leaves covers tck as well, and a set of swaps that fails a margin is tried again as two
  halves.
- After the ECO's full route and trim, hold is repaired again on the route's extraction with a 3 ps margin, with a
  delay cell ahead of any endpoint that ``repair_timing`` leaves, and only the nets that this touches, with those whose
  lower wiring crosses a new cell, are routed again. The full route moved hold at FF by 12.1 ps in run ceco1, beyond
  the repair step's 8 ps margin, and a 14 ps margin left setup at -13.81 ps after the route (run ceco2).

