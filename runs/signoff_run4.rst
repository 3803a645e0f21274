Fourth whole sign-off run: SIGNOFF PASS
=======================================

The fourth run judged the layout built by ``make layout`` with the flow of commit f288942
(slow and fast corners timed with sign-off's capacitance, setup repaired to a 0.1 ns margin after
routing) from the RTL frozen at commit 79a0333. It took 38 minutes on 8 cores, was run with
``--record`` (which wrote ``runs/signoff.csv``), and ended::

  PASS  slack        39 of 39 items passed, 431 s
  PASS  clocks       22 of 22 items passed, 703 s
  PASS  gatesim      22 of 22 items passed, 848 s
  PASS  rtl          7 of 7 items passed, 1138 s
  PASS  mutants      2 of 2 items passed, 1296 s
  PASS  ir           2 of 2 items passed, 1297 s
  PASS  lvs          12 of 12 items passed, 1769 s
  PASS  drc          3 of 3 items passed, 2251 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
          note: density was not checked
  SIGNOFF PASS acq_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 4
   * - setup slack, func, slow / typical / fast (ns)
     - -0.037 / 2.95 / 3.62
     - 0.577 / 2.871 / 3.609
   * - hold slack, func, slow / typical / fast (ns)
     - 0.300 / 0.177 / 0.078
     - 0.301 / 0.177 / 0.078
   * - setup and hold slack, shift, slow and fast (ns)
     -
     - 14.39 and 0.078
   * - clk latency, skew and clock slew (sign-off)
     -
     - 1.92 ns, 0.271 ns, 55 ps
   * - logic cells, registers
     - 27,320 and 6,035
     - 27,320 and 6,035
   * - utilization, final
     - 55.6%
     - 55.6%
   * - power of the workload (mW)
     - 29.5
     - 29.5
   * - static drop, worst rail
     - 0.065%
     - 0.065%
   * - lines and branches covered
     - 99.7% and 99.0%
     - 99.7% and 99.0%
   * - DRC and router markers
     - 0 and 0
     - 0 and 0

The project's own checks on the same layout: ``make check-clock-tree`` (latest ``clk``
arrival 2.118, 1.330 and 0.879 ns and skew 0.282, 0.179 and 0.112 ns at the slow, typical and fast
corners, memory clock pins at most 0.043 ns early, utilization 52.0% at the start and 55.6% at the
end, pins on their edges), ``make scan-sim`` and ``make xprop-sim`` on the routed netlist, and
``make check-layout``, all passing. What the run left out: the kit's extra DRC rules and the
density rules.

``make layout`` in a fresh clone of the repository at the commit that added the hand-off views
rebuilt, from synthesis, a final DEF byte for byte equal to the one this run judged, in 5.4
minutes.
