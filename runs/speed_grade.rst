Speed grade: 130 MHz
====================

The 130 MHz grade runs the main clock at 7.692 ns with every other limit of the 120 MHz part:
corners, 5% OCV, 0.25 and 0.05 ns of uncertainty, port budgets as shares of the period, the ring
and sample clocks, scan shift at 25 MHz, the outline, the pin places and the 16 SRAMs. It is
built from the released RTL as two revisions, ``acq_engine_130`` (``make grade``, layout in
``build/flow130``) and its late change ``acq_engine_130_eco`` (``build/eco130``). This record
gives the paths that fail at 7.692 ns before any change, each change with its expected and
measured gain, the changes that did not help, the memory clock offsets and the fastest clock of
each revision.

The path tables come from ``make speed-grade-paths`` (``scripts/speed_grade_paths.tcl``), which
times a layout at the slow corner in sign-off's timer, one session per cell Liberty (the flow
platform's copy, revision 0.1.3, which sign-off reads, and the kit's installed 0.1.4), and sorts
every ``clk`` endpoint below +0.1 ns into a class. The first class that matches takes the
endpoint: SRAM reads by the kind of the launching macro, SRAM inputs, clock-gate enables, the
``cm_*`` port paths, the 40-bit position accumulator of the resampler (``position_q``), the
butterfly, the rest of the resampler (window select and filter), and the rest. Stages count the
cells of the worst path, its launching register or macro included. On release 1.6's base with
the 120 MHz constraints and sign-off's reference pins the session reads +0.580005 ns, sign-off's
own figure, and +0.525357 ns with 0.1.4, the kit Liberty run's.

Before any change
-----------------

Release 1.6's routed layouts timed at 7.692 ns on the parasitics of the release 1.6 sign-off
runs (``flow/acq_engine_130.func.sdc`` and ``flow/acq_engine_130_eco.func.sdc``). The late
change's figures equal the base's in every class but the ``cm_*`` port.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 14 12 12 12

   * - Class
     - < 0, 0.1.3
     - < +0.1, 0.1.3
     - Worst, 0.1.3 (ns)
     - < 0, 0.1.4
     - Worst, 0.1.4 (ns)
     - Stages
   * - SRAM read, 1P 512x64 (snapshot, code)
     - 2
     - 10
     - -0.061
     - 2
     - -0.081
     - 2
   * - SRAM read, 1P 512x32 (twiddle)
     - 0
     - 1
     - +0.047
     - 0
     - +0.035
     - 2
   * - SRAM read, 2P 512x32 (FFT and aligner banks)
     - 0
     - 6
     - +0.023
     - 5
     - -0.022
     - 3
   * - SRAM inputs
     - 0
     - 0
     - +4.749
     - 0
     - +4.732
     - 3
   * - Clock-gate enables
     - 0
     - 0
     - +0.269
     - 0
     - +0.153
     - 20
   * - ``cm_*`` port, base (late change)
     - 0
     - 0
     - +1.615 (+0.514)
     - 0
     - +1.466 (+0.364)
     - 8
   * - Position accumulator
     - 0
     - 0
     - +0.741
     - 0
     - +0.410
     - 39
   * - Butterfly
     - 0
     - 0
     - +0.192
     - 8
     - -0.116
     - 39
   * - Resampler window and filter
     - 0
     - 0
     - +0.336
     - 0
     - +0.162
     - 23
   * - Rest
     - 0
     - 0
     - +0.481
     - 0
     - +0.141
     - 35
   * - All of ``clk``
     - 2
     - 17
     - -0.061
     - 15
     - -0.116
     -

The worst path with 0.1.3 is a read of ``u_snapshot.pair[1].bank[1]`` (``A_DOUT[47]`` to its
read-data register), release 1.6's worst path moved by the 0.641 ns of the period. With 0.1.4 the
butterfly's partial product (``weight_re_q[8]`` to ``partial_re_high_q[24]``) is worst, and the
two-port reads fail too. The ``cm_*`` worst path of the late change runs from ``cm_rsp_ready``.

