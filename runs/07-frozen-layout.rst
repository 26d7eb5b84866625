07: placement closure in the flow, and the layout of the frozen RTL
====================================================================

Run 06 left placed WNS at -42.9 ps, in the first stage of the lanes' complex multipliers, the
post-scaling products and the table of ``svd2x2``'s reciprocal square root. The layout of that RTL
also had 30.6% SLVT after the ECO stage, 1,242 cells inside the macros' pin-edge keep-outs, two
input ports without a buffer (sign-off electrical) and four M4 spacing markers at the channel macro
stacks. This run fixed all of them in the flow, and the RTL was frozen unchanged. Every figure below
is from the flow's own reports at 8 threads unless the row says otherwise.

Causes and fixes
----------------

* The keep-outs were soft blockages, which the detailed placer ignores, so repair cells and moved
  logic filled them and packed the tiles' edges next to the macros. They are now hard while cells
  are placed and soft only for the clock tree's hold repair. From the same global placement at 4
  threads, WNS went from -33.9 to -20.3 ps and the keep-outs emptied.
* ``buffer_ports`` now puts a buffer on each of the 96 switching inputs and 129 outputs before the
  placement repair.
* The repairs after placement use SLVT freely. The ECO stage moves the excess back to the LVT
  twins, which have the same footprint and pins, so those cells keep their wires, and then repairs
  setup without SLVT before the hold repair.
* Abutting channel macros left one macro's last pin wire too close to the next macro's obstruction
  on M4. The stacks now leave two rows between macros, and the router ends with no marker.
* The first layout with hard keep-outs missed the clock skew limit (69.4 ps at SS). The buffer
  behind the far beam macro's gate joined no fence and was pushed 36 um out of the SVD's fence,
  which covers that macro, and the beam MBIST controller's gate stood in the south-west corner, 190
  um from its registers. A buffer that drives only macro pins now joins its driver's group, and the
  MBIST group gates go to their groups' regions.

.. code-block:: text

   before (run 06):  u_mbist.u_beam_clock_gate.u_icg   41 sinks   336.3   338.7 ps
                     FAIL  skew SS   69.4 ps (limit 60)
   after:            ok    insertion SS   308.0 ps at u_solve_3.u_macro/wclk (limit 380)
                     ok    skew SS        51.8 ps (limit 60)

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - This run
   * - Cells after synthesis
     - 158,540
     - 158,540 (same RTL)
   * - Placed WNS and TNS at SS
     - -42.9 ps, -6.19 ns
     - -18.5 ps, -0.40 ns
   * - Placed hold at FF (ideal clocks)
     - -11.9 ps
     - -0.16 ps
   * - Cells in the keep-outs, placed and routed
     - 1,242 and not checked
     - 0 and 0
   * - Clock insertion and skew, SS and FF
     - 300.6 and 30.3 ps, 205.9 and 26.4 ps (run 05)
     - 308.0 and 51.8 ps, 195.6 and 22.9 ps
   * - Global route overflow
     - 10 edges
     - 7 edges
   * - Router markers
     - 9
     - 0
   * - WNS and TNS after the ECO, SS and FF (flow's timer)
     - 0
     - 0
   * - SLVT share, placed and final
     - 21.9%, and 25.1% to 30.6% final (runs 05 and a rebuild of run 06)
     - 23.5% and 23.9%
   * - Standard-cell area, placed and final
     - 35,077 um2 final
     - 34,355 and 35,070 um2

The placed figure moves by about 10 ps with any change of the netlist or the placement: the first
layout of this series, before the stack gap and the clock-gate regions, placed at -6.5 ps, and the
next at -13.8 ps. The routed netlist is proved equal to the RTL through the placed netlist (the
equivalence step of CI), and the scan chains hold 1,909 or 1,910 flops each.

RTL trials not taken
--------------------

Two RTL changes were tried on branches from the run 06 RTL, each bit-exact with the same latency,
and each passed the bench and the mutant check. Both were placed at 4 threads, against -42.9 ps
there for the run 06 RTL.

.. list-table::
   :header-rows: 1

   * - Change
     - Placed WNS
     - Cells
     - Note
   * - Lane multiplier with its b operand registered as radix-4 digits, post-scaling products as
       written rows, the rounder's count decoded ahead of its register
     - -27.7 ps
     - +4,730
     - the multiplier's first stage went from -42.9 to -7.6 ps
   * - ``rsqrt``, ``split_multiplier`` and ``lane_reduce`` with digits and decodes moved a stage
       earlier
     - -49.6 ps
     - +7,263
     - their own ends went from 87 failing to 2, but synthesis changed its build of the lanes, which
       came out 5,300 cells larger and slower; one new mutant in ``rsqrt`` survived

Synthesis keeps whichever of its two builds rates better, and small RTL changes flipped that choice
for the whole design, so cell counts and slack from different RTL are not strictly comparable. With
the flow's fixes the unchanged RTL placed within the target, so neither change was merged and the
RTL was frozen as it stood. They remain the first candidates if sign-off finds a setup miss.
