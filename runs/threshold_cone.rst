Threshold fix: synthesis and the cone of detected_q
===================================================

The threshold fix gives bit 58 of HYPOTHESIS ("detected") one more condition. The next state of
``u_detector.detected_q`` becomes ``(peak_q != 0) && (signed threshold_q > 0) && (signed
ratio_q >= signed threshold_q)``, taken while ``ratio_valid_q`` is asserted. The change is made
on the routed layouts with spare gates, so everything outside the fan-in cone of that
register's data pin must stay as released. These runs synthesize the changed RTL with the
released settings, prove that the result equals the released synthesis everywhere but that one
pin, and write the cone that the layout fix is compared against.

The runs read ``build/fix_src/rtl``, which held the released RTL with the one changed line of
``rtl/acq_detector.sv`` applied by ``patch -p1``, and the stamp ``build/fix_src/applied``. The
released synthesis is the release 1.4 run's ``build/flow/synth.v`` and its stages, copied into
the build folder and not rebuilt. A synthesis of ``rtl/`` with the released script into a scratch
folder gave that netlist byte for byte, so every difference below comes from the RTL change. Every
run used four threads.

Runs
----

========================================================= ======== ======================================
Target                                                    Time     Result
========================================================= ======== ======================================
``make fix-synth``                                        9.3 s    28,720 cells, 6,035 registers
``make fix-cone-check``                                   9.3 s    PASS
``make fix-cone-check-bad``, its synthesis included       20.3 s   fails at ``done_q``'s data, so passes
``make equivalence-fix``, ``FIX_NETLIST`` = fix synthesis 20.1 s   EQUIVALENT, exit 0
``make equivalence-eco-fix``, the same netlist            21.7 s   EQUIVALENT, exit 0
``make equivalence-fix``, release 1.4 routed base         10.1 min INCONCLUSIVE, exit 2, target fails
========================================================= ======== ======================================

Synthesis
---------

The changed RTL gives a different netlist throughout, not only in the cone, because synthesis
restructures the whole design from the changed source. The register count and names are kept.

================================ ================ ================
Figure (synthesis report)        Released         Changed
================================ ================ ================
Cells                            28,782           28,720
Registers                        6,035            6,035
Area                             2,837,371.1 um2  2,836,535.3 um2
Estimated spare time at 8.33 ns  0.09 ns          0.001 ns
================================ ================ ================

Comparison outside the cone
---------------------------

Both jobs compare the two netlists register by register, with the registers paired by name. In
the cut job the data pin of ``u_detector.detected_q$_DFFE_PP_`` is driven from one new input in
both netlists, which leaves that pin's logic out and keeps the register and all that it feeds. The open job
compares the netlists as written. Lines of ``build/fix_synth/cone_check/check.txt``::

  cut: EQUIVALENT (exit 0), certificate checked, mode strict, 6039 registers paired by name
  cut: 22730 of 22730 compare points proved: 85 outputs, 18117 register pins (data, clock, reset), 4528 macro pins
  open: NOT-EQUIVALENT (exit 1), 1 of 22730 compare points differs: u_detector.detected_q$_DFFE_PP_:data (frame 1), 0 undecided
  cone check: PASS

The 6,039 paired stores are the 6,035 registers and the four clock gates. The jobs list the
three clocks and hold no input, and assume only that glitches on clocks and resets are not
looked for and that the 16 memories are compared at their pins.

On the bad input, the changed RTL with ``u_detector.done_q`` taking the complement of its next
state (28,701 cells), the check failed with these lines and no other::

  FAIL cut: differs outside the cone at u_detector.done_q$_DFF_PP0_:data
  FAIL open: differs outside the cone at u_detector.done_q$_DFF_PP0_:data
  cone check: FAIL

The open job of that run listed both points, ``detected_q``'s data and ``done_q``'s data.

The cone
--------

