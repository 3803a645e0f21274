Hand-off against sign-off
=========================

Up to release 1.1 the hand-off carried the flow's own extraction at the typical corner, scaled by
1.12 and 0.88 in capacitance for the slow and fast corners, and reference pins that the flow's
timer chose. Its port slacks were compared with the flow's constraints on the same parasitics,
never with sign-off's. The work below was done on the release 1.1 layouts and sign-off runs, and
then run again on the release 1.2 layouts after ``make signoff``.

Parasitics from the sign-off run
--------------------------------

``make handoff`` now takes the parasitics of the sign-off run of each revision, from the folder
that ``SIGNOFF_FROM`` names (``build/signoff`` unless set). The target therefore needs a finished
sign-off run on the same layouts. The views step copies ``parasitics/slow_1p08V_125C.spef``,
``typ_1p20V_25C.spef`` and ``fast_1p32V_m40C.spef`` of the run to ``acq_engine_slow.spef``,
``acq_engine_typ.spef`` and ``acq_engine_fast.spef``. The reference pins and timing views of each
corner are computed on those files. Sign-off extracts once, and its three files differ only in
their capacitance unit of 1.12, 1 and 0.88 pF. ``flow/scale_spef.py`` stays, since the flow's own
stages still read their corners through it.

Before it copies anything, the views step writes every signal net of the routed database with its
instance pins and ports, and ``scripts/signoff_parasitics.py`` checks them against the run. The run
must have written its report, and the report must record the same SHA-256 for the revision's
``final.def`` as the file there now. Each net of each SPEF file must be a net of the database with
the same connections, and each routed net of the database must have parasitics. The check is
needed because the timer reads a SPEF file with unknown names without a word. Two renamed entries
of the name map drew no message, and the net of the renamed port was not even reported as
unannotated.

The check read the release 1.1 run's sign-off folders, ``build/signoff/acq_engine`` and
``build/signoff/acq_engine_eco`` of its clean checkout. The names match for both revisions at all
three corners, with 47,863 nets and 147,367 connections in each file::

  sign-off run .../signoff/acq_engine: verdict PASS, parasitics pass
  .../signoff/acq_engine/parasitics/slow_1p08V_125C.spef: 47863 nets, 147367 connections, 0 problems
  SIGNOFF PARASITICS PASS

They match because sign-off builds its database from the flow's ``final.def``, which its own
export writes back byte for byte, and extracts from that. The one renaming in sign-off's export,
of escaped slashes in names under a kept module, finds nothing, since no instance or net name of
either layout holds a slash. The 128 nets of the database without parasitics are the unused
``B_DOUT`` outputs of the four two-port memories, which have one pin and no wire. Sign-off counts
the same 47,863 loaded nets.

