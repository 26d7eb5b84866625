02: lane area and the placement's threshold mix
===============================================

The lane was rebuilt around one post-scaling multiplier a slice and a shared rounder, and the
broadcast row and queues were cut down. A lane fell from about 30,000 to 21,700 cells at 8 lanes,
and the block from 288,763 to about 222,000 to 226,000 cells. Placement was then tried with
different repair settings, each read from the paths before the next:

.. list-table::
   :header-rows: 1

   * - Change
     - Netlist
     - WNS ps
     - TNS ns
     - SLVT placed
   * - Default repair, speed goal
     - 290,000
     - -96.2
     - -243
     - 30.4%
   * - Repair aimed at reachable paths, high effort
     - 290,000
     - -70.6
     - -204
     -
   * - SLVT barred in every repair
     - 222,000
     - -160.7
     - -589
     - 1.8%
   * - Power recovery only
     - 226,000
     - -65.4
     - -41.0
     - 31.2%
   * - Power recovery, SLVT with 30 ps of slack moved to LVT, last repair without SLVT
     - 226,000
     - -70.5
     - -56.6
     - 23.6%

The last setting is kept, because it holds the SLVT share under 25% at a cost of 5 ps. Barring
SLVT outright cost 90 ps. Synthesis uses the balanced goal, because the speed goal gained 4 ps of
placed WNS and took SLVT from 13% to 40% of the cells.

At 226,000 cells the block was still 2.6 times the planned size, so LANES was set from the
measured counts (run 03).
