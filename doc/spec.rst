Specification of the resolve unit
=================================

``rslv`` is the multisample resolve unit of a tile-based GPU shader core, one
instance per core. It reads a 32x32-pixel tile held at 4x MSAA in RGBA16F,
reduces the four samples of every pixel with box, programmed or custom
quad-footprint weights, converts the result to RGBA8 UNORM, RGBA8 sRGB,
RGB10A2 or FP16 and writes it to L2 over AXI4. It is built in ASAP7 for a
1.067 GHz core clock as four identical hardened partitions ``rslv_bank`` under
a top ``rslv_top``.

The ports, registers, handshakes and fixed latencies are specified in
Interface of the resolve unit, and the chip-level view is in Integration
notes. Figures marked as estimates come from the architecture. Measured
figures name the testbench run or flow run that produced them, and the flow
runs are recorded in ``runs/``.

Requirements
------------

Each requirement names its source, an item or exit criterion of the
customer's requirements, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 8 56 10 26

   * - ID
     - Requirement
     - Source
     - Covered by
   * - REQ-1
     - The tile memory holds 32x32 pixels at 4x MSAA in RGBA16F. Each partition owns one pixel of every quad, with one 256x64 macro per sample.
     - Function
     - top testbench +test=workload
   * - REQ-2
     - Every cycle a partition reads all four samples of one pixel, routes them through its crossbar to four lanes and reduces them with box or programmed weights.
     - Function
     - partition testbench +test=stream
   * - REQ-3
     - The top holds the cross-partition gather for custom filters, the conversion to RGBA8 UNORM and sRGB, RGB10A2 and FP16, a staging buffer of two 128x64 1R1W macros and the pixel-range scoreboard.
     - Function
     - top testbench +test=custom, +test=formats
   * - REQ-4
     - The unit resolves four pixels per cycle with box and programmed filters. A tile resolves to RGBA8 in 256 streaming cycles and in under 300 cycles from command to last write beat when no writes compete.
     - Function, Exit 2
     - FIGUREs ``stream_cycles``, ``tile_cycles``
   * - REQ-5
     - A write to a pixel range not yet resolved is held. A write to a released range waits at most one cycle for its bank.
     - Contention
     - top testbench +test=hazard, partition testbench +test=contention
   * - REQ-6
     - The hazard check and bank grant complete in one cycle inside the partition against a registered copy of the scoreboard.
     - Contention
     - partition sign-off timing
   * - REQ-7
     - No netlist at any level contains the withdrawn 256x128 macro. A build-time script removes it from the memory views.
     - Memory release, Exit 1
     - sign-off of both levels
   * - REQ-8
     - A read reaches the lane input at most four cycles after the read-request register (this design: exactly four).
     - Memory release, Exit 2
     - FIGURE ``read_latency_cycles``
   * - REQ-9
     - The ports, their edges and their behaviour are as Interface of the resolve unit gives them.
     - Interfaces
     - both testbenches
   * - REQ-10
     - The load-return bus has exactly two pipeline stages and crosses the partitions on M6 and M7.
     - Interfaces, Exit 2
     - FIGURE ``lr_latency_cycles``
   * - REQ-11
     - A partition has about 24,000 placed cells and the top about 15,000 of its own. The macros are sixteen 256x64 and two 128x64 1R1W.
     - Size
     - placement reports
   * - REQ-12
     - ``LANES`` is 4, or 2 after trial synthesis, and at 2 the tile times double.
     - Size
     - make sim-lanes2
   * - REQ-13
     - The design meets the clocks, corners, modes and port budgets of Integration notes.
     - Targets
     - sign-off timing
   * - REQ-14
     - The outline is 2:1 with the partitions in a row, starting at 54% utilization in the partitions and 52% at the top, with channels of at most 12 um.
     - Targets
     - floorplan utilization report
   * - REQ-15
     - Partitions route on M1 to M5 and the top on M1 to M7. M8 and M9 carry supply only.
     - Targets
     - sign-off layout checks
   * - REQ-16
     - At most 35% of the cells at each level are SLVT.
     - Targets
     - sign-off cell checks
   * - REQ-17
     - Static IR drop is at most 2.5% per rail, shared as 0.4% in the partition and 2.1% at the top, using 4 mW per 256x64 macro and 2 mW per 128x64, which the sign-off adds to each macro's Liberty power.
     - Targets
     - IR-drop runs at both levels
   * - REQ-18
     - The reset of each clock domain alone is specified, and no port accepts a transfer while the logic behind it is in reset.
     - Resets
     - top testbench +test=reset_core, +test=reset_ring, +test=power_on
   * - REQ-19
     - The order of sample writes and resolve reads is model-checked before the RTL of the write path, scoreboard and sequencer.
     - Ordering
     - make model
   * - REQ-20
     - The hand-off covers GDS, LEF, Liberty, netlist, SPEF and SDC of both levels and the scripts that rebuild them, and every level passes sign-off at these targets.
     - Exit 3
     - make signoff

Levels and parameters
---------------------

=================  ==========================================================
Item               Value
=================  ==========================================================
Top                ``rslv_top``, with two ``fakeregfile_128x64``
Partition          ``rslv_bank``, hardened, with four ``fakeram_256x64``,
                   placed four times as ``u_bank0`` to ``u_bank3`` from west
                   to east
``LANES``          4, the default. The RTL also accepts 2. Three lanes give no
                   more throughput than two and are not allowed.
Clocks             ``clk`` 1.067 GHz (0.937 ns), ``ring_clk`` 125 MHz (8.0 ns)
Modes              ``func``, and ``shift`` with both clocks at 10.0 ns
Sign-off           ``signoff/rslv_bank.toml`` and ``signoff/rslv_top.toml``
Release            1.3: the top laid out again from the RTL of release 1.1
                   with the release 1.2 change, on the partition of release
                   1.1 (section Release 1.3)
=================  ==========================================================

The top instantiates the partition without parameter overrides.

Size
~~~~

The cell counts below are measured. The placed count of the partition
includes scan flops, and after the clock tree also the clock buffers and the
hold buffers at the macros' inputs. Taps, end caps and fill are not counted.

