18: closure of release 2.0's layout, clock skew and port budgets
================================================================

The first layout at release 2.0's outline (run 17) missed the clock skew at SS by 1.1 ps. This run
closed it at its cause, and then closed a port path that the new tree left short. The netlist is
the frozen one of 869e065 throughout (synthesis gave the same file, byte for byte, after the
constraint change below), and every layout ran with the committed flow at 8 threads.

Macro clock gates
-----------------

The latest sinks were the write-clock pins of the factor and solve register files (321.9 ps at SS
at ``u_factor_1_6.u_macro/wclk``), and the earliest were lane registers behind
``lanes[0].u_gate`` (260.8 ps). The late path, read in the flow's timer on the final parasitics:

.. code-block:: text

   clkbuf_leaf_16_clock_trunk_1_net/Y (BUFx12f, 11 loads, 46 fF)   60.98   251.00
   u_factor_1_6.u_write_clock_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)   43.51   ...
   clkbuf_0_u_factor_1_6__056_/Y (BUFx12f_ASAP7_75t_SL, 25.7 fF)   25.92   ...
   u_factor_1_6.u_macro/wclk (fakeregfile_32x46)                   3.45

Each wrapper gate drives one macro clock pin of 25 fF, which a one-drive gate can't drive within
the clock slew, so the tree builder put a buffer behind it: two stages where the registers have one.
The clock script now swaps each such gate, as it moves it next to its pin, for the five-drive gate
of the same flavor (commit fd2d281). On its own, that took the skew at SS to 36.6 ps placed and
54.9 ps routed, with the macros at 287.6 to 318.1 ps.

Port budgets
------------

That layout's flow timer read -8.95 ps of setup at the finishing stage, from ``m_axis_tready`` to
``u_packer.outstanding[2]``, where the ECO stage's last routed round had read +0.5 ps on the same
cells. The stream ports' budgets count from the register nearest the mean clock arrival, which the
sign-off's SDC helper picks when the constraints are read. The ECO stage read them before the
parasitics and picked ``lanes[3].u_lane.previous_sum_re[36]`` (300.5 ps late at SS); the finishing
stage picked ``u_beam_0_0.u_collar.rdata[55]`` (308.3 ps). A fresh session on the ECO stage's
database with exact extraction read -7.3 ps, as the finishing stage did, so the pick and not the
extraction made the difference. The same path carries three hold cells, although its own hold slack at FF
is 41 ps; which endpoints asked for them was not traced.

Two changes followed. The layout stages time the stream ports' setup budgets with 15 ps in hand
(``port_margin`` in the constraints, set by the flow's settings and read by no sign-off mode;
commit 48c8ca2), and the ECO and finishing stages read the constraints after the parasitics, as
the routed timing and sign-off do (commit 4bd7066).

Result at 4bd7066
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17 (869e065)
     - 4bd7066
   * - Placed WNS at SS (layout stages' constraints)
     - -2.09 ps
     - 0.00 ps
   * - Routed setup SS, flow's timer, func and mbist
     - +6.97 ps
     - +6.17 ps (``u_reduce.total[3][15]``)
   * - Routed hold FF, flow's timer, all modes
     - +5.14 ps
     - +5.86 ps
   * - Clock insertion SS, FF
     - 321.9 ps, 228.4 ps
     - 326.6 ps, 217.8 ps
   * - Clock skew SS, FF (limit 60)
     - **61.1 ps**, 52.4 ps
     - 48.9 ps, 31.6 ps
   * - Macro clock pins at SS
     - 290.0 to 321.9 ps
     - 288.9 to 317.4 ps
   * - SLVT share, final
     - 22.5%
     - 23.2% of 154,510 cells
   * - Router markers
     - 0
     - 0

The floorplan check passed 18 of 18, the scan check 7 of 7, the SLVT check, the router-marker and
the routed-slack checks passed in all three modes, and the bump feed points came out unchanged. A
run of the sign-off command with ``--only slack,electrical,clocks`` on this layout passed slack (54
of 54) and electrical (19 of 19); its clocks check was stopped unfinished after 20 minutes so that
the whole sign-off could start, and is judged there. The layout picture of this run is the
README's (``doc/layout.png``).

Seen and not explained: the flow's routed timing reports one register data pin without a hold
check in func and mbist, ``u_reset_sync.meta`` behind ``rst_n``, whose setup is bounded by its
``set_max_delay``. The routed-slack check allows a few such pins, and it passes; it was not compared
with the first layout, whose report was overwritten.
