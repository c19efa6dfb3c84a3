Spare ECO to a routed database
==============================

These runs take the metal-only spare ECO ``rel_valid_test_hold`` to a
routed, extracted and streamed database, on R18's final database (the
release build at fe93a65), in the scratch folder ``build/eco_spare``; main's
design is unchanged. The result of one round of routing (commit 7f12934)
passes 26 sign-off checks and fails the routing check on five corner spacing
violations; rounds that route the offending nets again (2a804ef) have not
removed them. The machine had 15 cores and 47 GB, and every OpenROAD session
ran at four threads:

.. code-block:: text

    make eco-spare        # ECO_SPARE_START=build/tre_engine/final.odb, ECO_SPARE_OUT=build/eco_spare
    make eco-spare-rtl    # the same change in a copy of the RTL, synthesized
    signoff run signoff/tre_engine_eco_spare.toml --only lock,design,bench,coverage,gatesim,size,equiv,\
      structure,crossings,frozen,placement,macros,grid,routing,power,ir,drc,lvs,corners,parasitics,\
      slack,clocks,electrical,sdc,constrained,exceptions,goals -j 8 --out build/signoff/eco_a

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
of hold, against +13.16 and +10.15 from ``final.odb`` in the same script,
with 1,143,594 RC segments against 1,686,829. The first result was therefore
read into the start database's own technology, with its block replaced. Its
frozen and equiv checks passed, and so did 13 of the layout checks, but the
sign-off's routing check stopped with a crash (SIGSEGV in
``dbMPin::getPinAccess``, reading the design for its DRC): the start's
masters keep the pin access of the block that was replaced. The result is
now read on the kit's LEFs, and the platform's layer resistances are set
again before it is written, as every stage of the flow does; R18's
``final.def`` so read extracts to the same 1,686,829 RC segments and the
same +13.16 and +10.15 ps as ``final.odb``.

One round
---------

The ``make eco-spare`` of 7f12934 ran from 17:30 to 17:45, 15 min 22 s in all. It
mapped the same two spares as the global-route trial on this database:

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

The scratch session took 4 min 41 s. Its router took 2 min 36 s, at a peak
of 7.8 GB; its pin access took 1 min 1 s. Its DEF is byte for byte that of
the run before the reading of the result was changed, whose router took
2 min 58 s. The violations went from 35 after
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
of the RTL and synthesized it (no SLVT).

On the first result (read into the start's technology), ``signoff run
signoff/tre_engine_eco_spare.toml --only frozen,equiv -j 8 --out
build/signoff/eco_frozen`` passed both, at a peak of 8.9 GB. A whole
sign-off run of the ECO's configuration at eight cores, started before it,
passed lock, size, placement, structure, grid, bench, design, equiv,
coverage, crossings and macros and was then stopped by the kernel for lack
of memory (exit 137, 6 min 34 s in; the process stopped was the sign-off's
own, holding about 17 GB). It gives no verdict. A run of the layout checks
on that result ended with the routing check's crash described above.

On the result of 17:45 (7f12934, one round of routing), every check but rtl
and mutants ran in one ``--only`` run at eight cores, in 34 minutes at a
peak of 31.1 GB (``--out build/signoff/eco_a``):

.. code-block:: text

    PASS  frozen       13 of 13 items passed, 400 s
            note: netlist: frozen.except allows 3 changes
    PASS  equiv        6 of 6 items passed, 220 s
    PASS  slack        48 of 48 items passed, 578 s
    PASS  lvs          7 of 7 items passed, 585 s
    PASS  drc          3 of 3 items passed, 1355 s
    FAIL  routing      6 of 8 items passed, 2043 s
            fail rules/Corner_Spacing/M2: 4 in .../routing/violations.txt: _050427_ and _157312_ at
              221.862 72.423 um, _050487_ and _157312_ at 221.784 72.495 um, _050697_ and _157326_ at
              233.376 67.401 um and 1 more
            fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: _050436_ and _157344_ at
              223.479 72.565 um
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF FAIL tre_engine-eco_spare (not signed off): 26 passed; failed: routing;
      not run: mutants, rtl, antenna, rebuilt, levels, faults, record

The other 20 checks passed as well: lock, size, placement, structure, grid,
bench, design, crossings, coverage, electrical, parasitics, macros, corners,
power, gatesim, exceptions, constrained, clocks, sdc and ir. Every frozen
item reported 0 changes: ports, netlist (beyond the three excepted names,
each of which matched a change), clock tree, placement, base layers, pins,
pin order, outline, and layers V7, M8, V8 and M9; its figures are 0 cells
added, removed, resized or moved and 11 nets rerouted. equiv proved the ECO's
netlist equal to the patched RTL's synthesis. The sign-off's figures equal
R18's: setup +13.2 ps and hold +8.2 ps, 118.5 mW, 1.036 m of wire.

The five routing violations are corner spacing between three of the seven
rerouted neighbours (``_157312_``, ``_157326_``, ``_157344_``) and nets that
were held (``_050427_``, ``_050487_``, ``_050697_``, ``_050874_``,
``_050436_``). The scratch router reported none of them: it sees the held
nets only as fixed special wiring. ``flow/eco_spare_drc.tcl`` now runs the
router's DRC check on the result with every net regular again, over the box
of the rerouted wiring. On this result it found exactly these five among the
violations that involve a rerouted net and failed (2 min 16 s, 36 GB); it
also listed 526 violations between other nets in the box. Run on R18's final
database over nearly the same box (from the start's wiring of the ten of
these nets that exist there), the check lists 526 as well, and none on those
nets.

Rounds of routing
-----------------

``make eco-spare`` at 2a804ef routes again, in a next round and from the
start database, the nets that the DRC check names, up to three rounds. It
ran from 18:33 to 19:19 and failed after the third round (``eco-spare:
violations on the rerouted nets after 3 rounds``), without streaming a GDS.
Round 1 gave the same result as the run of 7f12934:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed
     - Scratch router's violations at its end
     - Violations on rerouted nets in the DRC check
   * - 1
     - 12 (5 touched, 7 over the spares)
     - 0
     - 5 corner spacing, as the sign-off's routing check
   * - 2
     - 17 (and the 5 named in round 1)
     - 0
     - 4 corner spacing on M2 and M3: ``_050872_`` with ``_157344_``, and ``_050436_``, now rerouted, with ``net19986``, ``_050658_`` and ``_050271_``
   * - 3
     - 21 (and the 9 named in rounds 1 and 2)
     - 0
     - 3 corner spacing on M3: ``_157326_`` with ``net19266``, and ``_157312_`` with ``_050357_`` and ``_050475_``

Each round the router ends clean against the held wiring and the DRC check
finds new corner spacing against it beside the nets just rerouted, so the
rounds move the violations outward rather than remove them. The cause is
the held wiring itself: as fixed special wiring it does not take part in the
router's corner spacing check. The next step is to hold the wiring of the
nets near the change as regular, fixed wiring that the router checks, and to
keep only the far nets special.

Not run
-------

- A result of the spare ECO that is clean in the routing check; the
  sign-off's routing check has not run again after round 1.
- A whole sign-off run of the ECO's configuration to a verdict. rtl and
  mutants have not run on the ECO.
- The timing ECO stage on the result; the extracted figures above leave it
  nothing to repair.
