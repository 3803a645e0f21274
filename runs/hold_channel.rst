Hold cells in their pin channels
================================

In run4 two of the 2,605 hold cells on memory inputs stood outside their pin channel, against
the floorplan's rule that a channel holds the pin registers, drivers and hold cells of its
macros (design review R6 and R10)::

  outside its channel: load_slew11106 at 1496.16 1428.84, channel 1140.48 1429.32 1924.96 1489.32
  outside its channel: hold15770 at 873.12 691.74, channel 86.40 686.52 870.88 746.52

The flow moved every hold cell that repair had left outside its channel to a point 1 um inside
the channel's edge and 10 um inside its ends, then legalized. Two causes put cells back outside.
The channel's edge falls inside a row (the code macro's channel starts at y = 1429.32 um, the row
at 1428.84 um), and the legalizer snaps a cell to the nearest row, here the one below the edge.
Beside a crowded stretch of channel, mostly at its ends, the nearest free site also lies outside.

A moved cell now goes to whole rows and sites inside the channel, and move and legalization
repeat up to three times, 10, 40 and 120 um in from the ends and 0, 2 and 5 rows in from the
edges, until no hold cell is outside. In the rebuilt base the repair after routing left six
cells outside at the channels' ends before the rounds, and none after them.

.. list-table::
   :header-rows: 1

   * - Layout
     - Hold cells on memory inputs
     - Outside after the clock tree
     - Outside in the final layout
   * - run4
     - 2,605
     - 2
     - 2
   * - first rebuild, whole rows at the clock tree, rounds from global routing on
     - 2,648
     - 2
     - 0
   * - third rebuild, rounds at every stage
     - 2,615
     - 0
     - 0
