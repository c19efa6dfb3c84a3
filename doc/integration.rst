Integration notes
=================

``tre_engine`` is placed four times on the appliance chip, once per 400 Gb/s
of test ports, and each copy is a flat hard block of 240.138 x 161.730 um
with two clocks, two resets and one supply. These notes are for the chip team
that instantiates it. What the block does at its ports and registers is in the
tre_engine interface, and the plan with its floorplan and clocking is in the
tre_engine specification.

Every figure below names the run that made it. The latest run routed to GDS
and taken through the whole sign-off is R18, the release build of 1.0: a
clean checkout of commit fe93a65 built by one ``make signoff`` (tre_engine
release 1.0, and the run record of R18). Its design and flow are R17's (RTL
of commit 80fb079, flow of 6d2c7b9, sign-off constraints of ea69e6c), whose
synthesis keeps a flop for every RTL register, and every stage and sign-off
figure of R18 equals R17's. Timing, hold, clock, drop, power and wire figures
come from R17 and hold for R18. A figure that R17 did not measure keeps its own run, and the text
says where that run had an earlier RTL or flow. Any figure that includes the register files rests on their
typical-only timing view and is an estimate (see Register file timing view).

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

The views have been built from R18's final database (the release build) by
``make -o gds views`` at e9f171c, and ``make check-views`` passes on them in
all four models, with the largest setup and hold offsets between model and
block below 0.05 ps (run record Views check, section The views on R18).

