Spare and decoupling cells
==========================

Release 1.3 adds spare-cell clusters and decoupling cells to the base, and the late change
keeps both. The figures below come from the flow's logs (``detail_place.log``,
``global_route.log``), the layout check, ``scripts/tie_strips.py`` and the kit's extra DRC rules
run by the sign-off command, as each paragraph names.

Spare clusters
--------------

The detailed placement stage placed a cluster at 180 of the 240 points of the 150 um grid,
after global placement and before legalization::

  spare clusters: 180, grid points without room: 60, cells a cluster: 13 gates and 5 ties for 35 inputs

Legalization around the fixed clusters moved the logic cells 3.0 um on average and 223.4 um at
most, as in release 1.2 (3.0 and 223.4 um). The first try gave each cluster 17 gates, two
inverters, NAND2, NOR2 and both XOR and XNOR among them, which made 4,140 cells; one of each kind
and XNOR alone leave 3,240 (2,340 gates and 900 ties), 12% of the logic cells on 0.7% of the
core's area. The layout check on the routed base (``make check-layout-final``)::

  180 spare clusters, 3240 spare cells with 900 ties, registers at most 148.3 um from a cluster (u_cm_port.u_output.entry_q\[1\]\[13\]$_DFFE_PP_)
  check_layout: PASS

``make check-layout-bad`` removes cluster 0 from the placed DEF, and the check refuses it::

  missing spare cluster: FAIL 179 spare clusters, 180 expected

Sign-off's reader refused the first routed netlist, because each tie net had its tie cell's
name (``Cannot add cell \spare_0_tie_0 because a signal with the same name was already
created``), which stopped the power, ir and gate-level checks of both revisions. The nets are
now ``spare_C_tie_N_net``.

Decoupling cells with the whole target
--------------------------------------

The first base took the whole derived target, on 37.9% of every free span::

  decoupling cells: sg13g2_decap_8 55773 sg13g2_decap_4 4547, 2061 pF against a target of 2060 pF, share of each free span 0.379, 408599 of 1169839 free sites (34.9%)

``scripts/tie_strips.py`` on sign-off's flat copy of its GDS (``drc/checked.gds``), against the
same probe on release 1.2's base:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.2
     - Whole target
   * - Flat Activ shapes
     - 773,536
     - 864,105
   * - n+ active polygons, and those touching an abutted substrate tie
     - 266,582 and 188,501
     - 276,030 and 134,781
   * - Vertices of the abutted substrate ties, all and the largest
     - 756,552 and 4,640
     - 541,672 and 3,656

A decoupling cell replaces fill on the tie strips, so the strips carry fewer notches and fewer n+
shapes touch them, while the cells' own active and gate shapes add to what the front-end rules
read. The kit's extra rules then ran on that GDS in the session's first half hour
(``signoff run signoff/acq_engine.extra_rules.toml --only drc -j 7``, output
``build/signoff/drcx13_base``), four parts side by side, beside the layout runs and, from 14:40,
a sign-off run of both revisions with three checks each. Times are KLayout's own, in minutes,
and release 1.2's come from run record Extra DRC rules on both revisions.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - Release 1.2
     - Whole target
     - Quarter
   * - Main rules: wells, front end, back end
     - 9, 9, 10
     - 11.0, 14.5, 14.5
     - 7.8, 9.5, 9.9
   * - Extra part 1 (LU.a)
     - 13
     - 18.5
     - 16.5
   * - Extra parts 2 (LU.d), 3 (LU.d1)
     - 18, 18
     - 26.8, 26.3
     - 20.0, 15.9
   * - Extra part 5 (metal and slot rules)
     - 13
     - 18.3
     - 11.3
   * - Extra part 0 (front-end and device rules)
     - 50
     - 62.7
     - 48.4
   * - Extra part 4 (LU.c, LU.c1)
     - 37
     - 33.6
     - 34.5

Every part found no marker, and part 4 finished faster than in release 1.2. Part 0 took 3,764.86
seconds, past the 60 minutes of the sign-off command's time-out at ``patience = 1``. The progress
probe found it in Act.c (deck line 1907) at 17 and 46 minutes and past it at 51, where in release
1.2 it was there at 12, 22 and 32 minutes and past it at 43. It then found the contact rules,
Cnt.b1 at 56 minutes and Cnt.j at 61. The decoupling cells' gates, actives and contacts are what
those rules read, so fewer cells are the only fix within the kit's deck.

Decision
--------

At about 0.2 minutes of part 0 for every thousand decoupling cells, a quarter of the target,
some 15,000 cells, leaves part 0 near 53 minutes, with room for a machine as loaded as this one.
The flow inserts 515 pF::

  decoupling cells: sg13g2_decap_8 13854 sg13g2_decap_4 1346, 516 pF against a target of 515 pF, share of each free span 0.105, 102362 of 1169839 free sites (8.8%)

The kit's extra rules then ran on that base alone, from 15:21 (output
``build/signoff/drcx13_base_q``, the DEF byte for byte the one of the release layouts), beside
``make signoff`` of both revisions with four checks each. Every part found no marker, and part 0
took 2,901.17 seconds, 48.4 minutes, with 11.6 minutes to spare (column Quarter above). The cells
stay at that count::

  PASS  drc          3 of 3 items passed, 3659 s

On the same flat copy the probe counted 798,743 Activ shapes, 269,287 n+ active polygons of
which 173,167 touch an abutted substrate tie, and 695,216 tie vertices, the largest polygon
4,344.

Both final revisions
--------------------

The base of the release is the one measured above, its DEF byte for byte the same. The late
change's final GDS ran from 16:18 (``signoff run signoff/acq_engine_eco.extra_rules.toml --only drc
-j 7``, output ``build/signoff/drcx13_eco``), beside the release run. Every part found no marker, and the longest, part 0, took 45.1 minutes::

  PASS  drc          3 of 3 items passed, 3238 s

Times in minutes, against release 1.2's final late change (run record Extra DRC rules on both
revisions):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - Release 1.2, late change
     - Release 1.3, base
     - Release 1.3, late change
   * - Main rules: wells, front end, back end
     - 8, 9, 9
     - 7.8, 9.5, 9.9
     - 8.3, 9.1, 9.3
   * - Extra part 1 (LU.a)
     - 12
     - 16.5
     - 11.8
   * - Extra parts 2 (LU.d), 3 (LU.d1)
     - 14, 15
     - 20.0, 15.9
     - 16.1, 17.6
   * - Extra part 5 (metal and slot rules)
     - 11
     - 11.3
     - 12.5
   * - Extra part 0 (front-end and device rules)
     - 41
     - 48.4
     - 45.1
   * - Extra part 4 (LU.c, LU.c1)
     - 30
     - 34.5
     - 30.4

Not checked
-----------

The block's local droop with 516 pF and its intrinsic capacitance was not computed, and the
intrinsic capacitance was not measured. Whether the remaining 1,545 pF fits under the DRC
time-out in another form, such as fewer and larger cells, was not tried, since the kit has no
decoupling cell wider than ``sg13g2_decap_8``.
