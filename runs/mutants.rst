Mutants and the bench
=====================

The sign-off command's mutant check was run on the RTL with the default draw and with
``--seed 2``. Each survivor was traced to the behaviour at the ports that the specification
defines, and a check was added to the bench where one exists.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
     - Verdict
   * - default, first bench
     - 26 of 30
     - 14 of 20
     - pass
   * - default, after the new checks
     - 28 of 30
     - 16 of 20
     - pass
   * - seed 2, first run
     - 25 of 30
     - 17 of 20
     - fail
   * - seed 2, after the new checks
     - 28 of 30
     - 18 of 20
     - pass

Survivors now caught, each confirmed by running that mutant again:

- ring malformed counter updated without a transfer: STATUS after a ring reset shows 8 where
  0 is expected;
- a stuck bit in the result skid register: error responses with random payloads taken while
  ready toggles;
- an inverted start condition of the sequencer's hypothesis count: a refused SEARCH during a
  search changes the running one;
- the test-mode bypass of the main reset: a reset pulse between two clock edges in test mode
  must clear the command port at once;
- a repeated ring write after a short main reset, a refused SEARCH run anyway when its beats
  have gaps, the low bits of the drift sum (a four-period search with shifts 0, 17, 34 and 51),
  and a response that survives a test-mode reset pulse.

The stuck-at-0 bit 20 of the capture word number (``hold_q[84]`` of the capture crossing) is
first seen after 2^20 words, far beyond the bench's time budget, so a run of its own catches it.
``long_capture`` lets the idle engine capture with a 16 ns sample clock, freezes twice at word
1,048,592 (2^20 + 16), restarts the capture and freezes again at word 1,052,735, whose snapshot
has base 64 and is then searched. It captures 1,053,677 words (270 ms of samples) in 17 s of wall
time in the simulator and 170 s in Verilator, and ``make sim-long`` runs it on the RTL. ``make
sim-long-mutant`` applies the mutant to a copy of the RTL and passes only when the run fails on a
FROZEN response. With the mutant the first FREEZE gives::

   268441236081 ERROR response 20000001ffff0110, expected 2000000100ff0110 mask ffffffffffffffff

The sign-off mutant check still counts this mutant as surviving, because the run is not one of
the bench runs.

Weaknesses that remain, because the mutant changes nothing that the ports can show:

- ``acq_aligner`` ``issue_word_q[6]`` inverted: the counter still reaches 1,023 after 1,024
  words (an equivalent mutant, checked exhaustively);
- ``acq_fft`` ``pass`` bit 3 stuck at 1 in the forward branch: it moves only the address pins of
  disabled banks during the multiply pass;
- ``acq_aligner`` ``bank_me[1]`` stuck at 1 and ``acq_snapshot`` pair read hit stuck at 1: they
  add reads whose data is never used;
- ``acq_ring_main`` memory-write registers loaded on every transfer: the holding register is
  stable a cycle before the synchronized request, so the values are already right;
- ``acq_resampler`` ``ld_valid_q`` and ``acq_capture`` ``write_q`` without reset: at most one
  extra write while the enables are held in reset, and every period (or capture) rewrites the
  whole memory before it is read;
- ``acq_aligner`` ``sign_lo_q`` loaded every cycle: the sequencer changes the sign only while the
  aligner is idle;
- ``acq_aligner`` ``read_word_q`` bit 0 forced to 0 while holding: the counter holds only at 0.

Release 1.6 draw
----------------

The sign-off command draws its mutants from the RTL, so the clock gates of release 1.6 gave a new
draw. In the release run (``make release`` on commit 04d8ef9, base revision) it caught 27 of 30
(90%) of the draw ``all`` and 16 of 20 (80%) of the draw ``control``, against 28 of 30 (93%) and 16
of 20 in release 1.5; one mutant was set aside by rule and one was found equivalent. Six
survivors are those listed above (``ld_valid_q`` without reset, ``pass`` bit 3, ``issue_word_q[6]``,
the pair read hit, the ring memory write, ``bank_me[1]``). The new one is number 31::

  rtl/acq_resampler_adder.sv:27: u_resampler.u_position_adder.generate_bits[9] stuck at 0 in
  'propagate_bits[level][i] & generate_bits[level][i-SPAN]'

The text names bit 9 of the generate term, but not the level of the prefix tree.
``scripts/adder_mutant_model.py --out build/adder/model`` replaces the model's positions
``pos_start + n * step`` by the sums of a bit-level copy of the prefix adder with that term at 0,
at each level where it exists, and runs the case generator (28 s):

.. list-table::
   :header-rows: 1

   * - Level (node)
     - Periods of the locked cases with a changed index, offset or phase
     - Case files that change
   * - 0 (bit 10)
     - 30 of 75
     - ``searches.hex``, ``expected.txt``
   * - 1 (bit 11)
     - 37
     - ``searches.hex``, ``expected.txt``
   * - 2 (bit 13)
     - 22
     - ``searches.hex``, ``expected.txt``
   * - 3 (bit 17)
     - 39
     - ``searches.hex``, ``expected.txt``
   * - 4 (bit 25)
     - 0
     - none

At levels 0 to 3 the expected responses change, so the survivor matches the term at level 4: the
carry out of bits 0 to 9 is lost at bit 25 only when bits 10 to 25 of the position and the step
all differ, and no position of the 68 distinct periods of the locked cases forms that chain. The
function is wrong, so the mutant is not equivalent; the locked bench and cases cannot be given a
better search. A unit bench of the adder stands in for that test: ``make adder-test`` sums every
carry chain (a generate at bit j and propagates up to bit k, for every j < k) and 20,000 random
pairs against the ``+`` operator (22,460 vectors, ADDER PASS), and ``make adder-test-mutant``
applies ``tests/mutants/resampler_adder_generate9.patch``, the term at level 4, and must fail
(ADDER FAIL, 450 of 22,460 vectors). Both run in ``make ci``. The sign-off mutant check still
counts mutant 31 as surviving, since the unit bench is not one of the bench runs, so the caught
share of the draw ``all`` stays 90%, below release 1.5's 93%.
