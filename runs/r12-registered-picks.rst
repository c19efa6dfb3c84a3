R12: registered search results, to global routing
=================================================

R12 builds the RTL changes made for R11's placement report from an empty
build folder on branch r12 (commit 883b4b8, merged into the main line as the
RTL of this record) with ``make grt``. R11 showed that every large group of
setup misses at placement had one cause: a per-flow register array was
written, or read, through a 256-way search, its encoder and a decoder formed
in the same cycle. R12 takes the searches out of those cycles:

- The calendar's insert registers its slot choice, encoded and as one-hot
  group and bit, and the slot counts rise in the next cycle from those
  registers, in the cycle of the entry write. The slot being written is
  forwarded into the not-full and occupied vectors.
- The due set's round-robin pick and the calendar's drain-slot head (valid,
  flow, and its dead flag) are registers loaded with what the old searches
  give on the next state. The flag decodes and reads, the head loads and the
  lane's cycle-4 pop compares now start at flip-flops.
- The window loop's increment is folded into its sum, the pacing next-send
  step and the cycle-4 flight pick are AND-OR selects, and the grant events
  come from the stage-6 registers.

Each new register has an every-cycle assertion in the RTL that it equals
what the old logic gives, and each assertion was seen to fail on a broken
copy. Yosys proofs show the due set, the calendar's pop side and the lane
with the loop changes equal to the frozen units at their ports; the
calendar's insert side only by a bounded miter from reset, to depth 3, on an earlier version of the change.
``signoff run signoff/tre_engine.toml --only lock,design,bench,coverage,mutants``
passes on the merged RTL: 805.67 M acks/s, 805.67 M releases/s, latency
16 cycles, and mutant survivors 3, 11, 13, 21, 99 and 106 within the bar.

The same build also carries the flow changes made since R11: the grid from
the bump array, the scan-enable tree, 1,860 spare cells, the clock-gate
enable repair after cloning and hold repair to 15 ps.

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
     - 8
     -
     -
     -
     - 148,860 cells, 20,388.3 um2 (R11: 142,739 and 19,667.6; frozen: 145,176)
   * - global placement
     - 9
     - -327
     - -57.4
     -
     - R11: -369 and -499
   * - placement with repair
     - 6
     - -212
     - -5.6
     - -4.3 (ideal clocks)
     - 211 failing endpoints (R11: 2,555), 61% utilization
   * - clock tree and hold repair
     - 14
     - -229
     - -15.4
     - +12.4
     - 5 clock-gate clones, 5,976 hold buffers at a 15 ps margin
   * - global routing and repair
     - 6
     - -267
     - -43.2
     - +15.0
     - no overflow, 1,238.7 mm, 63% utilization

The machine was shared with other jobs, so the times are only a guide. The
hold figures load both corners in one session.

Placement
---------

The failing endpoints at placement, grouped by start and end register
(``flow/report_stages.tcl``), worst first:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Endpoints
     - Worst (ps)
   * - calendar.write_bit (lane 1)
     - due_set.cal_dead
     - 1
     - -212.2
   * - pacing.slot (lane 0)
     - calendar.write_bit, write_group, write_index
     - 31
     - -97.1
   * - commands.lane_flow
     - due_set.due_flow (both lanes)
     - 16
     - -84.0
   * - registers.copy.slot_shift_copy
     - pacing.slot, next_send
     - 19
     - -46.8
   * - stage_window
     - stage_window (both lanes)
     - 40
     - -40.2
   * - stage_view_flow
     - stage_released, stage_flight
     - 27
     - -26.1

Every group of R11 through the searches into the flags, the due bits, the
counts and the pop head has gone. What is left is shorter: the new dead-flag
register waits for the calendar's write-position compare, the slot choice
still runs three searches and a select in one cycle, the command's flow
decode fans out ahead of the due set's search, and the window loop and the
slot-width copy lose much of their time in fan-out and wire.

Each lane's flag array and due set sit between its ack capture and lane
pipeline in the west and its pop head and the merge in the east, in its own
half of the core (lane 0 south, lane 1 north); the lanes do not mix, so no
region was set. The pacing units moved west of the flag arrays, beside the
lane pipeline that feeds them.

.. image:: img/r12-place-units.png

Not run
-------

Placement missed +60 ps by 272 ps, so detailed routing, extraction and
sign-off were not run. The scan-enable slew and the clock slew were not read
on this build.
