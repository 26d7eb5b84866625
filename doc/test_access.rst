Test access
===========

The precoder is tested by the chip's test controller through the ports on its south edge, next to
the clock corner. Every flip-flop of the block is a mux-scan flop of the kit on one of 16 scan
chains, and the 36 memory macros are tested by the block's own March C- controllers. Both run on
``core_clk``, at 200 MHz for scan shift and at 1.45 GHz for the memory test. The chains are
stitched by the layout flow, so their lengths, order and inversions belong to one netlist, and the
macro positions to one layout. They are written with it into the scan access description,
``build/precoder/handoff/scan_access.txt``, which the controller must take from the same delivery
as the netlist. The description holds every fact needed to shift the chains and run a memory test
session without the RTL.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use in test
   * - ``core_clk``
     - in
     - 1
     - Shift clock at 200 MHz, memory test clock at 1.45 GHz
   * - ``rst_n``
     - in
     - 1
     - Reset, taken directly at the next clock edge while ``test_mode`` is high
   * - ``test_mode``
     - in
     - 1
     - Reset bypass, high for scan shift and capture
   * - ``scan_en``
     - in
     - 1
     - Shift enable of every scan flop, and test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     - Chain inputs, bit i feeds chain i
   * - ``scan_out``
     - out
     - 16
     - Chain outputs, bit i ends chain i
   * - ``mbist_mode``
     - in
     - 1
     - Memory test mode, changed only while ``rst_n`` is low
   * - ``mbist_start``
     - in
     - 1
     - A rising edge starts the memory test
   * - ``mbist_done``
     - out
     - 1
     - Memory test finished, held until the next reset
   * - ``mbist_fail``
     - out
     - 36
     - Sticky fail flag of each macro, valid while ``mbist_done`` is high

The test-controller inputs have 50% of the period as outside delay and the outputs 40%, which is
2.5 ns and 2.0 ns at the shift clock.

Pin states by mode
------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``mbist_mode``
     - ``rst_n``
     - ``mbist_start``
     - Clock
   * - Functional
     - 0
     - 0
     - 0
     - 1
     - 0
     - 1.45 GHz
   * - Memory test
     - 0
     - 0
     - 1
     - 1 after the reset
     - Rising edge to start
     - 1.45 GHz
   * - Scan shift
     - 1
     - 1
     - 0
     - 1
     - 0
     - 200 MHz
   * - Scan capture
     - 0
     - 1
     - 0
     - 1, or 0 to capture the reset
     - 0
     - Pulses of ``core_clk``

The stream inputs are free in scan shift and capture. In functional and memory test mode the scan
ports are ignored, and ``scan_out`` carries the contents of the last flop of each chain.

Scan
----

The scan flops are the kit's ``SDFH`` cells, which have only an inverting output. A flop takes
``SI`` at the rising edge while ``scan_en`` is high and presents the complement at ``QN``, which
feeds the next flop. The chain's output buffer drives ``scan_out`` from the last flop. A bit
driven on ``scan_in[i]`` before a rising edge is therefore taken by the first flop at that edge and
appears on ``scan_out[i]`` after exactly as many further rising edges as the chain has flops. It
arrives complemented when the chain holds an odd number of inversions, counting every flop and
every inverter on the path, and the description gives that parity for each chain and, for each
scan cell, the parity from ``scan_in`` to the state that the cell holds. With
``scan_en`` high every clock gate passes the clock, so a whole chain shifts at every edge.

The layout flow cuts the chains from the placed flops in 16 strips of equal flop count from west
to east. Each chain runs up the west half of its strip and back down the east half, so both of its
ends are on the south side, and the lengths differ by at most one flop.

With ``test_mode`` high the reset synchronizer is bypassed. Both the early and the main reset then
follow ``rst_n`` directly, so a low ``rst_n`` resets every register with a reset at the next
rising edge, and the reset can be captured like any other input. ``rst_n`` must stay high in
capture unless the pattern tests the reset. ``test_mode`` must be low in the functional and memory
test modes, where the synchronizer is needed.

Memory BIST
-----------

A memory test session runs in the steps below, which the description gives as its ``mbist_entry``
and ``mbist_exit`` lines. A step's pins change together after a falling edge of ``core_clk``, and
the step lasts the given number of clocks.

