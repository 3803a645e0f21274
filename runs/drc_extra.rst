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
the well rules (NW.*) first. The counts are those of each part's deck and report database, which
holds one category for each rule. Sign-off prints only the total of all parts (``ran 862 KLayout
rules``), of which 590 are the main rules' and 272 the extra parts'.

Each part's log prints a line for each result that the deck writes (``Rule M1.c: 0 error(s)``).
Fifteen rules of part 0 (Gat.c and the Seal.* rules among them) and five of part 5 (Slt.h1 and
Slt.h2.M2 to Slt.h2.M5) make two checks each and write a result for each under the rule's name,
so the logs print 194 rule lines for part 0 and 93 for part 5.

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
missing, 0 cells differ). Times are KLayout's own, in minutes. The logs and reports of these runs
are no longer in the build folder, so neither the times nor the rule counts of this table can be
checked against a log.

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
up at 06:41 (the process was still running at 06:47, with 4 hours of processor time). At 06:47
part 4 of both runs was stopped by a kill signal (SIGKILL) sent to its KLayout process from the
project's shell, to keep the release run inside the session. The drc check then ended in an
error on it, as it would have on the time-out::

  ERROR drc          2 of 3 items passed, 15631 s
          error run: klayout exited with -9: ...; see .../drc/extra4.log

No marker was found in any finished part, so no fix was needed.

Estimate after release 1.1
--------------------------

Part 0 then needed about 3 hours 40 minutes, of which Act.c took 2.5 hours. Part 4 needed more
than 4 hours 6 minutes, by an amount that could not be told, since one statement of its set-up
had run at least 3 hours 46 minutes when it was stopped. The extra-rule configurations were set
to ``patience = 5`` for the next run.

The cause in the layout
-----------------------

