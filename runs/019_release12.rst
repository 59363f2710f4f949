Release 1.2
===========

Release 1.2 makes the reserved-filter change of run 018 in metal alone on
the routed top of release 1.1, and hands over the changed top beside the
unchanged partition.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
``d174eb6`` with an empty build folder, in 92 minutes. It rebuilt both
levels of release 1.1, checked them against the checksums of the release
1.1 layout and views, made the change, and signed off all three
configurations:

.. code-block:: text

   eco: the layout and views are those of release 1.1
   eco: wrote build/rslv_top_eco/6_final.gds in 172 s from the release 1.1 database
   signoff: rslv_bank: SIGNOFF PASS rslv_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: rslv_top: SIGNOFF PASS rslv_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: rslv_top_eco: SIGNOFF PASS rslv_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   signoff: own checks 21 passed, 0 failed
   signoff: d174eb6 with local changes, 92 minutes

The local change is ``runs/signoff.csv``, to which ``--record`` wrote the
17 figures of ``rslv_top-eco``; those of the other two configurations were
unchanged. The first line is the check that the rebuilt top of release 1.1
and the partition's views equal the release's checksums
(``eco/release11.sha256``), so the change was made on the base layers that
chip integration holds. The changed top's DEF and GDS were the same bytes
as those of run 018.

``signoff run --release`` then gave, on the same build, one configuration
at a time:

.. code-block:: text

   SIGNOFF PASS rslv_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rslv_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rslv_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

CI (``.ci/run`` with an empty HOME, in a fresh clone of ``7a0510b``, which
is the design of ``d174eb6`` with the documents, run 018 and the tools'
notes after it) passed 12 of 12 in 592 s. Its new check applies the patch
and runs the lock, design and bench checks of ``rslv_top-eco``. The lock
was not compared there, because CI has no copy of the locked limits beside
the project, and the sign-off marks it as not applicable.

The change
----------

From the routed database of release 1.1 to the GDS of the changed top the
change took 172 s, in three tries: the first two passed over
the NAND2 spares of groups 36 and 38, beside whose pins the router left
markers. It connected these spares:

=============  ======================  ===============================================
Kind           Used                    Groups (gates)
=============  ======================  ===============================================
``NAND2x1``    6 of 92, 86 left        33 (filter), 37 (accept, clear), 35 (read
                                       select, read term), 10 (read into the register)
``INVx2``      4 of 92, 88 left        33, 37 (two), 10
``OAI22x1``    2 of 46, 44 left        37 (hold term), 36 (next state)
``NOR2x1``     1 of 46, 45 left        37
``BUFx4``      7 of 46, 39 left        35 (read term south), 10 (``copy_data[2]``
                                       north), 17, 19, 20, 44 and 21 (load-return
                                       inputs)
``DFFHQNx1``   1 of 46, 45 left        37 (ERROR[2])
``AOI22x1``    0 of 46                 none
``XOR2x2``     0 of 46                 none
=============  ======================  ===============================================

The 46 nets routed again are the 21 new ones, 15 existing nets that gain or
lose a pin (the acceptance, the two filter bits after their input buffers,
``SERVE``, ``SERVE & copy_write``, ``copy_write``, the address decode,
``!copy_data[2]``, a copy of the core reset, the old next state of
``ring_read_data[2]`` and the five old data nets of the padded registers)
and the tie nets of the ten groups used. No other net, and no special net,
changed (``scripts/def_compare.py`` on the release 1.1 DEF).

Before and after
----------------

The figures of release 1.1 are those of its release run (run 017), and
those of release 1.2 are from this run. Both are the sign-off's, unless the
check column names another.

=====================================  =======================  =======================  ======================
Figure                                 Release 1.1              Release 1.2              Check
=====================================  =======================  =======================  ======================
Setup at SS, functional mode           +26.6 ps                 +24.6 ps                 sign-off slack
Hold at FF, functional and shift       +1.0 ps                  +1.8 ps                  sign-off slack
Setup at SS, shift mode                +475.8 ps                +474.9 ps                sign-off slack
New paths, setup at SS                                          +69.9 ps into            sign-off slack
                                                                ``ring_read_data[2]``,
                                                                +184.4 ps into the flop
New paths, hold at FF                                           +62.4 ps into            sign-off slack
                                                                ``ring_read_data[2]``,
                                                                +63.3 ps into the flop
Padded load-return inputs, hold at FF  +1.0 to +3.0 ps          +14.0 to +59.6 ps        sign-off slack
Port skew at SS                        41.0 ps                  41.9 ps (1,421 port      sign-off clocks
                                                                registers)
Clock skew                             126.8 ps                 126.6 ps                 sign-off clocks
Spares used / left                     0 / 460                  21 / 439                 make eco-check-spares
Cells added, removed, moved, resized                            0, 0, 0, 0               sign-off frozen, goals
Nets routed again                                               46 of 54,120             sign-off goals
Wire added by layer                                             M2 +5.0, M3 +51.1, M4    sign-off figures
                                                                +204.6, M5 +176.4, M6
                                                                +388.3, M7 +417.4 um
Wire length in all                     762,304 um               763,546 um (+1,243 um)   sign-off figures
V7 to M9, base layers, clock tree                               unchanged                sign-off frozen
DRC                                    0 judged markers         0 judged markers         sign-off drc
LVS                                    clean, 54,099 nets       clean, 54,120 nets       sign-off lvs
Static IR drop, top's share            VDD 1.71%, VSS 1.92%     VDD 1.71%, VSS 1.92%     sign-off ir
Power, workload (estimate)             198.59 mW                198.60 mW                sign-off power
Placed cells and cell area             52,286, 8,236.7 um2      52,286, 8,236.7 um2      sign-off placement
Flat timing, setup SS / hold FF        +26.6 / +3.5 ps          +24.6 / +3.7 ps          make eco-flat-timing
Change run time, 1.1 database to GDS                            172 s                    make eco-gds-top
=====================================  =======================  =======================  ======================

The synthesized cell counts that the sign-off reports come from the
reference netlist, which for release 1.2 is the resynthesis of the patched
RTL (39,140 cells against 38,973). The layout has exactly the cells of
release 1.1.

Own checks of the changed top
-----------------------------

All passed in the release run: SLVT share 13.8%, 21 of 21 top and partition
chains shift, 16 of 16 scan crossings with 5.0 to 5.3 ns of shift hold and
no hold buffer, flat timing in both modes, the IR-drop sum (VDD 1.90%, VSS
2.22%), every cell within 19.9 um of a group with a free spare, and the
four-state check with ERROR known and 0 after the core and the power-on
reset, on the patched RTL and on the changed netlist.

Open and unchecked
------------------

The hold margin on the load-return inputs stays thin (+1.8 ps on
``lr_in_data[63]``), since the clock tree that sets it cannot change in
metal. Near the change the nearest free ``BUFx4`` is now 74.8 um away and
the nearest ``OAI22x1`` 43.1 um. The flop of ERROR[2] and its gates are not
scan-tested. The layout flow's timer cannot foresee which register the
sign-off's port budgets count from, and the five padded inputs were chosen
from the release 1.1 sign-off.
