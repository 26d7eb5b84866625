Memories
========

The block holds 36 of the kit's memory macros, each inside a wrapper of its own. A wrapper contains
the macro, a clock gate on each of the macro's clock pins, the input multiplexers that choose
between the functional request and the BIST collar, and the collar itself. The collar holds the
read-data register, which serves both the function and the BIST compare, and the sticky fail flag.
Every wrapper register is clocked by ``core_clk`` and reset by the MBIST reset ``bist_rst``, so a
functional reset never disturbs a test and the collars see clock edges in every mode.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - Ports
     - Words x bits
     - Count
     - Store
   * - ``sram_channel``
     - ``fakeram7_128x64``
     - 1RW
     - 128 x 64
     - 8
     - Channel ping-pong
   * - ``sram_factor``
     - ``fakeregfile_32x46``
     - 1R1W
     - 32 x 46
     - 16
     - Gram and factor ping-pong
   * - ``sram_solve``
     - ``fakeregfile_64x64``
     - 1R1W
     - 64 x 64
     - 8
     - Solve workspace
   * - ``sram_beam``
     - ``fakeram_256x64``
     - 1RW
     - 256 x 64
     - 4
     - Beam ping-pong

Functional access
-----------------

A request is driven from a register in cycle t and reaches the macro pins through one multiplexer.
The macro samples it at the edge that ends cycle t, and the read-data register takes the macro
output at the edge that ends cycle t + 1, so read data is valid at ``rdata`` from cycle t + 2. The
register loads only after a read and holds its value until the next read of the same wrapper. A
write in cycle t is written at the edge that ends cycle t. On a single-port macro a write leaves
``rdata`` unchanged, and one access can be made in each cycle. On a register file the read and the
write port work independently, and a read of the word that is written in the same cycle returns the
old word. The write-mask inputs of the register files are tied to all ones.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - ``core_clk``. A gated clock must stay enabled in reset and in MBIST mode
   * - ``bist_rst``
     - in
     - 1
     - MBIST reset, active high
   * - ``bist_mode``
     - in
     - 1
     - Registered copy of ``mbist_mode`` from ``mbist_top``
   * - ``scan_en``
     - in
     - 1
     - Test enable of the clock gates
   * - ``ce``, ``we``
     - in
     - 1 each
     - Single-port request, a write when ``we`` is high
   * - ``addr``
     - in
     - 7 or 8
     - Single-port address
   * - ``ren``, ``raddr``
     - in
     - 1, 5 or 6
     - Register-file read request and address
   * - ``wen``, ``waddr``
     - in
     - 1, 5 or 6
     - Register-file write request and address
   * - ``wdata``
     - in
     - 46 or 64
     - Write data
   * - ``rdata``
     - out
     - 46 or 64
     - Read-data register
   * - ``bist_sel``, ``bist_write``, ``bist_addr``, ``bist_bit``
     - in
     - 1, 1, 5 to 8, 1
     - BIST bus of the wrapper's group
   * - ``bist_fail``
     - out
     - 1
     - Sticky fail flag

Clock gates
-----------

Each macro clock pin has its own gate in the wrapper, placed at the macro, built on the kit's
integrated clock-gating cell (``clock_gate``). Every gate has ``scan_en`` on its test-enable pin.
A gate passes the edge that ends a cycle in which its enable is high.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
   * - Single-port ``clk``
     - ``ce``, or ``bist_rst``, or a BIST read or write in the collar
   * - Register-file ``rclk``
     - ``ren``, or ``bist_rst``, or a BIST read in the collar
   * - Register-file ``wclk``
     - ``wen``, or ``bist_rst``, or a BIST write in the collar
   * - Controller clock in ``mbist_top``
     - ``bist_rst``, or the controller's turn in the group sequence
   * - Collar read-data register (``u_data_clock_gate``)
     - A read issued in the cycle before, functional or BIST

A macro is therefore clocked only in the cycles in which it is accessed, and during a test only the
macros of the group under test are clocked.

BIST bus and collars
--------------------

``mbist_top`` contains one March C- controller (``mbist_group``) for each memory kind and runs them
in turn. A controller issues one operation a cycle on its group's bus, and every wrapper of the
group performs it at once. The command passes through the controller's output register, one bus
register and the collar's command register, which drives the macro pins, so the macros see
back-to-back operations at the full clock rate and the bus has two cycles to cross the floorplan.
The write data is the background bit ``bist_bit`` repeated over the word. The register files take
it from the collar. The channel and beam macros take it from the write-data registers that feed them
in function (in ``ingress`` and ``beam_staging``), which load the repeated bit while ``bist_mode`` is
set and reach the macros in the same cycle as the collar's command, so their data pins need no test
select. For a read, the collar
compares the read-data register in the following cycle with the repeated bit and sets its fail flag
on any difference. The flag stays set until ``bist_rst``. The register files take the address of an
operation on both ports, and each cycle carries either a read or a write.

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``bist_sel``
     - One operation of the group in this cycle
   * - ``bist_write``
     - The operation is a write, otherwise a read
   * - ``bist_addr``
     - Word address
   * - ``bist_bit``
     - Value written to every bit, or expected in every bit

