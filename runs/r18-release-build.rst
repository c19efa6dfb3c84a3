R18: the release build of 1.0
=============================

R18 is the build that release 1.0 rests on. It is R17's design and flow,
built again from a clean checkout of commit fe93a65 into an empty build
folder by one ``make signoff``, on a machine with 15 cores and 47 GB whose
cache held nothing from earlier runs. Nothing that the run reads was edited
between the checkout and its end, and every stage ran at its own fixed
thread count. A CI run of the same commit (``.ci/run`` with an empty HOME,
exit 0 in 26 minutes) shared the machine during synthesis and placement, and
a four-minute spare ECO trial and two layout pictures ran during the own
checks; nothing ran beside the routing, the ECO stage or the sign-off run.

The flow
--------

Every stage gave R17's figures to the last printed digit, and the routed
layout picture drawn from ``final.def`` by ``flow/place_image.py`` is byte
for byte the same file as R17's (``runs/img/layout.png``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ps)
     - Hold (ps)
     - Notes
   * - Synthesis
     - 263
     -
     -
     - 164,952 cells, 18,532 flops (Yosys statistics)
   * - Floorplan, grid, scan swap
     - 97
     -
     -
     - 18,472 flops swapped to scan, 60 with an asynchronous reset kept
   * - Global placement, stitching
     - 442
     - -22.5
     -
     - chains of 2,627 flops (2,628 in chain 6) and 82 in chain 7
   * - Placement
     - 177
     - +71.7
     - -12.5
     - scan enable tree of 674 leaf buffers over 18,472 pins
   * - Tree
     - 425
     - +46.9
     - +12.7
     -
   * - Global route
     - 550
     - -85.0 before repair, +16.2 after
     - +7.9
     - no overflow
   * - Detailed route
     - 5,508
     -
     -
     - 0 violations, peak 46.7 GB
   * - ECO stage
     - 2,842
     - -11.8 extracted before, +13.2 after
     - +0.6 before, +10.2 after
     - 16 cells added, 2 resized, 79 nets rerouted in one attempt
   * - Fill, final netlist, GDS
     - 441
     -
     -
     -

The stages took 10,748 s (2 h 59 min) in all. The detailed route ran its
0th pass down to 55,283 violations and ended with none; the ECO stage read
the routed database at -11.8 ps of setup (TNS -0.2 ns) and +0.6 ps of hold,
repaired slew, setup and hold to its 10 ps margins, and rerouted 79 nets in
one attempt (29 minutes, peak 46.6 GB).

Layout
------

.. image:: img/layout.png

The own checks
--------------

``make signoff`` then ran ``flow/own_checks.py``, and every check passed:

.. code-block:: text

    vt           PASS  [0 s, build/tre_engine/own/vt.log]
    scan_shift   PASS  [1064 s, build/tre_engine/own/scan_shift.log]
    reset_x      PASS  [5 s, build/tre_engine/own/reset_x.log]
    floorplan    PASS  [7 s, build/tre_engine/own/floorplan.log]
    clock_tree_slow PASS  [93 s, build/tre_engine/own/clock_tree_slow.log]
    clock_tree_fast PASS  [83 s, build/tre_engine/own/clock_tree_fast.log]

* Vt: no SLVT cell in the netlists of synthesis, scan swap, stitching,
  placement, the tree, routing, the ECO and the final database; synthesis is
  100% LVT, the ECO's netlist 9.6% RVT, the final netlist 9.3% RVT of 440,961
  instances.
* Scan shift: all eight chains shift exactly in a full simulation of the
  final netlist (440,961 cells, 5,416 cycles, 1,040.7 s in Icarus).
* Clock tree at SS: ``clk`` 18,397 registers, late insertion 305.4 to
  387.8 ps, skew 82.3 ps, the 272 port registers within 17.8 ps of their
  mean of 340.7 ps; ``ring_clk`` 105.1 to 109.7 ps. At FF: ``clk`` 169.0 to
  229.8 ps, skew 60.8 ps.
* ``signoff/power_sources.toml`` matches the final DEF.

Sign-off
--------

``signoff run signoff/tre_engine.toml -j 8 --out build/signoff/tre_engine``,
the last step of ``make signoff``, took 61 minutes and ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tre_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check compared the project with the locked limits (2 of 2 items).
Every figure of ``runs/signoff.csv`` came out equal to R17's to the digits
recorded there:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``runs/signoff.csv`` (R17)
     - R18
   * - ``setup_slack_ns``
     - 0.013162
     - 0.013162
   * - ``hold_slack_ns``
     - 0.008222
     - 0.008222
   * - ``cell_area_um2``
     - 21104.9
     - 21104.856
   * - ``wire_length_um``
     - 1.03593e+06
     - 1,035,927.0
   * - ``power_mw``
     - 118.513
     - 118.513
   * - ``synth_cells``, ``timed_endpoints``
     - 164942, 76153
     - 164942, 76153
   * - ``exceptions``, ``excepted_endpoints``
     - 15, 340
     - 15, 340
   * - ``core_area_um2``, ``die_area_um2``
     - 37120.1, 38837.5
     - 37120.111, 38837.519
   * - ``bench_ack_rate_mps``, ``bench_release_rate_mps``, ``bench_latency_cycles``
     - 805.67, 805.67, 16
     - 805.67, 805.67, 16
   * - ``period_ns``, ``max_delays_ns``
     - 1.2412, 1.2412
     - 1.2412, 1.2412

The README's other figures were read from the run's report and agree with
it: setup at ``func`` SS, TT and FF +13.2, +202.9 and +256.6 ps; hold +8.2,
+11.8 and +9.9 ps; ``shift`` setup at SS +982.1 ps; clock slew at TT
38.7 ps; port skew of ``clk`` 19.6 ps at SS; drop 1.82% on VSS (12.7 mV)
and 1.59% on VDD; 1.90 M vias; 0 router and 0 judged DRC violations; lines
99.8% and branches 99.2% covered; mutants 27 of 30 and 19 of 20 caught, with
survivors 3, 12, 21 and 109; the rtl check 7 of 7 items, with 157 of 59,811
compare points on 20,000 random cycles.

Release run
-----------

With every check passed, ``signoff run signoff/tre_engine.toml --release -j 8
--out build/signoff/release`` ran on the same database and files, with the
release bars applied and nothing open (``signoff/pending`` is empty), and
took 54 minutes::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tre_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report (``build/signoff/release/report.json``) has ``release`` set, no
check left out, and the same figures as the run above.

Not run
-------

The hand-off views were not rebuilt from R18's database; they were built
and checked on R17's (run record Views check). The spare ECO's detailed
route was not run (run record Spare ECO on the global route).
