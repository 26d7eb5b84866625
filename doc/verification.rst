Verification
============

The top-level testbench ``precoder_tb`` (``tb/precoder_tb.sv``) drives the block through its ports
alone and checks every output beat bit for bit against the vectors of the Python model. It was
written from the interface specification (Interface) and does not look inside ``dut``. Each run
replays one case from ``tests/cases/NAME/``, which ``model/gen_cases.py`` generates in the format of
the section on vector files below. The macro models in ``tb/macros/`` stand for the kit's memories
in every run. They count their reads and writes, and one of them can hold a planted stuck-at bit.

Testbench
---------

Every input of the block changes at the falling edge of ``core_clk``, and every output is sampled at
the rising edge, so the checks do not depend on the order in which the simulator runs processes.
The input beats of ``in.hex`` are offered in order, and a line ``IDLE N`` holds ``s_axis_tvalid`` low
for N cycles before the next beat. An offered beat stays unchanged until it transfers. Each beat that
transfers on the output is compared with the next line of ``out.hex`` in ``m_axis_tuser``,
``m_axis_tlast`` and ``m_axis_tdata``.

The testbench classifies every accepted input packet by the rules of the section on dropped packets
in the interface specification. It expects one ``frame_error`` pulse within 4 cycles of the last
beat of every packet that must be dropped, and fails on a pulse that no dropped packet explains. At
the end of a run its count of dropped packets must equal ``frame_errors`` in ``meta.txt``, its count
of accepted channel packets must equal ``matrices``, each drop must fall on the input beat that
``frame_error_beats`` gives, and every expected output beat must have arrived. After the last beat
the testbench waits 300 cycles, and any further beat fails the run.

The following checks apply in every run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - Output stability
     - While ``m_axis_tvalid`` is high and ``m_axis_tready`` low, ``m_axis_tvalid`` stays high and
       ``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast`` do not change
   * - Output exponent
     - ``m_axis_tuser`` is the same on every beat of a packet
   * - Whole packets
     - ``s_axis_tready`` stays high from the first beat of an input packet to its last. Without output
       backpressure the 512 beats of an output packet transfer in consecutive cycles
   * - Reset
     - From the fifth rising edge at which ``rst_n`` is low, ``s_axis_tready`` and ``m_axis_tvalid``
       are low. From the sixth, ``frame_error``, ``mbist_done`` and ``mbist_fail`` are low
   * - First access
     - A beat is offered from the first cycle after ``rst_n`` rises and must transfer within 8 cycles
   * - Known outputs
     - Once the reset has acted, ``s_axis_tready``, ``frame_error``, ``m_axis_tvalid``,
       ``m_axis_tlast``, ``mbist_done``, ``mbist_fail`` and ``scan_out`` are never unknown, nor are
       ``m_axis_tdata`` and ``m_axis_tuser`` while ``m_axis_tvalid`` is high
   * - MBIST mode
     - With ``mbist_mode`` high and ``rst_n`` high, ``s_axis_tready``, ``m_axis_tvalid`` and
       ``frame_error`` are low. ``mbist_done`` is low unless ``mbist_start`` has risen since the reset
   * - Watchdog
     - A run fails when it takes longer than twice the throughput goal for each matrix it sends, with
       a margin of about 30,000 cycles, and an MBIST session fails when it takes more than 20,000
       cycles

Four assertions in the RTL act in every simulation, the netlist simulations aside, where synthesis
has removed them. ``loop_budget`` holds the factorization loop to 12 cycles, ``svd_pace`` holds the
users' arrival at ``svd2x2`` to its pace, ``sum_pace`` lets a user's sums reach ``lane_reduce`` only
after the user before has left it, and ``read_port_free`` holds a lane's shared accumulator read port
free whenever an accumulation needs it. The testbench also requires each change of
``scan_en``, ``test_mode`` or ``mbist_mode`` to hold for seven clocks, which the layout's constraints
assume. That check failed in the ``mbist`` run when the testbench ended one BIST session and began
the next four clocks later, and that gap is now eight clocks.

The reset limits follow from the interface specification. ``rst_n`` acts within 4 cycles, and
``s_axis_tready`` and ``m_axis_tvalid`` go low one cycle before the rest of the block, so the two
handshake outputs must be low at the fifth edge and the other outputs at the sixth. The known-output
check only acts in the four-state simulator, because Verilator has no unknown values.

Runs
----

