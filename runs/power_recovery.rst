Power recovery
==============

The block's power goal is 10% less workload power than release 1.5, where sign-off's power
analysis of the base gives 27.41 mW for the bench's workload run (typical corner, 1.2 V). This
record gives the figures before any change, on release 1.5's base layout and sign-off run, by
class of cell, by unit and by workload phase, and derives the decoupling from the search
window. The section After gives the same figures for an interim base layout, whose RTL had 20
more clock gates, and section Release 1.6 layouts those of the final base.

The runs read the release build of the base (its ``flow`` folder: ``final.def``, ``synth.v``)
and its sign-off run (``signoff/acq_engine``: ``report.json``, ``power/instances.tsv``,
``parasitics/typ_1p20V_25C.spef``), named on the command line as ``POWER_LAYOUT`` and
``POWER_SIGNOFF``. They wrote to ``build/power/base`` (the release 1.5 run). The release 1.5
linear run annotated that run's counts again with the phase method of section Method and wrote
to ``build/power/r15``. Every figure below comes from these runs.

Method
------

``make power-breakdown`` reads the layout's DEF and a per-instance power table. Clock trees are
traced from the ``clk``, ``ring_clk`` and ``fe_clk`` ports through buffers, inverters and clock
gates, and a register is on a gated clock when its clock passes through an ``sg13g2_slgcp_1``.
The memory pin registers are the registers inside a wrapper, whose name is a macro's name less
the macro's instance name in the wrappers' RTL (``u_macro``). Hold cells are the
``sg13g2_dlygate*`` cells and the buffers the hold repair names ``hold*``, repair and port buffers
are the cells that the repair names (``rebuffer``, ``fanout``, ``load_slew``, ``max_cap``,
``wire``) and the port cells (``port_*``), and spares are the cluster cells ``spare_*``. A unit is
the top level of a cell's name. A cell whose name has lost its hierarchy in synthesis takes the
unit of the nearest named cell that it drives. The target stops on a cell that no class takes,
an instance missing from the table or not in the layout, a line it cannot read, and a sum that
differs from the run's reported power by more than 0.1%.

``make power-phases`` runs the bench's workload (``+test=workload``, seed 1) on the synthesized
netlist in the simulator, with the kit's memory models and cell models from the Liberty
functions. A generated top instantiates the unchanged bench and brings all 29,855 nets out, and
the harness reads them after every time step, so that a net makes at most one transition in a
step. It keeps each net's transitions and high time at two marks, which the design's own
registers set: the last falling edge of the ring's memory write enable
(``u_ring.u_main.mem_wr_en_q``) ends the load window, and the first rising edge of the
sequencer's search flag (``u_sequencer.searching_q``) starts the search window. The capture
window lies between them and contains the freeze (``u_capture.frozen_q`` rising). Each routed
net takes the activity of the simulated net that drives it, through the buffers, delay cells and
inverters the layout added, and the tie cells are constants. Ten nets inside logic that the
repair restructured (``remap*``) have no simulated net, and their activity is propagated from
their inputs, taken as independent. OpenROAD then annotates each window on the routed layout
with the typical Liberty and sign-off's typical SPEF, the ports driven and loaded as the block's
constraints state, and writes a power table per window. With the kit's memory views, the
memories' read data and the cells it drives kept no activity (their internal and switching power
was 0), so the run reads copies of the views whose read-data arcs, timed from the clock, are
combinational. In a run by hand with sign-off's own activity annotated, the power run then
reproduced sign-off's table exactly (27.41465 mW, no instance differing), and 0.37% above it
with the kit's views.

Each window is annotated twice. The phase table takes every pin's transitions in the window with
its static probability over the whole run. The power engine weights a state-dependent internal
energy (a Liberty ``when`` condition) and the leakage by the pins' static probabilities, so with
these held at the whole run's values every term is linear in the transitions. The windows' power,
weighted by their spans, then adds up to the whole run's, and the check is that sum within 1% of
sign-off's ``power_mw``. The second annotation takes the window's own static probabilities. It
follows the state within the window more closely, but it does not add up over the windows
(section Sum checks) and is not checked. The whole run must also lie within 1% of sign-off.

Release 1.5 base by class and unit
----------------------------------

Sign-off's power table (``power/instances.tsv``) by class, from ``make power-breakdown``. Its sum
is 27.4147 mW against the report's ``power_mw`` of 27.4147 mW (+0.0000%).

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Class
     - Cells
     - mW
     - Share
   * - Clock-tree buffers and inverters
     - 1,032
     - 6.502
     - 23.7%
   * - Clock gates
     - 4
     - 0.008
     - 0.0%
   * - Registers on gated clocks
     - 1,968
     - 0.938
     - 3.4%
   * - Registers on ungated clocks
     - 4,067
     - 17.825
     - 65.0%
   * - of them memory pin registers
     - 1,952
     - 9.073
     - 33.1%
   * - Hold delay cells
     - 2,721
     - 0.150
     - 0.5%
   * - Repair and port buffers
     - 7,127
     - 0.643
     - 2.3%
   * - Other logic
     - 29,742
     - 0.765
     - 2.8%
   * - Memories
     - 16
     - 0.548
     - 2.0%
   * - Spares
     - 3,240
     - 0.000
     - 0.0%
   * - Decoupling cells
     - 46,954
     - 0.036
     - 0.1%
   * - Fill
     - 130,932
     - 0.000
     - 0.0%
   * - **Total**
     - **227,803**
     - **27.415**
     - **100%**

None of the memory pin registers is on a gated clock. By unit, in mW (registers, logic with
hold and repair cells, and memories in the last three columns):

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 16 16 16

   * - Unit
     - mW
     - Share
     - Registers
     - Logic
     - Memories
   * - Clock trees
     - 6.502
     - 23.7%
     -
     -
     -
   * - ``u_snapshot``
     - 6.210
     - 22.7%
     - 6.187
     - 0.009
     - 0.014
   * - ``u_fft``
     - 5.234
     - 19.1%
     - 3.694
     - 1.016
     - 0.522
   * - ``u_cm_port``
     - 4.814
     - 17.6%
     - 4.370
     - 0.444
     -
   * - ``u_sequencer``
     - 1.504
     - 5.5%
     - 1.504
     - 0.000
     -
   * - ``u_aligner``
     - 1.371
     - 5.0%
     - 1.342
     - 0.015
     - 0.012
   * - ``u_ring``
     - 1.106
     - 4.0%
     - 1.066
     - 0.040
     -
   * - ``u_capture``
     - 0.530
     - 1.9%
     - 0.525
     - 0.005
     -
   * - ``u_resampler``
     - 0.080
     - 0.3%
     - 0.055
     - 0.023
     -
   * - Others (``u_detector``, resets, decoupling)
     - 0.064
     - 0.2%
     - 0.022
     - 0.005
     -

