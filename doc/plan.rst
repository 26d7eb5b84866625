Plan
====

The precoder is one flat block, ``precoder``, on ASAP7 at 1.45 GHz. For each 64 x 16 complex
channel H (64 antennas, 8 users of 2 streams) it computes the regularized nulling matrix
W = H (H^H H + lambda I)^-1 by a Cholesky factorization and two triangular solves, then for each
user k a 2 x 2 complex SVD of C_k = W_k^H W_k, and writes the beams B_k = W_k V_k diag(s / sigma).
W_k holds the user's two columns of W, V_k and sigma are the right singular vectors and singular
values of W_k, and s is the configured output scale. The beams have orthonormal columns scaled by
s, so power normalization is part of the rotation. The ports and what is seen at them are in the
interface specification (Interface). The number formats are in the section on numbers (Numbers),
the arithmetic units in Arithmetic units, the memories and their BIST in Memories, the stream units
in Streams, the clock tree and routing in Back end, and the scan and BIST access in Test access.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Count
     - Job
   * - Ingress
     - ``ingress``
     - 1
     - AXI4-Stream input, configuration decoder, channel-bank writes, packet checks
   * - MAC lane
     - ``mac_lane``
     - LANES
     - One complex multiply-accumulate a cycle with a post-scaling multiplier
   * - Reciprocal square root
     - ``rsqrt``
     - 1
     - Table plus second-order interpolation
   * - 2 x 2 SVD
     - ``svd2x2``
     - 1
     - Eigen-decomposition of each user's C_k, giving the rotation and 1 / sigma
   * - Reduction
     - ``lane_reduce``
     - 1
     - Adder tree over the lanes' partial sums of C_k
   * - Sequencer
     - ``sequencer``
     - 1
     - Phase control, bank ownership, address generation, broadcasts
   * - Output packer
     - ``packer``
     - 1
     - Beam-bank reads, AXI4-Stream output with the output exponent
   * - Memory wrappers
     - ``sram_channel``, ``sram_factor``, ``sram_solve``, ``sram_beam``
     - 36
     - One kit macro each, with its BIST collar, read-data register and clock gates
   * - MBIST
     - ``mbist_group``, ``mbist_top``
     - 4 + 1
     - One March controller per memory kind, and the test-controller interface
   * - Clock gate, reset
     - ``clock_gate``, ``reset_sync``
     -
     - Wrappers of the kit's ICG and the reset synchronizer

LANES is the sizing parameter, set in ``precoder_pkg``. The memories form 8 slices that do not
depend on LANES, and lane l serves the slices s with s mod LANES = l. The RTL builds at 1, 2, 4 and
8 lanes and gives the same outputs at each, and elaboration refuses any other value, because at 3
or 5 to 7 lanes some rows and antennas would have no owner. The accepted range is 4 to 8.

Cell budget
-----------

The first plan estimated 85,000 cells at 8 lanes, with 7,000 a lane. Trial synthesis gave about
221,000 at 8 lanes and 159,000 at 4, because a complex 24 x 24 multiplier pipelined for 1.45 GHz
alone takes about 5,400 cells and ``svd2x2`` about 14,700 against 6,000. Release 1.0 was built at
LANES = 4 (8,790 cycles a matrix against the limit of 9,400), the value nearest the planned size
under the ceiling of 170,000 cells.

Release 1.0
~~~~~~~~~~~

The synthesized netlist of release 1.0.1 (run 13, the same RTL as release 1.0) splits by unit as
below. Registers are counted before scan. A hold multiplexer is the cell that a register with an
enable costs on every bit, since the kit has no flip-flop with an enable, and the column counts
them apart. Run 14 gives the reports and how they were made.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Hold multiplexers
     - Area um2
   * - ``mac_lane`` (4)
     - 110,544
     - 20,213
     - 11,124
     - 14,484.5
   * - ``svd2x2``
     - 13,986
     - 2,683
     - 1,376
     - 1,860.8
   * - ``sequencer``
     - 10,173
     - 2,881
     - 1,865
     - 1,433.0
   * - Memory wrappers (36)
     - 10,692
     - 2,556
     - 2,052
     - 1,359.3
   * - ``lane_reduce``
     - 3,963
     - 635
     - 189
     - 504.2
   * - ``rsqrt``
     - 1,475
     - 193
     - 0
     - 179.7
   * - ``ingress``
     - 1,401
     - 564
     - 394
     - 232.1
   * - ``packer``
     - 1,374
     - 450
     - 420
     - 209.4
   * - ``mbist_top``
     - 741
     - 226
     - 105
     - 106.1
   * - ``beam_staging``
     - 587
     - 148
     - 0
     - 77.3
   * - Top and ``reset_sync``
     - 1,770
     - 5
     - 0
     - 123.3
   * - Total
     - 156,706
     - 30,554
     - 17,525
     - 20,569.8

