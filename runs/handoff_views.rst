Timing views against flat timing
================================

``make check-views`` sets each hand-off timing view, for both revisions and all three corners,
against flat timing of the hand-off netlist, in the layout tool up to release 1.3 and in
OpenROAD's timer after it (section Release 1.3: the views in sign-off's timer). The flat session
reads the cell and memory Liberty that the view was written from, the corner's hand-off
parasitics and ``view_CORNER.sdc``. Each table of the view is read by linear interpolation at the slews and load
of the flat session, and every port and arc must be found on both sides. The flat figures are
taken twice, in sessions of their own:

- ``constraints``: as the view's constraints give them. Without a driving cell every input has a
  zero transition, so the tables are read in their first row and column, and outputs carry the
  20 fF load.
- ``driver``: each input, clock ports included, gets the transition that the functional
  constraints' ``sg13g2_buf_4`` driver gives it on the hand-off parasitics, 0.018 to 0.12 ns at
  the typical corner. The driver's own delay is left out, since the view counts the clock edge
  from the block's pin.

How the view relates to flat timing
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - Arc in the view
     - What it holds
     - Flat figure it is compared with
   * - ``setup_rising``, ``hold_rising`` at each input
     - Port to register with the 5% derating, without clock uncertainty, input delays or
       reference pins. The reset ports have an ordinary setup check against their clock and no
       hold.
     - Period plus the clock's arrival at its port less the required time at the input (setup),
       or the required time less the clock's arrival (hold), of the worst path, with the
       uncertainty set to 0 and the reset ports' maximum delays taken out
   * - ``rising_edge`` at each output, delay and transition
     - Clock pin to output without derating. The groups with an ``sdf_cond`` hold the early
       delays, the others the late ones.
     - Earliest and latest arrival at the port with the derating taken out, and the port's
       transition, read at the total capacitance on the port's net (the SDC load plus the net's
       own 1.0 to 2.8 fF, which the view gives as the pin's capacitance)
   * - ``min_clock_tree_path``, ``max_clock_tree_path`` on ``clk``, ``ring_clk``, ``fe_clk``
     - Earliest and latest arrival over all the clock's register and memory clock pins, without
       derating
     - The same over the same pins (5,616, 241 and 198)
   * - ``minimum_period``
     - Least period of the clock's own paths, with derating and the 0.25 ns setup uncertainty
     - The layout tool's least-period report, which gives 10 ps steps
   * - ``min_pulse_width``
     - Not compared
     -

A timer that reads the view adds the output pin's capacitance to the load on its net, as the
comparison does. This was seen in an OpenSTA session on a one-cell wrapper, outside the make
targets.

Tolerance
---------

An arc passes when the view and flat timing agree within 3 ps or 0.5% of the flat figure,
whichever is larger. The least period is allowed another 5 ps, half the step of its report. Both
sides come from the same delay calculation on the same parasitics and are written to 0.01 ps, so
what remains is the interpolation between the view's table points. At the constraints' own
conditions that is at most 2.45 ps, on a late clock-to-output delay read at 21.5 fF between load
points 1.9 and 46.8 fF. The 0.5% only counts for figures above 0.6 ns, the clock-to-output
delays, hold figures and clock latencies, which are longest at the slow corner where the tables
are steepest. The limit stays two orders below the 0.25 ns setup uncertainty that the chip adds,
and well below what a lost 5% derating or a kept uncertainty would change. ``make
check-views-bad`` shows it failing on a view of the wrong corner in every kind of arc.

Results
-------

From the last runs of ``make check-views`` and ``make check-views-driven``, on the hand-off that
``make handoff`` had written just before (``build/views/compare.log`` and ``compare_driven.log``,
every arc in ``build/views/views.csv`` and ``views_driven.csv``). Each view has 1,066
tables. The six ``min_pulse_width`` tables are not compared, the 1,054 others are compared in both
conditions and the six ``minimum_period`` tables in the first only. Differences are the view less
flat timing.