The registers on the ungated ``clk`` and the tree that clocks them take 89% of the workload's
power. Their data barely toggles, so their power is the clock pin's own internal energy.

Phase windows
-------------

The simulation ended at 19,750,254.9 ns (sign-off's workload 19,750,250.7 ns) with ``BENCH PASS``
and the bench's figures ``period_cycles`` 27,832 and ``hypothesis_cycles`` 418,529.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Window
     - From (ms)
     - To (ms)
     - Set by
   * - Load
     - 0
     - 0.4535
     - the ring's last table write (``mem_wr_en_q`` falling at 453,532.1 ns)
   * - Capture
     - 0.4535
     - 16.0214
     - FREEZE at 16,021,235.8 ns, 125 ns before the end of the window
   * - Search
     - 16.0214
     - 19.7503
     - ``searching_q`` high from 16,021,360.8 to 16,262,030.0 ns (one period) and from
       16,262,121.7 to 19,750,117.4 ns (15 periods)

Power by class in each window, in mW, from ``make power-phases`` with the whole run's static
probabilities (the release 1.5 linear run, section Sum checks):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class
     - Load
     - Capture
     - Search
     - Whole run
   * - Clock-tree buffers and inverters
     - 6.291
     - 6.291
     - 7.412
     - 6.502
   * - Clock gates
     - 0.007
     - 0.007
     - 0.012
     - 0.008
   * - Registers on gated clocks
     - 0.002
     - 0.001
     - 4.954
     - 0.937
   * - Registers on ungated clocks
     - 17.622
     - 17.591
     - 18.738
     - 17.808
   * - of them memory pin registers
     - 8.849
     - 8.841
     - 9.980
     - 9.056
   * - Hold delay cells
     - 0.069
     - 0.065
     - 0.514
     - 0.150
   * - Repair and port buffers
     - 0.301
     - 0.282
     - 2.188
     - 0.642
   * - Other logic
     - 0.165
     - 0.153
     - 3.363
     - 0.760
   * - Memories
     - 0.428
     - 0.418
     - 1.106
     - 0.548
   * - Decoupling cells
     - 0.036
     - 0.036
     - 0.036
     - 0.036
   * - **Total**
     - **24.920**
     - **24.844**
     - **38.324**
     - **27.391**

The memories draw 0.43 mW in the load and capture windows of this table, although their enables
are low there, because the whole run's probability of the enables weights every clock edge. The
table attributes the run's energy to the windows by their transitions. It does not give the
state-dependent share of a window that differs from the run. With each window's own static
probabilities (the release 1.5 run):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class
     - Load
     - Capture
     - Search
     - Whole run
   * - Clock-tree buffers and inverters
     - 6.291
     - 6.291
     - 7.412
     - 6.502
   * - Clock gates
     - 0.007
     - 0.007
     - 0.012
     - 0.008
   * - Registers on gated clocks
     - 0.002
     - 0.001
     - 4.396
     - 0.937
   * - Registers on ungated clocks
     - 18.156
     - 18.341
     - 18.515
     - 17.808
   * - of them memory pin registers
     - 9.224
     - 9.321
     - 9.726
     - 9.056
   * - Hold delay cells
     - 0.069
     - 0.065
     - 0.514
     - 0.150
   * - Repair and port buffers
     - 0.301
     - 0.282
     - 2.188
     - 0.642
   * - Other logic
     - 0.165
     - 0.153
     - 3.360
     - 0.760
   * - Memories
     - 0.029
     - 0.016
     - 10.977
     - 0.548
   * - Decoupling cells
     - 0.036
     - 0.036
     - 0.036
     - 0.036
   * - **Total**
     - **25.056**
     - **25.193**
     - **47.410**
     - **27.391**

With its own probabilities, by unit, the search window gives ``u_fft`` 23.69 mW (registers 7.45, logic 5.36, memories
10.87), the clock trees 7.41, ``u_snapshot`` 6.19, ``u_cm_port`` 4.88, ``u_sequencer`` 1.55,
``u_aligner`` 1.47, ``u_ring`` 1.11, ``u_capture`` 0.64 and ``u_resampler`` 0.39 mW. In the load
and capture windows the units stand within 0.1 mW of each other: ``u_snapshot`` 6.48 and 6.47,
the clock trees 6.29, ``u_cm_port`` 4.88, ``u_fft`` 2.73 and 2.82, ``u_sequencer`` 1.60,
``u_aligner`` 1.43, ``u_ring`` 1.04 and 1.11 mW. With the units' clock gates closed, the resampler,
aligner and detector draw almost nothing, but ``u_fft`` keeps 2.8 mW in its ungated memory pin
registers.

The largest groups, with the mean toggles per ``clk`` cycle at their clock pins (2.0 for a clock
that runs every cycle) and at their outputs:

.. list-table::
   :header-rows: 1
   :widths: 46 8 12 10 12

   * - Window and group
     - Cells
     - mW
     - Clock
     - Output
   * - Capture: ``u_snapshot.pair[*].bank[*].u_sram.rdata_q[*]``
     - 512
     - 2.604
     - 2.0
     - 0.0000
   * - Capture: ``u_snapshot.pair[*].bank[*].u_sram.wdata_q[*]``
     - 512
     - 2.012
     - 2.0
     - 0.0010
   * - Capture: ``u_snapshot.pair[*].pair_q[*]``
     - 256
     - 1.303
     - 2.0
     - 0.0000
   * - Capture: ``u_cm_port.u_output.entry_q[*][*]``
     - 256
     - 1.301
     - 2.0
     - 0.0000
   * - Capture: ``u_cm_port.u_input.entry_q[*][*]``
     - 128
     - 0.653
     - 2.0
     - 0.0000
   * - Search: ``u_fft.g_bank[*].u_bank.u_macro``
     - 4
     - 7.991
     - 2.0
     - 0.1066
   * - Search: ``u_fft.u_twiddle.u_macro``
     - 1
     - 2.825
     - 2.0
     - 0.2749
   * - Search: ``u_snapshot.pair[*].bank[*].u_sram.wdata_q[*]``
     - 512
     - 2.620
     - 2.0
     - 0.0000
   * - Search: ``u_snapshot.pair[*].bank[*].u_sram.rdata_q[*]``
     - 512
     - 2.045
     - 2.0
     - 0.0005
   * - Search: ``u_cm_port.u_output.entry_q[*][*]``
     - 256
     - 1.296
     - 2.0
     - 0.0000
   * - Search: ``u_fft.g_bank[*].u_bank.wdata_q[*]``
     - 128
     - 0.993
     - 2.0
     - 0.4657

The load window's groups are those of the capture window, within 0.01 mW. Every window's twelve
largest groups are in ``build/power/base/phases/phases.txt``.

Sum checks
----------

The release 1.5 run annotated each window with its own static probabilities, and its sum check
failed::

  sum of the instances 27.4147 mW, report 27.4147 mW, difference +0.0000% (limit 0.10%)
  power_classes: PASS
  time-weighted sum 29.3843 mW, whole run of the same simulation 27.3910 mW, sign-off 27.4147 mW
  sum against sign-off +7.185% (limit 1.0%), whole run against sign-off -0.086%
  power_classes: FAIL time-weighted sum 29.3843 mW differs from sign-off's 27.4147 mW by +7.185%

The whole run of this simulation, annotated as one window, comes within 0.086% of sign-off's
power, so the simulation and the tracing to the routed pins agree with sign-off's activity. The
windows do not add up because the power model is not linear in the activity. A state-dependent
energy (a Liberty ``when`` condition) is weighted by the product of its pins' static
probabilities, taken as independent. The memories' clock energy depends on ``A_MEN``, ``A_REN``
and ``A_WEN``, and on the FFT banks ``A_MEN`` and ``A_REN`` are one net. Averaged over the whole
run, the enables' probabilities shrink by the search window's share of the time, and their
product shrinks by its square. The memories give 0.548 mW over the whole run and 2.086 mW as the
time-weighted sum of the windows. The registers give 18.745 mW and 19.201 mW in the same two
ways. The clock trees, hold cells, repair buffers and other logic agree to 0.001 mW. The search
window's own memory figure is low for the same reason, since within it the engine still counts
``A_MEN`` and ``A_REN`` as independent. The memories are left out of the decoupling derivation
below.

The release 1.5 linear run took that run's counts (the netlist's 29,855 probed nets are the
same) and annotated each window with the whole run's static probabilities as well, as section
Method describes. Its windows add up to the whole run to the fourth decimal, and the check passes::

  Class                                        linear sum   own sum  whole run
  Registers on gated clocks                         0.937     0.831      0.937
  Registers on ungated clocks                      17.808    18.370     17.808
  Memories                                          0.548     2.086      0.548
  time-weighted sum 27.3910 mW, whole run of the same simulation 27.3910 mW, sign-off 27.4147 mW
  sum against sign-off -0.086% (limit 1.0%), against the whole run +0.0000%, whole run against sign-off -0.086%
  with the windows' own probabilities 29.3843 mW, +7.185% against sign-off (not checked)
  power_phases: PASS

