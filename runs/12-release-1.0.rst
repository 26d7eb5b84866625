12: the whole sign-off of release 1.0
=====================================

A clean clone of commit 6e0f33d, with an empty ``build/``, ran the CI first (``HOME`` empty,
``bash .ci/run``) and then ``make signoff SIGNOFF_FLAGS=--record MBIST_POWER_RUNS=4`` on the
layout that CI had built, and ``make handoff`` after it. CI rebuilt synthesis and the layout from
the committed flow, and its final netlist and DEF came out byte for byte equal to those of layout e
of run 11. Three power and IR runs of run 11 ran beside the CI's first twenty minutes, and nothing
heavy ran beside the sign-off.

CI
--

CI ended ``22 passed, 0 failed`` after 1,194 s (19.9 minutes), against about 70 minutes before.

.. list-table::
   :header-rows: 1

   * - Lane
     - Steps and seconds
   * - 1
     - synthesis 176, placement 377, beside signoff-function 399, model-tests 2, check-tests 25
   * - 2
     - layout 425, beside signoff-early 296, macros-grid 77, floorplan-targets 8, scan-chains 7,
       slvt-placed 2
   * - 3
     - router-markers 0, routed-timing 35, routed-slack 0, slvt-final 13, scan-final 24,
       scan-shift-sim 24, mbist-sim 26, reset-sim 1, equivalence 62, beside clock 210

Sign-off
--------

The sign-off ran 91 minutes with four jobs, and the machine's used memory peaked at 36.1 GB.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 3498 s
   PASS  ir           2 of 2 items passed, 3132 s
   PASS  drc          3 of 3 items passed, 3303 s
   PASS  mutants      2 of 2 items passed, 3435 s
   PASS  routing      6 of 6 items passed, 5479 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       33 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS precoder: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every other check passed too: lock, rebuilt, size, design, bench, structure, grid, coverage, equiv,
placement, lvs, gatesim (every run on the synthesized and the final netlist, from three random
starts and from all ones, on the current testbench), power, crossings, rtl, electrical, parasitics,
corners, macros, exceptions, constrained, clocks and sdc.

.. code-block:: text

   setup/func/SS  0.009417 ns, lanes[0].u_lane.round_count[0]$_DFFE_PP_/QN to lanes[0].u_lane.beam_wdata[35]$_DFFE_PP_/D
   hold/func/FF   0.005085 ns, u_svd.wide_multiplier.b_1[5]$_DFF_P_/QN to u_svd.normalizer.value_1[23]$_DFF_P_/SI
   setup/shift/SS 1.9476 ns, rst_n to u_mbist.u_beam_group.element[1]$_DFFE_PP_/D
   drop/VDD       1.182 % (at most 3), 8.27 mV at clkbuf_leaf_15__6309_ (51.408, 60.75)
   drop/VSS       1.4513 % (at most 3), 10.2 mV at u_channel_0_0.u_macro (9.44, 107.376)
   total          199.6 mW on the run test=workload, mode func, corner TT

The project's own scripts then passed: the clock script (insertion 313.3 ps at SS and 205.9 ps at
FF, skew 46.2 and 29.0 ps, over 30,614 sinks), the floorplan check (18 of 18), the scan check (16
chains of 1,909 to 1,910 flops), the SLVT check (23.9% of 192,803 cells), the scan-shift simulation
(``SCAN SHIFT PASS (16 chains, 30554 cells, 3824 shifts)``), the MBIST netlist simulation (done at
edge 5,818 as described, each of 36 planted faults in its own bit) and the reset simulation.

MBIST turns
-----------

Each MBIST turn ran as its own configuration (``signoff run signoff/precoder_mbist_TURN.toml
--only power,ir``) with the requirements' figure for its macro kind added, four at a time.

