===============================
Bardejov-ACQ Integration Notes
===============================

The engine is delivered as one hard block, ``acq_engine``, in four revisions. The base revision
has the channel-manager port on the east edge. The late-change revision, ``acq_engine_eco``, has
it on the north edge with a tighter budget, for a top level that places the channel manager
north of the engine. Each has a threshold-change revision, ``acq_engine_fix`` and
``acq_engine_eco_fix``, in which a THRESHOLD of zero or below turns detection off (HYPOTHESIS bit
[58], *Bardejov-ACQ Interface*). The threshold change differs from its released layout only on
Metal1 to Metal3 and Via1 and Via2, so a chip that takes a released revision can change to the
fixed one on those masks alone. All four have the same outline, supply pins, clock tree and top
module name, ``acq_engine``. A 130 MHz grade of the base and the late change, ``acq_engine_130``
and ``acq_engine_130_eco``, has the same outline, pins, supply pins, modes and corners with a
``clk`` period of 7.692 ns; where its figures differ they are given beside the others. ``make
handoff`` writes the views of each of the six revisions to ``build/handoff/REVISION``. Every
figure in these notes is from the release 1.10 run (``make release`` on commit 60b82bf) unless it
names another.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Files in each revision's folder
   * - Layout
     - ``acq_engine.gds`` (cells and SRAMs merged), ``acq_engine.lef`` (abstract)
   * - Netlist
     - ``acq_engine.v``, routed, with scan chains and without fill
   * - Constraints
     - ``acq_engine.MODE_CORNER.sdc`` for the ``func`` and ``shift`` modes at the ``slow``,
       ``typ`` and ``fast`` corners (six files), and ``view_CORNER.sdc``, from which each timing
       view was written
   * - Parasitics
     - ``acq_engine_slow.spef``, ``acq_engine_typ.spef``, ``acq_engine_fast.spef``
   * - Timing views
     - ``acq_engine_slow_1p08V_125C.lib``, ``acq_engine_typ_1p20V_25C.lib``,
       ``acq_engine_fast_1p32V_m40C.lib``

Each timing view is written in OpenROAD's timer, the one that sign-off runs, from the hand-off's
own netlist, parasitics and ``view_CORNER.sdc``. Each is written in a session of its own, with only
that corner's libraries loaded, and from constraints without the ports' driving cell, which would
otherwise count in every arc.
The parasitics are the sign-off run's own, one file for each corner, copied from the run of the
same layout. Before they are copied, every net of each file is checked against the routed
database, with its instance pins and ports, and the run must have read the same ``final.def``.
``make handoff`` therefore needs a finished sign-off run (``make signoff``), which it takes from
``build/signoff`` unless ``SIGNOFF_FROM`` names another folder.

Constraints
===========

Each constraint file is plain SDC for one mode and one corner, and reads no other file. The
port budgets count from the mean clock arrival at the block's registers. The flow measures that
arrival on the built trees while it reads its constraints, and sign-off does so in a session of
its own for each mode and corner, where the budget of each clock counts from the register clock
pin nearest the mean arrival at that corner. The registers nearest the mean are near ties, within
0.2 ps, and the flow's timer and sign-off's pick different ones, which moved one port's slack by
11.8 ps in release 1.1. The hand-off files therefore name the pins that the sign-off run chose,
read from the constraints as its session held them, by ``-reference_pin``, and propagate the
clocks. The pin differs between corners,
hence one file for each mode and corner. A timer that holds several corners must read each
corner's file in a scenario of its own, with that corner's libraries and parasitics. The files
keep the flow's Tcl variables and ``expr``. ``view_CORNER.sdc`` is the functional file of that
corner without the driving cell.

``make handoff-constraints`` reads every file with the hand-off folder and the kit's libraries
alone, without a warning or a name that matches nothing, and compares every port's worst setup
and hold slack with the flow's own constraints on the routed layout, with the same reference
pins (run record Hand-off constraints). ``make handoff-signoff`` sets every port's setup and hold
slack of the hand-off against the sign-off run's, timed again from the layout, parasitics and
constraints that the run wrote, for each revision, mode and corner (run record Hand-off against
sign-off). Its sessions run in OpenROAD's timer, which sign-off runs, and every port figure of
all four revisions, the outputs included, equals sign-off's printed slack to 0.000 ps, with the
reference pins sign-off's in every mode and corner. In release 1.2, with the sessions in the
flow's own timer, the outputs lay up to 120 ps below sign-off's slacks: that timer reaches an
output delay's reference pin on early delays and credits reconvergence pessimism, where
sign-off's takes the late arrival without the credit. A chip timer that works like the flow's
timer will see the outputs up to that much lower.

