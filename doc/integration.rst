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
