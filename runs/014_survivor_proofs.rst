Proofs of the top's two surviving mutants
=========================================

Two of the 30 mutants that the sign-off drew for the top survived the
release run (run 013), because the sign-off's own proofs ran out of time on
the whole top. Both are listed in its mutants report:

* Mutant 9, ``rtl/rslv_bank_arbiter.sv`` line 180: ``ring_valid`` stuck at
  1 in ``ring_valid && ring_wait[4]``, the ring urgency of a partition
  arbiter.
* Mutant 17, ``rtl/rslv_sw_input.sv`` line 159: bit 1 of ``wr_epoch``
  inverted on the hold input of its ``if (issue)`` multiplexer, so that the
  bit toggles in every cycle without an issue.

This run proves that neither changes an output that the rest of the design
reads, and adds the proofs as ``make prove-survivors``.

How the proofs run
------------------

``make prove-survivors`` copies the released module into the build folder
and applies the mutant as an exact text substitution, which fails if the
text is not found exactly once (``scripts/survivor_mutants.py``). A miter in
``tb/formal/`` places the original and the mutated design side by side on
shared inputs. Yosys elaborates it, turns every clock gate into the enable
of the flops that it clocks and checks that every flop then runs on
``clk``. ABC merges the registers that both copies hold alike by 2-step
induction (``scorr -F 2``) and proves by PDR whatever outputs remain. An
undecided or timed-out proof fails, as does a counterexample.

Every proof rests on these conditions:

* Both copies power up in one arbitrary state
  (``scripts/couple_power_up.py`` gives every register without a reset
  value a shared power-up input).
* The reset is held in the first two cycles, and outputs are compared from
  the third. The reset control holds every core reset for 64 cycles or
  more. After that, the reset and every other input are free in every
  cycle.
* Undefined values that the RTL leaves in its multiplexers take the other
  input, alike in both copies.

With one reset cycle, the arbiter's mutant does differ at a port. A power-up
with ``ring_wait[4]`` set and no ring read changes the grant in the reset
cycle, and ``req_address``, which has no reset, shows it in the next. The
partition ignores that address, since ``req_enable`` is reset.

What is compared
----------------

================  ==========================================  =================================================  ============
Mutant            Scope                                       Compared in every cycle after the reset            Result
================  ==========================================  =================================================  ============
9, ring urgency   ``rslv_bank_arbiter``                       All 14 outputs                                     Proved, 2 s
17, write epoch   ``rslv_sw_input``, ``rslv_command``, and    Every output of each module, unqualified, except   Proved, 33 s
                  each partition's ``rslv_bank_write_queue``  the epochs themselves: ``wr_epoch`` in cycles
                  and ``rslv_bank_arbiter``, wired as in      with a ``wr_valid`` bit set, and each write
                  ``rslv_top`` and ``rslv_bank``              queue's ``head_epoch`` in cycles with its
                                                              ``head_valid`` set
================  ==========================================  =================================================  ============

The second scope holds every reader of the epoch. The command unit takes
``wr_epoch`` only with ``wr_valid``, the write queue pushes its registered
copy only with the registered ``wr_valid``, and the arbiter reads the
queue's head epoch only through ``released``, which needs ``write_valid``.
No output that leaves the scope for the rest of the top is qualified. The
two qualified comparisons are signals inside the scope, and the proof shows
that they hold as stated. The scoreboard, sequencer, read queues and ring
debug requests drive the scope through free inputs, since no epoch reaches
them other than through these outputs.

.. code-block:: text

   prove: abc: miter                         : i/o =  642/   14  lat =  616  and =   4361  lev = 24
   prove: abc: miter                         : i/o =  642/   14  lat =    0  and =      0  lev =  0
   prove: PASS, the induction leaves all 14 outputs at constant 0, so ring_urgent changes no compared output of rslv_arbiter_miter (2 s)
   prove: abc: miter                         : i/o = 8363/    6  lat =15507  and = 122367  lev = 38
   prove: abc: miter                         : i/o = 8363/    6  lat =    0  and =      0  lev =  0
   prove: PASS, the induction leaves all 6 outputs at constant 0, so write_epoch changes no compared output of rslv_epoch_miter (33 s)

In both proofs, the induction alone reduced the miter to constant outputs,
so PDR had nothing left to prove. The whole target took 36 s on one thread
and 0.54 GB, so it is listed in ``CI_CHECKS``.

Controls
--------

``make -k prove-survivors PROOF_CONTROL=1`` applies a control at the same
place of each module, a mutation that does change an output: ``ring_valid``
stuck at 0 in the ring urgency, and bit 1 of the epoch inverted when the
write issues rather than when it does not. Both proofs fail with a
counterexample, in 139 s in all:

.. code-block:: text

   prove: abc: Output 0 of miter "reduced" was asserted in frame 19. Time =     0.08 sec
   prove: FAIL, write_pop_differs is set in cycle 19, so ring_urgent_control changes an output of rslv_arbiter_miter (2 s)
   prove: abc: Output 1 of miter "reduced" was asserted in frame 4. Time =     6.93 sec
   prove: FAIL, wr_epoch_differs is set in cycle 4, so write_epoch_control changes an output of rslv_epoch_miter (136 s)

In the first control, a ring read that has waited 16 cycles never becomes
urgent, so the grants part in cycle 19 and ``write_pop`` differs. A copy
of the epoch miter that compares ``wr_epoch`` in every cycle, without the
``wr_valid`` qualification, also failed with the true mutant, in cycle 2
(40 s). That copy was made by hand in the build folder and is not part of
the target.

Equivalence tool
----------------

The equivalence tool was tried first on both mutants, in its mode that
starts both designs from a reset with alike power-ups. It proved the
arbiter's mutant with two reset cycles, but for the epoch mutant, whose
register differs in reachable states, it found no relation between the
registers within 844 s. The proofs therefore use Yosys and ABC. The
tool's lines are kept under ``tools/logs/``, and ``tools/README.rst`` says
which tool runs this step.

What is open or unchecked
-------------------------

* The proofs hold at the module scopes above, not on the whole top. They
  rely on the wiring of the epoch scope matching ``rslv_top`` and
  ``rslv_bank``, which was checked by reading, not by a tool.
* A clock gate is modelled as the enable of its flops. The kit's cell is
  read from the simulation model in ``tb/models/``.
* The mutants' numbers and texts come from the release run's mutants report.
  The sign-off's mutant check was not run again, so its report still lists
  both as survivors.
