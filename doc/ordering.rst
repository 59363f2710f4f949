Ordering models
===============

Sample writes of the next subpass and the reads of a resolve share the single-port banks. Two Murphi models check their order before the RTL of the write path, scoreboard and sequencer is written. You run them with ``make model``, which needs ``rumur`` and a C compiler on the path and writes everything under ``build/model/ordering/``. The target is not part of CI.

The message model (``model/ordering/messages.m``) covers the whole unit at the level of transfers. Every link, credit return and scoreboard copy update is a separate event, so the model allows any delay where the plan fixes one. The pipeline model (``model/ordering/pipeline.m``) covers one partition cycle by cycle, together with the top logic that closes its loops: the write issue register, both credit counters, the sequencer and the scoreboard register.

Rules checked
-------------

Both models pass with the following rules. The hazard rule differs from the earlier one (see `Findings`_).

================================ ==============================================================
Rule                             Statement
================================ ==============================================================
Write epoch                      Number of commands accepted before the write, modulo 4. A command accepted in the same cycle counts as before.
Command unit                     One active and one queued resolve. A command accepted with none active is active at once with boundary 0.
Drain                            Resolve k starts reading when no write of epoch k is in the top's input or issue register or forwarded without its credit returned.
Boundary                         Minimum over partitions of the resolve reads granted (counted from ``rq_credit``), divided by the reads per quad.
Retire                           The active resolve leaves the scoreboard when its boundary reaches the quad count. The queued one becomes active with boundary 0 in the same register write.
Forwarding                       A write of epoch e is forwarded only while command e-1 is not live, or the partition's ``sb_*`` copy shows it active or queued.
Hazard check                     ``held = sb_active && wr_epoch != sb_epoch && (wr_quad >= sb_boundary || (sb_queued && wr_epoch != sb_queued_epoch))``
Arbiter                          Priorities 1 to 6 of the specification, waits counted from the head of the queue (and, for a write, from release).
================================ ==============================================================

Properties
----------

================================================= ==========================================================
Property                                          How it is checked
================================================= ==========================================================
A resolve reads the data of its own epoch         Message model: each read compares the bank word with a snapshot of every pixel's write count taken when its command was accepted. Pipeline model: at a write grant, every earlier live resolve must already have granted all reads of that quad, and at a read grant no write of the resolve's epoch or earlier to that quad may still be waiting.
No write lost                                     Message model invariant: writes in flight to a pixel equal writes accepted minus writes applied.
No write applied twice                            Message model: a write's count must differ from the bank word. Pipeline model: a granted entry carries a flag and must not be granted again.
Writes to one pixel in order                      Message model: every applied write carries the bank word's count plus one.
No deadlock                                       Rumur ``liveness``: from every reachable state a state with no active resolve and no write outstanding can be reached. This is reachability, not progress under fair scheduling.
Wait bounds                                       Pipeline model assertions: released write 1, resolve read 3, ring read 18 cycles.
Credit loops                                      Both models: a transfer that arrives at a full queue, and a credit with nothing outstanding, are errors. Credits plus entries in flight are invariant.
Owner tag                                         Pipeline model: exactly one ring read is in flight while the top has one outstanding, and it leaves only as a ring response.
================================================= ==========================================================

Sizes and results
-----------------

Both runs use two threads. The figures below come from one ``make model`` run.

============ ======================================================================= ========= ======== =========
Model        Size                                                                    States    Time (s) Result
============ ======================================================================= ========= ======== =========
messages     2 partitions, 2 quads, 3 commands, 2 sample writes, queues of 2         696,024   20       pass
pipeline     1 partition, 2 quads, 2 passes, write queue 4, read queue 8, 4 credits, 289,344   48       pass
             epochs unbounded (modulo 4), writes, commands and ring reads unbounded
============ ======================================================================= ========= ======== =========

The message model is bounded in writes and commands to stay within five minutes. With four writes it did not finish within two minutes, and a version with unbounded commands was stopped after 30 minutes at 81 million states. It therefore leaves out a third write in flight to one pixel, a wrap of the 2-bit epoch and more than one write in a link at once to both partitions. The pipeline model covers those for one partition.

Neither model covers sample masks (one sample per pixel stands for all four, because the mask only selects macros that take the same access), the subpass error flag, the lanes, the result path or resets. The top's input skid buffer is folded into the issue register in the pipeline model.

Decisions made to write the models
----------------------------------

These points were open in the plan. The RTL must follow them or the models must be rerun.

