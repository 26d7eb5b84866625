# Encausto-PRC precoder

A block-diagonalization precoder for 64-antenna TDD massive MIMO, built as one flat block
(`precoder`) on ASAP7 at 1.45 GHz. For each calibrated 64 x 16 complex channel (8 users of 2
streams) it forms the diagonally loaded Gram matrix, factors it by Cholesky, runs the forward and
back triangular solves, and rotates each user's two nulling columns by a 2 x 2 SVD into two
power-normalized beams. The channel arrives on an AXI4-Stream input on the west edge and the beams
leave on an AXI4-Stream output on the east edge. The block holds 36 of the kit's SRAM macros behind
wrappers with memory BIST, and full scan in 16 chains.

![placement](doc/placement.png)

The picture is the placed block at 4 lanes (core 287 x 180 um): the channel banks on the west
edge, the lane array in two rows around the spine with their factor macros beside it and their
solve macros on the outer edges, and the beam banks on the east edge. It is written by
`make readme-picture` from the placement.

**The block is not signed off.** The figures below come from two runs, as each row names: the whole
sign-off on the routed layout of commit 9230d47 (runs/05), and the CI run of commit 51b42c7
(runs/06), whose RTL is that of this commit. The bench figures hold for this commit.

## Targets and results

| Target | Limit | Result | From |
|---|---|---|---|
| Clock, SS 0.63 V 100 C | 1.45 GHz (689.7 ps) | setup and hold met in func, mbist and shift at SS and FF (54 of 54 items), after rst_n's bound went to two periods | sign-off slack on the CI layout, runs/06 |
| Placed WNS at SS | -35 ps at most | -42.9 ps (-20.95 and -33.1 in runs 03 and 05) | CI placement at this commit, runs/06 |
| Hold at FF | 0 ps | met in all modes (+5.8 ps worst) | sign-off, runs/06 |
| Throughput at 4 lanes | 600 + 35,200 / LANES = 9,400 cycles | 8,790 cycles a matrix | bench workload |
| Throughput at 8 lanes | 5,000 cycles | 4,712 cycles a matrix | `make bench-lanes8` |
| Factor-bank diagonal read to last scaled write | 12 cycles | 12 cycles, held by the RTL assertion `loop_budget` | bench, all runs |
| MBIST, full simulation | under 20,000 cycles | 4,834 cycles, every macro reported | bench mbist |
| Cells | 85,000 planned, 170,000 ceiling | 157,873 at LANES = 4 | synthesis, runs/03 |
| LANES | 4 to 8 | 4 | plan, Cell budget |
| Core | 1.6 : 1 at 62% | 287.3 x 179.6 um, 1.600 : 1, 62.0% | floorplan check |
| Clock insertion at SS | 380 ps | 300.6 ps | clock script, runs/05 |
| Clock skew at SS and FF | 60 ps | 30.3 ps and 26.4 ps | clock script, runs/05 |
| SLVT share | 25% | 21.9% placed, 25.1% final | SLVT check, runs/05 and 06 |
| Scan | 16 chains within 5% | 16 chains of 1,909 to 1,910 flops (0.1%), all flushed in simulation | scan check and scan-shift simulation |
| Stream in, stream out, test control delays | 310.4, 275.9, 344.8 ps | computed as 45%, 40% and 50% of the period; sdc check passed | sign-off, runs/05 |
| Static IR drop | 3% per rail | 1.87% VDD, 1.90% VSS at 128.2 mW, fed from bumps 50 um apart as 16 um pads | sign-off power and ir, runs/06 |
| DRC, LVS | clean | passed (black-box macros) | sign-off, runs/05 |
| Router violations | 0 | 4, M4 spacing at abutting channel macros | runs/05 |
| Signal layers | M1 to M7, M8 and M9 for power | as set | floorplan check |

## RTL freeze

The RTL is frozen at the commit that declares it, with LANES = 4. From then on the RTL and the
testbench change only for a reason from a report, a review or a failing test, which the commit
names. The outline was fixed at the freeze from the frozen netlist: core 287.712 x 179.820 um and
die 289.872 x 181.980 um, 62.0% at 1.6 : 1 (plan, Floorplan).

## Open items

