Interface of the resolve unit
=============================

``rslv_top`` resolves a 32x32-pixel tile held at 4x MSAA in RGBA16F and writes
the result to L2 over AXI4. It contains four identical partitions
``rslv_bank`` (``u_bank0`` to ``u_bank3``, west to east), which hold the tile
memory and reduce the samples. This page gives what you see at the ports and
registers of both levels, fully enough to verify the unit from. The
architecture and its budgets are in Specification of the resolve unit.

Conventions
-----------

Every core port is sampled and driven on the rising edge of ``clk``, and every
ring port on the rising edge of ``ring_clk``. A transfer on a valid/ready pair
takes place in a cycle in which both are high. Before the transfer, valid may
fall and the payload may change. Cycle counts below are whole ``clk`` cycles
between the cycles in which the named signals are high.

Pixels, quads and samples are numbered as follows.

=================  ==============================================
Item               Rule
=================  ==============================================
Pixel index p      p = 32y + x, so x = p[4:0] and y = p[9:5]
Quad q             q = 16(y >> 1) + (x >> 1) = {p[9:6], p[4:1]}
Partition b        b = (x & 1) + 2(y & 1) = {p[5], p[0]}
Pixel of a quad    b = 0 top left, 1 top right, 2 bottom left, 3 bottom right
Tile memory        macro s of partition b holds, at word q, sample s of
                   that partition's pixel of quad q
=================  ==============================================

A pixel or sample value is RGBA16F in 64 bits: R in bits [15:0], G in
[31:16], B in [47:32] and A in [63:48]. A 256-bit sample bus carries sample s
in bits [64s+63:64s].

Ports of rslv_top
-----------------

Clocks and resets
~~~~~~~~~~~~~~~~~

==============  ===  =====  =========  ==============================================
Port            Dir  Width  Edge       Meaning
==============  ===  =====  =========  ==============================================
``clk``         in   1      north      Core clock, 1.067 GHz
``rst_n``       in   1      north      Core reset, active low, asserted asynchronously
``por_n``       in   1      north      Power-on reset, active low, asserted asynchronously
``ring_clk``    in   1      south      Ring clock, 125 MHz, asynchronous to ``clk``
``ring_rst_n``  in   1      south      Ring reset, active low, asserted asynchronously
==============  ===  =====  =========  ==============================================

