# Bardejov-ACQ acquisition engine

Bardejov-ACQ is the snapshot acquisition engine of a high-dynamics GNSS receiver. It captures a
16 ms snapshot of 2-bit I and Q samples, resamples each 1 ms code period onto 2,048 points for a
code-Doppler hypothesis, correlates it with the code spectrum by FFT, sums 15 periods coherently
with the secondary code removed, and reports the correlation peak and its ratio to the floor. The
block `acq_engine` is one flat level in IHP SG13G2 at 120 MHz, with 27,320 logic cells and 16 SRAM
macros. It is delivered in four revisions: the base, with the channel-manager port on the east
edge, the late change `acq_engine_eco`, with that port on the north edge and a 4.5 ns budget
outside, and a threshold change of each, `acq_engine_fix` and `acq_engine_eco_fix`, in which a
THRESHOLD of zero or below turns detection off, made on the metal layers of the routed layouts
with spare gates. The specification is `doc/spec.rst`, the ports, commands and registers are in
`doc/interface.rst`, and `doc/integration.rst` is for chip integration.

![Routed layout of the base revision](doc/layout.png)

The picture of the base revision is made by `make readme-picture` from the routed layout of the
release.

## Targets and results

### Release 1.6 candidate: 10% less workload power

Release 1.6 adds 17 clock gates (specification, section Clock gates), brings the memory clocks
about 0.25 ns early, and sizes the decoupling from the search window (run record Power recovery).
Its figures come from one `make signoff` run with `--record` on the working tree of this commit,
all four revisions (rows in `runs/signoff.csv`); no `make release` run from a clean checkout was
made for 1.6, so the table below of release 1.5 stays the released one.

| Target | Goal | `acq_engine` | `acq_engine_eco` | `acq_engine_fix` | `acq_engine_eco_fix` | Source |
|---|---|---|---|---|---|---|
| Verdict | SIGNOFF PASS | PASS, 29 passed | PASS, 30 passed | PASS, 30 passed | PASS, 30 passed | sign-off |
| Workload power | <= 24.67 / 24.77 mW | 20.49 mW (27.41 in 1.5) | 20.61 mW | 20.49 mW | 20.61 mW | `power_mw` |
| Setup, slow, 5% OCV | >= +0.381 ns | +0.580 ns | +0.580 ns | +0.580 ns | +0.580 ns | `slack` |
| Hold, every corner and mode | >= +0.05 ns | +0.083 ns | +0.085 ns | +0.083 ns | +0.085 ns | `slack` |
| Kit's Liberty 0.1.4, setup and least hold | >= +0.299, >= +0.05 ns | setup +0.525 ns on all four, hold at least +0.055 ns | | | | `make kit-liberty-timing` |
| `clk` skew, all 5,616 sinks | <= 0.6 ns | 0.559, 0.323, 0.196 ns (slow, typical, fast) | tree held | tree held | tree held | `make check-clock-tree` |
| Die area | <= 5,567,000 um2 | 5,566,597 um2 | the same | the same | the same | `goals` |

