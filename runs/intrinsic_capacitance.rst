Intrinsic supply capacitance
============================

The specification's section Decoupling cells derives 2,060 pF of local capacitance for 7% of
droop and counts none of the block's own capacitance. ``make intrinsic-capacitance`` measures
that capacitance on a routed layout: the base by default, the late change with
``INTRINSIC_LAYOUT=eco``. It writes ``build/intrinsic/summary.txt`` (``build/intrinsic_eco/`` for
the late change), a per-master table ``masters.csv`` and the printed report ``report.txt``. Both
release 1.3 layouts were run from this repository's build of the release, with the sign-off runs
``build/signoff/acq_engine`` and ``build/signoff/acq_engine_eco``.

Method
------

Cells. The target counts the masters in the COMPONENTS section of the layout's DEF. For each
master it reads the subcircuit from a run-time copy of the kit's cell netlist
(``libs.ref/sg13g2_stdcell/spice``) and the output pins from the kit's cell LEF. It enumerates
every combination of input levels, each state an instance on its own VDD source with an AC
excitation of 1 V. An input held high is tied to that VDD node and an input held low to VSS. The
input's gate capacitance therefore appears between VDD and VSS as it does in the block, where the
driving cell holds the input through its on-resistance. Outputs are unloaded. The analysis is that
of ``make decap-capacitance``: ngspice, the kit's typical models (``mos_tt``), 1.2 V, 27 C, one
point at 1 MHz, the kit's ``.spiceinit`` copied beside the decks and ``PDK=ihp-sg13g2``. The
capacitance is ``-Im(I_VDD) / (2 pi f)``. There is one deck for each master, four ngspice runs at a
time.

Sequential cells. The scan flops (``sg13g2_sdfrbpq_1``, ``_2``) have ``RESET_B`` held high, as in
the workload, and ``CLK``, ``D``, ``SCD`` and ``SCE`` enumerated, each with Q stored at 0 and at
1: 32 states. The clock gate ``sg13g2_slgcp_1`` has ``CLK``, ``GATE`` and ``SCE`` enumerated and,
with ``CLK`` high where its latch holds, the enable stored at 0 and at 1: 12 states. The solver
picks one of a latch's two stable states, and ``.nodeset`` did not hold it on the first try (state
342 of ``sg13g2_sdfrbpq_1`` came out with Q at 0 V for a stored 1, and the target stopped). The
decks therefore use a copy of the subcircuit with 1 kOhm from the stored node (``net5`` of the
flop, ``int_GATE`` of the clock gate) to the stored level. In the intended state this resistor
carries no current. It changes neither the operating point nor the capacitance, since at 1 MHz
every internal time constant is far below the period. The target checks Q (GCLK for the clock
gate) against the stored bit in every state.

Which figure. The total takes each master's lowest capacitance over its states, as the
conservative figure. The mean over states, which assumes every state equally likely, is given
as well. The two differ by 13%. Every cell in the layout is counted, also those whose output
switches in the cycle. Counting each cell by the share of its instances whose output does not
switch in a cycle at the workload's activity gives the figure "cells without an output
transition".

Counted apart and left out. The decoupling cells (``sg13g2_decap_*``) are simulated in the
same run and reported apart. The fill cells have no devices in the kit's netlist (the table below
lists their counts), so they have no capacitance and are not simulated. Spare cells, tie cells
and clock buffers are counted as cells. The layout has no tap or antenna cells, since the kit's
cells tie their own wells. The 16 memory macros are left out, as in the specification, because
the cell netlists have no netlist of them. The kit's cell netlists are schematic netlists. They
have the transistors' junction and gate capacitance from their models, but no wiring inside the
cells, no n-well-to-substrate junction of the rows and no capacitance between the VDD and VSS
rails and straps. Sign-off's extraction does not extract the power nets either. None of these
is counted.

Nets. For every net of sign-off's typical SPEF (``parasitics/typ_1p20V_25C.spef``, wire
capacitance only, ``PIN_CAP NONE``), the target reads the activity of the driver pin from
sign-off's activity file (``activity/activity.tcl``). The power run sources that file, which
calls ``set_power_pin_activity`` on every pin with a transition density in transitions per
second and a static probability of 1. The power run listed no pin without this activity
(``power/unannotated.txt`` is empty). With a clock period T of 8.333 ns (120 MHz) and a switching
probability ``s = min(1, density * T)`` in a cycle, the probability that the net stays high for
the whole cycle is ``P1 - s/2``, and low ``(1 - P1) - s/2``. This holds exactly if a net switches
at most once in a cycle, which holds for a zero-delay simulation of the workload. Nets on
``ring_clk`` and ``fe_clk`` take the same formula with their own densities.

* The ground capacitance of a net held high couples VDD to VSS through the driver's PMOS. That of
  a net held low is shorted to VSS through the NMOS. Sign-off's extraction does not split the
  ground capacitance into its VDD and VSS shares, so the figure counts it for nets held high only.
  The figure that counts it at either level is given as the upper bound.
* A coupling capacitance between two nets counts when one is held high and the other low, with
  each net's probabilities taken as independent. Each coupling appears in both nets' sections of
  the SPEF, and the target counts it once.
* The input pin capacitance is not counted with the nets, since the cell figure already holds it.

On-resistance. The same decks carry a second instance of each state. That instance sits on a VDD
source without AC and has an AC current source on its output, which gives the output's
small-signal on-resistance (``r_out_max_ohm`` in ``masters.csv``, the largest over states, from
107 Ohm for ``sg13g2_buf_16`` to 6.9 kOhm for ``sg13g2_nor4_1``). For each net, the driver's
largest on-resistance times the net's wire capacitance gives the time constant within which its
held charge reaches the supply. The largest is 138 ps. The held capacitance on nets above 100 ps
is 0.8 pF, and no net is above 1 ns. A clock edge's switching draws its charge over a fraction of
the 8.333 ns cycle, so the nets count with a factor of 1. The small-signal resistance near 0 V
across the device is lower than the driver's resistance at large signal. A factor of 3 would still
leave every time constant under 0.5 ns.

