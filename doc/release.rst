=========================
Rockling-TCD release 1.5
=========================

Release 1.5 is the design of commit 0222718, built and checked from an empty build
folder by one ``make signoff SIGNOFF_ARGS=--release SIGNOFF_THREADS=8`` (run clean-9,
``runs/clean9.rst``). The run rebuilt release 1.4's layouts, found them equal to their
recorded checksums, applied functional ECO 1 to both levels and signed off the ECO'd
layouts under the sign-off command's release bars: SIGNOFF PASS on tcd_port_eco1 and on
rockling_tcd_eco1. Every own check passed except the cell target of release 1.4, which
stays open (see Open items).

Release 1.5 changes the function in two places, by ECO on release 1.4's routed layouts
(``runs/eco1.rst``, ``eco/README.rst``):

* Odd lane parity. The XOR of w[35:0] and parity 0 is 1, and so is the XOR of w[69:36]
  and parity 1, on every word that a running port sends. A running port with no block
  to send sends the idle word (lanes 0 to 2 at 0, lane 3 at 0x30000). A port in reset
  still sends zero with its lane clocks high.
* ID revision 2. ID reads 0x5443_4402 (0x5443_4401 in release 1.4).

The ECO replaced two gates in the partition (two AND2 gates before the parity registers
by AOI21 gates that also take the flush net) and two at the top (the ID term of read data
moved from bit 0 to bit 1). No other cell moved, the clock trees, pins, outlines and
scan chains are release 1.4's, and every margin of release 1.4 is kept to the tenth of a
picosecond.

.. list-table:: Release 1.5 against release 1.4
   :header-rows: 1

   * - figure
     - release 1.4 (clean-7)
     - release 1.5 (clean-9)
   * - ID, lane parity, empty FIFO
     - 0x5443_4401, even, all-zero word
     - 0x5443_4402, odd, idle word
   * - routed cells, 8 x partition + top
     - 255,105
     - 255,105
   * - power at the workload
     - 99.5 mW
     - 99.5 mW
   * - setup / hold, partition (sign-off)
     - +28.8 / +7.5 ps
     - +28.8 / +7.5 ps
   * - setup / hold, top (sign-off)
     - +14.2 / +4.9 ps
     - +14.2 / +4.9 ps
   * - core_clk skew with OCV and credit, slow
     - 89.5 ps
     - 89.5 ps
   * - lane margin at the partition's pins, slow / fast
     - 14.3 / 32.0 ps
     - 14.3 / 32.0 ps
   * - lane margin at the top's pins, slow / fast
     - 9.4 / 30.5 ps
     - 9.4 / 30.5 ps

Run
===

Clean-9 rebuilt release 1.4 from the RTL, then the ECO. Its ECO'd DEF files are byte for
byte those of the candidate build cand-8, from which ``runs/signoff.csv`` was recorded
before it. The release run before it, clean-8 at commit 783ba4e, gave the same sign-off
verdicts, but four own checks failed there for want of files that the candidate build had
held from release 1.4's own checks. Commit 0222718 mended the two make rules at fault.

.. list-table:: Verdicts of run clean-9
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - release 1.4's start
     - synthesized netlists and final DEF files equal to ``eco/start.sha256``
   * - sign-off command, tcd_port_eco1, with ``--release``
     - SIGNOFF PASS (setup +28.8 ps, hold +7.5 ps, [frozen] 2 cells added, 2 removed)
   * - sign-off command, rockling_tcd_eco1, with ``--release``
     - SIGNOFF PASS (setup +14.2 ps, hold +4.9 ps, power 99.5 mW, [frozen] 2 cells added,
       2 removed)
   * - project's own checks on the ECO'd layouts
     - every check passes but ``check-recovery`` (cells), which is listed: the ECO's
       targets, the scan chain order against release 1.4, the clock trees, flat timing,
       the lane tables at both levels, scan shift, the four-state reset check, floorplan
       rules, layout figures, the latency and the SRAM gate proof
   * - hand-off views
     - all views built from the ECO'd layouts, the merged GDS and the pins of every view
       checked

Release 1.4's configurations stay in ``signoff/`` and run with ``make signoff-1.4``.
Release 1.4 itself is recorded in ``runs/clean7.rst`` and in the releases before it.

Views
=====

``make handoff-eco`` builds every view of release 1.5 from the ECO'd layouts into
``build/eco1/handoff/`` (Hand-off views document), and ``make signoff`` runs it last.
Every view of both levels differs from release 1.4's but the LEF files and the SDC.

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
carried from release 1.4, which the ECO leaves as they were:

* ``check-recovery``: the block has 255,105 routed cells against release 1.4's target of
  240,000. The bus budget took most of the 8,063 cells that came off. Three more ways
  were tried and each cost a margin (``runs/recovery.rst``): keeping no buffers from
  timing-driven placement at the partition (lane setup) and at the top (setup at global
  routing), and repairing the partition's hold on global routes only (lane setup). What
  is left is mainly some 2,300 repair buffers a partition and 8,000 at the top from
  timing-driven placement, and about 900 hold cells a partition.