.. list-table::
   :header-rows: 1
   :widths: 16 10 37 37

   * - Revision
     - Corner
     - Largest difference, ``constraints`` (1,060 arcs)
     - Largest difference, ``driver`` (1,054 arcs)
   * - ``acq_engine``
     - slow
     - +2.45 ps (0.14%), ``ring_out[3]`` late fall
     - -10.79 ps (1.83%), ``scan_in[5]`` setup rise
   * - ``acq_engine``
     - typ
     - +1.83 ps (0.10%), ``scan_out[9]`` late fall
     - -9.69 ps (2.49%), ``scan_in[5]`` setup rise
   * - ``acq_engine``
     - fast
     - +1.45 ps (0.13%), ``scan_out[9]`` late fall
     - -8.16 ps (3.05%), ``scan_in[5]`` setup rise
   * - ``acq_engine_eco``
     - slow
     - +2.45 ps (0.14%), ``ring_out[3]`` late fall
     - -10.79 ps (1.83%), ``scan_in[5]`` setup rise
   * - ``acq_engine_eco``
     - typ
     - +1.83 ps (0.10%), ``scan_out[9]`` late fall
     - -9.69 ps (2.49%), ``scan_in[5]`` setup rise
   * - ``acq_engine_eco``
     - fast
     - +1.45 ps (0.13%), ``scan_out[9]`` late fall
     - -8.16 ps (3.05%), ``scan_in[5]`` setup rise

At the constraints' own conditions every arc passes in all six views. Setup and hold agree within
0.03 ps, clock latencies within 0.01 ps, early clock-to-output delays within 0.47 ps and
transitions within 1.28 ps. The late clock-to-output tables stand 0.1 to 2.5 ps above the early
ones, where flat timing without derating gives one figure for both. The least periods agree within 4.64 ps of the
rounded report.

The comparison is split in two targets. ``make check-views`` compares every arc at the view
constraints' own conditions and passes. ``make check-views-driven`` adds the ``driver``
condition and fails on 102 arcs, all of them setup arcs. It stays in as an open miss. The arcs
belong to the inputs whose own net carries 54 to 108 fF of wire in the typical extraction:
``scan_in[0]``, ``scan_in[3]`` to ``scan_in[9]``, ``fe_i[0]`` and ``fe_i[1]``. With a transition
at the pin the view's setup rises less than flat timing's, so the view asks for 3 to 11 ps too
little setup. At zero transition the same arcs agree within 0.03 ps. The view gives these pins
their whole net's capacitance (0.1235 pF at ``scan_in[5]``), so a chip timer loads its driver
correctly, but it then applies the driver's ramp at the pin, while in flat timing the driver
sees the resistance of the long net behind the pin and the far end switches later. No view of
this form can carry that. These ports have nanoseconds of slack: the scan inputs in both modes
and ``fe_i`` on the 244 ns sample clock. A fix would buffer the ten inputs at their pins, which
changes the layout, and was not made. ::

  FAIL acq_engine/slow: driver scan_in[5] setup_rising rise to clk: view -0.60123 ns, flat -0.59044 ns, -10.79 ps (build/handoff/acq_engine/acq_engine_slow_1p08V_125C.lib:11278)
  FAIL acq_engine/typ: driver fe_i[1] setup_rising fall to fe_clk: view -0.21356 ns, flat -0.20812 ns, -5.44 ps (build/handoff/acq_engine/acq_engine_typ_1p20V_25C.lib:9852)
  FAIL acq_engine/typ: driver scan_in[3] setup_rising rise to clk: view -0.49305 ns, flat -0.48996 ns, -3.09 ps (build/handoff/acq_engine/acq_engine_typ_1p20V_25C.lib:11424)

All other arcs pass in the ``driver`` condition too, hold within 1.61 ps, clock latencies within
1.67 ps and clock-to-output delays within 2.36 ps.

``make check-views-bad`` must see the comparison fail three times, and does:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Input
     - Outcome
   * - The base's slow view named as its fast one
     - 2,114 problems, among them arcs of every compared kind at the constraints' own conditions
   * - The fast view with an attribute that lacks its colon
     - the line is named as one it cannot read
   * - The fast view with ``cm_cmd_valid`` renamed
     - the port is named as missing from the view