Every own check of that run passed: layout, clock tree and its comparison, the fixed layouts'
layers (Metal1 to Metal3 and Via1 and Via2 only, the aim met), equivalence on all four routed
netlists, the clock-gate proofs against the released RTL of commit 79a0333 and with the patch,
hand-off and views, the kit Liberty timing, and the export comparison (each export holds its
layout's wiring). Scan shift and the four-state reset check passed on all four netlists.
Open in 1.6: the class, unit and phase power tables and the search-window droop (5.74%) are of
an interim layout, not of the final one; the proof against the released RTL can pair only the
free registers, since five set flops map to their complement; no release run from a clean
checkout, and CI was not run on this commit.


Release 1.5 is commit 513ef58. Releases 1.4, 1.3, 1.2, 1.1 and 1.0 were commits f587d41,
f28b729, 774e7ed, 5eebce0 and 1141c82. Every figure below comes from the release run on commit
513ef58 (`make release`, a clean checkout, all four revisions; `runs/signoff_release.rst`),
from the sign-off command's report unless the source names one of the project's own checks of
the same run or another run record. The released revisions' layouts are byte for byte those of
release 1.4, and the fixed revisions' those of the `make signoff` run that recorded their figures.
Where a fixed revision's column says "as its start", the figure is that of the released revision
it was made from.

| Target | Specification | Base `acq_engine` | Late change `acq_engine_eco` | `acq_engine_fix` | `acq_engine_eco_fix` | Source |
|---|---|---|---|---|---|---|
| Main clock, slow corner with 5% OCV | 8.333 ns, setup slack >= 0 | +0.381 ns (typical +3.037, fast +3.641) | +0.381 ns (typical +1.829, fast +2.454) | as its start | as its start | `slack` |
| Hold, every corner | slack >= 0 | +0.075 (fast), +0.167 (typical), +0.309 ns (slow) | the same | the same | the same | `slack` |
| Shift mode, 25 MHz | slack >= 0 | setup +13.318, hold +0.075 ns | the same | the same | the same | `slack` |
| Path into `detected_q`, slow corner, flow's timer | slack >= 0 | setup +4.119 ns | +4.119 ns | +3.783 ns | +3.783 ns | `make fix`, `runs/threshold_fix.rst` |
| Channel-manager port | 40% outside (base), 54% (late change) | met | met | met | met | `sdc`, `slack`, `clocks` |
| Sample and ring ports | 45% and 50% outside | met | met | met | met | `sdc`, `slack` |
| `clk` insertion, every corner | <= 3.0 ns | 1.86, 1.15, 0.77 ns (slow, typical, fast) | the same | tree held | tree held | `make check-clock-tree`, `-eco`; `frozen` |
| `clk` skew over all 5,616 sinks | <= 0.6 ns | 0.27, 0.15, 0.12 ns | the same | tree held | tree held | `make check-clock-tree`, `-eco`; `frozen` |
| SRAM clock pins early | <= 0.15 ns | 0.085 ns at most | 0.085 ns at most | tree held | tree held | `make check-clock-tree`, `-eco`; `frozen` |
| Clock tree against the start | cells, places, sinks unchanged | | 0 differences | 0 changes | 0 changes | `make compare-clock-trees`, `frozen` |
| Wire from a pin to its first cell | <= 400 um (specification's floorplan section) | 22.7 um at most | 22.7 um at most | pins held | pins held | `make check-layout-final`, `-eco`; `frozen` |
| Spare clusters, 13 gates and 5 ties each | 180, every register within 150 um | 180, 148.8 um | the same | 11 gates of 2 clusters used | the same | `make check-layout-final`, `-eco`; `runs/threshold_fix.rst` |
| Supply capacitance for 7% local droop | 2,060 pF (specification's section Decoupling cells) | 496.3 pF intrinsic + 1,600.5 pF of decoupling cells: 6.9% | 496.9 + 1,600.5 pF: 6.9% | cells held | cells held | `make intrinsic-capacitance` (release 1.4) |
| Decoupling cells | 1,600 pF, the rest of 2,060 pF | 43,182 `decap_8` and 3,772 `decap_4`, 575,821.61 um2 | the same | cells held | cells held | `make check-layout-final`, `-eco`; `frozen` |
| Data transitions, slow corner | <= 0.75 ns | 0.628 ns at most | 0.628 ns at most | 0.628 ns | 0.628 ns | `electrical` |
| Static IR drop per rail | <= 3% | 0.073% (0.87 mV) | 0.068% (0.81 mV) | 0.073% (0.87 mV) | 0.068% (0.81 mV) | `ir` |
| Outline | 1.6:1, die area <= 5,567,000 um2 | 2,975.04 x 1,871.10 um, 5,566,597 um2 | the same | the same | the same | `placement`, `goals` |
| Utilization: standard cells, spare cells included, and macros over the core area, without decoupling cells or fill (specification's floorplan section) | 52% at the start | 52.0% at the start, 57.1% final; 67.7% with the decoupling cells | the same | the same | the same | `make check-layout`, `placement`; `make check-clock-tree`, `-eco` for 67.7% |
| Instances added or moved | <= 2,000 (late change); none (threshold change) | | 132 (0 added, 132 moved, 0 resized) | 0 added, removed, moved or resized | the same | `frozen`, `goals` |
| Layers changed by the threshold change | Metal1 to Metal3 and Via1, Via2 aimed for; every base layer and Via4 and above held | | | Metal1 11.4, Via1 4.4, Metal2 369.5, Via2 11.3, Metal3 307.1, Via3 0.07, Metal4 2.83 um2; nothing else | the same | `make fix-layers`, `frozen` |
| Nets routed again by the threshold change | | | | 47 | 47 | `frozen`, `runs/threshold_fix.rst` |
| Cells (planned about 31,000) | <= 62,000 | 27,320 logic cells, 6,035 registers (TAPS = 8) | the same | the same | the same | `size` |
| One code period | <= 30,000 cycles | 27,832 | the same | the same | the same | bench `workload`, `goals` |
| Hypothesis of 15 periods with peak search | <= 455,000 cycles | 418,529 | the same | the same | the same | bench `workload`, `goals` |
| Coverage of lines and branches | | 99.7% and 99.0% | the same | the same | the same | `coverage` |
| Mutants caught, all and control | | 93% (28 of 30) and 80% (16 of 20) | the same | the same | the same | `mutants` |
| Equivalence | proved, with the released RTL or the changed RTL | `equiv`, `rtl` pass; own check EQUIVALENT | the same | the same, with the changed RTL | the same, with the changed RTL | sign-off, `make equivalence-final`, `-eco`, `-fix`, `-eco-fix` |
| Power of the workload, of it the clock tree | | 27.4 mW, 6.5 mW | 27.5 mW, 6.5 mW | 27.4 mW, 6.5 mW | 27.5 mW, 6.5 mW | `power` |
| DRC (main rules) and LVS | clean | 0 markers, clean | 0 markers, clean | 0 markers, clean | 0 markers, clean | `drc`, `lvs` |
| Kit's extra DRC rules, at their configurations' patience | no marker | 0 markers, longest part 54.5 minutes | 0 markers, longest part 53.5 minutes | 0 markers, longest part 55.9 minutes | 0 markers, longest part 55.7 minutes | `runs/drc_extra.rst` |
| Hand-off constraints against the flow's | every port within 1 ps | 0.000 ps | 0.000 ps | 0.000 ps | 0.000 ps | `make handoff-constraints` |
| Hand-off port slacks against sign-off's | every port within 1 ps | 0.000 ps | 0.000 ps | 0.000 ps | 0.000 ps | `make handoff-signoff` |
| Timing views, written in sign-off's timer, against flat timing, at an `sg13g2_buf_4` driver too | 3 ps or 0.5% | 0.10, 0.09, 0.07 ps (slow, typical, fast); least periods within 4.9 ps (0.08%) | 0.15, 0.09, 0.11 ps; least periods the same | 0.10, 0.09, 0.07 ps; least periods within 4.9 ps | 0.15, 0.09, 0.11 ps; least periods within 4.9 ps | `make check-views-driven` |
| Flat timing with the kit's cell Liberty 0.1.4, functional mode | | setup +0.299, +2.943, +3.557 ns, hold +0.274, +0.145, +0.058 ns (slow, typical, fast) | setup +0.299, +1.729, +2.370 ns, hold +0.274, +0.145, +0.058 ns | setup +0.299, +2.936, +3.557 ns, hold +0.274, +0.145, +0.058 ns | setup +0.299, +1.729, +2.369 ns, hold +0.274, +0.145, +0.058 ns | `make kit-liberty-timing`, `runs/kit_liberty.rst` |
| Kit's cell Liberty 0.1.4: port budgets, transitions, `clk` tree | the budgets, transition and `clk` limits above | every port group met, `cm_*` inputs +1.829 ns; data 0.630, clock 0.235 ns; 0 limit violators; `clk` 1.93 ns latest, 0.28 ns skew, SRAM 0.063 ns early (slow) | every port group met, `cm_*` inputs +0.588 ns; the same transitions and tree, SRAM 0.063 ns early | every port group met, `cm_*` inputs +1.824 ns; the same transitions and tree, SRAM 0.063 ns early | every port group met, `cm_*` inputs +0.588 ns; the same transitions and tree, SRAM 0.063 ns early | `make kit-liberty-timing`, `runs/kit_liberty.rst` |

## State

All four revisions end in SIGNOFF PASS in the release 1.5 run with the release bars
(`--release`) and an empty `signoff/pending`, and the project's own checks pass on all four
routed layouts: the layout check with each released revision's pin sides, pin order, port cells,
spare clusters and decoupling cells, the clock-tree check, the clock-tree comparison, the
comparison of each fixed layout's layers with its start, the equivalence job on all four routed
netlists (the fixed ones with the changed RTL), the scan shift simulation through all ten chains
and the four-state reset check on all four netlists, and the hand-off with its constraint,
sign-off and timing-view checks (`make own-checks`). The released RTL is frozen at commit 79a0333,
and the changed RTL is that RTL with `eco/threshold.patch`. `runs/signoff_release.rst` records
the runs.

Changed since release 1.4:

- The changed function: a THRESHOLD of zero or below turns detection off, so that a channel
  manager can survey peaks and ratios with THRESHOLD 0 (specification, sections Revisions and
  Detector; *Bardejov-ACQ Interface*, HYPOTHESIS bit [58]). The RTL, model, case generator, test
  cases and testbench of the change are one patch, `eco/threshold.patch`, which `make fix-sources`
  applies to a copy in `build/fix_src`; `rtl/`, `model/`, `tb/` and `tests/cases/` keep the
  released function. The fixed bench adds a `threshold` run (THRESHOLD 0, +1 and -1 LSB, the most
  negative value, the default, the ratio and 1 LSB above it), and it fails on the released RTL
  while the released bench fails on the changed RTL (`make fix-bench-cross`,
  `runs/threshold_bench.rst`).
- `make fix` first shows that a synthesis of the changed RTL equals the released synthesis at
  every compare point but `detected_q`'s next state (`make fix-cone-check`, failing on a
  synthesis with `done_q` inverted; `runs/threshold_cone.rst`). It then maps a qualifier of 11
  gates onto the nearest free spare gates of two clusters on each released layout, routes the 47
  changed nets with every other wire held, and writes `acq_engine_fix` and `acq_engine_eco_fix`.
  No cell is added, removed, moved or resized, and no spare flip-flop is used
  (`runs/threshold_fix.rst`).
- The fixed revisions have sign-off configurations of their own with the same locked limits, a
  `[frozen]` table that holds the base layers, ports, pins, pin order, outline, clock tree and
  Via4 to TopMetal2, and a goal of no changed cell. `make signoff` and `make release` run all
  four revisions, and the own checks run in four chains side by side.
- The hand-off, its checks and `make kit-liberty-timing` cover all four revisions, from one table
  of each revision's layout folder and constraints (`flow/revisions.tcl`).

Equivalence: the sign-off `rtl` check leaves some compare points to 20,000 random cycles, as it
notes, and their number changes from run to run: 154 in the base and 133 in the late change in
the release 1.4 `make signoff` run, 154 in both in the release 1.4 run, and 155 in both fixed
revisions in the release 1.5 `make signoff` run (the detector's logarithm among them).
In the release 1.5 run they were 154, 154, 155 and 155 in the four revisions.
The project's own equivalence job proves every point, those included, with a checked certificate
(exit 0, EQUIVALENT) on the placed netlist in CI and on all four routed netlists at sign-off. It
holds `scan_en` at 0, does not look for glitches, and lets an `x` of the reference (unreachable
case defaults) take any value.

Open and known weaknesses:

- The threshold change was aimed at Metal1 to Metal3 and Via1 and Via2, but it changes Via3 and
  Metal4 on one net, `threshold_q[2]`, whose released route climbs to Metal4 beside its register
  and which has no inverted copy in the comparator. Routed beside its own held wiring, the router
  kept 11 to 12 violations through 15 rounds, so the net is routed again whole (0.07 um2 of Via3
  and 2.83 um2 of Metal4). Via4 and every layer above it are held.
- The sign-off command's own export of each fixed layout differs from `final.def` in about 220
  lines of the spliced nets' wiring; whether that is the same geometry written in another order
  was not checked. The frozen, routing, DRC and LVS checks all ran on the fixed layouts and pass.
- Against a wrong netlist, the comparison outside `detected_q`'s cone can end undecided (exit 2)
  after about 10 minutes instead of with a counterexample; it fails either way.
- No mutant of the default draw lands on the changed detector line; only the `threshold` run and
  the crossed benches test the new term. The `threshold` run's searches check the function, not
  detection of a real signal (their peak bin is noise). The fixed bench's twelve runs took 28.6
  to 35.9 s in sign-off's bench against its 40 s budget.
- The block's intrinsic capacitance leaves out the memories, the wiring inside the cells, the
  rows' n-well junctions and the capacitance between the supply wires, so the droop estimate is
  high by that share; it is a charge-sharing estimate at the typical corner, not a transient
  analysis of the grid, and it was not measured again on the fixed layouts.
- The flow's own timer, which repairs the layout, reads the base's worst path about 12.5 ps below
  sign-off's timer; the views and the hand-off checks no longer use it. The views and the flat
  timing they are compared with come from one timer and one set of files, so the view check
  shows the views' fidelity, and their agreement with sign-off rests on `make handoff-signoff`.
- The reset ports' one-period bound is not in the timing views, and `min_pulse_width` arcs were
  not compared. Both are stated in `doc/integration.rst`.
- Every sign-off figure and view holds for the flow platform's copy of the cell Liberty (revision
  0.1.3). With the kit's 0.1.4 all four revisions meet timing (`runs/kit_liberty.rst`); pulse
  widths and the `ring_clk` and `fe_clk` trees were not checked with it.
- Six mutants of the default draw survive, each explained in `runs/mutants.rst` as changing
  nothing that the ports show. The capture word-number mutant of the draw with seed 2 is caught
  only by the long run (`long_capture`, about 3 minutes in the sign-off command's simulator),
  which is outside the bench's 40-second budget, so a sign-off mutant run of that draw still
  counts it as surviving.
- IR drop assumes the chip's TopMetal2 straps every 100 um per rail, at the phase stated in
  `doc/integration.rst`. The density rules were not run, since fill is left to the chip.
- The block has no hardened partition, so flat timing across a hierarchy does not apply.

## Use

The test command is `make ci`, which `.ci/run` runs from a clean checkout. It runs the sign-off
command's lock, design, bench, mutant and coverage checks and reads the late-change
configuration, holds the committed test cases to their generator, builds the changed sources and
runs the fixed configuration's lock, design and bench checks, the fixed cases' check and the
crossed benches (`make ci-fix`), and runs the flow from synthesis through the clock-tree stage
with the equivalence job on the placed netlist, the sign-off command's early check and the
project's layout check on the design after the clock tree, where the spare clusters stand (also
shown failing on a rotated memory, a moved port, a moved port cell and a removed spare cluster).

`make signoff` rebuilds the revisions from a clean checkout to GDS (`make layout`, then
`make eco`, the late-change script on the routed base, then `make fix`, the threshold change on
both), runs the sign-off command on the revisions of `SIGNOFF_REVISIONS` side by side with
`--record` (all four by default), and then the project's own checks. `make release` does the same
with the release bars. `make fix-layers` compares each fixed GDS with its start layer by layer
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
`make handoff`, which writes the four revisions' views to `build/handoff/REVISION` from the finished
sign-off runs in `build/signoff`: GDS, LEF, netlist, constraints for each mode and corner,
sign-off's parasitics and a timing view for each corner, each in a session of its own.
`make handoff-constraints`, `make handoff-signoff`, `make check-views` and
`make check-views-driven` check the hand-off (with `-bad` targets), and `make kit-liberty-timing`
times the four revisions with the kit's installed cell Liberty (`KIT_CELLS=platform` for the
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
| `signoff/` | sign-off configurations of the four revisions, locked limits, feed points and open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and records of the runs that decided something |