Each run is one entry of the testbench's plusargs in ``design.json``. The sign-off command adds
``+period_ns`` last, and the testbench uses it as the clock period.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Run
     - Stimulus
     - Checks and figures
   * - ``workload``
     - A configuration and a sustained run of matrices, offered back to back, with ``m_axis_tready``
       always high. Its activity gives the power figure
     - Every beat. ``FIGURE matrix_cycles N`` is the largest number of cycles between the starts of
       successive output packets after the first, and must not exceed 600 + 35,200 / L.
       ``FIGURE lanes L`` gives L, the ``LANES`` of the design's package
   * - ``config_change``
     - Configurations with a non-adjacent and a scrambled user-to-stream map, each sent while earlier
       matrices are still buffered or computed
     - Every beat, and the same throughput limit as ``workload``
   * - ``backpressure``
     - The six matrices of ``workload`` with random gaps in ``s_axis_tvalid`` (30% of the cycles),
       random ``m_axis_tready`` (low in 40% of the cycles), and one stall of 6,000 cycles at output
       beat 100, which fills the beam and channel banks and stops the input
     - Every beat under backpressure on both streams
   * - ``malformed``
     - Short and long channel packets, a refused map, and configuration packets of the wrong length
     - Every ``frame_error`` pulse against its dropped packet, and the matrices that follow
   * - ``first_after_reset``
     - A channel packet as the first transfer after reset, then a configuration and a matrix. The
       first 8 cycles of the reset have ``test_mode`` high, so the synchronizer bypass is used
     - The first packet is dropped with ``frame_error``, and the matrix that follows is correct
   * - ``reset_midtraffic``
     - The case is sent three times over without a pause, and ``rst_n`` is asserted when 200 beats of
       the first output packet have left, while full channel banks hold the input back. After
       release the input is held in the middle of the second lap's first channel packet, and
       ``rst_n`` is asserted again at output beat 200 with the next beat offered. After each release
       a configuration beat is offered in the first cycle, and after the second the case is sent once
     - An output packet is in flight at both resets and an input packet at the second, the offered
       beat is not taken, the output packet ends without ``m_axis_tlast``, the first beat after each
       release transfers within 8 cycles, and every beat after the second release is correct
   * - ``extremes``
     - An all-zero channel, a user with a zero channel column, an identity channel at full output
       scale, and a map that names a stream twice
     - Every beat, and the refused map's ``frame_error``
   * - ``lambda_scale``
     - Matrices of equal mantissas with different block exponents under one diagonal loading
     - Every beat
   * - ``mbist``
     - ``mbist_mode`` set while ``rst_n`` is low, the reset released and ``mbist_start`` raised. After
       ``mbist_done`` a second rising edge of ``mbist_start`` is given. A second session is reset
       2,000 cycles after its start, and a third runs to the end. Then a reset with ``mbist_mode``
       low and the first matrix of ``workload``
     - ``FIGURE mbist_cycles N`` from the start to ``mbist_done`` of the first session, at most
       20,000, and every session takes the cycles of the schedule (Interface, Memory BIST). Each
       factor sub-turn accesses exactly its own register files (below). One
       line for each of the 36 macros with its result, and all must pass. ``mbist_done`` and ``mbist_fail`` hold until the
       reset and are low after it, and the matrix after the last reset is correct
   * - ``mbist_fault``
     - Four sessions as in ``mbist``, each from its own reset, with one stuck bit in one macro of each
       kind in turn: channel bank 1 macro 2 (bit 6), factor bank 0 slice 5 (bit 13), solve slice 3
       (bit 27) and beam bank 1 macro 0 (bit 34). With ``+fault_macro`` there is one session with the
       fault in that macro
     - Exactly the planted macro's ``mbist_fail`` bit is set in each session, every session takes the
       cycles of the schedule, and the matrix after the last reset is correct

Every run except ``workload`` also raises ``mbist_start`` for 8 cycles in functional mode, 600
cycles after the reset, which must change nothing.

In every BIST session that runs to the end, ``mbist`` and ``mbist_fault`` alike, the testbench
counts the accesses of the 16 Gram and factor register files in the window of each factor sub-turn,
from the edge at which the sub-turn begins to the edge at which it ends (Interface, Memory BIST).
Each of the sub-turn's four register files must be read or written exactly 320 times, 10 times for
each of its 32 words, and the other twelve not at all. The counts are read at the falling edge of
``core_clk``, after the macro clocks of the rising edge. With the expected files of sub-turns 1 and
2 swapped, the ``mbist`` run fails on all eight files of both sub-turns in each of its two complete
sessions::

   BENCH FAIL factor sub-turn 1: factor bank 0 slice 1 (bit 9) accessed 0 times, expected 320 (cycle 1970)
   BENCH FAIL factor sub-turn 1: factor bank 1 slice 1 (bit 17) accessed 320 times, expected 0 (cycle 1970)

