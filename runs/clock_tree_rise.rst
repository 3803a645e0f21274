Clock tree rise
===============

With the same RTL and clock settings, the latest ``clk`` arrival at the slow corner on the routed
layout rose from 1.86 ns in release 1.2 to 2.20 ns in release 1.3, and the clock tree's power from
6.5 to 7.3 mW. This record finds the cause at the clock-tree stage, where the tree is built, and
gives the figures before and after the fix of release 1.4.

Runs
----

Every run below built the layout from synthesis to the clock-tree stage (``make cts``, four
threads; 1 to 2 minutes) in a scratch checkout with a build folder of its own. Release 1.2 was
rebuilt from a clean checkout of its commit 774e7ed, and its ``cts.odb`` came out byte for byte
the one of the release 1.2 run (MD5 ``e2a531dd``); a checkout of release 1.3 (099070a) likewise
gave release 1.3's (``d83ff1df``). Synthesis, the floorplan, global placement and scan stitching
are byte for byte the same in both releases; the two differ first in detailed placement, where
release 1.3 added the spare clusters ahead of legalization. The experiments changed
``flow/cts.tcl`` in their scratch checkouts only, as the table says; none of those edits is
committed.

``make clock-tree-stage`` (``scripts/clock_tree_stage.tcl``) reads a database at this stage,
estimates its wires from placement at the slow corner, and walks the ``clk`` tree from its port.
It reports the cells by level and by size, the half-perimeter wire of the tree's nets, the
arrival at every register clock pin, and the path to the latest register with each cell's place
and its distance to the nearest spare cluster. The tree builder's own figures (buffers, levels,
leaf buffers, latency at the registers) come from the stage log.

Release 1.2 against release 1.3
-------------------------------

================================= ===================== =====================
Figure at the clock-tree stage    Release 1.2           Release 1.3
================================= ===================== =====================
Tree cells (buffers, memory       948 (924, 20, 4)      1,219 (1,195, 20, 4)
twins, clock gates)
Levels                            10                    11
Leaf buffers (builder)            751                   852
Leaf fanout 8 / 7 / 6 (nets)      573 / 74 / 38         165 / 292 / 326
``sg13g2_buf_1``                  29                    138
``sg13g2_buf_2``                  720                   874
``sg13g2_buf_4``                  75                    75
``sg13g2_buf_8``                  92                    90
``sg13g2_buf_16``                 28                    38
Wire, half perimeter              124,314 um            129,563 um
Wire (builder)                    146,664 um            147,717 um
Register arrival (stage report)   1.723 to 1.865 ns     2.014 to 2.203 ns
Latency (builder)                 1.692 to 1.775 ns     2.007 to 2.084 ns
Tree cells within 5 um of a       (no clusters)         62 of 1,219
spare cluster
================================= ===================== =====================

Release 1.3's latest register, ``u_fft.g_bank[0].u_bank.wdata_q[16]``, lies 11 cells below the
port. Its path runs ``clkbuf_0_clk`` (buf_16, 0.027 ns), ``clkbuf_1_0_0_clk`` (buf_16, 0.204),
``clkbuf_2_0_0_clk`` (buf_16, 0.405), ``clkbuf_3_1_0_clk`` (buf_16, 0.620), ``clkbuf_4_3__f_clk``
(buf_2, 0.814), ``clkbuf_leaf_1_clk`` (buf_16, 0.974), ``clkbuf_6_6_0_clk`` (buf_16, 1.169),
``clkbuf_7_35_0_clk`` (buf_4, 1.405, 660 um from its driver), ``clkbuf_8_42_0_clk`` (buf_1,
1.588), ``clkbuf_9_44__f_clk`` (buf_2, 1.727) and ``clkbuf_leaf_314_clk`` (buf_2, 1.967) to the
register at 2.203 ns. Its cells stand 7.6 to 72.9 um from the nearest spare cluster, and none of
the tree's 1,219 cells is inside one. Release 1.2's latest register,
``u_fft.u_butterfly.operand_re_q[1]``, lies behind the FFT's clock gate, 10 cells below the port,
at 1.865 ns.

The trees are laid out differently from the second level down, so the path alone does not name
a cause. The experiments do:

====================================================== ========= ====== ================ ======
Run                                                    Buffers   Levels Latency (builder) Leaf
                                                                        ns               bufs