The cone runs from the data pin back to registers, memories, inputs and constants. Its start
points are the same 62 in both netlists: ``detected_q`` itself (the hold path while
``ratio_valid_q`` is low), ``peak_q[15:0]``, ``ratio_q[21:0]``, ``threshold_q[21:0]`` and
``ratio_valid_q``. The routed base column comes from ``scripts/netlist_cone.py`` run outside the make targets on
the release 1.4 routed netlist, whose cone holds the released synthesis's cells and two inverters of the
timing repair (``rebuffer8935``, ``rebuffer8936``).

=================== ========= ========= ===========
Cell                Released  Changed   Routed base
=================== ========= ========= ===========
``sg13g2_a21o_1``   1         0         1
``sg13g2_a21oi_1``  3         5         3
``sg13g2_a221oi_1`` 8         7         8
``sg13g2_a22oi_1``  5         5         5
``sg13g2_and4_1``   0         1         0
``sg13g2_inv_1``    29        28        30
``sg13g2_inv_2``    0         0         1
``sg13g2_nand2_1``  2         0         2
``sg13g2_nand2b_1`` 1         3         1
``sg13g2_nand3_1``  1         1         1
``sg13g2_nand4_1``  1         2         1
``sg13g2_nor2_1``   7         4         7
``sg13g2_nor2b_1``  3         3         3
``sg13g2_nor3_1``   4         5         4
``sg13g2_nor4_1``   4         8         4
``sg13g2_o21ai_1``  5         8         5
``sg13g2_or2_1``    1         0         1
Total               75        80        77
Levels of logic     23        24        23
=================== ========= ========= ===========

Matched by structure, with buffers and inverter pairs passed through, the two synthesized cones
share 23 nets: 17 inverters of start points, the four ``sg13g2_nor4_1`` gates of
``peak_q != 0`` and two ``sg13g2_a22oi_1`` gates of the comparison's low bits. The other 52
nets of the released cone and 57 of the changed cone have no counterpart, from the first level
of the comparator up to the data pin (released ``_23530_`` from ``_46247_``, an
``sg13g2_o21ai_1``, and changed ``_23446_`` from ``_46101_``, also an ``sg13g2_o21ai_1``).
``build/fix_synth/cone.txt`` lists every such net with its driver and level. The changed
synthesis rebuilt the comparator, so the layout fix cannot match its cone cell for cell. Its
cone is the released one with spare gates added, and only the equivalence jobs judge its
function.

Equivalence jobs of the fixed revisions
---------------------------------------

``build/fix/final.v`` and ``build/eco_fix/final.v`` did not exist, so neither target ran on a
fixed revision. Without them both targets stop at the missing netlist. On the fix synthesis,
set through ``FIX_NETLIST`` and ``ECO_FIX_NETLIST``, both proved it equal to the changed RTL
with a checked certificate. On the release 1.4 routed base against the changed RTL the job
failed as it must, but with no answer instead of a difference. Lines of its log::

  diagnosis: points that differ, with registers paired by name or behaviour (1): _4264_[0]:data
  diagnosis: suspect: u_detector.detected_q$_DFFE_PP_ (sg13g2_sdfrbpq_1) net at its data, may have to be the golden's _1386_
  diagnosis: no trace: no run was found that reaches a case in which the designs part; 3006 registers of the golden stayed unknown
  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; ...

Weaknesses and what was not checked
-----------------------------------

- A wrong fixed layout may end in the same exit 2 as the routed base, and not in exit 1 with a
  witness. Either way the target fails.
- The cone check compares two synthesized netlists. It says nothing about the routed netlists,
  which only ``equivalence-fix`` and ``equivalence-eco-fix`` judge against the RTL.
- The structure comparison in ``cone.txt`` matches nets by their logic, not by function, so two
  equal functions built differently count as differing nets.
- The changed synthesis estimates 0.001 ns of spare time. Nothing in the layout fix is built
  from it, but a new layout from the changed RTL would need its timing closed again.
- The sources were the RTL change alone. The testbench, model and test cases of the fix were
  not read.
