Top placement
=============

The top was placed with the four partitions as blocks from the partition's
abstract and slow timing view, both written from its placed database.

First placement
---------------

The first placement missed the clock by 221 ps. Once the load-return stages
were fenced, the bus still missed by 144 ps:

.. code-block:: text

   Startpoint: lr_in_data[244] (input port clocked by clk)
   Endpoint: u_load_return.stage1_data[244]$_DFF_P_
     420.0  420.0 v input external delay
   ...
          -143.6   slack (VIOLATED)

The two load-return stages had been placed together near the east edge,
although stage 1 belongs in the west channel. Their fences held only the
clock gates, because the scan swap rebuilds each flop as a new instance and
the new instance was not put back into the fence's group.

Fix
---

The scan swap now keeps each flop's group. With stage 1 fenced in the west
channel and stage 2 in the east channel, at the bus's height, the path from
``lr_in_data`` to stage 1 has 180 ps to spare. The top still missed by 217 ps
on 448 endpoints: 226 in the custom adder tree's lanes, 152 from the result
FIFOs' read pointers across the die to the aligned result register, and 65 in
the conversion.

Second placement
----------------

The RTL after commit 05a1d76 cut the top to 46,786 cells. Placed again:

=================================== ============= =============
Figure                              Fenced        After 05a1d76
=================================== ============= =============
Worst setup slack, SS, ideal clocks -217 ps       -43 ps
Total negative slack                -29.9 ns      -1.25 ns
Failing endpoints                   448           78
Die                                 375 x 188 um  369 x 184 um
=================================== ============= =============

After 05a1d76 the top holds 61,052 standard cells of its own after placement,
6,162 taps and end caps, and 8.6% SLVT.

The remaining misses are in the custom adder tree's lanes (74 endpoints, down
to -40 ps) and on the hop from load-return stage 1 to stage 2 (4 endpoints,
-43 ps), a 186 um wire across two partitions that can take repeaters only in
the central channel. The target of -47 ps is met.

Regions
-------

================ ========= ========== =======
Region           Area um2  Cells um2  Percent
================ ========= ========== =======
south_strip      5,936     4,051      68.2
north_strip      5,936     3,320      55.9
west_edge        399       244        61.1
west_channel     906       485        53.5
central_channel  997       701        70.3
east_channel     906       508        56.0
east_edge        393       265        67.5
================ ========= ========== =======

Every region is above the plan's 52%. The floorplan sizes the outline for
52% of the top's own synthesized area, but repair and scan add about a fifth.

Not checked
-----------

The partition's timing views come from its placement with ideal clocks, so
paths into and out of the partitions are estimates. Hold is not repaired
before the clock tree.
