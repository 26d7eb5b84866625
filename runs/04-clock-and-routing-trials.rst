Back end: clock tree, routing, ECO and finishing
================================================

These runs took the placed block through the clock tree, global and detailed routing, the ECO
stage and the finishing stage, on three or four threads, since the placement runs held eight
throughout. The first run started from ``build/precoder`` as it stood. The others started from a
placement in a scratch folder, rebuilt with the flow's own scripts and netlist and one change to
the floorplan (macros placed with ``place_macro``), because the first could not be routed. Slack
comes from the layout tool's timer at SS (setup) and FF (hold), on estimated parasitics up to global
routing and on the kit's extraction after it. The clock figures of the later runs come from the
project's clock script on the extracted SPEF. None of it is a sign-off result. The macros have a
typical view only, so every figure that passes through them is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS ps
     - TNS ns
     - Hold WNS ps
     - Overflow tracks
     - Router violations
     - Cell area um2
   * - 1, flow placement, first tree
     - global route, then detailed route stopped
     - -101
     - -375
     - 0
     - 1,417
     - no access to 4,388 macro pins
     - 56,648
   * - 2, scratch placement, first tree
     - finish
     - -244 (extracted)
     - -893
     - 0
     - 706
     - 4
     - 48,428
   * - 3, trunk alone, larger leaves, fences kept
     - detailed route
     - -247 (global route)
     - -936
     - 0
     - 708
     - 4
     - 48,246
   * - 4, gate copies and gates at their macros, new adjustments
     - finish, GDS
     - -284 (extracted)
     - -1,019
     - 0
     - 71
     - 4
     - 48,370
   * - 5, as run 4 with 0.3 on M2
     - finish
     - -285 (extracted)
     - -1,043
     - 0
     - 12
     - 4
     - 48,445
   * - 6, as run 4 with double spacing on the builder's upper levels
     - finish
     - -272 (extracted)
     - -1,027
     - 0
     - 71
     - 4
     - 48,400
   * - 7, as run 5 without the trunk's buffer at the middle
     - finish
     - -275 (extracted)
     - -965
     - 0
     - 6
     - 4
     - 48,406
   * - 8, runs 6 and 7 together
     - finish, GDS
     - -272 (extracted)
     - -970
     - 0
     - 7
     - 4
     - 48,413
   * - 9, the scripts of run 7 through make, with the flow's clock settings
     - finish, GDS, power sources
     - -293 (extracted)
     - -1,039
     - 0
     - 3
     - 4
     - 48,531

The netlist changed between run 1 and the others (283,385 cells and a 364 x 228 um die, then a
smaller one on a 339 x 213 um die). The setup misses come from the netlist, whose worst paths run
inside the lanes (``magnitude_bits``, ``diagonal_store``) and were about as far off after
placement. Run times on the 283,000-cell netlist: tree and repair 2 min 46 s at 4.1 GB, global route with
repair 1 min 3 s at 4.4 GB. On the later netlist, on three or four threads: tree and repair 150 to
222 s at 3.5 GB, global route 62 to 118 s at 4.4 GB, detailed route 79 to 159 s at 5.4 GB, ECO 56
to 104 s at 5.7 GB, finishing 27 to 47 s at 3.7 GB, and the stream about a minute. Run 9 took
8 minutes through make for all five stages and the stream.

Macro pins off their tracks
---------------------------

The first detailed route stopped at once::

   [ERROR DRT-0073] No access point for u_solve_0.u_macro/wmask_in[31] (fakeregfile_64x64).
   4388 pins have none ... 4388 pins of blocks lie on no track of their layer

The macro pins sit on M4 at 12 nm above a multiple of 48 nm from the macro's lower edge, and the
M4 tracks start at 12 nm, so a macro is on track only when its lower edge is on the 48 nm grid
(mirrored in y, when its upper edge is). The floorplan puts the macros on row boundaries
(multiples of 270 nm above the core margin), which are on that grid only every 2.16 um. With the
macros placed through ``place_macro``, which moves them onto the tracks, the same netlist routed
in 79 s.

The four violations left in every later run are M4 spacing at the abutting edges of the stacked
channel macros, between a net of one macro (``u_channel_0_2._012_``) and the obstruction of the
next (``u_channel_0_3.u_macro``). The stacks abut with pins close to the edge between them, so they need a
gap of a few M4 pitches.

Clock insertion delay
---------------------

The limit is 380 ps at SS, late arrival with the 5% derate, over every register and macro pin.

.. list-table::
   :header-rows: 1

   * - Tree
     - SS late, estimated
     - After routing
   * - Builder from the pin, no trunk (reference)
     - 304 to 367
     - not routed
   * - Trunk with ``BUFx24`` every 100 um
     - 387 to 432
     - not routed
   * - Trunk with ``BUFx12f``, hand-built taps (run 2)
     - 340 to 390
     - 333 to 441 (early min, late max)
   * - Hand-built taps, gates fed from the taps, delay padding
     - target 446
     - stopped
   * - Trunk alone, leaf clusters of 48 at 40 ps (run 3)
     - 348 to 399
     - 351 to 399
   * - Run 3 with lane gate copies and gates at their macros (run 4)
     - 350 to 389
     - 349 to 388
   * - Run 4 with double spacing on the builder's upper levels (run 6)
     - 350 to 389
     - 336 to 378
   * - Run 5 with two trunk buffers, the last at 137 um (run 7)
     - 318 to 361
     - 297 to 344

