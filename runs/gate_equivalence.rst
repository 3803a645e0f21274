Clock gates against the released RTL
====================================

Commit dfd1809 gives 20 groups of registers a clock gate of their own (``acq_clock_gate``, one
``sg13g2_slgcp_1`` with its test enable on ``scan_en``), beside the four gates of the release.
Each gate opens in every cycle in which its registers would take a new value, so each register
is meant to hold in every cycle what it holds in the released RTL of commit 79a0333.

==================================================== ===== ================ ============================================
Registers                                            Gates Bits behind each Enable
==================================================== ===== ================ ============================================
``addr_q``, ``wdata_q`` of the 512x64 memory wrapper 11    9 + 64           address or write data differs, or reset
``addr_q``, ``wdata_q`` of the 512x32 memory wrapper 1     9 + 32           the same
``u_snapshot.pair[p].pair_q``                        4     64               next value differs, or reset
``u_cm_port.u_output.entry_q[i]``                    4     64               a response or a result is written to entry i
==================================================== ===== ================ ============================================

The 512x64 wrapper is used by both aligner banks, the FFT code memory and the eight snapshot
memories, the 512x32 wrapper by the FFT twiddle memory.

What was compared
-----------------

The equivalence checker takes only a netlist of library cells as its candidate, so the gated RTL
was synthesized with the flow's script and settings into a build folder of its own, with every
register kept by name and polarity as in the flow. The released RTL was written from git
(commit 79a0333) into the build folder and synthesized the same way. Its netlist has the
28,782 cells and 6,035 registers of the released synthesis in the run record "Threshold fix:
synthesis and the cone of detected_q". Three jobs were run for each pair of sources:

================ ====================== ================== ====================================================
Job              Golden                 Candidate          Registers
================ ====================== ================== ====================================================
``paired``       released synthesis     gated synthesis    paired one to one by name, compared from any state
``rtl``          released RTL           gated synthesis    free, as in the released equivalence job
``released_rtl`` released RTL           released synthesis free, as in the released equivalence job
================ ====================== ================== ====================================================

Every job reads each library clock gate as the load enable of the flip-flops it clocks. A gated
register and its ungated counterpart then have the same next state, as long as the enable is
asserted whenever the register's input differs from its value. Every job holds ``scan_en`` at 0,
because a gate's test enable passes the clock in shift mode and the scan chains exist only in
layout. The RTL ports are the same on both sides, so no port is removed. The three clocks are
listed and glitches on clocks and resets are not looked for, as in the released job, and the 16
memories are compared at their pins. Each job has four threads and a wall budget, 900 s for the
paired job and the released job's 1,800 s for the two others. Against the RTL, an x of the
reference (the default arm of 13 multiplexers) may take any value, as in the released job,
because the reference's findings name it.

A job passes only at exit 0 with a checked certificate of its mode, with every compare point
compared and none open, broken or skipped. In the paired job the one-sided points are exactly
the latches of the clock gates (4 released and 24 gated), which have no partner because they
are read as enables. The job files and keys are described in "Tools", section Clock
gates.

The paired comparison against the released RTL itself could not be made. A paired job with the
reference of the released RTL as golden ended with no answer (exit 2) on the gated synthesis in
87 s, and in the same way on the released synthesis in 62 s, so the cause is not the clock
gates. Five registers with an asynchronous set (``src_reset_q`` and ``dst_blocked_q`` of both
crossings and ``u_ring.u_node.previous_q``) are mapped to reset flip-flops that hold the
complement, because the cells that synthesis may use have no flip-flop with a set, and a paired
job pairs like polarity only. Pairing across polarity needs plain clears, and this design is
refused because the clear of the logic registers comes through the ``test_mode`` multiplexer of
``acq_main_reset``. The checker's messages are in "Log excerpts", section Clock-gate
equivalence. The register-by-register claim therefore holds between the two netlists, and the
released netlist is tied to the released RTL by the ``released_rtl`` job, with free registers.

Runs
----

The three targets were run one after another on commit dcce5fb, with other work on the machine.

