Integration notes
=================

``tre_engine`` is placed four times on the appliance chip, once per 400 Gb/s
of test ports, and each copy is a flat hard block. These notes are for the
chip team that instantiates it. The ports, registers and their behaviour are
in the tre_engine interface, and the plan with its floorplan in the tre_engine
specification.

Hand-off views
--------------

The hand-off is the GDS, the final netlist, extracted parasitics, a timing
model at each corner, the abstract LEF and the Vt report. They are built by
``make`` from the committed scripts. At the time of writing the flow ends at
placement, so only the synthesized netlist and the placed database exist, and
none of the views below is released yet.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Content
   * - GDS
     - Streamed with the platform's layer map, standard cells as instances, the macros as the kit's abstracts
   * - Netlist
     - Flat Verilog after the last ECO, with scan inserted
   * - Parasitics
     - SPEF from the final routed database
   * - Timing model
     - Liberty at SS, TT and FF, each written in a session with that corner alone
   * - LEF
     - Abstract with pins on M4 and M5 at the edges below, supply pins on M9, obstructions on M1 to M7
   * - Vt report
     - Instances by threshold flavour in the final netlist; it fails on any SLVT instance

Outline and pins
----------------

The outline is 1.5 wide to 1 high and is fixed by the frozen RTL (commit
23f24e0). Its synthesized netlist (145,176 cells, 19,957.7 um2 with the
macros, run R07) gives at 54% utilization a core of 235.818 x 157.410 um and a
die of 240.138 x 161.730 um, with 2.16 um between core and die edge.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Ports
   * - West
     - ``ack0_*`` in the south half, ``ack1_*`` in the north half
   * - East
     - ``rel_valid``, ``rel_data``, ``timebase``
   * - North
     - ``cmd_*``, ``ring_in_*``, ``ring_out_*``, ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - South
     - none

Signals use M1 to M7 only. The chip may route over the block on M8 and M9
only where it leaves the block's own M8 and M9 supply mesh intact.

Clocks, resets and budgets
--------------------------

The block takes ``clk`` at 805.66 MHz and ``ring_clk`` at 100 MHz, which are
unrelated. Every port is registered inside the block, and the budgets of the
specification apply at the block pins against the mean clock arrival at the
port registers. The chip must therefore deliver ``clk`` with its own insertion
delay balanced to the block's, which the timing model states.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``ack*_valid``, ``ack*_data``, ``ack*_ready``
     - ``clk``
     - 0.807 ns
     - 0.807 ns
   * - ``rel_*``
     - ``clk``
     -
     - 0.560 ns
   * - ``timebase``
     - ``clk``
     - 0.500 ns
     -
   * - ``cmd_*``, scan ports in functional mode
     - ``clk``
     - 0.500 ns
     - 0.500 ns
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4.0 ns
     - 4.0 ns

Hold inside the block is repaired to 15 ps at every corner, so that at
least 5 ps remain after extraction. Chip-level flat timing reads hold inside
a block 4 to 6 ps worse than the block alone, and the 5 ps cover that. In
R08, repaired to 10 ps, the signed-off block kept only 2.7 ps at the fast
corner; the 15 ps repair has not yet been through extraction.

Both resets are asynchronous inputs. Each must stay low for at least six
``ring_clk`` cycles with both clocks running. Either may be applied alone.
``ack*_ready`` and ``cmd_ready`` fall as soon as ``rst_n`` falls, so a
transfer is never accepted by logic in reset.

Test
----

In scan shift both clocks run at 10 ns with ``scan_en`` and ``test_mode``
high. Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``, and no chain
mixes ``clk`` and ``ring_clk`` flip-flops. The chains are stitched after
placement, so their order is only known from the final netlist.

Power
-----

The block has one supply, VDD and VSS, with pins on M9. The IR-drop limit of
3% per rail is shared between the block and the chip, and the block's own
figure is computed with the ten register files at 3 mW each.

The block's grid is built for the chip's bump array, and the chip must give
every copy exactly this array over it. Each rail's bumps lie on a 50 um square
grid, each bump a 16 um pad, and the VSS bumps sit 25 um east and 25 um north
of the VDD bumps. The array is centred on the block, so the block's centre
(120.069, 80.865 um from its origin) lies midway between a VDD bump and the
VSS bump north-east of it. The VDD bumps nearest the origin are then at
(7.569, 18.365) um and the VSS bumps at (32.569, 43.365) um, and each rail has
15 bumps over the block in five columns of three. The block's M9 straps of
each rail run under every pad of that rail, and the pad must connect to all of
them. Copies must therefore all keep the same orientation and stand whole
multiples of 50 um apart in x and y. A copy placed otherwise needs its own
grid and drop analysis.

ECOs
----

Once the block is released, a change is made as an ECO on the routed
database. The frozen RTL and the stage scripts stay as they are, so that
``make`` still rebuilds the released database, and each ECO writes its result
beside it. There are two kinds: the timing ECO, which is a stage of the flow,
and the metal-only ECO on the spare cells, which is run on request.