Other findings
--------------

The reset ports ``rst_n``, ``ring_rst_n`` and ``fe_rst_n`` have a maximum delay of one period
that ignores clock latency. The view cannot hold it and times them as ordinary setup checks
against their clocks, which the comparison accepts. Against the maximum delay the view allows
more time by the capture clock's early latency, 0.38 to 1.72 ns depending on port and corner.
This was measured on the base in sessions outside the make targets.

The views are written with the flow platform's copy of the cell Liberty (revision 0.1.3), and the
comparison reads the same copy. The kit's own Liberty is revision 0.1.4. Flat timing of the base
with the kit's copy differs from the views by up to 104 ps in setup (``cm_rsp_ready``, slow), 57
ps in hold, 46 ps in clock-to-output, 18 ps in clock latency and 315 ps in the least period, in
sessions outside the make targets.

For ``clk`` at the typical corner, the view's high pulse width equals flat timing at the worst pin
without the clock reconvergence pessimism removed, 0.402 against 0.297 ns. This was read once,
not compared.

What was not compared
---------------------

- The ``min_pulse_width`` arcs.
- Pin capacitances, transition and capacitance limits of the view.
- Any slew other than zero and the driver's, and any output load other than 20 fF.
- ``scan_en`` and ``test_mode``, which have no arc on either side because the functional
  constraints hold them at 0, and the hold of the reset ports, which the constraints set false.
- Shift mode, for which no timing view is written.

Release 1.2
-----------

With a cell beside every pin, no input has more than 22.7 um of wire before its first cell, and
``make check-views-driven`` passes on both revisions at every corner, within 1.28 ps (run record
Cells beside the pins). It is one of the own checks in place of ``make check-views``, whose
comparison it contains.

Release 1.3: the views in sign-off's timer
------------------------------------------

The flow's own timer wrote the views up to release 1.3 and timed the flat side of the
comparison, so the views were never set beside sign-off's timer. That timer reads the base's
worst path 12.6 ps below sign-off and the output slacks up to 148 ps below (run record Hand-off
against sign-off). The work below was done on the release 1.3 layouts and sign-off runs
(``build/signoff/acq_engine`` and ``build/signoff/acq_engine_eco`` of the release run), without
a layout rebuild.

How the views are written now
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing step of ``flow/handoff.tcl`` runs in OpenROAD's timer, which sign-off runs, one corner
a session. That timer cannot read the routed database, so the session reads the hand-off alone:
``acq_engine.v``, the kit's technology, cell and memory LEF, the corner's Liberty (the flow
platform's copy of the cell Liberty and the kit's memory Liberty), ``acq_engine_CORNER.spef`` and
``view_CORNER.sdc``. The file names, library names and the form of the views stay as they were.

OpenROAD's own ``write_timing_model`` was tried first, on the base at the typical corner in a
session outside the make targets. It gives scalar setup, hold and clock-tree arcs, clock-to-output
tables in the load alone, one ``rising_edge`` group per output and no ``minimum_period`` or
``min_pulse_width``. A chip timer would then lose the clock transition in every arc and the early
clock-to-output delays. ``flow/timing_view.tcl`` therefore times every table of the view at its
own points:

- Transitions 0, 0.0186, 0.0466, 0.0966, 0.174, 0.3294 and 0.6408 ns, and the pin's limit: the
  transition at which the worst pin of the port's net reaches its 0.75 ns limit (0.7481 to
  0.7499 ns). Each clock transition is set on the clock pins and each data transition on every
  data input, 64 points in all.
- Loads of the net's own capacitance, 0.0468, 0.078, 0.1296, 0.216 and 0.36 pF, and the driver's
  limit of 0.6 pF, for the clock-to-output delays at each clock transition and for the
  transitions at a zero clock transition.
- Setup and hold: each input's budget is replaced by a zero input delay on its clock without a
  reference pin, the clock uncertainty is set to 0 and the reset ports' maximum delays are taken
  out. The setup figure is the period less the port's setup slack, the hold figure the negated
  hold slack, with the constraints' 5% derating.
