13: release 1.0.1, the whole sign-off from a clean checkout and the timing models at a chip top
===========================================================================================

Release 1.0.1 is the design of release 1.0 (commit 6e0f33d) with no RTL, constraint or layout
script change. It closes two gaps of release 1.0: its whole sign-off had passed only on a build
folder that CI had filled first, and its Liberty models had never been read at a chip top.

``make signoff`` from a clean checkout
--------------------------------------

A clean clone of the design of release 1.0 with an empty ``build/`` and nothing run before it had
ended ``make signoff`` with ``SIGNOFF FAIL precoder (not signed off): 29 passed; failed: rebuilt``,
``there is no file build/precoder/reports/power_sources.toml``. The configurations' ``[[rebuilt]]``
entry compares the bump feed points of the final layout, which the ``signoff`` target did not
build; CI's layout step builds them, and run 12 was started after CI. Commit b0d2422 makes
``signoff`` depend on ``power_sources`` beside ``finish`` and ``gds``, and gives ``.ci/run`` its
executable bit.

The run of this record: a clean clone of commit 814481e in an empty folder under ``/var/cache``,
with an empty ``build/`` and ``HOME``, ran ``make signoff SIGNOFF_FLAGS=--record``, then ``make
handoff``, which ends with ``make handoff-check``, then ``make handoff-check`` once more on its own,
and ``make model-check-bad``. Nothing had run in the clone before. The machine was a fresh one, so
no earlier build existed on it either.

``make signoff`` ran 8,171 s (2 h 16 min) and ended with exit 0. Synthesis ran from 06:32:50 to
06:35:07 and reported 156,742 cells and 30,554 registers, as in run 11; the layout stages, the GDS
and the bump feed points were done at 06:47:35, 14 min 45 s after the start. The layout is that of
release 1.0, rebuilt from the same files: every figure that the sign-off records came out equal to
run 12's (``runs/signoff.csv`` as ``--record`` rewrote it is byte for byte the committed one).

Two side runs of this record shared the machine with the sign-off at four threads each, from 07:01
to 07:46 and from 07:52 to 08:01 (release 1.0's hand-off and its model check, below). The machine's
used memory peaked at 36.7 GB during the sign-off with them beside it, 30.1 GB before they started
and 32.9 GB after they ended, and at 39.6 GB with four MBIST turns side by side.

Sign-off
--------

The sign-off command (``signoff run signoff/precoder.toml -j 4 --record``) ran from 06:47:35 to
08:11:40 (5,045 s).

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  slack        54 of 54 items passed, 2907 s
   PASS  drc          3 of 3 items passed, 3617 s
   PASS  ir           2 of 2 items passed, 3750 s
   PASS  mutants      2 of 2 items passed, 4002 s
   PASS  routing      6 of 6 items passed, 5042 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       33 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS precoder: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Every other check passed: size, design, structure, bench, placement, grid, equiv, coverage, lvs,
power, gatesim, crossings, electrical, parasitics, corners, rtl, exceptions, constrained, clocks,
sdc and macros. ``rebuilt``, which had failed from a clean checkout of release 1.0, passed.

The lock check was not applicable in this run: the sign-off command found no lock folder beside the
clone, since the clone stood in a folder of its own. It was
run on the same clone once the lock's folder had been put beside it (``signoff run
signoff/precoder.toml --only lock``, with its own output folder): ``PASS lock 3 of 3 items
passed``. So the whole run's verdict counts 28 checks, against 29 in run 12, and the lock's
comparison comes from that separate run.