The wrappers' area is that of their cells, without the macros. A lane takes about 27,600 cells.
Inside lane 0 the cells split by function as below. Each register group counts the logic whose
output reaches it before the next register, shared equally where logic feeds several groups, so
the rows are rounded and sum to 27,504.

.. list-table::
   :header-rows: 1

   * - Function in ``mac_lane``
     - Cells
     - Registers
     - Hold multiplexers
   * - Complex multiplier with its operand registers and selects
     - 6,833
     - 678
     - 0
   * - Post-scaling multipliers, one a slice, with r and its rounding constant
     - 4,575
     - 456
     - 102
   * - Accumulators, 16 entries of two 44-bit parts
     - 3,032
     - 1,408
     - 1,408
   * - Accumulate path: term rounding, entry read, tags, previous sums
     - 2,990
     - 458
     - 132
   * - Shared rounder and row normalization
     - 2,509
     - 428
     - 93
   * - Factor ports with the scaled results' shift and saturation
     - 1,880
     - 116
     - 0
   * - Per-slice copies of the factor column (column_entry, l_own, update_entry)
     - 1,442
     - 418
     - 372
   * - Gram operand registers and their sample selects
     - 1,101
     - 271
     - 265
   * - Beam formatting and staggered writes
     - 934
     - 126
     - 108
   * - Gram store
     - 699
     - 220
     - 195
   * - Magnitude bits
     - 696
     - 53
     - 46
   * - Workspace ports
     - 304
     - 80
     - 0
   * - Command and broadcast inputs
     - 242
     - 242
     - 0
   * - User Gram operands
     - 182
     - 65
     - 64
   * - Cholesky control
     - 85
     - 35
     - 4
   * - Lane 0
     - 27,506
     - 5,054
     - 2,789

Release 2.0
~~~~~~~~~~~

Release 2.0 keeps the function and LANES = 4 and must come to 110,000 cells or fewer, 46,700
below release 1.0. The locked goals hold the lane count to 4 to 8. The changes below are ordered by
their estimates. Those in the first group rest only on how values are held and built, and keep every
cycle of the schedule. Those in the second change the schedule of the trailing updates or of the
solves, and are built only if the first group falls short.