==========================  ============  ===================================
Level and stage             Cells         Run
==========================  ============  ===================================
Partition, synthesis        23,466        003 and 008, ``LANES`` = 4
Partition, synthesis        15,155        003, ``LANES`` = 2
Partition, placed           24,221        002, detailed placement
Partition, routed           27,876        005
Top's own logic, synthesis  38,973        008 and 012
Top's own logic, routed     51,300        012
Top's own, 1.3, synthesis   39,140        020
Top's own, 1.3, routed      51,632        020, first layout
Top's own, 1.3, routed      50,084        021, release layout
==========================  ============  ===================================

``LANES`` stays at 4, because the placed partition is then nearest the
planned 24,000 cells. At 2 lanes it would be far below that count and the
tile times would double.

The top's own logic is about two and a half times the plan's estimate of
15,000 cells at synthesis, within the sign-off's bound of 1.5 times its
30,000-cell setting. Most of the excess is in three places: the four
constant-weight lanes of the custom adder tree (about 7,200 cells), the
result FIFOs of the gather, and the twelve sRGB encoders of the conversion
(R, G and B of four pixels). The layout adds a third: in release 1.1, 6,255
placement and setup buffers, 4,535 hold buffers, 1,222 clock buffers and 787
slew and load buffers, with the spare cells counted apart (run 017, ``make
cell-growth``). The first layout of release 1.3 has 3,524 hold buffers and
660 clock buffers, and 2,935 hold buffers once hold repair may use the
kit's delay cells (run 020). The release layout of release 1.3 has 2,505
hold buffers, 584 clock buffers and 50,084 routed cells of the function
(run 021). These figures are as measured.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``2220504``. A later change to ``rtl/`` needs a
reason from a report, a review or a failing test, written in its commit
message. Testbench changes do not reopen the freeze.

One change has been made since the freeze. Commit ``7cbedfb`` applies the
release 1.2 change exactly to ``rtl/`` and ``tb/`` for release 1.3: a
resolve command with the reserved filter code sets bit 2 of ERROR (runs 018
and 019, section Release 1.2 change).

Partition
---------

Requests and write data enter on the north edge, pass through the macros and
the lanes, and results leave on the south edge. The cycle-by-cycle pipeline,
the hazard rule and the arbiter are given in Interface of the resolve unit,
section Partition interfaces.

=========================  ===========================================================
Unit                       Function
=========================  ===========================================================
Entry registers            One register on every input, including the ``sb_*`` copy
Write queue                Quad, mask, epoch and 256 data bits of each waiting write
Read queue                 Quad, pass, group and filter of each waiting read
Debug request register     One ring read of one sample
Hazard check and arbiter   Checks the head write against the ``sb_*`` copy, grants one
                           request and loads RQ, all in one cycle
RQ                         Address, write enable, 4 x 64 data bits, mask, owner tag,
                           pass, group, filter
Macros                     Four ``fakeram_256x64`` behind ``rslv_sram_256x64``, all
                           taking the same access in a cycle
RD, XB                     Read register, and the crossbar register that routes channel
                           c of the four samples to lane (c mod ``LANES``)
Lanes                      ``LANES`` instances of ``rslv_lane``, whose input register
                           is LI
Weight registers           16 custom and 4 programmed weights, written through ``cfg_*``
Result register            Assembles the pixel (both groups with ``LANES`` = 2) and
                           drives ``res_*``
Debug return               Sample select after RD and the ``dbg_rsp_*`` register
=========================  ===========================================================

The write credit loop is four cycles: the top's issue register, the
partition's entry register, the grant with the credit register, and the top's
counter. Four write entries therefore sustain one write per cycle into one
partition. No register stands between the top's sequencer and a partition's
entry register, so the read credit loop is also four cycles for every
partition. Eight read entries cover it while writes displace reads.

With ``LANES`` = 2 every pixel is read twice, once for each channel group
(lane 0 takes channel 2g and lane 1 channel 2g + 1). Every read then still
reaches LI four cycles after RQ, and throughput halves.

Top
---

=========================  ===========================================================
Unit                       Function
=========================  ===========================================================
Reset control              Synchronisers, the two-flop reset pipelines, the reset
                           stretch and the AXI drain request
Sample-write input         Register with skid buffer on ``sw_*``. Decodes partition
                           and quad, stamps the epoch, checks the subpass and forwards
                           the write against its partition's credits on one shared
                           256-bit write bus with a valid per partition.
Command unit               One active and one queued resolve
Sequencer                  Starts a resolve when every earlier write has been granted,
                           then broadcasts one request per cycle to the four read
                           queues while every partition has credit and the staging
                           buffer has room reserved for the quad. It issues one request
                           per pass in custom mode, one per channel group with
                           ``LANES`` = 2 and a quad every second cycle for FP16.
Scoreboard                 Active epoch and boundary, queued epoch. Changed in one
                           register write and driven to the partitions from registers.
Result FIFOs and gather    One FIFO of 16 entries per partition, and the alignment of a
                           quad's four results. In custom mode a 4-input adder tree per
                           channel, built from ``rslv_lane`` with constant weights.
