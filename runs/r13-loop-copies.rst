R13: copies of the lane loops' most loaded registers, to placement
==================================================================

R13 places commit 2265848 (R12's RTL with three register copies) from
floorplan to placement with repair, at four threads with the stage scripts
run by hand, so its figures are not a ``make`` run at the flow's pinned eight
threads. It answers whether R12's fan-out groups close with copies of their
start registers.

R12's placement lost most of three groups to fan-out and wire: the slot
width copy into the pacing (-46.8 ps, 53 loads), the window loop of cycle 5
(-40.2 ps in each lane, with the grant and pacing on the loop register) and
the flag read index into the cycle-4 flight and released end (-26.1 ps). The
change gives the pacing three more copies of the slot width, lets the grant
and the pacing read their own copy of the stage-5 window, and gives the
pending and grant-size reads each their own copy of the flow index. Each
copy differs from its original only where the value is unused (an empty
stage, or a cycle without a publish), which keeps synthesis from merging
them, and an assertion in the RTL checks each copy in every cycle; each was
seen to fail on a broken copy. No equivalence proof was run.

.. list-table::
   :header-rows: 1

   * - Group
     - R12 (ps)
     - R13 (ps)
   * - slot width copy to pacing, worst
     - -46.8
     - -15.1
   * - window loop
     - -40.2 / -40.2
     - -7.7 (lane 0 only)
   * - window loop to the new window copy
     -
     - -13.9 / -5.7
   * - flag index to released and flight
     - -26.1 / -19.4
     - -12.5 (lane 1 only)
   * - design WNS, TNS, failing endpoints
     - -212.2, -5.6 ns, 211
     - -122.0, -3.8 ns, 170

Synthesis gives 150,170 cells (R12: 148,860), most of the growth in the
flag reads that no longer share their index. Design, bench, coverage and
mutants pass (26 of 30 and 19 of 20 caught). The worst paths left are the
calendar's write choice into the due set's dead flag and the due set's pick.
``stage_now`` into lane 1's pacing got worse (-6.1 to -17.4 ps), because
synthesis merges the two lanes' equal ``stage_now`` registers. Hold at
placement is -3.6 ps before any hold repair. The clock tree, routing and
sign-off were not run.

The same RTL built by ``make grt`` from the main line (commit f372fe5, the
flow's eight threads) places at WNS -154.5 ps and TNS -4.7 ns on 226
endpoints, after -269 ps and -89.8 ns at global placement, so the
four-thread figures above are about 30 ps better than the pinned flow's.
All the worst groups there are the calendar's: its registered choice into
the due set's dead flag (-154.5 and -119.0 ps) and the choice registers
into themselves (-86.0 ps), which forward the written slot into the next
search.
