Release 1.3 layout of the top
=============================

Run 020 lays the top out again for release 1.3, from the RTL of release 1.1
with the release 1.2 patch applied (commit ``7cbedfb``), on the partition of
release 1.1. It finds the cause of the clock skew that release 1.1 left
(126.8 ps at SS, against 50.5 ps in release 1.0) and sets the clock tree,
the clocking of the port-input registers and the chain order that commit
``ade7a14`` holds. The first layout with these settings went to the final
stage and was signed off for slack and clocks only. A second layout, on the
same placement and tree with hold repair allowed the kit's delay cells
(commit ``2248d50``), was signed off for slack only. Later layouts of the
run made the flow time the routed top as the sign-off does (commit
``fa8999e``), merged strings of hold cells in a two-pass ECO (commit
``c4d1e8c``) and weighed the clock gates' copies against power. The release
run is run 021.

Cause
-----

In the layout of release 1.1 the placer split the 1,050 cells of gather
FIFO 3 between the south strip (444), the east channel (213) and the north
strip (393). Release 1.0 had placed all of them in the south strip. Each
of the FIFO's 16 entry clock gates drives 64 registers, which in release
1.1 lay up to 170 um apart, on average 86 um from their centroid against
6.4 um in release 1.0. The tree builder served each gate's registers
through leaf clusters of up to 40 um, and these registers were the latest
of the tree. The latest register of the release 1.1 sign-off was
``u_gather.g_fifo[3].storage[856]``, 85.7 ps after the mean.

The 1.3 netlist laid out with the settings of release 1.1 (the baseline
below) keeps the split, with 625, 225 and 200 cells in the same three
regions. Its latest registers after the tree are again storage registers
of FIFO 3, 28 to 31 ps after the mean on placement estimates. The last
lines of the tree trial's arrival list read:

.. code-block:: text

   test: all registers -16.6 .. 30.6 (p1 -15.1 p99 20.9) n 10958
   test: late 30.554799006433655 {u_gather.g_fifo[3].storage[481]$_DFF_P_}
   test: late 30.59027600643367 {u_gather.g_fifo[3].storage[469]$_DFF_P_}
   test: late 30.621495506433632 {u_gather.g_fifo[3].storage[487]$_DFF_P_}

The baseline was laid out to the final stage and signed off for slack and
clocks. It reads a clock skew of 82.1 ps and a port skew of 42.2 ps,
against 126.8 ps and 41.0 ps in release 1.1, so it does not reproduce the
skew of release 1.1 in full, and its buffer counts differ from those of
release 1.1 as well (table below). The split explains the latest registers
of the tree, and how much of the rest of release 1.1's figure came from
its own placement is not shown (Design review, row F8).

Fix
---

* **Clock gates copied.** The tree builder may copy a clock gate and place
  each copy beside a group of the registers that it drives. It made 577
  copies.
* **Smaller leaves.** Leaf clusters are at most 25 um across, where they
  were 40 um.
* **Ten buffer sizes.** The tree takes LVT buffers from ``BUFx2`` to
  ``BUFx24``, so that it can make the latencies asked of it.
* **Port-input registers.** The 992 registers that capture the input ports
  are asked 22 ps ahead of the rest of the tree at SS, and the tree builder
  makes that latency as skew. The ask is dropped from the constraints once
  the tree is built. This replaces release 1.1's rehang of leaves one
  buffer higher. The derivation is in the specification, section Port-input
  registers.
* **Chain order.** The chains are stitched again after the tree by a
  depth-first walk of the built tree, nearest branch first and nearest flop
  first within a leaf, so neighbours in a chain share a branch. The
  partitions' lockup latches are unchanged.

A soft region for each result FIFO in the south strip was tried first and
dropped. It gave the narrowest spread of the trials without an ask, but in
the full flow, with an ask of -28 ps, global route ended with congestion
at the east end of the strip. There 995 nets had to cross into a
22 x 16 um corner beside ``u_bank3``, from (340.9, 0.0) to (363.3, 16.0) um.

Trials
------

