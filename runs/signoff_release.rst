Release runs of both revisions
==============================

Each run below starts from a clean checkout, in a folder of its own with an empty build folder,
and runs ``make signoff`` or ``make release``: synthesis to GDS of the base, the late-change
script on the routed base and its GDS, the sign-off command on both revisions side by side, then
the project's own checks on both (``make own-checks``).

First run from a clean checkout
-------------------------------

Commit 0bf3b9f, ``make signoff`` (with ``--record``), in a folder without the locked limits
beside it, so the lock check had nothing to compare::

  SIGNOFF PASS acq_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS acq_engine_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Both layouts were the same, byte for byte in their DEF, as the ones built in the working tree,
and the record took both revisions' figures (``runs/signoff.csv``). One own check failed: the
clock-tree check held every ``cm_*`` pin to the east edge, so it refused the revision::

  FAIL port cm_cmd_data[0] on the north edge, not east

The check now reads each revision's pin sides from its settings (commit d4b5855). The other own
checks passed on both revisions: layout check with the pin order, clock-tree comparison,
equivalence of both routed netlists (EQUIVALENT, exit 0), scan shift through ten chains
(1,424 shift edges) and the four-state reset check on both netlists and the RTL.

Second run
----------

Commit d4b5855, ``make release``. The sign-off command refused to start::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares the figures with ``runs/signoff.csv`` and may not write it, so
``make release`` no longer passes ``--record``, and the record of the first run was committed
(commit 1141c82).

Release run
-----------

Commit 1141c82, ``make release`` in a clean checkout beside the locked limits, 61 minutes on
15 cores. Both revisions pass with the release bars and an empty pending list::

  SIGNOFF PASS acq_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS acq_engine_eco: 31 passed; not applicable: rebuilt, levels, faults

  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       6 of 6 items passed, 592 s
          note: placement: frozen.except allows 132 changes
  PASS  drc          3 of 3 items passed, 2831 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  record       18 of 18 items passed, 0 s

The record check compared every main figure with the first run's and found them within its
bounds, as the layouts are the same. The own checks passed on both revisions::

  check_layout: PASS                     (base, placed design; revision, routed, north pins in order)
  clock tree check: passed               (both; pins by edge: south 24 north 132 west 26 in the revision)
  CLOCK TREE COMPARE PASS                (0 cell, net or sink differences)
  equivalence exit 0                     (both routed netlists, EQUIVALENT)
  SCAN PASS: 10 chains, 1424 shift edges (both routed netlists)
  XPROP PASS: 1553 clk cycles, no control output unknown (both routed netlists and the RTL)

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Late change
   * - Setup slack, slow, typical, fast (ns)
     - +0.392, +2.977, +3.619
     - +0.392, +1.989, +2.535
   * - Hold slack, slow, typical, fast (ns)
     - +0.303, +0.191, +0.086
     - +0.325, +0.191, +0.086
   * - Shift mode, setup and hold (ns)
     - +15.108, +0.086
     - +15.108, +0.086
   * - ``clk`` latest arrival and skew, slow (ns, own check)
     - 2.123 and 0.249
     - 2.123 and 0.249
   * - SRAM clock pins early, at most (ns, own check)
     - 0.056
     - 0.057
   * - Port skew, clock slew (sign-off)
     - 0.111 ns, 106 ps
     - 0.111 ns, 106 ps
   * - Worst data transition, slow (ns)
     - 0.599
     - 0.635
   * - IR drop, worse rail
     - 0.068% (0.82 mV)
     - 0.068% (0.82 mV)
   * - Power of the workload (mW)
     - 27.6
     - 27.7
   * - Die area (um2), utilization
     - 5,566,597, 56.5%
     - 5,566,597, 56.5%
   * - Logic cells, registers, placed cells
     - 27,320, 6,035, 46,904
     - the same
   * - Cells added, moved, resized, removed; nets routed again
     -
     - 0, 132, 0, 0; 264
   * - Wire length (m), vias
     - 2.707, 292,935
     - 2.759, 293,545
   * - Coverage of lines and branches, mutants all and control
     - 99.7%, 99.0%, 93%, 80%
     - the same

Not run in these runs: the kit's extra DRC rules, which a release of this size leaves out (run
outside these runs on both revisions, see ``runs/drc_extra.rst``), and the density rules.

``make handoff`` wrote both revisions' views from the working tree's build, whose DEF files are
the same as the release run's: GDS, LEF, netlist, both modes' constraints, parasitics and a
timing view for each corner, each corner's view in a session of its own. The late change's
constraints file carries the 4.5 ns budgets, and no view's constraints name a driving cell.

Release 1.1 run
---------------

Commit 5eebce0, ``make release`` in a clean checkout beside the locked limits, with an empty
build folder, 85 minutes in all (exit 0)::

  SIGNOFF PASS acq_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS acq_engine_eco: 31 passed; not applicable: rebuilt, levels, faults