The first session of ``mbist`` gives the activity of the MBIST power figure. Because the testbench
sees only the ports, it places the power windows from the schedule. It prints them in ns as
``FIGURE mbist_from_ns`` and ``FIGURE mbist_to_ns`` for the whole session, from the first edge with
``mbist_start`` high to the edge at which ``mbist_done`` is first high, and as
``FIGURE mbist_GROUP_from_ns`` and ``FIGURE mbist_GROUP_to_ns`` for each group's turn, where GROUP is
``channel``, ``factor``, ``solve`` or ``beam``. The period is measured over the session, because the
simulator rounds the half period to its time precision (0.345 ns for 0.6897 ns).

Plusargs
--------

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Plusarg
     - Default
     - Use
   * - ``+test=NAME``
     - ``workload``
     - Selects the run
   * - ``+case=NAME``
     - the run's name
     - Case folder under ``tests/cases/``. ``backpressure``, ``mbist`` and ``mbist_fault`` use
       ``workload``
   * - ``+period_ns=T``
     - 0.6897
     - Clock period in nanoseconds
   * - ``+lanes=L``
     - none
     - Lane count that the run expects. The testbench takes the lane count from ``LANES`` of
       ``precoder_pkg``, and a run given another L fails at once
   * - ``+seed=N``
     - 1
     - Seed of the testbench's own random generator (``backpressure``)
   * - ``+stall_cycles=N``
     - 6,000
     - Length of the output stall in ``backpressure``
   * - ``+watchdog_cycles=N``
     - from the case
     - Cycle limit of the run
   * - ``+fault_macro=N``
     - none
     - ``mbist_fail`` bit of the macro that holds the planted fault, for a single session
   * - ``+fault_instance=NAME``
     - from ``+fault_macro``
     - Instance name that the macro models match against their own path
   * - ``+fault_word=N``, ``+fault_bit=N``, ``+fault_value=V``
     - 5, 9, 1
     - Word, bit and stuck value of the planted fault in a single session
   * - ``+reset_in_beat=N``, ``+reset_out_beat=N``
     - one case plus 202 (1,228), and 200
     - Input beat at which ``reset_midtraffic`` holds the input before its second reset, counted over
       the repeated case, and the output beat after which both resets are asserted

The testbench draws its random numbers from its own generator, so a seed gives the same run in
every simulator.

Vector files
------------

A case folder holds three files. ``in.hex`` has one input beat a line, ``TUSER TLAST TDATA`` as 2, 1
and 16 hexadecimal digits, and a line ``IDLE N`` inserts N idle cycles before the next beat.
``out.hex`` has one expected output beat a line in the same format. ``meta.txt`` has ``key value``
lines, of which the testbench reads ``matrices``, ``frame_errors`` and ``frame_error_beats``. The case
for ``reset_midtraffic`` must begin with a configuration and hold at least two channel packets, and
the throughput runs need at least three matrices.

Running
-------

``signoff run signoff/precoder.toml --only design,bench`` builds the testbench with Verilator
(``--binary --timing``) and runs every entry from the project's root. The same runs go through the
four-state simulator, whose command lines are in ``tools/``. A run passes when its last line is
``BENCH PASS``. A failing check prints ``BENCH FAIL`` with the cycle, the run stops after 20
failures, and it ends with ``$fatal``.

Mutants, coverage and netlists
------------------------------

