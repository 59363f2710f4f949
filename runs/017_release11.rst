Release 1.1
===========

Release 1.1 rebuilds both levels with the spare cells, the lockup latches
and the early port registers of runs 015 and 016. The RTL stays frozen at
``2220504``, and both synthesized netlists are those of release 1.0.

Before the release run
----------------------

The first release build, of commit ``e22f447`` in a fresh clone, passed the
partition's whole sign-off and failed the top's:

.. code-block:: text

   FAIL  slack        40 of 42 items passed, 428 s
           fail hold/func/FF: -0.000216 ns (at least 0), lr_in_data[3] to u_load_return.stage1_data[3]$_DFF_P_/D; 1 of 23457 endpoints miss, by 0.000216 ns in all
   FAIL  equiv        4 of 6 items passed, 442 s
           fail registers: 4 of 11024 registers' next states differ from the synthesised netlist: u_gather.g_lane[3].u_lane.sticky_q, u_registers.copy_data[6], u_ring_node.request_data[6], u_sw_input.wr_quad[3]

The rtl check failed on the same four registers against the RTL, and the
power and IR-drop checks could not run, because the workload failed on the
routed netlist (``BENCH FAIL: write data of beat 0 of burst 0 of resolve
0``). The run was stopped there. Three causes were found and mended, each
in a commit of its own.

* **The re-stitch moved pins of the function** (``fe7078d``). The
  equivalence check, run on each stage's layout with ``-D stage=...``, passed
  at ``4_detail`` and failed from ``5_clock`` on. The re-stitch after the
  clock tree climbed from each scan output port through every buffer and
  inverter, so that it could keep the inverter pairs that repair puts there.
  Where repair had taken the port's signal from an inverter that the logic
  also reads (``_40606_``, the inverse of ``u_sw_input.wr_quad[3]``), the
  climb reached that inverter and reconnected its input to the new last
  flop. The climb now stops below any cell whose output has another load.
  Two new checks stop the stage: a chain may end only on a cell that serves
  the scan paths alone, and every input pin of the function keeps its net.
  Both failed on the old climb, run on the same placement:

  .. code-block:: text

     FAIL: the chain would end on _40606_/A, whose cell also serves the function
     FAIL: the stitch moved 3 pins of the function: _40606_/A load_slew9990/A rebuffer11333/A

* **The ECO picked its port reference before extraction** (``f37d6d9``).
  The port budgets count from the register nearest the mean clock arrival,
  which the constraints pick when they are read. The top's ECO read them
  before it extracted the wires, so the pick rested on cell delays alone,
  and the flow read hold on the load-return inputs about 25 ps better than
  the sign-off: the miss above came with 20 ps of extra hold margin on those
  inputs (run 016). With the constraints read after extraction, the flow
  read +5.0 ps and the sign-off +3.7 ps, and the extra margin was taken out.

* **Moved port registers ended too early** (``d871c98``). With the two fixes
  above, a sign-off run of slack, clocks and equivalence on the working build
  passed slack and equivalence and failed the port skew: 49.9 ps at SS
  against 46.85 ps, on 4 of 1,420 port registers
  (``u_sw_input.head_data[81]``). The clock stage had estimated each
  register's gain on the tree before the moves, and a moved register's own
  buffer drives a lighter load than its leaf did. The stage now times the
  moved tree again and takes back every move that left a register more than
  80% of the limit before the mean. 13 registers went back, and the same
  partial run then passed (port skew 41.0 ps).

Release run
-----------

``make signoff`` was run once from end to end, in a fresh clone of commit
``4787389`` with an empty build folder and the locked limits beside it, as
``make signoff SIGNOFF_FLAGS=--record``. It rebuilt both levels from the RTL
to GDS, ECOs included, ran the whole sign-off of each and then every own
check. It took 61 minutes on this machine (15:43 to 16:45 UTC), with the
partition's sign-off running beside the top's layout.

.. code-block:: text

   signoff: rslv_bank: SIGNOFF PASS rslv_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: rslv_top: SIGNOFF PASS rslv_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: own checks 12 passed, 1 failed: flat-timing
   signoff: 4787389 with local changes, 61 minutes

Both levels are signed off. Their ``lock`` checks compared the locked limits
and passed. The runs wrote their figures to ``runs/signoff.csv``
(``--record``), so their ``record`` checks read N/A, and the file is
committed from this run; it is the "local change" of the summary. The
rebuilt layouts are byte-identical to those of the working build on which
the fixes above were judged: ``6_final.def`` of the top and ``6_final.gds``
of the partition have equal SHA-256 sums.