* The top's mutant 18 (SE of an SRAM write gate stuck at 1) survives. An open gate leaves
  the function unchanged, so only the power would show it.

The items open in release 1.0 (static IR drop of the top, 4.70%, and core_clk skew with
OCV, 129.0 ps) were closed in release 1.1 and stay closed.

Known weaknesses
================

* The testbench passes at its default seed, the one that the sign-off command uses. At
  seeds 2 to 7 some runs fail on release 1.4's RTL and testbench as on release 1.5's
  (port_reset: "design matches no model" or "a port ran at 0.988 of full rate";
  back_to_back: "no slip was taken at a fill of zero"; block_errors at seed 2 on its
  coverage). These failures were seen with release 1.5's testbench work and have not
  been analysed.
* The lane word check accepts an all-zero word while a reset pin is low, because a flush
  clears the lane register on the edge that can give the lane clock its last rise. It
  does not count such words per reset, so an all-zero word in the two or three port
  cycles between a reset pin falling and the flush is not caught. The check of one lane
  clock rise per port cycle starts at the seventh port edge after a reset.
* The new order checks of block_errors and port_reset were tried at seeds 1 to 4 and at
  the default clock period only.
* The aligner's fill loop, one of the specification's known risks, keeps 31.3 ps of setup
  on its shift path and 28.0 ps on the write-back at the slow corner (114.6 and 71.5 ps in
  release 1.3). The margins moved with release 1.4's new layout, not with the ECO
  (``runs/risks.rst``).
* The ECO stages name no cell, but they expect the netlist around the changed registers
  to look as it does in release 1.4 (an AND2 behind an even count of inverters before
  each parity register, an OA331 with the ID net at C1 in bit 0, an inverter of its own
  before bit 1's response mux) and stop with an error otherwise. They serve release
  1.4's databases, whose checksums they compare first, and no other.

* The SRAM (fakeregfile_64x64) has only a typical timing view and no layout. Its timing
  carries twice the derate, the paths through it and the power and IR figures are
  estimates, and the GDS holds an empty cell at each SRAM place. Its Liberty view charges
  the clock pins on every edge and knows no enable, so the power saved by the port gates
  rests on that view.
* The sign-off power adds the per-SRAM figure of the limits to the power that the SRAM's
  own view already gives, so the top's power and IR drop are likely high.
* Hold at the fast corner is 4.9 ps at the top (sign-off, u_ingress.r0_data[164] into
  u_aligner.r1_data[164]; 5.7 ps in release 1.3). The ingress delay cells are sized after
  the clock tree on placement estimates and again on global routes, and each new layout of
  the top relies on the hold ECO after routing for the last few ends.
* The ingress setup at the slow corner is 17.8 ps at in_trib[0] (78.1 ps in release 1.3):
  hold repair on global routes put a 77 ps delay cell (HB3) on that input. The chip may
  therefore bring the block's core_clk at most about 17 ps earlier against the demapper's
  flops (see the integration notes).
* core_clk's skew with OCV and common-path credit is 89.5 ps at the slow corner against
  the specification's 100 ps (93.8 ps in release 1.3), a margin of 10.5 ps.
* The lane window at the top's pins is met by 9.4 ps at the slow corner (5.2 ps in release
  1.3), with no credit for the shared clock tree. The lane clocks are trimmed by threshold
  voltage on the routed layout at both levels, so a change of layout needs the trim again.
  The top's lane data stay out of hold repair; a real hold miss on a lane bit at the top
  would be seen by the lane tables and not mended by the flow.
* The top's global-route slack moved by tens of picoseconds across runs whose netlists
  differed by a few cells (top-route-21 to top-route-26), and the top's cell count by
  about 1,000 across the runs of ``runs/recovery.rst``. A change to the top's layout must
  be judged on its own routed figures.
* The partition's timing view is up to 1.3 ps optimistic against flat timing, on the hold
  of the bus returns at the slow corner, and 1.2 ps on bus input setup (``make
  boundary-timing`` on cand-7's layouts, which clean-7 reproduced; 1.2 ps in release 1.3).
  On the bus inputs' hold it is 1.7 to 1.9 ps pessimistic. At the scan inputs the view is
  up to 121.5 ps optimistic on setup in shift mode. The check reports these differences
  and judges only that every group is timed on both sides.
* The two timers of the lane tables credit the shared clock path differently: without
  derates OpenROAD still credits 4.1 to 4.6 ps at the partition, the layout tool none at
  the top (``runs/lane_table.rst``).
* Some 2,300 repair buffers in each partition and 8,400 at the top come from
  timing-driven placement, and about 900 hold cells remain in each partition. Placing
  without the buffers cost the lanes or the ingress in every try (``runs/recovery.rst``),
  so the cell target stays open.
* The flow's repair before routing times hold with both corners loaded, and the
  constraints' mean-arrival procedure then names another reference register than the
  sign-off run's one-corner sessions do. The hold ECO after routing covers the gap for
  data pins of registers and SRAMs with setup to spare; a hold miss on another kind of end
  (a port or a clock gate's enable) would be listed by the ECO and left.
