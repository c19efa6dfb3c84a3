Release notes
=============

``tre_engine`` is released as a block with its hand-off views. Each release
below names the commit that builds it, how it was built and signed off, its
figures and what is still open.

Release 1.1
-----------

Release 1.1 is a new layout of the whole block, R20, from RTL that fixes the
lost retransmit mark of design review row B6 and seven faults at the ports and
registers. R20's final database gave SIGNOFF PASS with 28 checks (run record
R20: the layout of release 1.1 with every mend).

What changes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - What a user sees
   * - Retransmit mark (B6, high)
     - A mark from the ack accepted at edge k reaches every pop at k + 4 or later. In 1.0 a grant popped at k + 4 or k + 5 left without bit 12, and the flow stalled until closed.
   * - Entry to RECOVERY or CWR after idle time (medium)
     - A stored next send behind now is not valid, so the grant starts from now's slot. In 1.0 a next send 2048 to 4095 slots behind now put the grant at the horizon, about 127 cycles late.
   * - Slot width change with grants queued (high)
     - The drain slot is carried into the new unit, so queued grants leave in slot order within the horizon. In 1.0 they could wait up to 2^31 ticks.
   * - Ring node's view of the core reset (high)
     - Every request for the node gets exactly one response whatever the phase of ``rst_n``. In 1.0 a reset inside a flip-flop's setup window could lose a request, answer it twice, or put a malformed frame on the ring.
   * - Lane 1 counters with ``LANES`` = 1 (low)
     - They read 0 with status 0, where 1.0 answered status 1.
   * - Calendar assertions (low)
     - They hold after every legal reset. Nothing changed at the ports.
   * - Core reset against a ring access (high)
     - A request that the ring node starts just before it sees the core reset gets status 3 and is remembered as a drop, whatever the delays of the reset paths. In 1.0 and R19, after an odd number of answered accesses, a reset path delay longer than the time from the fall to the request's edge let the core side's cleared acknowledge complete the access with status 0 and the previous access's data.
   * - Entry to RECOVERY or CWR with no paced grant (low)
     - The entry restarts the age of the stored next send, as the interface gives. In 1.0 and R19 the age was kept, so a grant after the next toggle of bit 30 of the time base could be due at once instead of at its stored slot.

The interface states the rules of 1.1 alone. The release build of 1.0 is at
commit fe93a65 (Release 1.0 below).

How it is built and signed off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same flow as 1.0 builds R20 from the new RTL (``make gds``,
``make signoff``), with three changes. The SDC gives ``rst_n`` an input
delay on ``ring_clk``, because the ring node's synchronizer now samples it at
a D pin. A Vt ECO stage (``make vt``) after the timing ECO swaps RVT cells on
the last setup misses to LVT cells of the same outline, without rerouting
(integration notes, section Timing ECO); in R20 it found nothing to swap. The
reset crossing of ``rst_n`` names the ring node's synchronizer by its first
stage only. The retransmit mark ECO on R18's database (run record Retransmit
mark ECO) is not used, and its files run at commit 4bb94b8 (integration
notes, section All-layer ECO scripts).

R20 ran ``make gds`` from synthesis into an empty build folder, on the RTL of
commit 1357c22 and the flow of 888506e and 9163ffb, which later commits
leave unchanged. The timing ECO stage was cut short once and ran again from
its start, and every other stage ran once. On its final database:

#. ``make power-sources``: ``signoff/power_sources.toml`` matches the final
   DEF;
#. the project's own checks (``flow/own_checks.py``): the Vt report, the scan
   shift simulation through all eight chains, the four-state reset
   simulation, the floorplan check and the clock tree at SS and FF, all PASS;
#. ``make views`` and ``make check-views``: VIEWS PASS in all four models;
#. ``signoff run signoff/tre_engine.toml --record -j 8``: SIGNOFF PASS, 28
   checks passed, with frozen, antenna, rebuilt, levels, faults and record
   not applicable, in 6,300 s. It wrote ``runs/signoff.csv`` afresh.

With every check passed, ``signoff run signoff/tre_engine.toml --release
-j 8 --out build/signoff/release`` ran on the same database: SIGNOFF PASS,
29 checks passed, with the release bars applied, nothing open and the record
check holding every figure within 2% of ``runs/signoff.csv``, in 104
minutes.

Figures
~~~~~~~