A trial synthesis of the released RTL at 7.692 ns (30,590 cells against 30,565 at 8.333 ns) and
its placement (``build/flow130/placed.def``, ideal clocks, parasitics estimated from the
placement) read -0.108 ns with 0.1.3 and -0.490 ns with 0.1.4. Both worst paths are the
sequencer's carrier accumulator (``carrier_increment_q[0]`` to ``carrier_q[31]``, 42 stages, two
endpoints), in the class Rest, with the butterfly next (+0.072 ns, and -0.253 ns with 0.1.4).
Every SRAM read keeps at least +0.083 ns there, since the ideal clocks leave out the tree.

Changes
-------

Each change was judged at the flow's final report and measured by sign-off's timer. Runs A to F
are layouts of the working tree in build folders of their own, and the figures of run F's
layouts are those of the release run.

.. list-table::
   :header-rows: 1
   :widths: 6 36 22 36

   * - Run
     - Change and the gain it was expected to bring
     - Flow, slow setup
     - Measured
   * - A
     - Synthesis, placement and repair at 7.692 ns. The repairs keep 0.45 ns of setup at every
       stage after the tree and the memory clocks come about 0.25 ns early, so the reads and the
       butterfly were expected to close.
     - +0.113 ns
     - Sign-off +0.119 ns setup, +0.088 ns hold (``slack``, ``electrical`` and ``clocks`` only).
       The pin placer moved 123 of the 184 pins.
   * - B
     - Every pin placed as in the released base's DEF (design review row G2). No timing gain
       expected.
     - +0.248 ns
     - Pins equal to release 1.6's. The late change stopped at its base check: the first snapshot
       pair's memory clock pins read 0.50 ns, over the 0.25 ns clock limit. Their twin stood
       1.9 mm away and read 0.18 ns early at placement, 0.72 ns once routed (row G6).
   * - C
     - Twins within 1,200 um of their pins, and a register beyond the spare reach moved toward its
       cluster (row G8). Expected to remove the 0.50 ns transitions at a small cost to the first
       pair's reads, which lose their early clock.
     - +0.238 ns
     - SIGNOFF PASS on both revisions: setup +0.207 ns, hold +0.062 ns, 22.19 and 22.31 mW. With
       0.1.4 setup +0.106 ns but hold +0.028 ns on a scan path into ``u_resampler.theta_q[14]``,
       and 0.415 ns at ``u_fft.g_bank[3]``'s ``A_CLK``, behind a buffer added in the last
       routing round.
   * - D
     - Repairs keep 0.10 ns of hold (row G7, expected about +0.04 ns of hold with 0.1.4), and a
       clock driver that the last round leaves over the limit is sized up.
     - +0.216 ns
     - With 0.1.4 hold +0.064 ns and setup +0.064 ns, but 0.302 ns at ``g_bank[2]``'s ``A_CLK``,
       which the flow read at 0.246 ns.
   * - E
     - Memory clock buffers sized up to the limit less 12%, for sign-off's slow extraction.
     - +0.216 ns
     - 0.294 ns at ``g_bank[3]``'s ``A_CLK`` behind an ``sg13g2_buf_16``. Its net ran 1,343 um
       round two FFT banks to a pin 526 um away, and the flow read it at 0.198 ns.
   * - F
     - After the last round, memory clock nets routed more than twice their ends' distance get an
       ``sg13g2_buf_16`` repeater at the macros' side, drivers over the limit less 12% take the
       next size, a largest driver whose loads lie beyond a macro hands them to a repeater, hold
       is repaired again, and a memory pin left over 0.32 ns early takes one more buffer.
     - +0.196 ns
     - SIGNOFF PASS with the release bars on both revisions (below). With 0.1.4 setup +0.064 ns,
       hold +0.064 ns, every clock transition within 0.25 ns and ``clk`` skew 0.580 ns at the
       slow corner (trial of the same database).

Tried and not kept, each on run E's routed database (``flow/eco.tcl`` and ``flow/cts.tcl`` with
the change, and sign-off or the kit Liberty session on the result):

* A twin only where no macro stands between it and its pin. The FFT banks' twins came within
  0.015 to 0.079 ns early instead of about 0.3 ns, and the flow's setup fell to +0.063 ns.
* Repeaters on every clock net with loads beyond a macro once routed over 1,000 um, after the
  last round (21 repeaters): flow hold +0.021 ns at the fast corner, setup +0.014 ns.
