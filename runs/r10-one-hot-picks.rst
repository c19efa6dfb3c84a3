R10: one-hot picks for the due set and the calendar
====================================================

R10 tried an RTL change against the largest groups of R08's setup misses,
together with R09's synthesis setting and the fixed outline. It was judged at
global placement, found worse than R09 there, and stopped in the placement
repair. Nothing of its RTL is in the main line. The RTL is on branch
``wt-onehot`` (commits 54bd323, a83a485 and 0211c89), and the run was made
from branch ``r10``.

Cause
-----

R08's extracted timing at the slow corner has 4,470 failing endpoints. We
grouped them by register:

.. list-table::
   :header-rows: 1

   * - Registers
     - Endpoints
     - TNS (ns)
     - Worst (ps)
   * - flow flags (pending, retx, regrant per flow)
     - 1,535
     - -165.8
     - -200
   * - due set (due, dead, queued per flow)
     - 1,450
     - -100.6
     - -214
   * - calendar (slot counts and write position)
     - 901
     - -92.6
     - -219
   * - pop head
     - 154
     - -12.8
     - -320
   * - everything else
     - 430
     - -39.0
     - -225

The first three end on per-entry registers that are updated through an index.
The due set's round-robin search encodes the chosen flow, and a 256-way
decoder expands it again for the due, pending, retx and regrant updates. The
calendar's insert search encodes its slot, compares it with the span from the
request to the horizon, and decodes it for the count update.

Change
------

``tre_find_next`` also gave its choice one-hot, as the product of the group
choice and a decode of the bit in the group. The due set and the flags took
their updates from it, and the flags read the popped grant's size by the bit in
each group and then by the one-hot group. The calendar searched only the free
slots of the span, from thermometer masks of the request and the horizon. The
bench passed on every version (805.67 M/s, 16 cycles), and coverage and
mutants passed on the first and the last (26 of 30 each time, and 20 of 20 and
18 of 20 in control logic).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R09 (frozen RTL)
     - R10
   * - Synthesized cells (area script, 1 fF)
     - 149,331
     - 151,263
   * - Synthesized cells (speed script, R08 setting)
     - 145,176
     - 148,243
   * - WNS after global placement (ps)
     - -268.0
     - -396.2
   * - TNS after global placement (ns)
     - -293.4
     - -783.2
   * - Failing endpoints after global placement
     - 3,808
     - 3,875

The area-script netlist is over the 150,000-cell size limit, and a variant
with the ABC load at 0.5 fF gave 151,260, so the extra cells are not buffers.
After global placement the worst path runs from ``calendar.horizon_index``
through the span masks, the search and the position mux into
``calendar.write_position`` (45 cells, -396 ps): the masks put the horizon
compare ahead of the search instead of beside it. The flags now fail from the
calendar side of the pop (``calendar.drain_live`` to ``flags.regrant``,
-339 ps), and the due side's head registers still miss by 351 ps. The
placement repair gave no progress line in 25 minutes, and the run was stopped.

What we take from it
--------------------

The one-hot form does not pay for itself here. The next attempt keeps the
encoded searches and takes the pop candidates out of the cycle instead: the
calendar's head entry and its dead flag from registers formed from next-state
values, with an assertion that they equal the combinational form.

Not run
-------

Detailed placement repair, the clock tree, routing and any sign-off check
beyond the bench were not run on R10.
