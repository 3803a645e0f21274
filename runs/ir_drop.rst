Static drop at the chip's feed points
=====================================

The block's supply pins are its vertical TopMetal1 straps, 5 um wide every 75.6 um for each
supply. The chip is assumed to run horizontal TopMetal2 straps over the block, one VDD and one VSS
strap every 100 um with the two supplies 50 um apart, joined to every TopMetal1 strap they cross,
as *Bardejov-ACQ Integration Notes*, section Power, states. The phase of that pitch belongs to the
chip; the feed points take the first VDD strap 25 um above the die's lower edge and the first VSS
strap 75 um above it. ``flow/power_sources.tcl`` finds the crossings on the routed layout and
writes them as the ``[power]`` table of the sign-off configuration, 741 points on VDD and 702 on
VSS, into ``build/flow/power_sources.toml``.

``make ir-drop`` runs sign-off's power and drop checks with a configuration that adds this table
to the block's own. The workload ran on the final netlist for 19.75 ms of simulated time at an
average of 30.1 mW, of which 9.1 mW is clock power and 0.55 mW the memories'.

================================= ========= =========
Figure                            VDD       VSS
================================= ========= =========
Feed points                       741       702
Worst static drop (mV)            0.793     0.783
Worst static drop (% of 1.2 V)    0.066     0.065
Specification's limit (%)         3.0       3.0
================================= ========= =========

The drop is small because each TopMetal1 strap is fed every 100 um, so no cell lies more than
about 50 um of strap and 38 um of rail from a feed point. A chip that feeds the block more sparsely
than the integration notes assume must run the analysis again with its own points. Current
density was not judged.
