Design history from the RTL freeze to release 1.0
=================================================

The RTL freeze
--------------

The RTL was frozen at commit 23f24e0 (run R07). From there on an RTL change
needs a reason from a report, a review finding or a failing test, written in
its commit message. The frozen RTL synthesizes to 145,176 cells and
19,957.7 um2, of which 2,809.0 um2 are the ten macros. At 54% utilization and
a 1.5:1 outline this gives a core of 235.818 x 157.410 um and a die of
240.138 x 161.730 um (2.16 um from core to die edge). The floorplan stage
holds this outline for every later netlist and reports its utilization
against the 54% of the freeze.

RTL changes after the freeze
----------------------------

Since the freeze, these RTL changes have gone in, each for a setup group of
R08's or R11's reports:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Evidence
   * - Pacing next-send loop without the rounding add and second shift
     - R08 ``pacing.next_send`` -225 ps
     - Yosys induction proof against the frozen unit
   * - Calendar slot counts raised from the registered slot choice, with the
       written slot forwarded
     - R11 counts and write position, -117 and -164 ps
     - bench assertions every cycle; bounded miter from reset to depth 3
   * - Due-set pick and the calendar's drain head and dead flag as registers
       loaded from next-state values
     - R08 head -320 ps, flags -200 ps, due set -214 ps
     - bench assertions every cycle; Yosys proofs of the due set and the
       calendar's pop side against the frozen units
   * - Window-loop increment folded into its sum, AND-OR selects in pacing and
       the cycle-4 flight pick, grant events from the stage-6 registers
     - R11 window loop -153 ps, flight -88 ps
     - Yosys proofs of the pacing, increment and lane units
   * - Calendar head candidates without the write-place compare; the insert
       search on its own copy of the choice; one-hot choice registers from
       the searches
     - R13 calendar write choice into the head's dead flag -154.5 ps, choice
       registers -86.0 ps
     - bench assertions every cycle, each seen failing on a broken copy (R15)

On these changes (run R12, run record R12: registered search results, to
global routing) synthesis gives 148,860 cells and 20,388.3 um2, 2.5% more
cells than the frozen RTL, and design, bench, coverage and mutants pass.

A further change gives the most heavily loaded registers of the lane loops
copies of their own, for the R12 groups from the slot width copy into the
pacing (-46.8 ps), the window loop (-40.2 ps) and the flag read index into
the cycle-4 flight (-26.1 ps). The pacing takes three more copies of the slot
width, the grant and the pacing read a copy of the stage-5 window, and the
pending and grant size reads each take a copy of the flow index. Each copy
differs from its original only where the value is unused, which keeps
synthesis from merging them, and an assertion checks the copy in every
cycle. The netlist has 150,170 cells (148,860 before). Placed from commit
2265848 with placement parasitics at SS, these groups come to -15.1, -7.7
(-13.9 at the window copy) and -12.5 ps, and the design to WNS -122.0 ps,
TNS -3.8 ns and 170 failing endpoints, against R12's -212.2 ps, -5.6 ns and
211. The worst groups left are the calendar write and due set paths.

From R08 to R17
---------------

By R08 the specification and interface, the reference model, the RTL at full
size, the testbench with its coverage and mutant bars met, the technology
set-up without SLVT views, constraints for both modes, and every flow stage
from synthesis to GDS were in place. The whole sign-off was run on R08's
routed design: size, design, bench, coverage, mutants, structure, placement,
grid, crossings, macros, gate-level simulation, power, corners, DRC, LVS,
equivalence, parasitics, routing, sdc, constrained, exceptions and goals
passed there, and its figures were the first ones recorded in
``signoff.csv``, which now holds R17's. The project's own checks
(Vt report, scan shift simulation through all eight chains, reset simulation,
clock tree check, floorplan check) passed on R08 and are shown failing on bad
inputs (``tests/test_flow_checks.py``).

Since R08 the flow has gained a power grid designed from the chip's bump
array, a buffer tree for ``scan_en``, 1,860 tied-off spare cells for
metal-only ECOs, buffered enables for cloned clock gates, hold repair to
15 ps at the tree and global route, a synthesis script that keeps
register-array element names, LVT-only mapping with ABC's area script, setup
repair with margins at placement, after the tree and after global routing, an
ECO stage between routing and fill, a metal-only ECO on the spare cells
(``make eco-spare``) and the hand-off views (``make views``).

R15 (run record R15) took the main line to GDS and through the whole
sign-off: placement +70.1 ps, global route +7.4 ps, extracted -20.1 ps. R16
(run record R16) added the ECO stage on the routed database: 43 cells added
and 25 resized, 344 nets rerouted, setup +12.0 ps and hold +6.3 ps extracted,
and every sign-off check but the RTL comparison passed. R17 (run record R17)
keeps a flop for every RTL register in synthesis, so that no register is
merged into an equal copy. The RTL comparison passes, each lane has its own
time pipeline again, global placement improves from -127.1 to -22.5 ps, and
after the ECO the design closes at +13.2 ps of setup and +8.2 ps of hold.

Release 1.0
-----------

Release 1.0 (tag ``v1.0``, release notes Release 1.0) rests on R18, the
release build (run record R18). A clean checkout of commit fe93a65 was built
into an empty build folder by one ``make signoff`` (flow 2 h 59 min, own
checks, then ``signoff run signoff/tre_engine.toml -j 8``, 61 min). It gave
SIGNOFF PASS with 29 checks passed, the record check holding all 18 figures
of ``signoff.csv``, and every figure came out equal to R17's, the run that
wrote that file. ``signoff run signoff/tre_engine.toml --release`` then gave
SIGNOFF PASS as well, 29 checks, with the release bars applied and nothing
open (54 minutes). ``signoff/pending`` is empty. Figures that include the
register files rest on their typical-only timing view and are estimates.

After release, ``make -o gds views`` and ``make check-views`` at e9f171c
built the hand-off views from R18's final database and read them back: VIEWS
PASS in all four models, and no SLVT cell in the eight stage netlists (run
record Views check, section The views on R18).