.. code-block:: text

   setup/func/SS  0.009417 ns, lanes[0].u_lane.round_count[0]$_DFFE_PP_/QN to lanes[0].u_lane.beam_wdata[35]$_DFFE_PP_/D
   hold/func/FF   0.005085 ns, u_svd.wide_multiplier.b_1[5]$_DFF_P_/QN to u_svd.normalizer.value_1[23]$_DFF_P_/SI
   drop/VDD       1.182 % (at most 3), 8.27 mV at clkbuf_leaf_15__6309_ (51.408, 60.75)
   drop/VSS       1.4513 % (at most 3), 10.2 mV at u_channel_0_0.u_macro (9.44, 107.376)
   total          199.6 mW on the run test=workload, mode func, corner TT
   synth_cells    156706

The project's own scripts then passed, from 08:11:40 to about 08:18: the clock script (7 of 7;
insertion 313.3 ps at SS and 205.9 ps at FF, skew 46.2 and 29.0 ps), the floorplan, scan and SLVT
checks, the scan-shift simulation, the MBIST netlist simulation and the reset simulation (``RESET X
PASS (198 cycles checked)``).

MBIST turns
-----------

The seven turns ran four at a time from about 08:18 to 08:49 (31 minutes), each a configuration of
its own with ``--only power,ir``, and each gave ``SIGNOFF PARTIAL`` with both checks passed. Every
figure equals run 12's.

.. list-table::
   :header-rows: 1

   * - Turn
     - Power mW
     - Drop VDD
     - Drop VSS
   * - Channel
     - 89.08
     - 1.34%
     - 2.50%
   * - Factor sub-turn 0
     - 73.84
     - 1.97%
     - 1.88%
   * - Factor sub-turn 1
     - 73.83
     - 2.07%
     - 1.99%
   * - Factor sub-turn 2
     - 73.85
     - 1.96%
     - 2.00%
   * - Factor sub-turn 3
     - 73.83
     - 2.09%
     - 1.84%
   * - Solve
     - 79.47
     - 1.18%
     - 1.27%
   * - Beam
     - 60.77
     - 1.14%
     - 1.52%

Hand-off and its checks
-----------------------

``make handoff`` ran from 08:49:01 to 09:43:01 (3,240 s) at eight threads and ended with exit 0:
the abstract and the three SDCs to about 08:57, the six timing models to 09:15:43 (each a session
of its own for the model and its measurements, and one for the drivers' delays at the chip top),
and then ``make handoff-check``, which ran the abstract check, the twelve SDC read-back sessions
(to 09:34) and the model check's twelve sessions (to 09:43). The largest single process took 5.3
GB.

.. code-block:: text

   check_abstract: PASS (7 of 7 items passed)
   ok    func setup SS   worst slack 1.372 ps with the flow's constraints, 1.372 with the hand-off's
   ok    func hold FF    worst slack 5.301 ps with the flow's constraints, 5.301 with the hand-off's
   ok    shift setup SS  worst slack 1936.688 ps with the flow's constraints, 1936.988 with the hand-off's
   check_handoff_sdc: PASS (12 of 12 items passed)
   check_model_timing: PASS (36 of 36 items passed)

The read-back figures equal run 12's. The SDCs are 45 bytes longer than release 1.0's, by the
corrected comment on how the output budgets count (3,878, 3,938 and 3,451 bytes); the other views
have the sizes of run 12, and the six models 196.6 to 197.7 kB each.

``make handoff-check`` then ran once more on its own, from 09:43:01 to 10:10:03 (1,621 s), and ended
with exit 0 with the same three verdicts and the same figures.

The timing models at a chip top
-------------------------------

The check builds a chip top of one ``precoder`` instance whose every signal port meets a top port
(``scripts/model_top.py``), and times it in each mode under that mode's hand-off SDC, restated
against the ``core_clk`` port at the top (an input budget grows by the corner's mean clock arrival
and an output budget shrinks by it). It times the top at SS for setup and at FF for hold, once with
the block as its model and once flat, with the block's final netlist and SPEF linked as the top's
only instance, and compares the worst slack of every port (``scripts/check_model_timing.py``,
tolerance 3 ps). It also checks that each model has a setup and hold arc on every input and a delay
arc on every output that its mode times, and none on a port held by the mode's case analysis.

Release 1.0's models, judged by this check on the same layout (a clean clone of 6e0f33d with a copy
of this run's final layout ran its own ``make handoff``, and ``make model-check`` of commit 814481e
judged the models that it wrote):

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - Stream in
     - Stream out
     - Test inputs
     - Test outputs
     - Reset
   * - func
     - setup, SS
     - +25.76
     - -48.19
     - +24.62
     - -47.71
     - +283.68
   * - func
     - hold, FF
     - +13.98
     - +28.29
     - +13.55
     - +27.75
     - +0.00
   * - mbist
     - setup, SS
     - +25.76
     - -48.19
     - +24.62
     - -47.71
     - +283.68
   * - mbist
     - hold, FF
     - +13.98
     - +28.29
     - +13.55
     - +27.75
     - +0.00
   * - shift
     - setup, SS
     - +25.76
     - -48.19
     - +24.62
     - -47.71
     - +50.09
   * - shift
     - hold, FF
     - +13.98
     - +28.29
     - +13.55
     - +27.75
     - +12.71

