06: the CI run at the current RTL, and a split multiplier
=========================================================

The CI script ran in a fresh clone of commit 51b42c7, whose RTL includes the reset of
``m_axis_tuser``, through every step to the routed checks. Synthesis gave 158,540 cells, and the
core came to 287.7 x 179.8 um at 62.0%. Placement ended at::

   wns max -42.91
   tns max -6185.85
   wns min -11.88
   tns min -755.56

The failing ends are the first stage of the lanes' complex multipliers (``ir_low``, ``rr_low``,
``ii_low``, ``ri_high``), ``svd2x2``'s table (``curve_term_3``, ``low_product_3``) and the
post-scaling products (``scale_low``). The 8 flops of the new reset moved the placement enough to
lose 10 ps against run 05, which shows how close these stages are to the period.

The layout then routed with 9 router markers (the 4 of run 05 and 5 end-of-line markers at two
multiplier flops), and the sign-off command's slack check on it (``--only routing,slack``) found
the same single miss as in run 05, rst_n to the synchronizer (-144 ps in func and mbist at SS),
and no hold miss, so the pending rows for slack had to go. The SLVT share was 21.9% after placement
and 25.1% on the final layout. The clock script, the scan-shift and reset simulations passed. The
equivalence of the final netlist ended INCONCLUSIVE at its 1,200 s budget::

   diagnosis: 21894 registers have no partner
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

With rst_n bounded by two periods, the sign-off's slack check on the same layout passed in every
mode at every corner (54 of 54 items, worst hold +5.8 ps). Its power and IR checks, fed from the
bump list of ``flow/power_sources.py`` (24 VDD and 15 VSS bumps, 320 feed points), gave 128.2 mW
and a drop of 1.87% on VDD and 1.90% on VSS.

A split of the multiplier's first stage into four quarters of the b operand (24 x 6 products in
stage 1 and a four-term sum in stage 2, latency unchanged) passed the bench but made placement worse:

.. list-table::
   :header-rows: 1

   * - Figure
     - Halves (kept)
     - Quarters (taken back)
   * - Registers
     - 30,552
     - 31,345
   * - Placed WNS at SS
     - -42.9 ps
     - -55.4 ps
   * - Worst end
     - ``u_multiplier.ir_low``
     - ``svd2x2`` table ``square_2``, then ``u_multiplier.ii_part``

The extra 800 flops and the four-term adder cost more in placement than the shallower products
gained, so the halves stay. The stage needs a deeper pipeline or a Booth recoding, which moves the
lane's schedule and is left for the next pass.
