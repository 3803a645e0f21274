Threshold change on both benches
================================

In the changed function a THRESHOLD of zero or below turns detection off (*Bardejov-ACQ
Specification*, section Detector). The released bench's ``ring_busy`` run loads THRESHOLD
``0x1FFFFF``, writes 0 during the four-period drift search and expects that search to be
detected (ratio 1.797). The released bench therefore must fail on the changed RTL. The threshold
patch moves that write to 1 LSB, the smallest positive THRESHOLD, which still detects the search
and still shows that a write during a search is taken. It also adds the ``threshold`` run, which
searches the weak snapshot for one period (peak 21, ratio 1.723, ``0x1B935``) once after each of
seven THRESHOLD writes and compares every result with the model. The settings are 0, +1 LSB,
-1 LSB (``0x3FFFFF``), the most negative value (``0x200000``), the default (``0x30000``), the
ratio itself and 1 LSB above it. The released RTL reports
detected 1 at 0, -1 LSB and the most negative value, where the changed function's cases expect 0,
so the fixed bench must fail on the released RTL.

The runs below are ``make ci-fix FIX_SIGNOFF_JOBS=6`` and ``make fix-sim`` on commit 597ac11,
from an empty ``build/fix_src``, and ``make ci-fix`` took 1 min 29 s. The simulator ran each
bench's runs six at a time, and its times are wall-clock seconds under that load. The sign-off bench ran the fixed bench on the
changed RTL in Verilator with six jobs. Every run started and printed its count line, and every
failure was on the detected bit alone, which is what ``make fix-bench-cross`` asks for.

.. list-table::
   :header-rows: 1

   * - Run
     - Fixed bench, released RTL
     - Released bench, changed RTL
     - Fixed bench, changed RTL
     - The same in sign-off's bench
   * - ``workload``
     - pass, 4.5 s
     - pass, 4.4 s
     - pass, 4.5 s
     - pass, 9.6 s
   * - ``reset_main``
     - pass, 2.1 s
     - pass, 1.7 s
     - pass, 1.9 s
     - pass, 1.3 s
   * - ``reset_fe``
     - pass, 2.1 s
     - pass, 1.3 s
     - pass, 2.0 s
     - pass, 0.6 s
   * - ``reset_ring``
     - pass, 1.8 s
     - pass, 1.5 s
     - pass, 2.1 s
     - pass, 1.0 s
   * - ``reset_load``
     - pass, 1.6 s
     - pass, 1.5 s
     - pass, 2.4 s
     - pass, 1.4 s
   * - ``backpressure``
     - pass, 1.8 s
     - pass, 1.9 s
     - pass, 2.7 s
     - pass, 1.5 s
   * - ``fullscale``
     - pass, 3.0 s
     - pass, 2.4 s
     - pass, 2.7 s
     - pass, 2.3 s
   * - ``ring_busy``
     - pass, 2.5 s
     - **fail**, 2 errors, 1.7 s
     - pass, 2.4 s
     - pass, 2.3 s
   * - ``commands``
     - pass, 1.9 s
     - pass, 1.7 s
     - pass, 1.8 s
     - pass, 1.6 s
   * - ``weak``
     - pass, 4.7 s
     - pass, 3.3 s
     - pass, 3.3 s
     - pass, 7.5 s
   * - ``test_mode``
     - pass, 0.5 s
     - pass, 0.3 s
     - pass, 0.4 s
     - pass, 0.03 s
   * - ``threshold``
     - **fail**, 6 errors, 3.1 s
     - not in the released bench
     - pass, 1.2 s
     - pass, 1.8 s

The fixed bench's ``threshold`` run on the released RTL printed::

   1291632489 ERROR result 3c021e000541b935 (h 0 last 1 detected 1 bin 1084 peak 21 ratio 112949), model 38021e000541b935 (h 0 last 1 detected 0 bin 1084 peak 21 ratio 112949)
   1291674159 ERROR threshold 000000: detected 1, model 0
   threshold 000001: detected 1, model 1
   1774954485 ERROR threshold 3fffff: detected 1, model 0
   2016590481 ERROR threshold 200000: detected 1, model 0
   threshold 030000: detected 0, model 0
   threshold 01b935: detected 1, model 1
   threshold 01b936: detected 0, model 0
   threshold: 8 responses checked, 6 errors
   BENCH FAIL

with a result line like the first before each of the other two threshold errors. The released
bench's ``ring_busy`` run on the changed RTL printed the same result error for both drift
searches, the one during which the ring writes and the one after it::

   1986621417 ERROR result 3803dc000b01cc12 (h 0 last 1 detected 0 bin 1976 peak 44 ratio 117778), model 3c03dc000b01cc12 (h 0 last 1 detected 1 bin 1976 peak 44 ratio 117778)
   ring_busy: 7 responses checked, 2 errors
   BENCH FAIL

On the changed RTL the fixed bench's ``threshold`` run printed the seven lines without ERROR, all
seven results equal to the model's, and BENCH PASS, in both simulators.

The verdict was seen to refuse three bad inputs in ``make fix-bench-cross-bad``: the passing
``threshold`` run offered as the expected failure, a run against cases whose threshold-0 result
has its ratio one LSB high (seen as a failure of another cause), and a run that could not start
for a missing RTL file. ``make fix-sources-bad`` refused a copy with one line added above the
detector's hunk, to which the patch applies with an offset of one line, and
``make fix-cases-check-bad`` refused cases whose threshold-0 result says detected.

Time and sign-off
-----------------

The ``threshold`` run takes 1.8 s in Verilator in this run (1.8 to 2.6 s in the six runs of the
sign-off bench made for this change) and 1.2 s in the simulator on the changed RTL. The sign-off
bench's twelve runs add up to 30.7 s in this run (``rtl_simulation_s``), of the 40 s that the
bench may take together, and to 28.6 to 35.9 s in those six runs. The released bench's eleven
runs took 28.8 s in one run of the same check on the released sources. Most of the spread is the
``workload`` run, unchanged by the patch, which took 8.5 s in that run and 8.6 to 13.1 s in the
others as the machine's load changed. The margin left is 4 to 11 s.

``signoff run signoff/acq_engine_fix.toml --only lock,design,bench,mutants,coverage --out
build/signoff/fix_function -j 6`` (``make fix-function``) on commit d2bafd7, whose patch is that
of commit 597ac11, passed every check it ran in 6 min 26 s.

.. list-table::
   :header-rows: 1

   * - Check
     - Changed function
     - Released function
   * - Mutants, all modules
     - 28 of 30
     - 28 of 30
   * - Mutants, control logic
     - 16 of 20
     - 16 of 20
   * - Lines covered
     - 962 of 965 (99.7%)
     - 99.7%
   * - Branches covered
     - 399 of 403 (99.0%)
     - 99.0%

The released column's mutant figures come from ``signoff run signoff/acq_engine.toml --only
mutants`` on the released sources of the same branch, and its coverage from the release 1.4 run.
Both draws list the same 51 mutants with the same verdicts, and the six survivors are those of
the record Mutants and the bench. No new survivor appeared. No mutant of this draw falls on the
detector's changed line, so the mutant check says nothing about the new term. The ``threshold``
run and the two failing cross runs are what test it.

Not checked here: gate-level simulation, equivalence and every layout check of the revisions
``acq_engine_fix`` and ``acq_engine_eco_fix``. The late change's configuration of the changed
function was run for its lock and design checks only, since it names the same design and bench.
