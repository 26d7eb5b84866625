12: the whole sign-off of release 1.0
=====================================

A clean clone of commit 6e0f33d, with an empty ``build/``, ran the CI first (``HOME`` empty,
``bash .ci/run``) and then ``make signoff SIGNOFF_FLAGS=--record MBIST_POWER_RUNS=4`` on the
layout that CI had built, and ``make handoff`` after it. CI rebuilt synthesis and the layout from
the committed flow, and its final netlist and DEF came out byte for byte equal to those of layout e
of run 11. Three power and IR runs of run 11 ran beside the CI's first twenty minutes, and nothing
heavy ran beside the sign-off.

CI
--

CI ended ``22 passed, 0 failed`` after 1,194 s (19.9 minutes), against about 70 minutes before.

.. list-table::
   :header-rows: 1

   * - Lane
     - Steps and seconds
{{CI_TABLE}}

Sign-off
--------

{{SIGNOFF_BLOCK}}

MBIST turns
-----------

Each MBIST turn ran as its own configuration (``signoff run signoff/precoder_mbist_TURN.toml
--only power,ir``) with the requirements' figure for its macro kind added, four at a time.

.. list-table::
   :header-rows: 1

   * - Turn
     - Window ns
     - Power mW
     - Drop VDD
     - Drop VSS
     - Worst node
{{TURN_TABLE}}

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08 (commit 5f30c4a)
     - Run 12 (commit 6e0f33d)
{{BEFORE_AFTER}}

Hand-off
--------

{{HANDOFF_BLOCK}}

Not run or not met
------------------

{{NOT_RUN}}
