Extra DRC rules on both revisions
=================================

The whole sign-off runs leave the kit's extra rules out, as the sign-off command does for a
release of over 10,000 cells. Each revision has a configuration of its own for them, which
differs from the revision's only in ``[decks] extra_rules = true`` and its ``patience``::

  signoff run signoff/acq_engine.extra_rules.toml --only drc -j 3 -D flow=build/drcx/base ...
  signoff run signoff/acq_engine_eco.extra_rules.toml --only drc -j 3 -D base=build/drcx/base \
      -D flow=build/drcx/eco ...

The extra rules come in six parts, each a KLayout run on one core over the flat layout. Parts 1,
2 and 3 hold one latch-up rule each (LU.a, LU.d, LU.d1), part 4 the latch-up rules LU.c and
LU.c1, part 5 the metal and slot rules (88 in all), and part 0 the 179 front-end and device rules,
the well rules (NW.*) first.

Release 1.0 run on the base
---------------------------

The first run, on the base layout of release 1.0 with ``patience = 3``, took 194 minutes and ended
in an error, because parts 0 and 4 had not finished after 180 minutes::

  ERROR drc          2 of 3 items passed, 11623 s
          error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out); see .../drc/extra4.log

The logs of parts 0 and 4 hold only the GDS reader's three warnings. The deck prints a line for
each rule as it ends (``Rule NW.a: 0 error(s)``) and its progress lines to standard output, and
to a log file that the sign-off command names as ``/dev/null``. KLayout's Ruby keeps standard
output in an 8 KB buffer while it goes to a file, and writes it out when the part ends: the log
of part 1 holds lines stamped 22:01 that were written at 22:40. A part stopped at the time-out
loses the buffer, and its report is only written at the end. Which rule parts 0 and 4 were
running when they stopped, and how far they had got, cannot be read from that run.

At the start of this release the only fact was therefore a lower bound of 180 minutes for each of
the two parts. Four hours (``patience = 4``) was the most that let the run end 45 minutes before
the landing of a working session, with the release run after it.

Progress while a part runs
--------------------------

``scripts/drc_progress.sh FOLDER`` reads the buffered output and the deck lines on the
interpreter's stack from each running part under a sign-off output folder, by attaching gdb for
about a second. It was run every five or ten minutes on both runs
(``build/drcx/progress_base.log`` and ``progress_eco.log``). It fails when no part runs under the
folder, as it did on a folder with no run. A line of its output::

  == extra0.drc pid 29152 started Mon Dec 21 02:41:25 2026, cpu 00:21:49, rss 3220696 KB
  -- running deck line 1907: GatPoly.ext_enclosed(Act_Nsram, 0.23.um, metric: projection)
  -- running deck line 1908: end.().output("Act.c", "Min. Activ drain/source extension = 0.23")

Release 1.1 runs on both revisions
----------------------------------

Both runs started at 02:27 on the final GDS of each revision, with ``patience = 4`` and three
parts side by side, and nothing else heavy beside them. The GDS matched each database (0 shapes
missing, 0 cells differ). Times are KLayout's own, in minutes.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Part
     - Base
     - Late change
     - Markers
   * - Main rules: wells, front end, back end
     - 21, 16, 13
     - 21, 17, 12
     - 0
   * - Extra part 1 (LU.a)
     - 41
     - 40
     - 0
   * - Extra part 2 (LU.d), part 3 (LU.d1)
     - 25, 21
     - 25, 22
     - 0
   * - Extra part 5 (88 metal and slot rules)
     - 10
     - 10
     - 0
   * - Extra part 0 (179 rules, the well rules NW.* first)
     - 218, finished
     - 222, finished
     - 0
   * - Extra part 4 (LU.c, LU.c1)
     - stopped after 246
     - stopped after 246
     - not judged

Part 0 finished on both revisions with no marker, so the well rules are judged and clean. The
probe shows where its time went on the base. The set-up and the first 16 rules (NW.*, PWB.*,
NBL.*, NBLB.*) took about 20 minutes. Act.c, the drain and source extension of active beyond
gate poly, then ran about 150 minutes alone, from about 03:01 to 05:30. The next 25 rules took
7 minutes, pSD.d about 25, and the remaining 136 rules about 20.

Part 4 never reached its rules. Its set-up derives 31 layers, and from the first probe with
deck lines at 03:01 until it was stopped it stayed in one statement::

  -- running deck line 1475: Abut_PWell_Tie_NAct = NAct.ext_interacting(Abut_PWell_Tie)

That statement selects every n+ active area that touches an abutted substrate tie. The
statement before it, the same selection of p+ active against abutted n-well ties, had ended
within the first 20 minutes. The sign-off command did not stop part 4 when its four hours were
up at 06:41 (the process was still running at 06:47, with 4 hours of processor time), so both
runs' part 4 was stopped by hand at 06:47, to keep the release run inside the session. The drc
check then ended in an error on it, as it would have on the time-out::

  ERROR drc          2 of 3 items passed, 15631 s
          error run: klayout exited with -9: ...; see .../drc/extra4.log

No marker was found in any finished part, so no fix was needed.

Estimate
--------

Part 0 needs about 3 hours 40 minutes on this layout, of which Act.c takes 2.5 hours. It
finished within the four hours of this run.

Part 4 needs more than 4 hours 6 minutes, and how much more cannot be told: one statement of its
set-up had run at least 3 hours 46 minutes when it was stopped, and the probe shows no progress
inside a statement. After it, two selections of contacts and the two rules remain. LU.c and
LU.c1 enlarge contacts in 29 steps through active, as LU.d and LU.d1 do, which took 21 to 25
minutes each, so about an hour follows the statement. The extra-rule configurations now set
``patience = 5``, the most that ends 45 minutes before the landing of a session. Such a run
judges part 4 only if the statement ends within about 4 hours 15 minutes of the start. A longer
run needs a slot of more than one working session, which this project has not had.

The density rules were not run, since fill is left to the chip.
