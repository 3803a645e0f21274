Sign-off's export against the layout
====================================

Sign-off reads each revision's ``final.def`` and writes its own export of the layout it read,
``layout/final.def`` in its run folder. The kit Liberty timing and the hand-off read that export
with the run's parasitics. The run record Hand-off against sign-off, section "A run that only read
the layout", found 221 differing lines of wiring between a fixed revision's export and its
``final.def`` and left open whether the two held the same shapes.

Comparison
----------

``make export-wiring REV=REVISION`` compares ``$(SIGNOFF_FROM)/REVISION/layout/final.def`` with
the ``final.def`` of the revision's layout folder (``FLOW_BUILD``, ``ECO_BUILD``,
``FIX_BASE_BUILD`` or ``FIX_ECO_BUILD``, as in ``flow/revisions.tcl``). ``make
export-wiring-all`` runs the four revisions one after another and fails once all have run if any
failed. Each report is in ``build/export_wiring/REVISION.txt``.

``scripts/compare_def_wiring.py`` reads both files and the technology LEF with a reader of its
own. Every statement must be read, so an unknown keyword, a count that does not match its
section's header or a missing ``END DESIGN`` stops the comparison with the file and line. The
wiring of each net becomes rectangles on each layer:

- a regular wire is as wide as its layer's LEF width and extends by half that width past each end,
  unless the point gives its own extension;
- a special wire has the width that it is written with and ends at its points;
- a ``RECT`` patch is placed at its point;
- a via is placed as the technology LEF defines it, or as the ``VIAS`` section does, where a
  generated via is built from its cut size, cut spacing, enclosures and rows and columns.

The union of each net's rectangles on each layer is then compared, as vertical slabs in which the
cross-section does not change. Two writings of the same shapes give the same slabs, in any order
of segments and however the wires are split. Components are compared on master, placement
status, position, orientation and source, pins on net, direction, use, placement and their placed
shapes, and special nets like nets. The header statements, rows, tracks and blockages are compared
as text. For every difference the report lists the rectangles found in one file only and the
wiring statements that the other file lacks.

Release 1.5
-----------

``make export-wiring-all`` ran on release 1.5's results, at commit f65ebcb, in 4 min 43 s on one
thread. RELEASE stands for the build folder of the release 1.5 run's checkout::

  make export-wiring-all SIGNOFF_FROM=$RELEASE/signoff \
      FLOW_BUILD=$RELEASE/flow ECO_BUILD=$RELEASE/eco \
      FIX_BASE_BUILD=$RELEASE/fix FIX_ECO_BUILD=$RELEASE/eco_fix

All four passed:

================== ========== ==== ============ ====== ============ =========
Revision           Components Pins Special nets Nets   Written      Differing
                                                       alike
================== ========== ==== ============ ====== ============ =========
acq_engine         227,803    184  2            48,650 48,650       0
acq_engine_eco     227,875    184  2            48,650 48,650       0
acq_engine_fix     227,803    184  2            48,661 48,661       0
acq_engine_eco_fix 227,875    184  2            48,661 48,661       0
================== ========== ==== ============ ====== ============ =========

In release 1.5 each export is byte for byte its revision's ``final.def``, so no net is written
otherwise. The fixed revisions' nets reach these layers, and none differs on any::

  net layer Metal1      48533 nets, 0 differing
  net layer Via1        48146 nets, 0 differing
  net layer Metal2      48146 nets, 0 differing
  net layer Via2        36144 nets, 0 differing
  net layer Metal3      36144 nets, 0 differing
  net layer Via3         7720 nets, 0 differing
  net layer Metal4       7720 nets, 0 differing
  net layer Via4         2435 nets, 0 differing
  net layer Metal5       2435 nets, 0 differing
  EXPORT WIRING PASS: acq_engine_fix: the same components, pins, special wiring and wiring

The 221 lines
-------------

The 221 lines come from an export of an earlier layout of the base's fix. A sign-off run of
``acq_engine_fix`` made before the fix layout was last rebuilt (``build/signoff/fix_try`` in the
main working tree) exported the ``build/fix/final.def`` of that time. Its export differs from
release 1.5's ``fix/final.def`` in 221 lines, with the pair of coordinates that the run record
above quotes, ``1510740`` in the export and ``1512000`` in the release's layout. The comparison,
run on the two files directly, finds 10 nets with other wiring and everything else equal (56 s)::

  $ python3 scripts/compare_def_wiring.py --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --label fix_try \
      build/signoff/fix_try/layout/final.def $RELEASE/fix/final.def
  nets: 48661 and 48661, 48661 compared: 48651 written alike, 0 written otherwise with the same wiring, 10 with other wiring, ...
  difference 3: net threshold_fix_set_upper layer Metal3: 1 rectangle only in the export, 1 rectangle only in the layout
    only in the export: (2328.335, 1510.640) to (2331.025, 1510.840)
    only in the layout: (2328.335, 1511.900) to (2331.025, 1512.100)
    export wiring: ROUTED Metal3 ( 2328480 1510740 ) ( 2330880 * )
    layout wiring: ROUTED Metal3 ( 2328480 1512000 ) ( 2330880 * )
  EXPORT WIRING FAIL: fix_try: 34 differences

The 10 nets are ``threshold_fix_set_upper`` and the ``u_detector.threshold_q`` bits 1, 2, 6, 7,
9, 10, 11, 12 and 20, all among the 47 nets that the fix routes again. The 34 differences, each
one net on one layer, lie on Metal1 to Metal3, Via1 and Via2, where the router took other
tracks. The 221 lines
were therefore another routing of these nets, not another writing of the same shapes. The
components, pins and special wiring were the same. Release 1.5's fixed revisions were signed off
on exports equal to their layouts.

Refused inputs
--------------

``make export-wiring-bad SIGNOFF_FROM=$RELEASE/signoff`` (2 min 22 s) passed.
``scripts/def_mutant.py`` writes three copies of the base fix's export, and each is compared with
the export itself:

=================================================== =============================================
Copy                                                Outcome
=================================================== =============================================
One Metal3 segment of ``_00001_`` moved by a track  fails with 7 differences, each change found by
(420 nm), one ``Via1_YY`` of ``_00002_`` dropped,   name: ``_00001_`` on Metal3, ``_00002_`` on
``FILLER_0_0`` flipped to FN, pin ``clk`` moved by  Metal1, Via1 and Metal2, ``FILLER_0_0``,
a site (480 nm), one Metal5 stripe of ``VDD``       ``clk``, and ``VDD`` on Metal5
moved by a track
``+ ROUTED`` of ``_00001_`` written ``+ ROUTD``     stops at line 299,643: ``net option ROUTD``
One Metal2 wire of ``_00001_`` written as two       passes, with 1 net written otherwise with the
pieces, the second from its far end, after the      same wiring
net's next statement
=================================================== =============================================

In these reports "export" is the changed copy and "layout" the export it was made from.

What was not checked
--------------------

- The comparison reads DEF only. The GDS, the cells' own shapes and the pin shapes of the
  cells that the wires reach are not part of it.
- Shapes are compared as their union on each net and layer. A wire drawn twice over itself, or a
  gap closed by an overlapping wire of the same net, is not seen.
- Mask numbers and special-wire shape types are read but not compared, since the shapes decide.
- Pins are compared as the union of all their ports.
- The comparison ran on release 1.5's layouts and on the one earlier export above. The rebuilt
  layouts in ``build/flow``, ``build/eco``, ``build/fix`` and ``build/eco_fix`` with their
  sign-off runs in ``build/signoff`` were not compared, and the same targets run on them unchanged.