- Clock to output: each output's budget is replaced by a zero output delay on its clock. The late
  delay is the period less the setup slack, the early delay the hold slack, without derating.
- Clock tree: the earliest and latest arrival over the clock's register and memory clock pins,
  without derating.
- Least period: the timer's own least period of each clock, with derating and the 0.25 ns setup
  uncertainty, at zero transitions.
- Least pulse width: at each clock pin, the largest over the clock's register and memory clock
  pins of the cell's own minimum pulse width at the pin's transition plus the difference of the
  tree's rise and fall delays to that pin, without derating. The flow's timer gave these with the
  derating, 0.384 ns high at the typical corner for ``clk`` against 0.265 ns now. Both edges of
  a pulse travel the whole tree, so reconvergence removal would take the derating out. OpenROAD's
  timer printed no pulse-width check for the block (``report_check_types -min_pulse_width``, also
  after ``set_min_pulse_width 0.5`` on ``clk``), so the arcs stay not compared.
- Pin capacitances: the net's wire capacitance plus the Liberty rise and fall capacitance of its
  pins. The area is the outline in the hand-off's LEF, 5,566,597.344 um2; the flow's timer gave
  5,261,848.794 um2.

An arc is written where the timer finds a path at zero transitions. The session stops if an input
reaches registers of two clocks, if an output is launched by a falling edge, or if a path runs
from an input straight to an output, since a port's slack could not then give its arc. Each
session took 107 to 131 s.

The constraint steps of ``make handoff`` (``func`` and ``shift``) stay in the flow's timer. They
copy the constraints and write sign-off's reference pins into them, and time nothing. They read
the routed database only to check that each pin is there.

The comparison in sign-off's timer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-views`` and ``make check-views-driven`` now run their flat sessions in OpenROAD's
timer too (``VIEWS_LAYOUT`` in the ``Makefile``). Two things had to change in
``scripts/compare_views.tcl``. That timer gives no required time at a path's first point, so the
required time at an input is its arrival plus the path's setup slack, or less its hold slack. Its
``with_output_to_variable`` runs its body in its own scope, so the net report takes the port's
name as a value. The tolerance stays 3 ps or 0.5%, and 5 ps more on the least period, whose
report gives 10 ps steps in this timer as well.

The view and the flat side now come from the same timer on the same files. The check therefore
shows the tables, their interpolation and their form. That the hand-off's own figures equal
sign-off's is shown by ``make handoff-signoff``.

Before and after
~~~~~~~~~~~~~~~~

"Before" is the release 1.3 views that the flow's timer wrote, kept in ``build/views_before``,
against flat timing in OpenROAD's timer. "After" is the views of ``make handoff`` in OpenROAD's
timer, from the runs of ``make check-views`` and ``make check-views-driven`` just after it
(``build/views/compare.log``, ``compare_driven.log``, every arc in ``views.csv`` and
``views_driven.csv``). Both sides read the same flat records: the flat sessions were run once
before ``make handoff`` with ``VIEWS_BUILD=build/views_before/openroad_flat`` and again by the make
targets after it, and the records are the same byte for byte. "Before" was compared with::

  python3 scripts/compare_views.py --csv build/views_before/before_openroad.csv \
    --view acq_engine/slow build/views_before/acq_engine/acq_engine_slow_1p08V_125C.lib \
      build/views/acq_engine/flat_slow_constraints.txt build/views/acq_engine/flat_slow_driver.txt ...

