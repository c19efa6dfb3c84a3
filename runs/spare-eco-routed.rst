Spare ECO to a routed database
==============================

This run takes the metal-only spare ECO ``rel_valid_test_hold`` to a routed,
extracted and streamed database, on R18's final database (the release build
at fe93a65), in the scratch folder ``build/eco_spare``. The script is that of
commit bc31981 with the picture script of 1f8b072; main's design is
unchanged. The machine had 15 cores and 47 GB, and every OpenROAD session ran
at four threads:

.. code-block:: text

    make eco-spare        # ECO_SPARE_START=build/tre_engine/final.odb, ECO_SPARE_OUT=build/eco_spare
    make eco-spare-rtl    # the same change in a copy of the RTL, synthesized
    signoff run signoff/tre_engine_eco_spare.toml --only frozen,equiv -j 8 --out build/signoff/eco_frozen

Why the detailed route changed
------------------------------

The script's earlier detailed route ran ``detailed_route`` on the whole final
database. Given five touched nets, the router passed over the whole die
again. Started alone on the machine, it held 21.6 GB at a tenth of its first
pass and 40.1 GB at a fifth (4 min 55 s in), and the kernel then stopped it
(exit 137). R18's ECO stage, which reroutes 79 nets the same way at eight
threads, peaked at 46.6 GB.

The touched nets are now routed alone, in a scratch session read from the
patched DEF, where every other signal net is held as fixed special wiring;
their wiring is then spliced back into the patched DEF (integration notes,
Metal-only ECO on the spare cells). The first run of this kind left one
short on M2 between the new ``NOR2`` output net and ``_049993_``, whose held
M2 wire covered the spare's output pin, in every pass to the 64th. Nets with
a segment on M1 or M2, or a via from either, within 0.1 um of a used spare
are therefore routed again with the touched nets; in this run there were
seven. A DEF read on the kit's LEFs alone also extracted other resistances
than the database, whose technology carries the flow's layer resistances:
R18's ``final.def`` so read gave +21.91 ps of setup WNS at SS and +10.48 ps
of hold, against +13.16 and +10.15 from ``final.odb`` in the same script.
The result is therefore read into the start database's technology.

The run
-------

``make eco-spare`` ran from 15:41 to 15:58, 17 minutes in all. It mapped the
same two spares as the global-route trial on this database:

.. code-block:: text

    next_inverse  INV   spare_11_04_inv_l_4   INVx2_ASAP7_75t_L   226.530  73.305  8.696   8.696
    test_hold     NOR2  spare_11_04_nor2_r_9  NOR2x1_ASAP7_75t_R  228.096  73.305  28.305  19.197
    eco_spare: 2 spares used, 1 pins moved, 5 nets touched, 3 wires removed
    eco_spare: every touched net has a global route
    eco_spare: 7 neighbour nets over the used spares routed again: _016783_, _049993_, _050197_,
      _050260_, _157312_, _157326_, _157344_
    eco_spare: all 440961 cells in their start places with their start masters
    eco_spare_splice: 292911 patches of 172507 untouched nets
    eco_spare_route: 172507 nets held as special wiring, 1514890 segments, 1901380 vias, 292911 patches
    eco_spare_route: 12 touched nets routed
    eco_spare_splice: 12 touched nets spliced, 0 via definitions added
    eco_spare: all 440961 cells in their start places with their start masters
    eco_spare: every net routed

The scratch session took 5 min 13 s. Its router took 2 min 58 s, at a peak
of 7.8 GB; its pin access took 1 min 9 s. The violations went from 35 after
the first pass to 5, 1 and 0, and the 12 nets hold 319 um of wire and 414
vias. ``eco_spare_drc.rpt`` is empty. The GDS stream reported no orphan cell,
and the register files stay empty abstracts, as in the main flow.

.. list-table::
   :header-rows: 1

   * - Figure (extracted, SS setup, FF hold)
     - Start (R18 final)
     - After the ECO
   * - Design setup WNS, TNS
     - +13.2 ps, 0.0 ns
     - +13.2 ps, 0.0 ns
   * - Design hold WNS
     - +10.2 ps
     - +10.2 ps
   * - ``merge.rel_valid`` ``D``, setup slack
     - 192.4 ps
     - 134.5 ps
   * - ``merge.rel_valid`` ``D``, hold slack
     - 117.7 ps
     - 130.1 ps

These figures come from the flow's own extraction (``extract_parasitics``
with the platform's rules) in ``flow/eco_spare_finish.tcl``, not from the
sign-off's timing check, and rest on the register files' typical-only view,
so they are estimates. On the placement estimate the same run printed 213.6
and 154.0 ps of setup and 111.3 and 108.0 ps of hold at the register's ``D``,
as the global-route trial did.

.. figure:: img/eco-spare-r18.png
   :width: 100%

   The 12 rerouted nets over the cell outlines, in a 28 x 19 um window centred
   on the two spares (``flow/eco_spare_image.py`` on ``eco_spare.def``). The
   long vertical runs are the test enable branch ``net24506`` and the
   neighbour nets.

Sign-off
--------

``make eco-spare-rtl`` applied ``eco/rel_valid_test_hold.rtl.patch`` to a copy
of the RTL and synthesized it (no SLVT). ``signoff run
signoff/tre_engine_eco_spare.toml --only frozen,equiv -j 8`` then gave:

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 118 s
            note: compared only with scan_en = 0
    PASS  frozen       13 of 13 items passed, 224 s
            note: netlist: frozen.except allows 3 changes
    SIGNOFF PARTIAL tre_engine-eco_spare (not signed off): 2 passed

Every frozen item reported 0 changes: ports, netlist (beyond the three
excepted names), clock tree, placement, base layers, pins, pin order,
outline, and layers V7, M8, V8 and M9. All three excepted names matched a
change. Its figures: 0 cells added, removed, resized or moved, and 11 nets
rerouted. equiv proved the ECO's netlist equal to the patched RTL's
synthesis. The run peaked at 8.9 GB of the machine's memory.

A whole sign-off run of the ECO's configuration (``signoff run
signoff/tre_engine_eco_spare.toml -j 8 --out build/signoff/eco_spare``) was
started first. It passed lock, size, placement, structure, grid, bench,
design, equiv, coverage, crossings and macros, and was then stopped by the
kernel for lack of memory (exit 137, 6 min 34 s in). The process that the
kernel stopped was the sign-off's own, holding about 17 GB; which checks ran
beside it then is not recorded. Two picture runs of about 1 GB each ran
beside it in its first minutes. It gives no verdict.

Not run
-------

- A whole sign-off run of the ECO's configuration to a verdict.
- Any other sign-off check on the ECO's database beyond those named above.
  The router's report and the flow's extraction are the only evidence of
  its routing and timing here.
- The timing ECO stage on the result; the figures above leave it nothing to
  repair.
