05: first routed layout and the first whole sign-off
====================================================

The flow ran from synthesis to GDS at 4 lanes with the back-end stages, after the floorplan was
changed to put the macros on the M4 track grid. Before that change the router found no access point
on any of the 4,388 macro pins::

   [ERROR DRT-0073] No access point for u_solve_0.u_macro/wmask_in[31] (fakeregfile_64x64).

The whole flow took 23.5 minutes on 8 threads (synthesis 1 minute, placement 5, clock tree and its
repair about 10, global and detailed routing, ECO and finishing about 6, GDS 1).

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis
     - 157,873 cells, 30,552 registers
   * - Floorplan
     - core 287.3 x 179.6 um, 62.0% with the scan twins, 1.600 : 1
   * - Placement
     - WNS -33.1 ps, TNS -5.65 ns at SS before the tree
   * - Clock tree
     - 287.6 to 321.4 ps by gate in the flow's report
   * - Global route
     - 22 gcell edges over the adjusted capacity, all with free tracks
   * - Detailed route
     - 4 violations, M4 spacing where the stacked channel macros abut
   * - Finish
     - 35,112 um2 of cells, 68% of the core; WNS and TNS 0 in the flow's timer at SS and FF

The project's clock script on the final DEF and SPEF::

   ok    insertion SS                 300.6 ps at u_factor_1_4.u_macro/wclk (limit 380)
   ok    skew SS                      30.3 ps (limit 60)
   ok    insertion FF                 205.9 ps (limit 380)
   ok    skew FF                      26.4 ps (limit 60)

The scan chains hold 1,909 or 1,910 flops each, and the scan-shift simulation of the final netlist
flushed all 16. The SLVT share of the final layout is 25.1%, over the 25% limit, because the
repairs of the clock tree, routing and ECO stages use SLVT freely. The floorplan check finds about
2,000 cells inside the macros' pin-edge keep-outs.

Sign-off
--------

``signoff run signoff/precoder.toml -j 4`` ran on this layout. After 81 minutes, in its routing
check, the system stopped it for lack of memory, while a CI run shared the machine. It wrote no
verdict, and the checks routing, goals, faults, levels and record were not judged. The RTL of the
run is that of commit 9230d47, with ``m_axis_tuser`` still without its reset (commit b86924d came
during the run). Of the checks that ran, every one passed but these:

.. code-block:: text

   FAIL  crossings    2 of 4 items passed
         fail unlisted/func: 1 crossings with no [[crossing]] entry: rst_n (asynchronous) to
         u_reset_sync.meta (core_clk)
   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 2 ports meet logic with no buffer or pad between: m_axis_tready, mbist_start
   FAIL  slack        52 of 55 items passed
         fail setup/func/SS: -0.10732 ns, rst_n to u_reset_sync.meta$_DFF_P_/D; 1 of 63607 endpoints miss
         fail setup/mbist/SS: -0.10732 ns, the same path
   FAIL  exceptions   2 of 3 items passed
         fail paths: 2 of 11 exceptions match no path in any mode: set_max_delay at
         constraints/mbist.sdc:12, set_false_path at constraints/mbist.sdc:14

Every functional, MBIST and shift path met setup and hold at SS and FF with extracted parasitics
and 5% OCV. gatesim passed on the synthesized and final netlists from three random starts and from
all ones, and equiv, rtl, structure, placement, grid, power, ir, drc, lvs, corners, parasitics,
clocks, sdc, constrained, macros, coverage and mutants passed. The static drop was 1.65% on VDD
and 1.57% on VSS, but fed over the block's M9 pin shapes, not over the bump model of the plan,
whose source list is not yet in the configuration.

Causes and fixes
----------------

* The reset's crossing had no entry. It is now listed as a reset crossing for func and mbist.
* rst_n's input budget (45% of the period) counts from the mean clock arrival, about 300 ps after
  the tree, so a bound of one period left under 50 ps for the pin, an inverter and a hold buffer
  to the synchronizer. The bound is now two periods in func and mbist; the synchronizer takes the
  edge whenever it arrives. Not yet rerun.
* ``m_axis_tready`` and ``mbist_start`` reach logic without an input buffer. Open: the flow must
  buffer every switching input.
* The two exceptions of ``mbist.sdc`` on rst_n match no path by the check, although the same path is
  timed in mbist mode under the same bound. The cause is not known, and it stays open.
* The run needs the machine to itself. At about 158,000 cells it took up to about 30 GB with four
  jobs before the routing check, which the machine's notes put beyond the size that fits a whole run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 05
   * - Cells
     - 157,873
     - 157,873
   * - WNS at SS
     - -20.95 ps placed
     - -107 ps in sign-off, one rst_n path; 0 on every other path
   * - Clock insertion and skew at SS
     - no tree
     - 300.6 ps, 30.3 ps
   * - Router violations
     - not routed
     - 4
