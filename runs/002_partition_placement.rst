Partition placement
===================

The partition was taken from synthesis through detailed placement from the RTL
of the working tree after commit 05a1d76. The floorplan sized the core at the
plan's height for 54% utilization from the netlist, the scan flops' growth
included:

.. code-block:: text

   flow: cells 3401 um2, scan growth 338 um2, macros 2809 um2, core 82.13 x 147.69 um
   flow: chain 0 on clk holds 1159 flops
   flow: every endpoint constrained
   flow: 4 macros legal
   flow: every supply pin connected, grids whole

The core came out 82 um wide against the plan's 71 um, because the
synthesized cells take 3,400 um2 against the plan's 2,900 um2.

Results
-------

========================================= ==========
Figure                                    Value
========================================= ==========
Worst setup slack, SS, ideal clocks        +25 ps
Total negative slack                       0
Worst hold slack before the clock tree     -8 ps
Placement overflow                         0.0998
Utilization after placement                55.2%
Placed standard cells (taps aside)         24,221
Taps and end caps                          1,601
SLVT share of the cells                    16.6%
========================================= ==========

The slack is taken with scan flops, clock gates, 5% derates, 10% on the
macros and 28 ps uncertainty. The worst paths run from the lanes' value
registers through the multiplier into the product registers. The placed
netlist was proved equal to the RTL with scan enable held low, and the
early sign-off run passed its constraint and tap checks.

Not checked
-----------

Hold is not repaired before the clock tree, so the 8 ps is the uncertainty on
paths with no delay yet. The hold buffers at the macro inputs (about 1,400)
and the clock tree will add cells, so the placed count is not yet the one to
compare with 24,000 cells.
