First whole sign-off run
========================

The first whole run of the sign-off command judged the routed layout built by ``make layout``
from the RTL at TAPS = 8 (database of the first routed build, copied to ``build/run1`` so that the
flow could go on). It took 40 minutes on 8 cores and ended in SIGNOFF FAIL with 28 checks passed
and two failed::

  PASS  slack        39 of 39 items passed, 436 s
  PASS  clocks       22 of 22 items passed, 765 s
  PASS  gatesim      22 of 22 items passed, 822 s
  PASS  rtl          7 of 7 items passed, 1219 s
  PASS  ir           2 of 2 items passed, 1463 s
  PASS  lvs          12 of 12 items passed, 1826 s
  FAIL  drc          3 of 6 items passed, 2420 s
          fail rule/NBL.c: 50 of '5.3.NBL.c : Min. PWell width between nBuLay regions (different net) is 3.2 um'
          fail rule/NBL.d: 358 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell (different net) is 2.2 um'
          fail rule/NW.b1: 816 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for acq_engine: run once with --record, and commit it

Every DRC marker lies on a memory's edge: x = 871 um is the east edge of the snapshot column,
x = 1,925 um the east edge of the FFT column, and the rest run along the top or bottom edge of a
memory where a row of cells begins. The rows stopped 1 um short of the memories, and the cells'
n-wells then sat closer to the memories' own wells than the well rules allow (up to 3.2 um). The
floorplan now cuts the rows 4 um short of every memory. The record check needs a run with
``--record``, which the next whole run makes.

.. list-table:: Figures of this run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow / typical / fast (ns)
     - 0.567 / 3.039 / 3.702
   * - hold slack, func, slow / typical / fast (ns)
     - 0.294 / 0.161 / 0.079
   * - clk latency and skew at slow (ns)
     - 1.789 and 0.254
   * - logic cells, registers
     - 27,320 and 6,035
   * - utilization, final
     - 55.6%
   * - power of the workload (mW)
     - 30.1
   * - static drop, worst rail
     - 0.066%
   * - lines and branches covered
     - 99.7% and 99.0%
   * - mutants caught, all and control
     - 28 of 30 and 16 of 20
   * - DRC markers
     - 1,224
