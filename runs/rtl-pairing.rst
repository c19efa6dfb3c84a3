RTL comparison: why same-named registers stay unpaired
======================================================

On R15's routed netlist the ``rtl`` check left 1,938 RTL and 1,157 netlist
registers without a partner. Of these, 1,122 names stand in both lists, for
example every bit of ``flags.age`` in both lanes, ``calendar.write_group``
and ``calendar.search_bit`` in both lanes, ``calendar.after_index`` and
``calendar.drain_slot[31:16]`` in lane 0, and ``source_rtt[2]``,
``source_recover[2]`` and ``source_next_send[2]`` in lane 1. The netlist
holds a flop of each such name, for instance
``\lane_slice[0].lane_unit.calendar.after_index[0]$_SDFFE_PN1P_``. This run
looks for the property that keeps such registers apart, on small cases that
the project's own synthesis builds.

Small cases
-----------

Each case in ``tests/cases/rtl_pairing`` is a small top with one construct of
those registers, synthesized with ``flow/synth.mk`` and
``flow/synth_names.tcl`` and compared with its RTL by ``signoff run
tests/cases/rtl_pairing/pairing.toml --only rtl``. The constructs are an
unpacked array of packed two-bit elements read by a flow index, a counter
reset to 1, the drain slot with its index and low-half aliases, registers
that synthesis merges with a copy of another name (the lanes' time copies, the
two ready flops, stage fields that equal slices of the held write word), a
ten-stage time pipeline, the core reset synchronizer, stage arrays of one-bit
elements, the lane's flow pipeline and registers loaded from a register
file. Each small case ran after the scan swap with a stitched chain, buffers
and a spare flop tied low, and most also on the synthesized netlist as it is.
The due set ran whole on its synthesized netlist and the flow flags with the
scan swap.

Every case paired every register and proved every next state, output and
macro input, in every run. The flops are all QN-only with an inverted D, many
have a synchronous reset or an enable, and several are merged with a copy, so
none of these properties alone keeps a register apart.

Register names of one-bit elements
----------------------------------

One naming fault is on the project's side. The rename in
``flow/synth_names.tcl`` gave every element of a widened array a bit index,
so the flops of ``logic stage_granted [6:10]`` came out as
``stage_granted[6][0]``, where the RTL has ``stage_granted[6]``. In R15's
lists these are 19 flops of ``stage_granted``, ``stage_pending`` and lane 1's
``stage_view_stale``, each on one list under one name and on the other under
the other. An element of one bit is now named by its index alone, and
``pair_stage`` shows ``stage_granted[6]`` beside ``stage_segs[6][0]``.

What the unpaired registers read
--------------------------------

Every group of same-named unpaired registers reads, one register back, an RTL
register that has no flop of its own in the netlist, because synthesis merged
it with a copy of the same next state under another name. The copy that
keeps the name differs between the lanes, and so do the unpaired readers.

.. list-table::
   :header-rows: 1

   * - Unpaired registers
     - Read through
     - Merged copy, and the flop that was kept
   * - ``flags.age``, both lanes (1,024 bits)
     - ``age_advance = now[30] != now_bit30``
     - ``now_bit30`` of each lane, kept as lane 1's ``ack_in.capture_now[30]``
   * - ``calendar.after_index``, ``calendar.drain_slot``, lane 0
     - ``slot_now`` from the calendar's ``now``
     - lane 0's ``stage_now[10]``, kept as lane 1's (287 of 288 bits of lane
       0's time pipeline go to lane 1's flops)
   * - ``calendar.write_group``, ``calendar.search_bit``, both lanes
     - ``insert``, through ``sch_dead = dead[sch_flow]``
     - ``sch_flow``, kept as ``stage_flow[11]`` in lane 0, and in lane 1 for
       one bit
   * - ``source_rtt[2]``, ``source_recover[2]``, ``source_next_send[2]``,
       lane 1
     - ``capture_match`` over ``stage_flow[2]`` to ``stage_flow[12]``
     - lane 1's ``stage_flow[11]`` and ``stage_flow[12]``, kept as
       ``sch_flow`` and ``banks.rtt_held_flow``

