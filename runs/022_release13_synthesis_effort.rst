Release 1.3: a smaller top netlist for the starting utilization
================================================================

The release 1.3 top starts at 53.1% utilization with the spare cells on the
outline of release 1.1, against 52% within one point (run 021). This run
tried to bring it within the bound by synthesis, in a release run of its
own, and took the change back when that run missed the clock skew.

Attempts
--------

The floorplan counts the synthesized cells, the growth of each flop into
its scan twin, the taps, the spare cells and the staging macros over the
top's own area of 14,351 um2. At 53.06% the top needed about 9 um2 less to
read 53.0%.

1. **Synthesis for area.** The synthesis tool's area goal, at its default
   effort, gave the same netlist as the balanced goal: 39,146 cells and
   6,630.5 um2 by its own estimate, worst slack -104.2 ps before layout.
   The floorplan would be unchanged, so no layout was made.
2. **Synthesis at high effort.** The same constraints at the tool's high
   effort gave 37,770 cells and 6,552.1 um2 (-78 um2), worst slack
   -112.9 ps before layout. The floorplan had sized the core for the
   netlist and had given release 1.1's outline only by rounding; with the
   smaller netlist it shrank the core by 0.11 um and the east partition
   no longer fitted (``macro u_bank3 lies outside the core``). Commit
   ``9183767`` took the die from the release's reference list instead, and
   synthesized the top at high effort (tool setting in ``c18b488``).
3. **Clock tree on the high-effort netlist.** After the release run below
   missed the clock skew, the tree stage was run again on its detailed
   placement with other settings, one at a time: skew bounds of 15, 20,
   25 and 61 ps, clusters of 16, 18, 20 and 22 sinks, a cluster diameter
   of 20 um, and an asked latency of -15 ps on the load-return stage 2
   registers. The tree builder's own estimates after the tree (port
   registers and the others from the mean) ranged from 33.6 to 48.0 ps
   with 587 to 1,413 clock buffers, against 45.6 ps and 530 buffers with
   the release's settings. Two of them (clusters of 20 and of 22) were
   taken to routing, with the partition's views shared from the release
   run; both ended with setup misses at SS (-187 and -147 ps, the second on
   the input ``m_axi_bvalid`` through a delay cell of 157 ps), which were
   not traced before the session had to land. These trials are not a
   clean layout and count as an attempt only in part.

Release run of 9183767
----------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone with an
empty build folder (13:30 to 14:13 UTC, 42 minutes). The clone stood
outside the project's parent folder, so the sign-off had no locked limits
to compare and reported its lock check as not applicable; that run is a
trial, not a release.

.. code-block:: text

   signoff: rslv_bank: SIGNOFF PASS rslv_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   signoff: rslv_top: SIGNOFF FAIL rslv_top (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
   signoff: own checks 17 passed, 0 failed, open misses listed in signoff/pending: check-targets
           fail clock_skew_ns: 0.061554 (at most 0.0505)
           fail power_mw: 199.78 (at most 198.6) [open: ...]

=====================================  ==================  ==================
Figure                                 Release 1.3         High effort
                                       (run 021)           (this run)
=====================================  ==================  ==================
Synthesized cells (sign-off)           39,140              37,764
Starting utilization, with spares      53.1%               52.5%
Setup at SS / hold at FF               +25.0 / +10.2 ps    +21.4 / +9.7 ps
Clock skew (sign-off)                  45.5 ps             61.6 ps
Port skew at SS                        26.2 ps             36.2 ps
Mean clock arrival at SS (sign-off)    444.8 ps            386.8 ps
Clock buffers                          584                 534
Hold buffers, all                      2,505               2,122
Hold buffers on the port inputs        998                 913
Hold buffers on scan shift paths       134                 165
Routed cells of the function           50,084              48,020
Cell area (sign-off)                   8,310.1 um2         8,100.5 um2
Wire                                   756,377 um          718,820 um
Power, workload                        200.80 mW           199.78 mW
IR-drop sum VDD / VSS                  1.90% / 2.23%       1.90% / 2.23%
Spare reach                            19.8 um             19.9 um
=====================================  ==================  ==================

Cause of the skew
-----------------

The latest registers at the sign-off are the load-return stage 2
registers in the east channel, behind the gate ``u_stage2_gate``, the
farthest sinks from the clock pin; the earliest are port registers of the
AXI master (``w_skid_strobe``, ``m_axi_wstrb``) at -25.3 ps, which the
tree asks 22 ps early. From the sign-off's clock arrivals at SS:

.. code-block:: text

   run 021:  10956 sinks, mean 444.8 min 418.7 max 464.2 skew 45.5; late +19.4 u_load_return.stage2_data[53]
   this run: 10956 sinks, mean 386.8 min 361.5 max 423.0 skew 61.6; late +36.2 u_load_return.stage2_data[211]

The tree of the smaller netlist reaches most registers about 60 ps sooner
(ten buffer stages of about 30 ps, against 35 to 50 ps in run 021; the
capture clock of a gather register read 359 ps against 419 ps in the
flow's timing at SS), while the branch to the stage 2 gate, with the gate
and a leaf buffer behind it, came only 30 ps sooner (393 against 423 ps at
a stage 2 register). The tree builder reported its own skew
as 40.6 ps with the asked latencies (16.6 ps in run 021), and that its
reserve for routing took up the whole bound of 30 ps (its lines are in
``tools/logs/022_release13_synthesis_effort.txt``); after the tree the
flow's own estimate already put the other registers from -11.0 to
+23.5 ps of the mean, against -7.0 to +11.4 ps in run 021.

Outcome
-------

The release keeps a clock skew of at most 50.5 ps, which this layout
missed, so commits ``c484343`` and ``ac668c8`` take ``9183767`` and
``c18b488`` back, and release 1.3 stays the design of ``5378a5f``. The
starting utilization stays open in ``signoff/pending`` at 53.1%, with the
high-effort figure of 52.5% and its cost. The high effort also met the
routed cells (48,020) and came 1.02 mW nearer the power goal, but neither
is taken without the skew.

A weakness found here stays listed: the floorplan sizes the top's core
from the netlist and meets release 1.1's outline only by rounding, so a
netlist some 80 um2 smaller would move the outline: the floorplan then
stops with a partition outside the core, and ``make check-pins-release11``
compares the outline with release 1.1's.