While this record was written, the base layout was rebuilt. The views step of the rebuilt base
against the release 1.1 run (the clean checkout's ``build/signoff/acq_engine``) stopped before it
touched the hand-off folder, with this as its first problem and 90,583 name problems in all::

  problem: .../signoff/acq_engine/report.json: the run read another build/flow/final.def than the one there now

Sign-off's figures per port
---------------------------

Sign-off's report holds one worst path for each check, mode and corner. Its timing folder
``timing/MODE/CORNER`` holds ``sta.tsv`` with one line for each endpoint, the slack of the
endpoint's worst path and that path's startpoint. An output port's setup and hold slack is there
exactly. An input's is not, since an endpoint's worst path may start elsewhere. The least slack of
the endpoints whose worst path starts at the input only bounds the input's worst slack from above.

The check therefore times each sign-off run again in the flow's timer, from what the run wrote:
its exported ``layout/final.def``, its parasitics of the corner, and ``effective.sdc``, the
constraints as its timing session held them. The timer does not read sign-off's database, whose
schema is older (ORD-0054). ``effective.sdc`` is written with capacitance in fF, so the session sets
those units before it reads the file. The Liberty files are the flow's, which are the files that
sign-off's run script names, the 512x64 memory's copy included byte for byte.

``make handoff-signoff`` runs the hand-off sessions of ``make handoff-constraints`` and these
sessions for each revision, mode and corner, two at a time, and writes
``build/handoff_signoff/good/port_slacks.csv``. It fails when

- the timed-again design worst setup or hold differs from the worst that sign-off printed by more
  than 2 ps, an input's figure lies more than 2 ps above its printed bound, an output with a path
  has no printed figure, or the reference pins differ from the ones sign-off printed,
- a hand-off SPEF file is not a copy of the run's,
- any port figure of the hand-off differs from sign-off's timed again by more than 1 ps, or the
  reference pins differ, with the checks of ``make handoff-constraints`` on the logs and ports.

The outputs' figures as printed are set beside the others without a limit, for the reason below.

Results on the release 1.1 hand-off
-----------------------------------

``make handoff-signoff`` failed on the release 1.1 hand-off, which still named the flow timer's
reference pins, with 20 problems. Twelve were reference pins that differ from sign-off's. Eight
were the setup and hold of ``scan_out[8]`` at the fast corner in both revisions and modes::

  problem: acq_engine func fast: scan_out[8] output setup: hand-off 23.142133 ns, sign-off 23.130354 ns, 11.779 ps apart
  HANDOFF SIGNOFF FAIL: 20 problems

The pins are near ties. In sign-off's own clock arrivals at its 5,596 ``clk`` registers, the flow
timer's pins lay within 0.19 ps of the mean, as sign-off's did, and the two timers' arrivals differ
by that much, so the choice falls elsewhere. On most ports the other pin moved the slack by at most
0.23 ps. At ``scan_out[8]`` at the fast corner the ``ring_clk`` pin ``u_ring.u_node.data_q[47]`` in
place of ``u_ring.u_node.dropped_q[3]`` shares a different part of the tree with the launching
register, and the reconvergence credit moved the slack by 11.8 ps. With sign-off's pins written into
a copy of the hand-off constraints the comparison passed, with 0.032 ps at most.

The hand-off therefore takes sign-off's pins. ``flow/signoff_pins.tcl`` reads them from the run's
``timing/MODE/CORNER/effective.sdc``, where every input and output delay of a clock must name the
same pin, and the constraint step of ``flow/handoff.tcl`` writes that pin into the file of its mode
and corner. ``make handoff-constraints`` times the flow's constraints with the same pins, so the
two still agree to 0.000 ps.

Results on release 1.2
----------------------

From ``make signoff`` on the release 1.2 layouts, whose own checks ran ``make handoff`` and ``make
handoff-signoff`` (``build/handoff_signoff/good/summary.txt``). The names of both revisions'
parasitics match their databases at all three corners, 47,487 nets with 146,611 connections in
the base and 47,528 with 146,693 in the late change::

  largest difference, hand-off against sign-off's files timed again: 0.032 ps, acq_engine func slow fe_i[1] input setup
  largest difference, hand-off against the output slacks that sign-off printed: -120.399 ps, acq_engine_eco shift slow scan_out[1] output setup
  HANDOFF SIGNOFF PASS

============== ===== ====== ======= ============= ===================== ======================== =======================
Revision       Mode  Corner Port    Timed again,  Printed, outputs      Worst port setup (ns)    Worst port hold (ns)
                            figures largest (ps)  setup (ps)
============== ===== ====== ======= ============= ===================== ======================== =======================
acq_engine     func  slow   351     0.032         -120.283 to -28.234   1.346 (cm_rsp_ready)     0.349 (cm_rsp_data[14])
acq_engine     func  typ    351     0.031         -76.584 to -23.503    2.618 (cm_rsp_ready)     0.196 (cm_rsp_data[14])
acq_engine     func  fast   351     0.031         -51.535 to -0.523     3.382 (cm_rsp_ready)     0.108 (cm_rsp_data[14])
acq_engine     shift slow   351     0.000         -120.369 to -28.195   14.062 (ring_rst_n)      0.349 (cm_rsp_data[14])
acq_engine     shift typ    351     0.000         -76.680 to -23.512    16.367 (ring_rst_n)      0.196 (cm_rsp_data[14])
acq_engine     shift fast   351     0.000         -51.535 to -0.521     17.696 (ring_rst_n)      0.108 (cm_rsp_data[14])
acq_engine_eco func  slow   351     0.032         -120.311 to -28.232   0.382 (cm_rsp_ready)     0.395 (ring_in[4])
acq_engine_eco func  typ    351     0.031         -76.666 to -23.505    1.582 (cm_rsp_ready)     0.216 (ring_in[4])
acq_engine_eco func  fast   351     0.016         -51.533 to -0.519     2.296 (cm_rsp_ready)     0.119 (ring_in[4])
acq_engine_eco shift slow   351     0.000         -120.399 to -28.193   14.062 (ring_rst_n)      0.395 (ring_in[4])
acq_engine_eco shift typ    351     0.000         -76.763 to -23.516    16.367 (ring_rst_n)      0.216 (ring_in[4])
acq_engine_eco shift fast   351     0.000         -51.535 to -0.517     17.696 (ring_rst_n)      0.119 (ring_in[4])
============== ===== ====== ======= ============= ===================== ======================== =======================

"Timed again" is the hand-off against sign-off's files in the flow's timer, and "printed" the
hand-off less the output slacks in ``sta.tsv``. The output hold figures lie in the same ranges as
setup (-118.6 to -0.05 ps). Every input lies at most 1.77 ps above its printed bound, and the
design's worst setup and hold timed again lie within 1.75 ps of the printed ones. The reference
pins are sign-off's in every mode and corner. The full table of 4,320 port and design figures, 4,236 of them with a path, is
``build/handoff_signoff/good/port_slacks.csv``.

The outputs in the two timers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the outputs the flow's timer gives up to 120 ps less slack than sign-off printed, in setup and
hold alike, and most at the slow corner. The timers count an output delay's required time
differently from its reference pin. In release 1.1, sign-off's report of ``scan_out[9]`` at the
slow corner timed the clock path to ``u_capture.shift_q[10]$_DFF_P_/CLK`` with the late delays of
the launch path and no reconvergence credit, while the flow's timer took the early, derated
arrival at that pin and credited reconvergence::

  sign-off:    245.8416 ^ u_capture.shift_q[10]$_DFF_P_/CLK   0.0000 clock reconvergence pessimism   144.4981 slack (MET)
  flow timer:  245.7025 ^ u_capture.shift_q[10]$_DFF_P_/CLK   0.0711 clock reconvergence pessimism   144.4298 slack (MET)

The hand-off's output figures are therefore more pessimistic than the figures that sign-off signed
off. A chip timer that treats the reference pin as a capture clock will see the hand-off's figures.

Refused inputs
--------------

``make handoff-signoff-bad`` must see these fail, and does on the release 1.2 hand-off.

====================================================== =============================================
Input                                                  Outcome
====================================================== =============================================
Base ``func`` slow constraints with the ``cm_*`` input 198 problems: the 66 ``cm_*`` inputs' setup
budget 5 ps larger and the output budget 300 ps        5.000 ps apart, the 66 outputs' setup 300 ps
smaller                                                apart and above the slacks sign-off printed
Sign-off's SPEF with the port net ``cm_rsp_ready``     11 problems: the renamed net and instance, the
and instance ``u_main_reset.logic_q$_DFF_P_`` renamed  nets left without parasitics, and nets with
                                                       a connection the database does not have
The base sign-off run held to the late-change layout   the run did not read ``build/eco/final.def``
====================================================== =============================================

The names check first passes on the names of the last hand-off's database, so that the refusal is
the renaming's.

============================================ ============================== ===================================
Figure                                       Release 1.1                    Release 1.2
============================================ ============================== ===================================
Hand-off parasitics                          flow's extraction, scaled      sign-off run's three files
Names against the routed database            not checked                    checked, 0 problems
Reference pins                               flow timer's choice            sign-off's, in every mode and corner
Port slacks against sign-off timed again     not compared                   0.032 ps at most
Outputs against sign-off's printed slacks    not compared                   0 to -120.4 ps
============================================ ============================== ===================================

What was not checked
--------------------

- The hand-off's input figures are compared with sign-off's files timed again in the flow's timer.
  Sign-off's own timer gives only a bound for them, which every input meets within 1.77 ps.
- The hold side of the output difference was not read in a path report, only its figures.
- No timer other than the flow's own has read the hand-off files.

Release 1.3: the sessions in sign-off's timer
---------------------------------------------

On the layouts of release 1.3 the check failed with its sessions in the flow's own timer::

  problem: acq_engine func slow: design setup: 0.452210 ns timed again, 0.464740 ns printed
  problem: acq_engine shift slow: ring_rst_n input setup: 14.938195 ns timed again, above the 14.935377 ns printed for a path from it
  HANDOFF SIGNOFF FAIL: 8 problems

The worst path reads the twiddle memory, whose output drives an ``sg13g2_buf_1`` with 47.5 fF of
wire and pins. Sign-off gives that buffer 0.3238 ns and the flow's timer 0.3360 ns, and the two
also differ on the memory output's transition (0.0972 against 0.1265 ns), since the memories'
Liberty measures transitions between 30% and 70% with a derate of 0.5 and the cells' between 20%
and 80%. In the release 1.2 layout the same buffer was an ``sg13g2_buf_8`` and the difference
1.75 ps. OpenROAD's timer, which sign-off runs, read sign-off's files at 0.4647 ns, as printed,
so the check's sessions now run in it. With that, every port of both revisions in both modes and
at every corner equals sign-off's printed slack to 0.000 ps, the outputs too, and the hand-off
files and sign-off's agree to 0.000 ps::

  largest difference, hand-off against sign-off's files timed again: 0.000 ps, acq_engine func slow design hold
  HANDOFF SIGNOFF PASS

The outputs' gap of up to 120 ps in release 1.2, and 148 ps on these layouts, was therefore the
flow's timer's. The hand-off files have now been read by a second timer, OpenROAD's. ``make
handoff-signoff-bad`` still fails on its budgets 5 ps and 300 ps off and on the renamed net,
instance and layout.

Threshold fix: four revisions
-----------------------------

``make handoff-constraints``, ``make handoff-signoff`` and their sessions loop over the four
revisions of ``HANDOFF_REVISIONS``. The flow sessions take each revision's layout folder and
constraints from ``flow/revisions.tcl``, which gives ``acq_engine_fix`` the base's constraints and
``acq_engine_eco_fix`` the late change's 54% channel-manager budgets. Because the hand-off
constraints and the flow sessions both follow that table, ``make handoff-constraints`` cannot find
a wrong entry in it. ``make handoff-signoff`` can, since sign-off's ``effective.sdc`` comes from
the revision's own sign-off configuration.

The fixed revisions' sign-off runs had not finished, so the checks ran on the released revisions
alone, on the hand-off of the ``make handoff`` run in the timing views record and copies of the
release 1.4 sign-off runs:

================================ ====== ========== =================================================
Target                           Result Time       Figures
================================ ====== ========== =================================================
``make handoff-constraints``     pass   24 s       HANDOFF SDC SCAN PASS; 351 port figures in each
                                                   of the 12 comparisons, 0.000 ps apart
``make handoff-constraints-bad`` pass   9 s        scan 6 and 3 problems, budget 66, warning 1, and
                                                   the unmatched port name stops its session
``make handoff-signoff``         pass   7 min 17 s 0.000 ps against sign-off's files timed again and
                                                   against the slacks it printed, with its pins
``make handoff-signoff-bad``     pass   61 s       198 problems on the budgets 5 ps and 300 ps off,
                                                   9 on the renamed names, and the layout not read
                                        62 s       the same, and another revision's run (after the
                                                   change below)
