Stream interfaces
=================

The input stream ends in ``ingress`` at the west edge, which decodes configuration packets and
writes channel packets into the free channel bank. The output stream starts in ``packer`` at the
east edge, which reads the beam bank that the sequencer hands over. Both units run on ``core_clk``
and take the functional reset. Their registers have a synchronous reset or none, and only the
``s_axis_tready`` and ``m_axis_tvalid`` registers take the early reset, which asserts one cycle
ahead of the functional reset and releases with it. Every input pin goes into a register first
and every output pin is driven from a register. Two ready paths also start at the pins, as the
sections on ready and on the packer explain.

In the timing below, cycle t is the cycle in which the beat in question transfers at the pins.

Ingress
-------

A beat is captured at the pins together with the value of ``s_axis_tready`` under which it was
offered. The framing stage decides on it in cycle t + 1, and the write request for the channel
bank is driven from a register in cycle t + 2, so the word is written at the edge that ends cycle
t + 2. The kind of a packet is taken from ``s_axis_tuser[0]`` on its first beat, and the block
exponent e_h from ``s_axis_tuser[7:1]`` on that beat.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - ``core_clk``
   * - ``rst``
     - in
     - 1
     - Functional reset, active high
   * - ``rst_early``
     - in
     - 1
     - Early functional reset, for the ``s_axis_tready`` register only
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser``
     - in
     - 64, 1, 1, 8
     - Input stream
   * - ``s_axis_tready``
     - out
     - 1
     - Input stream
   * - ``frame_error``
     - out
     - 1
     - One pulse for each dropped packet
   * - ``channel_read_enable``
     - in
     - 2
     - Sequencer read of all four macros of bank b
   * - ``channel_read_address``
     - in
     - 7
     - Word of the sequencer read
   * - ``channel_ce``, ``channel_we``
     - out
     - 8, 8
     - Access and write of channel macro m of bank b, bit 4b + m
   * - ``channel_address``
     - out
     - 14
     - Word for the four macros of bank b, bits 7b + 6 to 7b
   * - ``channel_wdata``
     - out
     - 64
     - Write data of every channel macro
   * - ``channel_full``
     - out
     - 2
     - Bank b holds a matrix for the sequencer
   * - ``channel_release``
     - in
     - 2
     - One-cycle pulse from the sequencer that frees bank b
   * - ``channel_exponent``
     - out
     - 14
     - e_h of the matrix in bank b, bits 7b + 6 to 7b
   * - ``channel_config``
     - out
     - 2 x 104
     - Configuration captured with the matrix in bank b (``config_t``)

Packets
~~~~~~~

A packet is accepted or dropped when its last beat, the beat with ``s_axis_tlast``, is decided in
cycle t + 1. A packet that runs past its length is read to its last beat, and the beats beyond the
length are discarded.

.. list-table::
   :header-rows: 1

   * - Packet
     - Last beat
     - Outcome
   * - Channel, a configuration in force
     - Beat 511
     - Handed to the sequencer
   * - Channel
     - Before beat 511, or after it
     - Dropped
   * - Channel, no configuration accepted since reset
     - Any
     - Dropped
   * - Configuration, map a permutation of streams 0 to 15
     - Beat 1
     - Applied
   * - Configuration
     - Beat 0, or after beat 1
     - Dropped
   * - Configuration, map not a permutation
     - Beat 1
     - Refused and dropped

The permutation is checked on beat 0 and the result is kept for beat 1. An applied configuration
is in force from cycle t + 2, where t is the transfer of its last beat. The next packet can start
in cycle t + 2 at the earliest, because ``s_axis_tready`` is low in cycle t + 1, so it takes the
new configuration, as does every later one. A refused or dropped configuration packet leaves the
configuration in force unchanged.

Channel bank writes
~~~~~~~~~~~~~~~~~~~

Beat 8a + b of a channel packet (antenna a, beat b of the antenna) is written to macro b / 2 of the
bank, at word 2a + (b mod 2), with one write in each cycle. Beats beyond 511 are not written. The
banks are filled in the order 0, 1, 0, 1 from reset. A channel packet that is dropped has written
some words into its bank, which stays free, and the next channel packet is written over them.

At the first beat of a channel packet, its e_h and the configuration in force are captured for
its bank into ``channel_exponent`` and ``channel_config``. When beat 511 is accepted, the bank's
``channel_full`` bit rises in cycle t + 2, together with the write request of that beat.

Frame errors
~~~~~~~~~~~~

``frame_error`` is high for exactly one cycle for each dropped packet, in cycle t + 2, where t is
the transfer of the packet's last beat. Packets end at least two cycles apart (see below), so two
pulses are always separated by a low cycle and can be counted.

Ready
~~~~~

``s_axis_tready`` falls only between packets, so a packet that has started is taken at one beat a
cycle. It is low in these cases and high otherwise:

* in reset, from the edge before ingress resets until the first cycle after the reset releases
* in cycle t + 1 after the transfer of the last beat of any packet
* from then on, while the bank that the next channel packet would be written into is full

The framing stage learns of a packet's end only in cycle t + 1, which is too late for the ready
register of that cycle. The register therefore takes ``s_axis_tvalid``, ``s_axis_tlast`` and its
own value directly from the pins and clears for one cycle after every last beat. In that cycle the
framing stage hands the bank over or drops the packet, and the value for cycle t + 2 already sees
whether the next bank is free. A configuration packet also waits while no bank is free. A stream
of back-to-back channel packets therefore takes 513 cycles a matrix, which is far below the
compute time of a matrix.

Packer
------