Both layouts are the same, byte for byte in their DEF, as release 1.0's, so every figure of the
table above stands. The ``rtl`` check again left 154 of 22,708 compare points to random cycles,
in both revisions. The own checks passed on both revisions, now with the hand-off
(``make handoff``), its constraint check and its timing-view check.

Release 1.2: make signoff in the working tree
---------------------------------------------

The layouts move in release 1.2 (port cells, widest fill first, and the late change's repair to
0.3 ns), so ``make signoff`` ran first, in the working tree with ``SIGNOFF_JOBS=4`` beside the
extra-rule DRC runs, and recorded the figures in ``runs/signoff.csv``. It took 44 minutes, the
layouts being built already::

  SIGNOFF PASS acq_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS acq_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check passed, ``make handoff-signoff`` and ``check-views-driven`` among them. An earlier
pair of sign-off runs of the same base passed with the same figures, and of the first late change,
before its repair to 0.3 ns, with +0.121 ns of setup (run record Kit Liberty 0.1.4 timing).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base
     - Late change
   * - Setup slack, slow, typical, fast (ns)
     - +0.420, +2.619, +3.382
     - +0.383, +1.583, +2.296
   * - Hold slack, slow, typical, fast (ns)
     - +0.306, +0.181, +0.091
     - +0.306, +0.181, +0.091
   * - Shift mode setup and hold (ns)
     - +14.062, +0.091
     - +14.062, +0.091
   * - Worst data transition, slow (ns)
     - 0.633
     - 0.633
   * - Clock skew, port skew (ns)
     - 0.243, 0.111
     - 0.240, 0.111
   * - Static IR drop
     - 0.072% (0.87 mV)
     - 0.067% (0.81 mV)
   * - Power of the workload (mW)
     - 27.3
     - 27.5
   * - Die area (um2), utilization
     - 5,566,597, 56.4%
     - 5,566,597, 56.4%
   * - Logic cells, placed cells
     - 27,320, 46,526
     - 27,320, 46,567
   * - Cells added, moved, resized, removed
     -
     - 41, 133, 5, 0
   * - Wire length (m)
     - 2.702
     - 2.742

Release 1.2 run
---------------

Commit 774e7ed, ``make release`` in a clean checkout beside the locked limits, with an empty
build folder, 49 minutes in all, with the late change's extra-rule DRC run beside it::

  SIGNOFF PASS acq_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS acq_engine_eco: 31 passed; not applicable: rebuilt, levels, faults

Both layouts are the same, byte for byte in their DEF, as the ones of the ``make signoff`` run
above, and every figure of its table stands. The ``record`` check compared the figures with
``runs/signoff.csv`` and passed. The ``rtl`` check left 133 of 22,708 compare points to random
cycles in the base and 154 in the late change. Every own check passed on both revisions, among
them the layout check with the port cells, the hand-off against sign-off (0.032 ps at most) and
the driven timing views (1.28 ps at most). The checkout's ``signoff/acq_engine.power.toml``,
which the run writes again, came out unchanged.

Release 1.3: make signoff in the working tree
---------------------------------------------

The layouts move in release 1.3 (spare clusters, decoupling cells, the late change keeping them),
so ``make signoff`` ran first, in the working tree with ``SIGNOFF_JOBS=4`` beside the extra-rule
DRC run of the base, and recorded the figures in ``runs/signoff.csv``. It took 50 minutes, the
layouts being built already::

  SIGNOFF PASS acq_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS acq_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check passed but ``make handoff-signoff``, whose sessions then ran in the flow's own
timer. That timer read the base's worst path, a read of the twiddle memory through an
``sg13g2_buf_1`` that drives 47.5 fF, at +0.4522 ns where sign-off printed +0.4647 ns, and two
shift-mode inputs up to 2.8 ps above their bound. OpenROAD's timer, which sign-off runs, read the
same files at +0.4647 ns, so the check's sessions now run in it, and it passed with every port
of both revisions equal to sign-off's printed slack to 0.000 ps, outputs included.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base
     - Late change
   * - Setup slack, slow, typical, fast (ns)
     - +0.465, +2.635, +3.385
     - +0.464, +1.622, +2.315
   * - Hold slack, slow, typical, fast (ns)
     - +0.303, +0.172, +0.087
     - +0.337, +0.179, +0.087
   * - Shift mode setup and hold (ns)
     - +14.935, +0.087
     - +14.935, +0.087
   * - Worst data transition, slow (ns)
     - 0.625
     - 0.625
   * - Clock skew, port skew (ns)
     - 0.254, 0.070
     - 0.254, 0.068
   * - Static IR drop
     - 0.054% (0.64 mV)
     - 0.048% (0.58 mV)
   * - Power of the workload (mW), of it the clock tree
     - 28.3, 7.3
     - 28.4, 7.3
   * - Die area (um2), utilization
     - 5,566,597, 57.2%
     - 5,566,597, 57.2%
   * - Logic cells, placed cells
     - 27,320, 50,038
     - 27,320, 50,038
   * - Cells added, moved, resized, removed
     -
     - 0, 134, 4, 0
   * - Wire length (m)
     - 2.736
     - 2.775

