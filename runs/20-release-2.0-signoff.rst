20: release 2.0, the RTL check, per-corner hand-off SDCs and the whole sign-off of 0d0b87c
==========================================================================================

Run 19 left release 2.0 with two misses: the sign-off's ``rtl`` check could not read the RTL, and
the hand-off SDCs failed their read-back at SS by 1.43 ps. Both were mended at their cause, and the
whole sign-off ran again from a clean checkout of commit 0d0b87c with signoff 1.6d. It ended
SIGNOFF OPEN with the size goal as its only open item, and the rtl check passed. The project's
floorplan check failed on one macro's orientation, which is now listed.

The RTL check
-------------

The check reads the RTL with Yosys's slang front end and maps memories to flip-flops. The words of
the sequencer's ``r_file``, ``f_file``, ``m_table``, ``m_exponent`` and ``m_zero`` were written into
arrays, each word from behind its own clock gate, and the reader gathered each array into one memory
with a write clock a word, which it would not map. Each word is now a register declared in its own
generate block (``r_word[w].value``, ``f_word[w].value``, ``m_word[u].table_value`` and the like),
and the arrays are assigned from them (commit 1cc3d07). The package's ``row_slice`` and
``entry_word`` assign their function names instead of ``return``, which the second reader could not
parse, although it still stops earlier on the package import of the first module. The function is
unchanged: synthesis gave the same 119,484 cells, 25,164.8 um2 and 27,066 registers, the locked
bench and coverage gave the same figures, the mutant check caught 27 of 30 and 17 of 20 (26 and 17
in run 19), and ``make equiv`` proved the new routed netlist equal to the new RTL.

The check, run alone on the layout of the new RTL, passed in 21 minutes:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1274 s
           note: not a full proof: 2213 of 85126 compare points rest on 20000 random cycles
           (lanes[0].u_lane.acc_entry[0].re[32], lanes[0].u_lane.acc_entry[0].re[33], ...)

The pending row ``precoder:rtl`` was removed. The renamed registers move the layout a little, since
cell and net names feed the placer's order: the flow's routed setup slack at SS went from +5.0 to
+7.7 ps. The layout built in a work tree and the one built in the clean clone below have the same
DEF, byte for byte.

Per-corner hand-off SDCs
------------------------

The sign-off helper picks the register that the port budgets count from as the one nearest the
mean clock arrival at every corner loaded. The hand-off SDC of each mode was written with SS and FF
loaded, while sign-off and the read-back load one corner a session, so the two picks stood 1.43 ps
apart at SS. ``flow/handoff_sdc.tcl`` now writes one SDC for each mode and corner
(``func_SS.sdc``, ``func_FF.sdc`` and so on), each with that corner alone loaded, and the timing
models and the model check read the SDC of their own corner. The read-back also judges setup and
hold at both corners, 24 items in all. On release 2.0's first layout (run 19) all 24 agreed to
0.000 ps, and the model check passed 36 of 36 within 0.99 ps.

Whole sign-off of 0d0b87c
-------------------------

A clean clone of 0d0b87c with an empty ``build/`` ran ``make signoff SIGNOFF_FLAGS=--record`` from
23:46 UTC. Synthesis and the layout took 8.5 minutes, and the sign-off command ran from 23:55 to
01:01 (66 minutes):

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 3856 s
   PASS  mutants      2 of 2 items passed, 3968 s
   OPEN  goals        6 of 7 items passed, 0 s
           fail synth_cells: 1.1945e+05 (at most 1.1e+05) [open: release 2.0 target of 110,000 cells; ...]
   SIGNOFF OPEN precoder (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

   setup/func/SS  0.013645 ns, lanes[2].u_lane.u_multiplier.ii[0]$_DFF_P_/QN to lanes[2].u_lane.u_multiplier.p_re[40]$_DFF_P_/D
   hold/func/FF   0.006534 ns
   drop/VDD       1.224 % (at most 3), 8.57 mV at clkbuf_0__06267_ (51.192, 54.81)
   drop/VSS       1.2456 % (at most 3), 8.72 mV at clkbuf_0__06267_ (51.192, 55.08)
   total          154.2 mW on the run test=workload, mode func, corner TT
   mutants        27 of 30 caught, 17 of 20 in control logic
   deck           the deck ran on 92 of the die's 459 windows

The project's clock script then passed (insertion 312.3 ps at SS and 207.1 ps at FF, skew 42.1 and
26.5 ps), and the floorplan check failed on one item, which stopped make before the other scripts:

.. code-block:: text

   FAIL  macro orientation            35 of 36 macros face their logic (placement and the side table), first u_solve_7.u_macro faces west, its logic lies east
   check_floorplan: FAIL (17 of 18 items passed)

The rest of the recipe then ran in the same clone, by hand and in its order: the scan check (7 of
7), the SLVT check (20.0% of 157,609 cells), the scan-shift simulation (``SCAN SHIFT PASS (16
chains, 27065 cells, 3388 shifts)``), the MBIST netlist simulation (``MBIST SESSION PASS (7 turns,
mbist_done at edge 5818, 36 planted faults found in their bits)``), the reset simulation of the RTL
and the netlist (``RESET X PASS (198 cycles checked)``) and the seven MBIST turns (below).
``make signoff`` now runs these steps as CI does, so that a listed miss no longer stops the rest
(commit 0cb2da5).

The floorplan check's macro orientation
---------------------------------------

The check takes the median x of the cells on each macro's pins and wants it on the macro's pin side.
``u_solve_7`` closes the east end of the last southern lane tile with its pins facing west. Its pin
edge is kept free of logic for hold buffers, and the corner east of the last tile is left to the
lanes. Counted by kind, the cells on its pins are:

.. list-table::
   :header-rows: 1

   * - Layout
     - West of the macro (pin side)
     - East of the macro (behind it)
     - Median against the centre
   * - Run 19 (1a46e1d)
     - 75 repair buffers, 18 hold buffers, 2 clock buffers
     - 64 collar cells, 2 repair buffers
     - 4.1 um west
   * - This run (0d0b87c)
     - 34 repair buffers, 35 hold buffers, 4 collar cells, 2 clock buffers
     - 61 collar cells, 13 repair buffers
     - 1.7 um east
   * - Trial with the solve collars fenced (not committed)
     - 64 collar cells, 36 remapped cells, 47 repair buffers, 3 others
     - none
     - 9.7 um west

The collar itself stood behind the macro in run 19 as well, and the item passed there only because
the repair buffers on its pins lay west of it. CI's floorplan step failed on the placed layout of
0d0b87c for the same macro. The item is listed under ``check_floorplan`` in ``signoff/pending``.

The trial fenced each solve collar to a strip 2.43 um wide beyond its pin-edge keep-out, sized by
its cells at the regions' density. A fence over the whole tile was refused at global placement
(GPL-0301), because a fence closes its area to the lanes. With the strips every solve collar lay on
its pin side, with medians 9.7 to 9.9 um west of the macros' centres, and the flow's routed setup
slack was +5.4 ps. The check then failed on ``u_beam_0_0``, whose 64 collar cells stay on its pin
side while 71 hold buffers on its pin nets lie behind it (59 in this run). The check counts hold and
repair buffers with the collar, so it can pass a misplaced collar and fail a well-placed one. The
fence was not committed, since it needs a new sign-off, and a check that counts the wrapper's own
cells was not written.

MBIST turns
-----------

The seven turns ran four at a time from 01:07 to 01:39 (32 minutes) beside the hand-off, each a
configuration of its own with ``--only power,ir``, and each gave ``SIGNOFF PARTIAL`` with both
checks passed.

.. list-table::
   :header-rows: 1

   * - Turn
     - Power mW
     - Drop VDD
     - Drop VSS
     - Run 19
   * - Channel
     - 73.06
     - 1.59%
     - 1.90%
     - 73.29 mW, 1.33%, 1.90%
   * - Factor sub-turn 0
     - 57.37
     - 1.89%
     - 1.94%
     - 57.44 mW, 1.89%, 1.94%
   * - Factor sub-turn 1
     - 57.36
     - 1.67%
     - 1.57%
     - 57.42 mW, 1.66%, 1.57%
   * - Factor sub-turn 2
     - 57.37
     - 1.93%
     - 1.88%
     - 57.44 mW, 1.92%, 1.88%
   * - Factor sub-turn 3
     - 57.35
     - 1.72%
     - 1.49%
     - 57.43 mW, 1.72%, 1.49%
   * - Solve
     - 63.17
     - 1.04%
     - 1.09%
     - 63.11 mW, 1.22%, 1.51%
   * - Beam
     - 44.98
     - 0.71%
     - 0.90%
     - 45.09 mW, 0.94%, 0.93%

Hand-off
--------

