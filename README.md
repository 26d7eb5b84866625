# Encausto-PRC precoder

A block-diagonalization precoder for 64-antenna TDD massive MIMO, built as one flat block
(`precoder`) on ASAP7 at 1.45 GHz. For each calibrated 64 x 16 complex channel (8 users of 2
streams) it forms the diagonally loaded Gram matrix, factors it by Cholesky, runs the forward and
back triangular solves, and rotates each user's two nulling columns by a 2 x 2 SVD into two
power-normalized beams. The channel arrives on an AXI4-Stream input on the west edge and the beams
leave on an AXI4-Stream output on the east edge. The block holds 36 of the kit's SRAM macros behind
wrappers with memory BIST, and full scan in 16 chains.

![final layout](doc/layout.png)

The picture is the final routed layout of release 2.0 (die 269.460 x 169.290 um), written by
`make readme-picture` from the final DEF, with the supply straps of M8 and M9 left out: the
channel banks on the west edge, the four lanes in two rows around the spine with their factor
register files beside it and their solve macros on the outer edges, and the beam banks on the east
edge below the SVD unit. [doc/placement.png](doc/placement.png) shows the placed cells.

**Status.** Release 2.0 is commit 884aa0f (tag `v2.0`): the same function, ports, modes and
constraints as release 1.0.1, at 119,448 synthesized cells instead of 156,706, on a die of 45,617
um2 instead of 52,751. From a clean clone of it with an empty `build/` and nothing run before it,
one whole `make signoff SIGNOFF_FLAGS=--record` rebuilt synthesis and the layout and gave
**SIGNOFF OPEN**: every check passed in func, mbist and shift, the RTL-to-netlist check `rtl`
among them, except the size goal, which stands in `signoff/pending` after three attempts (runs 15
to 17). Release 2.0 goes out at that figure (plan, Cell budget). The same `make signoff` then ran
the project's scripts (clock, floorplan, scan, SLVT), the scan-shift, MBIST and reset simulations
and the power and IR checks of every MBIST turn, and all passed (6 of 6 steps). The hand-off views
were built in the same clone and `make handoff-check` passed (runs/21). Release 1.0.1 (commit
814481e, tag `v1.0.1`) and release 1.0 (commit 6e0f33d, tag `v1.0`) stay as they were signed off,
with **SIGNOFF PASS** (runs/12 and 13). The earlier release 2.0 candidates, commits 1a46e1d (run
19) and 0d0b87c (run 20), are replaced: on 0d0b87c's layout the project's floorplan check fails two
collars placed behind their macros.

| Release 2.0 against release 1.0 | Release 1.0 (1.0.1) | Release 2.0 | From |
|---|---|---|---|
| Synthesized cells (goal 110,000) | 156,706 | 119,448 | sign-off size, runs/21 |
| Registers | 30,554 | 27,065 | sign-off, runs/21 |
| Die | 52,750.9 um2 | 45,616.9 um2 | sign-off goals, runs/21 |
| Standard-cell area, final | 25,652.4 um2 | 21,508.9 um2 | sign-off, runs/21 |
| Setup at SS, hold at FF (sign-off) | +9.4 and +5.1 ps | +11.0 and +5.2 ps | sign-off slack, runs/21 |
| Clock insertion and skew at SS | 313.3 and 46.2 ps | 322.4 and 57.0 ps | clock script, runs/21 |
| Power, functional workload at TT | 199.6 mW | 155.3 mW | sign-off power, runs/21 |
| Throughput at 4 and 8 lanes (limits 9,400 and 5,000) | 8,790 and 4,712 cycles | 9,270 and 4,952 cycles | bench, `make bench-lanes8` |

The head of main is release 2.0 with the documents and run record of its sign-off after it, and
corrections to the documents and to one script comment (a492745), none of which touches the RTL,
the constraints or the layout flow. `runs/signoff.csv` holds the figures that the sign-off of
884aa0f recorded.

## Targets and results

Figures come from run 21 (the whole sign-off of release 2.0 from a clean checkout, commit 884aa0f)
unless a row names another run.