Each post-scaling multiplier scales one complex entry by r in two cycles, from four 24 x 9 products
(high and low byte of r's mantissa for each part). At 4 lanes lane l holds rows l, l + 4, 11 - l and
15 - l, so up to four entries of a column, and scales two of them in each of two cycles, one a slice.
The 12-cycle loop needs both cycles, so the multipliers stay one a slice.

.. list-table::
   :header-rows: 1

   * - Change
     - Units
     - Estimate
   * - Registers with an enable behind clock gates, one gate for each group that shares a load
       condition (accumulator entries, column copies, operands, float variables, tables, read
       registers), in place of 17,525 hold multiplexers, with about 300 gates and the groups of
       fewer than 8 bits left as they are
     - All
     - -14,500
   * - Complex products from three real multiplications instead of four, with the same latency
     - ``mac_lane``
     - -4,800
   * - One multiplier in time for the wide and narrow products, variables of disjoint lifetimes
       sharing registers, with no more than 24 cycles a user at 8 lanes
     - ``svd2x2``
     - -3,000
   * - The four sums of C_k added over several cycles on shared adders: a user's sums come once in
       48 cycles at 4 lanes and once in 24 at 8, so the adders are sized for 8 lanes
     - ``lane_reduce``
     - -2,500
   * - Shifters narrowed to the counts that the sequencer can send, repeated pipeline copies
       dropped, one copy of r and its rounding constant in a slice pair where timing allows
     - ``mac_lane``
     - -2,400
   * - Command delay lines narrowed to what the lanes read, table and counter logic
     - ``sequencer``
     - -1,500
   * - Collar compare and fail logic, pin selects
     - Wrappers
     - -500
   * - First group
     -
     - -29,200
   * - A 24 x 17 complex multiplier, with the trailing update's 23 x 23 product taken in two
       passes in two update slots each (480 cycles a matrix more at 4 lanes, 240 at 8)
     - ``mac_lane``
     - -6,000
   * - Solves run slice by slice, so a lane needs 8 accumulator entries instead of 16. Each back-solve
       row then takes two row-exponent round trips, 224 cycles more a matrix at 4 lanes (9,014)
     - ``mac_lane``
     - -2,000
   * - Both groups
     -
     - -37,200

The estimates of the first group come from the counts above: a gated group saves its hold
multiplexers less one gate, and a shared or narrowed unit saves the share of its function in the
tables. Those of the second group are taken from the rows as the first group leaves them, less the
control that each change needs. The two groups reach about 119,500 cells, so about 9,500 more must
come from the units as measured after the first group, and the changes of the second group are
judged again on those figures. Every change keeps 1.45 GHz at SS, the 12-cycle factor loop, the
throughput limits at 4 and at 8 lanes and the memories' port rules, and the locked testbench's
output beats stay exactly the same. The figures reached are in the README and the run records.

The first group, with two changes that it had not listed (the memory test's data background at the
channel and beam write-data registers, and the solve register files' write mask for a normalized
half-word), took the design to 130,339 cells and 27,633 registers (run 15).

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.0
     - Run 15
     - Saved
   * - ``mac_lane`` (4)
     - 110,544
     - 96,286
     - 14,258
   * - ``svd2x2``
     - 13,986
     - 10,919
     - 3,067
   * - ``sequencer``
     - 10,173
     - 7,359
     - 2,814
   * - Memory wrappers (36)
     - 10,692
     - 5,995
     - 4,697
   * - ``lane_reduce``
     - 3,963
     - 2,841
     - 1,122
   * - The other units and the top
     - 7,348
     - 6,939
     - 409
   * - Total
     - 156,706
     - 130,339
     - 26,367

The first group saved a little less than its estimate of 29,200, and the goal is still 20,339 cells
away, more than the second group's estimate. The lane is 24,000 cells, of which the complex multiplier takes
6,300, the post-scaling multipliers 4,400, the accumulate path 2,700 and the rounder 2,200, so the
next attempts turn to the multiplier's width and the accumulators' count. The whole design's
count moves by about 1.5% between runs of synthesis with the same RTL in most units, since its
effort follows its worst estimated path.

The 24 x 17 multiplier with two-pass trailing updates, the first change of the second group, took
the design to 120,066 cells (run 16), about 1,000 cells a lane by the multiplier and the lane
synthesized alone, and 9,270 and 4,952 cycles a matrix at 4 and 8 lanes. Solves run slice by slice
would add 224 cycles at 4 lanes, 9,494 in all, beyond the limit of 9,400, so they cannot join it.

The third attempt removed registers and widths that serve nothing (run 17) and ended at 119,448
cells, 9,448 over the goal. The three attempts are limited by the lane: the complex multiplier,
the post-scaling multipliers that the 12-cycle loop needs one a slice, the accumulate path and
rounder, and the 16 accumulator entries that the 4-lane throughput needs once the trailing updates
take two passes. Release 2.0 goes out at that figure, which stands in the pending list, and the RTL
was frozen at commit 869e065.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Store
     - Macro
     - Count
     - Organization
   * - Channel ping-pong
     - ``fakeram7_128x64`` (1RW)
     - 8
     - Two banks of 4. Macro m of a bank holds streams 4m to 4m + 3 of all 64 antennas, two words an
       antenna
   * - Gram and factor ping-pong
     - ``fakeregfile_32x46`` (1R1W)
     - 16
     - Two banks of 8, one macro of each bank in every slice. Slice s holds rows s and 15 - s of G and L
       (17 lower-triangle entries), one complex entry of 23-bit parts a word
   * - Solve workspace
     - ``fakeregfile_64x64`` (1R1W)
     - 8
     - One per slice. Slice s holds the antennas a with a mod 8 = s and their 16 streams (conj(H), then Z,
       then W^H, in place)
   * - Beam ping-pong
     - ``fakeram_256x64`` (1RW)
     - 4
     - Two banks of 2. Macro 0 holds the antennas of slices 0 to 3, macro 1 those of slices 4 to 7. Word k
       of an antenna holds user k's two beam samples

The macros have typical timing views only, so their paths carry a 10% derate, and every figure that
rests on them is an estimate. Their pins lie on one vertical edge on M4, and every input needs 50 ps
of hold at every corner. The factor register files' write masks are tied to all ones. A solve register file's mask
writes both halves of a word, or only the half of a normalized sample, so that a normalization
need not carry the other half of the word from its read to its write. The simulation
models of the four macros are the project's own, written from the kit's Liberty and LEF.

Matrix schedule
---------------

The phases run on the lanes in order, and each bank pair is a ping-pong between the producer and
the consumer of one matrix. The cycle figures follow from the complex MAC count of each phase
divided by the lanes, one CMAC a lane a cycle.

.. list-table::
   :header-rows: 1

   * - Phase
     - CMAC a matrix
     - Cycles at 8 lanes
     - Cycles at 4 lanes
   * - Gram (128 cycles a pass, 9 or 17 passes)
     - 8,704
     - 1,152
     - 2,176
   * - Cholesky, column-serial
     - 816
     - 600
     - 600
   * - Forward solve
     - 7,680
     - 960
     - 1,920
   * - Back solve
     - 7,680
     - 960
     - 1,920
   * - User Gram (SVD overlapped)
     - 1,536
     - 200
     - 390
   * - Beams
     - 2,048
     - 256
     - 512
   * - Phase changes and drain
     -
     - 150
     - 150
   * - Total
     - 28,464
     - about 4,300
     - about 7,700

The throughput limit is 600 + 35,200 / LANES cycles a matrix, which is 5,000 at 8 lanes and 9,400
at 4. The RTL measures 4,952 cycles at 8 lanes (Gram 1,174, Cholesky 776, forward solve 1,088, back
solve 1,440 of which 224 are the 16 round trips of the row exponents, user Gram 192, beams 282) and
9,270 at 4 lanes, in the testbench's sustained workload. The Cholesky takes the sum of the column
lengths of the factorization loop, 776 cycles at 8 lanes and 1,256 at 4. The Gram of matrix n + 1
could be issued into the lanes' free slots during the column-serial part of the Cholesky of
matrix n, which the factor ping-pong allows. It was held in reserve, to be built if the measured
figure at 8 lanes exceeded 4,750 cycles. The two-pass trailing update of release 2.0 takes it there
(4,712 before), and the overlap has not been built. Ingress and output take 512 beats each, far less than a matrix's compute, and each runs
one matrix ahead of or behind the lanes.

Factorization loop
------------------

Column j of the Cholesky runs as follows. The owner of row j reads G_jj from its factor macro, the
value travels to ``rsqrt`` at the middle of the spine, and r_j = 1 / sqrt(G_jj) is broadcast to
every lane in one cycle of wire and buffers. Each lane scales its entries of column j (up to two, in
the same cycle, on its post-scaling multiplier) and writes them back. L_jj is never stored, since
the solves use r_j, which is kept in a 16-entry register file. The trailing update of column
j + 1's diagonal and entries is done first, so the next column can start as soon as its diagonal
is written. A diagonal that is zero or negative after rounding is clamped to the smallest positive
value.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Macro access and read register
     - 2
   * - Transfer to ``rsqrt``
     - 1
   * - ``rsqrt``
     - 4
   * - Broadcast of r_j
     - 1
   * - Scaling on the post-scaling multiplier
     - 2
   * - The lane's two writes
     - 2
   * - Total, diagonal read address at the macro to the last lane's second write at its macro
     - 12

An assertion in the RTL holds the loop to 12 cycles. The broadcast crosses the block in a single
cycle of wire and buffers, so its register sits in the middle of the spine and the lanes' capture
registers sit at the tile edges next to it.

Factor ports
~~~~~~~~~~~~

Each factor macro has one read and one write port, and only the lane that owns its slice drives
them. During the Cholesky a column takes L = 19 + STEPS x (15 - j) cycles (11 for column 15), where
STEPS is the number of update slots of one row k. Release 1.0 gives each (slice, slot) pair of a
lane one slot, so STEPS = 2S with S = 8 / LANES slices a lane. Release 2.0 takes each update's
product in two passes (Arithmetic units, Lane multiplier) and gives every pair two slots, so
STEPS = 4S. That is 4 and 8 at 4 lanes, 2 and 4 at 8 lanes.

The table gives every use of the ports from column j's diagonal read to column j + 1's, in cycles
after the diagonal read reaches its macro. Step p = 2m + slot stands for slot 0 (row s) or slot 1
(row 15 - s) of the lane's slice m, s = LANE + m x LANES, and row k's updates start from
w_k = 15 + STEPS x (k - j - 1), for k from j + 1 to 15. An update of step p in row k reads and
writes G_ik of that slot's row i, and only where i >= k.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Read port
     - Write port
   * - 0
     - Column read, the slot that holds row j (rows 0 to 7 for j < 8, else rows 8 to 15)
     -
   * - 1
     - Column read, the other slot
     -
   * - 10
     -
     - Scaled L_ij of the first slot
   * - 11
     -
     - Scaled L_ij of the second slot
   * - w_k + p (release 1.0)
     - Update read of step p
     -
   * - w_k + p + 4 (release 1.0)
     -
     - Update write of step p
   * - w_k + 2p + 1 (two passes)
     - Update read of step p, with the high pass
     -
   * - w_k + 2p + 5 (two passes)
     -
     - Update write of step p
   * - L
     - Column j + 1's diagonal read
     -

The present of row k, which puts L_kj on the spine for the updates of row k, is at w_k - 4. It
takes the lane's own copy of L_kj from registers and uses no port. Gram stores and solve reads
belong to other phases. Within row k's window the two schedules place the steps as below, with
lane l holding rows l and 15 - l in slice m = 0 and rows l + 4 and 11 - l in slice m = 1 at 4
lanes.

.. list-table::
   :header-rows: 1

   * - Step
     - Row
     - 4 lanes, release 1.0 (read, write)
     - 4 lanes, two passes
     - 8 lanes, release 1.0
     - 8 lanes, two passes
   * - 0
     - l
     - w_k, w_k + 4
     - w_k + 1, w_k + 5
     - w_k, w_k + 4
     - w_k + 1, w_k + 5
   * - 1
     - 15 - l
     - w_k + 1, w_k + 5
     - w_k + 3, w_k + 7
     - w_k + 1, w_k + 5
     - w_k + 3, w_k + 7
   * - 2
     - l + 4
     - w_k + 2, w_k + 6
     - w_k + 5, w_k + 9
     -
     -
   * - 3
     - 11 - l
     - w_k + 3, w_k + 7
     - w_k + 7, w_k + 11
     -
     -

Each step claims one port of one slice in one cycle, and the steps follow each other one cycle
apart (release 1.0) or two (two passes), so no two updates meet on a port. The update reads start
at cycle 15 (16 with two passes) and the update writes at 19 (20), after the column reads and the
scaled writes. The last step of row 15 writes at w_15 + STEPS + 3 = L - 1 in both schedules, one
cycle before column j + 1's first read, so that read sees every update of the column. With two
passes the steps take the odd cycles of windows twice as long, and nothing else moves.

``mac_lane`` asserts in every cycle that no more than one request claims a factor read port
(column read, solve read, update read) or a factor write port (Gram store, scaled entry, updated
entry) of its slices (``factor_read_port`` and ``factor_write_port``). The figures above were taken
from a trace of the bench's workload, for every column of its six matrices, at 4 and at 8 lanes
with both schedules.

Timing budget
-------------

The period is 689.7 ps. Setup uncertainty is 21 ps and hold uncertainty 10 ps, and 5% OCV applies
to cells and wires. At SS (0.63 V, 100 C) an LVT scan register costs about 103 ps of clock to output
and setup, so a stage has about 689.7 - 21 - 103 - 5% = 530 ps, or about 520 ps once the derate
of the launching clock path is counted, and about 485 ps with RVT registers. Each multiplier is
pipelined over three stages. An SRAM read (218 ps, 240 ps with the 10% derate) is captured in the
wrapper's read register next to the macro. Stream inputs have 45% of the period as outside delay
(310.4 ps), stream outputs 40% (275.9 ps) and test-control inputs 50% (344.8 ps), each against the
mean clock arrival, so every port is registered next to its pin. The SDC computes each delay as its
share of the period, so in scan shift the same shares apply to the 5 ns clock (2,250, 2,000 and
2,500 ps).

Floorplan
---------

The core is a 1.6 : 1 rectangle at 62% utilization, counting cells, taps and macros over the core
with the scan-inserted netlist. The macros take 9,205 um2 (8 x 361, 16 x 102, 8 x 234 and 4 x 702
um2). With C um2 of standard cells the core area is (9,205 + C) / 0.62, its height
sqrt(area / 1.6) and its width 1.6 times that.

The outline of release 2.0 was fixed at its RTL freeze (commit 869e065) from the frozen netlist at
4 lanes, whose standard cells take 18,480.9 um2 with the scan flops in place of the plain ones.
With the macros that is 27,686.0 um2, and at 62% a core area of 44,654.8 um2, so a width of 267.30
um and a height of 167.06 um. The width is rounded to whole placement sites (4,950 of 0.054 um) and
the height to whole rows (619 of 0.27 um), which gives the core below at 62.0%. The die adds a
margin of 1.08 um (four rows) on each side, which holds the pins. The outline is set in the flow's
settings, and the die's area is a goal of the sign-off configuration. Release 1.0's outline, from
its netlist of 22,866.0 um2, was a core of 287.712 x 179.820 um in a die of 289.872 x 181.980 um
(52,751 um2, which stays the upper bound of the limits).

.. list-table::
   :header-rows: 1

   * - Outline
     - Width um
     - Height um
     - Area um2
   * - Core
     - 267.300
     - 167.130
     - 44,674
   * - Die
     - 269.460
     - 169.290
     - 45,617

The floorplan script derives the rest from the outline, the macros' sizes and the cells of each
unit, so none of it is scaled: the west and east bands keep their least width of two macros and a
15 um channel (48.44 um), the four lane tiles take what is left (42.93 um against 47.74 um), the
spine is sized by its cells, the macro stacks stand at the pin gap at mid-height, and the pins keep
their edges (streams at mid-height on the west and east, test, reset and clock on the south edge
beside the south-west corner). The clock trunk follows the same landmarks (the clock pin, the
channel between the west stacks, the middle of the spine) and is 219 um long with two buffers
where release 1.0's was longer. The supply bumps keep their 50 um pitch and their count (24 VDD
and 15 VSS) at new places, and the grid keeps its pitches.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West band
     - Input pins at mid-height, ``ingress``, the two channel banks as two stacks of 4 macros with their
       pins facing a shared channel that holds their collars and the H broadcast register. The channel
       MBIST controller sits above the stacks
   * - Lane array
     - Slices and lanes 0 to 3 in a north row and 4 to 7 in a south row. A slice's two factor macros sit
       on the tile's edge next to the spine, its solve macro on the outer edge
   * - Spine
     - A horizontal channel of about 15 um between the rows, holding only ``rsqrt``, ``sequencer``,
       ``lane_reduce`` and the broadcast registers
   * - East band
     - The two beam banks as two stacks of 2 macros facing the ``packer``, output pins at mid-height.
       ``svd2x2`` sits above the stacks and the beam MBIST controller below them
   * - South-west
     - Clock and reset entry, ``mbist_top`` and the factor and solve MBIST controllers, scan and BIST
       pins along the south edge next to the corner