Conversion                 Four pixels per cycle into the output format
Staging buffer             Two ``fakeregfile_128x64`` behind ``rslv_rf_128x64``. The top
                           and bottom pixel pairs of a quad go to opposite macros by
                           quad parity (``p[1]``, bit 0 of the quad's x), so each beat
                           reads one half from each macro. In FP16 the two pixels of a
                           pair go to opposite macros.
AXI4 write master          INCR bursts, at most four outstanding, drain on a core reset
Ring node and registers    Slotted ring node on ``ring_clk``, four-phase handshake to
                           ``clk``, register file
Load-return pipeline       Two register stages without reset
=========================  ===========================================================

A result FIFO must hold as many results as the partitions can drift apart,
plus what arrives while the gather is not popping. A partition's granted reads
lead the slowest partition's by at most the eight read credits, a result is
popped one cycle after it is written, and pops pause for seven cycles when a
custom tile is followed by a box or programmed tile. That gives 8 + 1 + 7 = 16
entries. The RTL asserts that no FIFO overflows, and the fullest FIFO seen in
the top testbench held 9 results.

Arithmetic
----------

The reference model ``model/rslv_model_pkg.sv`` implements these rules
bit-exactly, and both testbenches compare every result with it.

Lane
~~~~

A lane forms the weighted sum of four FP16 values x_s with weights w_s and
rounds it once. Weights are 16-bit two's complement in Q2.14, so the value is
w / 2^14, 1.0 is 16'h4000 and the box weight 0.25 is 16'h1000. The result is
the exact sum S = sum of x_s * w_s rounded to nearest even in IEEE 754
binary16, subnormals included, with these special cases:

* If any x_s is NaN, the result is 16'h7E00.
* An infinity times a zero weight gives NaN, and infinite products of both
  signs give NaN. Otherwise an infinite product gives that infinity.
* A finite S with \|S\| of 65520 or more rounds to the infinity of its sign.
* An S of exactly zero gives +0 (16'h0000). A nonzero S that rounds to zero
  keeps its sign.

The exact sum fits a signed fixed-point word with its LSB at 2^-38. With
x = m * 2^(e-25), where m includes the hidden bit and e is the exponent field
or 1 for subnormals, and w = k * 2^-14, each product x * w * 2^38 = m * k *
2^(e-1) is below 2^56 in magnitude, and four of them fit in 59 bits with sign.

Filters
~~~~~~~

==========  ============================================================
Filter      Result of partition b for quad q
==========  ============================================================
Box         Lane rule with every w_s = 16'h1000, for pixel b of the quad
Programmed  Lane rule with w_s from WEIGHT_P[s], for pixel b of the quad
Custom      In pass d, y[b->d] = lane rule with w[d][b][s]. The top forms
            destination pixel d as the lane rule applied to the four
            y[b->d] with every weight 16'h4000.
==========  ============================================================

Custom filters read every quad four times, so they resolve one pixel per
cycle. Full rate would need four times the lanes. The adder tree rounds the
partitions' already rounded results again, and the model does the same.

Conversion
~~~~~~~~~~

Every channel is first clamped: NaN, zeros of either sign, negative values
and -Inf give 0, and values of 1.0 or more and +Inf give 1.0.

==========  ============================================================
Format      Code of a clamped channel v
==========  ============================================================
RGBA8       round-half-even(v * 255), computed exactly
sRGB8       R, G and B by ``srgb_encode`` of ``rtl/rslv_srgb_pkg.sv``, A as
            RGBA8
RGB10A2     R, G and B as round-half-even(v * 1023), A as
            round-half-even(v * 3)
FP16        The pixel unchanged, with no clamp
==========  ============================================================

The sRGB encoder is a piecewise-linear table in ``rtl/rslv_srgb_pkg.sv``,
generated by ``scripts/gen_srgb_table.py``. The RTL and the model both use the
package, so the table is the definition.

=======================  =====================================================
Item                     Value
=======================  =====================================================
Segments                 128, indexed by bits [13:7] of the FP16 value
                         (exponent [3:0] and the top three mantissa bits)
Segment base             12 bits, an 8-bit code with 4 fraction bits
Slope                    8 bits, applied to the remaining 7 mantissa bits
Largest error            0.532 code against the sRGB curve (bound 0.54)
Rounding                 119 of the 15,360 inputs from 0 to just below 1.0
                         give a code other than the correctly rounded one
=======================  =====================================================

The generator fails when the largest error exceeds its bound, and
``--check`` compares the committed package with a fresh one.

Throughput and tile time
------------------------

The tile time is counted for a box filter to RGBA8 with no sample writes and
with ``m_axi_awready`` and ``m_axi_wready`` high. Cycle 0 is the cycle of the
command handshake. The table gives the cycle in which the first quad reaches
each stage, as measured in the top testbench run ``+test=workload`` with seed
1.

=========================================  ======
Stage                                      Cycle
=========================================  ======
Tile start, after the drain check          2
First read request (``rq_valid``)          3
First result (``res_valid``)               15
Gather output                              18
Conversion output and staging write        20
First staging read                         29
First W beat                               32
=========================================  ======

The read request to the result takes the twelve cycles of the partition
pipeline given in Interface of the resolve unit. The staging buffer starts
the top row of a row pair once nine of the pair's sixteen quads are written.
From then on beat j of the row waits only for quads 2j and 2j + 1 (quad j in
FP16). The quads arrive one per cycle (one every second cycle in FP16), so the
beats of the row follow without a gap. The bottom row of the pair is read from
the same quads once the top row is out. The W channel then carries one beat in
every cycle to the end of the tile.

The plan estimated 284 cycles, with the first staging read in the cycle after
the first staging write. The testbench reports these figures:

=======================  ==================================================  ==========  ========  =========================
FIGURE                   Definition                                          Limit       Measured  Run
=======================  ==================================================  ==========  ========  =========================
``tile_cycles``          Cycle of the last W handshake of the tile minus     at most     287       ``+test=workload``, seed 1
                         the cycle of the command handshake                  299
``stream_cycles``        Cycles from the first to the last W handshake of    at most     256       ``+test=workload``, seed 1
                         the tile, both included                             256
``custom_tile_cycles``   As ``tile_cycles``, custom filter to RGBA8          reported    1,061     ``+test=custom``
``lr_latency_cycles``    Cycles from a transfer on ``lr_in_*`` to the same   exactly 2   2         ``+test=load_return``
                         transfer on ``lr_out_*``, minimum and maximum
                         over every transfer, through a core reset
=======================  ==================================================  ==========  ========  =========================

A full tile is 256 beats of 16 bytes, so ``stream_cycles`` is 256 exactly when
the unit delivers four RGBA8 pixels in every cycle, and the W channel has no
gap.

Other cases follow from the request rate. FP16 output takes a quad every
second cycle and 512 beats, so its streaming part is 512 cycles. A custom
filter issues four requests per quad, 1,024 in all, which sets its tile time.
With ``LANES`` = 2 every request is issued twice, and the streaming part and
tile times double.

Ordering
--------

Sample writes of the next subpass and the resolve's reads share the
single-port banks, so their order is the unit's main hazard. The rules are
the epoch stamp, the one active and one queued resolve, the hazard rule on the
registered scoreboard copy and the drain before a resolve starts, all given in
Interface of the resolve unit. Two small Murphi models check them before the
RTL of the write path, scoreboard and sequencer is written, and ``make model``
runs them. The ordering-model document beside this one describes the models,
what they check and leave out, and the decisions that writing them required.

Floorplan
---------

Sizes
~~~~~

Utilization is the standard-cell area plus the macro area, over the core
area. At the top it is taken over the top's own area, which is the outline
minus the partitions. All figures here are estimates from 0.11 um2 per cell
before scan and 11 to 13% more with scan flops.

=====================  ========================================  ============
Item                   Derivation                                Area
=====================  ========================================  ============
Partition cells        24,000 x 0.11 um2 x 1.11 to 1.13          about 2,900 um2
Partition macros       4 x 16.72 x 42.0 um                       2,809 um2
Partition core         (2,900 + 2,809) / 0.54                    about 10,600 um2
Top cells              15,000 x 0.11 um2 x 1.12 is 1,850, kept   about 2,100 um2
                       with 13% margin
Top macros             2 x 8.36 x 33.6 um                        562 um2
Top own area           (2,100 + 562) / 0.52                      about 5,100 um2
Outline                4 x 10,600 + 5,100 = 47,500 um2 at 2:1    310 x 155 um
=====================  ========================================  ============

Each partition is then about 71 x 150 um (10,650 um2), and the four take
284 um of the 310 um width. The remaining 26 um make a central channel of
12 um between P1 and P2, two side channels of about 6 um, and 1 um at the
west and east edges. The remaining 5 um of height leave about 2.5 um for each
of the north and south strips. The top's own area is then about 5,450 um2,
11% of the outline, at about 49% overall.

The central channel width is set by the staging macros: 8.36 um of macro and
about 3.6 um kept free of cells on their pin side. The top's cells go where
the data flow puts them, at no more than 70% in any region after placement,
the limit that the floorplan check sets for a placed level. Where they do not
fit, the strips grow and the outline with them, and no channel grows past
12 um.

As placed
~~~~~~~~~

The routed layouts replace the estimates above as follows.

=================================  ==================  =========
Item                               Value               Flow run
=================================  ==================  =========
Partition outline                  84.24 x 149.85 um   005
Partition starting utilization     54.4%               005
Top outline                        363.31 x 181.71 um  012
Top starting utilization           52.6%               012
Top regions after placement        43.3 to 66.4%       012
=================================  ==================  =========

The partition's core is wider than estimated because its synthesized cells
take about 3,400 um2. The top's own cells take 6,070 um2, and 6,873 um2
once their flops become scan flops, against the 2,100 um2 estimated. The
top's outline is sized for these cells and the staging macros at 52%: own
area = (6,070 + 803 + 562) / 0.52 = 14,299 um2 beside the partitions, which
gives 363.31 x 181.71 um (66,018 um2) at 2:1, with strips of 14.85 um and one
site at the west and east edges. The staging macros' west edge must lie on a
site and an M5 track, which leaves 3.28 um on their pin side.

Placement then fills the south strip, which holds the quad alignment and the
custom adder tree, to 66.4%, and the central channel to 55.2%. The router
has the last word on these regions: the top routes with no overflow and no
violations (run 012). Two earlier layouts at this size (runs 003 and 008)
did not close, because the layout tool's crosstalk cures put about 10,000
buffers on the nets into and over the partitions, which no sign-off limit
asks for. Those cures are now off at the top.

Regions
~~~~~~~

=========================  =================================================================
Region                     Content
=========================  =================================================================
P0 to P3                   The partitions, west to east, all in the same orientation
Central channel, 12 um     At the north end the sample-write input, command unit,
                           sequencer, scoreboard and the shared write data register. At
                           the south end the two staging macros stacked (67.2 um), pins
                           facing the 3.28 um side kept free. Staging registers and hold
                           buffers just north of the macros, the AXI master beside the
                           south pins.
West channel, 6 um         Load-return stage 1 at the bus's height. Result FIFOs of P0
                           and P1 and half of the conversion at the south end.
East channel, 6 um         Load-return stage 2. Result FIFOs of P2 and P3 and half of
                           the conversion at the south end. Ring node and registers near
                           the ring pins.
North and south strips     Port buffers. Along the south strip the alignment of a quad's
                           results and the custom adder tree.
=========================  =================================================================

Inside a partition the four macros sit in the north part, two stacked in a
column at each of the west and east edges (84 um of the height). Each macro
has its 139 signal pins on one 42 um edge on M4. The west column is mirrored,
so every macro's pins face a central spine of about 35 um, which holds the
write queue, arbiter, RQ, RD and XB and the macros' hold buffers. The lanes,
result register and debug return fill the south band of about 71 x 60 um.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a functional change after tape-out
can be made in the metal layers alone. They are placed by
``flow/common/spares.tcl`` at the floorplan, after the power grid and the
taps and before any logic cell, with a fixed placement that every later
stage keeps. Every spare cell is named ``spare_G_KIND`` after its group
``G``, and every table of cells in this repository counts them apart from
the function's cells.

A group holds the ten cells that a late change to the control logic most
often needs, laid side by side in one row with a tie cell (4.70 um, 1.27
um2). Every spare is LVT, the flavour of the flops and the clock tree, so
that a change on a near-critical control path is not slowed by its spares.
Spare cells serve no function until a change connects them. They are the
one kind of cell that the rule "every cell serves the function" does not
cover, and they are counted apart for that reason.

==================  =====  ===========================================
Cell                Count  Use
==================  =====  ===========================================
``INVx2``           2      Inversion, polarity fixes
``BUFx4``           1      A buffer for a longer new wire
``NAND2x1``         2      Enables and conditions
``NOR2x1``          1      Enables and conditions
``AOI22x1``         1      Two-way selection, with ``INVx2``
``OAI22x1``         1      Two-way selection, with ``INVx2``
``XOR2x2``          1      Parity, compare and toggle terms
``DFFHQNx1``        1      One new state bit or a retimed signal
``TIELOx1``         1      Holds every input of the group low
==================  =====  ===========================================

Every input of a group is tied to the group's own ``TIELOx1``, and every
output is left open. The spare flop's clock pin is on the level's core clock
(``clk``) from the start, so the tree builder gives it a leaf like any other
register, and a change that uses it connects only its data and output. A
spare flop with a tied clock would need a new clock wire, whose delay a
metal-only change cannot balance. The spare flop is not a scan flop and is on
no chain. The gates and tie cells are marked do-not-touch, so no repair
stage resizes or removes them, and the flops are left free, because the
tree builder must move their clock pins. Like the synchronisers' flops,
the spare flops stay outside the scan chains.

The script splits the level's free core (the core less the macros and
partitions with their halo, and any blockage) into rectangles, and puts
into each the fewest groups on a regular grid that leave no point of the
rectangle farther than the reach from a group's centre, measured along x
plus y. Each group then takes the free run of sites nearest to its grid
point, or a stack of two or three rows where one row has no room. A last
pass walks every row in steps of 1 um and places a further group at any
free site that no group reaches, such as the gap between the staging
macros and the short bands beside it. The channels and strips of the top
are rectangles of their own, so each gets its spares where its logic is
placed. The halo is the level's macro halo (1.08 um in the partition,
0.54 um at the top).

