Hand-off constraints
====================

The flow's constraints count each port budget from a register clock pin near the mean clock
arrival. The sign-off command's helper finds that pin while the constraints are read, and the
constraints source the helper from its install path, so a copy of them cannot be read on another
machine. Sign-off times each mode and corner in a session of its own, and its effective
constraints name a different ``clk`` pin at each corner. A signed-off budget therefore counts
from the pin nearest the mean arrival at that one corner. The first hand-off wrote one file for
each mode, with pins resolved in a session that held all three corners and read the kit's
standard-cell Liberty (revision 0.1.4) instead of the flow platform's (0.1.3). Neither matched a
signed-off session.

Constraints for each mode and corner
------------------------------------

``make handoff`` now writes ``acq_engine.MODE_CORNER.sdc`` for both modes at the slow, typical
and fast corners of each revision. Each file comes from a session with one corner loaded: the
revision's routed database, that corner's Liberty and that corner's hand-off parasitics, read in
that order before the flow's constraints. The session writes the constraints out with the
helper's choice as an explicit reference pin, and ``set_propagated_clock [all_clocks]`` in place
of the helper. The timing view of a corner, ``view_CORNER.sdc``, is the functional file of that
corner without its driving cell. The mode-only files of the first hand-off are deleted when the
layout views are written.

Both modes chose the same pins at every corner, and the two revisions differ only in the ``clk``
pin at the slow and typical corners. Lines from ``build/flow/logs``::

  reference pin of clk in func mode at the slow corner: u_resampler.exact.out_i_q[1]$_DFF_P_/CLK
  reference pin of clk in shift mode at the slow corner: u_resampler.exact.out_i_q[1]$_DFF_P_/CLK

============== ======= ============================================ ======================================= ========================================
Revision       Corner  ``clk``                                      ``ring_clk``                            ``fe_clk``
============== ======= ============================================ ======================================= ========================================
acq_engine     slow    u_resampler.exact.out_i_q[1]$_DFF_P_         u_ring.u_node.target_q[1]$_DFFE_PP_     u_capture.u_crossing.hold_q[1]$_DFFE_PP_
acq_engine     typ     u_fft.u_butterfly.weight_im_q[14]$_DFF_P_    u_ring.u_crossing.hold_q[74]$_DFFE_PP_  u_capture.shift_q[10]$_DFF_P_
acq_engine     fast    u_fft.u_butterfly.product_re_q[23]$_DFF_P_   u_ring.u_node.data_q[32]$_DFFE_PP_      u_capture.shift_q[10]$_DFF_P_
acq_engine_eco slow    u_resampler.exact.out_q_q[5]$_DFF_P_         u_ring.u_node.target_q[1]$_DFFE_PP_     u_capture.u_crossing.hold_q[1]$_DFFE_PP_
acq_engine_eco typ     u_ring.u_main.mem_wr_data_q[7]$_DFFE_PP_     u_ring.u_crossing.hold_q[74]$_DFFE_PP_  u_capture.shift_q[10]$_DFF_P_
acq_engine_eco fast    u_fft.u_butterfly.product_re_q[20]$_DFF_P_   u_ring.u_node.data_q[32]$_DFFE_PP_      u_capture.shift_q[10]$_DFF_P_
============== ======= ============================================ ======================================= ========================================

Every pin is the register's ``CLK`` pin.

Libraries
---------

Every session of the hand-off and of its check reads the flow platform's standard-cell Liberty of
its corner, as the flow's corner set-up does, and the kit's memory Liberty. Sign-off's timing log
does not name the files it reads, but the run script beside it in the release 1.0 run's
``build/signoff/acq_engine/timing/func/slow_1p08V_125C`` does. It reads the
same standard-cell files and the same files for the two 512x32 memories. The 512x64 memory's
Liberty comes from a copy in sign-off's own run folder, which is byte for byte the kit's file
that the flow reads. The flow platform's copy of that view differs from both in one load limit.
What differs from sign-off is the parasitics and the timer, below.