The packer reads beat 8a + k (user k of antenna a) from macro (a mod 8) / 4 of the bank, at word
8(4 floor(a / 8) + a mod 4) + k, one word in each cycle. It starts a bank when its ``beam_full``
bit is set, takes the banks in the order 0, 1, 0, 1 from reset, and starts the next bank in the
cycle after the last read of the previous one, so matrices can leave back to back.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst``
     - in
     - 1, 1
     - ``core_clk`` and the functional reset
   * - ``rst_early``
     - in
     - 1
     - Early functional reset, for the ``m_axis_tvalid`` register only
   * - ``beam_full``
     - in
     - 2
     - Bank b holds the beams of a matrix
   * - ``beam_exponent``
     - in
     - 16
     - e_out of the matrix in bank b, bits 8b + 7 to 8b, signed
   * - ``beam_release``
     - out
     - 2
     - One-cycle pulse that frees bank b
   * - ``beam_write_enable``
     - in
     - 4
     - Write request of the lanes into beam macro m of bank b, bit 2b + m
   * - ``beam_write_address``
     - in
     - 16
     - Word of the write into macro m of either bank, bits 8m + 7 to 8m
   * - ``beam_ce``, ``beam_we``
     - out
     - 4, 4
     - Access and write of beam macro m of bank b, bit 2b + m
   * - ``beam_address``
     - out
     - 32
     - Word of beam macro m of bank b, bits 8(2b + m) + 7 to 8(2b + m)
   * - ``beam_rdata``
     - in
     - 256
     - Read data of beam macro m of bank b, bits 64(2b + m) + 63 to 64(2b + m)
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``
     - out
     - 64, 1, 1, 8
     - Output stream
   * - ``m_axis_tready``
     - in
     - 1
     - Output stream

The write requests come from the registers that merge the lanes' beam writes. Their data goes
straight to the wrappers and does not pass the packer.

Read pipeline
~~~~~~~~~~~~~

A read is decided in one cycle, driven from the request register in the next, and its word is
valid at the wrapper two cycles later. It is then written into a skid buffer, from which the
output register loads. The decision cannot see the output handshake of the same cycle, so a word
holds its place from the decision until it leaves the buffer, which is five cycles. The buffer
therefore has five entries, and at most five words are between the decision and the output
register. With ``m_axis_tready`` high the output carries one beat in every cycle, and after any
stall it resumes at one beat a cycle from the buffer.

``m_axis_tvalid`` rises in the fifth cycle after ``beam_full`` rises for an idle packer.
``m_axis_tuser`` is the bank's e_out on every beat, ``m_axis_tlast`` is high on beat 511, and
``beam_release`` pulses in the cycle after beat 511 has transferred.

``m_axis_tready`` drives logic ahead of registers. A transfer takes place at the edge at which
``m_axis_tvalid`` and ``m_axis_tready`` are high, and the output register must load the next beat
at that same edge, so ``m_axis_tready`` enables the output register, the read side of the skid
buffer and the release register directly. These paths are a few gates long and are timed against
the input delay of the stream ports.

Hand-over
---------

Both bank pairs are handed over by a full flag that the producer sets and a release pulse from the
consumer. Each side keeps its own count of the bank order, which starts at bank 0 after reset.

.. list-table::
   :header-rows: 1

   * - Event
     - Rule
   * - ``channel_full[b]`` rises
     - In the same cycle as the last write request of the packet. The sequencer's read requests
       come from its own register, so its first read follows the last write
   * - Sequencer reads bank b
     - Only while ``channel_full[b]`` is set. ``channel_exponent`` and ``channel_config`` of bank b
       are stable for that time
   * - ``channel_release[b]``
     - A one-cycle pulse from a register, at the earliest in the cycle of the last read request of
       bank b. ``channel_full[b]`` falls at the edge that ends the pulse
   * - ``beam_full[b]`` rises
     - At the earliest in the cycle of the last write request into bank b.
       ``beam_exponent`` of bank b must stay stable while ``beam_full[b]`` is set
   * - ``beam_release[b]``
     - A one-cycle pulse in the cycle after beat 511 of bank b has transferred. The sequencer must
       clear ``beam_full[b]`` at the edge that ends the pulse and may write bank b from the next
       cycle

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that meet
     - Outcome
   * - Channel macro
     - An ingress write and a sequencer read of the same bank in one cycle
     - The write is made and the whole bank takes the write address, so the read returns the word
       at that address. It cannot happen, because ingress writes only banks whose full bit is clear
       and the sequencer reads only banks whose bit is set
   * - Beam macro
     - A packer read and a write of the lanes into the same macro in one cycle
     - The read is made and the write is lost. It cannot happen, because the packer reads only a
       bank whose full bit is set and the lanes write only a bank whose bit is clear
   * - Channel full bit
     - Set by ingress and a release from the sequencer for the same bank in one cycle
     - The release wins. It cannot happen, because ingress sets only a clear bit
   * - Configuration in force
     - A configuration packet's last beat and the first beat of the next channel packet
     - They transfer at least two cycles apart, and the channel packet takes the new configuration
   * - Captured configuration
     - A new channel packet and a sequencer read of the captured values
     - The values are captured only for a free bank, so a full bank's values never change

Reset
-----

``s_axis_tready`` and ``m_axis_tvalid`` go low at the edge before the rest of both units enters
reset, so no beat is accepted or presented at the edge at which they reset. A reset clears the
configuration in force, both full bits, any packet in progress and the skid buffer. An output
packet in flight is cut short without ``m_axis_tlast``. ``s_axis_tready`` is low in the first
cycle after the reset releases and high from the second, so the first beat after reset can
transfer in the second cycle, where it is taken as the first beat of a packet. A channel packet
that starts then is dropped, because no configuration is in force. In MBIST mode the functional
reset is held, so ``s_axis_tready``, ``m_axis_tvalid`` and ``frame_error`` stay low.
