Top rebuilt: readable RTL, whole scan chains, staging macros on tracks
=====================================================================

The top was synthesized again, laid out from its floorplan to GDS and taken
through the whole sign-off, from the working tree after commit 2220504. The
partition was rebuilt in two other build folders from its RTL to its final
views, and every file (netlist, DEF, LEF, Liberty) came out equal to the one
of run 005, so its layout stands as signed off.

RTL check
---------

The sign-off's RTL check could not read the top (run 007). The causes were
in the RTL, not only in the check's readers:

* Five storage arrays of the gather and the staging buffer had each entry
  written behind its own clock gate. The SystemVerilog reader keeps such an
  array as a memory, and no memory mapping takes a memory with a different
  write clock per entry (``Not mapping memory \u_gather.g_fifo[0].storage
  ... write clock 1 is incompatible with other clocks``). They are packed
  arrays now.
* The Verilog reader stops at the sRGB table's constant unpacked array and at
  return statements. The generator now writes the table as two case
  functions.

Synthesis gave 38,979 cells and 6,620.7 um2 (run 006: 39,724 and
6,680.3 um2). The check then passed, with 468 of 35,041 compare points in
the conversion resting on 20,000 random cycles.

Scan chains
-----------

A scan shift simulation of the routed top (``make scan-shift-top``) was
written in this run. On the layout of run 007 it ended ``17 passed, 4
failed``: chains 0 to 3 held 2,726 flops against 7,362 expected. The stitch
took over each scan output's driver, so the end of ``u_bank3``'s chain drove
a buffer tree with no load, and the 18,556 partition flops on the four chains
could be loaded but not read. The floorplan check did not see it, because it
followed each chain from its scan input to the first top flop and stopped.

The stitch now continues the partitions' chain of the same index, and the
check traces chains through the partitions and counts them (4 of 16 on the
layout of run 007, 16 of 16 now). The stricter check then showed that chain
1 ended on ``u_load_return.stage1_data[87]``. The stitch's rule against
ending on a synchroniser's first stage matched every name with ``stage1``
in it, so it had swapped two load-return flops. It now matches
``*_sync.stage1*``.

.. code-block:: text

   scan_shift: pass chain 0: 7362 flops, not inverted, 256 pattern bits intact, 2726 of them the top's own
   scan_shift: pass chain 4: 113 flops, inverted, 256 pattern bits intact, 113 of them the top's own
   scan_shift: pass u_bank3 chain 3: 1160 flops, not inverted, 256 pattern bits intact, its scan_in 3480 shifts behind the top's scan_in[3]
   21 passed, 0 failed

Routing
-------

The smaller netlist made the core 8 sites narrower, so every partition and
macro moved 0.19 to 0.22 um west. The first routing of the new netlist ended
with 1,470 violations after three rounds, 724 of them on M4 at x = 186.6 um,
the pin edge of the staging macros, between the pins' wires and the supply
(end-of-line keep-out, spacing and shorts). Extraction then stopped on 334
faults. The router's lines for this run are kept in
``tools/logs/008_top_route.txt``. The macros' west edge had moved from 186.732 um, on
an M5 track, to 186.516 um, half an M5 pitch off, and their M4 pins had no
clean access from M5. The floorplan now puts that edge on an M5 track, and
the floorplan check fails a macro that is off them (24 units off on the
failing placement). Detailed routing then ended with no violation.

=============================== =========== =========== ===========
Stage (flow timing)             Setup, SS   TNS         Hold
=============================== =========== =========== ===========
Detailed placement              +48.8 ps    0           -7.1 ps, SS
Clock tree                      +25.8 ps    0           +5.7 ps, SS
Global route, before repair     -65.2 ps    -101.7 ps   -11.5 ps, SS
Global route, after repair      +24.6 ps    0           +21.0 ps, SS
Detailed route, extracted       +25.9 ps    0           +20.0 ps, SS
ECO, before                     +25.9 ps    0           -6.1 ps, FF
ECO, after                      +25.9 ps    0           +5.4 ps, FF
Final                           +25.9 ps    0           +24.5 ps, SS
=============================== =========== =========== ===========

