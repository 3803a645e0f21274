Threshold fix on the spare gates of both revisions
=================================================

The revisions ``acq_engine_fix`` and ``acq_engine_eco_fix`` carry the changed detector function
on the routed layouts of ``acq_engine`` and ``acq_engine_eco``. ``make fix`` first runs
``fix-cone-check`` (run record Threshold fix: synthesis and cone check), then for each revision
``eco/threshold_fix.tcl`` on the routed database, ``eco/threshold_route.tcl`` in a scratch
layout read from the patched DEF, ``eco/threshold_splice.py`` and ``eco/threshold_finish.tcl``.
The figures below are from ``make fix`` at commit 59112a6 and the logs in
``build/fix/logs`` and ``build/eco_fix/logs``; both revisions gave the same gates, spares and
nets.

Logic
-----

The released next state of ``detected_q`` is an ``o21ai`` that holds the register while
``ratio_valid_q`` is low, fed by a ``nand3`` of the comparator's result (``_23523_``, an
``a21o``), the peak-nonzero net and ``ratio_valid_q``. The fix leaves both cells as they are and
moves the ``nand3``'s comparator input to a qualified result: the comparator's result, cleared
when bits 0 to 20 of ``threshold_q`` are all low or bit 21 is high. A bit whose net climbs to
Metal4 is taken from the comparator's own inverter of it (bits 5, 14 and 19), so that its net
keeps its wiring. Bit 2 has no such inverter.

.. list-table::
   :header-rows: 1

   * - Group
     - Gate
     - Spare
     - Inputs
   * - upper
     - ``zero_upper``, nor4
     - ``spare_174_7``
     - bits 3, 4, 6, 7
   * - upper
     - ``zero_middle``, nor3
     - ``spare_174_5``
     - bits 8, 9, 10
   * - upper
     - ``zero_pair``, nor2
     - ``spare_174_3``
     - bits 2, 12
   * - upper
     - ``set_upper``, nand4
     - ``spare_174_6``
     - the three above and bit 5 inverted
   * - lower
     - ``zero_lower``, nor4
     - ``spare_162_7``
     - bits 0, 1, 11, 13
   * - lower
     - ``zero_high``, nor3
     - ``spare_162_5``
     - bits 15, 16, 17
   * - lower
     - ``zero_top``, a22oi
     - ``spare_162_10``
     - bits 18 and 20, each on both pins of a pair
   * - lower
     - ``set_lower``, nand4
     - ``spare_162_6``
     - the three above and bit 14 inverted
   * - result
     - ``all_low``, nor2
     - ``spare_162_3``
     - ``set_upper``, ``set_lower``
   * - result
     - ``positive``, a21oi
     - ``spare_162_8``
     - ``all_low`` and bit 19 inverted, bit 21
   * - result
     - ``qualified``, mux2
     - ``spare_162_11``
     - tie low, the comparator's result, selected by ``positive``

Cluster 174 stands at (2,333, 1,585) um and cluster 162 at (2,329, 1,438) um, 91 and 56 um from
the middle of the ``threshold_q`` registers. Each group takes the nearest cluster that holds a
free spare of every kind it needs, measured to the middle of the cells it joins. The first
version chose gate by gate and spread the upper group's gates over both clusters, so that their
nets crossed between them three times.

The fan-in cone of ``detected_q``'s D pin (``scripts/netlist_cone.py``) has 77 cells and 23 levels
in the routed base, 80 cells and 24 levels in the synthesis of the changed RTL, which rebuilds
the comparator, and 89 cells and 24 levels in the fixed layout: the base's 77, the 11 gates and
the cluster's tie cell on the ``mux2``'s low input. The two synthesized cones share 23 of their
nets, so the fix is compared with the synthesis by function, in sign-off's ``equiv`` and
``rtl`` and the own equivalence job, and not cell by cell.

Routing
-------

