==========================
Bardejov-ACQ Design Review
==========================

The plan was checked by working concrete cases through it, and each case that failed is listed
below with its fix as now specified. The top-level testbench has eleven runs (``workload``,
``reset_main``, ``reset_fe``, ``reset_ring``, ``reset_load``, ``backpressure``, ``fullscale``,
``ring_busy``, ``commands``, ``weak`` and ``test_mode``). The last column names the runs and the
flow stages and checks that cover each case. Each row has an identifier of its own: R and S for
the plan, L for the base layout, E for the late-change revision, H for releases 1.1 and 1.2, D
for release 1.3, M for the threshold change, P for the power recovery of release 1.6 and G for
the 130 MHz grade of release 1.7.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - After an odd number of ring writes only ``ring_rst_n`` is asserted. The request toggle falls
       and the main side applies the stale holding register. ``rst_n`` alone repeats the last
       write, and ``fe_rst_n`` alone invents a snapshot word and shifts every later word by 16
       samples.
     - serious
     - Both crossings carry a four-phase reset bridge (see S5). Holding registers have no reset.
       Engine frames are dropped and counted while the main domain is in reset.
     - ``reset_main``, ``reset_ring``, ``reset_fe``
   * - R2
     - A response is shown with ``cm_rsp_ready`` low for three cycles, then high. With ready only
       registered, the response is delivered twice, or lost if the port moves on early.
     - serious
     - ``cm_rsp_ready`` is the load enable of the response register and its skid register, with
       4.75 ns inside the block (3.58 ns after the late change). ``cm_cmd_ready`` stays
       registered, with a two-entry skid buffer.
     - ``backpressure``, and port timing in both revisions
   * - R3
     - A peak of 4,000 a period wraps a 16-bit sum after 9 periods (36,000 reads as -29,536), and
       a bin at -32,768 takes the wrong sign.
     - serious
     - Each period's value is rounded and shifted right by 4, then added with saturation, in RTL
       and model alike.
     - ``fullscale``
   * - R4
     - A frame that starts in the first ring cycle after release loses its first bytes and the
       rest is forwarded as a frame, so the next node reads a data byte as its address. A reset in
       mid-frame cuts the frame's tail.
     - serious
     - The forwarding register has no reset. The decoder starts a frame only on a rise seen out of
       reset and counts a frame it joined late.
     - ``reset_ring``, with frames that join late and a reset in mid-frame
   * - R5
     - SRAM clock pins 0.5 ns early leave 0.1 ns of the 0.6 ns skew for the registers, and 5%
       derating on the branches not in common adds 0.175 ns. The read path did not need the early
       clock (6.94 ns derated access against 7.75 ns). With the clock gates of release 1.6 the
       tree is about 0.3 ns longer, and balanced SRAM clocks left the reads and the butterfly
       0.251 ns of setup at sign-off's slow corner, against the released 0.381 ns.
     - serious
     - Release 1.6: each SRAM clock pin aims at 0.25 ns before the registers' mean arrival at the
       slow corner, by the placement estimate with its buffer in place, and may come at most
       0.40 ns early at any corner once routed. The registers reach at most 0.19 ns past their
       mean at the slow corner, so 0.40 ns early keeps the skew under 0.6 ns. The memory inputs
       keep 6.2 ns of setup and the read data 2.1 ns of hold at the fast corner, so neither
       binds. The late change moves no register and keeps the base's tree. Until release 1.5
       the pins were balanced, at most 0.15 ns early.
     - ``make check-clock-tree`` (at most 0.40 ns early, skew and insertion over all ``clk``
       sinks at every corner), both revisions, and sign-off's slack
   * - R6
     - Hold at the SRAM inputs was understated. Address needs 0.85 to 0.92 ns and data about
       1.0 ns at the slow corner (up to 1.38 ns), and a data bit driven by a scan flop has
       -0.37 ns of slack. The delay cells were not budgeted.
     - minor
     - Figures corrected. One or two delay cells on each of the 1,096 driven SRAM inputs, placed
       in the pin channels and counted in the cell and area budgets.
     - Hold report after the tree at the slow and fast corners, and the first synthesis
   * - R7
     - A code-spectrum write that waits for the engine to go idle holds the ring's only holding
       register for about 3.5 ms, and some 8,700 later frames are dropped, settings included.
     - minor
     - The main side takes every write at once. A write to a memory or setting in use is dropped
       and counted, and THRESHOLD is applied at once.
     - ``ring_busy``
   * - R8
     - ``rst_n`` falls 0.2 ns before the edge that presents a ring write to the twiddle macro,
       inside the enable setup window, so the write can land at a mixed address.
     - minor
     - SRAM address and data registers have no reset, and the enables are cleared by a reset
       whose assertion is synchronized to ``clk`` (see S4).
     - ``reset_load``
   * - R9
     - The resampler writes its 2,048 points through the FFT banks' registers while the FFT's
       clock gate is closed, so the transform runs on stale data.
     - minor
     - Each memory's pin registers sit in its wrapper on the ungated clock.
     - ``workload``
   * - R10
     - Channels limited to bank registers and drivers push the pair read mux out of the column,
       and 512 bits leave it in place of 256.
     - minor
     - The channels hold the bank registers, the pair mux and its register, the drivers and the
       hold delay cells.
     - Floorplan script and layout check of the keep-outs
   * - R11
     - With 0.50 mm2 of cells the outline is 2,953 x 1,846 um, narrower than the fixed
       2,980 um table.
     - minor
     - The columns stay 785 um wide and the bands share what is left. The outline is derived
       from the synthesized area.
     - First synthesis, then the floorplan with its utilization and column fit recorded
   * - S1
     - A secondary-code change inside the 1 ms window cancels the peak when the code period
       starts mid-window. With a sign change the correlation is 0 for a code start at bin 1,024,
       and at bin 1,843 90% of the window takes the wrong sign.
     - serious
     - The SEARCH start is set within the snapshot's spare period. The aligner applies the
       previous chip's sign from bin 1,024 up, and the channel manager searches from two starts
       2,046 samples apart.
     - ``weak`` and ``workload``, judged by detection. ``weak`` contains a search whose code
       period starts near bin 1,730, with secondary-code sign changes in 8 of its 10 periods.
   * - S2
     - The FFT scaling was undefined, and halving in every pass leaves 1.3 LSB of noise at the
       aligner for an input noise of 8,192 rms per component, so real signals round to zero.
     - serious
     - Fixed schedule. The forward transform halves in passes 0 to 6, the product is shifted by
       6, the inverse halves in passes 0 to 9, with saturation throughout. Noise at the aligner
       is then estimated at 40 to 90 LSB.
     - ``weak`` and ``workload``, judged by detection as well as against the model
   * - S3
     - The frozen snapshot had no sample time, so the code phase was ambiguous by 16 samples
       (4 chips).
     - serious
     - Words are numbered on ``fe_clk`` from ``fe_rst_n`` and cross with their number. FROZEN
       returns the number of the first sample.
     - ``workload`` and ``reset_fe``, first sample checked against the stimulus count
   * - S4
     - ``rst_n`` asserted during a ring write can still write a twiddle or code-spectrum word at
       the wrong address, because the registers upstream of the pins clear asynchronously at
       different times.
     - minor
     - Assertion of ``rst_n`` is synchronized for all logic feeding the SRAM pin registers, and
       the memory and write enables clear one ``clk`` cycle before that logic.
     - ``reset_load``, with main resets in mid-frame, at a frame end and between frames, then a
       checked hypothesis, and recovery and removal timing at sign-off
   * - S5
     - A ring reset alone creates a false write in the main domain. The partner reset clears the
       synchronized toggle and the last-seen register at different times, or the toggle's fall
       outruns the reset through its synchronizer.
     - serious
     - Four-phase reset bridge. A partner reset blocks the taking of transfers before any toggle,
       synchronizer or last-seen register clears, and holds until the other domain has seen it.
     - ``reset_ring``, ``reset_main`` and ``reset_fe``, each in mid-traffic after odd and even
       transfer counts, and ``ring_busy`` with a main reset shorter than the crossing's round
       trip

