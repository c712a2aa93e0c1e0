=========================
Rockling-TCD release 1.0
=========================

Release 1.0 is the design of commit a120e9d, built and checked from an empty build folder
by one ``make signoff`` (run clean-3, ``runs/clean3.rst``). The partition tcd_port is
signed off. The top rockling_tcd is not: its sign-off run fails the static IR drop, and
one of the project's own checks fails on it. The views below are what that run built, and
they come from the best routed databases, not from a signed-off top.

Run
===

Clean-3 rebuilt both levels from the RTL. Its layouts are byte for byte those of runs
port-route-7 (partition) and top-route-20 (top), so figures from those runs apply to the
release too.

.. list-table:: Verdicts of run clean-3
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - sign-off command, tcd_port
     - SIGNOFF PASS, 28 passed
   * - sign-off command, tcd_port, with ``--release``
     - SIGNOFF PASS, 28 passed (run port-release, the same layout)
   * - sign-off command, rockling_tcd
     - SIGNOFF FAIL, 29 passed, failed: ir (4.70% against 2%)
   * - project's own checks
     - every check passes but the clock trees (core_clk skew with OCV at the slow corner); flat timing, the lane tables at both levels, scan shift, the four-state reset check, floorplan rules, layout figures and the latency pass
   * - hand-off views
     - all views built, the merged GDS and the pins of every view checked (GDS PASS, PINS PASS at both levels)

The top was not run with ``--release``. Its items are open (see below), and the release
bars fail any open item, so that run could only fail.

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

Each stands in ``signoff/pending`` with its cause and the fixes tried.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Item
     - Figure
     - Where
   * - ir_drop (sign-off, top)
     - 4.70% on VDD and 4.69% on VSS against 2%
     - north channel between u_port0 and u_port1, where the top's M6 straps are cut out of
       the free bands
   * - clock_tree_ocv (own check)
     - core_clk 129.0 ps with OCV and common-path credit at the slow corner against
       100 ps (82.5 ps nominal)
     - about 510 aligner registers 30 ps late, below three BUFx4 that also drive SRAM
       clock buffers

Known weaknesses
================

* The SRAM (fakeregfile_64x64) has only a typical timing view and no layout. Its timing
  carries twice the derate, the paths through it and the power and IR figures are
  estimates, and the GDS holds an empty cell at each SRAM place.
* The lane window at the top's pins is met by 2.4 ps at the slow corner (run top-route-20),
  with no credit for the shared clock tree. The lane clocks are trimmed by threshold
  voltage on the routed layout at both levels, so a change of layout needs the trim again.
* The partition's timing view is up to 3.2 ps optimistic on bus input setup and 2.7 ps on
  the hold of credit, port_up and type_errors against flat timing (``runs/handoff.rst``).
* The two timers of the lane tables credit the shared clock path differently: without
  derates OpenROAD still credits 4.1 to 4.6 ps at the partition, the layout tool none at
  the top (``runs/lane_table.rst``).
* The sign-off power adds the per-SRAM figure of the limits to the power that the SRAM's
  own view already gives, so the top's power and IR drop are likely high.
* u_ctx_ram4 and u_ctx_ram5 are clocked about 140 ps ahead of their aim, the mean register
  arrival, because their nearest leaf of the register tree is already that early for them.
* About 1,700 delay cells and buffers sit in front of the ingress registers for hold, the
  cost of a 0 ps minimum input delay at the mean clock arrival with no common-path credit
  for such an input (``runs/top_route.rst``).