Largest difference of each kind of arc, view less flat timing, in ps, at the constraints' own
conditions (zero transitions, 20 fF on each output). Where the late change's figure differs
from the base's, it follows in brackets.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 10 12 12 12 12 12

   * - Corner
     - Views
     - Setup
     - Hold
     - Clock to output, late
     - Clock to output, early
     - Output transition, late and early
     - Clock tree, min and max
     - Least period
   * - slow
     - before
     - -1.20
     - +1.27
     - +2.24
     - +1.19
     - +1.49, +1.41 (+1.53, +1.44)
     - +0.93, +0.69
     - +10.79 (FAIL)
   * - slow
     - after
     - -0.07
     - -0.01
     - +0.02
     - -0.01
     - -0.01, +0.01 (+0.01, +0.01)
     - +0.00, -0.00
     - -3.37
   * - typ
     - before
     - -0.94
     - +0.98
     - +1.56
     - +0.70
     - +0.96, +0.96 (+0.91, +0.90)
     - +0.59, +0.42
     - +5.61
   * - typ
     - after
     - +0.07
     - +0.01
     - -0.01
     - -0.01 (+0.01)
     - +0.00, -0.00 (+0.00, -0.01)
     - -0.00, +0.00
     - +4.83
   * - fast
     - before
     - -0.51
     - +0.50
     - +1.15
     - +0.47
     - +0.56, +0.52 (+0.55, +0.55)
     - +0.18, +0.11
     - +3.75
   * - fast
     - after
     - +0.05
     - -0.01
     - -0.03
     - +0.01
     - +0.01, +0.01
     - -0.01, -0.00
     - +4.09

At the ``sg13g2_buf_4`` driver's transitions (0.018 to 0.035 ns at the typical corner, 0.028 to
0.054 ns at the slow one), in ps, the late change in brackets where it differs:

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 12 16 16 20

   * - Corner
     - Views
     - Setup
     - Hold
     - Clock to output, late
     - Clock to output, early
     - Clock tree, min and max
   * - slow
     - before
     - -1.17
     - +1.23
     - +2.14
     - +1.10
     - +0.92, +0.68
   * - slow
     - after
     - +0.13 (+0.18)
     - -0.12 (-0.16)
     - -0.07
     - -0.06
     - -0.14, -0.15
   * - typ
     - before
     - -1.04
     - +1.07
     - +1.47
     - +0.62 (+0.61)
     - +0.59, +0.42
   * - typ
     - after
     - +0.05 (+0.08)
     - +0.05 (-0.07)
     - +0.04
     - +0.04
     - +0.03, +0.03
   * - fast
     - before
     - -0.52
     - +0.52
     - +1.11
     - +0.43 (-0.47)
     - +0.18, +0.11
   * - fast
     - after
     - +0.08 (+0.13)
     - +0.06 (-0.12)
     - -0.01
     - +0.01
     - -0.01, -0.01

The output transitions' differences are the same in both conditions and are left out of the
second table. Before, the largest output differences stood at ``scan_out[1]`` (slow), ``scan_out[6]``
(typ) and ``scan_out[2]`` (fast), late fall, and at ``cm_rsp_valid`` and ``cm_rsp_data[5]``
(slow, transition rise). After, no output arc differs by more than 0.07 ps, and no other arc but
the least periods by more than 0.18 ps (``cm_cmd_data[60]`` setup fall, late change, slow,
driver), so the views pass. Before, the comparison ended ``VIEWS COMPARE FAIL: 4 problems``
(``build/views_before/before_openroad.log``): every arc passed but the least period of ``clk`` at
the slow corner, rise and fall in both revisions, 7.88079 ns in the flow timer's view against
7.87 ns reported; OpenROAD's exact figure, now in the view, is 7.86826 ns, 12.5 ps less. The
least periods after lie within 4.83 ps of the rounded report.

So the views' output arcs moved by at most 2.24 ps with the timer. The 148 ps at the outputs is
not in the views, which carry no reference pin, but in how each timer times an output delay's
reference pin (below).

Cause of the two gaps
~~~~~~~~~~~~~~~~~~~~~

Both were read in sessions outside the make targets, on the hand-off netlist, parasitics and
``acq_engine.func_slow.sdc``, in each timer with ``report_checks -fields {slew cap input_pins}
-digits 4 -format full_clock_expanded``.

