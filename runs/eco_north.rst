Late change: channel-manager pins on the north edge
===================================================

The revision ``acq_engine_eco`` is made by ``eco/north_pins.tcl`` on the routed base database
(``make eco``). The figures below are those of release 1.4, on the base whose spare clusters
stand after the clock tree and whose rows hold 1,600 pF of decoupling cells, from the change
script's log (``build/eco/logs/north_pins.log``) and the sign-off run of the revision in ``make
signoff``.

Base under the revision's constraints
-------------------------------------

The script first times the unchanged base with the revision's 4.5 ns port budgets and the
base's own extraction, and stops on any negative slack or broken limit. The base passed::

  base slow setup_wns 0.398 setup_tns 0.000 hold_wns 0.279 hold_tns 0.000
  base typ setup_wns 1.885 setup_tns 0.000 hold_wns 0.175 hold_tns 0.000
  base fast setup_wns 2.490 setup_tns 0.000 hold_wns 0.086 hold_tns 0.000

The worst setup path at the slow corner is now the reset's recovery path from ``rst_n``, the
same as in the base under its own budgets; the ``cm_rsp_ready`` paths, which bound the change in
release 1.3 at +0.140 ns, have more than the change's 0.3 ns margin. The check holds the base to
what E2 of the design review asks for: no negative slack and no broken limit.

Change
------

The 132 ``cm_*`` pins were placed on Metal2 at the north edge in the written order, from
x = 2,626.08 um (``cm_rsp_data[0]``) to 2,945.28 um (``cm_cmd_data[63]``). Their port buffers
moved to the top row under them, after the 85 fill cells under them were removed. That row is
free of decoupling cells and spare clusters by the base's keep-out, so none of those was
removed. The 264 nets of the moved buffers were routed again with no violation.

The extracted layout met the change's 0.3 ns setup margin and every hold check in the first
round, so nothing was repaired, and no fill was taken out for a repair. New fill took the sites
that the moved buffers left::

  eco round 1: timing and limit misses 0, antenna nets 0, route markers 0
  base fill cells put back: 0, left out under changed cells: 85
  eco instances: added 0, moved 132, resized 0, removed 0; added and moved 132 of 2000; fill cells removed 85, added 157; decoupling cells removed 0, added 0

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Instances
     - Count
     - Names
   * - Added
     - 0
     -
   * - Moved
     - 132
     - The 132 port buffers (``port_N``) of the ``cm_*`` pins
   * - Resized
     - 0
     -
   * - Removed
     - 0
     -
   * - Added and moved, against the limit of 2,000
     - 132
     -
   * - Fill cells removed and added
     - 85 and 157
     - Counted apart from the change
   * - Decoupling cells and spare cells removed
     - 0
     -

The script writes the moved instances to ``signoff/acq_engine_eco.frozen.toml``, which ``make eco``
compares with the committed list; release 1.3's list had two repair buffers more, and ``make eco``
refused it on the new base until the list was written again. A decoupling cell that the change
removed would be listed there with its reason. In release 1.3, with hold repaired in every round,
a first run padded 71 memory inputs far from the change with ``sg13g2_buf_1`` hold buffers
although no hold check missed; hold is since repaired only on a miss.

Port paths and clock tree
-------------------------

The flow's timing of the final revision gives +0.398, +1.847 and +2.472 ns of setup and +0.279,
+0.175 and +0.086 ns of hold at the slow, typical and fast corners. ``make compare-clock-trees``
compares the two routed databases cell by cell and sink by sink and finds 0 differences::

  differences: 0 clock cells, 0 clock nets, 0 sink pins
  CLOCK TREE COMPARE PASS

Earlier releases
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - Release
     - Added
     - Moved
     - Resized
     - Note
   * - 1.0, 1.1
     - 0
     - 132
     - 0
     - The port buffers alone
   * - 1.2
     - 41
     - 133
     - 5
     - Repair to 0.3 ns, all fill removed and placed again
   * - 1.3
     - 0
     - 134
     - 4
     - Decoupling cells kept, base fill put back, hold repaired only on a miss
   * - 1.4
     - 0
     - 132
     - 0
     - The port buffers alone; no repair was needed
