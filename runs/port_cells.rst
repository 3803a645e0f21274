Cells beside the pins
=====================

In release 1.1 the flow buffered the ports after the clock tree was built (``buffer_ports``), and
placement had by then put the ports' loads and drivers wherever the logic pulled them. Ten inputs
kept 534 to 1,100 um of wire between the pin and the first cell (54 to 108 fF in the typical
extraction), and ``make check-views-driven`` failed on 102 setup arcs of these ports: at the
transition of an ``sg13g2_buf_4`` driver the timing views asked for up to 10.79 ps too little
setup (``scan_in[5]``, slow corner), since the view applies the driver's ramp at the pin while in
flat timing the driver sees the resistance of the wire behind it.

Fix
---

A new stage, ``flow/port_cells.tcl``, runs between the scan-flop swap and global placement. For
every data port it creates an ``sg13g2_buf_2``, moves the port's loads (input) or driver (output)
onto the cell's far side, and places the cell on the free sites nearest the pin
(``flow/pin_sites.tcl``). The cell is FIRM and, with the port's own net, kept from every repair,
so the pin's net holds the pin and that cell alone. Scan stitching joins the chains through the
cells at the scan pins. The clock ports follow the clock-tree plan: their first cell is the root
buffer of the tree, fixed beside the pin after the tree is built (``flow/cts.tcl``).

The greatest distance comes from the views' tolerance. The view's setup falls short by about
k L\ :sup:`2` for a wire of length L, and k was at most 16.6 ps/mm\ :sup:`2` at an ``sg13g2_buf_4``
driver on the release 1.1 layout (``fe_i[1]``, slow corner), so 3 ps allows 425 um. The
specification's floorplan section states 400 um, and the layout check holds every port to it,
both as the distance from the pin to its cell and as the routed wire between them.

Results
-------

From the base and late-change builds of this release and their ``make signoff`` run (``build/flow/logs/port_cells.log``,
``cts.log``, and ``make check-layout-final`` and ``check-layout-eco``)::

  port cells: 179, clock ports left to the tree: clk, ring_clk, fe_clk
  clock root clkbuf_0_clk of clk, 11.0 um from the pin
  clock root clkbuf_0_ring_clk of ring_clk, 13.4 um from the pin
  clock root clkbuf_0_fe_clk of fe_clk, 10.1 um from the pin
  ... 182 ports, chains [699, 700, 699, 700, 699, 700, 699, 700, 241, 198], port cells at most 22.7 um from their pins

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Wire between a pin and its first cell, longest
     - 1,100 um
     - 22.7 um
   * - Port cells from their pins
     - not placed by port
     - 9.7 to 14.5 um
   * - ``check-views-driven``, largest setup shortfall
     - -10.79 ps, fails on 102 arcs
     - +1.28 ps at most, passes on all 1,054 arcs
   * - Sign-off setup slack, slow corner, base
     - +0.392 ns
     - +0.420 ns
   * - Sign-off setup slack, slow corner, late change
     - +0.392 ns
     - +0.383 ns (+0.121 ns before the repair below)

The layout check of the release 1.1 base fails 24 times on the new rule. Its self-test moves the
cell of ``fe_i[0]`` 1,839 um away and fails on it::

  moved port cell: FAIL port fe_i[0]: port_132 stands 1838.9 um from the pin, over 400 um

The late change moves the 132 ``cm_*`` cells with their pins to the north edge, as before.
The clock-tree comparison against the new base finds 0 differences. ``make check-views-driven``
compares every arc of both revisions' views at each corner with flat timing at the transition of
an ``sg13g2_buf_4`` driver, and passes (``build/views/compare_driven.log``)::

  acq_engine/slow driver: 1054 arcs compared, largest difference +1.28 ps (1.44% of flat) at cm_rsp_data[57] rising_edge_late_transition rise
  acq_engine_eco/slow driver: 1054 arcs compared, largest difference +1.27 ps (1.27% of flat) at cm_rsp_data[17] rising_edge_early_transition rise
  VIEWS COMPARE PASS

Side effects
------------

The clock-tree drivers of the eight parents that take a memory's clock twin were ``sg13g2_buf_1``
and broke the clock transition limit by 0.01 ns once the root buffers were fixed. They are now
``sg13g2_buf_2``.

In the late change, the port cell of ``cm_rsp_ready`` drives a chain of seven ``sg13g2_buf_1``
repair buffers in series, each feeding eight of the 65 response-register enables. Sign-off gave
that path +0.121 ns at the slow corner with the platform's Liberty, and flat timing with the kit's
Liberty 0.1.4 gave -0.064 ns at eight endpoints. The change script now repairs its paths to
0.3 ns (run record Kit Liberty 0.1.4 timing).