47 nets are routed again on Metal1 to Metal3: the 11 new nets, the comparator's result, 19
``threshold_q`` bits and the three inverted ones, 7 of the clusters' tie nets, which lose pins,
and 6 nets whose Metal1 or Metal2 wires run over a rewired spare pin. Every other net of the
layout, 48,614 of them, is held as special wiring in the scratch layout, and the routed nets are
spliced back into the patched DEF. The router left no violation in 31 and 32 s::

  held nets: 48614, routed again: 47

Four ways were tried before this one.

.. list-table::
   :header-rows: 1

   * - Routing
     - Result
   * - A net that gains pins keeps its wiring and gets a branch from its old pin nearest the new
       ones, with its other pins cut off in the scratch layout
     - 185 violations after 32 rounds, most of them the cut-off pins against the net's own held
       wiring; the scratch layout could not be written (ODB-0465 on an odd patch of a held wire)
   * - Every net routed again whole but ``threshold_q[2]``, which keeps its wiring as special
       wiring of its own and is routed again beside it
     - 6 violations after 33 rounds, 4 of them on ``threshold_q[2]`` against its own wiring, 2
       at the ``nor4`` D pins under the wires of ``_04264_`` and ``log_peak_q[5]``
   * - The same, with the nets over rewired spare pins routed again
     - 11 to 12 violations on ``threshold_q[2]`` through 15 rounds, stopped
   * - Every changed net routed again whole, the nets over rewired spare pins too
     - no violation, but ``clknet_leaf_293_clk`` was among those nets
   * - The same, with clock nets held
     - no violation; the layouts below

Layers
------

``make fix-layers`` compares each final GDS with its start (``scripts/layer_changes.py``): every
cell in the same place and drawn alike, and the area of the routing that differs on each layer.
It fails on any base layer or any held routing layer that differs, and it failed on the late
change against its base, whose 132 moved cells it found (``make fix-layers-bad``). Both revisions
give the same figures, in um2; every layer not listed differs by 0.

.. list-table::
   :header-rows: 1

   * - Layer
     - Differs
   * - Metal1
     - 11.364
   * - Via1
     - 4.397
   * - Metal2
     - 369.455
   * - Via2
     - 11.258
   * - Metal3
     - 307.143
   * - Via3
     - 0.072
   * - Metal4
     - 2.830
   * - Via4 to TopMetal2, every base layer
     - 0

The masks that change are Metal1 to Metal4 and Via1 to Via3. Via3 and Metal4 change on
``threshold_q[2]`` alone, whose old route climbed to Metal4 beside its register: it has no
inverted copy, and the router could not route it beside its own held wiring. Via4 and every layer
above it stay, and the configurations hold them in ``[frozen] layers``; sign-off's frozen check
found no change on them, nor in the base layers, ports, pins, pin order, outline or clock tree.

Timing
------