The clock tree's power rose from 6.5 to 7.3 mW and its latest ``clk`` arrival at the slow corner
from 1.86 to 2.20 ns (``make check-clock-tree``). The spare clusters stand fixed among the
registers when the tree is built, but whether they cause the rise was not looked into. The
limits of 3.0 ns of insertion and 0.6 ns of skew hold.


Release 1.3 run
---------------

Commit f28b729, ``make release SIGNOFF_JOBS=4`` in a clean checkout beside the locked limits, with
an empty build folder, 64 minutes in all, with the late change's extra-rule DRC run beside it::

  SIGNOFF PASS acq_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS acq_engine_eco: 31 passed; not applicable: rebuilt, levels, faults

Both layouts are the same, byte for byte in their DEF, as the ones of the ``make signoff`` run
above, and every figure of its table stands. The ``record`` check compared the figures with
``runs/signoff.csv`` and passed. The ``rtl`` check left 154 of 22,708 compare points to random
cycles in each revision. Every own check passed on both revisions, among them the layout check
with the spare clusters and decoupling cells, the hand-off against sign-off (0.000 ps at most)
and the driven timing views (1.30 ps at most). The checkout's ``signoff/acq_engine.power.toml``,
which the run writes again, came out unchanged.


Release 1.4: make signoff in the working tree
---------------------------------------------

The layouts move in release 1.4 (spare clusters after the clock tree, 1,600 pF of decoupling
cells, a late change without repair), so ``make signoff SIGNOFF_JOBS=3`` ran first, in the
working tree beside the extra-rule DRC runs of both revisions, and recorded the figures in
``runs/signoff.csv``. The sign-off runs took 65 minutes, the layouts being built already::

  SIGNOFF PASS acq_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS acq_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check then passed on both revisions, in 28 minutes: the layout checks (the design after
the clock tree and both routed layouts), the clock-tree check and comparison, the equivalence job
on both routed netlists (EQUIVALENT, exit 0), the hand-off with its views written in sign-off's
timer, ``make handoff-constraints`` and ``handoff-signoff`` (0.000 ps), ``make
check-views-driven`` (0.15 ps at most, least periods within 4.9 ps), and the scan shift through
ten chains and the four-state reset check on both netlists.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base
     - Late change
   * - Setup slack, slow, typical, fast (ns)
     - +0.381, +3.037, +3.641
     - +0.381, +1.829, +2.454
   * - Hold slack, slow, typical, fast (ns)
     - +0.309, +0.167, +0.075
     - +0.309, +0.167, +0.075
   * - Shift mode setup and hold (ns)
     - +13.318, +0.075
     - +13.318, +0.075
   * - Worst data transition, slow (ns)
     - 0.628
     - 0.628
   * - Clock skew, port skew (ns)
     - 0.266, 0.117
     - 0.262, 0.110
   * - Static IR drop
     - 0.073% (0.87 mV)
     - 0.068% (0.81 mV)
   * - Power of the workload (mW), of it the clock tree
     - 27.4, 6.5
     - 27.5, 6.5
   * - Die area (um2), utilization
     - 5,566,597, 57.1%
     - 5,566,597, 57.1%
   * - Logic cells, placed cells
     - 27,320, 49,901
     - 27,320, 49,901
   * - Cells added, moved, resized, removed
     -
     - 0, 132, 0, 0
   * - Wire length (m)
     - 2.738
     - 2.777
   * - Compare points left to random cycles by ``rtl``
     - 154 of 22,708
     - 133 of 22,708

The clock tree's power is back at 6.5 mW (release 1.3: 7.3 mW, release 1.2: 6.5 mW), and its
latest ``clk`` arrival at the slow corner at 1.86 ns (``make check-clock-tree``; run record Clock
tree rise). The worst setup path at the slow corner is a read of a snapshot memory
(``u_snapshot.pair[2].bank[1].u_sram.u_macro/A_DOUT[48]`` to its read-data register), +0.381 ns;
in release 1.3 it was the twiddle memory's read through an ``sg13g2_buf_1``, +0.465 ns. The
least hold slack, +0.075 ns at the fast corner, is ``ring_in[4]`` into the ring node.


Release 1.4 run
---------------

Commit f587d41, ``make release SIGNOFF_JOBS=4`` in a clean checkout beside the locked limits, with
an empty build folder, 83 minutes in all (exit 0), beside a CI run of the same commit::

  SIGNOFF PASS acq_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS acq_engine_eco: 31 passed; not applicable: rebuilt, levels, faults