Each trial built the tree alone on the detailed placement of the 1.3
netlist (the region trials on the placement made with the regions) and
timed it with placement estimates. The offsets are the registers' clock
arrivals, midway between early and late, against the mean at SS.

=====================================  ===============  =============  ==============================================
Trial                                  Offsets, ps      Buffers of     Outcome
                                                        ``clk``
=====================================  ===============  =============  ==============================================
Baseline, settings of release 1.1,     -16.6 to +30.6   800            latest registers in ``g_fifo[3].storage``
40 um leaves
25 um leaves                           -20.9 to +33.8   998
Soft FIFO regions, 40 um leaves        -17.5 to +34.5   759
Regions, 25 um leaves                  -12.9 to +17.5   928
Regions, 25 um leaves, ask -22 ps      -23.8 to +18.9   909
Regions, 25 um leaves, ask -28 ps      -43.2 to +22.9   867            full flow: global route failed
25 um leaves, gate copies, ask -22 ps  -23.2 to +18.3   642            577 gate copies, taken
=====================================  ===============  =============  ==============================================

An ask of -28 ps on the regions' placement put ``u_load_return.stage1_valid``
46.3 ps before the mean after the clock stage's repairs, 0.55 ps inside the
port skew limit of 46.85 ps (Design review, row F1), so the ask taken is
-22 ps.

First layout
------------

The settings of the last row were laid out through every stage to the
final database. The clock stage reported:

.. code-block:: text

   flow: 992 registers capture the input ports
   flow: port registers from -23.2 to -9.0 ps of the mean arrival 375.9 ps, the others from -10.4 to 18.3 ps
   flow: shift paths between clock leaves 7353 before, 1072 after
   flow: flop to flop scan wire 27504 um before, 31115 um after

The sign-off's slack and clocks checks on the final database gave:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 264 s
   PASS  clocks       16 of 16 items passed, 766 s
   figures: period_ns=0.937 setup_slack_ns=0.041079 hold_slack_ns=0.003214

and its report holds these items of the clocks check:

.. code-block:: text

   port_skew/func/SS/clk pass 0.026088 ns (at most 0.04685), u_sw_input.head_data[214]$_DFF_P_/CLK at 0.3463, mean 0.3724; 0 of 1421 port registers over
   port_skew/func/FF/clk pass 0.024639 ns (at most 0.04685), u_load_return.stage1_valid$_DFF_P_/CLK at 0.205, mean 0.2297; 0 of 1421 port registers over
   slew/func/TT pass 36.056 ps (at most 60), u_load_return.stage2_data[21]$_DFF_P_/CLK; 0 of 11071 pins over

The worst hold path at FF, in both modes, is ``lr_in_data[101]`` into
``u_load_return.stage1_data[101]`` at +3.2 ps. ``make scan-crossings`` on
this layout passed 16 of 16 crossings, none with a hold buffer, with 5.0
to 5.3 ns of shift hold at FF.

Before and after
----------------

The baseline is the 1.3 netlist laid out with the settings of release 1.1,
and the first layout is that of the last trial. Both were signed off for
slack and clocks only. The hold buffers by class are from ``make
cell-growth`` on each final database. The figures of release 1.1 are from
its release run (run 017). The targets are those of release 1.3.

===================================  ==============  ==============  ==============  ==============
Figure                               Release 1.1     Baseline        First layout    Target
===================================  ==============  ==============  ==============  ==============
Setup at SS, functional mode         +26.6 ps        +34.2 ps        +41.1 ps        at least +20 ps
Setup at SS, shift mode              +475.8 ps       +508.9 ps       +539.1 ps       at least +20 ps
Hold at FF, both modes               +1.0 ps         +2.0 ps         +3.2 ps         at least +5 ps
Clock skew                           126.8 ps        82.1 ps         46.2 ps         at most 50.5 ps
Port skew at SS                      41.0 ps         42.2 ps         26.1 ps         at most 46.85 ps
Clock buffers                        1,222           827             660             at most 1,014
Hold buffers, all                    4,535           5,227           3,524           at most 3,000
  on the load-return bus             594             662             428
  on the top's ports                 868             1,063           1,094
  on the port-input classes          1,462           1,725           1,522           at most 500
  on scan shift paths                1,114           706             127             at most 349
  at the staging macros' pins        285             239             119
  on partition outputs               310             591             570
  between the top's own cells        1,358           1,955           1,177
  other classes                      6               11              9
