Resets during a search
======================

Two faults showed at the ports when a reset came in the middle of a search. A sample-clock reset
made every later hypothesis read the snapshot one word off, and a main reset of the least legal
length fired two of the FFT's assertions. The bench run ``reset_search`` covers both, and it
fails on the RTL before each mend.

Sample-clock reset
------------------

``fe_rst_n`` blocks the capture crossing, and the blocked branch of ``acq_capture`` cleared
``last_word_q`` with the rest of the capture state. ``base_word`` (``last_word_q + 1``) feeds the
resampler for the whole search, so a hypothesis whose reads came after the reset took physical word
``(w + 1) mod 4096`` for logical word ``w``. The snapshot writes were already kept out of the
search, but its base was not. ``last_word_q`` is now kept through the block and cleared by the main
reset alone (commit f638a21), and the specification's capture-state and reset tables say so.

The run's third part searches case 0 of the locked cases with two hypotheses and no increments, so
each hypothesis must give that case's committed result with its own number and last flag (the
reference model gives ``30021e000541b935`` and ``38061e000541b935`` for the two). 12,000 cycles
after the last SEARCH beat, when hypothesis 0 has read the snapshot, ``fe_rst_n`` is held low for
three ``fe_clk`` edges. STATUS must then read searching, not frozen and not full, and once the
search has ended the count must still be short of full 4,096 words after the release.

Main reset
----------

``a_latency`` (``$past(read_issue, PASS_LATENCY) |-> write_valid``) and ``a_read_latency`` looked
back across a reset. ``disable iff`` masks only the cycles in reset, so after a reset shorter than
the look-back a request from before it still counted while the reset had cleared the pipeline.
Every look-back in ``acq_fft`` (``a_latency``, ``a_write_source``, ``a_read_latency``,
``a_read_parity``, ``a_read_step``) now also requires ``rst_n`` at each sampled edge of its window
(commit 2c3d0b5). The forward form ``read_issue |-> ##PASS_LATENCY write_valid`` would have served
in the team's simulator, but the sign-off command's Verilator build refuses a sequence after an
implication (``Unsupported: Implication with sequence expression``).

The run's first two parts hold ``rst_n`` low for exactly two ``clk`` edges, counted by a monitor
in the bench, 12,000 cycles after the last SEARCH beat (the transform passes) and 27,300 cycles
after it (the aligner's bin reads, about 26,800 to 27,830 cycles into a one-period search). After
each, STATUS must read not searching, not frozen, not full; the settings are reloaded, the snapshot
captured again, and a whole search is checked against its committed result.

Runs
----

Each old file was run in a scratch copy with the ``make sim`` command of the run:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - RTL
     - ``reset_search``
   * - ``acq_capture.sv`` of c3aa6a8
     - ``ERROR result 38061a000581caa6 (h 1 ... bin 1076 peak 22 ratio 117414), model
       38061e000541b935 (h 1 ... bin 1084 peak 21 ratio 112949)``, BENCH FAIL
   * - ``acq_fft.sv`` of c3aa6a8
     - ``a_latency`` fails two cycles after the first release (6 times), then ``a_read_latency``
       after the second (4 times), exit 1
   * - ``acq_fft.sv`` with only ``a_read_latency`` as in c3aa6a8
     - ``a_read_latency`` fails two cycles after the second release, exit 1
   * - ``acq_fft.sv`` of c3aa6a8, sign-off's bench (Verilator)
     - ``fail run/test=reset_search: %Error: acq_fft.sv:411: Assertion failed in
       acq_engine_tb.dut.u_fft.a_latency``
   * - current RTL
     - ``reset_search: 14 responses checked, 0 errors``, BENCH PASS, in both simulators

With the assertions of c3aa6a8, a first reset from 3,000 to 26,000 cycles after the last beat fired
``a_latency`` at every offset tried, and a second reset fired ``a_read_latency`` from 27,000 to
27,800 cycles and not at 26,800 or from 27,850 on. The run's own checks were each seen to fail
once: a three-edge ``rst_n`` (``rst_n held low for 3 edges, not 2``), a six-edge ``fe_rst_n``, and
RTL that writes words during a search (STATUS with full set).

The run takes about 3 s in the sign-off command's bench, where all twelve runs took 36.4 s on a
quiet machine and up to 48 s under load (its note says over 40 s makes gatesim and mutants slow).

Weaknesses
----------

- The reset offsets are fixed cycle counts from the last SEARCH beat. If the search's schedule
  moves, the second reset may leave the aligner's read window, about 500 cycles of margin on each
  side, and the run would no longer test it.
- The simulator prints BENCH PASS after a failed assertion and only its exit code fails, which
  ``make sim`` and sign-off read.
- Only hypothesis 1 can show the capture fault, and the no-write check sees the count, not the
  snapshot memory.
- ``a_write_source``, ``a_read_parity`` and ``a_read_step`` were changed alike but no input is
  known that fired them before.
- The threshold-change configurations run twelve bench runs, the sign-off command's most, so their
  sign-off bench does not run ``reset_search``. ``make fix-bench-cross`` runs it on the changed RTL
  with the released bench, and it passes there.
