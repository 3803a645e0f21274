Clock trees and timing repair
=============================

The clock tree stage started from the first placement and built the three trees with clusters
of at most eight sinks, as the cells' fanout limit requires, and a skew bound of 0.35 ns. The
tree builder reported the ``clk`` tree at 1.95 to 2.07 ns of latency over 5,839 sinks with 1,023
buffers, ten to eleven levels deep. ``ring_clk`` and ``fe_clk`` got trees of 45 buffers each, at
about 1.0 and 1.2 ns.

Memory clock pins
-----------------

The memory clock pins leave the clock net while the tree is built and are hung on it afterwards.
The first attempt joined each pin to the nearest leaf net that had room below the fanout limit.
It chose leaves of ``ring_clk`` for the twiddle and code memories, leaves behind the unit clock
gates for four others, and leaves up to 353 um away for the first FFT bank::

  memory clock u_fft.u_twiddle.u_macro/A_CLK on clknet_leaf_17_ring_clk, driver 63 um away
  memory clock u_fft.g_bank\[0\].u_bank.u_macro/B_CLK on clknet_leaf_461_clk, driver 353 um away

Each memory clock pin now gets a leaf buffer of its own, a copy of the nearest leaf buffer of the
ungated ``clk`` tree, driven by the same net and placed in the pin channel in front of the pin.
The pins then arrive within the register spread at every corner.

Scan shift hold
---------------

The functional constraints hold ``scan_en`` at 0, which leaves the shift paths into the scan
inputs without a hold check. The stages after the tree release that case analysis so that hold
repair sees those paths. Released alone, it timed ``scan_en`` itself at 120 MHz into flops of
every clock. Setup repair then started from -5.293 ns over 2,709 endpoints, the worst the scan
enable of ``u_capture.shift_q[29]`` on ``fe_clk``, and began to size cells for them. ``scan_en``
is constant in each mode of sign-off, so the flow now also sets a false path from the
port, and only the shift paths remain.

Hold at the memory inputs
-------------------------

Hold repair found 1,142 endpoints short, the worst a snapshot data input at -0.858 ns. It added
2,307 hold cells, 2,228 of them in chains in front of 1,066 memory inputs, which matches the
plan's estimate of one or two delay cells on each of about 1,100 inputs. The memory inputs keep
0.1 ns more hold in hand than the other endpoints, by a clock uncertainty on the memory clock
pins that only the repairs see. The legalizer left 22 of those cells just past the ends of their
channel, within 5 um of the macro corners. Cells outside their channel are now moved 10 um inside
it before legalization, after which none is outside.

========================================= =========== ============ ============
Figure, estimated wires                   slow        typical      fast
========================================= =========== ============ ============
Setup WNS before repair (ns)              -0.240
Setup WNS after repair (ns)               +0.733      +2.725       +3.183
Hold WNS after repair (ns)                +0.180      +0.103       +0.053
``clk`` latency, reported min to max (ns) 1.86-2.18   1.25-1.50    0.87-1.10
Hold cells on memory inputs               2,228
Hold cells outside their channel          22, then 0
Cell area (um2)                           709,866
========================================= =========== ============ ============

The reported latency range includes the 5% derates on both sides. Routed figures are in the
routing records.