Timing ECO
~~~~~~~~~~

``make eco`` runs ``flow/eco.tcl`` on the detailed-routed database
``build/tre_engine/6b_route.odb`` and writes ``6c_eco.odb``, which the fill
stage (``make final``) takes. It extracts the routed design in a session of
its own, because extraction drops the router's patches from the database in
the session that runs it, reads the SPEF at the slow and the fast corner and
reports setup, hold and the electrical misses. The repairs are sizing and
buffering only:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Repair
     - Rule
   * - Slew and capacitance
     - ``repair_design`` with 10% margin below the Liberty limits
   * - Setup
     - Up to 3 passes of ``repair_timing -setup``, only when at most 200 endpoints miss, without gate cloning, pin swaps or buffer removal
   * - Hold
     - ``repair_timing -hold`` to 15 ps
   * - Hold left over
     - Up to 200 endpoints that hold repair leaves (RSZ-0064) each get an ``HB1xp67_ASAP7_75t_R`` in front of the pin, where at least 40 ps of setup slack remain

Only new and resized cells are legalized. Every other cell is locked while
``detailed_placement`` runs. The nets of changed cells lose their wires, and
so do the nets of their neighbours (within about 2 um, in the same and the
adjacent rows), because the router otherwise stopped on those pins with
DRT-1231. The ECO then reroutes incrementally, writes ``6c_eco.odb``, extracts
it again and reports the same figures after. A time limit of 3 hours stops a
setup repair that makes no progress.

``make eco-dry-run`` reads the global-routed ``6a_grt.odb`` and stops after
the analysis, judged on the placement estimate because that database has no
detailed routing. On the global route of the current netlist (``flow/grt.tcl``
on the clock tree database at 4 threads, run record Spare ECO on the global
route) it reads:

.. code-block:: text

    eco before: setup WNS -184.3 ps, TNS -18.0 ns, 648 endpoints; hold WNS -14.8 ps, 18 endpoints;
      0 slew, 0 capacitance, 0 fanout misses

With 648 endpoints missing setup, above the limit of 200, the ECO would
repair hold only. Note that the dry run sets no clock wire layer, unlike the
global route stage (``set_wire_rc -clock -layer M5``). The same estimate with
that setting reads +13.8 ps of hold, so the dry run's hold figure does not
compare with the global route stage's. The timing ECO has not yet run on a detailed-routed database.

Metal-only ECO on the spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A small logic change after release is mapped onto the spare cells
(see Spare cells in the tre_engine specification), so that only the metal and
via layers change. ``flow/eco_spare.tcl`` reads a patch from ``eco/``, maps
each new gate onto the nearest free spare of its function, reconnects the
nets and reroutes what changed. Every cell keeps its place and master, fill
included.

A patch is a text file with one statement a line, and ``#`` starts a
comment. Names are the database's flat names as the netlist writes them,
without the Verilog escape (``merge.rel_valid$_SDFF_PN0_``), so a patch is
written against the database that it is applied to.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Statement
     - Meaning
   * - ``net NAME``
     - A new net, which must not exist yet
   * - ``gate LABEL FUNCTION PIN=NET ...``
     - A new gate on a spare. Every pin of the function is named, and the output ``Y`` drives a new net
   * - ``connect INSTANCE/PIN NET``
     - Moves a signal input of a logic cell onto a net

The functions are ``INV``, ``NAND2``, ``NOR2`` and ``AO22``, as the groups
hold them, and a suffix ``_L`` or ``_R`` asks for one threshold flavour
(``NAND2_L``). The spare scan flip-flops are not mapped, since a flop would
join a clock tree and a scan chain. An AND2 of nets ``a`` and ``b`` that takes
over the loads of ``a`` is two gates and a ``connect`` for each load:

.. code-block:: text

    net eco_and_n
    net eco_and
    gate and_low NAND2 Y=eco_and_n A=a B=b
    gate and_out INV Y=eco_and A=eco_and_n
    connect u_load/D eco_and

A spare is free while all its inputs are on its group's tie net and its
output is open. For each gate we take the free spare with the least sum, over
the gate's nets, of the distance to that net's nearest pin, and every net
must have a pin within 40 um of it (``spare_reach``). Groups stand 19.7 um
apart across and 15.7 um upward, so about ten groups lie within reach of a
point away from the macros. Gates are mapped in the order of the patch, and a
gate whose nets join only gates not yet mapped waits for them. The choices go
to ``eco_spare_map.txt`` in the output folder.

The script checks the whole patch before it changes anything, and stops with
a non-zero exit on an unknown statement, a net that does not exist or exists
already, a pin missing or given twice, a gate that drives an existing net, a
new net without exactly one driver and one load or more, a moved pin that is
not a signal input or belongs to a spare, and a gate with no free spare of
its function within reach. ``make test-eco-spare`` shows two of these on the
placed database:

.. code-block:: text

    PASS eco_spare_missing_net: refused, [ERROR TRE-0001] tests/cases/eco_spare_missing_net.eco:4:
      net merge.rel_valid_next does not exist
    PASS eco_spare_far_nets: refused, [ERROR TRE-0001] tests/cases/eco_spare_far_nets.eco:3: no free
      NAND2 spare within 40 um of every net of far_valid (the nearest free one has a net 118.496 um away)

After the checks the script starts an incremental global route, moves the
spares' inputs from their tie nets to the patch's nets and moves the named
pins. The spares and their tie nets are dont_touch, which odb enforces on
every connection (ODB-0370), so each is released for its own edit and marked
again after it. Every touched net (the patch's nets, the old nets of moved
pins and the tie nets) loses its wires, the global route ends incrementally
and ``detailed_route`` lays the new wires at 4 threads. The script then fails
if any cell was added, removed, moved or resized, or if a net is left
unrouted. It writes ``eco_spare.odb``, ``eco_spare.def`` and ``eco_spare.v``
into its output folder, which must not be the folder of the start database,
and ``make`` streams ``eco_spare.gds`` from the DEF:

.. code-block:: text

    make eco-spare ECO_SPARE_PATCH=eco/rel_valid_test_hold.eco \
      ECO_SPARE_START=build/tre_engine/final.odb ECO_SPARE_OUT=build/eco_spare

``ECO_SPARE_DETAILED=0`` stops after the incremental global route, for a start
database that has no detailed routing.

Sign-off of a spare ECO
~~~~~~~~~~~~~~~~~~~~~~~

``signoff/tre_engine_eco_spare.toml`` signs off the ECO's result with the
block's limits and settings (both configurations include
``signoff/tre_engine.common.toml``), against a ``[frozen]`` table that holds it
to a metal-only change of the final database:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Kept
     - Why
   * - ``netlist``
     - Every cell and connection, except the two spares used and the release register whose ``D`` moves
   * - ``placement``, ``base_layers``
     - No cell moves, is removed or changes master, fill included, so the masks below M1 stay as they are
   * - ``clock_tree``
     - The change touches no clock net
   * - ``ports``, ``pins``, ``pin_order``, ``outline``
     - The abstract and the chip's view of the block stay valid
   * - layers V7, M8, V8 and M9
     - Signals route on M2 to M7 only, so the supply mesh above them does not change

Its own targets are no cell added, removed, resized or moved. The except list
names the spares of one patch, so it is written again from
``eco_spare_map.txt`` for each ECO. The ECO's sign-off runs as

.. code-block:: text

    signoff run signoff/tre_engine_eco_spare.toml --out build/signoff/eco_spare

Every spare ECO carries the same change in the RTL as a patch for
``patch -p1`` (``eco/rel_valid_test_hold.rtl.patch``), because ``rtl/`` stays
frozen. ``make eco-spare-rtl`` applies it to a copy in ``build/eco_spare/rtl``,
writes a design file for the copy and synthesizes it into
``build/eco_spare/synth.v``. The ECO's configuration takes both, so the bench
and gate-level simulation run on the changed design, and equiv compares the
ECO's layout with the changed netlist.

The change ``rel_valid_test_hold`` (``eco/rel_valid_test_hold.eco``) makes
the release register load 0 while ``test_mode`` is 1. It inverts the
register's next state and clears it with ``test_mode`` in a ``NOR2``, two
gates in all. No routed database of the current netlist exists yet, so it
was run on the global route of the current netlist with
``ECO_SPARE_DETAILED=0``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - Spares used
     -
     - ``spare_11_05_inv_l_4`` (1.9 um from its net), ``spare_11_05_nor2_r_9`` (35.0 um from the nearest ``test_mode`` pin)
   * - Nets touched, global routes
     -
     - 5, each with a global route
   * - Cells in their start places
     - 167,056
     - 167,056
   * - ``merge.rel_valid`` ``D``, setup / hold slack
     - 518.5 / 116.7 ps
     - 475.1 / 80.3 ps
   * - Design setup WNS, TNS / hold WNS
     - -183.9 ps, -16.2 ns / +13.8 ps
     - -183.9 ps, -16.2 ns / +13.8 ps

The timing figures rest on the placement estimate at the slow and fast
corners and on the register files' typical-only view, so they are estimates.
``signoff run signoff/tre_engine_eco_spare.toml --only frozen`` with the
global route as start passed all 13 items, with the three excepted names each
matching a change. The RTL patch synthesized to 149,258 cells, and lock,
design and bench pass on it. ``--only equiv`` proved the ECO's netlist equal
to that synthesis (every output, all 17,639 registers' next states and 1,460
macro inputs, with ``scan_en`` at 0), so the two gates implement the RTL
patch. The ECO's DEF was streamed to GDS through ``flow/gds.sh``, without
signal wires. Detailed routing, extraction and the rest of the ECO's sign-off
have not run.
