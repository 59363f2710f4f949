Release 1.3
===========

Release 1.3 lays the top out again from synthesis, with the release 1.2
change in its RTL, on the partition of release 1.1. Its layout was
developed in run 020. This run is its release: three runs of ``make
signoff`` from clean checkouts, the fixes that the first two called for,
the release bars and CI.

Release runs
------------

Each run was ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh
clone with an empty build folder and the locked limits beside it.

**First run, commit 9ed4443** (01:57 to 03:42 UTC, 105 minutes). The
partition was rebuilt equal to the checksums of release 1.1, and the
sign-off gave:

.. code-block:: text

   signoff: rslv_bank: SIGNOFF PASS rslv_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: rslv_top: SIGNOFF OPEN rslv_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: own checks 12 passed, 4 failed: check-abstract check-utilization scan-crossings check-pins-release11, open misses listed in signoff/pending: check-targets

Its layout was that of run 020's last layout, with the same power (200.31
mW), slack (+44.41 ps at SS, +10.37 ps at FF) and clock skew (44.6 ps).
Four own checks failed:

* ``check-pins-release11``: the pin placer had placed the top's pins anew
  for the new netlist, and 1,145 of the 1,152 pins stood elsewhere than in
  release 1.1 (``clk`` at x = 191.168 um against 165.568 um). Commit
  ``36dd76a`` writes each signal pin's rectangle from the release 1.1 list
  into the floorplan, fixed. A centre and a size through the pin command
  had rounded the north pins' top edge to 181.711 um, past the die.
* ``scan-crossings``: repair had put a ``CKINVDCx16`` and an ``INVx3`` on
  the shift path from ``u_bank3/scan_out[1]``, and the check's trace
  stopped at the clock inverter (``reaches 0 scan inputs and other pins:
  rebuffer20104/A``). Commit ``5629005`` passes it through ``CKINV`` cells
  like other inverters; on the same layout 16 of 16 crossings then passed,
  that one with four cells and no hold buffer.
* ``check-utilization``: 53.1% at the top's floorplan with the spare cells
  (52.7% without), against 52% within one point. The outline is that of
  release 1.1, and the 1.3 netlist has 39,140 cells against 38,973. Commit
  ``9cc6027`` lists it in ``signoff/pending``; it was not tried in other
  layouts.
* ``check-abstract``: the top's slow view read the setup of
  ``lr_in_data[255]`` 9.08 ps from its layout, against a tolerance of 8 ps
  (largest 7.45 ps at FF), on the inputs ``lr_in_data`` whose pins the
  placer had moved. With the pins of release 1.1 it passed in the third
  run, with 4.56 ps at most.

**Second run, commit 9cc6027** (03:50 UTC, stopped at 04:56). With the pins
of release 1.1 the top's flow ended with two pins over the slew limit at
SS and one over the load limit, which the sign-off's electrical check then
failed:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst max_cap24554/A 0.3874 ns (at most 0.32), hold24484/Y 0.381 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst hold24484/Y 23.51 fF (at most 23.04)

Both pins belong to hold cells (``HB1xp67``) of the ECO, one of them placed
by slew repair as a load buffer, before the staging macros' data pins. The
ECO's repairs read no parasitics on the nets that they make, so a delay
cell of the hold repair could drive a long wire unseen. Commit ``5378a5f``
bars the delay cells from slew and setup repair, and makes each ECO pass
extract its routed nets with the layout tool's extraction and mend slew
and load once more with buffers. Run again on the routed database of the
second run, the flow's final timing read no slew or load violation. The
second run was stopped once its sign-off had read the clocks check, and
its clock skew, from the sign-off's own clock arrivals, was 45.5 ps.

The pins of release 1.1 deepen the tree by one level (5 to 12 levels from
``clk``, against 4 to 11) and move the registers' mean clock arrival from
371 to 445 ps at SS. The tree builder's summary in ``5_clock.log`` gave a
latency of 179.1 to 400.4 ps in the first run and 251.9 to 467.4 ps in
the second; its lines are in ``tools/logs/021_release13.txt``.

**Third run, commit 5378a5f** (04:56 to 06:44 UTC, 108 minutes, with CI beside its first half). This is the release run.

.. code-block:: text

   signoff: rslv_bank: SIGNOFF PASS rslv_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: rslv_top: SIGNOFF OPEN rslv_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: own checks 16 passed, 0 failed, open misses listed in signoff/pending: check-utilization check-targets
   signoff: 5378a5f with local changes, 108 minutes

