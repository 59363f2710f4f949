Design review
=============

The architecture of the resolve unit was reviewed before design work, by
reviewers who had no part in it and worked concrete cases through it. A
second review of the reset and ring plan followed, a third of the top's
outline at 52%, its bus plan and its power grid (rows C1 to C7), and a
fourth of the spare cells and the lockup latches against the area and
utilization budgets (rows D1 to D9). The third and fourth were each made by
a reviewer who got only the requirements and the changed specification. A
fifth review took the plan of the release 1.2 change in metal alone (rows
E1 to E9): the gate-level change, the spares that it takes and the budgets
of its paths, given with the requirements and the specification before the
change's script was written.

A sixth review took the plan of release 1.3 for the top's clock tree, the
clocking of the port-input registers, the chain order and the hold repair
(rows F1 to F11), given with the requirements, the specification and the
figures of runs 017 and 019. The reviewer got the plan while trial edits of
the clock and scan scripts, and of the floorplan's regions, stood
uncommitted in the working tree and had already been run, so this review
did not come before those scripts changed. Its figures were measured on
that trial build (an ask of -28 ps, a soft region for each gather FIFO,
25 um leaves and ten buffer sizes), as placement estimates unless a
sign-off is named. The clock and scan scripts were committed after the
review (commit ``ade7a14``), and the regions were dropped.

Every fix below is part of the specification. The status gives the result
of the covering test or run on the design as committed, or "not run".
Figures resting on the macros' typical-only views are marked as estimates.

