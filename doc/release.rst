=========================
Rockling-TCD release 1.7
=========================

Release 1.7 is the design of commit 3c3b69c, built and checked from an empty build
folder by one ``make signoff SIGNOFF_ARGS=--release SIGNOFF_THREADS=8`` (run clean-12,
``runs/clean12.rst``). The run built both levels from the RTL to GDS and signed them off
under the sign-off command's release bars: SIGNOFF PASS on tcd_port (28 passed) and on
rockling_tcd (30 passed). Every own check passed but ``check-recovery``, release 1.4's
targets, which miss the cell count and four margins that they hold within 2 ps of release
1.3's (see Open items).

Release 1.7 mends one defect of release 1.6's block lock. A tributary locked on its true
boundary lost its lock at isolated bit errors when its client sent long frames: with
errors about 100 blocks apart every such tributary unlocked at the second error, at any
UNLOCK_COUNT, and a third error during the wait for a confirming block then moved it off
its true boundary. Release 1.6 charged a failure the blocks since an earlier unconfirmed
failure however far back it lay, up to 31, and in long frames the boundary is confirmed
again only at the second frame end after an error.

A failure 64 or more blocks after the previous unconfirmed one is now charged 1, unless
the failures before it have clustered, that is one came 2 to 63 blocks after the one
before it (Specification, Block lock and Loss of lock). Failures at least 64 blocks apart
never unlock a tributary at UNLOCK_COUNT 2 or more, whatever the frame length, as in
release 1.5, and bit errors at least 65 blocks apart never unlock at 3 or more. Failures
closer together with no confirming block between them are charged as in release 1.6. The
lock unit holds a 6-bit unconfirmed count and a cluster flag for each tributary (128
flops more than release 1.6). The new testbench run isolated_errors (also the last part of
slip_lock) runs the case as reported and directed cases of the charge's boundaries; it
fails on release 1.6's lock unit and passes now.

The rule costs some of release 1.6's speed after a slip. Light, busy, long-frame and
idle-only clients unlock as under release 1.6 in most runs of the lock model, but a
client whose failures at a wrong offset come 64 or more blocks apart looks like isolated
bit errors and has no bound (Known weaknesses). The testbench's slip cases (four light
clients at LOCK_CFG (64, 31) and (64, 16), unlock within 320 blocks) pass.

Only the top changed. The partition was rebuilt from the same RTL into release 1.6's
layout: its DEF, netlist, LEF and Liberty views are byte for byte release 1.6's, and its
GDS and SPEF differ only in their date stamps. Ports, registers, outlines, the SDC and the ID are unchanged, and
ID still reads 0x5443_4402, so software cannot tell release 1.7 from releases 1.5 and 1.6
by its ID.

.. list-table:: Release 1.7 against release 1.6
   :header-rows: 1

   * - figure
     - release 1.6 (clean-11)
     - release 1.7 (clean-12)
   * - isolated F errors 90 to 110 blocks apart in long frames, UNLOCK_COUNT 16 and 31
     - every tributary unlocked at the second error (lock model: 16 of 16 runs)
     - no lock loss (testbench: 8 tributaries; lock model: 0 of 16 runs)
   * - routed cells, 8 x partition + top
     - 261,813 (27,941 and 38,285)
     - 264,144 (27,941 and 40,616)
   * - power at the workload
     - 101.2 mW
     - 102.1 mW
   * - setup / hold, partition (sign-off)
     - +24.6 / +5.2 ps
     - +24.6 / +5.2 ps
   * - setup / hold, top (sign-off)
     - +9.1 / +5.2 ps
     - +9.1 / +6.3 ps
   * - core_clk skew with OCV and credit, slow
     - 98.3 ps
     - 93.4 ps
   * - lane margin at the partition's pins, slow / fast
     - 8.3 / 30.7 ps
     - 8.3 / 30.7 ps
   * - lane margin at the top's pins, slow / fast
     - 4.6 / 31.4 ps
     - 8.5 / 32.6 ps

Run
===

Clean-12 built both levels from the RTL. Its partition is release 1.6's (above), and its
top's final DEF is byte for byte that of the candidate build cand-11, on which the
sign-off record and the own checks were first run (``runs/clean12.rst``).