The project's GDS (``flow/gds.py``) reads the routed DEF with the kit's LEF and merges the kit's
drawn cells over the abstracts. Every standard cell, fill cell and memory stays a cell instance:
the base holds 570,521 instances of 77 cells under its top cell, and the top cell itself draws
nothing on Activ, pSD or NWell. The sign-off command does not read that hierarchy, though. It
writes its own ``drc/checked.gds`` (155.7 MB against the project's 60.8 MB), with the memories as
black boxes, and runs each extra part flat on one core (``run_mode=flat``, ``threads=1``, part 4's
log: ``flat mode is enabled``). Streaming the project's GDS another way would therefore not change
what the deck works on.

What the deck works on is the rows. Each cell has its substrate tie under the ground rail and its
n-well tie under the supply rail, and the ties of abutting cells merge into one polygon along the
whole row between two memories. The statement at deck line 1475 selects every n+ active that
touches such an abutted substrate tie. Each cell that brings n+ active to the rail adds a notch to
the row's tie polygon and one more n+ active shape beside it. Every fill cell does: the kit's
``sg13g2_fill_2`` draws an n+ active of 0.56 x 0.88 um on its tie, 0.2 um in from each side, and
``sg13g2_fill_8`` one of 3.44 x 0.88 um, so four ``fill_2`` make four shapes and eight notches
where one ``fill_8`` makes one and two. Release
1.1 filled with ``sg13g2_fill_1`` and ``sg13g2_fill_2`` only, which gave 593,465 ``fill_2`` cells
in the base. Commit 1360f4a fills with ``sg13g2_fill_8``, ``fill_4``, ``fill_2`` and ``fill_1``,
widest first. ``scripts/tie_strips.py`` measured the new base's GDS and sign-off's copy of it::

  instances in the top cell: 570521, of 77 cells; fill {'sg13g2_fill_8': 140864, 'sg13g2_fill_4': 9841, 'sg13g2_fill_2': 11194, 'sg13g2_fill_1': 11731}
  flat shapes: Activ 773536, pSD 446152, NWell 220184                 (drc/checked.gds)
  n+ active 266582 polygons, 188501 of them touch an abutted substrate tie
  abutted substrate ties: 637 merged polygons, 756552 vertices in all
    4640 vertices, 2089.9 x 0.36 um at (875.0, 479.88)

The largest tie polygons run the 2,090 um of rows east of the memories. With the narrow fill the
largest had 17,420 vertices, a figure from the probe of cut strips that preceded commit 1360f4a,
whose script was not kept. The port cells of release 1.2 add 179 buffers at the die's edge and do
not change this picture.

Release 1.2 runs on both revisions
----------------------------------

Both runs started at 09:42 on the final GDS of the base and of the first late change of this
release, with ``patience = 5``, three parts side by side for each run, in the first ten minutes of
the session. Their output folders are ``build/signoff/drcx_base`` and ``drcx_eco``. Two sign-off
runs of both revisions (four checks at a time each) ran beside them from 09:56 until 10:41, and the
late-change script and other short jobs after that. Every part got a core of its own: the machine
has 15, and part 4's processor time equalled its elapsed time. Times are KLayout's own, in minutes.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Part
     - Base
     - First late change
     - Markers
   * - Main rules: wells, front end, back end
     - 9, 9, 10
     - 9, 9, 10
     - 0
   * - Extra part 1 (LU.a)
     - 13
     - 13
     - 0
   * - Extra part 2 (LU.d), part 3 (LU.d1)
     - 18, 18
     - 18, 18
     - 0
   * - Extra part 5 (88 metal and slot rules)
     - 13
     - 13
     - 0
   * - Extra part 0 (179 rules)
     - 50
     - 50
     - 0
   * - Extra part 4 (LU.c, LU.c1)
     - 37
     - 37
     - 0

Part 4 finished on both revisions, so LU.c and LU.c1 are judged, with no marker. Its log on the
base::

  Rule LU.c: 0 error(s)
  Rule LU.c1: 0 error(s)
  Number of DRC errors for maximum rule set: 0
  2026-12-21 10:28:12 +0000: Memory Usage (1920520K) : KLayout DRC run for maximum ruleSet completed in 2204.99 seconds

The probe (``build/drcx/progress_base.log``) found part 4 at deck line 1465 at 09:53, in the
statement at line 1475 at 10:03 and 10:13, and at LU.c (line 1533) at 10:24. The statement thus
ran between 20 and 31 minutes, where it had run at least 3 hours 46 minutes in release 1.1. The
drc check ran 862 rules and passed on both, after 77 and 78 minutes::

  PASS  drc          3 of 3 items passed, 4634 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
          note: density was not checked

Times against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

The base's times of the two releases, in KLayout's minutes from the tables above:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - Release 1.1
     - Release 1.2
     - Ratio
   * - Main rules: wells, front end, back end
     - 21, 16, 13
     - 9, 9, 10
     - 2.3, 1.8, 1.3
   * - Extra part 1
     - 41
     - 13
     - 3.2
   * - Extra parts 2, 3
     - 25, 21
     - 18, 18
     - 1.4, 1.2
   * - Extra part 5
     - 10
     - 13
     - 0.8
   * - Extra part 0
     - 218
     - 50
     - 4.4
   * - Extra part 4
     - stopped after 246
     - 37
     - over 6.6

The late change's ratios are the same to within 0.1. The gain is therefore not uniform. Part 5
ran slower and parts 2 and 3 hardly changed. Part 4 gained in the statement at deck line 1475,
which works on the abutted substrate ties (the largest of them 4,640 vertices in this base against
17,420 with the narrow fill). Part 0 gained in Act.c, which the progress probe found at 10:03,
10:13 and 10:23 and had passed by 10:34, so it ran between 20 and 41 minutes against about 150.

Why the parts got faster is not known. Each part reads the whole flat layout, and fewer fill cells
may give each part fewer shapes, but no shape count of a release 1.1 layout was kept. The figures
of ``scripts/tie_strips.py`` above are of release 1.2 only. Run again on ``build/flow/final.gds``
(byte for byte the copy in ``build/drcx/base`` that the base run read) and on that run's
``build/signoff/drcx_base/drc/checked.gds``, it gave the same figures. Machine load does not
explain the gain, since the release 1.1 runs had nothing heavy beside them and these shared the
machine with two sign-off runs until 10:41. The reports of these runs name sign-off 1.6d. The
sign-off version and the machine of the release 1.1 runs cannot be checked against a report. The
probe on the release 1.1 base, rebuilt from commit 5eebce0, would give the shape counts to compare,
and one part run on both GDS files in turn on an idle machine would show how much of the gain the
layout explains.

Final late change
~~~~~~~~~~~~~~~~~

The late change was then repaired to 0.3 ns of setup slack (run record Kit Liberty 0.1.4
timing), which added 41 buffers and resized 5, so its final GDS differs from the one above. Its
extra rules ran again from 10:52, with ``patience = 5``, beside ``make signoff`` and, from 11:43,
the release run. Its output folder is ``build/signoff/drcx_eco2``. The GDS matched the database
(0 shapes missing, 0 cells differ), and every part finished with no marker, 862 rules in all.
Times in minutes:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Final late change
     - Markers
   * - Main rules: wells, front end, back end
     - 8, 9, 9
     - 0
   * - Extra parts 1, 2, 3, 5
     - 12, 14, 15, 11
     - 0
   * - Extra part 0
     - 41
     - 0
   * - Extra part 4 (LU.c, LU.c1)
     - 30
     - 0

::

  Rule LU.c: 0 error(s)
  Rule LU.c1: 0 error(s)
  PASS  drc          3 of 3 items passed, 4084 s

LU.c and LU.c1 are therefore judged on both revisions' final layouts by the kit's own deck, and
no ``tool:`` row or own deck was needed for them. The probe's logs of these runs are
``build/drcx/progress_base.log``, ``progress_eco.log`` and ``progress_eco2.log``; the copies of
the GDS that they ran on are under ``build/drcx``.

The density rules were not run, since fill is left to the chip.

Release 1.3
-----------

The runs on the layouts with spare and decoupling cells, the one that decided how many
decoupling cells the rows hold and those on both final revisions, are in run record Spare and
decoupling cells. Every part found no marker on both final revisions, and the longest, part 0,
took 48.4 minutes on the base and 45.1 on the late change.


Release 1.4
-----------

The release 1.4 layouts hold 1,600 pF of decoupling cells, 43,182 ``sg13g2_decap_8`` and 3,772
``sg13g2_decap_4``, three times release 1.3's. Both final GDS ran with the extra-rule
configurations as they are (``patience = 5``), from copies of the layouts in ``build/drcx14``,
three parts at a time, beside ``make signoff`` (two sign-off runs of three checks each) and
other runs, from 19:51 (the layouts' preparation took the first 12 minutes)::

  signoff run signoff/acq_engine.extra_rules.toml --only drc -j 3 -D flow=build/drcx14/base \
      --out build/drcx14/out/base
  signoff run signoff/acq_engine_eco.extra_rules.toml --only drc -j 3 -D base=build/drcx14/base \
      -D flow=build/drcx14/eco --out build/drcx14/out/eco

Each part's time, from the first and last time stamps of its KLayout log, in minutes, and its
markers (items in its report database):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - Base
     - Late change
     - Markers
   * - Extra part 0 (179 rules)
     - 52.0
     - 51.4
     - 0
   * - Extra part 1
     - 15.2
     - 15.1
     - 0
   * - Extra part 2
     - 19.4
     - 19.8
     - 0
   * - Extra part 3
     - 20.6
     - 20.7
     - 0
   * - Extra part 4 (LU.c, LU.c1)
     - 29.3
     - 29.6
     - 0
   * - Extra part 5 (88 rules)
     - 14.9
     - 14.0
     - 0
   * - Main rules: wells, front end, back end
     - 8.5, 11.3, 11.0
     - 8.1, 11.3, 10.5
     - 0

The sign-off command's drc check passed on both, in 81 and 80 minutes from start to end::

  Rule LU.c: 0 error(s)
  Rule LU.c1: 0 error(s)
  PASS  drc          3 of 3 items passed, 4857 s
  PASS  drc          3 of 3 items passed, 4786 s

With three times release 1.3's decoupling cells, part 0 took 52.0 minutes against 48.4, and 62.7
with the 2,060 pF of the first release 1.3 base, which had 60,320 cells; part 4 took 29.3 against
34.5. The parts ran on a loaded machine, so the times compare only roughly.

Release 1.5
-----------

Release 1.5 adds the threshold-change revisions, whose layouts differ from their starts only on
Metal1 to Metal4 and Via1 to Via3. All four final GDS ran with the extra-rule configurations
(``patience = 5``), from copies of the layouts in ``build/drcx15``, three parts at a time. The
released two started at 00:42 with nothing heavy beside them; the fixed two started at 02:20
beside their sign-off runs in ``make signoff`` (two runs of four checks each)::

  signoff run signoff/acq_engine_fix.extra_rules.toml --only drc -j 3 -D base=build/drcx15/base \
      -D flow=build/drcx15/fix --out build/drcx15/out/fix
  signoff run signoff/acq_engine_eco_fix.extra_rules.toml --only drc -j 3 -D base=build/drcx15/eco \
      -D flow=build/drcx15/eco_fix --out build/drcx15/out/eco_fix

The released layouts are byte for byte those of release 1.4 (their DEFs were compared), so their
runs repeat that release's on the same data. Each part's time, from the first and last time
stamps of its KLayout log, in minutes, and its markers (items in its report database):

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Part
     - Base
     - Late change
     - Base fix
     - Late-change fix
   * - Extra part 0 (179 rules)
     - 54.5
     - 53.5
     - 55.9
     - 55.7
   * - Extra part 1
     - 15.6
     - 15.4
     - 20.2
     - 20.0
   * - Extra part 2
     - 22.0
     - 21.9
     - 22.4
     - 22.3
   * - Extra part 3
     - 20.8
     - 21.2
     - 18.5
     - 18.8
   * - Extra part 4 (LU.c, LU.c1)
     - 31.2
     - 32.1
     - 36.5
     - 36.5
   * - Extra part 5 (88 rules)
     - 13.9
     - 13.9
     - 12.9
     - 12.5
   * - Main rules: wells, front end, back end
     - 8.5, 10.9, 9.5
     - 8.8, 10.9, 9.2
     - 6.8, 9.7, 15.8
     - 7.0, 9.5, 16.7

Every part of every revision reported no marker, and the sign-off command's drc check passed on
all four, in 80, 80, 91 and 92 minutes from start to end::

  PASS  drc          3 of 3 items passed, 4794 s
  PASS  drc          3 of 3 items passed, 4795 s
  PASS  drc          3 of 3 items passed, 5448 s
  PASS  drc          3 of 3 items passed, 5507 s

The fixed revisions' runs shared the machine with two sign-off runs of four checks each from
start to end, the released ones with nothing heavy, so their times are not a measure of the
change.

Release 1.6
-----------

The release 1.6 layouts hold 2,300 pF of decoupling cells, 62,130 ``sg13g2_decap_8`` and 5,281
``sg13g2_decap_4``, 44% more than release 1.5's. All four final GDS of the release run (``make
release`` on commit 04d8ef9, a clean checkout) ran with the extra-rule configurations as they are
(``patience = 5``) in that checkout, three parts at a time; the released two from 20:30, beside the
release run's own checks, and the fixed two from 20:59, beside the first two::

  signoff run signoff/acq_engine.extra_rules.toml --only drc -j 3 --out build/drcx16/acq_engine
  signoff run signoff/acq_engine_eco.extra_rules.toml --only drc -j 3 --out build/drcx16/acq_engine_eco
  signoff run signoff/acq_engine_fix.extra_rules.toml --only drc -j 3 --out build/drcx16/acq_engine_fix
  signoff run signoff/acq_engine_eco_fix.extra_rules.toml --only drc -j 3 --out build/drcx16/acq_engine_eco_fix

Each part's time, from the first and last time stamps of its KLayout log, in minutes, and its
markers (items in its report database):

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Part
     - Base
     - Late change
     - Base fix
     - Late-change fix
   * - Extra part 0 (179 rules)
     - 21.7
     - 21.5
     - 29.4
     - 29.1
   * - Extra part 1
     - 5.4
     - 5.4
     - 7.1
     - 7.1
   * - Extra part 2
     - 8.8
     - 8.7
     - 13.6
     - 13.6
   * - Extra part 3
     - 9.5
     - 9.4
     - 13.3
     - 13.7
   * - Extra part 4 (LU.c, LU.c1)
     - 10.2
     - 10.2
     - 14.7
     - 14.3
   * - Extra part 5 (88 rules)
     - 7.4
     - 7.0
     - 8.8
     - 8.4
   * - Main rules: wells, front end, back end
     - 4.2, 5.1, 5.6
     - 4.4, 5.1, 5.7
     - 5.1, 6.9, 6.3
     - 5.3, 6.9, 6.0

Every part of every revision reported no marker, and the sign-off command's drc check passed on
all four, in 34, 34, 45 and 45 minutes from start to end::

  PASS  drc          3 of 3 items passed, 2046 s
  PASS  drc          3 of 3 items passed, 2052 s
  PASS  drc          3 of 3 items passed, 2693 s
  PASS  drc          3 of 3 items passed, 2690 s

The parts took about 40% of release 1.5's times with more decoupling cells; the machine was less
loaded than in release 1.5's runs, and the times compare only roughly.

Release 1.8
-----------

The four 120 MHz layouts of the working tree, whose ``final.def`` are byte for byte the release
1.8 run's for the base and the late change, ran with the extra-rule configurations (``patience =
5``, three parts at a time) from 18:22, beside two sign-off runs::

  signoff run signoff/acq_engine.extra_rules.toml --only drc -j 3 --out build/drcx18/acq_engine