The statuses below are from the testbenches and flow runs of run 008 (RTL
frozen at commit 2220504), from the layouts of runs 011 and 012, from the
release 1.1 run (run 017), from the release 1.2 runs (runs 018 and 019),
and from the ordering models and the runs named. The statuses of rows F1
to F11 are from the release run of release 1.3 (run 021), with the figures
of run 020 where a row names them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 27 16 15

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - R1
     - A write of subpass 2 to quad 50 passes a subpass-0 resolve at boundary 100 while a subpass-1 resolve is queued, and overwrites data that the queued resolve has not read. A write accepted just after a command can also reach its bank before the partition's scoreboard copy shows the command.
     - serious
     - Each write carries its epoch, one resolve is active and one queued, a write is held while an earlier-epoch resolve has not read its quad, the scoreboard changes in one register write, and no write of a new epoch is forwarded until the partitions' copies show its command.
     - make model, and top testbench run +test=hazard with ordering cases O1 to O9
     - pass: models (six planted faults caught) and top run
   * - R2
     - A ring reset drops the request while the core serves a debug read, and the next request, a weight write, is acknowledged with the old read's data and never made. A core reset shorter than one ring cycle goes unseen.
     - serious
     - The core discards a result whose request fell, the ring side leaves reset waiting for the acknowledge to be low, the core reset is stretched until the ring side has seen it, and the held response data has no reset.
     - top testbench runs +test=reset_core and +test=reset_ring
     - pass
   * - R3
     - A core reset after three of eight beats drops WVALID and a pending AWVALID, and L2 takes the next tile's beats into the old burst.
     - serious
     - The AXI master completes every addressed burst with zero strobes, keeps AWVALID until accepted, and collects every response before its own state resets.
     - top testbench run +test=reset_core
     - pass
   * - R4
     - An FP16 resolve delivers a quad per cycle into a staging path that takes half a quad per cycle, and the result FIFOs overflow near the tenth quad. A 128-bit pixel pair does not fit one macro word and a 256-byte row needs two bursts.
     - serious
     - The sequencer issues an FP16 quad every second cycle, the two pixels of a pair go to opposite macros, and a row is written as two bursts.
     - top testbench run +test=fp16, and the result FIFO assertion
     - pass
   * - R5
     - The load-return stages are reset with the core, so a ten-cycle core reset drops ten to twelve of the neighbour's transfers. ``sw_ready`` and ``cmd_ready`` still show 1 in the cycle in which the reset is asserted.
     - serious
     - The load-return and ring forwarding stages have no reset, and ``sw_ready`` and ``cmd_ready`` are gated by the synchronised reset after their registers.
     - top testbench runs +test=load_return and +test=reset_core
     - pass
   * - R6
     - With registers in the side channels the read credit loop of P0 and P3 is five to six cycles against four entries, about 350 to 416 cycles a tile. A two-entry write queue allows 0.4 writes per cycle into a partition.
     - serious
     - No register on the request and credit paths, a read queue of eight and a write queue of four, and the four-cycle loops stated in the specification.
     - top testbench run +test=workload (FIGUREs stream_cycles and tile_cycles), and partition testbench run +test=stream
     - pass: partition and top runs
   * - R7
     - On a 1080 x 2340 RGBA8 surface with pitch 4320 a burst crosses a 4 KB boundary, and edge tiles write past the row and below the surface.
     - serious
     - ``cmd_width`` and ``cmd_height``, base and pitch in multiples of 128 bytes (256 for FP16), rows beyond the height skipped and pixels beyond the width written with zero strobes.
     - top testbench run +test=formats
     - pass
   * - R8
     - With two lanes and one read per cycle, channels B and A of one pixel are overwritten by the next pixel in XB or reach LI in cycle 5. Three lanes are as slow as two.
     - serious
     - One read per channel group with the group in ``rq_group``, ``LANES`` of 2 or 4, and the placed count with hold, scan and clock buffers compared with 24,000.
     - partition testbench with LANES = 2 (scripts/sim_lanes2.sh)
     - pass, 4 of 4 runs
   * - R9
     - A central channel of 12 x 142 um with both staging macros leaves 594 um2 of cells at 52%, less than the sample-write skid and result FIFOs alone.
     - serious
     - Result FIFOs, conversion, load-return stages and ring node moved to the side channels and strips, the macros' pin side kept free, and the strips grow before any channel passes 12 um.
     - flow run: top placement with the utilization of each region (runs 003 and 006)
     - pass in run 012: the top starts at 52.6%, its regions hold 43.3% to 66.4% after placement, and it routes with no overflow or violation. The region limit is 70%, the floorplan check's limit for a placed level, because an outline that starts at 52% cannot keep every region at 52% once placed (C4)
   * - R10
     - The macros alone give about 1.5 W/mm2, and the top-level drop with bumps 50 um apart reaches 1.3 to 2.7% against a 1.5% top share, while a partition uses about 0.2% of its 1.0%.
     - serious
     - Split changed to 0.5% in the partition and 2.0% at the top, bump sites and pad-wide feed points stated, M8 and M9 straps of 1.6 um or more.
     - flow run: IR drop at both levels, with the drops added per rail (``make check-ir-sum``)
     - pass, estimate: VDD 0.23% + 1.70% = 1.93%, VSS 0.31% + 1.92% = 2.23% with the split now 0.4% and 2.1% (run 011, each partition at its own run's power); run 008 had read 2.68% and 3.07%
   * - m1
     - Writes alternating between two partitions let a displaced resolve read and an aged write win in turn, so a ring read aged 16 cycles never wins during a resolve.
     - minor
     - The aged ring read ranks above the displaced resolve read.
     - partition testbench run +test=contention
     - pass
   * - m2
     - A box filter gives 16384 for {+Inf, 1, 1, 1} and 0.5 for {+Inf, -Inf, 1, 1}, and subnormals are read with a hidden bit.
     - minor
     - IEEE 754 handling in the lanes and the adder tree, and defined conversion of NaN and infinities.
     - partition testbench run +test=specials
     - pass
   * - m3
     - Counted from arrival a resolve read waits three cycles, and counted from the head a write waits two, so the bounds have no definition.
     - minor
     - Waits are counted from the head of the queue and, for a write, from its release.
     - partition testbench run +test=contention
     - pass
   * - m4
     - A weight write during a resolve reaches the partitions a cycle apart and mixes old and new weights in one pass.
     - minor
     - Weight writes take effect only while no resolve is active or queued.
     - top testbench run +test=custom
     - pass
   * - m5
     - Four passes per quad give about 1,055 cycles per custom RGBA8 tile.
     - minor
     - No change. Full rate would need four times the lanes, and the required rate and tile times apply to box and programmed filters. The specification states the custom rate.
     - top testbench run +test=custom (FIGURE custom_tile_cycles)
     - pass
   * - m6
     - A partition outline of 68 x 142 um is smaller than its own area estimate of 10,100 um2.
     - minor
     - Figures recomputed to about 71 x 150 um.
     - flow run: partition placement (run 002)
     - pass (run 002)
   * - m7
     - Registers in the side channels make the buses of P1 and P2 cross their partition twice, using about 94% of M6 over P1's west macros.
     - minor
     - No intermediate registers, and one shared write data bus.
     - flow run: global-route congestion of the top
     - pass in run 008: no overflow, M6 24.8% used, busiest spot 119% in the west channel at the load-return bus
   * - S1
     - At power-on the AXI master starts in a random state, and ``rst_n`` starts a drain that waits for responses that never come.
     - serious
     - ``por_n`` clears the master at once with AWVALID and WVALID low, without a drain.
     - top testbench run +test=power_on
     - pass
   * - S2
     - ``m_axi_bready`` is gated off during the very reset in which the master must collect its responses, so the drain never ends.
     - serious
     - BREADY is driven by the master's own state, and the core reset is stretched until the drain ends.
     - top testbench run +test=reset_core
     - pass
   * - S3
     - The asynchronously asserted reset is used as synchronous data by functional flops, ready gating and the drain request, and its assertion edge misses their timing.
     - serious
     - The synchroniser output passes two ordinary flops, and only their output is used for every functional reset, the ready gating and the drain request.
     - top testbench run +test=reset_core, and partition testbench run +test=reset
     - pass: partition and top runs
   * - S4
     - Back-to-back resolves keep a weight write waiting, and with it every register access, without limit.
     - serious
     - ``cmd_ready`` is held low while a weight write is waiting, so the wait ends after the at most two resolves already accepted.
     - top testbench runs +test=custom and +test=ring
     - pass
   * - S5
     - The ring has no flow control, so a response collides with a forwarded packet, and two accesses to one node collide.
     - serious
     - Slotted ring, responses buffered until an empty slot passes, one access outstanding per node, and a busy answer in place.
     - top testbench run +test=ring
     - pass
   * - S6
     - After a ring reset a new access overwrites the held data of an access that the core is still serving.
     - serious
     - The core copies address, data and direction into clk registers when it first sees the request and serves the access from that copy.
     - top testbench run +test=reset_ring
     - pass
   * - C1
     - The top read 2.45% and 2.75% on the old outline. The 52% outline fits only 7 x 4 bump sites (14 a net, against 16), so each bump carries 20.6 mA instead of 18.0 mA and the old grid cannot meet the top's 2.1%.
     - critical
     - The grid is changed and judged by the sign-off's own ir check on the 52% outline, with each partition at its own run's power: an M6 pair on the row where the partitions' current enters, three more pairs on each side, M7 every 5.4 um and M8 and M9 2.0 um wide.
     - sign-off ir check, runs 011 and 012
     - pass, estimate: 1.70% VDD and 1.92% VSS (run 011, trial T5); the old grid read 2.99% and 3.28% on the new outline
   * - C2
     - A bump row on the partitions' middle row leaves room for only three rows on a 50 um grid, 21 sites with 10 for one net (28.8 mA a bump), and a new pitch is the package's choice.
     - major
     - Not taken. The bumps stay on the 50 um grid, centred, and the grid carries the current from the middle row instead (C1). A 45 um pitch was tried and read worse (2.14% and 2.22%).
     - run 011, trials T1 and T4
     - pass: bumps unchanged at 50 um
   * - C3
     - Denser M6 straps across the partitions' middle band collide with the load-return bus, whose 257 bits cross at mid-height on M6, and denser M6 over the whole top did not route (572,184 and 25,038 violations).
     - major
     - Only seven M6 pairs stand in an 8 um band on the supply row, M6 keeps its 5.4 um pitch elsewhere, and the added strength is on M7, which signals use to 12%, and on M8 and M9. The earlier failures were read first: they sat at the partitions' pin rows, not at the bus.
     - global and detailed routing of the top, run 012
     - pass: no overflow, no routing violation
   * - C4
     - The outline is sized on the synthesized area, but the layout of run 008 grew it 1.5 times, and the 52% trial of run 008 was at 68.5% of its free area before route repair. At that size R9's limit of 52% in any region after placement cannot hold.
     - major
     - The crosstalk cures of the layout tool, which put 10,389 buffers on nets into and over the partitions, are off, and the scan chains are stitched again by clock leaf after the tree. The region limit becomes the floorplan check's 70% for a placed level.
     - run 012, make check-utilization, make cell-growth
     - pass: 51,300 cells against 74,368, regions 43.3% to 66.4%, routed clean
   * - C5
     - The sizing leaves taps out, so the floorplan may read 53.1%, outside 52% within one point, and the next larger outline passes the 66,100 um2 goal.
     - minor
     - None needed. The floorplan reads 52.6% with its taps.
     - make check-utilization and make check-floorplan, run 012
     - pass: 52.6%, die 66,018 um2
   * - C6
     - The staging macros' west edge must sit on a site and an M5 track, which leaves 3.29 um of free pin side, not 3.6 um.
     - minor
     - The specification states 3.28 um as placed, and the first routing checks the pins there.
     - detailed routing of the top, run 012
     - pass: no routing violation at the macros
   * - C7
     - Hold on the port inputs is not mended by the chain stitch or lockups: the input budgets count from the registers' mean arrival, and the command and load-return registers are clocked later.
     - minor
     - Partly fixed. The clock stage hangs the registers behind the input ports one buffer higher in the tree where their other paths and the port skew limit allow. The remaining hold buffers on the input ports are listed in the specification under Budgets to watch.
     - make cell-growth and the sign-off slack and clocks checks, runs 015 to 017
     - partly fixed: 1,462 hold buffers on the port-input classes against 2,065 in release 1.0 (868 top ports, 594 load return), port skew 41.0 ps against 46.85 ps, hold met at sign-off, run 017
   * - D1
     - The top's grid leaves the 1.8 um band between the two staging macros without a group, so cells there are up to 48.8 um from a spare, against a reach of 20 um.
     - major
     - A last pass walks every row in 1 um steps and places a group, stacked into two or three rows where one has no room, at any free site beyond the reach. The top gets three more groups (46).
     - make check-floorplan (spares/reach), run 017
     - pass: every placed cell within 19.7 um of a group (at most 24.0 um), 46 groups, run 017
   * - D2
     - The side channels' free row between the edge taps is exactly one group wide, so a larger halo would drop both channels without a message (88.2 um at a 1.08 um halo).
     - minor
     - The covering pass of D1 places a group wherever the grid left a site beyond the reach, whatever the halo, and the specification states each level's halo.
     - make check-floorplan (spares/reach), run 017
     - pass: every placed cell within 19.7 um of a group, run 017
   * - D3
     - The staging macros' edges cut every band across the top, so the side channels at the macros' gap are 20.55 um from a group.
     - minor
     - Covered by the pass of D1, which places a group in each side channel at that height.
     - make check-floorplan (spares/reach), run 017
     - pass: every placed cell within 19.7 um of a group, run 017
   * - D4
     - The partition's share of spares was given against the routed cells as "placed", and the farthest cell was not filled in.
     - minor
     - The specification gives the share against the routed function's cells and the measured farthest cell.
     - make check-floorplan, run 017
     - fixed in the specification
   * - D5
     - The specification said most of the function's cells are LVT, but RVT is the largest share (45.6% in the partition, 57.8% at the top).
     - minor
     - Corrected. The spares stay LVT, the flavour of the flops and the clock tree, so that a late change on a near-critical path is not slowed.
     - specification, section Spare cells
     - fixed in the specification
   * - D6
     - Sign-off's structure check fails on latches and constant outputs that are not listed, and neither the lockup latches nor the tied spare gates were listed.
     - minor
     - The lockup latches are listed under the partition's allowed latches with their reason. The structure check counts no constant output on the spares' open outputs, so they need no entry.
     - sign-off structure check, run 017
     - pass at both levels, run 017
   * - D7
     - The spare flops are outside the chains but not named beside the synchronisers' flops.
     - minor
     - The specification names them, and the floorplan check counts only scan flops, so the spare flops (which are not scan flops) are outside its coverage by construction.
     - make check-floorplan (chains/coverage), run 017
     - pass: 4,639 of 4,639 partition and 11,018 of 11,018 top scan flops in a chain, run 017
   * - D8
     - The functional-mode output delay of 200 ps on the partition's scan outputs was not derived, and the next partition's scan input is still timed in that mode.
     - minor
     - The specification derives it from the half period, the latch and the wire. The top's functional timing keeps the hold of the path from a partition's scan output to the next scan input and leaves its setup to the shift mode, since ``scan_en`` deselects it there.
     - sign-off slack checks of both levels and make flat-timing, run 017
     - pass at sign-off: setup +35.2 ps partition and +26.6 ps top at SS, hold +10.3 and +1.0 ps at FF; flat timing passed (+26.6 ps, +3.5 ps) once its script gave the top's exception on these paths, run 017
   * - D9
     - The requirements ask that every cell serve the function, and the spares serve none until a change connects them.
     - minor
     - The specification states the spares as the one exception, placed so that a change after tape-out can be made in metal alone, and every cell table counts them apart.
     - specification, section Spare cells
     - stated in the specification
   * - E1
     - The plan had no testbench change, and no bench run sent ``cmd_filter`` = 3, so the new bit was never set in any run and a mutant that never set it would pass.
     - major
     - The patch adds the bench runs ``+test=reserved_filter`` and ``+test=reserved_reset``: the box result of filter-3 tiles, the set at acceptance, write-1-to-clear, a set and a clear in one cycle (a sweep with ``ring_clk`` locked to ``clk``), each reset in mid-traffic, a filter-3 command in the first cycle after each reset, and bits 0 and 1 unchanged.
     - top bench on the patched RTL, and on the release 1.1 RTL, run 018
     - pass on the patched RTL (12 of 12 runs), and both new runs fail on the release 1.1 RTL, run 018
   * - E2
     - The plan gave no sign-off configuration of its own, and the frozen kinds ``netlist`` and ``logic`` must fail for a change that rewires spares and moves a register to a spare flop.
     - major
     - ``signoff/rslv_top_eco.toml`` keeps ports, clock tree, base layers, pins, pin order and outline from the release 1.1 DEF, with V7 to M9, and leaves netlist and logic out with its reason. Its goals bound the cells added, removed, moved and resized to 0 and the nets routed again to those whose pins change.
     - sign-off checks frozen and goals of ``rslv_top-eco``
     - pass, run 018
   * - E3
     - The reference netlist has the new register ``u_registers.error[2]``, and the layout has it as the spare flop under the spare's name. The equivalence check fails on an unpaired register.
     - major
     - The change is compared with the resynthesized patched RTL as soon as it is wired (``scripts/eco_derive.py``, with the spare flop named as the register), and the sign-off's equivalence and RTL checks pair the renamed register on their own.
     - the stage's random compare, and sign-off equiv and rtl
     - pass: no point differs but the scan outputs, and equiv and rtl pass, run 018
   * - E4
     - The plan did not fix which copy of the core reset it taps. The register's own output is 168 um from the new flop, and the budget matched neither that nor the nearest copy.
     - minor
     - The script takes the copy of ``!core_running`` whose driver is nearest the gate, found by its function.
     - the stage's log of taps, and the new paths' timing
     - pass: the nearest copy is taken, and the flop's hold is met with margin, run 018
   * - E5
     - The two long wires run about 189 um and cross ``u_bank2``, where only M6 and M7 are open. A detour through the central channel would break the slew limit.
     - minor
     - The router puts them on M6 and M7 over the partition. The slew and load check of the stage and the sign-off's electrical check cover them.
     - ``make eco-report-top`` (slew report), sign-off electrical
     - pass: no slew or load violation, run 018
   * - E6
     - The plan put the setup slack of ``ring_read_data[2]`` after the change at +85 ps, and the estimate is +65 ps.
     - minor
     - Corrected. The path meets timing with margin.
     - ``make eco-report-top``
     - pass: +57.6 ps at SS in the flow's timing, run 018
   * - E7
     - Figures of the plan were wrong: the hold of the accept net at FF, the count of cells (16, not 18) and of new nets.
     - minor
     - The run record gives the counts and slacks as built.
     - run record of the change
     - corrected, run 018
   * - E8
     - The spares and their tie nets are marked do-not-touch, and disconnecting them stops the database.
     - minor
     - The script clears the mark on each spare and tie net that it changes and sets it again after wiring.
     - the stage itself
     - pass, run 018
   * - E9
     - The documents still listed ERROR bits 0 and 1 only and code 3 as "must not be sent", and did not say that the new register is outside the scan chains.
     - minor
     - The interface notes give bit 2 and its cycle, and the specification and integration notes state the register outside the chains with the spares used.
     - Interface of the resolve unit, section Reserved filter code; specification and integration notes, section Release 1.2 change
     - fixed in the documents
   * - F1
     - An ask of -28 ps put the port registers 43.2 ps before the mean after the tree, and ``u_load_return.stage1_valid`` 46.3 ps before it after the clock stage's repairs at SS, 0.55 ps inside the 46.85 ps limit. The plan's estimate of -34 ps scaled a -22 ps trial linearly. In release 1.1 the sign-off read moved registers about 8 ps earlier than the clock stage, and the take-back at 80% of the limit of release 1.1 is gone with nothing in its place.
     - major
     - The ask is -22 ps, derived in the specification, section Port-input registers. The clock stage fails once a port register stands more than 80% of the limit from the mean (commit ``2248d50``), and it was seen to fail with an ask of -45 ps (41.5 ps).
     - sign-off clocks check of the release run (run 021), port skew at each corner, and run 020 trials at -28 and -22 ps
     - closed. Run 021: port skew 26.2 ps at SS and 17.3 ps at FF, within 46.85 ps; run 020: 26.1 and 24.6 ps
   * - F2
     - A uniform advance cannot meet the clock skew target. The arrivals span -43.2 to +22.9 ps (66.1 ps) after the tree and -46.3 to +24.9 ps after the repairs, the other registers alone span 45 ps, and routing adds more (27.6 ps in the tree builder's own estimate, and release 1.0's tree of 34.5 ps read 50.5 ps at sign-off). The target needs a joint budget of the advance, the rest of the tree and routing, or stands as missed.
     - major
     - The gate copies and 25 um leaves, without the FIFO regions, hold the other registers to -10.4 to +18.3 ps after the tree, and with the ask of -22 ps all registers span -23.2 to +18.3 ps.
     - sign-off clocks check of the release run (run 021) and its clock skew goal, and run 020 trials measured after the tree
     - closed. Run 021: clock skew 45.5 ps against the goal of 50.5 ps; run 020: 46.2 ps
   * - F3
     - The target of 500 hold buffers on the port-input classes contradicts the plan's own hold relation. About 513 port bits reach a register with no logic between (``sw_data`` into ``skid_data``, 256, and ``lr_in_data`` into ``stage1_data``, 256), and at sign-off the offsets at FF are 0.56 of those at SS, not 0.61, so every direct bit gets a buffer within the port skew limit. The trial's clock stage had 527 top-port and 256 load-return buffers (783, against 1,330 in the baseline). The top ports class also holds paths to output ports (``m_axi_wdata`` 136, ``m_axi_wstrb`` 32).
     - major
     - None for the direct bits. The specification derives their need of about 20 to 30 ps of data delay at FF at the advance taken. Hold repair may use the kit's delay cells, one of which stands for several small buffers (commit ``2248d50``).
     - make check-targets (run 021), and make cell-growth on 6_final, classes top ports and load return
     - open, listed in ``signoff/pending``. Run 021: 998 (697 and 301) against 500; run 020: 1,522, and 1,347 with the delay cells
   * - F4
     - The advance moves the hold problem onto the paths that the port registers launch. ``head_data``, clocked early, feeds ``wr_data`` directly (256 bits), and the trial's clock stage had 560 hold buffers between the top's own cells against 252 in the baseline. The query also moves registers that drive output ports (``m_axi_wvalid``, ``m_axi_wlast`` at -40.1 ps, ``m_axi_wstrb``, ``m_axi_awvalid``, ``m_axi_bready``, ``sw_ready_reg``, ``cmd_ready_reg``) and deep-cone registers that need no advance. Release 1.1 capped each register's advance by the hold of the paths it launches.
     - major
     - The ask is cut from -28 to -22 ps. Every register that captures an input port still takes the same ask, with no cap by the paths it launches.
     - make cell-growth by class at 5_clock and 6_final, and sign-off hold at FF on ``head_data`` to ``wr_data`` and on the ``m_axi_*`` outputs in the release run (run 021)
     - open, the registers take the ask uncapped. Run 021: 1,007 hold buffers between the top's own cells at 6_final (1,955 in the baseline), hold at FF +10.2 ps in both modes
   * - F5
     - The totals do not close. The trial had 2,083 hold buffers at the clock stage, the baseline added a net 1,716 after it at a margin of 5 ps, and the plan raises the ECO margin to 8 ps, which gives about 3,800 against 3,000. The routed cells of the function were 49,085 at the clock stage and grew by 2,345 after it in the baseline, about 51,400 against 50,000. Setup buffers rose by 485.
     - major
     - Hold repair may use the kit's delay cells (commit ``2248d50``).
     - make cell-growth on 6_final with its table by stage, and make check-targets (run 021)
     - hold buffers closed, routed cells open and listed in ``signoff/pending``. Run 021: 2,505 hold buffers against 3,000 and 50,084 routed cells against 50,000
   * - F6
     - Repair after the tree changes the clock. After the re-stitch, setup repair moved 111 registers to other clock nets and resized a clock cell, and ``m_axi_bready`` and ``outstanding[2]`` end at +5.9 ps against the -28 ps asked.
     - minor
     - Not decided.
     - port registers' offsets and shift pairs between leaves after the clock stage's repairs and at 6_final, in run 020 and the release run (run 021)
     - open, not measured after the repairs. Run 021: port skew 26.2 ps at SS at sign-off, 1,053 shift paths between leaves after the re-stitch
   * - F7
     - A skew bound of 30 ps conflicts with building the asked latency as skew. The tree builder reports 49 ps held back and proposes a bound of about 60 ps.
     - minor
     - Not decided. The bound stays at 30 ps.
     - clock tree trials at bounds of 30 and 60 ps, measured after routing
     - open, the bound stays at 30 ps. Run 020, tree alone without an ask: -16.6 to +30.6 ps at 30 ps and -15.0 to +51.1 ps at 60 ps; run 021 with the ask: clock skew 45.5 ps at sign-off
   * - F8
     - The cause of release 1.1's sign-off skew of 126.8 ps is not shown. The baseline (the 1.3 RTL with the 1.1 flow) keeps the split of FIFO 3, yet its estimate reads only +30.6 ps at the latest against +85.7 ps in the 1.1 sign-off, and its sign-off run was of slack only. Its 827 clock buffers, 706 scan and 5,227 hold buffers do not reproduce release 1.1's 1,222, 1,114 and 4,535. The reviewer did not run the test.
     - major, untested
     - The record of run 020 gives the split, the spread of the gates' registers and the latest register of the 1.1 sign-off. The baseline's final layout, signed off for slack and clocks in run 020, reads a clock skew of 82.1 ps and a port skew of 42.2 ps, so it does not reproduce 126.8 ps either.
     - sign-off clocks check on the baseline's 6_final (run 020) and on the 1.3 layout (run 021)
     - open. The latest registers are those of FIFO 3 again in a layout without gate copies (63.2 ps, run 020), but the baseline's 82.1 ps leaves part of release 1.1's 126.8 ps unexplained
   * - F9
     - The correlation allowance has no fallback. In release 1.2 extraction alone accounted for 4.9 ps and the pick of the reference register 9.6 ps more, a load change of 0.003 fF moved the pick, and a margin of 8 ps adds hold buffers.
     - minor
     - The correlation of the flow's timing with the sign-off's is being worked on apart from this plan.
     - comparison of the flow's and the sign-off's worst setup at SS and hold at FF for each mode and corner (run 021), and the ECO at margins of 5 and 8 ps, counting hold buffers
     - closed. The flow times the routed top with OpenROAD on its own extraction, one corner and mode a session (run 020). Run 021: the flow's final worst setup at SS and hold at FF equal the sign-off's within 0.01 ps in both modes
   * - F10
     - The scan target holds at the clock stage with little margin after it. The trial had 66 scan hold buffers at the clock stage (441 in the baseline), the baseline added 265 after the clock stage, the flop-to-flop scan wire grew from 27,250 to 34,111 um, and chains 1 to 3 start away from the partitions' latch outputs.
     - minor
     - Not decided.
     - make cell-growth, scan class on 6_final, make scan-shift-top, make scan-crossings, and the routed wire by layer (run 021)
     - closed. Run 021: 134 scan hold buffers at 6_final against 349, every chain shifts (make scan-shift-top), 16 of 16 crossings with their latch and no hold buffer
   * - F11
     - Clock slew rose with the small buffers. The largest clock slew at a register was 60.1 ps at SS with ``BUFx2`` and ``BUFx3`` in the list, against 46.2 ps in the baseline and 43.6 ps in release 1.1, and the sign-off limit is 60 ps at TT.
     - minor
     - Not decided. The ten sizes stay.
     - sign-off clocks check, slew at TT (run 021), and the port registers' hold time at the new slew
     - closed. Run 021: largest clock slew at a register 39.188 ps at TT against 60 ps
