# Encausto-PRC precoder

A block-diagonalization precoder for 64-antenna TDD massive MIMO, built as one flat block
(`precoder`) on ASAP7 at 1.45 GHz. For each calibrated 64 x 16 complex channel (8 users of 2
streams) it forms the diagonally loaded Gram matrix, factors it by Cholesky, runs the forward and
back triangular solves, and rotates each user's two nulling columns by a 2 x 2 SVD into two
power-normalized beams. The channel arrives on an AXI4-Stream input on the west edge and the beams
leave on an AXI4-Stream output on the east edge. The block holds 36 of the kit's SRAM macros behind
wrappers with memory BIST, and full scan in 16 chains.

![final layout](doc/layout.png)

The picture is the final routed layout of release 1.0 (die 289.872 x 181.980 um), written by
`make readme-picture` from the final DEF, with the supply straps of M8 and M9 left out: the
channel banks on the west edge, the four lanes in two rows around the spine with their factor
register files beside it and their solve macros on the outer edges, and the beam banks on the east
edge below the SVD unit. [doc/placement.png](doc/placement.png) shows the placed cells.

**Status.** {{STATUS}}

## Targets and results

Figures come from run 12 (the whole sign-off of release 1.0, commit {{COMMIT}}) unless a row names
another run.

| Target | Limit | Result | From |
|---|---|---|---|
{{TABLE}}

## RTL freeze

The RTL was frozen with LANES = 4 at commit e22f4bc, and the outline was fixed from the frozen
netlist: core 287.712 x 179.820 um and die 289.872 x 181.980 um, 62.0% at 1.6 : 1 (plan,
Floorplan). One change came after the freeze, for a reason from a report: the MBIST factor group
is tested in four sub-turns (commit def17fe, after the IR run of run 08). Synthesis built the
lanes of that RTL anew, slower by its estimate, and the flow now keeps the best of four seeds and
ends the ECO stage with a routed repair (run 11).

## Open items

Each item that a check judges has its row in `signoff/pending`.

{{OPEN}}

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

Other targets:

| Target | What it does |
|---|---|
| `make route finish gds` | the layout through the clock tree, routing, the ECO stage and the GDS |
| `make signoff` | rebuilds the layout where its inputs changed, then the whole sign-off of the functional configuration, the project's own scripts (clock, floorplan, scan, SLVT, scan-shift, MBIST and reset simulations) and the sign-off's power and IR checks of each MBIST turn, four at a time (`MBIST_POWER_RUNS`); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, which the sign-off command writes |
| `make mbist-power-TURN` | the power and IR checks of one MBIST turn (`channel`, `factor_0` to `factor_3`, `solve`, `beam`), each a configuration of its own in `signoff/` |
| `make handoff` | the views for the chip's integration in `build/precoder/handoff/` from the final layout as it stands: GDS, the scan- and BIST-inserted netlist, its SPEF, a self-contained SDC for each mode, a LEF abstract, a Liberty model of each mode at SS and FF, and the scan and BIST access description; `make handoff-check` reads each SDC back beside the flow's own and holds the abstract to the final DEF |
| `make routed-timing` | the flow's own timer on the final layout in each mode, as CI runs it |
| `make scan-sim`, `make mbist-sim`, `make reset-sim` | the scan-shift and MBIST simulations of the final netlist, driven by the access description, and the four-state reset simulation |
| `make bench-lanes8` | the bench on a copy of the RTL at 8 lanes |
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