``check_model_timing: FAIL (8 of 36 items passed)``: the figures are the worst model slack minus
flat slack over each interface's ports, in ps, and a positive figure is a model that promises more
slack than the layout has. Every model had an arc for every port that its mode times and none for a
held one (6 of 6 arc items passed); in func and mbist, ``rst_n`` has no hold check on either side.
The worst ports in func:

.. code-block:: text

   FAIL  func setup stream in         model minus flat +25.76 ps at m_axis_tready
   FAIL  func setup stream out        model minus flat -48.19 ps at m_axis_tdata[56]
   FAIL  func setup test inputs       model minus flat +24.62 ps at scan_in[14]
   FAIL  func setup test outputs      model minus flat -47.71 ps at mbist_fail[18]
   FAIL  func setup reset             model minus flat +283.68 ps at rst_n
   FAIL  func hold stream in          model minus flat +13.98 ps at s_axis_tdata[35]
   FAIL  func hold stream out         model minus flat +28.29 ps at m_axis_tdata[49]
   FAIL  func hold test inputs        model minus flat +13.55 ps at scan_in[12]
   FAIL  func hold test outputs       model minus flat +27.75 ps at scan_out[13]
   ok    func hold reset              model minus flat +0.00 ps

The causes, each mended at its source in ``flow/timing_model.tcl`` and ``scripts/model_arcs.py``
(commit 84b3f9b):

.. list-table::
   :header-rows: 1

   * - Difference
     - Cause
     - Mend
   * - Inputs +26 ps at SS, +14 ps at FF
     - The model writer writes the setup and hold checks without the mode's OCV derates, so the
       model's check was the plain one while flat timing derates the data and clock paths.
     - Each input's setup and hold are measured from its worst path under the mode's derates and
       written into the model.
   * - Outputs -48 ps at SS, +28 ps at FF
     - The SDC's output load was counted into every delay arc, on top of the load that the chip
       applies, and each output had one arc from its late path, which the chip reads for hold at FF
       too.
     - The model is written without the SDC's driving cell and load, and each output's arc is moved
       onto its measured path: the late one at SS, the early one at FF.
   * - ``rst_n`` +284 ps (func, mbist) and +50 ps (shift) at SS
     - The reset's check was written against the capture clock's latency, which its path-delay bound
       of two periods ignores.
     - The reset's setup is measured without clock latency where a path delay bounds it.
   * - Every port, a few ps
     - The SDC's drivers add their own delay at the chip's lumped model pin, while the model's arcs
       start at an ideal edge.
     - The arcs are measured behind the SDC's driving cell, and the driver's delay on the model's
       pin, as the chip's timer finds it (``flow/model_drivers.tcl``), is taken off again.

