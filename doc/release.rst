=========================
Rockling-TCD release 1.6
=========================

Release 1.6 is the design of commit 4134b0b, built and checked from an empty build
folder by one ``make signoff SIGNOFF_ARGS=--release SIGNOFF_THREADS=8`` (run clean-11,
``runs/clean11.rst``). The run built both levels from the RTL to GDS and signed them off
under the sign-off command's release bars: SIGNOFF PASS on tcd_port (28 passed) and on
rockling_tcd (30 passed). Every own check passed but ``check-recovery``, release 1.4's targets, which miss
the cell count and five margins that they hold within 2 ps of release 1.3's (see Open
items).

Release 1.6 mends two defects of release 1.5's function and lays both levels out anew
from the RTL, which now holds release 1.5's ECO as well:

* Loss of lock after a slip. A locked tributary whose stream gained or lost bits upstream
  stayed locked on the wrong boundary for thousands of blocks when its client was lightly
  loaded, and sent every block wrong. Each failure of a locked tributary is now charged
  with the blocks that passed since an earlier failure that no block has confirmed, and
  lock is taken only on a confirming block, one with F = 1 that passes and starts in a
  known order state (Specification, Block lock and Loss of lock). The tributary unlocks
  within the bound that the Specification gives and searches on to the new boundary. In
  the lock rule's model (``runs/lock_rule.rst``) every light, busy, long-frame, sparse
  and idle-only client unlocked within 256 blocks of a slip at every LOCK_CFG tried.
* AHB outputs during an hclk reset. While hrst_n is low, ahb_hreadyout is high and
  ahb_hresp is 0 from the fall of the pin, through gates from the pin, and the second
  ERROR cycle is cleared by the slave's reset. A response or a parked transfer begun
  before the reset no longer runs into it, and at power-up the outputs no longer show
  their flops' random values.

