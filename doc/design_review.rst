Design review
=============

The plan was reviewed before design work from the requirements and the plan alone, and the review
cases below were worked through it. Each row gives the failing case, its severity, the change made
to the plan, the test or run that covers it, and the state of that test. A second set of cases
(R2) was found later by reading the plan and the requirements, and each was run on the design as it
stands. A third set (C3) came from the first whole sign-off (runs/08) and a fourth (C4) from the
needs of the chip's integration. A fifth set (A5) came from a fresh review of the release 2.0 area
plan (plan, Cell budget), given only the requirements and the revised plan.

.. list-table::
   :header-rows: 1
   :widths: 6 26 7 26 20 15

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - DR-01
     - At 4 lanes a lane owns 34 factor entries for a 32-word macro and 128 workspace words for a 64-word
       one, and at 5 to 7 lanes rows and antennas have no owner
     - medium
     - The memories form 8 slices independent of LANES, lane l serves slices l and l + LANES, and
       elaboration refuses any LANES other than 4 or 8
     - The bench's workload at LANES = 8 (CI) and LANES = 4 (``make bench-lanes4``), each with its cycle
       figure
     - Passes: 8,790 cycles at 4 lanes, 4,712 at 8
   * - DR-02
     - With user 0 on streams 0 and 2 and user 1 on 1 and 3, a stream-ordered output word needs two user
       passes and read-modify-write of the single-port beam macro, about 5,046 cycles a matrix
     - high
     - Word k of an antenna holds user k's two samples, and the beam phase runs antenna by antenna over
       all users with M_0 to M_7 held in the sequencer, writing through a staging register in staggered
       cycles
     - Bench run ``config_change`` with a non-adjacent and a scrambled map, checked bit-exactly, and
       ``workload`` at the throughput goal
     - Passes
   * - DR-03
     - The bank gates' enables reset to 0 and their test pin is ``scan_en``, low in MBIST, so no macro
       sees an edge and every ``mbist_fail`` bit sets on good memories
     - high
     - Every gate is enabled while its reset is active, the bank and collar gates also by the BIST
       selection of their group, and the wrappers and collars take the MBIST reset
     - Bench run ``mbist`` on good memories on the RTL and on both netlists from random starts (sign-off
       gate simulation), and ``mbist_fault``, which must flag exactly one macro
     - Passes on the RTL and, in sign-off gate simulation, on both netlists (runs/05)
   * - DR-04
     - ``rst_n`` falling mid-cycle reaches about 20,000 reset inputs late, so a beat can be counted
       upstream and lost, and ``s_axis_tready`` can go metastable
     - high
     - ``reset_sync`` synchronizes both edges without an asynchronous clear, and the ``s_axis_tready``
       and ``m_axis_tvalid`` registers take the reset one cycle ahead of the rest
     - Bench run ``reset_midtraffic``, which checks that no beat is accepted or presented in reset, and
       offers a beat in the first cycle after reset
     - Passes
   * - DR-05
     - A zero channel column gives sigma_2 = 0 and s / 0, a map with a repeated stream gives a
       full-size beam in an arbitrary direction, and an identity channel at full scale wraps 32768 to
       -32768
     - high
     - A floor on sigma^2 with zero beams below it, refusal of a map that is not a permutation, and
       saturation of every beam part
     - Bench run ``extremes``: an all-zero channel, a single-layer user, a repeated-stream map and an
       identity channel at full scale, each against the model
     - Passes
   * - DR-06
     - With the mode SDCs' case analysis in the flow, BIST and shift-hold paths are first timed at
       sign-off, because an ICG with ENA or SE held at 1 passes no edge in the timer
     - medium
     - The flow times one SDC at 1.45 GHz with ``scan_en``, ``test_mode`` and ``mbist_mode`` free, and only
       the sign-off modes use case analysis
     - ``signoff run --only slack`` in ``mbist`` and ``shift`` on the first routed layout, recorded in
       runs/
     - Passes: slack met in mbist and shift at SS and FF (runs/06)
   * - DR-07
     - Lane tiles sized by dividing the width reach 64 to 68% of their free area and the spine 71%,
       rising to 77 to 88% after routing growth, while the macro bands hold little logic
     - medium
     - ``svd2x2`` and the MBIST controllers move into the bands, the spine narrows to about 15 um with
       only ``rsqrt``, ``sequencer``, ``lane_reduce`` and the broadcast registers, and the floorplan
       script reports each region's density
     - The floorplan script's region densities after placement, in CI and in runs/
     - Passes: tiles 57 to 64%, spine 64% and the SVD's region 67% after placement, and no cell in
       the keep-outs (runs/07)
   * - DR-08
     - The kit's macro Liberty gives about 3.9 mW a clocked macro pin, so the functional load is near
       160 mW and the IR drop about 4% against 3%
     - medium
     - The sign-off load is the binding one, bumps 50 um apart on each rail are modeled as 16 um pads,
       the M8 and M9 straps are sized for the load, and ``rclk`` and ``wclk`` are gated separately
     - Sign-off's ``ir`` check on the first routed layout, with the grid's sizing derived in the plan
     - Passes: 1.87% on VDD and 1.90% on VSS from the bumps (runs/06)
   * - DR-09
     - A stage has about 520 ps of logic at SS, and multiplier datapaths met 715 ps only at +57% area and
       36% SLVT, which would take the block past the machine's 110,000 cells
     - medium
     - Each multiplier is pipelined over three stages, one lane and ``rsqrt`` are trial-synthesized first,
       the unit table is rebuilt from those counts, and SLVT is budgeted per unit
     - The first synthesis's cell count by unit and the SLVT share (``scripts/check_vt.py``), with
       placed WNS within 35 ps at SS
     - The frozen RTL passed: 158,540 cells, SLVT 23.5% placed, placed WNS -18.5 ps (runs/07). The
       layout of the MBIST change misses the placed WNS: -42.5 ps at SS with SLVT 18.3% placed,
       156,742 cells, closed after routing (runs/11). Open
   * - DR-10
     - One solve-group gate drives 16 macro clock pins over about 330 um, 60 to 90 ps later than a lane
       register, which threatens the 60 ps skew and the macros' 50 ps input hold
     - medium
     - An ICG in each wrapper at the macro, enabled by bank and lane, and one per stack in the bands
     - The clock latency and skew script over every sink, macros included, by gate at SS and FF
     - Passes: 308.0 ps and 51.8 ps at SS, 195.6 ps and 22.9 ps at FF (runs/07)
   * - DR-11
     - 45% and 40% of 689.66 ps are 310.35 and 275.86 ps, so an SDC that types 310 and 275 is easier than
       the locked shares
     - medium
     - The SDC computes every port delay as its share of the period, which also gives the shift delays
     - ``signoff run --early`` on the placed layout in CI, in all three modes
     - Passes in all three modes
   * - R2-1
     - In MBIST all 36 macros run at once with both clocks of every register file open, about 234 mW
       against a grid sized for the functional 160 mW, so the March test runs below the signed-off
       supply
     - medium
     - The four memory groups are tested in turn, only the group under test is clocked, and the lane
       clocks stop in MBIST mode, so the largest group (16 register files, about 125 mW) stays within the
       functional load
     - Bench run ``mbist`` holds every session to the schedule (Interface, Memory BIST) against the
       20,000-cycle limit. Sign-off's power and ir checks with the activity of ``mbist`` in each turn
       (``make mbist-power``)
     - mbist passes in 5,818 cycles. The turn of all 16 factor register files at once dropped 4.52% on
       VDD (runs/08), which C3-2 mends
   * - R2-2
     - The diagonal loading had no defined scale against the block exponent, so a model and RTL sharing
       the wrong meaning would pass every test
     - medium
     - The loading is an absolute power (mantissa and exponent) in physical Gram units, aligned to each
       matrix's own exponent (Interface, Configuration packet)
     - Bench run ``lambda_scale``: one configuration over matrices with equal mantissas and different
       exponents, against the model and the double-precision reference
     - Passes
   * - R2-3
     - The configuration in force after reset was undefined, so a block reset alone would send useless
       matrices without ``frame_error``
     - medium
     - No configuration is in force after reset, and every channel packet is dropped with
       ``frame_error`` until a valid configuration has been accepted (Interface, Configuration in force)
     - Bench run ``first_after_reset``: a channel packet as the first transfer after reset
     - Passes
   * - C3-1
     - On the functional workload the Liberty gives the 36 macros about 20 mW, far below the
       requirements' 3 mW and 1.5 mW per active macro (72 mW for all of them), so no IR analysis showed
       the specified load
     - medium
     - Every IR analysis adds the requirements' figure for each macro kind active in it on top of the
       Liberty power (Plan, Clock and power): all four kinds in function, the kind under test in each
       MBIST turn. A common base configuration without the figures is included by the functional one
       and by one configuration per MBIST turn
     - Sign-off's power and ir checks in the functional configuration, within the whole sign-off
     - Passes: 1.18% on VDD and 1.45% on VSS at 199.6 mW, on the grid that follows the macros'
       current (Plan, Clock and power; runs/11 and 12)
   * - C3-2
     - The 16 factor register files stand in two rows along the spine and were tested at once, so their
       63 mW concentrated in one strip and the drop at ``u_factor_0_2`` read 4.5%
     - high
     - The factor group is tested in four sub-turns of four register files, one from every quarter of
       the rows, north and south in turn (Memories, March C- sequence), after the drop map of runs/08
     - Bench runs ``mbist`` and ``mbist_fault`` (schedule of 5,818 cycles, a fault planted in a
       register file of the last sub-turn sets exactly its bit). Sign-off's power and ir checks for each
       turn with its own macro figure (``make mbist-power``)
     - Passes: every turn within 3% with its own macro figure, worst 2.09% VDD in factor sub-turn 3
       and 2.50% VSS in the channel turn. The sub-turns alone read 5.12%, since the drop sat at each
       register file's connection to the grid, which the grid change mends (runs/11 and 12)
   * - C3-3
     - CI took about 70 minutes against 30, 46 of them in the sign-off command's routing and slack
       checks on the routed layout
     - low
     - CI judges the routed layout by the router's own marker count and the flow's own timer on the
       extracted parasitics, held against the pending list, and leaves the sign-off command's routing
       and slack checks to ``make signoff``. The function checks run beside the flow
     - A CI rehearsal in an empty clone, with the time of each step
     - Passes: 22 of 22 steps in 19.9 minutes in an empty clone of release 1.0 (runs/12)
   * - C3-4
     - Three mutants survived the sign-off's mutant check with a reason but no test or proof
     - medium
     - Each survivor gets a test that kills it or a proof by equivalence checking that it changes no
       output
     - Sign-off's mutant check and the project's own runs on each mutant by hand (Verification, Mutants)
     - The packer's access flag at reset is proved equal at the outputs by the equivalence checker
       for resets of two cycles or more, and the collar's functional read forced on by model checking
       under stated assumptions (Verification, Mutants), so neither is logic that an output can see.
       part_convert's zero flag is visible at ``svd2x2``'s outputs and hidden only by the sequencer's
       zeroing; its proof ended INCONCLUSIVE and no test kills it. Open
   * - C3-5
     - ``FIGURE lanes`` came from a plusarg kept equal to ``LANES`` by hand, so the throughput goal could
       be fed a wrong lane count
     - medium
     - The testbench takes the lane count from the design's own parameter and fails when a plusarg
       disagrees
     - A bench run with ``+lanes=8`` on the 4-lane design, which fails
     - Passes: ``+lanes=8`` on the 4-lane design fails with ``BENCH FAIL +lanes=8 disagrees with the
       4 lanes of the design``, and the runs without the plusarg print ``FIGURE lanes 4``
   * - C4-1
     - The hand-off SDCs sourced each other by repository path and the sign-off helper from a machine
       path, so no other team could read them
     - medium
     - One self-contained SDC per mode is generated from the flow's constraints and the final layout,
       with the port budgets as numbers against a named reference register and every exception with
       its reason
     - ``make handoff-check`` reads each back into the timer with the final netlist and SPEF beside
       the flow's own constraints and fails on a difference over 1 ps; seen to fail on a budget
       raised by 10 ps (runs/10)
     - Passes: 12 of 12 items on the final layout of release 1.0 (runs/12)
   * - C4-2
     - The Liberty model covered only the functional mode, and the abstract's blockages and supply
       pins were not held to the layout
     - medium
     - A model per mode at SS and FF, each written in a session of its own without driving cells. The
       abstract blocks M1 to M7 over the die and M8 only at the straps, with the supply on M9, and an
       own check holds its size, pin sides and supply pins to the final DEF
     - ``make handoff``, and the abstract check with its failing inputs in the scripts' tests
     - Passes: six models written, abstract check 7 of 7 (runs/12). Release 1.0's models were off by
       up to 284 ps at a chip top (runs/13); release 1.0.1's agree with flat timing within 1.04 ps at
       every port in every mode, with every arc present, and ``make handoff-check`` runs that check
       (runs/13)
   * - C4-3
     - The scan and BIST access description lacked the chain order, the session steps, the factor
       sub-turns and the macros' places, and no simulation ran from it
     - medium
     - The description lists every scan cell with its chain, position and inversion, the session steps
       and turns, the ``mbist_done`` edge and each ``mbist_fail`` bit's macro and place, and the
       scan-shift and MBIST netlist simulations take their sequences and expectations from it
     - ``make scan-sim`` and ``make mbist-sim`` on the final netlist, each seen to fail on a wrong
       description (runs/09)
     - Passes on the final netlist of release 1.0: every scan cell in its place, 36 of 36 planted
       faults in their own bits (runs/12)
   * - A5-1
     - One post-scaling multiplier a lane: at 4 lanes lane 3 holds rows 3, 7, 8 and 12, so four
       entries of columns 0 to 2 and three of columns 3 to 6. With r captured in cycle 8 the last
       write lands in cycle 10 + n, 14 for n = 4, against the 12-cycle loop
     - high
     - The change is dropped and the multipliers stay one a slice, which writes in cycles 11 and 12 at
       4 and at 8 lanes
     - RTL assertion ``loop_budget`` in every bench run
     - Plan changed; the change is not built
   * - A5-2
     - The lane table called the post-scaling multipliers two a slice while the loop text said up to
       two entries a lane, so the saving of one a lane could not be judged
     - medium
     - The plan states one multiplier a slice built from four 24 x 9 products, and that a lane scales
       up to four entries of a column at 4 lanes, two in each of two cycles
     - Plan text and the lane table of run 14
     - Done
   * - A5-3
     - The accumulators were counted in both groups: gating takes their 1,408 hold multiplexers a lane,
       and halving the entries then saves about 500 a lane, not 1,200. Both groups came to about
       110,490 cells
     - high
     - The second group is taken from the rows as the first group leaves them (accumulators -2,000),
       and the plan states its total of -37,200 with about 9,500 still to find. Fewer than 4 lanes is
       no answer, since the locked goals hold the lane count to 4 to 8
     - Synthesis after each step, with the cells by unit and by function (run records)
     - Open: 130,339 cells after the first group (run 15), 119,448 after three attempts (run 17),
       listed as pending
   * - A5-4
     - The lane_reduce sums come once in 48 cycles only at 4 lanes. At 8 lanes a user takes 24 cycles,
       and adders sized for 48 would double the user Gram there (192 to 384 cycles)
     - medium
     - The shared adders are sized for the pace at 8 lanes
     - ``make bench-lanes8`` with its cycle figure against 5,000
     - Passes: the four sums are added whole in the one cycle that the lanes hold them, with no
       sharing, and the 8-lane run keeps 4,712 cycles (run 15)
   * - A5-5
     - A shared multiplier in svd2x2 could not be checked against the user period at 8 lanes, 24
       cycles, and each cycle over it costs 8 cycles a matrix
     - medium
     - The change is held to 24 cycles a user at 8 lanes
     - ``make bench-lanes8`` with its cycle figure
     - Passes: one multiplier forms the 23 products of a user in 23 of every 24 cycles, and the
       8-lane run keeps 4,712 cycles (run 15)
   * - A5-6
     - Solves run slice by slice split each back-solve row of W^H over two passes, so either its row
       exponent takes two round trips (224 cycles more at 4 lanes, 9,014) or it is taken over 32
       antennas, which changes the output beats
     - medium
     - The plan states two round trips a row and the cycle cost. An exponent over half the antennas is
       ruled out
     - Bench workload, bit-exact, with its cycle figure
     - The change is not built
   * - A5-7
     - One copy of r for a lane's two slices at 4 lanes drives the post-scaling multipliers of both
       rows across the spine, twice the load of a release 1.0 copy, inside the two scaling cycles
     - low
     - One copy only where the placed timing allows it, judged at placement
     - Placed WNS at SS against -35 ps
     - Passes at release 1.0's outline: the paths from the one copy of r to the scaling products are
       the worst, at -12.5 ps (run 15)
   * - A5-8
     - The plan gives no cycle for the trailing-update reads and writes of the factor macros, so a
       double claim of a port by a change of the second group can be neither shown nor ruled out
     - medium
     - Before a change of the second group is built, the plan gives each factor port's use cycle by
       cycle from column j's diagonal read to column j + 1's at 4 and 8 lanes
     - An RTL assertion that no two requests claim one factor port in a cycle, in the bench at 4 and
       at 8 lanes
     - Done: the table is in the plan (Factorization loop), checked against a trace of the bench at 4
       and 8 lanes in both schedules, and the assertions ``factor_read_port`` and
       ``factor_write_port`` pass in every bench run of the two-pass schedule (run 16).
       ``factor_write_port`` was seen to fire on a sequencer that starts the updates at tick 4;
       ``factor_read_port`` has not been seen to fire
