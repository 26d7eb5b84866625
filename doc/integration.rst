Integration
===========

The precoder is one flat hard block with one clock (``core_clk``), one reset (``rst_n``) and one
supply pair (VDD and VSS). The radio-unit chip takes four instances of it. Each instance takes
channel matrices from the channel estimator on its west edge, returns beams to the beam-application
block on its east edge, and is tested by the chip's test controller through its south edge, where
the clock also enters at the south-west corner. What is seen at the ports is specified in the
interface specification (Interface), and the scan and memory test access in Test access.

The figures of this manual are those of release 2.0 (run 21, commit 884aa0f), whose whole sign-off
ran from a clean checkout, unless a table names another run. Where release 2.0 changed a figure,
release 1.0.1's (run 13, commit 814481e, equal to release 1.0's of run 12) is given beside it. The
views of release 2.0 replace those of release 1.0.1, and those of release 1.0, whose timing models
were wrong, must not be used (Hand-off views).

Release 2.0 has the same function, ports, modes and constraints as release 1.0.1, at 119,448
synthesized cells instead of 156,706. For the chip team it changes the following.

* The die shrinks to 269.460 x 169.290 um (45,617 um2 against 52,751). The pins keep their edges
  and their windows relative to the die's mid-height and its south-west corner.
* The supply bumps keep their 50 um pitch and their count (24 VDD and 15 VSS), at new places.
* The clock insertion delay is 322.4 ps at SS and 208.3 ps at FF, against 313.3 and 205.9 ps.
* The functional power is lower, and the IR drop figures are those of the new grid (Supply).
* A matrix takes 9,270 cycles at 4 lanes (was 8,790), against the limit of 9,400.

Outline
-------

The outline was fixed at RTL freeze (plan, Floorplan) and does not change between layouts. The die
adds a margin of 1.08 um (four rows) to the core on each side, which holds the pins.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width um
     - Height um
     - Area um2
   * - Die
     - 269.460
     - 169.290
     - 45,617
   * - Core
     - 267.300
     - 167.130
     - 44,674

Release 1.0.1's die was 289.872 x 181.980 um (52,751 um2).

Signals are routed on M1 to M7 inside the block, and M8 and M9 carry its supply grid. The LEF
abstract gives the obstructions that the chip's wires must keep clear of over the block.

Pin map
-------

The pins stand in three groups, one for each neighbour, and none on the north edge. The floorplan
fixes each group's window, and the pin placer orders the pins inside it, so positions inside a
window move by a few um from one layout to the next. Exact positions are those of the LEF abstract
(``precoder.lef``) of the same delivery.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Window (floorplan)
     - Span in run 21
   * - West
     - ``s_axis_tdata[63:0]``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser[7:0]``,
       ``s_axis_tready``, ``frame_error``
     - M4
     - y = 79.645 to 89.645 um, at the die's mid-height
     - y = 81.036 to 89.580 um
   * - East
     - ``m_axis_tdata[63:0]``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser[7:0]``,
       ``m_axis_tready``
     - M4
     - y = 79.645 to 89.645 um, at the die's mid-height
     - y = 79.692 to 86.796 um
   * - South, clock
     - ``core_clk``
     - M5
     - x = 1.596 um, fixed
     - x = 1.596 um
   * - South, test and reset
     - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``,
       ``mbist_mode``, ``mbist_start``, ``mbist_done``, ``mbist_fail[35:0]``
     - M5
     - from x = 3.08 um east, below the west band
     - x = 3.084 to 49.452 um
   * - Top
     - VDD, VSS
     - M9
     - the M9 straps over the whole die
     -

In release 1.0.1 the stream windows were y = 86.0 to 96.0 um, on its taller die.

Clock
-----

``core_clk`` enters at the south-west corner, 0.5 um east of the core's edge. Inside the block a
trunk on M5 to M7 with a non-default rule carries it to the middle of the spine, and leaf trees
hang from it in each region. The macro clock pins are on the same tree as the registers. The
block's constraints take no source latency at the pin, 21 ps of setup and 10 ps of hold
uncertainty, and 5% on-chip variation on cells and wires.

