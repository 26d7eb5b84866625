19: release 2.0, the whole sign-off from a clean checkout and the hand-off
==========================================================================

Release 2.0 is the RTL frozen at 869e065 with the layout closed in run 18, whose whole sign-off
at commit 1a46e1d ended SIGNOFF OPEN on two pending items, the size goal and a ``tool:`` row. Its function, ports, modes and sign-off constraints are those of release 1.0.1; its size,
outline, supply bumps and clock tree are its own.

Runs
----

Two clean clones ran ``make signoff SIGNOFF_FLAGS=--record`` with an empty ``build/`` and ``HOME``
and nothing run before them, one at a time.

* Commit 4bd7066 (19:00 to 20:23 UTC, 1 h 23 min, largest process 19.1 GB, machine peak 26.6 GB):
  synthesis and the layout took 8 minutes and came out byte for byte equal to the build of run 18.
  The sign-off command then ended ``SIGNOFF FAIL precoder (not signed off): 27 passed; failed: rtl;
  open: goals``, so make stopped before the project's scripts and the MBIST turns. The same clone
  then ran ``make handoff``, whose ``make handoff-check`` failed (below), ``make model-check`` and
  ``make model-check-bad``, and one MBIST turn (channel) on its own.
* Commit 1a46e1d, which adds only the ``tool:`` row below to ``signoff/pending``, from 20:39 to
  22:25 UTC (1 h 46 min, largest process 19.1 GB): the whole ``make signoff``, with the project's
  scripts, the simulations and the seven MBIST turns.

Both clones built the same layout: ``final.def``, ``final.v`` and ``final.spef`` have equal
checksums, and the two GDS files differ only in the dates of their library and structure records
(433 records, compared record by record). Synthesis and the layout took 8 minutes in each clone.
The second clone shared the machine with the first clone's hand-off and model check (20:39 to
21:26), one MBIST turn of the first clone (to 20:58) and a CI rehearsal (21:33 to 21:46).

The RTL check
-------------

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 247 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2;
           read_verilog: yosys exited with 1: rtl/precoder_pkg.sv:133: ERROR: syntax error,
           unexpected '?', expecting ';'

The check reads the RTL with Yosys's slang front end and maps memories to flip-flops before it
compares. The same script, repeated by hand, reports for five arrays of ``sequencer``::

   Not mapping memory \u_sequencer.m_table in module \precoder (write clock 2 is incompatible with other clocks).

``m_zero``, ``m_table``, ``m_exponent``, ``r_file`` and ``f_file`` are written word by word, each
word behind its own clock gate since the first area round (run 15), and the reader collects each
array into one memory with a write port for each gated clock, which it will not map. Its second
reader, Yosys's own Verilog front end, stops on the package's ``row_slice`` function. Release 1.0's
RTL, with these words behind hold multiplexers, passed the same check in runs 12 and 13. CI does not
run this check, so it was first run on release 2.0's RTL here.

