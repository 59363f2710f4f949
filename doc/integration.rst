Integration notes
=================

``rslv_top`` is one hard block per shader core, with its sample and command
ports on the north edge, the L2 writeback and the register ring on the south
edge, and the neighbour's load-return bus passing through from west to east.
It contains four partitions ``rslv_bank`` and two staging macros, and is
supplied through flip-chip bumps on M9. The ports and their behaviour are
specified in Interface of the resolve unit, and the outline, estimated and as
placed, in Specification of the resolve unit, section Floorplan.

Ports by edge
-------------

=====  ==========================================  ====  ==========  ==========
Edge   Ports                                       Pins  Clock       Budget
=====  ==========================================  ====  ==========  ==========
North  ``clk``                                     1     (clock)
North  ``rst_n``, ``por_n``                        2     async       none
North  ``sw_*`` sample write stream                274   ``clk``     330 ps
North  ``cmd_*`` resolve command                   76    ``clk``     330 ps
North  ``scan_en``, ``scan_in``, ``scan_out``      11    both        330 ps
South  ``m_axi_aw*``, ``m_axi_w*``, ``m_axi_b*``   206   ``clk``     470 ps
South  ``ring_in_*``, ``ring_out_*``               66    ring_clk    3.2 ns
South  ``ring_clk``                                1     (clock)
South  ``ring_rst_n``                              1     async       none
West   ``lr_in_valid``, ``lr_in_data``             257   ``clk``     420 ps
East   ``lr_out_valid``, ``lr_out_data``           257   ``clk``     420 ps
=====  ==========================================  ====  ==========  ==========

The budget is the external delay that your logic may use, as input delay for
inputs and output delay for outputs, in the ``func`` mode, and it holds at
both sign-off corners, SS for setup and SS and FF for hold. In ``shift``
every port but the resets has 3.0 ns at both corners. The resets have no
budget in either mode, because they are not timed against a clock. They are
bounded instead, as described under Resets and power-on. Every port is
timed as driven by ``BUFx4_ASAP7_75t_L`` and loaded with 4 fF in both modes,
and you must drive and load it no harder.

The pins sit as follows on the 363.31 x 181.71 um outline, in um from the
die's lower left corner (run 012):

=====  =====  ====================================================  ================
Edge   Layer  Pins                                                  Span
=====  =====  ====================================================  ================
North  M7     ``clk``, ``rst_n``, ``por_n``, ``sw_*``, ``cmd_*``,   x 121.7 to 241.6
              scan
South  M7     ``m_axi_*``                                           x 121.7 to 213.1
South  M7     ``ring_*``, ``ring_clk``, ``ring_rst_n``              x 233.0 to 241.6
West   M6     ``lr_in_*``                                           y 85.8 to 118.7
East   M6     ``lr_out_*``                                          y 85.8 to 118.7
=====  =====  ====================================================  ================

Clocks
------

============  ==========  =========  ==========================================
Clock         Mode        Period     Notes
============  ==========  =========  ==========================================
``clk``       func        0.937 ns   1.067 GHz, setup uncertainty 28 ps,
                                     hold 8 ps
``ring_clk``  func        8.0 ns     125 MHz, asynchronous to ``clk``
both          shift       10.0 ns    100 MHz, ``scan_en`` = 1
============  ==========  =========  ==========================================

Setup is signed off at SS, 0.63 V, 100 C, and hold at SS and at FF
(0.77 V, 0 C), with extracted parasitics and 5% OCV. The macros have only a
typical view (0.7 V, 25 C), so their timing at both corners is an estimate.
The block's own ``clk`` tree is balanced over the partitions, and its timing
views include the insertion delay from the ``clk`` pin. In release 1.3 the
registers' mean clock arrival is 445 ps at SS and 266 ps at FF after the
pin (run 021); take the insertion from the release's timing views when you
balance the chip's clock, not from an earlier release. The only paths between
``clk`` and ``ring_clk`` are synchronised, and you may treat the two clocks as
asynchronous.

Resets and power-on
-------------------

Each reset is asserted asynchronously into a reset synchroniser of its own
clock (``clk`` for ``rst_n`` and ``por_n``, ``ring_clk`` for ``ring_rst_n``)
and released through it, so the release takes effect on an edge of that
clock inside the block. A reset therefore needs no setup or hold against
either clock, and you may drive it from any domain.