From R20's sign-off run (``build/signoff/tre_engine/report.json``) and own
checks. Figures that include the register files rest on their typical-only
timing view and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Target
     - R20
   * - Clock ``clk``
     - 805.66 MHz (1.2412 ns)
     - met
   * - Setup WNS, ``func`` at SS, TT, FF
     - >= 0
     - +3.1, +202.5, +255.9 ps (TNS 0)
   * - Setup WNS, ``shift`` at SS
     - >= 0
     - +1,043.9 ps
   * - Hold WNS at SS, TT, FF (both modes)
     - >= 0, 5 ps kept in the block
     - +13.9, +16.5, +10.2 ps
   * - Clock tree ``clk`` at SS (own check)
     - skew <= 124 ps, insertion <= 450 ps
     - skew 56.5 ps, 328.6 to 385.1 ps; port registers within 17.9 ps
   * - Clock slew at TT
     - <= 60 ps
     - 32.2 ps
   * - Static IR drop, VSS and VDD
     - <= 3%
     - 1.82% (12.7 mV) and 1.43% (10.0 mV), estimate
   * - Power, bench workload
     - reported
     - 118.8 mW, 74.8 mW of it in the register files, estimate
   * - Vt
     - no SLVT
     - 0 SLVT in every stage's netlist; final netlist 90.7% LVT
   * - Cells
     -
     - 165,823 synthesized and 10 macros, 18,545 registers, 21,225.7 um2; 441,715 final instances, 262,307 of them fill and decap
   * - Core, die
     -
     - 235.818 x 157.410 um, 240.138 x 161.730 um; utilization 65.2%
   * - Routing
     - M1 to M7 signal, M8 and M9 supply
     - 1,040.4 mm of wire, 1.91 M vias, 0 router violations
   * - DRC, LVS, equivalence, RTL against netlist, gate-level simulation, crossings
     - clean
     - pass; 153 of 59,868 RTL compare points rest on random cycles
   * - Ack and release rate, latency
     - >= 805.66 M/s, <= 16 cycles
     - 805.67 M/s, 805.67 M/s, 16 cycles
   * - Coverage
     - 90% of lines and branches
     - 99.805% and 99.255%
   * - Mutants
     - 85% (26 of 30), and 70% (14 of 20) in control logic
     - 29 of 30, 20 of 20 with one more proved equivalent

Known weaknesses and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/pending`` is empty: no sign-off check is open.

* Setup is met only after the timing ECO stage, and by +3.1 ps at ``func``
  SS. The routed database before it missed by 16.1 ps on 48 endpoints on the
  flow's extraction. The worst path ends at
  ``lane_slice[1].lane_unit.stage_flight[10]``, and has no RVT cell left to
  swap.
* Hold keeps +10.2 ps at FF and +13.9 ps at SS inside the block, above the
  5 ps asked for. Chip-level flat timing reads hold inside a block 4 to 6 ps
  worse, so the chip must allow for it.
* The RTL comparison passes, but 153 of its 59,868 compare points rest on
  random simulation, not proof. Its RTL reader needs about 29 GB.
* The router peaked at 46.2 GB in R20's detailed route and 46.7 GB in its ECO
  reroute, with a 24 GB swap file on a 47 GB machine. The ECO reroute's first
  attempt stopped on a pin without an access point, and the stage's second
  attempt routed that cell's nets afresh (run record R20).
* The timing models' clock to output lies up to 7.8 ps above the block's own
  at SS, within the views check's 10 ps, for a reason not found (run record
  Views check).
* Mutant 3 survives and is proved unobservable at the ports (run record
  Mutant survivors). Mutant 108 of this draw changes the grant write of
  ``gsize`` for flow 251 of lane 0 only in a cycle with an open of that flow,
  which the command unit never makes. The sign-off run on R20 proved it
  equivalent; a run of the same check on the sources beside the router had
  left it undecided (run record R20).
* The reference model clears the stale bit on an entry to RECOVERY or CWR
  from OPEN, where the RTL keeps it and the interface says nothing of it. The
  next grant's slot can differ only if the flow was stale at the entry and
  its slot then falls 2048 or more slots behind while the age stays below 2.
  No test reaches this.
* The bench ``ring_reset_split`` runs ``clk`` at 1.242 ns, since its time
  precision of 1 ps rounds the half period. The bench ``ring_reset_delay``
  keeps 1.2412 ns with a precision of 100 fs.
* The crossings check needs the routed database, so CI's early sign-off does
  not run it.
* The clean-checkout ``make signoff`` was not run for this release. R20's
  stages ran in two parts, the second from the build folder that the first
  left, and on this machine they take about 7.5 hours before sign-off.