Release 1.0.1's models, the run of this record:

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - Stream in
     - Stream out
     - Test inputs
     - Test outputs
     - Reset
   * - func
     - setup, SS
     - 0.00
     - +0.48
     - 0.00
     - +1.04
     - 0.00
   * - func
     - hold, FF
     - 0.00
     - -0.43
     - 0.00
     - -0.79
     - not timed
   * - mbist
     - setup, SS
     - 0.00
     - +0.48
     - 0.00
     - +1.04
     - 0.00
   * - mbist
     - hold, FF
     - 0.00
     - -0.43
     - 0.00
     - -0.79
     - not timed
   * - shift
     - setup, SS
     - 0.00
     - +0.48
     - 0.00
     - +1.04
     - 0.00
   * - shift
     - hold, FF
     - 0.00
     - -0.43
     - 0.00
     - -0.79
     - 0.00

``check_model_timing: PASS (36 of 36 items passed)``, every port within 1.04 ps and every model
with its arcs. The worst ports are ``m_axis_tuser[3]`` among the stream outputs and ``scan_out[7]``
among the test outputs; these differences of about a picosecond lie within the bound and were not
traced further. Inputs and the reset agree to within 0.005 ps, as expected where their checks are
measured on the same netlist and SPEF that the flat side reads. ``rst_n`` has no hold check in func
and mbist on either side (the release's report printed that as +0.00; commit 734aa7d reports it as
untimed).

.. code-block:: text

   ok    func setup stream out        model minus flat +0.48 ps at m_axis_tuser[3]
   ok    func setup test outputs      model minus flat +1.04 ps at scan_out[7]
   ok    func hold stream out         model minus flat -0.43 ps at m_axis_tuser[3]
   ok    func hold test outputs       model minus flat -0.79 ps at scan_out[7]
   ok    shift setup reset            model minus flat -0.00 ps at rst_n
   ok    shift hold reset             model minus flat -0.00 ps at rst_n
   ok    func SS arcs                 an arc for every timed port, none for a held one

The bad model
-------------

``make model-check-bad`` (10:10:03 to 10:10:36) copied the six models and the flat figures of the
model check, moved the setup of ``s_axis_tlast`` in the slow functional model by 10 ps (both
table values, ``-29.00113`` to ``-19.00113`` and ``-15.96028`` to ``-5.96028``), timed the model
side again and judged it. The check failed on that one item, and the target ended with exit 0
because the check failed:

.. code-block:: text

   FAIL  func setup stream in         model minus flat -10.00 ps at s_axis_tlast
   check_model_timing: FAIL (35 of 36 items passed)
   model check on the moved model exit 2

The same case stands in the scripts' tests on committed figures of this layout
(``tests/cases/checks/model_timing/``), beside a missing arc, an arc on a held port, a hold check
present only in the model, and a missing run.

Found on the way
----------------

* Linking the top hierarchically (``link_design -hier``) and reading the block's SPEF under the
  instance path (``read_spef -path``) lost the port nets' wires: ``scan_in[3]`` read 0.30 fF
  against 3.90 fF flat. The flat side of the check therefore links the block's netlist as the top
  itself, whose ports are the top's.
* The timer crashed on ``unset_timing_derate`` followed by ``find_timing_paths``, on the path
  property ``target_clk_edge``, and on ``get_property arrival`` before a timing update; the scripts
  avoid all three.

Not run
-------

The models were checked at a chip top of one instance with the SDC's driving cell and load, not at
the chip's own top and not behind other drivers. Setup at FF and hold at SS were not compared. The
input checks are measured on the same netlist and SPEF that the flat side reads, so their agreement
tests how the measurements are put into the model and read back at a top, not an independent
extraction. The DRC deck ran on 111 of the die's 551 windows, as the sign-off draws them. The placed
WNS (-42.5 ps, run 11) still misses the review's -35 ps, and the mutant survivor in part_convert
stays unproved (doc/verification.rst).