The trunk buffers matter most per stage. A test chain of 300 um at SS gave these delays:

.. list-table::
   :header-rows: 1

   * - Cell
     - 100 um apart
     - 150 um apart
   * - ``BUFx24_ASAP7_75t_SL``
     - 108 ps
     - 74 ps (80 ps edge)
   * - ``BUFx16f_ASAP7_75t_SL``
     - 71 ps
     - 47 ps (53 ps edge)
   * - ``BUFx12f_ASAP7_75t_SL``
     - 54 ps
     - 34 ps (39 ps edge)

Hand-built taps did not help: the tree builder rebuilt a tree on each tap net and padded the
levels to balance them, so the deepest path grew to 14 levels. Feeding the gates straight from the
taps with the builder on the leaf nets alone was worse still, since the lane trees of 5,000
registers were 5 to 6 levels deep, and 636 padding buffers brought the rest up to 446 ps.

Two causes were found and mended. The fenced units keep clock buffers out, so a leaf of the 2 x 2
SVD stood 45 um from its 48 registers with a 190 ps edge, which made those registers the latest
sinks. New buffers now join the group of their loads. The wrapper gates stood up to 40 um from
their macro pins and needed a buffer each, so the macros were the latest sinks. They now stand at
their pins.

The project's clock script, on the routed design and its extracted SPEF, gave 387.6 ps at SS for
run 4, 7.6 ps over the limit, with the latest sinks among the free-running registers of the
spine. Two more changes closed it. Double spacing on the builder's upper levels (run 6) gave
378.0 ps. Leaving out the trunk's last buffer, so that the second buffer drives the wire along the
spine to the builder's root (run 7), took a whole stage off every sink and gave 344.0 ps. With both
(run 8) it gave 346.6 ps and 53.5 ps of skew at FF, so the spacing rule was dropped again, and the
scripts as they stand are those of run 7.

.. list-table:: Run 7, late arrivals with the derate, by the project's clock script
   :header-rows: 1

   * - Sinks
     - Count
     - SS ps
     - FF ps
   * - Free-running registers
     - 10,682
     - 297.2 to 330.1
     - 202.6 to 229.6
   * - Lane gates, 32 copies
     - 31,929
     - 305.0 to 338.8
     - 203.4 to 239.2
   * - Wrapper gates, one macro pin each
     - 60
     - 314.8 to 338.6
     - 207.9 to 230.4
   * - MBIST group gates
     - 146
     - 299.0 to 344.0
     - 205.8 to 252.3
   * - All, insertion and skew
     - 42,817
     - 344.0, skew 46.8
     - 252.3, skew 49.8

The latest sink at both corners is ``u_mbist.u_beam_group.drain_count[2]``, behind the beam
controller's gate, whose 41 registers sit at the south-east corner. The skew at FF leaves 10 ps to
the limit. The builder places the root of the leaf trees at (136.6, 95.8) um, 33 um short of the
middle of the spine (169.7, 106.5), at the centre of its first branches.

Run 9 went through the make rules of ``flow/backend.mk`` with the clock settings that the flow
holds now (a ``BUFx16f`` LVT at the root, ``BUFx4`` to ``BUFx12f`` in LVT for the tree and clock
nets from M4 up). The tree then came to 376 to 448 ps at SS before routing, with 72 ps of skew,
against 318 to 361 ps and 43 ps for run 7 with ``BUFx12f`` and ``BUFx16f`` in SLVT and clock nets
from M5 up.

The die is 339 x 213 um against the 230 x 144 um of the plan, because the netlist has about twice
the planned cell area, and the farthest sink is 550 um of wire from the clock pin against about 375
in the plan. A stage costs 35 to 50 ps at SS with extracted wires, which is why one stage more or
less decided the limit.

Global route overflow
---------------------

With 0.5 on M2, 0.3 on M3 and 0.2 above, the overflow was 837 tracks, all on M2, M4 and M6, with
M5 at 23% and M7 at 32% of their capacity. Taking the adjustment off M4 and M6 left only M2, next to
a factor macro beside the spine (113, 122 um)::

   [INFO GRT-9010] 71 gcell edges exceed the adjusted capacity by 71 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (112.9, 117.4) (115.1, 119.7) um: 121% of what detailed routing can fill

M2 at 0.4 left 33 tracks and at 0.3 left 14, all in the same gcells, which lie on the pin edge of
the factor macro ``u_factor_0_1`` (109.6 to 115.7 um, back to back with ``u_factor_1_0``). Its pins
take the M2 and M4 capacity there, so the remainder does not depend on the adjustment of one layer.
The detailed router closed it every time.

Not run or not checked
----------------------

* No sign-off run was made, not even ``--early`` or ``--only slack``, and the DEF and GDS were not
  checked for DRC or LVS. The GDS of runs 4, 7 and 8 was streamed (445 to 455 cells, with the four macro
  kinds as empty black boxes).
* The project's clock script ran on runs 4, 6, 7 and 8. The other clock figures are the layout
  tool's.
* The lane gate copies were not put through the equivalence check.
* Hold was met at FF in the tool's own timer in every run, but the margins for the macros rest on
  their typical-only view.
* Runs 2 to 8 were on a scratch placement. The flow's own placement cannot be routed until the
  floorplan places the macros on their tracks.