* Every figure that includes the register files rests on their typical-only
  timing view and is an estimate: timing at SS and FF, power and drop.
* The functional limits of the design, such as the missing retransmit timer
  and the eight-segment limit per ack, are listed in the tre_engine
  specification.

Release 1.0
-----------

Release 1.0 of ``tre_engine`` is the block that these documents describe: the
congestion-reactive flow scheduler with two ack lanes, NewReno and RTT state
for 512 flows, pacing, a calendar per lane and the release formatter, built
flat on ASAP7 with LVT and RVT cells only at 805.66 MHz, with ten
``fakeregfile_128x64`` register files.

The commit
~~~~~~~~~~

The tag ``v1.0`` is on the commit that adds this document. Its RTL, bench,
reference model, constraints, flow scripts, sign-off configuration and
Makefile are those of commit fe93a65, on which the release build R18 ran;
the commits between fe93a65 and the tag change only the documents under
``doc/``, the run records under ``runs/``, the README and the spare ECO's
patch in ``eco/``, none of which any stage of ``make signoff`` reads.

What 1.0 contains
~~~~~~~~~~~~~~~~~

The repository holds what builds the block from the kit and the installed
tools:

* ``rtl/``: the SystemVerilog of the block, at the RTL of commit 80fb079;
* ``tb/``, ``model/`` and ``tests/``: the testbench, the Python reference
  model that generates its vectors, and the tests of the project's own checks;
* ``constraints/``: the SDC of the ``func`` and ``shift`` modes and the flow's
  own SDC;
* ``flow/`` and the ``Makefile``: every stage from synthesis to GDS, the
  timing ECO stage, the metal-only spare ECO, the hand-off views and the
  project's own checks;
* ``signoff/``: the sign-off configuration, the specification's locked
  limits, the bump feed points and the (empty) list of open items;
* ``doc/``: the specification, the interface, the design review, the
  integration notes and this document; ``runs/``: the run records.

The hand-off views are not committed. ``make views`` builds them from the
final database into ``build/tre_engine/views``: the merged GDS, the LEF
abstract, Liberty models at SS, TT and FF for ``func`` and at SS for
``shift``, the netlist with and without physical cells, SPEF at each
extraction corner, the mode SDCs and the Vt report (tre_engine integration
notes, section Hand-off views).

How it was built and signed off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release build is run R18 (run record R18: the release build of 1.0). A
clean checkout of commit fe93a65, with ``build/`` an empty folder, ran one
``make signoff``. A CI run shared the machine during synthesis and placement,
and a four-minute spare ECO trial and two layout pictures during the own
checks; nothing ran beside the routing, the ECO stage or the sign-off run:

#. every stage from synthesis to GDS (``make gds``): synthesis, floorplan,
   power grid, scan swap, global placement, chain stitching, placement with
   the scan enable tree and the spare cells, the clock trees, global and
   detailed routing, the timing ECO stage, fill and the GDS, in 10,748 s;
#. the check that ``signoff/power_sources.toml`` matches the final DEF;
#. the project's own checks (``flow/own_checks.py``): the Vt report over
   every stage's netlist, the scan shift simulation through all eight chains,
   the four-state reset simulation, the floorplan check and the clock tree at
   SS and FF, all PASS;
#. ``signoff run signoff/tre_engine.toml -j 8``: SIGNOFF PASS, 29 checks
   passed, with frozen, antenna, rebuilt, levels and faults not applicable,
   in 61 minutes.

Every figure of that run equals R17's, on which ``runs/signoff.csv`` was
recorded, and the record check holds all 18 within 2%. Each stage printed
R17's slack to the last digit, and the layout picture drawn from R18's final
DEF is the same file as R17's.

With every check passed, ``signoff run signoff/tre_engine.toml --release
-j 8 --out build/signoff/release`` ran on the same database: SIGNOFF PASS,
29 checks passed, with the release bars applied and nothing open, in 54
minutes, and the same figures.

Figures
~~~~~~~

