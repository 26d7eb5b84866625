Interface
=========

The precoder takes one calibrated 64 x 16 channel matrix at a time on an AXI4-Stream input and returns
the 16 precoding beams of that matrix, two for each of 8 users, on an AXI4-Stream output. This
document specifies what is seen at the ports, fully enough to verify the block from its ports alone.
The numeric content of a beam is fixed by the section on numbers in the plan; this document fixes
formats, order, flow control, errors, resets and modes.

Ports
-----

All ports are synchronous to ``core_clk`` except ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     - south-west corner
     - Clock, 1.45 GHz in functional and MBIST mode, 200 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - south
     - Reset, active low, asynchronous to ``core_clk``
   * - ``s_axis_tdata``
     - in
     - 64
     - west
     - Two complex samples a beat
   * - ``s_axis_tvalid``
     - in
     - 1
     - west
     -
   * - ``s_axis_tlast``
     - in
     - 1
     - west
     - Last beat of a packet
   * - ``s_axis_tuser``
     - in
     - 8
     - west
     - Bit 0: configuration packet. Bits 7:1: block exponent of a channel packet
   * - ``s_axis_tready``
     - out
     - 1
     - west
     -
   * - ``frame_error``
     - out
     - 1
     - west
     - One-cycle pulse for each dropped packet
   * - ``m_axis_tdata``
     - out
     - 64
     - east
     - Two complex beam samples a beat
   * - ``m_axis_tvalid``
     - out
     - 1
     - east
     -
   * - ``m_axis_tlast``
     - out
     - 1
     - east
     - Last beat of a matrix
   * - ``m_axis_tready``
     - in
     - 1
     - east
     -
   * - ``m_axis_tuser``
     - out
     - 8
     - east
     - Output exponent, constant over a matrix
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - south
     - Test mode: ``rst_n`` bypasses the reset synchronizer
   * - ``scan_in``
     - in
     - 16
     - south
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     - Scan chain outputs
   * - ``mbist_mode``
     - in
     - 1
     - south
     - Selects MBIST mode, static during a BIST session
   * - ``mbist_start``
     - in
     - 1
     - south
     - Starts the March test
   * - ``mbist_done``
     - out
     - 1
     - south
     - MBIST finished
   * - ``mbist_fail``
     - out
     - 36
     - south
     - Sticky fail flag of each macro, valid while ``mbist_done`` is high

Samples and beats
-----------------

A complex sample is 32 bits. Bits 15:0 hold the real part (I) and bits 31:16 the imaginary part (Q),
each in 16-bit two's complement. A beat of either stream carries two samples, the first in
``tdata[31:0]`` and the second in ``tdata[63:32]``.

Both streams follow the AXI4-Stream rules. A beat transfers in a cycle in which ``tvalid`` and
``tready`` are both high. Once ``tvalid`` is high it stays high, with ``tdata``, ``tuser`` and
``tlast`` unchanged, until the beat transfers. The block drives the output by these rules and does
not depend on the upstream source keeping them, except that a beat must not change while it is
offered.

Input packets
-------------

The input carries two kinds of packet, told apart by ``s_axis_tuser[0]`` on the first beat of the
packet. Every beat of a packet should carry the same ``s_axis_tuser``, and only the first beat's
value is used.

Channel packet
~~~~~~~~~~~~~~

A channel packet has ``s_axis_tuser[0]`` low and exactly 512 beats, with ``s_axis_tlast`` on the
last. It holds the 64 x 16 channel H in antenna-major order: beat 8a + b (antenna a from 0 to 63, b
from 0 to 7) carries stream 2b in its first sample and stream 2b + 1 in its second. Bits 7:1 of
``s_axis_tuser`` on the first beat give the signed block exponent e_h of the matrix, in 7-bit two's
complement, so that the value of a sample is its mantissa times 2^e_h. H is oriented so that the
16 streams receive H^H x from the 64 antenna signals x.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

