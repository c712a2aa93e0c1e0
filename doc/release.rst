=========================
Rockling-TCD release 1.3
=========================

Release 1.3 is the design of commit 5668efa, built and checked from an empty build folder
by one ``make signoff SIGNOFF_ARGS=--release`` (run clean-6, ``runs/clean6.rst``), which
applies the sign-off command's release bars to both levels. Both levels are
signed off: the sign-off command ended SIGNOFF PASS on tcd_port and on rockling_tcd, and
every one of the project's own checks passed.

Release 1.3 comes from the same RTL as releases 1.0 to 1.2, and its partition is release
1.2's byte for byte. It changes the top's flow in three places (``runs/top_route.rst``,
ingress hold cells ahead of the fork):

* After the clock tree, delay cells go on each demapper data input ahead of its fork to
  R0 and the two skid entries, and before R0's mux input on the skid entries' path into
  R0 (``flow/scripts/top_post_cts.tcl``). Hold repair had bought the same delay at each
  register's own data pin. The top's hold cells went from 2,758 to 1,881 (772 of them
  from this step) and its cells from 39,255 to 38,376.
* The hold ECO on the routed top now also takes SRAM data pins.
* The ECO's incremental placement and routing are called through a hook among the tool
  files, so that every flow script is plain OpenROAD Tcl. The layout is the same.

Slack is as in release 1.2: top setup +12.4 ps and hold +5.7 ps (sign-off, +5.6 ps in
release 1.2), the flow's own final report +10.8 ps and +5.4 ps.

Run
===

Clean-6 rebuilt both levels from the RTL. Its final DEFs are byte for byte those of runs
port-route-8 (partition) and top-route-29 (top), so figures from those runs apply to the
release too.

.. list-table:: Verdicts of run clean-6
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - sign-off command, tcd_port, with ``--release``
     - SIGNOFF PASS, 28 passed (setup +27.1 ps, hold +7.8 ps)
   * - sign-off command, rockling_tcd, with ``--release``
     - SIGNOFF PASS, 30 passed (static IR drop 1.45%, setup +12.4 ps, hold +5.7 ps)
   * - project's own checks
     - every check passes: the clock trees (core_clk 93.8 ps with OCV and common-path
       credit at the slow corner), flat timing, the lane tables at both levels (top's pins
       5.2 ps slow), scan shift, the four-state reset check, floorplan rules, layout
       figures and the latency
   * - hand-off views
     - all views built, the merged GDS and the pins of every view checked (GDS PASS, PINS
       PASS at both levels)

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

None: the list of open items (``tb/pending``, formerly ``signoff/pending``) is empty, as in
releases 1.1 and 1.2. The items open in release
1.0 (static IR drop of the top, 4.70%, and core_clk skew with OCV, 129.0 ps) were closed in
release 1.1 and stay closed: 1.45% and 93.8 ps in clean-6.

Known weaknesses
================

* The SRAM (fakeregfile_64x64) has only a typical timing view and no layout. Its timing
  carries twice the derate, the paths through it and the power and IR figures are
  estimates, and the GDS holds an empty cell at each SRAM place.
* Hold at the fast corner is 5.7 ps at the top (sign-off, u_aligner.r1_data[235] into an
  SRAM data input), and the ingress inputs keep at least 5.4 ps (``make pin-slack``). The
  ingress delay cells are sized after the clock tree on placement estimates and again on
  global routes, which differed by up to 14 ps on these paths; at global route of
  top-route-29 215 ends were still under the flow's 5 ps margin, and the flow's repair
  there mends none of them (RSZ-0064). After routing and extraction 7 were left, which the
  hold ECO took, so each new layout of the top relies on the ECO. The chip may add at most
  about 5 ps of lateness to the block's core_clk against the demapper's flops at the
  ingress pins.
* core_clk's skew with OCV and common-path credit is 93.8 ps at the slow corner against
  the specification's 100 ps (91.4 ps in release 1.2, 85.7 ps in release 1.1), a margin of
  6.2 ps.
* The lane window at the top's pins is met by 5.2 ps at the slow corner (run clean-6),
  with no credit for the shared clock tree. The lane clocks are trimmed by threshold
  voltage on the routed layout at both levels, so a change of layout needs the trim again.
* The top's global-route slack moved between -2.9 and -35.5 ps across runs whose netlists
  differed by a few cells (top-route-21 to top-route-26), and detailed routing of three of
  them left violations. The released layout is one that closed; a change to the top's
  layout must be judged on its own routed figures.
* The partition's timing view is up to 1.2 ps optimistic on bus input setup and on the
  hold of the bus returns against flat timing (``runs/handoff.rst``, on the layouts of
  clean-6 as of clean-5; 3.2 ps in release 1.1, before the views were written on the
  sign-off extraction).
* The two timers of the lane tables credit the shared clock path differently: without
  derates OpenROAD still credits 4.1 to 4.6 ps at the partition, the layout tool none at
  the top (``runs/lane_table.rst``).
* The sign-off power adds the per-SRAM figure of the limits to the power that the SRAM's
  own view already gives, so the top's power and IR drop are likely high.
* About 1,180 of the top's 1,881 hold cells sit in front of the ingress registers (772 at
  the inputs and before R0's mux, 309 before the skid buffer and 95 before R0, run
  clean-6; about 1,700 of 2,758 in release 1.2), the cost of a 0 ps minimum input delay at
  the mean clock arrival with no common-path credit for such an input
  (``runs/top_route.rst``). Of the 470 hold cells before the dispatch unit, 437 delay
  the path from R5 into the bus registers, which keeps a median hold slack of 33.2 ps at
  the fast corner after routing (12.0 ps at least, margin 5 ps): the repair after the
  clock tree sizes them on placement estimates and overshoots. The aligner's 154 hold
  cells have not been read.
* The flow's repair before routing times hold with both corners loaded, and the
  constraints' mean-arrival procedure then names another reference register than the
  sign-off run's one-corner sessions do. The hold ECO after routing covers the gap for
  data pins of registers and SRAMs with setup to spare; a hold miss on another kind of end
  (a port or a clock gate's enable) would be listed by the ECO and left (none in clean-6).
