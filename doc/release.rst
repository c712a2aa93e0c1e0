=========================
Rockling-TCD release 1.1
=========================

Release 1.1 is the design of commit a5d01a8, built and checked from an empty build folder
by one ``make signoff SIGNOFF_ARGS=--release`` (run clean-4, ``runs/clean4.rst``), which
applies the sign-off command's release bars to both levels. Both levels are
signed off: the sign-off command ended SIGNOFF PASS on tcd_port and on rockling_tcd, and
every one of the project's own checks passed.

Release 1.0 (commit a120e9d, run clean-3) came from the same RTL. Its top failed the
static IR drop (4.70% against 2%), and one own check (core_clk skew with OCV, 129.0 ps
against 100 ps). Release 1.1 changes only the top's layout scripts: its M6 power straps lie
outside the free M6 bands of both rows, a keep-out at the rows' outer edges keeps their vias
off the lane wires, and each SRAM clock buffer hangs from the register tree through a tap
of its own (``runs/top_route.rst``, static IR drop and the SRAM clock taps).

Run
===

Clean-4 rebuilt both levels from the RTL. Its layouts are byte for byte those of runs
port-route-7 (partition) and top-route-24 (top), so figures from those runs apply to the
release too.

.. list-table:: Verdicts of run clean-4
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - sign-off command, tcd_port, with ``--release``
     - SIGNOFF PASS, 28 passed
   * - sign-off command, rockling_tcd, with ``--release``
     - SIGNOFF PASS, 30 passed (static IR drop 1.45%, setup +8.4 ps, hold +0.3 ps)
   * - project's own checks
     - every check passes: the clock trees (core_clk 85.7 ps with OCV and common-path
       credit at the slow corner), flat timing, the lane tables at both levels, scan
       shift, the four-state reset check, floorplan rules, layout figures and the latency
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
       typical and fast corners (one session a corner, no driving cells), netlist, SPEF of
       each extracted corner, SDC of the func and shift modes
   * - tcd_port
     - LEF, Liberty at the three corners, netlist, SPEF of each corner, SDC of both modes

Open items
==========

None: ``signoff/pending`` is empty. The two items open in release 1.0 are closed:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Release 1.0 (clean-3)
     - Release 1.1 (clean-4)
   * - static IR drop of the top (sign-off)
     - 4.70% on VDD, 4.69% on VSS against 2%
     - 1.45% on VDD, 1.34% on VSS
   * - core_clk skew with OCV and common-path credit, slow corner (own check)
     - 129.0 ps against 100 ps
     - 85.7 ps

Known weaknesses
================

* The SRAM (fakeregfile_64x64) has only a typical timing view and no layout. Its timing
  carries twice the derate, the paths through it and the power and IR figures are
  estimates, and the GDS holds an empty cell at each SRAM place.
* Hold at the fast corner is 0.3 ps on the ingress data inputs at the top (sign-off,
  in_data[152] to u_ingress.r0_data[152]), where the flow's own report read 5.7 ps: the
  sign-off timing puts the capturing clock 8.3 ps later than the flow's does. The chip may
  therefore add no lateness to the block's core_clk against the demapper's flops.
* The lane window at the top's pins is met by 2.5 ps at the slow corner (run top-route-24),
  with no credit for the shared clock tree. The lane clocks are trimmed by threshold
  voltage on the routed layout at both levels, so a change of layout needs the trim again.
* The top's global-route slack moved between -2.9 and -35.5 ps across runs whose netlists
  differed by a few cells (top-route-21 to top-route-26), and detailed routing of three of
  them left violations. The released layout is one that closed; a change to the top's
  layout must be judged on its own routed figures.
* The partition's timing view is up to 3.2 ps optimistic on bus input setup and 2.7 ps on
  the hold of credit, port_up and type_errors against flat timing (``runs/handoff.rst``,
  measured on port-route-7 and top-route-16).
* The two timers of the lane tables credit the shared clock path differently: without
  derates OpenROAD still credits 4.1 to 4.6 ps at the partition, the layout tool none at
  the top (``runs/lane_table.rst``).
* The sign-off power adds the per-SRAM figure of the limits to the power that the SRAM's
  own view already gives, so the top's power and IR drop are likely high.
* About 2,000 of the top's 2,556 hold cells sit in front of the ingress registers (1,498
  before the skid buffer, 445 before the R0 data register, run top-route-24), the cost of
  a 0 ps minimum input delay at the mean clock arrival with no common-path credit for such
  an input (``runs/top_route.rst``).