The sign-off command's mutant check draws 30 mutants over all modules and 20 more in control logic
and runs every bench run on each. The runs catch enough of both draws to pass. On release 1.0 three
mutants survive. Each was applied by hand to a copy of the RTL, and every bench run passes on each
copy. After the first round of release 2.0's area changes four more survive in the check of commit
26d37ef (run 15), listed after the first three. The whole sign-off of release 2.0 at 0d0b87c
(run 20) caught 27 of 30 and 17 of 20, and its six survivors are those of the table except the
test pin of the collar's read-data gate. The whole sign-off of 884aa0f (run 21), on the same RTL,
caught the same counts with the same six survivors.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Status
   * - ``part_convert.sv`` line 16, ``force_zero_1`` stuck at 0 in ``svd2x2``'s output conversion
     - Not seen at a port, not proved. A part is forced to zero for a pair of zero flags (a zero
       input, or the small singular value below the floor), for a user whose gains are zero, and
       for the imaginary part of the small column when the off-diagonal element is zero. In the last
       two cases the part's mantissa is zero already, and in the first the sequencer zeroes the
       column from ``svd2x2``'s zero flags. The ``extremes`` case has two floored columns and both
       stay zero with the mutant. The equivalence checker finds no difference behind the
       sequencer's masking but ends with no answer (below)
   * - ``packer.sv`` line 91, the reset of ``access_valid``
     - Proved equivalent at the packer's ports for every reset of two cycles or more, which the
       reset rule of the interface specification gives through the synchronizer (at least 8
       cycles). With resets of one cycle the same check finds a stale beat on ``m_axis_tdata``.
       The reset of ``access_valid`` is logic that no output can see
   * - ``mbist_collar.sv`` line 61, ``func_read`` stuck at 1 in the read register's enable
       (``u_solve_0``)
     - Proved equivalent at the readers of ``sram_solve`` under the assumptions below. The read
       register then loads on every cycle in functional mode, but the register file's output
       changes only at a read edge, so both designs hold the same word from two cycles after the
       first read that follows a reset. Before that read the mutant's register may hold a word read
       in the reset where the design keeps the older one, and no reader takes it. The enable is
       logic that no reader sees
   * - ``split_multiplier.sv``, bit 12 of the sum that forms ``svd2x2``'s wide product stuck at 0
     - Seen at the outputs of ``svd2x2`` and of the block for small exact values, which no bench
       run gives (below). Killed by ``make unit-split``
   * - ``clock_gate.sv``, the test pin of a factor collar's read-data gate stuck at 0
       (``u_factor_0_1``)
     - Killed by ``make unit-collar``. The test pin acts only while ``scan_en`` is high, which no
       bench run drives, and with it stuck the read-data register keeps its word in scan shift
       unless a read was issued in the cycle before. The collar's testbench (below) requires the
       register to take the macro output at every edge with ``scan_en`` high and fails on a copy of
       the collar whose gate has its test enable tied low
   * - ``mac_lane.sv``, ``magnitude_clear``: the first-antenna test inverted
     - Seen at the lane's ``magnitude_bits`` for two cycles at the start of a Gram, and equivalent
       at the block's ports by the sequencer's schedule (below, not proved). Killed by ``make
       unit-lane``
   * - ``mac_lane.sv`` line 1053, the ``accumulating`` term in the enable of accumulator entry 12's
       gate stuck at 1 (``lanes[0]``, ``acc_entry[12].u_gate``)
     - Proved equivalent at the lane's ports from the first edge in reset on, for any inputs (below).
       The gate then opens for every tag with index 12, whatever its kind. Only the accumulating
       kinds set a tag's index, and the tag pipeline is reset as a whole, so a tag of no operation
       or of a trailing update always has index 0 and the enable never changes. The proof passes
       at 2 and 8 lanes as well, and at 8 lanes a lane has only 8 entries, so ``make bench-lanes8``
       has no entry 12 to show. Every bench run passes on a copy of the RTL with the mutant in lane
       0, while the workload case fails at its first matrix when entry 12's enable is held high
       instead

The packer proof compares the packer behind a reset stretched to two cycles
(``tb/proofs/packer_reset.sv``) with the same around the mutant, from a reset of two cycles and with
every register free. ``make equiv-packer-reset`` repeats it. CI runs this proof, the collar proof
and the lane proof below as one step (``mutant-proofs``), in about 20 s.

