Views check on R16: the capture clock misread
=============================================

The views check holds each Liberty model of the block against the block's
own timing at the same corner. R16's views failed it with 37 mismatches in
two groups. The models were right in both. The fault was in the check's
session of the block (``flow/check_views.tcl``), which read the capture
clock path out of OpenSTA's JSON report with a regular expression that ended
at the first ``]`` in the report. Register names contain brackets, so the
block's figure lost the part of the capture clock path that came after the
first bracketed name.

Ring data inputs
----------------

``ring_in_data[35]``, ``[39]``, ``[41]`` to ``[43]``, ``[46]`` and ``[47]``
were off by 5.1 to 6.1 ps in every model, with the model's setup lower and
its hold higher. Here is ``ring_in_data[35]`` at func SS, nominal delay, from
the block's own session:

.. code-block:: text

   Fanout     Cap    Slew   Delay    Time   Description
                          4000.00 4062.23 v input external delay
        1    2.70    0.00    0.00 4062.23 v ring_in_data[35] (in)
        1    0.76   11.45   24.20 4086.79 v hold27373/Y (BUFx2_ASAP7_75t_R)
        2    5.90   25.19   34.87 4121.74 v input24504/Y (BUFx4_ASAP7_75t_L)
        1    0.56   15.68   29.71 4155.35 v _232080_/Y (OA21x2_ASAP7_75t_L)
                    15.68    0.03 4155.39 v ring_node.request_index[3]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)
       10    9.30   25.15   32.05 10055.68 ^ clkbuf_4_15_0_ring_clk/Y (BUFx8_ASAP7_75t_L)
                    29.23    5.29 10060.98 ^ ring_node.request_index[3]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
                           -16.03 10007.95   library setup time

The data path takes 93.16 ps, the setup check 16.03 ps, and ``ring_clk``
reaches the register's ``CLK`` pin 60.98 ps after the block pin, over
``clkbuf_0_ring_clk``, ``clkbuf_4_15_0_ring_clk`` and 5.29 ps of the wire
``clknet_4_15_0_ring_clk``. That gives 93.16 + 16.03 - 60.98 = 48.21 ps,
which is the model's ``setup_rising`` arc to ``ring_clk`` (scalar
``fall_constraint``, 48.208 ps). The check's pattern stopped inside the last
point of the clock path, whose instance is
``ring_node.request_index[3]$_SDFFE_PN0P_``, and took the buffer output
(55.68 ps) as the capture time. It read 53.35 ps. The hold path ends at
``ring_node.ring_out_data[35]$_DFF_PN0_`` and lost 5.94 ps of wire in the same
way, so the block read -8.44 ps against the model's -2.48 ps.

Neither side applies a derate. ``write_timing_model`` leaves the SDC's
derates out, and the check's session sets each of them to 1.0. Both use
propagated clocks on the same extracted parasitics, with no driving cell.
The other ring and core inputs lost less than 5 ps of wire, which the
tolerance hid.

``scan_in[3]`` in the func models
---------------------------------

``scan_in[3]`` feeds the ``SI`` pin of ``registers.count[5].value[26]$_SDFF_PN0_``,
the first flip-flop of chain 3. The kit's scan flip-flop checks ``SI``
without a condition, so the check stands in func mode too. At func SS the
data path takes 88.41 ps and the setup check 30.52 ps. The register's clock
comes through the counter's clock gate ``registers.count[5].counter_gate.gate``
(``ICGx1_ASAP7_75t_L``) and two buffers of its own tree, and arrives at
258.35 ps. That gives -139.42 ps, the model's setup, and a hold of 189.93 ps,
the model's hold. The check's pattern stopped at the clock gate's name and
took ``clkbuf_leaf_2_clk/Y`` (188.74 ps) as the capture time, 70 ps early,
so it read -69.8 and 112.5 ps.

In shift mode ``test_mode`` holds the gate's ``SE`` at 1, and OpenSTA then
passes no clock edge through the gate. The register is unclocked there, so
neither the model nor the block times ``scan_in[3]``, and the shift model
passed only because both sides were empty.

Fix
---

The block session now takes each port's figures from the worst path end that
``find_timing_paths`` returns (data arrival, check margin and target clock
delay, in seconds at full precision), which is how ``write_timing_model``
builds its own arcs. The JSON report also rounded every time to four digits,
about 1 ps on the ring inputs' 4 ns arrivals, and it is no longer read. The
figures leave out reconvergence credit, since the model launches from an
ideal edge at the block pin. The tolerance stays at 5 ps. The models were
built again from R16's final database and came out byte for byte the same
as before.