The chip's clock tree must balance the block's pin against the neighbours' sinks with the
insertion delay below. The figures are the latest arrival over every register and macro clock pin
of the routed block, without the on-chip variation derate, measured from the extracted
parasitics by the project's clock script. The limits are requirements of the block.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay
     - Skew inside the block
     - Limit
     - Run
   * - SS
     - 322.4 ps
     - 57.0 ps
     - 380 ps insertion, 60 ps skew
     - 21
   * - FF
     - 208.3 ps
     - 34.1 ps
     -
     - 21

Release 1.0.1 had 313.3 ps and 46.2 ps at SS, 205.9 ps and 29.0 ps at FF (run 12).

Port budgets
------------

Every port except ``rst_n`` is synchronous to ``core_clk`` and registered next to its pin. Each
budget is the share of the clock period that the chip may use outside the block, counted from the
block's mean clock arrival. The chip's path to an input pin may take up to the input share, and
the path from an output pin to the chip's register up to the output share. The least delay outside
is 0 on every port. Each input is timed as driven by the kit's ``BUFx4_ASAP7_75t_L``, and each
output with a load of 5 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Share
     - At 1.45 GHz
     - At 200 MHz (scan shift)
   * - Channel input (west)
     - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser``
     - 45% input
     - 310.4 ps
     - 2,250 ps
   * - Channel flow control (west)
     - ``s_axis_tready``, ``frame_error``
     - 40% output
     - 275.9 ps
     - 2,000 ps
   * - Beam output (east)
     - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``
     - 40% output
     - 275.9 ps
     - 2,000 ps
   * - Beam flow control (east)
     - ``m_axis_tready``
     - 45% input
     - 310.4 ps
     - 2,250 ps
   * - Test controls (south)
     - ``scan_en``, ``test_mode``, ``scan_in``, ``mbist_mode``, ``mbist_start``
     - 50% input
     - 344.8 ps
     - 2,500 ps
   * - Test results (south)
     - ``scan_out``, ``mbist_done``, ``mbist_fail``
     - 40% output
     - 275.9 ps
     - 2,000 ps
   * - Reset (south)
     - ``rst_n``
     - 45% input, bounded at two periods
     - 310.4 ps, 1,379.4 ps bound
     - 2,250 ps

``rst_n`` is asynchronous in the functional and memory test modes. There it reaches only the first
stage of the reset synchronizer, its bound is two periods from the pin, and no hold is checked on
it. In scan shift and capture (``test_mode`` high) it acts at the next edge and is timed like the
other test inputs. The constraints of each mode are in the hand-off views, and the sign-off's check
of the port delays passed in runs 20 and 21.

Reset
-----

``rst_n`` is active low and is synchronized inside the block for both its assertion and its
release. ``core_clk`` must run while it is low, for at least 8 cycles. Each row gives the rising
edges of ``core_clk``, counted from the change of ``rst_n``, at which a signal is sampled at the
value given.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - ``s_axis_tready`` and ``m_axis_tvalid`` low
     - From the fifth rising edge at which ``rst_n`` is low
   * - ``frame_error``, ``mbist_done`` and ``mbist_fail`` low
     - From the sixth rising edge at which ``rst_n`` is low
   * - Reset released inside the block
     - From the fifth rising edge after ``rst_n`` rises
   * - ``s_axis_tready``
     - Low up to the fifth rising edge after ``rst_n`` rises, high from the sixth
   * - First input beat
     - Can transfer from the sixth rising edge after ``rst_n`` rises, and is taken as the first
       beat of a packet

A reset empties every bank, drops any matrix in flight (an output packet ends without
``m_axis_tlast``, and the beam-application block must discard it), and clears the configuration
in force. The first packet after reset must therefore be a configuration packet, since a channel
packet without a configuration in force is dropped and ``frame_error`` pulses for it. The block's
outputs are known from the sixth rising edge of a reset on, whatever state the block powered up in.

Test control
------------

The test controller drives the south pins by these rules, which the block's constraints rest on.

* ``mbist_mode`` changes only while ``rst_n`` is low, and the block is reset with ``mbist_mode`` low
  after a memory test before any traffic.
* ``scan_en``, ``test_mode`` and ``mbist_mode`` each hold for at least seven clocks after a change
  (4.83 ns at 1.45 GHz). One period of the 200 MHz shift clock is enough.
