Runs
====

Each row is a run of the flow that decided something. Slack is from the layout tool's timer at SS
(setup) and FF (hold) unless the row says sign-off, with estimated wires up to global routing and
extracted ones after it. Hold before the clock tree is with ideal clocks. Overflow is the global
router's count of tracks over capacity, violations the detailed router's markers, and area the
standard-cell area. A record of each run, with its paths and the change that followed, is in the
file named in the first column. ``signoff.csv`` holds the main figures of the last whole sign-off,
as the sign-off command's ``--record`` option wrote them, and its record check compares each later
whole run with them.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS ps
     - TNS ns
     - Hold ps
     - Overflow
     - Violations
     - Area um2
   * - 01, ``01-first-placement.rst``
     - 8 lanes, 288,763 cells
     - detailed placement
     - -99.9
     - -273.7
     - -11.9
     -
     -
     - 41,800
   * - 02, ``02-lane-area.rst``
     - 8 lanes, 226,000 cells
     - detailed placement
     - -70.5
     - -56.6
     -
     -
     -
     -
   * - 03, ``03-four-lanes.rst``
     - 4 lanes, 157,873 cells
     - detailed placement
     - -20.95
     - -0.080
     - -11.8
     -
     -
     - 34,364
   * - 04, ``04-clock-and-routing-trials.rst``, runs 1 to 9
     - 8 lanes, 226,000 cells
     - GDS (trial placement)
     - -272 to -293
     - -965 to -1,043
     - 0
     - 3 to 1,417
     - 4
     - 48,400
   * - 05, ``05-first-routed.rst``
     - 4 lanes, 157,873 cells
     - GDS, whole sign-off
     - -107 (sign-off, rst_n only)
     - -0.107
     - 0
     - 22
     - 4
     - 35,112
   * - 06, ``06-ci-at-head.rst``
     - 4 lanes, 158,540 cells
     - GDS, routed sign-off checks
     - -42.9 placed; sign-off met after the rst_n bound
     - -6.19 placed
     - +5.8
     - 10
     - 9
     - 35,077
   * - 06, split multiplier
     - 4 lanes, 157,044 cells
     - detailed placement
     - -55.4
     - -26.6
     - -12.5
     -
     -
     -
   * - 07, ``07-frozen-layout.rst``, trials at 4 threads
     - 4 lanes, 158,540 cells
     - detailed placement
     - -33.9 with port buffers, -20.3 with hard keep-outs too
     - -0.71, -1.68
     - -0.35, -0.03
     -
     -
     -
   * - 07, lane multiplier RTL trial (not taken)
     - 4 lanes, 163,270 cells
     - detailed placement, 4 threads
     - -27.7
     - -3.09
     -
     -
     -
     -
   * - 07, SVD units RTL trial (not taken)
     - 4 lanes, 165,803 cells
     - detailed placement, 4 threads
     - -49.6
     -
     - -11.8
     -
     -
     -
   * - 07, the frozen RTL
     - 4 lanes, 158,540 cells
     - GDS
     - -18.5 placed; 0 after the ECO in the flow's timer
     - -0.40 placed
     - -0.16 placed; 0 after the ECO
     - 7
     - 0
     - 35,070
   * - 08, ``08-whole-signoff.rst``
     - 4 lanes, 158,504 cells (sign-off's count)
     - GDS, whole sign-off: SIGNOFF PASS
     - +14.0 (sign-off, SS)
     - 0
     - +5.6 (sign-off, FF)
     - 7
     - 0
     - 35,070
   * - 09, ``09-test-access.rst``
     - 4 lanes, current RTL, 30,554 scan flops
     - scan-shift and memory test simulations of the final netlist
     -
     -
     -
     -
     -
     -
   * - 10, ``10-handoff-views.rst``
     - final layout of run 07
     - hand-off views, SDC read-back in OpenROAD on the flow's SPEF
     - +5.0 (func and mbist, SS)
     - 0
     - +5.6 (FF)
     -
     -
     - 35,070
   * - 11, ``11-closure-and-grid.rst``
     - 4 lanes, 156,742 cells (synthesis, best of four seeds)
     - GDS, five layouts; sign-off power and IR per turn
     - -42.5 placed; 0 final in the flow's timer
     - -8.42 placed
     - 0 final
     - 8
     - 0
     -
   * - 12, ``12-release-1.0.rst``
     - 4 lanes, 156,706 cells (sign-off's count)
     - GDS, whole sign-off of every configuration
     - +9.4 (sign-off, SS)
     - 0
     - +5.1 (sign-off, FF)
     - 8
     - 0
     - 25,652
   * - 13, ``13-release-1.0.1.rst``
     - 4 lanes, 156,706 cells (sign-off's count), layout rebuilt from a clean checkout, figures equal to run 12's
     - GDS, whole sign-off of every configuration; hand-off views and the model check
     - +9.4 (sign-off, SS)
     - 0
     - +5.1 (sign-off, FF)
     - 8
     - 0
     - 25,652
   * - 14, ``14-cell-budget.rst``
     - 4 lanes, 156,706 cells (run 13's synthesized netlist), counted by unit and by function
     - synthesis (no new run)
     -
     -
     -
     -
     -
     - 20,570
   * - 15, ``15-first-area-round.rst``
     - 4 lanes, 130,339 cells (5646480), 128,528 (26d37ef)
     - detailed placement at release 1.0's outline
     - -12.5
     - -0.18
     - -0.1 (ideal clocks)
     -
     -
     - 17,548
   * - 16, ``16-narrow-multiplier.rst``
     - 4 lanes, 120,066 cells (ef7310f)
     - synthesis
     -
     -
     -
     -
     -
     - 16,654
   * - 17, ``17-freeze-and-outline.rst``
     - 4 lanes, 119,448 cells (869e065, RTL freeze of release 2.0)
     - GDS at release 2.0's outline (45,617 um2)
     - -2.1 placed; +7.0 final in the flow's timer
     - -0.003 placed
     - +5.1 final
     -
     - 0
     - 16,508
   * - 18, ``18-clock-skew-closure.rst``
     - 4 lanes, 119,448 cells (869e065)
     - GDS; sign-off slack and electrical
     - 0.00 placed; +6.2 final in the flow's timer
     - 0 placed
     - +5.9 final
     -
     - 0
     - 16,508
   * - 19, ``19-release-2.0.rst``
     - 4 lanes, 119,448 cells (1a46e1d, a release 2.0 candidate)
     - whole sign-off from a clean checkout (SIGNOFF OPEN: size goal, ``tool:`` row for rtl); hand-off
     - +13.2 sign-off
     -
     - +5.5 sign-off
     -
     - 0
     - 21,189 final
   * - 20, ``20-release-2.0-signoff.rst``
     - 4 lanes, 119,448 cells (0d0b87c, a release 2.0 candidate)
     - whole sign-off from a clean checkout (SIGNOFF OPEN: size goal; floorplan check's macro
       orientation listed); hand-off with per-corner SDCs
     - +13.6 sign-off
     -
     - +6.5 sign-off
     -
     - 0
     - 21,397 final
   * - 21, ``21-collar-fences.rst``
     - 4 lanes, 119,448 cells (884aa0f, release 2.0)
     - whole sign-off from a clean checkout (SIGNOFF OPEN: size goal only); the project's steps and
       every MBIST turn passing; hand-off
     - +11.0 sign-off; 0.0 placed
     -
     - +5.2 sign-off
     -
     - 0
     - 21,509 final
