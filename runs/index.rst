Runs
====

Each run that decided something has a record beside this table. Times are at
the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 37 ps setup uncertainty,
hold at the fast corner with 8 ps. Figures at synthesis are with zero wire and
ideal clocks. Every figure that includes the register-file macros rests on
their typical-only timing view and is an estimate.

The record Design history from the RTL freeze to release 1.0 (``history``)
tells how the runs below led to the release; it is not a run of its own.

``signoff.csv`` holds the main figures of the whole sign-off run on R20, as
``signoff run signoff/tre_engine.toml --record`` wrote them; the record check
compares later runs with it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - R01
     - RTL of 19:53, uncommitted
     - synthesis
     - -692
     - -2,168
     - not run
     - not run
     - not run
     - not recorded
     - r01-trial-synthesis
   * - R02
     - RTL of 20:16, uncommitted
     - global placement; legalization failed
     - -415 (netlist)
     - -1,432 (netlist)
     - -15.2 (netlist)
     - not run
     - not run
     - 20,342 placed
     - r02-first-placement
   * - R03
     - ac8c4a6
     - detailed placement with repair; placement check failed
     - -1,213
     - -1,579
     - +10.7 (repair estimate)
     - not run
     - not run
     - 20,640 after global placement
     - r03-placement-timing
   * - R04
     - 1bad08f, constraints of 75b43dd
     - detailed placement with repair; placement check failed
     - -909
     - -373
     - +9.6
     - not run
     - not run
     - 21,301
     - r04-placement-after-rtl-fixes
   * - R05
     - 66ad8a4, clean checkout through .ci/run
     - global placement and the early sign-off (PARTIAL, every early check passes)
     - -296 (global stage)
     - -464 (global stage)
     - not run
     - not run
     - not run
     - 20,918
     - this table; CI took 56 minutes in all
   * - R06
     - RTL 4d0ea61, flow of branch r06-flow (4f0beb6 with bounded repair)
     - global routing with 50,096 overflows; stopped before detailed routing
     - -1,258 (placement), -1,398 (tree), -2,497 (global route estimate)
     - -571 (placement), -805 (tree)
     - +5.7 (tree, after 2,645 hold buffers)
     - 50,096
     - not run
     - 21,673 after the tree
     - r06-first-full-pass
   * - R07
     - 8985cc6 (frozen RTL 23f24e0)
     - clock tree built; stopped in its setup repair
     - -178 (placement), -238 (tree, before repair)
     - -222 (placement), -306 (tree, before repair)
     - -4.3 (placement, ideal clocks)
     - not run
     - not run
     - 22,037 placed
     - r07-frozen-rtl
   * - R08
     - 9e34b44 (frozen RTL 23f24e0)
     - routed, filled and streamed to GDS; whole sign-off run
     - -178 (placement), -233 (tree), -263 (global route), -320 (extracted)
     - -222 (placement), -182 (tree), -411 (extracted)
     - +2.7 (extracted, fast corner)
     - 0
     - 0 (router)
     - 22,571 routed
     - r08-routed
   * - R09
     - cbf384d, synthesis settings only
     - synthesis variants, one through global placement
     - -268 (global stage, area script)
     - -293 (global stage)
     - not run
     - not run
     - not run
     - 20,025.5 synthesized
     - r09-synthesis-mapping
   * - R10
     - branch r10 (RTL of wt-onehot 0211c89, R09 synthesis, fixed outline)
     - global placement; stopped in the placement repair
     - -396 (global stage)
     - -783 (global stage)
     - not run
     - not run
     - not run
     - 20,234.5 synthesized (151,263 cells, over the size limit)
     - r10-one-hot-picks
   * - R11
     - b915745 (frozen RTL with the pacing change)
     - global routing
     - -369 (global stage), -223 (placement), -243 (tree), -302 (global route)
     - -499 (global stage), -90.5 (placement), -181 (tree), -377 (global route)
     - +10.0 (global route estimate)
     - 0
     - not run
     - 21,809 placed
     - r11-main-line
   * - register names
     - branch wt-synth (main b915745 with the naming script)
     - synthesis, RTL comparison on the synthesized netlist, global placement and stitching
     - -417 (global stage, not compared with a stock synthesis)
     - -488 (global stage)
     - not run
     - not run
     - not run
     - 19,667.6 synthesized (142,739 cells, unchanged)
     - synthesis-register-names
   * - R12
     - 883b4b8 (registered search results, grid from the bump array, spare cells)
     - global routing
     - -327 (global stage), -212 (placement), -229 (tree), -267 (global route)
     - -57.4 (global stage), -5.6 (placement), -15.4 (tree), -43.2 (global route)
     - +15.0 (global route estimate)
     - 0
     - not run
     - 22,465 placed
     - r12-registered-picks
   * - R13
     - 2265848 (R12 with register copies), four threads
     - placement with repair
     - -122.0 (placement); -154.5 with make at f372fe5
     - -3.8 (placement); -4.7 with make
     - -3.6 (placement, before hold repair)
     - not run
     - not run
     - 150,170 cells synthesized
     - r13-loop-copies
   * - R14
     - branches of R12 (insert group searches; due-set pick), four threads
     - placement with repair
     - -68.5 (insert trial, its own group); -186.4 (pick trial)
     - -20.9 (pick trial)
     - not run
     - not run
     - not run
     - not recorded
     - r14-insert-and-pick-trials
   * - R15
     - 6bef9cd (RTL of 80fb079, LVT with the area script, repair margins), make
     - routed, filled and streamed to GDS without the ECO stage; whole sign-off run
     - +70.1 (placement), +44.0 (tree), +7.4 (global route), -20.1 (extracted)
     - 0 (placement), 0 (tree), 0 (global route), -0.351 (extracted)
     - +3.2 (route extraction); met at every corner in sign-off
     - 0
     - 0 (router); drc passes
     - 23,737 at global route (162,912 cells synthesized)
     - r15-lvt-mapping-and-calendar-head
   * - R16
     - 538d94f and 05c03c4 (R15's design and stages through global routing, new ECO stage), make
     - routed, ECO, filled and streamed to GDS; whole sign-off run, failed only on slack's stale pending row
     - -20.1 (routed, extracted), +12.0 (after the ECO)
     - -0.351 (routed), 0 (after the ECO)
     - +3.2 (routed), +6.3 (after the ECO); met at every corner in sign-off
     - 0
     - 0 (router); drc passes
     - 20,776 (sign-off)
     - r16-eco-stage
   * - R17
     - 6d2c7b9 (every RTL register kept in synthesis), make gds from synthesis; sign-off at ea69e6c
     - routed, ECO, filled and streamed to GDS; SIGNOFF PASS in the second whole run (the first stopped on rtl for lack of memory)
     - -22.5 (global placement), +71.7 (placement), +16.2 (global route), -11.8 (extracted), +13.2 (after the ECO)
     - -0.10 (global placement), 0 (placement), -0.232 (extracted), 0 (after the ECO)
     - +0.6 (routed), +10.2 (after the ECO); +8.2 worst in sign-off
     - 0
     - 0 (router); drc passes
     - 21,105 (sign-off; 164,942 cells synthesized)
     - r17-kept-registers
   * - R18
     - fe93a65, a clean checkout with an empty build folder, one make signoff (the release build of 1.0)
     - routed, ECO, filled and streamed to GDS; own checks pass; SIGNOFF PASS, 29 checks, and the release run (--release) SIGNOFF PASS, 29 checks
     - the same as R17 at every stage; +13.2 in sign-off
     - the same as R17; 0 in sign-off
     - the same as R17; +8.2 worst in sign-off
     - 0
     - 0 (router); drc passes
     - 21,105 (sign-off; 164,942 cells synthesized)
     - r18-release-build
   * - spare ECO
     - 5f3bf18 (spare ECO on d32c533's clock tree database), four threads
     - global routing; spare ECO with the incremental global route, detailed routing off
     - -224.9 (global route); -183.9 (placement estimate, before and after the ECO)
     - -47.6 (global route); -16.2 (placement estimate)
     - +15.0 (global route estimate); +13.8 (placement estimate)
     - 0
     - not run
     - 23,489 placed
     - spare-eco-global-route
   * - spare ECO, routed
     - 7f12934 and 2a804ef, then a18da8a (spare ECO on R18's final database, the release build at fe93a65), four threads
     - routed, extracted and streamed to GDS. 7f12934: routing fails on 5 corner spacing violations against held special wiring, and rounds of rerouting moved them. a18da8a: 12 nets routed in a window of 4,825 regular nets; every check but record passes or is N/A in split --only runs (routing 0 violations, frozen 13 of 13, equiv, rtl); record fails for want of a recorded row; no whole run
     - +13.2 (flow's extraction, before and after); +13.2 in sign-off
     - 0.0 (before and after)
     - +10.2 (before and after); +8.2 in sign-off
     - not run
     - a18da8a: 0 in the router's report, the DRC check and the sign-off's routing check
     - 21,105 (sign-off; no cell changed)
     - spare-eco-routed
   * - mutant survivors
     - branch wt-bench (main 414bb0c with new bench cases)
     - RTL checks only: design, bench, coverage and mutants
     - not run
     - not run
     - not run
     - not run
     - not run
     - RTL unchanged
     - mutant-survivors
   * - RTL pairing
     - branch rtlpair (main 8ccdb5c with the one-bit element names)
     - small cases of the rtl check only; no full-design synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - netlist names only
     - rtl-pairing
   * - views check
     - 440171e (views of R16's final database); d26cf71 (R17's); e9f171c (R18's, after release)
     - hand-off views and their check; VIEWS PASS in all four models each time
     - not run
     - not run
     - not run
     - not run
     - not run
     - R16's, R17's and R18's databases
     - views-check
   * - retransmit mark ECO
     - 6511049 to this record's commit (release 1.1's B6 ECO on R18's final database)
     - 76 cells placed; south half routed clean; north half refused for held nets changed beyond its window; bench of the patched sources passes
     - +13.1 (extracted, result before the gates' renaming)
     - 0.0
     - +9.6
     - not run (incremental global route only)
     - 0 in the router's reports; DRC check failed on 8 shorts with unseen nets in the earlier result
     - 76 cells added to R18's
     - retransmit-mark-eco
   * - R19
     - d11a9a2 flow and RTL, run again in full at 888506e into an empty build folder; Vt ECO stage from 9163ffb
     - final database and GDS; own checks and views pass; release run passed every check it reached but crossings (a stale configuration name, mended in a1b93d3), and ended with the session
     - +10.46 (final, extracted); -7.4 after the timing ECO, +10.5 after the Vt ECO
     - 0.0
     - +10.18 (final, extracted)
     - 0
     - 0 (router); drc check passed
     - 166,202 cells synthesized; 442,771 final instances
     - r19-release-1-1
   * - R20
     - 1357c22 RTL with the flow of 888506e and 9163ffb, from synthesis into an empty build folder
     - final database and GDS; own checks and views pass; whole sign-off run with ``--record``: SIGNOFF PASS, 28 checks
     - +3.15 (final, extracted); -16.1 before the timing ECO
     - 0.0
     - +10.21 (final, extracted)
     - 0
     - 0 (router); drc check passed
     - 165,833 cells synthesized; 441,715 final instances
     - r20-release-1-1-mends