Each macro is turned so that its pin edge faces its logic, and keeps a halo for the hold buffers on
its inputs. Regions are sized by the cell area that they hold, and the floorplan script reports
each region's density, which stays near 60% of its free area before the clock tree. The collars of
the solve and beam macros are fenced to a strip beyond their pin-edge keep-out, as tall as the macro
and wide enough for their cells at that density and for two of their widest cells side by side:
without it the placer took the last southern tile's solve collar into the corner behind its macro,
and a northern beam collar sat under its macro in the pin gap, near the output pins and behind
bank 1's pin edge (run 21). A strip that lies inside a unit's fence, as the northern beam strips
lie in the north-east fence, is cut out of that fence, so that no cell stands in a fence that it is
not a member of.

Clock and power
---------------

``core_clk`` enters at the south-west corner. A trunk runs on M5 to M7 with a non-default rule to
the middle of the spine, and the leaf trees hang from taps in each region. The macros' clock pins
hang on the register tree, not on a tree of their own, so that a macro is not clocked far ahead of
the registers that feed it. Insertion delay at the slow corner must stay within 380 ps and skew
within 60 ps over every sink, macros included, because the neighboring blocks balance to that
figure from the same corner. The project's own script measures both and reports skew by gate.
Clock gates sit on each lane, in each memory wrapper at the macro, and on the MBIST controllers.
From release 2.0 every group of 8 or more register bits that shares a load condition is clocked
through a gate of its own as well (322 gates in all at run 15), so that no register needs a hold
multiplexer.