Views
=====

``make handoff`` builds every view of release 1.7 from the final layouts into
``build/handoff/`` (Hand-off views document), and ``make signoff`` runs it last. The
top's views are new. The partition's are those of release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Views
   * - rockling_tcd
     - merged GDS (partitions in, each SRAM an empty cell), LEF, Liberty at the slow,
       typical and fast corners (one session a corner, no driving cells, timed on the
       final layout extracted as sign-off extracts it), netlist, SPEF of each extracted
       corner, SDC of the func and shift modes
   * - tcd_port
     - LEF, Liberty at the three corners (likewise), netlist, SPEF of each corner, SDC of
       both modes

Open items
==========

``tb/pending`` lists two items, both outside the sign-off command's checks and both
carried from release 1.4:

* ``check-recovery``: release 1.4's targets. The block has 264,144 routed cells against
  240,000 (255,105 in releases 1.4 and 1.5), and four margins are under the targets,
  which hold them within 2 ps of release 1.3's: partition setup 24.6 ps (25.1), partition
  hold 5.2 ps (5.8), top setup 9.1 ps (10.4) and the partition's slow lane margin 8.3 ps
  (10.6). Power (102.1 mW against 116.0), the core_clk OCV skew (93.4 ps, at most 95.8)
  and the other lane margins are met. Every one still meets the specification. What is
  left of the cells is mainly repair buffers from timing-driven placement and hold cells
  (``runs/recovery.rst``).
* The top's mutant 18 (SE of an SRAM write gate stuck at 1) survives. An open gate leaves
  the function unchanged, so only the power would show it.

Known weaknesses
================

* No bound holds after a slip while a client's failures at the wrong offset come 64 or
  more blocks apart, since they then look like isolated bit errors. In 6,000 slips of
  the lock model at LOCK_CFG (64, 31) (run lock-model-4) light clients unlocked within
  383 blocks, 2 of them after more than 320 and 107 later than under release 1.6, and of
  clients with 100 to 200 idle blocks between short frames 676 were still locked 320
  blocks after the slip, some after 1,500 (release 1.6: 25, the slowest at 539). A sparse
  client is back to release 1.5's 1,324 blocks. We found no rule that sees only the sync
  test and keeps both the tolerance and release 1.6's unlock times.
* In long frames, errors 2 to 63 blocks apart with no confirming block between them are
  charged their distance, so errors 32 to 40 blocks apart unlock at any UNLOCK_COUNT (16
  of 16 model runs), where release 1.5 kept the lock from UNLOCK_COUNT 3. Single bit
  errors exactly 64 blocks apart can give failures 63 apart, which unlock too. Once the
  failures have clustered, one more error before the next confirming block (up to two
  frame lengths away) unlocks at any UNLOCK_COUNT. A bit error that clears F between two
  long frames can join their all-data runs past 255 blocks, and the tributary then
  unlocks once UNLOCK_COUNT of the failures beyond fall in one window.
* The search after a loss of lock can still lock on a wrong offset by chance (in the
  model once in 16 light runs and once in 16 sparse runs at LOCK_COUNT 64), and then
  sends blocks from it until the charge unlocks it.
* Three RTL terms cannot be seen by any test within the specification: the reset clear of
  the second ERROR cycle (the forced ahb_hresp hides it for any hrst_n pulse of the
  minimum length) and the clears of the unconfirmed count and of the cluster flag on
  unlock and by the init slot (every processed block of an unlocked tributary writes 0
  anyway). A mutant drawn on any of them would survive; the sign-off draw of this
  release has none there.
* The directed cases of the charge run at UNLOCK_COUNT 16 only, so a charge of 16 to 31
  cannot be told apart there (a charge capped at 30 would pass), and the held count of
  a cluster is reached in one case.
* The sign-off bench starts the RTL from all ones, not from a random state. The power-up
  case of ahb_reset with a random start state was run in the simulator only, at six
  seeds of the start state. At the fall of hrst_n the two forced outputs come from
  gates that are not matched, so a master sampling at that instant may see HREADY high
  with HRESP high for one cycle; the Interface leaves such a transfer undefined.
