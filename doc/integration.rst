Integration notes
=================

``tre_engine`` is placed four times on the appliance chip, once per 400 Gb/s
of test ports, and each copy is a flat hard block. These notes are for the
chip team that instantiates it. The ports, registers and their behaviour are
in the tre_engine interface, and the plan with its floorplan in the tre_engine
specification.

Hand-off views
--------------

The hand-off views are built by ``make views`` from the final routed
database that ``make gds`` leaves in ``build/tre_engine`` (``final.odb``,
``final.def`` and ``final.gds``), and are written to
``build/tre_engine/views``. ``make check-views`` then reads them back. Every
file comes from a committed script, so nothing in the folder is edited by hand.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - File
     - Corner, mode
     - Content
   * - ``tre_engine.gds``
     - all
     - The merged layout, standard cells from the kit's GDS. The ten ``fakeregfile_128x64`` cells are empty, because the kit has no layout for them, and the chip must merge its own in their place.
   * - ``tre_engine_gds_cells.txt``
     - all
     - Every cell that the GDS references, with its instance count and whether it has a layout
   * - ``tre_engine.lef``
     - all
     - Abstract: the outline, the signal pins on M4 (west and east edges) and M5 (north edge), ``VDD`` and ``VSS`` on M9, M1 to M7 obstructed over the core, and M8 and M9 over the whole block
   * - ``tre_engine_func_ss.lib``, ``tre_engine_func_tt.lib``, ``tre_engine_func_ff.lib``
     - SS, TT, FF, ``func``
     - Liberty timing model of the block at that corner
   * - ``tre_engine_shift_ss.lib``
     - SS, ``shift``
     - Liberty timing model in scan shift
   * - ``tre_engine.v``
     - all
     - Netlist without the physical cells (taps, fill, decaps and the spare cells with their tie cells)
   * - ``tre_engine_physical.v``
     - all
     - Netlist with every cell and the supply connections
   * - ``tre_engine.spef``
     - all
     - Parasitics extracted with the flow's one rule set, which serves every corner
   * - ``tre_engine.func.sdc``, ``tre_engine.shift.sdc``
     - ``func``, ``shift``
     - The mode constraints as signed off. They source the sign-off command's ``sdc.tcl`` for ``at_mean_arrival``.
   * - ``tre_engine_vt.txt``
     - all
     - Instance count and area of each Vt class in the netlist of every stage (synthesis, scan swap, stitching, placement, clock tree, routing, ECO, final), which fails on any SLVT cell

``make views VIEWS_SOURCE=5_cts`` builds the same set from an earlier
database while the final one does not exist. The GDS is then streamed from
that stage's DEF, and since the database is not routed its parasitics are the
placement estimate, written as ``tre_engine.estimate.spef`` so that they are
never taken for an extraction. ``VIEWS_STAGES`` names the netlists that the Vt
report covers, and a stage netlist that is missing fails it.

Timing models
~~~~~~~~~~~~~

Each model is written by ``write_timing_model`` in an OpenROAD session that
has only its own corner loaded, because with several corners loaded the fast
model takes the slow corner's clock to output. The session reads the
parasitics of the views and an SDC that ``flow/model_sdc.py`` derives from
the mode SDC at build time by leaving out ``set_driving_cell``, since
``write_timing_model`` would otherwise count the clock port's driving cell
into every arc.

A model states, for each input, a setup and a hold time against ``clk`` or
``ring_clk`` at the block pin, and for each output one clock to output as a
table over the load. ``clk`` and ``ring_clk`` carry the shortest and longest
insertion delay to the block's registers. The budgets of the specification
count from the mean register arrival, so the chip must balance its tree to
that mean, which ``make check-views`` prints for each corner.

The models have these limits, and the chip must allow for them:

* The delays are nominal. ``write_timing_model`` leaves out the SDC's 5%
  derates, so a chip that times the models alone reads every port better
  than the block's own signed-off timing. The block meets its budgets with
  the derates, and the chip should hold its own side of the budgets above
  rather than count on the model's margin.
* The setup and hold times are single values taken at an ideal input edge.
  The slower edge of a real driver (``BUFx2`` in the budgets) makes the
  block's input buffer slower than the model says.
* One clock to output serves both the longest and the shortest path. Hold at
  the chip's side of an output is therefore read from the longest clock to
  output, which is optimistic.
* The shift model has the same arcs as the functional one at SS, and differs
  only in the clock insertion. The kit's scan flip-flop checks its D and SI
  inputs without a condition, so case analysis on ``scan_en`` removes
  neither check in either mode.
* The resets, ``scan_en`` and ``test_mode`` have arcs in the models, but they
  are bounded in the SDC by ``set_max_delay`` without clock latency or held by
  case analysis, which a Liberty model cannot state. Their constraints are
  the SDC's.

Checking the views
~~~~~~~~~~~~~~~~~~

``make check-views`` runs, for each model, one OpenROAD session of the block
itself and one of a chip-level wrapper (``tests/cases/tre_engine_chip.v``)
that holds the block by its LEF and model only, and then
``flow/check_views.py``. The check fails on any of these:

* a netlist port without an abstract pin or the reverse, a direction that
  differs, a pin off its planned edge or layer or away from the layout's pin,
  supply pins off M9, or a layer from M1 to M7 not obstructed over the core;
* a model setup or hold time more than 5 ps, or a clock to output more than
  10 ps, from the block's own figure at nominal delay with the same
  constraints, a port timed on one side only, or a port related to the wrong
  clock;
* a port that misses its budget in the block's own timing with the signed-off
  drivers and derates;
* a port that misses its budget in the wrapper, timed with the signed-off
  drivers and loads and the budgets moved to the block's reference register,
  or whose wrapper slack is more than 25 ps (inputs) or 10 ps (outputs) from
  the block's own at nominal delay;
* a missing file, section or model, or a line of a timing report that it
  cannot read.

It also prints, for each corner, the largest cost of the derates at each kind
of port and how far the model's clock to output lies above the block's
shortest one, which are the margins that the limits above leave to the chip.
``tests/test_flow_checks.py`` shows the check failing on a model arc changed
by 100 ps, a pin moved to another edge or along its edge, a port left out of
the abstract, supply pins on M8 and a cut-off timing report
(``tests/cases/make_views_cases.py`` writes these views).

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
only where it leaves the block's own M8 and M9 supply mesh intact. The
abstract obstructs both layers over the whole block, so a router that reads
only the abstract keeps off them.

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