In R18, the release build, the Vt report of the project's own checks found
no SLVT cell in the netlists of synthesis, scan swap, stitching, placement,
the clock tree, routing, the ECO and the final database. Synthesis maps to
LVT alone, and the later stages add RVT cells (4.9% of the instances after
stitching, 9.6% after the ECO, and 9.3% of the final netlist's 440,961
instances with its fill, tap and decap cells).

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
* Chain 3 starts and ends on counter registers behind clock gates. Shift
  models built with ``test_mode`` held at 1 by case analysis (R16's) have no
  arcs for ``scan_in[3]`` and ``scan_out[3]``, since OpenSTA then passes no
  rising clock edge through the gates. The shift SDC now times ``test_mode``
  as an input, so that the gated registers keep their clock.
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
  clock. The block's figure is read from the port's worst path end, its data
  arrival, check margin and capture clock latency, as ``write_timing_model``
  reads its own;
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
``tests/test_flow_checks.py`` shows the check failing on a model setup changed
by 100 ps and a model hold changed by 10 ps, a pin moved to another edge or
along its edge, a port left out of the abstract, supply pins on M8 and a
cut-off timing report (``tests/cases/make_views_cases.py`` writes these
views). It also builds a small placed case (``tests/cases/views_paths.v``)
with a port register behind a clock gate and another far from its clock
buffer, and requires the block session's setup and hold there to equal the
model's within 0.1 ps.

Outline and pins
----------------

The outline was fixed at RTL freeze and is held for every later netlist. The
core is 235.818 x 157.410 um (aspect 1.498) and is inset by 2.16 um on every
side of the die. Lane 0 sits in the south half and lane 1 in the north half,
each with its four state macros along its die edge from the west corner and
its calendar macro further east, so data flows from the ack ports on the west
edge to the release port on the east edge.

The table below is generated by ``flow/pin_map.py`` from the placement DEF of
run R18, the release build, and it is regenerated with::

    python3 flow/pin_map.py build/tre_engine/4_place.def \
      --source "the placement of run R18, the release build (commit fe93a65)" --update doc/integration.rst

R15's placement gave the same table line for line.

Positions are pin centres in um from the die origin, measured along the edge
(y on the west and east edges, x on the north edge). The pin placer orders the
bits of a bus by wire length, so most buses are not in bit order, and
``flow/pin_map.py --pins`` lists every pin with its own position. Pins are
placed in the floorplan stage and later stages do not move them.

.. begin pin map
.. Generated by flow/pin_map.py from the placement of run R18, the release build (commit fe93a65). Edit the script, not this table.

Die 240.138 x 161.730 um, signal pins: west 196, north 186, east 129, south 0. Pin shapes: M4 0.084 x 0.024 um, M5 0.024 x 0.084 um.

.. list-table::
   :header-rows: 1
   :widths: 10 26 8 8 8 24 16

   * - Edge
     - Port
     - Dir
     - Layer
     - Pins
     - Position (um)
     - Bit order
   * - west
     - ``ack0_data[95:0]``
     - input
     - M4
     - 96
     - 71.052 to 80.364
     - mixed
   * - west
     - ``ack0_ready``
     - output
     - M4
     - 1
     - 75.468
     - 
   * - west
     - ``ack0_valid``
     - input
     - M4
     - 1
     - 79.692
     - 
   * - west
     - ``ack1_data[95:0]``
     - input
     - M4
     - 96
     - 81.420 to 124.908
     - mixed
   * - west
     - ``ack1_ready``
     - output
     - M4
     - 1
     - 87.372
     - 
   * - west
     - ``ack1_valid``
     - input
     - M4
     - 1
     - 87.468
     - 
   * - north
     - ``cmd_data[63:0]``
     - input
     - M5
     - 64
     - 112.332 to 239.340
     - mixed
   * - north
     - ``ring_out_data[47:0]``
     - output
     - M5
     - 48
     - 112.428 to 123.948
     - mixed
   * - north
     - ``ring_in_data[47:0]``
     - input
     - M5
     - 48
     - 112.620 to 123.852
     - mixed
   * - north
     - ``test_mode``
     - input
     - M5
     - 1
     - 113.292
     - 
   * - north
     - ``ring_in_valid``
     - input
     - M5
     - 1
     - 113.964
     - 
   * - north
     - ``rst_n``
     - input
     - M5
     - 1
     - 114.828
     - 
   * - north
     - ``scan_out[7:0]``
     - output
     - M5
     - 8
     - 115.116 to 124.140
     - mixed
   * - north
     - ``ring_clk``
     - input
     - M5
     - 1
     - 116.844
     - 
   * - north
     - ``cmd_ready``
     - output
     - M5
     - 1
     - 117.612
     - 
   * - north
     - ``ring_out_valid``
     - output
     - M5
     - 1
     - 118.284
     - 
   * - north
     - ``clk``
     - input
     - M5
     - 1
     - 120.012
     - 
   * - north
     - ``cmd_valid``
     - input
     - M5
     - 1
     - 120.972
     - 
   * - north
     - ``ring_rst_n``
     - input
     - M5
     - 1
     - 123.084
     - 
   * - north
     - ``scan_in[7:0]``
     - input
     - M5
     - 8
     - 233.484 to 234.156
     - descending
   * - north
     - ``scan_en``
     - input
     - M5
     - 1
     - 234.252
     - 
   * - east
     - ``rel_data[95:0]``
     - output
     - M4
     - 96
     - 77.580 to 89.868
     - mixed
   * - east
     - ``rel_valid``
     - output
     - M4
     - 1
     - 77.676
     - 
   * - east
     - ``timebase[31:0]``
     - input
     - M4
     - 32
     - 77.868 to 89.484
     - mixed

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 22 28 18

   * - Supply
     - Layer
     - Straps
     - Strap (um)
     - Centres in x (um)
     - Pitch (um)
   * - VDD
     - M9
     - 33
     - 2.000 x 157.428
     - 7.567 to 236.143
     - 7.143
   * - VSS
     - M9
     - 32
     - 2.000 x 157.428
     - 11.138 to 232.571
     - 7.143

.. end pin map

Signals use M1 to M7 only. The chip may route over the block on M8 and M9
only where it leaves the block's own M8 and M9 supply mesh intact. The
abstract obstructs both layers over the whole block, so a router that reads
only the abstract keeps off them.

The ack ports of each lane lie in the band between its macro row and the
centre line, and ``clk`` enters at the centre of the north edge. Every signal
pin in use, other than the two clocks, has a ``BUFx4_ASAP7_75t_L`` inside
the block, and every data port is registered, so no combinational path
crosses the block.

Port budgets
------------

The budgets are the specification's and stand in the mode SDCs. Input and
output delays count from the mean clock arrival at the block's port
registers, not from the clock pin. The minimum delay is 0 on every port, so
the block checks hold against data that changes no earlier than that mean
arrival. Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output
loads 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 14 13 13

   * - Ports
     - Clock
     - ``func`` input (ns)
     - ``func`` output (ns)
     - ``shift`` input (ns)
     - ``shift`` output (ns)
   * - ``ack*_valid``, ``ack*_data``
     - ``clk``
     - 0.807
     -
     - 4.0
     -
   * - ``ack*_ready``
     - ``clk``
     -
     - 0.807
     -
     - 4.0
   * - ``rel_valid``, ``rel_data``
     - ``clk``
     -
     - 0.560
     -
     - 4.0
   * - ``timebase``
     - ``clk``
     - 0.500
     -
     - 4.0
     -
   * - ``cmd_valid``, ``cmd_data``, ``cmd_ready``
     - ``clk``
     - 0.500
     - 0.500
     - 4.0
     - 4.0
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4.0
     - 4.0
     - 4.0
     - 4.0
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 0.500
     - 0.500
     - 4.0
     - 4.0
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 0.500
     - 0.500
     - 4.0
     - 4.0
   * - ``scan_en``
     - ``clk``
     - held at 0
     -
     - held at 1
     -
   * - ``test_mode``
     - ``clk``
     - held at 0
     -
     - 4.0
     -

``scan_en`` and ``test_mode`` are static in each mode. Sign-off holds
``scan_en`` by case analysis in both modes and ``test_mode`` in ``func``
only. In ``shift`` the chip holds ``test_mode`` at 1, but the SDC times it as
an input: with the clock gates' test enable held at 1 by case analysis,
OpenSTA disables the rising clock arc of the kit's clock gate, and every
register behind a gate would go untimed in shift. Both resets are bounded by a maximum delay of one core
period (1.2412 ns) from their pins and have no hold check, as described under
Resets.

R17's sign-off, with extracted parasitics and the derates, reads this slack
for the block as a whole, port paths included:

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - ``func`` SS
     - +13.2
     - +8.2
   * - ``func`` TT
     - +202.9
     - +11.8
   * - ``func`` FF
     - +256.6
     - +9.9
   * - ``shift`` SS
     - +982.1
     - +8.2
   * - ``shift`` TT
     - +1,062.9
     - +11.8
   * - ``shift`` FF
     - +1,108.0
     - +9.9

Before the ECO, R17 missed setup at ``func`` SS by 11.8 ps on 39 endpoints.
In R15, at SS the ack inputs reach
their capture registers with at least +116.7 ps, and the tightest output is
``ack*_ready`` with +213.8 ps. Every path through a register file is an
estimate (see Register file timing view).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 28 18 14 26

   * - Clock
     - Pin
     - ``func``
     - ``shift``
     - Uncertainty (setup, hold)
   * - ``clk``
     - north edge, x = 120.012 um
     - 1.2412 ns (805.66 MHz)
     - 10 ns
     - 37 ps, 8 ps
   * - ``ring_clk``
     - north edge, x = 116.844 um
     - 10 ns
     - 10 ns
     - 37 ps, 8 ps

The two clocks are asynchronous. Their only crossing is the register ring's
handshake inside the block, which is bounded by one core period in both
directions and has no hold check, so the chip has nothing to time between
them at the block boundary. One balanced tree per clock serves every
flip-flop, port registers included, and the register files' clock pins join
it after the tree is built. No useful skew is applied.

The chip must deliver ``clk`` so that the block's insertion delay is part of
its own balancing, since the port budgets count from the mean arrival at the
port registers. The figures of R17 come from ``flow/clock_check.tcl`` on the
final database with its extracted parasitics. It reads one corner a session
and takes the late arrival at every register clock pin, and its bounds apply
to both clocks at both corners.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (ps), R17
     - SS
     - FF
     - Bound of the clock check
   * - ``clk`` insertion
     - 305.4 to 387.8
     - 169.0 to 229.8
     - at most 450
   * - ``clk`` skew
     - 82.3
     - 60.8
     - at most 124
   * - ``clk`` port registers, largest offset from their mean
     - 17.8 from 340.7
     - 10.4 from 193.0
     - at most 62 (5% of the period)
   * - ``ring_clk`` insertion
     - 105.1 to 109.7
     - 57.8 to 61.7
     - at most 450
   * - ``ring_clk`` skew
     - 4.6
     - 3.9
     - at most 124
   * - ``ring_clk`` port registers, largest offset from their mean
     - 2.1 from 99.5
     - 1.8 from 55.7
     - at most 62

The port-register means are those that the budgets count from, and
sign-off's clock check reads the same 340.7 and 193.0 ps for ``clk``. The
worst clock slew at TT is 38.7 ps against the 60 ps limit (R17 sign-off).

Hold inside the block is repaired to 15 ps at every corner after the tree and
after global routing, on those stages' parasitic estimates, and the timing ECO
stage then holds it at 10 ps at every corner on the extracted routed database.
The 10 ps covers chip-level flat timing, which reads hold inside a block 4 to
6 ps worse than the block alone. In R17 the tree kept +12.7 ps (7,695 hold
buffers) and global routing +7.9 ps (488 more), and the extracted routed
database +0.6 ps. The R17 ECO repaired it to 10 ps with 9 buffers, and in
sign-off the block keeps +8.2 ps at SS, +11.8 ps at TT and +9.9 ps at FF, the
worst on ack and command inputs. R16's reroute took 3.7 ps back from the
same margin, so the chip must allow for at least 5 ps of hold margin inside
the block, not 10 ps.

Resets
------

Both resets are active low. Each is asserted asynchronously and released
through a two-flop synchronizer in its own domain, and it reaches the other
domain through a second one, so the two may be driven from separate sources or
from one. The ring reset also asserts asynchronously on the core side of the
ring handshake. The core reset reaches the ring node through
``core_reset_in_ring``, which has no asynchronous clear, because the node
samples it as data in flip-flops that the core reset does not clear. The node
therefore sees the core reset at the second ``ring_clk`` edge after ``rst_n``
falls, or the third if the first stage resolves late, and its release at the
second edge after ``rst_n`` rises.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 48

   * - Synchronizer
     - Input
     - Clock
     - Releases
   * - ``core_reset``
     - ``rst_n``
     - ``clk``
     - Every unit on the core clock
   * - ``core_reset_in_ring``
     - ``rst_n``
     - ``ring_clk``
     - The ring node's view of the core reset, which answers with status 3. It asserts and releases at ``ring_clk`` edges.
   * - ``ring_reset``
     - ``ring_rst_n``
     - ``ring_clk``
     - The ring node
   * - ``ring_reset_in_core``
     - ``ring_rst_n``
     - ``clk``
     - The core side of the ring handshake

Each reset must stay low for at least 6 ``ring_clk`` cycles (60 ns, which is
49 ``clk`` cycles) with both clocks running, because the logic behind the
synchronizers clears synchronously, and the core side of the handshake must
still be in reset when the last request that the ring node starts before it
sees the core reset has crossed, about 3 ``ring_clk`` cycles after ``rst_n``
falls. Either reset may be applied alone. ``ack*_ready`` and ``cmd_ready`` fall
as soon as the fall of ``rst_n`` reaches the core's synchronizer, so no
transfer is accepted while the core is in reset, and they rise after the third
``clk`` edge after release. The interface gives the edge counts, which assume
that a reset reaches each synchronizer at least 100 ps away from a clock edge,
and what that asks of the timing at the pins.

The reset pins are timed with a maximum delay of 1.2412 ns to the
synchronizers and no hold check. The synchronizers with an asynchronous clear
are not scanned. ``core_reset_in_ring`` has none, so the scan swap makes its two
flip-flops scan flip-flops, and they join chain 7 with the other ``ring_clk``
flip-flops. Both resets must be held high in scan shift, which is the only
condition the shift simulation has run.

Scan
----

In scan shift both clocks run at 10 ns (100 MHz) with ``scan_en`` and
``test_mode`` at 1, which opens every clock gate. The flow replaces every
plain flip-flop by its scan twin and stitches eight chains by location after
global placement. Chains 0 to 6 take the ``clk`` flip-flops in seven strips of
equal count from west to east, and chain 7 takes the ``ring_clk`` flip-flops,
so no chain crosses a clock domain. The lengths in R18, the release build
(the stitching log of ``make signoff`` at fe93a65):

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 48

   * - Chains
     - Clock
     - Flip-flops
     - Ports
   * - 0 to 6
     - ``clk``
     - 2,627 each, 2,628 in chain 6
     - ``scan_in[i]`` to ``scan_out[i]``
   * - 7
     - ``ring_clk``
     - 82
     - ``scan_in[7]`` to ``scan_out[7]``

A full load therefore takes 2,628 shift cycles, about 26.3 us at 100 MHz. The
scan flip-flop has only an inverted output, so every stage inverts the bit it
passes on, and a pattern must be built for that. The order of a chain is only
known from the final netlist, since stitching follows placement. The 60
flip-flops with an asynchronous reset (the reset synchronizers, the ready
outputs and the ring output register) are not scanned, and neither are the
60 spare flip-flops, whose clocks are tied off.

``scan_en`` reaches the 18,472 scan enable pins through a buffer tree that
follows the chain strips (2 feed, 1 root, 7 strip, 42 region and 674 leaf
buffers in R18; 17,628 pins and 672 leaf buffers in R15). In R15's sign-off every pin meets the 320 ps slew limit at
every corner, the scan enable pins included. The worst pin, at 318.8 ps at
SS, is the input of a buffer that placement repair added. The tree's own slew figures were
last read on a placement of R11's netlist (commit ab3bd5a, an earlier RTL
and flow), where its worst pin had 71.0, 52.1 and 44.9 ps at SS, TT and FF.