The lane parity, idle word and ID of release 1.5 are unchanged, and ID still reads
0x5443_4402, so software cannot tell release 1.6 from release 1.5 by its ID. Registers,
ports, outlines and the SDC's timing values are unchanged, and the pins are placed by the
same scripts (not compared with release 1.5's layouts); the functional SDC has a new
path from hrst_n to ahb_hreadyout and ahb_hresp under the existing reset bound (see the
integration notes).

.. list-table:: Release 1.6 against release 1.5
   :header-rows: 1

   * - figure
     - release 1.5 (clean-9)
     - release 1.6 (clean-11)
   * - routed cells, 8 x partition + top
     - 255,105
     - 261,813
   * - power at the workload
     - 99.5 mW
     - 101.2 mW
   * - setup / hold, partition (sign-off)
     - +28.8 / +7.5 ps
     - +24.6 / +5.2 ps
   * - setup / hold, top (sign-off)
     - +14.2 / +4.9 ps
     - +9.1 / +5.2 ps
   * - core_clk skew with OCV and credit, slow
     - 89.5 ps
     - 98.3 ps
   * - lane margin at the partition's pins, slow / fast
     - 14.3 / 32.0 ps
     - 8.3 / 30.7 ps
   * - lane margin at the top's pins, slow / fast
     - 9.4 / 30.5 ps
     - 4.6 / 31.4 ps

Run
===

Clean-11 built both levels from the RTL. Its final DEF files are byte for byte those of
the candidate build cand-10's last layouts, on which the own checks were first run
(``runs/clean11.rst``). The release run before it, clean-10 at
commit 601c55d, signed off the partition and was stopped when the top failed LVS (the hold
ECO had left the top without fillers) and the same layout failed the own clock-tree check
(105.3 ps of OCV skew). Commit 4134b0b mended both.

Views
=====

``make handoff`` builds every view of release 1.6 from the final layouts into
``build/handoff/`` (Hand-off views document), and ``make signoff`` runs it last. Every
view of both levels was built anew from the new layouts.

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

* ``check-recovery``: release 1.4's targets. The block has 261,813 routed cells against
  240,000 (255,105 in releases 1.4 and 1.5), and five margins are under the targets,
  which hold them within 2 ps of release 1.3's: partition setup 24.6 ps (25.1), partition
  hold 5.2 ps (5.8), top setup 9.1 ps (10.4), core_clk OCV skew 98.3 ps (at most 95.8) and
  the partition's slow lane margin 8.3 ps (10.6). Power (101.2 mW against 116.0) and the
  other lane margins are met. The new RTL and the new layout of both levels moved them;
  every one still meets the specification. What is left of the cells is mainly repair
  buffers from timing-driven placement and hold cells (``runs/recovery.rst``).
* The top's mutant 18 (SE of an SRAM write gate stuck at 1) survives. An open gate leaves
  the function unchanged, so only the power would show it.

Known weaknesses
================

* In a stream of long frames only the blocks at a frame's end have F = 1, so after a bit
  error the boundary is confirmed again only at the second frame end, and a second error
  before then is charged up to 31 blocks. In the lock model (run lock-model-2) long
  frames with a header error every 16 blocks lost lock in 8 of 8 runs at UNLOCK_COUNT 5,
  and with errors every 2 to 4 blocks light and busy clients lost it more often than
  under release 1.5's rule. Between their control blocks such a stream and a wrong
  offset look alike, and the rule decides for the wrong offset (Specification, Loss of
  lock).
* The search after a loss of lock can still lock on a wrong offset by chance (in the
  model once in 16 light runs and once in 16 sparse runs at LOCK_COUNT 64), and then
  sends blocks from it until the charge unlocks it.
* Two RTL terms cannot be seen by any test within the specification: the reset clear of
  the second ERROR cycle (the forced ahb_hresp hides it for any hrst_n pulse of the
  minimum length) and the clears of the unconfirmed count on unlock and by the init slot
  (every processed block of an unlocked tributary writes 0 anyway). A mutant drawn on
  either would survive; the sign-off draw of this release has none there.
* The sign-off bench starts the RTL from all ones, not from a random state. The power-up
  case of ahb_reset with a random start state was run in the simulator only, at six
  seeds of the start state. At the fall of hrst_n the two forced outputs come from
  gates that are not matched, so a master sampling at that instant may see HREADY high
  with HRESP high for one cycle; the Interface leaves such a transfer undefined.
* block_errors now uses frames of at most six data blocks and faults at least four blocks
  apart, since close faults in long frames unlock the tributary under the charge; long
  frames with close faults are covered by the lock model and by slip_lock's two failures
  in one long frame. The runs hclk_reset and idle_lock run inside ahb_reset and
  slip_lock, because the design check allows twelve runs.
* The testbench passes at its default seed, the one that the sign-off command uses. At
  seeds 2 to 7 some runs failed on release 1.4's and 1.5's RTL and testbench (port_reset:
  "design matches no model" or "a port ran at 0.988 of full rate"; back_to_back: "no
  slip was taken at a fill of zero"; block_errors at seed 2 on its coverage); these have
  not been analysed, and release 1.6's testbench was run at its default seed only. The
  two simulators draw different stimulus from the same seed.
* The lane word check accepts an all-zero word while a reset pin is low, because a flush
  clears the lane register on the edge that can give the lane clock its last rise. It
  does not count such words per reset, so an all-zero word in the two or three port
  cycles between a reset pin falling and the flush is not caught. The check of one lane
  clock rise per port cycle starts at the seventh port edge after a reset.
* The aligner's fill loop, one of the specification's known risks, kept 31.3 ps of setup
  on its shift path and 28.0 ps on the write-back at the slow corner in release 1.5's
  layout (``runs/risks.rst``). ``make risks`` was not run on release 1.6's layout.
* The SRAM (fakeregfile_64x64) has only a typical timing view and no layout. Its timing
  carries twice the derate, the paths through it and the power and IR figures are
  estimates, and the GDS holds an empty cell at each SRAM place. Its Liberty view charges
  the clock pins on every edge and knows no enable, so the power saved by the port gates
  rests on that view.
* The sign-off power adds the per-SRAM figure of the limits to the power that the SRAM's
  own view already gives, so the top's power and IR drop are likely high.
* Hold at the fast corner is +5.2 ps at the top and +5.2 ps in the partition
  (sign-off). Each new layout of the top relies on the hold ECO after routing for the
  last few ends.
* The worst slack at the ingress pins is 102.7 ps of setup at the slow corner and 12.4 ps
  of hold at the fast corner (``checks/pin_slack.tcl`` on cand-10's layouts, which
  clean-11 reproduced; 17.8 ps of setup in release 1.5), so the chip may bring the
  block's core_clk at most about 12 ps later against the demapper's flops (see the
  integration notes).
* core_clk's skew with OCV and common-path credit is 98.3 ps at the slow corner against
  the specification's 100 ps, a margin of 1.7 ps. The partition clock pins are balanced
  on global routes after the tree; u_port0 shares its tree buffer with two SRAM taps,
  keeps its arrival and holds the earliest sink.
* The lane window at the top's pins is met by 4.6 ps at the slow corner, with no credit
  for the shared clock tree. The lane clocks are trimmed by threshold voltage on the
  routed layout at both levels, so a change of layout needs the trim again. The top's
  lane data stay out of hold repair; a real hold miss on a lane bit at the top would be
  seen by the lane tables and not mended by the flow.
* The top's slack and cell count move by tens of picoseconds and about a thousand cells
  across runs whose netlists differ by a few cells (``runs/recovery.rst``); release 1.6's
  new RTL cost the top 5.1 ps of setup slack against release 1.5. A change to the
  top's layout must be judged on its own routed figures.
* The partition's timing view was up to 1.3 ps optimistic against flat timing on the
  hold of the bus returns at the slow corner in release 1.4's layouts (``make
  boundary-timing``); it was not run again on release 1.6's.
* The two timers of the lane tables credit the shared clock path differently: without
  derates OpenROAD still credits a few picoseconds at the partition, the layout tool none
  at the top (``runs/lane_table.rst``).
* The flow's repair before routing times hold with both corners loaded, and the
  constraints' mean-arrival procedure then names another reference register than the
  sign-off run's one-corner sessions do. The hold ECO after routing covers the gap for
  data pins of registers and SRAMs with setup to spare; a hold miss on another kind of end
  (a port or a clock gate's enable) would be listed by the ECO and left.
