Transition limits
=================

The run4 layout met the cells' own transition limit of 2.5 ns but kept weak drivers on long
wires. Run3's failing path had shown it: an ``sg13g2_inv_1`` driving 184 fF and an
``sg13g2_buf_1`` driving 194 fF, with 1.2 to 1.3 ns transitions. The 0.1 ns setup margin and the
scaled capacitance that followed run3 brought the flow's slack closer to sign-off's, but did
not remove the cause. The constraints now limit data nets to 0.75 ns and clock nets to 0.25 ns
at the slow corner (derived in the specification, section Transition limits), the sign-off
configuration holds the constraints to the data limit, and every repair of the flow works to it.

First rebuild
-------------

With the limits in the constraints the flow's own timer reported no data net over 0.75 ns
(``flow/slew_report.tcl`` on the flow's extraction, worst 0.56 ns). Sign-off's electrical check
on the revision built from that base still failed::

  fail slew/func/slow_1p08V_125C: 214 pins over; worst u_fft.g_bank[3].u_bank.rdata_q[7]$_DFF_P_/RESET_B 1.496 ns (at most 0.75)

Of the 215 pins, 158 were reset pins of flops without reset and the rest the pins of buffers in
front of them. Global placement had left 2,119 buffers and inverters on constant nets, trees that
carry a tie cell's value to those reset pins, and the flow's timer gives a constant net no
transition, so no repair saw them. Detailed placement now removes every buffer and inverter on a
constant net before the ties are placed beside their loads (8,832 tie cells and no such buffer
in the routed base).

Second rebuild
--------------

Five pins remained, all on one net of ``test_mode``::

  fail slew/func/slow_1p08V_125C: 5 pins over; worst _28414_/S 0.832 ns (at most 0.75)

The net runs 860 um from an ``sg13g2_inv_1``. ``test_mode`` is under case analysis in both modes,
so the flow's timer again saw no transition. The stages after the clock tree now leave
``test_mode`` free, as they already left ``scan_en``, with a false path from it so that its own
paths stay untimed in the flow. The third rebuild passed the electrical check in both revisions.

.. list-table::
   :header-rows: 1

   * - Layout
     - Data pins over 0.75 ns, slow corner
     - Worst data transition
     - Setup slack, slow corner
   * - run4 (before)
     - 827 nets (flow's timer on sign-off's extraction)
     - 2.00 ns, constants not counted
     - +0.577 ns
   * - first rebuild
     - 214 pins (sign-off)
     - 1.496 ns
     - +0.569 ns
   * - second rebuild
     - 5 pins (sign-off)
     - 0.832 ns
     - +0.615 ns
   * - third rebuild
     - 0 (sign-off)
     - 0.599 ns
     - +0.392 ns

The third rebuild's worst setup path runs from ``u_resampler.select_q[5][0]`` to
``u_resampler.window_q[22]``, where the second rebuild's worst path was an SRAM read into
``u_fft.g_bank[0].u_bank.rdata_q[30]``. The two layouts differ from the clock tree on, and no
run isolated which change moved that path. The clock nets stayed at 0.12 ns at most against 0.25 ns in every
rebuild. The whole sign-off runs of the release give the final figures (see the record of those
runs).