============================== ======= ==================================================================
Target                         Time    Result
============================== ======= ==================================================================
``make equivalence-gates``     109.0 s three jobs EQUIVALENT, exit 0, so passes
``make equivalence-gates-fix`` 108.7 s three jobs EQUIVALENT, exit 0, so passes
``make equivalence-gates-bad`` 37.7 s  both mutants NOT EQUIVALENT, exit 1, at their registers, so passes
============================== ======= ==================================================================

================================= ============== ===================== ======= =========== =========
Proof and job                     Compare points Registers and latches Outputs Memory pins Wall time
================================= ============== ===================== ======= =========== =========
Gated, ``paired``                 22,730         6,039 and 6,059       85      4,528       6.9 s
Gated, ``rtl``                    4,625          6,057 and 6,059       85      4,528       77.3 s
Gated, ``released_rtl``           4,625          6,057 and 6,039       85      4,528       18.9 s
Threshold patch, ``paired``       22,730         6,039 and 6,059       85      4,528       7.2 s
Threshold patch, ``rtl``          4,625          6,057 and 6,059       85      4,528       77.2 s
Threshold patch, ``released_rtl`` 4,625          6,057 and 6,039       85      4,528       21.5 s
================================= ============== ===================== ======= =========== =========

Pairs of figures give the golden first. The paired job's 22,730 points are the 85 outputs,
18,117 register and gate pins (data, clock, reset) and the 4,528 memory pins. Its 6,039 and
6,059 stores are the same 6,035 registers with the latches of 4 and 24 clock gates. With free
registers the compare points are the outputs, the memory pins and 12 more pins of the golden.
The reference counts 6,057 register bits and latches because it still holds 18 bits that
nothing reads and that synthesis removes (bits 0 to 2 and 16 to 18 of ``u_fft.early_data_q``,
``rd_data0_q`` and ``rd_data1_q``). Lines of ``build/logs/equivalence-gates.log``::

  GATES PASS base/paired: mode strict; 22730 compare points compared, 22730 and 22790 collected, 6039 and 6059 registers, latches included, 85 outputs, 4528 memory pins, 6.9 s
  GATES PASS base/rtl: mode replace; 4625 compare points compared, 4625 and 22790 collected, 6057 and 6059 registers, latches included, 85 outputs, 4528 memory pins, 77.3 s
  GATES PASS base/released_rtl: mode replace; 4625 compare points compared, 4625 and 22730 collected, 6057 and 6039 registers, latches included, 85 outputs, 4528 memory pins, 18.9 s

Synthesis
---------

========================= ====== ========= =========== ====================
Sources                   Cells  Registers Area (um2)  Estimated spare time
========================= ====== ========= =========== ====================
Released                  28,782 6,035     2,837,371.1 0.09 ns
Gated                     30,576 6,035     2,860,041.9 0.004 ns
Released, threshold patch 28,720 6,035     2,836,535.3 0.001 ns
Gated, threshold patch    30,516 6,035     2,859,648.0 0.01 ns
Gated, queue mutant       30,516 6,035     2,859,586.7 0.05 ns
Gated, wrapper mutant     29,342 6,035     2,846,034.8 0.21 ns
========================= ====== ========= =========== ====================

The gates add 1,794 cells, and the estimate of spare time at 8.33 ns falls from 0.09 ns to
0.004 ns. The wrapper mutant, which leaves out the write data comparison of 11 wrappers, has
1,234 cells fewer than the gated synthesis, so most of the added cells are the comparators of
the enables. The released synthesis
with the threshold patch has the cells and area of the changed synthesis in the run record
"Threshold fix: synthesis and the cone of detected_q".

Threshold patch
---------------

The whole threshold patch applied to this tree without fuzz or offset, through the rule of
``make fix-sources``, and that copy's RTL is the gated side. On commit 79a0333 only the patch's
RTL part was applied, which holds the one hunk of ``rtl/acq_detector.sv`` and applied without
fuzz or offset. The patch's model, test case and testbench hunks are written against a later
testbench than that of 79a0333, and a dry run of the whole patch there failed in 8 of its
hunks, so they were not applied. The detector is the same in both trees, so both sides got the
same RTL change.

