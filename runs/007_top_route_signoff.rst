Top routing and sign-off
========================

The top was taken from its RTL to GDS on the routed partition's hand-off
views and through the whole sign-off, from the working tree after commit
9787211. Synthesis gave the netlist of run 006 again (39,724 cells). Every
stage was rebuilt in the default build folder by these targets:

===================== =====================================================
Target                Stage
===================== =====================================================
``make clock-top``    floorplan to clock tree, on the routed partition views
``make route-top``    input buffers, global route, repair, detailed route
``make eco-top``      hold at the fast corner, setup at the slow corner
``make final-top``    fill, route check, final database and netlist
``make gds-top``      GDS with the kit's cells and the partition's GDS
``make image-top``    ``doc/images/rslv_top_routed.png``
``make signoff-top``  the whole sign-off of the top
===================== =====================================================

The flow reads the partition's LEF and Liberty from
``build/rslv_bank/handoff/`` and merges its GDS from there. The staging
register files have no layout and stay empty in the GDS.

Clock tree on the routed views
------------------------------

The routed partition's slow view gives an insertion delay about 11 ps
shorter than the clock-stage view that run 006 balanced against (187 to
237 ps over its slew range, against 199 to 248 ps), so the top's tree was
built again on the routed views. At the slow corner, without derates, the
partitions' registers are reached 7 ps after the mean of the top's own
registers (401.4 ps against 394.3 ps), and the top's registers spread over
61 ps (``make clock-report-top``). The fast-corner hold pass of the clock
stage added 4,219 buffers.

Routing
-------

Global routing ended without overflow at the stock capacity, with 23.3% of
the M2 to M7 resources in use (M4 the fullest at 36.9%, M6 at 25.1%). The
tightest area is again in the east channel at the height of the
load-return bus, near (283, 68) um, at 118% of what detailed routing can
fill. On the global routes, setup at the slow corner was -66 ps before
repair and +2 ps after it, well inside the 47 ps (5% of the period)
allowed at this stage, so detailed routing went ahead.

Setup at the route stage is now repaired with scan enable low
(``route_functional_setup`` in ``flow/rslv_top/setup.tcl``). The shift
paths through the enable time at 10 ns, and at the core period they would
take the repair's effort. ``flow/common/route.tcl`` reads the setting, and
the partition, which leaves it out, routes as before. Hold repair still sees
the shift paths.

.. code-block:: text

   flow: global route without overflow
   flow: 0 antenna violations
   flow: wrote build/rslv_top/6_route.odb

Repair on the global routes added 14,228 buffers, mostly for slew on nets
into and over the partitions, and removed 4,784 again. After it, about 7% of
the die asked for more than detailed routing can fill (up to 168% near
(99, 166) um in the north strip), but detailed routing ended with no
violation.

ECO on the routed database
--------------------------

The route stage repairs at the slow corner only. Timed on extracted wires
with the slow and the fast corner loaded together, the routed top met setup
by 25 ps and missed hold by 8.6 ps on 14 endpoints.
``flow/rslv_top/eco.tcl`` mends hold with the shift paths in view (margin
5 ps), then setup in the functional mode, and routes the changed nets
again.

The first ECO mended setup before hold, with no margin. Its 3,004 hold
buffers and 708 resized cells took the worst setup slack down to +6.5 ps in
the ECO's own timing, and to -0.7 ps on ``m_axi_awready`` once filled. The
first sign-off run missed setup on the same path:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 834 s
           fail setup/func/SS: -0.004287 ns (at least 0), m_axi_awready to u_axi_master.m_axi_bready$_DFF_P_/D; 1 of 23461 endpoints miss, by 0.004287 ns in all

``m_axi_awready`` needs hold buffers at the fast corner (its minimum input
delay is 0) and leaves only 439 ps for the path to ``m_axi_bready`` at the
slow one. The ECO now mends setup after hold, to a margin of 20 ps, which
resized 12 cells and left hold as it was.

=============================== =========== =========== ===========
Stage (flow timing)             Setup, SS   TNS         Hold
=============================== =========== =========== ===========
Global route, before repair     -66.1 ps    -3.51 ns    -7.4 ps, SS
Global route, after repair      +2.1 ps     0           +15.5 ps, SS
Detailed route, extracted       +13.8 ps    0           +15.9 ps, SS
ECO, before                     +25.2 ps    0           -8.6 ps, FF
First ECO, after                +6.5 ps     0           +6.0 ps, FF
First ECO, final with fill      -0.7 ps     -0.7 ps     +22.8 ps, SS
Second ECO, after               +24.0 ps    0           +6.0 ps, FF
Second ECO, final with fill     +18.1 ps    0           +22.8 ps, SS
=============================== =========== =========== ===========

The flow's setup figures are in the functional mode. Its hold figures with
the fast corner include the shift paths.

Sign-off
--------