From R18's sign-off run (``build/signoff/tre_engine/report.json``), at
commit fe93a65. Figures that include the register files rest on their
typical-only timing view and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Target
     - R18
   * - Clock ``clk``
     - 805.66 MHz (1.2412 ns)
     - met
   * - Setup WNS, ``func`` at SS, TT, FF
     - >= 0
     - +13.2, +202.9, +256.6 ps (TNS 0)
   * - Setup WNS, ``shift`` at SS
     - >= 0
     - +982.1 ps
   * - Hold WNS at SS, TT, FF (both modes)
     - >= 0, 5 ps kept in the block
     - +8.2, +11.8, +9.9 ps
   * - Clock tree ``clk`` at SS (own check)
     - skew <= 124 ps, insertion <= 450 ps
     - skew 82.3 ps, 305.4 to 387.8 ps; port registers within 17.8 ps
   * - Clock slew at TT
     - <= 60 ps
     - 38.7 ps
   * - Static IR drop, VSS and VDD
     - <= 3%
     - 1.82% (12.7 mV) and 1.59% (11.1 mV), estimate
   * - Power, bench workload
     - reported
     - 118.5 mW, 74.8 mW of it in the register files, estimate
   * - Vt
     - no SLVT
     - 0 SLVT in every stage's netlist; final netlist 90.7% LVT
   * - Cells
     - 
     - 164,942 synthesized, 18,532 registers, 173,263 placed, 21,104.9 um2
   * - Core, die
     - 
     - 235.818 x 157.410 um, 240.138 x 161.730 um; utilization 64.8%
   * - Routing
     - M1 to M7 signal, M8 and M9 supply
     - 1,035.9 mm of wire, 1.90 M vias, 0 router violations
   * - DRC, LVS, equivalence, RTL against netlist, gate-level simulation
     - clean
     - pass; 157 of 59,811 RTL compare points rest on random cycles
   * - Ack and release rate, latency
     - >= 805.66 M/s, <= 16 cycles
     - 805.67 M/s, 805.67 M/s, 16 cycles
   * - Coverage
     - 90% of lines and branches
     - 99.8% and 99.2%
   * - Mutants
     - 85% (26 of 30), and 70% (14 of 20) in control logic
     - 27 of 30, 19 of 20

Known weaknesses and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/pending`` is empty: no sign-off check is open. These are the known
weaknesses and the work not done, each with its figure and its run.

* The spare ECO had not run to a routed database at release. It mapped its
  patch onto spares and global-routed it on R18's final database (run record
  Spare ECO on the global route, section On the release database); its
  detailed route on the whole database needed the router's 46 GB. After
  release, on main (a18da8a), the ECO routes its nets in a scratch window
  that holds the nets near them as regular, routed nets, and reaches a
  routed, extracted and streamed database on R18's final database, on which
  every sign-off check but record passes or has nothing to judge in split
  runs, routing, frozen, equiv and rtl among them (run record Spare ECO to a routed database). It has no
  whole sign-off run: one at eight cores ran out of memory. The released
  design and its views are unchanged by this.
* At release the hand-off views had been built and checked on R17's final
  database (``make -o gds views`` and ``make check-views`` at d26cf71,
  VIEWS PASS in all four models), not rebuilt from R18's. After release, on
  main at e9f171c, they were built from R18's final database and checked:
  VIEWS PASS in all four models (run record Views check, section The views
  on R18). The released views are what ``make views`` builds from the
  release build.
* Setup is met only after the timing ECO stage: +13.2 ps at ``func`` SS, and
  -11.8 ps on 39 endpoints on the routed database before it (R18, as R17).
* Hold keeps +8.2 ps at SS and +9.9 ps at FF inside the block (R18 sign-off),
  above the 5 ps asked for. Chip-level flat timing reads hold inside a block
  4 to 6 ps worse, so the chip must allow for it.
* The timing models' clock to output lies up to 7.7 ps above the block's own
  at SS, within the views check's 10 ps, for a reason not found (run record
  Views check).
* The RTL comparison passes, but 157 of its 59,811 compare points rest on
  random simulation, not proof (R18's rtl check, as in R17). Its RTL reader needs about
  29 GB.
* The router peaked at 46.7 GB in R18's detailed route and 46.6 GB in its ECO
  reroute, on a 47 GB machine. A larger netlist needs more memory.
* Mutant survivors 3, 12, 21 and 109 (27 of 30 and 19 of 20 caught, within
  the bars). 3 and 109 are proved unobservable at the ports; 12 and 21 differ
  only in what the interface leaves open (run record Mutant survivors).
* Every figure that includes the register files rests on their typical-only
  timing view and is an estimate: timing at SS and FF, power and drop.
* Found after release (design review row B6, rated high): a retransmit mark
  made by the ack accepted at edge k is lost when its waiting grant is popped
  at edge k + 4 or k + 5, and the flow then stalls until it is closed.
  Release 1.1 fixes it in the RTL (Release 1.1 above).
* The functional limits of the design, such as the missing retransmit timer
  and the eight-segment limit per ack, are listed in the tre_engine
  specification.
