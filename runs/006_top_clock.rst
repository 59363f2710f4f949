Top clock tree, regions and power grid
======================================

The top was synthesized again from the RTL of commit ba38689, in which the
four lanes of the custom adder tree sum with unit weights, and taken through
placement and the clock tree. Every run used the
partition's timing views written from its own clock tree
(``BANK_VIEW_STAGE=5_clock``, now the default). The partition's tree came
out as in run 004 (latency 192.7 to 210.5 ps, skew 17.8 ps, 812 hold
buffers).

Synthesis
---------

=============================== ============ ============
Figure                          Run 003      Run 006
=============================== ============ ============
Cells, partitions and macros in 46,786       39,724
Area, staging macros included   7,589 um2    6,680 um2
Registers                       11,280       11,024
SLVT share                      8.5%         7.1%
Worst slack, synthesis estimate -120 ps      -108 ps
=============================== ============ ============

The worst path of the estimate still runs through a plain-sum lane, from
``u_gather.g_lane[3].u_lane.shift_q`` to ``sum_q``.

Regions
-------

Run 003 sized the outline for 52% of the synthesized area, and placement
then added a fifth, so every region ended above 52%. The floorplan now sizes
the top's own area for the placed cells, with the growth that placement
adds (1.25) and the excess of the busiest region over the average (1.14),
both measured on an earlier placement of the new netlist. The final
placement gives 1.25 and 1.10. Global placement runs at a density of
0.52 / 1.25 = 0.42. Spread so thin, the first placement missed the clock by
65 ps. Repair at the top may now spend more area on the clock than by
default, from the floorplan on (the tool's settings are in
``tools/hooks/top_repair.tcl``), and detailed placement ends at -2 ps on one
endpoint. The central channel was 12.042 um, above the 12 um limit, and
is now 11.988 um (222 sites).

.. code-block:: text

   flow: own cells 6130 um2, scan growth 803 um2, placed estimate 9880 um2, macros 562 um2, own area 19803 um2 for 52% in the busiest region
   flow: die 378.22 x 189.27 um, strips 18.63 um, edges 7.51 um

================ ========= ========== =======
Region           Area um2  Cells um2  Percent
================ ========= ========== =======
south_strip      7,006     3,357      47.9
north_strip      7,006     2,885      41.2
west_edge        1,126     544        48.3
west_channel     906       428        47.3
central_channel  983       467        47.5
east_channel     906       433        47.7
east_edge        1,122     561        50.0
================ ========= ========== =======

The outline stays at 2:1 (378.22 x 189.27 um, against 368.6 x 184.4 um in
run 003). The side channels stay at 6.048 um.

Clock tree
----------

In run 004 the partition's view came from its placement with ideal clocks,
so its ``clk`` pin carried the 533 fF of every register pin behind it, and
the four leaf nets that drove those pins had slews of 626 ps. From its own
tree the view gives 3.9 fF at the pin and an insertion delay of 170 to
231 ps at the slow corner, over its tables' range of input slew.

A trunk of placed buffers was tried first: a root under the ``clk`` pin, a
column of buffers down each of the three channels and 21 taps in the strips
and channels, with the tree builder filling in below the taps. The builder
balances each listed net on its own, and the branches behind the 146 clock
gates as well, so the registers' arrivals spread over 374 ps, and the tool's
own tree repair changed nothing. The tool's lines for this trial and for the
runs below are kept in ``tools/logs/006_top_clock.txt``.

The flow therefore lets the builder lay the whole tree from the port, with
its leaf clusters kept within 40 um so that no leaf net crosses a partition.
Its upper levels can only stand in the channels and strips, and it balances
the partitions against their views' insertion delay. Three further faults
were mended:

* The lower staging macro's clock pins were reached by a 33 um leaf wire from
  the south strip, because no cell may stand on the macros' pin side. Its
  clock pins had 62 ps of slew at the typical corner. The macros now stand
  2.7 um apart, and a clock buffer stands in the rows between them (22 ps).
* Hold at the fast corner failed by 27 ps into the staging macros' address
  and data pins and along scan paths, because the stages time the slow corner
  only. Hold is now mended once more at the fast corner with the partition's
  fast view (3,096 buffers).
