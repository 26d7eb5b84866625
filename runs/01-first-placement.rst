01: first placement at 8 lanes
==============================

The whole RTL at 8 lanes went through synthesis, the floorplan, the power grid, the scan swap and
placement for the first time. Synthesis gave 288,763 cells with 55,727 registers, and each lane
came to about 30,000 cells with 5,663 registers, against 7,000 cells a lane in the plan::

   unit                        cells  registers   area_um2
   lanes[6]                    30194       5663     3932.8
   u_svd                       14058       2683     1865.0
   u_sequencer                  9345       2456     1294.8
   u_reduce                     8347       1143     1018.2

The core came to 362.8 x 226.8 um at 62% with the scan twins, against 230 x 144 um in the plan.
The lane tiles reached 68% of their free area. Placement ended at a WNS of -99.9 ps::

   The worst path runs from lanes\[3\].u_lane.tag_5\[42\]$_SDFF_PP0_/CLK to
   lanes\[3\].u_lane.magnitude_bits\[42\]$_SDFFE_PP0P_/D, with slack -99.906.

The worst paths were in the lane: the post-scaling product into ``scale_product_1``, the magnitude
bits of the back solve, the pipeline queues, and the first stage of the complex multiplier, which
synthesis estimated at 431 ps over the period. Synthesis relaxes the whole clock once one path is
out of reach, so that path was the first to mend in the RTL.

The register count showed the cause of most of the area. Every lane kept its own copy of the
H broadcast row (``antenna_row``, ``held``, ``half_q``, 1,536 flops) and several wide queues, and
each of the three post-scaling products had a multiplier of its own. Run 02 took these out.

The own checks on this layout passed the scan chains (16 of 3,482 to 3,483 flops) and the pin sides,
and failed the SLVT share after placement (30.4%) and the macros' keep-outs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Run 01
   * - Cells
     - 85,000
     - 288,763
   * - Core
     - 230 x 144 um
     - 362.8 x 226.8 um
   * - Placed WNS at SS
     - -35 ps at most
     - -99.9 ps
   * - SLVT after placement
     - 25% at most
     - 30.4%