The failing mutants
-------------------

Two mutants of the gated RTL give the proof a wrong enable. In
``tests/mutants/cm_output_entry_without_result.patch`` each queue entry's enable lacks the
result term, so an entry that takes a result keeps its old value. In
``tests/mutants/sram_512x64_without_wdata.patch`` the 512x64 wrapper's enable lacks the write
data comparison, so ``wdata_q`` keeps an old value while the address stays. Each paired job
ended with exit 1 and every listed difference at the mutant's registers. The queue mutant
differs at all 256 entry bits (4 entries of 64 bits) with the entries' clock gates among the
suspects, and the wrapper mutant at all 704 ``wdata_q`` bits of the 11 wrappers. Lines of
``build/logs/equivalence-gates-bad.log``::

  GATES DIFFERS cm_output_entry_without_result/paired: exit 1, mode strict, 256 points differ, first at u_cm_port.u_output.entry_q[0][0]$_DFFE_PP_:data; 22730 compare points compared, 22730 and 22790 collected, 6039 and 6059 registers, latches included, 85 outputs, 4528 memory pins, 3.6 s
  GATES DIFFERS sram_512x64_without_wdata/paired: exit 1, mode strict, 704 points differ, first at u_aligner.g_bank[0].u_bank.wdata_q[2]$_DFF_P_:data; 22730 compare points compared, 22730 and 22790 collected, 6039 and 6059 registers, latches included, 85 outputs, 4528 memory pins, 3.7 s

The queue mutant against the released RTL with free registers, run once by hand, ended with no
answer (exit 2) after 760 s. The ``rtl`` job would therefore fail on such a fault, but without
naming the register, and ``make equivalence-gates-bad`` runs the paired jobs alone.

Release 1.6 run
---------------

The tables above are of an interim RTL with 24 clock gates, four of them on the queue's entries.
The final RTL has one gate on the queue and 21 in all, and the release run (``make release`` on
commit 04d8ef9, a clean checkout) ran both proofs among its own checks::

  GATES PASS base/paired: mode strict; 22730 compare points compared, 22730 and 22781 collected, 6039 and 6056 registers, latches included, 85 outputs, 4528 memory pins, 5.0 s
  GATES PASS base/rtl: mode replace; 4625 compare points compared, 4625 and 22781 collected, 6057 and 6056 registers, latches included, 85 outputs, 4528 memory pins, 21.1 s
  GATES PASS base/released_rtl: mode replace; 4625 compare points compared, 4625 and 22730 collected, 6057 and 6039 registers, latches included, 85 outputs, 4528 memory pins, 8.5 s
  GATES PASS fix/paired: mode strict; 22730 compare points compared, 22730 and 22781 collected, 6039 and 6056 registers, latches included, 85 outputs, 4528 memory pins, 5.2 s
  GATES PASS fix/rtl: mode replace; 4625 compare points compared, 4625 and 22781 collected, 6057 and 6056 registers, latches included, 85 outputs, 4528 memory pins, 20.2 s
  GATES PASS fix/released_rtl: mode replace; 4625 compare points compared, 4625 and 22730 collected, 6057 and 6039 registers, latches included, 85 outputs, 4528 memory pins, 8.6 s

The gated netlist's 6,056 stores are the 6,035 registers and the latches of 21 gates.
``make equivalence-gates-bad`` ran afterwards in the same checkout, on the patches as updated for
the one queue gate, and both paired jobs failed as they must (25 s in all)::

  GATES DIFFERS cm_output_entry_without_result/paired: exit 1, mode strict, 256 points differ, first at u_cm_port.u_output.entry_q[0][0]$_DFFE_PP_:data; ...
  GATES DIFFERS sram_512x64_without_wdata/paired: exit 1, mode strict, 704 points differ, first at u_aligner.g_bank[0].u_bank.wdata_q[2]$_DFF_P_:data; ...

Mends of the released RTL
-------------------------

