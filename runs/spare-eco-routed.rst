Spare ECO to a routed database
==============================

These runs take the metal-only spare ECO ``rel_valid_test_hold`` to a
routed, extracted and streamed database, on R18's final database (the
release build at fe93a65), in the scratch folder ``build/eco_spare``; main's
design is unchanged. The result of one round of routing (commit 7f12934)
passed 26 sign-off checks and failed the routing check on five corner
spacing violations; rounds that routed the offending nets again (2a804ef)
did not remove them. The router was found not to apply corner spacing
against the held nets' special wiring. The scratch session now holds the
nets near the change as regular, routed nets in a window (section A window
of regular nets), and its result has no violation on a rerouted net in the
router's own check. The machine had 15 cores and 47 GB, and every OpenROAD
session ran at four threads:

.. code-block:: text

    make eco-spare        # ECO_SPARE_START=build/tre_engine/final.odb, ECO_SPARE_OUT=build/eco_spare
    make eco-spare-rtl    # the same change in a copy of the RTL, synthesized
    signoff run signoff/tre_engine_eco_spare.toml --only lock,design,bench,coverage,gatesim,size,equiv,\
      structure,crossings,frozen,placement,macros,grid,routing,power,ir,drc,lvs,corners,parasitics,\
      slack,clocks,electrical,sdc,constrained,exceptions,goals -j 8 --out build/signoff/eco_c

Why the detailed route changed
------------------------------

The script's earlier detailed route ran ``detailed_route`` on the whole final
database. Given five touched nets, the router passed over the whole die
again. Started alone on the machine, it held 21.6 GB at a tenth of its first
pass and 40.1 GB at a fifth (4 min 55 s in), and the kernel then stopped it
(exit 137). R18's ECO stage, which reroutes 79 nets the same way at eight
threads, peaked at 46.6 GB.

The touched nets were then routed alone, in a scratch session read from the
patched DEF, where every other signal net was held as fixed special wiring
(since a18da8a, the nets near them are held as regular, routed nets instead;
section A window of regular nets); their wiring is spliced back into the
patched DEF (integration notes, Metal-only ECO on the spare cells). The first run of this kind left one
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

Each round the router ended clean against the held wiring and the DRC check
found new corner spacing against it beside the nets just rerouted, so the
rounds moved the violations outward rather than removed them.

Why the router missed them
--------------------------

Every violation of the rounds has the same form: a convex corner of a
rerouted net, often a 5 nm patch that the router added at a via, lies
diagonally 18 to 19 nm from a corner of a held net's via enclosure, where
the corner spacing rule asks for 20 nm on M3 (M2 has a rule of its own for
corners). Three ``drt::check_drc`` runs on results of the rounds, each on a
DEF read on the kit's LEFs with every net but the rerouted ones in the form
given:

.. list-table::
   :header-rows: 1

   * - Result and box
     - Held nets in the check
     - Corner spacing violations found
   * - Round 3, 218 to 229 um by 70 to 76 um
     - Regular, as in the result (20.8 s, 2.7 GB)
     - 3, those of round 3 in the table above
   * - Round 3, the same box
     - Special, each wire, via and patch a fixed special box, as in the scratch session
     - 0
   * - Round 1, 218 to 236 um by 66 to 76 um
     - Special, with each via given as plain rectangles on its layers
     - none of round 1's five, which all lie in the box, and 4 others

The router's checker therefore does not apply the corner spacing rule
between a routed net and special wiring, whatever form the wiring takes.

Two ways round it that did not work:

- Router blockages. After round 1, a blockage over each of the five
  violations, widened by 20 nm, was given to the scratch router for a second
  round (a trial of ``make eco-spare`` from 20:48 to 21:27, not committed).
  The router ended with two
  violations that it could not remove in 64 passes: metal spacing between
  ``_157344_`` and the held ``_050435_`` on M2, and the end-of-line keep-out
  of ``_157312_`` against a blockage. A blockage that covers the gap also
  takes the neighbouring track, which the rerouted net needs there.
- Regular neighbours beside special wiring. Held as regular nets within
  1.2 um of the guides (5,944 nets) while every other net stayed special,
  the neighbours met the special wiring in thousands of false markers: the
  router's first pass ended with 2,870 violations at 28.5 GB and 11 min,
  and the run was stopped. With only the five nets that round 1 named held
  regular, the router changed one of them (``_050436_``) and left a short
  between it and a special net that it could not remove. Marking them
  dont_touch changed nothing.

A window of regular nets
------------------------

``flow/eco_spare_route.tcl`` now cuts the scratch session down to a window:
the gcells of the touched nets' guides, widened by 1 um. The nets with a
wire shape in the window stay regular nets with their wiring and no guide;
the router keeps such wiring as it is (the five held nets above were the
same, byte for byte, after two passes) and checks every new wire against it,
corner spacing included. Every other signal net loses its wiring in this
session only and becomes special without any shape, so that no special
wiring meets a regular net. ``flow/eco_spare_splice.py`` takes the wiring of
any held net that the router changed, and ``flow/eco_spare_drc.tcl`` judges
the touched nets and those changed nets on the whole result.

