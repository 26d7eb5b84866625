# Encausto-PRC precoder

A block-diagonalization precoder for 64-antenna TDD massive MIMO, built as one flat block
(`precoder`) on ASAP7 at 1.45 GHz. For each calibrated 64 x 16 complex channel (8 users of 2
streams) it forms the diagonally loaded Gram matrix, factors it by Cholesky, runs the forward and
back triangular solves, and rotates each user's two nulling columns by a 2 x 2 SVD into two
power-normalized beams. The channel arrives on an AXI4-Stream input on the west edge and the beams
leave on an AXI4-Stream output on the east edge. The block holds 36 of the kit's SRAM macros behind
wrappers with memory BIST, and full scan in 16 chains.

![placement](doc/placement.png)

The picture is the placed block at 4 lanes (core 287.7 x 179.8 um), with the standard cells in grey:
the channel banks on the west edge, the lane array in two rows around the spine with their factor
macros beside it and their solve macros on the outer edges, and the beam banks on the east edge
below the SVD unit. It is written by `make readme-picture` from the placement of commit 5f30c4a.

**Sign-off.** The whole sign-off (`make signoff`) ran at commit 5f30c4a, on the frozen RTL and the
layout that the committed flow builds from it, and gave **SIGNOFF PASS** in all three modes, with
the project's own scripts passing after it (runs/08). The block is still **not signed off in MBIST
mode**: a further run of the same power and IR checks with the activity of the March test finds
the static drop at the factor macros over the 3% limit during that group's turn (open items).
The sign-off's timing is flat timing, because the block is one flat level. The figures below come
from run 08 unless a row names another run. Later commits change documents, the testbench's MBIST
figures, CI and make targets, not the RTL, the constraints or the stages that build the layout.

## Targets and results