The local change is ``runs/signoff.csv``, to which ``--record`` wrote the
top's figures; it is committed from this run, without the rows of the
release 1.2 change's configuration, which left main. The partition's
layout and views equal the checksums of release 1.1
(``check-bank-release11``). The top's only failed item is the goal on the
workload power (the reason from ``signoff/pending`` and the figures line
are cut here):

.. code-block:: text

   OPEN  goals        12 of 13 items passed
           fail power_mw: 200.8 (at most 198.6) [open: 200.31 mW in the workload against 198.60 (run 020). ...]
   figures: ... cell_area_um2=8310.1 wire_length_um=7.5638e+05 power_mw=200.8 period_ns=0.937 setup_slack_ns=0.024977 hold_slack_ns=0.010194 ...

The top's layout took 23 minutes from the start of synthesis (04:58) to
its GDS (05:21), and 31 with the flow's final timing, while the
partition's sign-off and CI ran beside it on the machine's 15 cores. The
picture in the README is drawn from this run's DEF.

**Fourth run, commit ac668c8** (2026-12-22, 15:04 to 15:52 UTC, 48
minutes). The machine of the third run was replaced before its release
bars had reported, and their verdicts were lost with it. The release was
run again on a new machine, from a fresh clone beside the project's
locked limits, at ``ac668c8``, whose tree equals ``9751ce2`` (the
design of ``5378a5f`` with records after it; run 022 tried a change and
took it back). It rebuilt both levels with the same figures as the third
run, and ``--record`` left ``runs/signoff.csv`` unchanged:

.. code-block:: text

   signoff: rslv_bank: SIGNOFF PASS rslv_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: rslv_top: SIGNOFF OPEN rslv_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: own checks 16 passed, 0 failed, open misses listed in signoff/pending: check-utilization check-targets
   signoff: ac668c8, 48 minutes
   figures: ... cell_area_um2=8310.1 wire_length_um=7.5638e+05 power_mw=200.8 period_ns=0.937 setup_slack_ns=0.024977 hold_slack_ns=0.010194 ...

The top's layout took 8 minutes from the start of its synthesis (15:05:17)
to its GDS (15:13:35) on this machine. An earlier repeat at ``9751ce2``
(12:42 to 13:26 UTC) gave the same verdicts and figures, but its clone
stood outside the project's parent folder, so the sign-off had no locked
limits to compare (``lock`` not applicable, 27 passed); it is not counted
as a release run.

Cause of the clock skew
-----------------------

Run 020 gives the cause with its report lines. In the layout of release 1.1
the placer split the 1,050 cells of gather FIFO 3 between the south strip
(444), the east channel (213) and the north strip (393), where release 1.0
had kept them in the south strip. Each of the FIFO's 16 entry clock gates
drove 64 registers up to 170 um apart, on average 86 um from their centroid
(6.4 um in release 1.0), through leaf clusters of up to 40 um. The latest
register of the release 1.1 sign-off was
``u_gather.g_fifo[3].storage[856]``, 85.7 ps after the mean. The 1.3
netlist with the settings of release 1.1 splits the FIFO the same way, and
its latest registers after the tree are storage registers of FIFO 3:

.. code-block:: text

   test: all registers -16.6 .. 30.6 (p1 -15.1 p99 20.9) n 10958
   test: late 30.554799006433655 {u_gather.g_fifo[3].storage[481]$_DFF_P_}
   test: late 30.59027600643367 {u_gather.g_fifo[3].storage[469]$_DFF_P_}

The fix copies each clock gate beside each group of its registers, keeps
leaf clusters within 25 um and gives the tree ten buffer sizes. A layout
without the copies read 63.2 ps of skew with the latest registers again in
FIFO 3; with them the release layout reads 45.5 ps. The baseline's own
skew of 82.1 ps does not reach release 1.1's 126.8 ps, so part of that
figure is not explained (Design review, row F8).

Before and after
----------------

Release 1.2 is run 019 (the top of release 1.1 with the change in metal)
and release 1.0 is run 013, with its buffer counts from run 017. Figures
are the sign-off's unless the row names another check; the hold buffers by
class are from ``make cell-growth`` on the final layout.