The base's worst path at the slow corner runs from the twiddle memory ``u_fft.u_twiddle.u_macro``
through ``max_cap18538`` (``sg13g2_buf_1``, 47.5 fF) to ``u_fft.u_twiddle.rdata_q[8]$_DFF_P_/D``.
Both timers give the memory 6.7815 ns from ``A_CLK`` to ``A_DOUT[8]`` at 26.6 fF. They differ in
the transition there:

================================== ============== ==============
Figure (slow corner)               Flow's timer   OpenROAD's
================================== ============== ==============
``A_DOUT[8]`` transition           0.1265 ns      0.0972 ns
``max_cap18538/A`` transition      0.0949 ns      0.0729 ns
``max_cap18538`` delay             0.3343 ns      0.3221 ns
Data arrival at the register       9.2220 ns      9.2096 ns
Required time                      9.6742 ns      9.6744 ns
Slack                              0.4522 ns      0.4647 ns
================================== ============== ==============

The memory Liberty gives its transitions between 30% and 70% with ``slew_derate_from_library :
0.5``; the cells' Liberty between 20% and 80% with a derate of 1. The table value at this load is
about 0.130 ns. Times 0.5 that is 0.065 ns from 30% to 70%, and 0.097 ns from 20% to 80% on a
linear ramp, which is OpenROAD's figure. The flow's timer's 0.1265 ns lies near the table value
itself, as if it took neither the derate nor the thresholds. The 30% slower transition costs the
``sg13g2_buf_1`` 12.2 ps, and the slack 12.5 ps.

The output gap, largest at ``scan_out[1]`` in the late change (setup, slow corner, 148.0 ps):
both timers launch the same path and reach the port at 3.6569 and 3.6555 ns. The output delay's
reference pin is ``u_fft.read_count[0]$_DFFE_PP0P_/CLK``. The flow's timer reaches it at
10.2232 ns with the early, derated delays and then credits 52.1 ps of reconvergence pessimism;
OpenROAD's reaches it at 10.4220 ns with the late delays and credits nothing. The required times
are 6.6921 and 6.8388 ns, the slacks 3.0352 and 3.1833 ns. The hand-off's own files, timed in
the flow's timer against OpenROAD's (``handoff_slow`` sessions of ``make handoff-signoff`` run in
both), give 12.5 ps less design setup slack in functional mode at the slow corner in the base and
12.1 ps less in the late change, and down to 148.0 ps less output slack.

Runs
~~~~

Each on the release 1.3 build, with ``make -q`` giving 0 on ``build/flow/final.odb`` and
``build/eco/final.odb`` before each:

======================================== ======= ============== ===========================================
Target                                   Result  Time           Figures
======================================== ======= ============== ===========================================
``make handoff``                         pass    13 min 41 s    SIGNOFF PARASITICS PASS; sign-off's reference
                                                                pins in every mode and corner
``make check-views``                     pass    4 min 7 s      1,060 arcs a view, within 0.07 ps
``make check-views-driven``              pass    4 min 48 s     1,054 more arcs a view, within 0.18 ps
``make check-views-bad``                 pass    2 s            1,060 problems on the slow view as the fast,
                                                                in every compared kind of arc; the
                                                                unreadable line and the missing port named
``make handoff-constraints``              pass    25 s           0.000 ps in every revision, mode and corner
``make handoff-signoff``                 pass    7 min 32 s     0.000 ps, HANDOFF SIGNOFF PASS
======================================== ======= ============== ===========================================

``make check-views-driven`` ran after ``make check-views``, so it timed only the six driver
sessions. The flat sessions ran two at a time with two threads each.

What was not compared
~~~~~~~~~~~~~~~~~~~~~

- The ``min_pulse_width`` arcs, as before; OpenROAD's timer printed no pulse-width check.
- The views' pin capacitances and limits, as before.
- The views in a chip-level session; no timer read them in place of the block.

Threshold fix: four revisions
-----------------------------

The hand-off covers four revisions since the threshold fix: ``acq_engine``, ``acq_engine_eco``,
``acq_engine_fix`` and ``acq_engine_eco_fix``. ``flow/revisions.tcl`` gives each revision's layout
folder and the constraints of each mode, and the hand-off steps, the flow sessions of the
constraint check and the kit Liberty sessions read it. The fixed revisions are made in
``build/fix`` and ``build/eco_fix`` and keep the constraints and port budgets of the revision
they were made from.

