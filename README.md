# Bardejov-ACQ acquisition engine

Bardejov-ACQ is the snapshot acquisition engine of a high-dynamics GNSS receiver. It captures a
16 ms snapshot of 2-bit I and Q samples, resamples each 1 ms code period onto 2,048 points for a
code-Doppler hypothesis, correlates it with the code spectrum by FFT, sums 15 periods coherently
with the secondary code removed, and reports the correlation peak and its ratio to the floor. The
block `acq_engine` is one flat level in IHP SG13G2 at 120 MHz, with 29,067 logic cells and 16 SRAM
macros. It is delivered in four revisions: the base, with the channel-manager port on the east
edge, the late change `acq_engine_eco`, with that port on the north edge and a 4.5 ns budget
outside, and a threshold change of each, `acq_engine_fix` and `acq_engine_eco_fix`, in which a
THRESHOLD of zero or below turns detection off, made on the metal layers of the routed layouts
with spare gates. A 130 MHz grade of the base and the late change, `acq_engine_130` and
`acq_engine_130_eco`, has the same outline, pins, corners and function. The specification is `doc/spec.rst`, the ports, commands and registers are in
`doc/interface.rst`, and `doc/integration.rst` is for chip integration.

![Routed layout of the base revision](doc/layout.png)

The picture of the base revision is made by `make readme-picture` from the routed layout of the
release.

## Targets and results

Release 1.10 is commit 60b82bf. Its flow keeps 12% of the clock transition limit in hand after
the last routing round on every layout, as the grade's did, so the 120 MHz base's memory clock net
to `u_snapshot.pair[1].bank[1]`, which the router took round a macro, gets a repeater and four tree
drivers take the next size (design review row L7). With the kit's cell Liberty 0.1.4 that pin had
read 0.2514 ns, over the specification's 0.25 ns; the worst clock transition is now 0.2401 ns. The
four 120 MHz revisions were laid out again; the grade's layouts are byte for byte release 1.9's.
The RTL is release 1.8's. Releases 1.9, 1.8, 1.7, 1.6, 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0 were
commits e643b87, 6e6de7c, a4cb682, 04d8ef9, 513ef58, f587d41, f28b729, 774e7ed, 5eebce0 and 1141c82.

The release run was `make release SIGNOFF_JOBS=4` from a clean checkout of 60b82bf beside the
locked limits, with an empty build folder, to its end with exit 0. All six revisions gave SIGNOFF
PASS with the release bars, and every own check passed on the layouts that this run built, the
hand-off chain and `make kit-liberty-timing` included; `signoff/pending` is empty. The kit's extra
DRC rules passed on all six layouts (862 rules, 0 markers), run with no sign-off run beside them
on the working tree's layouts, whose `final.def` files are byte for byte the release run's. Every
figure below comes from that run, from the sign-off command's report unless the source names one of
the project's own checks; `runs/signoff_release.rst`, section Release 1.10 run, has the lines.

### 120 MHz revisions