Every timing figure of the block, the views and the constraint check read the flow platform's
copy of the kit's standard-cell Liberty (revision 0.1.3), as sign-off does, and the kit's memory
Liberty. The kit's own standard-cell Liberty is revision 0.1.4. Flat timing of all four revisions
with it (``make kit-liberty-timing`` in the release 1.10 run) shows no negative slack, no port
group over its budget and no capacitance or fanout violator. The worst setup slack at the slow
corner is +0.297 ns in the four 120 MHz revisions, 181 ps below sign-off's with revision 0.1.3,
and +0.024 ns in the grade. The least hold slack is +70 ps at the fast corner (grade +80 ps). Every
clock transition keeps the specification's 0.25 ns: at most 0.2401 ns at the slow corner in the
four 120 MHz revisions. The views hold only with revision 0.1.3.

Timing views
============

Each view's setup and hold arcs include the block's 5% derating but neither clock uncertainty nor
input delays, so the chip adds its own uncertainty. The clock-to-output and clock-tree arcs are
not derated, and the chip derates them as any cell arc. The tables are read at the transition at
the block's pin and at the total capacitance on the output net, the pin's own included. Each
input pin's capacitance includes the wire behind it.

``make check-views`` compares every arc of the six revisions' views, 1,060 for each corner, with
flat timing of the hand-off netlist, parasitics and ``view_CORNER.sdc`` in the same timer (run
record Timing views against flat timing). An arc agrees when it is within 3 ps or 0.5% of the flat
figure, whichever is larger. That covers the interpolation between table points and lies two
orders below the 0.25 ns setup uncertainty. Every arc agrees. ``make check-views-driven``
compares the same arcs at the transition of an ``sg13g2_buf_4`` driver as well, and every arc
agrees there too, since every pin meets one cell within 29.7 um (``make check-layout-final``). The figures below are from ``make check-views-driven`` on the six revisions of the
release 1.9 run; the least periods, which are compared with a report rounded to 10 ps, agree
within 4.73 ps (0.06%). The release 1.10 run gave ``VIEWS COMPARE PASS`` on all six revisions;
its largest differences were not read into this table. The views that the flow's own timer wrote for release 1.3 differ from flat
timing in OpenROAD's timer by up to 2.24 ps, and in the least period of ``clk`` at the slow
corner by 12.5 ps (run record Timing views against flat timing).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - Largest difference, all six revisions
     - Arc
   * - slow
     - -0.21 ps (0.02%)
     - ``cm_cmd_data[61]`` setup, rise, at the driver's transition (``acq_engine_eco_fix``)
   * - typ
     - -0.11 ps (0.00%)
     - ``fe_rst_n`` setup, rise, at the constraints' transition (``acq_engine``)
   * - fast
     - +0.08 ps (0.01%)
     - ``fe_rst_n`` setup, rise, at the constraints' transition (``acq_engine``)

Two limits of the views must be kept in mind:

- The reset ports' bound of one period, which ignores clock latency, is not in the views. They
  are timed as setup checks against their clocks, which allows 0.38 to 1.72 ns more. The chip
  must bound each reset path, from its source through the pin, by one period of the clock with
  clock latency ignored, as the block's constraints do.
- The ``min_pulse_width`` arcs were not compared, since OpenROAD's timer printed no pulse-width
  check for the block. Each is the widest of the cells' own minimum pulse widths plus the tree's
  difference between rise and fall delay, over the clock's register and memory clock pins,
  without derating. For ``clk`` at the typical corner the high pulse width is 0.265 ns at a zero
  transition.

Outline and pins
================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value, all four revisions
   * - Die width and height
     - 2,975.04 x 1,871.10 um (core 2,954.88 x 1,848.42 um)
   * - Signal pins
     - 182, on Metal2 and Metal3
   * - Routing layers used by the block
     - Metal1 to Metal5 for signals, Metal5 and TopMetal1 for the grid
   * - Layers free over the block
     - TopMetal2

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Ports
     - Base
     - Late change
     - Place
   * - ``cm_*``
     - East, Metal3
     - North, Metal2
     - Base: within 400 um of the north-east corner. Late change: the order below.
   * - ``fe_*``, ``ring_*``
     - West
     - West
     - ``fe_clk``, ``fe_rst_n``, ``fe_i``, ``fe_q``, ``ring_clk``, ``ring_rst_n``, ``ring_in``,
       ``ring_in_frame``, ``ring_out``, ``ring_out_frame``, 26 pins on Metal3 near the middle
   * - Clock, reset and test
     - South
     - South
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, 24 pins on
       Metal2 near the middle