Repair on the global routes added 11,792 buffers and removed 4,671, hold
repair added 648 buffers there and 3,201 in the ECO. The whole top, from the
floorplan to GDS, took 10 minutes on 6 threads.

Starting utilization
--------------------

The floorplan sizes the top's own area so that the busiest region holds about
52% after placement, which gives 38.5% at the floorplan, against the
specification's 52%. A layout at 52% was tried again in a build folder of its
own (``own area = (cells + scan growth + macros) / 0.52``, placement density
0.65):

================================  ====================  =====================
Figure                            52% at the floorplan  Outline of this run
================================  ====================  =====================
Die                               363.3 x 181.7 um      377.8 x 189.3 um
Strips, edges                     14.85 um, 0.05 um     18.63 um, 7.29 um
Regions after detail placement    47 to 71%             43 to 51%
Setup at detailed placement       +2.3 ps               +48.8 ps
Setup on global routes            -41.3 ps              -65.2 ps
Buffers of the route repair       37,637                11,792
================================  ====================  =====================

Most of the repair buffers mend slew on the nets into and over the
partitions. In the small outline they needed 12,567 um2 of movable area where
the core had 13,642 um2 besides the partitions and macros, and detailed
placement stopped 12,669 sites short, at 98.3% (``tools/logs/008_top_route.txt``). With run 003 this is the second layout at 52% that did
not close, and the miss stays in ``signoff/pending``.

Static IR drop
--------------

The first whole sign-off of the new top failed only on the static drop:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1833 s
           fail drop/VDD: 3.0989 % (at most 2), 21.7 mV at u_bank2 (236.08, 94.639)
           fail drop/VSS: 3.6833 % (at most 2), 25.8 mV at u_bank1 (139.648, 94.628)

Run 007 read 1.58% and 1.67%, but its levels check had failed, and only in
this run did each partition count with the 40.9 mW of its own sign-off run
(the total was 200.7 mW). The analysis puts a partition's current into its
M5 supply pins along the partition's middle row. From there it rises through
the via arrays where the pins cross the top's M6 straps, and with 0.12 um
pins each crossing held one pair of V5 cuts. The largest currents sat in
those vias and in the M6 and M7 segments beside them (3.8 mA in one M5 to M6
array, 5.3 mA in one M6 to M7 array).

Seven top grids were tried in build folders of their own before the
partition's pins were changed. The project's own drop estimate (``make
ir-top``) guided them; it spreads a partition's current over all its pins
and reads about half of the sign-off figure.

=====================================================  =============  ==============================
Top grid (VDD / VSS)                                   Own estimate   Routing
=====================================================  =============  ==============================
As built: M6 every 5.4 um, M7 every 10.8 um, M8 and    2.61 / 2.85%   clean
M9 1.6 um wide, bumps every 50 um
A: M6 every 2.7 um, M7 every 5.4 um                    2.16 / 2.32%   not routed
B: A with M8 and M9 2.0 um wide                        1.89 / 2.19%   not routed
D: B with bumps every 40 um                            1.95 / 1.73%   not routed
E: A, bumps every 40 um, M8 and M9 1.5 um, and M5      1.75 / 1.77%   170,163 violations left
straps over the staging macros
F: bumps every 40 um, M8 and M9 1.5 um                 2.00 / 2.13%   700 violations left
G: F with M6 every 3.6 um and M7 every 7.2 um          not run        572,184 violations, stopped
H: F with M6 straps 0.576 um wide                      not run        25,038 violations, stopped
=====================================================  =============  ==============================

