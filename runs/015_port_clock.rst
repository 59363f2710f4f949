Port-input registers clocked early at the top
==============================================

The top's input budgets count from the registers' mean clock arrival, with
a minimum input delay of 0. A register that takes a port straight into its
D pin and is clocked at the mean loses hold at FF to the derates alone (5%
early on the reference register, 5% late on the capture register) and to
the 8 ps hold uncertainty. In the layout of runs 012 and 013 the registers
that capture ``sw_*``, ``cmd_*``, ``lr_in_*`` and ``m_axi_*`` were clocked
3.7 ps after the mean at SS on average, and the load-return first stage
11.4 ps after it (27.1 ps at most), behind ``u_load_return.u_stage1_gate``.
Hold repair put 2,615 buffers on these ports.

This run moves those registers up the built tree, in the clock stage of the
flow, and lays the top of release 1.0 out again from its detailed placement,
before the spare cells and lockup latches of run 016. The layout before is
that of runs 012 and 013, kept in a copy of its stage databases. Run 016
gives the figures of the change on the layout with the spare cells.

Change
------

After the tree is built, ``flow/rslv_top/port_clock.tcl`` finds the
registers that capture the input ports by query (991 in this layout), and
times the tree at SS with the port budgets counted from it. Each register
wants the shift that hold into its data pins asks for, plus 20 ps, because
the stage times SS alone, and on the clock stage of run 012 these paths had
25 to 55 ps less hold slack at FF than at SS (tenth to ninetieth
percentile). It allows at most the least of three figures: the hold slack
of the paths it launches (paths into other port registers aside), its setup
slack less 20 ps, and its distance to 80% of the sign-off's port skew limit
(5% of the period from the mean). A clock gate above such registers is hung
one or more buffers higher where every register under it allows the step,
and its enable's setup too. Otherwise each leaf is treated alone: the
registers that allow the step up to the leaf buffer's input net are hung
there, and where the leaf keeps other registers, the moved ones get a
buffer of the leaf's cell of their own. Tree buffers left without loads are
taken away. The chains are stitched again after the moves.

In this layout no gate moved. The enable of ``u_sw_input.u_head_gate`` had
-17 ps of setup before any move, the registers under ``u_skid_gate``
allowed no shift, and ``u_load_return.u_stage1_gate`` allowed 36.2 ps
against the 36.7 ps of one buffer. 815 registers on 52 leaves moved
instead, each one buffer of the tree higher.

.. code-block:: text

   flow: 991 registers capture the input ports
   flow: gate u_sw_input.u_head_gate.u_gate left in place, -37.3 ps allowed
   flow: gate u_sw_input.u_skid_gate.u_gate left in place, -0.5 ps allowed
   flow: gate u_load_return.u_stage1_gate.u_gate left in place, 36.2 ps allowed
   flow: 0 gates and 815 registers on 52 leaves moved to earlier nets
   flow: 3 buffers of the tree left without loads removed
   flow: port registers from -36.0 to 13.9 ps of the mean arrival 345.7 ps, -8.6 ps on average

Arrivals of the 991 registers against the mean arrival of all registers,
midway between early and late with the derates, on the clock stage's
placement:

==================  =========  ============================  ============================
Registers           Count      SS, before / after, ps        FF, before / after, ps
==================  =========  ============================  ============================
``u_sw_input``      551        +1.3 / -11.0                  -1.5 / -7.1
``u_command``       121        -0.7 / -16.6                  -3.3 / -11.3
``u_load_return``   257        +11.4 / -1.6                  +10.6 / +2.9
``u_axi_master``    45         +0.9 / +2.6                   -1.2 / -0.7
``u_scoreboard``    17         +1.6 / +9.6                   +0.3 / +5.5
All, earliest       991        -3.9 / -35.7                  -5.6 / -23.3
All, latest         991        +27.1 / +13.9                 +23.2 / +12.6
==================  =========  ============================  ============================