| Target | Limit | Result | From |
|---|---|---|---|
| Clock, SS 0.63 V 100 C | 1.45 GHz (689.7 ps) | setup met in func, mbist and shift at SS, TT and FF (54 of 54 items), worst +11.0 ps at SS (the 2 x 2 SVD's wide multiplier) | sign-off slack, runs/21 |
| Hold at FF | 0 ps | +5.2 ps worst, all modes | sign-off slack, runs/21 |
| Placed WNS at SS | -35 ps at most | 0.0 ps, no failing endpoint, with the layout stages' port margin | placement, runs/21 |
| Throughput at 4 lanes | 600 + 35,200 / LANES = 9,400 cycles | 9,270 cycles a matrix, lane count from the design's own parameter | bench workload |
| Throughput at 8 lanes | 5,000 cycles | 4,952 cycles a matrix | `make bench-lanes8`, runs/16 |
| Factor-bank diagonal read to last scaled write | 12 cycles | 12 cycles, held by the RTL assertion `loop_budget` | bench, all runs |
| MBIST, full simulation | under 20,000 cycles | 5,818 cycles in 7 turns (4 factor sub-turns), every macro reported; netlist simulation from the access description finds a fault in each of the 36 macros | bench mbist, `make mbist-sim`, runs/21 |
| Cells | 85,000 planned, 170,000 ceiling, 110,000 goal of release 2.0 | **119,448** at LANES = 4 (the sign-off's count), goal missed and pending | sign-off size and goals, runs/21 |
| LANES | 4 to 8 | 4 | plan, Cell budget |
| Core and die | 1.6 : 1 at 62%, die at most 52,751 um2 and 45,617 um2 for release 2.0 | core 267.300 x 167.130 um, 62.0% by the plan's derivation and 62.4% by the floorplan check after the scan swap; die 45,616.9 um2 | floorplan check, sign-off goals |
| Clock insertion at SS and FF | 380 ps | 322.4 ps and 208.3 ps | clock script, runs/21 |
| Clock skew at SS and FF | 60 ps | 57.0 ps and 34.1 ps | clock script, runs/21 |
| SLVT share | 25% | 23.2% of 158,715 cells, final | SLVT check, runs/21 |
| Scan | 16 chains within 5% | 16 chains of 1,691 to 1,692 flops (0.1%), every cell checked in the shift simulation | scan check, `make scan-sim`, runs/21 |
| Stream in, stream out, test control delays | 310.4, 275.9, 344.8 ps | computed as 45%, 40% and 50% of the period; sdc check passed | sign-off, runs/21 |
| Static IR drop, function | 3% per rail, with 3 mW and 1.5 mW per active macro added | 1.28% VDD, 1.33% VSS at 155.3 mW | sign-off power and ir, runs/21 |
| Static IR drop, each MBIST turn | 3% per rail, with the turn's macro figure added | every turn passes; worst 1.92% VDD (factor sub-turn 2) and 1.94% VSS (factor sub-turn 0), table in runs/21 | `make mbist-power`, runs/21 |
| DRC, LVS | clean | passed (black-box macros) | sign-off, runs/21 |
| Router violations | 0 | 0 | sign-off routing, runs/21 |
| Coverage | 90% of lines and branches | 99.1% and 97.6% | sign-off coverage, runs/21 |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30, 17 of 20; of 6 survivors 2 are killed by unit testbenches, 3 proved equal at their module's or the readers' ports, 1 open | sign-off mutants, runs/21, doc/verification.rst |
| RTL against the final netlist | proved | proved by the sign-off's `rtl` check, 2,213 of 85,126 points on 64 random runs of 20,000 cycles; the project's equivalence of the RTL with the routed netlist passed too | sign-off rtl, `make equiv`, runs/21 |
| CI time | about 30 minutes | 19.9 minutes, 24 passed, 0 failed, alone in an empty clone of 95a15fd; 27.4 minutes in an empty clone of 884aa0f beside the whole sign-off, with the side lane at 3 jobs | .ci/run, runs/21 |
| Timing models at a chip top | every port within 3 ps of flat timing, an arc for every timed port | within 0.54 ps at every port in func, mbist and shift (36 of 36 items); the hand-off SDCs of each mode and corner read back equal to the flow's constraints (24 of 24 items, 0.000 ps) | `make handoff-check`, runs/21 |
| Signal layers | M1 to M7, M8 and M9 for power | as set, 0 nets above M7 | floorplan check, sign-off routing |

## RTL freeze

Release 2.0's RTL was frozen at commit 869e065 with LANES = 4, after its three attempts at the size
goal, and its outline was derived from the frozen netlist: core 267.300 x 167.130 um and die
269.460 x 169.290 um, 62.0% at 1.6 : 1 (plan, Floorplan). Later RTL changes need a reason from a
report, a review or a failing test. One came after it, for a reason from a report: the sign-off's
`rtl` check could not map the sequencer's word arrays, whose words sit behind clock gates of their
own, so each word became a register of its own generate block (commit 1cc3d07, runs/19 and 20).
The function, the cell count and the register count are unchanged. For release 1.0:

The RTL was frozen with LANES = 4 at commit e22f4bc, and the outline was fixed from the frozen
netlist: core 287.712 x 179.820 um and die 289.872 x 181.980 um, 62.0% at 1.6 : 1 (plan,
Floorplan). One change came after the freeze, for a reason from a report: the MBIST factor group
is tested in four sub-turns (commit def17fe, after the IR run of run 08). Synthesis built the
lanes of that RTL anew, slower by its estimate, and the flow now keeps the best of four seeds and
ends the ECO stage with a routed repair (run 11).

## Open items

Each item that a check judges has its row in `signoff/pending`.

* **Size.** Release 2.0 is 119,448 synthesized cells after three attempts (runs 15 to 17), 9,448
  over its goal of 110,000 and above the planned 85,000. The lane's multipliers, accumulate path
  and accumulator entries limit it (plan, Cell budget). The sign-off command of release 2.0 peaked
  at 28.9 GB of the machine's 48 GB with a CI rehearsal beside it (29.2 GB alone in run 20),
  against 36.1 GB for release 1.0; the MBIST turns and the hand-off side by side peaked at 36.5 GB
  (runs/12, 20 and 21).
* **Mutant survivor.** part_convert's zero flag (`force_zero_1` stuck at 0) is visible at
  `svd2x2`'s outputs and hidden at the block's ports by the sequencer's zeroing of flagged columns.
  Its equivalence proof ended INCONCLUSIVE in three set-ups and model checking timed out, and no
  test kills it (doc/verification.rst). The sign-off's mutant check passes with it, at 27 of 30
  against its bar of 26.
* **Mutants seen only below the block.** Three survivors of the sign-off's checks are killed by
  unit testbenches (`make unit`): bit 12 of `svd2x2`'s wide product, which reaches the block's
  outputs only for small exact squares that no bench case holds; the test pin of a collar's data
  gate, which acts only in scan shift; and the clear of a lane's magnitude bits, which the
  sequencer's schedule hides at the block's ports (argued, not proved). The gate enable of
  accumulator entry 12 is proved not to change at the lane's ports (doc/verification.rst). The
  proofs now run in CI.
* **Throughput margins.** The two-pass trailing updates leave 130 cycles under the limit at 4 lanes
  and 48 at 8 (run 16). The plan's trigger for building the Gram overlap was passed, and it was not
  built.
* **Macros.** Timing and power through the 36 macros rest on their typical-only views and are
  estimates, and the DRC and LVS decks take them as black boxes with their LEF pins.
* **Thin margins.** Setup +11.0 ps and hold +5.2 ps at sign-off, clock skew 57.0 ps at SS against
  its limit of 60, and an SLVT share of 23.2% against 25%. Each moved with the collar strips of run
  21 (from +13.6 ps, +6.5 ps, 42.1 ps and 20.0% in run 20). The layout stages time the stream
  ports with 15 ps in hand, since the register that the port budgets count from is picked anew in
  each session (run 18). In run 20's layout seven hold cells sat on the `m_axis_tready` input: the
  port's least input delay counts from a register clocked 25 to 28 ps before the packer's at FF, so
  its short paths needed about 40 ps of delay. Without them the port's worst hold slack would have
  read +4.3 ps, and they cost its setup path 50 ps of its 82 (runs/20); this was not traced again
  on run 21's layout.
* **Reset input.** `u_reset_sync.meta`, the synchronizer's first stage, has no hold check in func
  and mbist, because the constraints declare a hold false path from `rst_n` there (an asynchronous
  reset into a two-stage synchronizer). The same wire is hold-checked in shift (+33.8 ps at FF in
  run 20's layout), where three hold cells on it are needed.
* **Floorplan check's count.** The macro orientation item counts the cells of each macro's wrapper
  on its pins by their names. Cells that the timing repair rebuilds are named anew outside every
  wrapper, like its buffers, and are left out of the count with them (runs/21).

## Not run

* The timing models were held to flat timing at a chip top of one instance, behind the hand-off
  SDC's driving cell and load, not at the chip's own top and not behind other drivers. Setup at FF
  and hold at SS were not compared there (the SDC read-back compares both at both corners), and
  the models' input checks are measured on the same netlist and SPEF that the flat side reads, so
  their agreement is not an independent extraction (runs/13, 20 and 21).
* The DRC deck ran on 92 of the die's 459 windows, as the sign-off draws them (runs/21).
* The netlist simulations run without delays, so they check the description and the logic, not
  timing.
* No committed test checks four rules of the interface specification: that `core_clk` may stop
  between any two edges, that the block takes in five matrices with the output stalled, that
  `m_axis_tvalid` falls inside a packet only at a reset, and that a `mbist_start` held high through
  reset makes `mbist_done` first sampled high at the 5,823rd rising edge after `rst_n` rises. Each
  was seen once in an RTL simulation kept outside the repository, as the message of commit a492745
  says.
* No test patterns beyond the chain flush were generated or simulated, and capture at speed was not
  timed apart from the functional constraints.

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run`. It runs, each as a recorded step:
the sign-off command's lock, design, bench, coverage and mutant checks; the model's own tests
(`python3 -m pytest model -q`), the tests of the project's check scripts, the unit testbenches and
the proofs that stand for surviving mutants; synthesis, placement,
the clock tree, routing, the ECO stage and the GDS at full size; the sign-off command's early run on
the placed DEF in all three modes and its macro and grid checks; the router's markers and the
flow's own setup slack at SS and hold slack at FF of the routed layout in all three modes, each
judged against `signoff/pending`; the floorplan, scan, SLVT and clock checks of `scripts/`; the
scan-shift, memory test and four-state reset simulations; and the equivalence of the routed netlist
with the RTL, proved through the placed netlist. It ends with a line `N passed, M failed`.
Independent steps run side by side within 15 cores, and the sign-off command's routing and slack
checks are left to `make signoff`.

Other targets:

| Target | What it does |
|---|---|
| `make route finish gds` | the layout through the clock tree, routing, the ECO stage and the GDS |
| `make signoff` | rebuilds the layout where its inputs changed, then the whole sign-off of the functional configuration, the project's own scripts (clock, floorplan, scan, SLVT, scan-shift, MBIST and reset simulations) and the sign-off's power and IR checks of each MBIST turn, four at a time (`MBIST_POWER_RUNS`), the last two groups as steps that pass on a miss that `signoff/pending` lists and end with a summary; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, which the sign-off command writes |
| `make mbist-power-TURN` | the power and IR checks of one MBIST turn (`channel`, `factor_0` to `factor_3`, `solve`, `beam`), each a configuration of its own in `signoff/` |
| `make handoff` | the views for the chip's integration in `build/precoder/handoff/` from the final layout as it stands: GDS, the scan- and BIST-inserted netlist, its SPEF, a self-contained SDC for each mode and corner, a LEF abstract, a Liberty model of each mode at SS and FF, and the scan and BIST access description, then `make handoff-check` |
| `make handoff-check` | holds the LEF abstract to the final DEF, reads each hand-off SDC back at its corner beside the flow's own (setup and hold), and runs `make model-check` |
| `make handoff-models` | the Liberty models alone, from the hand-off SDCs, with their arcs measured behind the SDC's driving cell |
| `make model-check` | times a chip top of one instance in each mode, setup at SS and hold at FF, with the block as its model and flat, and fails on a port whose slack differs by more than 3 ps or a model arc that is missing or on a held port |
| `make model-check-bad` | the model check on a copy of the models with one input's setup moved by 10 ps, which must fail |
| `make routed-timing` | the flow's own timer on the final layout in each mode, as CI runs it |
| `make scan-sim`, `make mbist-sim`, `make reset-sim` | the scan-shift and MBIST simulations of the final netlist, driven by the access description, and the four-state reset simulation |
| `make bench-lanes8` | the bench on a copy of the RTL at 8 lanes |
| `make unit` | the unit testbenches of `complex_multiplier`, `lane_reduce`, `mbist_collar`, `split_multiplier` and the lanes' Gram phase, each against a reference on every output cycle (doc/verification.rst) |
| `make proof-accumulator-tag`, `make proof-solve-read`, `make equiv-packer-reset` | the proofs that stand for three surviving mutants (doc/verification.rst), one CI step |
| `make equiv` | the equivalence of a netlist with the RTL (tools/README.rst) |
| `make readme-picture` | the pictures of this page from the placement and the final layout |

The project needs the machine's sign-off command `signoff` and the synthesis, place-and-route,
simulation and equivalence tools listed with their versions in [tools/README.rst](tools/README.rst),
plus OpenROAD for pictures, KLayout for the GDS merge, Verilator, and Python 3 with NumPy and
pytest. `build/` is a link to a folder outside the repository, or an empty folder in a fresh clone.

## Documents

The specification is [doc/plan.rst](doc/plan.rst), with the interface at the ports in
[doc/interface.rst](doc/interface.rst), the number formats in [doc/numbers.rst](doc/numbers.rst),
the arithmetic units, memories, streams, back end and test access in the other files of `doc/`, the
chip team's integration notes in [doc/integration.rst](doc/integration.rst), the
test plan in [doc/verification.rst](doc/verification.rst) and the review cases in
[doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/README.rst).