Results
-------

Before: ``make -o eco check-views`` at 703d703 on R16's views. After: ``make
-o eco -o final -o gds views`` at 39ff015 (9 min 10 s, 2.6 GB peak), then
``make check-views`` at 440171e (13 min 29 s, 2.7 GB peak). The offsets are
the model's figure less the block's.

.. list-table::
   :header-rows: 1

   * - Model
     - Mismatches before
     - Largest setup and hold offset before
     - Mismatches after
     - Largest setup and hold offset after
   * - func SS
     - 11
     - -69.6 and +77.5 ps (``scan_in[3]``)
     - 0
     - under 0.002 ps
   * - func TT
     - 8
     - -51.7 and +56.5 ps (``scan_in[3]``)
     - 0
     - under 0.002 ps
   * - func FF
     - 9
     - -41.6 and +44.9 ps (``scan_in[3]``)
     - 0
     - under 0.002 ps
   * - shift SS
     - 9
     - -5.3 and +6.1 ps (``ring_in_data[39]``)
     - 0
     - under 0.002 ps

The check now ends in ``VIEWS PASS``. The clock to output, the wrapper
figures and the budget slacks are as before (clock to output up to 7.7 ps
above the block's own at SS, against 10 ps).

The check still fails on a bad input. With the hold arc of
``ring_in_data[35]`` in a copy of the func FF model raised by 10 ps, and the
wrapper timed again on that copy, it reports:

.. code-block:: text

   MISS func FF: ring_in_data[35] hold 17.6 ps in the model, 7.6 ps in the block (tolerance 5.0 ps)
   VIEWS FAIL: 1 mismatches

``tests/test_flow_checks.py`` gained two cases. The synthetic views now
include a model whose hold at ``timebase[3]`` is moved by 10 ps, which the
check rejects. A small placed case (``tests/cases/views_paths.v``) has a port
register with a bracketed name behind a clock gate and another 170 um from
its clock buffer. There the block session and ``write_timing_model`` agree
to 0.001 ps. With 703d703's JSON reading the same case was off by 48 to 68
ps, and the test failed.

The views on R17
----------------

``make -o gds views`` and ``make check-views`` at d26cf71 rebuilt every view
from R17's final database and checked it: VIEWS PASS in all four models,
with the largest model setup and hold offsets below 0.05 ps. The shift SDC of
fe8e3f6 times ``test_mode`` as an input instead of holding it at 1, so the
registers behind the clock gates keep their clock in shift. The shift model
now times 387 ports against R16's 384, ``scan_in[3]``, ``scan_out[3]`` and
``test_mode`` among them.

The views on R18
----------------

After release, ``make -o gds views`` at e9f171c built every view from R18's
final database (the release build of fe93a65) in 7 min 50 s at a peak of
2.6 GB, and ``make check-views`` read them back in 10 min 34 s at 2.7 GB:

.. list-table::
   :header-rows: 1

   * - Model
     - Timed ports
     - Largest model setup and hold offset
     - Largest clock to output above the block's
   * - func SS
     - 386
     - under 0.05 ps
     - 7.7 ps (``rel_data[41]``)
   * - func TT
     - 386
     - under 0.05 ps
     - 4.9 ps (``ring_out_data[32]``)
   * - func FF
     - 386
     - under 0.05 ps
     - 3.6 ps (``rel_data[41]``)
   * - shift SS
     - 387
     - under 0.05 ps
     - 7.7 ps (``rel_data[41]``)

The abstract has 511 signal pins against the netlist's 511 ports (east 129,
north 186, west 196), supply pins on M9 and M1 to M7 obstructed over the
core; the check ends in ``VIEWS PASS``. The Vt report over the eight stage
netlists ends in ``VT PASS: no SLVT instance in 8 netlists``, with the RVT
shares given in the integration notes (9.6% of the instances after the ECO,
9.3% of the final netlist's 440,961).

Not run and open
----------------

* R16's shift model had no arcs for ``scan_in[3]`` and ``scan_out[3]``,
  because chain 3 starts and ends on counter registers behind clock gates
  (``registers.count[5]`` and ``registers.count[6]``), and with the gates'
  test enable held at 1 OpenSTA disables their rising clock arc. The check
  let this through, since both sides were untimed. R17's views have the arcs.
* The clock to output is still up to 7.7 ps above the block's own, for a
  reason not found. The model gives each output pin the capacitance of its
  port net inside the block (4.0 fF on the small case), which a chip timer
  may add to its own load. This was not followed up.