====================== ================= ================================ =============================
Revision               Layout folder     Functional constraints           Shift constraints
====================== ================= ================================ =============================
``acq_engine``         ``build/flow``    ``flow/acq_engine.func.sdc``     ``flow/acq_engine.shift.sdc``
``acq_engine_eco``     ``build/eco``     ``flow/acq_engine_eco.func.sdc`` ``flow/acq_engine.shift.sdc``
``acq_engine_fix``     ``build/fix``     ``flow/acq_engine.func.sdc``     ``flow/acq_engine.shift.sdc``
``acq_engine_eco_fix`` ``build/eco_fix`` ``flow/acq_engine_eco.func.sdc`` ``flow/acq_engine.shift.sdc``
====================== ================= ================================ =============================

The sign-off runs of the fixed revisions had not finished when this record was written, so every
target below ran with ``HANDOFF_REVISIONS="acq_engine acq_engine_eco"``. The inputs were copies of
the release 1.4 layouts and sign-off runs. ``make handoff`` ran with ``make -o`` on each layout's
``final.*`` files, so no layout stage could start, and its three timing view sessions ran with one
thread each to stay within four threads. Every constraint file, timing view, netlist and abstract
that it wrote equals the release 1.4 build's hand-off byte for byte, so the table changes nothing
for the released revisions. The second run, after the parasitics check also took the sign-off
run's name (hand-off against sign-off record), wrote the same files again.

=============================== ======= ========== ==================================================
Target                          Result  Time       Figures
=============================== ======= ========== ==================================================
``make handoff``                pass    6 min 27 s SIGNOFF PARASITICS PASS for both revisions
                                        6 min 16 s the same, with the run's name checked
``make check-views``            pass    4 min 29 s 1,060 arcs a view, within 0.07 ps
``make check-views-driven``     pass    4 min 39 s 1,054 more arcs a view, within 0.15 ps
                                                   (``cm_cmd_data[38]`` setup rise, late change, slow)
``make check-views-bad``        pass    2 s        1,060 problems on the slow view as the fast one;
                                                   the unreadable line and the missing port named
=============================== ======= ========== ==================================================

``make check-views-driven`` ran after ``make check-views`` and timed only the six driver sessions.
The least periods of the views, which are equal in both revisions except ``fe_clk`` at the fast
corner (3.70846 and 3.70849 ns), lie within 4.91 ps of the flat report in its 0.01 ns steps:

====== ============ ================= ===============
Corner ``clk`` (ns) ``ring_clk`` (ns) ``fe_clk`` (ns)
====== ============ ================= ===============
slow   7.95207      6.29483           9.42877
typ    4.88388      3.96901           5.75980
fast   3.24714      2.59491           3.70846
====== ============ ================= ===============

``acq_engine_fix`` and ``acq_engine_eco_fix`` were not handed off, and none of their views was
compared. ``make handoff`` with the full list stops at the first missing ``report.json`` of their
sign-off runs, since it takes their parasitics from those runs.

Release 1.5, all four revisions
-------------------------------

``make check-views-driven`` on the four revisions' hand-off, after ``make signoff``
(``build/views/compare_driven.log``), took 22 minutes beside the release run. The fixed revisions'
arcs agree with flat timing exactly as their starts' do: 0.10, 0.09 and 0.07 ps at most at the
slow, typical and fast corners for ``acq_engine_fix``, 0.15, 0.09 and 0.11 ps for
``acq_engine_eco_fix`` (``cm_cmd_data[38]`` setup at the driver's transition). Their least
periods lie 2.86 to 4.86 ps below the flat report's, where the released ones lie 3.88 to 4.91 ps
above it; the report is rounded to 10 ps::

  acq_engine_fix/slow constraints minimum_period: 6 arcs, largest difference -4.36 ps (0.07% of flat)
  VIEWS COMPARE PASS
