Late change: channel-manager pins on the north edge
===================================================

The revision ``acq_engine_eco`` is made by ``eco/north_pins.tcl`` on the routed base database
(``make eco``). The runs below are on the third rebuild of the base, the one the release
rebuilds from a clean checkout.

Base under the revision's constraints
-------------------------------------

The script first times the unchanged base with the revision's 4.5 ns port budgets and the
base's own extraction, and stops on any miss. The base passed::

  base slow setup_wns 0.452 setup_tns 0.000 hold_wns 0.305 hold_tns 0.000
  base typ setup_wns 2.018 setup_tns 0.000 hold_wns 0.171 hold_tns 0.000
  base fast setup_wns 2.559 setup_tns 0.000 hold_wns 0.073 hold_tns 0.000

A first try of the script on the run4 base, which predates the transition limit, repaired the
whole base instead (596 cells added, 439 resized, 348 moved, 35 misses left after three
rounds). That run led to the check above and to findings E2 and E3 of the design review.

Change
------

The 132 ``cm_*`` pins were placed on Metal2 at the north edge in the written order, from
x = 2,626.08 um (``cm_rsp_data[0]``) to 2,945.28 um (``cm_cmd_data[63]``). Their port buffers
moved to the top row under them, after the fill under each was removed. Legalization with every
other cell held moved nothing else. The 264 nets of the moved buffers lost their wires and were
routed again. The global router reported an overflow of 110 on them and rerouted them with
their neighbours in up to three passes, and the detailed router ended with no violation. The
extracted layout showed no timing, transition, load or fanout miss and no antenna net, so the
repair rounds did nothing::

  eco round 1: timing and limit misses 0, antenna nets 0, route markers 0
  eco instances: added 0, moved 132, resized 0, removed 0; added and moved 132 of 2000; fill cells removed 332, added 343

.. list-table::
   :header-rows: 1

   * - Instances
     - Count
   * - Added
     - 0
   * - Moved (the 132 port buffers)
     - 132
   * - Resized
     - 0
   * - Removed
     - 0
   * - Added and moved, against the limit of 2,000
     - 132
   * - Fill cells removed and added
     - 332 and 343

Port paths
----------

With the flow's extraction scaled to each corner, the worst ``cm_*`` paths of the revision are:

.. list-table::
   :header-rows: 1

   * - Path
     - Corner
     - Slack
   * - ``cm_rsp_ready`` to the output register's load enable (``out_data_q[18]``)
     - slow, setup
     - +0.93 ns
   * - data input (``cm_cmd_data`` to ``data_q``)
     - slow, setup
     - +2.33 ns
   * - output (``out_data_q`` to ``cm_rsp_data``)
     - slow, setup
     - +2.00 ns
   * - data input (``data_q[53]``)
     - fast, hold
     - +0.16 ns

Clock tree
----------

``make compare-clock-trees`` compares the two routed databases cell by cell and sink by sink and
times both at every corner::

  differences: 0 clock cells, 0 clock nets, 0 sink pins
  database  corner  sinks  insertion     skew
  base      slow     5616      2.123    0.249
  base      typ      5616      1.324    0.166
  base      fast     5616      0.862    0.104
  revision  slow     5616      2.123    0.249
  revision  typ      5616      1.324    0.166
  revision  fast     5616      0.862    0.104
  CLOCK TREE COMPARE PASS

The limits are 3.0 ns of insertion and 0.6 ns of skew. ``make compare-clock-trees-bad`` moves the
root buffer of ``clk`` by 4 um in a copy of the revision, and the comparison fails on it::

  cell clkbuf_0_clk (clk): sg13g2_buf_16 at (1548.960, 11.340) R0 in the base, sg13g2_buf_16 at (1552.960, 11.340) R0 in the revision
  differences: 1 clock cells, 0 clock nets, 0 sink pins
  CLOCK TREE COMPARE FAIL: the session on the revision database ended in an error, see build/compare_clock/bad/revision.log; build/compare_clock/bad/revision.timing is missing; 1 clock cells differ (clkbuf_0_clk)

The moved buffer leaves two clock nets open, so the copy cannot be extracted or timed, which
the comparison also reports as a failure.

Other checks of the revision
----------------------------

The project's equivalence job proved the revision's routed netlist equal to the RTL (exit 0).
In the release run sign-off's frozen check passed with the port buffers as the listed
exception, and counted the same change as the script::

  PASS  frozen       6 of 6 items passed, 592 s
          note: placement: frozen.except allows 132 changes
  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 132, nets_rerouted 264, eco_instances 132

The release run (``runs/signoff_release.rst``) gives the revision's remaining figures.