* The setup repair chased scan enable paths at the core period (-166 ps into
  the clock gates' test enables), which time at 10 ns in the shift mode. It
  now runs in the functional mode. Hold repair still sees the shift paths.

The skew and insertion delay below are the project's own report
(``make clock-report-top``, ``scripts/clock_report.tcl``), at the slow corner
on placement parasitics. The partitions' registers are their ``clk`` pin
arrival plus the view's insertion delay.

.. code-block:: text

   Arrivals without derates
   clock      level                  sinks  early_ps   late_ps   mean_ps  skew_ps   slew_ps
   clk        all levels             10917     350.4     413.0     386.3     62.6      46.4
   clk        macros                     4     382.3     397.4     395.1     15.1      29.5
   clk        partition registers        4     351.7     388.5     387.0     36.8      14.7
   clk        port registers          1417     359.2     413.0     387.9     53.9      46.4
   clk        registers              10909     350.4     413.0     386.3     62.6      46.4
   ring_clk   all levels               115      84.3      90.4      89.8      6.1      18.6

================================================= ============ ===============
Figure                                            Run 004      Run 006
================================================= ============ ===============
Worst setup slack, SS                             -220 ps      -15 ps
Total negative slack, SS                          -34.5 ns     -0.015 ns
Worst hold slack, SS / TT / FF                    +6 ps, SS    +10 / +6 / +5 ps
Tree skew, by the tree builder                    93 ps        47 ps
Register spread, derates in, by the tree builder  190 ps       108 ps
Largest slew at a register, SS, by the builder    626 ps       45 ps
Largest clock-pin slew, TT (own report)           not taken    44 ps
Tree buffers, clk and ring_clk                    1,518        992 and 7
Hold buffers                                      4,961        1,992 and 3,096
Standard cells of the top, taps aside             67,542       59,398
SLVT share                                        not taken    7.8%
================================================= ============ ===============

The setup slack of -15 ps is within the 47 ps (5% of the period) allowed
at this stage. It is taken in the functional mode with scan enable low, 5%
derates and placement parasitics, and only one endpoint fails: the path from
the partition (``u_bank3/rq_credit``) into
``u_command.active_command[55]``. The second hold pass cost about 18 ps of
setup at the slow corner (+4 ps before it).

Power grid
----------

The bump sites of the integration notes were laid out for the planned
310 x 155 um outline. The grid now places them over the whole die by the
same rule, at a 50 um pitch centred on the die with as many sites as fit a
quarter pitch inside every edge: 8 x 4 sites from (14.108, 19.635) um, VDD
where the column and row indices add up to an even number, 16 of each net.
The integration notes must be updated to this list. M8 and M9 carry 1.6 um
straps of each net every 6.25 um (an eighth of the bump pitch), so that
every 16 um pad covers at least two straps of its net, and the M9 straps
under each pad are that net's supply pin.

The drop was estimated with ``analyze_power_grid`` (``make ir-top``), fed at
the pads, at the typical corner with every cell at the default activity:
463 mW in all, of which 75 mW in the top's cells, 2 mW for each staging
macro and 96 mW for each partition (its cells as its own database gives
them, 80 mW, and four memories at 4 mW).

.. code-block:: text

   flow: ir VDD worst drop 17.77 mV, 2.54% of 0.70 V, at the partitions 14.62 mV, 2.09%
   flow: ir VSS worst drop 19.75 mV, 2.82% of 0.70 V, at the partitions 14.95 mV, 2.14%

The mesh pitch was chosen on the previous placement, with the grid fed at
one strap a pad, where the worst drop on VDD was 7.72% with 1.6 um straps
every 12.5 um and 5.72% every 6.25 um. On the final placement, each further change below
gains 0.3 to 0.4 points, and none alone brings both rails under 2.0%:

=================================== ============= =============
Grid                                VDD, worst /  VSS, worst /
                                    partitions    partitions
=================================== ============= =============
As built                            2.54 / 2.09%  2.82 / 2.14%
M5 straps every 2.16 um             2.23 / 2.07%  2.29 / 2.12%
M6 straps every 2.7 um              2.24 / 1.72%  2.46 / 1.79%
M7 straps every 5.4 um              2.34 / 1.82%  2.60 / 1.84%
M8 and M9 straps 2.0 um wide        2.18 / 1.73%  2.47 / 1.77%
=================================== ============= =============

Denser M5, M6 and M7 straps take tracks from the signals in the strips and
over the partitions, and straps over 1.6 um on M8 and M9 have not been
through the deck, so the grid was left as built. The worst single pin moves
between placements (a cluster in the east channel gave 5.96% on the previous
one), while the drop at the partitions' pins stays near 2.1%. The estimate
is above the top's 2.0% share on both rails, at an activity that puts the
die at 6.5 W/mm2.

Routing trial
-------------

The clock stage was routed in a trial session outside the flow, with the
partition's routing script and two changes: the top's routing settings (no
capacity cut, 5 ps hold margin), and setup repair in the functional mode as
at the clock stage. The flow has no routing rule for the top yet.

The first global route gave:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M6             1654288        405560           24.52%             0 /  0 /  0
   M7             1712177        211178           12.33%             0 /  0 /  0
   Total          6329450       1432151           22.63%             0 /  0 /  0

There is no overflow on any layer. M6, which carries the load-return bus
and the partitions' buses over the partitions, is used at 24.5% over the
die. The router names the east channel at the height of the load-return
bus, around (281, 68) um, as the tightest area, at 118% of what detailed
routing can fill, and 4.6% of the die above 100%.

============================================ ===============
Figure                                       Value
============================================ ===============
Setup slack on global routes, before repair  -43 ps
Setup slack on global routes, after repair   -20 ps, TNS -97 ps
Buffers added by repair on global routes     14,686
Detailed routing, time on 5 threads          8 minutes
Router violations, antenna violations        0, 0
Wire length                                  843 mm
Setup slack, SS, extracted                   -15 ps, TNS -22 ps
Hold slack, SS / FF, extracted               +9 ps / -11 ps
Standard cells, SLVT share                   70,624, 19.1%
============================================ ===============

Repair on the global routes buffered 13,734 nets, most of them for sharper
edges on nets into or over the partitions, and raised the top's own
utilization from 49.2% to 54.0%. Hold at the fast corner fails again after
routing (the staging macros' data pins, -11 ps), because routing mends hold
at the slow corner only.

Not checked
-----------

* ``signoff run signoff/rslv_top.toml --only ir`` did not run: the top
  testbench does not build (``tb/rslv_top_tb.sv:1371: syntax error,
  unexpected before``), and the unrouted layout gives no parasitics
  (``RCX-0107 Nothing is extracted``), so the power check needs routing.
* The IR figures are estimates at the default activity, not at the
  workload's power.
* The routed trial was not signed off, and its hold at the fast corner was
  not mended.
* Flat timing across the hierarchy, and sign-off's check of the registers
  on port paths against the mean arrival. Port registers spread 54 ps
  without derates.
* The project's floorplan check now fails its floorplan utilization item
  (38.7% against 52%), because the target bounds each region after placement
  and no longer the floorplan.