Bad inputs. ``make intrinsic-capacitance-bad`` runs the same steps on three bad inputs, and each
must stop with exit code 1 and its own message. It was run once, after the runs of both layouts, in 8 s::

  refused as expected: master: intrinsic_capacitance: FAIL masters without a netlist in build/intrinsic/sg13g2_stdcell.spice: sg13g2_nand2_9
  refused as expected: activity: intrinsic_capacitance: FAIL 1 nets without activity: _01005_ (driver _23722_.Y)
  refused as expected: log: intrinsic_capacitance: FAIL unparsed ngspice line: cap_1 = 8.217401e+0x
  intrinsic_capacitance_bad: PASS (3 of 3 bad inputs refused)

The target also stops on an ngspice error or failed run, a missing result, a non-positive
capacitance, a sequential master without a stored-state entry, a stored state that the check
refuses, an unparsed activity or SPEF line and a coupling node outside the nets.

Figures
-------

Runs of ``make intrinsic-capacitance`` on release 1.3: 2 min 46 s on the base and 2 min 39 s on
the late change, four ngspice runs at a time for 426 static states of 57 masters. Capacitance in
pF.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Part
     - Base
     - Late change
   * - Cells, lowest static state of each master
     - 380.2
     - 380.2
   * - Scan flops (``sdfrbpq``)
     - 174.7
     - 174.7
   * - Buffers (``buf``), of which clock buffers are a part
     - 36.3
     - 36.3
   * - Delay cells (``dlygate4sd3``)
     - 25.7
     - 25.7
   * - Tie cells (``tiehi``, ``tielo``)
     - 25.0, 11.4
     - 25.0, 11.4
   * - Other logic (``a22oi``, ``inv``, ``o21ai``, ``xnor2`` and the rest)
     - 107.1
     - 107.1
   * - Nets: ground capacitance held high
     - 87.9
     - 88.5
   * - Nets: coupling between nets held at opposite levels
     - 29.2
     - 29.2
   * - Nets
     - 117.1
     - 117.8
   * - **Intrinsic capacitance**
     - **497.4**
     - **498.0**
   * - Decoupling cells, 13,854 ``sg13g2_decap_8`` at 35.5 fF and 1,346 ``sg13g2_decap_4`` at 17.9 fF
     - 515.9
     - 515.9
   * - Decoupling needed against 2,060 pF
     - 1,563
     - 1,562
   * - Still lacking with the decoupling cells
     - 1,047
     - 1,046
   * - Droop ``C_sw / (C_sw + C_intrinsic + C_decap)``, C_sw = 155 pF
     - 13.3%
     - 13.3%

The family figures are those of ``summary.txt`` (``family_*_pf``), and the per-master figures
with each master's lowest, mean, highest, all-low and all-high state are in ``masters.csv``. The
decoupling cells as simulated here give 515.4 pF, against 515.9 pF from the figures of ``make
decap-capacitance``. With the decoupling cells alone the droop is 23.1%.

Bounds on the base, from the same run:

* Cells at the mean over states: 428.9 pF. Cells counted only where the output does not switch in
  the cycle: 366.9 pF.
* Nets with the ground capacitance counted at either held level: 256.2 + 29.2 pF.
* All the high figures together give about 714 pF and 11.2% of droop. All the low figures give
  484 pF and 13.4%.
* Of 415.8 pF of wire on 48,659 nets (each coupling counted in both of its nets), 117.1 pF is
  counted.

The late change adds four ``sg13g2_buf_2`` in place of ``sg13g2_buf_1`` and 0.6 pF of held net
capacitance. Its cells figure is 0.007 pF above the base's.

Not measured
------------

* The memory macros' supply capacitance.
* The n-well-to-substrate junction of the rows.
* The wiring inside the cells.
* The capacitance between the VDD and VSS rails, straps and vias of the power grid.

All of these would add to the intrinsic figure, so the figures above are low. The inductance and
resistance of the grid between the cells and their local capacitance are outside this
charge-sharing estimate, as in the specification's derivation. The figures use sign-off's
typical corner only.

Release 1.4
-----------

On the release 1.4 layouts, after their ``make signoff`` runs (2 min 45 s on the base and
3 min 19 s on the late change, beside other runs). The cells give 2.0 pF less than on release
1.3's layouts, and the decoupling cells are 1,600 pF now. Capacitance in pF:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Part
     - Base
     - Late change
   * - Cells, lowest static state of each master
     - 378.2
     - 378.2
   * - Nets: ground capacitance held high
     - 87.3
     - 88.0
   * - Nets: coupling between nets held at opposite levels
     - 30.8
     - 30.7
   * - **Intrinsic capacitance**
     - **496.3**
     - **496.9**
   * - Decoupling cells, 43,182 ``sg13g2_decap_8`` and 3,772 ``sg13g2_decap_4``
     - 1,600.5
     - 1,600.5
   * - Decoupling needed against 2,060 pF
     - 1,564
     - 1,563
   * - Still lacking with the decoupling cells
     - 0
     - 0
   * - Droop, ``155 / (155 + intrinsic + decoupling)``
     - 6.9% (6.88%)
     - 6.9% (6.88%)

The largest driver time constant on a held net is 135 ps, and no held net is above 1 ns. Counted
at the mean over states (426.8 pF of cells), the droop would be 6.7%; with the decoupling cells
alone it would be 8.8%.
