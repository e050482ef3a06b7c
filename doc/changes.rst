Changes after release 1.1
=========================

Four faults of release 1.1's RTL and one constraint are mended in a new layout of the same outline, built by a fresh
run of the flow and the ECO from the RTL. The ports, registers and identifiers do not change.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - item
     - release 1.1
     - now
   * - BIST request
     - a fragment or verdict taken in the cycles after the request could be lost or processed during the run, and a
       fragment waiting for a hold entry could keep the run from starting
     - ``frag_ready`` closes at once, and ``acl_vd_ready`` and the age walk stay open until the fragment register is
       empty. Every transfer taken is processed before the run (interface specification, Memory BIST and the TAP)
   * - completion
     - compared the unsaturated count with the total, so a denied datagram whose count saturates could be freed below
       its total
     - compares the saturated count (interface specification, Datagram rules)
   * - ``MBIST_STAT``
     - a capture could show done with fail bits cleared by a core reset or a new ``START``
     - every capture shows done with the run's fail bits, or not done with none. Done appears six ``tck`` edges after
       it rises in the core (three in release 1.1), or one more when the synchronizer misses the first edge
   * - macro derate
     - on the macros' clock-to-output only
     - also on their setup and hold checks, 55 ps each (specification, Sizes and margins)
   * - layout
     - release 1.0's routed database with the walker slot's ECO
     - a new run of the flow and the ECO on the same outline, so the LEF obstructions, timing models and scan order
       are new

Changes in release 1.1
======================

Release 1.1 adds the walker slot, which keeps the age walker within its 1,024-cycle visit bound under the floods and
streams that pushed release 1.0 past it. Each walk gets a pace pointer, and when a walk falls eight pairs behind it
one slot is withheld, whose two state edges both walks then read on (specification, section Aging). The change is a
functional ECO on the routed database of release 1.0, made so that the outline, the pins and the port timing that the
DPU top has integrated stay as they are. Release 1.1 was built with the RTL change as a patch in ``eco/walker_slot/``,
applied to a copy of release 1.0's ``rtl/``, and that build runs at commit f92016d. ``rtl/`` and ``tb/`` contain
the walker slot.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - item
     - release 1.0
     - release 1.1
   * - ports and pins
     - as in the interface specification
     - unchanged: names, widths, edges, pin positions and pin order, and the outline
   * - registers and TAP
     - ``ID`` 0x5652_0100, ``IDCODE`` 0x1565_2001
     - unchanged, including both identifiers
   * - RTL
     -
     - ``age_walker`` (pace pointers, ``walk_slot_req``), ``slot_sched`` (input ``bist_block`` renamed ``hold``),
       ``vru`` (``sched_hold``)
   * - flops
     - about 6,440
     - 21 more
   * - grant
     - withheld only during BIST
     - also withheld for one grant cycle at each walker request
   * - largest visit gap under attack loads
     - 1,158 cycles under a flood, 6,192 under a stream on one way
     - below 980 cycles while no eviction waits, measured per run (specification, section Throughput). A table that
       goes stale at one epoch tick still takes 1,026 cycles, two over the bound
   * - minimum-fragment workload
     - 1.999 cycles a slot
     - 1.999 cycles a slot, no slot withheld
   * - fragment rate under attack loads
     - no slot withheld for the walker
     - lower by the withheld slots, measured per run (specification, section Throughput)
   * - LEF abstract
     -
     - equal to release 1.0's in outline, pins, pin order and obstructions: the ECO's own obstructions lie within
       release 1.0's, and the abstract carries release 1.0's (integration notes, section Release 1.1)
   * - timing models, scan description
     -
     - rebuilt from the ECO database and compared with release 1.0's (integration notes, section Release 1.1)

At the ports the block behaves as in release 1.0, except that a slot can now be withheld for the walker. A withheld
slot grants nothing, so a fragment, verdict or eviction that is waiting for it is granted one slot later. The
minimum-fragment workload withholds none. Under a flood of contexts that can age, or a stream of fragments on one way,
the walker withholds at most one slot in three (16% of the slots in the heaviest measured load), which is what keeps
the visit bound there. No register counts
withheld slots, and the identifiers do not change, so software cannot tell the two releases apart through the AXI
port or the TAP.

The ECO inserts the pace logic and its flops into the routed block, joins the request to the grant hold beside the BIST
hold as one gate, and leaves every released cell in place apart from those its repairs had to resize or move. The new
flops join the core_clk tree and the nearest scan chains, at most eight on one chain, so that the chain lengths stay
within 2% of each other without moving a released flop between chains. The released flops keep their shift order, and the integration notes list every chain, scan
net and timing figure that changed. The ECO has a sign-off configuration of its own with the same limits, whose frozen
check holds it to release 1.0's ports, pins, outline, placement and clock tree, except for the cells it lists with
their reasons. The new flops take their scan enable from a buffer of their own, fed from the released scan-enable
net nearest them. The route holds every released wire fixed and lays the rerouted nets only inside release 1.0's
abstract obstructions, and after the route the ECO's own gates are the LVT twins of the gates that synthesis chose,
for the setup margin on the grant path.