Sign-off figures
----------------

=============================  ==================  ==================
Figure                         ``rslv_bank``       ``rslv_top``
=============================  ==================  ==================
Setup, func, SS                +35.2 ps            +26.6 ps
Hold, func, FF                 +10.3 ps            +1.0 ps
Clock skew, port skew          11.1 ps, 6.7 ps     126.8 ps, 41.0 ps
Static IR drop, VDD / VSS      0.19% / 0.30%       1.71% / 1.92%
Power, workload                41.23 mW            198.59 mW
Die                            84.24 x 149.85 um   363.31 x 181.71 um
                               (12,623 um2)        (66,017 um2)
Cells, synthesis / placed      23,462 / 28,786     38,973 / 52,286
Spare cells and ties placed    462                 506
Router and DRC violations      0, 0                0, 0
Mutants, all / control         30 of 30, 20 of 20  28 of 30, 20 of 20
Coverage, lines / branches     100% / 98.3%        99.5% / 98.7%
=============================  ==================  ==================

The placed counts include the spare cells and their ties. The top's power
includes each partition at its own run's 41.23 mW. The worst VSS node of
the top is at the upper staging macro (13.5 mV), and the worst VDD node at
``u_bank0`` (12.0 mV). The top's worst hold path at FF is from
``lr_in_data[134]`` into the load-return first stage, at +1.0 ps. The two
surviving mutants of the top are those of release 1.0, which ``make
prove-survivors`` proves unable to change a port (run 014).

Own checks
----------

==========================  =========================================================
Check                       Outcome
==========================  =========================================================
``check-floorplan``         pass at both levels, floorplan and placement: chains,
                            lockup latches, spare groups, spare reach (15.5 um and
                            19.7 um, at most 20 and 24 um)
``check-withdrawn``         pass, no netlist holds the withdrawn macro
``xcheck``                  pass, 16 of 16 four-state items
``sim-lanes2``              pass, 4 of 4 runs with ``LANES`` = 2
``check-abstract``          pass, 132 figures of the top's Liberty model within 8 ps
                            of its layout (largest 6.87 ps at SS, 4.16 ps at FF)
``check-slvt``              pass, 14.7% partition, 13.8% top
``check-channels``          pass, 6.048, 12.000 and 6.048 um
``check-utilization``       pass, 54.8% partition and 53.0% top at the floorplan with
                            the spare cells (54.4% and 52.6% without), regions 48.5%
                            to 64.6% after placement
``check-ir-sum``            pass, VDD 0.192% + 1.710% = 1.902%, VSS 0.302% + 1.923%
                            = 2.224%
``scan-shift``              pass, 4 of 4 partition chains
``scan-shift-top``          pass, 21 of 21 chains through the top and partitions
``scan-crossings``          pass, 16 of 16 crossings, each with its latch and no hold
                            buffer, 5.0 to 5.3 ns of shift hold at FF
``flat-timing``             **fail** in the release run: -413.8 ps setup at SS in the
                            functional mode, from ``u_bank3/scan_lockup_2`` to the
                            top's next scan input; pass after ``4ff445f`` on the same
                            build, +26.6 ps setup at SS and +3.5 ps hold at FF
==========================  =========================================================

The flat timing reads the partitions as netlists. The top's functional
constraints leave the setup of the paths out of a partition's lockup latch
to the shift mode only where the partition is a timing view, so that
synthesis, which reads it as a black box, is untouched; the flat run thus
timed those half-cycle scan paths in the functional mode. Commit
``4ff445f`` gives the flat script the same exception, as it already gave the
partitions' memory derates, and ``make flat-timing`` was run again with the
release run's sign-off exports (``FLAT_BANK_RUN`` and ``FLAT_TOP_RUN`` set to
the release clone's folders). Flat hold at FF reads 2.5 ps better than the
top's sign-off on the partition's views.

Release bars
------------

``signoff run --release`` was then run on each level, in the same clone and
build, with the locked limits beside it. The top's release run took 56
minutes (16:51 to 17:47 UTC), beside the release run's last own checks:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rslv_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its record check compared the figures with the ones that the release run had
just written, and its figures equal those above.

The partition's release run followed and took 16 minutes (17:47 to 18:04
UTC):

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS rslv_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both levels pass the release bars, with nothing open.

