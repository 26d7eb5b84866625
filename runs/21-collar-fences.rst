21: release 2.0, the collars fenced at their pin edges and the whole sign-off of 884aa0f
========================================================================================

Run 20 left one of the project's own checks failing on release 2.0's layout: the floorplan check's
macro orientation item, on ``u_solve_7``, whose collar the placer put behind the macro. The check
itself counted hold and repair buffers with the collar. Both were mended at their cause: the check
now counts each wrapper's own cells (commit be5e3bb), and the collars of the solve and beam macros
are fenced to strips at their pin edges (commits 971b62c and 884aa0f). The whole sign-off then ran
again from a clean checkout of 884aa0f.

The check counts the wrapper's cells
------------------------------------

The macro orientation item took the median x of every cell on a macro's pins, hold and repair
buffers included. Buffers are named outside every wrapper and lie on either side of the macro, so
the item could pass a collar placed behind its macro (``u_solve_7`` in run 19, carried by 75 repair
buffers on its pin side) and fail a collar on its pin side (``u_beam_0_0`` in run 20's trial, with
71 hold buffers behind it). It now counts the distinct cells of the macro's wrapper on the macro's
pins, fails a macro in a wrapper with none of them placed, and lists each fault with the count on
the wrong side. A macro at the top level is judged by every cell on its pins, as before.

Three new cases in the check scripts' tests hold the rule: a wrapped macro whose collar faces its
pins with ten hold buffers behind it, which the old rule failed and the new one passes; the collar
behind the macro with the buffers on its pin side, which the old rule passed and the new one fails;
and a wrapped macro with no wrapper cell on its pins, which fails. On 0d0b87c's routed layout the
item now fails two macros, where the old rule failed one:

.. code-block:: text

   FAIL  macro orientation            34 of 36 macros face their logic (placement and the side table), first u_beam_1_0.u_macro faces west, 44 of its 64 u_beam_1_0 cells on its pins lie east
           also u_solve_7.u_macro faces west, 61 of its 65 u_solve_7 cells on its pins lie east

``u_beam_1_0``'s collar sat in the pin gap under its macro, near the output stream's pins on the
east edge and behind the macro's west pin edge.

Collar strips
-------------

Each solve and beam collar is now fenced to a strip beyond its macro's pin-edge keep-out (the halo
of 1.08 um and the keep-out of 3.0 um), as tall as the macro. A fence is closed to other cells, so
the strip is sized by the collar's cells at the regions' density of 60%, and it holds at least two
of the collar's widest cells side by side. Every strip came out 2.754 um wide, for 209 or 210 cells
of a solve wrapper and 140 or 141 of a beam wrapper. A fence over a whole tile was refused at global
placement in run 20, since it closes its area to the lanes.

Four layouts were built in work trees at 8 threads:

.. list-table::
   :header-rows: 1

   * - Layout
     - Result
   * - Solve strips only (run 20's trial)
     - the floorplan check failed ``u_beam_1_0`` (45 of 65 collar cells behind it, placed)
   * - Solve and beam strips one flop wide (1.458 um for the beams)
     - the global-route stage's legalization failed after hold repair on two of ``u_beam_1_0``'s
       flops
   * - Solve and beam strips 2.754 um wide (commit 971b62c)
     - floorplan check 17 of 17 placed and 18 of 18 routed; the flow's routed slack +4.4 ps setup
       and +5.2 ps hold; no router or ECO violation
   * - The strips cut out of the fences around them (commit 884aa0f)
     - floorplan check 18 of 18 routed; the flow's routed slack +1.9 ps setup and +5.7 ps hold;
       the sign-off's placement check 4 of 4 and slack check 54 of 54, setup +10.95 ps and hold
       +5.22 ps

The whole sign-off of 971b62c was started from a clean clone and stopped after its placement
check failed:

.. code-block:: text

   FAIL  placement    3 of 4 items passed, 121 s
           fail legal: check_placement: region placement (359): clkbuf_0_u_beam_0_0__076_, clkbuf_0_u_beam_1_0__076_ and 357 more

The strips of the two northern beam collars lay inside the north-east fence that holds the 2 x 2
SVD, so their cells, and the buffers that joined their groups, stood in a fence of which they are
not members. The flow's own legalizer judges a cell by its own region alone and had passed it. The
strips are now computed before the units' fences, each fence's boxes are cut around every strip
inside them (the north-east fence became seven boxes), and a collar cell joins its strip's group
alone. A CI rehearsal of 971b62c, started beside it, was stopped with it.

The strips cost setup: the flow's routed slack went from +7.7 ps (0d0b87c) to +1.9 ps, and the
sign-off's from +13.6 to +10.95 ps.

Whole sign-off of 884aa0f
-------------------------

A clean clone of 884aa0f with an empty ``build/`` ran ``make signoff SIGNOFF_FLAGS=--record`` from
03:58 UTC. Synthesis and the layout took 8 minutes, and the sign-off command ran from 04:06 to 05:19
(72 minutes), the first 28 of them beside a CI rehearsal (below):

.. code-block:: text

   PASS  placement    4 of 4 items passed, 112 s
   PASS  slack        54 of 54 items passed, 2233 s
   PASS  rtl          7 of 7 items passed, 4324 s
           note: not a full proof: 2213 of 85126 compare points rest on 20000 random cycles
   OPEN  goals        6 of 7 items passed, 0 s
           fail synth_cells: 1.1945e+05 (at most 1.1e+05) [open: release 2.0 target of 110,000 cells; ...]
   SIGNOFF OPEN precoder (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

   setup/func/SS  0.010953 ns, u_svd.wide_multiplier.product[23]$_DFF_P_/QN to u_svd.square_sum[63]$_DFF_P_/D
   hold/func/FF   0.005219 ns, u_sequencer.lag_first[3]$_DFF_P_/QN to u_sequencer.r_word[12].value[12]$_DFF_P_/SI
   drop/VDD       1.2841 % (at most 3), 8.99 mV at clkbuf_5_2__f_clock_trunk_1_net (51.192, 46.71)
   drop/VSS       1.3279 % (at most 3), 9.29 mV at clkbuf_5_2__f_clock_trunk_1_net (51.192, 46.98)
   total          155.3 mW on the run test=workload, mode func, corner TT
   mutants        27 of 30 caught, 17 of 20 in control logic
   deck           the deck ran on 92 of the die's 459 windows

The survivors are the six of run 20. The recipe's own steps then ran in the same clone, in order,
each as a CI step:

.. code-block:: text

   ok    insertion SS                 322.4 ps at lanes[2].u_lane.operand_pass[5]$_DFF_P_/CLK (limit 380)
   ok    skew SS                      57.0 ps, u_beam_staging.write_data[51]$_DFF_P_/CLK to lanes[2].u_lane.operand_pass[5]$_DFF_P_/CLK (limit 60)
   ok    insertion FF                 208.3 ps at lanes[2].u_lane.operand_pass[5]$_DFF_P_/CLK (limit 380)
   ok    skew FF                      34.1 ps, lanes[2].u_lane.r_q[10]$_DFF_P_/CLK to lanes[2].u_lane.operand_pass[5]$_DFF_P_/CLK (limit 60)
   check_clock: PASS (7 of 7 items passed)
   ok    macro orientation            36 of 36 macros face their logic (placement and the side table)
   check_floorplan: PASS (18 of 18 items passed)
   check_scan: PASS (7 of 7 items passed)
   ok    SLVT share                   23.2% of 158715 cells (limit 25%)
   SCAN SHIFT PASS (16 chains, 27065 cells, 3388 shifts)
   MBIST SESSION PASS (7 turns, mbist_done at edge 5818, 36 planted faults found in their bits)
   RESET X PASS (198 cycles checked)

Each margin below moved with the new layout and is thinner than in run 20, though every one passes:

* Setup at SS: +10.95 ps against +13.6 ps. The worst path is now in the 2 x 2 SVD's wide
  multiplier, whose north-east fence lost the two beam strips and their channels; run 20's was a
  lane's complex multiplier.
* Clock skew at SS: 57.0 ps against 42.1 ps, 3 ps under the limit, between a beam staging register
  beside the north-east fence (x 213 um) and a register of lane 2 in the northern row (x 114 um),
  the latest sink at both corners.
* SLVT share: 23.2% of 158,715 cells against 20.0% of 157,609, 1.8 points under the limit.
* Hold at FF: +5.2 ps against +6.5 ps.

The placement stage's setup WNS at SS, with the layout stages' port margin, is 0.0 ps with no
failing endpoint, against -24.7 ps on a lane's scale registers in run 20.

MBIST turns
-----------

The seven turns ran four at a time from 05:21 to 05:57 (34 minutes) as the recipe's last step,
beside the hand-off, each a configuration of its own with ``--only power,ir``, and each gave
``SIGNOFF PARTIAL`` with both checks passed. ``make signoff`` ended with ``6 passed, 0 failed``
over its own steps, at 05:57 (1 hour 59 minutes in all).

.. list-table::
   :header-rows: 1

   * - Turn
     - Power mW
     - Drop VDD
     - Drop VSS
     - Run 20
   * - Channel
     - 73.22
     - 1.70%
     - 1.90%
     - 73.06 mW, 1.59%, 1.90%
   * - Factor sub-turn 0
     - 57.44
     - 1.89%
     - 1.94%
     - 57.37 mW, 1.89%, 1.94%
   * - Factor sub-turn 1
     - 57.44
     - 1.66%
     - 1.57%
     - 57.36 mW, 1.67%, 1.57%
   * - Factor sub-turn 2
     - 57.45
     - 1.92%
     - 1.88%
     - 57.37 mW, 1.93%, 1.88%
   * - Factor sub-turn 3
     - 57.44
     - 1.72%
     - 1.49%
     - 57.35 mW, 1.72%, 1.49%
   * - Solve
     - 61.14
     - 1.06%
     - 1.11%
     - 63.17 mW, 1.04%, 1.09%
   * - Beam
     - 45.00
     - 1.04%
     - 1.01%
     - 44.98 mW, 0.71%, 0.90%

The beam turn's worst drop rose from 0.71% to 1.04% on VDD and moved from a leaf buffer near the
beam banks (235.3, 80.2) to a trunk buffer of the clock at (51.2, 46.7), the place of the
functional run's worst drop. The cause of that move was not traced.

Hand-off
--------

The same clone ran ``make handoff`` from 05:19 to 06:14 UTC (55 minutes), beside the project's
steps and the MBIST turns. It built the GDS, netlist, SPEF, the six SDCs, the LEF abstract, the six
timing models and the scan access description, and its ``make handoff-check`` passed every part.
``make model-check-bad`` then failed, as it must.

.. code-block:: text

   check_abstract: PASS (7 of 7 items passed)
   mode   check  corner   flow ps hand-off ps  worst port gap ps  port
   func   setup  SS         2.227       2.227              0.000  -
   func   hold   FF         5.744       5.744              0.000  -
   shift  setup  SS      1830.279    1830.279              0.000  -
   check_handoff_sdc: PASS (24 of 24 items passed)
   mode   check  corner    stream in   stream out  test inputs test outputs        reset
   func   setup  SS            +0.00        +0.54        +0.00        +0.44        -0.00
   func   hold   FF            -0.00        -0.44        +0.00        -0.36      untimed
   check_model_timing: PASS (36 of 36 items passed)
     FAIL  func setup stream in         model minus flat -10.00 ps at s_axis_tlast      (model-check-bad)
   check_model_timing: FAIL (35 of 36 items passed)
   model check on the moved model exit 2

All 24 read-back items agree to 0.000 ps, and the models stay within 0.54 ps of flat timing (1.59
ps in run 20). The flow's timer reads setup at SS 8.7 ps below the sign-off's figure.

Release 1.0 against release 2.0
-------------------------------

Release 1.0's figures are those of runs 12 and 13, release 2.0's those of this run. Synthesis wrote the
same netlist as in run 20, byte for byte, so run 19's table of cells and registers by unit stands.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 2.0
   * - Die
     - 289.872 x 181.980 um, 52,750.9 um2
     - 269.460 x 169.290 um, 45,616.9 um2
   * - Synthesized cells, registers
     - 156,706, 30,554
     - 119,448, 27,065
   * - Standard-cell area, final
     - 25,652.4 um2
     - 21,508.9 um2
   * - Cells placed, final (fill aside)
     - 192,803
     - 158,715
   * - Wire length
     - 1,375,560 um
     - 1,233,819 um
   * - Setup at SS, hold at FF (sign-off)
     - +9.4 ps, +5.1 ps
     - +11.0 ps, +5.2 ps
   * - Clock insertion SS, FF
     - 313.3 ps, 205.9 ps
     - 322.4 ps, 208.3 ps
   * - Clock skew SS, FF
     - 46.2 ps, 29.0 ps
     - 57.0 ps, 34.1 ps
   * - SLVT share, final
     - 23.9%
     - 23.2%
   * - Power, functional workload at TT
     - 199.6 mW
     - 155.3 mW
   * - IR drop, function, VDD and VSS
     - 1.18%, 1.45%
     - 1.28%, 1.33%
   * - MBIST channel: power, drop VDD and VSS
     - 89.08 mW, 1.34%, 2.50%
     - 73.22 mW, 1.70%, 1.90%
   * - MBIST factor sub-turn 0: power, drop VDD and VSS
     - 73.84 mW, 1.97%, 1.88%
     - 57.44 mW, 1.89%, 1.94%
   * - MBIST factor sub-turn 1: power, drop VDD and VSS
     - 73.83 mW, 2.07%, 1.99%
     - 57.44 mW, 1.66%, 1.57%
   * - MBIST factor sub-turn 2: power, drop VDD and VSS
     - 73.85 mW, 1.96%, 2.00%
     - 57.45 mW, 1.92%, 1.88%
   * - MBIST factor sub-turn 3: power, drop VDD and VSS
     - 73.83 mW, 2.09%, 1.84%
     - 57.44 mW, 1.72%, 1.49%
   * - MBIST solve: power, drop VDD and VSS
     - 79.47 mW, 1.18%, 1.27%
     - 61.14 mW, 1.06%, 1.11%
   * - MBIST beam: power, drop VDD and VSS
     - 60.77 mW, 1.14%, 1.52%
     - 45.00 mW, 1.04%, 1.01%
   * - Throughput at 4 and 8 lanes
     - 8,790 and 4,712 cycles
     - 9,270 and 4,952 cycles
   * - CI
     - 22 passed, 19.9 minutes (run 12)
     - 24 passed, 19.9 minutes alone (95a15fd); 27.4 minutes beside the sign-off (884aa0f)
   * - Whole ``make signoff``, clean checkout
     - 2 h 16 min, machine peak 36.7 GB with side runs (run 13)
     - 1 h 59 min with every step of its recipe (8 min synthesis and layout, 72 min the sign-off
       command, 38 min the project's steps and MBIST turns); machine peak 28.9 GB while the sign-off
       command ran beside a CI rehearsal, 36.5 GB with the MBIST turns and the hand-off side by side

Not run or not met
------------------

* The size goal of 110,000 cells (runs 15 to 17).
* CI in an empty clone of 884aa0f with an empty ``HOME`` (04:06 to 04:34): 24 passed, 0 failed in
  27.4 minutes, its floorplan step passing with no pending row. It ran beside the sign-off command
  with ``CI_SIDE_JOBS=3`` instead of 7, to keep the two within the machine's 15 cores, so its step
  times are upper figures. The side lane's job count sets only how many sign-off checks run at once.
  Its final DEF equals the signed-off one byte for byte. A second rehearsal, of 95a15fd (this
  record and the documents on top of 884aa0f), ran alone from 06:21 to 06:41: 24 passed, 0 failed
  in 19.9 minutes.
* The floorplan check counts a wrapper's cells by their names. Cells that the timing repair
  rebuilds (``remap*``) are named outside every wrapper, like its buffers, and are left out of the
  count.
* The trace of the ``m_axis_tready`` hold cells and of the reset synchronizer's shift hold (run 20)
  was not repeated on this layout.
* The cause of the beam turn's moved worst drop was not traced.