Each data pin meets exactly one cell, an ``sg13g2_buf_2`` that buffers the input or drives the
output, and each clock pin meets the root buffer of its tree. No port cell stands more than
29.7 um from its pin in any of the six revisions (``make check-layout-final``, ``-eco``), so the
chip's driver
sees little more than the pin's capacitance, and the chip's antenna and crosstalk exposure ends at
the block's edge.

In the late-change revision the 132 ``cm_*`` pins stand on the north edge in this order from
west to east. Each pin is a Metal2 shape of 0.2 x 0.72 um against the die's north edge
(y = 1,870.38 to 1,871.10 um), and the offset is the pin's centre from the die's west edge.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Order
     - Pins
     - Offset (um)
   * - 1 to 64
     - ``cm_rsp_data[0]`` to ``cm_rsp_data[63]``
     - 2,626.08 + 2.4 x bit
   * - 65
     - ``cm_rsp_valid``
     - 2,779.68
   * - 66
     - ``cm_rsp_ready``
     - 2,782.08
   * - 67
     - ``cm_cmd_ready``
     - 2,789.28
   * - 68
     - ``cm_cmd_valid``
     - 2,791.68
   * - 69 to 132
     - ``cm_cmd_data[0]`` to ``cm_cmd_data[63]``
     - 2,794.08 + 2.4 x bit

The late change of release 1.4 adds no instance and resizes none. It moves the 132 port buffers
to the top row under their pins, and no path needed a repair. Every register, spare cell and
decoupling cell stays where the base has it.

Port budgets
============

Budgets count from the mean clock arrival at the block's port registers. The chip side of each
path has the share below, and the block has the rest of the period less 0.25 ns of setup
uncertainty. Hold uncertainty is 0.05 ns, the minimum delay outside is 0, and 5% derating applies
on both sides. Inputs are characterized with an ``sg13g2_buf_4`` driver and outputs with a 20 fF
load.

.. list-table::
   :header-rows: 1
   :widths: 20 16 32 32

   * - Ports
     - Clock
     - Chip share, base
     - Chip share, late change
   * - ``cm_*``
     - ``clk``
     - 3.33 ns (40%), block 4.75 ns
     - 4.5 ns (54%), block 3.58 ns
   * - ``fe_*``
     - ``fe_clk``
     - 109.97 ns (45%)
     - the same
   * - ``ring_*``
     - ``ring_clk``
     - 20.0 ns (50%)
     - the same
   * - ``scan_*``, ``test_mode``
     - chain's clock
     - 40%
     - the same

Clocks
======

The clock tree is the same in both revisions, cell for cell and sink for sink, and so are its
figures. The chip balances its ``clk`` tree to the block's insertion delay, which the timing
views carry.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Clock
     - Period
     - Figures at the block pin
   * - ``clk``
     - 8.333 ns
     - Latest arrival at the 5,616 sinks 2.32, 1.45 and 0.96 ns, and skew 0.532, 0.352 and
       0.246 ns, at the slow, typical and fast corners (the memory clock pins come up to 0.31 ns
       before the registers' mean). The limits are 3.0 and 0.6 ns.
   * - ``clk``, grade
     - 7.692 ns
     - Latest arrival 2.23, 1.38 and 0.92 ns, skew 0.480, 0.298 and 0.216 ns; memory clock pins
       up to 0.28 ns before the registers' mean
   * - ``ring_clk``
     - 40 ns
     - Small tree to 241 flops
   * - ``fe_clk``
     - 244.379 ns
     - Small tree to 198 flops

The three clocks are asynchronous to each other, and every crossing between them is inside the
block. The ring and sample ports are timed to ``ring_clk`` and ``fe_clk`` as they arrive at the
block's own pins. If the chip makes either clock by division, the neighbours on that port must
be clocked by the same divided clock, or a phase of it, and not by the undivided source.

Power and fill
==============

The supply pins are the vertical TopMetal1 straps of the block's grid, VDD and VSS alternating
across the whole width. The block's IR-drop figure assumes that the chip runs horizontal
TopMetal2 straps over the block, one VDD and one VSS strap every 100 um with the two rails
offset by 50 um, and joins them to every TopMetal1 strap they cross. The analysis places its
supply sources at these crossings (``signoff/acq_engine.power.toml``, generated from the routed
layout), and the same points serve both revisions, whose grids are the same.

The drops of the block and the chip add. The block holds its own drop to at most 3% on each
rail, VDD and VSS separately, measured from the crossing points. The chip grid must keep the
crossing points within the chip's own share of the total budget. A chip that feeds the block
more sparsely than assumed must rerun the block's analysis with its own pitch.

The rows of the four 120 MHz revisions hold 62,240 ``sg13g2_decap_8`` and 5,059
``sg13g2_decap_4`` cells, 2,300 pF at the typical corner, placed before detailed routing; the
grade's hold 62,197 and 5,179, 2,300.7 pF. With the block's own capacitance, 529.0 pF measured on
the routed base at the search window's activity (532.7 pF on the grade's base;
``make intrinsic-capacitance-search``), they make up more than the 2,288 pF that *Bardejov-ACQ
Specification*, section Decoupling cells, derives for 7% of local droop in the workload's
busiest window, and the charge-sharing estimate for the block as built is 5.68% (grade: 5.74%,
at 130 MHz). That estimate counts neither the
memories nor the chip's grid and decoupling; the chip should not count on more capacitance in the
block than these figures. The netlists carry the decoupling cells,
which LVS needs, and leave out the fill. The rest of the rows is filled with the kit's plain
fill cells, widest first. Metal and active density fill is left to the chip, so the kit's density rules were not run
on the block. The kit's main and extra DRC rules, the latch-up rules LU.c and LU.c1 among them,
found no marker on any of the six layouts of release 1.10 (run record Extra DRC rules on both
revisions, section Release 1.10). Narrow fill
cells slow the latch-up rules' set-up, since each adds a notch to the rows' merged substrate-tie
polygons, so fill that the chip adds in the block's rows should be wide too.