Both layouts are the same, byte for byte in their DEF, as the ones of the ``make signoff`` run
above, and every figure of its table stands. The ``record`` check compared the figures with
``runs/signoff.csv`` and passed (17 and 18 items). The ``rtl`` check left 154 of 22,708 compare
points to random cycles in each revision. Every own check passed on both revisions, among them
the layout check with the spare clusters and decoupling cells, the hand-off against sign-off
(0.000 ps at most) and the driven timing views (0.15 ps at most). ``signoff/pending`` is empty,
and the checkout's ``signoff/acq_engine.power.toml``, which the run writes again, came out
unchanged. CI (``.ci/run``) passed from a clean clone of the same commit with an empty HOME in
8 min 4 s.


Release 1.5: make signoff in the working tree
---------------------------------------------

Release 1.5 adds the fixed revisions and leaves the released layouts as they were (their DEFs
equal release 1.4's byte for byte), so ``make signoff SIGNOFF_REVISIONS="acq_engine_fix
acq_engine_eco_fix"`` ran in the working tree and recorded the new revisions' figures in
``runs/signoff.csv``; the released revisions' rows are release 1.4's. ``make fix`` ran first: the
cone check passed and the layouts were those of ``make fix`` at commit 59112a6. The two sign-off
runs took 57 minutes, beside the extra-rule DRC runs of the fixed layouts::

  SIGNOFF PASS acq_engine_fix: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS acq_engine_eco_fix: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``acq_engine_fix``
     - ``acq_engine_eco_fix``
   * - Setup slack, slow, typical, fast (ns)
     - +0.381, +3.037, +3.641
     - +0.381, +1.829, +2.454
   * - Hold slack, slow, typical, fast (ns)
     - +0.309, +0.167, +0.075
     - +0.309, +0.167, +0.075
   * - Shift mode setup and hold (ns)
     - +13.318, +0.075
     - +13.318, +0.075
   * - Worst data transition, slow (ns)
     - 0.628
     - 0.628
   * - Port skew of ``clk``, slow (ns)
     - 0.117
     - 0.110
   * - Static IR drop
     - 0.073% (0.87 mV)
     - 0.068% (0.81 mV)
   * - Power of the workload (mW), of it the clock tree
     - 27.4, 6.5
     - 27.5, 6.5
   * - Cells added, moved, resized, removed; nets routed again
     - 0, 0, 0, 0; 47
     - 0, 0, 0, 0; 47
   * - Frozen items (base layers, ports, pins, pin order, outline, clock tree, Via4 to TopMetal2)
     - 12 of 12, 0 changes
     - 12 of 12, 0 changes
   * - Wire length (m)
     - 2.740
     - 2.778
   * - Compare points left to random cycles by ``rtl``
     - 155 of 22,708
     - 155 of 22,708

Each figure equals its start's but the wire length, which grows by 1.6 mm in both, and the power,
which grows by 0.3 uW (27.4150 against 27.4147 mW, 27.5229 against 27.5226 mW). The own checks of that run started before the
hand-off covered four revisions, so its hand-off chain was stopped and ``make handoff``,
``handoff-constraints``, ``handoff-signoff``, ``check-views-driven`` and ``kit-liberty-timing``
ran on all four revisions afterwards in the same working tree.

Release 1.5 run
---------------

Commit 513ef58, ``make release SIGNOFF_JOBS=4`` in a clean checkout beside the locked limits, with
an empty build folder, 126 minutes in all (exit 0), the four sign-off runs side by side::

  SIGNOFF PASS acq_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS acq_engine_eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS acq_engine_fix: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS acq_engine_eco_fix: 31 passed; not applicable: rebuilt, levels, faults

All four layouts are the same, byte for byte in their DEF, as the working tree's: the released
ones as release 1.4's, the fixed ones as those of the ``make signoff`` run above, whose figures
stand. The ``record`` check compared the figures with ``runs/signoff.csv`` and passed (17 and 18
items). The ``rtl`` check left 154, 154, 155 and 155 of 22,708 compare points to random cycles.
Every own check passed on all four revisions in the four chains: the layout checks, the
clock-tree check and comparison, the layer comparison of both fixed layouts, the equivalence job
on the four routed netlists (EQUIVALENT, exit 0, the fixed ones with the changed RTL), the scan
shift and the four-state reset check on the four netlists, the hand-off, ``make
handoff-constraints`` and ``handoff-signoff`` (0.000 ps) and ``make check-views-driven`` (0.15 ps
at most). ``signoff/pending`` is empty, and the checkout's ``signoff/acq_engine.power.toml``,
which the run writes again, came out unchanged.

Release 1.6 run
---------------

Commit 04d8ef9, ``make release SIGNOFF_JOBS=4`` in a clean checkout beside the locked limits, with
an empty build folder, 61 minutes in all (19:55 to 20:56, exit 0), the four sign-off runs side by
side::

  SIGNOFF PASS acq_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS acq_engine_eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS acq_engine_fix: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS acq_engine_eco_fix: 31 passed; not applicable: rebuilt, levels, faults

The ``record`` check compared the figures with ``runs/signoff.csv``, written by the ``make
signoff`` run of the same commit in the working tree, and passed (17, 18, 18 and 18 items); the
``goals`` check passed the power goals of all four. The threshold fix, the late change and every
figure below equal those of that run. The ``rtl`` check left 134 of 22,708 compare points to
random cycles in each revision. ``signoff lock`` passed beside the locked limits (11 files,
no pending row).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - ``acq_engine``
     - ``acq_engine_eco``
     - ``acq_engine_fix``
     - ``acq_engine_eco_fix``
   * - Power of the workload (mW), goal
     - 20.489, 24.67
     - 20.610, 24.77
     - 20.489, 24.67
     - 20.610, 24.77
   * - Of it clock, sequential, combinational, memories (mW)
     - 5.53, 12.76, 1.65, 0.55
     - 5.53, 12.76, 1.77, 0.55
     - 5.53, 12.76, 1.65, 0.55
     - 5.53, 12.76, 1.77, 0.55
   * - Setup slack, slow, typical, fast (ns)
     - +0.580, +3.052, +3.652
     - +0.580, +1.873, +2.478
     - +0.580, +3.052, +3.652
     - +0.580, +1.873, +2.478
   * - Hold slack, slow, typical, fast (ns)
     - +0.254, +0.152, +0.083
     - +0.325, +0.178, +0.085
     - +0.254, +0.152, +0.083
     - +0.325, +0.178, +0.085
   * - Shift mode setup (slow) and hold (fast) (ns)
     - +14.880, +0.083
     - +14.880, +0.085
     - +14.880, +0.083
     - +14.880, +0.085
   * - Sign-off's ``clock_arrival`` and ``clock_skew`` of ``clk``, slow, and ``port_skew`` (ns)
     - 1.837, 0.361; 0.097
     - 1.837, 0.361; 0.097
     - 1.837, 0.361; 0.097
     - 1.837, 0.361; 0.097
   * - Static IR drop
     - 0.087% (1.04 mV)
     - 0.087% (1.04 mV)
     - 0.087% (1.04 mV)
     - 0.087% (1.04 mV)
   * - Cells added, moved, resized, removed; nets routed again
     -
     - 0, 132, 0, 0; 266
     - 0, 0, 0, 0; 49
     - 0, 0, 0, 0; 49
   * - Wire length (m), vias
     - 2.811, 320,157
     - 2.863, 320,791
     - 2.814, 320,319
     - 2.866, 320,953
   * - Coverage of lines and branches, mutants all and control
     - 99.7%, 99.0%, 90%, 80%
     - the same
     - the same
     - the same

Every own check passed on all four revisions in the four chains: the layout checks (spare
clusters within 149.2 um of every register, 62,130 ``decap_8`` and 5,281 ``decap_4``), the
clock-tree check (``clk`` insertion 2.147, 1.323, 0.852 ns and skew 0.559, 0.323, 0.196 ns over
all 5,616 sinks, slow, typical, fast; memory clock pins at most 0.305 ns early) and the
comparison of both trees (0 differences), the layer comparison of both fixed layouts (Metal1 to
Metal3 and Via1 and Via2 only), the equivalence job on the four routed netlists (EQUIVALENT,
exit 0, the fixed ones with the changed RTL), the clock-gate proofs (GATES PASS, base and fix:
paired, against the RTL and against the released RTL), the scan shift (10 chains, 1,424 shift
edges) and the four-state reset check on the four netlists, the hand-off, ``make
handoff-constraints`` and ``handoff-signoff``, ``make check-views-driven``, ``make
kit-liberty-timing`` (KIT LIBERTY PASS, 24 sessions: setup +0.525 ns at the slow corner, least
hold +0.055 ns at the fast) and ``make export-wiring-all`` (EXPORT WIRING PASS on all four).
The checkout's ``signoff/acq_engine.power.toml``, which the run writes again, came out unchanged,
and so did every other committed file.

Not run in this run: the kit's extra DRC rules, which a release of this size leaves out (run
afterwards on all four final GDS of this run: no marker, ``runs/drc_extra.rst``), and the density rules.

