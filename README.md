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

Release 1.4 is commit f587d41. Releases 1.3, 1.2, 1.1 and 1.0 were commits f28b729, 774e7ed,
5eebce0 and 1141c82. Every figure below comes from the release run on commit f587d41 (`make
release`, a clean checkout, both revisions; `runs/signoff_release.rst`), from the sign-off
command's report unless the source names one of the project's own checks of the same run or
another run record. Its layouts are byte for byte those of the `make signoff` run that recorded
the figures.

| Target | Specification | Base `acq_engine` | Late change `acq_engine_eco` | Source |
|---|---|---|---|---|
| Main clock, slow corner with 5% OCV | 8.333 ns, setup slack >= 0 | +0.381 ns (typical +3.037, fast +3.641) | +0.381 ns (typical +1.829, fast +2.454) | `slack` |
| Hold, every corner | slack >= 0 | +0.075 (fast), +0.167 (typical), +0.309 ns (slow) | the same | `slack` |
| Shift mode, 25 MHz | slack >= 0 | setup +13.318, hold +0.075 ns | the same | `slack` |
| Channel-manager port | 40% outside (base), 54% (late change) | met | met | `sdc`, `slack`, `clocks` |
| Sample and ring ports | 45% and 50% outside | met | met | `sdc`, `slack` |
| `clk` insertion, every corner | <= 3.0 ns | 1.86, 1.15, 0.77 ns (slow, typical, fast) | the same | `make check-clock-tree`, `-eco` |
| `clk` skew over all 5,616 sinks | <= 0.6 ns | 0.27, 0.15, 0.12 ns | the same | `make check-clock-tree`, `-eco` |
| SRAM clock pins early | <= 0.15 ns | 0.085 ns at most | 0.085 ns at most | `make check-clock-tree`, `-eco` |
| Clock tree against the base | cells, places, sinks unchanged | | 0 differences | `make compare-clock-trees` |
| Wire from a pin to its first cell | <= 400 um (specification's floorplan section) | 22.7 um at most | 22.7 um at most | `make check-layout-final`, `-eco` |
| Spare clusters, 13 gates and 5 ties each | 180, every register within 150 um | 180, 148.8 um | the same | `make check-layout-final`, `-eco` |
| Supply capacitance for 7% local droop | 2,060 pF (specification's section Decoupling cells) | 496.3 pF intrinsic + 1,600.5 pF of decoupling cells: 6.9% | 496.9 + 1,600.5 pF: 6.9% | `make intrinsic-capacitance` |
| Decoupling cells | 1,600 pF, the rest of 2,060 pF | 43,182 `decap_8` and 3,772 `decap_4`, 575,821.61 um2 | the same | `make check-layout-final`, `-eco` |
| Data transitions, slow corner | <= 0.75 ns | 0.628 ns at most | 0.628 ns at most | `electrical` |
| Static IR drop per rail | <= 3% | 0.073% (0.87 mV) | 0.068% (0.81 mV) | `ir` |
| Outline | 1.6:1, die area <= 5,567,000 um2 | 2,975.04 x 1,871.10 um, 5,566,597 um2 | the same | `placement`, `goals` |
| Utilization: standard cells, spare cells included, and macros over the core area, without decoupling cells or fill (specification's floorplan section) | 52% at the start | 52.0% at the start, 57.1% final; 67.7% with the decoupling cells | the same | `make check-layout`, `placement`; `make check-clock-tree`, `-eco` for 67.7% |
| Instances added or moved | <= 2,000 | | 132 (0 added, 132 moved, 0 resized) | `frozen`, `goals` |
| Cells (planned about 31,000) | <= 62,000 | 27,320 logic cells, 6,035 registers (TAPS = 8) | the same | `size` |
| One code period | <= 30,000 cycles | 27,832 | the same | bench `workload`, `goals` |
| Hypothesis of 15 periods with peak search | <= 455,000 cycles | 418,529 | the same | bench `workload`, `goals` |
| Coverage of lines and branches | | 99.7% and 99.0% | the same | `coverage` |
| Mutants caught, all and control | | 93% (28 of 30) and 80% (16 of 20) | the same | `mutants` |
| Equivalence with the RTL | proved | `equiv`, `rtl` pass; own check EQUIVALENT | the same | sign-off, `make equivalence-final`, `-eco` |
| Power of the workload, of it the clock tree | | 27.4 mW, 6.5 mW | 27.5 mW, 6.5 mW | `power` |
| DRC (main rules) and LVS | clean | 0 markers, clean | 0 markers, clean | `drc`, `lvs` |
| Kit's extra DRC rules, at their configurations' patience | no marker | 0 markers, longest part 52.0 minutes | 0 markers, longest part 51.4 minutes | `runs/drc_extra.rst` |
| Hand-off constraints against the flow's | every port within 1 ps | 0.000 ps | 0.000 ps | `make handoff-constraints` |
| Hand-off port slacks against sign-off's | every port within 1 ps | 0.000 ps | 0.000 ps | `make handoff-signoff` |
| Timing views, written in sign-off's timer, against flat timing, at an `sg13g2_buf_4` driver too | 3 ps or 0.5% | 0.10, 0.09, 0.07 ps (slow, typical, fast); least periods within 4.9 ps (0.19%) | 0.15, 0.09, 0.11 ps; least periods the same | `make check-views-driven` |
| Flat timing with the kit's cell Liberty 0.1.4, functional mode | | setup +0.299, +2.943, +3.557 ns, hold +0.274, +0.145, +0.058 ns (slow, typical, fast) | setup +0.299, +1.729, +2.370 ns, hold +0.274, +0.145, +0.058 ns | `make kit-liberty-timing`, `runs/kit_liberty.rst` |
| Kit's cell Liberty 0.1.4: port budgets, transitions, `clk` tree | the budgets, transition and `clk` limits above | every port group met, `cm_*` inputs +1.829 ns; data 0.630, clock 0.235 ns; 0 limit violators; `clk` 1.93 ns latest, 0.28 ns skew, SRAM 0.063 ns early (slow) | every port group met, `cm_*` inputs +0.588 ns; the same transitions and tree, SRAM 0.063 ns early | `make kit-liberty-timing`, `runs/kit_liberty.rst` |

## State

Both revisions end in SIGNOFF PASS in the release 1.4 run with the release bars (`--release`)
and an empty `signoff/pending`, and the project's own checks pass on both routed layouts: the
layout check with each revision's pin sides, pin order, port cells, spare clusters and
decoupling cells, the clock-tree check, the clock-tree comparison, the equivalence job on both
routed netlists, the scan shift simulation through all ten chains, the four-state reset check,
and the hand-off with its constraint, sign-off and timing-view checks (`make own-checks`). The
RTL is frozen at commit 79a0333. `runs/signoff_release.rst` records the runs.

Changed since release 1.3:

- Decoupling is sized by the droop budget. `make intrinsic-capacitance` measures the block's own
  supply capacitance on the routed layout: each cell master's VDD-to-VSS capacitance in its
  static states from the kit's netlists, and the held nets' capacitance at the workload's
  activity (run record Intrinsic supply capacitance). The decoupling cells make up the rest of
  the specification's 2,060 pF, 1,600 pF, and the droop estimate for the block as built is 6.9%.
  The count is no longer bounded by a DRC run time; the kit's extra rules ran on both final GDS
  at their configurations' patience, and each part's time is recorded (`runs/drc_extra.rst`).
- The clock tree's rise of release 1.3 (latest `clk` arrival 2.20 ns against 1.86 ns, clock
  power 7.3 against 6.5 mW) came from the spare clusters: their legalization ahead of the tree
  moved 856 registers, and the tree builder made 1,195 buffers in 11 levels against 924 in 10.
  The clusters now go into the rows after the tree, with its cells and the registers locked, and
  the tree is again release 1.2's, buffer for buffer (run record Clock tree rise). The tree's
  buffer list is named, with its reason (specification, section Clock tree).
- The timing views are written in OpenROAD's timer, which sign-off runs, and `make check-views`
  and `check-views-driven` compare them with flat timing in the same timer; the flow's timer had
  read the base's worst path 12.6 ps low through a memory output's transition (run record Timing
  views against flat timing).
- `make kit-liberty-timing` runs in OpenROAD's timer and checks port budgets, transitions,
  capacitance, fanout and the `clk` tree with the kit's Liberty 0.1.4 as well as slack, on both
  revisions (`runs/kit_liberty.rst`).
- The late change adds nothing, moves its 132 port buffers and resizes nothing
  (`runs/eco_north.rst`). The utilization figures say what they count, and every design-review
  row has an identifier of its own.
- CI runs the flow to the clock-tree stage, since the spare clusters come there, and the layout
  check reads that stage's design.

Equivalence: the sign-off `rtl` check leaves some compare points to 20,000 random cycles, as it
notes, and their number changes from run to run: 132 of 22,708 in run4 (the butterfly's partial
products), 154 in the release 1.0 and 1.1 runs (the detector's logarithm among them), 133 in the
base and 154 in the late change in the release 1.2 run, 154 in both revisions in the release
1.3 run, 154 in the base and 133 in the late change in the release 1.4 `make signoff` run, and
154 in both revisions in the release 1.4 run. The
project's own equivalence job proves every point, those included, with a checked certificate
(exit 0, EQUIVALENT) on the placed netlist in CI and on both routed netlists at sign-off. It
holds `scan_en` at 0, does not look for glitches, and lets an `x` of the reference (unreachable
case defaults) take any value.

Open and known weaknesses:

- The block's intrinsic capacitance leaves out the memories, the wiring inside the cells, the
  rows' n-well junctions and the capacitance between the supply wires, so the droop estimate is
  high by that share; it is a charge-sharing estimate at the typical corner, not a transient
  analysis of the grid.
- The flow's own timer, which repairs the layout, reads the base's worst path about 12.5 ps below
  sign-off's timer; the views and the hand-off checks no longer use it. The views and the flat
  timing they are compared with come from one timer and one set of files, so the view check
  shows the views' fidelity, and their agreement with sign-off rests on `make handoff-signoff`.
- The reset ports' one-period bound is not in the timing views, and `min_pulse_width` arcs were
  not compared. Both are stated in `doc/integration.rst`.
- Every sign-off figure and view holds for the flow platform's copy of the cell Liberty (revision
  0.1.3). With the kit's 0.1.4 both revisions meet timing, every port budget, the transition,
  capacitance and fanout limits and the `clk` tree's limits (`runs/kit_liberty.rst`); pulse widths
  and the `ring_clk` and `fe_clk` trees were not checked with it.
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
configuration, holds the committed test cases to their generator, and runs the flow from
synthesis through the clock-tree stage with the equivalence job on the placed netlist, the
sign-off command's early check and the project's layout check on the design after the clock tree,
where the spare clusters stand (also shown failing on a rotated memory, a moved port, a moved
port cell and a removed spare cluster).

`make signoff` rebuilds both revisions from a clean checkout to GDS (`make layout`, then
`make eco`, the late-change script on the routed base), runs the sign-off command on both side
by side with `--record`, and then the project's own checks. `make release` does the same with
the release bars. Other targets are `make sim` (every bench run), `make sim-long` and
`make sim-long-mutant` (the long capture run, and the same run failing on the word-number
mutant), `make scan-sim` and `make xprop-sim` on any netlist (with `-bad` targets),
`make check-clock-tree` and `make compare-clock-trees` (with `-bad` targets), `make clock-tree-stage`
(the `clk` tree at the clock-tree stage: levels, cells by size, wire and the latest register's
path), `make decap-capacitance` (the decoupling cells' capacitance from the kit's models),
`make intrinsic-capacitance` (the block's own supply capacitance on a routed layout, with a
`-bad` target; `INTRINSIC_LAYOUT=eco` for the late change), and
`make handoff`, which writes both revisions' views to `build/handoff/REVISION` from the finished
sign-off runs in `build/signoff`: GDS, LEF, netlist, constraints for each mode and corner,
sign-off's parasitics and a timing view for each corner, each in a session of its own.
`make handoff-constraints`, `make handoff-signoff`, `make check-views` and
`make check-views-driven` check the hand-off (with `-bad` targets), and `make kit-liberty-timing`
times both revisions with the kit's installed cell Liberty (`KIT_CELLS=platform` for the
platform's copy) in OpenROAD's timer, with the port budgets, transitions and `clk` tree (with a
`-bad` target). `scripts/drc_progress.sh` shows how far a running DRC part has got,
`scripts/tie_strips.py` counts a GDS's abutted substrate-tie polygons, and `scripts/utilization.py`
counts a routed DEF's cell area by class and prints each utilization figure over the core. The
kit's extra DRC rules run outside these targets, with `signoff/acq_engine.extra_rules.toml` and
`signoff/acq_engine_eco.extra_rules.toml` (`runs/drc_extra.rst`).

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
| `eco/` | the late-change script and its settings (no RTL or test patch was needed) |
| `tools/` | tool-specific make includes, synthesis and equivalence scripts, hooks |
| `scripts/` | the project's own layout, clock, hand-off and DRC-progress scripts |
| `signoff/` | sign-off configurations of both revisions, locked limits, feed points and open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and records of the runs that decided something |
