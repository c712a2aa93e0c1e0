=========================
Rockling-TCD release 1.2
=========================

Release 1.2 is the design of commit 1660fd8, built and checked from an empty build folder
by one ``make signoff SIGNOFF_ARGS=--release`` (run clean-5, ``runs/clean5.rst``), which
applies the sign-off command's release bars to both levels. Both levels are
signed off: the sign-off command ended SIGNOFF PASS on tcd_port and on rockling_tcd, and
every one of the project's own checks passed.

Release 1.2 comes from the same RTL as releases 1.0 and 1.1 (run clean-4). It changes the
flow in two places (``runs/top_route.rst``, the flow's extraction and a hold ECO at the
fast corner):

* The final stage of each level is extracted as the sign-off run extracts it
  (``flow/scripts/extract.tcl``), and the lane trims, the final timing reports and the
  views read that extraction. The layout tool's own extraction, used until release 1.1,
  differed from sign-off's and left the partition's view up to 3.2 ps optimistic.
* A scripted hold ECO on the routed top (``flow/scripts/hold_eco.tcl``) times it with the
  fast corner alone, as sign-off does, and puts a delay cell before each register data pin
  under the flow's 5 ps hold margin (42 cells, all before ingress registers).

The top was built again from synthesis on the new partition views. Hold at the top rose
from +0.3 ps to +5.6 ps and setup from +8.4 ps to +12.4 ps (sign-off); the flow's own
final report now lies within 1.6 ps (setup) and 0.6 ps (hold) of sign-off, where it was
5.4 ps apart on hold.

Run
===

Clean-5 rebuilt both levels from the RTL. Its final DEFs are byte for byte those of runs
port-route-8 (partition) and top-route-28 (top), so figures from those runs apply to the
release too.

.. list-table:: Verdicts of run clean-5
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - sign-off command, tcd_port, with ``--release``
     - SIGNOFF PASS, 28 passed (setup +27.1 ps, hold +7.8 ps)
   * - sign-off command, rockling_tcd, with ``--release``
     - SIGNOFF PASS, 30 passed (static IR drop 1.45%, setup +12.4 ps, hold +5.6 ps)
   * - project's own checks
     - every check passes: the clock trees (core_clk 91.4 ps with OCV and common-path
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

None: ``signoff/pending`` is empty, as in release 1.1. The items open in release 1.0
(static IR drop of the top, 4.70%, and core_clk skew with OCV, 129.0 ps) were closed in
release 1.1 and stay closed: 1.45% and 91.4 ps in clean-5.

Known weaknesses
================

* The SRAM (fakeregfile_64x64) has only a typical timing view and no layout. Its timing
  carries twice the derate, the paths through it and the power and IR figures are
  estimates, and the GDS holds an empty cell at each SRAM place.
* Hold at the fast corner is 5.6 ps on the ingress data inputs at the top (sign-off,
  in_data[6] to u_ingress.r0_data[6]), which the hold ECO brought there; the flow's own
  repair before routing cannot mend those ends (RSZ-0064), so each new layout of the top
  relies on the ECO. The chip may add at most about 5 ps of lateness to the block's
  core_clk against the demapper's flops at the ingress pins.
* core_clk's skew with OCV and common-path credit is 91.4 ps at the slow corner against
  the specification's 100 ps (85.7 ps in release 1.1): the tree of the rebuilt top is not
  the same as release 1.1's.
* The lane window at the top's pins is met by 5.2 ps at the slow corner (run clean-5),
  with no credit for the shared clock tree. The lane clocks are trimmed by threshold
  voltage on the routed layout at both levels, so a change of layout needs the trim again.
* The top's global-route slack moved between -2.9 and -35.5 ps across runs whose netlists
  differed by a few cells (top-route-21 to top-route-26), and detailed routing of three of
  them left violations. The released layout is one that closed; a change to the top's
  layout must be judged on its own routed figures.
* The partition's timing view is up to 1.2 ps optimistic on bus input setup and on the
  hold of the bus returns against flat timing (``runs/handoff.rst``, on the layouts of
  clean-5; 3.2 ps in release 1.1, before the views were written on the sign-off
  extraction).
* The two timers of the lane tables credit the shared clock path differently: without
  derates OpenROAD still credits 4.1 to 4.6 ps at the partition, the layout tool none at
  the top (``runs/lane_table.rst``).
* The sign-off power adds the per-SRAM figure of the limits to the power that the SRAM's
  own view already gives, so the top's power and IR drop are likely high.
* About 1,700 of the top's 2,758 hold cells sit in front of the ingress registers (1,166
  before the skid buffer, 496 before the R0 data register and the 42 delay cells of the
  hold ECO there, run clean-5), the cost of a 0 ps minimum input delay at the mean clock
  arrival with no common-path credit for such an input (``runs/top_route.rst``).
* The flow's repair before routing times hold with both corners loaded, and the
  constraints' mean-arrival procedure then names another reference register than the
  sign-off run's one-corner sessions do. The hold ECO after routing covers the gap for
  register data pins with setup to spare; a hold miss on another kind of end would be
  listed by the ECO and left (none in clean-5).