Release 1.7 run
---------------

Commit a4cb682, ``make release SIGNOFF_JOBS=4`` in a clean checkout beside the locked limits,
with an empty build folder (01:40 to 03:10, exit 2). The make rebuilt all six revisions. The
four released layouts came out byte for byte as release 1.6's (``final.def`` and ``final.v`` of
``flow``, ``eco``, ``fix`` and ``eco_fix``), and the grade's equal those of the working tree. The
six sign-off runs started side by side took the machine's 47 GB, and the kernel killed the two
late-change runs, so their reports were missing and the hand-off checks failed. Those two runs
were made again with ``--release`` in the same checkout (03:42 to 04:15), then ``make handoff``,
``handoff-constraints``, ``handoff-signoff``, ``check-views-driven``, ``kit-liberty-timing`` and
``export-wiring-all``. ``make signoff`` now runs at most four sign-off runs side by side, a
change made after this run and not run in a full release::

  SIGNOFF PASS acq_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS acq_engine_eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS acq_engine_fix: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS acq_engine_eco_fix: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS acq_engine_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS acq_engine_130_eco: 31 passed; not applicable: rebuilt, levels, faults

The four released revisions' figures equal release 1.6's (power 20.489 and 20.610 mW, setup
+0.580 ns, hold +0.083 and +0.085 ns). The grade's ``record`` check compared its figures with
the rows of ``runs/signoff.csv``, which come from the grade's first signed-off layout (run C of
run record Speed grade), and passed within its 2%.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``acq_engine_130``
     - ``acq_engine_130_eco``
   * - Power of the workload (mW), goal
     - 22.417, 24.67
     - 22.535, 24.77
   * - Setup, slow, typical, fast (ns)
     - +0.111, +2.503, +3.220
     - +0.111, +1.883, +2.369
   * - Hold, slow, typical, fast (ns)
     - +0.338, +0.216, +0.098
     - +0.338, +0.216, +0.098
   * - IR drop
     - 0.100% (1.20 mV)
     - 0.100% (1.20 mV)
   * - Cell area (um2), wire length (um)
     - 824,942, 2,935,953
     - 824,942, 2,984,759
   * - Mutants caught, all and control
     - 90%, 80%
     - 90%, 80%
   * - Instances added or moved
     -
     - 132