The whole sign-off ran once, on the first ECO's layout:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3931 s
   PASS  lvs          7 of 7 items passed, 1154 s
   PASS  routing      6 of 6 items passed, 1748 s
   FAIL  ir           2 of 3 items passed, 2041 s
           fail pending/*: nothing fails under the pending row rslv_top:ir: remove the row
   FAIL  levels       0 of 1 items passed, 0 s
           fail rslv_bank: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL rslv_top (not signed off): 20 passed; failed: bench, coverage, gatesim, rtl, structure, ir, slack, levels, record; open: mutants; not applicable: frozen, antenna, rebuilt, faults

Two failures were the flow's, and were mended:

* ``structure`` listed 13 constant outputs (``m_axi_awburst``,
  ``m_axi_awlen``, ``m_axi_awsize``), which are tied because every burst is
  an 8-beat INCR burst of 16-byte beats. They are now listed under
  ``[[allow]]`` in ``signoff/rslv_top.toml``.
* ``slack`` missed setup by 4.3 ps, mended by the second ECO above.

The static IR drop at the workload's power is 1.58% on VDD and 1.67% on
VSS, under the top's 2.0% share, so the ``rslv_top:ir`` row was removed.

The other failures are not the layout's, and stand in ``signoff/pending``:

* ``bench``, ``coverage`` and ``gatesim`` fail on ``test=reset_core``,
  which fails on the RTL too (resolve 4 writes pixel (5, 0) as
  ``0000000014111634``, where ``00000000ff00ffff`` is expected). With no
  mutant on, the same test fails, so ``mutants`` drew none.
* ``rtl`` can't read the design. The check's slang reader leaves the sRGB
  table of ``rtl/rslv_srgb_pkg.sv`` (a constant unpacked array) as an
  unmapped ``$mem_v2`` cell, and its Yosys reader stops at line 12 of that
  file.
* ``levels`` finds no partition run on the partition's current GDS. That
  GDS was streamed again from the same DEF after the partition's passing
  run, and differs from the one judged in its bytes.
* ``record`` has no baseline, which is written with ``--record`` only once
  the run is otherwise clean.

The checks that the second ECO can move were run again on its layout with
``--only structure,placement,routing,lvs,parasitics,corners,electrical,slack,clocks,sdc,constrained,exceptions``,
and all 12 passed:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 99 s
           note: constant outputs that are listed: 13
   PASS  slack        42 of 42 items passed, 549 s
   PASS  lvs          7 of 7 items passed, 796 s
   PASS  routing      6 of 6 items passed, 815 s
   PASS  clocks       16 of 16 items passed, 1479 s
   SIGNOFF PARTIAL rslv_top (not signed off): 12 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, crossings, frozen, macros, grid, antenna, power, ir, drc, rebuilt, levels, goals, faults, record

Results
-------

Figures of the first sign-off run, on the first ECO's layout, with the
second ECO's where they were run again. Slack is in ps.

=================== ======= ======= ======= ======= ======= =======
Figure              SS      TT      FF      SS      TT      FF
                    first   first   first   second  second  second
=================== ======= ======= ======= ======= ======= =======
Setup, func         -4.3    +118.1  +186.1  +14.9   +130.3  +190.5
Hold, func          +21.4   +11.5   +5.3    +21.4   +11.5   +5.3
Setup, shift        +604    +694    +741    +604    +694    +741
Hold, shift         +21.4   +11.5   +5.3    +21.4   +11.5   +5.3
=================== ======= ======= ======= ======= ======= =======

One endpoint missed setup in the first run (total negative slack -4.3 ps),
and none in the second.

========================================= ============
Figure                                    Value
========================================= ============
Placed cells of the top, taps aside       76,722
Cell area of the top's own cells          10,587 um2
Utilization, partitions included          87.9%
Die                                       378.2 x 189.3 um
Global-route overflow                     0
Router and deck violations                0 and 0
Wire length                               861,876 um
Clock skew, own registers                 66 ps
Port register skew                        41 ps
Largest clock-pin slew                    36.7 ps
Power (estimate)                          38.0 mW
Static IR drop, VDD and VSS (estimate)    1.58% and 1.67%
Measured tile, stream and load-return     287, 256 and 2 cycles
========================================= ============

Not checked
-----------

* The KLayout deck and the equivalence check ran on the first ECO's layout
  only. The second ECO resized 12 cells and routed their nets again, and
  its routing, LVS and timing were checked.
* The deck ran on 145 of the die's 722 windows. The staging register files
  have no layout and were checked as their LEF pins, and the partitions
  were traced to their pins and not checked inside.
* Paths through the staging register files rest on their typical-only view,
  so those slacks are estimates. So are power and IR drop, which take the
  partitions' and macros' power from their views and the configuration.
* Flat timing across the levels was not run. The top is timed by the
  partition's Liberty view.
