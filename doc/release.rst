=========================
Rockling-TCD release 1.4
=========================

Release 1.4 is the design of commit 11b7367, built and checked from an empty build
folder by one ``make signoff SIGNOFF_ARGS=--release`` (run clean-7, ``runs/clean7.rst``),
which applies the sign-off command's release bars to both levels. Both levels are signed
off: the sign-off command ended SIGNOFF PASS on tcd_port and on rockling_tcd. Every own
check passed except the check of the release's cell target, which stands open (see Open
items).

Release 1.4 recovers area and power from release 1.3 with the function, the outlines and
the margins kept (``runs/recovery.rst``). The record Cells and power by class and unit
(``runs/breakdown.rst``) shows where both went before and after.

* The partition takes its bus inputs with a minimum input delay of 30 ps at its mean clock
  arrival, in place of 0 ps. The figure is measured from the top's layout, where the bus
  changes no earlier than 34.2 ps after a copy's mean clock arrival (constraints document,
  Partition bus). The partition's hold cells went from 1,834 to 934 and its cells from
  28,099 to 27,198.
* Each port of the nine context SRAMs is clocked through a clock gate with the port's own
  enable (``rtl/tcd_ctx_ram.sv``, the one RTL change since release 1.0). The macro's clock
  pins drew their full power on every edge, enabled or not. ``make check-ctx-ram-gate``
  proves the gated wrapper equivalent to the plain one at full size.
* The top keeps its lane data out of hold repair, which had buffered lane bits against
  hold misses that only the estimated wires showed. No lane bit carries a delay cell now,
  and the lane window at the top's pins has 9.4 / 30.5SLOW ps of margin at the slow corner
  (5.2 ps in release 1.3).
* The ingress hold step's second pass can put a cell ahead of its first one, and the clock
  tree check compares the common-path credit on paths that start at registers.

.. list-table:: Release 1.4 against release 1.3
   :header-rows: 1

   * - figure
     - release 1.3 (clean-6)
     - release 1.4 (clean-7)
   * - routed cells, 8 x partition + top
     - 263,168
     - 255,105
   * - power at the workload
     - 119.7 mW
     - 99.5 mW
   * - setup / hold, partition (sign-off)
     - +27.1 / +7.8 ps
     - +28.8 / +7.5 ps
   * - setup / hold, top (sign-off)
     - +12.4 / +5.7 ps
     - +14.2 / +4.9 ps
   * - core_clk skew with OCV and credit, slow
     - 93.8 ps
     - 89.5 ps
   * - lane margin at the partition's pins, slow / fast
     - 12.6 / 30.6 ps
     - 14.3 / 32.0 ps
   * - lane margin at the top's pins, slow / fast
     - 5.2 / 28.4 ps
     - 9.4 / 30.5 ps

Run
===

Clean-7 rebuilt both levels from the RTL. Its final DEFs are byte for byte those of run
cand-7, the candidate build from which ``runs/signoff.csv`` was recorded before it.

.. list-table:: Verdicts of run clean-7
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - sign-off command, tcd_port, with ``--release``
     - SIGNOFF PASS (setup +28.8 ps, hold +7.5 ps)
   * - sign-off command, rockling_tcd, with ``--release``
     - SIGNOFF PASS (setup +14.2 ps, hold +4.9 ps, power 99.5 mW)
   * - project's own checks
     - every check passes but ``check-recovery`` (cells), which is listed: the clock trees,
       flat timing, the lane tables at both levels, scan shift, the four-state reset check,
       floorplan rules, layout figures, the latency and the SRAM gate proof
   * - hand-off views
     - all views built, the merged GDS and the pins of every view checked

Views
=====

``make handoff`` builds every view into ``build/handoff/`` (Hand-off views document).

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

``tb/pending`` lists two items, both outside the sign-off command's checks:

* ``check-recovery``: the block has 255,105 routed cells against the release's target of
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
