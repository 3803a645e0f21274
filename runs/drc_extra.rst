Extra DRC rules on the base
===========================

The whole sign-off runs leave the kit's extra rules out, as the sign-off command does for a
release of over 10,000 cells. They ran once on the base layout of the release (the same DEF,
byte for byte, as the release run's), outside CI, from a configuration of their own that differs
from the base's only in ``[decks] extra_rules = true``::

  signoff run signoff/acq_engine.extra_rules.toml --only drc -j 3 -D flow=build/run5

The run took 194 minutes and ended in an error, because two of the six parts of the extra rules
had not finished after 180 minutes, three times the command's time-out::

  ERROR drc          2 of 3 items passed, 11623 s
          error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out); see .../drc/extra4.log

.. list-table::
   :header-rows: 1

   * - Part
     - Rules
     - Outcome
   * - Main rules (front end, back end, wells)
     - as in every sign-off run
     - finished, 0 markers
   * - Extra rules, parts 1, 2, 3 and 5
     - 3, 3, 3 and 88 rule categories
     - finished, 0 markers
   * - Extra rules, part 0
     - 179 rules, the well rules (NW.*) among them
     - not finished after 180 minutes
   * - Extra rules, part 4
     - latch-up rules (LU.c, LU.c1)
     - not finished after 180 minutes
   * - GDS against the database
     - wires and cells
     - 0 shapes missing, 0 cells differ

No marker was found, so none needed a fix, but the check did not pass: the well and latch-up
rules of the extra deck were not judged on this layout. An earlier try on the run4 layout had
also finished parts 1, 2 and 3 with 0 markers and was stopped once the layout changed. The
extra-rule configuration now sets ``patience = 8`` (eight hours for each part) for the next
run, which has not been made. Density was not checked, since fill is left to the chip.