The block is placed, routed and streamed to GDS at full size. A whole sign-off ran on it for 81
minutes until the system stopped it for memory in its routing check, so routing, goals, faults,
levels and record were not judged there (runs/05); CI runs the routing and slack checks on their
own. These items are open, each with its row in `signoff/pending` where CI judges it:

* **Size.** 157,873 cells at 4 lanes, against 85,000 planned. The lane came to about 28,000 cells
  against 7,000 in the plan, and `svd2x2` to 14,100 against 6,000 (plan, Cell budget). That is
  beyond what a whole sign-off fits on this machine next to other work.
* **Placed slack.** -42.9 ps at SS at this commit, against -35 ps, in the first stage of the lanes'
  complex multipliers, the post-scaling products and `svd2x2`'s table. Splitting the multiplier's
  first stage into quarters made it worse (-55.4 ps, runs/06) and was taken back. The repair after
  the clock tree closes these paths: the routed layout meets every functional path.
* **Port buffers.** `m_axis_tready` and `mbist_start` reach logic without an input buffer
  (sign-off electrical).
* **Exceptions.** The sign-off finds that the two rst_n exceptions of the mbist SDC match no path,
  although the same path is timed under them in mbist mode. Not understood.
* **Router violations.** 4 to 9 markers: M4 spacing where the stacked channel macros abut, and
  end-of-line rules at two multiplier flops in runs/06.
* **SLVT.** 25.1% of the final layout's cells, because the repairs after placement use SLVT freely.
* **Keep-outs.** About 2,000 cells stand in the macros' pin-edge keep-outs after placement repair.
* **IR drop in MBIST.** Over the Gram and factor group's turn the block draws 97.5 mW, below the
  functional load, but the static drop at the factor macros is 4.52% on VDD and 4.24% on VSS
  against 3% (`make mbist-power MBIST_GROUP=factor`, runs/07).
* **Equivalence of the final netlist.** Ended INCONCLUSIVE after its 20-minute budget, with 21,894
  registers without a partner. CI proves the placed netlist instead, and the sign-off's own equiv
  and rtl checks passed on the final netlist in runs/05.
* **Mutants.** Three survivors, listed with their reasons in the verification plan.

No whole sign-off has reached a verdict, so the block is not signed off.

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run`. It runs, each as a recorded step:
the sign-off command's lock, design, bench, coverage and mutant checks; the model's own tests
(`python3 -m pytest model -q`) and the tests of the project's check scripts; synthesis, placement,
the clock tree, routing, the ECO stage and the GDS at full size; the sign-off command's early run on
the placed DEF in all three modes, its macro and grid checks, and its routing and slack checks on
the routed layout, each judged against `signoff/pending`; the floorplan, scan, SLVT and clock
checks of `scripts/`; the scan-shift and four-state reset simulations; and the equivalence of the
placed netlist with the RTL. It ends with a line `N passed, M failed`, and takes about 100 minutes
on the project's machine.

Other targets: `make route finish gds` takes the layout through the clock tree, routing, the ECO
stage and the GDS, `make bench-lanes8` runs the bench on a copy of the RTL at 8 lanes, `make
scan-sim` and `make reset-sim` run the project's own scan-shift and four-state simulations on the
netlist, `make mbist-power` runs the sign-off's power and IR checks on the final layout with the
activity of an MBIST session (with `MBIST_GROUP=factor`, or `channel`, `solve` or `beam`, over that
group's turn alone), and `make signoff` runs the whole sign-off on the final layout.

The project needs the machine's sign-off command `signoff` and the synthesis, place-and-route,
simulation and equivalence tools listed with their versions in [tools/README.rst](tools/README.rst),
plus OpenROAD for pictures, KLayout for the GDS merge, Verilator, and Python 3 with NumPy and
pytest. `build/` is a link to a folder outside the repository, or an empty folder in a fresh clone.

## Documents

The specification is [doc/plan.rst](doc/plan.rst), with the interface at the ports in
[doc/interface.rst](doc/interface.rst), the number formats in [doc/numbers.rst](doc/numbers.rst),
the arithmetic units, memories, streams, back end and test access in the other files of `doc/`, the
test plan in [doc/verification.rst](doc/verification.rst) and the review cases in
[doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/README.rst).