Comparison
----------

``make handoff-constraints`` first scans both revisions' constraint files. They must name no
other file and no path of this machine, and carry one reference pin for each clock. The corners
of one mode may differ only in their reference pins and comments. Each view's file must be that
corner's functional file without its driving cell, and no other constraint file may lie in the
folder. The check then runs two timer sessions for each revision, mode and corner, two at a time:

- hand-off only: the kit's technology, cell and memory LEF, the Liberty above, the hand-off
  netlist, that mode and corner's constraints and that corner's parasitics. A name that matches
  nothing stops the session. A warning in its log, a file read from outside the hand-off folder
  and the libraries, or an expected file left unread fails the check.
- the flow: the routed database with the flow's own constraints, which source the helper, with
  the same Liberty and parasitics of that one corner.

For every port it compares the worst setup and the worst hold slack of the paths from each input
and to each output, and the worst slack of the whole design. Recovery and removal checks count
as setup and hold. The figures must agree within 1 ps. A missing port, a figure on one side only,
an unparsed line, a port list that differs from the netlist's, or different reference pins also
fail. The hand-off sessions now link a normal design from the kit's LEF, and their logs hold no
warning, so no message of the timer is silenced.

The table is from the run whose figures are in ``build/handoff_check/good``
(``port_slacks.csv``). Every figure agreed to the last digit written (1 fs), in the ports and in
the design.

============== ===== ======= ===== ======= =========== ===================== =======================
Revision       Mode  Corner  Ports Timed   Largest     Worst port setup (ns) Worst port hold (ns)
                                   figures diff. (ps)
============== ===== ======= ===== ======= =========== ===================== =======================
acq_engine     func  slow    179   351     0.000       1.925 (rst_n)         0.299 (cm_cmd_data[28])
acq_engine     func  typ     179   351     0.000       3.080 (rst_n)         0.187 (cm_cmd_data[28])
acq_engine     func  fast    179   351     0.000       3.721 (rst_n)         0.110 (fe_i[0])
acq_engine     shift slow    179   351     0.000       15.093 (ring_rst_n)   0.299 (cm_cmd_data[28])
acq_engine     shift typ     179   351     0.000       17.023 (ring_rst_n)   0.187 (cm_cmd_data[28])
acq_engine     shift fast    179   351     0.000       18.130 (ring_rst_n)   0.110 (fe_i[0])
acq_engine_eco func  slow    179   351     0.000       0.986 (cm_rsp_ready)  0.359 (ring_in_frame)
acq_engine_eco func  typ     179   351     0.000       1.995 (cm_rsp_ready)  0.209 (ring_in_frame)
acq_engine_eco func  fast    179   351     0.000       2.548 (cm_rsp_ready)  0.110 (fe_i[0])
acq_engine_eco shift slow    179   351     0.000       15.093 (ring_rst_n)   0.359 (ring_in_frame)
acq_engine_eco shift typ     179   351     0.000       17.023 (ring_rst_n)   0.209 (ring_in_frame)
acq_engine_eco shift fast    179   351     0.000       18.130 (ring_rst_n)   0.110 (fe_i[0])
============== ===== ======= ===== ======= =========== ===================== =======================

Each row covers the 179 signal ports, and the three clock ports are only checked to be the same
in both sessions. Seven of the 358 port figures have no path on either side: ``scan_en`` and
``test_mode``, which are under case analysis in both modes, and the hold of the three reset
ports, which the constraints set false.

``make handoff-constraints-bad`` must see the check fail on five inputs:

================================================== ===========================================
Input                                              Outcome
================================================== ===========================================
The flow's own functional constraints              scan fails on the ``source`` line and the
                                                   three ``at_mean_arrival`` lines
A stray mode-only file, and a typical-corner file  scan fails with 3 problems, one for each
whose ``cm_*`` budget is 5 ps larger               fault and one for the view that no longer
                                                   matches
