15: first round of release 2.0's area changes
=============================================

The first group of the plan's changes (Cell budget, Release 2.0) was built unit by unit on branches
of commit eba4e2a and merged into main: clock gates in place of hold multiplexers in every unit,
the three-product complex multiplier, the lane sums added in their one cycle, one multiplier in
``svd2x2``, late command fields looked up at the end of narrow delay lines in the sequencer, a
narrower term path and rounder in the lanes, and one copy of r for a lane's two slices. Two changes
followed that the plan had not listed: the memory test's data background enters at the channel and
beam write-data registers instead of a test select at the macro pins, and a normalization writes
its half-word through the solve register file's write mask instead of carrying the other half from
its read. Every step passed the locked bench at 4 lanes (8,790 cycles a matrix) and at 8
(4,712), and the unit testbenches of the multiplier and ``lane_reduce``.

Synthesis
---------

Each netlist below is the flow's synthesis (best of four seeds by its own estimate) at 8 threads.

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.0 (run 13)
     - 26d37ef
     - 5646480
   * - ``mac_lane`` (4)
     - 110,544
     - 95,077
     - 96,286
   * - ``svd2x2``
     - 13,986
     - 10,447
     - 10,919
   * - ``sequencer``
     - 10,173
     - 7,153
     - 7,359
   * - Memory wrappers (36)
     - 10,692
     - 6,629
     - 5,995
   * - ``lane_reduce``
     - 3,963
     - 2,764
     - 2,841
   * - ``rsqrt``
     - 1,475
     - 1,516
     - 1,629
   * - ``ingress``, ``packer``, ``mbist_top``, ``beam_staging``
     - 4,103
     - 3,154
     - 3,280
   * - Top and ``reset_sync``
     - 1,770
     - 1,788
     - 2,030
   * - Cells
     - 156,706
     - 128,528
     - 130,339
   * - Registers
     - 30,554
     - 28,122
     - 27,633
   * - Standard-cell area um2
     - 20,569.8
     - 17,557.1
     - 17,547.6
   * - Estimate's miss of the clock ps
     - 328
     - 196
     - 238

The two changes of 5646480 took 489 registers out of the lanes, and its cells rose by 1,811 all the
same: the lanes by 1,209, and units that it does not touch by about 800 (``svd2x2`` +472,
``sequencer`` +206, ``rsqrt`` +113). Synthesis sets its effort by the
worst path that it estimates, and with identical RTL in a unit its count moved by a few hundred
cells between these runs; the standard-cell area stayed within 10 um2. A cell count of the whole
design is therefore good to about 1.5%, and the changes were judged by their own units and
registers. The 110,000-cell goal is missed by 20,339 cells at 5646480.

.. code-block:: text

   # lanes[0].u_lane.: 23812 cells, 4749 registers, 3182.2 um2
   group                           cells  registers   hold   area um2   share
   complex_multiplier               6347        560      0      747.7   26.7%
   post_scaling                     4431        405      4      542.0   18.6%
   accumulate_path                  2718        448      0      319.5   11.4%
   rounder_normalizer               2238        300      0      254.8    9.4%
   factor_ports                     1699        116      0      170.1    7.1%
   accumulators                     1572       1408      0      424.8    6.6%
   factor_column_copies             1147        418      0      185.6    4.8%

Of release 1.0's 17,525 hold multiplexers about 300 are left (the magnitude bits' own OR, the sticky
fail flags and groups of fewer than 8 bits), and 254 more clock gates (322 against 68) stand in for
the rest. A trial of the same RTL with the register policy that lets synthesis drop registers that
are constant or equal from reset on (bf0e65a) gave 27,554 registers against 28,122; most of the 568
are the collars' copies of the test address, one beside each macro by intent, and constant bits of
the lanes' rounding constant and of ``svd2x2``'s values.

Placement
---------

The placement was run at release 1.0's outline, which the smaller netlist fills to 55.6% instead
of 62% (the floorplan check fails on utilization, listed as pending until the outline is derived
again at the freeze).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells with scan twins um2
     - WNS ps at SS
     - TNS ns
     - Worst path
   * - bf0e65a (128,528 cells)
     - 19,607.1
     - -5.97
     - -0.014
     - lanes[3] multiplier, operand sum to the sums' product
   * - 5646480 (130,339 cells)
     - 19,562.0
     - -12.53
     - -0.178
     - lanes[0] r_q[6] to scale_low[131]

Both are within the review's -35 ps. At 5646480 the worst paths run from the one copy of r into the
two slices' post-scaling multipliers (design review A5-7), 5 to 12.5 ps short in lanes 0, 2 and 3.

Function checks
---------------

The sign-off command's coverage and mutant checks passed at 26d37ef (coverage 3 of 3, mutants 2 of
2 in 111 s). Seven mutants survived, four of them new: bit 12 of the wide multiplier's product in
``svd2x2`` stuck at 0, a collar gate's test pin stuck at 0, the inverted test of the first antenna
in the lanes' clear of the magnitude bits, and the enable of accumulator entry 12's gate stuck at
1. None has a better test yet (Verification, Mutants). Not run in this record: the layout beyond
placement, the sign-off's gate simulation and equivalence on the new netlist, and the mutant
check at 5646480.