* ``test_mode`` is low in the functional and memory test modes, where the reset synchronizer is
  needed.
* In the functional mode all three are low, and ``mbist_start`` has no effect.

The pin states of each mode, the steps of a memory test session, the 16 scan chains with every
cell in shift order and the map from each ``mbist_fail`` bit to its macro and its place on the die
are in the scan access description of the delivery (``scan_access.txt``), whose format is given in
Test access.

Supply
------

The block has one supply pair, VDD and VSS, at 0.7 V typical. The grid is built as follows, and the
block's supply pins are its M9 straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width um
     - Pitch um
   * - M1, M2
     - Rails along the cell rows
     - 0.018
     - 0.54
   * - M5
     - Straps over the standard cells
     - 0.12
     - 5.4
   * - M5 over each macro
     - Straps on the macro's M4 supply pins
     - 0.12
     - 1.8
   * - M6
     - Straps
     - 0.288
     - 5.4
   * - M7
     - Straps that carry the current from M6 to M8
     - 0.544
     - 10.8
   * - M8, M9
     - Supply grid, and the block's supply pins on M9
     - 1.6
     - 5.4

The block was signed off with the supply fed from bumps on its own M9 straps. Each rail has a
square grid of bumps 50 um apart, and the VSS grid sits 25 um off the VDD grid in both directions.
A bump is a 16 um square pad that feeds its rail's M9 straps under it, one point every 4 um along
each strap. A chip grid that feeds the block differently must be checked again with the block's
grid.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps over the die
     - Feed points on M9
     - Run
   * - VDD
     - 24
     - 380
     - 21, the sign-off's power sources
   * - VSS
     - 15
     - 240
     - 21, the sign-off's power sources

The IR drop limit is 3% per rail at the typical corner (21 mV of 0.7 V), for the block and the
chip's grid together. The table gives the block's own static drop from its bumps, and the chip's
grid, package and bumps must hold their drop to the bumps within what the block leaves of the 3%.

.. list-table::
   :header-rows: 1

   * - Load
     - Power
     - Drop VDD
     - Drop VSS
     - Left for the chip, VDD and VSS
     - Run
   * - Functional workload, TT, with the macro figures
     - 155.3 mW
     - 1.28%
     - 1.33%
     - 1.72% (12.0 mV), 1.67% (11.7 mV)
     - 21
   * - Memory test, channel turn
     - 73.22 mW
     - 1.70%
     - 1.90%
     - 1.30%, 1.10%
     - 21, MBIST turns
   * - Memory test, factor sub-turn 0
     - 57.44 mW
     - 1.89%
     - 1.94%
     - 1.11%, 1.06%
     - 21, MBIST turns
   * - Memory test, factor sub-turn 1
     - 57.44 mW
     - 1.66%
     - 1.57%
     - 1.34%, 1.43%
     - 21, MBIST turns
   * - Memory test, factor sub-turn 2
     - 57.45 mW
     - 1.92%
     - 1.88%
     - 1.08%, 1.12%
     - 21, MBIST turns
   * - Memory test, factor sub-turn 3
     - 57.44 mW
     - 1.72%
     - 1.49%
     - 1.28%, 1.51%
     - 21, MBIST turns
   * - Memory test, solve turn
     - 61.14 mW
     - 1.06%
     - 1.11%
     - 1.94%, 1.89%
     - 21, MBIST turns
   * - Memory test, beam turn
     - 45.00 mW
     - 1.04%
     - 1.01%
     - 1.96%, 1.99%
     - 21, MBIST turns

Release 1.0.1 drew 199.6 mW in the functional workload, with drops of 1.18% and 1.45% (run 12).

Every memory test turn is analysed with the figure of its own macro kind added (plan, Clock and
power), and the worst of them sets the chip's share in the memory test.

Memory macro views
------------------

