Release 1.2 change on the release 1.1 top
=========================================

Run 018 made the reserved-filter change of release 1.2 in metal alone on
the routed top of release 1.1, on the working build, and signed it off as
``rslv_top-eco``. The release run of the finished scripts is run 019.

The change
----------

The patch ``eco/release12.patch`` makes the RTL change (``rslv_command``
reports an accepted command with filter code 3, ``rslv_registers`` widens
ERROR to three bits) and adds the bench runs ``+test=reserved_filter`` and
``+test=reserved_reset``. On the patched RTL the bench passed 16 of 16
items, and on the release 1.1 RTL the same bench failed both new runs and
passed the ten others (``signoff run --only bench`` on a description that
names ``rtl/`` with the patched bench):

.. code-block:: text

   FAIL  bench        14 of 16 items passed, 61 s
           fail run/test=reserved_filter: BENCH FAIL: reserved-filter tile: register 0001 reads 00000000, expected 00000004
           fail run/test=reserved_reset: BENCH FAIL: reserved filter and late subpass write: register 0001 reads 00000002, expected 00000006

The gate-level change comes from the resynthesis of the patched RTL. ``make
eco-derive`` simulates the release 1.1 synthesis and the new one together on
4,096 random states and compares every register's next state, every input
of the partitions and macros and every output:

.. code-block:: text

   eco_derive: register only in build/rslv_top_eco/1_synth.v: u_registers.error[2]
   eco_derive: 13146 points compared on 4,096 random states
   eco_derive: differs: next u_registers.ring_read_data[2]
   eco_derive: 1 points differ, 1 registers added, 0 removed

So the change is one new register and one changed next state. Both were
mapped by hand onto the spare kinds (specification, section Release 1.2
change), 15 gates and the flop. The signals that they tap were searched for
by their function over named registers and ports. Every one was found, the
command's acceptance in five copies and the core reset in 23, and no net
carries ``state == SERVE & !copy_write``, so the read term is built from
``SERVE``, the address decode and ``copy_write``.

Routing only the changed nets
-----------------------------

The first try routed the changed nets with the incremental global route
and a plain detailed route. The router cleared its markers by moving 55
neighbouring nets as well:

.. code-block:: text

   def_compare: 85 nets rerouted of 54113
   def_compare: FAIL 55 nets rerouted beyond the changed ones, 0 special nets changed

Every other net is now turned into special wiring with its own shapes
before the route, which the router never moves, and the routes of the
changed nets are spliced into the release 1.1 DEF. With that, four markers
were left at the output of ``spare_36_nand2x1_1``, against the tie wire of
its neighbour on the only free M2 track of that row. The script now passes
over a spare beside which markers are left and takes the next one. The
working build needed three tries (the NAND2 spares of groups 36 and 38
were passed over), and then routed the 46 changed nets with no marker.

Hold on the load-return inputs
------------------------------

The first whole sign-off of the changed top failed hold at FF by 0.8 ps:

.. code-block:: text

   FAIL  slack        40 of 42 items passed, 409 s
           fail hold/func/FF: -0.000839 ns (at least 0), lr_in_data[142] to u_load_return.stage1_data[142]$_DFF_P_/D; 3 of 23458 endpoints miss, by 0.0018 ns in all

The port budgets count from the register nearest the mean clock arrival.
The sign-off picked ``u_axi_master.queue_height[0][1]`` (early arrival
207.9 ps) in release 1.1, and ``u_gather.g_fifo[1].storage[473]`` (206.0
ps) on the changed top. The capture clock of the load-return register and
its data path were unchanged, so each of the five inputs that release 1.1
had signed off at +1.0 to +3.0 ps lost 1.8 ps. The new wires change the
clock root's load by 0.003 fF. The layout flow's own timer picks another
reference and read these paths at +13.7 ps, and with the sign-off's
parasitics at +8.8 ps, so it cannot foresee the pick. These five inputs
now pass through the nearest free spare ``BUFx4`` each, ahead of their
first-stage register.

Sign-off
--------

With the buffers in place, the whole sign-off of ``rslv_top-eco`` on the
working build passed every check but the record, which needs the release
run's figures in ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 106 s
   PASS  slack        42 of 42 items passed, 260 s
   PASS  equiv        6 of 6 items passed, 279 s
   PASS  rtl          7 of 7 items passed, 904 s
   PASS  drc          3 of 3 items passed, 1950 s
   PASS  goals        12 of 12 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rslv_top-eco: run once with --record, and commit it
   SIGNOFF FAIL rslv_top-eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The equivalence check paired the spare flop with ``u_registers.error[2]``
on its own. Hold at FF was +1.8 ps, on ``lr_in_data[63]``, and the five
padded inputs had +14.0 to +59.6 ps. The new paths had +69.9 ps of setup at
SS into ``ring_read_data[2]`` and +184.4 ps into the spare flop, and +63.3
ps of hold at FF into the spare flop from ``cmd_valid``.

Two of the project's own checks failed on the changed top at first, because
they took only the report of ``rslv_top``: the IR-drop sum and the
comparison of flat timing with the sign-off. Both now take the
configuration's name. Then every own check of the changed top passed on the
working build: the SLVT share, the spares left, the scan shift of all 21
chains, the 16 scan crossings, flat timing in both modes, the IR-drop sum
and the four-state check on the patched RTL and on the changed netlist.

Checks seen failing on a bad input
----------------------------------

Each new check of the change was run once on an input that it must refuse:

.. code-block:: text

   eco_anchors: FAIL serve_read: no net carries state == 1 and not copy_write
   eco_derive: FAIL 1 registers of build/rslv_top_eco/1_synth.v are missing
   check_spares_left: FAIL spares/used: 21 spares used, 20 in the change's list
   check_spares_left: FAIL spares/used: 0 spares used, 21 in the change's list
   def_compare: FAIL 55 nets rerouted beyond the changed ones, 0 special nets changed

The second line is the changed netlist's comparison run on the release 1.1
netlist. Before it checked for missing registers, it passed there, since
none of the 4,096 random states met a read of address 0x001 with the bit
set. The third and fourth are the spares check with one used spare left
out of the change's list, and on the release 1.1 DEF. The four-state check
failed on the patched RTL with bit 2 left out of the reset, and on a copy
of the changed netlist whose spare flop had no data input.

Open and unchecked
------------------

The random comparison of the changed netlist with the resynthesis is no
proof, and a condition that few random states meet can escape it; the
sign-off's equivalence check is the proof. The flow's timing of the new
paths uses the layout tool's extraction and reference pick, which differ
from the sign-off's.
