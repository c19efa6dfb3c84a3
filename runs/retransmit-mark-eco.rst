Retransmit mark ECO
===================

These runs make release 1.1's fix of design review row B6 as an ECO on R18's
final database (the release build of 1.0, commit fe93a65), in
``build/retransmit_mark``; the stages of 1.0 are unchanged, and ``make gds``
keeps R18's database. The change, its bench and its placement are done, and
the south half of the die routes clean. The north half does not yet: its
router ends with no violation, but it changes held nets beyond its window,
which the route script refuses (section Where it stands), so there is no
routed result of the final patch and no sign-off run of the ECO's
configuration. The machine had 15 cores and 47 GB, and every OpenROAD session
ran at four threads:

.. code-block:: text

    make mark-synth               # the patched RTL and bench in build/retransmit_mark, synthesized
    make mark                     # mark-place, mark-route, then the result read back, timed, checked, streamed
    make signoff-mark-function    # lock, design and bench of the ECO's configuration

The change
----------

The grant step of an ack accepted at edge k sees pops up to edge k + 3, and
its retransmit mark reaches the flags at edge k + 6, where the pop side
forwards it to a pop in the same cycle. A grant popped at k + 4 or k + 5 left
without the mark. In each lane a flip-flop now marks a head loaded at the last
edge, and the head takes the mark of grant stage 5 or 6 when its flow
matches. The patched RTL synthesizes to 165,497 cells against the frozen
RTL's 164,942; the two ``head_fresh`` flip-flops are the only new registers,
and the rest of the difference is ABC's mapping of an input that changed.

The ECO is all-layer, with 76 new cells (integration notes, Retransmit mark
ECO, gives the count of spares that decided it). ``flow/eco_cells.tcl``
placed them in the fill beside their anchors with every start cell locked:

.. code-block:: text

    eco_cells: 178637 start cells without fill
    Total cells:                      76
    total displacement         44.7 u
    max displacement            1.9 u
    eco_cells: 76 cells added, all 178637 start cells in place
    [INFO DPL-0001] Placed 262287 filler instances.

On the placement estimate the new paths have large margins: the worst, from
``stage_closed[5]`` of lane 0 through the grant's mark, the compares and the
buffer east into ``merge.merged_retx``, arrives at 1,006 ps against a required
time of 1,550 ps at SS, and the design's figures did not move (setup WNS
+52.0 ps and hold WNS +13.4 ps on the estimate, before and after).

The bench on 1.0 and 1.1
------------------------

The bench patch compares bit 12 with the 1.1 rule in every run and adds the
directed cases to ``test=newreno`` and ``test=reopen`` (integration notes,
Retransmit mark ECO). Each case also checks its own setup from the release
log (the pop edge against k, the wait in the merge, the slot), so a case
whose setup did not happen fails. With the frozen RTL and the patched bench,
``test=newreno``, ``test=reopen`` and ``test=regrant`` fail and the other nine
runs pass (``signoff run ... --only bench``, 13 of 16 items):

.. code-block:: text

    ERROR 38404.503 ns edge 30921: due set, lane 0, pop at k + 4: flow 169 popped at k + 4 and held 1 cycles
      has retransmit 0, expected 1
    ERROR 38486.475 ns edge 30987: due set, lane 1, pop at k + 5: flow 339 popped at k + 5 and held 0 cycles
      has retransmit 0, expected 1
    ERROR 38712.519 ns edge 31169: due set, lane 0, two marks at k + 4: flow 252 popped at k + 4 and held 1
      cycles has retransmit 0, expected 1
    ERROR 39734.685 ns edge 31992: calendar, lane 1, pop at k + 4: flow 421 popped at k + 4 and held 1 cycles
      has retransmit 0, expected 1
    ERROR 15664.725 ns edge 12612: close at k + 5, pop at k + 4, lane 0: flow 100 popped at k + 4 and held 0
      cycles has retransmit 0, expected 1
    ERROR 9023.130 ns edge 7265: flow 47 release (captured edge 7265): segments 4 retransmit 0, expected 4 1

The last line is the release check in ``test=regrant``, whose older case pops
at k + 4 and k + 5. The bench prints 30 errors a run at most; a build with a
higher limit showed the merge-hold cases failing as well (held 4 cycles, at
k + 4 and k + 5 on both lanes). Every case that expects a mark at k + 4 or
k + 5 fails on 1.0. The cases at k + 3 and k + 6, another flow's mark, a
dropped duplicate of the other lane, the close at k + 4 and the reopen pass
on 1.0, as they must, since the two releases agree there. They were shown
failing on broken copies of the 1.1 RTL instead, each with one fault,
in builds outside the sign-off:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Fault in the 1.1 RTL
     - Case that fails
   * - the mark taken without ``head_fresh``
     - merge hold with two marks at k + 3
   * - no flow compare
     - another flow's mark at k + 4 and k + 5
   * - a held head drops its mark
     - due set held on a tie, merge hold
   * - stage 5's mark tied to 0
     - every k + 4 case
   * - stage 6's mark tied to 0
     - every k + 5 case with one mark
   * - stage 5's mark from the request instead of the grant step
     - close at k + 4
   * - the ack's lane check removed
     - the dropped duplicate
   * - the open keeps the retransmit flag, and a mark lands on a closed flow
     - the open's grant after a close and reopen
   * - the stage valid bits removed from both marks
     - none

