Second whole sign-off run, stopped
==================================

The second run judged the layout with the rows cut 4 um from every memory. It was stopped after
twelve minutes, before DRC, because the electrical check had already failed on the new
placement::

  FAIL  electrical   16 of 19 items passed, 380 s
          fail slew/func/slow_1p08V_125C: 2 pins over; worst rebuffer5020/A 2.564 ns (at most 2.507), _29770_/Y 2.553 ns (at most 2.507)
          fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n

The flow extracts with the kit's nominal rules, and sign-off extracts the slow corner with 12%
more capacitance, so two nets that the flow read just inside the slew limit were 2% over it at
sign-off. The ECO stage now always makes one round of ``repair_design`` with a 15% slew and
capacitance margin. The buffer of ``ring_rst_n`` had been inserted with the others before the
clock tree and was later removed by a timing repair. The port buffers are now held with
``set_dont_touch`` as soon as they are inserted (177 of them).

Every other check that had finished passed: slack (39 items), clocks, sdc, constrained,
exceptions, macros, gatesim, routing, power, grid, placement, parasitics, corners and coverage.
With both fixes the flow's own report after routing reads::

  final slow setup_wns 0.596 setup_tns 0.000 hold_wns 0.224 hold_tns 0.000
  final typ setup_wns 2.950 setup_tns 0.000 hold_wns 0.149 hold_tns 0.000
  final fast setup_wns 3.620 setup_tns 0.000 hold_wns 0.082 hold_tns 0.000
