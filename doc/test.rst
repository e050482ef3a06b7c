Test
====

Every core_clk and ctrl_clk register of ``vru`` is a scan flop on one of 16 chains, except the synchronizers. The ten
SRAM macros are tested by a March C- BIST engine that runs at core speed and is started and read through an IEEE 1149.1
TAP. The TAP itself, on ``tck``, is not scanned.

Scan modes
----------

Scan uses the functional clock ports. The DPU clock generator drives them, and in shift it must bypass its divider so
that both ports see every edge of the scan clock.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``core_clk``
     - ``ctrl_clk``
   * - shift
     - 1
     - 1
     - 10 ns scan clock
     - the same 10 ns scan clock
   * - capture
     - 1
     - 0
     - 0.833 ns, functional
     - 1.667 ns, divided by two from core_clk, rising with every second core edge
   * - functional and BIST
     - 0
     - 0
     - 0.833 ns
     - 1.667 ns

``scan_en`` high selects the scan input of every flop and opens every clock gate, because the test enables of the
clock gates follow it. ``test_mode`` high takes each reset port straight into the last stage of its synchronizer, so
``core_rst_n`` and ``ctrl_rst_n`` act one clock edge after the port and the tester controls them in both scan modes.
The tester must change ``scan_en`` and ``test_mode`` only between clock pulses, at least one shift period (10 ns)
before the next edge of either clock. The shift constraints time ``scan_en`` as an input with 40% of the shift period
(4 ns) outside the block, with a hold check, so its transitions at every scan flop are signed off in shift mode.

A pattern is applied as follows:

1. Set ``test_mode`` to 1 and ``scan_en`` to 1, with the clock generator on the scan clock.
2. Shift once for each flop of the longest chain (426 in run eco13), one bit a chain on each rising edge.
3. Set ``scan_en`` to 0 and give the capture pulses from the functional clock generator.
4. Set ``scan_en`` to 1 and shift again. The response leaves on ``scan_out`` while the next pattern goes in.

``scan_in`` is taken on the rising edge of the scan clock, and ``scan_out`` changes after it. Both have 40% of the shift
period (4 ns) outside the block. The netlist shift simulation holds ``trst_n`` low and ``tms`` high throughout, so the
TAP stays in Test-Logic-Reset.

Scan chains
-----------

The chains are ordered by placement. Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]``. The figures below are from
the ECO database of run eco13, whose chains are those of run route9.

.. list-table::
   :header-rows: 1

   * - chains
     - flops each
     - clocks
     - lockup latch
     - ``scan_out`` against ``scan_in``
   * - 0 to 6
     - 426
     - core_clk
     - none
     - not inverted
   * - 7 to 14
     - 425
     - core_clk
     - none
     - inverted
   * - 15
     - 425
     - core_clk at positions 1 to 37, ctrl_clk at 38 to 425
     - ``scan_lockup_15`` (DLLx1 on core_clk) between positions 37 and 38
     - inverted

The lockup latch is transparent while its clock is low, so it holds the bit of the last core_clk flop for half a cycle
and the chain shifts correctly even with the skew between the two clock ports. It adds no shift position.

The scan flop (SDFHx1) has only an inverted output, so the value is inverted from each flop to the next. A flop stores
the value at its scan input, which is the ``scan_in`` bit inverted once for every flop (and inverter) ahead of it.

``make handoff`` writes the full description from the final database into ``build/handoff/scan/``.
``chains.txt`` has one line a chain. ``chain_NN.csv`` lists the cells of chain NN in shift order:

.. list-table::
   :header-rows: 1

   * - column
     - meaning
   * - ``position``
     - 1 for the flop next to ``scan_in``, up to the chain length next to ``scan_out``; empty for the lockup latch
   * - ``instance``, ``cell``, ``kind``
     - instance name as in the final netlist, library cell, ``flop`` or ``lockup``
   * - ``clock``
     - clock port that clocks the cell
   * - ``inverted_from_scan_in``
     - 1 where the stored value is the inverse of the ``scan_in`` bit that reached it
   * - ``inverted_to_scan_out``
     - 1 where the stored value appears inverted on ``scan_out``
   * - ``shifts_to_scan_out``
     - rising edges of the scan clock before the stored value is on ``scan_out``

In a load of *L* edges, where *L* is the chain length, the flop at position *p* takes the bit applied for edge
*L* - *p* + 1, counting from 1. For example, in chain 0 of run eco13 the flop at position 1 has
``inverted_from_scan_in`` 0 and ``shifts_to_scan_out`` 425. To load it with 1, the last of the 426 bits shifted in is
1. Unloaded without a capture in between, it is read on ``scan_out[0]`` as 1 after 425 further edges, because its
``inverted_to_scan_out`` is 0. After the last load edge, ``scan_out[0]`` shows the inverse of the flop at position 426.

``unscanned.csv`` lists the registers off the chains, each with its reason. In run eco13 these are the 85 TAP
registers on ``tck``, the three flops of each reset synchronizer (``u_core_reset``, ``u_ctrl_reset``) and the two flops
of the BIST start synchronizer (``u_mbist.u_start_sync``). The scan swap leaves every synchronizer as a plain flop.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. It has no boundary-scan register, because the block's
ports are not package pins, so every unused instruction code selects ``BYPASS``.

.. list-table::
   :header-rows: 1

   * - port
     - use
   * - ``tck``
     - test clock, 20 ns in the testbench
   * - ``tms``, ``tdi``
     - taken on the rising edge of ``tck``
   * - ``tdo``
     - changes on the falling edge of ``tck``. It has no output enable and is 0 outside Shift-IR and Shift-DR
   * - ``trst_n``
     - asynchronous reset to Test-Logic-Reset, active low

``tms``, ``tdi`` and ``tdo`` have 45% of the ``tck`` period (9 ns) outside the block.