.. list-table::
   :header-rows: 1

   * - Turn
     - Window ns
     - Power mW
     - Drop VDD
     - Drop VSS
     - Worst node
   * - Channel
     - 18.285 to 907.005
     - 89.1
     - 1.34%
     - 2.50%
     - ``u_channel_0_0.u_macro``
   * - Factor sub-turn 0
     - 907.005 to 1133.33
     - 73.8
     - 1.97%
     - 1.88%
     - ``u_factor_0_7.u_macro``
   * - Factor sub-turn 1
     - 1133.33 to 1359.64
     - 73.8
     - 2.07%
     - 1.99%
     - ``u_factor_1_1.u_macro``
   * - Factor sub-turn 2
     - 1359.64 to 1585.96
     - 73.8
     - 1.96%
     - 2.00%
     - ``u_factor_0_3.u_macro``
   * - Factor sub-turn 3
     - 1585.96 to 1812.29
     - 73.8
     - 2.09%
     - 1.84%
     - ``u_factor_1_5.u_macro``
   * - Solve
     - 1812.29 to 2259.41
     - 79.5
     - 1.18%
     - 1.27%
     - ``u_solve_1.u_macro``
   * - Beam
     - 2259.41 to 4031.32
     - 60.8
     - 1.14%
     - 1.52%
     - ``clkbuf_0_u_beam_1_1__077_``

Each gave ``SIGNOFF PARTIAL`` with its two checks (power and ir) passed, since ``--only`` leaves
the other checks to the functional configuration on the same layout. Every turn passes on both
rails. ``make signoff`` ended with exit 0 after 7,925 s, the turns included.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08 (commit 5f30c4a)
     - Run 12 (commit 6e0f33d)
   * - Cells (sign-off's count)
     - 158,504
     - 156,600
   * - Setup at SS
     - +14.0 ps
     - +9.4 ps
   * - Hold at FF
     - +5.6 ps
     - +5.1 ps
   * - Functional power, TT
     - 127.7 mW, Liberty alone
     - 199.6 mW, with 72 mW of macro figures
   * - Functional drop VDD / VSS
     - 1.64% / 1.72%
     - 1.18% / 1.45%
   * - Factor group's MBIST drop VDD
     - 4.52% (one turn, Liberty alone)
     - 2.09% (four sub-turns, figure added)
   * - MBIST session
     - 4,834 cycles
     - 5,818 cycles
   * - Clock insertion and skew at SS
     - 308.0 ps, 51.8 ps
     - 313.3 ps, 46.2 ps
   * - SLVT final
     - 23.9%
     - 23.9%
   * - CI
     - about 70 minutes
     - 19.9 minutes
   * - Whole sign-off, memory peak
     - 93 minutes, 41.5 GB
     - 91 minutes, 36.1 GB

Hand-off
--------

``make handoff THREADS=4`` ran 2,442 s after the sign-off, beside the last MBIST turns, and
ended with exit 0. The abstract check passed 7 of 7 items and the SDC read-back 12 of 12.

.. code-block:: text

   ok    func setup SS   worst slack 1.372 ps with the flow's constraints, 1.372 with the hand-off's
   ok    func hold FF    worst slack 5.301 ps with the flow's constraints, 5.301 with the hand-off's
   ok    shift setup SS  worst slack 1936.688 ps with the flow's constraints, 1936.988 with the hand-off's
   check_handoff_sdc: PASS (12 of 12 items passed)

The read-back slacks are OpenROAD's on the flow's SPEF, so they differ from the sign-off's.

.. list-table::
   :header-rows: 1

   * - View
     - Size
   * - ``final.gds``
     - 316.3 MB
   * - ``final.spef``
     - 253.7 MB
   * - ``final.v``
     - 37.8 MB
   * - ``precoder.lef``
     - 43.6 kB
   * - ``precoder_{func,mbist,shift}_{SS,FF}.lib``
     - 196 to 197 kB each
   * - ``constraints/func.sdc``, ``mbist.sdc``, ``shift.sdc``
     - 3.8, 3.9 and 3.4 kB
   * - ``scan_access.txt``, ``scan_chains.txt``
     - 1.9 MB, 1.2 MB

Not run or not met
------------------

The placed WNS (-42.5 ps, run 11) misses the review's -35 ps. The mutant survivor in part_convert
stays unproved (doc/verification.rst). The DRC deck ran on 111 of the die's 551 windows, as the
sign-off draws them. The hand-off timing models were not read back at a chip top. The CI run shared
its first twenty minutes with three power and IR runs, so its times are upper figures.
