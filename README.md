# Bardejov-ACQ acquisition engine

Bardejov-ACQ is the snapshot acquisition engine of a high-dynamics GNSS receiver. It captures a
16 ms snapshot of 2-bit I and Q samples, resamples each 1 ms code period onto 2,048 points for a
code-Doppler hypothesis, correlates it with the code spectrum by FFT, sums 15 periods coherently
with the secondary code removed, and reports the correlation peak and its ratio to the floor. The
block `acq_engine` is one flat level in IHP SG13G2 at 120 MHz, with 16 SRAM macros. The
specification is `doc/spec.rst`, the ports, commands and registers are in `doc/interface.rst`.

![Routed layout](doc/layout.png)

The picture is made by `make readme-picture` from the routed layout.

## Targets and results

Figures come from the whole sign-off run `run4` (`runs/signoff_run4.rst`) on the layout built
from commit f288942, except where the table names another source.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Main clock, slow corner with 5% OCV | 8.333 ns, setup slack >= 0 | +0.577 ns slack (typical +2.871, fast +3.609) | sign-off `slack`, run4 |
| Hold, every corner | slack >= 0 | +0.078 ns (fast), +0.177 ns (typical), +0.301 ns (slow) | sign-off `slack`, run4 |
| Shift mode, 25 MHz | slack >= 0 | setup +14.39 ns, hold +0.078 ns | sign-off `slack`, run4 |
| `clk` insertion, every corner | <= 3.0 ns | latest arrival 2.12, 1.33 and 0.88 ns (slow, typical, fast) | `make check-clock-tree`, run4 layout |
| `clk` skew over all sinks, every corner | <= 0.6 ns | 0.28, 0.18 and 0.11 ns over 5,616 sinks | `make check-clock-tree`, run4 layout |
| SRAM clock pins early against registers | <= 0.15 ns | at most 0.043 ns early | `make check-clock-tree`, run4 layout |
| Port budgets (cm 40%, fe 45%, ring 50%) | as specified | met | sign-off `sdc`, `slack`, `clocks`, run4 |
| Static IR drop per rail | <= 3% | 0.065% (0.78 mV) on the worse rail | sign-off `ir`, run4 |
| Outline | 1.6:1 | die 2,975.04 x 1,871.10 um (1.59:1), core 2,954.88 x 1,848.42 um | sign-off `placement`, run4 |
| Starting utilization | 52% | 52.0% | `make check-layout` |
| Final utilization | | 55.6% | sign-off `placement`, run4 |
| Cells (planned about 31,000) | at most 62,000 | 27,320 logic cells, 6,035 registers (TAPS = 8) | sign-off `size`, run4 |
| Period of one hypothesis | <= 30,000 cycles | 27,832 | bench workload run, sign-off `goals` |
| Hypothesis of 15 periods with peak search | <= 455,000 cycles | 418,529 | bench workload run, sign-off `goals` |
| Placed slow-corner setup slack | >= -0.42 ns | +0.592 ns | `runs/placement_taps8.rst` |
| Coverage of lines and branches | >= 90% | 99.7% and 99.0% | sign-off `coverage`, run4 |
| Mutants caught, all and control | 85% and 70% | 93% (28 of 30) and 80% (16 of 20) | sign-off `mutants`, run4 |
| Power of the workload | | 29.5 mW at the typical corner | sign-off `power`, run4 |
| DRC and LVS | clean | 0 markers (main rules) and clean | sign-off `drc`, `lvs`, run4 |

## State

The whole sign-off run `run4` ends in SIGNOFF PASS on the layout built from commit f288942
(`runs/signoff_run4.rst`). The project's own checks pass on the same layout: the scan shift
simulation through all ten chains (699 or 700 flops on the eight `clk` chains, 241 on `ring_clk`,
198 on `fe_clk`), the four-state reset check on the routed netlist and on the RTL, the
clock-tree check (insertion, skew and early memory clocks at every corner, starting and final
utilization, pin sides) and the layout check of the placed design.

The RTL is frozen at commit 79a0333. From there an RTL change needs a reason from a report, a
review or a failing test. The last RTL changes, each with its reason, are in
`runs/placement_taps8.rst` (the aligner's sign a stage earlier, for timing) and in the design
review (no snapshot word written during a search, no detection on an empty accumulator).

The block has no hardened partition, so flat timing across a hierarchy does not apply and no
partition views are written.

Open and known weaknesses:

- The late-change revision (`acq_engine_eco`, channel-manager pins on the north edge at 4.5 ns)
  is not built yet, nor its instance count and clock-tree comparison.
- `signoff/pending` lists one row of the project's own: the locked `cells` limit is twice the
  specification's planned size, so the sign-off size bar is looser than the plan (the design is
  under both).
- DRC ran with the kit's main rules only (`[decks] extra_rules = false`, a choice the sign-off
  command allows over 10,000 cells and prints on every run) and without the density rules.
- Two of the 2,605 hold cells on memory inputs stand just outside their pin channel (finding R6).
- Six mutants of the default draw survive; each is explained in `runs/mutants.rst` as changing no
  behaviour at the ports or needing a far longer run.
- The sign-off `rtl` check rests 132 of 22,708 compare points (in the butterfly's multipliers)
  on 20,000 random cycles, as it notes in run4. The project's own equivalence job lets an `x` of
  the reference (unreachable case defaults) take any value.
- Global routing of the run4 layout left 288 gcell edges over the derated capacity, none short of
  physical tracks; the detailed router and sign-off's routing check found no violation.
- IR drop assumes the chip's TopMetal2 straps every 100 um per rail, at the phase stated in
  `doc/integration.rst`.

## Use

The test command is `make ci`, which `.ci/run` runs from a clean checkout. It runs the sign-off
command's lock, design, bench, mutant and coverage checks, holds the committed test cases to
their generator, and runs the flow from synthesis through detailed placement with the
equivalence check of the placed netlist against the RTL, the sign-off command's early check of
constraints and taps, and the project's layout check (which is also shown failing on a rotated
memory and a moved port).

`make signoff` rebuilds the level from a clean checkout to GDS, runs the whole sign-off and then
the project's own checks. Other targets are `make sim` (every bench run in the team's simulator),
`make layout` (synthesis to GDS), `make scan-sim` and `make xprop-sim` (the scan shift simulation
through every chain and the four-state reset check on a gate-level netlist, with `-bad` targets
that show each failing on a broken netlist), `make check-clock-tree` (insertion, skew,
utilization and pin sides, with `check-clock-tree-bad`) and `make handoff`, which writes the
hand-off views to `build/handoff`: GDS, LEF, netlist, the constraints of both modes, parasitics
and a timing view for each corner (each written in a session of its own, without the ports'
driving cell).

The project needs the `signoff` command, which is the project's sign-off, the kit IHP SG13G2 in
`$PDK_ROOT`, the open tools OpenROAD, KLayout and Verilator, and the team's synthesis, layout,
simulation and equivalence tools, which `tools/README.rst` names with their versions and steps.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level self-checking testbench |
| `model/` | bit-exact reference model and test-case generator |
| `tests/` | generated cases, scan and reset checks, simulation-only cell model |
| `flow/` | constraints by mode and the layout stages |
| `tools/` | tool-specific make include, synthesis and equivalence scripts, hooks |
| `scripts/` | the project's own layout and clock checks |
| `signoff/` | sign-off configuration, locked limits, feed points and open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and records of the runs that decided something |