Rails are on M1 and M2, straps on M5 and M6 cross the macros' M4 supply pins, and a grid on M8 and
M9 carries the supply. Signals route on M1 to M7. Static IR drop must stay within 3% per rail at
the typical corner (21 mV of 0.7 V). Sign-off takes the macros' power from the kit's Liberty on the
simulated workload, and every IR analysis adds the requirements' figure for an active macro on top
of it: 3 mW for each 128x64 or 256x64 macro and 1.5 mW for each 32x46 or 64x64 register file, for
every macro of each kind that is active in the analysis. In function all four kinds are active,
since both halves of every ping-pong are busy during a matrix, which adds 72 mW (8 and 4 macros at
3 mW, 16 and 8 register files at 1.5 mW). On the functional workload the Liberty gives the 36
macros only about 20 mW together, so the Liberty power that stays in makes the load conservative.
The functional load is then about 200 mW, 290 mA at 0.7 V. The supply is fed from the chip's
bumps, 50 um apart for each rail, each modeled as a 16 um pad on the M9 straps.

The grid follows the macros' current. Each macro's M4 supply pins take M5 straps 1.8 um apart over
the macro, so that every pin is fed every 1.8 um of its length, and the core's M5 and M6 straps
are 5.4 um apart. M7 straps, 10.8 um apart, carry the current from M6 to M8, and the M8 and M9
straps are 1.6 um wide and 5.4 um apart, so that a 16 um pad covers three straps of its rail. The
drop maps of the runs below put the hot spots at the macros, never in the standard-cell rows.

