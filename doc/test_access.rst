Test access
===========

The precoder is tested by the chip's test controller through the ports on its south edge, next to
the clock corner. Every flip-flop of the block is a mux-scan flop of the kit on one of 16 scan
chains, and the 36 memory macros are tested by the block's own March C- controllers. Both run on
``core_clk``, at 200 MHz for scan shift and at 1.45 GHz for the memory test. The chains are
stitched by the layout flow, so their lengths, order and inversions belong to one netlist. They are
written with it into the scan access description, ``build/precoder/handoff/scan_access.txt``, which
the controller must take from the same delivery as the netlist.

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
every inverter on the path, and the description gives that parity for each chain. With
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

A memory test session runs as follows:

#. With ``rst_n`` low, ``mbist_mode`` is set high, with ``scan_en`` and ``test_mode`` low.
#. ``rst_n`` is released, and ``mbist_start`` is raised 4 or more cycles later and held high.
#. The controller waits for ``mbist_done``, which rises within 20,000 cycles of the start.
#. ``mbist_fail`` is read while ``mbist_done`` is high. A set bit marks a macro that failed.
#. The block is reset with ``mbist_mode`` low before any traffic.

The four memory groups are tested in turn, each by a March C-, the Gram and factor group in four sub-turns of four register files. The
sequence, the cycle count of each group and the order of the ``mbist_fail`` bits are given in the
memory section (Memories, March C- sequence and Start, done and results). The description lists
each ``mbist_fail`` bit with the instance name of its macro in the delivered netlist. A second
rising edge of ``mbist_start`` before the next reset has no effect.

Scan access description
-----------------------

``scripts/scan_access.py`` reads the stitched netlist (Verilog or DEF), traces every chain from
``scan_in[i]`` to ``scan_out[i]`` through buffers and inverters, and writes the description. It
takes the shift period and the pin states of each mode from the mode constraints
(``constraints/func.sdc``, ``mbist.sdc`` and ``shift.sdc``) and the test-port budgets from
``constraints/ports.sdc``. It refuses a netlist in which a chain is broken, a scan input has no
scan flop or chain input behind it, a scan flop is on no chain, or a macro is missing. The file
has one statement a line, a keyword followed by fields and their values.

.. list-table::
   :header-rows: 1

   * - Keyword
     - Fields
   * - ``design``, ``source``
     - Design name and the netlist that was read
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
   * - ``chain_lengths``
     - ``shortest``, ``longest`` and ``spread_pct``
   * - ``chain``
     - Index, ``in`` port, ``out`` port, ``length`` in flops, ``inversion`` (1 if a bit leaves
       complemented), ``first`` and ``last`` flop
   * - ``mbist_ports``
     - Port of each memory test role
   * - ``mbist_group``
     - Test order, group, ``words`` and ``bits`` of its macros, ``march_cycles``
   * - ``mbist_cycles``
     - ``planned`` cycles from the sampled start to ``mbist_done``, the ``limit``, and a
       ``measured`` figure when one is given
   * - ``mbist_fail``
     - Bit, group, macro instance and macro

``build/precoder/handoff/scan_chains.txt`` lists the flops of each chain in order, from
``scan_in`` to ``scan_out``, one chain a line.

Simulations
-----------

Two short simulations of the project's own cover the test access, apart from the testbench runs of
sign-off. The make targets run them in the four-state simulator, whose command lines are in
``tools/``, and each target fails unless the simulator exits cleanly and the testbench prints its
pass line.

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
     - In shift mode at the description's shift clock, each chain takes a walking one offset by the
       chain's index and then 0011 blocks, for twice the longest length and four more shifts. Every
       bit on ``scan_out[i]`` from ``length`` shifts on must be the bit driven ``length`` shifts
       earlier, complemented when ``inversion`` is 1, and ``scan_out[i]`` must first be known
       after exactly ``length`` shifts
   * - ``reset-sim``
     - ``tb/reset_x_tb.sv``
     - RTL, and the synthesized netlist, from an unknown state
     - A reset of 12 cycles in functional mode, then one with ``mbist_mode`` high followed by a
       start, then one in test mode. From the sixth cycle of each reset and for 60 cycles after its
       release, ``s_axis_tready``, ``frame_error``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tuser``, ``mbist_done`` and ``mbist_fail`` must be known, and ``scan_out`` as well
       in test mode

``make scan-access`` writes the description and the chain list. The scan targets take the final
netlist of the layout flow (``build/precoder/final.v``) and the reset target the synthesized one
(``build/precoder/synth.v``), unless ``SCAN_NETLIST`` or ``RESET_NETLIST`` names another.
``NETSIM_SEED`` sets the simulator's seed. The scan testbench reads the description named by
``+scan_access=FILE`` and fails when it is missing or lacks a chain.
