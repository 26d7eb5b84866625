11: the layout of the MBIST change, its timing and its supply grid
================================================================

The MBIST change (factor sub-turns) changed two RTL files outside the lanes, but synthesis built
the lanes anew. Its estimate of the clock's miss went from 301 ps (158,540 cells, the frozen
netlist) to 352 ps (155,814 cells), and the layout of the committed flow ended at -30.4 ps at SS
after the ECO stage, with 2 router markers. The worst paths ran from the lanes' rounding shift
count (``round_count``) to the beam write data, from the reset synchronizer to the sequencer, and
within ``lane_reduce``, each with its capture clock 40 to 55 ps earlier than its launch clock. The
IR runs of the new sign-off configurations then showed the drop at the macros' own connections to
the grid. Every layout below was built by the committed flow at 8 threads.

Timing
------

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Placed WNS ps
     - Final WNS ps (flow)
     - Router markers
   * - a
     - none (netlist of seed 0)
     - -50.9
     - -30.4
     - 2
   * - b
     - repair's price of area raised, SLVT barred after placement
     - -63.4
     - stopped at the clock tree (-74 ps)
     -
   * - c
     - synthesis keeps the best of four seeds (328 ps by its estimate); routed repair ends the ECO
     - -42.4
     - -2.9
     - 0
   * - d
     - M5 straps 1.8 um apart over every macro
     - -50.8
     - 0.0
     - 0
   * - e
     - M7 straps 10.8 um apart, M8 and M9 straps 5.4 um apart
     - -42.5
     - 0.0
     - 0

Barring SLVT from the repairs after placement (b) left the clock-tree repair at -74 ps, against
-45 ps with SLVT free, and the run was stopped. A routed repair on the layout of a, in rounds on
extracted parasitics, reached -28.8 ps with SLVT barred and -27.0 ps with it free. The remaining
worst path was logic and clock skew together, so the netlist had to change. Synthesis's result
hangs on the order in which it meets the gates, by some 2% of the period, and any change of the
text draws anew. Building from four seeds and keeping the best by its own estimate gave 156,742
cells at 328 ps, and with the routed repair the layout closed. The placed WNS of -42.5 ps misses
the review's -35 ps (DR-09). Placement moves by some 10 ps with any change of the grid, and the
ECO stage and the routed repair close the rest.

.. code-block:: text

   [INFO RCX-0911] Round 1 kept: setup slack 1.012, total 0.000, hold slack 5.401, pins at or over limits 0.
   SLVT cells 55626 of 192221, 9493 moved to LVT

IR drop
-------

The drop maps are in ``ir/NET.voltage.csv`` of each sign-off run. On layout c the first factor
sub-turn read 5.12% on VDD at ``u_factor_0_2``, more than the 4.52% of all 16 register files at
once in run 08, though only four were active. The register file's own node sat at 35.8 mV of drop
against 15 mV at the cells around it, so the drop came from its connection to the grid, not from
the current of the strip. The core's M5 straps, 5.4 um apart, crossed the 6.08 um register file
once a rail. With M5 straps 1.8 um apart over every macro (d) the sub-turn read 3.93%, and the
register file's node 27.5 mV against 12.6 mV at the cells within 8 um. The largest currents of
that run ran through the M6 to M7 vias beside the register files, 2 mA each, towards M7 straps
21.6 um apart, and through the M8 and M9 straps from the bumps. The channel turn read 5.23% on
VSS at ``u_channel_0_2`` on the west edge, whose nearest VSS bumps lie 35 to 45 um away (the VSS
lattice starts a half pitch further in than the VDD one). Layout e doubles the M7 straps and the
M8 and M9 straps.

.. list-table::
   :header-rows: 1

   * - Run, layout
     - Function VDD / VSS
     - Channel VDD / VSS
     - Factor sub-turn 0 VDD / VSS
     - Beam VDD / VSS
   * - c
     - passed / 3.27%
     -
     - 5.12% / 4.80%
     -
   * - d
     - passed / 3.17%
     - 3.46% / 5.23%
     - 3.93% / 3.94%
     -
   * - e
     - 1.18% / 1.45% (199.6 mW)
     - 1.34% / 2.50% (89.1 mW)
     - 1.97% / 1.88% (73.8 mW)
     - in run 12

Each figure is the sign-off's ir check (``signoff run ... --only power,ir``) with the requirements'
macro figures added. On layout e the worst VDD node in function is a clock buffer
(``clkbuf_leaf_15__6309_``, 8.3 mV) and the worst VSS node the channel macro ``u_channel_0_0``
(10.2 mV). In the first factor sub-turn the worst node is ``u_factor_0_7`` (13.8 mV) and in the
channel turn ``u_channel_0_0`` on VSS (17.5 mV). The first run of layout e failed its ir check
because the committed bump feed points were those of the older M9 straps (``power.sources: ['M9',
18.28, 7.99] lies on no wire of VDD``); they were regenerated from the final DEF, as the sign-off's
rebuilt check asks.
