08: the whole sign-off of the frozen design
===========================================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit 5f30c4a on the project's machine, with only
short runs beside it. It rebuilt synthesis and the layout from the committed flow
(the netlist and the final DEF came out byte for byte equal to those of run 07), ran the sign-off
command over all checks in all three modes with four jobs, and then the project's own scripts. The
sign-off took 93 minutes, and the machine's used memory peaked at 41.5 GB of 48.

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS precoder: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every other check passed too: lock, rebuilt, size, design, bench, structure, placement, coverage,
equiv, crossings, lvs, grid, power, gatesim, electrical, parasitics, corners, rtl, macros,
exceptions, constrained, clocks, sdc and goals. The four not applicable are so by the configuration
and the kit: nothing is frozen, ASAP7 has no antenna rules, the block holds no hardened partition,
and no project fault is listed. The record check had no earlier figures to compare, and this run
wrote them to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, SS
     - +14.0 ps in func and mbist (``u_rsqrt.square_2`` to ``u_rsqrt.curve_term_3``), +1.998 ns in shift
   * - Worst hold slack
     - +5.6 ps at FF (``u_svd.narrow_multiplier.b_1`` to ``u_svd.x_m``, a shift path)
   * - Timed endpoints, exceptions
     - 189,020, 9 exceptions on 8 endpoints
   * - Router markers, opens, shorts
     - 0, 0 of 204,637 nets, 0
   * - DRC
     - 0 judged violations; 92,776 markers in 14 rules that stock blocks break too, not judged
   * - Power on the workload, TT
     - 127.7 mW (clock 25.0, macros 20.2, leakage 5.1)
   * - Static IR drop from the bumps
     - 1.64% on VDD, 1.72% on VSS
   * - Coverage
     - 99.1% of lines, 97.8% of branches
   * - Mutants
     - 29 of 30 caught (one proved equivalent), 18 of 20 in control logic
   * - Cells, synthesized and final
     - 158,504 (the sign-off's count, macros aside), 194,645 in the final layout (the SLVT check's count)

The paths that touch the macros are estimates, since the macros have typical views only, and the
macros' power is what their Liberty states. The DRC deck ran on 111 of the die's 551 windows, which
the command draws, and takes the macros as black boxes with their LEF pins.

The project's scripts then passed: the clock script (insertion 308.0 ps and skew 51.8 ps at SS,
195.6 and 22.9 ps at FF), the floorplan check (18 of 18), the scan check (16 chains of 1,909 or
1,910 flops), the SLVT check (23.9%), the scan-shift simulation of the final netlist (all 16 chains
flushed, 3,824 shifts) and the four-state reset simulation of the RTL and the final netlist (every
output known in the func, mbist and test phases).

Power and IR drop in MBIST
--------------------------

The design review's R2-1 asks whether the March test stays within the signed-off supply. Sign-off's
power and ir checks ran again on the same layout with a second configuration that takes the
activity of the bench's ``mbist`` run in MBIST mode (``make mbist-power``), over the whole session
and over the turn of the Gram and factor group alone, whose 16 register files make it the heaviest.
The bench prints each window from the documented schedule of the session.

.. list-table::
   :header-rows: 1

   * - Window
     - Power
     - Drop VDD
     - Drop VSS
   * - Functional workload (whole sign-off)
     - 127.7 mW
     - 1.64%
     - 1.72%
   * - Whole MBIST session, 4,834 cycles
     - 59.5 mW
     - 1.21%
     - 1.44%
   * - Gram and factor turn, 328 cycles
     - 97.5 mW
     - 4.52% at ``u_factor_0_2.u_macro``
     - 4.24%

The factor turn stays below the functional load in total, but its 16 register files draw about 63
mW between them along the spine, and the drop at them is over the 3% limit. This miss is open and
listed in ``signoff/pending``. A fix needs either a denser supply over the factor macros beside the
spine or a factor turn split in two halves tested one after the other (about 330 more cycles of
the 20,000 allowed), and either needs a new layout and a new whole sign-off.

The MBIST figures come from ``make mbist-power`` and ``make mbist-power MBIST_GROUP=factor`` on this
layout after the whole run, at commit a161c02, whose bench prints the windows. Each took 20 minutes
with four jobs, and the factor run ends OPEN on its pending row.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1151 s
   figures: power_mw=59.451
   SIGNOFF PARTIAL precoder_mbist_power-session (not signed off): 2 passed; ...

   OPEN  ir           0 of 2 items passed, 1216 s
           fail drop/VDD: 4.5247 % (at most 3), 31.7 mV at u_factor_0_2.u_macro (145.222, 110.352) [open: ...]
           fail drop/VSS: 4.236 % (at most 3), 29.7 mV at u_factor_0_2.u_macro (145.222, 109.584) [open: ...]
   SIGNOFF PARTIAL precoder_mbist_power-factor (not signed off): 1 passed; open: ir; ... The whole sign-off above ran with the bench before that
change, which adds the window figures and holds each session to the documented schedule. CI runs
the bench, coverage and mutants on the later bench.