| Target | Specification or goal | Base `acq_engine` | Late change `acq_engine_eco` | `acq_engine_fix` | `acq_engine_eco_fix` | Source |
|---|---|---|---|---|---|---|
| Verdict | SIGNOFF PASS | PASS, 30 passed | PASS, 31 passed | PASS, 31 passed | PASS, 31 passed | sign-off, `--release` |
| Power of the workload, of it the clock tree | <= 24.67 mW (base, fix), <= 24.77 mW (late change), 90% of release 1.5 | 20.37 mW (release 1.5: 27.41), 5.47 mW | 20.49 mW (27.52), 5.48 mW | 20.37 mW, 5.47 mW | 20.49 mW, 5.48 mW | `power`, `goals` |
| Main clock, slow corner with 5% OCV | 8.333 ns, setup slack >= +0.381 ns (release 1.5) | +0.478 ns (typical +3.133, fast +3.751) | +0.478 ns (typical +2.145, fast +2.652) | +0.478 ns (+3.133, +3.751) | +0.478 ns (+2.145, +2.652) | `slack` |
| Hold, every corner | slack >= +0.05 ns | +0.297 (slow), +0.176 (typical), +0.090 ns (fast) | +0.297, +0.176, +0.090 ns | +0.297, +0.176, +0.090 ns | +0.297, +0.176, +0.090 ns | `slack` |
| Shift mode, 25 MHz | slack >= 0 | setup +14.789, hold +0.090 ns | the same | the same | the same | `slack` |
| Path into `detected_q`, slow corner, flow's timer | slack >= 0 | setup +3.664 ns | +3.664 ns | +3.540 ns | +3.540 ns | `make fix` |
| Channel-manager port | 40% outside (base), 54% (late change) | met | met | met | met | `sdc`, `slack`, `clocks` |
| Sample and ring ports | 45% and 50% outside | met | met | met | met | `sdc`, `slack` |
| `clk` insertion, every corner | <= 3.0 ns | 2.32, 1.45, 0.96 ns (slow, typical, fast) | the same | tree held | tree held | `make check-clock-tree`, `-eco`; `frozen` |
| `clk` skew over all 5,616 sinks | <= 0.6 ns | 0.532, 0.352, 0.246 ns | the same | tree held | tree held | `make check-clock-tree`, `-eco`; `frozen` |
| SRAM clock pins early, routed | <= 0.40 ns (design review row R5 as revised) | 0.307 ns at most | 0.307 ns at most | tree held | tree held | `make check-clock-tree`, `-eco`; `frozen` |
| Clock tree against the start | cells, places, sinks unchanged | | 0 differences | 0 changes | 0 changes | `make compare-clock-trees`, `frozen` |
| Port cell from its pin | <= 400 um (specification's floorplan section) | 29.7 um at most | 29.7 um at most | pins held | pins held | `make check-layout-final`, `-eco`; `frozen` |
| Spare clusters, 13 gates and 5 ties each | 180, every register within 150 um | 180, 147.4 um | the same | 14 gates of 3 clusters used | the same | `make check-layout-final`, `-eco`; `runs/threshold_fix.rst` |
| Supply capacitance for 7% local droop in the search window | 2,288 pF (specification's section Decoupling cells) | 529.0 pF intrinsic + 2,300.1 pF of decoupling cells: 5.68% (1,736 pF would do) | not measured | cells held | cells held | `make intrinsic-capacitance-search`, `power-decoupling` |
| Decoupling cells | 2,300 pF | 62,240 `decap_8` and 5,059 `decap_4`, 827,213.99 um2 | the same | cells held | cells held | `make check-layout-final`, `-eco`; `frozen` |
| Transitions, slow corner | <= 0.75 ns on data | 0.582 ns at most | 0.593 ns at most | 0.582 ns | 0.593 ns | `electrical` |
| Static IR drop per rail | <= 3% | 0.096% (1.15 mV) | 0.096% (1.15 mV) | 0.096% | 0.096% | `ir` |
| Outline | 1.6:1, die area <= 5,567,000 um2 | 2,975.04 x 1,871.10 um, 5,566,597 um2 | the same | the same | the same | `placement`, `goals` |
| Utilization: cells, spares included, and macros over the core, without decoupling cells or fill | 52% at the start | 52.4% at the start, 57.6% final; 72.7% with the decoupling cells | the same | the same | the same | `make check-layout`, `placement`, `make check-clock-tree` |
| Instances added or moved | <= 2,000 (late change); none (threshold change) | | 132 (0 added, 132 moved, 0 resized) | 0 added, removed, moved or resized | the same | `frozen`, `goals` |
| Layers changed by the threshold change | Metal1 to Metal3 and Via1, Via2 aimed for; every base layer and Via3 and above held | | | Metal1 11.3, Via1 4.0, Metal2 224.5, Via2 15.4, Metal3 964.9 um2; nothing else (aim met) | the same | `make fix-layers`, `frozen` |
| Nets routed again | | | 268 (late change) | 52 | 52 | `frozen` |
| Cells (planned about 31,000) | <= 62,000 | 29,067 logic cells, 6,035 registers (TAPS = 8) | the same | 29,074 | the same | `size` |
| One code period, hypothesis of 15 periods | <= 30,000 and 455,000 cycles | 27,832 and 418,529 | the same | the same | the same | bench `workload`, `goals` |
| Coverage of lines and branches | no lower than release 1.5 (99.7%, 99.0%) | 99.7% and 99.0% | the same | the same | the same | `coverage` |
| Mutants caught, all and control | no lower than release 1.6 (90%, 80%) | 90% (27 of 30) and 80% (16 of 20) | the same | the same | the same | `mutants`, `runs/mutants.rst` |
| Equivalence | proved, with the RTL or the changed RTL | `equiv`, `rtl` pass; own check EQUIVALENT | the same | the same, with the changed RTL | the same, with the changed RTL | sign-off, `make equivalence-final`, `-eco`, `-fix`, `-eco-fix` |
| Clock-gated RTL against the RTL of 79a0333 with the capture mend | every register's next state and every output, gates read as load enables | GATES PASS (paired, RTL, released RTL) | | GATES PASS with the threshold patch | | `make equivalence-gates`, `-gates-fix` |
| Scan chains and reset from an unknown state, gate level | every chain shifts; no control output unknown | SCAN PASS, 10 chains; XPROP PASS | the same | the same | the same | `make scan-sim`, `xprop-sim` |
| DRC (main rules) and LVS | clean | 0 markers (590 rules), clean | the same | the same | the same | `drc`, `lvs` |
| Kit's extra DRC rules | no marker | 0 markers (862 rules) | 0 markers (862 rules) | 0 markers (862 rules) | 0 markers (862 rules) | `runs/drc_extra.rst` |
| Hand-off constraints against the flow's, port slacks against sign-off's | every port within 1 ps | HANDOFF CONSTRAINTS PASS; 0.000 ps on every port figure (351 a mode and corner) | the same | the same | the same | `make handoff-constraints`, `handoff-signoff` |
| Timing views against flat timing, at an `sg13g2_buf_4` driver too | 3 ps or 0.5% | VIEWS COMPARE PASS on all six: 0.21 ps at most (slow), 0.11 ps (typical), 0.08 ps (fast); least periods within 4.73 ps (0.06%) | | | | `make check-views-driven` |
| Flat timing with the kit's cell Liberty 0.1.4, functional mode | setup >= +0.299 ns (release 1.5), hold >= +0.05 ns | setup +0.297, +3.102, +3.723 ns, hold +0.264, +0.150, +0.070 ns (slow, typical, fast); clock transition 0.2401 ns at most (limit 0.25); setup 2 ps under the goal | setup +0.297 ns at the slow corner, hold +0.070 ns at the fast corner | the same as the base | setup +0.297 ns, hold +0.070 ns | `make kit-liberty-timing` |
| Kit's Liberty 0.1.4: `ring_clk` and `fe_clk` trees, minimum pulse widths | the clock limits above | `ring_clk` and `fe_clk` within their limits on all six, 0 pulse-width violators in 36 sessions | | | | `make kit-liberty-timing` |
| Sign-off's export against `final.def` | the same wiring, net by net and layer by layer | EXPORT WIRING PASS | PASS | PASS | PASS | `make export-wiring-all` |

### 130 MHz grade

| Target | Specification or goal | `acq_engine_130` | `acq_engine_130_eco` | Source |
|---|---|---|---|---|
| Verdict | SIGNOFF PASS | PASS, 30 passed | PASS, 31 passed | sign-off, `--release` |
| Main clock, slow corner, 5% OCV | 7.692 ns, setup slack >= 0 | +0.140 ns (typical +2.406, fast +3.092) | +0.140 ns (typical +1.488, fast +2.109) | `slack` |
| Setup with the kit's cell Liberty 0.1.4 | >= 0 | +0.024 ns (butterfly; typical +2.281, fast +2.990) | +0.024 ns (typical +1.378, fast +2.018) | `make kit-liberty-timing`, `speed-grade-paths` |
| Hold, every corner and mode | >= +0.05 ns with both Liberty copies | +0.357, +0.219, +0.105 ns (slow, typical, fast); 0.1.4: +0.080 ns (fast) | +0.357, +0.219, +0.105 ns; 0.1.4: +0.080 ns (fast) | `slack`, `make kit-liberty-timing` |
| Power of the workload at 7.692 ns, of it the clock tree | <= 24.67 mW (base), <= 24.77 mW (late change) | 22.01 mW, 6.09 mW | 22.14 mW, 6.09 mW | `power`, `goals` |
| Channel-manager port inside the block | 4.37 ns (base), 3.29 ns (late change) | met, worst +1.219 ns (0.1.4: +1.059) | met, worst +0.389 ns (0.1.4: +0.247) | `slack`, `make speed-grade-paths` |
| `clk` insertion, skew over all 5,616 sinks | <= 3.0 ns, <= 0.6 ns | 2.23, 1.38, 0.92 ns; 0.480, 0.298, 0.216 ns | the base's tree, 0 differences | `make check-clock-tree`, `compare-clock-trees` |
| SRAM clock pins early | <= 0.40 ns (design review row R5) | 0.275 ns at most | 0.276 ns at most | `make check-clock-tree` |
| Outline and pins | those of `acq_engine` (`acq_engine_eco`) | PINS PASS, 184 pins, die alike | PINS PASS | `make compare-pins` |
| Instances added or moved | <= 2,000 | | 136 (0 added, 136 moved, 5 resized) | `frozen`, `goals` |
| Transitions, slow corner | <= 0.75 ns on data | 0.633 ns at most | 0.640 ns at most | `electrical` |
| Static IR drop | <= 3% | 0.056% (0.68 mV) | 0.056% (0.67 mV) | `ir` |
| Search-window droop | <= 7% | 5.74%: 532.7 pF intrinsic + 2,300.7 pF of decoupling cells (1,759 pF would do) | not measured | `make power-decoupling` |
| Decoupling cells | 2,300 pF | 62,197 `decap_8` and 5,179 `decap_4`, 827,538.77 um2 | the same | `make check-layout-final`, `-eco` |
| Utilization | as the base | 52.4% at the start, 57.7% final; 72.9% with the decoupling cells | the same | `make check-layout`, `placement`, `make check-clock-tree` |
| Cycles a period and a hypothesis, at 7.692 ns | <= 30,000 and 455,000 | 27,832 and 418,529 (3.22 ms) | the same | bench `workload` |
| Mutants caught, all and control | no lower than release 1.6 (90%, 80%) | 90% and 80% | the same | `mutants` |
| DRC (main rules) and LVS | clean | 0 markers (590 rules), clean | the same | `drc`, `lvs` |
| Kit's extra DRC rules | no marker | 0 markers (862 rules) | 0 markers (862 rules) | `runs/drc_extra.rst` |
| Own checks | pass | layout, spares, clock tree, pins, equivalence, scan and reset simulations, hand-off, views, kit Liberty, export | the same, with the clock-tree comparison and the moved-instance list | `make own-checks` |

The fastest clock and the power tables by class, unit and phase are informative and were not run
on these layouts; their figures in the specification's section 130 MHz grade and the run records
Speed grade and Power recovery are release 1.7's.

## State

Changed in release 1.10:

- After the last routing round every layout keeps 12% of the clock transition limit in hand and
  gives a memory clock net that the router took round a macro a repeater (`FLOW_CLOCK_MARGIN`,
  now 0.12 by default; design review row L7; specification, section Clock tree). The four
  120 MHz revisions were laid out again: one repeater, four tree drivers a size larger; setup
  +0.478 ns and hold +0.090 ns as before, power 20.37 and 20.49 mW (was 20.34 and 20.46).

Changed in release 1.9:

- After the memory-clock repeaters, a memory clock pin that reads less than 0.15 ns early loses
  the delay buffers ahead of its repeater, nearest first, while its estimate stays within
  0.32 ns (design review row G12; specification, section 130 MHz grade). On the grade three
  buffers go, and `u_fft.g_bank[2]`'s read, which had kept +0.004 ns at sign-off and missed by
  0.015 ns with the kit's Liberty 0.1.4, keeps +0.140 and +0.122 ns. The 120 MHz layouts have no
  repeater and are unchanged.
- The clock-gate proofs' reference takes each listed mend's own RTL diff (`GATES_MENDS`, now
  f638a21), which must apply exactly (`make equivalence-gates`; run record Clock gates against
  the released RTL, section Mends of the released RTL).

Open in release 1.10:

- With the kit's cell Liberty 0.1.4 the 120 MHz revisions' setup at the slow corner is +0.297 ns
  (butterfly), 2 ps under release 1.5's +0.299 ns, the goal that release 1.7's table gave; the
  specification's limit of 0 is met. No attempt to close it was made.
- The grade's tightest margin with the kit's Liberty 0.1.4 is the butterfly's, +0.024 ns at the
  slow corner, against +0.064 ns in release 1.7; sign-off's Liberty gives the design +0.140 ns.
- The threshold-change configurations hold twelve bench runs, the sign-off command's most, so
  their sign-off bench does not run `reset_search`; `make fix-bench-cross` runs it on the changed
  RTL, where it passes.
- The search-window droop and the intrinsic capacitance were measured on the two bases only, as a
  charge-sharing estimate at the typical corner. The fastest clock and the power tables by class,
  unit and phase stay release 1.7's.
- Sign-off reads a memory clock pin against the memory's own 0.595 ns transition limit, so only
  the project's kit Liberty sessions hold the memory clock pins to the specification's 0.25 ns.

Changed in release 1.8:

- The capture unit keeps `last_word` through a sample-clock reset, so a search that runs across
  `fe_rst_n` reads the snapshot with the base of its FREEZE (specification, sections Capture and
  snapshot and Reset of one domain). The netlist of every revision changed, and all six were laid
  out again.
- The FFT's look-back assertions count only requests made since `rst_n` last rose. They are not
  synthesized.
- The bench run `reset_search` holds `rst_n` low for two edges in the transform passes and in the
  aligner's reads, and `fe_rst_n` in a search of two identical hypotheses, and checks every result
  against the model's. It fails on the RTL before each mend (run record Resets during a search).
- A layout stage after the last routing round routes the nets that the threshold change taps on
  Metal1 to Metal3 where the router took them higher (`tap_nets`; specification, section
  Threshold-change revisions). Without it the change could not reach them on the new layout
  without changing Via3 and above (run record Threshold fix, section Release 1.8 layouts).
- The grade's two revisions have extra-rule configurations like the other four.
- The interface gives the cycle at which `searching` falls, the phase of `cm_cmd_ready` with one
  skid entry held, which commands pause the decoder, the depth of the response path, and that a
  frame for the engine shorter than four bytes is malformed. The specification gives the span of
  the resampler's window and the cycle in which FREEZE and CAPTURE are executed.

Changed in release 1.7:

- The 130 MHz grade: `acq_engine_130` and `acq_engine_130_eco`, with their constraints, design
  file (the bench at 7.692 ns), sign-off configurations and layout targets, and `make grade`.
- The pin stage places the grade's pins as the released base's DEF has them (`PIN_SOURCE`), and
  `make compare-pins` holds them pin by pin (design review row G2).
- The late-change script's margins follow its base (row G1, `make eco-margins-bad`).
- Memory clock twins stand within 1,200 um of their pins, and a register beyond the spare reach
  moves toward its cluster (rows G6, G8). The grade's repairs keep 0.10 ns of hold (row G7), and
  its clock nets get repeaters and larger drivers after the last routing round (row G10). The
  released layouts are unchanged by all of these.
- The hand-off writes the grade's constraints flat at 7.692 ns (row G9). Its constraint files for
  the released revisions differ from release 1.6's in their first two lines only, where the
  period now reads `grade_clk_period` when a grade's file sets it.
- `make speed-grade-paths` and `make fastest-clock`, and the power tables at the bench's own
  clock (`POWER_PERIOD`, `POWER_CLOCK_MHZ`).
- `make signoff` runs at most four sign-off runs side by side (`SIGNOFF_PARALLEL`), after six
  ran out of memory in the release 1.7 run.

Changed in release 1.6, since release 1.5:

- Clock gates: 17 new `sg13g2_slgcp_1` gates behind `acq_clock_gate`, with `scan_en` on their
  test enable: the twelve single-port memory wrappers' pin registers, the four snapshot pairs and
  the response queue. No enable holds a reset term. The gated RTL is proved equal to the released
  RTL of commit 79a0333, and with the patch to the changed RTL, with each gate read as a load
  enable (`make equivalence-gates`, `-gates-fix`; run record Clock gates against the released
  RTL); the proof fails on a wrong enable (`-bad`).
- Clock tree: each memory clock pin hangs on a twin buffer chosen to bring it about 0.25 ns
  before the registers' mean, and after routing a pin more than 0.32 ns early gets one more
  buffer (design review rows R5, P4, P5 and P8). Skew over all sinks stays under 0.6 ns.
- Repairs keep 0.15 ns of hold in hand at the sample port's registers (row P9), and 0.45 ns of
  setup at every repair after the tree.
- Decoupling: 2,300 pF, sized from the search window's switching and the block's own capacitance
  at that window's activity (specification, section Decoupling cells; row P6).
- Threshold fix: the qualifier is built from the bits whose released nets climb above Metal3 and
  changes only Metal1 to Metal3 and Via1 and Via2, the aim of release 1.5.
- Sign-off's export of each layout is shown to hold the same wiring as `final.def`
  (`make export-wiring-all`, which fails on a bad input), and `make kit-liberty-timing` adds the
  `ring_clk` and `fe_clk` trees and the minimum pulse widths.
- `runs/power_recovery.rst` gives the power by class, unit and phase before and after, each
  change with its expected and measured gain, and the changes that did not help.

Equivalence: the sign-off `rtl` check leaves some compare points to 20,000 random cycles, as it
notes: 134 to 155 of 22,708 in the six revisions of the release 1.9 run. The project's own equivalence job proves every
point, those included, with a checked certificate (exit 0, EQUIVALENT) on the placed netlist in
CI and on all six routed netlists in the release run. It holds `scan_en` at 0, does not look
for glitches, and lets an `x` of the reference (unreachable case defaults) take any value.

Known weaknesses, standing since earlier releases:

- Caught mutants are 90% of the draw `all` against release 1.5's 93%. The clock gates changed the
  RTL and so the draw; of its survivors, mutant 31 (a generate term of bit 9 in the resampler's
  position adder) is new. It forms a wrong sum only on a carry chain that no position of the locked
  cases reaches, and the bench and cases are locked, so sign-off still counts it; a unit bench of
  the adder catches it (`make adder-test-mutant`, `runs/mutants.rst`).
- The register-by-register proof is made between the released and the gated netlists; against
  the released RTL itself a paired job ends without an answer, because five registers with an
  asynchronous set map to flip-flops that hold their complement, so each netlist is tied to its
  RTL with free registers (run record Clock gates against the released RTL).
- The search window's droop (5.68% on the base, 5.74% on the grade's base) and the block's
  intrinsic capacitance were measured on the two bases only, and the droop is a charge-sharing
  estimate at the typical corner, not a transient analysis of the grid. The intrinsic figure leaves out the memories, the wiring inside the cells,
  the rows' n-well junctions and the capacitance between the supply wires, so the estimate is
  high by that share. The decoupling target of 2,300 pF was derived on release 1.5 and stands
  about 564 pF above what the release 1.10 base needs (1,736 pF).
- The power tables by class, unit and phase were run on the two bases only; the late changes and
  the threshold-change revisions have sign-off's `power_mw` alone.
- Against a wrong netlist, the comparison outside `detected_q`'s cone can end undecided (exit 2)
  after about 10 minutes instead of with a counterexample; it fails either way.
- No mutant of the default draw lands on the changed detector line; only the `threshold` run and
  the crossed benches test the new term. The `threshold` run's searches check the function, not
  detection of a real signal (their peak bin is noise).
- The flow's own timer, which repairs the layout, read the base's worst path about 12.5 ps below
  sign-off's timer in release 1.4; the views and the hand-off checks no longer use it. The views and the flat timing they are compared
  with come from one timer and one set of files, so the view check shows the views' fidelity, and
  their agreement with sign-off rests on `make handoff-signoff`.
- The reset ports' one-period bound is not in the timing views, and `min_pulse_width` arcs were
  not compared. Both are stated in `doc/integration.rst`.
- Every sign-off figure and view holds for the flow platform's copy of the cell Liberty (revision
  0.1.3). With the kit's 0.1.4 all six revisions meet timing (`make kit-liberty-timing` in the
  release run).