.. list-table::
   :header-rows: 1

   * - Step
     - Pins
     - Clocks
   * - Entry 1
     - ``rst_n`` low, ``scan_en``, ``test_mode`` and ``mbist_start`` low
     - 8
   * - Entry 2
     - ``mbist_mode`` high, ``rst_n`` still low
     - 8
   * - Entry 3
     - ``rst_n`` high
     - 8
   * - Entry 4
     - ``mbist_start`` high and held. The next rising edge is edge 0 of the session
     -
   * - Result
     - ``mbist_done`` is first sampled high at the edge the description gives (``mbist_done``),
       and ``mbist_fail`` is read while it is high
     -
   * - Exit 1
     - ``rst_n`` low, ``mbist_start`` low
     - 8
   * - Exit 2
     - ``mbist_mode`` low, ``rst_n`` still low, before any traffic
     - 8

The reset before and after ``mbist_mode`` changes keeps that change under reset, and each test
control then holds for more than seven clocks. Starting later than the third entry step's clocks
is allowed, and edge 0 moves with the start. A second rising edge of ``mbist_start`` before the
next reset has no effect.

The groups are tested in turn, each by a March C-, the Gram and factor group in four sub-turns of
four register files (Memories, March C- sequence, and Interface, Memory BIST). The description has
one ``mbist_turn`` line for each turn, with the edges at which it begins and ends, and places each
``mbist_fail`` bit in its turn. Only the macros of the running turn are clocked. The number of
turns follows the netlist: a netlist whose MBIST controller has the sub-turn counter
(``u_mbist.factor_part``) gets four factor turns, with the register files of each taken from the
``factor_bist_sel`` bit that the top RTL gives its wrapper, and an older netlist gets one.

Each ``mbist_fail`` line names the macro instance in the delivered netlist, its master, and its
place in the final DEF: the lower-left corner of its placed outline in um, its orientation and
the macro's size from its LEF.

Scan access description
-----------------------

``scripts/scan_access.py`` reads the stitched netlist (Verilog or DEF), traces every chain from
``scan_in[i]`` to ``scan_out[i]`` through buffers and inverters, and writes the description. It
takes the shift period and the pin states of each mode from the mode constraints
(``constraints/func.sdc``, ``mbist.sdc`` and ``shift.sdc``), the test-port budgets from
``constraints/ports.sdc``, the macro positions from the final DEF (``--def``) and the factor
sub-turns from ``rtl/precoder.sv`` (``--rtl``). It refuses a netlist in which a chain is broken, a
scan input has no scan flop or chain input behind it, a scan flop is on no chain, or a macro is
missing or unplaced. The file has one statement a line, a keyword followed by fields and their
values.