=====================================  ==================  ==================  ==================
Figure                                 Release 1.0         Release 1.2         Release 1.3
=====================================  ==================  ==================  ==================
Setup at SS, functional mode           +26.0 ps            +24.6 ps            +25.0 ps
Setup at SS, shift mode                not recorded        +474.9 ps           +600.7 ps
Hold at FF, functional and shift       +8.2 ps             +1.8 ps             +10.2 ps
Clock skew                             50.5 ps             126.6 ps            45.5 ps (33.5 ps
                                                                               at FF)
Port skew at SS / FF                   39.0 ps / not       41.9 ps / not       26.2 / 17.3 ps
                                       recorded            recorded
Clock insertion, mean at SS            not recorded        not recorded        445 ps
Clock buffers                          1,014               1,222               584
Hold buffers, all                      4,812               4,535               2,505
  on the top's input ports             1,273               868                 697
  on the load-return bus               792                 594                 301
  on scan shift paths                  698                 1,114               134
  at the staging macros' pins          312                 285                 136
  on partition outputs                 395                 310                 228
  between the top's own cells          1,339               1,358               1,007
  other classes                        3                   6                   2
Routed cells of the function           51,300              51,780              50,084
Placed cells (sign-off)                not recorded        52,286              50,590
Cell area (sign-off)                   not recorded        8,236.7 um2         8,310.1 um2
Power, workload (estimate)             197.85 mW           198.60 mW           200.80 mW
  top's clock network                  not recorded        4.30 mW (1.1)       6.80 mW
Static IR drop, top VDD / VSS          1.70% / 1.92%       1.71% / 1.92%       1.71% / 1.93%
IR-drop sum VDD / VSS                  not recorded        1.90% / 2.22%       1.90% / 2.23%
Wire, in all                           not recorded        763,546 um          756,377 um
Wire, M2 / M3 / M4 / M5                not recorded        not recorded        92,000 / 120,943 /
                                                                               128,850 / 70,421 um
Wire, M6 / M7                          not recorded        not recorded        217,723 / 126,442 um
Vias                                   not recorded        not recorded        667,033
DRC                                    0 judged markers    0 judged markers    0 judged markers
LVS                                    clean               clean, 54,120 nets  clean, 0 of 52,702
                                                                               nets open
Top's layout, synthesis to GDS         not recorded        not recorded        23 minutes (third
                                                                               run), 8 minutes
                                                                               (fourth, faster
                                                                               machine)
=====================================  ==================  ==================  ==================

The hold buffers of release 1.2 are those of release 1.1, whose base
layers it kept; its five spare buffers on load-return inputs are not
counted. Release 1.3 is better than both on hold, clock skew, port skew,
clock buffers and hold buffers in every class, and worse on power (by
2.20 mW against release 1.2 and 2.95 mW against release 1.0) and cell area
(by 73 um2 against release 1.2). Setup at SS is 0.4 ps above release 1.2
and 1.0 ps below release 1.0. Wire by layer was
not recorded in runs 013 and 019.

Correlation
-----------

The flow's final figures (``make timing-top``, OpenROAD on its own
extraction, one corner and mode a session) against the sign-off's, on the
release layout:

=========  ======  ==============  ==============  ==============  ==============
Mode       Corner  Flow setup      Sign-off setup  Flow hold       Sign-off hold
=========  ======  ==============  ==============  ==============  ==============
func       SS      +24.98 ps       +24.977 ps      +23.89 ps       +23.888 ps
func       FF      +198.81 ps      +198.811 ps     +10.19 ps       +10.194 ps
shift      SS      +600.68 ps      +600.68 ps      +23.89 ps       +23.888 ps
shift      FF      +757.89 ps      +757.893 ps     +10.19 ps       +10.194 ps
=========  ======  ==============  ==============  ==============  ==============

The flow gives two decimals. Its final worst setup at SS and hold at FF
equal the sign-off's within 0.01 ps in both modes, against the target of
3 ps. Flat timing with the partitions' netlists (``make flat-timing``)
reads +24.9 ps setup at SS and +10.2 ps hold at FF in both modes; its hold
at SS is 8.6 ps below the top's sign-off on the partition's views (+15.3
against +23.9 ps), with no failing path.

Own checks
----------

==========================  =========================================================
Check                       Outcome in the third run
==========================  =========================================================
``check-floorplan``         pass
``check-withdrawn``         pass
``xcheck``                  pass, ERROR read as 0 after each reset on the RTL
``sim-lanes2``              pass
``check-abstract``          pass, 132 figures within 8 ps (largest 4.56 ps at SS,
                            3.71 ps at FF)