| Target | Limit | Result | From |
|---|---|---|---|
| Clock, SS 0.63 V 100 C | 1.45 GHz (689.7 ps) | setup met in func, mbist and shift at SS, TT and FF (54 of 54 items), worst +14.0 ps at SS | sign-off slack, runs/08 |
| Hold at FF | 0 ps | +5.6 ps worst, all modes | sign-off slack, runs/08 |
| Placed WNS at SS | -35 ps at most | -18.5 ps | placement, runs/07 |
| Throughput at 4 lanes | 600 + 35,200 / LANES = 9,400 cycles | 8,790 cycles a matrix | bench workload |
| Throughput at 8 lanes | 5,000 cycles | 4,712 cycles a matrix | `make bench-lanes8` |
| Factor-bank diagonal read to last scaled write | 12 cycles | 12 cycles, held by the RTL assertion `loop_budget` | bench, all runs |
| MBIST, full simulation | under 20,000 cycles | 4,834 cycles, every macro reported | bench mbist |
| Cells | 85,000 planned, 170,000 ceiling | 158,504 at LANES = 4 (the sign-off's count) | sign-off size, runs/08 |
| LANES | 4 to 8 | 4 | plan, Cell budget |
| Core | 1.6 : 1 at 62% | 287.712 x 179.820 um, 1.600 : 1, 62.0%, fixed at RTL freeze | floorplan check |
| Clock insertion at SS and FF | 380 ps | 308.0 ps and 195.6 ps | clock script, runs/08 |
| Clock skew at SS and FF | 60 ps | 51.8 ps and 22.9 ps | clock script, runs/08 |
| SLVT share | 25% | 23.5% placed, 23.9% final | SLVT check, runs/07 and 08 |
| Scan | 16 chains within 5% | 16 chains of 1,909 to 1,910 flops (0.1%), all flushed in simulation | scan check and scan-shift simulation, runs/08 |
| Stream in, stream out, test control delays | 310.4, 275.9, 344.8 ps | computed as 45%, 40% and 50% of the period; sdc check passed | sign-off, runs/08 |
| Static IR drop, function | 3% per rail | 1.64% VDD, 1.72% VSS at 127.7 mW, fed from bumps 50 um apart as 16 um pads | sign-off power and ir, runs/08 |
| Static IR drop, MBIST | 3% per rail | 1.21% and 1.44% over a session; **4.52% and 4.24%** over the factor group's turn | `make mbist-power`, runs/08 |
| DRC, LVS | clean | passed (black-box macros) | sign-off, runs/08 |
| Router violations | 0 | 0 | sign-off routing, runs/08 |
| Coverage | 90% of lines and branches | 99.1% and 97.8% | sign-off coverage, runs/08 |
| Signal layers | M1 to M7, M8 and M9 for power | as set, 0 nets above M7 | floorplan check, sign-off routing |

## RTL freeze

The RTL is frozen with LANES = 4, from the commit that declared it (e22f4bc). From then on the RTL
and the testbench change only for a reason from a report, a review or a failing test, which the
commit names. The outline was fixed at the freeze from the frozen netlist: core 287.712 x 179.820
um and die 289.872 x 181.980 um, 62.0% at 1.6 : 1 (plan, Floorplan).

## Open items

Each item that a check judges has its row in `signoff/pending`.

* **IR drop in MBIST.** Over the Gram and factor group's turn of the March test the block draws
  97.5 mW, below the functional 127.7 mW, but its 16 register files sit along the spine and the
  static drop at them is 4.52% on VDD and 4.24% on VSS against 3% (`make mbist-power
  MBIST_GROUP=factor`, runs/08). A denser supply over the factor macros or a factor turn split in
  two would mend it, each with a new layout and a new whole sign-off.
* **Size.** 158,504 cells at 4 lanes, against the planned 85,000. The lane came to about 28,000
  cells against 7,000 in the plan, and `svd2x2` to 14,100 against 6,000 (plan, Cell budget). The
  whole sign-off fitted the machine with four jobs and nothing heavy beside it, at a peak of 41.5 GB
  of 48, above the 110,000 cells that the requirements give as the machine's size.
* **Mutants.** Three survivors, listed in the verification plan. The packer's access flag at reset
  is proved equivalent for resets of two cycles or more, which the reset rule gives. part_convert's
  zero flag (masked by the sequencer's zeroing) and the collar's functional read forced on are
  argued but not proved: a proof of the whole block ended with no answer.
* **Macros.** Timing and power through the 36 macros rest on their typical-only views and are
  estimates, and the DRC and LVS decks take them as black boxes with their LEF pins.

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run`. It runs, each as a recorded step:
the sign-off command's lock, design, bench, coverage and mutant checks; the model's own tests
(`python3 -m pytest model -q`) and the tests of the project's check scripts; synthesis, placement,
the clock tree, routing, the ECO stage and the GDS at full size; the sign-off command's early run on
the placed DEF in all three modes and its macro and grid checks; the router's markers and the
flow's own setup slack at SS and hold slack at FF of the routed layout in all three modes, each
judged against `signoff/pending`; the floorplan, scan, SLVT and clock checks of `scripts/`; the
scan-shift, memory test and four-state reset simulations; and the equivalence of the routed netlist
with the RTL, proved through the placed netlist. It ends with a line `N passed, M failed`.
Independent steps run side by side within 15 cores, and the sign-off command's routing and slack
checks are left to `make signoff`.

Other targets: `make route finish gds` takes the layout through the clock tree, routing, the ECO
stage and the GDS, `make handoff` collects the views for the chip's integration in
`build/precoder/handoff/` (the GDS, the scan- and BIST-inserted netlist, its SPEF, a self-contained
SDC for each of the three modes, a LEF abstract, a Liberty timing model of each mode at SS and at FF,
and the scan and BIST access description) from the final layout as it stands, holds the abstract to
the final DEF, and reads each SDC back beside the flow's own (`make handoff-check`), `make bench-lanes8` runs the bench on a copy of the RTL at 8 lanes, `make
scan-sim`, `make mbist-sim` and `make reset-sim` run the project's own scan-shift, memory test and
four-state simulations on the netlist (the first two driven by the access description), `make mbist-power` runs the sign-off's power and IR checks on the final layout with the
activity of an MBIST session (with `MBIST_GROUP=factor`, or `channel`, `solve` or `beam`, over that
group's turn alone), and `make signoff` rebuilds the layout where its inputs changed and runs the
whole sign-off, the project's own scripts and both MBIST power runs. Give it
`SIGNOFF_FLAGS=--record` to renew `runs/signoff.csv`, which the sign-off command writes.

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