* The same at the clock-tree stage, with the repairs after it (18 repeaters): ``clk`` skew
  0.769 ns at the slow corner.
* The same at the first routing round (16 repeaters): the FFT banks' clocks came 0.40 ns early,
  took a second buffer each, and ``g_bank[3]``'s pin still read 0.27 ns.
* An ``sg13g2_buf_8`` repeater for the largest driver's far loads: those loads still read
  0.266 ns, and sign-off's hold fell to +0.049 ns. With ``sg13g2_buf_16`` and no hold repair
  after it, hold +0.0486 ns; with the hold repair, the kit session's ``clk`` skew was 0.613 ns,
  because the lightened net brought the FFT banks' twins on it 0.34 ns early. The last step of
  run F delays them again.

No RTL change was needed, and the SRAM clock offsets kept design review row R5's bounds, so no
row of the table changed before the tree was built.

After
-----

The grade's routed layouts of the release 1.7 run (``make release`` at commit a4cb682), timed on
the parasitics of that run's sign-off. No endpoint of ``clk`` is below zero with either Liberty
copy. The late change differs from the base only in the ``cm_*`` class.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 12 14 12

   * - Class
     - Worst, 0.1.3 (ns)
     - Before (ns)
     - < +0.1, 0.1.4
     - Worst, 0.1.4 (ns)
     - Before (ns)
   * - SRAM read, 1P 512x64
     - +0.193
     - -0.061
     - 0
     - +0.165
     - -0.081
   * - SRAM read, 1P 512x32
     - +0.402
     - +0.047
     - 0
     - +0.391
     - +0.035
   * - SRAM read, 2P 512x32
     - +0.111
     - +0.023
     - 6
     - +0.084
     - -0.022
   * - SRAM inputs
     - +4.512
     - +4.749
     - 0
     - +4.488
     - +4.732
   * - Clock-gate enables
     - +0.926
     - +0.269
     - 0
     - +0.763
     - +0.153
   * - ``cm_*`` port, base (late change)
     - +2.078 (+1.003)
     - +1.615 (+0.514)
     - 0
     - +1.961 (+0.885)
     - +1.466 (+0.364)
   * - Position accumulator
     - +0.929
     - +0.741
     - 0
     - +0.608
     - +0.410
   * - Butterfly
     - +0.383
     - +0.192
     - 1
     - +0.064
     - -0.116
   * - Resampler window and filter
     - +0.754
     - +0.336
     - 0
     - +0.452
     - +0.162
   * - Rest
     - +0.658
     - +0.481
     - 0
     - +0.305
     - +0.141
   * - All of ``clk``
     - +0.111
     - -0.061
     - 7
     - +0.064
     - -0.116

The worst path with 0.1.3 is a read of ``u_fft.g_bank[3]`` (``A_DOUT[25]`` to its read-data
register), whose clock pin comes 0.168 ns early once the repeater after its twin stands. With
0.1.4 it is the butterfly's ``weight_re_q[2]`` to ``partial_re_low_q[25]`` (35 stages). Sign-off
reads setup +0.111 ns and hold +0.098 ns on both revisions, 0.470 ns below release 1.6's setup
at 120 MHz, of which 0.641 ns is the shorter period.

Memory clock offsets
--------------------

Each memory clock pin against the registers' mean arrival of 2.290 ns at the slow corner, on
the grade's routed base (``make check-clock-tree``, flow's extraction). The late change keeps
the base's tree. The pins come from 0.312 to 0.081 ns early at the slow corner, 0.205 to
0.037 ns at typical and 0.141 to 0.013 ns at fast, within design review row R5's 0.40 ns. The
skew over all 5,616 sinks is 0.514, 0.333 and 0.226 ns, and the latest arrival 2.493, 1.540 and
0.988 ns (release 1.6: 0.559, 0.323 and 0.196 ns, 2.15, 1.32 and 0.85 ns).

