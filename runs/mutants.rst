Mutants
=======

The sign-off command's mutant check was run on both levels with the twelve testbench
runs, once every run passed (``signoff run ... --only lock,design,bench,mutants -j 4``).
The partition draws its mutants from its own RTL and is tested where it stands, in the
top's testbench.

.. list-table::
   :header-rows: 1

   * - level
     - all modules (bar 85% of 30)
     - control logic (bar 70% of 20)
     - time
   * - tcd_port, first
     - 29 of 30
     - 16 of 20
     - 245 s
   * - rockling_tcd, first
     - 21 of 30 (70%), open
     - 17 of 20
     - 922 s
   * - rockling_tcd, better tests
     - 26 of 30 (86.7%)
     - 20 of 20
     - about 600 s
   * - tcd_port, better tests
     - 30 of 30
     - 18 of 20
     - a sweep of our own over the same mutant netlist, not the sign-off check

Survivors at the top, from ``build/signoff/.../mutants/mutants.csv``::

    3   rtl/tcd_pkg.sv:101: the case match for 'CLASS_D: next = ORDER_INSIDE;' stuck at 1 (u_port0.u_check.tail_state)
    4   rtl/tcd_ctrl_bind.sv:36: bit 0 of a constant inverted in 'if (!core_reset_n) begin' (g_entry[35].entry_port)
    14  rtl/tcd_port_link.sv:74: bit 4 of 'low_cycles + 5'd1' inverted (u_port7.u_link.low_cycles)
    17  rtl/tcd_ctrl_counter.sv:15: count[18] stuck at 0 (g_port[7].u_type_errors)
    18  rtl/tcd_reset_sync.sv:28: test_mode stuck at 0 (u_port3.u_link.u_port_reset_port)
    19  rtl/tcd_ctx_ram.sv:12: clock inverted at pin wclk of u_ctx_ram0.u_macro
    23  rtl/tcd_port_rebuild.sv:81: u_port7.u_rebuild.g_position[0].match[1] stuck at 0
    27  rtl/tcd_pkg.sv:93: bit 0 of the value after 'CLASS_S: next = ORDER_INSIDE;' inverted (u_port7.u_check.tail_error)
    28  rtl/tcd_pkg.sv:109: bit 1 of a constant inverted in 'CLASS_S: next = ORDER_INSIDE;' (u_port7.u_check.tail_state)

Survivors at the partition: the order rule's start class in P2 and P3 (two draws), the
port_up rise conditions (three draws: the FIFO-empty term, the 16-cycle term and the
port-side release synchronizer). Most of them point at the same gaps: the order check
inside a frame is not exercised at the partition's outputs, the exact rise of port_up is
not observed, the binding table's reset values are not read back, and a write on the
wrong edge of the context RAM clock does not change what the bench sees. The testbench then gained five tests, in the same twelve runs: the order check inside a
frame (24 blocks of mixed class on every locked tributary, so that every slot meets every
class in every order state), a read of all 64 BIND entries after a core reset, an AHB read
that meets a core reset, the exact first cycle in which a port takes blocks again after a
port reset (edge 22 after release on all eight ports), and port resets in test mode. The
top's draw then caught 26 of 30 and 20 of 20.

Four survivors are left at the top and two at the partition. Each has a reason why no
short test reaches it:

* 14: the inverted bit still takes ``low_cycles`` to 16 after exactly 16 steps, so port_up
  rises on the same edge.
* 17: bit 18 of a 32-bit TYPE_ERR counter matters only after 262,144 error blocks on one
  port, about 0.3 ms of traffic.
* 19: a write on the falling edge changes only a read of the same tributary one cycle
  later, which the aligner always takes from its residue bypass.
* 23: row 1 can name position 0 only with a POS that breaks the chain rule, and such a
  block becomes eight error blocks anyway.
* Partition 96 and 106: at the specified clock rates the port side leaves reset about
  11 core cycles after release and the FIFO is always empty after a flush, so the 16-cycle
  count alone decides when port_up rises. Only a stopped port clock, which the
  specification does not cover, would show either.

Release 1.4
-----------

The SRAM port clock gates (commit b5db833) changed the draw of the top in one place. The
sign-off command's mutant check at commit 9a28c84 (mutants 627 s) passed with four
survivors at the top: 14, 17 and 23 as above, and 18, which takes the place of 19 (the
write clock inverted, whose line the gates replaced)::

    18  rtl/tcd_clock_gate.sv:9: scan_en stuck at 1 at pin SE of u_ctx_ram4.u_write_gate.u_icg

* 18: with SE held high the write gate is always open, and the macro then sees every edge
  with wen_in as before, so the function is the unmutated design's. ``make
  check-ctx-ram-gate`` proves exactly this (the gated wrapper equals the plain one at
  scan_en 1). Only the power check sees it, so it stands in ``tb/pending``.

