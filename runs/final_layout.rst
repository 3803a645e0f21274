Layout from the committed RTL
=============================

The whole flow ran again from synthesis with the committed RTL (``TAPS`` = 8) and the scripts of
the routing records, from ``make layout``. Synthesis gave 28,782 cells, 6,035 of them registers,
and the floorplan a core of 2,954.88 x 1,848.42 um at 52.0% utilization. The run took about six
minutes, two and a half of them in detailed routing.

Two changes came from the sign-off pieces of the earlier layout. Eighteen ports met logic with no
buffer of their own, among them ``cm_rsp_ready``, the sample inputs, the resets and the ring
outputs, which sign-off's electrical check refuses::

  fail port_buffers: 18 ports meet logic with no buffer or pad between: cm_rsp_ready, fe_i[0], fe_i[1], fe_q[0], fe_q[1] and 13 more

The clock tree stage now puts a buffer on every port but the clocks and the two test inputs held
by case analysis (85 inputs and 85 outputs). The ECO stage also repaired hold only where it
failed, and the first extraction of this layout left 0.017 ns at the fast corner, about what
sign-off had read 0.03 ns shorter on the earlier layout. The stage now repairs up to the flow's
hold margin of 0.05 ns, which took 437 hold cells in one round.

Results
-------

================================== ========= ========= =========
Figure                             slow      typical   fast
================================== ========= ========= =========
Setup WNS, flow, extracted (ns)    +0.607    +3.143    +3.708
Setup WNS, sign-off (ns)           +0.567    +3.039    +3.702
Hold WNS, flow, extracted (ns)     +0.260    +0.144    +0.076
Hold WNS, sign-off (ns)            +0.294    +0.161    +0.079
TNS (ns)                           0         0         0
``clk`` insertion, latest (ns)     1.893     1.233     0.848
``clk`` skew over all sinks (ns)   0.254     0.167     0.110
Memory clock pins against mean     -0.076    -0.040    -0.022
(earliest, ns)
================================== ========= ========= =========

Insertion and skew are the script's own figures over 5,596 registers and the 20 memory clock
pins, from the late arrivals of the extracted layout. Sign-off read a latency of 1.79 ns and a skew
of 0.254 ns. The shift mode's hold slack at the fast corner is 0.079 ns.

=================================== =================
Figure                              Value
=================================== =================
Edges over the adjusted capacity    289, all with free tracks
Router markers                      0
Antenna nets                        0
Hold cells on memory inputs         2,583 on 1,085 inputs, 7 within 3.4 um past a channel end
Cell area (um2)                     705,205
Utilization, starting and final     52.0%, 55.6%
Signal wire length (um)             2,737,100
=================================== =================

Sign-off's timing pieces (slack, electrical, clocks, sdc, constrained, exceptions, corners,
parasitics) and layout pieces (placement, macros, grid, routing, antenna) all passed, and so did
its power and drop checks with the feed points of the drop record. The flow ran a second time
with the layout tool's own options moved into its hooks and the extraction handed to the timer by
SPEF, and gave the same layout and figures. DRC, LVS and the function and logic checks were not
run here.