A configuration packet has ``s_axis_tuser[0]`` high and exactly 2 beats, with ``s_axis_tlast`` on
the second.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 8k+3 : 8k
     - First stream p_k of user k (k from 0 to 7)
   * - 0
     - 8k+7 : 8k+4
     - Second stream q_k of user k
   * - 1
     - 15:0
     - Diagonal loading mantissa lambda_m, unsigned
   * - 1
     - 23:16
     - Diagonal loading exponent lambda_e, signed
   * - 1
     - 47:32
     - Output scale s, unsigned with 15 fraction bits (0x8000 is 1.0)
   * - 1
     - other
     - Ignored

The diagonal loading is an absolute power, lambda = lambda_m x 2^lambda_e, in the units of the
physical Gram matrix (the sum over antennas of products of samples with their exponent applied).
It is aligned to each matrix's own e_h, so one configuration gives the same regularization in
physical terms to matrices that arrive with different exponents. For two matrices with equal
mantissas and exponents e and e - 4, the second Gram is 2^8 smaller while lambda is unchanged, and
the beams differ.

The 16 stream fields of beat 0 must form a permutation of the streams 0 to 15. A configuration
whose map is not a permutation is refused.

Configuration in force
~~~~~~~~~~~~~~~~~~~~~~

A configuration takes effect when the last beat of its packet transfers, and applies to every
channel packet whose first beat transfers after that. Each channel packet captures the
configuration in force at its first beat, so a matrix already accepted keeps its own configuration
whatever arrives after it.

After reset no configuration is in force. Every channel packet that starts before a valid
configuration packet has been accepted is dropped, and ``frame_error`` pulses for it. The block
never produces beams from a configuration that the upstream source did not send.

Dropped packets
~~~~~~~~~~~~~~~

A packet is dropped whole, and ``frame_error`` pulses high for exactly one cycle for it, in these
cases:

* a channel packet whose ``s_axis_tlast`` comes before beat 511 (short)
* a channel packet with no ``s_axis_tlast`` on beat 511 (long); its beats are accepted and discarded
  up to and including the next beat with ``s_axis_tlast``
* a configuration packet that is not exactly 2 beats long, whether short or long
* a configuration packet whose map is not a permutation (refused)
* a channel packet that starts while no configuration is in force

A dropped packet leaves no trace. A dropped channel packet produces no output and does not take a
matrix slot, and a dropped configuration packet leaves the previous configuration in force. The
pulse comes exactly 2 cycles after the transfer of the beat at which the drop is decided, which is
the packet's last beat for every case above. Pulses for two packets are never merged, so the
number of pulses equals the number of dropped packets.

Output packets
--------------

Each accepted channel packet produces one output packet of exactly 512 beats, in the order in which
the channel packets were accepted. Beat 8a + k (antenna a from 0 to 63, user k from 0 to 7) carries
user k's two beam samples for antenna a. The first sample belongs to the larger singular value of
the user's nulling columns W_k (Plan) and the second to the smaller. Of two singular values that lie
apart, the larger gives the weaker stream through the user's own channel when lambda lies well below
the eigenvalues of H^H H, and the stronger when lambda lies well above them. ``m_axis_tlast`` is
high on beat 511 only.

``m_axis_tuser`` carries the signed output exponent e_out of the matrix, constant on every beat of
the packet. A beam part with mantissa x has the value x x 2^(e_out - 15). The exponent is set by
the output scale, e_out = ceil(log2 s), so that a beam with column norm s uses the full 16-bit range
of the mantissa. A column whose norm would reach 2^e_out on a single antenna saturates at 32767.

The beams of a user are orthogonal, each scaled to a norm of s over the 64 antennas. A beam whose
singular value falls below the floor of the section on numbers is zero in every antenna, which is
what an all-zero channel and a user with a zero channel column produce.

Flow control
------------

``s_axis_tready`` is low while the block is in reset, while no channel bank is free, and for one
cycle after the last beat of every packet. It never falls inside a packet, so the block accepts a
whole packet at one beat a cycle, and back-to-back packets at one every 513 cycles. Note that a configuration packet also waits
while both banks are full, so a new configuration can't overtake the matrices buffered ahead of it.