The machine's 47 GB did not hold four such runs beside two sign-off runs. The kernel killed a
part of the base's run and one of the first threshold-change layout's (``klayout exited with
-9``), so those two ended in an error. The late change's run passed, 862 rules and no marker, in
85 minutes (``PASS  drc          3 of 3 items passed, 5115 s``). The late-change fix's run also
passed, on a fixed layout that commit 6e6de7c then replaced.

The base and the first fixed layout were started again from 20:17 and the grade's base from
19:34, and a watch on the free memory stopped all three at 20:48, when the release run's sign-off
runs needed it. The grade's two layouts started again at 22:44 with two parts at a time; they
had not finished when this release was written up.

So the kit's extra rules are checked on the late change's release 1.8 layout only. They are not
checked on the base, the two threshold-change revisions or the grade's two revisions of release
1.8.

Release 1.9
-----------

The six GDS of the release 1.9 run (``make release`` on commit e643b87, in its own checkout) ran
with the extra-rule configurations (``patience = 5``) after the run's last sign-off run had ended,
beside the run's own checks only (hand-off, views, kit Liberty and export sessions, in the flow's
and OpenROAD's timers)::

  signoff run signoff/REVISION.extra_rules.toml --only drc -j 3 --out build/drcx19/REVISION

The GDS files' MD5 sums were taken when the runs started (``build/drcx19/gds.md5``). The base,
the late change and the base's threshold change started at 04:05 with three parts each at a
time. The other three started at 04:15 as well, and with six runs the free memory fell to 16 GB
within seven minutes, so those three were stopped at 04:22, their folders removed, and started
again when memory allowed: the grade's base at 04:51 with two parts at a time, the grade's late
change and the late change's threshold change at 05:21 with three.

