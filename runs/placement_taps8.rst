Placement with TAPS = 8
=======================

After the first placement the RTL changed in two ways that matter to timing. ``TAPS`` went
from 6 to 8, which the first synthesis had shown to be the value nearest 31,000 cells, and the
aligner's secondary-code sign moved one stage earlier. The first placement's worst path ran
through that sign::

  setup_slack_clk -0.086 u_aligner.negate_q[6][0]$_DFF_P_/Q -> u_aligner.wdata_q[26]$_DFF_P_/D

The lane computed ``addend ^ {17{negate}}`` with ``negate`` as a carry into the saturating add, a
ripple of about 30 gates. The negation is now applied to the rounded value when it is registered,
so the accumulation is a plain add. With the same constraints and flow, the slow-corner report
after detailed placement (ideal clocks, 5% derates, 0.25 ns uncertainty) is::

  setup_slack_clk 0.592 u_fft.bank_b_q[3][0]$_DFF_P_/Q -> u_fft.u_butterfly.operand_re_q[15]$_DFF_P_/D
  setup_slack_ring_clk 18.613 u_ring.u_node.forward_byte_q[6]$_DFF_P_/Q -> ring_out[6]
  setup_slack_fe_clk 133.370 fe_q[0] -> u_capture.sample_q[2]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - Run
     - TAPS
     - Cells
     - Placed WNS (ns)
     - TNS (ns)
     - Utilization after placement
   * - first placement
     - 6
     - 28,651
     - -0.086
     - -0.111
     - 54.6%
   * - this run
     - 8
     - 28,782
     - +0.592
     - 0
     - 54.9%

The worst path now starts at an FFT read-data register and ends in the butterfly's operand
register. Hold is not judged here (ideal clocks, before the tree).