- The other six survivors of the draw are explained in `runs/mutants.rst` as changing nothing
  that the ports show.
- The capture word-number mutant of the draw with seed 2 is caught only by the long run
  (`long_capture`, about 3 minutes in the sign-off command's simulator), which is outside the
  bench's 40-second budget, so a sign-off mutant run of that draw still counts it as surviving.
- IR drop assumes the chip's TopMetal2 straps every 100 um per rail, at the phase stated in
  `doc/integration.rst`. The density rules were not run, since fill is left to the chip.
- The block has no hardened partition, so flat timing across a hierarchy does not apply.

## Use

The test command is `make ci`, which `.ci/run` runs from a clean checkout. It runs the sign-off
command's lock, design, bench, mutant and coverage checks, reads the late-change
configurations, runs the grade's lock, design and bench checks at 7.692 ns, holds the committed test cases to their generator, runs the unit bench of the
resampler's prefix adder on the RTL and on its surviving mutant (`make adder-test`,
`adder-test-mutant`), builds the changed sources and
runs the fixed configuration's lock, design and bench checks, the fixed cases' check and the
crossed benches (`make ci-fix`), and runs the flow from synthesis through the clock-tree stage
with the equivalence job on the placed netlist, the sign-off command's early check and the
project's layout check on the design after the clock tree, where the spare clusters stand (also
shown failing on a rotated memory, a moved port, a moved port cell and a removed spare cluster).