Decoupling from the search window
---------------------------------

In the search window the standard cells draw 36.388 mW of dynamic power (internal and switching,
memories and leakage left out), so::

   C_sw = P / (V^2 f) = 36.388 mW / (1.44 V^2 * 120 MHz) = 210.6 pF per cycle

against 155.1 pF from the whole run of the same simulation, which matches the specification's
155 pF. With the whole run's probabilities (the release 1.5 linear run) the search window's
standard cells draw 37.172 mW, or 215.1 pF. The derivation takes the window's own
probabilities, from which the held nets of the intrinsic capacitance are also found, so that
both describe the same state. ``make intrinsic-capacitance-search`` runs ``make intrinsic-capacitance`` with the search
window's activity (``INTRINSIC_ACTIVITY``): the cells give 378.2 pF, as before, and the held nets
135.0 pF (104.3 pF of ground capacitance held high and 30.7 pF of coupling), 513.2 pF in all,
against 496.3 pF at the whole run's activity (the same target with sign-off's activity on this
layout, 2 min 46 s). More nets hold high through a search cycle. ``make power-decoupling`` then
gives::

   droop = C_sw / (C_sw + C_intrinsic + C_decap) = 210.6 / (210.6 + 513.2 + 1,600.5) = 9.06%

above the 7% that the specification's derivation allows. For 7%::

   C_sw * (1 / 0.07 - 1) = 2,798 pF, less 513.2 pF intrinsic = 2,284 pF of decoupling cells

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Decoupling cells
     - ``decap_8``
     - ``decap_4``
     - pF
   * - In the release 1.5 layout, 30.0% of each free span
     - 43,182
     - 3,772
     - 1,600.5
   * - Needed for 7%, 41.8% of each free span
     - 61,847
     - 4,968
     - 2,284
   * - At the flow's share limit of 50%
     - 75,453
     - 5,818
     - 2,783

The counts are fitted as the flow places the cells (flow script ``decaps.tcl``): the same share
of every free span from its west end, ``decap_8`` first, at 35.5 and 17.9 fF. The free spans are
taken from the routed layout with its decoupling and fill sites free and the spare outlines and
north rows kept out: 21,893 spans and 1,170,003 sites, against 1,170,970 sites at the flow's
placement (``global_route.log``), whose difference the repair after routing took. The present
target gives 0.300 of each span on these spans, as the flow found. The rows can hold the
2,284 pF at 41.8%, within the 50% limit, which leaves 58% of every span free for the repair after
routing. The flow's ``decap_target`` would have to be at least 2,284 pF, against 1,600 pF now. The flow's
settings are not changed here. The new layouts must be measured again, since their search-window
power and held nets will differ.

Bad inputs
----------

Each ``-bad`` target was run once on this run's files and refused every bad input:

::

  refused as expected: unknown: power_classes: FAIL 1 instances not classified: _23734_ (sg13g2_nand2_9, no Liberty cell)
  refused as expected: truncated: power_classes: FAIL build/power/base/bad_breakdown/truncated.tsv: 27804 instances of the layout missing, ...
  refused as expected: unparsed: power_classes: FAIL build/power/base/bad_breakdown/unparsed.tsv:5000: unparsed line: FILLER_123_5128 ...
  refused as expected: high: power_classes: FAIL sum of the instances 27.4695 mW differs from the report 27.4147 mW by +0.200%
  power_bad breakdown: PASS (4 of 4 bad inputs refused)
  refused as expected: table: intrinsic_capacitance: FAIL unparsed activity line: ...
  intrinsic_capacitance_bad: PASS (4 of 4 bad inputs refused)

In the release 1.5 run the time-weighted sum also failed on the good files, so its bad input (the
capture window 5% high) only showed the deviation grow from +7.2% to +10.8%. On the linear run's
files, ``make power-phases-bad`` makes the capture window of the linear table 5% high and drops
the search window's transitions and high time from the counts, through the windows step and a
power run of that window, and both fail on the sum that passes on the good files::

  refused as expected: whole_off: power_classes: FAIL whole run of the simulation 28.7606 mW differs from sign-off's 27.4147 mW by +4.909%
  refused as expected: window_off: power_classes: FAIL time-weighted sum 28.3702 mW differs from sign-off's 27.4147 mW by +3.485%
  refused as expected: dropped: power_classes: FAIL time-weighted sum 20.1650 mW differs from sign-off's 27.4147 mW by -26.445%
  refused as expected: counts: power: FAIL 19992 count rows for 29855 nets in build/power/r15/bad_phases/counts.txt
  power_bad phases: PASS (4 of 4 bad inputs refused)

Run times
---------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Time
   * - ``make power-breakdown``, ``-bad``
     - 8 s, 28 s
   * - ``make power-phases``: probe, cell models and build
     - under 10 s
   * - the workload in the simulator, one thread
     - 29 min
   * - the windows' activity on 154,205 pins, four power runs on four threads, tables
     - 2 min
   * - ``make power-phases-bad``
     - 53 s
   * - ``make intrinsic-capacitance-search`` (four ngspice runs at a time), ``-bad``
     - 3 min 34 s, 11 s
   * - ``make power-decoupling``
     - 9 s
   * - release 1.5 linear run: windows, seven power runs on three threads, tables
     - 3 min 51 s
   * - release 1.5 linear run: ``make power-phases-bad``
     - 3 min 7 s

The first ``make power-phases`` stopped at the power runs, because their make rule was changed
while the simulation ran. The second run took the first run's counts. The release 1.5 linear run
took them as well, with its seven power runs on three threads beside a simulation.

Not checked
-----------

* The time-weighted sum of the windows with their own probabilities is not checked. It is +7.185%
  against sign-off on release 1.5, for the reason given under Sum checks.
* The memories' power in every window rests on the engine's independence of ``A_MEN`` and
  ``A_REN``, and is low by an amount not measured.
* The activity of the ten restructured nets is propagated, not simulated.
* The late change and the threshold-change revisions were not run.
* The decoupling counts are fitted to release 1.5's free spans, not placed by the flow, and the
  droop remains a charge-sharing estimate at the typical corner.

Changes and what they gave
--------------------------

Each change was chosen from the tables of section Release 1.5 base by class and unit, judged at
the stage named, and measured in sign-off's power check (``power_mw``, typical corner, the
locked workload). The intermediate layouts were working-tree builds whose sign-off ran with
``--only`` on the base revision; their folders were not kept, and these figures come from their
logs as read at the time.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Change
     - Expected
     - Measured
   * - Clock gates on the single-port memories' pin registers, the snapshot pairs' output
       registers and the response queue (specification, section Clock gates)
     - Most of the 9.07 mW of the memory pin registers on the free clock, and of the pairs'
       1.2 mW and the queue entries' 1.3 mW, since their inputs change only around an access
     - 27.41 to 20.05 mW on the base, sequential power 18.76 to 12.74 mW and the clock tree
       6.51 to 5.20 mW; but setup fell to +0.251 ns, below release 1.5's +0.381 ns, because the
       gates lengthened the tree and the balanced memory clocks came later
   * - Memory clock pins about 0.25 ns before the registers' mean, and 0.45 ns of setup kept in
       hand by every repair after the tree (design review rows R5 and P4)
     - Setup back above +0.381 ns on the memory reads at a small cost in clock buffers
     - +0.503 ns at 20.10 mW (+0.05 mW)
   * - Clock drivers whose loads read over 0.25 ns after routing take the next drive (row P5)
     - Transition and skew limits kept, no power change to speak of
     - 20.51 mW, setup +0.569 ns, hold +0.086 ns
   * - Decoupling cells sized from the search window, 2,300 pF (section Decoupling from the
       search window)
     - No dynamic power, since the cells only leak
     - The flow's slack +0.489 ns; power within 0.02 mW
   * - The final RTL (one gate for the queue, no reset term in any enable), memory clock pins
       that route more than 0.32 ns early given one more buffer after routing, and 0.15 ns of
       hold kept at the sample port's registers (design review rows P8 and P9)
     - No power change to speak of; skew under 0.6 ns and hold at least 0.05 ns with both
       Liberty copies
     - See the README's release 1.6 table: the ``make signoff`` run of the final layouts

The hold delay cells were weighed and not changed: in release 1.5 they drew 0.150 mW (2,721
cells), under 0.6% of the workload, so fewer of them could not give a tenth of the goal. The
early memory clocks changed their number only a little (2,983 on the interim base of section
After against 2,721). Resizing repair cells down where the routed slack allows was not tried,
since repair and port buffers draw 0.66 mW in all.

Changes that did not help, on the way to the final layouts:

* A memory clock aim of 0.20 ns: the tree's levels are about 0.2 ns apart, so most pins fell
  back to a leaf net 0.05 to 0.10 ns early, flow setup dropped from +0.548 to +0.471 ns, and the
  registers' latest arrival rose, so the skew over all sinks read 0.605 ns.
* Trying a twin with its parent's driver as built: right in itself and kept, but alone it did not
  bound the routed offsets, since the placement estimate read the code and twiddle memories'
  pins 0.13 to 0.15 ns later than the routed layout.
