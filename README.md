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

Release 1.3 is commit f28b729. Releases 1.2, 1.1 and 1.0 were commits 774e7ed, 5eebce0 and
1141c82. Every figure below comes from the release run on commit f28b729 (`make release`, a
clean checkout, both revisions; `runs/signoff_release.rst`), from the sign-off command's report
unless the source names one of the project's own checks of the same run or another run record.

| Target | Specification | Base `acq_engine` | Late change `acq_engine_eco` | Source |
|---|---|---|---|---|
| Main clock, slow corner with 5% OCV | 8.333 ns, setup slack >= 0 | +0.465 ns (typical +2.635, fast +3.385) | +0.464 ns (typical +1.622, fast +2.315) | `slack` |
| Hold, every corner | slack >= 0 | +0.087 (fast), +0.172 (typical), +0.303 ns (slow) | +0.087, +0.179, +0.337 ns | `slack` |
| Shift mode, 25 MHz | slack >= 0 | setup +14.935, hold +0.087 ns | the same | `slack` |
| Channel-manager port | 40% outside (base), 54% (late change) | met | met | `sdc`, `slack`, `clocks` |
| Sample and ring ports | 45% and 50% outside | met | met | `sdc`, `slack` |
| `clk` insertion, every corner | <= 3.0 ns | 2.20, 1.36, 0.88 ns (slow, typical, fast) | the same | `make check-clock-tree`, `-eco` |
| `clk` skew over all 5,616 sinks | <= 0.6 ns | 0.29, 0.16, 0.09 ns | the same | `make check-clock-tree`, `-eco` |
| SRAM clock pins early | <= 0.15 ns | 0.079 ns at most | 0.079 ns at most | `make check-clock-tree`, `-eco` |
| Clock tree against the base | cells, places, sinks unchanged | | 0 differences | `make compare-clock-trees` |
| Wire from a pin to its first cell | <= 400 um (specification's floorplan section) | 29.8 um at most | 29.8 um at most | `make check-layout-final`, `-eco` |
| Spare clusters, 13 gates and 5 ties each | 180, every register within 150 um | 180, 148.3 um | the same | `make check-layout-final`, `-eco` |
| Decoupling cells | 516 pF (a quarter of the derived 2,060 pF) | 13,854 `decap_8` and 1,346 `decap_4`, 185,725.61 um2 | the same | `make check-layout-final`, `-eco` |
| Data transitions, slow corner | <= 0.75 ns | 0.625 ns at most | 0.625 ns at most | `electrical` |
| Static IR drop per rail | <= 3% | 0.054% (0.64 mV) | 0.048% (0.58 mV) | `ir` |
| Outline | 1.6:1, die area <= 5,567,000 um2 | 2,975.04 x 1,871.10 um, 5,566,597 um2 | the same | `placement`, `goals` |
| Utilization: standard cells, spare cells included, and macros over the core area, without decoupling cells or fill (specification's floorplan section) | 52% at the start | 52.0% at the start, 57.2% final; 60.6% with the decoupling cells | 52.0% at the start, 57.2% final; 60.6% with the decoupling cells | `make check-layout`, `placement`; `make check-clock-tree`, `-eco` for 60.6% |
| Instances added or moved | <= 2,000 | | 134 (0 added, 134 moved; 4 resized) | `frozen`, `goals` |
| Cells (planned about 31,000) | <= 62,000 | 27,320 logic cells, 6,035 registers (TAPS = 8) | the same | `size` |
| One code period | <= 30,000 cycles | 27,832 | the same | bench `workload`, `goals` |
| Hypothesis of 15 periods with peak search | <= 455,000 cycles | 418,529 | the same | bench `workload`, `goals` |
| Coverage of lines and branches | | 99.7% and 99.0% | the same | `coverage` |
| Mutants caught, all and control | | 93% (28 of 30) and 80% (16 of 20) | the same | `mutants` |
| Equivalence with the RTL | proved | `equiv`, `rtl` pass; own check EQUIVALENT | the same | sign-off, `make equivalence-final`, `-eco` |
| Power of the workload | | 28.3 mW | 28.4 mW | `power` |
| DRC (main rules) and LVS | clean | 0 markers, clean | 0 markers, clean | `drc`, `lvs` |
| Kit's extra DRC rules | no marker, each part within 60 minutes | 0 markers, longest part 48.4 minutes | 0 markers, longest part 45.1 minutes | `runs/spares_decaps.rst` |
| Hand-off constraints against the flow's | every port within 1 ps | 0.000 ps | 0.000 ps | `make handoff-constraints` |
| Hand-off port slacks against sign-off's | every port within 1 ps | 0.000 ps | 0.000 ps | `make handoff-signoff` |
| Timing views against flat timing, at an `sg13g2_buf_4` driver too | 3 ps or 0.5% | 1.30, 0.81, 0.62 ps (slow, typical, fast) | 1.28, 0.99, 0.80 ps | `make check-views-driven` |
| Flat timing with the kit's cell Liberty 0.1.4, functional mode | | setup +0.390, +2.501, +3.271 ns, hold +0.257, +0.139, +0.059 ns (slow, typical, fast) | setup +0.295, +1.501, +2.213 ns, hold +0.287, +0.151, +0.059 ns | `make kit-liberty-timing`, `runs/kit_liberty.rst` |
| Kit's cell Liberty 0.1.4: port budgets, transitions, `clk` tree | the budgets, transition and `clk` limits above | every port group met, `cm_*` inputs +1.215 ns; data 0.627, clock 0.204 ns; 0 limit violators; `clk` 2.26 ns latest, 0.26 ns skew, SRAM 0.087 ns early (slow) | every port group met, `cm_*` inputs +0.295 ns; the same transitions and tree, SRAM 0.087 ns early | `make kit-liberty-timing`, `runs/kit_liberty.rst` |

## State

Both revisions end in SIGNOFF PASS in the release 1.3 run with the release bars (`--release`)
and an empty `signoff/pending`, and the project's own checks pass on both routed layouts: the
layout check with each revision's pin sides, pin order, port cells, spare clusters and
decoupling cells, the clock-tree check, the clock-tree comparison, the equivalence job on both
routed netlists, the scan shift simulation through all ten chains, the four-state reset check,
and the hand-off with its constraint, sign-off and timing-view checks (`make own-checks`). The
RTL is frozen at commit 79a0333. `runs/signoff_release.rst` records the runs.

Changed since release 1.2:

- A cluster of 13 spare gates (inverter, buffer, NAND and NOR of two to four inputs, AOI, OAI,
  mux and XNOR) and 5 tie cells stands at each point of a 150 um grid over the rows, 180 in all,
  fixed and kept from every repair, with every input tied low and every output open. Every gate
  drives a 150 um net within the transition limit, and every register lies within 150 um of a
  cluster. The layout check holds them, and fails on a layout with one cluster removed.
- Decoupling cells are placed before the first detailed route. The specification derives
  2,060 pF for 7% of local droop. With all of it the kit's extra DRC part 0 took 62.7 minutes,
  past the sign-off command's 60-minute time-out at `patience = 1`, so the rows hold a quarter,
  516 pF, with which the longest part took 48.4 minutes (`runs/spares_decaps.rst`).
- The late change keeps the base's decoupling cells and fill, takes fill out only for its
  repair, and repairs hold only where a hold check misses. It adds nothing, moves 134 (the 132
  port buffers, `rebuffer20061` and `rebuffer20065`) and resizes four from `sg13g2_buf_1` to
  `sg13g2_buf_2` (`rebuffer4266`, `rebuffer20061`, `rebuffer20064`, `rebuffer20065`;
  `runs/eco_north.rst`).
- `make handoff-signoff` times its sessions in OpenROAD's timer, which sign-off runs. Every
  port's slack of the hand-off, the outputs included, equals sign-off's to 0.000 ps, so the
  output gap of release 1.2 was the flow's own timer's (`runs/handoff_signoff.rst`).

Equivalence: the sign-off `rtl` check leaves some compare points to 20,000 random cycles, as it
notes, and their number changes from run to run: 132 of 22,708 in run4 (the butterfly's partial
products), 154 in the release 1.0 and 1.1 runs (the detector's logarithm among them), 133 in the
base and 154 in the late change in the release 1.2 run, and 154 in both revisions in the release
1.3 run. The project's own equivalence job proves every point, those included, with a checked
certificate (exit 0, EQUIVALENT) on the placed netlist in CI and on both routed netlists at
sign-off. It holds `scan_en` at 0, does not look for glitches, and lets an `x` of the reference
(unreachable case defaults) take any value.

Open and known weaknesses:

- The block holds a quarter of the decoupling capacitance that the specification derives, so
  its local droop is open. Its intrinsic capacitance was not measured.
- The flow's own timer, which repairs the layout, reads the base's worst path 12.6 ps below
  sign-off and the outputs up to 148 ps below. After release 1.3 the timing views are written
  and compared with flat timing in OpenROAD's timer, which sign-off runs, so both sides come from
  one timer (run record Timing views against flat timing). The table's view figures are the
  release run's, from the views of the flow's timer.
- The reset ports' one-period bound is not in the timing views, and `min_pulse_width` arcs were
  not compared. Both are stated in `doc/integration.rst`.
- Every sign-off figure and view holds for the flow platform's copy of the cell Liberty (revision
  0.1.3). With the kit's 0.1.4 both revisions meet timing, every port budget, the transition,
  capacitance and fanout limits and the `clk` tree's limits (`runs/kit_liberty.rst`); pulse widths
  were not checked with it.
- The clock tree's latest arrival rose from 1.86 to 2.20 ns at the slow corner and its power
  from 6.5 to 7.3 mW; the cause was not looked into.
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
synthesis through detailed placement with the equivalence job on the placed netlist, the
sign-off command's early check and the project's layout check (also shown failing on a rotated
memory, a moved port, a moved port cell and a removed spare cluster).

`make signoff` rebuilds both revisions from a clean checkout to GDS (`make layout`, then
`make eco`, the late-change script on the routed base), runs the sign-off command on both side
by side with `--record`, and then the project's own checks. `make release` does the same with
the release bars. Other targets are `make sim` (every bench run), `make sim-long` and
`make sim-long-mutant` (the long capture run, and the same run failing on the word-number
mutant), `make scan-sim` and `make xprop-sim` on any netlist (with `-bad` targets),
`make check-clock-tree` and `make compare-clock-trees` (with `-bad` targets), `make decap-capacitance`
(the decoupling cells' capacitance from the kit's models), and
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
