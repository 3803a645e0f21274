==========================
Bardejov-ACQ Design Review
==========================

The plan was checked by working concrete cases through it, and each case that failed is listed
below with its fix as now specified. The top-level testbench has eleven runs (``workload``,
``reset_main``, ``reset_fe``, ``reset_ring``, ``reset_load``, ``backpressure``, ``fullscale``,
``ring_busy``, ``commands``, ``weak`` and ``test_mode``). The last column names the runs and the
flow stages and checks that cover each case.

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
       derating on the branches not in common adds 0.175 ns. The read path does not need the early
       clock (6.94 ns derated access against 7.75 ns).
     - serious
     - SRAM clocks are balanced with the registers, at most 0.15 ns early, from the leaf level of
       their channel's subtree. About 0.1 ns of skew is kept for the late change.
     - Clock tree report, skew and insertion over all ``clk`` sinks at every corner, both
       revisions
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