* A weaker drive on an early twin after routing: from ``sg13g2_buf_8`` to ``sg13g2_buf_2`` the
  pin came 0.02 ns later before its transition limit stopped it, and the skew read 0.623 ns.
  One more buffer after the twin replaced it.

After
-----

The tables below are of an interim base, not of the final layouts, whose tables are in section
Release 1.6 layouts: its RTL had four gates on the
queue's entries and a reset term in the memory and pair enables (20 new gates), and its layout
had neither the memory clock buffers added after routing nor the sample port's hold margin. The
final layouts' power is sign-off's ``power_mw`` of the release run named in the README.

The new base run reads the new base layout (``final.def``, ``synth.v``), whose RTL has the 20
clock gates of the specification's section Clock gates, and an interim sign-off run of that
layout (``report.json``, ``power/instances.tsv``, ``parasitics/typ_1p20V_25C.spef``). Both were
copied from the main build into ``build/base_src`` before the runs. The layout folder's
``final.def`` equals the flow's ``final.def`` and the interim sign-off run's export, byte for
byte. The interim run ended in SIGNOFF FAIL on its ``rtl``, ``crossings`` and ``goals`` checks,
and its ``power`` check passed. The new base run wrote to ``build/power/new_base``.

The main sign-off run of the same layout finished during the work. Its ``power/instances.tsv``
is byte for byte that of the interim run, its ``power_mw`` is the same 20.5319 mW, and
``make power-breakdown`` on it gives the same tables. Its typical SPEF differs from the interim
run's only in the date line.

New base by class and unit
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's power table by class, from ``make power-breakdown``, against release 1.5. Its sum is
20.5319 mW against the report's ``power_mw`` of 20.5319 mW (+0.0000%), 25.1% below release 1.5's
27.4147 mW.

.. list-table::
   :header-rows: 1
   :widths: 36 12 12 10 15 15

   * - Class
     - Cells
     - mW
     - Share
     - Cells, 1.5
     - mW, 1.5
   * - Clock-tree buffers and inverters
     - 1,210
     - 5.554
     - 27.1%
     - 1,032
     - 6.502
   * - Clock gates
     - 24
     - 0.045
     - 0.2%
     - 4
     - 0.008
   * - Registers on gated clocks
     - 3,324
     - 1.053
     - 5.1%
     - 1,968
     - 0.938
   * - of them memory pin registers
     - 844
     - 0.119
     - 0.6%
     - 0
     - 0.000
   * - Registers on ungated clocks
     - 2,711
     - 11.689
     - 56.9%
     - 4,067
     - 17.825
   * - of them memory pin registers
     - 1,108
     - 5.443
     - 26.5%
     - 1,952
     - 9.073
   * - Hold delay cells
     - 2,983
     - 0.137
     - 0.7%
     - 2,721
     - 0.150
   * - Repair and port buffers
     - 7,359
     - 0.661
     - 3.2%
     - 7,127
     - 0.643
   * - Other logic
     - 31,553
     - 0.791
     - 3.9%
     - 29,742
     - 0.765
   * - Memories
     - 16
     - 0.550
     - 2.7%
     - 16
     - 0.548
   * - Spares
     - 3,312
     - 0.000
     - 0.0%
     - 3,240
     - 0.000
   * - Decoupling cells
     - 67,299
     - 0.051
     - 0.2%
     - 46,954
     - 0.036
   * - Fill
     - 115,620
     - 0.000
     - 0.0%
     - 130,932
     - 0.000
   * - **Total**
     - **235,411**
     - **20.532**
     - **100%**
     - **227,803**
     - **27.415**

The 20 new gates put 844 memory pin registers (the single-port wrappers' ``addr_q`` and
``wdata_q``), the 256 ``pair_q`` registers and the 256 response queue entries on gated clocks, so
1,356 registers moved from the ungated to the gated class. The ungated registers fall from
17.825 to 11.689 mW and the ungated memory pin registers from 9.073 to 5.443 mW, while the gated
registers rise from 0.938 to 1.053 mW. The clock tree has 178 more cells (1,210) and draws
0.948 mW less (5.554 mW), since the gated registers' clock pins now hang below closed gates. The
20 ``clkbuf_memory_*`` buffers that drive the memory clocks draw 0.449 mW in every window of
the phase table below. By unit, in mW:

.. list-table::
   :header-rows: 1
   :widths: 24 11 10 11 11 11 11 11

   * - Unit
     - mW
     - Share
     - Registers
     - Logic
     - Gates
     - Memories
     - mW, 1.5
   * - Clock trees
     - 5.554
     - 27.1%
     - 
     - 
     - 
     - 
     - 6.502
   * - ``u_fft``
     - 4.771
     - 23.2%
     - 3.200
     - 1.040
     - 0.007
     - 0.524
     - 5.234
   * - ``u_cm_port``
     - 3.519
     - 17.1%
     - 3.074
     - 0.437
     - 0.007
     - 
     - 4.814
   * - ``u_snapshot``
     - 2.672
     - 13.0%
     - 2.623
     - 0.014
     - 0.022
     - 0.014
     - 6.210
   * - ``u_sequencer``
     - 1.506
     - 7.3%
     - 1.506
     - 0.000
     - 
     - 
     - 1.504
   * - ``u_ring``
     - 1.113
     - 5.4%
     - 1.065
     - 0.048
     - 
     - 
     - 1.106
   * - ``u_aligner``
     - 0.702
     - 3.4%
     - 0.669
     - 0.016
     - 0.005
     - 0.012
     - 1.371
   * - ``u_capture``
     - 0.534
     - 2.6%
     - 0.527
     - 0.007
     - 
     - 
     - 0.530
   * - ``u_resampler``
     - 0.085
     - 0.4%
     - 0.056
     - 0.027
     - 0.002
     - 
     - 0.080
   * - Decoupling
     - 0.051
     - 0.2%
     - 
     - 
     - 
     - 
     - 0.036
   * - ``u_main_reset``
     - 0.016
     - 0.1%
     - 0.016
     - 0.000
     - 
     - 
     - 0.016
   * - ``u_detector``
     - 0.006
     - 0.0%
     - 0.003
     - 0.001
     - 0.002
     - 
     - 0.007
   * - ``u_ring_reset``
     - 0.002
     - 0.0%
     - 0.002
     - 0.000
     - 
     - 
     - 0.005