``m_axis_tvalid`` stays high from the first to the last beat of an output packet as long as
``m_axis_tready`` is high, so a matrix leaves in 512 consecutive cycles without backpressure.
Backpressure on the output stalls the packer, and once both beam banks are full it stalls the
lanes, then the channel banks, then ``s_axis_tready``. With the output stalled the block takes in
five matrices, two in the beam banks, one in the lanes and two in the channel banks, before
``s_axis_tready`` stays low. No beat is lost or repeated under any pattern of ``s_axis_tvalid`` and
``m_axis_tready``.

Throughput is at most 600 + 35,200 / LANES cycles a matrix in steady state without backpressure,
which is 5,000 cycles at the planned 8 lanes. LANES is not visible at the ports, and the outputs
are bit-identical for 4 and 8 lanes.

Shared resources
----------------

The table gives the outcome wherever two requests can meet on one resource.

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that meet
     - Outcome
   * - Channel bank
     - Ingress fills a bank while the lanes read the other
     - Banks are filled and read alternately, each owned by one side at a time. A bank returns to ingress
       at the end of the Gram phase that reads it. Ingress waits for a free bank at a channel packet's
       first beat
   * - Configuration
     - A configuration packet arrives while matrices are buffered or computed
     - Buffered and running matrices keep the configuration captured at their first beat. The new
       configuration applies from the next channel packet that starts after its last beat
   * - Configuration
     - A channel packet starts two cycles after a configuration's last beat, the earliest it can
     - The channel packet takes the new configuration
   * - Gram and factor bank
     - The Gram of matrix n + 1 and the factorization of matrix n
     - Matrices use the two banks alternately. The Gram of matrix n + 1 starts after the Cholesky of
       matrix n has finished
   * - Solve workspace
     - The copy of conj(H) for matrix n + 1 and the solves and beams of matrix n
     - Ordered: the copy of matrix n + 1 starts after the beam phase of matrix n has read the workspace
   * - Beam bank
     - The lanes write a bank while the packer reads the other
     - Banks are written and read alternately. The lanes wait for the packer to free the next bank, so
       output backpressure never overwrites a beam before it has left
   * - Output order
     - Two matrices complete close together
     - Matrices leave in input order, never interleaved

Reset
-----

``rst_n`` is asynchronous. It is synchronized inside the block for both assertion and release, so
it acts within 4 cycles after it changes, and ``core_clk`` must run while it is low (at least 8
cycles). In functional mode ``core_clk`` may stop, high or low, between any two edges. The block
is in reset from the cycle in which the synchronized reset asserts until the cycle after it
releases. A reset empties every bank, drops any matrix being received, computed or sent, clears the
configuration in force and clears the MBIST results.

No port accepts or presents a transfer while the logic behind it is in reset. ``s_axis_tready``
and ``m_axis_tvalid`` go low one cycle before the rest of the block enters reset, so that no beat is
accepted or presented at the edge at which the block resets. A beat that the upstream source offers
during reset stays offered, because ``s_axis_tready`` is low. An output packet in flight is cut
short without ``m_axis_tlast``. ``m_axis_tvalid`` falls before ``m_axis_tlast`` only when a reset
cuts a packet, and the downstream block discards the beats received since the last
``m_axis_tlast``. The first input beat can transfer in the first cycle in which ``s_axis_tready``
is high after reset, and it is accepted exactly like any later beat.

The block has one clock domain and one reset, so no part of the block is reset alone.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``mbist_mode``
     - Clock
     - What runs
   * - Functional
     - 0
     - 0
     - 0
     - 1.45 GHz
     - The precoder
   * - MBIST
     - 0
     - 0
     - 1
     - 1.45 GHz
     - The March test through the BIST collars, the functional logic held in reset
   * - Scan shift
     - 1
     - 1
     - 0
     - 200 MHz
     - The 16 scan chains shift

