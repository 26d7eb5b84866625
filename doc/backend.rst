Clock tree, routing and finishing
=================================

The layout stages after detailed placement build the clock tree, route the block, repair what
routing leaves and write the final database, DEF, netlist and GDS. Each stage is one script in
``flow/`` that reads the database of the stage before it and writes its own, and the make rules in
``flow/backend.mk`` run them in order.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Reads
     - Writes
   * - Clock tree and repair
     - ``flow/clock_tree.tcl``
     - ``5_detail_place.odb``
     - ``6_clock_tree.odb``
   * - Global route
     - ``flow/global_route.tcl``
     - ``6_clock_tree.odb``
     - ``7_global_route.odb``
   * - Detailed route
     - ``flow/detail_route.tcl``
     - ``7_global_route.odb``
     - ``8_detail_route.odb``, ``routed.def``, ``routed.spef``
   * - ECO
     - ``flow/eco.tcl``
     - ``8_detail_route.odb``, ``routed.spef``
     - ``9_eco.odb``
   * - Finish
     - ``flow/finish.tcl``
     - ``9_eco.odb``
     - ``10_finish.odb``, ``final.def``, ``final.v``, ``final.spef``
   * - Stream
     - ``flow/gds.py``
     - ``final.def``
     - ``final.gds``

Clock tree
----------

``core_clk`` enters on M5 at the south-west corner. A trunk of ``BUFx12f_ASAP7_75t_SL`` buffers
runs north along the channel between the two channel-bank stacks and then east along the spine,
about 275 um in all. The buffers stand at most 150 um apart, the first one at the pin, and the last
one drives the wire along the spine to the root of the leaf trees, which the tree builder places
near the middle of the spine. At SS a ``BUFx12f`` stage over 150 um takes about 17 ps with a 40 ps
edge, while a ``BUFx24`` takes twice as long, because its own delay is larger than the time it
saves on the wire. A buffer of the trunk's own at the middle of the spine added a stage, 18 ps at
every sink, and was left out. The trunk nets route on M5 to M7, which is the range given to every
clock net that reaches no register, and they carry a non-default rule of double spacing. A double
width is not used, because the kit has no via as wide as such a wire and the router writes it back
at the least width.

The leaf trees are built from the end of the trunk by the tree builder with ``BUFx12f`` and
``BUFx16f`` in SLVT. Its first levels below the trunk end serve as the region taps. The builder
balances the branches behind the clock gates against the free-running registers, with leaf
clusters of up to 48 sinks and a 40 ps edge at SS, and a skew bound of 40 ps.

.. list-table::
   :header-rows: 1

   * - Gate
     - Count
     - Sinks
     - Placement
   * - Lane gate (``lanes[l].u_gate``)
     - 8, each in 4 copies
     - about 4,000 registers a lane
     - each copy at the centre of a quarter of its lane's registers
   * - Wrapper gate (``u_*.u_clock_gate``, ``u_read_clock_gate``, ``u_write_clock_gate``)
     - 60
     - one macro clock pin
     - beside the pin, on the macro's pin edge
   * - MBIST group gate (``u_mbist.u_*_clock_gate``)
     - 4
     - the controller of one memory kind
     - as placed

Every macro clock pin hangs behind its own wrapper gate, and the gates are sinks of the register
tree, so the macros are balanced with the registers and no separate macro tree forms. A wrapper
gate is moved next to its pin before the tree is built. Where placement left it, up to 40 um away,
it needed a buffer of its own, and the macros were the latest sinks. Next to its pin, a one-drive
gate still could not drive the pin's 25 fF, and the buffer that the tree builder put behind it
made the factor and solve macros the latest sinks at release 2.0's outline (61.1 ps of skew at
SS, run 17). Each wrapper gate that drives a macro pin is therefore the five-drive gate of its
flavor, which drives the pin alone (48.9 ps, run 18). A lane gate is copied,
with the same enable and test inputs, so that each copy clocks one quarter of the lane's registers,
split by position. The copies are logically the same gate, and each tree then spans a quarter of
the area.

The fenced units (the spine, the 2 x 2 SVD and the MBIST controllers) hold registers that clock and
repair buffers must reach. The legalizer keeps every cell outside a fence that is not a member of
it, so a new buffer joins the group of the cells that its output drives, and a leaf moves to the
centre of its loads before legalization. Without this, a leaf of the 2 x 2 SVD stood 45 um from its
registers with a 190 ps edge.

The limits are an insertion delay of at most 380 ps and a skew of at most 60 ps at SS, late arrivals
without the on-chip variation derate, over every register and macro clock pin. The clock stage
writes the latency of every sink by gate to ``reports/clock_latency.txt``, and
``scripts/check_clock.py`` measures the routed design from its SPEF at SS and FF.

The insertion delay follows from the die. On the die of 269.460 x 169.290 um the tree has at most
9 buffer stages between the pin and a sink, besides the sink's clock gate. Run 21's layout gave
322.4 ps at SS and 208.3 ps at FF, with skews of 57.0 and 34.1 ps, and the latest sink at both
corners behind the operand gate of lane 2. A change to the floorplan or the trunk is to be checked
against the limits after routing.