The registers on the ungated ``clk`` and the tree take 84% of the workload's power, against 89%
in release 1.5. ``u_snapshot`` falls from 6.210 to 2.672 mW and ``u_cm_port`` from 4.814 to
3.519 mW.

Phase windows of the new base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The simulation of the new base's synthesized netlist (31,649 probed nets) ended at
19,750,254.9 ns with ``BENCH PASS``, ``period_cycles`` 27,832 and ``hypothesis_cycles`` 418,529,
and its windows fall on exactly the times of release 1.5 (load to 453,532.1 ns, search from
16,021,360.8 ns). The activity of 103 routed nets inside logic that the repair restructured is
propagated from their inputs, against 10 in release 1.5. Power by class in each window, in mW,
with the whole run's static probabilities:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class
     - Load
     - Capture
     - Search
     - Whole run
   * - Clock-tree buffers and inverters
     - 5.317
     - 5.301
     - 6.641
     - 5.554
   * - Clock gates
     - 0.044
     - 0.043
     - 0.053
     - 0.045
   * - Registers on gated clocks
     - 0.060
     - 0.019
     - 5.488
     - 1.053
   * - of them memory pin registers
     - 0.053
     - 0.017
     - 0.550
     - 0.119
   * - Registers on ungated clocks
     - 11.501
     - 11.477
     - 12.567
     - 11.683
   * - of them memory pin registers
     - 5.238
     - 5.237
     - 6.313
     - 5.440
   * - Hold delay cells
     - 0.050
     - 0.047
     - 0.524
     - 0.137
   * - Repair and port buffers
     - 0.308
     - 0.286
     - 2.265
     - 0.660
   * - Other logic
     - 0.188
     - 0.174
     - 3.444
     - 0.792
   * - Memories
     - 0.428
     - 0.418
     - 1.118
     - 0.550
   * - Decoupling cells
     - 0.051
     - 0.051
     - 0.051
     - 0.051
   * - **Total**
     - **17.947**
     - **17.817**
     - **32.151**
     - **20.526**

With each window's own static probabilities:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class
     - Load
     - Capture
     - Search
     - Whole run
   * - Clock-tree buffers and inverters
     - 5.317
     - 5.301
     - 6.641
     - 5.554
   * - Clock gates
     - 0.044
     - 0.043
     - 0.053
     - 0.045
   * - Registers on gated clocks
     - 0.057
     - 0.019
     - 4.917
     - 1.053
   * - of them memory pin registers
     - 0.051
     - 0.017
     - 0.540
     - 0.119
   * - Registers on ungated clocks
     - 11.955
     - 12.041
     - 12.043
     - 11.683
   * - of them memory pin registers
     - 5.641
     - 5.640
     - 5.582
     - 5.440
   * - Hold delay cells
     - 0.050
     - 0.047
     - 0.524
     - 0.137
   * - Repair and port buffers
     - 0.308
     - 0.286
     - 2.263
     - 0.660
   * - Other logic
     - 0.187
     - 0.174
     - 3.444
     - 0.792
   * - Memories
     - 0.029
     - 0.016
     - 10.988
     - 0.550
   * - Decoupling cells
     - 0.051
     - 0.051
     - 0.051
     - 0.051
   * - **Total**
     - **17.999**
     - **17.979**
     - **40.926**
     - **20.526**

The sum checks of the new base run::

  sum of the instances 20.5319 mW, report 20.5319 mW, difference +0.0000% (limit 0.10%)
  power_classes: PASS
  time-weighted sum 20.5262 mW, whole run of the same simulation 20.5262 mW, sign-off 20.5319 mW
  sum against sign-off -0.028% (limit 1.0%), against the whole run +0.0000%, whole run against sign-off -0.028%
  with the windows' own probabilities 22.3122 mW, +8.671% against sign-off (not checked)
  power_phases: PASS

As on release 1.5, the windows with their own probabilities do not add up (+8.7%), and again
the memories (2.088 against 0.550 mW) and the registers make the difference. In the search
window of the linear table ``u_fft`` draws 14.70 mW, the clock trees 6.64, ``u_cm_port`` 3.52,
``u_snapshot`` 2.66, ``u_sequencer`` 1.51, ``u_ring`` 1.12 and ``u_aligner`` 0.94 mW. In the
load and capture windows the clock trees draw 5.32 and 5.30 mW, ``u_cm_port`` 3.52,
``u_snapshot`` 2.68 and 2.67, and ``u_fft`` 2.51 and 2.46 mW.

The largest groups of the linear table, with the mean toggles per ``clk`` cycle at their clock
pins (2.0 for a clock that runs every cycle) and at their outputs:

.. list-table::
   :header-rows: 1
   :widths: 46 8 12 10 12

   * - Window and group
     - Cells
     - mW
     - Clock
     - Output
   * - Capture: ``u_snapshot.pair[*].bank[*].u_sram.rdata_q[*]``
     - 512
     - 2.427
     - 2.00
     - 0.0000
   * - Capture: ``u_cm_port.u_input.entry_q[*][*]``
     - 128
     - 0.654
     - 2.00
     - 0.0000
   * - Capture: ``u_aligner.g_bank[*].u_bank.rdata_q[*]``
     - 128
     - 0.607
     - 2.00
     - 0.0000
   * - Capture: ``u_fft.g_bank[*].u_bank.rdata_q[*]``
     - 128
     - 0.598
     - 2.00
     - 0.0000
   * - Capture: ``u_fft.g_bank[*].u_bank.wdata_q[*]``
     - 128
     - 0.598
     - 2.00
     - 0.0000
   * - Capture: ``u_cm_port.u_input.data_q[*]``
     - 64
     - 0.589
     - 2.00
     - 0.5000
   * - Search: ``u_snapshot.pair[*].bank[*].u_sram.rdata_q[*]``
     - 512
     - 2.430
     - 2.00
     - 0.0005
   * - Search: ``u_fft.g_bank[*].u_bank.wdata_q[*]``
     - 128
     - 1.106
     - 2.00
     - 0.4657
   * - Search: ``u_fft.g_bank[*].u_bank.u_macro``
     - 4
     - 0.936
     - 2.00
     - 0.1066
   * - Search: ``u_fft.g_bank[*].u_bank.rdata_q[*]``
     - 128
     - 0.931
     - 2.00
     - 0.2132
   * - Search: ``u_cm_port.u_input.entry_q[*][*]``
     - 128
     - 0.654
     - 2.00
     - 0.0000
   * - Search: ``u_aligner.g_bank[*].u_bank.rdata_q[*]``
     - 128
     - 0.619
     - 2.00
     - 0.0091
   * - Search: ``u_cm_port.u_input.data_q[*]``
     - 64
     - 0.589
     - 2.00
     - 0.4999
   * - Search: ``clkbuf_memory_*``
     - 20
     - 0.449
     - 2.00
     - 1.9998