The row ``precoder:rtl`` in ``signoff/pending`` starts with ``tool:``. In its place, ``make equiv``
proves the RTL equivalent to the placed netlist (replacement mode, the RTL's start state free) and
the placed netlist equivalent to the routed one register by register, with ``scan_en`` and
``test_mode`` at 0. Both proofs passed on this layout (``Verdict: EQUIVALENT``), and the sign-off's
``equiv`` check, which compares the routed netlist with the synthesized one, passed 6 of 6.

Sign-off of 1a46e1d
-------------------

The sign-off command ran from 20:48 to 21:48 (3,627 s).

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   OPEN  rtl          0 of 1 items passed, 319 s
   PASS  equiv        6 of 6 items passed
   PASS  slack        54 of 54 items passed
   PASS  drc          3 of 3 items passed, 3540 s
   PASS  mutants      2 of 2 items passed, 3553 s
   OPEN  goals        6 of 7 items passed, 0 s
           fail synth_cells: 1.1945e+05 (at most 1.1e+05) [open: release 2.0 target of 110,000 cells; ...]
   N/A   record       33 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN precoder (not signed off): 27 passed; open: rtl, goals; not applicable: frozen, antenna, levels, faults, record

Every other check passed: size, design, structure, bench, placement, grid, coverage, lvs, power,
ir, gatesim, crossings, routing, macros, electrical, parasitics, corners, exceptions, constrained,
clocks and sdc. ``runs/signoff.csv`` is the file that ``--record`` wrote in this run (equal to the
first clone's).

.. code-block:: text

   setup/func/SS  0.01324 ns, u_svd.wide_multiplier.b_1[4]$_DFF_P_/QN to u_svd.wide_multiplier.partial[0][32]$_DFF_P_/D
   hold/func/FF   0.005496 ns, u_sequencer.m_table[3][53]$_DFF_P_/QN to u_sequencer.m_table[1][53]$_DFF_P_/SI
   drop/VDD       1.1793 % (at most 3), 8.25 mV at clkbuf_leaf_10_clock_trunk_1_net (166.32, 29.97)
   drop/VSS       1.3471 % (at most 3), 9.43 mV at rebuffer18863 (167.67, 29.7)
   total          154.9 mW on the run test=workload, mode func, corner TT
   mutants        26 of 30 caught, 17 of 20 in control logic
   deck           the deck ran on 92 of the die's 459 windows

The project's own scripts then passed: the clock script (7 of 7; insertion 326.6 ps at SS and 217.8
ps at FF, skew 48.9 and 31.6 ps), the floorplan check (18 of 18), the scan check (7 of 7), the SLVT
check (23.2% of 154,510 cells), the scan-shift simulation (``SCAN SHIFT PASS (16 chains, 27065
cells, 3388 shifts)``), the MBIST netlist simulation (``MBIST SESSION PASS (7 turns, mbist_done at
edge 5818, 36 planted faults found in their bits)``) and the reset simulation of the RTL and the
netlist (``RESET X PASS (198 cycles checked)``).

MBIST turns
-----------

The seven turns ran four at a time from 21:55 to 22:25 (30 minutes), each a configuration of its own
with ``--only power,ir``, and each gave ``SIGNOFF PARTIAL`` with both checks passed. The first
clone's channel turn, run alone at two jobs, gave the same figures.

.. list-table::
   :header-rows: 1

   * - Turn
     - Power mW
     - Drop VDD
     - Drop VSS
     - Release 1.0 (run 13)
   * - Channel
     - 73.29
     - 1.33%
     - 1.90%
     - 89.08 mW, 1.34%, 2.50%
   * - Factor sub-turn 0
     - 57.44
     - 1.89%
     - 1.94%
     - 73.84 mW, 1.97%, 1.88%
   * - Factor sub-turn 1
     - 57.42
     - 1.66%
     - 1.57%
     - 73.83 mW, 2.07%, 1.99%
   * - Factor sub-turn 2
     - 57.44
     - 1.92%
     - 1.88%
     - 73.85 mW, 1.96%, 2.00%
   * - Factor sub-turn 3
     - 57.43
     - 1.72%
     - 1.49%
     - 73.83 mW, 2.09%, 1.84%
   * - Solve
     - 63.11
     - 1.22%
     - 1.51%
     - 79.47 mW, 1.18%, 1.27%
   * - Beam
     - 45.09
     - 0.94%
     - 0.93%
     - 60.77 mW, 1.14%, 1.52%

Hand-off and its checks
-----------------------

The clone of 4bd7066 ran ``make handoff`` from 20:23 to 21:07 UTC (44 min 31 s, largest process
4.4 GB), beside the second clone's sign-off. It built the GDS, netlist, SPEF, the three SDCs, the
LEF abstract, the six timing models and the scan access description, and then ran ``make
handoff-check``, which failed on the SDC read-back, so make stopped before the model check. The
abstract check passed.

.. code-block:: text

   check_abstract: PASS (7 of 7 items passed)
   FAIL  func setup SS ports     ports within 1.428 ps of each other (widest at scan_out[2]), 3 held by case analysis left out
   ok    func hold FF ports      ports within 0.446 ps of each other (widest at scan_out[5]), 3 held by case analysis left out
   FAIL  shift setup SS          worst slack 1855.721 ps with the flow's constraints, 1854.293 with the hand-off's
   check_handoff_sdc: FAIL (8 of 12 items passed)

The hand-off SDCs count the port budgets from ``lanes[0].u_lane.operand[81]``, the register that
the sign-off's helper finds nearest the mean arrival at both corners (290.4 ps at SS, 194.4 ps at
FF). The read-back of the flow's own constraints loads one corner a session, as sign-off does, and
the helper then picks the register nearest the mean at that corner alone. At SS the two registers
stand 1.43 ps apart, so every input reads 1.43 ps less slack and every output 1.43 ps more with the
hand-off SDCs, against the check's 1 ps. At FF they agree within 0.45 ps. In release 1.0.1 the two
picks agreed within 1 ps on every port (run 13). The helper already picks the register whose larger
distance from the two means is least, so another single register would not close the gap;
per-corner hand-off SDCs, or budgets restated as numbers against the clock port at each corner,
would. Neither was built, the check stays failed, and the integration notes give the chip team
the gap.

The second ``make handoff-check`` of the run script was stopped, since it could only repeat the
read-back, and the model check ran on its own (``make model-check``, 21:17 to 21:25), then ``make
model-check-bad``:

.. code-block:: text

   ok    func setup stream out        model minus flat +0.98 ps at m_axis_tdata[51]
   ok    func setup test outputs      model minus flat +0.99 ps at scan_out[12]
   ok    func hold test outputs       model minus flat -0.84 ps at scan_out[12]
   check_model_timing: PASS (36 of 36 items passed)
   check_model_timing: FAIL (35 of 36 items passed)      (model-check-bad, as it must)
   model check on the moved model exit 2

The views are those of 4bd7066's layout, which is byte for byte that of 1a46e1d (above).

