R16: the timing ECO on the routed database
==========================================

R15's routed database missed setup by 20.1 ps on 41 endpoints and kept only
3.2 ps of hold, and its ECO stage stopped in the reroute on a pin without an
access point (DRT-1231). R16 is the same design and flow up to detailed
routing, with a reworked ECO stage. ``make gds`` at 538d94f kept every stage
through global routing from R15's build (their inputs were unchanged), ran
the detailed route again because its script gained a netlist output, and ran
the new ECO stage.

The ECO stage
-------------

``flow/eco.sh`` runs the edits in one OpenROAD session (``flow/eco.tcl``)
and the detailed route of the result in sessions of their own
(``flow/eco_route.tcl``). Three things changed against R15:

* Setup repair aims at +10 ps and hold repair at +10 ps, in place of 0 and
  15 ps. R15's 15 ps took 525 hold buffers, and the reroute of their
  neighbours was what reached the router's memory limit.
* New and resized cells keep one free site on each side while they are
  legalized, and only the nets of the changed cells and of the cells within
  two sites of them in their row are rerouted. R15 rerouted the neighbours
  in three rows and 6 um across, 22,429 nets.
* When the router stops on a pin without an access point, the nets of that
  pin's cell lose their wires too, and routing starts again from the edited
  database, up to four times.

The detailed route came out the same as R15's (the router runs at a fixed 8
threads), so the ECO started from the same figures.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Extracted start
     - setup -20.1 ps, TNS -0.35 ns, 41 endpoints; hold +3.2 ps
   * - Slew repair
     - 14 buffers on 11 nets
   * - Setup repair to +10 ps
     - 77 endpoints below the margin; 32 resized (9 up, 23 to a faster Vt), 2 buffers; +12.2 ps on the start's parasitics
   * - Hold repair to +10 ps
     - 29 endpoints; 27 buffers; +10.0 ps
   * - Legalization
     - 43 cells added, 25 resized, none moved; largest move 2.0 um
   * - Nets rerouted
     - 334, then 10 more on the second attempt
   * - First routing attempt
     - stopped on DRT-1231 at the scan enable of lane 0's ``flags.gsize[114][1]`` and lane 1's ``flags.age[16][1]``
   * - Second attempt
     - 0 violations after 37 minutes, peak 46.4 GB; 1,030.4 mm of wire
   * - Extracted result
     - setup +12.0 ps, TNS 0; hold +6.3 ps; no slew, capacitance or fanout miss

The stopping pin is the same flop as in R15, although in R16 neither it nor
any cell within two sites of it was changed, so the stop does not come from
a neighbour's move. Destroying that flop's nets and routing again cleared
it, as the ECO notes in the timing-closure guidance of the sign-off
documentation describe.

The stage ran for 70 minutes. The stage tool marks a stage as failed on any
error line in its output, and the first attempt's DRT-1231 lines were copied
into it, so ``make`` stopped after the ECO although its database was
complete and clean. 05c03c4 keeps a stopped attempt's log in a file of its
own. The final and GDS stages were then run on the ECO's database by ``make
-o eco gds``, which runs their stage commands without rerunning the ECO.
The ECO stage itself has not yet been run again with the corrected script;
the change affects only its log.

The router's memory is the limit of this machine. Both the full detailed
route and the ECO's reroute of 344 nets peaked at 46.4 GB of 47 GB, since the
router's first iterations walk the whole block whatever the number of nets.

Layout
------

.. image:: img/layout.png

Sign-off
--------

``signoff run signoff/tre_engine.toml -j 8 --record`` on the final database
(64 minutes) ended in SIGNOFF FAIL with 26 checks passed. Slack failed only
on its pending row, which R15's miss had left and under which nothing failed
any more; the row is now removed. The rtl check stays open on its row. Every
other check passed.

.. list-table::
   :header-rows: 1

   * - Item
     - R15 (no ECO)
     - R16
   * - Setup, func SS
     - -20.1 ps, 41 endpoints
     - +12.0 ps (``_304033_`` to lane 0's ``stage_flight[13]``)
   * - Setup, func TT and FF
     - +214.2 and +264.2 ps
     - +214.3 and +264.4 ps
   * - Hold, func SS and TT
     - +13.1 and +14.2 ps
     - +12.8 and +17.5 ps (``ack0_data[4]`` to ``ack_in.capture_flow[4]`` at both)
   * - Hold, func FF
     - +3.2 ps
     - +6.3 ps (lane 1's ``stage_flow[7][0]`` to a window register file's ``wen_in``, estimate)
   * - Clock slew at TT
     - 38.8 ps
     - 38.6 ps
   * - Static IR drop
     - 1.84%
     - 1.84% (12.9 mV, estimate)
   * - Power at the bench workload
     - 117.2 mW
     - 117.2 mW (estimate)
   * - Cell area (sign-off's figure)
     - 
     - 20,776 um2
   * - Wire
     - 1,030.2 mm
     - 1,030.4 mm
   * - rtl
     - 7,504 of 16,954 next states not shown
     - the same

The own checks (``flow/own_checks.py``) pass: the Vt report, the scan shift
through every chain (923 s), the reset simulation, the floorplan check and
the clock tree at both corners. ``clk`` at SS has 313.4 to 384.7 ps of
insertion and 71.3 ps of skew, with the port registers within 20.8 ps of
their mean; at FF 176.0 to 221.9 ps and 45.9 ps. ``signoff/power_sources.toml``
matches the final DEF.

The hold margin left in the block is 6.3 ps, above the 5 ps asked for in the
integration notes but below the ECO's 10 ps aim: the reroute took back
3.7 ps. The worst hold path ends at a register file, whose view is typical
only.

Hand-off views
--------------

``make -o eco views`` built every view from the final database: GDS with
every referenced cell merged except ``fakeregfile_128x64`` (10 placed, for
the chip to fill), LEF, Liberty at func SS, TT and FF and shift SS, both
netlists, SPEF, both SDCs and the Vt report over every stage's netlist (0
SLVT at every stage). ``make -o eco check-views`` then failed with 37
mismatches out of four models. Each model has 384 or 386 timed ports.

* ``ring_in_data[35]``, ``[39]`` and ``[41]`` to ``[47]``: the model's setup
  and hold differ from the block's own timing by 5.1 to 6.1 ps, against the
  check's tolerance of 5 ps, in every model.
* ``scan_in[3]`` in the func models: the model's setup is -139.4 ps and its
  hold +189.9 ps at SS, where the block reads -69.8 and +112.5 ps.

Both were within tolerance on the tree database, so they come with the
routed wires. Neither has been looked into.

Not run
-------

* The ECO stage with 05c03c4's script. Its database would be the same, but
  ``make`` will run the stage again before the final stage.
* The spare-cell ECO on this routed database: its detailed route needs the
  router's 46 GB, and there was no time left for it in this run.

Synthesis names
---------------

After this run, the synthesis script names the flops of widened one-bit
register arrays as the RTL does (``stage_granted[6]`` in place of
``stage_granted[6][0]``). A synthesis with it (``TRE_SYNTH_OUT=build/synth_try
flow/synth.sh``) gave the same 162,912 cells and 21,165.2 um2 as R16's, with
4,078 nets and flops renamed by the script. It has not been taken through the
flow or the rtl check.