.. list-table::
   :header-rows: 1

   * - Grid
     - Factor sub-turn 0, VDD
     - Channel turn, VSS
     - Function, VSS
   * - M5 at 5.4 um over macros, M7 at 21.6 um, M8 and M9 at 10.8 um
     - 5.12%
     -
     - 3.27%
   * - M5 at 1.8 um over macros
     - 3.93%
     - 5.23%
     - 3.17%
   * - M7 at 10.8 um, M8 and M9 at 5.4 um
     - 1.97%
     - 2.50%
     - 1.45%

The factor sub-turn's drop sat at the register file itself (27.5 mV against 12.6 mV at the cells
within 8 um), and the M6 to M7 vias next to it each carried 2 mA on their way to the M7 straps
21.6 um apart. The channel macros on the west edge lie 35 to 45 um from the nearest VSS bump, so
their current crossed M8 and M9 laterally.

In MBIST only the macros under test are clocked, and each turn's analysis adds the figure of its own
macro kind alone. The figure is given per kind, so in a factor sub-turn it is added to all 16
register files, the 12 at rest included. Tested all at once, the 16 factor register files beside the
spine drew 63.4 mW between them from the Liberty on the layout of run 08, and the static drop at
them reached 4.52% on VDD and 4.24% on VSS, against 1.64% and 1.72% in function. The total of that
turn (97.5 mW) stayed below the functional load, so a total below the functional load does not
bound the drop, which follows the current in one strip. The drop map of that run had its peak at
``u_factor_0_2`` in the middle of the north row and fell off along both rows, so the factor group is
tested in four sub-turns of four register files, each taking one from every quarter of the rows and
alternating north and south, which puts a quarter of the group's current into each strip, 46 um
apart (Memories, March C- sequence). The sub-turns did not lower the drop by themselves: with four
register files active the drop at ``u_factor_0_2`` read 5.12%, since it came from the register
file's own connection to the grid, which the grid above mends. The sub-turns keep the regional
share of the drop down. The whole-session window of earlier runs has no single set of active
macros and is no longer analysed.
