Kit Liberty 0.1.4 timing
========================

Every timing figure of the flow and of sign-off reads the flow platform's copy of the kit's
standard-cell Liberty, revision 0.1.3. The kit installs revision 0.1.4. ``make kit-liberty-timing``
times both routed revisions flat with the kit's files, and ``KIT_CELLS=platform`` runs the same
target with the platform's files as a control.

Each session takes one revision, mode and corner, two sessions at a time with two threads each. It
reads the standard-cell Liberty of its corner, the kit's memory Liberty as the flow reads it, the
layout as the sign-off run exported it (``layout/final.def``) and that run's parasitics of the
corner. It then reads the flow's constraints as the hand-off sessions do, with the clock trees
marked built, the clocks propagated and each port budget counted from the reference pin that the
sign-off run chose (``flow/acq_engine.func.sdc`` or ``flow/acq_engine.shift.sdc``, and for the
late-change revision its own functional file). Each report gives the Liberty's revision as its
header states it, the worst setup and hold slack, the number of failing endpoints, the worst
path's ends and the full report of every failing path, 20 per path group at most. The reports are
in ``build/kit_liberty/CELLS/REVISION/MODE/CORNER.txt``.

Up to the release 1.3 table below, the sessions ran in the flow's own timer and the reports held
only the worst slacks. Since the section "Release 1.3: port budgets, transitions and clock tree"
they run in OpenROAD's timer, which sign-off runs, and also hold the port groups, the transitions
and limit checks and the ``clk`` tree, and the target fails on any of them.

The session reads the run's exported layout, not the flow's database, so that layout and
parasitics always belong together. In an earlier version a session that read a rebuilt database
with older parasitics gave -2.584 ns of setup, for nets that the parasitics no longer described.

Finding on the first release 1.2 layouts
----------------------------------------

On the first build of the release 1.2 late change, the one signed off at +0.121 ns, revision 0.1.4
gave -0.064 ns of setup at the slow corner in the functional mode, at eight endpoints::

  acq_engine_eco func slow kit 0.1.4: setup -0.0638 ns, 8 failing endpoints hold 0.2743 ns, 0 failing endpoints
  path setup cm_rsp_ready u_cm_port.u_output.out_data_q[35]$_DFFE_PP_/D

The path runs from the port cell of ``cm_rsp_ready`` through a chain of seven ``sg13g2_buf_1``
repair buffers, each driving eight of the response register's enables, and the 4.5 ns budget
outside leaves the block 3.58 ns. Revision 0.1.4 makes it 185 ps slower. The late-change script
repaired its paths only below 0.1 ns, and the path had 0.146 ns in the flow's extraction, so it was
left as placed. The script now repairs them to 0.3 ns once the base has passed its own check at
0.1 ns. One repair round added 41 buffers, resized 5 and moved one buffer of the chain
(174 instances added or moved, against 2,000), and sign-off then gave +0.383 ns. The clock-tree
comparison with the base still finds no difference.

Results
-------

From the release 1.2 layouts and the ``make signoff`` runs of both revisions. No slack is negative
with revision 0.1.4, in either revision, mode or corner, so the reports hold no failing path. The
control agrees with the worst slacks in sign-off's reports within 1.8 ps.

============== ===== ====== ========== ========== ======== ====== ========== ========== ======== ======
Revision       Mode  Corner Setup      Setup      Setup    Change Hold       Hold       Hold     Change
                            0.1.4 (ns) 0.1.3 (ns) sign-off (ps)   0.1.4 (ns) 0.1.3 (ns) sign-off (ps)
============== ===== ====== ========== ========== ======== ====== ========== ========== ======== ======
acq_engine     func  slow   0.240      0.418      0.420    -179   0.274      0.306      0.306    -31
acq_engine     func  typ    2.480      2.618      2.619    -138   0.156      0.182      0.181    -25
acq_engine     func  fast   3.268      3.382      3.382    -114   0.073      0.091      0.091    -18
acq_engine     shift slow   14.023     14.062     14.062   -39    0.274      0.306      0.306    -31
acq_engine     shift typ    16.337     16.367     16.367   -30    0.156      0.181      0.181    -25
acq_engine     shift fast   17.672     17.696     17.696   -24    0.073      0.091      0.091    -18
acq_engine_eco func  slow   0.221      0.382      0.383    -162   0.274      0.305      0.306    -31
acq_engine_eco func  typ    1.456      1.583      1.583    -126   0.156      0.181      0.181    -25
acq_engine_eco func  fast   2.192      2.296      2.296    -103   0.073      0.091      0.091    -18
acq_engine_eco shift slow   14.023     14.062     14.062   -39    0.274      0.305      0.306    -31
acq_engine_eco shift typ    16.337     16.367     16.368   -30    0.156      0.181      0.181    -25
acq_engine_eco shift fast   17.672     17.696     17.696   -24    0.073      0.091      0.091    -18
============== ===== ====== ========== ========== ======== ====== ========== ========== ======== ======