At write-up (06:30) three runs had passed, 862 rules and no marker, in 85 to 87 minutes::

  acq_engine          PASS  drc          3 of 3 items passed, 5089 s
  acq_engine_eco      PASS  drc          3 of 3 items passed, 5009 s
  acq_engine_fix      PASS  drc          3 of 3 items passed, 5192 s

The late change's threshold change and the grade's late change had ended all six extra parts with
no marker (items in each part's report database) and were in the main rules, 67 minutes in. The
grade's base, run first with two parts at a time, had ended its main rules with no marker, but
the sign-off command had put the extra rules into one KLayout process (``sg13g2_maximal.drc``,
44 minutes of processor time and 6 GB); it was stopped at 05:48 (folder kept as
``build/drcx19/acq_engine_130_j2_stopped``) and started again with three parts at a time. So the
kit's extra rules are checked to the end on three of the six release 1.9 layouts.

Release 1.10
------------

The release 1.10 layouts were built in the working tree from commit 60b82bf; the release run's
checkout built the same six ``final.def`` files byte for byte (MD5 sums compared at 08:46). The
grade's two layouts are release 1.9's, byte for byte. The GDS files' MD5 sums were taken when the
first runs started (``build/drcx20/gds.md5``).

A first attempt ran too many runs at once and lost them all. The grade's two runs started at
07:31, the base and the late change at 07:42 and the two threshold changes at 07:42 too, with
three parts each at a time, beside the layout steps of the working tree and of the release run
(no sign-off run). Six runs with three KLayout parts of 2.4 to 3.3 GB each, and the sign-off
command's own process of 2.1 GB for each run, brought the available memory down to 1 GB by 08:07.
The two threshold-change runs were stopped at 08:10, too late: between 08:02 and 08:06 the kernel
had killed four KLayout parts (part 0 of the base, the late change, the grade's base and the
grade's late change; ``klayout exited with -9``), and the release run's detailed routing of the
grade. None of the six runs gave a result; their folders are kept as ``build/drcx20/*_killed``
and ``*_stopped``. At most three runs stood side by side from then on, with no sign-off run beside them.

The release run's sign-off runs were held back until the grade's layout was done, and the
extra-rule runs started again after the release run's last sign-off run had ended (10:44), three
at a time, each only with 12 GB of memory available, beside the release run's own checks and the
power chains. All six passed, 862 rules and no marker::

  acq_engine          PASS  drc          3 of 3 items passed, 4785 s
  acq_engine_eco      PASS  drc          3 of 3 items passed, 4680 s
  acq_engine_fix      PASS  drc          3 of 3 items passed, 4608 s
  acq_engine_eco_fix  PASS  drc          3 of 3 items passed, 3818 s
  acq_engine_130      PASS  drc          3 of 3 items passed, 3812 s
  acq_engine_130_eco  PASS  drc          3 of 3 items passed, 3734 s

So the kit's extra rules are checked to the end on all six release 1.10 layouts.
