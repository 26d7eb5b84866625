09: the access description and its simulations on the layout of the current RTL
=================================================================================

The scan and BIST access description lacked what the chip's test controller needs without the RTL:
the order of the flops in each chain, the steps of a memory test session, the turns with the factor
sub-turns, the edge of ``mbist_done`` and the place of each macro on the die. The scan-shift
simulation read only each chain's length and inversion from it, and no simulation ran a memory
test session on the final netlist. A description that did not match its netlist could pass.

Changes
-------

* ``scripts/scan_access.py`` writes every scan cell (``scan_cell``) with its chain, position and
  inversion from ``scan_in``, the session's entry and exit steps, one ``mbist_turn`` line per turn
  with its edges, the ``mbist_done`` edge, and for each ``mbist_fail`` bit its turn, instance,
  macro and placement from the final DEF. The factor sub-turns are taken where the netlist has the
  sub-turn counter, with each register file's sub-turn from the top RTL.
* The scan-shift testbench probes every described cell through references that
  ``scripts/scan_probes.py`` writes from the description, and checks each cell's state at 33
  edges. With two checks, two neighbouring cells exchanged in the description passed, since each
  check catches an exchange with a chance of a half.
* A new testbench (``make mbist-sim``) runs sessions by the described steps, one without a fault
  and one with a planted stuck-at bit in each macro in turn, and checks which macros are clocked in
  each turn, the ``mbist_done`` edge and ``mbist_fail``.

Results
-------

The runs took the final netlist and DEF of the latest layout of the current RTL, which has the
factor sub-turns and has not been signed off. ``make scan-access scan-sim mbist-sim`` passed, and
so did the two earlier layouts below. The memory test simulation of 37 sessions took 28 s of wall
time with the simulator's cache warm.

.. code-block:: text

   scan_access: wrote build/precoder/handoff/scan_access.txt (16 chains, 30554 scan flops, 7 memory test turns, mbist_done at edge 5818)
   scan cells: 30554 cells at 33 edges from 1910 shifts on, 0 wrong
   SCAN SHIFT PASS (16 chains, 30554 cells, 3824 shifts)
   mbist session with a fault in bit 21 (u_factor_1_5.u_macro): mbist_done first high at edge 5818 (description 5818), mbist_fail 000200000 (expected 000200000)
   MBIST SESSION PASS (7 turns, mbist_done at edge 5818, 36 planted faults found in their bits)

.. list-table::
   :header-rows: 1

   * - Netlist
     - Scan flops
     - Turns
     - ``mbist_done`` edge
     - Faults found in their bits
   * - Layout of run 08 (one factor turn)
     - 30,552
     - 4
     - 4,834
     - 36 of 36
   * - First layout of the current RTL
     - 30,554
     - 7
     - 5,818
     - 21, 3, 12, 27 and 35, one a run
   * - Latest layout of the current RTL
     - 30,554
     - 7
     - 5,818
     - 36 of 36

The two extra flops are the sub-turn counter ``u_mbist.factor_part[1:0]``. The clocking check
confirmed the sub-turns of Memories (bits 8, 10, 13 and 15, then 17, 19, 20 and 22, then 9, 11, 12
and 14, then 16, 18, 21 and 23).

Wrong descriptions
------------------

Each of these descriptions was made from the good one and fails (testbench paths shortened). A
flipped inversion on chain 3:

.. code-block:: text

   make scan-sim SCAN_ACCESS=build/precoder/wrong/chain3_inversion.txt
   ERROR: tb/scan_shift_tb.sv:245: SCAN SHIFT FAIL chain 3 after 1910 shifts: scan_out 1, expected 0 (bit 0)
   scan chain 3: length 1910 inversion 1, 1915 of 1915 bits wrong, first known after 1910 shifts, fail
   SCAN SHIFT FAIL (1915 errors)

Two neighbouring cells of chain 5 (positions 100 and 101) exchanged:

.. code-block:: text

   make scan-sim SCAN_ACCESS=build/precoder/wrong/order_chain5.txt
   ERROR: tb/scan_shift_tb.sv:200: SCAN SHIFT FAIL cell 100 of chain 5 after 1912 shifts: state 1, expected 0
   scan cells: 30554 cells at 33 edges from 1910 shifts on, 30 wrong

The instances of ``mbist_fail`` bits 20 and 21 exchanged, which lie in different factor sub-turns:

.. code-block:: text

   make mbist-sim SCAN_ACCESS=build/precoder/wrong/fail_map_20_21.txt
   ERROR: tb/mbist_session_tb.sv:84: MBIST SESSION FAIL: without fault: bit 21 u_factor_1_4.u_macro clocked 320 times in turn 3 (factor part 1, edges 1617 to 1945), described in turn 5
   ERROR: tb/mbist_session_tb.sv:84: MBIST SESSION FAIL: with a fault in bit 21 (u_factor_1_4.u_macro): mbist_fail 000100000, expected 000200000
   MBIST SESSION FAIL (6 errors)

Bits 16 and 18 exchanged, in the same sub-turn, fail on the planted faults alone, and an
``mbist_done`` edge of 5,817 fails at that edge:

.. code-block:: text

   ERROR: tb/mbist_session_tb.sv:84: MBIST SESSION FAIL: with a fault in bit 16 (u_factor_1_2.u_macro): mbist_fail 000040000, expected 000010000
   ERROR: tb/mbist_session_tb.sv:84: MBIST SESSION FAIL: without fault: mbist_done 0 at edge 5817, the description has it high from edge 5817

The description of the run 08 layout, given with the netlist of the current RTL, failed the scan
simulation on 6 of 16 chains and on 15,162 of the 30,552 cells that it describes.

Not checked
-----------

The netlist simulations run without delays. The macro positions of the description are read from
the DEF and not checked by a simulation. The memory test's IR drop in the sub-turns and the whole
sign-off of this layout have not been run.
