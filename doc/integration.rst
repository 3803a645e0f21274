===============================
Bardejov-ACQ Integration Notes
===============================

The engine is delivered as one hard block, ``acq_engine``, with GDS, LEF, Liberty timing views,
netlist, SPEF and SDC. A second revision, ``acq_engine_eco``, carries the late change described
at the end. Both revisions have the same outline, supply pins and clock figures.

Outline and pins
================

The outline is a rectangle of aspect ratio 1.6 to 1, derived from the synthesized area as given
in *Bardejov-ACQ Specification*, section Floorplan. The planned core is about 3,000 x 1,875 um.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Die width and height
     - 2,975.04 x 1,871.10 um (core 2,954.88 x 1,848.42 um)
   * - Pins
     - 182 signal pins: 132 on the east edge, 26 on the west edge, 24 on the south edge
   * - Routing layers used by the block
     - Metal1 to Metal5 for signals, Metal5 and TopMetal1 for the grid
   * - Layers free over the block
     - TopMetal2

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Edge
     - Pins
     - Ports
   * - East
     - 132
     - ``cm_*``, within 400 um of the north-east corner
   * - West
     - 26
     - ``fe_clk``, ``fe_rst_n``, ``fe_i``, ``fe_q``, ``ring_clk``, ``ring_rst_n``, ``ring_in``,
       ``ring_in_frame``, ``ring_out``, ``ring_out_frame``
   * - South
     - 24
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, near the middle
   * - North
     - 0
     - None in the base revision

Power
=====

The supply pins are the vertical TopMetal1 straps of the block's grid, VDD and VSS alternating
across the whole width. The chip is assumed to run horizontal TopMetal2 straps over the block,
one VDD and one VSS strap every 100 um, the two rails offset by 50 um, and to connect them to
every TopMetal1 strap they cross. The block's static IR-drop analysis places its supply sources
at these crossings.

The drops of the block and the chip add. The block holds its own drop to at most 3% on each rail,
VDD and VSS separately, measured from the crossing points. The chip grid must keep the crossing
points within the chip's own share of the total budget. A chip that feeds the block more
sparsely than assumed must rerun the block's analysis with its own pitch.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Clock
     - Period
     - Figures at the block pin
   * - ``clk``
     - 8.333 ns
     - Insertion delay at most 3.0 ns at every corner, skew at most 0.6 ns over all sinks.
       Measured on the routed layout: latest arrival 2.12, 1.33 and 0.88 ns and skew 0.28,
       0.18 and 0.11 ns at the slow, typical and fast corners.
   * - ``ring_clk``
     - 40 ns
     - Small tree, mean insertion 1.22 ns at the slow corner
   * - ``fe_clk``
     - 244.379 ns
     - Small tree, mean insertion 1.45 ns at the slow corner

The three clocks are asynchronous to each other, and every crossing between them is inside the
block. The chip balances its ``clk`` tree to the block's insertion delay as given in the timing
view. The ring and sample ports are timed to ``ring_clk`` and ``fe_clk`` as they arrive at the
block's own pins. If the chip makes either clock by division, the neighbours on that port must be
clocked by the same divided clock, or a phase of it, and not by the undivided source.

Resets
======

``rst_n``, ``ring_rst_n`` and ``fe_rst_n`` are active low and may be asserted at any time. Each is
synchronized in its own domain for assertion as well as release, so its clock must run. A reset
takes effect two edges after the port falls (three for the main logic) and must be held low for
at least two rising edges of its clock. Each may be asserted alone, and the outcome is given in
*Bardejov-ACQ Specification*, section Reset of one domain.

A main reset returns the settings to their defaults and empties the response queue, while the
twiddle and code-spectrum memories keep their contents. After ``rst_n`` the ring master must
therefore rewrite the settings, and any memory word it was writing when the reset came. The
channel manager must discard its expectation of responses pending at the reset.

Test
====

In functional mode ``scan_en`` and ``test_mode`` must be held at 0. Scan shift runs with both at
1 and every clock at 25 MHz. ``test_mode`` connects the three reset ports straight to the flops.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chain
     - Clock
     - Length
   * - 0 to 7
     - ``clk``
     - 699 or 700 flops each (5,596 in all)
   * - 8
     - ``ring_clk``
     - 241 flops
   * - 9
     - ``fe_clk``
     - 198 flops

Port budgets
============

Budgets count from the mean clock arrival at the block's port registers. The chip side of each
path has the share below, the block has the rest of the period less 0.25 ns of setup
uncertainty. Hold uncertainty is 0.05 ns, and 5% derating applies on both sides. Inputs are
characterized with a ``sg13g2_buf_4`` driver and outputs with a 20 fF load.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Ports
     - Clock
     - Chip share, input and output
     - Block share
   * - ``cm_*``
     - ``clk``
     - 3.33 ns (40%)
     - 4.75 ns
   * - ``fe_*``
     - ``fe_clk``
     - 109.97 ns (45%)
     - 134.16 ns
   * - ``ring_*``
     - ``ring_clk``
     - 20.0 ns (50%)
     - 19.75 ns
   * - ``scan_*``, ``test_mode``
     - Chain's clock
     - 40%
     - 60% less 0.25 ns

Late change
===========

The top level may move the channel manager north of the engine, pending that neighbour's
approval, so both revisions are delivered. In ``acq_engine_eco`` the ``cm_*`` pins move to the
north edge near the north-east corner, in the pin order written in the project, and their budget
becomes 4.5 ns (54%) outside the block, which leaves 3.58 ns inside for the ``cm_rsp_ready``
path. The RTL, the clock buffers and the SRAM placement are those of the base revision, and at
most 2,000 instances are added or moved. The revision's netlist is to be proved equivalent to
the frozen RTL, which has not been run yet. Its instance count and clock-tree comparison with the
base are not measured yet.