Base layout
-----------

Reading the sign-off runs run3 and run4 and the flow found the following faults in the routed
base. Each is fixed at its cause, and the run that covers it is named.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - Data nets had no transition limit below the cells' 2.5 ns. Run3's failing path ran
       through an ``sg13g2_inv_1`` driving 184 fF and an ``sg13g2_buf_1`` driving 194 fF with
       1.2 to 1.3 ns transitions, and the run4 layout had 827 data nets over 0.75 ns at the slow
       corner, the worst at 2.0 ns.
     - serious
     - Transition limits of 0.75 ns on data and 0.25 ns on clock nets, derived in the
       specification, set in both constraint files and repaired to.
     - Transition report before and after, and sign-off's electrical check on the rebuilt base
   * - L2
     - Two hold cells of the memory inputs stood outside their pin channel (R6, R10). The
       legalizer snaps a moved cell to the nearest free row, a channel's edge falls inside a row,
       and beside a crowded stretch the nearest free site lies outside the channel.
     - minor
     - Moved cells go to whole rows and sites inside the channel, and move and legalization
       repeat, further in each round, until none is outside.
     - Clock tree, global route and repair stages of the rebuilt base: none outside
   * - L3
     - The kit's extra DRC rules had never run on the layout.
     - minor
     - One run of the main and extra rules on the final base layout, outside CI. It found no
       marker, but its well and latch-up parts did not finish within 180 minutes, so those
       rules remain unjudged (see H5).
     - Extra-rule DRC run on the release's base layout
   * - L4
     - The bench could not reach bit 20 of the capture word number, so a stuck bit there
       survived the mutant check.
     - minor
     - A long capture run of more than 2^20 words, outside the bench's time budget.
     - ``long_capture`` on the RTL and on the mutant
   * - L5
     - The sign-off ``rtl`` check rests some compare points on random cycles, and their number
       changes from run to run: 132 in run4 (the butterfly's partial products) and 154 in the
       release 1.0 run (the detector's logarithm among them).
     - minor
     - The project's own equivalence check proves the placed and the routed netlists of both
       revisions equal to the RTL.
     - Equivalence of the placed netlist in CI, of both routed netlists at sign-off
   * - L6
     - Global placement left 2,119 buffers and inverters on constant nets, trees that carry a tie
       cell's value to the reset pins of flops without reset. The flow's timer gives a constant
       no transition, so nothing repaired them, and sign-off read up to 1.5 ns at 214 pins
       against the 0.75 ns limit.
     - serious
     - Before the ties are placed beside their loads, every buffer and inverter that carries a
       constant is removed and its loads join the tie net of that constant.
     - Sign-off's electrical check on the rebuilt base and revision
   * - L7
     - The 120 MHz flow kept no clock transition margin after its last routing round. On the
       release 1.8 and 1.9 base the memory clock net to ``u_snapshot.pair[1].bank[1]``'s
       ``A_CLK`` ran round a macro behind an ``sg13g2_buf_8``; the flow read 0.234 ns at the pin
       and the kit's cell Liberty 0.1.4 0.2514 ns at the slow corner, over the 0.25 ns clock
       limit, in all four 120 MHz revisions. Sign-off read the pin against the memory's own
       0.595 ns limit and passed.
     - serious
     - Since release 1.10 the 120 MHz flow takes the grade's steps after the last routing round
       (rows G10, G12): 12% of the clock limit in hand, and a repeater on a memory clock net that
       the router took round a macro. On the base the net gets a repeater, four tree drivers take
       the next size, and the flow reads the pin at 0.084 ns.
     - ``make kit-liberty-timing`` on the four 120 MHz revisions (run record Kit Liberty 0.1.4
       timing, section Release 1.10)

Late-change revision
--------------------

The plan of the late-change revision was checked the same way, with concrete cases on the routed
base. Pin pitch, tracks and the region under the pins, setup at the slow corner with 4.5 ns
outside, hold at the fast corner and port skew passed. The faults found are below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - The frozen placement check fails on every outcome of the plan, because the plan moves the
       132 port buffers on purpose.
     - serious
     - The revision's configuration lists the port buffers, named ``input`` and ``output``, as
       exceptions with the reason. Every other cell, the SRAMs included, stays frozen.
     - Sign-off's frozen check of the revision
   * - E2
     - On a base built before the transition limit the script repaired the whole base. Round 1
       found 3,317 pins over 0.75 ns, none on a ``cm_*`` net, and three rounds added 596 cells,
       resized 439 and moved 348, and still left 35 misses without stopping.
     - serious
     - The base is rebuilt with the limit. The script first times the base under the revision's
       constraints and stops on any miss, and it stops if misses remain after its last round.
     - Revision's change log and the whole sign-off run of the revision
   * - E3
     - Removing and placing all fill again renamed fill wherever a gap changed: 354 removed and
       355 added for the buffer moves alone, and 8,799 and 7,318 in the run of E2.
     - minor
     - The base fill stays. Only the fill under a moved buffer is removed, new fill goes only into
       empty sites, and fill is counted apart from the change.
     - Revision's change counts
   * - E4
     - The plan gave routes of up to 400 um and 0.3 ns from pin to register. The routes measure
       259 to 619 um, and on ``cm_rsp_data[10]`` the register's clock-to-output rises from 0.47
       to 0.83 ns at 115 fF, with a 0.73 ns transition, about 0.6 ns in all.
     - minor
     - Figures corrected in the specification. The path still keeps about 2.2 ns.
     - Port paths of the revision at the slow corner
   * - E5
     - The rule that moved a port register next to its buffer cannot work. Each input has a hold
       cell between buffer and register, and for ``cm_cmd_ready`` it would stack three flops on
       one site. It never triggered, since the worst port kept 0.82 ns.
     - minor
     - Rule dropped. Port registers stay on their leaf clock nets.
     - Revision's change counts: no register moved
   * - E6
     - The script repaired transitions with no margin where the base flow keeps 15%, and after
       its repair pins sat at 0.75 to 0.77 ns, within the difference between the flow's
       extraction and sign-off's.
     - minor
     - The revision's repair keeps the base's 15% margins on transition and load.
     - Sign-off's electrical check of the revision

Release 1.1
-----------

Reading release 1.0 for the hand-off to chip integration found the following. Each is fixed or
left open as stated, with the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - H1
     - The hand-off constraints sourced the sign-off command's helper from its install folder,
       so no timer without that command could read them.
     - serious
     - Constraints for each mode and corner that name the helper's reference pins, resolved as
       sign-off resolves them, one corner a session.
     - ``make handoff-constraints``: every port within 1 ps of the flow's constraints
   * - H2
     - The timing views had never been compared with the routed layout's own timing.
     - serious
     - A comparison of every arc with flat timing of the hand-off netlist and parasitics.
     - ``make check-views``
   * - H3
     - At the transition of a real driver the views ask for up to 10.8 ps too little setup at ten
       inputs whose pins have 54 to 108 fF of wire behind them. The reset ports' one-period bound
       is not in the views at all.
     - minor
     - Release 1.1 left both open. Release 1.2 places a cell beside every pin (H6). The reset
       bound is stated in the integration notes.
     - ``make check-views-driven``
   * - H4
     - The revision's frozen exception named every port buffer by pattern, not the 132 that the
       change moves.
     - minor
     - The change script writes the moved instances' names, and the frozen check reads that
       committed list. ``make eco`` fails when the two differ.
     - Frozen check of the revision: 132 changes allowed
   * - H5
     - The well and latch-up parts of the kit's extra DRC rules had never finished, and their
       logs did not show how far they had got, since the deck's output stays in the
       interpreter's buffer until the part ends.
     - serious
     - Runs on both revisions with a probe of the running parts. Every part but one finished
       with no marker, the well rules among them. The latch-up part 4 stayed in one statement of
       its set-up until it was stopped after 4 hours 6 minutes. Release 1.2 judges it (H7).
     - Extra-rule DRC runs of both revisions

Release 1.2
-----------

Reading release 1.1 as a chip team would before tapeout found the following.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - H6
     - Ten inputs had 534 to 1,100 um of wire between the pin and the first cell. At an
       ``sg13g2_buf_4`` driver the views then asked for up to 10.8 ps too little setup, and the
       chip's antenna and crosstalk exposure ran deep into the block.
     - serious
     - A stage before global placement fixes an ``sg13g2_buf_2`` on the free sites nearest each
       data pin, and the clock trees' root buffers are fixed beside the clock pins. The layout
       check holds every port to 400 um, derived in the specification's floorplan section.
     - ``make check-layout-final``, ``check-layout-eco``, ``check-layout-bad`` (moved cell),
       ``make check-views-driven`` on both revisions
   * - H7
     - The kit's latch-up part 4 (LU.c, LU.c1) had not finished after 4 hours 6 minutes. Every
       fill cell adds a notch to the row-long substrate-tie polygon and an n+ active beside it,
       and the narrow fill gave 593,465 ``fill_2`` cells in the base.
     - serious
     - Fill with the widest fill cells first, which leaves 140,864 ``fill_8`` and 32,766 narrower
       cells in the base.
     - Extra-rule DRC runs of both revisions: part 4 in 37 minutes, no marker
   * - H8
     - The hand-off's parasitics were the flow's extraction and its reference pins the flow's
       timer's choice, up to 16 ps from sign-off's arrival, and its port slacks had never been
       set against sign-off's.
     - serious
     - The hand-off copies sign-off's parasitics of each corner, after a check that their names
       are the database's, and names the reference pins that sign-off's run chose.
     - ``make handoff-signoff``, ``handoff-signoff-bad``
   * - H9
     - Flat timing with the kit's installed cell Liberty (0.1.4) gave -0.064 ns of setup at the
       slow corner in the late change, on ``cm_rsp_ready`` through a chain of seven
       ``sg13g2_buf_1`` repair buffers to the response-register enables.
     - serious
     - The change script repairs its paths to 0.3 ns at every corner, which covers the 0.19 ns
       that revision 0.1.4 costs there.
     - ``make kit-liberty-timing``

Release 1.3
-----------

Adding spare and decoupling cells to both revisions was checked the same way, on the rebuilt base
and the late change made from it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - The rows of release 1.2 hold no spare cell, so no function can change once the base layers
       are made.
     - serious
     - 180 clusters of 13 spare gates and 5 tie cells on a 150 um grid, fixed and kept from repair,
       every register within 150 um of one (specification, section Spare cells).
     - ``make check-layout``, ``check-layout-final``, ``check-layout-eco``, and
       ``check-layout-bad``, which removes one cluster
   * - D2
     - Each tie net had its tie cell's name, which a netlist cannot hold, and sign-off's reader
       refused ``final.v`` in the power, drop and gate-level checks.
     - serious
     - The nets are named ``spare_C_tie_N_net``, and the layout check holds the name.
     - Sign-off's power and ir checks of both revisions
   * - D3
     - The late change removed every fill cell for its repair, and the kit makes the decoupling
       cells CORE SPACER as it does fill, so they would have been removed over the whole die and
       replaced by fill.
     - serious
     - The change removes fill and decoupling cells only under the port buffers it moves, takes
       only the plain fill out for its repair, puts the base's fill back where no changed cell
       stands, and counts both kinds apart.
     - Change counts: 0 decoupling cells removed; ``make check-layout-eco`` compares their count
       and area
   * - D4
     - On the new base the change's first check stopped at +0.093 ns on ``cm_rsp_ready`` under
       the revision's budgets, because it used the repair's 0.1 ns margin where E2 asks only for
       no miss.
     - minor
     - The check stops on negative slack or a broken limit.
     - Change log, base timing
   * - D5
     - With hold repaired in every round, the change padded 71 memory inputs far from the change
       with hold buffers, although no hold check missed.
     - minor
     - Hold is repaired only where a hold check misses. The change adds no instance.
     - Change counts: 0 added, 134 moved, 4 resized
   * - D6
     - The block held no decoupling cells, against a derived need of 2,060 pF for 7% of local
       droop.
     - serious
     - Decoupling cells before the first detailed route, none under the north pins or in a spare
       cluster (specification, section Decoupling cells). With all 2,060 pF, 55,773
       ``sg13g2_decap_8`` and 4,547 ``sg13g2_decap_4``, every rule was clean.
     - Extra-rule DRC of that base; sign-off's drc (M1.b) of both revisions
   * - D7
     - With all 2,060 pF the kit's extra DRC part 0 ran 62.7 minutes, past the sign-off
       command's 60-minute time-out at ``patience = 1``.
     - serious
     - A quarter of the target, 516 pF in 13,854 ``sg13g2_decap_8`` and 1,346 ``sg13g2_decap_4``.
       The remaining need is left open and stated in the integration notes.
     - Extra-rule DRC runs of both final revisions; ``make check-layout-final``,
       ``check-layout-eco``
   * - D8
     - On the new base ``make handoff-signoff`` failed. The flow's timer, in which its sessions
       ran, read the worst path 12.6 ps below sign-off's figure, where an ``sg13g2_buf_1``
       drives 47.5 fF behind a memory output, and two shift-mode inputs 2.8 ps above their
       bound.
     - serious
     - The check's sessions run in OpenROAD's timer, which sign-off runs. Every port, outputs
       included, then equals sign-off's printed slack to 0.000 ps, so the output gap of up to
       148 ps was the flow's timer's.
     - ``make handoff-signoff``, ``handoff-signoff-bad``

Release 1.4
-----------

Release 1.4 closed the base-layer items that release 1.3 left open, so that a later metal-only
change starts from a base whose decoupling, clock tree and hand-off need no new base layers.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - The rows held 516 pF of decoupling against the 2,060 pF that the specification derives
       for 7% of local droop, cut to a quarter for a DRC run time that no requirement sets; the
       specification's estimate for the block as built was 23% of droop. The block's own
       capacitance was never measured.
     - serious
     - ``make intrinsic-capacitance`` measures the cells' static supply capacitance from the
       kit's netlists and the held nets' capacitance at the workload's activity. The decoupling
       cells make up the rest of the 2,060 pF (specification, section Decoupling cells).
     - ``make intrinsic-capacitance`` and ``intrinsic-capacitance-bad``; ``make
       check-layout-final``, ``check-layout-eco``; the kit's extra DRC rules on both final GDS
   * - F2
     - The latest ``clk`` arrival rose from 1.86 ns (release 1.2) to 2.20 ns (release 1.3) with
       the same RTL and clock settings. The spare clusters' legalization ahead of the tree had
       moved 856 registers, and the tree builder then made 1,195 buffers in 11 levels against
       924 in 10.
     - serious
     - The clusters are placed after the tree, with its cells and the registers locked; the tree
       is again release 1.2's. The tree's buffer list is named, with its reason (specification,
       section Clock tree).
     - ``make clock-tree-stage``, ``check-clock-tree``, ``compare-clock-trees`` (run record Clock
       tree rise)
   * - F3
     - In the first version of that fix every grid point took the nearest room within half a
       pitch among the locked cells, and a register lay 204.9 um from the nearest cluster.
     - serious
     - A point first looks within 10 um; only the points that find no room there take half a
       pitch, with the registers free to move. The farthest register is 148.8 um away.
     - ``make check-layout-final``, ``check-layout-eco``
   * - F4
     - The layout check in CI read the placed design, where the clusters no longer stand.
     - minor
     - CI runs the flow to the clock-tree stage, which writes ``cts.def``, and the layout check
       and its self-test read that; decoupling cells are not expected before global routing.
     - ``make ci``
   * - F5
     - The timing views were written, and compared with flat timing, in the flow's own timer, which
       read the base's worst path 12.6 ps below sign-off's. The twiddle memory's output transition
       is 0.1265 ns there and 0.0972 ns in sign-off's timer, which scales the memory Liberty's
       30-70% measure to the cells' 20-80%. The old views' least period of ``clk`` at the slow
       corner was 12.5 ps off flat timing in sign-off's timer.
     - serious
     - The views are written in OpenROAD's timer, which sign-off runs, each corner in a session
       of its own (``flow/timing_view.tcl``), and ``make check-views`` and
       ``check-views-driven`` time the flat side there too.
     - ``make check-views``, ``check-views-driven``, ``check-views-bad`` (run record Timing
       views against flat timing)
   * - F6
     - ``make kit-liberty-timing`` reported only slack with the kit's Liberty 0.1.4; port
       budgets, transitions and clock skew were never checked with it.
     - minor
     - Each session also reports every port group's worst setup and hold, the worst data and
       clock transitions against their limits, the Liberty's slew, capacitance and fanout
       checks and the ``clk`` tree's latest arrival, skew and SRAM offset, and fails on any miss.
     - ``make kit-liberty-timing``, ``kit-liberty-timing-bad``
   * - F7
     - The README gave a final utilization of 57.2% where ``make check-clock-tree`` printed 60.6%
       for the same layout, and neither said what it counts.
     - minor
     - The specification defines utilization (cells, spare cells included, and macros over the
       core, without decoupling cells or fill); each figure names what it counts.
     - ``scripts/utilization.py`` on both routed layouts (run record Utilization by cell class)
   * - F8
     - This table used S1 to S5 for the plan's rows and S1 to S8 again for release 1.3's.
     - minor
     - Release 1.3's rows are D1 to D8, and every reference was checked.
     - A search of the repository for the old identifiers

Release 1.5
-----------

Release 1.5 adds the changed detector function on the metal layers of both released layouts.
The rows below are the risks of that change.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - A spare too far for the timing: the qualifier puts two gates and about 300 um of wire
       between the comparator and ``detected_q``, and the nearest clusters stand 56 and 91 um
       from the ``threshold_q`` registers. Chosen gate by gate, the upper group's gates fell
       into both clusters and their nets crossed between them three times.
     - serious
     - Each group of gates takes the nearest cluster with a free spare of every kind it needs.
       The script times the paths into ``detected_q`` before and after: slow setup slack
       4.119 ns before, 3.783 ns after.
     - ``make fix`` (``detected_q`` lines), sign-off's ``slack`` on both fixed revisions
   * - M2
     - A reroute onto a held layer: ``threshold_q[2]`` climbs to Metal4 beside its register and
       has no inverted copy, and routed beside its own held wiring it kept 11 to 12 router
       violations through 15 rounds.
     - serious
     - Bits 5, 14 and 19, whose nets also climb to Metal4, are taken from the comparator's
       inverters. ``threshold_q[2]`` is routed again whole on Metal1 to Metal3, so Via3 and
       Metal4 change by 0.072 and 2.830 um2 on that net alone, and Via4 and every layer above
       it are held.
     - Sign-off's ``frozen`` (``layer/*`` items), ``make fix-layers``, ``fix-layers-bad``
   * - M3
     - A bench that passes on both functions: the released bench writes THRESHOLD 0 only once,
       in ``ring_busy``, and no run of it sets a negative THRESHOLD.
     - serious
     - The fixed bench adds the ``threshold`` run (0, +1 and -1 LSB, the most negative value,
       the default, the ratio and 1 LSB above it). The fixed bench fails on the released RTL
       (6 errors, all on the detected bit) and the released bench on the changed RTL (2).
     - ``make fix-bench-cross``, ``fix-bench-cross-bad`` (run record Threshold change on both
       benches)
   * - M4
     - A wire over a rewired spare pin: the first routing left shorts at both ``nor4`` D pins,
       under the Metal2 wires of ``_04264_`` and ``log_peak_q[5]``. Routing such nets again
       took in ``clknet_leaf_293_clk``.
     - serious
     - Nets whose Metal1 or Metal2 wires run over a rewired spare pin are routed again, but
       clock nets and nets above Metal3 are held. Both revisions route with no violation.
     - ``make fix`` (the route report must be empty), sign-off's ``routing`` and ``drc``
   * - M5
     - The specification said that at THRESHOLD 0 the released function detects every nonzero
       peak, since the ratio is never negative. The logarithm dips by up to 63 LSB at segment
       boundaries, so a ratio can be -59 LSB (2,047 bins of magnitude 11 and one of 10).
     - minor
     - The specification gives the bound and says "nearly every".
     - The model's ``detect`` on that case
   * - M6
     - The comparison of the changed synthesis with the released one could pass a change
       outside ``detected_q``'s cone if only that point were compared.
     - serious
     - The check proves every other compare point equal with ``detected_q``'s D pin cut to a free
       input, and fails on a synthesis whose ``done_q`` is inverted. Against a netlist that is
       wrong, the equivalence job can end undecided (exit 2) after 10 minutes rather than with
       a counterexample; it fails either way.
     - ``make fix-cone-check``, ``fix-cone-check-bad``
   * - P1
     - A clock gate whose enable misses a change holds a stale address, write data or queue
       entry. Dropping the write data from a memory wrapper's enable, or the result's write from
       the queue's, still passes a bench that never writes in that cycle.
     - serious
     - A wrapper's and a snapshot pair's gate opens whenever any input bit differs from its
       register, the queue's on every write to it. The gated synthesis is proved equal to the
       released one register by register, each gate read as a load enable, and the proof fails on
       both mutants. The released RTL carries the later mends of its function (commit f638a21's
       capture mend), so that the proofs compare the gates alone.
     - ``make equivalence-gates``, ``equivalence-gates-fix``, ``equivalence-gates-bad`` (run
       record Clock gates against the released RTL)
   * - P2
     - Address and data registers have no reset. From an unknown start, a gate that compares
       them with their inputs has an unknown enable and can keep them unknown.
     - minor
     - An unknown enable clocks the registers as an unknown clock edge, and they take their
       inputs. No reset term goes into an enable, since sign-off's crossing check rejects a reset
       that reaches a clock gate's enable.
     - ``make xprop-sim`` on the RTL and the four netlists
   * - P3
     - Gated registers must still shift in scan mode, and a gate that stops the clock in shift
       would cut a chain.
     - serious
     - Every new gate takes ``scan_en`` on its test enable.
     - ``make scan-sim`` on the four netlists
   * - P4
     - The gates lengthen the tree, and with balanced SRAM clocks the reads lose setup (see R5).
     - serious
     - SRAM clocks about 0.25 ns early (R5), and every repair after the tree keeps 0.45 ns of
       setup in hand.
     - Sign-off's slack on all four revisions
   * - P5
     - An SRAM clock buffer placed at its pin hangs a long branch on an upper tree net. The clock
       transition at six leaves reached 0.30 ns against 0.25 ns, and the registers below came
       up to 0.2 ns later, so the skew reached 0.706 ns.
     - serious
     - The buffer stands beside its net's driver and drives the wire to the pin. After routing, a
       clock driver whose loads read over 0.25 ns takes the next drive.
     - The flow's electrical report after routing, ``make check-clock-tree``
   * - P6
     - Decoupling sized from the whole workload's average (155 pF a cycle, mostly the capture
       with the units stopped) understates a running cycle. On release 1.5 the search window
       gives 210.6 pF a cycle and a droop of 9.06% with 1,600 pF.
     - serious
     - The cells are sized from the search window's switching and the block's capacitance at
       that window's activity, 2,300 pF.
     - ``make power-decoupling`` and ``intrinsic-capacitance-search`` on the release 1.6 base:
       5.74% (run record Power recovery, section Release 1.6 layouts)
   * - P7
     - A clock gate's enable held at 1 changes no function, so a mutant there survives any bench.
     - minor
     - Such a survivor is listed with its reason. The proof of P1 covers the enables.
     - Sign-off's mutants
   * - P8
     - The memory clock twins are chosen on the placement estimate, which read some pins up to
       0.15 ns later than the routed layout (the code and twiddle memories, whose twin's wire it
       read at 0.20 ns against 0.03 ns routed). Those pins came 0.39 ns early, and the skew over
       all sinks reached 0.597 to 0.623 ns against 0.6 ns.
     - serious
     - After routing, a memory clock pin more than 0.32 ns before the registers' mean at the slow
       corner gets one more buffer after its twin, on the extracted wires, and the loop repairs
       and routes again. A twin is tried with its parent's driver as it will be built.
     - ``make check-clock-tree``, ``check-clock-tree-eco``
   * - P9
     - The port budgets count from a register near the mean clock arrival, and sign-off and the
       flow pick different ones. Sign-off read the hold of ``fe_q[0]`` into
       ``u_capture.sample_q[2]`` at +0.032 ns and the kit's Liberty at +0.014 ns, where the flow
       read +0.087 ns.
     - serious
     - The repairs keep 0.15 ns of hold at the registers that ``fe_i`` and ``fe_q`` reach.
     - Sign-off's hold slack, ``make kit-liberty-timing``
   * - P10
     - A reset term in a clock gate's enable makes the reset reach the gate, which sign-off's
       crossing check rejects; four gates writing one array from four clocks make the synthesis
       read it as more than one memory, which its RTL check rejects.
     - serious
     - No enable holds a reset term, and the queue has one gate over the released process.
     - Sign-off's ``crossings`` and ``rtl``; ``make xprop-sim``
   * - P11
     - The RTL change redraws sign-off's mutants. The new draw's survivor 31 holds a generate term
       of bit 9 at 0 in the position adder's prefix tree, at the level whose carry chain (bits 10
       to 25 all propagating) no position of the locked cases forms, so the caught share of the
       draw ``all`` is 90% against release 1.5's 93%. The bench and cases are locked.
     - minor
     - A unit bench of the adder sums every carry chain and fails on that mutant; the survivor
       stays listed.
     - ``make adder-test``, ``adder-test-mutant``; sign-off's ``mutants`` (run record Mutants and
       the bench, section Release 1.6 draw)
   * - G1
     - The late-change script checks its base with 0 ns of setup margin and stops on any negative
       slack, then repairs until the whole design keeps 0.3 ns at every corner. On a base closed
       near 0 ns it cannot reach 0.3 ns on the SRAM reads, whose tree it may not touch, and a base
       with a negative slack is never changed.
     - serious
     - The script's margins follow its base. It reports the base's slack and stops only on broken
       limits. The change's own paths (to and from ``cm_*`` and through the cells it moves or adds)
       are repaired to 0.3 ns, and every other endpoint must end no lower than its base slack or
       0.3 ns. Where the base keeps 0.3 ns everywhere the script issues the released commands.
     - Late change on the grade (run record Speed grade); ``make eco-margins-bad``; the released
       late change byte for byte as release 1.6's
   * - G2
     - The pin placer may set the ``cm_*`` pins anywhere in their region, and a new synthesis
       need not reproduce release 1.6's places, while the layout check compares only edges. The
       grade's first layout moved 123 of its 184 pins.
     - serious
     - The grade's pin stage takes every pin's layer, shape and place from the released base's
       DEF and stops on a pin or die that differs. A pin-by-pin comparison with the released
       revisions is part of the release run.
     - ``make compare-pins``, ``compare-pins-bad`` (a moved and a dropped pin)
   * - G3
     - The ``cm_*`` budgets are shares of the period, so inside the block the base keeps
       7.692 - 3.077 - 0.25 = 4.37 ns and the late change 7.692 - 4.154 - 0.25 = 3.29 ns (4.75 and
       3.58 ns at 120 MHz). A port path's slack moves by only 0.60 or 0.46 of a period change, so
       the fastest clock cannot be read off the worst slack.
     - minor
     - Both figures stand in the specification's Port budgets table. The fastest clock is found
       by timing the layout at each candidate period on sign-off's parasitics.
     - ``make fastest-clock``, ``fastest-clock-bad``; sign-off's port checks on both grade
       revisions
   * - G4
     - After an RTL change the mutant draw and the coverage points change, so release 1.6's bars
       could be met by another test set.
     - minor
     - The grade keeps release 1.6's RTL, so its draw and points are release 1.6's, and its bars
       are 90% and 80% caught with the bench at the grade's period. After an RTL change each new
       survivor or unreached line is explained and caught by a unit bench, as in P11.
     - Sign-off's ``mutants`` and ``coverage`` on ``acq_engine_130``
   * - G5
     - Sign-off's bench runs at the first clock of the design file, so the grade's cycle figures
       and the workload's activity, and with them its power, would be those of 120 MHz.
     - minor
     - The grade's configurations read a design file whose ``clk`` is 7.692 ns, and the power
       workload and tables run at the grade's period.
     - Sign-off's ``bench`` and ``power`` on both grade revisions; ``make power-phases`` with
       ``POWER_PERIOD=7.692``
   * - G6
     - On the grade's tree the snapshot's first pair found its best parent net 1.9 mm from its
       pins. The twin read 0.18 ns early at placement and 0.72 ns early once routed, three buffers
       followed it, and the last drove the whole wire at 0.50 ns, over the 0.25 ns clock
       transition limit. Sign-off read that pin against the memory's own 0.595 ns limit and passed.
     - serious
     - A twin stands within 1,200 um of its pin (the released base's farthest is 1,148 um away).
       After the last routing round the grade's clock nets keep 12% of the limit in hand, a memory
       clock net that the router took round the macros gets a repeater at their side, and hold is
       repaired again (specification, section 130 MHz grade).
     - ``make kit-liberty-timing`` (clock transitions at every pin), the late-change script's
       base check, ``make check-clock-tree`` on the grade (run record Speed grade, runs B to F)
   * - G10
     - Sign-off's extraction and timer read a clock net routed 1.3 to 1.7 mm round the FFT banks
       up to 0.1 ns above the flow's (0.294 against 0.198 ns), so a tree checked to the limit in
       the flow breaks it at sign-off's slow corner.
     - serious
     - The grade's last routing round is followed by repeaters on such nets and sizing with a
       12% margin, and by four times that margin on a largest driver whose loads lie beyond a
       macro.
     - ``make kit-liberty-timing`` on the grade (run record Speed grade)
   * - G12
     - A memory clock repeater (row G10) that follows a delay buffer added in an earlier round
       adds its own delay to the buffer's. On the grade's release 1.8 layout ``u_fft.g_bank[2]``'s
       ``A_CLK`` came 0.08 ns early and its ``B_CLK`` 0.01 ns late, and the bank's read into
       ``rdata_q[30]`` kept +0.004 ns of setup at sign-off and missed by 0.015 ns with the kit's
       Liberty 0.1.4.
     - serious
     - After the repeaters, a memory clock pin that reads less than 0.15 ns early loses the delay
       buffers ahead of its repeater, nearest first, while its estimate stays within 0.32 ns early
       (design review row R5 allows 0.40 ns). On the 120 MHz base, which has repeaters since release
       1.10 (row L7), no pin passes this threshold.
     - The flow's report ``eco_memory_late``; ``make kit-liberty-timing`` and sign-off's slack on
       both grade revisions (run record Speed grade, section Release 1.9)
   * - G11
     - The decoupling was sized at 120 MHz. At 130 MHz the search window's power rises 9%, and
       the droop could pass 7% if the charge a cycle rose with it.
     - minor
     - The droop is derived again from the grade's own search window and intrinsic capacitance:
       C_sw is charge a cycle and rises only 2% (175.7 pF), so 2,300 pF keeps 5.82% and 1,793 pF
       would do.
     - ``make power-phases``, ``intrinsic-capacitance-search``, ``power-decoupling`` on the grade
       (run record Power recovery, section Release 1.7 grade)
   * - G7
     - The kit's installed cell Liberty (0.1.4) reads hold up to 0.034 ns shorter than the
       platform's copy, so a grade closed to sign-off's +0.062 ns kept only +0.028 ns with 0.1.4,
       against the +0.05 ns that both copies must show.
     - serious
     - The grade's repairs keep 0.10 ns of hold where the released base keeps 0.05 ns.
     - ``make kit-liberty-timing`` on the grade, sign-off's hold
   * - G8
     - The grade's own synthesis leaves a register 150.2 um from its nearest spare cluster, over
       the 150 um reach.
     - minor
     - A register beyond the reach moves toward its nearest cluster by whole sites before the tree
       is repaired; on the released base none is beyond it.
     - ``make check-layout`` and ``check-layout-final`` on the grade
   * - G9
     - The grade's constraint files source the 120 MHz files, which the hand-off may not do, and
       a hand-off that copied the base text would time the grade at 8.333 ns.
     - minor
     - The hand-off expands each sourced file in place and keeps the grade's period ahead of it.
     - ``make handoff-constraints``, ``handoff-constraints-bad``, ``check-views-driven``