The change is 0.1.4 less 0.1.3. The target prints one line for each session::

  acq_engine_eco func slow kit 0.1.4: setup 0.2207 ns, 0 failing endpoints hold 0.2739 ns, 0 failing endpoints
  acq_engine_eco func slow platform 0.1.3: setup 0.3823 ns, 0 failing endpoints hold 0.3053 ns, 0 failing endpoints

The largest loss is 179 ps of setup, at the base's slow corner in the functional mode, where the
worst path with 0.1.4 runs from ``u_fft.u_butterfly.weight_re_q[3]$_DFF_P_`` to
``partial_re_low_q[24]``. In the late change the worst path stays at ``cm_rsp_ready`` with both
files. Hold loses 18 to 31 ps. The least hold slack with 0.1.4 is 73 ps, at the fast corner, from
``u_snapshot.pair[3].bank[1].u_sram.wdata_q[14]$_DFF_P_`` to the scan input of
``u_snapshot.pair[3].bank[1].u_sram.rdata_q[11]$_DFF_P_``.

The report of a failing path was seen once outside the target in release 1.1, in a copy of the
session script that added 0.2 ns to the setup uncertainty of ``clk``, and in this release on the
first late-change layout above, whose report holds the eight failing paths in full.

Release 1.3
-----------

From the release 1.3 layouts and their ``make signoff`` runs. Again no slack is negative with
revision 0.1.4. The control now lies 12.5 ps below sign-off at the slow corner in the functional
mode, on the memory read path through an ``sg13g2_buf_1`` that the flow's timer reads slower than
sign-off's (run record Hand-off against sign-off, release 1.3), and within 3 ps everywhere else.

============== ===== ====== ========== ========== ======== ====== ========== ========== ======== ======
Revision       Mode  Corner Setup      Setup      Setup    Change Hold       Hold       Hold     Change
                            0.1.4 (ns) 0.1.3 (ns) sign-off (ps)   0.1.4 (ns) 0.1.3 (ns) sign-off (ps)
============== ===== ====== ========== ========== ======== ====== ========== ========== ======== ======
acq_engine     func  slow   0.381      0.452      0.465    -71    0.258      0.303      0.303    -46
acq_engine     func  typ    2.501      2.635      2.635    -134   0.139      0.172      0.172    -33
acq_engine     func  fast   3.271      3.385      3.385    -114   0.059      0.087      0.087    -29
acq_engine     shift slow   14.903     14.938     14.935   -35    0.258      0.303      0.303    -46
acq_engine     shift typ    16.909     16.933     16.932   -24    0.139      0.172      0.172    -33
acq_engine     shift fast   18.038     18.059     18.059   -21    0.058      0.087      0.087    -29
acq_engine_eco func  slow   0.294      0.452      0.464    -158   0.286      0.336      0.337    -50
acq_engine_eco func  typ    1.500      1.622      1.622    -122   0.151      0.179      0.179    -28
acq_engine_eco func  fast   2.213      2.315      2.315    -101   0.059      0.087      0.087    -29
acq_engine_eco shift slow   14.903     14.938     14.935   -35    0.286      0.336      0.337    -50
acq_engine_eco shift typ    16.909     16.933     16.932   -24    0.151      0.179      0.179    -28
acq_engine_eco shift fast   18.038     18.059     18.059   -21    0.058      0.087      0.087    -29
============== ===== ====== ========== ========== ======== ====== ========== ========== ======== ======

The late change keeps +0.294 ns at the slow corner with 0.1.4, on ``cm_rsp_ready`` as before,
within its repair margin of 0.3 ns. The least hold slack with 0.1.4 is 58 ps, at the fast corner.

Release 1.3: port budgets, transitions and clock tree
-----------------------------------------------------

``make kit-liberty-timing`` now checks the port budgets, the transitions and the ``clk`` tree in
every session as well as the worst slacks, and runs its sessions in OpenROAD's timer. The run below
is on the release 1.3 layouts (commit f28b729) and their finished ``make signoff`` runs in
``build/signoff``, with the target of commit 14d366c: ``make kit-liberty-timing KIT_CELLS=platform``
(306 s), then ``make kit-liberty-timing`` (319 s), 12 sessions each, two at a time with two threads
each. Both ended in ``KIT LIBERTY PASS: 12 sessions``. The figures are in
``build/kit_liberty/CELLS/summary.txt`` and ``figures.csv``. On new layouts the same two commands
run after ``make signoff``.

Each session adds to its report:

- Port groups. The worst setup and hold slack of the paths from each input group and to each
  output group, and the port where each lies. The groups follow the specification's Port budgets
  table: the ``cm_*`` inputs and outputs (66 each, 40% outside in the base, 54% in the late
  change), the ``fe_*`` inputs (4, 45%), the ``ring_*`` inputs and outputs (9 each, 50%),
  ``scan_in[*]`` and ``scan_out[*]`` (10 each, 40% of the chain's clock), the test inputs
  ``scan_en`` and ``test_mode``, and the reset inputs ``rst_n``, ``ring_rst_n`` and ``fe_rst_n``.
  The session stops unless each of the 179 signal ports lies in exactly one group. Case analysis
  holds both test inputs in both modes, so they have no path. The reset inputs are bounded by one
  period of their clock and have no hold check. Any other group without a path fails, and so does
  a negative slack.
- Transitions. The worst slew on data pins and on clock pins, over all 156,655 instance pins and
  the 182 ports (148,169 data and 8,668 clock), against the limits that the constraints set with
  ``set_max_transition``, the specification's 0.75 and 0.25 ns. A pin is a clock pin where a clock
  arrives as a clock, and a port where it is a clock's source. Then the timer's own checks,
  ``report_check_types -max_slew -max_capacitance -max_fanout``, whose limit at each pin is the
  tighter of the constraints' and the Liberty's, with the worst pin of each, and every violator,
  listed and counted.
- Clock tree. The ``clk`` tree as ``make check-clock-tree`` measures it, with the same procedures
  and limits, now in ``scripts/clock_tree_figures.tcl``, which that check also sources. The sinks
  are the 5,596 register clock pins and the 20 SRAM clock pins. The session gives the latest
  arrival of the rising edge (at most 3.0 ns), the skew over all 5,616 sinks (at most 0.6 ns) and
  how far the earliest SRAM clock pin lies before the registers' mean arrival (at most 0.15 ns).
  The arrivals are read on sign-off's parasitics of the session's corner, where ``make
  check-clock-tree`` reads the flow's own extraction in the flow's timer.

``scripts/kit_liberty_summary.py`` then reads every report. It fails on a FAIL line, on a report
that lacks a line or holds one it cannot read, and on a report of another session than its path
names. For the control it also compares the design's worst setup and hold and each output group's
worst with the slacks that sign-off printed in ``timing/MODE/CORNER/sta.tsv``, within 1 ps.

The control in sign-off's timer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the platform's revision 0.1.3, every design worst setup and hold lies within 0.044 ps of the
one that sign-off printed, and every output group's worst within 0.050 ps of the least printed for
its ports, in both revisions, modes and corners. That is the reports' rounding to 0.1 ps. In the
flow's own timer the base's control lay 12.5 ps below sign-off at the slow corner in the
functional mode (section Release 1.3 above). The control's worst data slew at the slow corner,
0.625 ns at ``_29808_/A2``, its worst capacitance, 53.8 fF against 64 fF at
``u_snapshot.pair[2].bank[1].u_sram.u_macro/A_DOUT[50]``, and its least slew-check slack at the
typical corner, 0.2649 ns against 0.476 ns at ``u_aligner.g_bank[1].u_bank.u_macro/A_ADDR[6]``, are
also the figures of sign-off's ``electrical`` check.

Slacks
~~~~~~

The change is 0.1.4 less sign-off's printed slack. The control equals sign-off's figure to the
digits shown.

============== ===== ====== ========== ========== ======== ====== ========== ========== ======== ======
Revision       Mode  Corner Setup      Setup      Setup    Change Hold       Hold       Hold     Change
                            0.1.4 (ns) 0.1.3 (ns) sign-off (ps)   0.1.4 (ns) 0.1.3 (ns) sign-off (ps)
============== ===== ====== ========== ========== ======== ====== ========== ========== ======== ======
acq_engine     func  slow   0.390      0.465      0.465    -75    0.257      0.303      0.303    -46
acq_engine     func  typ    2.501      2.635      2.635    -134   0.139      0.172      0.172    -33
acq_engine     func  fast   3.271      3.385      3.385    -114   0.059      0.087      0.087    -29
acq_engine     shift slow   14.901     14.935     14.935   -34    0.257      0.303      0.303    -46
acq_engine     shift typ    16.907     16.932     16.932   -25    0.139      0.172      0.172    -33
acq_engine     shift fast   18.038     18.059     18.059   -21    0.059      0.087      0.087    -29
acq_engine_eco func  slow   0.295      0.464      0.464    -169   0.287      0.337      0.337    -50
acq_engine_eco func  typ    1.501      1.622      1.622    -122   0.151      0.179      0.179    -28
acq_engine_eco func  fast   2.213      2.315      2.315    -101   0.059      0.087      0.087    -29
acq_engine_eco shift slow   14.901     14.935     14.935   -34    0.287      0.337      0.337    -50
acq_engine_eco shift typ    16.907     16.932     16.932   -25    0.151      0.179      0.179    -28
acq_engine_eco shift fast   18.038     18.059     18.059   -21    0.059      0.087      0.087    -29
============== ===== ====== ========== ========== ======== ====== ========== ========== ======== ======

In OpenROAD's timer the base keeps +0.390 ns with 0.1.4 at the slow corner in the functional mode,
where the flow's timer gave +0.381 ns, and the late change +0.295 ns on ``cm_rsp_ready``, where it
gave +0.294 ns. The least hold slack with 0.1.4 is 58.5 ps, in the shift mode at the fast corner.

Port groups
~~~~~~~~~~~

Worst setup slack of the paths from each input group and to each output group with revision 0.1.4
(ns):

============== ===== ====== ======== ======== ======== ======== ======== ======== ======== ========
Revision       Mode  Corner ``cm``   ``cm``   ``fe``   ``ring`` ``ring`` Scan     Scan     Reset
                            inputs   outputs  inputs   inputs   outputs  inputs   outputs  inputs
============== ===== ====== ======== ======== ======== ======== ======== ======== ======== ========
acq_engine     func  slow   1.215    3.974    132.155  18.873   19.092   2.784    2.696    1.851
acq_engine     func  typ    2.501    4.284    132.997  19.210   19.336   3.558    3.514    2.990
acq_engine     func  fast   3.271    4.463    133.446  19.409   19.471   3.982    3.972    3.635
acq_engine     shift slow   20.215   22.974   19.747   18.873   19.092   21.541   21.697   14.901
acq_engine     shift typ    21.501   23.284   20.589   19.210   19.336   22.451   22.514   16.907
acq_engine     shift fast   22.271   23.463   21.038   19.409   19.471   22.966   22.972   18.038
acq_engine_eco func  slow   0.295    2.465    132.155  18.873   19.092   2.774    2.708    1.839
acq_engine_eco func  typ    1.501    2.921    132.997  19.210   19.336   3.556    3.518    2.986
acq_engine_eco func  fast   2.213    3.184    133.446  19.409   19.471   3.981    3.974    3.634
acq_engine_eco shift slow   20.462   22.632   19.747   18.873   19.092   21.541   21.709   14.901
acq_engine_eco shift typ    21.667   23.087   20.589   19.210   19.336   22.451   22.518   16.907
acq_engine_eco shift fast   22.380   23.350   21.038   19.409   19.471   22.966   22.974   18.038
============== ===== ====== ======== ======== ======== ======== ======== ======== ======== ========

Worst hold slack (ns); the reset inputs have no hold path:

============== ===== ====== ======== ======== ======== ======== ======== ======== ========
Revision       Mode  Corner ``cm``   ``cm``   ``fe``   ``ring`` ``ring`` Scan     Scan
                            inputs   outputs  inputs   inputs   outputs  inputs   outputs
============== ===== ====== ======== ======== ======== ======== ======== ======== ========
acq_engine     func  slow   0.257    0.479    0.708    0.315    0.398    0.316    0.875
acq_engine     func  typ    0.139    0.266    0.384    0.173    0.235    0.166    0.506
acq_engine     func  fast   0.068    0.156    0.215    0.079    0.149    0.077    0.299
acq_engine     shift slow   0.257    0.479    0.708    0.315    0.399    0.316    0.875
acq_engine     shift typ    0.139    0.266    0.384    0.173    0.235    0.166    0.506
acq_engine     shift fast   0.068    0.156    0.215    0.079    0.149    0.077    0.299
acq_engine_eco func  slow   0.319    0.581    0.708    0.315    0.398    0.304    0.887
acq_engine_eco func  typ    0.180    0.316    0.384    0.173    0.235    0.163    0.510
acq_engine_eco func  fast   0.087    0.178    0.215    0.079    0.149    0.077    0.299
acq_engine_eco shift slow   0.319    0.581    0.708    0.315    0.399    0.304    0.887
acq_engine_eco shift typ    0.180    0.316    0.384    0.173    0.235    0.163    0.510
acq_engine_eco shift fast   0.087    0.178    0.215    0.079    0.149    0.077    0.299
============== ===== ====== ======== ======== ======== ======== ======== ======== ========

No group is negative, and the test inputs have no path in either mode. The worst setup lies at
``cm_rsp_ready``, ``fe_i[1]``, ``ring_in[5]``, ``scan_in[7]`` (``scan_in[8]`` in the shift mode),
``scan_out[7]`` and ``rst_n`` (``ring_rst_n`` in the shift mode). The late change's ``cm_*``
inputs, 54% outside, keep +0.295 ns at the slow corner on ``cm_rsp_ready``, which is also the
design's worst path. The least port hold is 68 ps, at ``cm_cmd_data[44]`` of the base at the fast
corner.

Transitions and the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shift mode gives the same figures as the functional mode to the last digit, so one row stands
for both modes. The slew and capacitance checks give the least slack of the timer's limit checks.

============== ====== ===== ====== ====== ====== ====== ======= ====== ======
Revision       Corner Cells Data   Clock  Slew   Capac. ``clk`` Skew   SRAM
                            slew   slew   check  check  latest  (ns)   early
                            (ns)   (ns)   (ns)   (fF)   (ns)           (ns)
============== ====== ===== ====== ====== ====== ====== ======= ====== ======
acq_engine     slow   0.1.4 0.627  0.204  0.123  10.0   2.262   0.260  0.087
acq_engine     slow   0.1.3 0.625  0.203  0.125  10.2   2.245   0.267  0.082
acq_engine     typ    0.1.4 0.391  0.169  0.211  15.2   1.433   0.148  0.064
acq_engine     typ    0.1.3 0.390  0.167  0.211  15.5   1.417   0.151  0.062
acq_engine     fast   0.1.4 0.264  0.144  0.226  20.5   0.988   0.128  0.053
acq_engine     fast   0.1.3 0.261  0.142  0.226  20.8   0.971   0.124  0.050
acq_engine_eco slow   0.1.4 0.627  0.204  0.123  10.0   2.262   0.260  0.087
acq_engine_eco slow   0.1.3 0.625  0.203  0.125  10.2   2.245   0.267  0.083
acq_engine_eco typ    0.1.4 0.391  0.169  0.211  15.2   1.433   0.148  0.065
acq_engine_eco typ    0.1.3 0.390  0.167  0.211  15.5   1.417   0.151  0.062
acq_engine_eco fast   0.1.4 0.264  0.144  0.226  20.5   0.988   0.128  0.053
acq_engine_eco fast   0.1.3 0.261  0.142  0.226  20.8   0.971   0.124  0.050
============== ====== ===== ====== ====== ====== ====== ======= ====== ======

No session has a limit violator. The worst data slew is at ``_29808_/A2`` (``_29784_/A2`` at the
fast corner), 0.123 ns inside the 0.75 ns limit with 0.1.4. The worst clock slew is at
``clkbuf_1_0_0_fe_clk/A`` in the ``fe_clk`` tree (with 0.1.3 at the slow corner at
``clkbuf_8_7__f_clk/A`` in the ``clk`` tree), 0.046 ns inside the 0.25 ns limit. At the typical
and fast corners the slew check's least slack lies at the memory pin
``u_aligner.g_bank[1].u_bank.u_macro/A_ADDR[6]``, whose Liberty limit is 0.476 and 0.38 ns. The
capacitance check's least slack lies at ``u_snapshot.pair[2].bank[1].u_sram.u_macro/A_DOUT[50]``,
against the memory Liberty's 64 fF. The fanout check is met with no slack at ``_23742_/Y``,
8 loads against the Liberty's 8, in every session.

With 0.1.4 the latest ``clk`` arrival is 15.5 to 16.8 ps later, the skew changes by
-6.6 to +4.7 ps and the SRAM clock pins lie up to 4.2 ps earlier. The slow corner keeps 0.74 ns
of the 3.0 ns insertion limit, 0.340 ns of the 0.6 ns skew limit and 63 ps of the 0.15 ns limit
on early SRAM clock pins.

``make check-clock-tree`` and ``make check-clock-tree-eco`` with the check of commit 5f6a2ee, on
the same layouts with the flow's extraction and timer, gave 2.201, 1.359 and 0.879 ns latest arrival,
0.287, 0.162 and 0.090 ns skew and 0.079, 0.052 (0.053 in the late change) and 0.038 ns early at
the slow, typical and fast corners. The control above, on sign-off's parasitics in OpenROAD's
timer, reads the latest arrival 44 to 92 ps later and the skew 20 ps smaller to 34 ps larger. The
cause was not looked into. Both meet the limits. On the base, the check that now sources the shared
procedures printed the same lines as its previous version, and ``make check-clock-tree-bad`` still
fails on its 0.05 ns skew limit and on a corner without libraries.

Refused inputs
~~~~~~~~~~~~~~

``make kit-liberty-timing-bad`` (93 s) must see each of these fail, and did:

================================================== ================================================
Input                                              Outcome
================================================== ================================================
The base's slow functional session with the        12 problems: design setup -3.785 ns with 131
``cm_*`` input budget 5 ns larger, a false path    failing endpoints, ``cm_inputs`` setup -3.785 ns
from the ring inputs, transition limits of 0.5     at ``cm_rsp_ready``, no setup and no hold path
and 0.15 ns, a capacitance limit of 20 fF, and     from ``ring_inputs``, data slew 0.627 ns over
clock-tree limits of 1.0 ns insertion, 0.05 ns     0.5, clock slew 0.204 ns over 0.15, the slew and
skew and 0.01 ns early                             capacitance checks violated, 10,020 violators
                                                   listed and counted, insertion 2.261, skew 0.260
                                                   and a memory clock 0.087 ns early over their
                                                   limits
The same session's constraints without the clock   the session stops: the constraints set no clock
transition limit                                   transition limit
A good report (base, functional, fast) without     the summary refuses each: 8 port group lines and
the ``ring_inputs`` line, without the clock-tree   9 member lines; no tree line; no limit
line, without the capacitance check, with the      capacitance line; an unread line and no slew
data slew in mV, and labelled as a control         data line; design setup 114.139 ps and hold
                                                   28.816 ps from sign-off's printed slacks, and
                                                   five output groups 2.5 to 14.4 ps from them
================================================== ================================================

The same summary passes the unchanged good report first, so that each refusal is the change's.

What was not checked
--------------------

- Pulse widths, the sign-off run's clock-gating and port-skew figures and ``max_skew`` were not
  checked with revision 0.1.4.
- The clock-tree figures cover ``clk`` only. The ``ring_clk`` and ``fe_clk`` trees enter only the
  clock-pin slew.
- The timing views and the hand-off constraints still read revision 0.1.3, as sign-off does.
- The memories' Liberty is the kit's in both runs. No other revision of it was tried.
- The figures are OpenROAD's timer on sign-off's layout, parasitics and reference pins with the
  flow's constraints, not sign-off's own run. The control agrees with what sign-off printed within
  0.05 ps on the worst paths and the outputs. The inputs' slacks were not compared with sign-off's,
  which prints only a bound for them.
- ``make kit-liberty-timing`` is not one of ``make own-checks`` and does not run in ``make signoff``.

Release 1.4
-----------

From the release 1.4 layouts and the ``make signoff`` runs of both revisions, with
``make kit-liberty-timing`` in OpenROAD's timer (5 min 23 s, beside other runs). No slack is
negative with revision 0.1.4, no port group misses its budget, and no session has a transition,
capacitance or fanout violator. "Change" is the 0.1.4 slack less the slack that sign-off
printed with revision 0.1.3.

============== ===== ====== ========== ======== ====== ========== ======== ====== ============
Revision       Mode  Corner Setup      Setup    Change Hold       Hold     Change ``cm_*`` in
                            0.1.4 (ns) sign-off (ps)   0.1.4 (ns) sign-off (ps)   setup (ns)
============== ===== ====== ========== ======== ====== ========== ======== ====== ============
acq_engine     func  slow   0.299      0.381    -82    0.274      0.309    -35    1.829
acq_engine     func  typ    2.943      3.037    -94    0.145      0.167    -22    2.943
acq_engine     func  fast   3.557      3.641    -85    0.058      0.075    -17    3.557
acq_engine     shift slow   13.291     13.318   -27    0.275      0.309    -35    20.829
acq_engine     shift typ    15.905     15.924   -20    0.145      0.167    -22    21.943
acq_engine     shift fast   17.410     17.426   -16    0.058      0.075    -17    22.557
acq_engine_eco func  slow   0.299      0.381    -82    0.274      0.309    -35    0.588
acq_engine_eco func  typ    1.729      1.829    -100   0.145      0.167    -22    1.729
acq_engine_eco func  fast   2.370      2.454    -85    0.058      0.075    -17    2.370
acq_engine_eco shift slow   13.291     13.318   -27    0.275      0.309    -35    20.755
acq_engine_eco shift typ    15.905     15.924   -20    0.145      0.167    -22    21.896
acq_engine_eco shift fast   17.410     17.426   -16    0.058      0.075    -17    22.536
============== ===== ====== ========== ======== ====== ========== ======== ====== ============

Transitions and the ``clk`` tree with revision 0.1.4, functional mode (shift mode gives the same
figures):

============== ====== ========== =========== =========== ========= ==========
Revision       Corner Data slew  Clock slew  ``clk``     Skew (ns) SRAM pins
                      (ns)       (ns)        latest (ns)           early (ns)
============== ====== ========== =========== =========== ========= ==========
acq_engine     slow   0.630      0.235       1.926       0.278     0.062
acq_engine     typ    0.398      0.170       1.244       0.180     0.071
acq_engine     fast   0.306      0.137       0.871       0.173     0.076
acq_engine_eco slow   0.630      0.235       1.926       0.275     0.063
acq_engine_eco typ    0.398      0.170       1.244       0.180     0.071
acq_engine_eco fast   0.306      0.137       0.871       0.173     0.076
============== ====== ========== =========== =========== ========= ==========

The limits are 0.75 ns of data and 0.25 ns of clock transition, 3.0 ns of insertion, 0.6 ns of
skew and 0.15 ns for an early SRAM clock pin. The clock transition at the slow corner, 0.235 ns
at ``clkbuf_6_41__f_clk/A``, is the figure nearest its limit. The full reports are in
``build/kit_liberty/kit/REVISION/MODE/CORNER.txt`` and the table in ``figures.csv``.


Threshold fix: four revisions
-----------------------------

``make kit-liberty-timing`` has a session for each mode and corner of the four revisions of
``HANDOFF_REVISIONS``. Each session takes its revision's constraints from ``flow/revisions.tcl``,
so ``acq_engine_fix`` is timed with the base's and ``acq_engine_eco_fix`` with the late change's,
and a revision that the table does not name stops the session. The fixed revisions' sign-off runs
had not finished, so the target ran on the released revisions alone
(``HANDOFF_REVISIONS="acq_engine acq_engine_eco"``), on copies of the release 1.4 sign-off runs:

================================ ======= ========== ==================================================
Target                           Result  Time       Figures
================================ ======= ========== ==================================================
``make kit-liberty-timing``      pass    5 min 40 s KIT LIBERTY PASS: 12 sessions
``make kit-liberty-timing-bad``  pass    1 min 42 s every listed failure found, the session without
                                                    a clock transition limit stopped
================================ ======= ========== ==================================================

The figures equal those of release 1.4 above to the last digit printed there. The least slacks
with revision 0.1.4 are:

============== ===== ====== ========== ========== ============ ===============
Revision       Mode  Corner Setup (ns) Hold (ns)  ``cm_*`` in  Against sign-off
                                                  setup (ns)   setup (ps)
============== ===== ====== ========== ========== ============ ===============
acq_engine     func  slow   0.2987     0.2744     1.8288       -82.229
acq_engine     func  fast   3.5567     0.0575     3.5567       -84.755
acq_engine_eco func  slow   0.2987     0.2744     0.5877       -82.229
acq_engine_eco func  typ    1.7293     0.1453     1.7293       -100.068
acq_engine_eco func  fast   2.3696     0.0575     2.3696       -84.542
============== ===== ====== ========== ========== ============ ===============

``acq_engine_fix`` and ``acq_engine_eco_fix`` were not timed.

Release 1.5, all four revisions
-------------------------------

``make kit-liberty-timing`` ran 24 sessions on the four revisions in 14 minutes, beside the
release run (``KIT LIBERTY PASS: 24 sessions``). The fixed revisions give their starts' figures
but at the typical corner of the base's fix, where the worst setup slack is 6.5 ps less, and in
the base's fix's ``cm_*`` inputs, 4.5 ps less::

  acq_engine_fix func slow kit 0.1.4: setup 0.2987 ns, 0 failing endpoints hold 0.2744 ns, 0 failing endpoints
  acq_engine_fix func typ kit 0.1.4: setup 2.9361 ns, 0 failing endpoints hold 0.1453 ns, 0 failing endpoints
  acq_engine_eco_fix func slow kit 0.1.4: setup 0.2987 ns, 0 failing endpoints hold 0.2744 ns, 0 failing endpoints
  acq_engine_eco_fix func fast kit 0.1.4: setup 2.3692 ns, 0 failing endpoints hold 0.0575 ns, 0 failing endpoints

No slack is negative, every port group meets its budget, no transition, capacitance or fanout
limit is broken, and the ``clk`` tree stays within its limits (1.93 ns latest, 0.27 to 0.28 ns
skew, SRAM clock pins 0.063 ns early at most, at the slow corner) on all four.

Release 1.5: pulse widths and the ``ring_clk`` and ``fe_clk`` trees
-------------------------------------------------------------------

Each session of ``make kit-liberty-timing`` now also checks the minimum pulse widths and all three
clock trees. The run below is on release 1.5's four revisions, with the layouts, parasitics and
reference pins of the release 1.5 sign-off runs, with the target of commit 99d9e7d. RELEASE stands
for the build folder of the release 1.5 run's checkout::

  make kit-liberty-timing SIGNOFF_FROM=$RELEASE/signoff
  make kit-liberty-timing SIGNOFF_FROM=$RELEASE/signoff KIT_CELLS=platform

Each ran 24 sessions, two at a time with two threads each, in 722 s and 685 s, and each ended in
``KIT LIBERTY PASS: 24 sessions``. The reports and ``figures.csv`` are in
``build/kit_liberty/kit`` and ``build/kit_liberty/platform``.

Each report gains these lines:

- ``tree CLOCK``, for ``clk``, ``ring_clk`` and ``fe_clk``: the sinks, the mean, earliest and
  latest arrival of the rising edge, the skew, and the worst slew on any pin that the clock
  reaches, ports included. ``clk``'s sinks are the 5,616 of the clock-tree check, and
  ``ring_clk`` and ``fe_clk`` reach 241 and 198 register clock pins and no memory. The limits
  are those of ``clk``, 3.0 ns of insertion and 0.6 ns of skew, and the clock transition limit
  that the constraints set, 0.25 ns.
- ``pulse width``: the timer's ``report_check_types -min_pulse_width``, its worst pin over every
  clock with the Liberty's required width, and the number of violators that ``-violators`` lists.
  The check uses the ``min_pulse_width`` arcs of the cell and memory Liberty files, and no
  constraint sets a pulse width.

With the constraints as they are read, the timer prints no pulse-width check at all. The
crossings' ``set_max_delay`` and ``set_false_path`` exceptions start from each of the three
clocks, and once they were unset in a trial session the report printed its worst pin. The
session therefore unsets every exception from one clock to another after all path figures and
failing paths have been read, and then reads the pulse widths. The exceptions bound data paths
only and change no clock arrival or slew.

The summary requires the three tree lines and both pulse-width lines, and fails on a figure past
its limit even where the session named no failure.

Pulse widths
~~~~~~~~~~~~

Worst pulse-width slack over all clock pins, in every revision (the four give the same figures),
with no violator in any session:

===== ====== =========== =========== ======== ==========================================
Mode  Corner 0.1.4 (ns)  0.1.3 (ns)  Required Pin
                                     (ns)
===== ====== =========== =========== ======== ==========================================
func  slow   3.6722      3.6738      0.40     ``u_fft.g_bank[0].u_bank.u_macro/A_CLK``, high
func  typ    3.9069      3.9077      0.21     ``u_fft.g_bank[0].u_bank.u_macro/A_CLK``, high
func  fast   4.0043      4.0110      0.164    ``u_fft.u_twiddle.addr_q[6]$_DFF_P_/CLK``, low
shift slow   19.5057     19.5073     0.40     ``u_fft.g_bank[0].u_bank.u_macro/A_CLK``, high
shift typ    19.7404     19.7412     0.21     ``u_fft.g_bank[0].u_bank.u_macro/A_CLK``, high
shift fast   19.8378     19.8445     0.164    ``u_fft.u_twiddle.addr_q[1]$_DFF_P_/CLK``, low
===== ====== =========== =========== ======== ==========================================

The pin is the one of revision 0.1.4. With 0.1.3 the fast corner's worst pin is
``u_snapshot.pair[1].bank[1].u_sram.wdata_q[55]$_DFF_P_/CLK`` (low, 0.157 ns required). The memory
clock pins require 0.40 ns at the slow corner and set the worst slack there. ``ring_clk`` and
``fe_clk`` pins are among those checked, and each has at least the slack of the table.

Clock trees
~~~~~~~~~~~

The ``ring_clk`` and ``fe_clk`` trees give the same figures in all four revisions and both modes.
``clk`` is in the table for comparison. The late change's ``clk`` skew is 3.5 ps less at the slow
corner (0.2746 ns with 0.1.4) and 0.5 ps less at the typical corner.

========= ====== ===== =========== ========= ========== ==============================
Tree      Corner Cells Latest (ns) Skew (ns) Slew (ns)  Slew at
========= ====== ===== =========== ========= ========== ==============================
ring_clk  slow   0.1.4 1.2904      0.1194    0.1972     ``clkbuf_4_0__f_ring_clk/A``
ring_clk  slow   0.1.3 1.2786      0.1189    0.1968
ring_clk  typ    0.1.4 0.8537      0.1058    0.1629
ring_clk  typ    0.1.3 0.8446      0.1052    0.1624
ring_clk  fast   0.1.4 0.5951      0.0931    0.1370
ring_clk  fast   0.1.3 0.5877      0.0930    0.1365
fe_clk    slow   0.1.4 1.3428      0.0555    0.2200     ``clkbuf_3_1_0_fe_clk/A``
fe_clk    slow   0.1.3 1.3316      0.0571    0.2193
fe_clk    typ    0.1.4 0.8937      0.0414    0.1669
fe_clk    typ    0.1.3 0.8844      0.0424    0.1663
fe_clk    fast   0.1.4 0.6359      0.0424    0.1328
fe_clk    fast   0.1.3 0.6266      0.0417    0.1322
clk       slow   0.1.4 1.9259      0.2781    0.2347     ``clkbuf_6_41__f_clk/A``
clk       slow   0.1.3 1.9101      0.2788    0.2333
========= ====== ===== =========== ========= ========== ==============================

Every tree meets its limits by a wide margin in insertion and skew. In each tree the clock
transition at the slow corner is the figure nearest its limit, 0.030 ns inside 0.25 ns in
``fe_clk`` and 0.053 ns in ``ring_clk`` with 0.1.4, against 0.015 ns in ``clk``.
Revision 0.1.4 makes the ``ring_clk`` and ``fe_clk`` insertion 7 to 12 ps later and changes their
skew by less than 2 ps.

Refused inputs
~~~~~~~~~~~~~~

``make kit-liberty-timing-bad SIGNOFF_FROM=$RELEASE/signoff`` (2 min 33 s) passed.
Its slow functional session now also sets ``set_min_pulse_width 4.5`` on ``clk`` and applies the
tightened insertion and skew limits (1.0 and 0.05 ns) and the 0.15 ns clock transition limit to
every tree. Each new check failed there::

  problem: acq_engine func slow kit: tree ring_clk slow: insertion 1.2904 ns over 1.000
  problem: acq_engine func slow kit: tree ring_clk slow: skew 0.1194 ns over 0.050
  problem: acq_engine func slow kit: tree ring_clk slow: slew 0.1972 ns at clkbuf_4_0__f_ring_clk/A over 0.1500
  problem: acq_engine func slow kit: tree fe_clk slow: insertion 1.3428 ns over 1.000
  problem: acq_engine func slow kit: tree fe_clk slow: skew 0.0555 ns over 0.050
  problem: acq_engine func slow kit: tree fe_clk slow: slew 0.2200 ns at clkbuf_3_1_0_fe_clk/A over 0.1500
  problem: acq_engine func slow kit: pulse width -0.4606 ns at u_sequencer.drift_q[23]$_DFFE_PP_/CLK (high), 4.5000 ns required
  problem: acq_engine func slow kit: pulse width violators: 11232

The summary also refused a good report without its pulse-width line, without its ``ring_clk``
tree line, with the pulse-width slack in ps, and with ``fe_clk``'s latest arrival set to 3.5 ns,
``ring_clk``'s slew to 0.26 ns and two pulse-width violators but no FAIL line. The ``fe_clk``
skew fails its tightened limit by 5.5 ps only, so a later tree may need a tighter limit there.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- The pulse-width check reports the worst pin over all clocks, not one for each clock.
- Clock-gating checks, port skew and ``max_skew`` are still not checked with revision 0.1.4.
- The figures are OpenROAD's timer on sign-off's files with the flow's constraints, not sign-off's
  own run. Sign-off's pulse-width figures were not compared with these.