The scan shift simulation (``flow/scan_shift_check.py``) passed through all
eight chains on R15's final netlist. It drives both clocks from one 10 ns
clock and holds both resets high.

Power
-----

The block has one supply, VDD and VSS, with its pins on M9 (the last table
of the pin map). The pins are the M9 straps of the block's top mesh, which
has seven 2 um straps a rail every 50 um on M8 and on M9, so each rail's
straps pass under its own bump centres with the other rail halfway
between.

The grid is built for the chip's bump array, and the chip must give every copy
exactly this array over it. Each rail's bumps lie on a 50 um square grid, each
bump a 16 um pad, and the VSS bumps sit 25 um east and 25 um north of the VDD
bumps. The array is centred on the block, so the block's centre (120.069,
80.865 um from its origin) lies midway between a VDD bump and the VSS bump
north-east of it. The VDD bumps nearest the origin are then at (7.569, 18.365)
um and the VSS bumps at (32.569, 43.365) um, and each rail has 15 bumps over
the block in five columns of three. A pad must connect to every M9 strap of
its rail that runs under it. Copies must therefore all keep the same
orientation and stand whole multiples of 50 um apart in x and y. A copy placed
otherwise needs its own grid and drop analysis.

The static IR limit is 3% per rail (21 mV at 0.70 V), and it is the block's
share only, so the chip's grid above the bumps needs a budget of its own.
Sign-off counts each register file at its Liberty power and 3 mW more, as
the specification's limits ask, and ``make ir`` counts each at 3 mW.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run and method
     - VDD worst drop
     - VSS worst drop
   * - R15, sign-off's ir check on the routed database, bench activity
     - 1.54% (10.8 mV, at the write clock buffer of lane 1's second window register file)
     - 1.84% (12.9 mV, at lane 0's first window register file)
   * - R17, sign-off's ir check on the routed database, bench activity
     - 1.59% (11.1 mV, at a clock buffer of the register files on the north edge)
     - 1.82% (12.7 mV, at lane 0's first window register file)
   * - R15, ``make ir`` on the placed design (OpenROAD's solver, one global activity)
     - 1.84%
     - 1.98% (lane 0's first window register file)

Both worst points of the sign-off lie in the west part of a macro row,
between the die edge and the outermost bump row of their rail. Each figure is
an estimate, because the register files' power rests on their typical-only
view and on the 3 mW. ``make ir`` has no switching activity from the bench,
so it fits one global activity to 112.96 mW of logic, which is R08's
sign-off power (frozen RTL), and adds the register files, 142.95 mW in all.

On the bench's sustained workload at 805.66 MHz, sign-off's power check gave
118.5 mW at TT in R17, on the final netlist with its parasitics (117.2 mW in
R15). Of R17's figure, 43.8 mW are in the standard cells and 74.8 mW in the
register files, by their Liberty view with the 3 mW a register file that the
limits add.
Glitch power is left out, since the activity comes from a simulation
without cell delays. The grid is sized for 143 mW (see the tre_engine
specification), which covers this figure.

Register file timing view
-------------------------

The ten ``fakeregfile_128x64`` register files have a typical-only timing view.
Both mode SDCs therefore derate their cell delays by 0.90 early and 1.10 late,
twice the 5% that every other cell and net carries. Every slack on a path
that starts or ends at a register file, and every figure that includes them
(drop, power, macro read and hold padding), is an estimate until a view at
each corner exists.

Spare cells
-----------

For metal-only changes the block holds 120 groups of spare cells on a 12 x 10
grid over the core, 1,860 cells and 167.1 um2 in all. A group contains two
each of ``INVx1`` (RVT), ``INVx2`` (LVT), ``NAND2x1`` and ``NOR2x1`` of both
flavours and ``AO22x1`` (RVT), which serves as a mux, and every second group
an ``SDFHx1`` (LVT). One ``TIELOx1`` per group ties every input, the spare
flip-flop's clock included, and every output is open. The cells are named by
grid column, row and cell (for example ``spare_00_00_inv_r_1``), fixed and
marked dont_touch, and the placement stage writes their names and sites to
``build/tre_engine/spare_cells.txt``.

Rebuilding
----------

Every result is rebuilt into ``build/`` from committed files with the
installed tools, and a stage reruns only when its inputs change.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Builds or runs
   * - ``make ci``
     - The reference model's self-test, sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement and stitching, the early sign-off, a trace of every chain and the tests of the project's own checks
   * - ``make place``
     - Synthesis, floorplan, power grid, scan swap, global placement, stitching and placement with the scan enable tree and the spare cells
   * - ``make place-report``
     - The placement's failing paths by group, the scan enable slew at each corner and the placement pictures
   * - ``make ir``
     - OpenROAD's static drop on the placed design (estimate)
   * - ``make gds``
     - Every stage on from ``make place``: the clock tree, global and detailed routing, the ECO stage, the Vt ECO stage, fill and the GDS
   * - ``make signoff``
     - ``make gds`` from a clean checkout, the project's own checks and ``signoff run signoff/tre_engine.toml``

``make signoff`` takes several hours and is not part of CI. In R18, the
release build from a clean checkout on 15 cores and 47 GB, the stages took
2 h 59 min, the own checks 21 minutes and the sign-off run 61 minutes.
Detailed routing runs at 8 threads and took 92 minutes with a peak of
46.7 GB in R18, and the ECO stage's reroute 29 minutes with a peak of
46.6 GB, so a machine that runs them needs that much memory free and nothing
else running. At 12 threads the detailed route grew past 47 GB in an earlier
run and was stopped by the kernel.

ECOs
----

Once the block is released, a change is made as an ECO on the routed
database. The frozen RTL and the stage scripts stay as they are, so that
``make`` still rebuilds the released database, and each ECO writes its result
beside it. There are three kinds: the timing ECO, which is a stage of the flow,
the metal-only ECO on the spare cells, and the all-layer ECO with new cells,
which release 1.1's retransmit mark change uses (see Retransmit mark ECO).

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
     - ``repair_timing -hold`` to 10 ps at every corner
   * - Hold left over
     - Up to 200 endpoints that hold repair leaves (RSZ-0064) each get an ``HB1xp67_ASAP7_75t_R`` in front of the pin, where at least 40 ps of setup slack remain

Only new and resized cells are legalized. Every other cell is locked while
``detailed_placement`` runs. The nets of changed cells lose their wires, and
so do the nets of the cells beside them, because the router otherwise stopped
on those pins with DRT-1231 (no access point). The ECO then reroutes
incrementally, writes ``6c_eco.odb``, extracts it again and reports the same
figures after. A time limit of 3 hours stops a setup repair that makes no
progress.

``make vt`` (``flow/eco_vt.tcl``) then reads ``6c_eco.odb`` with the SPEF
that the ECO stage extracted after its reroute, and writes ``6d_vt.odb``,
which the fill stage takes by default (``FINAL_SOURCE=6c_eco`` leaves it out).
For every endpoint under 10 ps of setup, each RVT cell on its data path that
is not a flip-flop, latch or clock gate takes the LVT cell of the same
function and drive. In the kit's cell LEFs the two flavours share their
outline, pins and obstructions and differ only in the implant layer, so the
routing and the extraction stand and nothing is rerouted. A swap is undone
when the hold slack through the cell falls under 10 ps (or under the start
figure, if that is lower) at either corner, and the stage fails if the hold
WNS ends lower. It runs up to six rounds, in minutes. In R19 the ECO stage's
reroute left one endpoint at -7.4 ps, and five swapped buffers took it to
+10.5 ps with hold unchanged at +10.2 ps (run record R19).

``make eco-dry-run`` reads the global-routed ``6a_grt.odb`` and stops after
the analysis, judged on the placement estimate because that database has no
detailed routing. It sets no clock wire layer, unlike the global route stage
(``set_wire_rc -clock -layer M5``), so its hold figure does not compare with
that stage's.

In R15 the ECO read the detailed-routed database as follows:

.. code-block:: text

    eco before: setup WNS -20.1 ps, TNS -0.4 ns, 41 endpoints; hold WNS 3.2 ps, 0 endpoints;
      0 slew, 0 capacitance, 0 fanout misses

It then added 541 cells and resized 8: 14 buffers for slew within the 10%
margin, 2 buffers for setup on the 40 endpoints that its repair found, and 525
hold buffers for the 509 endpoints below its hold margin, which was then 15
ps. The reroute of 22,429 nets, on the 549 changed cells and their neighbours,
stopped after nine minutes on a pin without an access point:

.. code-block:: text

    [ERROR DRT-1231] Pin lane_slice\[0\].lane_unit.flags.gsize\[114\]\[1\]$_SDFFCE_PN0P_/SE does not have access point

R15's final database was therefore built from ``6b_route.odb`` with
``make gds FINAL_SOURCE=6b_route``.

In R16 the stage aims at +10 ps of setup and hold, pads new and resized cells
by a site on each side while they are legalized, and reroutes only the nets
of the changed cells and of their neighbours within two sites in their row.
It added 43 cells (14 slew, 2 setup and 27 hold buffers) and resized 25, and
rerouted 334 nets. The first routing attempt stopped on DRT-1231 on the same
flop as in R15 and on one in lane 1, neither of them changed or next to a
changed cell. The stage then destroys the wires of those cells' nets too and
routes again from the edited database; the second attempt ended with no
violation after 37 minutes (peak 46.4 GB), at setup +12.0 ps and hold
+6.3 ps. A stopped attempt's log is kept in ``eco_route_N.log`` beside the
database.

In R17 the stage started from -11.8 ps of setup on 39 endpoints and +0.6 ps
of hold. It added 16 cells (7 slew and 9 hold buffers), swapped the Vt of 2
for setup, and rerouted 79 nets in one attempt (34 minutes, peak 47.1 GB),
ending at setup +13.2 ps and hold +10.2 ps.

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
pins and the tie nets) loses its wires, and the global route ends
incrementally. The script fails if any cell was added, removed, moved or
resized.

The detailed route does not run on the whole database. On R18's final
database the router, given the five touched nets, passed over the whole die
again: at four threads it held 40 GB a fifth of the way through its first
pass and was stopped by the kernel. ``make eco-spare`` therefore routes the
touched nets in a scratch session cut down to a window round them, in steps
that each stop with a non-zero exit on a failure:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - What it does
   * - ``flow/eco_spare.tcl``
     - Maps, reconnects and global-routes as above. Nets of other signals with a segment on M1 or M2, or a via from either, within 0.1 um of a used spare (``spare_release_margin``) also lose their wires, because a held wire there can cover a spare's pin: the first run so left a short on M2 at a spare's output. Writes the patched DEF, the touched nets' guides, their names and every cell's place and master
   * - ``TRE_SPARE_TIMING=start flow/eco_spare_finish.tcl``
     - The start's timing on extracted parasitics, in a session of its own, since extraction re-encodes the wires of the database that it reads
   * - ``flow/eco_spare_route.tcl``
     - A scratch session from the patched DEF on the kit's LEFs, cut down to a window: the gcells of the touched nets' guides, widened by 0.5 um, one gcell, on every side (``spare_near_margin``). Every net with a wire shape in the window stays a regular net with its wiring and no guide; the router keeps such wiring as it is and checks each new wire against it. Every other signal net loses its wiring in this session only and becomes special, so that the router neither routes it nor checks against it, and the cells outside the window with no pin on a held or touched net leave the session. ``detailed_route`` (4 threads, ``route_end_iteration`` passes) lays the touched nets on their guides. Writes the scratch DEF and the names of the nets held in the window, then fails if a touched net is left unrouted, if the router leaves a violation on a routed net (others, between held wiring and the pins of nets left out, are listed), or if a held net that the router changed reaches beyond the window
   * - ``flow/eco_spare_splice.py splice``
     - Puts the touched nets' wiring from the scratch DEF, any via definition that the router added, and the wiring of any held net that the router changed, into the patched DEF, and lists the touched and changed nets. Fails if the scratch session routed any other net, if a held net lost its wiring there, or if a net joins other pins there
   * - ``flow/eco_spare_finish.tcl``
     - Reads the kit's LEFs and the spliced DEF, checks every cell's place and master against the start and fails on any unrouted net. It sets the platform's layer resistances again, as every stage does, since the database carries them and the LEFs do not (R18's final DEF read on the LEFs alone extracted at +21.9 ps of setup WNS against the database's +13.2; with them, at +13.2). It writes ``eco_spare.odb`` and ``eco_spare.v``, then reports timing on extracted parasitics. The start database is not reused for its technology: its masters keep the pin access of its own block, and the sign-off's routing check crashed on such a result (SIGSEGV in ``dbMPin::getPinAccess``)
   * - ``flow/eco_spare_drc.tcl``
     - The router's DRC check (``drt::check_drc``) on the whole result, every net regular, over each 25 um tile that holds wiring of a rerouted net or lies within 2 um of it. It fails on a short on a rerouted net and on any violation between a rerouted net and a net that no scratch session held, so a wire that left the window and met a net left out of the scratch session fails here; on the retransmit mark ECO's first result it failed on 8 such violations. Its other findings on rerouted nets lie between nets that the scratch router held and checked, or on one net alone, of kinds that it reports by the hundred on the nets that the ECO left alone, and are listed. Violations between nets that were not routed again are counted apart: the check lists 526 of them in one box of 81.5 x 85.2 um on R18's final database itself, which passes the sign-off's routing check. That one box held 35.9 GB; the check grows by about 6 MB per um2 of box, so tiles keep it near 6 GB
   * - ``flow/gds.sh``
     - Streams ``eco_spare.gds`` from the spliced DEF

Every wire of the nets that are not routed again is the start's, copied
through the patched DEF; only the wiring of the touched nets and their
neighbours over the spares, and of any held net that the router changed,
comes from the scratch session.

The window replaced an earlier scratch session that held every other net as
fixed special wiring. The router does not apply its corner spacing rule
against special wiring: on that form's result, ``drt::check_drc`` over an
11 x 6 um box found three corner spacing violations with every net regular
and none with every net but the rerouted ones special, and the sign-off's
routing check failed on five such violations. Rerouting the named nets in
further rounds moved the violations outward, and router blockages over them
left violations that the router could not remove (run record Spare ECO to a
routed database). Held as regular nets, the router keeps the neighbours'
wiring, since they have no guides, and sees every rule against it.

``make test-flow`` runs the splice on small DEFs in ``tests/cases/`` and sees
it take a changed held net and refuse each bad input (a scratch DEF that
routed a net it did not hold, a held net that lost its wiring, a touched net
joined to other pins). The output folder must not be the folder of the
start database:

.. code-block:: text

    make eco-spare ECO_SPARE_PATCH=PATCH \
      ECO_SPARE_START=build/tre_engine/final.odb ECO_SPARE_OUT=build/eco_spare

``ECO_SPARE_DETAILED=0`` stops after the incremental global route and writes
``eco_spare.odb``, ``eco_spare.def`` and ``eco_spare.v`` with the touched nets
on their guides only, for a start database that has no detailed routing.

Sign-off of a spare ECO
~~~~~~~~~~~~~~~~~~~~~~~

A spare ECO is signed off as the retransmit mark ECO was meant to be (section
All-layer ECO scripts): a configuration of its own with the block's limits and settings, its RTL change as a patch in
``eco/``, and a ``[frozen]`` table that holds it to a metal-only change
(``netlist`` except the spares used and the cells whose pins move,
``placement``, ``base_layers``, ``clock_tree``, ``ports``, ``pins``,
``pin_order``, ``outline``, and the layers V7 to M9), with no cell added,
removed, resized or moved as its goals. The flow was shown on a change made
only to try it (``rel_valid_test_hold``, two gates on the release register's
next state), which the runs Spare ECO on the global route and Spare ECO to a
routed database record. That change was never to ship, so its patch and
configuration are no longer in the repository. The two refusal cases of
``make test-eco-spare`` stay in ``tests/cases/``.

All-layer ECO scripts
~~~~~~~~~~~~~~~~~~~~~

Release 1.1's retransmit mark change (design review row B6) was first made
as an all-layer ECO of 76 new cells on release 1.0's final database (R18).
Its north half did not reach a routed result (run record Retransmit mark
ECO). The RTL now carries the change, and release 1.1 is the new layout R20,
so the ECO's files below are outside the build and CI. They run at commit
4bb94b8, where ``make mark`` and its targets drive them.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Use
   * - ``eco/retransmit_mark.rtl.patch``, ``eco/retransmit_mark.tb.patch``
     - The RTL and bench change, as patches on release 1.0's ``rtl/`` and ``tb/``
   * - ``eco/retransmit_mark.eco``
     - The gates, written against R18's final database
   * - ``signoff/tre_engine_retransmit_mark.toml``
     - The ECO's sign-off configuration
   * - ``flow/eco_cells.tcl``
     - New cells placed beside their anchors, with every start cell locked
   * - ``flow/eco_scratch_route.sh``, ``flow/eco_route_parts.py``
     - The touched nets routed in scratch windows, one for each half of the die

``flow/eco_cells.tcl`` reads the patch, which has the spare patch's ``net``
and ``connect`` statements and a statement ``cell NAME MASTER near INSTANCE
PIN=NET ...`` for each new cell, where a net may also be given as
``INSTANCE/PIN`` of the start database. It checks the whole patch first
(masters, no SLVT, every signal pin named once, one driver a new net) and
then removes the fill, creates the cells at their anchors' places,
connects them, and runs ``detailed_placement`` with every start cell locked,
so that only the new cells move, 1.9 um at most. The fill is then laid again
with the final stage's masters; the fill cells keep their names, which give
their row and site, except round the new cells. Nets of other signals with a shape
on M1 or M2, or a via from either, inside a new cell lose their wires, since
a held wire there can cover a new pin (131 nets), and so does every net that
gained or lost a pin (140). The global route then ends incrementally.

The touched nets are routed in the spare ECO's scratch windows, one for each
half of the die (``flow/eco_scratch_route.sh`` with ``flow/eco_route_parts.py``),
the south half first and the north half on its result. The window is the
gcells of the touched nets' guides and one gcell round them, and the cells
outside it with no pin on a net that it holds leave the session, which cut
pin access from 12 minutes to under 2. A half is routed again only when its
inputs change. Two failures are answered in a further attempt: a pin without
access point (DRT-1231) leaves its net out of the window, as the timing ECO
stage strips such cells, and a violation that the router leaves between a
routed and a held net routes the held net again inside the gcells of its old
wiring. What an attempt learned is kept for the next route of the same
touched nets and guides. The router's violations between other nets, such
as a held wire beside the pin of a net left out, are listed and not judged,
since the DRC check of the whole result reads them with every net present. The DRC check of the result runs on 25 um tiles that hold wiring of a
rerouted net, since its memory grows by about 6 MB per um2 of box. The
figures are in the run record Retransmit mark ECO.

Router memory
-------------

The detailed router (``detailed_route``) is the largest process of the flow.
In R18 it peaked at 46,695 MB in the detailed route and at 46,606 MB in the
ECO stage's reroute, on a machine whose memory is 48,328 MB in the same units
(``MemTotal`` of 49,487,516 kB). Every figure here is in the router's own
unit, the MB of its ``[INFO DRT-0267] ... memory = ... peak = ...`` lines
(1,048,576 bytes), so the 46.7 GB of the run records is 46,695 MB. A second
clean-checkout ``make signoff`` of the same commit reported a maximum
resident set of 48.5 GB, and its router printed a peak of 47,392 MB in the
ECO stage. These are one figure in two units (47,392 x 1,024 kB is 48.5
million kB), and it is 98% of the machine. We have not read that run's log.

Where it goes
~~~~~~~~~~~~~

The table gives the router's resident size after each step, with the peak
where it differs. The R18 columns come from ``build/tre_engine/route.log``
and ``build/tre_engine/eco_route_1.log`` (the ECO stage's only attempt), run
at 8 threads. The last column is the spare ECO's scratch window route of
2026-12-25 (``build/eco_spare/eco_spare_route.log``, 4 threads), which holds
the 4,825 nets with wiring in its window as routed nets and leaves the other
167,682 out.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Step (MB)
     - R18 route
     - R18 ECO stage reroute
     - Spare ECO window route
   * - Design read and pin access
     - 955, peak 1,059 (5 min 44 s)
     - 1,647 (7 min 20 s)
     - 1,671, peak 1,756 (10 min 26 s)
   * - Guides read (1,651,636, 1,651,736 and 301 guides)
     - 1,573
     - 2,249
     - 1,671
   * - Track assignment
     - 3,762
     - 4,400, peak 4,416
     - 2,508, peak 3,155
   * - Routing data preparation
     - 3,909
     - 4,566, peak 4,631
     - 2,508
   * - First pass at 10% and 20% of its regions
     - 13,412 and 25,453
     - 18,290 and 36,173
     - 3,172 and 13,830
   * - End of the first pass
     - 43,028, peak 44,064
     - 44,228, peak 46,390
     - 19,638, peak 20,474
   * - End of the second pass
     - 41,509, peak 46,695
     - 44,298, peak 46,606
     - 19,963, peak 21,003
   * - Later passes and the end
     - 41,310, no new peak
     - 44,298, no new peak
     - 19,963, peak 21,415
   * - Search and repair time
     - 84 min 48 s
     - 29 min 21 s
     - 15 min 37 s

Loading the design, pin access and the guides take less than 2.3 GB in every
session, and track assignment adds about 2.2 GB for the whole block. The
peak is made in the first two passes of search and repair. The router cuts
the die into small worker regions and works through them in four batches per
pass (its progress lines update the violation count four times a pass, at
30%, 60%, 80% and 100% in R18). Memory rises steadily while the first batch
runs, by 10 to 12 GB for each tenth of the pass in the R18 route and 14 to
18 GB in the ECO reroute, and it is not given back when the batch ends. Later
batches and passes reuse it, so the size stays near 41 GB (route) and 44 GB
(ECO) to the end, and the second pass adds its workers in flight on top,
which gives the peaks. Only the part in flight should follow the threads.
The second pass's peak lies 5,186 MB above its end in the R18 route (about
650 MB a thread), 2,308 MB in the ECO reroute and 1,040 MB in the window
route at 4 threads (about 260 to 290 MB a thread). This split is inferred
from the log lines.

The memory follows the number of regions done in a batch and the routed
nets inside them, not the thread count:

* A whole-database route of the spare ECO's five nets at 4 threads held
  21.6 GB at a tenth of its first pass and 40.1 GB at a fifth, and the kernel
  then stopped it. That run read the final database with fill (run record
  Spare ECO to a routed database, section Why the detailed route changed;
  its log was not kept). The R18 ECO reroute at 8 threads held 18,290 and
  36,173 MB at the same points. Half the threads did not slow the growth.
* The spare ECO's earlier scratch route of 2026-12-25, with every other net
  held as fixed special wiring and 12 regular nets, walked the same die in a
  1 min first pass and peaked at 7,797 MB
  (``build/eco_spare_r18/eco_spare_route.log``, 4 threads), although every
  wire and via of the block was loaded as a fixed shape. The window route,
  with 4,825 regular routed nets, grew to 19,638 MB in its first pass. Fixed
  shapes, the power grid's 3.7 million V1 cuts among them, cost little. The
  regular nets of each region cost much.
* The router's DRC check behaves the same way in our measurements below:
  the same resident size at 1 and 4 threads, growing steadily while the box
  is checked.

The ECO reroute is heavier than the main route for its size because every
net but the 79 comes in with its wiring, so each region carries all its
routed nets whatever the ECO changed. Its first batch reached 45,223 MB by
30% of the pass, 94% of the machine. The difference of 786 MB between R18's
ECO peak and the second build's comes from which workers happened to be in
flight. Nothing else can run beside the router at that size, and a design a
few percent larger would not fit (inferred).

Our own measurements
~~~~~~~~~~~~~~~~~~~~

These ran on 2026-12-26 in ``build/router_memory`` (the scripts and each
run's ``.log``, ``.time`` and ``.rss`` files are there), each one OpenROAD
session under ``/usr/bin/time -v`` with its resident size sampled every
second. The check boxes start at (160, 70) um in R18's ``final.odb``.

.. list-table::
   :header-rows: 1
   :widths: 46 12 20 22

   * - Session
     - Threads
     - Largest resident size (MB)
     - Time
   * - ``read_db`` of ``6a_grt.odb`` (178,621 cells, guides)
     - 1
     - 496
     - 2 s
   * - ``read_db`` of ``6c_eco_edit.odb`` (routed, without fill)
     - 1
     - 638
     - 3 s
   * - ``read_db`` of ``final.odb`` (440,961 cells with fill)
     - 1
     - 872
     - 4 s
   * - ``pin_access`` on ``6a_grt.odb``
     - 4
     - 1,059 (router's line: 952, peak 1,059)
     - 11 min 15 s
   * - ``drt::check_drc``, 5 x 5 um box
     - 4
     - 2,384
     - 12.4 s
   * - ``drt::check_drc``, 10 x 10 um box
     - 4
     - 3,014
     - 13.9 s
   * - ``drt::check_drc``, 20 x 20 um box
     - 4
     - 4,805
     - 20.8 s
   * - ``drt::check_drc``, 40 x 10 um box
     - 4
     - 5,191
     - 23.2 s
   * - ``drt::check_drc``, 20 x 20 um box
     - 1
     - 4,783
     - 49.7 s
   * - ``drt::check_drc``, 20 x 20 um box, ``MALLOC_ARENA_MAX=1``
     - 4
     - 4,794
     - 80.8 s

The database itself is small, less than 0.9 GB for the final block with
fill. Pin access for all unique instances took 1,059 MB at 4 threads, as at
8 threads in R18's route, with the same access point counts and twice the
time. The DRC check reads the design in about 2 GB and then grows by about
6 MB per um2 of box in this part of the logic, whatever the threads or the
allocator's arenas. A 40 x 10 um box held 8% more than the 20 x 20 um box of
the same area, so the area sets the size. The spare ECO's check over
81.5 x 85.2 um (6,944 um2) held 35.9 GB (run record Spare ECO to a routed
database, since the check's log prints no memory figure), about 5 MB per um2
with macros in the box. Between these two rates a box of 6,000 to 7,500 um2,
under a fifth of the die's 38,837 um2, passes 40 GB, and a check of the
whole die would need some 200 GB. That last figure is an extrapolation, not a
measurement.

We did not run a detailed route. What the router keeps per region, and why
the batches hold it, is inferred from the curves of its own log lines and
from the DRC check measured here, not read from the router's source, which is
not installed.

The fix after release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's database must rebuild exactly as released, so
``flow/route.tcl``, ``flow/eco.sh``, ``flow/eco_route.tcl`` and their
settings stay as they are.
For the next release we would make these changes.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Change
     - Expected saving
     - Cost
   * - The ECO stage routes its changed nets in a scratch window session, as the spare ECO does, and splices their wiring back, with the DRC check run per group of nearby changed cells
     - From 46,606 MB (R18) to about 20 GB or less. The spare window with 4,825 held nets peaked at 21,415 MB, and the 18 changed cells of R18 make smaller windows (inferred)
     - The ECO's database changes against 1.0, so the rebuild is a new baseline. Nets outside the windows keep their wiring exactly, where the whole-database reroute may change them. Pin access in the scratch session took 10 min 26 s at 4 threads, against 7 min 20 s at 8 in R18. The window session can keep 8 threads, since they do not add to the retained memory. The DRT-1231 retry moves into the scratch session
   * - The ECO's extraction moves out of the routing session into one of its own, reading the written ``6c_eco.odb``
     - The router holds 44,298 MB when it ends (R18), and extraction now adds to that. Its own share was not measured. In the second build the maximum resident set equals the router's peak, so extraction stayed below it there
     - A database read (638 to 872 MB and a few seconds, measured). The SPEF should be the same and must be compared once
   * - The route and ECO stages check the available memory when they start and fail at once below 47,000 MB
     - Nothing in the peak. A stage that cannot fit fails in seconds, not after 30 to 90 minutes with exit 137
     - None in results
   * - The detailed route keeps 8 threads
     - 
     - At 4 threads the passes would take about twice their 85 minutes, for at most the workers in flight (the 5,186 MB between the second pass's peak and its end in R18, inferred)

No option of this router version bounds what the first pass keeps, so the
main detailed route stays near 46.7 GB until a larger machine or a newer
router is taken. We looked at each option of ``detailed_route``:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Option
     - Effect on the peak
   * - ``-droute_end_iter``
     - None. The peak is made in the first two passes, and R18 needed six, the last two of them short
   * - ``-no_pin_access``, ``-via_in_pin_bottom_layer``, ``-via_in_pin_top_layer``, ``-via_access_layer``, ``-min_access_points``
     - Pin access only, which stays near 1 GB. ``-no_pin_access`` with the access points of an earlier ``pin_access`` would save 5 to 7 minutes
   * - ``-or_seed``, ``-or_k``
     - None expected. They change the net order and so the result
   * - ``-bottom_routing_layer``, ``-top_routing_layer``
     - Already M2 to M7 through ``set_routing_layers``. Fewer layers would change the result and are not a memory fix
   * - ``-clean_patches``, ``-save_guide_updates``, ``drt::detailed_route_set_default_via``
     - None. They act on the result after routing or on via choice
   * - ``-distributed`` with ``-remote_host``, ``-cloud_size`` and ``-shared_volume``
     - Moves the workers to other hosts, which this project does not have
   * - ``set_thread_count``
     - Little, as above
   * - ``MALLOC_ARENA_MAX``
     - None on the DRC check (measured), so not expected on the router

This version has no guide coarsening option.

An ECO's own routing
~~~~~~~~~~~~~~~~~~~~

An ECO stays under 40 GB because neither its scratch route nor its DRC check
sees the whole block. The scratch session holds as regular nets only those
with wiring in the window, leaves every other net out and drops the cells
outside the window that no held or touched net reaches, so only the regions
that these nets cross carry anything. The retransmit mark ECO routes each
half of the die in a window of its own: the south window held 15,234 nets
and peaked at 20,233 MB, the north window 21,740 nets and 22,701 MB (run
record Retransmit mark ECO). One window round both halves held 45,416 nets and had
grown to 27 GB a tenth into its first pass when we stopped it. The router's
memory follows the held nets, about 1.3 MB each at the end of the first pass
in these windows, so a window of more than about 25,000 held nets would
pass 40 GB. The DRC check runs on 25 um tiles, each near 6 GB, since it
grows by about 6 MB per um2 of box: the spare ECO's one box of 6,944 um2
held 35.9 GB, and one box round both lanes of the retransmit mark ECO would
have been some 10,000 um2.

A whole-database ``detailed_route`` is what does not fit: at 4 threads it held
40.1 GB a fifth of the way through its first pass (run record Spare ECO to a
routed database). Nothing else may run beside the scratch route's first pass
or the DRC check on a machine of this size.

Known weaknesses
----------------

The known weaknesses and open items of the current release are listed once,
with their figures, in the release notes (Release 1.1, Known weaknesses and
open items). Two bear on integration. Hold inside the block keeps +10.2 ps
at FF on R20, and chip-level flat timing reads hold inside a block 4 to 6 ps
worse, so the chip must allow for it. The detailed router and the ECO
stage's reroute need about 47 GB for this block (see Router memory).