The snapshot's read data registers (``rdata_q``, on the free clock) are now the largest group in
every window, at 2.43 mW. Their clock pins toggle in every cycle and their outputs almost never.
Of release 1.5's largest capture groups, ``wdata_q`` of the snapshot wrappers, ``pair_q`` and the
output queue's ``entry_q`` have left the list, since their clocks are gated. The FFT banks' and
the aligner's pin registers and the input queue's ``entry_q`` keep a free clock and now follow
in the list. The load window's groups are those of the capture window within 0.004 mW. Every
window's twelve largest groups are in ``build/power/new_base/phases/phases.txt``.

Decoupling of the new base
~~~~~~~~~~~~~~~~~~~~~~~~~~

In the search window, with its own probabilities, the standard cells draw 29.876 mW of dynamic
power, so::

   C_sw = P / (V^2 f) = 29.876 mW / (1.44 V^2 * 120 MHz) = 172.9 pF per cycle

against 210.6 pF on release 1.5 and 115.2 pF over the whole run of the new base. With the whole
run's probabilities the window gives 30.972 mW, or 179.2 pF. ``make
intrinsic-capacitance-search`` gives 393.3 pF of cells and 144.4 pF of held nets (109.8 pF of
ground capacitance held high and 34.6 pF of coupling), 537.8 pF at the search window's activity.
The layout's DEF has 62,245 ``sg13g2_decap_8`` and 5,054 ``sg13g2_decap_4``, 2,300.2 pF, and
``make power-decoupling`` gives::

   droop = C_sw / (C_sw + C_intrinsic + C_decap) = 172.9 / (172.9 + 537.8 + 2,300.2) = 5.74%

within the specification's 7%, and 5.94% with the linear window's 179.2 pF
(``POWER_DECOUPLING_WINDOW=search_linear``). For 7% the new base needs 2,297 pF in all, or
1,759 pF of decoupling cells (32.4% of each free span). The cells placed at 41.5% of each span
exceed that by 541 pF, because the target of 2,300 pF was derived from release 1.5's search
window. The flow's settings are not changed here.


At the whole run's activity from sign-off (``make intrinsic-capacitance`` with the interim run's
activity) the new base has 393.3 pF of cells and 125.7 pF of held nets, 519.0 pF.

Bad inputs of the new base run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ``-bad`` target was run once on the new base run's files and refused every bad input::

  refused as expected: unknown: power_classes: FAIL 1 instances not classified: _25517_ (sg13g2_nand2_9, no Liberty cell)
  refused as expected: truncated: power_classes: FAIL build/power/new_base/bad_breakdown/truncated.tsv: 35412 instances of the layout missing, ...
  refused as expected: unparsed: power_classes: FAIL build/power/new_base/bad_breakdown/unparsed.tsv:5000: unparsed line: FILLER_125_5496 ...
  refused as expected: high: power_classes: FAIL sum of the instances 20.5729 mW differs from the report 20.5319 mW by +0.200%
  power_bad breakdown: PASS (4 of 4 bad inputs refused)
  refused as expected: whole_off: power_classes: FAIL whole run of the simulation 21.5525 mW differs from sign-off's 20.5319 mW by +4.971%
  refused as expected: window_off: power_classes: FAIL time-weighted sum 21.2284 mW differs from sign-off's 20.5319 mW by +3.392%
  refused as expected: dropped: power_classes: FAIL time-weighted sum 14.4686 mW differs from sign-off's 20.5319 mW by -29.531%
  refused as expected: counts: power: FAIL 19992 count rows for 31649 nets in build/power/new_base/bad_phases/counts.txt
  power_bad phases: PASS (4 of 4 bad inputs refused)
  refused as expected: table: intrinsic_capacitance: FAIL unparsed activity line: u_snapshot.pair[0].bank[0].u_sram.u_macro.A_DOUT[5] ...
  intrinsic_capacitance_bad: PASS (4 of 4 bad inputs refused)

Run times of the new base run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Time
   * - probe, cell models, build and the workload in the simulator, one thread
     - 23 min
   * - ``make power-breakdown`` and ``make power-phases`` from the counts: windows, seven power
       runs on four threads, tables
     - 3 min 26 s
   * - ``make power-breakdown-bad``, ``make power-phases-bad``
     - 26 s, 2 min 22 s
   * - ``make intrinsic-capacitance-search`` (four ngspice runs at a time)
     - 2 min 16 s
   * - ``make intrinsic-capacitance`` with sign-off's activity, ``-bad``
     - 2 min 31 s, 11 s
   * - ``make power-decoupling``, each window
     - 7 s

After the simulation, a change to the probe's script made ``make`` build and start the
simulation again. That run was stopped, and the targets took the finished run's counts
(``make -o``), with the probe's net list unchanged.

Not checked on the new base
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The windows with their own probabilities do not add up (+8.671% against sign-off) and are not
  checked. The memories' power in each window still rests on the engine's independence of
  ``A_MEN`` and ``A_REN``.
* The activity of the 103 restructured nets is propagated, not simulated.
* The interim sign-off run, whose tables these are, ended in SIGNOFF FAIL on ``rtl``,
  ``crossings`` and ``goals``. Its power check passed, and its power table equals the main
  sign-off run's. The main sign-off run's verdict is FAIL as well and was not examined here.
* The late change and the threshold-change revisions were not run on the new RTL.
* The droop remains a charge-sharing estimate at the typical corner, and the decoupling needed
  for 7% is fitted to the free spans, not placed by the flow.

Release 1.6 layouts
-------------------