The ``cm_*`` input budget 5 ps larger              66 problems, each ``cm_*`` input's setup
                                                   5.000 ps apart
A ``get_ports`` name that matches nothing          the hand-off session stops on it
A constraint that draws a warning                  1 problem, the warning line
================================================== ===========================================

The test of a file left unread or read from elsewhere is not in the target. It was tried once by
hand on a copy of one session's log, with the cell LEF's input line removed and a line naming a
file under ``/tmp`` added, and the comparison failed with those 2 problems.

============================================== =================================== ===============================
Figure                                         Before                              After
============================================== =================================== ===============================
Constraint files of each revision              one for each mode                   one for each mode and corner
Session that resolved the pins                 three corners at once               one corner, as sign-off
Standard-cell Liberty                          kit's 0.1.4 in the check and the    flow platform's 0.1.3 in every
                                               pins, platform's in the views       session
Flow sessions of the check                     4, three corners each               12, one corner each
Worst port setup, base func slow (ns)          1.877 (rst_n)                       1.925 (rst_n)
Largest difference, hand-off against flow      0.000 ps                            0.000 ps
============================================== =================================== ===============================

``make handoff`` took 80 s, ``make handoff-constraints`` 26 s and ``make handoff-constraints-bad``
11 s, beside two other timer sessions and the DRC runs.

Against sign-off's pins
-----------------------

The pins match sign-off's only for ``fe_clk`` at the typical corner. Sign-off extracts its own
parasitics and times them with OpenROAD's timer, while the hand-off's parasitics come from the
flow's extraction. In the base's slow corner the hand-off parasitics hold 478.5 pF in all,
sign-off's in ``build/signoff/base_try3`` 463.6 pF. The clock arrivals differ accordingly, and
the nearest pin moves between near ties.

The table gives, at each corner, the mid arrival (early and late rise) of sign-off's pin less that
of the hand-off's pin, both measured by the flow's timer on the hand-off parasitics. Sign-off's
pins are those of the effective constraints in ``base_try3`` and ``eco_try3``. The figures come
from a separate probe session, run once, and are not part of a make target.

============== ======= =================== ======================== ====================
Revision       Corner  ``clk`` (ps)        ``ring_clk`` (ps)        ``fe_clk`` (ps)
============== ======= =================== ======================== ====================
acq_engine     slow    -2.5                -8.6                     +16.1
acq_engine     typ     -2.0                -1.3                     0 (same pin)
acq_engine     fast    +10.8               +2.9                     +3.3
acq_engine_eco slow    -1.2                -8.6                     +16.1
acq_engine_eco typ     -2.9                -1.3                     0 (same pin)
acq_engine_eco fast    -7.1                +2.9                     +3.3
============== ======= =================== ======================== ====================

What was not checked
--------------------

- In release 1.1 the hand-off's port slacks were not compared with sign-off's, and its pins were
  the flow timer's. Since release 1.2 the files name sign-off's pins, and ``make
  handoff-signoff`` compares every port with sign-off's run (run record Hand-off against
  sign-off).
- No timer other than the flow's own has read the hand-off files. They keep the flow's Tcl
  variables, ``expr`` and ``{*}``, so a reader of flat SDC alone will not take them.
- The reference pins are written as the netlist names them, with brackets and ``$`` unescaped
  inside braces. Whether another timer matches them literally was not tried.
- The late-change revision's functional files set the ``cm_*`` delays twice on ports with a
  reference pin. The flow's timer takes the second; other timers were not tried.
- Internal paths are compared only through the design's worst setup and hold slack.
- Writing the timing views still draws the timer's warning, at every corner, that path
  exceptions with ``-through`` or ``-to`` are left out of the model. The views are compared with
  flat timing in the run record Timing views against flat timing.
- The check takes ``build/handoff`` as it is, and the files that the first hand-offs left
  directly in ``build/handoff``, outside the revision folders, are still there.