- The scoreboard retires a resolve when all its reads are granted, not when its last beat is written. cmd_ready can follow the command unit's own state.
- The top tracks writes forwarded but not credited as a per-partition list of epochs. Credits return in grant order, so the oldest entry is removed on each ``wr_credit``.
- "Earlier or equal" for the drain is equality with the resolve's epoch, because no write older than the active resolve can be in flight (checked as an invariant).
- The top knows what the partitions' copies show from its own copy of ``sb_*`` delayed by one register. In the message model a copy may lag for any time, but by at most one scoreboard write, because the top writes ``sb_*`` only after every copy has taken the previous value.
- The boundary is taken from granted reads (``rq_credit``) and never from reads issued.
- A write leaves its entry register into the queue in the next cycle. The arbiter sees only the queue head, and no entry register bypasses the queue.
- A resolve read is "displaced" when it was at the head in the previous cycle and not granted.
- The memory is written and read in grant order, because both use the macro in the cycle after RQ.

Findings
--------

The hazard rule written earlier has a deadlock. It was

``held = (sb_active && wr_epoch != sb_epoch && wr_quad >= sb_boundary) || (sb_queued && wr_epoch != sb_queued_epoch)``

While resolve k is active and still draining, a write of epoch k is in flight and resolve k+1 is queued, the second term holds the write of epoch k, because k differs from k+1. Resolve k waits for that write and never starts. The remark that three epochs in flight make "not equal" mean "later" is wrong for the second term, since epoch k is also in flight. The corrected rule in `Rules checked`_ applies the queued term only to writes that differ from the active epoch as well. It holds the same later writes and lets the active epoch's own writes through.

In the pipeline model the forwarding rule never mattered. A write stamped with a new epoch needs the issue register, the entry register and a cycle in the queue before its hazard check, so the copy already shows the command. The rule is kept, because it is what makes the order safe when the write path is shorter (the message model shows the failure without it).

Counterexamples
---------------

Each bad variant below is run by ``make model``, which fails if the variant is not caught. Each trace is a test that the top testbench must reproduce, with every resolved pixel compared with the reference model.

========= ============================================ ================================================================
Case      Rule broken                                  Trace and test
========= ============================================ ================================================================
O1        Hazard rule as written (variant 1)           Command A is accepted with none active. A write to partition 1 quad 1 follows (epoch 1) and is held. Command B is accepted and queued. A reads all quads, a second write to the same pixel follows, A retires and B becomes active, waiting for the first write. Command C is accepted and queued before that write is granted, which is then held for ever. Test: a burst of at least eight writes to partition 0, command A in the next cycle and command B in the cycle after. Both resolves must finish, and A's tile must contain all eight writes.
O2        Forwarding without the copy (variant 2)      A write to partition 0 quad 1 is granted. Command A is accepted, then a write to partition 0 quad 0 (epoch 1) is forwarded and granted before the copy shows A. A reads quad 0 and finds that write. Test: command A and a write to quad 0 in the same cycle, and another in the next cycle. A's pixel at quad 0 must not contain either write.
O3        Boundary from issued reads (variant 3)       A resolve's reads are issued but wait in the read queue behind writes. A write of the next epoch to an issued quad is let through and overtakes its read. Test: during a resolve, sustained writes to partition 0 with the next epoch to the quads just requested. The resolved pixels must hold the old data.
O4        Drain on earlier epochs only (variant 4)     A write to partition 0 quad 0 is accepted, command A follows in the next cycle and starts at once, reading quad 0 before the write is granted. Test: a write to quad 0, then the command one cycle later. A's pixel must contain the write.
O5        Input register overwritten (variant 5)       Two writes are accepted while the first still waits in the input register, and the first is lost. Test: back-to-back writes to one partition while its write credits are used up. Every write must reach the bank.
O6        Writes reordered on the way (variant 6)      Two writes to one pixel reach the queue in the opposite order. Test: back-to-back writes to one pixel with different data. The later value must be resolved.
O7        Write queue pop one cycle late (variant 4)   A released write is granted, stays at the head for one more cycle and is granted again. Test: back-to-back writes to one partition with a partial sample mask, each to a different sample of one pixel after the last. Every resolved sample must match the model.
O8        No aged ring read priority (variant 5)       A ring read waits behind a steady stream of released writes and passes 18 cycles. Test: a debug read of a sample during writes at one per cycle to its partition. The response must arrive within 18 cycles of wait plus the read latency.
O9        Write queue shorter than the credits         Four writes are credited while the queue holds three, and the fourth arrives at a full queue. Test: writes at one per cycle to one partition for at least 16 cycles with a held head. No write may be lost.
========= ============================================ ================================================================

Cases O1 to O6 come from the message model and O7 to O9 from the pipeline model (its variants 4, 5 and 6). The pipeline model also catches the boundary taken from issued reads (its variant 3).