The last fault survives: with this bench's inputs an entry that is not valid
never carries a mark into stage 5 or 6, so the valid bits are not seen. It is
listed as a weakness. The reopen case failed only with two faults at once; no
single fault that we tried breaks it.

On the patched RTL the bench passes (16 of 16 items, the 12 runs in 18.9 s),
with 805.67 M acks/s, 805.67 M releases/s and 16 cycles of latency, coverage
reaches 99.802% of lines and 99.245% of branches (every new line and branch),
and the mutants check catches 27 of 30 and 20 of 20 in control logic. Its
survivors are 3, 12 and 21, as in R18's run, and none of the 52 drawn mutants
lies in the new logic. The reference model takes ``--release 1.0`` or
``1.1``; its 44 hand-worked cases pass, among them a pop at k + 3 to k + 6
under each release, and its vectors come out the same under both, since no
ack in them marks a waiting grant.

The scratch route
-----------------

The touched nets route in the spare ECO's scratch window (integration notes,
Metal-only ECO on the spare cells). Three attempts came first.

#. One window round all touched nets, with the spare ECO's rule for
   neighbours (any M1 or M2 shape within 0.1 um of a new cell) and a margin
   of 1 um: 248 neighbours were released, among them the scan enable's root
   and clock leaves, the window covered 23,811 gcells (20% of the die) and held
   45,416 routed nets. Pin access took 12 min 26 s; the router held 27 GB a
   tenth into its first pass, and we stopped it.
#. Neighbours on M1 only, inside the cell, a margin of one gcell, and one
   window for each half of the die. No net was released, the south window held
   10,552 nets and the router peaked at 17.5 GB, but 15 violations stayed from
   the fifth pass to the eleventh, and we stopped it. A held M2 wire over a new
   cell's pin was the cause seen in the spare ECO's first run.
#. Neighbours on M1 or M2, or a via from either, inside a new cell: 131 nets.
   The south half routed clean. The north half stopped 6 minutes into its
   first pass on ``[ERROR DRT-1231] Pin spare_06_06_sdfh_l_15/D does not have
   access point``, a spare flip-flop whose tie net the ECO did not touch. The
   route script now leaves such a pin's net out of the next attempt's window,
   as the timing ECO stage strips such cells. Left out, the north half went
   958, 37, 15, 7, 7, 2 violations and then swung between 2 and 28 to its 39th
   pass, and we stopped it.
#. A run of the north half to its 8th pass wrote the router's report:

   .. code-block:: text

       violation type: Lef58EolKeepOut
               srcs: net:net20673 net:net20674
               bbox = (84.2290, 146.3280) - (84.2290, 146.3520) on Layer M4
       violation type: Short
               srcs: net:_007651_ net:_040414_
               bbox = (197.4190, 79.7940) - (197.4650, 79.8120) on Layer M2

   The first lies between a held wire and the pin of a register file input
   whose net is left out of the window; the router's check finds such pairs
   on R18's own database, and no routed net is in it. The second is a held
   M2 wire of ``_007651_`` over a pin of lane 1's head load enable
   ``_040414_``, which the ECO routes again because the new flip-flop takes
   it. The old wiring of ``_040414_`` reached that pin where ``_007651_`` had
   been routed round it, and the new one cannot. The route script now judges
   only violations that involve a routed net, lists the others apart, and on
   a violation between a routed and a held net routes the held net again in
   the next attempt, inside the gcells of its own wiring and one round them,
   with the splice taking its new wiring.

