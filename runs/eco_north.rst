Late change: channel-manager pins on the north edge
===================================================

The revision ``acq_engine_eco`` is made by ``eco/north_pins.tcl`` on the routed base database
(``make eco``). The figures below are those of release 1.3, on the base with spare and
decoupling cells, from the change script's log (``build/eco/logs/north_pins.log``) and the
sign-off run of the revision in ``make signoff``.

Base under the revision's constraints
-------------------------------------

The script first times the unchanged base with the revision's 4.5 ns port budgets and the
base's own extraction, and stops on any negative slack or broken limit. The base passed::

  base slow setup_wns 0.140 setup_tns 0.000 hold_wns 0.317 hold_tns 0.000
  base typ setup_wns 1.432 setup_tns 0.000 hold_wns 0.181 hold_tns 0.000
  base fast setup_wns 2.210 setup_tns 0.000 hold_wns 0.078 hold_tns 0.000

The worst path is ``cm_rsp_ready`` to the response registers' load enable, which has 1.2 ns less
outside the block in the revision. Until release 1.2 the check used the change's repair margin
of 0.1 ns. On the first base of this release, the one with the whole decoupling target, the
path had +0.093 ns and the check stopped there, although no check missed. It now holds the base
to what E2 of the design review asks for.

Change
------

The 132 ``cm_*`` pins were placed on Metal2 at the north edge in the written order, from
x = 2,626.08 um (``cm_rsp_data[0]``) to 2,945.28 um (``cm_cmd_data[63]``). Their port buffers
moved to the top row under them, after the 84 fill cells under them were removed. That row is
free of decoupling cells and spare clusters by the base's keep-out, so none of those was
removed. The 264 nets of the moved buffers were routed again with no violation.

The extracted layout then missed the change's 0.3 ns setup margin on the ``cm_rsp_ready``
paths (+0.078 ns at the slow corner). The repair took the plain fill out, left the decoupling
cells fixed, and resized four buffers of that fan-out, two of which the legalizer then moved
by a few sites. Hold is repaired only where a hold check misses, and none did. After the second
routing the base's fill went back wherever no changed cell stands, and new fill took the rest::

  eco round 1: timing and limit misses 1, antenna nets 0, route markers 0
  eco round 2: timing and limit misses 0, antenna nets 0, route markers 0
  base fill cells put back: 157308, left out under changed cells: 88
  eco instances: added 0, moved 134, resized 4, removed 0; added and moved 134 of 2000; fill cells removed 88, added 162; decoupling cells removed 0, added 0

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
     - 134
     - The 132 port buffers, and ``rebuffer20061`` and ``rebuffer20065``
   * - Resized, ``sg13g2_buf_1`` to ``sg13g2_buf_2``
     - 4
     - ``rebuffer4266``, ``rebuffer20061``, ``rebuffer20064``, ``rebuffer20065``
   * - Removed
     - 0
     -
   * - Added and moved, against the limit of 2,000
     - 134
     -
   * - Fill cells removed and added
     - 88 and 162
     - Counted apart from the change
   * - Decoupling cells and spare cells removed
     - 0
     -

The script writes the moved instances to ``signoff/acq_engine_eco.frozen.toml``, which ``make eco``
compares with the committed list. A decoupling cell that it removed would be listed there with its
reason. A first run on the first base of this release, with hold repaired in every round, padded 71
memory inputs far from the change with ``sg13g2_buf_1`` hold buffers although no hold check missed,
and added 71 instances for nothing; it led to the rule above.

Port paths and clock tree
-------------------------

The flow's timing of the final revision gives +0.378, +1.586 and +2.308 ns of setup and +0.317,
+0.181 and +0.078 ns of hold at the slow, typical and fast corners. ``make compare-clock-trees``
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