* block_errors now uses frames of at most six data blocks and faults at least four blocks
  apart, since close faults in long frames unlock the tributary under the charge; long
  frames with close faults are covered by the lock model and by slip_lock's two failures
  in one long frame. The runs hclk_reset, idle_lock and isolated_errors run inside
  ahb_reset and slip_lock, because the design check allows twelve runs.
* The testbench passes at its default seed, the one that the sign-off command uses. At
  seeds 2 to 7 some runs failed on release 1.4's and 1.5's RTL and testbench (port_reset:
  "design matches no model" or "a port ran at 0.988 of full rate"; back_to_back: "no
  slip was taken at a fill of zero"; block_errors at seed 2 on its coverage); these have
  not been analysed, and release 1.7's testbench was run at its default seed only. The
  two simulators draw different stimulus from the same seed.
* The lane word check accepts an all-zero word while a reset pin is low, because a flush
  clears the lane register on the edge that can give the lane clock its last rise. It
  does not count such words per reset, so an all-zero word in the two or three port
  cycles between a reset pin falling and the flush is not caught. The check of one lane
  clock rise per port cycle starts at the seventh port edge after a reset.
* The aligner's fill loop, one of the specification's known risks, kept 31.3 ps of setup
  on its shift path and 28.0 ps on the write-back at the slow corner in release 1.5's
  layout (``runs/risks.rst``). ``make risks`` was not run on release 1.6's or 1.7's
  layouts.
* The SRAM (fakeregfile_64x64) has only a typical timing view and no layout. Its timing
  carries twice the derate, the paths through it and the power and IR figures are
  estimates, and the GDS holds an empty cell at each SRAM place. Its Liberty view charges
  the clock pins on every edge and knows no enable, so the power saved by the port gates
  rests on that view.
* The sign-off power adds the per-SRAM figure of the limits to the power that the SRAM's
  own view already gives, so the top's power and IR drop are likely high.
* Hold at the fast corner is +6.3 ps at the top and +5.2 ps in the partition
  (sign-off). Each new layout of the top relies on the hold ECO after routing for the
  last few ends.
* The worst slack at the ingress pins is 87.5 ps of setup at the slow corner and 5.4 ps
  of hold at the fast corner (``checks/pin_slack.tcl`` on cand-11's top, which clean-12
  reproduced; 102.7 and 12.4 ps in release 1.6), so the chip may bring the block's
  core_clk at most about 5 ps later against the demapper's flops (see the integration
  notes).
* core_clk's skew with OCV and common-path credit is 93.4 ps at the slow corner against
  the specification's 100 ps, a margin of 6.6 ps (1.7 ps in release 1.6, on another
  layout of the top). The partition clock pins are balanced on global routes after the
  tree, and the figure moves by several picoseconds from one layout of the top to the
  next.
* The lane window at the top's pins is met by 8.5 ps at the slow corner, with no credit
  for the shared clock tree. The lane clocks are trimmed by threshold voltage on the
  routed layout at both levels, so a change of layout needs the trim again. The top's
  lane data stay out of hold repair; a real hold miss on a lane bit at the top would be
  seen by the lane tables and not mended by the flow.
* The top's slack and cell count move by tens of picoseconds and about a thousand cells
  across runs whose netlists differ by a few cells (``runs/recovery.rst``); release 1.6's
  new RTL cost the top 5.1 ps of setup slack against release 1.5, and release 1.7's
  kept it at 9.1 ps. A change to the
  top's layout must be judged on its own routed figures.
* The partition's timing view was up to 1.3 ps optimistic against flat timing on the
  hold of the bus returns at the slow corner in release 1.4's layouts (``make
  boundary-timing``); it was not run again on release 1.6's or 1.7's.
* The two timers of the lane tables credit the shared clock path differently: without
  derates OpenROAD still credits a few picoseconds at the partition, the layout tool none
  at the top (``runs/lane_table.rst``).
* The flow's repair before routing times hold with both corners loaded, and the
  constraints' mean-arrival procedure then names another reference register than the
  sign-off run's one-corner sessions do. The hold ECO after routing covers the gap for
  data pins of registers and SRAMs with setup to spare; a hold miss on another kind of end
  (a port or a clock gate's enable) would be listed by the ECO and left.