#. The result of that route read back and timed at +13.1 ps of setup and
   +9.6 ps of hold (extracted, against R18's +13.2 and +10.2), but the
   sign-off's netlist reader refused it: ``ERROR: Cannot add cell
   `\eco_mark0_any5_high' because a signal with the same name was already
   created``. The patch had given a gate and the net it drives one name. Its
   gates now have names of their own (``eco_mark0_or5_high`` drives
   ``eco_mark0_any5_high``), and the ECO ran again from its placement.
#. On that earlier result the DRC check of the whole result found 27
   violations on rerouted nets in its 36 tiles. Seven of them were shorts and
   spacing between a routed net and a net that no scratch session held:
   ``_007651_``, routed again round its old wiring, had left the window east
   of the heads (a short with ``net23634`` on M4 at 232.6 um), and three held
   nets that the router had changed to clear an end-of-line finding at a
   register file pin had left it at 84 to 86 um (shorts with ``_064914_``,
   ``_000285_`` and ``net17929``). The other 20 lay between nets that the
   scratch router had held and checked without a violation, or on one net
   alone (end-of-line keep-out and spacing between shapes of one net), of the
   kinds that the check reports by the hundred on the nets that the ECO left
   alone in the same tiles (638 end-of-line keep-out, 154 spacing and 33
   width findings on one net, 81 corner spacing between two). The route
   script now widens the window by the gcells of a net that it routes again,
   and fails when a held net that the router changed reaches beyond the
   window, which sends that net to be routed again in the next attempt. The
   DRC check now judges every short on a rerouted net and every violation
   between a rerouted net and a net that no scratch session held, and lists
   the rest; the sign-off's routing check judges the whole result.

On the final patch the south half routed clean. The north half, with the pin
without access point left out and four held nets routed again round their
old wiring, as the attempts above had learned, ended with no violation in
the router's report:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - South half
     - North half
   * - Touched nets, held nets routed again
     - 136, 0
     - 135, 4
   * - Window, held nets, cells kept
     - 7,163 gcells, 15,234 nets, 48,574 cells
     - 10,547 gcells, 21,740 nets, 67,651 cells
   * - Pin access
     - 1 min 40 s
     - 2 min 27 s
   * - Violations after each pass
     - 910, 48, 21, 1, 1, 0
     - 1046, 40, 7, 6, 6, then 1 for 13 passes, 0
   * - Router time, peak memory
     - 17 min 58 s, 20,233 MB
     - 23 min 54 s, 22,701 MB
   * - Held nets changed by the router
     - 0
     - 18, with new shapes beyond the window

Where it stands
---------------

The route script's check of the held nets stopped the north half:

.. code-block:: text

    eco_spare_route: 18 held nets changed by the router, 18 of them beyond the window
    [ERROR TRE-0001] held nets changed beyond the window: _054495_ _122274_ _133285_
      lane_slice\[1\].lane_unit.banks.g_bank\[1\].rtt_macro.rd_data\[12\] ...

The router does change held nets, which have wiring and no guides, far from
the touched nets. In ``net21414`` it moved a jog of M2, M3 and M4 from
x = 58.1 to 62.1 um at y = 124.1 um, beside lane 1's register files. A first
form of the check took every changed held net as beyond the window, since
held nets reach out of it with wiring that the router left alone; it now
looks only at the shapes that are new, and still found the 18. On the
earlier result, whose route had no such check, the DRC check of the whole
result found what such changes do: shorts with nets left out of the window
at 84 to 86 um, beside the same register files (section The scratch route,
step 6). We take the cause to be the window's edge at the register file
pins. A held wire that ends beside the pin of a net that is left out of the
window, whose own wiring is then missing, gives the router an end-of-line
finding that it tries to clear by moving held wiring. The next attempt,
which routes the 18 nets again with the window widened round them, held
27,083 nets in 14,132 gcells when the session ended. The fix that we would
make next keeps a net in the window when one of its pins lies there, so
that no pin in the window is left without its wiring.

The earlier result, read back from its spliced DEF and timed on extracted
parasitics at SS and FF with the flow's own extraction (an estimate, since
the register files have only a typical view), kept the design's figures and
gave the new paths wide margins:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R18 final
     - ECO, before the renaming
   * - Setup WNS, TNS / hold WNS
     - +13.2 ps, 0.0 ns / +10.2 ps
     - +13.1 ps, 0.0 ns / +9.6 ps
   * - Merge input of lane 0 / lane 1 (``_276137_/A2``, ``_276138_/A1``), setup / hold
     - 1,006.0 / 44.2 ps; 1,032.0 / 36.9 ps
     - 559.2 / 52.3 ps; 556.5 / 45.0 ps
   * - Head register hold branch of lane 0 / lane 1 (``_276757_/A``, ``_291313_/A``), setup / hold
     - 1,034.3 / 39.5 ps; 1,037.8 / 39.9 ps
     - 589.4 / 46.5 ps; 563.7 / 46.0 ps
   * - Scan input after each ``head_fresh``, hold
     - 18.9 ps; 16.3 ps
     - 15.5 ps; 13.9 ps

Not run: the ECO's views, its own checks and every sign-off check of its
configuration but lock, design and bench (``make signoff-mark-function``:
3 of 3 passed, with 805.67 M acks/s, 805.67 M releases/s and 16 cycles). The
extracted timing and the DRC check above are of the result before the gates
were renamed, whose cells and wiring the final patch repeats.

