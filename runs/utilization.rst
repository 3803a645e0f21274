Utilization by cell class
=========================

Three utilization figures were quoted for the release 1.3 layouts without saying what they
count: 52.0% at the start, 57.2% from sign-off and 60.6% from the clock-tree check. This record
counts the cell area of both routed revisions by class and ties each figure to its classes.

What was run
------------

On the layouts of the release 1.3 run (``build/flow/final.def`` and ``build/eco/final.def``,
whose SHA-256 sums equal those that sign-off's report of that run lists as its inputs)::

  python3 scripts/utilization.py --settings flow/settings.tcl \
      --floorplan build/flow/floorplan.def --layout build/flow/final.def
  python3 scripts/utilization.py --settings flow/settings.tcl --settings eco/settings.tcl \
      --floorplan build/flow/floorplan.def --layout build/eco/final.def
  make check-clock-tree LAYOUT="... -threads 2 ..."
  make check-clock-tree-eco LAYOUT="... -threads 2 ..."
  make check-layout-final

The script puts every instance in one class or fails: synthesized cells are the instances of the
floorplan's DEF, registers among them are the cells with a flip-flop in the slow Liberty, and the
cells that the layout stages add are told apart by their names (``clkbuf_``, ``port_``,
``hold``, ``rebuffer``, ``fanout``, ``load_slew``, ``max_cap``, ``wire``, ``remap``) and the tie
cells by their master. Areas are the LEF outlines. It refused a copy of the base DEF with one
instance renamed to ``mystery1`` (``instance mystery1 (sg13g2_inv_1) is in no class``, exit 1)
and a copy with one component line removed (``declares 222650 components and holds 222649``,
exit 1). Sign-off's own placement figures were read from its report of the release 1.3 run,
and what they count from ``signoff help layout``.

Cell area by class
------------------

The core is 2,954.88 x 1,848.42 um, 5,461,859.29 um2, in both revisions. The late change's
figures differ from the base's only in the repair area (four buffers resized from
``sg13g2_buf_1`` to ``sg13g2_buf_2``) and in fill, 157,470 cells against the base's 157,396.

.. list-table::
   :header-rows: 1
   :widths: 16 34 12 19 19

   * - Class
     - Contents
     - Cells
     - Base (um2, of core)
     - Late change (um2)
   * - Logic
     - synthesized cells other than registers, the 4 clock gates included
     - 20,812
     - 193,505.76, 3.54%
     - 193,505.76
   * - Registers
     - synthesized flip-flops, scan flops after the swap
     - 6,035
     - 383,983.29, 7.03%
     - 383,983.29
   * - Clock tree
     - buffers of the three clock trees
     - 1,301
     - 16,255.21, 0.30%
     - 16,255.21
   * - Port cells
     - the buffers fixed beside the data pins
     - 179
     - 1,623.89, 0.03%
     - 1,623.89
   * - Repair
     - buffers, inverters and remapped gates of the timing and transition repair
     - 6,988
     - 53,974.77, 0.99%
     - 53,982.03
   * - Hold
     - hold delay cells and buffers
     - 2,651
     - 37,846.57, 0.69%
     - 37,846.57
   * - Ties
     - tie cells placed beside their loads (6,644 ``sg13g2_tiehi``, 2,188 ``sg13g2_tielo``)
     - 8,832
     - 64,099.12, 1.17%
     - 64,099.12
   * - Spares
     - 180 clusters of 13 gates and 5 ties
     - 3,240
     - 37,231.49, 0.68%
     - 37,231.49
   * - Decoupling
     - ``sg13g2_decap_8`` and ``sg13g2_decap_4``
     - 15,200
     - 185,725.61, 3.40%
     - 185,725.61
   * - Fill
     - ``sg13g2_fill_1`` to ``sg13g2_fill_8``
     - 157,396
     - 1,951,385.39, 35.73%
     - 1,951,378.13
   * - Macros
     - the 16 SRAM macros
     - 16
     - 2,333,446.88, 42.72%
     - 2,333,446.88

The classes from logic to spares add up to 788,520.10 um2 in the base and 788,527.35 um2 in
the late change, sign-off's ``cell_area_um2`` of each revision, in 50,038 cells, its
``placed_cells``.

What each figure counts
-----------------------

All four figures of the table are over the core area, the rows' bounding box with the macros inside it; none
is over the area free of macros.

.. list-table::
   :header-rows: 1
   :widths: 26 44 15 15

   * - Figure and source
     - Counts
     - Base
     - Late change
   * - Starting utilization: the layout check (``make check-layout``, ``check-layout-final``)
       and the clock-tree check, both from the floorplan's DEF
     - the synthesized cells (28,766) and the macros: 2,837,539.82 um2
     - 52.0% (51.95%)
     - the same floorplan
   * - Sign-off's ``utilisation_pct`` (placement check, release 1.3 run); the specification's
       utilization
     - every class but decoupling and fill cells, that is logic to spares and the macros; its
       help gives "cells, taps and macros over the core", with no fill, decap or tap among the
       cells (the kit needs no taps)
     - 57.2% (57.159%)
     - 57.2% (57.160%)
   * - The same without the spare cells (this script only)
     - logic to ties and the macros
     - 56.5% (56.48%)
     - 56.5%
   * - Final utilization of ``make check-clock-tree`` and ``check-clock-tree-eco``
     - every instance but fill: logic to spares, the decoupling cells and the macros, 65,254
       instances
     - 60.6% (60.56%)
     - 60.6%

The cells without decoupling cells or fill take 25.2% of the 3,128,412.41 um2 of core that the
macros leave (this script only).

Both clock-tree runs passed and printed::

  utilization over the core: starting 52.0% (28782 synthesized cells and macros), final 60.6% (65254 cells, decoupling cells and macros, no fill)

and ``make check-clock-tree-bad`` still failed both of its bad runs. The layout check printed
``starting utilization 0.520 (synthesized cells and macros over the core)`` and passed.

The 56.5% of the release 1.2 run was sign-off's figure on the release 1.2 layouts, which had
neither spare nor decoupling cells.