The same targets ran once more on the final base of release 1.6: the layout of the release run
(``make release`` on commit 04d8ef9, a clean checkout; its ``flow`` folder) and that run's
sign-off of ``acq_engine`` (SIGNOFF PASS, ``power_mw`` 20.4888 mW), named on the command line as
``POWER_LAYOUT``, ``POWER_NETLIST`` and ``POWER_SIGNOFF``. The simulation ran on that run's
``synth.v``. The targets wrote to ``build/power/base`` of the working tree. These tables replace
those of section After for the final layouts; the late change and the threshold-change
revisions were not run.

Sign-off's power table by class (``make power-breakdown``), whose sum is 20.4888 mW against the
report's 20.4888 mW (+0.0000%), 25.3% below release 1.5's 27.4147 mW::

  Class                                           Count        mW   Share
  Clock-tree buffers and inverters                 1204     5.490   26.8%
  Clock gates                                        21     0.040    0.2%
  Registers on gated clocks                        3324     1.062    5.2%
    of them memory pin registers                    844     0.119    0.6%
  Registers on ungated clocks                      2711    11.695   57.1%
    of them memory pin registers                   1108     5.444   26.6%
  Hold delay cells                                 2937     0.143    0.7%
  Repair and port buffers                          7250     0.692    3.4%
  Other logic                                     31478     0.766    3.7%
  Memories                                           16     0.550    2.7%
  Spares                                           3240     0.000    0.0%
  Decoupling cells                                67411     0.051    0.3%
  Fill                                           112743     0.000    0.0%
  Total                                          232335    20.489  100.0%

The 21 clock gates are the four of release 1.5 and the 17 that release 1.6 adds (specification,
section Clock gates). By unit::

  Unit                      Count        mW   Share  registers     logic   gates  memories   other
  (clock trees)              1204     5.490   26.8%      0.000     0.000   0.000     0.000   5.490
  u_fft                     14855     4.772   23.3%      3.212     1.028   0.007     0.524   0.000
  u_cm_port                  5290     3.553   17.3%      3.083     0.468   0.002     0.000   0.000
  u_snapshot                 9289     2.669   13.0%      2.620     0.014   0.022     0.014   0.000
  u_sequencer                2107     1.507    7.4%      1.506     0.001   0.000     0.000   0.000
  u_ring                     1819     1.108    5.4%      1.064     0.044   0.000     0.000   0.000
  u_aligner                  3637     0.703    3.4%      0.670     0.016   0.006     0.012   0.000
  u_capture                  1353     0.530    2.6%      0.524     0.006   0.000     0.000   0.000
  u_resampler                5941     0.080    0.4%      0.055     0.022   0.002     0.000   0.000

Hold cells: 2,937, of them 1,807 delay gates (1,498 ``sg13g2_dlygate4sd3_1``, 233 ``sd2``, 76
``sd1``) and 1,130 buffers of the hold repair, against 2,721 in release 1.5; they draw 0.143 mW.
Memory clock pins: the 20 pins arrive from 0.304 ns before to 0.013 ns after the registers' mean
of 1.892 ns at the slow corner (0.183 ns before to 0.001 ns before at typical, 0.124 to 0.004 ns
before at fast), and the skew over all 5,616 ``clk`` sinks is 0.559, 0.323 and 0.196 ns
(``make check-clock-tree`` of the release run). In release 1.5 no memory pin came more than
0.085 ns early.

The phase windows (``make power-phases``) add up to the whole run within the check's limit::

  Window       From ms     To ms   Span ms  linear mW    own mW
  load          0.0000    0.4535    0.4535     17.893    17.947
  capture       0.4535   16.0214   15.5678     17.788    17.953
  search       16.0214   19.7503    3.7289     32.037    40.806
  time-weighted sum 20.4806 mW, whole run of the same simulation 20.4806 mW, sign-off 20.4888 mW
  sum against sign-off -0.040% (limit 1.0%), against the whole run +0.0000%, whole run against sign-off -0.040%
  with the windows' own probabilities 22.2674 mW, +8.680% against sign-off (not checked)
  power_phases: PASS

In the search window, with its own probabilities, the FFT draws 23.67 mW of the 40.81 mW, 10.88
mW of it in its memories; the clock trees draw 6.53 mW. The snapshot's read data registers
(``rdata_q``, 512 on the free clock) stay the largest register group in every window, 2.43 mW
over the whole run. Every window's twelve largest groups are in
``build/power/base/phases/phases.txt``.

Decoupling of the release 1.6 base::

  search window (search): standard cells 29.757 mW dynamic (internal and switching), memories 10.982 mW left out
  C_sw = P / (V^2 f) = 172.2 pF per cycle (make power-phases, 1.2 V, 120 MHz)
  intrinsic at the window's activity 525.4 pF (cells 388.6, held nets 136.8)
  decoupling cells in the layout: sg13g2_decap_8 62130, sg13g2_decap_4 5281, 2300.1 pF
  droop C_sw / (C_sw + C_intrinsic + C_decap) = 172.2 / (172.2 + 525.4 + 2300.1) = 5.74%
  for 7%: C_sw * (1/0.07 - 1) = 2288 pF, less the intrinsic 525.4 pF: 1762 pF of decoupling cells

The held nets are 105.9 pF of ground capacitance held high and 30.9 pF of coupling
(``make intrinsic-capacitance-search``). With the whole run's probabilities in the window
(``POWER_DECOUPLING_WINDOW=search_linear``) C_sw is 178.6 pF and the droop 5.94%. The flow's
2,300 pF take 42.6% of each free span, and 1,762 pF would take 33.3%; the settings stay as they
are, so the droop keeps about a fifth in hand.

Each ``-bad`` target refused every bad input on these files::

  power_bad breakdown: PASS (4 of 4 bad inputs refused)
  power_bad phases: PASS (4 of 4 bad inputs refused)

Times: the probe, cell models, build and workload in the simulator took under 20 minutes,
``make power-breakdown`` 3 s, ``make power-phases`` from the counts 1 min 14 s,
``make intrinsic-capacitance-search`` 1 min 14 s and ``make power-decoupling`` 3 s.
``make intrinsic-capacitance-bad`` and ``make intrinsic-capacitance`` with sign-off's activity
were not run on this layout.