The kit gives its four memory macros (``fakeram7_128x64``, ``fakeregfile_32x46``,
``fakeregfile_64x64``, ``fakeram_256x64``) a Liberty view at the typical corner only. The block's
timing therefore uses the typical macro view at SS and at FF, with a derate of 10% on the macros
against 5% on the cells, and the 50 ps of hold that every macro input needs is taken from that
view at every corner. The macros'
power, and so their share of the power and IR figures above, is what their typical Liberty states
on the simulated activity. Every figure that runs through a macro is an estimate, and so are the
timing models' arcs that reach one. The DRC and LVS checks take the macros as black boxes with their
LEF pins.

Hand-off views
--------------

``make handoff`` collects the views of one layout in ``build/precoder/handoff/``. The chip team
takes them together, since the scan order and the macro positions belong to that layout.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``final.gds``
   * - Netlist, scan and BIST inserted
     - ``final.v``
   * - Parasitics
     - ``final.spef``
   * - Constraints by mode and corner
     - ``constraints/func_SS.sdc``, ``constraints/func_FF.sdc``, and the same for ``mbist`` and
       ``shift``
   * - Abstract
     - ``precoder.lef``
   * - Timing models by mode and corner
     - ``precoder_func_SS.lib``, ``precoder_func_FF.lib``, and the same for ``mbist`` and ``shift``
   * - Scan and BIST access description
     - ``scan_access.txt``, with ``scan_chains.txt``

Each SDC sets the clock and its uncertainty, the derates (10% on the macros, which have a typical
view only), the mode's case analysis, the driving cell and load, the port budgets as numbers, and
the exceptions with their reasons. Times are in ps and capacitances in fF, and the clock is
propagated. An SDC holds at its own corner only: use the SS file for setup and the FF file for
hold. The budgets count from the clock pin of one register (``-reference_pin``) that lies nearest
the block's mean clock arrival at that corner, and each SDC states that register and the mean of
its own layout. The register differs between the corners. Against the edge at the ``core_clk``
port, an input budget grows by the corner's mean and an output budget shrinks by it.

``make handoff-check`` reads each SDC back into the timer at its corner, with the final netlist and
SPEF, beside the flow's own constraints. It fails on a difference of more than 1 ps in the worst
setup or hold slack, or in any port's slack, at either corner. In release 2.0 every mode and corner
agreed to 0.000 ps (runs 20 and 21). The earlier hand-off of release 2.0 wrote one SDC a mode with both
corners loaded, whose register arrived 1.43 ps later at SS than the one that sign-off counts from,
and failed this read-back (run 19). That SDC is no longer handed off.

Flat timing in shift needs the kit's sequential Liberty with the condition
``when : "(ENA) + (!ENA * SE)"`` taken off the clock gate's arcs. The clock gate has its clock arc
only under that condition, which the timer takes as false with ``SE`` held at 1 in shift, so with
the kit's own files no register behind a clock gate, most of the block, and no path from
``scan_in`` is timed. The SDCs, their read-back and the timing models are made with such copies,
which are not among the views.

Each timing model is written at one corner with its mode's SDC, in a session of its own. The
timer's own model gives the pins, their capacitances, the arcs and the output tables over loads
from 0.36 to 23.04 fF, and the values in it are measured in the same session. The timer's model
writer leaves the derates out of the setup and hold checks, writes one delay arc an output from its
late path, and checks ``rst_n`` against a clock latency that its two-period bound ignores. An
input's setup and hold are therefore taken from its worst path under the mode's derates, and each
output's arc is moved onto its path behind the clock's driver, the early path at FF. The SDC's
driving cell (``BUFx4_ASAP7_75t_L``) drives every input and ``core_clk`` in these measurements,
and the driver's own delay, as the chip's timer finds it on the model's lumped pin, is taken off
again, because the chip's timer adds it. The SDC's output load is left out, since the chip's load
indexes the tables.

The models of the slow corner hold the late paths and serve setup, and those of the fast corner
hold the early output paths and serve hold. The chip applies its own derates to the models' delay
arcs, as it does to its cells, and none to their checks, which already hold the block's. A model
holds no clock period and no case analysis, so the top times each one at its mode's clock and holds
the same test controls. ``scan_en``, ``test_mode`` and ``mbist_mode`` carry no arcs. The arcs were
measured behind ``BUFx4_ASAP7_75t_L`` only, and how far another driver moves them was not measured.

