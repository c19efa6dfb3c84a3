# RTL comparison cases

Each case is a small top that holds one construct of the registers that the
`rtl` check left unpaired on R15's routed netlist. It is synthesized with the
project's ORFS settings and naming script (`flow/synth.mk`,
`flow/synth_names.tcl`), linked into a database and compared with its RTL by
`signoff run tests/cases/rtl_pairing/pairing.toml --only rtl`. Run one case
from the repository root:

    tests/cases/rtl_pairing/run_case.sh pair_time layout

The second argument is empty for the synthesized netlist as it is, `swap` for
the scan swap of `flow/scan_swap.tcl`, or `layout` for the swap with one
stitched chain, a buffer after every flop on the chain, buffered clock and
scan enable, and a spare flop tied low. The netlist, database and logs go to
`build/rtl_pairing/CASE`, the check's folder to
`build/signoff/pair_CASE_MODE`.

| Case | Construct | Cells | Result (layout) |
|---|---|---|---|
| `pair_mix` | age array of two-bit elements read by a flow index, counter reset to 1 | 140 | pass |
| `pair_rare` | the age array and a group mask whose clear and insert need a 16-bit key | 136 | pass |
| `pair_drain` | the calendar's 32-bit drain slot with its `drain_index` and `drain_low` aliases, `after_index` and `horizon_index` | 1,879 | pass |
| `pair_merge` | two lanes that register the same time input, which synthesis merges | 180 | pass |
| `pair_time` | the time base copies with a captured time, `now_bit` and the age array in each lane | 346 | pass |
| `pair_chain` | as `pair_time`, with a ten-stage time pipeline per lane feeding the drain index | 553 | pass |
| `pair_sync` | `pair_time` behind the core reset synchronizer | 347 | pass |
| `pair_ready` | the two ack ports, whose ready flops synthesis merges | 78 | pass |
| `pair_flow` | the flow pipeline with `sch_flow`, the held write flow and the calendar's write flow, which synthesis merges bit by bit with the stage flows, read by the forwarding compares and a dead lookup | 1,600 | pass |
| `pair_slice` | stage-7 fields that equal slices of the held write word | 148 | pass |
| `pair_stage` | stage arrays of one-bit and two-bit elements | 49 | pass |
| `pair_macro` | registers loaded from a register file's read data | 83 | pass |
| `due_set` | `tre_due_set` whole | 10,502 | pass (no swap) |
| `flags` | `tre_flow_flags` whole | 28,762 | pass (swap) |
| `calendar` | `tre_calendar` whole | 11,280 | no result (stopped at 1 GB) |

Every case that ran pairs every register and proves every next state, output
and macro input, so none of these constructs alone stops the pairing. The
results are from signoff 1.6d. The small cases ran in layout mode with these
files, the due set and the flow flags with an earlier `link_case.tcl` that
added no scan ports. The calendar case needs more than the 1 GB that it was
held to and has no result.