Release 1.5
-----------

The patched RTL of functional ECO 1 changes the draw of both levels. With the patch's
first testbench, ``signoff run ... --only lock,design,bench,mutants -j 4`` on both ECO
configurations left the top's four known survivors (14, 17, 18 and 23, with 18 at the
same pin under another net name) and three at the partition: 96 and 106 as above, and a
new one::

    109  rtl/tcd_port_check.sv:127: 'core_reset_core_n && port_reset_core_n' inverted in
         'order_state[t] <= tcd_pkg::ORDER_UNKNOWN', in the logic of u_check.order_state

In the mutated netlist the inverted term reaches only the clear of local tributary 6,
which it then clears in every cycle, so every block on local 6 is checked from the reset
state. block_errors had put its order faults on local numbers 0 and 1 alone. A mutant
made by hand that never clears the order state on a flush also passed every run. The
testbench part of the patch then gained two tests: block_errors sends an order error
that only the state carried from the previous block makes on every port and local
number, and port_reset resets a port while one of its tributaries is inside a frame and
then sends a first block that is legal only from the reset state.

.. list-table::
   :header-rows: 1

   * - level
     - all modules (bar 85% of 30)
     - control logic (bar 70% of 20)
     - mutant check
   * - tcd_port_eco1, first testbench
     - 30 of 30
     - 17 of 20
     - 221 s
   * - tcd_port_eco1, better tests
     - 30 of 30
     - 18 of 20
     - 180 s
   * - rockling_tcd_eco1, both
     - 26 of 30 (86.7%)
     - 20 of 20
     - 582 s, 562 s

The survivors left are release 1.4's: 14, 17, 23 and 18 at the top, 96 and 106 at the
partition, with the reasons given above.

Release 1.6
-----------

The new lock rule and the AHB outputs change the top's RTL, and the partition's RTL now
holds release 1.5's ECO. On the candidate build cand-10 (commit 6235bdb),
``signoff run ... --only design,bench,coverage,mutants,gatesim -j 6`` passed at both
levels. With the testbench as it was before slip_lock and ahb_reset, the top's draw first
left 24 of 30. Two tests then killed the two new survivors: a phase of slip_lock that
runs every tributary at UNLOCK_COUNT 3 (one tributary's unconfirmed-count bit), and a
phase of block_errors with order steps from UNKNOWN at every slot of every port (the
order step of port 7's check). Hand mutants of each new RTL line were also tried in the
simulator: every one is killed but the reset clear of error_last and the clears of the
unconfirmed count on unlock and by the init slot, which no test within the
specification can see (release note, Known weaknesses). None of them is in the draw.

.. list-table::
   :header-rows: 1

   * - level
     - all modules (bar 85% of 30)
     - control logic (bar 70% of 20)
     - mutant check
   * - tcd_port
     - 30 of 30
     - 18 of 20
     - 524 s
   * - rockling_tcd
     - 26 of 30 (86.7%)
     - 20 of 20
     - 634 s

The survivors are release 1.4's: 14, 17, 18 and 23 at the top, 96 and 106 at the
partition, with the reasons given above.

Release 1.7
-----------

The lock unit's cluster rule changes the top's RTL alone. The testbench gained the run
isolated_errors and its directed cases of the charge, which run inside slip_lock. Ten hand
mutants of the lock unit were run against isolated_errors in the simulator (the cluster
flag never set, set at a count of 1 or of 3, the count wrapping while clustered, the charge
wrapping at 32, the failure sum not saturated, a confirmation keeping the flag or the
count, the count set to 2 on a failure, the count saturating without a cluster), and every
one failed at least one case; so did commit 7036fc7's lock unit, which has no flag. Two
more, the flag's clears on unlock and by the init slot, are equivalent: every processed
block of an unlocked tributary writes the flag 0 (release note, Known weaknesses). The
sign-off draw, the same seed on the new RTL, put one mutant into the lock unit's new flops
(2, bit 3 of the 6-bit unconfirmed count of tributary 35 inverted), which slip_lock kills.

.. list-table::
   :header-rows: 1

   * - level
     - all modules (bar 85% of 30)
     - control logic (bar 70% of 20)
     - mutant check
   * - tcd_port
     - 30 of 30
     - 18 of 20
     - 273 s (CI)
   * - rockling_tcd
     - 26 of 30 (86.7%)
     - 20 of 20
     - 722 s (CI)

The survivors are release 1.4's: 14, 17, 18 and 23 at the top, 96 and 106 at the
partition, with the reasons given above. The figures are from the CI run at commit
866c795 (``runs/ci.rst``).
