Spare ECO on the global route
=============================

This run shows the metal-only spare ECO (``flow/eco_spare.tcl``, commit
5f3bf18, from d32c533 of the main line) working on one change before any
routed database of the current netlist exists. The main line's global route
stage (``flow/grt.tcl``) was run on a copy of its clock tree database at 4
threads, and the ECO was applied to its result with detailed routing
switched off:

.. code-block:: text

    make eco-spare ECO_SPARE_START=build/tre_engine/6a_grt.odb ECO_SPARE_DETAILED=0 \
      ECO_SPARE_OUT=build/eco_spare_grt

The global route took 1 min 23 s of routing, with no overflow on any layer,
1,246,379 um of wire, and after its repair a WNS of -224.9 ps, a TNS of
-47.6 ns and +15.0 ps of hold on its own estimate.

The change, ``rel_valid_test_hold``, makes the release register load 0
while ``test_mode`` is 1. The register's ``D`` (net ``_029861_``) is its true
next state, since its ``QN`` is inverted again ahead of the port buffer, so
the patch inverts ``D`` and clears it with the test enable net closest to the
register (``net42748``, whose nearest pin is 34.5 um away) in a ``NOR2``. The
mapper placed both gates in group ``spare_11_05`` beside the register::

    next_inverse  INV   spare_11_05_inv_l_4   INVx2_ASAP7_75t_L   225.828  88.965  1.856   1.856
    test_hold     NOR2  spare_11_05_nor2_r_9  NOR2x1_ASAP7_75t_R  227.394  88.965  36.873  34.965
    eco_spare: 2 spares used, 1 pins moved, 5 nets touched, 0 wires removed
    eco_spare: every touched net has a global route
    eco_spare: all 167056 cells in their start places with their start masters

No wires were removed because the start has only guides. The written netlist
has the inverter on ``_029861_``, the ``NOR2`` on the inverter and
``net42748``, and the register's ``D`` on the ``NOR2``.

.. list-table::
   :header-rows: 1

   * - Figure (placement estimate)
     - Before
     - After
   * - ``merge.rel_valid`` ``D`` setup slack
     - 518.5 ps
     - 475.1 ps
   * - ``merge.rel_valid`` ``D`` hold slack
     - 116.7 ps
     - 80.3 ps, now on the path from ``test_mode``
   * - Design setup WNS, TNS
     - -183.9 ps, -16.2 ns
     - -183.9 ps, -16.2 ns
   * - Design hold WNS
     - +13.8 ps
     - +13.8 ps

The same change as an RTL patch (``eco/rel_valid_test_hold.rtl.patch``) was
applied to a copy and synthesized by ``make eco-spare-rtl``: 149,258 cells
and 20,420.7 um2, no SLVT, against 150,170 cells for the unchanged RTL. ABC maps the whole netlist again, which accounts for the
difference, so the ECO's layout is compared with this netlist and not with
the released one. ``signoff run signoff/tre_engine_eco_spare.toml --only
lock,design,bench`` passes on the patched RTL (ack and release rates
805.67 M/s, latency 16 cycles). With this run's start and result,
``--only frozen`` passes 13 of 13 items, with the three excepted names each
matching a change, and ``--only equiv`` proves the ECO's netlist equal to
the patched RTL's synthesis in 70 s::

    registers: 17639 of 17639 registers' next states proved equal to the synthesised netlist
    macros: 1460 of 1460 macro inputs proved equal to the synthesised netlist
    note: compared only with scan_en = 0

The first run printed the slack at the moved pin 10^12 times too large (the
property is already in ps) and estimated the clock wires at the platform's default, so
its hold WNS read -14.8 ps. Both were fixed before the figures above.
``make test-eco-spare`` refuses a patch with a missing net and one whose gate
joins nets 225 um apart, each with its own message.

Not run: detailed routing of the touched nets, extraction, the timing ECO on
the result, and the ECO's sign-off beyond the checks named above (gatesim,
rtl, timing, routing, drc and lvs among them). The patch's
net names come from this database and must be checked against the final one.

On the release database
-----------------------

The patch's net names came from R13's global route, and R17's synthesis
names its nets differently. ``eco/rel_valid_test_hold.eco`` now names the
nets of R18's final database (the release build at fe93a65): the register's
``D`` is ``_025636_``, and the test enable branch closest to it is
``net24506``, whose nearest pin is 22.4 um away. It was run on that database
with detailed routing switched off, in a scratch folder:

.. code-block:: text

    make eco-spare ECO_SPARE_DETAILED=0 ECO_SPARE_OUT=build/eco_spare_r18_grt

    eco_spare: next_inverse  INV   spare_11_04_inv_l_4   INVx2_ASAP7_75t_L   226.530  73.305  8.696   8.696
    eco_spare: test_hold     NOR2  spare_11_04_nor2_r_9  NOR2x1_ASAP7_75t_R  228.096  73.305  28.305  19.197
    eco_spare: 2 spares used, 1 pins moved, 5 nets touched, 3 wires removed
    eco_spare: every touched net has a global route
    eco_spare: all 440961 cells in their start places with their start masters

Both gates went to group ``spare_11_04`` beside the register, and the three
touched nets that had detailed wires lost them for the router. On the
script's placement estimate (``estimate_parasitics -placement``, not the
extraction), the register's ``D`` went from 213.6 to 154.0 ps of setup slack
and from 111.3 to 108.0 ps of hold slack, and the design's WNS stayed at
+52.0 ps of setup and +13.4 ps of hold. The run took about four minutes.

Not run: the detailed route of the five touched nets on this database, and
everything after it. The router's incremental run on this design holds about
46 GB for about half an hour (the ECO stage's reroute of 79 nets in R18 ran
its pin access for 7 minutes and two passes over the whole die of 15 and 14
minutes, at up to 46.6 GB), so it can only run with nothing else on the
machine.

A detailed route was started after the release run, with ``make eco-spare
ECO_SPARE_OUT=build/eco_spare_r18`` on the same database at the script's
four threads. It mapped the same two spares, finished the router's pin
access in 13 min 49 s at 5.6 GB, and was stopped at the start of the
router's first pass, before any net was routed, because the session had no
time left for the passes over the whole die. It gives no result. At four
threads the passes can be expected to take about twice the ECO stage's 15
and 14 minutes at eight.

``make test-eco-spare`` on R18's placement still refuses both of its bad
patches, with the far-nets case now naming the release register's ``D`` of
this netlist (``_025636_``): its nearest free ``NAND2`` has a net 126.0 um
away.
