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

What was not checked
--------------------

- Only the worst slacks and failing paths were compared. Port budgets, slew, capacitance and fanout
  limits, pulse widths and clock skew with revision 0.1.4 were not.
- The timing views and the hand-off constraints still read revision 0.1.3, as sign-off does.
- The memories' Liberty is the kit's in both runs. No other revision of it was tried.
- The figures are the flow's timer on sign-off's layout and parasitics, not sign-off's own run,
  and that timer reads the release 1.3 base's worst path 12.5 ps below sign-off.