================================ ======== ======== ========
Pin                              Slow ns  Typ ns   Fast ns
================================ ======== ======== ========
u_aligner.g_bank[0] A_CLK        -0.208   -0.138   -0.091
u_aligner.g_bank[1] A_CLK        -0.199   -0.133   -0.088
u_fft.g_bank[0] A_CLK, B_CLK     -0.199   -0.126   -0.075
u_fft.g_bank[1] A_CLK, B_CLK     -0.213   -0.134   -0.079
u_fft.g_bank[2] A_CLK            -0.176   -0.105   -0.056
u_fft.g_bank[2] B_CLK            -0.156   -0.091   -0.047
u_fft.g_bank[3] A_CLK            -0.168   -0.093   -0.043
u_fft.g_bank[3] B_CLK            -0.178   -0.106   -0.057
u_fft.u_code A_CLK               -0.108   -0.081   -0.065
u_fft.u_twiddle A_CLK            -0.194   -0.126   -0.090
u_snapshot.pair[0].bank[0]       -0.096   -0.063   -0.044
u_snapshot.pair[0].bank[1]       -0.107   -0.069   -0.047
u_snapshot.pair[1].bank[0]       -0.170   -0.113   -0.074
u_snapshot.pair[1].bank[1]       -0.234   -0.149   -0.096
u_snapshot.pair[2].bank[0]       -0.312   -0.205   -0.141
u_snapshot.pair[2].bank[1]       -0.081   -0.037   -0.013
u_snapshot.pair[3].bank[0]       -0.216   -0.129   -0.080
u_snapshot.pair[3].bank[1]       -0.210   -0.126   -0.078
================================ ======== ======== ========

The second pin of each FFT bank is given where it differs by more than 4 ps. Against release
1.6 the first snapshot pair lost most of its early clock (its twin now stands within reach) and
the FFT banks lost about 0.1 ns behind their repeaters, which is why the reads, not the
butterfly, set the fastest clock with 0.1.3.

Fastest clock
-------------

``make fastest-clock`` times each grade revision at candidate periods on the release 1.7 run's
sign-off parasitics and reference pins, with the ``cm_*`` budgets as shares of each period, and
stops at 2 ps of resolution. The last period that passes and the first that fails:

================== ========= ============ ========= ======================================================
Revision           Liberty   Least period Fails at  Limiting path
================== ========= ============ ========= ======================================================
acq_engine_130     0.1.3     7.581 ns     7.579 ns  ``u_fft.g_bank[3]`` read, ``A_DOUT[25]`` to ``rdata_q[25]``
acq_engine_130     0.1.4     7.628 ns     7.626 ns  butterfly, ``weight_re_q[2]`` to ``partial_re_low_q[25]``
acq_engine_130_eco 0.1.3     7.581 ns     7.579 ns  the same read
acq_engine_130_eco 0.1.4     7.628 ns     7.626 ns  the same butterfly path
================== ========= ============ ========= ======================================================

That is 131.9 MHz with the platform's Liberty and 131.1 MHz with the kit's. Both limits are
paths between registers or from a memory, so they move with the whole period, and the late
change's ready path, which moves by only 0.46 of it, keeps more than +0.8 ns. On release 1.6's
base the same search gives 7.753 ns (129.0 MHz), 8.333 ns less its +0.580 ns.

What was not run
----------------

The path classes were not taken on the grade's late change with 0.1.4 at candidate periods
other than in the fastest-clock search. Runs A to E were not signed off in full, except run C.

Release 1.9: the bank read behind a repeater
--------------------------------------------

The release 1.8 layouts of both grade revisions kept +0.004 ns of setup at sign-off's slow
corner and missed by 0.015 ns with the kit's Liberty 0.1.4 (``make kit-liberty-timing``), both on
the read of ``u_fft.g_bank[2]`` from ``A_DOUT[30]`` into ``rdata_q[30]``. The memory's clock pin
came at 2.044 ns, 0.07 ns before the registers' mean of 2.113 ns, and 0.236 ns after the
capturing register's 1.808 ns. Its clock path held ``clkbuf_memory_delay_7``, which the second
routing round had added when the pin read 0.340 ns early, and behind it ``clkbuf_repeater_2``,
which the memory-repeater step had added for a net routed round ``u_fft.g_bank[1]``: the
repeater's 0.195 ns came on top of the delay buffer's 0.147 ns. The flow's report showed the
step: setup +0.077 ns after the third round, +0.005 ns after the repeaters (``eco_memory_repeaters``).
``u_fft.g_bank[2]``'s ``B_CLK``, behind two delay buffers and a repeater, came 0.014 ns after
the mean.