Commit f638a21 changed the function of ``acq_capture``: ``last_word_q`` is no longer cleared while
the capture crossing is blocked by a sample-clock reset. The reference of the proofs, the RTL of
79a0333, still cleared it, so in the release 1.8 run the paired and RTL jobs of both targets
ended NOT EQUIVALENT, and every point that differed was a bit of ``u_capture.last_word_q`` or one
of the two ``cm_rsp_data`` bits that carry ``first_sample``. The proofs compared the mend, not the
gates.

Since commit af31067 the reference carries each commit listed in ``GATES_MENDS`` (now f638a21
alone): its own diff of ``rtl/`` (``git diff f638a21^ f638a21 -- rtl``, written to
``build/gates/mend_f638a21.patch``) is applied to the extracted RTL of 79a0333 with no fuzz and no
offset, before the threshold patch where that applies. The step stops on a commit with no RTL
change and on a diff that does not apply exactly. Both were seen to fail, in folders of their
own, on the working tree at af31067::

  make equivalence-gates GATES_RELEASE=HEAD GATES_BUILD=build/gates_badmend
    1 out of 1 hunk ignored
    the mend of commit f638a21 does not apply exactly to HEAD
  make equivalence-gates GATES_MENDS=b08f788 GATES_BUILD=build/gates_badmend2
    commit b08f788 changes no RTL

With the mend, in the working tree at af31067 (``make equivalence-gates``, ``-gates-fix`` and
``-gates-bad`` one after another, beside two layout runs)::

  GATES PASS base/paired: mode strict; 22730 compare points compared, 22730 and 22781 collected, 6039 and 6056 registers, latches included, 85 outputs, 4528 memory pins, 6.1 s
  GATES PASS base/rtl: mode replace; 4625 compare points compared, 4625 and 22781 collected, 6057 and 6056 registers, latches included, 85 outputs, 4528 memory pins, 66.0 s
  GATES PASS base/released_rtl: mode replace; 4625 compare points compared, 4625 and 22730 collected, 6057 and 6039 registers, latches included, 85 outputs, 4528 memory pins, 15.4 s
  GATES PASS fix/paired: mode strict; 22730 compare points compared, 22730 and 22781 collected, 6039 and 6056 registers, latches included, 85 outputs, 4528 memory pins, 7.3 s
  GATES PASS fix/rtl: mode replace; 4625 compare points compared, 4625 and 22781 collected, 6057 and 6056 registers, latches included, 85 outputs, 4528 memory pins, 73.1 s
  GATES PASS fix/released_rtl: mode replace; 4625 compare points compared, 4625 and 22730 collected, 6057 and 6039 registers, latches included, 85 outputs, 4528 memory pins, 16.8 s

and both mutants of the bad run still differ at their own registers alone::

  GATES DIFFERS cm_output_entry_without_result/paired: exit 1, mode strict, 256 points differ, first at u_cm_port.u_output.entry_q[0][0]$_DFFE_PP_:data; ...
  GATES DIFFERS sram_512x64_without_wdata/paired: exit 1, mode strict, 704 points differ, first at u_aligner.g_bank[0].u_bank.wdata_q[2]$_DFF_P_:data; ...

The proofs that the release run made are in run record Release runs of both revisions.

What failed or went unchecked
-----------------------------

- The register-by-register proof against the released RTL itself was not made, for the reason
  above. Against the RTL the registers are free.
- Only the queue mutant was run against the released RTL with free registers, once by hand.
  The bad target runs the paired jobs alone.
- The reading of a gate as an enable assumes that the gate's latch is transparent while the
  clock is low and that the enable settles in time. Glitches on the gated clocks, the gates'
  timing and shift mode (``scan_en`` at 1) are not checked here.
- Only synthesized netlists were compared. No placed or routed netlist of the gated RTL exists,
  and none was checked.
- The pages that the checker's help names are not installed on this machine, so the reading of
  clock gates as enables was taken from its help and tried first on a four-bit register, where
  the wrapper's enable passed and an enable missing one bit failed with exit 1.
- The bench was not run in this work.