Sample write stream (north, clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  ===  =====  ==============================================
Port            Dir  Width  Meaning
==============  ===  =====  ==============================================
``sw_valid``    in   1      A sample write is offered
``sw_ready``    out  1      The unit accepts the write in this cycle
``sw_data``     in   256    Four samples, sample s in bits [64s+63:64s]
``sw_pixel``    in   10     Pixel index p
``sw_mask``     in   4      Bit s set: write sample s
``sw_subpass``  in   2      Subpass that produced the samples
==============  ===  =====  ==============================================

Resolve command (north, clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  ===  =====  ==============================================
Port             Dir  Width  Meaning
===============  ===  =====  ==============================================
``cmd_valid``    in   1      A resolve command is offered
``cmd_ready``    out  1      The unit accepts the command in this cycle
``cmd_subpass``  in   2      Subpass whose samples are resolved
``cmd_filter``   in   2      Reduction, see `Command fields`_
``cmd_format``   in   2      Output format, see `Command fields`_
``cmd_width``    in   6      Valid width in pixels, 1 to 32
``cmd_height``   in   6      Valid height in pixels, 1 to 32
``cmd_base``     in   40     Byte address of row 0 of the tile
``cmd_pitch``    in   16     Byte distance between rows
===============  ===  =====  ==============================================

AXI4 write channels to L2 (south, clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  ===  =====  ==============================================
Port                 Dir  Width  Meaning
===================  ===  =====  ==============================================
``m_axi_awvalid``    out  1      Write address valid
``m_axi_awready``    in   1      Write address ready
``m_axi_awaddr``     out  40     Burst start address
``m_axi_awlen``      out  8      Always 7 (eight beats)
``m_axi_awsize``     out  3      Always 3'd4 (16 bytes a beat)
``m_axi_awburst``    out  2      Always 2'b01 (INCR)
``m_axi_wvalid``     out  1      Write data valid
``m_axi_wready``     in   1      Write data ready
``m_axi_wdata``      out  128    Write data
``m_axi_wstrb``      out  16     Byte strobes
``m_axi_wlast``      out  1      Last beat of a burst
``m_axi_bvalid``     in   1      Write response valid
``m_axi_bready``     out  1      Write response ready
``m_axi_bresp``      in   2      Write response, 2'b00 is OKAY
===================  ===  =====  ==============================================

The unit uses one AXI ID, so the port has no ID signals. You tie the other
AXI4 attributes (cache, protection, QoS) to the values that your L2 expects.

Register ring (south, ring_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  ===  =====  ==============================================
Port                 Dir  Width  Meaning
===================  ===  =====  ==============================================
``ring_in_valid``    in   1      A beat arrives from the previous node
``ring_in_data``     in   32     Beat from the previous node
``ring_out_valid``   out  1      A beat leaves for the next node
``ring_out_data``    out  32     Beat for the next node
===================  ===  =====  ==============================================

Load-return bus (west in, east out, clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  =====  ==============================================
Port               Dir  Width  Edge   Meaning
=================  ===  =====  =====  ==============================================
``lr_in_valid``    in   1      west   A transfer from the western neighbour
``lr_in_data``     in   256    west   Its data
``lr_out_valid``   out  1      east   The same transfer, two cycles later
``lr_out_data``    out  256    east   Its data
=================  ===  =====  =====  ==============================================

Scan (north)
~~~~~~~~~~~~

============  ===  =====  ==============================================
Port          Dir  Width  Meaning
============  ===  =====  ==============================================
``scan_en``   in   1      Shift enable, 0 in functional mode
``scan_in``   in   5      Chain inputs, chains 0 to 3 on ``clk``, chain 4 on ``ring_clk``
``scan_out``  out  5      Chain outputs, same numbering
============  ===  =====  ==============================================

Ports of rslv_bank
------------------

The partition has one clock, ``clk``, and a synchronous reset ``rst_n`` that
the top drives. Every input is registered at entry and every output comes from
a register. The parameter ``LANES`` is 4 (default) or 2.

North edge
~~~~~~~~~~

=====================  ===  =====  ==============================================
Port                   Dir  Width  Meaning
=====================  ===  =====  ==============================================
``clk``                in   1      Core clock
``rst_n``              in   1      Synchronous reset, active low
``wr_valid``           in   1      A sample write for this partition
``wr_quad``            in   8      Quad q of the write
``wr_mask``            in   4      Bit s set: write macro s
``wr_epoch``           in   2      Epoch of the write
``wr_data``            in   256    Four samples, sample s in bits [64s+63:64s]
``wr_credit``          out  1      One-cycle pulse for each write granted
``rq_valid``           in   1      A resolve read request
``rq_quad``            in   8      Quad q to read
``rq_pass``            in   2      Pass d of a custom filter, else 0
``rq_group``           in   1      Channel group with ``LANES`` = 2, else 0
``rq_filter``          in   2      Filter, same code as ``cmd_filter``
``rq_credit``          out  1      One-cycle pulse for each resolve read granted
``sb_active``          in   1      A resolve is active
``sb_epoch``           in   2      Epoch of the active resolve
``sb_boundary``        in   9      Quads already read by the active resolve, 0 to 256
``sb_queued``          in   1      A resolve is queued
``sb_queued_epoch``    in   2      Epoch of the queued resolve
``cfg_valid``          in   1      Weight write for this partition
``cfg_index``          in   5      Weight register index
``cfg_data``           in   16     Weight value
``dbg_req_valid``      in   1      Ring debug read of one sample
``dbg_req_quad``       in   8      Quad q to read
``dbg_req_sample``     in   2      Sample s to return
``scan_en``            in   1      Shift enable
``scan_in``            in   4      Chain inputs
=====================  ===  =====  ==============================================

South edge
~~~~~~~~~~

=====================  ===  =====  ==============================================
Port                   Dir  Width  Meaning
=====================  ===  =====  ==============================================
``res_valid``          out  1      A resolved pixel
``res_pass``           out  2      Pass of the read that produced it
``res_data``           out  64     Resolved pixel, RGBA16F
``dbg_rsp_valid``      out  1      Debug read data
``dbg_rsp_data``       out  64     The sample, RGBA16F
``scan_out``           out  4      Chain outputs
=====================  ===  =====  ==============================================

Sample write stream
-------------------

A write carries four samples of one pixel. ``sw_mask`` selects the samples
written, and a write with a zero mask is accepted and counted but changes no
memory. ``sw_ready`` comes from registers and never depends on ``sw_valid``
in the same cycle. It is low while the core is in reset and while the input's
skid buffer is full. The buffer fills when the head write has no credit at its
partition, or when it is the first write of a new epoch and the partitions'
scoreboard copies do not yet show the command that opened that epoch (two or
three cycles after the command).

Each accepted write is stamped with its epoch, the number of commands accepted
before it modulo 4. A command accepted in the same cycle as the write counts
as before it. The write then goes to partition {p[5], p[0]} at quad
{p[9:6], p[4:1]}. Writes to one partition are applied in the order in which
they were accepted, and a write held at a partition's head holds every later
write of the stream. Two writes to the same sample are therefore applied in
stream order.

A write whose ``sw_subpass`` equals the ``cmd_subpass`` of a resolve that is
active or queued when the write is accepted sets bit 1 of ERROR. The write is
otherwise handled like any other write of its epoch.

Resolve command
---------------

Command fields
~~~~~~~~~~~~~~

===========  ====  ==============================================
Field        Code  Meaning
===========  ====  ==============================================
cmd_filter   0     Box, every weight 0.25
cmd_filter   1     Programmed, weight w[s] from registers 0x010 to 0x013
cmd_filter   2     Custom quad-footprint filter, weights w[d][b][s]
cmd_filter   3     Reserved, must not be sent. Resolved as box, and from
                   release 1.2 it sets bit 2 of ERROR (in metal in 1.2,
                   in the base layers from 1.3)
cmd_format   0     RGBA8 UNORM
cmd_format   1     RGBA8 sRGB (R, G and B encoded, A linear)
cmd_format   2     RGB10A2 UNORM
cmd_format   3     FP16, the RGBA16F pixel unchanged
===========  ====  ==============================================

``cmd_width`` and ``cmd_height`` must be 1 to 32. ``cmd_base`` and
``cmd_pitch`` are taken as multiples of 128 bytes (256 for FP16), and their
low 7 bits (8 for FP16) are ignored. The arithmetic of the filters and
formats is in the specification.

Reserved filter code
~~~~~~~~~~~~~~~~~~~~

A command with ``cmd_filter`` = 3 is accepted like any other, and its tile is
resolved exactly as with ``cmd_filter`` = 0. From release 1.2 such a command
also sets bit 2 of ERROR, so that the driver fault can be seen. Release 1.2
made the bit in metal, on spare cells of the release 1.1 top, and from
release 1.3 it is in the base layers, with the function unchanged. In
release 1.1 the bit always reads 0.

The bit is set at the rising edge of ``clk`` at the end of the cycle in which
the command is accepted (``cmd_valid`` and ``cmd_ready`` both high), so it
reads 1 from the next cycle on. A command that waits while ``cmd_ready`` is
low sets nothing until it is accepted, and a core reset that is still in
progress accepts no command.

The register unit takes the value of a ring read in one cycle of the core
clock, its serve cycle. A read of ERROR whose serve cycle is the acceptance
cycle returns bit 2 as it was before the command, 0 if it was clear. A read
whose serve cycle is later returns 1. A write of 1 to bit 2 clears it at the
end of its own serve cycle. If a command with the reserved code is accepted
in that same cycle, the bit stays set, as for bits 0 and 1.

Queueing
~~~~~~~~

The unit holds one active and one queued resolve. A command accepted while
none is active becomes active at once, and its reads start when every write
accepted before it has been written to its bank. A command accepted while one
is active is queued. ``cmd_ready`` is low while both places are taken, while a
weight write is waiting, and while the core is in reset. A third command
therefore waits at the port until the active resolve has read every quad.

A resolve stays active until every partition has granted all its reads (the
boundary reaches 256). The queued resolve then becomes active. Its AXI writes
may still overlap those of the previous tile, which are issued first. At most
two tiles are between their first read and their last write response, so the
reads of a resolve also wait while two earlier tiles still wait for that
response.

Resolve k reads exactly the sample writes accepted before the cycle in which
its command was accepted. A write accepted in the command's own cycle or later
is never seen by that resolve, whatever quad it targets.

AXI4 writeback
--------------

The tile is written one row at a time, in increasing row order, as INCR bursts
of eight 16-byte beats. A row r below ``cmd_height`` starts at
``cmd_base + r * cmd_pitch`` modulo 2^40 (with the ignored low bits taken as
zero). Rows at or beyond ``cmd_height`` are skipped and get no burst. Because
bases and pitches are multiples of 128 bytes, no burst crosses a 4 KB
boundary.

=========  ==================  ==========================================
Format     Bursts of a row     Beat j of the row
=========  ==================  ==========================================
32-bit     one, at +0          pixels 4j to 4j+3, pixel 4j in bits [31:0]
FP16       two, at +0, +128    pixels 2j and 2j+1, pixel 2j in bits [63:0]
=========  ==================  ==========================================

The 32-bit pixel words are packed as follows.

==========  =====================================================
Format      Pixel word
==========  =====================================================
RGBA8       R [7:0], G [15:8], B [23:16], A [31:24]
RGB10A2     R [9:0], G [19:10], B [29:20], A [31:30]
==========  =====================================================

Pixels at or beyond ``cmd_width`` are written with their strobe bits zero
(four bits a pixel, eight in FP16). All other strobe bits are one.

The master raises ``m_axi_awvalid`` for a burst no later than ``m_axi_wvalid``
for its first beat, and keeps it high until it is accepted. Write data follow
the address order. At most four bursts are between the rise of their
``m_axi_awvalid`` and their response. ``m_axi_bready`` is high from the cycle
after an address handshake until the cycle of the response handshake of the
last burst outstanding, also during the drain of a core reset (see `Resets`_),
and low otherwise. It therefore never depends on ``m_axi_awready`` in the same
cycle. A response other than OKAY sets bit 0 of ERROR and has no other effect.

Register ring
-------------

The ring is slotted. A slot is two consecutive beats with ``ring_in_valid``
high on both, beat 0 the header and beat 1 the data, and every slot is
followed by at least one cycle with ``ring_in_valid`` low. A node therefore
takes the first valid beat after an idle cycle as a header. The node passes
every beat to ``ring_out_*`` through one register stage without reset, so a
beat leaves exactly one ``ring_clk`` cycle after it arrives, and
``ring_out_valid`` is ``ring_in_valid`` delayed by that cycle.

Header
~~~~~~

=======  ========  ==============================================
Bits     Field     Meaning
=======  ========  ==============================================
[31]     full      The slot carries a request or a response
[30]     response  1 for a response
[29]     write     1 for a register write
[28:25]  hops      Nodes still to pass before the addressed node
[24:23]  status    Response status, see below
[22:16]  tag       The ring master's own tag, returned unchanged
[15:0]   address   Register word address
=======  ========  ==============================================

=======  ===========  ==============================================
Status   Name         Meaning
=======  ===========  ==============================================
0        ok           Read data or write done
1        busy         This node already has an access outstanding
2        in reset     The core or the ring side of this node is in reset
3        bad address  No register at this address
=======  ===========  ==============================================

Node behaviour
~~~~~~~~~~~~~~

A full request with hops other than 0 leaves with hops decreased by one. A full
request with hops 0 is for this node. The node takes it and the slot leaves
empty (full = 0), unless the node answers in place. Responses, empty slots and
requests for other nodes are otherwise forwarded unchanged.

The node answers in place, in the same slot, with response = 1, hops = 0, the
request's write, tag and address fields, the data beat unchanged and the first
of these statuses that applies:

1. in reset, while the core, as the ring side sees it, or the ring side is
   in reset,
2. bad address, when no register exists at the address,
3. busy, while an access of this node is outstanding.

Otherwise the access is outstanding from the cycle it is taken until its
response leaves in a slot, and the node serves at most one at a time. The
response waits in a one-entry buffer until an empty slot passes, and the node
fills that slot: the header with full = 1, response = 1, hops = 0, the status
and the request's write, tag and address fields, and the data beat with the
read data, or zero for a write. The status is ok, or in reset for an access
that a core reset cut short, whose data beat is then undefined. Forwarding, including the decrease of hops and the
in-place answers, also works while the ring side is in reset.

Registers
~~~~~~~~~

All registers are 32 bits wide and reset by the core reset. Unused bits read
as zero and are ignored on write. A write to a read-only register is ignored
and answered ok. An ERROR bit that is set in the same cycle as a write clears
it stays set.

=============  ==============  ======  ========  ==============================================
Address        Name            Access  Reset     Contents
=============  ==============  ======  ========  ==============================================
0x000          STATUS          RO      0         [0] resolve active, [1] resolve queued,
                                                 [2] weight write waiting
0x001          ERROR           W1C     0         [0] AXI response other than OKAY,
                                                 [1] write with the subpass of an accepted resolve,
                                                 [2] resolve command with the reserved filter
                                                 code (from release 1.2, in metal in 1.2 and in
                                                 the base layers from 1.3)
0x002          RESOLVE_COUNT   RO      0         Resolves whose last write response has arrived,
                                                 modulo 2^32
0x003          WRITE_COUNT     RO      0         Sample writes accepted, modulo 2^32
0x004          DEBUG_SELECT    RW      0         [9:0] pixel, [11:10] sample
0x005          DEBUG_DATA_LO   RO      0         Reading performs a tile-memory read of the
                                                 selected sample and returns its bits [31:0]
0x006          DEBUG_DATA_HI   RO      0         Bits [63:32] of the last debug read
0x010..0x013   WEIGHT_P[s]     RW      0         [15:0] programmed weight w[s]
0x040..0x07F   WEIGHT_C        RW      0         [15:0] custom weight w[d][b][s] at
                                                 0x040 + 16d + 4b + s
=============  ==============  ======  ========  ==============================================

Any other address is a bad address. Weights are signed Q2.14 (1.0 is
16'h4000). A read of a weight returns the value last written, zero-extended.
Bit 2 of STATUS is set only while a weight write is waiting, and that write is
then the node's one outstanding access, so a read through the ring always
returns 0 there.

A write of a weight register (0x010 to 0x013 or 0x040 to 0x07F) is a weight
write. It is applied only when no resolve is active or queued, so that every
resolve uses the weights in place when it was accepted. While it waits,
``cmd_ready`` is low, so the wait is bounded by the at most two resolves
already accepted (see `Where requests meet`_). All other accesses are served
without waiting for a resolve.

A read of DEBUG_DATA_LO reads sample DEBUG_SELECT[11:10] of pixel
DEBUG_SELECT[9:0] from the tile memory, through the partition's debug read
(owner tag ring), returns bits [31:0] and keeps bits [63:32] for
DEBUG_DATA_HI. A read of DEBUG_DATA_HI performs no memory read.

Load-return bus
---------------

The bus passes through two register stages with no reset, valid included, and
has no ready. A transfer on ``lr_in_*`` in cycle n appears on ``lr_out_*`` in
cycle n + 2, in every state of every reset. The data stages load only when
their valid bit is set, so ``lr_out_data`` holds the last transfer while
``lr_out_valid`` is low. After power-on ``lr_out_valid`` is undefined until two
``clk`` edges have passed.

Partition interfaces
--------------------

Pipeline
~~~~~~~~

A request that reaches the head of its queue is checked and granted in that
cycle, and a granted request is loaded into the read-request register RQ. A
request in the entry register is at the head when its queue is empty, so it
can be granted in its first cycle inside the partition. Cycles below count
from RQ.

=====  =====================================================================
Cycle  Stage
=====  =====================================================================
-1     Entry register or queue head, hazard check and grant
0      RQ: address, write enable, data, mask, owner tag, pass, group, filter
1      Macro access (a write takes effect at the end of cycle 0)
2      RD, the four samples
3      XB, the crossbar output, and the debug sample register
4      LI, the lanes' input register, and the ``dbg_rsp_*`` register
9      Lane result
10     Result register, ``res_*``
=====  =====================================================================

Every read reaches LI exactly four cycles after RQ. The memory order of a
partition is the order of its grants, so a read granted after a write to the
same quad sees that write.

Latencies at the ports
~~~~~~~~~~~~~~~~~~~~~~

In an idle partition, with the input high in cycle n:

=================  =================  ================================
From               To                 Cycle
=================  =================  ================================
``wr_valid``       ``wr_credit``      n + 2
``wr_valid``       memory written     end of n + 2
``rq_valid``       ``rq_credit``      n + 2
``rq_valid``       ``res_valid``      n + 12 (with ``LANES`` = 2, counted
                                      from the group 1 request)
``dbg_req_valid``  ``dbg_rsp_valid``  n + 6
``cfg_valid``      weight in use      n + 2
``sb_*``           used by the check  n + 1
=================  =================  ================================

The partition testbench measures RQ to LI at the ports as the
``dbg_req_valid`` to ``dbg_rsp_valid`` latency in an idle partition minus 2,
one cycle for the entry register and one for the grant into RQ, and reports it
as FIGURE ``read_latency_cycles``. It must be 4, and it measured 4 in the
partition testbench run ``+test=stream``. The ``rq_valid`` to ``res_valid``
latency minus 8 (entry register, grant, five lane cycles and the result
register) gives the same figure.

Writes
~~~~~~

``wr_valid`` qualifies the other ``wr_*`` inputs in that cycle, which are
shared with the other partitions and may change freely otherwise. The top
holds four write credits per partition and sends a write only against a
credit. The partition queues up to four writes and pulses ``wr_credit`` once
for each write granted. ``wr_mask`` bit s is the write enable of macro s.

The head write is held, in one cycle and against the registered copy of
``sb_*``, when

::

   sb_active && wr_epoch != sb_epoch
   && (wr_quad >= sb_boundary || (sb_queued && wr_epoch != sb_queued_epoch))

Epochs in flight span at most three values, so a different epoch means a later
one. A write that is not held is released. Note that a write of the active
resolve's own epoch can still be queued while that resolve waits for its drain,
and it must not wait for the queued resolve, because the drain waits for it.
Holding it would deadlock the two.

Reads
~~~~~

The top holds eight read credits per partition. The partition queues up to
eight resolve reads and pulses ``rq_credit`` once for each read granted.
Results leave on ``res_*`` in request order, one ``res_valid`` pulse per pixel
(per pass in custom mode). ``res_*`` has no ready, and the top keeps room for
every result it has requested. With ``LANES`` = 2 every pixel is requested
twice, group 0 then group 1, and the result register raises ``res_valid`` once
after group 1. With ``LANES`` = 4 ``rq_group`` is 0.

Weights
~~~~~~~

=============  ==============================================
cfg_index      Weight
=============  ==============================================
4d + s         Custom w[d][b][s] of this partition b, d and s 0 to 3
16 + s         Programmed w[s]
20 to 31       Ignored
=============  ==============================================

``cfg_valid`` is separate for each partition, while ``cfg_index`` and
``cfg_data`` are shared. The top writes weights only while no resolve is
active or queued, and raises ``cfg_valid`` at least 15 cycles after the last
read of the resolves that use the old weights has been granted, so that those
reads have passed the lanes. Box reads use 16'h1000 and need no register.
The reset clears every weight register to 0.

Debug reads
~~~~~~~~~~~

``dbg_req_valid`` requests sample ``dbg_req_sample`` of quad ``dbg_req_quad``.
The read carries the owner tag ring through RQ, the macros and RD, and its
sample leaves on ``dbg_rsp_*`` four cycles after RQ. It never reaches the
lanes, and a resolve read never reaches ``dbg_rsp_*``. The top keeps at most
one debug read outstanding.

Arbiter
~~~~~~~

One request is granted per cycle, by this fixed priority:

1. a write that has waited one cycle,
2. a debug read that has waited 16 cycles,
3. a resolve read that was displaced in the previous cycle,
4. a new released write,
5. a resolve read,
6. a new debug read.

A wait is counted from the cycle in which the request is at the head of its
queue and, for a write, released. A released write waits at most 1 cycle, a
resolve read at most 3 and a debug read at most 18. The RTL asserts each
bound. In the partition testbench run ``+test=contention`` the longest waits
were 1, 3 and 17 cycles.

Where requests meet
-------------------

=============================================  ==============================================
Case                                           Outcome
=============================================  ==============================================
Sample write and resolve read at one bank      The arbiter grants one per cycle by the
in one cycle                                   priority above. A write to a quad that an
                                               earlier-epoch resolve has not yet read in
                                               every partition is held, so the resolve reads
                                               the data of its own epoch. A write to a quad
                                               already read is released and waits at most
                                               1 cycle.
Sample write and command accepted in one       The write belongs to the later epoch. The
cycle                                          resolve does not see it, and the write is held
                                               at each quad until the resolve has read it.
Write while a resolve is queued                A write of a later epoch than the queued
                                               resolve is held until that resolve is active
                                               and has read its quad.
Write with the subpass of an accepted          Bit 1 of ERROR is set, and the write is held
resolve                                        by the same rule as any write of its epoch.
Two writes to one sample                       Applied in stream order.
Second command while one is active             Queued. Its reads start after the active
                                               resolve has read every quad and every earlier
                                               write has been written (see `Queueing`_).
Third command                                  ``cmd_ready`` stays low until the active
                                               resolve has read every quad.
Debug read during a resolve                    Granted within 18 cycles. It displaces at most
                                               one resolve read, which then waits at most
                                               3 cycles, and the tile is unchanged. The
                                               sample is read as stored in the cycle of the
                                               grant, with no order against sample writes to
                                               it.
Weight write during a resolve                  The write waits until no resolve is active or
                                               queued, with ``cmd_ready`` low from the cycle it
                                               reaches the core. It waits at most for the
                                               reads of the two resolves already accepted,
                                               2 x 1,024 read cycles for custom filters at
                                               four lanes and twice that at two lanes, plus
                                               the hold given in `Weights`_. It waits longer
                                               only while L2 holds back ``m_axi_wready`` or
                                               write responses and the reads stall. Both
                                               resolves use the old weights.
Command and weight write reaching the core     The command counts as first and uses the old
in one cycle                                   weights.
Two ring accesses to this unit                 The second is answered busy in place while the
                                               first is outstanding.
Register read or write during a resolve        Served at once, except weight writes.
=============================================  ==============================================

Resets
------

Each reset is asserted asynchronously and passes a synchroniser and then two
ordinary flip-flops of its own clock, so the unit's internal reset is asserted
and released synchronously. You must hold each reset low for at least four
cycles of its clock, with that clock running. No port accepts a transfer while
the logic behind it is in reset.

Core reset (rst_n)
~~~~~~~~~~~~~~~~~~

The internal core reset is asserted by the second rising edge of ``clk`` after
``rst_n`` falls. From that cycle ``sw_ready`` and ``cmd_ready`` are low. A
transfer accepted in the cycles before is abandoned with the rest of the core
state. The core reset clears the command unit, the scoreboard, the write and
read paths, the gather, conversion and staging logic, the registers and the
partitions (through their ``rst_n``). Active and queued resolves and accepted
writes not yet written are abandoned. The tile memory keeps its contents.

The AXI master is not reset at once. It first completes every burst whose
address was accepted, sending the remaining beats with ``m_axi_wstrb`` zero and
``m_axi_wlast`` in its place. A beat or address that the master shows in the
first cycle of the internal reset is a normal one. Every beat that it first
shows from the second cycle on has ``m_axi_wstrb`` zero, and a beat already
shown keeps its data and strobes until it is accepted. A burst whose
``m_axi_awvalid`` is already high keeps it high until accepted and is then
completed the same way. The master collects every outstanding response, and
only then resets its own state.

The core reset lasts at least 64 cycles of ``clk`` after ``rst_n`` (or
``por_n``) is released, and beyond that until the drain has ended and the ring
side has acknowledged the reset through its own synchroniser. ``ring_clk`` must
therefore run for a core reset to end. At other times it may stop while no ring
access to this unit is outstanding. ``sw_ready`` and ``cmd_ready`` are high in
the first cycle after the reset ends, and a write or command offered in that
cycle is accepted.

During a core reset the ring node keeps forwarding. An access that was in
flight to the core when the reset came gets a normal response from the response
buffer, with status in reset. A new access to this unit is answered in reset in
place. The ring side sees the start and the end of the core reset two or three
rising edges of ``ring_clk`` late. An access that it takes before it sees the
start is in flight. Until it sees the end, it answers new accesses in reset,
also after ``sw_ready`` has risen.

Power-on reset (por_n)
~~~~~~~~~~~~~~~~~~~~~~

``por_n`` acts as a core reset that also clears the AXI master without a
drain, so that a master left in a random state at power-on cannot wait for
responses that never come. ``m_axi_awvalid`` and ``m_axi_wvalid`` are low from
the second rising edge of ``clk`` after ``por_n`` falls. Outstanding bursts
and responses are abandoned, so L2 must be in reset with the unit. ``por_n``
does not reset the ring side.

Ring reset (ring_rst_n)
~~~~~~~~~~~~~~~~~~~~~~~

A ring reset clears the node's outstanding access, its response buffer and its
request to the core. The forwarding stage keeps passing beats, and while the
ring side is in reset the node answers every access to this unit in place with
status in reset. The core is not affected: resolves, writes and the AXI master
carry on.

An access that the node had taken before the ring reset gets no response. The
core copies its address, data and direction into ``clk`` registers when it
first sees the request, so a later access cannot change it. If the request
falls while the core serves it, the core finishes or drops the access and does
not acknowledge it. A register write may therefore have taken effect or not,
and the ring master must repeat it. A weight write that was still waiting is
dropped, and ``cmd_ready`` is released. After the reset the ring side waits for
the acknowledge to be low before it passes a new access to the core. The ring
side's reset is asserted by the first rising edge of ``ring_clk`` after
``ring_rst_n`` falls and released by the fourth after it rises (the fifth when
the rise comes too close to an edge for the synchroniser). An access whose
header arrives after that edge is taken and served normally.

Scan
----

In functional mode ``scan_en`` is 0. In shift mode ``scan_en`` is 1, both
clocks run at 100 MHz and the three resets are held high. The reset
synchronisers are outside the chains.