Routed cells of the function         51,780          52,610          51,632          at most 50,000
Cells synthesized                    38,973          39,140          39,140
===================================  ==============  ==============  ==============  ==============

The clock skew is 45.4 ps at SS and 46.2 ps at FF, and the insertion delay
372 ps at SS and 230 ps at FF. Of the 1,094 hold buffers in the top ports
class, 934 are on ``sw_data``. The other classes are the control class and
the partition inputs (10 and 1 in the baseline, 8 and 1 in the first
layout). The flow's own final report read setup +24.3 ps at SS in the
functional mode, 17 ps short of the sign-off's +41.1 ps.

Delay cells
-----------

The flow's cell list bars every small cell of the kit, and with it the
delay cells ``HB1xp67`` to ``HB4xp67``, so hold repair strung two to four
``BUFx2`` on each direct port input. Commit ``2248d50`` lets the clock
stage and the fast-corner hold stage use the delay cells. On the same
placement and tree, ``make cell-growth`` and the sign-off's slack check on
the final layout read as follows. The clocks check was not run on it.

===================================  ==============  ==============
Figure                               First layout    Delay cells
===================================  ==============  ==============
Setup at SS, functional mode         +41.1 ps        +44.4 ps
Setup at SS, shift mode              +539.1 ps       +533.1 ps
Hold at FF, both modes               +3.2 ps         +5.3 ps
Clock buffers                        660             664
Hold buffers, all                    3,524           2,935
  on the load-return bus             428             608
  on the top's ports                 1,094           739
  on the port-input classes          1,522           1,347
  on scan shift paths                127             120
  at the staging macros' pins        119             79
  on partition outputs               570             406
  between the top's own cells        1,177           973
  other classes                      9               10
Routed cells of the function         51,632          50,906
===================================  ==============  ==============

The worst hold path at FF moves to ``lr_in_data[34]`` into
``u_load_return.stage1_data[34]``. The load-return class rose from 428 to
608 while the top ports class fell from 1,094 to 739, and the cause of the
rise was not looked into in this run.

Correlation
-----------

The layout flow read the top's port paths 7 to 14 ps better than the
sign-off (release 1.1 and 1.2, runs 017 and 018). On the same routed DEF
and rules file the layout tool's extraction read about 10% more
capacitance than the sign-off's (148,114 against 137,351 fF on the release
1.1 top), and its ECO held both corners in one session, so that the
register that the port budgets count from lay between the two corners'
picks, up to 2 ps from either. Commit ``fa8999e`` extracts the routed top
with OpenROAD, each cut layer given the platform's via resistance, and
times it one corner and mode a session (``flow/rslv_top/timing.tcl``). On
the release 1.1 top the layout tool then read these parasitics within
0.3 ps of the sign-off in both modes.

The layout tool's timer still read paths through the kit's full adders
about 7 ps slower than the sign-off, +37.6 against +44.4 ps at SS on one
lane's sum path, so commit ``c4d1e8c`` times the routed top in OpenROAD
from its DEF. In the shift mode scan enable is held at 1, and the kit's
clock gates pass no edge while their test enable is held, so that timing
reads a run-time copy of the kit's flop library with that condition taken
off the gates' clock arcs. On the last layout of this run the flow's final
figures read setup +44.41 ps at SS and hold +10.37 ps at FF, as the
sign-off did on the same DEF (run 021 gives both in each mode).

ECO and hold strings
--------------------

The ECO reads those parasitics and each corner's constraints as resolved,
repairs slew and setup in the slow corner's mode and hold in the fast
one's, and runs a second time on its own wires, since the register that
the budgets count from moves with them. The first pass alone left hold at
+0.39 ps at FF after a margin of 5 ps, and with the second pass and a
margin of 6 ps it read +6.57 ps. A second slew repair after hold repair
mends delay cells that stand before long wires (449.7 ps against a limit
of 320 ps).