The constraints of both modes bound each reset instead of giving it a
budget. The path from the pin to the two flops of its synchroniser may take
at most one core period, 937 ps, which is the specification's longest bound
on an asynchronous input (``set_max_delay -ignore_clock_latency``), and its
hold check is removed, because a reset that is released through a
synchroniser has no hold requirement (``set_false_path -hold``). The bound
counts from the pin, so it covers only the block's own buffers and wire. In
the sign-off of run 013 these paths passed the recovery check with 0.938 to
0.940 ns of slack at the three corners, so the block uses almost none of the
bound (the synchroniser flops have a negative recovery time).

At each reset pin you must guarantee the following:

* The reset is free of glitches. Drive it from a register or a reset
  controller, because any low pulse that reaches the synchroniser resets
  the domain at once.
* It stays low for at least four cycles of its clock, with that clock
  running.

The timing models show each reset with a setup arc to its clock and no hold
arc. The arc is the synchroniser's recovery check seen from the pin. A
release that misses it is still resolved by the synchroniser and can take
effect one cycle later, so you may leave the reset asynchronous at the chip
level.

At power-on:

1. Hold ``por_n``, ``rst_n`` and ``ring_rst_n`` low while the supply ramps and
   until ``clk`` and ``ring_clk`` are stable. Hold L2's AXI port in reset with
   them, because ``por_n`` abandons any bursts without a drain.
2. Release ``por_n`` and ``rst_n`` together, and ``ring_rst_n`` in the same or
   a later cycle.
3. The block is ready when ``sw_ready`` and ``cmd_ready`` rise, after the
   minimum hold given in Interface of the resolve unit, section Resets.
   ``ring_clk`` must run until then, because the core reset ends only after
   the ring side has seen it.

``lr_out_valid`` comes from a register without reset, so the eastern
neighbour must ignore it for the first two ``clk`` cycles after power-on.

Later, ``rst_n`` alone resets the core. The AXI master then completes the
bursts it has addressed and collects their responses before it resets, so L2
must keep serving the port. ``ring_rst_n`` alone resets only the ring side.
Neither disturbs the load-return bus or the ring's forwarding.

Inside the block the partitions' ``rst_n`` is the top's core reset, driven
from a register on ``clk`` and taken synchronously. The partition's
constraints time it like its other ports, with 600 ps of external delay and
a hold check, and with no bound. In run 013 the top's register reached the
partitions' ``rst_n`` pins with at least 0.248 ns of setup slack at SS, and
the paths from ``rst_n`` inside the partition had at least 27.7 ps.

Ring master
-----------

The block is one node of a slotted register ring, and the node's behaviour is
in Interface of the resolve unit, section Register ring. The ring master
must:

* send only whole slots of two beats, each followed by at least one idle
  cycle,
* set hops in a request to the number of nodes between it and this block,
* provide empty slots often enough, because a response waits for one,
* keep at most one access to this block outstanding, because a second is
  answered busy,
* repeat an access answered busy or in reset, and treat a write that got no
  response across a ring reset as not known to be done.

A ring access of this block takes a few cycles of each clock for the
handshake. A weight write can wait for the reads of up to two resolves, and
``cmd_ready`` is low while it waits.

Supply
------

The block has one VDD and one VSS net. It expects flip-chip bumps on a 50 um
grid, with VDD and VSS alternating in a checkerboard, and 16 x 16 um pads on
M9. The sign-off IR-drop analysis models each pad as a pad-wide feed point.

============  =========================================================
Item          Value
============  =========================================================
Sites         As many as fit on the grid with a quarter pitch to spare
              inside every edge, centred on the die. For the 52% outline
              (363.3 x 181.7 um) that is 7 x 4 sites, the first at
              (31.656, 15.855) um from the lower left corner of the die,
              in rows at 15.855, 65.855, 115.855 and 165.855 um
Nets          VDD and VSS alternate in a checkerboard (14 each), VDD on
              the first site
Pad           16 x 16 um on M9, centred on the site
Mesh          M8 and M9 straps of 2.0 um, M6 and M7 straps down to the
              partitions' M5 straps
============  =========================================================

The block draws 200.80 mW at the typical corner (0.7 V), which is 287 mA
into VDD and out of VSS, an estimate from run 021 (release 1.3). The top's
own cells and the staging macros take their activity from the top
testbench's run ``+test=workload``. Each partition counts with the 41.23 mW
(58.9 mA) of its own sign-off, on the partition testbench's run
``+test=stream``. The block used a static drop of 1.71% on VDD and 1.93% on
VSS at the top and 0.19% and 0.30% in the partitions.