=====================================  ================  ================
Item                                   Partition         Top
=====================================  ================  ================
Reach setting                          16 um             20 um
Groups                                 42                46, 3 of them from the last pass
Spare cells, without ties              420               460
Share of the function's routed cells   1.5% of 28,324    0.9% of 51,780, 1.2% of the 38,973 synthesized
Spare area, with ties                  53 um2            58 um2
Starting utilization, without spares   54.4%             52.6%
Starting utilization, with spares      54.8%             53.0% (52.99%)
Farthest placed cell from a group      15.5 um           19.7 um
Figures from run                       017               017
=====================================  ================  ================

The outlines stay as built for release 1.0, so the spares raise the starting
utilization of each level. Both stay within a point of the specification's
54% and 52%, the tolerance of the utilization check. That bound sets the
top's reach: at 16 um, as in the partition, the top would need about 60
groups and start at 53.1%, so its spares are 0.9% of its routed cells
against 1.5% in the partition. The floorplan check
(``make check-floorplan``) holds every group to ten cells, fixed, with tied
inputs, open outputs and the flop on ``clk``, and every placed cell to
within the reach plus 4 um of a group.

Pins
~~~~

=======================  =============  ==========================================
Pins                     Side, layer    Count
=======================  =============  ==========================================
Top north                north, M7      364: clocks and resets 3, ``sw_*`` 274,
                                        ``cmd_*`` 76, scan 11, near the centre
