# Encausto-PRC precoder

A block-diagonalization precoder for 64-antenna TDD massive MIMO, built as one flat block
(`precoder`) on ASAP7 at 1.45 GHz. For each calibrated 64 x 16 complex channel (8 users of 2
streams) it forms the diagonally loaded Gram matrix, factors it by Cholesky, runs the forward and
back triangular solves, and rotates each user's two nulling columns by a 2 x 2 SVD into two
power-normalized beams. The channel arrives on an AXI4-Stream input on the west edge and the beams
leave on an AXI4-Stream output on the east edge. The block holds 36 of the kit's SRAM macros behind
wrappers with memory BIST, and full scan in 16 chains.

![final layout](doc/layout.png)

The picture is the final routed layout of release 1.0, which release 1.0.1 rebuilt from the same files with equal sign-off figures (die 289.872 x 181.980 um), written by
`make readme-picture` from the final DEF, with the supply straps of M8 and M9 left out: the
channel banks on the west edge, the four lanes in two rows around the spine with their factor
register files beside it and their solve macros on the outer edges, and the beam banks on the east
edge below the SVD unit. [doc/placement.png](doc/placement.png) shows the placed cells.

**Status.** Release 1.0.1 is commit 814481e (tag `v1.0.1`): the design of release 1.0 (commit
6e0f33d, tag `v1.0`) with no RTL, constraint or layout script change. From a clean clone of it with
an empty `build/` and nothing run before it, one whole `make signoff SIGNOFF_FLAGS=--record`
rebuilt synthesis and the layout and gave **SIGNOFF PASS** in the functional configuration (28
checks in func, mbist and shift, with the requirements' macro figures in the IR analysis; the lock
check, which found no lock beside that clone, passed 3 of 3 in a run of its own on it), with the
project's own scripts and the scan-shift, MBIST and reset simulations of the final netlist passing
after it, and every MBIST turn passed the sign-off's power and IR checks in a configuration of its
own. `make handoff` then built the views for the chip's integration, and `make handoff-check`
passed, the model check included (runs/13). Every figure that the sign-off records equals release
1.0's.

Release 1.0.1 adds to release 1.0:

* `make signoff` builds the bump feed points that the configurations compare, so it passes from a
  clean checkout; release 1.0's own target failed there on `rebuilt`.
