# Bardejov-ACQ acquisition engine

Bardejov-ACQ is the snapshot acquisition engine of a high-dynamics GNSS receiver. It captures a
16 ms snapshot of 2-bit I and Q samples, resamples each 1 ms code period onto 2,048 points for a
code-Doppler hypothesis, correlates it with the code spectrum by FFT, sums 15 periods coherently
with the secondary code removed, and reports the correlation peak and its ratio to the floor. The
block `acq_engine` is one flat level in IHP SG13G2 at 120 MHz, with 27,320 logic cells and 16 SRAM
macros. It is delivered in two revisions: the base, with the channel-manager port on the east
edge, and the late change `acq_engine_eco`, with that port on the north edge and a 4.5 ns budget
outside. The specification is `doc/spec.rst`, the ports, commands and registers are in
`doc/interface.rst`, and `doc/integration.rst` is for chip integration.

![Routed layout of the base revision](doc/layout.png)

The picture of the base revision is made by `make readme-picture` from the routed layout of the
release.

## Targets and results

Release 1.1 is commit 5eebce0, and release 1.0 was commit 1141c82. Every figure below comes
from the release run on commit 5eebce0 (`make release`, a clean checkout, both revisions;
`runs/signoff_release.rst`), from the sign-off command's report unless the source names one of
the project's own checks of the same run. The layout is the same as in release 1.0, DEF for DEF.

| Target | Specification | Base `acq_engine` | Late change `acq_engine_eco` | Source |
|---|---|---|---|---|
| Main clock, slow corner with 5% OCV | 8.333 ns, setup slack >= 0 | +0.392 ns (typical +2.977, fast +3.619) | +0.392 ns (typical +1.989, fast +2.535) | `slack` |
| Hold, every corner | slack >= 0 | +0.086 (fast), +0.191 (typical), +0.303 ns (slow) | +0.086, +0.191, +0.325 ns | `slack` |
| Shift mode, 25 MHz | slack >= 0 | setup +15.108, hold +0.086 ns | the same | `slack` |
| Channel-manager port | 40% outside (base), 54% (late change) | met | met | `sdc`, `slack`, `clocks` |
| Sample and ring ports | 45% and 50% outside | met | met | `sdc`, `slack` |
| `clk` insertion, every corner | <= 3.0 ns | 2.12, 1.32, 0.86 ns (slow, typical, fast) | the same | `make check-clock-tree`, `-eco` |
| `clk` skew over all 5,616 sinks | <= 0.6 ns | 0.25, 0.17, 0.10 ns | the same | `make check-clock-tree`, `-eco` |
| SRAM clock pins early | <= 0.15 ns | 0.056 ns at most | 0.057 ns at most | `make check-clock-tree`, `-eco` |
| Clock tree against the base | cells, places, sinks unchanged | | 0 differences | `make compare-clock-trees` |
| Data transitions, slow corner | <= 0.75 ns | 0.599 ns at most | 0.635 ns at most | `electrical` |
| Static IR drop per rail | <= 3% | 0.068% (0.82 mV) | 0.068% (0.82 mV) | `ir` |
| Outline | 1.6:1, die area <= 5,567,000 um2 | 2,975.04 x 1,871.10 um, 5,566,597 um2 | the same | `placement`, `goals` |
| Starting and final utilization | 52% at the start | 52.0% and 56.5% | 52.0% and 56.5% | `make check-layout`, `placement` |
| Instances added or moved | <= 2,000 | | 132 moved, 0 added | `frozen`, `goals` |
| Cells (planned about 31,000) | <= 62,000 | 27,320 logic cells, 6,035 registers (TAPS = 8) | the same | `size` |
| One code period | <= 30,000 cycles | 27,832 | the same | bench `workload`, `goals` |
| Hypothesis of 15 periods with peak search | <= 455,000 cycles | 418,529 | the same | bench `workload`, `goals` |
| Coverage of lines and branches | | 99.7% and 99.0% | the same | `coverage` |
| Mutants caught, all and control | | 93% (28 of 30) and 80% (16 of 20) | the same | `mutants` |
| Equivalence with the RTL | proved | `equiv`, `rtl` pass; own check EQUIVALENT | the same | sign-off, `make equivalence-final`, `-eco` |
| Power of the workload | | 27.6 mW | 27.7 mW | `power` |
| DRC (main rules) and LVS | clean | 0 markers, clean | 0 markers, clean | `drc`, `lvs` |
| Kit's extra DRC rules | no marker | 0 markers in every part but one; LU.c and LU.c1 not judged | the same | `runs/drc_extra.rst` |
| Hand-off constraints against the flow's | every port within 1 ps | 0.000 ps | 0.000 ps | `make handoff-constraints` |
| Timing views against flat timing | 3 ps or 0.5% | 2.45, 1.83, 1.45 ps (slow, typical, fast) | the same | `make check-views` |

## State

Both revisions end in SIGNOFF PASS in the release 1.1 run with the release bars (`--release`)
and an empty `signoff/pending`, and the project's own checks pass on both routed layouts: the
layout check with each revision's pin sides and pin order, the clock-tree check, the clock-tree
comparison, the equivalence job on both routed netlists, the scan shift simulation through all
ten chains, the four-state reset check, and the hand-off with its constraint and timing-view
checks (`make own-checks`). The RTL is frozen at commit 79a0333. `runs/signoff_release.rst`
records the runs.