The instruction register captures 0101 and resets to ``IDCODE``. Every register shifts least significant bit first: the
first bit on ``tdo`` is bit 0 of the captured value, and ``tdi`` enters at the top bit, so the first bit shifted in ends
in bit 0.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - length
     - data register
   * - 0001
     - ``IDCODE``
     - 32
     - 0x15652001: version 0x1, part number 0x5652, manufacturer 0x000, bit 0 set
   * - 1000
     - ``MBIST_CTRL``
     - 11
     - bits 9:0 macro mask, bit 10 ``START``. Captures its current value and resets to mask 0x3FF with ``START`` 0
   * - 1001
     - ``MBIST_STAT``
     - 12
     - bits 9:0 fail, bit 10 done, bit 11 running. Capture only. The bits shifted in pass through to ``tdo`` and are
       not stored
   * - 1111 and every other code
     - ``BYPASS``
     - 1
     - captures 0

``MBIST_CTRL`` takes the shifted value on the rising edge of ``tck`` that leaves Update-DR. Test-Logic-Reset returns it
to its reset value, which clears ``START`` and so aborts a run. A pass from Capture-DR to Update-DR without Shift-DR
writes back the value it captured. An instruction load without Shift-IR loads 0101, which selects ``BYPASS``.

Bit *n* of the mask and of the fail bits is macro *n*:

.. list-table::
   :header-rows: 1

   * - bit
     - macro
     - bit
     - macro
   * - 0
     - ``u_key_hi_0``
     - 5
     - ``u_state_1``
   * - 1
     - ``u_key_hi_1``
     - 6
     - ``u_bitmap_0``
   * - 2
     - ``u_key_lo_0``
     - 7
     - ``u_bitmap_1``
   * - 3
     - ``u_key_lo_1``
     - 8
     - ``u_hold_0``
   * - 4
     - ``u_state_0``
     - 9
     - ``u_hold_1``

TCK sequences
~~~~~~~~~~~~~

The testbench changes ``tms`` and ``tdi`` on the falling edge of ``tck`` and takes ``tdo`` on the rising edge. Every
scan starts and ends in Run-Test/Idle, which five rising edges with ``tms`` high followed by one with ``tms`` low reach
from any state.

.. list-table::
   :header-rows: 1

   * - scan
     - ``tms`` on successive rising edges
     - edges
   * - instruction (4 bits)
     - 1 1 0 0, then 0 0 0 1 with the 4 bits on ``tdi``, then 1 0
     - 10
   * - data register of *n* bits
     - 1 0 0, then *n* edges with ``tms`` 1 on the last only and the bits on ``tdi``, then 1 0
     - *n* + 5

For example, ``MBIST_CTRL`` is selected with ``tdi`` 0 0 0 1 during the four shift edges, while ``tdo`` shows the
captured 0101 as 1 0 1 0.

BIST procedure
~~~~~~~~~~~~~~

The run needs ``test_mode`` and ``scan_en`` at 0, ``core_clk`` at speed and ``core_rst_n`` released. After a core reset
the block sweeps its 512 contexts, and the run waits until that sweep and any traffic have drained. The netlist
simulation of the BIST run (``bist_all``) goes through these steps:

1. Reset the TAP, by ``trst_n`` or by five ``tms`` 1 edges, and go to Run-Test/Idle.
2. Load instruction 1000 (``MBIST_CTRL``).
3. Shift 11 bits with ``START`` 0 and the mask, for all ten macros 0x3FF.
4. Shift 11 bits with ``START`` 1 and the same mask. The rise of ``START`` requests the run.
5. Load instruction 1001 (``MBIST_STAT``).
6. Wait 16 edges in Run-Test/Idle, then shift 12 bits. Repeat until bit 10 (done) is 1.
7. Check that bit 11 (running) is 0. Bits 9:0 are the fail bits: 1 for each masked macro in which a read differed
   from the expected word.
8. Assert ``core_rst_n`` to reopen the block's inputs. The run leaves the memories and contexts overwritten, so
   ``frag_ready`` stays low until the next core reset.

After the rise of ``START`` the block closes its ports and processes every fragment and verdict that it has taken, as
the interface specification, section Memory BIST and the TAP, describes. The run itself makes ten accesses to each of
the 256 words of a macro, all masked macros at once, so it takes at least 2,560 core cycles (2.1 us, about 107 ``tck``
cycles) from then. Done stays set until the next rise of ``START`` or a core reset. A fall of ``START`` (step 3
repeated), or a TAP reset, aborts a run in progress and clears running and done. After the run has ended, either one
leaves done and the fail bits as they are. Done reaches ``MBIST_STAT`` six or seven ``tck`` edges after it rises in the
core. A TAP reset by ``trst_n`` clears the TAP's copies of done and the fail bits. The TAP samples the fail bits again
on the first ``tck`` edge after the reset and shows them with done from the fourth, so a capture after that shows the
result of the run.

The testbench also runs BIST with one data bit held stuck in the model of a macro named by a plusarg, and checks that
the fail bits name exactly that macro.

Testbench checks inside the block
---------------------------------

A few checks of the testbench read signals inside the block, so they are built only into its white-box version
(``tb/run_bench.sh --whitebox``, ``+define+BENCH_WHITEBOX``). Sign-off's bench stays at the ports, because it also
runs on the netlists.

* The visit bound: every context is read or passed by the walk within the bound of the interface specification.
* A pair passed without a read holds no context that can age.
* The eviction queue (``tb/evict_queue_check.sv``, bound into ``age_walker``): it never holds more than four
  entries, and every posted way and set is popped exactly once and in order, against a reference queue.
* No slot is withheld in the minimum-fragment workload.

The testbench notes give each rule and the fault that shows it.
