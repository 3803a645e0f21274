Third whole sign-off run
========================

The third run judged the layout with the rows cut 4 um from the memories, the port buffers held
and a slew and load repair with a 15% margin after routing. DRC, which had failed in the first
run on the well rules at the memory edges, passed with the kit's main rules, and so did the
electrical check. The run ended in SIGNOFF FAIL with 28 checks passed and one failed::

  PASS  electrical   19 of 19 items passed, 285 s
  FAIL  slack        38 of 39 items passed, 289 s
          fail setup/func/slow_1p08V_125C: -0.037413 ns (at least 0), u_resampler.select_q[5][0]$_DFF_P_/Q to u_resampler.window_q[19]$_DFF_P_/D; 2 of 13172 endpoints miss, by 0.04753 ns in all
  PASS  lvs          12 of 12 items passed, 1706 s
  PASS  drc          3 of 3 items passed, 2350 s

The failing path runs through weak drivers that carry long wires (an ``sg13g2_inv_1`` with
184 fF and an ``sg13g2_buf_1`` with 194 fF, slews of 1.2 to 1.3 ns). The flow's report had the
same path at +0.603 ns. Its data path was 6.49 ns there and 7.11 ns at sign-off, because the
flow extracted with the kit's nominal rules while sign-off takes the slow corner's capacitance
12% higher, and these drivers are slow enough for that to add 10% to their delay. The flow now
reads its extracted parasitics with the capacitance scaled by 1.12, 1.0 and 0.88 at the slow,
typical and fast corners, and the ECO stage repairs setup to a 0.1 ns margin. The flow then
read +0.021 ns on this path before the margin and +0.547 ns as its worst slow-corner slack after
it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 3
   * - setup slack, slow (ns)
     - +0.567
     - -0.037
   * - hold slack, fast (ns)
     - +0.079
     - +0.078
   * - DRC markers
     - 1,224
     - 0
   * - power of the workload (mW)
     - 30.1
     - 29.5
