Clock trees
===========

Both levels were taken one stage past placement, to a clock tree with hold
repaired, from the RTL of the working tree after commit 05a1d76. The tree is
built from LVT buffers with the skew bounded at 30 ps, and the constraints are
read again once it exists, so that the port budgets count from its mean
arrival.

Partition
---------

=============================== ==============
Figure                          Value
=============================== ==============
Clock latency                   193 to 211 ps
Skew                            18 ps
Largest slew at a register      44 ps
Hold buffers                    812
Worst setup slack               +18 ps
Worst hold slack                +5 ps
=============================== ==============

With the tree and the hold buffers, mostly at the macros' inputs, the
partition holds 25,551 standard cells and 1,601 taps. Setup keeps 18 ps and
hold 5 ps at the slow corner on placement parasitics.

Top
---

=============================== ==============
Figure                          Value
=============================== ==============
Clock latency                   383 to 475 ps
Skew                            93 ps
Largest slew at a register      626 ps
Tree buffers                    1,518
Worst setup slack               -220 ps
Worst hold slack                +6 ps
=============================== ==============

The core tree has 11,173 sinks spread over the strips and channels, and its
buffers can stand only there. Four leaf nets run over the partitions with a
slew of 626 ps, and the skew of 93 ps takes the setup slack from -43 ps at
placement to -220 ps. The tree needs a trunk laid through the channels and
strips, with its taps placed by hand, before the builder fills in the leaves.
The partitions' views still come from their placement, so the tree is not yet
balanced against their own insertion delay of about 200 ps.

The tree builder's own lines are kept in ``tools/logs/004_clock_trees.txt``.

Not checked
-----------

Neither level has been routed. Hold at the fast corner and the SRAMs' clock
arrival against the registers' were not looked at.