.. list-table::
   :header-rows: 1

   * - Keyword
     - Fields
   * - ``design``, ``source``, ``placement``
     - Design name, the netlist and the DEF that were read
   * - ``scan_flops``, ``chains``
     - Number of scan flops and of chains
   * - ``shift_clock``
     - Clock port, ``frequency_mhz``, ``period_ns`` of scan shift
   * - ``test_clock``
     - Clock port, ``frequency_mhz``, ``period_ns`` of the functional and memory test modes
   * - ``test_port_budget``
     - ``input_pct`` and ``output_pct`` of the period outside the block
   * - ``mode``
     - Mode name (``func``, ``mbist``, ``shift``) and the values of ``scan_en``, ``test_mode``
       and ``mbist_mode``
   * - ``hold``
     - Further pin values in scan shift and in capture
   * - ``reset_bypass``
     - The ``test_mode`` value under which ``rst_n`` acts directly
   * - ``control_hold``
     - Least number of ``clocks`` between two changes of the listed test controls
   * - ``chain_lengths``
     - ``shortest``, ``longest`` and ``spread_pct``
   * - ``chain``
     - Index, ``in`` port, ``out`` port, ``length`` in flops, ``inversion`` (1 if a bit leaves
       complemented), ``first`` and ``last`` flop
   * - ``mbist_ports``
     - Port of each memory test role
   * - ``mbist_entry``, ``mbist_exit``
     - Step number, then pin and value pairs, and either ``clocks`` (the step's length) or
       ``edge 0`` (the step after which edges are counted)
   * - ``mbist_turn``
     - Test order, group, ``part`` (the sub-turn), ``words`` and ``bits`` of its macros, the number of
       ``macros``, ``cycles``, and the ``edges`` at which it begins and ends
   * - ``mbist_cycles``
     - ``planned`` cycles from the sampled start to ``mbist_done``, the ``limit``, and a
       ``measured`` figure when one is given
   * - ``mbist_done``
     - The ``edge`` at which ``mbist_done`` is first sampled high
   * - ``mbist_fail``
     - Bit, group, ``turn``, macro instance, macro, ``x_um`` and ``y_um`` of the lower-left corner,
       ``orient``, ``width_um`` and ``height_um``
   * - ``scan_cell``
     - Chain, position from ``scan_in`` (0 first), inversion from ``scan_in`` to the flop's state,
       the flop's output pin, and the flop's instance. The lines run in shift order, chain by chain

``build/precoder/handoff/scan_chains.txt`` lists the flops of each chain in order, from
``scan_in`` to ``scan_out``, one chain a line.

Simulations
-----------

Three short simulations of the project's own cover the test access, apart from the testbench runs
of sign-off. The make targets run them in the four-state simulator, whose command lines are in
``tools/``, and each target fails unless the simulator exits cleanly and the testbench prints its
pass line. The scan and memory test benches take their sequences and their expectations from the
description, so a description that does not match the netlist fails them.

.. list-table::
   :header-rows: 1

   * - Target
     - Testbench
     - Netlist
     - Checks
   * - ``scan-sim``
     - ``tb/scan_shift_tb.sv``
     - Stitched netlist of the layout, with the kit's cell models and the macro models, from an
       unknown state
     - In shift mode at the description's shift clock, each chain takes a pseudo-random stream of
       its own and then 0011 blocks, for twice the longest length and four more shifts. Every bit on
       ``scan_out[i]`` from ``length`` shifts on must be the bit driven ``length`` shifts earlier,
       complemented when ``inversion`` is 1, and ``scan_out[i]`` must first be known after exactly
       ``length`` shifts. At each of the 32 edges from the longest length on, and at the end, the
       state of every ``scan_cell`` must be the bit driven position + 1 shifts earlier,
       complemented when its inversion is 1
   * - ``mbist-sim``
     - ``tb/mbist_session_tb.sv``
     - Stitched netlist of the layout, with the kit's cell models and the macro models
     - Sessions by the description's steps at its test clock, the first without a fault and then
       one for each ``mbist_fail`` bit with a stuck-at-1 bit (word 3, bit 5) in the macro that the
       description names for it (or for bit ``MBIST_FAULT_BIT`` alone when that is a number). Each
       macro instance must match exactly one macro of the netlist. In the first session, between
       the edges of each turn, the macros of that turn and no others must be clocked. In every
       session ``mbist_done`` must be low before the described edge and high from it on,
       ``mbist_fail`` low until then and equal to the planted fault's bit after it, and the exit
       steps must clear both
   * - ``reset-sim``
     - ``tb/reset_x_tb.sv``
     - RTL, and the synthesized netlist, from an unknown state
     - A reset of 12 cycles in functional mode, then one with ``mbist_mode`` high followed by a
       start, then one in test mode. From the sixth cycle of each reset and for 60 cycles after its
       release, ``s_axis_tready``, ``frame_error``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tuser``, ``mbist_done`` and ``mbist_fail`` must be known, and ``scan_out`` as well
       in test mode

``make scan-access`` writes the description and the chain list from the final netlist and DEF of
the layout flow (``build/precoder/final.v`` and ``final.def``), unless ``SCAN_NETLIST`` or
``SCAN_DEF`` names another. The scan target probes the scan cells through a file of hierarchical
references that ``scripts/scan_probes.py`` writes from the description's ``scan_cell`` lines. The
memory test target takes ``MBIST_NETLIST``, the scan netlist by default, and the reset target the
synthesized netlist (``build/precoder/synth.v``) unless ``RESET_NETLIST`` names another.
``NETSIM_SEED`` sets the simulator's seed. Both description-driven testbenches read the file named
by ``+scan_access=FILE`` and stop when it is missing or lacks a chain, a scan cell, a step, a turn
or an ``mbist_fail`` bit. The macro models count their clock edges for the memory test bench
(``macro_fault_pkg::count_clocks``), which the other testbenches leave off.
