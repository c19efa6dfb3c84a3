R11: the main line after the pacing change, to global routing
=============================================================

R11 builds commit b915745 from an empty build folder with ``make grt``. Its
RTL is the frozen RTL with the pacing unit's next-send change, and its flow
has the fixed outline, the repair margins, the register-file straps and the
clock-tree changes that followed R08. The run answers two questions before
any RTL restructuring: what the pacing change buys in layout, and what the
new tree stage does on a real placement. It was not routed in detail,
because placement missed setup by far more than the +60 ps that detailed
routing waits for.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Note
   * - synthesis
     - 9
     -
     -
     -
     - 142,739 cells, 19,667.6 um2 (R08: 145,176 and 19,957.7)
   * - global placement
     - 10
     - -369
     - -499
     -
     -
   * - placement with repair
     - 9
     - -223
     - -90.5
     - -5.0 (ideal clocks)
     - 59% utilization
   * - clock tree and hold repair
     - 11
     - -243
     - -181
     - +8.0
     - 7 clock-gate clones, 20 register-file clock buffers, 2,755 hold buffers; skew 60.4 ps at SS (one corner a session)
   * - global routing and repair
     - 6
     - -302
     - -377
     - +10.0
     - no overflow, 1,159.7 mm

Stage times are read from the logs' dates; the machine was shared with
other jobs throughout.

Placement
---------

The pacing change removed 2,437 cells, and TNS at placement fell from
-222 ns (R08) to -90.5 ns, but the worst path got worse. The failing
endpoints at placement, grouped by start and end register
(``flow/report_stages.tcl``), lane 1 unless marked:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Endpoints
     - Worst (ps)
   * - due_set.pointer (lane 0)
     - lane_pop.head_segs
     - 3
     - -222.6
   * - pacing.slot
     - calendar.write_position
     - 3
     - -164.3
   * - stage_window
     - stage_window
     - 20
     - -152.6
   * - pacing.slot
     - calendar.count
     - 384
     - -117.5
   * - calendar.drain_live (lane 0)
     - stage_released
     - 11
     - -102.4
   * - calendar.drain_live
     - flags.pending, retx, regrant
     - 575
     - -82.8
   * - source_next_send
     - pacing.next_send
     - 12
     - -80.2

The pop searches (due set pointer and due bits, the calendar's drain
entries) and the insert search still lead, as in R08. The window loop of
cycle 5 is the largest group outside them. The pacing loop fell from
-225 ps (R08, extracted) to -80 ps here.

The placement picture with each unit in its own colour
(``flow/unit_image.py``, lane 1 drawn lighter) shows each lane's flag array
and due set in the middle of its half, between the ack capture at the west
edge and the pop and merge logic towards the east edge, with the two due
sets side by side at the centre line. The ack port registers sit on the west
edge; of the capture unit's other registers, the time-stamp copy sits by the
time base on the east edge and some flow-number bits by the flag arrays. The calendars sit in the east corners
beside their macros. Neither lane's arrays spread into the other lane's
half, so no region was set.

.. image:: img/r11-place-units.png

Clock tree
----------

The tree stage's own report gave 167 to 407 ps of latency and 240 ps of
skew:

::

    167.10         network latency registers.copy[0].mss_square_copy[10]$_DFF_P_/CLK
            406.83 network latency registers.init_ssthresh[9]$_SDFFE_PN1P_/CLK
   ---------------
    167.10  406.83 latency
            239.73 skew

That session loads both corners, so the minimum is the fast corner's early
arrival and the maximum the slow corner's late one. Read one corner a
session, the same database gives 296 to 404 ps at SS and 166 to 224 ps at
FF, and the own clock check reads 60.4 ps of skew at SS and 33.3 ps at FF.
The worst clock pin slew was 31.1 ps at SS, 22.8 ps at TT and 18.9 ps at FF
(placement estimate), so the cloned gates fixed R08's wide leaves.

One real fault remained. The clones share their original's enable and
test-enable nets, which then run the length of a lane: 877 ps of slew at the
copy clones' ENA pins and 367 ps at SE, against 320 ps, and -58 to -16 ps of
setup slack at those ENA pins. The tree stage now runs ``repair_design``
right after cloning, which buffers those nets (10 buffers on 4 nets). Run
alone on R11's placement, the ENA pins then see 40 to 54 ps, the worst SE
pin 106 ps, and the copy gates' enables meet setup by +223 ps or more.

We also tried hooking each gate's clock pin onto the register-tree net at
which its own delay lands its registers on the mean arrival, with delay
buffers where no tap was late enough. It took the skew at SS from 60.4 to
49.6 ps and none at FF, raised the gate pins' clock slew to 40.7 ps at TT,
and made hold before repair worse (-57.7 ps against -45.2), so it was not
kept.

Hold repair now keeps 15 ps after the tree, after global routing and in the
ECO. R08 repaired to 10 ps and kept 2.7 ps after extraction. On R11's
placement the tree stage inserts 5,671 hold buffers at 15 ps with the gate
hook-up; without it the count is not measured yet.

Not run
-------

Detailed routing, extraction and sign-off were not run. The figures above
come from the flow's own estimates.
