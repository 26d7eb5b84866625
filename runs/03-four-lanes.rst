03: four lanes
==============

Trial synthesis of the whole design at each lane count gave 221,000 cells at 8 lanes, 159,000 at 4,
130,000 at 2 and 109,000 at 1. LANES was set to 4, the value in the accepted range nearest the
planned 85,000 cells and the only one under the ceiling of 170,000. The sustained workload takes
8,790 cycles a matrix at 4 lanes, against a limit of 9,400.

Synthesis gave 157,873 cells with 30,552 registers, each lane about 27,900 cells. The core came to
287.3 x 179.6 um at 62.0% with the scan twins. Placement ended at::

   wns max -20.95
   tns max -79.85
   wns min -11.81
   tns min -662.09

16 of the 17 failing ends lie in the first stage of the lane's complex multiplier (``mac_in_b_re``
to ``u_multiplier.ir_low``) and one in ``svd2x2``'s wide multiplier. Hold is before the clock tree.
The SLVT share after placement was 23.9%, and the 16 chains hold 1,909 or 1,910 flops each. The
sign-off's early run on this DEF passed its constraint checks in all three modes (lock, taps,
exceptions, constrained, sdc).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 03
   * - Cells
     - 226,000
     - 157,873
   * - Core
     - 339.5 x 212.2 um
     - 287.3 x 179.6 um
   * - Placed WNS at SS
     - -70.5 ps
     - -20.95 ps
   * - Placed TNS at SS
     - -56.6 ns
     - -0.080 ns
   * - SLVT after placement
     - 23.6%
     - 23.9%

The floorplan check still fails on 1,957 cells that placement repair put inside the macros'
pin-edge keep-outs, which are meant for the hold buffers of the macro inputs.