====================================================== ========= ====== ================ ======
Release 1.2                                            924       10     1.692 to 1.775   751
Release 1.2, one register moved 0.48 um (two runs,     924       10     1.692 to 1.775   751
each a different register)
Release 1.2, buffer family named (buf_1 to buf_16)     924       10     1.692 to 1.775   751
Release 1.2, without buf_1                             931       10     1.880 to 1.976   --
Release 1.3                                            1,195     11     2.007 to 2.084   852
Release 1.3, spare clusters removed before the tree    1,064     10     1.888 to 1.985   852
Release 1.3, without buf_1                             1,048     9      1.720 to 1.847   --
Release 1.3, only buf_4 to buf_16                      1,054     10     2.020 to 2.113   --
====================================================== ========= ====== ================ ======

(-- : not read from that run's log.)

Cause
-----

The spare clusters cost the tree, in two parts.

* Their legalization ahead of the tree moved registers: 856 of the 6,035 by up to 22.0 um
  (``placed.def`` of both releases compared; 5,326 of 42,807 common cells moved). On that
  placement the builder fills its leaf clusters with six or seven registers instead of eight,
  which gives 852 leaf buffers against 751 and a level more. With the clusters taken out again
  just before the tree, the tree keeps the 852 leaf buffers and its latest register comes at
  1.985 ns, 0.210 ns after release 1.2's.
* Standing in the rows while the tree is built, the clusters cost a further 0.099 ns (2.084
  against 1.985 ns) and 131 buffers.

The builder is not that sensitive to small moves on their own: one register moved by a site, in
either of two places, left release 1.2's tree unchanged to the last figure.

Fix
---

The clusters are placed after the tree and its root buffers, before the tree's repair, with
every register and every cell of the trees locked (``place_spares_beside_tree`` in
``flow/spares.tcl``). A grid point first takes the nearest place within 10 um where a cluster fits
among the locked cells, and the legalizer moves only logic cells. The points that find none take
the nearest place within half a pitch, as in release 1.3, with the registers free to move; the
trees' cells stay locked, and the stage stops if one of them has moved. A first version gave
every point half a pitch at the first step, and the layout check then found a register 204.9 um
from the nearest cluster, over the 150 um rule; with the 10 um first step the farthest register
is 148.8 um away. The layout check holds the rule on both revisions, and the stage's own check
holds the locked tree.

Release 1.4 at the clock-tree stage: 90 clusters at the first step, 90 at the second, 60 points
without room; 400 registers moved after the tree, by at most 19.1 um; no cell of a tree moved.
The tree is release 1.2's: 924 buffers in 10 levels, the same fanout distribution, latency 1.692
to 1.775 ns. The stage report gives 948 cells, 124,360 um of wire and registers at 1.723 to 1.866
ns, and 59 of the 948 cells within 5 um of a cluster.

On the routed base (``make check-clock-tree``):

========== ================================ ================================ ==========================
Corner     Latest ``clk`` arrival (ns)      Skew over 5,616 sinks (ns)       Memory clock pins early
           1.2 / 1.3 / 1.4                  1.2 / 1.3 / 1.4                  (ns) 1.2 / 1.3 / 1.4
========== ================================ ================================ ==========================
slow       1.864 / 2.201 / 1.862            0.276 / 0.287 / 0.268            0.104 / 0.079 / 0.085
typical    1.131 / 1.359 / 1.150            0.136 / 0.162 / 0.149            0.066 / 0.052 / 0.056
fast       0.751 / 0.879 / 0.770            0.101 / 0.090 / 0.124            0.047 / 0.038 / 0.056
========== ================================ ================================ ==========================

The release 1.2 and 1.3 figures come from the same script (``scripts/check_clock_tree.tcl``)
run on the routed database of each release's release build (``CHECK_DB``); the release 1.4
figures from ``make check-clock-tree`` on the release 1.4 base. The late change has the same
tree (``make compare-clock-trees``: 0 differences).

Buffer list
-----------

The tree may use the whole ``sg13g2_buf`` family, named in ``flow/cts.tcl``. At the slow corner's
5% OCV the derate grows with the latency that launch and capture do not share, so the list that
gives the least insertion is the one to take, as long as the clock nets keep their 0.25 ns limit
and the registers the builder's slew aim of 167 ps. On the release 1.2 placement, which release
1.4 has again at the tree, the family gives the least insertion: without ``sg13g2_buf_1`` the
latest register came 0.201 ns later. The figure changes sign on release 1.3's placement (0.237 ns
earlier without it), so it is a property of the placement, not of the cell, and the list was
judged on the placement that the release builds. Every run met the slew aim (at most 163.6 ps
at a register).