Own checks of the run, on all six revisions: ``check-layout``, ``check-layout-final`` and
``-eco`` (both grades), ``check-clock-tree`` and ``-eco``, ``compare-clock-trees`` (both late
changes, 0 differences), ``compare-pins`` (PINS PASS, 184 pins and the die alike, base and late
change), ``fix-layers`` (LAYERS PASS), the equivalence jobs of every routed netlist and the
clock-gate proofs, scan shift (SCAN PASS, 10 chains) and the reset check (XPROP PASS) on all six
netlists. After the two late-change runs: ``make handoff`` (SIGNOFF PARASITICS PASS on all six),
``handoff-constraints`` (HANDOFF SDC SCAN PASS, HANDOFF CONSTRAINTS PASS), ``handoff-signoff``
(HANDOFF SIGNOFF PASS), ``check-views-driven`` (VIEWS COMPARE PASS), ``kit-liberty-timing``
(KIT LIBERTY PASS, 36 sessions; the grade's setup +0.064 ns and hold +0.064 ns with 0.1.4) and
``export-wiring-all`` (EXPORT WIRING PASS on all six). ``signoff lock`` passed.

Release 1.8 run
---------------

Commit e589dbf, ``make release SIGNOFF_JOBS=4`` in a clean checkout beside the locked limits,
with an empty build folder, from 20:15. At 23:31, when this record was written, the make was
still in the hand-off chain of its own checks, so it has no end time or exit code here. The capture mend changed the netlist, so the
make laid out all six revisions again, at most four sign-off runs side by side. Its base, late
change and grade layouts are byte for byte those of the working tree (``final.def``), from which
``runs/signoff.csv`` had been recorded::

  SIGNOFF PASS acq_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS acq_engine_eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF FAIL acq_engine_fix (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, levels, faults
  SIGNOFF FAIL acq_engine_eco_fix (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, levels, faults
  SIGNOFF PASS acq_engine_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS acq_engine_130_eco: 31 passed; not applicable: rebuilt, levels, faults

Both threshold-change revisions failed on one net of the qualifier::

  fail slew/func/slow_1p08V_125C: 2 pins over; worst spare_165_9/A2 0.8795 ns (at most 0.75), spare_163_4/Y 0.8794 ns (at most 0.75)

Commit 6e6de7c drives each group's result through its cluster's ``buf_4`` (run record Threshold
fix, section Release 1.8 layouts). Both revisions were laid out again in the working tree, on
the same base and late-change layouts, and signed off there with the release bars::

  SIGNOFF PASS acq_engine_fix: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS acq_engine_eco_fix: 31 passed; not applicable: rebuilt, levels, faults

Their figures equal the first fixed layouts' but for the wiring (power 20.344 and 20.458 mW,
setup +0.478 ns, hold +0.090 ns), and the worst slow-corner transition is 0.582 and 0.593 ns,
elsewhere in the block.

The release run's own checks:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - ``check-layout``; ``check-layout-final``, ``-eco`` (both grades)
     - ``check-layout`` passed. The final checks failed on the decoupling counts of the earlier
       layouts (``FAIL 62240 sg13g2_decap_8, 62130 expected``; the grade 62,197 against 62,209),
       the only failures; with the targets set to the new counts (2,300.1 and 2,300.7 pF) they
       pass on the same layouts in the working tree
   * - ``check-clock-tree``, ``-eco``, ``compare-clock-trees``, ``compare-pins``
     - passed; ``clk`` insertion 2.32, 1.45, 0.96 ns and skew 0.532, 0.352, 0.246 ns over 5,616
       sinks (base), 2.23, 1.38, 0.92 ns and 0.480, 0.298, 0.215 ns (grade); memory clock pins at
       most 0.310 and 0.276 ns early; ``CLOCK TREE COMPARE PASS`` twice; ``PINS PASS`` twice
   * - ``fix-layers``
     - ``LAYERS PASS`` on the first fixed layouts; on the final ones in the working tree
   * - ``equivalence-final``, ``-eco``, ``-fix``, ``-eco-fix``, grade ``-final``, ``-eco``
     - ``EQUIVALENT (exit 0)`` on all six; on the final fixed netlists in the working tree too
   * - ``equivalence-gates``, ``-gates-fix``
     - failed: ``GATES FAIL base/paired: exit 1: NOT-EQUIVALENT``, ``base/rtl`` the same,
       ``base/released_rtl`` passed. The reference is the RTL of commit 79a0333; all 34
       differences found are ``u_capture.last_word_q`` bits and two ``cm_rsp_data`` bits, which
       carry ``first_sample``
   * - scan and reset simulations, all six netlists
     - ``SCAN PASS: 10 chains, 1424 shift edges`` and ``XPROP PASS`` on all six (the first fixed
       netlists); ``make scan-sim`` and ``xprop-sim`` passed on the final fixed netlists in the
       working tree
   * - hand-off chain
     - ``handoff`` wrote all six revisions' views (``SIGNOFF PARASITICS PASS`` six times) and
       ``HANDOFF CONSTRAINTS PASS``. ``handoff-signoff`` was running at 23:31;
       ``check-views-driven``, ``kit-liberty-timing`` and ``export-wiring-all`` had not started.
       With the kit's Liberty 0.1.4 the grade's slow corner misses setup by 0.015 ns on one
       endpoint of both revisions (working-tree sessions on the same layouts), so
       ``kit-liberty-timing`` will fail

Release 1.9 run
---------------

Commit e643b87, ``make release SIGNOFF_JOBS=4`` in a clean checkout beside the locked limits,
with an empty build folder, from 01:39: 4 hours 24 minutes, until 06:03, exit 2, from ``kit-liberty-timing`` alone. The make laid out all six
revisions; every ``final.def`` is byte for byte the working tree's, from which the grade's record
had been taken (``runs/signoff.csv``), and the four 120 MHz ones are release 1.8's. At most four
sign-off runs stood side by side, and the power tables of both bases and the grade's path tables
ran beside the make in the same checkout (their figures are in the README)::

  SIGNOFF PASS acq_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS acq_engine_eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS acq_engine_fix: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS acq_engine_eco_fix: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS acq_engine_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS acq_engine_130_eco: 31 passed; not applicable: rebuilt, levels, faults

The grade's figures against release 1.8's: setup +0.140 ns at the slow corner (was +0.004), hold
+0.105 ns, power 22.015 and 22.142 mW (22.047 and 22.174), worst slow-corner transition 0.633
and 0.640 ns. The 120 MHz figures are release 1.8's to the last digit.

The release run's own checks:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - ``check-layout``; ``check-layout-final``, ``-eco`` (base and grade)
     - ``check_layout: PASS`` on all; port cells at most 29.7 um from their pins, 180 spare
       clusters with every register within 147.4 um (grade 148.3 um), decoupling cells 62,240
       and 5,059 (grade 62,197 and 5,179)
   * - ``check-clock-tree``, ``-eco``, ``compare-clock-trees``, ``compare-pins``
     - passed; ``clk`` latest arrival 2.320, 1.452, 0.959 ns and skew 0.532, 0.352, 0.246 ns
       over 5,616 sinks (base), 2.225, 1.379, 0.918 ns and 0.480, 0.298, 0.216 ns (grade);
       memory clock pins at most 0.310 and 0.276 ns early; ``CLOCK TREE COMPARE PASS`` twice;
       ``PINS PASS: 184 pins`` twice; utilization 52.4% at the start, 72.7% and 72.9% final with
       the decoupling cells
   * - ``fix-layers``
     - ``LAYERS PASS`` on both fixed revisions: Metal1 11.3, Via1 4.0, Metal2 224.5, Via2 15.4,
       Metal3 964.9 um2 changed, nothing else
   * - ``equivalence-final``, ``-eco``, ``-fix``, ``-eco-fix``, grade ``-final``, ``-eco``
     - ``EQUIVALENT (exit 0)`` with a checked certificate on all six
   * - ``equivalence-gates``, ``-gates-fix``
     - ``GATES PASS`` for the paired, RTL and released-RTL jobs of both, with the capture mend
       carried onto the RTL of 79a0333
   * - scan and reset simulations, all six netlists
     - ``SCAN PASS: 10 chains, 1424 shift edges`` and ``XPROP PASS`` on all six
   * - ``handoff``, ``handoff-constraints``, ``handoff-signoff``
     - ``SIGNOFF PARASITICS PASS`` six times, ``HANDOFF CONSTRAINTS PASS``, ``HANDOFF SIGNOFF
       PASS``: every port figure (351 for each revision, mode and corner) 0.000 ps from
       sign-off's
   * - ``check-views-driven``
     - ``VIEWS COMPARE PASS``: 1,060 arcs a corner at the constraints' transition and 1,054 at an ``sg13g2_buf_4`` driver's, in all six revisions; the largest difference 0.21 ps (0.02%, ``acq_engine_eco_fix``, ``cm_cmd_data[61]`` setup, slow corner), the least periods within 4.73 ps (0.06%)
   * - ``kit-liberty-timing``
     - failed, ``KIT LIBERTY FAIL: 24 problems``: on the four 120 MHz revisions, in both modes at the
       slow corner, ``slew clock 0.2514 ns at u_snapshot.pair[1].bank[1].u_sram.u_macro/A_CLK
       over 0.2500`` (and the same pin in the tree checks). Setup +0.297 ns and hold +0.070 ns at
       worst; the grade +0.024 and +0.080 ns with no problem; 0 pulse-width violators in 36
       sessions. Listed in ``signoff/pending`` (``kit-liberty-clock-120``)
   * - ``export-wiring-all``
     - ``EXPORT WIRING PASS`` on all six

Release 1.10 run
----------------

Commit 60b82bf, ``make release SIGNOFF_JOBS=4`` in a clean checkout beside the locked limits,
with an empty build folder. A first start at 07:38 lost the grade's detailed routing to the
kernel's memory killer at 08:05, when six extra-rule DRC runs stood beside it (run record Extra DRC
rules on both revisions, section Release 1.10); the build folder was emptied and the make started
again at 08:10. Its ``make signoff`` was held (stopped) from 08:30, when the grade's layout began,
to 08:46, so that no sign-off run stood beside the DRC runs then running; those were lost too and
stopped. The make ran to its end with exit 0. All six ``final.def`` files are byte for byte the
working tree's; the grade's are release 1.9's::

  SIGNOFF PASS acq_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS acq_engine_eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS acq_engine_fix: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS acq_engine_eco_fix: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS acq_engine_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS acq_engine_130_eco: 31 passed; not applicable: rebuilt, levels, faults

120 MHz figures against release 1.9's: setup +0.478 ns (typical +3.133, fast +3.751; late change
+2.145, +2.652), hold +0.297, +0.176, +0.090 ns (was +0.299 at the slow corner), power 20.374 and
20.488 mW (20.344, 20.458), clock tree 5.47 and 5.48 mW, worst slow-corner transition 0.582 and
0.593 ns, IR 0.096%. The grade's figures are release 1.9's.

