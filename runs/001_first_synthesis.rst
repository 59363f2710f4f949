First synthesis of both levels
==============================

The first synthesis of the partition missed the 937 ps clock by 15 ps in the
synthesis estimate, on the path from the debug response register
``u_crossbar.dbg_rsp_data[32]`` to its port. The lines of the synthesis log
are kept in ``tools/logs/001_first_synthesis.txt``.

Cause
-----

The port budgets count from the registers' mean clock arrival. Before a clock
tree exists that is the clock source, so synthesis charged its own estimate of
the tree's depth to every output path, on top of the 600 ps that the top
takes. Sign-off does not count that depth.

Fix
---

The synthesis script sets every clock latency to zero after reading the
constraints. The partition then met the clock with 3 ps to spare, and the
latest path moved into the lane's multiplier stage.

============================ ============ ========== ====== =========
Level                        Cells        Registers  Area   Estimate
============================ ============ ========== ====== =========
rslv_bank, before            26,744       4,587      6,437  -15 ps
rslv_bank, after             26,397       4,587      6,400  +3 ps
rslv_bank, LANES = 2         18,182       3,662      5,287  +2 ps
rslv_top, partition boxed    57,476       12,339     8,711  0 ps
============================ ============ ========== ====== =========

Areas are in um2 and hold the macros (2,809 um2 in the partition, 562 um2 at
the top).

Findings
--------

* The top's own logic is 3.8 times the 15,000 cells that the plan assumes,
  and 1.9 times the limit's 30,000. Most of it is the result FIFOs of the
  gather (4,128 flops) and the four lanes of the custom adder tree.
* Because every register is kept for the register-matched checks, the adder
  tree's constant weight registers stay, and so do the multipliers behind
  them. Without keeping constant registers the top had 50,163 cells and
  12,020 registers.
* The partition is within the plan at 26,397 cells before scan, hold and
  clock buffers.

Not checked
-----------

Every figure here is the synthesis estimate with ideal clocks and wires by
fan-out, and the macros have a typical view only.