Top south                south, M7      274: ``m_axi_*`` 206, ``ring_*`` 66,
                                        ``ring_clk``, ``ring_rst_n``, near the centre
Top west and east        west/east, M6  257 each, the load-return bus at mid-height
Partition north          north, M5      342 over the spine
Partition south          south, M5      136
=======================  =============  ==========================================

At two M5 tracks (96 nm) the partition's north pins need about 33 um, which
fits over the spine.

Layers
~~~~~~

Partitions use M1 to M5 for signals and supply. The top routes signals on M1
to M7, and over the partitions only on M6 (horizontal) and M7 (vertical).
The load-return bus crosses at mid-height on M6. The partition buses run from
the channels to the partitions' pins on M6 and M7 without intermediate
registers, and the results run along the partitions' south part. M8 and M9
carry supply only. No repeater sites are reserved for these buses, because
the route repair leaves only about 150 slew buffers in the whole top, 142 of
them on nets into or over a partition (run 012).

Over one partition M6 offers about 2,340 tracks (150 um at 64 nm), of which
the supply straps take a fifth, leaving about 1,870. The busiest cut, over P1
or P2, carries the load-return bus (257), the outer partition's north bus
(342) passing over it and its own buses (about 480), about 1,080 tracks or 58%
(estimate, checked by the top's global-route congestion report).

Clocks
------

``clk`` is balanced at the top over the partitions' ``clk`` pins, the top's
registers and the staging macros, against the partitions' own insertion delay
from their timing views. The registers that capture the input ports are
clocked ahead of the rest, as derived under Port-input registers below.
``ring_clk`` has a small tree near the south pins. The only crossings are
between the ring node and the core, through the four-phase handshake and
``rslv_sync``, and the reset echoes between the domains. In ``shift`` both
clocks are 10.0 ns and ``scan_en`` is 1. The budgets are in Integration
notes.

Clock tree
~~~~~~~~~~

The top's tree is built from LVT buffers in ten sizes, ``BUFx2`` to
``BUFx24``, with leaf clusters at most 25 um across and a skew bound of
30 ps for the tree builder. The builder may copy a clock gate and place a
copy beside each group of the registers that the gate drives. In the
release layout of release 1.3 it made 592 copies and 584 clock buffers,
against 1,222 in release 1.1 and 1,014 in release 1.0, and the sign-off
reads a clock skew of 45.5 ps (45.5 ps at SS and 33.5 ps at FF) against
126.8 ps and 50.5 ps (run 021). The first layout of run 020, whose pins the
pin placer had set anew, read 46.2 ps with 577 copies and 660 clock
buffers.

With the pins at their release 1.1 places the tree is one level deeper
(5 to 12 levels from the ``clk`` pin, against 4 to 11 in run 020), and the
mean arrival at the registers is 445 ps at SS and 266 ps at FF, against
371 and 229 ps in the first release run of run 021 with the placer's
pins. The timing views carry this insertion delay (Integration notes,
section Clocks).

The gate copies and the smaller leaves remove the cause of the skew of
release 1.1. Its placement split the 1,050 cells of gather FIFO 3 between
the south strip (444), the east channel (213) and the north strip (393),
where release 1.0 had kept all of them in the south strip. Each of the
FIFO's 16 entry clock gates then drove 64 registers spread over up to
170 um, on average 86 um from their centroid (6.4 um in release 1.0),
through leaf clusters of 40 um. These registers were the latest of the
tree, with ``u_gather.g_fifo[3].storage[856]`` at 85.7 ps after the mean
in the sign-off of run 017. The release 1.3 netlist placed by the same flow
splits the FIFO in the same way (625, 225 and 200 cells), so the fix is
made in the tree and not in the placement. A soft region for each FIFO in
the south strip was tried and dropped, because the east end of the strip
then did not route (run 020).

Port-input registers
~~~~~~~~~~~~~~~~~~~~

The 992 registers that capture ``sw_*``, ``cmd_*``, ``lr_in_*`` and the
``m_axi_*`` inputs are clocked ahead of the rest of the tree. The clock
stage asks for a latency of -22 ps at SS on their clock pins, the tree
builder builds that latency as skew, and the asked latency is then dropped
from the constraints, so that the flow and the sign-off time the tree as
built.

The input budgets count from the registers' mean clock arrival, and the
minimum input delay is 0. A register whose clock midpoint lies s after the
mean therefore needs this data delay d from its port to meet hold::

    d = (capture late - reference early) + 8 ps + t_hold
      = about s + 0.1 L + 8 ps + t_hold

The 5% derates make the capture clock late and the reference early by
about 0.1 L in all, where L is the insertion delay. The port's own delay
counts toward d, and hold buffers give the rest.

======================================  ============================  ==============================
Quantity                                Value                         Source
======================================  ============================  ==============================
Insertion delay L of ``clk``            445 ps at SS, 266 ps at FF    sign-off timing, run 021
0.1 L                                   44 ps at SS, 27 ps at FF      5% OCV of the sign-off
Hold uncertainty                        8 ps                          requirements
t_hold at the D pin of ``SDFHx1`` and   +2 to +7 ps at FF             library, at the clock slews
``SDFHx4``                                                            of run 020
Port delay with its ``BUFx4`` driver    1 to 19 ps                    run 020
d at FF for s = 0                       37 to 42 ps                   derived
Advance at FF over that at SS           0.56                          run 020
Advance asked at SS                     -22 ps                        setting ``port_clock_advance``
Port registers after the tree, at SS    11.7 to 22.0 ps before the    run 021, placement estimate
                                        mean
d at FF at that advance                 about 25 to 35 ps             derived
Advance at which no direct bit needs a  about -41 ps at FF, -73 ps    derived (port delay 1 ps,
hold buffer                             at SS                         t_hold 7 ps)
Port skew limit                         46.85 ps (5% of the period)   sign-off limits
                                        from the mean
Clock skew target                       50.5 ps, that of release 1.0  sign-off goals
Port skew at sign-off                   26.2 ps at SS, 17.3 ps at FF  sign-off clocks, run 021
Clock skew at sign-off                  45.5 ps                       sign-off goals, run 021
======================================  ============================  ==============================

The port skew limit sets the advance. An ask of -28 ps put
``u_load_return.stage1_valid`` 46.3 ps before the mean after the clock
stage's repairs, 0.55 ps inside the limit, and in release 1.1 the sign-off
read moved registers about 8 ps earlier than the clock stage (Design
review, row F1). At -22 ps the sign-off reads the port registers at most
26.2 ps before the mean (run 021). The advance of about 73 ps at SS that
would spare every direct bit its hold buffers lies beyond the port skew
limit, and with the other registers spread over 18.4 ps after the tree
(run 021) it would also exceed the clock skew target.

The direct bits reach their register with no logic between: ``sw_data``
into ``u_sw_input.skid_data`` (256) and ``lr_in_data`` into
``u_load_return.stage1_data`` (256). Each of them therefore still needs
about 25 to 35 ps of data delay at FF, and the hold buffers on the input
ports are listed under Budgets to watch.

Resets
------

Each of ``rst_n``, ``por_n`` and ``ring_rst_n`` enters a synchroniser with
asynchronous assertion in its own domain, whose output then passes two
ordinary flip-flops. Only that output is used, for every functional reset, the
gating of ``sw_ready`` and ``cmd_ready`` and the AXI drain request. The
partitions' ``rst_n`` is the top's internal core reset, so they leave reset on
the same edge as the logic that drives them. Functional registers reset
synchronously, because no scan flop of the kit has an asynchronous reset.

The core reset is stretched by a fixed hold count, while the AXI master
drains, and until the ring side has seen it. The hold covers the few
``ring_clk`` cycles that the ring node needs to see a reset and answer it, so
that an acknowledge left from an earlier reset cannot release a short one. The
ring side reports the reset as seen only once its request to the core is low.
Its echo comes from its synchroniser, with no reset, so a core reset also ends
while the ring side is in reset. What each reset does at the ports, and the
length of the hold, are given in Interface of the resolve unit, section
Resets.

Test
----

Scan uses mux-D scan flops, inserted by the flow after synthesis. The RTL ties
``scan_out`` low and leaves ``scan_in`` unread. Every chain stays in one clock
domain. The chains are stitched by location after global placement. At the
top they are stitched again once the clock tree is built, in the order of a
depth-first walk of the built tree. At each net of the tree the branches
below it are taken one after the other, the nearest first, and the flops on
a leaf net are taken nearest flop first. Neighbours in a chain then share a
branch of the tree, so their shift path sees little skew. The chains keep
their lengths, each is listed in ``scan_chains.tsv`` of the level's build
folder, and the partitions' lockup latches at the crossings between the
levels are unchanged.

In the final layout of release 1.1, which stitched leaf by leaf, the 10,080
shift pairs within one leaf carried 223 buffers and the 932 pairs between
leaves 1,155. In the first layout of release 1.3 the walk leaves 1,072
shift paths between leaves, against 7,353 after the stitch at placement,
and hold repair puts 127 buffers on the scan shift paths, against 1,114 in
release 1.1 and 698 in release 1.0 (run 020, ``make cell-growth``). In the
release layout the walk leaves 1,053 shift paths between leaves, against
7,370, and hold repair puts 134 buffers on them (run 021). The top
has 11,019 scan flops in release 1.3, one more than in release 1.1, because
the flop of ERROR[2] is an ordinary register on a chain.

===========  ==========================  ============
Level        Chains                      Clock
===========  ==========================  ============
Partition    4, ``scan_in[3:0]``         ``clk``
Top          4, ``scan_in[3:0]``         ``clk``
Top          1, ``scan_in[4]``           ``ring_clk``
===========  ==========================  ============

Each partition chain ends on a lockup latch (``DLLx1``, named
``scan_lockup_N``) between its last flop and ``scan_out[N]``. The latch is
clocked from its last flop's clock net and is open while the clock is low,
so the data leaves the partition half a cycle after the last flop's edge.
The next partition or the top's first flop of the chain then captures it
with about half a period of hold margin, whatever the skew between the two
levels' trees, and the crossing needs no hold buffer. In shift mode the
path from the latch gets half of the 10 ns period. In the functional mode
the scan outputs carry 200 ps of output delay. The latch opens 468 ps after
the edge, and its output reaches the pin about 200 ps later at SS, which
leaves about 240 ps of the 909 ps after uncertainty. At the top, the half
cycle from one partition's latch to the next partition's scan input does not
fit the functional period with the wire between the south and north edges
(79 ps short at SS in the first layout), and that path carries no data in
the functional mode. The top's functional constraints therefore leave its
setup to the shift mode and keep its hold check. This rests on three facts
that the project's checks hold: every partition scan output reaches only one
scan input through buffers (``make scan-crossings``), every scan input port
of a partition reaches only one flop's scan input (``make check-floorplan``),
and ``scan_en`` is held low in the functional mode.

The chains cross between the levels at three kinds of place, and only the
first needs a latch:

* A partition chain leaving for the next partition or the top: the
  partition's own lockup latch.
* ``scan_in[N]`` entering ``u_bank0``: the tester drives it, timed by the
  shift mode's input delay, and no flop of the top launches into a
  partition.
* A top chain's last flop driving ``scan_out[N]``: the tester samples it,
  timed by the shift mode's output delay.

The flip-flops of the reset synchronisers stay outside the chains and are
listed. The clock gates take ``scan_en`` as their test enable. The
load-return stages and the ring forwarding stage are scanned like other
flops.

Cells and thresholds
--------------------

Flops and the clock tree use LVT. SLVT is used only where timing needs it, at
most 35% of the cells at each level, and RVT is allowed off the critical
paths. The memory views come from the installed kit through a build-time
script that leaves out ``fakeram_256x128``. The kit gives the macros a typical
timing view only (0.7 V, 25 C), so every timing figure on a path to or from a
macro is an estimate.

Power grid and IR drop
----------------------

The partition's grid has M1 and M2 rails and M5 straps, which reach the
macros' M4 supply pins. The partition's supply pins are its M5 straps, 0.312
um wide every 4.32 um. The top has M6 straps (0.288 um) and M7 straps (0.544
um) that join them, a pair of each every 5.4 um, and a mesh of M8 and M9
straps at an eighth of the bump pitch, as wide as the deck allows (2.0 um at
50 um). The mesh is fed on M9 at the bump sites given in Integration notes,
modelled as pad-wide feed points.

The sign-off analysis feeds each partition's current into the middle of its
supply pins, on the partition's middle row. A pin takes 1.5 ohm a micron, so
the top puts an M6 pair on that row, one strap of each net 0.192 um from it,
and three more pairs on each side at 1.35 um. The script finds the row from
the partitions' pins. Elsewhere M6 keeps its 5.4 um pitch, because the top
reaches the partitions' 342 north and 136 south pins on M6 and M7, and
denser or wider M6 straps beside those rows did not route (run 008, read
in run 011).

The static IR-drop limit of 2.5% per rail is shared out because the drops of
the levels add: 0.4% in the partition and 2.1% at the top. The requirements
take each 256x64 macro at 4 mW and each 128x64 at 2 mW. A partition's four
macros then dissipate 16 mW over 10,650 um2, about 1.5 W/mm2 from the macros
alone, so the top, which carries every partition's current from the bumps,
takes the larger share. A short script adds the two drops per rail.

The sign-off does not replace a macro's power with these figures. It adds
them to the power that the macro's typical Liberty view gives at the
workload's activity. In run 013 each 256x64 macro had about 3.0 mW of
Liberty power, so a partition's macros counted with 28.06 mW instead of
16 mW, and each 128x64 had about 5.9 mW, so the staging macros counted with
15.79 mW instead of 4 mW. The power and IR-drop figures of the sign-off are
therefore conservative against these macro powers. Integration notes,
section Supply, gives the split of the power by level.

Budgets to watch
----------------

* In the partition, the path from the head write through the check against
  the ``sb_*`` copy and the grant to the select of the 256-bit RQ data and
  address. Then the lanes' multiply and normalise stages, and RD to XB across
  the spine.
* At the top, the partition results over the partitions to the gather, the
  staging macro read to ``m_axi_wdata`` and the ``sw_*`` pins to the input
  register.
* Each ``fakeram_256x64`` input has a 50 ps hold requirement. Hold buffers
  (about five an input, about 1,400 per partition), scan hold buffers and
  clock buffers come on top of the synthesised count.
* At the top, hold on the port inputs. Their budgets count from the
  registers' mean clock arrival with a minimum input delay of 0, and the
  512 direct bits of ``sw_data`` and ``lr_in_data`` need about 25 to 35 ps
  of data delay at FF at the advance taken. No advance within the port skew
  and clock skew limits removes that need (section Port-input registers).
  In the first layout of release 1.3,
  1,522 hold buffers stand on the port-input classes: 1,094 in the top
  ports class, 934 of them on ``sw_data``, and 428 on the load-return bus
  (run 020, ``make cell-growth``). Release 1.1 had 1,462 (868 and 594) and
  release 1.0 2,065 (1,273 and 792). Hold repair at the top's clock stage
  and at its fast-corner hold stage may use the kit's delay cells
  ``HB1xp67`` to ``HB4xp67``, which the flow's cell list otherwise bars
  with the other ``xp`` cells. With them the same placement and tree have
  1,347 hold buffers on these classes (739 and 608, run 020). The release
  layout has 998 (697 and 301, run 021). The target of release 1.3 is at
  most 500, and ``make check-targets`` holds the final layout to it; it is
  missed and listed in ``signoff/pending``.

Release 1.2 change
------------------

Release 1.2 changed one function of the top in metal alone, on the spare
cells of release 1.1. A resolve command with the reserved filter code
(``cmd_filter`` = 3) is still resolved as a box tile, and it sets bit 2 of
ERROR (Interface of the resolve unit, section Reserved filter code). The
partition, the base layers of the top and every cell in them were those of
release 1.1. In the design commit of release 1.2, ``d174eb6``, ``rtl/`` and
``tb/`` stayed at release 1.1, so that make rebuilt and signed off the
release 1.1 databases, and the RTL and bench change was the patch
``eco/release12.patch``, which make applied to a copy in the build folder.
The patch, the change's script and its sign-off configuration stay in that
commit, and release 1.3 holds the change in ``rtl/`` itself (section
Release 1.3).

The gate-level change came from the resynthesis of the patched RTL, which
differed from the release 1.1 synthesis in one new register
(``u_registers.error[2]``) and in the next state of ``ring_read_data[2]``
alone. In the RTL the bit's next state is::

    error[2] <= !reset & (reserved_filter | (error[2] & !clear))
    reserved_filter = cmd_valid & cmd_ready & cmd_filter == 3
    clear = state == SERVE & copy_write & copy_address == 1 & copy_data[2]

and the read adds ``state == SERVE & !copy_write & copy_address == 1 &
error[2]`` to the old next state of ``ring_read_data[2]``, which is 0 in
that case. The change tapped existing nets that carry the command's
acceptance, the filter code after its input buffers, the register unit's
decodes and the core reset. Its script found each of them by its function
over named registers and ports, never by a net name, and took for each gate
the nearest free spare of its kind.

=============  ===========  ============================================  ==========
Gate           Spare        Function                                      Group
=============  ===========  ============================================  ==========
filter_nand    NAND2x1      ``!(cmd_filter[1] & cmd_filter[0])``          33
filter_inv     INVx2        the filter code is 3                          33
accept_nand    NAND2x1      ``!(accepted & code 3)``                      37
clear_nand     NAND2x1      ``!(SERVE & copy_write & address 1)``         37
error_inv      INVx2        ``error[2]``                                  37
hold_oai       OAI22x1      ``!(error[2] & !clear)``                      37
next_oai       OAI22x1      next state of ``error[2]``                    36
error_flop     DFFHQNx1     ``error[2]``, held inverted                   37
read_nand      NAND2x1      ``!(SERVE & address 1)``                      35
read_inv       INVx2        ``SERVE & address 1``                         37
read_nor       NOR2x1       ``!copy_write & error[2]``                    37
read_out       NAND2x1      ``!`` of the read term                        35
read_buffer    BUFx4        drives the read term south                    35
data_buffer    BUFx4        drives ``!copy_data[2]`` north                10
old_inv        INVx2        old next state of ``ring_read_data[2]``,       10
                            inverted
read_or        NAND2x1      new next state of ``ring_read_data[2]``       10
=============  ===========  ============================================  ==========

In release 1.2 the spare flop held the bit. It is not a scan flop and
stayed outside the scan chains, like the other spare flops, so scan did not
test it or the gates in front of it. The testbench, the four-state check
and the equivalence checks covered them. While the core reset is asserted
its next state is 0, so it is known after the first clock of a reset.

The new wires moved the register that the port budgets count from by about
2 ps at FF, and the five load-return inputs that release 1.1 had signed off
within 3 ps of their hold limit (+1.0 to +3.0 ps, run 017) then failed by
up to 0.8 ps. Each of them was given a spare ``BUFx4`` ahead of its
first-stage register (groups 17, 19, 20, 44 and 21), and their hold at FF
became +14.0 to +59.6 ps (run 018).

Only the nets whose pins changed were routed again, 46 in all. The others
were held as they were while the changed nets were routed, and their routes
were spliced into the release 1.1 wiring. The change used 21 of the top's
460 spare cells in ten groups and left 439.

Release 1.3
-----------

Release 1.3 is a new tape-out of the top's base layers with the function of
release 1.2. Its ``rtl/`` and ``tb/`` are those of release 1.1 with the
release 1.2 patch applied exactly (commit ``7cbedfb``, section RTL freeze),
so ERROR[2] is in the base layers. Its flop ``u_registers.error[2]`` is an
ordinary register of the top, made by synthesis like the others, and it is
on a scan chain. The function is unchanged from release 1.2.

The top is laid out again from synthesis with the clock tree, the
port-input registers and the chain order of sections Clocks and Test. It
keeps the outline, the pin places and pin order, and the partitions' places
of release 1.1. The top's floorplan writes each signal pin's layer and
rectangle from ``eco/release11_pins.txt``, which ``scripts/release_pins.py``
generated from the release 1.1 LEF, and ``make check-pins-release11``
compares the handed-off LEF with the same list. The partition is not changed. Its
rebuilt layout and views must equal those of release 1.1, which ``make
check-bank-release11`` compares with ``eco/release11.sha256``, and the top
is signed off on them.

The testbench (all of ``tb/`` but the scan shift benches in ``tb/scan/``)
and ``model/rslv_model_pkg.sv`` are locked beside the limits, so the lock
check has three items. Releases 1.0 to 1.2 are rebuilt from their design
commits, ``8be9b1f``, ``4787389`` and ``d174eb6``, with ``make signoff``
there.

Verification
------------

The top testbench is self-checking and compares every pixel and every AXI beat
with the reference model. Its AXI slave checks beat counts, WLAST,
``m_axi_awvalid`` stability, ``m_axi_bready``, 4 KB crossings and writes
outside the surface. The results of these runs are kept in Design review,
column Status.

=================================  ================================================================
Run                                What it checks
=================================  ================================================================
top +test=workload                 Full box RGBA8 tile with no writes, FIGUREs ``tile_cycles`` and
                                   ``stream_cycles``, activity for power
top +test=hazard                   Next-subpass writes to released and unreleased quads during a
                                   resolve, a write in the command's cycle, a queued second
                                   command followed by writes, error bit 1, and the ordering
                                   cases O1 to O9 of Ordering models
top +test=formats                  All four formats, a partial tile, a pitch that is not a power
                                   of two, AXI back-pressure, and every FP16 code below 1.0
                                   (0 to 0x3BFF) through the sRGB encoder once
top +test=fp16                     Full FP16 tile with AXI back-pressure, no result FIFO overflow
top +test=custom                   Custom filter, FIGURE ``custom_tile_cycles``, a weight write
                                   during a resolve
top +test=reset_core               Core reset mid-burst, mid register write and mid debug read,
                                   an access in the first cycle after
top +test=reset_ring               Ring reset mid access, an access in the first cycle after
top +test=ring                     Busy answer, bad address, debug read during a resolve
top +test=load_return              FIGURE ``lr_latency_cycles`` through a core reset
top +test=power_on                 ``por_n`` with a random start, AXI outputs low, no control
                                   output unknown after reset
top +test=reserved_filter          Reserved-filter tiles equal to box tiles, ERROR[2] set at
                                   acceptance, write-1-to-clear, a set in the serve cycle of a
                                   clear, bits 0 and 1 beside it
top +test=reserved_reset           Each reset during reserved-filter tiles and sample writes, a
                                   reserved-filter command in the first cycle after each reset
partition +test=stream             Sustained reads against the model, FIGURE
                                   ``read_latency_cycles``
partition +test=contention         Every wait bound under alternating writes and debug reads
partition +test=specials           NaN, infinities, subnormals and overflow
partition +test=reset              Reset in mid traffic, a request in the first cycle after
make sim-lanes2                    The partition with ``LANES`` = 2 against the model, in the
                                   runs stream, contention, specials and reset
make model                         The ordering models, and that each planted fault is caught
=================================  ================================================================