The same holds for the two outputs: lane 0's ``ack_ready`` is kept as lane 1's
(``ack0_ready`` is an inverter on it), and the descriptor carries the lane in
bits 8 and 13, so ``rel_data[8]`` and ``formatted[8]`` are kept as bit 13.
Lane 0's ``source_*[2]`` read lane 0's ``stage_flow[11]`` and
``stage_flow[12]``, which kept their own flops, and they are paired. Not every
reader of a merged copy ends on both lists (lane 0's ``horizon_index`` reads
``slot_now`` too and is paired, with its next state differing), so the
traces above show where the pairing is lost, not the check's rule.

The merges also take away copies that the RTL keeps per lane. Lane 0's
pacing and calendar read lane 1's time pipeline, and lane 0's
``stage_flow[11]``, where R15's worst setup path starts, stands for
``sch_flow`` and ``banks.rtt_held_flow`` as well. Whether this adds to that
path was not checked.

The small cases hold such merges (``pair_merge``, ``pair_time``,
``pair_chain``, ``pair_ready``, ``pair_slice``, ``pair_flow``), each with
registers that read the copy that lost its name. In ``pair_flow`` synthesis
keeps ``sch_flow`` for seven bits of lane 0 and ``stage_flow[11]`` for the
eighth, as R15 does in lane 1, and the check pairs and proves every register of every case. We
could not make a small case fail, so whether the full design's merges defeat
the check by their number, their depth or something not yet held in a case
is open.

Names in the full netlist
-------------------------

The renames happen after ABC, so the fix changes names only. In R15's
synthesized netlist (equal to main's of 198ed15) 100 flops of nine widened
one-bit arrays carry ``[i][0]`` (``stage_valid`` 22, ``stage_closed`` 20,
``stage_view_stale`` 14, ``stage_leave`` 12, ``stage_granted`` 10,
``stage_pass`` 8, ``next_stale_held`` 6, ``stage_fresh`` 4,
``stage_pending`` 4), with 28 nets of the same form. These will take
``[i]``. The five one-bit arrays that are not widened already had it, and
``stage_next_stale`` keeps no flop. Of the 100, the 19 above were unpaired in
R15, and the others were paired by their function. We expect the full check after the fix to pair those 19 by name and
to leave the 1,122 same-named registers and the merged copies as they were.

Keeping every register
----------------------

Both syntheses below ran with ``flow/synth.sh`` into scratch folders and were
linked into a database without placement. Each was compared with the RTL by
``signoff run`` with the project's common settings and ``--only rtl``.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Flops
     - Cells, area (um2)
     - rtl check
   * - With the names fix (``build/synth_try``)
     - 17,687
     - 162,912, 21,165.2
     - FAIL in 1,877 s: 1,919 RTL and 1,138 netlist registers unpaired,
       4,401 of 17,107 next states, 282 macro inputs and 2 outputs
       (``ack0_ready``, ``rel_data[8]``) not shown equal
   * - Every register kept (6d2c7b9)
     - 18,532
     - 164,952, 21,378.4
     - PASS in 1,995 s, 7 of 7 items; 154 of 59,811 compare points rest on
       20,000 random cycles (lane 1's ``stage_window[2]`` among them)

The second synthesis marks every flop ``keep`` after unread flops are
removed, once after the processes are flattened and once after the register
arrays are mapped to flops, so ``opt_merge`` can no longer fold one register
into an equal copy. ``opt_dff`` still removes constant flops, and the mark is
cleared after mapping, when 642 flops that later steps had left unread are
removed. The same names that stayed apart before now pair, so the merges were
what kept them apart at full size, although no small case reproduced it.

Keeping the registers also gives each lane its own time pipeline again and
restores the RTL's timing copies. It costs 845 flops and 213 um2 (1.0%). The
main line took it from 6d2c7b9 on (run R17).