The IR-drop limit of 2.5% per rail is shared as 0.4% inside a partition and
2.1% at the top. The specification takes each 256x64 macro at 4 mW and each
128x64 at 2 mW. The sign-off adds these figures to the power that each
macro's own typical Liberty view gives at the workload's activity, so every
macro counts with both. The power reports of run 017 (partition) and run
021 (top) split the power as follows, and the IR drop was analysed at these
powers.

====================================  ================  ================  =========
Part                                  Partition, each   Top's own         Block
====================================  ================  ================  =========
Macros, Liberty power                 12.06 mW          11.78 mW          60.02 mW
                                      (4 x 3.01 to      (2 macros)
                                      3.02 mW)
Macros, figure added per macro        16.00 mW          4.00 mW           68.00 mW
                                      (4 x 4 mW)        (2 x 2 mW)
Registers and logic                   11.30 mW          13.30 mW          58.50 mW
Clock network                         1.86 mW           6.80 mW           14.24 mW
Total                                 41.23 mW          35.88 mW          200.80 mW
====================================  ================  ================  =========

The block's column adds four partitions to the top's own part, and its rows
are rounded. Each 256x64 macro counts with about 7.0 mW and each 128x64 with
about 7.9 mW, against the specification's 4 mW and 2 mW. A partition's
macros take 28.06 mW instead of 16 mW, and the top's two take 15.78 mW
instead of 4 mW. The sign-off's power and IR drop are therefore conservative
against the specification's macro powers. With those powers alone the block
would draw about 140.8 mW (200.80 mW less the 60.02 mW of Liberty macro
power), but the IR drop was not analysed at that power. The top's own clock
network takes 6.80 mW in release 1.3 against 4.30 mW in release 1.1, for
the copies of the clock gates (specification, section Clock tree).

Scan and lockup latches
-----------------------

The block has five scan chains (``scan_in[4:0]``, ``scan_out[4:0]``), which
shift at 10 ns with ``scan_en`` at 1 and both clocks running. Chains 0 to 3
run on ``clk``: each enters at ``scan_in[N]`` into ``u_bank0``, passes the
four partitions from west to east, and ends on the top's own flops at
``scan_out[N]``. Chain 4 runs on ``ring_clk`` through the top alone. The
chain lengths are listed in ``scan_chains.tsv`` of each level's build
folder. Every scan flop passes on its inverted output, so a chain of odd
length inverts.

Each partition chain ends on a lockup latch (``scan_lockup_N``, open while
the clock is low) ahead of the partition's ``scan_out[N]``, so the next
partition or the top's first flop captures its data half a cycle after the
launching edge. The top's own chains start after the partitions and end at
the ports, so their ends need no latch. You drive ``scan_in`` and strobe
``scan_out`` within the shift mode's 3.0 ns budgets. Where you test a
partition alone, its ``scan_out`` changes after the falling edge, so strobe
it late in the cycle. In the functional mode ``scan_en`` must be held at 0,
and the constraints then leave the setup of the paths from one partition's
scan output to the next scan input to the shift mode.

Spare cells
-----------

Both levels carry spare cells for a functional change after tape-out in the
metal layers alone: 420 in each partition and 460 at the top, in groups of
ten with their own tie cell (specification, section Spare cells). Each group
holds two ``INVx2``, a ``BUFx4``, two ``NAND2x1``, a ``NOR2x1``, an
``AOI22x1``, an ``OAI22x1``, an ``XOR2x2`` and a ``DFFHQNx1``, all LVT.
Every input is tied low, every output is open, and the flop's clock pin is on
``clk``. Their instances are named ``spare_G_KIND`` and are fixed in place.
They draw leakage and, for the flops, clock power, which the power figures
under Supply include. The spare flops are sinks of the clock tree: at the
top a trial with them off the tree built 163 fewer clock buffers (run 017). Keep their names when you flatten the block, so that a
later change can find them.

Release 1.3
-----------

Release 1.3 is a new tape-out of the top's base layers, and it is a
drop-in replacement of the top of release 1.1 or 1.2. Its function at the
ports is that of release 1.2, with the reserved filter code setting bit 2
of ERROR (Interface of the resolve unit, section Reserved filter code), and
the bit is now made in the base layers. The top is laid out again from
synthesis with a new clock tree, new clocking of the port-input registers
and a new chain order (specification, section Release 1.3), so its base
layers and its wiring change. Its timing models, netlist and parasitics are
new, and you time the chip again with them.

What chip integration holds stays as in release 1.1:

* The outline, the pin names, layers and places, and the pin order. ``make
  check-pins-release11`` compares the handed-off LEF with the list taken
  from the release 1.1 LEF.