Denser or wider M6 and M7 straps take the tracks that the load-return bus and
the partitions' buses need over the strips and the partitions. The
partition's M5 straps were therefore widened to 0.312 um at the same 4.32 um
pitch, so that each crossing takes several cuts, and the top's grid stays as
it was. A sign-off run of the ``ir`` check alone on that layout read 1.56%
and 1.66%, but that figure is not valid: in a build folder without the
partition's own run, each partition counted with far less power (37.2 mW in
all, against 200.7 mW in the whole run). The whole run on the same layout
gave:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1950 s
           fail drop/VDD: 2.4544 % (at most 2), 17.2 mV at u_bank2 (236.272, 94.639)
           fail drop/VSS: 2.7549 % (at most 2), 19.3 mV at u_bank1 (139.648, 94.628)

The wider straps took the drop from 3.68% to 2.75% on VSS, and it still
misses the top's share. The largest currents now sit in the M6 to M7 vias and
the M6 and M7 segments beside the partitions' middle (up to 4.1 mA), and on M8
and M9 near the bumps (up to 4.8 mA). The wider straps cost the partition
about 18 ps of setup slack in the flow's own timing (+12.2 ps against
+30.3 ps after fill), and it was signed off again.

Sign-off
--------

The partition's whole run on its final layout (commit 787f5d7) and the top's
on its own (commit 34e9363) ended as follows. The first top run on the final
layout was stopped after its LVS check failed (``gds/cells: rslv_bank is not
drawn as in its library``): the top's GDS had merged the previous partition
GDS, because the hand-off copy was refreshed only after the top was streamed.
The copy is now a make rule on the partition's GDS.

.. code-block:: text

   SIGNOFF PASS rslv_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  ir           0 of 2 items passed, 1950 s
   PASS  drc          3 of 3 items passed, 4578 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL rslv_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

======================================  ============  ============
Figure                                  rslv_bank     rslv_top
======================================  ============  ============
Setup, func, SS                         +23.0 ps      +25.1 ps
Hold, func, FF                          +9.5 ps       +7.8 ps
Setup, shift, SS                        +6,690.7 ps   +394.8 ps
Placed cells, taps and fill aside       28,511        74,368
Synthesized cells                       23,462        38,973
Power (estimate)                        41.1 mW       201.4 mW
Static IR drop, worst rail (estimate)   0.31%         2.75%
Mutants caught, control logic           30/30, 20/20  28/30, 20/20
Lines and branches covered              100%, 98.3%   99.5%, 98.7%
Clock skew, own registers               15 ps         62 ps
Router and deck violations              0 and 0       0 and 0
======================================  ============  ============

The project's own checks on the same layouts:

.. code-block:: text

   scan_shift: 4 passed, 0 failed          (partition)
   scan_shift: 21 passed, 0 failed         (top, with the partitions' chains in place)
   check_slvt: 13.1% partition, 16.7% top, at most 35%
   check_channels: 6.048, 12.000 and 6.048 um, at most 12 um
   check_utilization: FAIL rslv_top/floorplan: 38.5% (7059 um2 cells and taps, 562 um2 macros, 19790 um2 own area), target 52% within 1 point
   check_ir_sum: FAIL VDD: partition 0.226% + top 2.454% = 2.680%, at most 2.5%
   check_ir_sum: FAIL VSS: partition 0.310% + top 2.755% = 3.065%, at most 2.5%
   PASS: flat slack is met at every corner and in every mode

Flat timing of the top with the four partitions' netlists and parasitics
(``make flat-timing``) gives +22.4 ps of setup at SS, inside a partition's
lane, against +25.1 ps for the top on the partition's views and +23.0 ps for
the partition alone, and +4.9 ps of hold at FF on ``lr_in_data[80]`` into the
load-return bus's first stage, against +7.8 ps on the views. Every corner and
mode is within 3.1 ps of the view-based runs.

Not checked
-----------

* Paths through the macros, power and IR drop rest on the macros'
  typical-only views and are estimates.
* The IR-drop trials of the top's grid were judged by the project's own
  estimate and by routing alone. None of them reached the sign-off's drop
  analysis with the partitions' own power.
* A third layout at 52% starting utilization was not tried.