Spare cells
===========

Both revisions hold 180 clusters of spare gates on a 150 um grid over the rows, for a change of
the metal layers alone. Each cluster holds one each of the cells below, with every input tied
low and every output open.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Function
     - Cells
   * - Inverter, buffer
     - ``sg13g2_inv_2``, ``sg13g2_buf_4``
   * - NAND, NOR
     - ``sg13g2_nand2_2``, ``sg13g2_nand3_1``, ``sg13g2_nand4_1``, ``sg13g2_nor2_2``,
       ``sg13g2_nor3_2``, ``sg13g2_nor4_2``
   * - AOI, OAI
     - ``sg13g2_a21oi_2``, ``sg13g2_a22oi_1``, ``sg13g2_o21ai_1``
   * - Mux, XNOR
     - ``sg13g2_mux2_2``, ``sg13g2_xnor2_1``
   * - Ties
     - five ``sg13g2_tielo``, at most eight inputs on each

The gates are named ``spare_C_N`` and the ties ``spare_C_tie_N`` for cluster ``C``, and each tie
drives the net ``spare_C_tie_N_net``. Every register lies within 150 um (Manhattan distance) of the centre of a
cluster, and every gate drives a 150 um net with two loads within the 0.75 ns transition limit at
the slow corner (*Bardejov-ACQ Specification*, section Spare cells). A change takes a spare's
inputs off its tie net and joins them and its output to the nets of the change, on the metal
layers only; a tie left without loads may stay. The spares are fixed and dont_touch in the
database, and the netlists carry them as gates with open outputs. There are no spare
flip-flops, so a change that needs new state needs new base layers.

Resets
======

``rst_n``, ``ring_rst_n`` and ``fe_rst_n`` are active low and may be asserted at any time. Each is
synchronized in its own domain for assertion as well as release, so its clock must run. A reset
takes effect two edges after the port falls (three for the main logic) and must be held low for
at least two rising edges of its clock. Each may be asserted alone, and the outcome is given in
*Bardejov-ACQ Specification*, section Reset of one domain.

A main reset returns the settings to their defaults and empties the response queue, while the
twiddle and code-spectrum memories keep their contents. After ``rst_n`` the ring master must
therefore rewrite the settings, and any memory word it was writing when the reset came. The
channel manager must discard its expectation of responses pending at the reset.

Test
====

In functional mode ``scan_en`` and ``test_mode`` must be held at 0. Scan shift runs with both at
1 and every clock at 25 MHz. ``test_mode`` connects the three reset ports straight to the flops.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chain
     - Clock
     - Length
   * - 0 to 7
     - ``clk``
     - 699 or 700 flops each (5,596 in all)
   * - 8
     - ``ring_clk``
     - 241 flops
   * - 9
     - ``fe_clk``
     - 198 flops

What was not checked
====================

- The kit's density rules, since fill is the chip's.
- Crosstalk, for which no limit is given.
- The strict antenna deck that counts only a diode as a driver; sign-off's antenna check and the
  router's ran on all four revisions.
- Timing of the block inside the chip, and the chip grid's own drop.
- The timing views are written and compared with flat timing in OpenROAD's timer, which
  sign-off runs, so both sides of the comparison come from one timer. That the hand-off files give
  sign-off's slacks exactly is shown by ``make handoff-signoff``. No chip-level session has read
  the views.
- The block's local supply droop was estimated by charge sharing at the typical corner (5.74% in
  the search window of the workload),
  not by a transient analysis; the memories and the capacitance between the supply wires are not
  in the intrinsic figure.