Own checks, all passed: ``check_layout: PASS`` on every layout check (decoupling 62,240 and 5,059
as before); clock trees (``clk`` latest 2.320, 1.452 ns, skew 0.532, 0.352 ns at the slow and
typical corners, memory clock pins at most 0.307 ns early; grade unchanged), ``CLOCK TREE COMPARE
PASS`` and ``PINS PASS`` twice, ``LAYERS PASS`` twice; six equivalence jobs; ``GATES PASS`` for
both clock-gate proofs; ``SCAN PASS`` and ``XPROP PASS`` on all six; ``HANDOFF CONSTRAINTS PASS``,
``HANDOFF SIGNOFF PASS``, ``VIEWS COMPARE PASS``, ``KIT LIBERTY PASS: 36 sessions`` and ``EXPORT
WIRING PASS`` on all six. With the kit's Liberty 0.1.4 the base keeps setup +0.2968 ns and hold
+0.0702 ns, and its worst clock transition is 0.2401 ns at ``clkbuf_7_3_0_clk/A`` (0.2514 ns at
``u_snapshot.pair[1].bank[1].u_sram.u_macro/A_CLK`` in release 1.9).

Power chains in the release checkout after its sign-off runs (``make power-phases
intrinsic-capacitance-search power-decoupling``, and the same with ``POWER_NAME=grade130
POWER_LAYOUT=build/flow130 POWER_SIGNOFF=build/signoff/acq_engine_130
POWER_NETLIST=build/flow130/synth.v POWER_PERIOD=7.692``)::

  base:  droop 170.5 / (170.5 + 529.0 + 2300.1) = 5.68%, 1736 pF of decoupling cells would do
  grade: droop 172.5 / (172.5 + 532.7 + 2300.7) = 5.74%, 1759 pF of decoupling cells would do

Not run on these layouts: ``make speed-grade-paths`` (the grade's layouts are release 1.9's, so
the README's ``cm_*`` figures are that run's), the fastest clock and the power tables by class,
unit and phase. CI was not run from a clean clone of 60b82bf.