``check-slvt``              pass, 14.7% partition, 18.5% top
``check-channels``          pass, 6.048, 12.000 and 6.048 um
``check-utilization``       open (listed): 53.1% top with the spares, 54.8% partition
``check-ir-sum``            pass, VDD 0.192% + 1.711% = 1.903%, VSS 0.302% + 1.927%
                            = 2.229%
``scan-shift``              pass, 4 of 4 partition chains
``scan-shift-top``          pass, 21 of 21 chains through the top and partitions
``scan-crossings``          pass, 16 of 16 crossings, each with its latch and no hold
                            buffer
``flat-timing``             pass, flat slack met at every corner and in every mode
``check-targets``           open (listed): 2,505 hold buffers, 584 clock buffers and
                            134 scan hold buffers pass; 50,084 routed cells and 998
                            port-input hold buffers miss
``check-spares``            pass, 460 spare cells, every cell within 19.8 um of a
                            group with a free spare
``check-pins-release11``    pass, outline and 1154 pins with 1208 shapes equal to
                            release 1.1 in name, direction, layer and rectangle
``check-bank-release11``    pass, the partition's GDS, LEF, three Liberty views,
                            netlist and SPEF equal the release 1.1 checksums
``xcheck-netlist``          pass, 12 of 12 on the routed top with the partition's
                            netlist, ERROR 0 after the core and power-on resets
==========================  =========================================================

Release bars
------------

``signoff run --release`` was started on the top at 06:40 UTC, in the
clone and build of the third run, with its own output folder, and the
partition's after it. The machine was replaced before they reported, and
their verdicts were lost with it.

In the clone and build of the fourth run, each with its own output folder
(top 15:53 to 16:27 UTC, then the partition to 16:39):

.. code-block:: text

   rslv_top:  PASS  lock         3 of 3 items passed, 0 s
   rslv_top:  FAIL  goals        12 of 13 items passed, 0 s
                      fail power_mw: 200.8 (at most 198.6) [open: ...]
   rslv_top:  PASS  record       19 of 19 items passed, 0 s
   rslv_top:  SIGNOFF FAIL rslv_top (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults
   rslv_bank: SIGNOFF PASS rslv_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars allow nothing open, so the power goal that the plain run
counts as open fails the top there; every other check of the top passed,
and its record check found the run's figures equal to
``runs/signoff.csv``.

Continuous integration
----------------------

``.ci/run`` ran with an empty home folder in a fresh clone of ``73b101b``
(the release run's design with the records of run 022 and the fourth run)
on the new machine, and passed 11 of 11 checks in 9 minutes (15:54 to
16:03 UTC), beside the release bars. Earlier, ``.ci/run`` ran with an
empty home folder in a fresh clone of ``87ce289``,
which is the design of ``5378a5f`` with the tools' notes after it, beside
the first half of the release run. It passed 11 of 11 checks in 17
minutes, the survivor proofs among them. An earlier CI run on ``9ed4443``
passed 11 of 11 in 18 minutes. Between ``87ce289`` and ``73b101b`` the
design files changed only in the change of run 022 and its taking back.
A CI run on that change (``9183767``) passed 11 of 11 in 8 minutes.

What is open or unchecked
-------------------------

* The workload power (200.80 mW against 198.60 mW) fails the top's goal,
  so the top is SIGNOFF OPEN and its release bars fail. The top's clock
  network takes 6.80 mW, against 4.30 mW in release 1.1, for the 592
  copies of clock gates. The leakage of the top's own cells, summed from
  the kit's typical Liberty leakage of each cell in the netlist of the
  first run, is 0.17 mW, so a swap of threshold voltages could not close
  the 1.71 mW of that run.
* The routed cells of the function (50,084 against 50,000) and the hold
  buffers on the port-input classes (998 against 500) miss their targets
  (``make check-targets``, listed).
* The top's starting utilization is 53.1% against 52% within one point
  (listed). The attempt of run 022 read 52.5% but missed the clock skew
  and was taken back.
* The release layout's setup at SS (+25.0 ps) is about 20 ps below
  that of run 020's layout with the placer's pins (+44.4 ps); the cause was
  not traced in this run.
* The cause of the rest of release 1.1's clock skew is not shown (above).