================================ ====== ========== =================================================

The worst port slacks are 1.955 ns setup at ``cm_rsp_ready``
in the base's functional mode at the slow corner and 0.715 ns in the late change, and 0.075 ns
hold at ``ring_in[4]`` at the fast corner in both.

A run that only read the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The parasitics check of the views step held a layout to a sign-off run when the run's report
recorded that file with its SHA-256. A run also records the layout that its frozen check starts
from. The late change's run lists ``build/flow/final.def`` beside ``build/eco/final.def``, and each
fixed revision's run will list its unfixed revision's layout. The base's names and layout passed
against the late change's run, whose nets connect alike::

  $ python3 scripts/signoff_parasitics.py --run build/signoff/acq_engine_eco --layout build/flow/final.def \
      --names build/flow/logs/handoff_acq_engine_names.tsv --corners slow
  build/signoff/acq_engine_eco/parasitics/slow_1p08V_125C.spef: 48522 nets, 154077 connections, 0 problems
  SIGNOFF PARASITICS PASS

A first change required the run's exported ``layout/final.def`` to equal the layout, as it does
for the released revisions. The fixed revisions' runs, part done, had already exported theirs, and
neither equals its ``final.def``. Each differs in 221 lines of wiring, such as
``NEW Metal3 ( 2328480 1512000 )`` in the export against ``1510740`` in ``build/fix/final.def``.
Whether the export holds the same shapes in another order of segments was not examined, nor which
of the two the run extracted. The views step would have refused both revisions.
The check now takes the revision's name instead, from ``--revision``, which the views step
passes, and requires the report's ``name`` to be that revision. The same command with
``--revision acq_engine`` ends::

  problem: build/signoff/acq_engine_eco/report.json: the run signed off acq_engine_eco, not acq_engine
  SIGNOFF PARASITICS FAIL: 1 problems