* Timing models that agree with flat timing at a chip top. Release 1.0's Liberty models were off by
  up to +284 ps (the reset's setup), +26 ps at the inputs and -48 ps at the outputs at SS, and +28
  ps at FF (runs/13): they must not be used. The new ones agree within 1.04 ps at every port in
  every mode, and `make handoff-check` holds them to flat timing at each hand-off.
* `.ci/run` is executable.

**Head of main: release 2.0 in progress, not signed off.** The signed-off commit is still 814481e
(release 1.0.1), and every figure of the targets table below is release 1.0.1's. The commits after
it hold release 2.0, which was to bring the block to 110,000 synthesized cells or fewer at the same
function (plan, Cell budget). Three attempts (runs 15 to 17) brought it to 119,448 cells, 9,448
over the goal, which stands in `signoff/pending`; release 2.0 goes out at that figure if everything
else signs off. Its RTL was frozen at commit 869e065, where it passes the locked bench at 4 lanes
(9,270 cycles a matrix) and at 8 (4,952), the unit testbenches, and the sign-off command's coverage
and mutant checks. The outline was derived from the frozen netlist: a die of 269.460 x 169.290 um
(45,617 um2, against 52,751). The first layout at that outline (run 17) placed at -2.1 ps and
routed with no marker and positive setup and hold in the flow's timer, and missed only the clock
skew at SS by 1.1 ps (61.1 against 60 ps), which is pending. No whole sign-off, MBIST turn or
hand-off of release 2.0 has run yet.

| Release 2.0 so far | Release 1.0 | Head of main | From |
|---|---|---|---|
| Synthesized cells (goal 110,000) | 156,706 | 119,448 | synthesis, runs/17 |
| Registers | 30,554 | 27,065 | synthesis, runs/17 |
| Standard-cell area | 20,569.8 um2 | 16,507.9 um2 | synthesis, runs/17 |
| Die | 52,750.9 um2 | 45,616.9 um2 | floorplan, runs/17 |
| Placed WNS at SS (review's bound -35 ps) | -42.5 ps | -2.1 ps | placement, runs/17 |
| Routed setup SS and hold FF, flow's timer | +9.4 and +5.1 ps (sign-off) | +7.0 and +5.1 ps | routed timing, runs/17 |
| Clock insertion and skew at SS | 313.3 and 46.2 ps | 321.9 and **61.1 ps** | clock script, runs/17 |
| Throughput at 4 and 8 lanes (limits 9,400 and 5,000) | 8,790 and 4,712 cycles | 9,270 and 4,952 cycles | bench, `make bench-lanes8` |
| CI | green | 23 passed, 0 failed, about 13 minutes in an empty clone | .ci/run at 12d8d59 |

Release 1.0.1's own later commits changed only documents, run records, and the wording of the model
check's report for an interface that neither side times.

## Targets and results

Figures come from run 13 (the whole sign-off of release 1.0.1 from a clean checkout, commit
814481e), whose sign-off figures equal those of run 12 (release 1.0, commit 6e0f33d), unless a row
names another run.

| Target | Limit | Result | From |
|---|---|---|---|
| Clock, SS 0.63 V 100 C | 1.45 GHz (689.7 ps) | setup met in func, mbist and shift at SS, TT and FF (54 of 54 items), worst +9.4 ps at SS (`round_count` to `beam_wdata`) | sign-off slack, runs/13 |
| Hold at FF | 0 ps | +5.1 ps worst, all modes | sign-off slack, runs/13 |
| Placed WNS at SS | -35 ps at most | **-42.5 ps** (missed; closed after routing) | placement, runs/11 |
| Throughput at 4 lanes | 600 + 35,200 / LANES = 9,400 cycles | 8,790 cycles a matrix, lane count from the design's own parameter | bench workload |
| Throughput at 8 lanes | 5,000 cycles | 4,712 cycles a matrix | `make bench-lanes8` |
| Factor-bank diagonal read to last scaled write | 12 cycles | 12 cycles, held by the RTL assertion `loop_budget` | bench, all runs |
| MBIST, full simulation | under 20,000 cycles | 5,818 cycles in 7 turns (4 factor sub-turns), every macro reported; netlist simulation from the access description finds a fault in each of the 36 macros | bench mbist, `make mbist-sim`, runs/13 |
| Cells | 85,000 planned, 170,000 ceiling | 156,706 at LANES = 4 (the sign-off's count) | sign-off size, runs/13 |
| LANES | 4 to 8 | 4 | plan, Cell budget |
| Core and die | 1.6 : 1 at 62%, die at most 52,751 um2 | core 287.712 x 179.820 um, 62.3%; die 52,750.9 um2 | floorplan check, sign-off goals |
| Clock insertion at SS and FF | 380 ps | 313.3 ps and 205.9 ps | clock script, runs/13 |
| Clock skew at SS and FF | 60 ps | 46.2 ps and 29.0 ps | clock script, runs/13 |
| SLVT share | 25% | 18.3% placed, 23.9% final | SLVT check, runs/11 and 13 |
| Scan | 16 chains within 5% | 16 chains of 1,909 to 1,910 flops (0.1%), every cell checked in the shift simulation | scan check, `make scan-sim`, runs/13 |
| Stream in, stream out, test control delays | 310.4, 275.9, 344.8 ps | computed as 45%, 40% and 50% of the period; sdc check passed | sign-off, runs/13 |
| Static IR drop, function | 3% per rail, with 3 mW and 1.5 mW per active macro added | 1.18% VDD, 1.45% VSS at 199.6 mW | sign-off power and ir, runs/13 |
| Static IR drop, each MBIST turn | 3% per rail, with the turn's macro figure added | every turn passes; worst 2.09% VDD (factor sub-turn 3) and 2.50% VSS (channel turn), table in runs/13 | `make mbist-power`, runs/13 |
| DRC, LVS | clean | passed (black-box macros) | sign-off, runs/13 |
| Router violations | 0 | 0 | sign-off routing, runs/13 |
| Coverage | 90% of lines and branches | 99.1% and 97.8% | sign-off coverage, runs/13 |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 (1 proved), 18 of 20; of 3 survivors 2 proved equal at the outputs, 1 open | sign-off mutants, doc/verification.rst |
| CI time | about 35 minutes | 19.9 minutes, 22 passed, 0 failed, in an empty clone | .ci/run, runs/12 |
| Timing models at a chip top | every port within 3 ps of flat timing, an arc for every timed port | within 1.04 ps at every port in func, mbist and shift (36 of 36 items); release 1.0's models were off by up to 284 ps | model check, runs/13 |
| Signal layers | M1 to M7, M8 and M9 for power | as set, 0 nets above M7 | floorplan check, sign-off routing |

## RTL freeze

Release 2.0's RTL was frozen at commit 869e065 with LANES = 4, after its three attempts at the size
goal, and its outline was derived from the frozen netlist: core 267.300 x 167.130 um and die
269.460 x 169.290 um, 62.0% at 1.6 : 1 (plan, Floorplan). Later RTL changes need a reason from a
report, a review or a failing test. For release 1.0:

The RTL was frozen with LANES = 4 at commit e22f4bc, and the outline was fixed from the frozen
netlist: core 287.712 x 179.820 um and die 289.872 x 181.980 um, 62.0% at 1.6 : 1 (plan,
Floorplan). One change came after the freeze, for a reason from a report: the MBIST factor group
is tested in four sub-turns (commit def17fe, after the IR run of run 08). Synthesis built the
lanes of that RTL anew, slower by its estimate, and the flow now keeps the best of four seeds and
ends the ECO stage with a routed repair (run 11).

## Open items

Each item that a check judges has its row in `signoff/pending`.

* **Placed WNS.** -42.5 ps at SS against the review's -35 ps (DR-09). The netlist of the MBIST
  change is slower than the frozen one by synthesis's own estimate (328 ps of miss against 301 ps),
  and the clock tree, the ECO stage and its routed repair close the layout (run 11). Not a sign-off
  check.
* **Mutant survivor.** part_convert's zero flag (`force_zero_1` stuck at 0) is visible at
  `svd2x2`'s outputs and hidden at the block's ports by the sequencer's zeroing of flagged columns.
  Its equivalence proof ended INCONCLUSIVE in three set-ups and model checking timed out, and no
  test kills it (doc/verification.rst). The sign-off's mutant check passes with it.
* **Size.** Release 1.0 is 156,706 cells at 4 lanes, against the planned 85,000 and the machine's
  110,000 of the requirements; the whole sign-off peaked at 36.1 GB of 48 with nothing heavy beside
  it (run 12). Release 2.0 is frozen at 119,448 synthesized cells after three attempts (runs 15 to
  17), 9,448 over its goal. The lane's multipliers, accumulate path and accumulator entries limit
  it (plan, Cell budget).
* **Clock skew of release 2.0's first layout.** 61.1 ps at SS against 60, with the factor register
  files' write-clock pins the latest sinks (run 17).
* **Throughput margins.** The two-pass trailing updates leave 130 cycles under the limit at 4 lanes
  and 48 at 8 (run 16).
* **New mutant survivors.** After the first round four more mutants survive the sign-off's check,
  which still passes: bit 12 of `svd2x2`'s wide product, a collar gate's test pin, the clear of the
  lanes' magnitude bits, and the gate enable of accumulator entry 12. None has a better test yet
  (doc/verification.rst).
* **Macros.** Timing and power through the 36 macros rest on their typical-only views and are
  estimates, and the DRC and LVS decks take them as black boxes with their LEF pins.
* **Thin margins.** Setup +9.4 ps and hold +5.1 ps at sign-off. The flow's own timer is
  pessimistic against sign-off in the lane multipliers unless joint input switching is turned off
  (tools/README.rst).

## Not run

* The timing models were held to flat timing at a chip top of one instance, behind the hand-off
  SDC's driving cell and load, not at the chip's own top and not behind other drivers. Setup at FF
  and hold at SS were not compared, and the models' input checks are measured on the same netlist
  and SPEF that the flat side reads, so their agreement is not an independent extraction (runs/13).
* The DRC deck ran on 111 of the die's 551 windows, as the sign-off draws them.
* The netlist simulations run without delays, so they check the description and the logic, not
  timing.
* No test patterns beyond the chain flush were generated or simulated, and capture at speed was not
  timed apart from the functional constraints.

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run`. It runs, each as a recorded step:
the sign-off command's lock, design, bench, coverage and mutant checks; the model's own tests
(`python3 -m pytest model -q`), the tests of the project's check scripts and the unit testbenches; synthesis, placement,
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
| `make signoff` | rebuilds the layout where its inputs changed, then the whole sign-off of the functional configuration, the project's own scripts (clock, floorplan, scan, SLVT, scan-shift, MBIST and reset simulations) and the sign-off's power and IR checks of each MBIST turn, four at a time (`MBIST_POWER_RUNS`); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, which the sign-off command writes |
| `make mbist-power-TURN` | the power and IR checks of one MBIST turn (`channel`, `factor_0` to `factor_3`, `solve`, `beam`), each a configuration of its own in `signoff/` |
| `make handoff` | the views for the chip's integration in `build/precoder/handoff/` from the final layout as it stands: GDS, the scan- and BIST-inserted netlist, its SPEF, a self-contained SDC for each mode, a LEF abstract, a Liberty model of each mode at SS and FF, and the scan and BIST access description, then `make handoff-check` |
| `make handoff-check` | holds the LEF abstract to the final DEF, reads each hand-off SDC back beside the flow's own, and runs `make model-check` |
| `make handoff-models` | the Liberty models alone, from the hand-off SDCs, with their arcs measured behind the SDC's driving cell |
| `make model-check` | times a chip top of one instance in each mode, setup at SS and hold at FF, with the block as its model and flat, and fails on a port whose slack differs by more than 3 ps or a model arc that is missing or on a held port |
| `make model-check-bad` | the model check on a copy of the models with one input's setup moved by 10 ps, which must fail |
| `make routed-timing` | the flow's own timer on the final layout in each mode, as CI runs it |
| `make scan-sim`, `make mbist-sim`, `make reset-sim` | the scan-shift and MBIST simulations of the final netlist, driven by the access description, and the four-state reset simulation |
| `make bench-lanes8` | the bench on a copy of the RTL at 8 lanes |
| `make unit` | the unit testbenches of the complex multiplier and `lane_reduce`, each against its release 1.0 form on every output cycle |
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