The collar proof, ``make proof-solve-read``, compares ``sram_solve`` with its copy around the mutant
collar by model checking (SymbiYosys, with ABC's property-directed reachability), because the
equivalence checker finds no relation between the two read registers and ends with no answer
(``make equiv-solve-read``). Both designs start from any state, held in reset up to the first
clock edge (``tb/proofs/solve_read.sv`` and ``tb/proofs/solve_read_miter.sv``). The proof compares
the word that a reader takes and ``bist_fail``, and assumes the following.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Assumption
     - Source
   * - The register file changes ``rdata_out`` only at a rising edge of ``rclk`` with ``ren_in``
       high
     - The kit's register file and the testbench's model. The proof's model
       (``tb/proofs/fakeregfile_64x64.sv``) returns the word on its write-data pins there, which the
       proof leaves free in functional mode, so any word can be read. The kit's clock gate is
       modelled as a latch and an AND gate
   * - A reader takes ``rdata`` from two cycles after a request made outside reset, and is held in
       reset by the functional reset, which MBIST mode asserts as well
     - Memories, Functional access. The proof's reader keeps taking the word after the first such
       request, which covers a reader that takes it exactly two cycles after each request. Whether
       the lanes keep to this rule is left to the bench runs
   * - Every reset lasts three cycles or more, and ``mbist_mode`` changes only in reset
     - The reset rule (at least 8 cycles) and the rule for the test controls in the interface
       specification
   * - ``scan_en`` is low
     - Functional and MBIST mode

The check passes in 7 s. With a reader that takes ``rdata`` in every cycle it fails at the first
edge, where the two read registers still hold their power-up words::

   Assert failed in solve_read_miter: solve_read_miter.sv:68.7-68.44

It fails the same way with a register file model that loads at every edge of ``rclk`` whatever
``ren_in`` holds, because the gate also opens in reset and for a BIST read.

The lane proof, ``make proof-accumulator-tag``, shows by model checking (SymbiYosys, with ABC's
property-directed reachability) that every tag at the accumulators whose kind does not accumulate
has index 0, from the first edge in reset on, with every input and every register free
(``tb/proofs/accumulator_tag.sv``, bound into ``mac_lane``). In every state where this holds the
mutant's enable equals the design's, so the two designs pass through the same states from a common
state at the first reset edge, where the registers without reset are free in both. The check
passes in 3 s. ``PROOF_LANE`` takes another copy of the lane, and a copy whose trailing update tags
carry index 12 fails within 2 s::

   Assert failed in mac_lane: _witness_.assert_auto_add_cc_44_add_formal_2994

The fault is still testable in the stitched netlist, where a scan load can set such a tag before a
capture edge.

The proof for ``part_convert.sv`` line 16, ``make equiv-svd-zero``, compares ``svd2x2`` with its
copy around the mutant converter behind the sequencer's use of the results
(``tb/proofs/svd_zero.sv``): a user's matrix is taken at ``out_valid``, and a column whose zero
flag is set is read as zero, as the sequencer does when it builds the beam coefficients. It starts
from any state and a reset of two cycles. The equivalence checker has found no difference but ends
with no answer after 15 minutes. The parts of a flagged column differ between the two designs until
the next user overwrites them, and a proof needs that relation and the zero mantissas of a user
with zero gains, which the search does not find. Without the mask (a harness that takes ``m`` at
``out_valid`` as it is) the same job finds the mutant in two minutes, on a bottom part of column 1,
so the mutant is seen at ``svd2x2``'s own outputs and only the sequencer's zeroing hides it.

The wide multiplier's mutant clears bit 12 of the registered product, because the partial sum
that it changes has no further addend below bit 24. ``svd2x2`` rounds its floating products at
bit 22 or 23 of the 48-bit product (``float_round.sv``), so bit 12 reaches its outputs only through
the exact squares (``svd2x2.sv`` lines 301 to 326). x^2 and y^2 form P, h^2 joins them in T2, and
t^2 gives det and the floor test. Each of these values is converted to 24 bits, and bit 12 changes
the conversion only where the value has about 37 bits or fewer, or where a borrow from bit 12
reaches the rounding bit. With c01 = 64 (P = 4096) the mutant reads P as 0 and takes the user as
diagonal, which changes the sign of m[1][1] in a simulation of ``svd2x2`` alone. At the block's
ports such a user has two streams that are almost orthogonal and of almost equal power. An identity
channel with one small shared sample in streams 0 and 1 gives C = (727866522, 727866457, 36, 0),
where h^2 = 4225 has bit 12 set, and the Python model with the mutant changes six beam parts of
user 0. The bench cases hold no such user. Where they are not zero, P is at least 2^42, T2 at least
2^47 and det at least 2^45 over their 240 users, and the model with the mutant gives the same M,
e_m and zero flags for every one of them. The cases are locked, so the unit testbench of
``split_multiplier`` kills the mutant.

``magnitude_clear`` (``mac_lane.sv`` line 1168) clears a lane's magnitude bits in the cycle after
the lane takes the first command of a Gram (pass 0, antenna 0, first half). With the antenna test
inverted the bits are cleared at the first half of antennas 1 to 63 of pass 0 instead. The bits
left by the previous matrix's back solve then stay two cycles longer, and both designs hold zero
from the third cycle. Nothing adds to the bits during pass 0, because the diagonals of a pass
arrive 8 cycles after its last command and the row bits come only in the back solve. The sequencer
reads the bits through the register of ``lane_reduce`` only for the Gram shift, 11 cycles after the
last command of the last diagonal pass, and for the row exponents in the back solve
(``sequencer.sv`` lines 771 and 865). A Gram always starts from IDLE and sends all 128 words of
every pass. No input of the block therefore changes an output, in function or in MBIST mode, which
holds the lanes in reset. A proof would need the sequencer and the lanes together, with the lanes'
bits compared only where the sequencer reads them, or an invariant that the two registers agree
outside the first three cycles of a Gram. Neither has been made. ``make unit-lane`` kills the
mutant because it holds the lane to the clear in the cycle after the first Gram command, which is
stricter than the block needs.

Coverage over all runs is above 90% of lines and branches. The bench passes in gate simulation on
the synthesized and on the final netlist, from three random starts and from all ones (sign-off run
of runs/05).

Five units have testbenches of their own. ``make unit-multiplier`` runs ``complex_multiplier``
(24 x 17, three real products) beside release 1.0's 24 x 24 four-product form and the integer
products, for every combination of the corner operands of each width and 4 million random inputs,
and 1 million trailing updates of 23-bit parts taken in two passes, whose joined product must equal
the 24 x 24 product bit for bit and whose term must equal its rounding at 22 bits. The testbench
joins the passes with a copy of the lane's combine, so the lane's own combine is covered by the
bench alone. ``make unit-reduce`` runs ``lane_reduce`` beside the two-stage adder tree for 200,000
users, half of them at the closest pace of the lanes (24 cycles), with lane sums, magnitude bits
and lags that change every cycle. Both are compared with their release 1.0 forms on every output
cycle.

``make unit-collar`` runs ``mbist_collar`` in the four wrapper shapes (5, 6, 7 and 8 address bits,
46 or 64 data bits) against a cycle reference written from the Memories chapter, 200,000 cycles each. The
stimulus mixes functional reads, from rare to back to back, against a macro output that changes in
every cycle, March C- runs on a macro model with and without a stuck bit, some cut short by a
reset, and scan shift with every other input free, in which the read-data register must take its
input at every edge. Every output bit that the reference knows is compared in every cycle from
power-up on, and after each complete March C- run the fail flag must equal the planted fault.

``make unit-split`` compares ``split_multiplier`` with the integer product on every output cycle,
for a lone one at each product bit, every pair of 16 corner operands, every operand pair of an
8-bit form of the unit and 4 million random operands. A quarter of the random operands are squares
and some are mantissas, as ``svd2x2`` gives them. Every product bit must have been both 0 and 1.

``make unit-lane`` runs the Gram phase of all four lanes on the sequencer's schedule, for 200
random channels and loadings, with zero, full-scale and single-antenna channels among them, and a
reset at a random point of one Gram in eight. The testbench computes the Gram itself and checks
every factor word that a Gram stores against rnd(G, g) with the loading on the diagonals, every word
of the workspace copy of conj(H), the request ports that a Gram leaves idle, and the magnitude bits
in every cycle. The bits must read 0 from the cycle after a lane takes a Gram's first command, reach
the OR of the lane's diagonals with their loading by the cycle in which the sequencer reads them,
and then hold until the next Gram. The factorization, the solves with their row bits, the user
Grams and the beams are left to the bench.

``make unit`` runs all five in about 30 s. ``UNIT_MULTIPLIER``, ``UNIT_REDUCE``, ``UNIT_COLLAR``,
``UNIT_SPLIT`` and ``UNIT_LANE`` each take another copy of the unit, so that a faulty copy can be
seen to fail.

The project's own netlist simulations are ``make scan-sim``, which flushes all 16 chains of the
final netlist at 200 MHz against the scan access description, and ``make reset-sim``, which checks
in the four-state simulator that no control output is unknown after reset, in function, MBIST and
test mode, on the RTL and on the synthesized netlist. The 8-lane build runs with ``make
bench-lanes8``.

``FIGURE lanes`` and the throughput limit take the lane count from ``LANES`` of ``precoder_pkg``,
which the testbench reads as a package parameter and never as a parameter of ``dut``. The runs of
``design.json`` give no ``+lanes``. ``make bench-lanes8`` still gives ``+lanes=8``, which confirms
that its copy of the package has 8 lanes. On the 4-lane design a run with ``+lanes=8`` ends at once::

   BENCH FAIL +lanes=8 disagrees with the 4 lanes of the design (cycle 0)
