Spare cells, lockup latches and early port registers
====================================================

This run lays both levels out again from the frozen RTL with three changes
for release 1.1: spare cells at both levels, a lockup latch at the end of
every partition chain, and the top's port-input registers clocked early
(run 015). The outlines, the synthesized netlists and the power grid are
those of release 1.0. Both synthesized netlists are byte for byte those of
release 1.0.

Spare cells
-----------

``flow/common/spares.tcl`` places groups of ten spare cells with their own
tie cell at the floorplan, before the logic, on a grid over each free
rectangle of the core (specification, section Spare cells). The first top
layout had 43 groups, and the floorplan check then failed on a cell 48.4 um
from the nearest group:

.. code-block:: text

   check_floorplan: FAIL spares/reach: every cell within 48.4 um of a spare group (rebuffer15645), at most 24.0 um

That cell sat in the 1.8 um band between the two staging macros, which the
grid skips because the band is too short for a rectangle of its own. A
fresh review of the plan found the same case (design review, row D1). A
last pass now walks every row in 1 um steps and places a further group,
stacked into two or three rows where one has no room, at any free site that
no group reaches. It added three groups: one between the staging macros
and one in each side channel at the macros' gap.

============================  ===============  ===============
Figure                        Partition        Top
============================  ===============  ===============
Groups                        42               46
Spare cells, ties aside       420              460
Spare area, ties included     53 um2           58 um2
Starting utilization          54.4% to 54.8%   52.6% to 53.0%
Farthest cell from a group    15.5 um          19.9 um
============================  ===============  ===============

The first top with spares was synthesized again, because the constraints had
changed, and gave 39,110 cells against 38,979 (macros included). That put its starting
utilization at 53.1%, and ``make check-utilization`` failed:

.. code-block:: text

   check_utilization: FAIL rslv_top/floorplan: 53.1% with the spare cells, 52.7% without (7058 um2 cells and taps, 58 um2 of them spares, 562 um2 macros, 14351 um2 own area), target 52% within 1 point

The change was the scan-path exception below. It now applies only where
the partition's timing view is loaded, and synthesis gives release 1.0's
netlist again.

Lockup latches
--------------

The stitch ends each partition chain on a ``DLLx1`` clocked from its last
flop's clock net. The partition's first layout with them failed setup by
334 ps in the functional mode, from the latch, which opens on the falling
edge, to ``scan_out`` with the 600 ps output delay of every partition port.
The scan outputs now carry 200 ps (specification, section Test).

The partition's scan bench sampled ``scan_out`` at the falling edge, where
the latch has only just opened, and read every chain one flop too long. It
now strobes late in the low phase, as a tester does. At the top, the
timing-driven placement put inverter pairs on the path from the last
partition's scan output to the scan output port, and the stitch, which
followed buffers alone, no longer found the partitions' chains (4 of 16
partition chains on a chain in the floorplan check). The stitch and the
re-stitch after the tree now follow buffers and inverter pairs.

At the top, the half cycle from one partition's latch to the next
partition's scan input, across the wire from the south to the north edge,
missed setup in the functional mode:

.. code-block:: text

   Startpoint: u_bank0 (falling edge-triggered flip-flop clocked by clk)
   Endpoint: u_bank1 (rising edge-triggered flip-flop clocked by clk)
    361.59 1006.45 v u_bank0/scan_out[3] (rslv_bank)
     0.18 1187.78 v u_bank1/scan_in[3] (rslv_bank)
            -79.35   slack (VIOLATED)

That path carries no data in the functional mode, so the top's functional
constraints leave its setup to the shift mode and keep its hold check. The
first form of the exception named the partition's output pins with
``-from``, which matches no path (STA-1554), and the flow went on. The
stage's check of the constraints now stops on such a message. The exception
uses ``-through``. ``make scan-crossings`` proves that each partition scan
output reaches one scan input and nothing else, and the floorplan check
that each scan input port reaches one flop's scan input; with ``scan_en``
low, no value on these paths reaches a register. It failed on release 1.0's
top with a buffer named as a hold buffer added at a crossing.

On this run's layouts ``make scan-shift`` shifted 4 of 4 partition chains
and ``make scan-shift-top`` 21 of 21 chains at the top, with every partition
chain in place. ``make scan-crossings`` found 16 crossings between the
levels, each with its latch, and about 5.2 ns of hold in the shift mode at
FF at every one of them, with no hold buffer on any.

Routing
-------

The first routing of the top with the spares stopped at 281 violations, 140
of them at the top corner of the staging macros' pin side and 30 in the
east channel, and extraction refused the layout (RCX-0577). The router
reported them as violations at pins and crowded corners that do not move.
A second call from the routed wires closed them in five iterations. The
route stage now makes that second call when the first leaves violations.
The layout of this run needed it (272 violations after the first call).

Port inputs
-----------

The early port registers of run 015 stand in this layout. Hold repair put
1,069 buffers on the top's port inputs (1,273 in release 1.0) and 563 on
the load-return bus (792), from ``make cell-growth`` on this run's layout.
The sign-off slack check of the top then failed hold by 5.8 ps at FF, in
the functional and the shift mode alike, on three endpoints from
``lr_in_data`` into the first stage of the load return, behind its clock
gate. Every other input port kept 8 ps or more (``sw_data`` 8.5 ps). The
flow's timing had read those paths about 18 ps better than the sign-off's.
The top's ECO then took the load-return inputs' minimum input delays 20 ps
early for its hold repair alone, and restored them before the setup repair.
The constraints were unchanged. Run 017 found the cause of the gap, in the
ECO's reading of the constraints, mended it and took that margin out again;
its figures stand there. This run's clock and port skew
were not read: its clocks check did not finish before the build folder was
lost.

Before and after
----------------

Run 017 gives the table of release 1.1 against release 1.0, from the release
run.

What is open or unchecked
-------------------------

* The hold gap of about 18 ps between the flow's and the sign-off's timing
  of the load-return inputs was not explained in this run (run 017 found
  its cause).
* The top's spares are 0.9% of its routed cells, below the 1% of the plan,
  because the utilization check bounds the top at 53% (specification,
  section Spare cells).
* The build folder of this run was not kept. The figures above were read
  from it at the time, and run 017 rebuilt both levels from the committed
  files.