The flow's timer on the release 1.8 grade base, memory clock pins before the registers' mean at
the slow corner (``clknet_repeater_*`` nets follow a repeater)::

  u_aligner.g_bank[0] A_CLK      0.080   u_fft.g_bank[2] A_CLK  0.077 (repeater)
  u_fft.g_bank[2] B_CLK         -0.015 (repeater)
  u_snapshot.pair[2].bank[0]     0.189 (repeater)
  u_snapshot.pair[2].bank[1]     0.147 (repeater)
  every other pin               0.164 to 0.274

Attempt 1, memory clock offsets (commit 78bc22a). After the repeaters, a memory clock pin that
reads less than 0.15 ns early (``memory_clock_early`` less its tolerance) loses the delay buffers
ahead of its repeater, nearest first, while its offset plus each removed buffer's delay stays
within 0.32 ns (``memory_clock_latest_early``); hold is repaired and the nets routed again
(report ``eco_memory_late``). Expected: the bank read gains the removed buffer's 0.15 ns, the
pin stays within design review row R5's 0.40 ns, and the 120 MHz base, which has no repeater,
is unchanged. Measured:

- The step removed ``clkbuf_memory_delay_7`` (0.151 ns) before ``g_bank[2]``'s ``A_CLK``,
  ``clkbuf_memory_delay_8`` (0.258 ns) before its ``B_CLK`` and ``clkbuf_memory_delay_6``
  (0.156 ns) before ``u_snapshot.pair[2].bank[1]``. The pins now read 0.221, 0.238 and 0.262 ns
  early in the flow, and every memory clock pin 0.080 to 0.275 ns (``make check-clock-tree`` on
  the grade: 0.275 ns at most at the slow corner, skew 0.480, 0.298 and 0.216 ns).
- The flow's slow-corner setup went from +0.005 to +0.153 ns after the step, hold unchanged
  (+0.353, +0.218 and +0.134 ns at the slow, typical and fast corners).
- ``make speed-grade-paths`` on the flow's own parasitics, before and after: the bank read
  +0.011 to +0.160 ns with the platform's Liberty and -0.007 to +0.143 ns with 0.1.4; the
  butterfly unchanged (+0.266 and -0.088 ns on the flow's parasitics, against +0.024 ns with
  0.1.4 on sign-off's parasitics of release 1.8).
- Sign-off (``--record --only placement,routing,parasitics,slack,power`` on the working tree's
  grade base): setup +0.140 ns at the slow corner. The kit's Liberty 0.1.4 on that run's export
  (one session of ``kit-liberty-timing``, function mode, slow corner): setup +0.024 ns on the
  butterfly (``weight_re_q[9]`` to ``partial_re_high_q[24]``), 0 failing endpoints; the memory
  clock pins 0.087 to 0.285 ns before the mean.
- The 120 MHz base's ``final.def`` came out byte for byte as before, and with it the late
  change's; the grade's late change moves the same 136 instances.

The first attempt met both Liberty copies, so no second was made. The butterfly with 0.1.4 now
binds the grade, at +0.024 ns, as release 1.7's did at +0.064 ns; it is unchanged by this step.
The release 1.9 run (``make release`` on commit e643b87) built the same grade layouts, byte for
byte, and its sign-off gave setup +0.140 ns and hold +0.105 ns on both revisions. ``make
speed-grade-paths`` on that run's layouts and sign-off parasitics (reference pins at the mean
arrival), worst slack by class in ns:

==================== ========== ========== ========== ==========
Class                base 0.1.3 base 0.1.4 eco 0.1.3  eco 0.1.4
==================== ========== ========== ========== ==========
SRAM read, 2P 512x32 +0.140     +0.122     +0.140     +0.122
SRAM read, 1P 512x64 +0.289     +0.272     +0.289     +0.272
Butterfly            +0.383     +0.024     +0.383     +0.024
``cm_*`` port        +1.219     +1.059     +0.389     +0.247
All of ``clk``       +0.140     +0.024     +0.140     +0.024
==================== ========== ========== ========== ==========

No endpoint is below zero; with 0.1.4 five butterfly endpoints keep less than +0.1 ns. The
README and run record Release runs of both revisions give the run's other figures.
