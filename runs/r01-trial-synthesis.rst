R01: trial synthesis and the ABC script
=======================================

The first full netlist of ``tre_engine`` (RTL of 19:53 on 2026-12-22, before
the lane pipeline was finished) was synthesized twice in the flow scripts at
the slow corner with LVT and RVT, once with the flow's default speed script
and once with ``ABC_AREA = 1``. Each netlist was timed with zero wire load and
ideal clocks, so the figures are a floor on what placement will show.

.. list-table::
   :header-rows: 1

   * - ABC script
     - WNS (ps)
     - TNS (ns)
   * - default (speed)
     - -692
     - -2,168
   * - ``ABC_AREA = 1``
     - -1,716
     - -3,071

The area script saved about 2% of cell area and lost a full nanosecond, so the
default script stays. The cell count was far above the plan from the start:
the next netlist (20:16) had 133,441 cells and 16,532 flip-flops, against the
plan's 34,000 logic cells. ``LANES`` stays at 2, because the specification's
macro-area goal needs all ten macros and each lane owns five. The planned
size was corrected in the specification instead. The flag array (about 19,500
cells a lane), the calendar (about 6,800) and the due set (about 5,000) are
the largest parts.

Not run: placement on this netlist.
