R09: ABC script and carry map for the frozen RTL
=================================================

R09 is a study of synthesis settings on the frozen RTL (23f24e0), made at
commit cbf384d beside R08 and not taken into the main line. R07 and R08 left
setup 178 ps short after placement repair, and the worst paths were the due
set's pick into the pop head, the cycle-5 window loop and the calendar insert.
We wanted to know how much of that synthesis alone gives away.

Each variant was synthesized with the project's ``make synth`` and timed in
OpenSTA on the unplaced netlist at the slow corner with the functional
constraints, zero wire and ideal clocks. Paths into the register files rest on
their typical-only view, so those figures are estimates.

Cause
-----

The carry chains do not come from the adder map or from ``-noabc``. ORFS
already maps carries with its Kogge-Stone map when ``SYNTH_OPERATIONS_ARGS``
is empty. The speed script of ABC (``ABC_AREA = 0``) builds the window loop's
carry from compound cells, an eight-cell AO21, AO32 and OA211 chain on the
worst path. The area script maps with ``map -B 0.9`` onto NAND, NOR and AOI
cells, which are faster here. ABC is not given the clock period by either
script, so its ``-D`` has no effect.

Variants
--------

.. list-table::
   :header-rows: 1

   * - ABC script, carry map, options
     - Cells
     - Area (um2)
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - speed, Kogge-Stone (R07 and R08)
     - 145,176
     - 19,957.7
     - -26.5
     - -0.106
     - 11
   * - speed, Brent-Kung
     - 143,212
     - 19,772.5
     - -70.2
     - -3.53
     - 276
   * - area, Kogge-Stone
     - 154,529
     - 20,418.3
     - +130.4
     - 0
     - 0
   * - area, Brent-Kung
     - 151,931
     - 20,215.1
     - +108.8
     - 0
     - 0
   * - area, Sklansky
     - 152,069
     - 20,260.1
     - +113.7
     - 0
     - 0
   * - area, Brent-Kung, without ``-noabc``
     - 140,635
     - 19,057.2
     - -76.3
     - -41.7
     - 918
   * - area, Kogge-Stone, 1 fF ABC load
     - 152,147
     - 20,232.9
     - +109.9
     - 0
     - 0
   * - area, Brent-Kung, 1 fF ABC load
     - 149,331
     - 20,025.5
     - +96.7
     - 0
     - 0

The size limit is 150,000 synthesized cells (1.5 times the planned 100,000),
so only the last area variant fits, with 669 cells to spare. It uses
``ABC_AREA = 1``, ``SYNTH_OPERATIONS_ARGS = -booth`` (which makes ORFS leave
out its Kogge-Stone map, so carries get Yosys's Brent-Kung map) and
``ABC_LOAD_IN_FF = 1.0`` in place of the platform's 3.9 fF, about one flop
input and a short wire. The lower load removes about 2,600 buffers. The
netlist has no SLVT cell (21% LVT, 79% RVT).

Global placement
----------------

The chosen variant was taken through ``make gplace`` (the stage's own report
after electrical repair, before timing repair), against the R07 setting:

.. list-table::
   :header-rows: 1

   * - Figure after global placement
     - R07 setting
     - Area script, Brent-Kung, 1 fF
   * - WNS (ps)
     - -323.4
     - -268.0
   * - TNS (ns)
     - -466.8
     - -293.4
   * - Failing endpoints
     - 3,883
     - 3,808
   * - Due set pick (ps)
     - -289.4
     - -172.9
   * - Window loop (ps)
     - -175.4
     - -49.9
   * - Calendar insert (ps)
     - -234.0
     - -168.6
   * - Slot shift into next send (ps)
     - -100.0
     - -56.2
   * - Core (um)
     - 235.818 x 157.410
     - 236.196 x 157.680

At this stage the worst group is the flow state lookup into ``stage_flight``,
a wide select, and not one of the four groups above.

Not run
-------

Detailed placement, timing repair, the clock tree, routing, the testbench on
the netlist and equivalence were not run on this variant. The floorplan stage
sizes the core from the synthesized area, so the 0.4% larger netlist moves the
outline away from the one fixed at freeze, and the next run must hold the
frozen outline instead. The Han-Carlson map and ORFS's wrapped operators
(``SYNTH_WRAPPED_OPERATORS``) were not tried.