Results
-------

=====================================  ==============  ==============  =========================================
Figure                                 Before          After           Method
=====================================  ==============  ==============  =========================================
Hold buffers, top ports class          1,273           1,075           ``make cell-growth``, in ``6_final``
Hold buffers, load-return bus class    792             559             ``make cell-growth``, in ``6_final``
Hold buffers on the input ports        2,615           1,706           own count, see below
Hold buffers, all                      4,812           4,125           ``make cell-growth``, in ``6_final``
Cells, taps and fill aside             51,300          50,880          ``make cell-growth``
Setup, func, SS                        +26.0 ps        +42.4 ps        sign-off, slack
Hold, func, FF                         +8.2 ps         +3.0 ps         sign-off, slack
Clock skew                             50.5 ps         73.3 ps         sign-off, clocks
Port skew, clk, SS (limit 46.85 ps)    39.0 ps         37.8 ps         sign-off, clocks
Setup, SS, flow after the ECO          +20.6 ps        +38.5 ps        ``6_eco.log``
Hold, FF, flow after the ECO           +5.6 ps         +5.3 ps         ``6_eco.log``
Routing violations                     0               0               ``6_final`` check
=====================================  ==============  ==============  =========================================

The own count takes every hold buffer of ``6_final`` and lists the ports
among the start points of its input's fan-in. Of the 1,706 after the
change, 1,108 are on ``sw_*``, 550 on ``lr_in_*``, 41 on ``cmd_*`` and 7
on ``m_axi_*`` (before: 1,693, 787, 125 and 10). Hold buffers whose fan-in
reaches none of these ports rose from 2,142 to 2,365. At the clock stage of
the first limited candidate below, most of that rise was on paths that
moved registers of ``u_sw_input`` and ``u_axi_master`` launch.

The sign-off figures are from ``signoff run signoff/rslv_top.toml --only
slack,clocks`` on each layout, and both runs passed. The port skew is the
largest distance of a port register from the mean arrival. Its worst
register stays the load-return second stage, which was not moved
(``u_load_return.stage2_data[133]`` at +37.8 ps at SS, +30.5 ps at FF), so
the moved registers lie closer to the mean than that. The clock skew, the
spread of all arrivals, grew from 50.5 to 73.3 ps. The clocks check sets
no bar on it. The worst hold path at FF is still
into the load-return first stage (``lr_in_data[181]``), at +3.0 ps, with
one hold buffer where it had three. The FF pass of the clock stage now
inserts 1,822 hold buffers on the SS tree, and the top's setup at SS
before the route stage's repair reads -184 ps in ``make
clock-report-top`` (-60 ps before). The route stage mends it.

Candidates
----------

Each setting was judged on the clock stage's hold buffers (own count on
``5_clock``, before 3,375 with 2,233 on the input ports). Hanging each gate
and leaf one buffer higher, with the skew limit alone, moved the data path
problem on: ``u_sw_input.head_data`` then launched into ``wr_data`` with
too little hold, and 372 buffers sat there in place of 60. Limits by the
launched paths and setup, with a setup margin of 10 ps, gave 2,669 buffers
(1,300 on the input ports), but the route stage ended with 265 routing
violations (the router stopped after one round at five congested places,
none at a clock cell) and extraction failed. The same with a setup margin
of 20 ps, the layout kept, gave 2,880 (1,500 on the input ports) and routed
without violations. The hold repair does not follow small changes smoothly:
the two settings moved 816 and 815 registers, and their counts differ by
211.

What is open or unchecked
-------------------------

* The gates of ``u_sw_input`` could not move, because their enables lack
  setup slack at the clock stage. Their 512 registers, with 1,108 hold
  buffers on ``sw_*``, are the larger part of what remains.
* Only slack and clocks of the sign-off were run on the new layout. The
  scan shift simulation, equivalence and the other checks were not.
* The ring ports (53 hold buffers) were left as they were.
