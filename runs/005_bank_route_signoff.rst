Partition routing and sign-off
==============================

The partition was taken from its clock tree to GDS and through the whole
sign-off, from the working tree after commit ba38689. The RTL changes since
run 004 gave the same synthesized netlist. Placement and the clock tree were
rebuilt by the current scripts, because the routing settings were added to
``flow/rslv_bank/setup.tcl``, which every stage reads. Every stage is rebuilt
by one target:

========================== ===================================================
Target                     Stage
========================== ===================================================
``make route-bank``        input buffers, global route, repair, detailed route
``make eco-bank``          hold buffers at the fast corner, routed again
``make final-bank``        fill, route check, final database, abstract
``make gds-bank``          GDS streamed with the kit's cells
``make handoff-bank``      one timing view a corner, netlist, SPEF, SDC, GDS
``make image-bank``        ``doc/images/rslv_bank_routed.png``
``make signoff-bank``      the whole sign-off of the partition
========================== ===================================================

Routing
-------

Global routing ended without overflow at the stock capacity, with 14.6% of
the M2 to M5 resources in use (M3 the fullest at 19.2%). The fullest gcell
lies at (29, 70) um in the spine beside the lower west macro, at 103% of what
detailed routing can fill there, and no part of the die is over capacity, so
no layer adjustment or placement change was made. Detailed routing ended with no violation, and the
kit has no antenna rules.

.. code-block:: text

   flow: global route without overflow
   flow: 0 antenna violations
   flow: 0 routing violations

Hold at the fast corner
-----------------------

The route stage repairs at the slow corner only, because the flow loads one
corner a session. Timed at the fast corner after routing, the paths from the
request register into the macros missed hold by up to 17 ps:

.. code-block:: text

   Startpoint: u_arbiter.req_data[29]$_DFF_P_
   Endpoint: g_sram[0].u_sram.u_macro
            -17.21   slack (VIOLATED)

The macros ask 50 ps of hold at every corner, while the cells ahead of them
are twice as fast at FF as at SS. The ECO stage (``flow/rslv_bank/eco.tcl``)
loads the slow and the fast corner together on the routed database, adds hold
buffers with a margin of 10 ps, and routes the changed nets again. It added
2,153 buffers (RVT, +2.5% of area), and setup at SS moved by less than 1 ps. A margin of
5 ps had left +1 ps at FF in the final timing, which was judged too thin
against a different extraction.

First sign-off
--------------

The first whole run failed three checks:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 56 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": rq_group
   FAIL  electrical   12 of 13 items passed, 420 s
           fail port_buffers: 6 ports meet logic with no buffer or pad between: cfg_valid, dbg_req_valid, rq_valid, sb_active, sb_queued and 1 more
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rslv_bank: run once with --record, and commit it

The causes and fixes:

* ``rq_group`` is read only with two lanes. With the default of four it is
  always 0, and synthesis drops its register. It is listed under
  ``[[allow]]`` in ``signoff/rslv_bank.toml`` with that reason.
* Synthesis folds the synchronous reset into six valid inputs (``wr_valid``,
  ``rq_valid``, ``cfg_valid``, ``dbg_req_valid``, ``sb_active``,
  ``sb_queued``) as an AND gate ahead of the entry register, so those ports
  met logic directly. The route stage now buffers the inputs before global
  routing. Eight buffers were added (the six, ``rst_n`` and ``scan_en``).
  The new buffer on ``scan_en`` first left the scan enable pins 412 ps short
  at global route, which the repair on global routes recovered. Setup at SS
  then ended 17 ps better than in the first run.
* The second run was made with ``--record``, which wrote
  ``runs/signoff.csv``.

The second run gave ``SIGNOFF PASS rslv_bank: 28 passed``.

Results
-------

Slack from the sign-off's own extraction, in ps, both runs:

=================== ======= ======= ======= ======= ======= =======
Figure              SS      TT      FF      SS      TT      FF
                    first   first   first   second  second  second
=================== ======= ======= ======= ======= ======= =======
Setup, func         +24.2   +126.6  +161.9  +41.6   +128.8  +162.1
Hold, func          +26.0   +14.4   +7.0    +26.3   +14.9   +9.1
Setup, shift        +6722   +6790   +6825   +6729   +6792   +6825
Hold, shift         +26.0   +14.4   +7.0    +26.3   +14.9   +9.1
=================== ======= ======= ======= ======= ======= =======

No path misses in either mode at any corner, so the total negative slack is
0 throughout. The flow's own extraction gave +30.3 ps of setup at SS and
+9.4 ps of hold at FF in the final database.

========================================= ============ ============
Figure                                    First run    Second run
========================================= ============ ============
Checks failed                             3            0
Placed cells (taps and fill aside)        28,066       27,876
Cell area                                 4,147 um2    4,174 um2
Utilization                               57.8%        58.0%
SLVT share of the cells                   14.1%        13.7%
Clock skew                                22.4 ps      21.0 ps
Port register skew                        12.1 ps      11.1 ps
Global-route overflow                     0            0
Router and deck violations                0            0
Wire length                               129,501 um   130,946 um
Power (estimate)                          40.8 mW      40.9 mW
Static IR drop (estimate)                 0.28%        0.33%
========================================= ============ ============

The partition holds 27,876 standard cells, 1,601 taps and four macros, about
16% over the planned 24,000 cells, mostly hold buffers at the macro inputs and
on the scan paths.

Not checked
-----------

* Paths into and out of the macros rest on their typical-only view, so
  those slacks are estimates. So are power and IR drop, which take the
  macros' power from the configuration.
* The KLayout deck ran on 36 of the die's 135 windows. The macros have no
  layout and were checked as their LEF pins.
* Equivalence was proved with scan enable low. The scan chains were not
  simulated here.
* The top still reads the partition's placed abstract and placed timing
  views. The routed views are in ``build/rslv_bank/handoff/`` and have not
  been read by the top, and flat timing across the levels was not run.