The same clone ran ``make handoff`` from 01:04 to 01:54 UTC (50 minutes), beside the MBIST turns.
It built the GDS, netlist, SPEF, the six SDCs, the LEF abstract, the six timing models and the scan
access description, and its ``make handoff-check`` passed every part. ``make model-check-bad``
then failed, as it must.

.. code-block:: text

   check_abstract: PASS (7 of 7 items passed)
   check_handoff_sdc: PASS, tolerance 1 ps
   mode   check  corner   flow ps hand-off ps  worst port gap ps  port
   func   setup  SS         8.439       8.439              0.000  -
   func   hold   FF         6.626       6.626              0.000  -
   shift  setup  SS      1937.662    1937.662              0.000  -
   ok    func setup test outputs      model minus flat +1.59 ps at scan_out[7]
   ok    func hold test outputs       model minus flat -1.25 ps at scan_out[7]
   check_model_timing: PASS (36 of 36 items passed)
   check_model_timing: FAIL (35 of 36 items passed)      (model-check-bad)
   model check on the moved model exit 2

All 24 read-back items agree to 0.000 ps. The flow's timer reads setup at SS 5.2 ps below the
sign-off's figure, as it does for the flow's own constraints.

Release 1.0 against release 2.0
-------------------------------

Release 1.0's figures are those of runs 12 and 13, release 2.0's those of this run. Synthesis gives
the same cells and registers by unit as in run 19, whose table stands.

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
     - 21,397.0 um2
   * - Cells placed, final (fill aside)
     - 192,803
     - 157,609
   * - Wire length
     - 1,375,560 um
     - 1,203,492 um
   * - Setup at SS, hold at FF (sign-off)
     - +9.4 ps, +5.1 ps
     - +13.6 ps, +6.5 ps
   * - Clock insertion SS, FF
     - 313.3 ps, 205.9 ps
     - 312.3 ps, 207.1 ps
   * - Clock skew SS, FF
     - 46.2 ps, 29.0 ps
     - 42.1 ps, 26.5 ps
   * - SLVT share, final
     - 23.9%
     - 20.0%
   * - Power, functional workload at TT
     - 199.6 mW
     - 154.2 mW
   * - IR drop, function, VDD and VSS
     - 1.18%, 1.45%
     - 1.22%, 1.25%
   * - MBIST channel: power, drop VDD and VSS
     - 89.08 mW, 1.34%, 2.50%
     - 73.06 mW, 1.59%, 1.90%
   * - MBIST factor sub-turn 0: power, drop VDD and VSS
     - 73.84 mW, 1.97%, 1.88%
     - 57.37 mW, 1.89%, 1.94%
   * - MBIST factor sub-turn 1: power, drop VDD and VSS
     - 73.83 mW, 2.07%, 1.99%
     - 57.36 mW, 1.67%, 1.57%
   * - MBIST factor sub-turn 2: power, drop VDD and VSS
     - 73.85 mW, 1.96%, 2.00%
     - 57.37 mW, 1.93%, 1.88%
   * - MBIST factor sub-turn 3: power, drop VDD and VSS
     - 73.83 mW, 2.09%, 1.84%
     - 57.35 mW, 1.72%, 1.49%
   * - MBIST solve: power, drop VDD and VSS
     - 79.47 mW, 1.18%, 1.27%
     - 63.17 mW, 1.04%, 1.09%
   * - MBIST beam: power, drop VDD and VSS
     - 60.77 mW, 1.14%, 1.52%
     - 44.98 mW, 0.71%, 0.90%
   * - Throughput at 4 and 8 lanes
     - 8,790 and 4,712 cycles
     - 9,270 and 4,952 cycles
   * - CI
     - 22 passed, 19.9 minutes (run 12)
     - 24 passed, 15.1 minutes (03b9925)
   * - Whole ``make signoff``, clean checkout
     - 2 h 16 min, machine peak 36.7 GB with side runs (run 13)
     - 1 h 18 min to the floorplan check, and 35 minutes for the rest of the recipe by hand, with side runs; machine peak 36.3 GB with them and 29.2 GB while the sign-off command ran

Not run or not met
------------------

* The size goal of 110,000 cells (runs 15 to 17).
* The floorplan check's macro orientation on ``u_solve_7`` (above).
* ``make signoff`` stopped at that check, and the rest of its recipe was run by hand in the same
  clone.
* CI in an empty clone of 03b9925 with an empty ``HOME`` (01:52 to 02:08): 24 passed, 0 failed, the
  floorplan step passing on its pending row. A rehearsal of 31b9057, before that row, failed the
  floorplan step alone. Both ran beside other work, so their step times are upper figures.
