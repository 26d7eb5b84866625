16: the 24 x 17 lane multiplier
===============================

The second attempt at the size goal took the lane's complex multiplier from 24 x 24 to 24 x 17
operands. Every product of the lane but the trailing update has a b operand of 16 bits or its
negation (Arithmetic units, Lane multiplier). The update's 23 x 23 product is taken in two passes
on the low 12 bits and the rest of b, and joined to exactly the product that release 1.0 rounds at
22 bits, so the sequencer gives each update two slots (STEPS = 4 S). The factor ports' use from one
diagonal read to the next was written down first, at 4 and 8 lanes in both schedules, checked
against a trace of the bench, and two assertions now hold each factor port to one request a cycle
(design review A5-8).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Lane 0
     - Multiplier group of lane 0
     - Standard-cell area um2
     - Estimate's miss ps
   * - 5646480 (run 15)
     - 130,339
     - 27,633
     - 23,812
     - 6,347
     - 17,547.6
     - 238
   * - ef7310f
     - 120,066
     - 27,338
     - 21,644
     - 4,711
     - 16,654.0
     - 261

The lanes fell from 96,286 to 87,395 cells, and the other units moved by up to a few hundred cells
each with the same RTL (``svd2x2`` -666, ``sequencer`` -206). Synthesized alone, the multiplier went
from 6,277 to 4,622 cells and the whole lane from 26,872 to 25,887, so about 1,000 cells a lane are
the change's own and the rest of the drop is synthesis's spread (run 15). The join of the two
passes costs about 350 cells a lane in the accumulate path.

The price is in the schedule: 9,270 cycles a matrix at 4 lanes (limit 9,400, was 8,790) and 4,952
at 8 (limit 5,000, was 4,712), the Cholesky taking 776 of them at 8 lanes. The 8-lane figure now
exceeds the 4,750 cycles at which the plan would build the Gram overlap, which is not built. The
unit testbench joins 1 million updates of 23-bit parts and compares them with the 24 x 24 product
bit for bit, and failed on a copy with the low part of b taken as signed (6,191,895 errors). The
lane's own join is covered only by the bench, which failed with 20 wrong beats on the same slip.
Coverage passed (99.1% of lines, 97.6% of branches). Not run in this record: placement of this
netlist (CI's placement of main gives it), the mutant check, and ``factor_read_port`` seen firing.