``mbist_mode`` may change only while ``rst_n`` is low, and the block must be reset with
``mbist_mode`` low after a BIST session before traffic. Each of ``scan_en``, ``test_mode`` and
``mbist_mode`` must hold for at least seven clocks after it changes, which the shift clock's 5 ns
period gives. The layout's constraints rest on that rule, and the testbench checks it in every run. In MBIST mode ``s_axis_tready`` and
``m_axis_tvalid`` stay low and ``frame_error`` stays low.

Memory BIST
-----------

With ``mbist_mode`` high and the reset released, a rising edge of ``mbist_start`` starts the test.
The four memory groups are tested in turn (channel, Gram and factor, solve, beam), each by a March
C- algorithm at the full clock rate. The channel, solve and beam groups test all of their macros at
once. The 16 Gram and factor register files stand in two rows along the spine, so they are tested
in four sub-turns of four, each taking one register file from every quarter of the rows, north and
south in turn. Only the macros under test are clocked, to keep the supply current of the test and
its IR drop within those of the function. ``mbist_done`` rises
when the last group has finished, within 20,000 cycles of the start, and stays high until the next
reset. ``mbist_fail`` then holds one sticky flag per macro, set when any read of that macro differed
from the expected data. A second edge of ``mbist_start`` before the next reset has no effect.

The groups follow a fixed schedule, counted in rising edges of ``core_clk`` from the first edge at
which ``mbist_start`` is high (edge 0). For a ``mbist_start`` already high when the reset releases,
edge 0 is the fifth rising edge after ``rst_n`` rises. A group's turn takes 10 cycles for each word
of its macros, which are March C-'s 10 operations, and 8 more to start its controller and drain the
last compares. Each factor sub-turn is such a turn of its own. The first turn begins at edge 1 and
each of the others at the edge at which the one before it ends.

.. list-table::
   :header-rows: 1

   * - Group
     - Macros
     - Words
     - Cycles
     - Edges
   * - Channel
     - 8
     - 128
     - 1,288
     - 1 to 1,289
   * - Gram and factor, sub-turn 0
     - 4 (bits 8, 10, 13, 15)
     - 32
     - 328
     - 1,289 to 1,617
   * - Gram and factor, sub-turn 1
     - 4 (bits 17, 19, 20, 22)
     - 32
     - 328
     - 1,617 to 1,945
   * - Gram and factor, sub-turn 2
     - 4 (bits 9, 11, 12, 14)
     - 32
     - 328
     - 1,945 to 2,273
   * - Gram and factor, sub-turn 3
     - 4 (bits 16, 18, 21, 23)
     - 32
     - 328
     - 2,273 to 2,601
   * - Solve
     - 8
     - 64
     - 648
     - 2,601 to 3,249
   * - Beam
     - 4
     - 256
     - 2,568
     - 3,249 to 5,817

``mbist_done`` rises after edge 5,817 and is first sampled high at edge 5,818, so a session takes
exactly 5,818 cycles.

.. list-table::
   :header-rows: 1

   * - ``mbist_fail`` bits
     - Macros
   * - 0 to 7
     - Channel banks, bit 4b + m for macro m of bank b
   * - 8 to 23
     - Gram and factor banks, bit 8 + 8b + s for slice s of bank b
   * - 24 to 31
     - Solve workspaces, bit 24 + s for slice s
   * - 32 to 35
     - Beam banks, bit 32 + 2b + m for macro m of bank b

Scan
----

The block has full scan in 16 chains, from ``scan_in[i]`` to ``scan_out[i]``, each of the same
length within 5%. With ``test_mode`` high the reset synchronizer is bypassed, so ``rst_n`` acts on
the next clock edge, and with ``scan_en`` high every flop shifts and every clock gate is open. The
chains use the kit's mux-scan flops, which have an inverting output, so a bit can arrive at
``scan_out`` inverted. The chain lengths and the inversion of each chain are given in the scan
access description that is built with the layout. The RTL ties ``scan_out`` low, and the layout
flow stitches the chains.