March C- sequence
-----------------

.. list-table::
   :header-rows: 1

   * - Element
     - Address order
     - Operations
   * - M0
     - Ascending
     - w0
   * - M1
     - Ascending
     - r0, w1
   * - M2
     - Ascending
     - r1, w0
   * - M3
     - Descending
     - r0, w1
   * - M4
     - Descending
     - r1, w0
   * - M5
     - Ascending
     - r0

A group of N-word macros takes 10 N operation cycles. The controller then waits until the last
compare has reached the fail register in ``mbist_top``, and the sequence moves to the next group,
which adds 8 cycles a group. The test starts 2 cycles after ``mbist_start`` is sampled high.

The Gram and factor controller runs four times. Its select (``factor_bist_sel``) has one bit for
each sub-turn, and each register file takes the bit of its own sub-turn, so only four of the 16
macros are accessed and clocked at a time. Each sub-turn takes one register file from every
quarter of the spine's two rows, alternating north and south (bits 8, 10, 13 and 15 of
``mbist_fail`` first, then 17, 19, 20 and 22, then 9, 11, 12 and 14, then 16, 18, 21 and 23). Once
a sub-turn's ``done`` is seen, the controller is reset for one cycle and starts again with the next
quarter, the same cadence as the step from one group to the next. Tested all at once, the 16
register files drew 63 mW in one strip along the spine and dropped the supply by 4.5%.

.. list-table::
   :header-rows: 1

   * - Order
     - Group
     - Words
     - Cycles
   * - 1
     - Channel
     - 128
     - 1,288
   * - 2 to 5
     - Gram and factor, four sub-turns
     - 32
     - 4 x 328
   * - 6
     - Solve
     - 64
     - 648
   * - 7
     - Beam
     - 256
     - 2,568
   * -
     - Start
     -
     - 2
   * -
     - Total
     -
     - 5,818

If ``mbist_start`` is first high in cycle n, ``mbist_done`` is high from cycle n + 5,818. Each bus
register added between a controller and its collars (``BUS_STAGES``) adds one cycle a group.

Start, done and results
-----------------------

``mbist_mode`` and ``mbist_start`` are registered at the pins. The test starts on a rising edge of
``mbist_start`` while ``mbist_mode`` is high and ``bist_rst`` is low. The sample taken in reset
counts as low, so a ``mbist_start`` that is held high through the end of reset starts the test
with edge 0 at the fifth rising edge after ``rst_n`` rises, and ``mbist_done`` is first sampled high
at the 5,823rd. A start is ignored while ``mbist_mode`` is low, while a test runs and after
it has finished. ``mbist_done`` rises after the last group and stays high until the next reset.
``mbist_fail`` is low until then and is loaded from the 36 flags in the same cycle as
``mbist_done`` rises, so both are valid together and hold until the next reset.

.. list-table::
   :header-rows: 1

   * - ``mbist_fail`` bits
     - Macros
   * - 0 to 7
     - Channel, bit 4b + m for macro m of bank b
   * - 8 to 23
     - Gram and factor, bit 8 + 8b + s for slice s of bank b
   * - 24 to 31
     - Solve, bit 24 + s for slice s
   * - 32 to 35
     - Beam, bit 32 + 2b + m for macro m of bank b

Reset
-----

``reset_sync`` passes ``rst_n`` through two flip-flops without asynchronous clear, so both its
assertion and its release are synchronous, and derives two active-high resets from it.
``rst_early`` asserts at the third rising edge after ``rst_n`` falls and ``rst_main`` at the fourth.
Both release together at the fourth rising edge after ``rst_n`` rises. With ``test_mode`` high both
outputs follow ``!rst_n`` directly. ``rst_main`` is the MBIST reset ``bist_rst`` of the wrappers,
the collars, the BIST bus and ``mbist_top``. The functional logic takes ``rst_main`` or
``mbist_mode``, so it is held in reset during a test, and only the ``s_axis_tready`` and
``m_axis_tvalid`` registers take ``rst_early``. Every register has a synchronous reset or none. The
registered copies of ``mbist_mode`` have none, because the input changes only in reset.

Macro models
------------

The testbench uses the project's own models of the four macros (``tb/macros/``), written from the
kit's Liberty and LEF with the same module names, pins and widths. A write replaces the word (the
register files write the bits whose mask bit is high), and a cycle without a read leaves the read
output unchanged. The package ``macro_fault_pkg`` plants one stuck-at bit. When
``fault_instance`` is not empty, the model whose hierarchical name contains it reads bit
``fault_bit`` of word ``fault_word`` as ``fault_value``. The name must match whole name parts, that
is, the characters on either side of it must not be letters or digits. The same name therefore
finds a wrapper in the RTL (``u_factor_1``) and in a flattened netlist (``\u_factor_1.u_macro``),
and does not match ``u_factor_10``.