``make handoff-signoff-bad`` holds this case as well. The base run against the late change's
layout still fails for the reason it did, the run did not read ``build/eco/final.def``. A wrong
layout folder in ``flow/revisions.tcl`` is still not found by this check when the revision's run
read that folder's layout as its frozen start and the nets connect alike, as ``build/flow`` would
be for ``acq_engine_eco``.

Release 1.5, all four revisions
-------------------------------

After ``make signoff`` recorded the fixed revisions, ``make handoff`` wrote all four revisions'
views in 10.5 minutes (``build/handoff4.log`` in the working tree), and ``make handoff-signoff``
ran on all four in 19 minutes. Every output, input bound and design figure of the fixed revisions,
in both modes at every corner, equals sign-off's to 0.000 ps, as for the released ones, with
sign-off's reference pins::

  largest difference, hand-off against sign-off's files timed again: 0.000 ps, acq_engine func slow design hold
  HANDOFF SIGNOFF PASS

``make handoff-constraints`` passed on all four in 36 s (``HANDOFF CONSTRAINTS PASS``, 351 port
figures a session, 0.000 ps). The reference pins of ``clk`` differ between a fixed revision and
its start at some corners (``u_resampler.window_q[31]`` against
``u_snapshot.pair[3].bank[0].u_sram.rdata_q[51]`` in the base at the slow corner), as sign-off chose
them in each revision's own run.