The ``make eco-spare`` of this change ran from 22:30 to 23:09, 38 min 52 s
in all, at a peak of 35.9 GB in the DRC check. The mapping, the global route
and the 7 neighbours over the spares are those of the runs before:

.. code-block:: text

    eco_spare: 2 spares used, 1 pins moved, 5 nets touched, 3 wires removed
    eco_spare: 7 neighbour nets routed again: _016783_, _049993_, _050197_, _050260_, _157312_,
      _157326_, _157344_
    eco_spare_route: 4825 nets with wiring in the window held as routed, 167682 other nets left out
    eco_spare_route: 12 touched nets routed
    eco_spare_splice: 12 touched nets spliced, 0 held nets changed by the router spliced, 0 via
      definitions added
    eco_spare: all 440961 cells in their start places with their start masters
    eco_spare: every net routed
    eco_spare routed, extracted: setup WNS 13.2 ps, TNS 0.0 ns; hold WNS 10.2 ps
    eco_spare routed, extracted: merge.rel_valid$_SDFF_PN0_/D setup slack 135.0 ps, hold slack 123.9 ps
    eco_spare_drc: 0 violations on rerouted nets and 526 between other nets, in the box 155.621
      61.823 237.103 147.049 um

Pin access took 10 min 26 s, against 1 min 1 s with the held nets special:
the regular wiring round the pins is now in its search. The router's passes
went from 67 violations after the first to 2, 1 and 0, in 15 min 37 s at a
peak of 21.4 GB; the first two passes took 7 min 36 s and 7 min 43 s at
about 20 GB. Its report is empty, and it changed none of the 4,825 held
nets. The 12 nets hold 314 um of wire and 382 vias, summed from their paths
in the DEF. The register's ``D`` now has 135.0 ps of setup slack and 123.9
ps of hold (extracted, an estimate on the register files' typical-only view),
against 192.4 and 117.7 ps on the start. The GDS stream reported no orphan
cell.

.. figure:: img/eco-spare-r18.png
   :width: 100%

   The 12 rerouted nets of the run of 22:30 over the cell outlines, in a
   28 x 19 um window centred on the two spares (``flow/eco_spare_image.py``
   on ``eco_spare.def``). The long vertical runs are the test enable branch
   ``net24506`` and the neighbour nets.

Sign-off of the window's result
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every check but rtl, mutants, antenna, rebuilt, levels, faults and record
ran in one ``--only`` run at eight cores, from 23:15 to 23:40 (24 min 58 s;
the largest process held 16.5 GB; ``--out build/signoff/eco_c``). All 27
passed:

.. code-block:: text

    PASS  frozen       13 of 13 items passed, 333 s
            note: netlist: frozen.except allows 3 changes
    PASS  equiv        6 of 6 items passed, 182 s
    PASS  lvs          7 of 7 items passed, 498 s
    PASS  slack        48 of 48 items passed, 533 s
    PASS  drc          3 of 3 items passed, 1348 s
    PASS  routing      7 of 7 items passed, 1416 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PARTIAL tre_engine-eco_spare (not signed off): 27 passed; not run: mutants, rtl,
      antenna, rebuilt, levels, faults, record

The routing check reports 0 rule violations, 0 shorts and 0 of 172,519
signal nets open, with 1,035,963 um of wire and 1,901,762 vias. frozen finds
0 changes in every kept item and 0 cells added, removed, resized or moved,
with 12 nets rerouted. The other 20 checks that passed are lock, size,
placement, structure, grid, bench, crossings, design, coverage, macros,
electrical, parasitics, corners, constrained, exceptions, clocks, sdc,
gatesim, power and ir. The figures equal R18's: setup +13.2 ps, hold +8.2
ps, 118.5 mW.

The other checks ran in a second ``--only`` run at eight cores, from 23:42
to 00:13 (31 min 17 s; the largest process, the sign-off's own, held
22.8 GB; ``--out build/signoff/eco_d``):

.. code-block:: text

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  mutants      2 of 2 items passed, 782 s
    PASS  rtl          7 of 7 items passed, 1815 s
            note: not a full proof: 154 of 59811 compare points rest on 20000 random cycles
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
            error run: the checks that ran gave no figure

mutants left survivors 3, 12, 21 and 109, as in R18's sign-off run (run
record Mutant survivors). record judges the figures of the checks in its own
run, so in this split it had none to judge; in a third
``--only`` run with the checks of the first and record, from 00:19 to
00:47 (28 min 6 s; ``--out build/signoff/eco_e``), the 27 passed again with
the same figures and record failed:

.. code-block:: text

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tre_engine-eco_spare: run once with
              --record, and commit it

The row that record compares with is written by a whole run with
``--record``, which has not run for the ECO's configuration. Every other
check of that configuration has passed or had nothing to judge on this
result.

Not run
-------

- A whole sign-off run of the ECO's configuration, to one verdict. At eight
  cores one ran out of memory (section Sign-off); the split ``--only`` runs
  above are no sign-off.
- The timing ECO stage on the result; the extracted figures leave it
  nothing to repair.
- Hand-off views of the ECO's result; the ECO is a demonstration in a
  scratch folder, and main's design and views are unchanged.