Release 1.0 against release 2.0
-------------------------------

Release 1.0's figures are those of runs 12 and 13 (equal), release 2.0's those of this run.

.. list-table::
   :header-rows: 1

   * - Unit (synthesis)
     - Cells 1.0
     - Cells 2.0
     - Registers 1.0
     - Registers 2.0
   * - ``mac_lane`` (x4)
     - 110,544
     - 86,767
     - 20,213
     - 18,518
   * - ``svd2x2``
     - 13,986
     - 10,188
     - 2,683
     - 1,844
   * - ``sequencer``
     - 10,173
     - 7,160
     - 2,881
     - 2,319
   * - factor wrappers (x16)
     - 4,010
     - 2,539
     - 960
     - 960
   * - ``lane_reduce``
     - 3,963
     - 2,761
     - 635
     - 247
   * - solve wrappers (x8)
     - 2,694
     - 1,674
     - 632
     - 632
   * - channel wrappers (x8)
     - 2,651
     - 1,096
     - 640
     - 640
   * - top-level glue
     - 1,761
     - 1,894
     - 0
     - 0
   * - ``rsqrt``
     - 1,475
     - 1,555
     - 193
     - 191
   * - ``ingress``
     - 1,401
     - 1,083
     - 564
     - 564
   * - ``packer``
     - 1,374
     - 913
     - 450
     - 447
   * - beam wrappers (x4)
     - 1,337
     - 562
     - 324
     - 324
   * - ``mbist_top``
     - 741
     - 660
     - 226
     - 226
   * - ``beam_staging``
     - 587
     - 587
     - 148
     - 148
   * - ``reset_sync``
     - 9
     - 9
     - 5
     - 5
   * - Total
     - 156,706
     - 119,448
     - 30,554
     - 27,065

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 2.0
   * - Die
     - 289.872 x 181.980 um, 52,750.9 um2
     - 269.460 x 169.290 um, 45,616.9 um2
   * - Standard-cell area, final
     - 25,652.4 um2
     - 21,189.0 um2
   * - Cells placed, final (fill aside)
     - 192,803
     - 154,510
   * - Wire length
     - 1,375,560 um
     - 1,214,593 um
   * - Setup at SS, hold at FF (sign-off)
     - +9.4 ps, +5.1 ps
     - +13.2 ps, +5.5 ps
   * - Clock insertion SS, FF
     - 313.3 ps, 205.9 ps
     - 326.6 ps, 217.8 ps
   * - Clock skew SS, FF
     - 46.2 ps, 29.0 ps
     - 48.9 ps, 31.6 ps
   * - SLVT share, final
     - 23.9%
     - 23.2%
   * - Power, functional workload at TT
     - 199.6 mW
     - 154.9 mW
   * - IR drop, function, VDD and VSS
     - 1.18%, 1.45%
     - 1.18%, 1.35%
   * - MBIST channel: power, drop VDD and VSS
     - 89.08 mW, 1.34%, 2.50%
     - 73.29 mW, 1.33%, 1.90%
   * - MBIST factor sub-turn 0: power, drop VDD and VSS
     - 73.84 mW, 1.97%, 1.88%
     - 57.44 mW, 1.89%, 1.94%
   * - MBIST factor sub-turn 1: power, drop VDD and VSS
     - 73.83 mW, 2.07%, 1.99%
     - 57.42 mW, 1.66%, 1.57%
   * - MBIST factor sub-turn 2: power, drop VDD and VSS
     - 73.85 mW, 1.96%, 2.00%
     - 57.44 mW, 1.92%, 1.88%
   * - MBIST factor sub-turn 3: power, drop VDD and VSS
     - 73.83 mW, 2.09%, 1.84%
     - 57.43 mW, 1.72%, 1.49%
   * - MBIST solve: power, drop VDD and VSS
     - 79.47 mW, 1.18%, 1.27%
     - 63.11 mW, 1.22%, 1.51%
   * - MBIST beam: power, drop VDD and VSS
     - 60.77 mW, 1.14%, 1.52%
     - 45.09 mW, 0.94%, 0.93%
   * - Throughput at 4 and 8 lanes
     - 8,790 and 4,712 cycles
     - 9,270 and 4,952 cycles
   * - CI
     - 22 passed, 19.9 minutes (run 12)
     - 23 passed, 12.9 minutes (1a46e1d)
   * - Whole ``make signoff``, clean checkout
     - 2 h 16 min, machine peak 36.7 GB with side runs (run 13)
     - 1 h 46 min with side runs beside it (1 h 23 min for the first clone, which stopped
       before its MBIST turns), machine peak 26.6 GB, largest process 19.1 GB

Not run or not met
------------------

* The sign-off's ``rtl`` check on release 2.0's RTL (above).
* The size goal of 110,000 cells (runs 15 to 17).
* The MBIST turns of the first clone after the channel turn were stopped to leave the machine to
  the second clone, which ran all seven.