The paths into ``detected_q`` before the change (the start's parasitics) and after it (the fixed
layout's own extraction), from the change's logs:

.. list-table::
   :header-rows: 1

   * - Corner, check
     - Before
     - After
   * - slow, setup
     - 4.119 ns
     - 3.783 ns
   * - slow, hold
     - 0.787 ns
     - 0.787 ns
   * - fast, setup
     - 6.549 ns
     - 6.424 ns
   * - fast, hold
     - 0.280 ns
     - 0.280 ns

The worst paths of the whole layout do not move (slow setup +0.398 ns, hold +0.086 ns at the fast
corner in the flow's timer, as in the start). Sign-off's figures are in the run record Sign-off
of release 1.5.

Release 1.6 layouts
-------------------

The base and the late change were laid out again for release 1.6 (clock gates in the RTL, a new
routed base and a new late change). The sections above describe the release 1.5 layouts. The
figures below come from ``make fix-layouts`` and ``make fix-layers`` on copies of the new routed
layouts, first with the scripts of commit 5e602eb and then at commit 1eae9a2, and from sign-off's
``frozen`` and ``routing`` checks alone on the results. Both revisions again gave the same gates,
spares, nets and figures.

With the scripts as they stood the change stopped before any edit::

  Error: threshold_fix.tcl, 78 no comparator input on _49812_

Repair has put a buffer between the comparator and the ``nand3`` of the enable logic
(``rebuffer7826`` on pin A), so the search for the input that reads bit 21 two gates back found
none. The new synthesis also changed which nets climb above Metal3. Bit 2 now keeps to Metal3, but
bits 3, 5, 7 and 21 climb to Metal4, and bit 14 has no inverter any more. Bits 3, 5 and 7 have
inverters in the comparator whose outputs keep to Metal3. Bit 21 has none, and the register has no
inverted output.

The threshold's sign is therefore taken from the comparator's sign gate, a ``nand2b`` that reads
``ratio_q[21]`` inverted and ``threshold_q[21]``. Its output is low only for a negative threshold
and a ratio that is not negative. A ratio with its sign bit set is below every threshold of zero or
more, so the result may be dropped for it as well, and the qualifier lets the comparator through
only while both sign bits are low. ``ratio_q[21]`` and the sign gate's output keep to Metal3. The
script now finds the comparator past buffers, reads the sign gate, and stops with an error if a net
with wiring above Metal3 would gain a pin.

.. list-table::
   :header-rows: 1

   * - Group
     - Gate
     - Spare
     - Inputs
   * - lower
     - ``zero_lower``, nor4
     - ``spare_69_7``
     - bits 0, 1, 2, 15
   * - lower
     - ``zero_high``, nor3
     - ``spare_69_5``
     - bits 16, 17, 18
   * - lower
     - ``zero_top``, a22oi
     - ``spare_69_10``
     - bits 19 and 20, each on both pins of a pair
   * - lower
     - ``set_lower``, nand3
     - ``spare_69_4``
     - the three above
   * - upper
     - ``set_inverted``, nand3
     - ``spare_76_4``
     - bits 3, 5 and 7 inverted
   * - upper
     - ``zero_upper``, nor4
     - ``spare_76_7``
     - bits 4, 6, 8, 9
   * - upper
     - ``zero_middle``, nor3
     - ``spare_76_5``
     - bits 10, 11, 12
   * - upper
     - ``zero_pair``, a22oi
     - ``spare_76_10``
     - bits 13 and 14, each on both pins of a pair
   * - upper
     - ``zero_inverted``, nor2
     - ``spare_76_3``
     - ``set_inverted`` on both pins
   * - upper
     - ``set_upper``, nand4
     - ``spare_76_6``
     - ``zero_upper``, ``zero_middle``, ``zero_pair``, ``zero_inverted``
   * - result
     - ``sign_set``, inv
     - ``spare_69_0``
     - the sign gate's output (``_25314_``)
   * - result
     - ``positive``, nor2
     - ``spare_69_3``
     - ``ratio_q[21]``, ``sign_set``
   * - result
     - ``blocked``, o21ai
     - ``spare_69_9``
     - ``set_upper``, ``set_lower``, ``positive``
   * - result
     - ``qualified``, mux2
     - ``spare_69_11``
     - the comparator's result (``net7826``) on A0, A1 left on its tie-low net, selected by
       ``blocked``

The qualifier takes 14 gates of clusters 69 and 76. The lower group is placed first, so that it
takes cluster 69 beside the ``threshold_q`` registers. 47 nets are routed again: the 14 new nets,
18 ``threshold_q`` bits, the three inverted bits, ``ratio_q[21]``, the sign gate's output, the
comparator's result and 9 tie nets. No other net runs over a rewired spare pin. The router cleared
14 violations in its first round and left none, and its check of the whole fixed layout found none::

  fix gates: 14, nets routed again: 47, none with wiring above Metal3
  [INFO DRT-0199]   Number of violations = 0.

``make fix-layers`` gives the same figures on both revisions, in um2. Via3, Metal4 and every layer
above them differ by 0, so ``FIX_LAYERS`` and the ``[frozen]`` layers of both fixed configurations
now hold Via3 and Metal4 too. ``make fix-layers`` passes with the tighter list, and
``make fix-layers-bad`` still fails the late change against its base (moved cell placements and
changed layers from Metal4 up).

.. list-table::
   :header-rows: 1

   * - Layer
     - Release 1.5
     - Release 1.6
   * - Metal1
     - 11.364
     - 10.894
   * - Via1
     - 4.397
     - 4.059
   * - Metal2
     - 369.455
     - 403.197
   * - Via2
     - 11.258
     - 8.976
   * - Metal3
     - 307.143
     - 349.289
   * - Via3
     - 0.072
     - 0
   * - Metal4
     - 2.830
     - 0
   * - Via4 to TopMetal2, every base layer
     - 0
     - 0

Sign-off's ``frozen`` check passed its 14 items on both revisions (base layers, ports, pins, pin
order, outline, clock tree, and no change from Via3 to TopMetal2), and its ``routing`` check its 6
items (0 of 51,187 signal nets open, 0 shorts, 0 violations).

The paths into ``detected_q`` in the flow's timer, from the change's logs. The slow setup slack
falls by 0.388 ns, since the qualifier adds three gates to the comparator's path.

.. list-table::
   :header-rows: 1

   * - Corner, check
     - Before
     - After
   * - slow, setup
     - 3.699 ns
     - 3.311 ns
   * - slow, hold
     - 0.719 ns
     - 0.719 ns
   * - fast, setup
     - 6.408 ns
     - 6.266 ns
   * - fast, hold
     - 0.260 ns
     - 0.260 ns

The function was not proved on these layouts. The fix synthesis, its cone check and the
equivalence jobs of both fixed netlists (``make fix``, ``make equivalence-fix``,
``-eco-fix``) were not run, and neither was the rest of sign-off. The qualifier's logic was
compared with the changed detector line on random and boundary values of both 22-bit
registers only. Section Final release 1.6 layouts gives the qualifier on the layouts of the
release.

Final release 1.6 layouts
-------------------------

The layouts above were interim ones. The release run (``make release`` on commit 04d8ef9, a clean
checkout) laid the base and the late change out again from the final RTL, and ``make fix`` ran on
both with the script of commit 8513103, which builds the qualifier from the bits whose released
nets climb above Metal3: up to four of them are read from the comparator's inverters into a
``nand4``, and the rest directly into ``nor`` gates. The sign is read from ``threshold_q[21]``
itself when synthesis has folded the sign gate into the comparator, as it has here. Both revisions
gave the same gates, spares, nets and figures. From the change's log::

  enable logic: _49774_ and _49773_, comparator _25284_ on pin A
  threshold sign from u_detector.threshold_q\[21\], the output of u_detector.threshold_q\[21\]$_DFFE_PP_ (sg13g2_sdfrbpq_1)
  threshold bits from their inverters: 4 14 19 20; read directly: 0 1 2 3 5 6 7 8 9 10 11 12 13 15 16 17 18
  nets over rewired spare pins, routed again: 5
  fix gates: 12, nets routed again: 49, none with wiring above Metal3

.. list-table::
   :header-rows: 1

   * - Group
     - Gate
     - Spare
     - Inputs
   * - upper
     - ``set_inverted``, nand4
     - ``spare_173_6``
     - bits 4, 14, 19 and 20 inverted
   * - upper
     - ``zero_upper``, nor4
     - ``spare_173_7``
     - bits 0, 1, 2, 3
   * - upper
     - ``zero_middle``, nor3
     - ``spare_173_5``
     - bits 5, 6, 7
   * - upper
     - ``zero_inverted``, nor2
     - ``spare_173_3``
     - ``set_inverted``, bit 8
   * - upper
     - ``set_upper``, nand3
     - ``spare_173_4``
     - ``zero_upper``, ``zero_middle``, ``zero_inverted``
   * - lower
     - ``zero_lower``, nor4
     - ``spare_161_7``
     - bits 9, 10, 11, 12
   * - lower
     - ``zero_high``, nor3
     - ``spare_161_5``
     - bits 13, 15, 16
   * - lower
     - ``zero_top``, a22oi
     - ``spare_161_10``
     - bits 17 and 18, each on both pins of a pair
   * - lower
     - ``set_lower``, nand3
     - ``spare_161_4``
     - ``zero_lower``, ``zero_high``, ``zero_top``
   * - result
     - ``positive``, nor2
     - ``spare_161_3``
     - ``ratio_q[21]``, ``threshold_q[21]``
   * - result
     - ``blocked``, o21ai
     - ``spare_161_9``
     - ``set_upper``, ``set_lower``, ``positive``
   * - result
     - ``qualified``, mux2
     - ``spare_161_11``
     - the comparator's result on A0, A1 left on its tie-low net, selected by ``blocked``

The 49 nets routed again are the 12 new nets, the 17 bits read directly and ``threshold_q[21]``,
``ratio_q[21]``, the four inverted bits, the comparator's result, 8 tie nets and 5 nets whose
Metal1 or Metal2 wiring covers a rewired spare pin. The router left 6 violations after its first
round and none after the second, and the check of the whole fixed layout found none
(``check_drc: 0 violations``).

``make fix-layers`` gives the same figures on both revisions, in um2, and passes with Metal1 to
Metal3 and Via1 and Via2 as the only layers that may change; the aim is met::

  Metal1 8/0           363489.534     363483.637       15.546
  Metal2 10/0          150012.593     150346.888      461.877
  Via1 19/0             10085.004      10086.123        4.986
  Via2 29/0              9246.076       9250.806       13.458
  Metal3 30/0          220947.125     221182.359      559.644
  Via3 49/0              5403.340       5403.340        0.000
  Metal4 50/0          165198.672     165198.672        0.000
  cells drawn: 292, drawn otherwise or in one layout only: 0
  LAYERS PASS

(columns: start, changed, area that differs; the lines of the base's start). Every other layer
differs by 0. Sign-off's ``frozen`` check passed its 14 items on both fixed revisions (base
layers, ports, pins, pin order, outline, clock tree, and Via3 to TopMetal2 unchanged), its
``routing`` check its 6 items (0 of 50,926 signal nets open, 0 shorts, 0 violations), and its
``goals`` report 0 cells added, removed, moved or resized and 49 nets routed again.

The paths into ``detected_q`` in the flow's timer, from the change's logs, the same on both
revisions. The slow setup slack falls by 0.274 ns.

.. list-table::
   :header-rows: 1

   * - Corner, check
     - Before
     - After
   * - slow, setup
     - 4.105 ns
     - 3.831 ns
   * - slow, hold
     - 0.729 ns
     - 0.729 ns
   * - fast, setup
     - 6.549 ns
     - 6.449 ns
   * - fast, hold
     - 0.265 ns
     - 0.265 ns

The fixed revisions' sign-off in the release run passed (30 items each, with the release bars),
and the project's equivalence jobs of both fixed routed netlists against the changed RTL ran
among the release run's own checks (README).

Release 1.8 layouts
-------------------

The capture unit's mend changed the netlist, and the base was laid out again. On that base the
change stopped before any edit::

  Error: threshold_fix.tcl, 161 threshold_q[0] climbs above Metal3 and has no inverter

Fourteen of the 21 threshold bits, ``threshold_q[21]``, ``ratio_q[21]`` and the comparator's result
now climbed to Metal4 or Metal5, where release 1.6 had four bits. ``threshold_q[0]`` runs to the
scan input of ``u_resampler.step_q[37]``, about 240 um east, on Metal4 and Metal5, and the
comparator reads it through ``a22oi`` gates only. No qualifier of four inverted bits could avoid a
pin on such a net, and a net that gains a pin is routed again whole, which changes Via3 and the
layers above.

Two ways of adding only a branch to a net and keeping its wiring were tried in the scratch layout:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Try
     - Result
   * - Wiring held as the net's own fixed wiring, the net joining only its nearest reader and the
       new pins
     - 104 router markers: 56 shorts with the net's own pins taken off it, 38 minimum-area
       markers on held pieces, and 10 spacing markers
   * - The new pins joined in an incremental routing session, with the layers up to Metal5 open
     - No marker, but the router routed the twelve nets again whole: of their Metal4, Metal5 and
       Via3, Via4 shapes, 3 to 12 a net were gone and new ones drawn

The base now keeps these nets on Metal3 and below itself. A stage after the last routing round
(``flow/tap_nets.tcl``, ``make`` target ``build/flow/tap.def``) lists the threshold bits,
``ratio_q[21]``, the outputs of the gates that read either sign bit and of the inverters that read
a threshold bit, and the three inputs of the enable logic's ``nand3``, and routes each of them that
climbs again on Metal1 to Metal3, with ``eco/threshold_route.tcl`` and ``eco/threshold_splice.py``
as the change uses them. Fill then follows on the spliced layout::

  tap nets: 49, above Metal3 and routed again: 17
  held nets: 50829, routed again: 17
  spliced 17 nets routed again into build/flow/tap.def

The router left no marker, the flow's timing of the finished base was the same as before the
stage (slow setup +0.522 ns, fast hold +0.079 ns), and ``drt::check_drc`` found none. The path
into ``detected_q`` lost 0.063 ns at the slow corner (3.722 to 3.659 ns). The grade's
base lists 39 such nets and routes 14 again.

The change then ran as written on both revisions, with the same gates, spares and nets on each::

  enable logic: _49758_ and _49757_, comparator _25265_ on pin A
  threshold sign from u_detector.threshold_q\[21\], the output of u_detector.threshold_q\[21\]$_DFFE_PP_ (sg13g2_sdfrbpq_2)
  threshold bits from their inverters: 17 18 19 20; read directly: 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
  nets over rewired spare pins, routed again: 3
  fix gates: 12, nets routed again: 50, none with wiring above Metal3

The gates stand in clusters 164 (upper group), 163 (lower) and 165 (result), 47 to 141 um from the
cells they join. ``make fix-layers`` gives the same changes on both revisions, in um2, and passes
with Metal1 to Metal3 and Via1, Via2 as the only layers that may change::

  Metal1 8/0           363400.137     363396.864       11.065
  Metal2 10/0          147889.073     147961.886      206.588
  Via1 19/0             10076.485      10077.676        3.917
  Via2 29/0              9242.827       9246.654       13.872
  Metal3 30/0          216025.346     216266.010      954.182
  Via3 49/0              5424.603       5424.603        0.000
  LAYERS PASS

The paths into ``detected_q`` in the flow's timer, the same on both revisions:

.. list-table::
   :header-rows: 1

   * - Corner, check
     - Before
     - After
   * - slow, setup
     - 3.659 ns
     - 3.536 ns
   * - slow, hold
     - 0.847 ns
     - 0.847 ns
   * - fast, setup
     - 6.408 ns
     - 6.354 ns
   * - fast, hold
     - 0.298 ns
     - 0.298 ns

The release run's sign-off then failed the ``electrical`` check on both fixed revisions::

  fail slew/func/slow_1p08V_125C: 2 pins over; worst spare_165_9/A2 0.8795 ns (at most 0.75), spare_163_4/Y 0.8794 ns (at most 0.75)

The lower group's ``nand3_1`` in cluster 163 drove the result group's ``o21ai`` in cluster 165,
about 290 um east. In release 1.6 the lower and result groups shared a cluster. Each of the upper
and lower groups now sends its ``nand3`` output through its own cluster's ``buf_4``
(``drive_upper`` in ``spare_164_1``, ``drive_lower`` in ``spare_163_1``), 14 gates in all, and 52
nets are routed again. ``make fix-layers`` passes as before, with Metal1 11.310, Via1 4.043,
Metal2 224.459, Via2 15.388 and Metal3 964.855 um2 changed and nothing else. The path into
``detected_q`` keeps 3.536 ns at the slow corner, since its worst path runs from the comparator
through the ``mux2``. The sign-off runs of both fixed revisions on this layout are in the run
record Release runs of both revisions, section Release 1.8 run.