`make signoff` rebuilds the revisions from a clean checkout to GDS (`make layout`, then
`make eco`, the late-change script on the routed base, then `make fix`, the threshold change on
both, then `make grade`, the 130 MHz grade and its late change), runs the sign-off command on the
revisions of `SIGNOFF_REVISIONS` with `--record` (all six by default, at most four side by side),
and then the project's own checks. `make release` does the same
with the release bars. The own checks include the layout, clock-tree and layer checks, the
equivalence jobs, the clock-gate proofs (`make equivalence-gates`, `-gates-fix`, with a `-bad`
target), the hand-off and view checks, `make kit-liberty-timing` and `make export-wiring-all`.
`make fix-layers` compares each fixed GDS with its start layer by layer
(`-bad`: the late change against its base), `make fix-cone-check` compares the changed synthesis
with the released one (with a `-bad` target), and `make fix-sim` and `make fix-bench-cross` run
the fixed bench and both benches on the other function. Other targets are `make sim` (every bench
run), `make sim-long` and
`make sim-long-mutant` (the long capture run, and the same run failing on the word-number
mutant), `make scan-sim` and `make xprop-sim` on any netlist (with `-bad` targets),
`make check-clock-tree` and `make compare-clock-trees` (with `-bad` targets), `make clock-tree-stage`
(the `clk` tree at the clock-tree stage: levels, cells by size, wire and the latest register's
path), `make decap-capacitance` (the decoupling cells' capacitance from the kit's models),
`make intrinsic-capacitance` (the block's own supply capacitance on a routed layout, with a
`-bad` target; `INTRINSIC_LAYOUT=eco` for the late change, `INTRINSIC_ACTIVITY` for another
activity), `make power-breakdown` and `make power-phases` (power by class of cell, unit and
workload phase of the layout in `POWER_LAYOUT` and the sign-off run in `POWER_SIGNOFF`, with
`-bad` targets), `make intrinsic-capacitance-search` and `make power-decoupling` (the decoupling
for the search window's droop; `runs/power_recovery.rst`), and
`make speed-grade-paths` (the slow corner's setup paths below +0.1 ns by class),
`make fastest-clock` (the least `clk` period of each grade revision), `make compare-pins`, and
`make handoff`, which writes the six revisions' views to `build/handoff/REVISION` from the finished
sign-off runs in `build/signoff`: GDS, LEF, netlist, constraints for each mode and corner,
sign-off's parasitics and a timing view for each corner, each in a session of its own.
`make handoff-constraints`, `make handoff-signoff`, `make check-views` and
`make check-views-driven` check the hand-off (with `-bad` targets), and `make kit-liberty-timing`
times the six revisions with the kit's installed cell Liberty (`KIT_CELLS=platform` for the
platform's copy) in OpenROAD's timer, with the port budgets, transitions and `clk` tree (with a
`-bad` target). `scripts/drc_progress.sh` shows how far a running DRC part has got,
`scripts/tie_strips.py` counts a GDS's abutted substrate-tie polygons, and `scripts/utilization.py`
counts a routed DEF's cell area by class and prints each utilization figure over the core. The
kit's extra DRC rules run outside these targets, with the configurations
`signoff/REVISION.extra_rules.toml` (`runs/drc_extra.rst`).

The project needs the `signoff` command, which is the project's sign-off, the kit IHP SG13G2 in
`$PDK_ROOT`, the open tools OpenROAD, KLayout, Verilator and ngspice, and the team's synthesis, layout,
simulation and equivalence tools, which `tools/README.rst` names with their versions and steps.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level self-checking testbench |
| `model/` | bit-exact reference model and test-case generator |
| `tests/` | generated cases, scan and reset checks, simulation-only cell model, the long run's mutant |
| `flow/` | constraints by mode and revision, and the layout stages |
| `eco/` | the late-change script and its settings, the threshold change's patch and its make rules, and the threshold fix's scripts |
| `tools/` | tool-specific make includes, synthesis and equivalence scripts, hooks |
| `scripts/` | the project's own layout, clock, hand-off and DRC-progress scripts |
| `signoff/` | sign-off configurations of the six revisions, locked limits, feed points and open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and records of the runs that decided something |