After the tree is built the stage sets ``clock_tree_built`` and reads the constraints again, so
that the port budgets count from the mean clock arrival, and it repairs setup and hold with both
corners loaded. The macro inputs need 50 ps of hold from a view that is typical only, so their
clock pins take a hold uncertainty of 25 ps during the layout's repairs, 15 ps above the clock's
own. The sign-off constraints are not changed by this.

The register that the port budgets count from is picked anew each time the constraints are read,
and two picks on one layout stood 8 ps apart in late arrival at SS, which left port paths that the
ECO stage had closed short at the finishing stage (run 18). The layout stages therefore time the
stream ports' setup budgets with 15 ps in hand (``port_margin_ps`` in the flow's settings), and the
ECO and finishing stages read the constraints after the parasitics, as the routed timing and
sign-off do. No sign-off mode reads the margin.

Routing
-------

Signals route on M2 to M7, and M8 and M9 carry only the supply grid. The global router holds back
part of each layer's capacity for the detailed router.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Adjustment
   * - M2
     - horizontal
     - 0.30
   * - M3
     - vertical
     - 0.30
   * - M4
     - horizontal
     - 0.00
   * - M5
     - vertical
     - 0.20
   * - M6
     - horizontal
     - 0.00
   * - M7
     - vertical
     - 0.20

With 0.2 on M4 to M7 the first global route left 837 tracks of overflow, all on the horizontal
layers, at the mouth of the west channel where the input stream and the channel reads turn east,
and at the middle of the spine where the reduction tree meets both lane rows. The vertical layers
M5 and M7 were under a third used. M2 and M3 keep a margin for pin access, and M4 and M6 give
up theirs, which leaves no overflow. After global routing the stage repairs setup and hold on the
routed estimates inside an incremental route, so that the routes follow every change.

The kit's technology LEF has no antenna rules and the library has no diode, so the routed design is
only checked (``reports/antenna.txt``). Detailed routing runs with a fixed thread count
(``ROUTE_THREADS``, 8 by default), since its result depends on it.

The macro pins lie on M4 at their pin edge, at 12 nm above a multiple of 48 nm from the macro's
lower edge, and they are only reachable when that puts them on an M4 track. Macros placed at a row
boundary alone miss the tracks, and the router then finds no access point on any macro pin.

ECO
---

The ECO stage repairs what is left on the routed database without routing the block again. It
reads the extracted parasitics of the detailed route, records every cell with its master, place
and orientation and every net with its pins, and opens an incremental global route. Design rule
repair and setup and hold repair then run with the same margins as before routing. Cells that kept
their master are locked during legalization, so only new and resized cells move. Every net whose
cells or pins changed loses its wires, the incremental global route is closed, and the detailed
router routes those nets again. A database that needs no change keeps its routing. A last routed
repair then runs in rounds on extracted parasitics, each round routed and extracted again and
undone if it gains too little, with SLVT free again under its budget, since the repairs before it
stop on estimated wires. On the netlist of the MBIST change it took the final slack at SS from
-30.4 ps to -2.9 ps by the flow's timer, and to 0.0 ps on the layout with the denser supply grid.
The stage writes ``reports/eco.txt`` with the number of nets routed again and the slack after the
repair.

Finishing and stream
--------------------

The finish stage fills the rows with plain filler cells of all three threshold flavors, each next to
its own cells, connects the supply pins, and writes the database, ``final.def`` and the netlist
``final.v`` (without the fillers) before it extracts the parasitics with the kit's rules, because
extraction drops the router's patches. The extracted ``final.spef`` serves both corners, since the
kit has one set of rules, and the final timing reports are read from it.

``flow/gds.py`` streams ``final.def`` with KLayout. It reads the DEF with the technology's layer map
and the LEF files, replaces the LEF view of every cell with the kit's cell layouts, and writes only
the top cell's tree. The ``fakeram`` and ``fakeregfile`` macros have no layout in the kit and stay
empty cells, black boxes that the checks compare at their pins. Any other cell without a layout
stops the stream.

Power sources
-------------

The supply is fed from the chip's bumps. Each rail has its own square grid of bumps 50 um apart,
and the grid of VSS sits 25 um off that of VDD in both directions. A bump is modelled as a 16 um
square pad on the M9 straps, so it feeds every point of its rail's straps under the pad, one point
every 4 um along each strap, and never the whole strap. ``flow/power_sources.py`` reads the straps
from a DEF and prints the ``[power]`` sources of the sign-off configuration.

.. code-block:: text

   python3 flow/power_sources.py build/precoder/final.def

On the die of 289.872 x 181.980 um this gives 24 VDD bumps and 15 VSS bumps, whose lattice starts
25 um further in from each edge, so the VSS bumps stand farther from the west and east macro
columns. With M9 straps 5.4 um apart each pad covers three straps of its rail.
