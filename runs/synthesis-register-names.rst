Register names through synthesis
================================

R08's RTL comparison (``rtl``) left 7,778 of 15,062 next states not shown
equal, with 3,733 RTL and 2,954 netlist registers unpaired, most of them
elements of register arrays. This run gives the flops of those arrays their
RTL names in synthesis and repeats the comparison on the synthesized netlist.
It was made on branch ``wt-synth`` from main at b915745 (RTL with the pacing
change, not the frozen 23f24e0).

Cause
-----

ORFS already names each flop after the net it drives (``rename -wire``)
before ``dfflibmap``, so every flop had a public name. The stage arrays were
the problem. Every write and most reads of an array such as
``stage_srtt [4:14]`` use constant indices, so Yosys merges those ports into
wide ports (``memory_share``) and widens the memory to match
(``opt_mem_widen``). ``memory_map`` then builds one register per wide word
and names the flops after it, so ``stage_srtt[9]`` bit 12 came out as
``stage_srtt[0][92]``. In the baseline netlist 61 of the 96 register arrays
were widened, and 2,900 flops carried word names.

Fix
---

``flow/synth_names.tcl`` is now the ORFS synthesis script
(``SYNTH_SCRIPT``). It defines Tcl procedures ``synth`` and ``hilomap`` and
then sources the stock ``synth.tcl`` unchanged. ORFS imports the Yosys
commands without replacing a command that already exists, so the stock
script calls these two. The first ``synth`` notes each array's element width
before the coarse pass and its word width after it. ``hilomap`` runs after ABC
and the stock ``splitnets``, and renames the flops and nets of widened words
to ``array[element][bit]``, through temporary names since a new name can be
the old name of another bit. Renaming ahead of ABC, as first tried, reordered
ABC's inputs and moved the area of a small test by 0.1%, so the renames wait
until the mapping is done.

.. list-table::
   :header-rows: 1

   * - Synthesis of b915745
     - Cells
     - Area (um2)
     - Flops with word names
   * - stock script
     - 142,739
     - 19,667.6
     - 2,900
   * - ``flow/synth_names.tcl``
     - 142,739
     - 19,667.6
     - 0

The report lists the same count for every cell type, and the two netlists
differ only in names (``synth_names: 4451 nets and flops renamed``). The
frozen RTL's 145,176 cells and 19,957.7 um2 were not rebuilt with the new
script. The difference to 142,739 is the pacing change made since the freeze.

RTL comparison
--------------

``signoff run --only rtl,equiv`` ran on a scratch copy of the configuration
whose ``files.synth`` is the new ``synth.v`` and whose ``files.odb`` is that
netlist linked into a database with no floorplan. The rtl check compares the
netlist that signoff writes from the database, so no layout was needed. The
same run on the stock
netlist was stopped twice by the machine's out-of-memory killer at 20 GB, so
the figures before are R08's, on its routed netlist.

.. list-table::
   :header-rows: 1

   * - Item
     - R08, routed netlist
     - Names kept, synthesized netlist
   * - registers compared
     - 15,062
     - 18,154
   * - next states not shown equal
     - 7,778
     - 2,443 differ, 338 undecided
   * - outputs
     - 2 not shown (``ack0_ready``, ``rel_data[8]``)
     - 149 of 149 proved
   * - macro inputs
     - 98 not shown
     - 1,460 of 1,460 proved
   * - clocks and resets
     - proved for the paired registers
     - 18,056 of 18,056 proved

The check took 2,268 s and 20.5 GB. It reported no unpaired register, so no
``[[retimed]]`` entry was written. What remains, from ``points.txt``:

.. list-table::
   :header-rows: 1

   * - Registers (both lanes)
     - Differ
     - Undecided
   * - ``calendar.count``
     - 728
     - 40
   * - ``due_set`` ``due``, ``dead``, ``queued``
     - 1,534
     - 2
   * - calendar drain, insert and event registers (``drain_slot``,
       ``drain_time``, ``after_index``, ``horizon_index``, ``write_index``,
       ``write_position``, ``write_valid``, ``ev_clamp``, ``ev_back_spill``)
     - 181
     - 1
   * - pacing multiplies and slot (``first_*``, ``second_*``, ``next_send``,
       ``slot``)
     - 0
     - 206
   * - window and RTT arithmetic (``stage_flight``, ``early_popped_flight``,
       ``stage_rttvar``, ``stage_window``, ``stage_valid``, ``head_segs``)
     - 0
     - 88
   * - ``commands.flow_open``
     - 0
     - 1

The undecided points sit behind the Booth multipliers and the 20-bit window
adds, which the proof does not settle. The registers that differ are the
calendar's slot counts with its insert and drain state, and the due set's
per-flow flags. The check paired each of them with the flop of the same
name, so this is no longer a naming fault. We have not yet found whether
they differ only from start states that the design never reaches, or where;
the check's counterexamples were not studied, and no minimal case was made.

Later flow
----------

``make gplace stitch`` ran from the naming script's synthesis (again 142,739
cells), held to 4 cores by ``taskset`` (the stage itself asks for 8
threads), and then ``make scan-structure``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 465
     - ``synth_names: 96 register arrays, 61 widened``, 4,451 renamed
   * - floorplan
     - 23
     - 53.1% synthesized utilization in the frozen core
   * - power grid
     - 68
     -
   * - scan swap
     - 7
     - 17,394 flops swapped, 59 with asynchronous reset kept
   * - global placement
     - 521
     - WNS -417.0 ps, TNS -487.9 ns, 58.1% placed
   * - stitching
     - 3
     - seven chains of 2,473 or 2,474 flops on ``clk``, 82 on ``ring_clk``
   * - scan structure
     - 5
     - SCAN STRUCTURE PASS, 17,394 flops on chains

The scan swap and stitching keep each flop's name, escaped brackets included::

    scan_stitch: chain 5, 2473 flops, ends on lane_slice\[1\].lane_unit.calendar.count\[26\]\[0\]$_SDFFCE_PN0P_

and the stitched netlist holds ``SDFHx1_ASAP7_75t_L
\lane_slice[0].lane_unit.stage_srtt[10][0]$_DFF_P_``. The timing at global
placement is not comparable with R08's -323 ps: the RTL has the pacing change,
which has not been placed before, and the renames change the order of the
instances, which can move the placer's result. The stock synthesis of the same
RTL was not placed here.

Not run
-------

The layout past stitching, the whole sign-off and the comparison on a routed
netlist with the new names were not run.
