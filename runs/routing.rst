Routing
=======

The routing stages take the clock tree database through global routing on Metal1 to Metal5,
detailed routing and an ECO stage that repairs what extraction, the antenna check and the
router's checker leave. Four runs decided the flow, all from the first placement.

Global route
------------

With the layer adjustments that suit IHP blocks without congested macro channels (0.65 on
Metal2, 0.5 on Metal3, 0.15 above, and 0.85 on Metal1, whose tracks run over the rails), 1,239
gcell edges ended over the adjusted capacity. They lacked 2,167 tracks in all, though each still had free
physical tracks. The crowding sat at the mouths of the snapshot pin channels, where the pair
read buses and write data turn east into the resampler band. The tightest area, (835, 1138) to
(864, 1166) um at the mouth of pair 2, was at 110% of what detailed routing can fill. The
channels carry their buses on Metal3 and Metal5, so those two layers keep more of their
tracks (0.3 and 0.1), and Metal2 goes to 0.5. The over-capacity edges fell to 150 to 250 over
the runs, each of them with free tracks left, and detailed routing then took about two minutes.

Router markers
--------------

The first detailed route left twelve markers (``build/flow/reports/route_drc.rpt``). Ten were
cuts of the supply grid on TopVia1 at x = 2181.85 um beside the first accumulator bank: cut
shorts, cut spacing and minimum cut, where the via stack of a Metal1 rail ends inside the 2 x 5
cut array that joins a memory strap to a TopMetal1 strap. Two were Metal3 minimum area at
snapshot address pins. The clock tree stage now removes such single rail cuts (two in this floorplan). The rail still
reaches TopMetal1 through the strap and its array, and the supply check stays clean.

The remaining two markers were Metal2 spacing at the address pins of the snapshot banks of pairs
0 and 2 (``A_ADDR[2]`` and its neighbours, 0.51 um apart against 0.48 um tracks). Every memory
test input had a tie cell of its own, so two tie nets on neighbouring pins competed with the
address nets there. A keep-out of one row in front of the address pins moved the tie cells and
not the markers. Neighbouring inputs tied to the same level now share one tie cell (212 pairs),
and the shared nets are kept from the repairs. On the first attempt without that, the clock tree
stage's design repair gave all 212 pins their own tie cell again and the markers stayed. With the
nets kept, the router joined each pair at the pins and closed without markers.

Antennas and hold after extraction
----------------------------------

Before the tie change, 178 nets broke the cumulative Metal3 antenna ratio (up to 260 against
200) after detailed routing. The ECO stage's diodes and rerouting took them to 26 and then 0.
After the tie change the router's own antenna repair left none. Extraction cut the fast-corner
hold margin to 0.011 ns, so the ECO stage added 288 hold cells in the pin channels and routed
them.

================================== ========= ========= ========= ===========
Run                                1         2         3         4
================================== ========= ========= ========= ===========
Change                             grid cuts keep-out  shared    shared ties
                                                       ties      kept
Edges over adjusted capacity       150       250       165       169
Router markers after routing       2         2         2         0
Antenna nets after routing         178       178       ..        0
Setup WNS, slow, final (ns)        +0.613                        +0.611
Hold WNS, fast, final (ns)         +0.067                        +0.068
Cell area, final (um2)             719,542                       718,076
================================== ========= ========= ========= ===========

Runs 2 and 3 were stopped after detailed routing. Sign-off's timing pieces on run 4 passed
everything but one electrical item, eighteen ports without a buffer of their own, which the next
run mends.
