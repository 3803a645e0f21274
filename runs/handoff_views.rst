Timing views against flat timing
================================

``make check-views`` sets each hand-off timing view, for both revisions and all three corners,
against flat timing of the hand-off netlist in the layout tool. The flat session reads the cell
and memory Liberty that the view was written from, the corner's hand-off parasitics and
``view_CORNER.sdc``. Each table of the view is read by linear interpolation at the slews and load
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
