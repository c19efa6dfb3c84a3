R14: two trials on the insert choice and the due-set pick, not taken
====================================================================

Two RTL changes were placed on their own, each from R12's RTL at four
threads, and neither went into the main line.

Insert choice in group searches
-------------------------------

The calendar's insert kept three searches and a select in one cycle, into
the registered choice (R12a, with the insert change alone: -102 ps from the
horizon and -66 ps from the pacing's slot number). The trial made the
not-full and occupied vectors registers loaded with their next value, split
the search into 16 groups of 8 slots, and ended the choice in a two-way
select of one-hot group and bit. On R12a's base it took the choice paths to
+39 ps and better, but the new registers became the worst insert group:
``not_full`` to ``not_full`` -68.5 ps (76 endpoints) and to ``occupied``
-51.0 ps, because the choice now drives the inputs of 256 registers.
Design, bench, coverage and mutants passed, and a bounded miter proved it
equal to the branch before it only to five cycles after reset. A second
version (groups of four) reached -53.7 ps, cost 1,900 cells and failed the
mutants bar at 25 of 30; its new survivor showed that the bench never fills
some slot of lane 0 to six entries.

Due-set pick without the command decode
---------------------------------------

The due set's pick waited for the command's flow decode over 256 flows
(R12: -84.0 ps). The trial searched the registered due bits alone and
applied an open or close to the result by compares, with a second search
for a close of the found flow, and read the dead flag through nibble
decodes. A Yosys proof showed it equal to R12's due set (3,144 points).
Placed, the command group fell to -28.5 ps, but the dead-flag register stayed
at -186.4 ps in lane 1 and fell to -161.6 ps in lane 0, and two new groups
appeared from the schedule request into the dead and queued flags
(-65.7 ps, 79 endpoints), so TNS rose from -5.6 to -20.9 ns on 460 endpoints.

What follows
------------

Both trials show the same limit: the dead flag of the calendar head waits
for the write-position compare inside the calendar, and the due set only
sees the final candidate. The next change has to export the calendar's
candidate flows from before that compare, so that the late select picks
among a few dead bits read early.