Each layout stage adds a small hold cell where hold still misses, so in
that layout 1,236 of 3,279 hold cells stood behind another hold cell.
Commit ``c4d1e8c`` makes each ECO pass merge such a string into its first
cell, made the kit's largest delay cell, before the repairs put back what a
path still needs. The passes merged 715 and 266 cells, and the final layout
had 2,271 hold cells in all and 50,242 routed cells of the function,
against 3,279 and 51,251 before, with hold at FF +10.4 ps.

Clock gate copies and power
---------------------------

The layout with the copies, the delay cells, the merged strings and the
two-pass ECO (commit ``c4d1e8c``) read 200.31 mW in the workload at the
sign-off, 1.71 mW over release 1.2 and over the target of 198.60 mW. Three
other layouts aimed at the power, each from the same netlist and placement:

===================================  ==========  ==========  ==============  ============
Layout                               Power       Clock skew  Clock buffers   Setup at SS
===================================  ==========  ==========  ==============  ============
Copies of every gate (taken)         200.31 mW   44.6 ps     664             +44.4 ps
Copies of gather FIFO 3's gates      198.69 mW   not read    1,027           +21.0 ps
only (216 copies)
No copies                            198.61 mW   63.2 ps     1,095           not kept
Every copy, then recovery of power   200.38 mW   not read    not kept        not kept
after repair
===================================  ==========  ==========  ==============  ============

Without copies the latest registers are again those of FIFO 3, which
confirms the cause above. Copies for FIFO 3's gates alone saved 1.62 mW
but built 1,027 clock buffers, over the target of 1,014, and left setup at
SS 1 ps above its target. None of the four met 198.60 mW. The layout with
every copy is taken, since it misses only the power among the targets that
the sign-off reports, and the power goal stays open in
``signoff/pending``. The sign-off's own split of this layout's power, in
the first release run of run 021, which rebuilt it with the same power,
slack and skew figures, gives the top's clock network 6.61 mW, against
4.30 mW in release 1.1 (run 017), and its leakage 0.40 mW. Summed from the
kit's typical Liberty leakage of each cell in the netlist, the top's own
cells leak 0.17 mW, so a swap of threshold voltages could not save the
1.71 mW. The layout with FIFO 3's copies had 2,638 hold cells and 50,032 routed cells of the function, and its clocks check did not end
before the machine that ran it stopped. The logs of these trials, and of
trials of other hold and tree settings (hold repair beyond the margin, the
default area per period, spending setup slack, clusters of 30 and a tree
without ``BUFx2``), which read worse on the figures they aimed at, were
lost with that machine. Only the figures above were kept.

What failed or is unchecked
---------------------------

* The full flow with the soft FIFO regions failed at global route (above).
* The first layout misses three targets of release 1.3: 3,524 hold buffers
  in all against 3,000, 1,522 on the port-input classes against 500, and
  51,632 routed cells against 50,000. Its hold at FF of +3.2 ps is below
  the target of +5 ps. With the delay cells the hold buffers in all
  (2,935) and the hold at FF (+5.3 ps) meet their targets, and the
  port-input classes (1,347) and the routed cells (50,906) still miss.
* Only the slack and clocks checks of the sign-off ran on the first layout
  and on the baseline, and only the slack check on the layout with the
  delay cells. Of the own checks only ``make scan-crossings`` ran, on the
  first layout. The bench, equivalence, power, IR drop, DRC, LVS and the
  other checks wait for the release run.
* The baseline does not reproduce the clock skew of release 1.1 (above).
* In the first layout the flow's timing and the sign-off's differed by
  17 ps on setup; section Correlation gives the cause and the fix.
* The power of every layout tried is over 198.60 mW (section Clock gate
  copies and power).
* The trial offsets are placement estimates of the tree alone. The sign-off
  figures are those of the first layout, not of a release run.