.. list-table::
   :header-rows: 1

   * - Model
     - Covers
   * - ``precoder_func_*.lib``
     - Setup and hold arcs on the stream, scan and BIST inputs, clock-to-output arcs on every output
       (``scan_out`` and ``mbist_*`` included). ``rst_n`` has only the setup arc of the reset
       synchronizer's first stage, measured without clock latency, and its two-period bound stays in
       the SDC
   * - ``precoder_mbist_*.lib``
     - As func, with the setup and hold of ``s_axis_tvalid``, ``s_axis_tlast`` and
       ``m_axis_tready``, which the memory test gates
   * - ``precoder_shift_*.lib``
     - As func at the 5 ns shift clock, and the reset bypass, with setup and hold arcs on ``rst_n``

``make handoff-check`` holds the models to flat timing at a chip top of one instance whose every
signal port is a top port. The top is timed in each mode under that mode's SDC with its budgets
against the ``core_clk`` port, at SS for setup and at FF for hold, once with the block as its model
and once flat with the final netlist and SPEF. Every port's worst slack must agree within 3 ps, and
each model must carry an arc for every port that its mode times and none on a port held by case
analysis. Since the input checks are measured on the same netlist and SPEF that the flat run reads,
their agreement tests how the measurements are put into the model and read back at the top, not an
independent extraction.

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - Stream in
     - Stream out
     - Test inputs
     - Test outputs
     - Reset
   * - func
     - setup, SS
     - 0.00
     - +0.54
     - 0.00
     - +0.44
     - 0.00
   * - func
     - hold, FF
     - 0.00
     - -0.44
     - 0.00
     - -0.36
     - not timed
   * - mbist
     - setup, SS
     - 0.00
     - +0.54
     - 0.00
     - +0.44
     - 0.00
   * - mbist
     - hold, FF
     - 0.00
     - -0.44
     - 0.00
     - -0.36
     - not timed
   * - shift
     - setup, SS
     - 0.00
     - +0.54
     - 0.00
     - +0.44
     - 0.00
   * - shift
     - hold, FF
     - 0.00
     - -0.44
     - 0.00
     - -0.36
     - 0.00

The table gives the worst difference of model slack minus flat slack in ps over each interface's
ports, from run 21. Every model has its arcs as required. The models of release 1.0 were off by up
to +284 ps at ``rst_n``, -48 ps at the outputs and +26 ps at the inputs at SS, and by up to +28 ps
at FF (run 13), and must not be used.

What was run
------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - Whole sign-off, three modes (slack at SS, TT and FF, routing, DRC, LVS, power, static IR,
       electrical, equivalence with the synthesized netlist and with the RTL, gate-level checks,
       among 33)
     - SIGNOFF OPEN: every check passed but the size goal; worst setup +11.0 ps at SS, worst hold
       +5.2 ps at FF
     - 21
   * - The project's clock, floorplan, scan and SLVT scripts
     - Passed, every item
     - 21
   * - Equivalence of the RTL with the placed netlist and of the placed with the routed netlist
     - Equivalent, in the CI rehearsal of 884aa0f, whose final DEF is the signed-off one byte for
       byte
     - 21
   * - Static IR drop in each memory test turn, with its macro figure
     - Every turn within the limit (table above)
     - 21, MBIST turns
   * - Scan shift and memory test simulations of the final netlist, driven by its access
       description
     - Passed: every scan cell in its described place, 5,818 cycles, a fault planted in each of the
       36 macros found in its own bit
     - 21
   * - Four-state reset simulation of the RTL and the netlist
     - Every output known after reset
     - 21
   * - Hand-off SDCs read back beside the flow's constraints, setup and hold at SS and FF
     - Equal to 0.000 ps in every mode (24 of 24 items)
     - 21
   * - Timing models against flat timing at a chip top, every port, every mode
     - Within 0.54 ps, every arc present and none on a held port
     - 21

These were not run. The DRC deck ran on 92 of the die's 459 windows, as the sign-off draws them.
The timing models were checked at a chip top of one instance with the SDC's drivers, not at the
chip's own top, and setup at FF and hold at SS were not compared. The netlist
simulations run without delays, so they check the description and the logic, not timing. No test
patterns beyond the chain flush were generated or simulated, and capture at speed was not timed
apart from the functional constraints.