Changed since release 1.0, without a change to the RTL or the layout:

- The hand-off constraints stand alone. Each revision has one file for each mode and corner that
  names the reference pins of its port budgets, as sign-off resolves them at that corner, and
  reads no other file. Read with the hand-off folder and the kit's libraries alone, they give
  every port the same slack as the flow's constraints, to 0.000 ps (`runs/handoff_constraints.rst`).
- The timing views are compared arc by arc with flat timing of the hand-off netlist and
  parasitics, within 3 ps or 0.5% (`runs/handoff_views.rst`). The integration notes give the
  views' form, accuracy and limits.
- The kit's extra DRC rules ran on both revisions (`runs/drc_extra.rst`). Every part but the
  latch-up part 4 finished with no marker, the well rules among them.
- The late-change revision's frozen exception lists exactly the 132 instances that the change
  moves, written by the change script and held to it by `make eco`.

Equivalence: the sign-off `rtl` check leaves some compare points to 20,000 random cycles, as it
notes, and their number changes from run to run: 132 of 22,708 in run4 (the butterfly's partial
products), 154 in the release 1.0 run (the detector's logarithm among them) and 154 again in the
release 1.1 run. The project's own equivalence job proves every point, those included, with a
checked certificate (exit 0, EQUIVALENT) on the placed netlist in CI and on both routed netlists
at sign-off. It holds `scan_en` at 0, does not look for glitches, and lets an `x` of the
reference (unreachable case defaults) take any value.

Open and known weaknesses:

- The kit's latch-up rules LU.c and LU.c1 (extra part 4) are not judged on either revision. The
  part stayed in one statement of its set-up for the whole run and was stopped after 4 hours 6
  minutes, and it needs more than that, by an amount the runs could not measure. The next run's
  configurations allow 5 hours, the most a working session holds. The density rules were not
  run, since fill is left to the chip.
- `make check-views-driven` fails: at the transition of an `sg13g2_buf_4` driver the views ask
  for up to 10.8 ps too little setup at ten inputs with long nets behind their pins, which no
  view of this form can carry. The reset ports' one-period bound is not in the views either.
  Both are stated in `doc/integration.rst`.
- The hand-off constraints' reference pins come from the flow's extraction and differ from
  sign-off's at most corners (by up to 16 ps in arrival). The hand-off's port slacks were not
  compared with sign-off's, and no timer other than the flow's own has read the files.
- Every timing figure and view holds for the flow platform's copy of the cell Liberty (revision
  0.1.3), which sign-off also reads. The kit's own Liberty (0.1.4) times the base up to 104 ps
  differently in setup, measured once outside the make targets.
- Six mutants of the default draw survive, each explained in `runs/mutants.rst` as changing
  nothing that the ports show. The capture word-number mutant of the draw with seed 2 is caught
  only by the long run (`long_capture`, about 3 minutes in the sign-off command's simulator),
  which is outside the bench's 40-second budget, so a sign-off mutant run of that draw still
  counts it as surviving.
- IR drop assumes the chip's TopMetal2 straps every 100 um per rail, at the phase stated in
  `doc/integration.rst`.
- The block has no hardened partition, so flat timing across a hierarchy does not apply.

## Use

The test command is `make ci`, which `.ci/run` runs from a clean checkout. It runs the sign-off
command's lock, design, bench, mutant and coverage checks and reads the late-change
configuration, holds the committed test cases to their generator, and runs the flow from
synthesis through detailed placement with the equivalence job on the placed netlist, the
sign-off command's early check and the project's layout check (also shown failing on a rotated
memory and a moved port).

`make signoff` rebuilds both revisions from a clean checkout to GDS (`make layout`, then
`make eco`, the late-change script on the routed base), runs the sign-off command on both side
by side with `--record`, and then the project's own checks. `make release` does the same with
the release bars. Other targets are `make sim` (every bench run), `make sim-long` and
`make sim-long-mutant` (the long capture run, and the same run failing on the word-number
mutant), `make scan-sim` and `make xprop-sim` on any netlist (with `-bad` targets),
`make check-clock-tree` and `make compare-clock-trees` (with `-bad` targets), and
`make handoff`, which writes both revisions' views to `build/handoff/REVISION`: GDS, LEF,
netlist, constraints for each mode and corner, parasitics and a timing view for each corner, each
in a session of its own. `make handoff-constraints` and `make check-views` check the hand-off
(with `-bad` targets, and `check-views-driven`, which fails, above), and
`scripts/drc_progress.sh` shows how far a running DRC part has got.

The project needs the `signoff` command, which is the project's sign-off, the kit IHP SG13G2 in
`$PDK_ROOT`, the open tools OpenROAD, KLayout and Verilator, and the team's synthesis, layout,
simulation and equivalence tools, which `tools/README.rst` names with their versions and steps.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level self-checking testbench |
| `model/` | bit-exact reference model and test-case generator |
| `tests/` | generated cases, scan and reset checks, simulation-only cell model, the long run's mutant |
| `flow/` | constraints by mode and revision, and the layout stages |
| `eco/` | the late-change script and its settings (no RTL or test patch was needed) |
| `tools/` | tool-specific make includes, synthesis and equivalence scripts, hooks |
| `scripts/` | the project's own layout, clock, hand-off and DRC-progress scripts |
| `signoff/` | sign-off configurations of both revisions, locked limits, feed points and open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and records of the runs that decided something |
