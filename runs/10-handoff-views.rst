10: the hand-off views on the final layout of run 07
===================================================

The chip team could not read the constraints of ``make handoff``: the mode SDCs sourced one another
by repository path and took their port budgets from the sign-off helper on the machine. The
functional timing model also left open what the test controller times in mbist and shift, and the
LEF abstract blocked every layer up to M9, where the top lands its bumps on the supply pins. This
run rebuilt the views from a copy of the final layout of run 07 (``final.v``, ``final.spef``,
``final.def`` and ``10_finish.odb``), without running any layout stage, at 4 threads.

Causes and fixes
----------------

* ``flow/handoff_sdc.tcl`` reads the mode's SDC on the final layout at SS and FF, measures the
  reference of the port budgets with the helper, and evaluates the mode's files once more with
  every object and budget written out as numbers and every comment kept. The budgets count from the
  clock pin of ``lanes[2].u_lane.read_word[2]``, the register nearest the mean arrival at both
  corners (262.7 ps at SS and 178.2 ps at FF), which the SDC states.
* The kit's clock gates carry their clock arc only when ``(ENA) + (!ENA * SE)``. With ``test_mode``
  held at 1 in shift, OpenSTA left the gated registers and the scan inputs untimed
  (``scan_in[0]`` slack INF at SS), and the shift SDC came out with another reference register.
  The timer steps now read copies of the SEQ libraries without that condition, as sign-off does.
  Shift setup at SS then fell from 2,004.2 to 1,981.8 ps with the flow's SDC.
* The place-and-route tool's timer put the worst setup slack at SS at -17.1 ps in func and -155.3 ps
  in mbist with the same netlist, SPEF and constraints, where OpenROAD reads +5.0 ps, and its models
  stated a minimum period of 706.8 and 845.0 ps. The models are now written in OpenROAD.
* Ports held by case analysis start no path, but the timer kept a setup slack of -2,780.8 ps on
  ``test_mode`` with the hand-off SDC and none with the flow's, so the comparison leaves them out.

Read-back
---------

``make handoff-check`` reads each SDC on ``final.v`` and ``final.spef``, one corner a session, and
``scripts/check_handoff_sdc.py`` fails where the worst slack, or any port's, differs by more than
1 ps. The flow's constraints were read with ``clock_tree_built`` set, as sign-off reads them.

.. code-block:: text

   check_handoff_sdc: PASS, tolerance 1 ps

   mode   check  corner   flow ps hand-off ps  worst port gap ps  port
   func   setup  SS         4.957       4.957              0.009  m_axis_tdata[3]
   func   hold   FF         5.643       5.643              0.176  scan_out[11]
   mbist  setup  SS         4.957       4.957              0.009  m_axis_tdata[3]
   mbist  hold   FF         5.643       5.643              0.176  scan_out[11]
   shift  setup  SS      1981.806    1981.814              0.009  scan_out[6]
   shift  hold   FF         5.643       5.643              0.176  scan_out[11]

The widest port gap (0.176 ps at FF) is the distance between the register nearest the mean at both
corners, which the hand-off SDC names, and the one nearest the FF mean alone, which the flow's SDC
picks in an FF session.

The check was seen to fail once on a copy of the func SDC whose stream input budget was raised from
310.365 to 320.365 ps, read at SS beside the flow's figures of this run (exit 1):

.. code-block:: text

   FAIL  func setup SS                worst slack 4.957 ps with the flow's constraints, 3.557 with the hand-off's
   FAIL  func setup SS ports          ports within 9.992 ps of each other (widest at s_axis_tdata[50]), ...
   check_handoff_sdc: FAIL (2 of 4 items passed)

The abstract's check (``scripts/check_abstract.py``) passed 7 of 7 items on the new LEF and failed
the open top layers on the old one, whose blockage covered M8 and M9. Its tests in
``scripts/test_checks.py`` fail it on a pin moved to the north edge, a VSS strap on M8, a missing
pin, a taller outline and M5 left open.

Timing models
-------------

The six models have the same arcs: setup and hold on every input except ``rst_n``, which has no
hold in func and mbist, clock-to-output on every output, and the clock's insertion delay. The
scan and BIST ports' arcs already stand in the functional model with the same values, because the
timer checks the scan inputs of the flops and the BIST ports whatever the held controls. The modes
differ in these only (SS):

.. list-table::
   :header-rows: 1

   * - Arc
     - func
     - mbist
     - shift
   * - ``rst_n`` setup
     - -43.8 ps
     - -43.8 ps
     - 401.1 ps
   * - ``rst_n`` hold
     - none
     - none
     - 95.5 ps
   * - ``m_axis_tready`` setup
     - 40.0 ps
     - 28.2 ps
     - 40.0 ps
   * - ``s_axis_tlast`` setup, hold
     - -59.8, 110.9 ps
     - -66.3, 104.5 ps
     - -59.8, 110.9 ps
   * - ``s_axis_tvalid`` hold
     - 123.7 ps
     - 92.4 ps
     - 123.7 ps

The minimum period that OpenROAD reports on the same sessions is 684.7 ps at SS and 415.3 ps at FF
in every mode.

Not checked
-----------

The timing models were not read back at a top against the flat netlist. The read-back uses the
flow's single SPEF, not the parasitics that sign-off extracts per corner, so its slack is not
sign-off's (+14.0 ps setup, +5.6 ps hold in run 08). ``make handoff`` itself ran end to end up to
the timing models, which then stopped on a flag of the timer. The fixed model step and
``make handoff-check`` were run by their recipes' commands.