Continuous integration
----------------------

``.ci/run`` was run in a fresh clone of ``4ff445f`` with an empty home
folder. It passed 11 of 11 checks in 10 minutes, the survivor proofs among
them, while the partition's release run went on beside it. The commits after
``4ff445f`` change documents and records only.

Before and after
----------------

The table compares the release runs of release 1.0 (run 013) and 1.1. The
hold buffers by class are from ``make cell-growth``, which counts the cells
of the final layout that synthesis did not make. For release 1.0 it was run
on that release's design (``8be9b1f``) laid out again in a fresh clone,
which gave its 51,300 cells and 4,812 hold buffers again.

====================================  ======================  ======================
Figure                                Release 1.0             Release 1.1
====================================  ======================  ======================
Partition, cells synthesized          23,462                  23,462
Partition, function's routed cells    28,511                  28,324
Partition, spare cells and ties       none                    420 and 42
Top, cells synthesized                38,973                  38,973
Top, function's routed cells          51,300                  51,780
Top, spare cells and ties             none                    460 and 46
Top, hold buffers, all                4,812                   4,535
  on the top's input ports            1,273                   868
  on the load-return bus              792                     594
  on scan shift paths                 698                     1,114
  at the staging macros' pins         312                     285
  on partition outputs                395                     310
  between the top's own cells         1,339                   1,358
  other classes                       3                       6
Top, clock buffers                    1,014                   1,222
Partition, setup at SS / hold at FF   +23.0 / +9.5 ps         +35.2 / +10.3 ps
Top, setup at SS / hold at FF         +26.0 / +8.2 ps         +26.6 / +1.0 ps
Partition, clock skew / port skew     14.9 / 6.7 ps           11.1 / 6.7 ps
Top, clock skew / port skew           50.5 / 39.0 ps          126.8 / 41.0 ps
Static IR drop, partition VDD / VSS   0.23% / 0.31%           0.19% / 0.30%
Static IR drop, top VDD / VSS         1.70% / 1.92%           1.71% / 1.92%
Power, partition / block              41.05 / 197.85 mW       41.23 / 198.59 mW
Die, partition and top                12,623 and 66,017 um2   12,623 and 66,017 um2
Starting utilization                  54.4% and 52.6%         54.8% and 53.0%
====================================  ======================  ======================

The spare cells count apart from the function's cells in every row.
Item 2 of the release asked for the hold buffers on the port inputs, the
clock skew and the port skew before and after. The port-input classes fell
from 2,065 to 1,462 hold buffers. The port skew rose from 39.0 to 41.0 ps,
within the limit of 46.85 ps. The clock skew rose from 50.5 to 126.8 ps:
its earliest registers are the moved port registers, 41.0 ps before the mean
at SS, and its latest the registers behind the clock gates of the gather's
result FIFO 3, 85.7 ps after the mean. The tree builder's own report of the
tree, before any port register moves, reads 65.8 ps of skew against 34.5 ps
for release 1.0, and 1,191 clock buffers against 992, on the new placement.
A trial of the clock stage with the 46 spare flops' clock pins taken off
before the tree built 1,028 clock buffers and the same 66.3 ps, so the spare
flops cost about 160 clock buffers but do not cause the skew. Its cause was
not found. The clocks check sets no bar on the skew, and both setup and
hold are met.

The partition's figures moved because its layout holds the spare cells and
the lockup latches; its netlist and constraints are otherwise those of
release 1.0.

What is open or unchecked
-------------------------

* The top's hold slack at FF is +1.0 ps, on ``lr_in_data`` into the
  load-return first stage. The ECO picks the port budgets' reference
  register over both corners at once, and the sign-off at each corner alone,
  so the flow still reads these paths about 4 ps better (+4.8 against
  +1.0 ps).
* The top's clock skew rose from 50.5 to 126.8 ps, and the cause in the tree
  builder was not found (above).
* Hold repair put 1,114 buffers on the top's scan shift paths, against 698
  in release 1.0; the rise was not traced to its cause.
* The release run's own checks passed 12 of 13; ``make flat-timing`` passed
  only after its script was mended, on the same build, not in a run of
  ``make signoff`` of its own.
* The top's spares are 0.9% of its routed cells, below the plan's 1%,
  because of the utilization bound (run 016).
* The figures of power, IR drop and the staging macros' paths are estimates,
  since the macros have typical views only.