* The places of the four partitions.
* The partition, its layout and its views, which are exactly those of
  release 1.1. ``make check-bank-release11`` compares them with the
  release's checksums, and the top is signed off on them.
* The port budgets, drivers and loads under Ports by edge.

The flop of ERROR[2] (``u_registers.error[2]``) is now an ordinary scan flop
on one of the top's chains, where release 1.2 held it in a spare flop on no
chain. The top has 11,019 scan flops against 11,018 in release 1.1, and the
chains are stitched in a new order, so scan patterns of releases 1.1 and
1.2 do not apply to release 1.3. Take the chain order from the release 1.3
netlist. The top again carries 460 spare cells in 46 groups, all of them
free.

Release 1.2
-----------

Release 1.2 was a change of the top in metal alone on the release 1.1
layout, in which a resolve command with the reserved filter code sets bit 2
of ERROR. It kept the base layers of release 1.1. The cells, the fill, the
clock tree, the ports, the pins, the outline and the supply grid from V7 to
M9 were unchanged, as the sign-off's frozen check of ``rslv_top-eco``
proved against the release 1.1 DEF. Only the wiring of 46 nets on V1 to V6
and M2 to M7 changed, and with it the masks of those layers. The routes of
the changed nets held no M1 wire. The partition was the one of release 1.1.

In release 1.2 the new bit lived in a spare flop (``spare_37_dffhqnx1_0``)
that is not a scan flop and is on no scan chain, so scan patterns did not
test it or the 15 spare gates in front of it. The chains themselves were
unchanged. The change used 21 spare cells in ten groups: 16 for the bit and
5 spare buffers that added hold margin on five load-return inputs
(specification, section Release 1.2 change). 439 spares remained. The
views of release 1.2 are rebuilt from its design commit ``d174eb6``.

Hand-off views
--------------

``make handoff`` builds the views of both levels from a clean checkout, into
``build/handoff/rslv_top/`` for the top of release 1.3 and
``build/handoff/rslv_bank/`` for the partition, with the same file names.
The partition's views serve releases 1.1 to 1.3. Each folder holds a
``SHA256SUMS`` file. None of the views are committed. The views of an
earlier release are built by ``make handoff`` in a checkout of its design
commit, ``d174eb6`` for release 1.2 (its top in
``build/handoff/rslv_top-1.2/``) and ``4787389`` for release 1.1.

======================================  ==============================================================
File                                    Contents
======================================  ==============================================================
``NAME.gds``                            Layout. The top's is merged with the partitions' GDS. The
                                        staging macros have no layout and stay empty cells.
``NAME.lef``                            Abstract with pins, obstructions and the VDD and VSS pins
``NAME_slow.lib``                       Timing model at SS, 0.63 V, 100 C
``NAME_typical.lib``                    Timing model at TT, 0.7 V, 25 C
``NAME_fast.lib``                       Timing model at FF, 0.77 V, 0 C
``NAME.v``                              Routed netlist, scan chains included
``NAME.spef``                           Extracted parasitics. ASAP7 has one set of RC rules, so one
                                        file serves every corner.
``NAME.func.sdc``, ``NAME.shift.sdc``   Constraints of the two modes
======================================  ==============================================================

Each timing model is written from the routed database with its extracted
parasitics, in a session of its own for its corner. With several corners
loaded, the fast model would get slow clock-to-output delays and hide hold
misses. The models are written from the ``func`` constraints without their
driving cells, so you time the ports with your own drivers, no stronger than
``BUFx4_ASAP7_75t_L`` and no more than 4 fF of load. Apply the 5% OCV as cell
and net derates only, because the models' input checks already contain it.
``scan_en`` is free in the models, and you hold it at 0 by case analysis in
``func``. The models leave out the bounds between ``clk`` and ``ring_clk``,
which you treat as asynchronous. Both constraint files source the port-budget
procedures of the sign-off installation (``/opt/signoff/sdc.tcl``).

The partition's views in ``rslv_bank/`` are exactly the ones that the top was
laid out and signed off with, and ``make handoff`` fails if they differ.
``make check-abstract`` times the top's Liberty model against the routed top
at SS and FF for a sample of ports on every edge, and fails on a difference
of more than 8 ps (run 010).

Figures that rest on the staging macros' typical-only timing view are
estimates. These are the setup and hold of every path that starts or ends at
a staging macro, at both corners, and the staging macros' power, which is
their Liberty power with 2 mW added to each, as given under Supply.
