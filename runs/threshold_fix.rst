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
