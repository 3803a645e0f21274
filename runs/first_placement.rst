First placement of the full design
==================================

The first full run took the complete RTL at ``TAPS`` = 6 through synthesis,
floorplan, scan insertion and detailed placement, and timed it at the slow
corner with ideal clocks, 5% derates and 0.25 ns of setup uncertainty.
Synthesis gave 28,651 cells (1,432 of them buffers and 2 ties), 6,278 registers
and 0.513 mm2 of cells beside 2.333 mm2 of memories. At 52% the core is
2,959.68 x 1,852.20 um and the die 2,979.84 x 1,874.88 um, so the snapshot
column (1,830.72 um with its end margins) fits the height with 21 um to spare.

The first attempt at the power grid had horizontal Metal5 straps across the
whole core, joined to the Metal1 rails, and the grid generator stopped with
PDN-0179. Rails and straps run the same way, so they meet only where a strap
lies over a rail, and a rail beside a strap of the other supply cannot reach
the TopMetal1 straps either::

  [WARNING PDN-0178] Remaining channel (10.0800, 22.4600) - (2281.9200, 38.0200) on Metal1 for nets: VDD
  [ERROR PDN-0179] Unable to repair all channels.

The rails now join the TopMetal1 straps at every crossing, and the Metal5
straps run over the memories only, where they cross the memories' upright
Metal4 supply pins and join the same TopMetal1 straps.

The first placement also read the flow platform's view of the 512x64 memory,
which gives ``A_DOUT`` a load limit of 6.4e-14 in a library whose unit is the
picofarad. Every read-data pin of the eleven 512x64 banks then failed
(704 pins), and repair buffered the read data of the banks, which is the
tightest path of the design. The PDK's own view gives 0.064 pF, which matches
its tables, and the flow now reads the memories' views from the PDK.

=================================== ================ ================
Figure                              Platform view    PDK view
=================================== ================ ================
Load-limit misses after repair      704              0
Buffers added by repair             435 in 398 nets  401 in 366 nets
Worst setup slack (ns)              0.205            -0.086
Total negative slack (ns)           0.000            -0.111
Worst hold slack, ideal clock (ns)  -0.729           -0.734
=================================== ================ ================

The worst path of the second run is an accumulator lane of the aligner,
``u_aligner.negate_q[6][0]`` to ``u_aligner.wdata_q[26]``, a 16-bit ripple
of ``o21ai`` and ``nand2`` cells. The lane inverts its addend and adds the
sign as a carry, a form that synthesis keeps as written. It is 0.33 ns inside
the placement target of -0.42 ns. Placed cell area is 0.657 mm2 and the
placed utilization 54.6%.

The netlist was proved equal to the RTL with ``scan_en`` at 0 and the scan
outputs left out. The reference holds an x where the secondary-code read in
the sequencer can pass the end of its 20 bits, so the proof let such an x take
any value. Hold, clock tree, routing and the shift mode were not timed.
