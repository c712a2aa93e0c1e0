==============
Hand-off views
==============

Chip integration takes Rockling-TCD as the hardened top rockling_tcd, which the chip
places four times, together with the views of its port partition tcd_port, which the
top places eight times. ``make handoff`` builds every view from the final databases of
both levels into ``build/handoff/``, with one folder per level and a ``manifest.txt``
that gives the SHA-256 of each file, the layouts and sign-off runs it came from and
the verdict of each sign-off run. The views are built whatever that verdict is.

``make signoff`` runs ``make handoff`` as its last step, after the sign-off runs and the
project's own checks.

Views of the top
================

All files are in ``build/handoff/rockling_tcd/``.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - View
     - File
     - How it is made
   * - GDS
     - rockling_tcd.gds
     - The flow's GDS step of the final top, which merges the routed partition's GDS
       into the top's. ``checks/gds_cells.py`` reads it with KLayout and writes
       gds_cells.txt (see below).
   * - LEF
     - rockling_tcd.lef
     - The abstract of the final top, written in the slow session below by
       ``flow/scripts/write_top_views.tcl``. Every layer is closed over the outline,
       but for the free M6 bands.
   * - Liberty
     - rockling_tcd_slow.lib, rockling_tcd_typical.lib, rockling_tcd_fast.lib
     - The timing model of the final top, written by ``flow/scripts/write_top_views.tcl``
       in one session per corner, from the kit's SS, TT or FF libraries, the partition's
       view of the same corner and the SRAM's only view. The session reads the flow's
       extracted parasitics of the final top and propagates the clocks with no source
       latency. The constraints are rockling_tcd.func.sdc as the views read it (see
       below).
   * - Netlist
     - rockling_tcd.v
     - The sign-off run's netlist of the final layout, without supply pins and without
       cells that have no signal pin (fill, taps). The partitions and SRAMs are
       instances of tcd_port and fakeregfile_64x64.
   * - SPEF
     - rockling_tcd_SS.spef, rockling_tcd_TT.spef, rockling_tcd_FF.spef
     - The sign-off run's extraction of the same layout at each corner.
   * - SDC
     - rockling_tcd.func.sdc, rockling_tcd.shift.sdc
     - The committed constraints of each mode, copied unchanged.

Views of the partition
======================

All files are in ``build/handoff/tcd_port/``.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - View
     - File
     - How it is made
   * - LEF
     - tcd_port.lef
     - Copied from ``build/tcd_port/views``, where ``make views-port-final`` writes it
       from the routed partition with ``flow/scripts/write_views.tcl``. M6 is open in
       the partition's 16 free bands.
   * - Liberty
     - tcd_port_slow.lib, tcd_port_typical.lib, tcd_port_fast.lib
     - Copied from the same folder. Each corner is written in a session of its own, on
       the flow's extracted parasitics, from tcd_port.func.sdc as the views read it.
       These are the files that the top was synthesized, placed and timed with.
   * - Netlist
     - tcd_port.v
     - The partition's sign-off run's netlist, as for the top.
   * - SPEF
     - tcd_port_SS.spef, tcd_port_TT.spef, tcd_port_FF.spef
     - The partition's sign-off run's extraction at each corner.
   * - SDC
     - tcd_port.func.sdc, tcd_port.shift.sdc
     - The committed constraints of each mode.

Where the netlists and parasitics come from
===========================================

We hand off the netlists and parasitics that the sign-off run wrote and timed
(``build/signoff/LEVEL/layout/final.v`` and ``parasitics/*.spef``), so that the chip
team times the same files that sign-off and the flat timing across both levels read. A
netlist is taken only if that run read this level's ``final.def`` and wrote its netlist
after the DEF's date. Otherwise make stops and asks for the level's sign-off run
(``make signoff-port`` or ``make signoff-top``), since make cannot rebuild those files
one at a time. The parasitics are copied after the netlist of the same run.

The timing views are written on the flow's extraction of the final layout
(``6_final_rcx.spef``, ``flow/scripts/extract.tcl``), which reads the final DEF with
the kit's rules and cut resistances as the sign-off run does, and gave the sign-off
run's parasitics byte for byte on both levels of run clean-4. Until then the views were
timed on the layout tool's own extraction of the database, which put up to 3.2 ps of
optimism into the partition's view (runs/handoff.rst).

ASAP7 has a single set of extraction rules, so the SS, TT and FF files of one level are
the same file under three names. They are kept apart so that a flow that reads one SPEF
per corner finds each.

Constraints for the views
=========================

A timing view is written from the functional constraints with ``::tcd_views_sdc`` and
``::tcd_flow_sdc`` set to 1. In rockling_tcd.func.sdc the first flag leaves out:

* the 32 generated lane clocks pN_laneL_clk and their propagation, so that the view
  keeps plain arcs from port_clkN to each lane clock pin,
* the driving cell on every input, which would otherwise count its delay into every
  arc, and
* the lane output windows, which are set against the lane clocks.

The second flag leaves scan_en and test_mode free instead of holding them at 0, with a
2000 ps bound and no hold check. The views therefore also carry the scan paths and the
test-mode reset bypass, timed at the functional clock. The top's mirror of the
partition bus budget is skipped in every session of the top, since the partition's view
is loaded. The partition's file works the same way for its own lane clocks and
drivers.

The chip's constraints must therefore create the lane clocks on the block's pins
themselves, each as ``create_generated_clock -edges {2 3 4}`` of its port clock, and
apply the lane window to the data pins against them (542 ps and -572 ps output delay,
derived in the constraints document, Lane window). The lane clock arcs of the view
carry the block's own delay from port_clkN.

The SDC files source the sign-off script for ``at_mean_arrival``. Where it is missing,
they fall back to the plain clock, as before the clock tree, which makes the port
budgets count from the clock pin rather than from the mean arrival at the port
registers.

Both levels' abstract and timing views are read back in OpenROAD by
``checks/view_pins.tcl``, which fails unless the LEF and each Liberty file list the
same signal pins (``view_pins.txt`` in each folder). On top-route-16 they hold 1270 at
the top and 609 at the partition.

The merged GDS
==============

The top's GDS holds the top's own cells and wiring, the eight tcd_port placements with
the partition's full layout, and nine cells named fakeregfile_64x64 at the SRAM places.
On top-route-16 the check wrote::

    cell                      placed  expected   width um  height um  layout
    tcd_port                       8         8    138.240     86.400  drawn
    fakeregfile_64x64              9         9          -          -  none (abstract only)

    Cells: 269, without layout: 1 (fakeregfile_64x64)

The check fails if the top cell is not rockling_tcd alone, if either cell is placed a
different number of times, if tcd_port holds no layout, or if any cell other than those
that match ``fake.*`` holds none. ``make test-handoff-checks`` runs it on a copy whose
partition cell was emptied, which fails.

Known limits
============

* The SRAM fakeregfile_64x64 is the kit's abstract-only stand-in. Its GDS cells are
  empty, so the merged GDS is no complete mask layout: DRC and LVS at the chip see
  nothing inside the nine SRAM outlines, and a real memory with the same LEF must be
  merged in their place before tape-out. The flow lets the empty cells through
  (``GDS_ALLOW_EMPTY = fake.*``), and the GDS check allows exactly those.
* The SRAM has only a typical Liberty view. It is used at every corner, with a derate
  of 10% instead of 5% in the top's constraints, so the block's own timing through the
  SRAMs is an estimate at the slow and fast corners. No arc of the top's views runs
  through an SRAM, because every SRAM path starts and ends at a register of the top (on
  top-route-16 no path from an input or to an output passes an SRAM pin). The estimate
  therefore reaches the chip only where the chip team times the block from its netlist
  and SPEF.
* The layout tool's timing models leave out path exceptions given with ``-through`` or
  ``-to``. Inside the partition these are the crossing bounds, which do not reach the
  pins. At the top, the false path to the scan outputs is left out too, so the top's
  view has scan_out arcs in the functional mode, which the shift timing of the chip
  needs anyway.
* A view cannot tell that two pins switch together. At the top one net drives both
  bus_block[448] and scan_in[0] of u_port3 (and bus_block[63] and scan_in[0] of
  u_port7). Nor can a constant pass through a view, so with scan_en and test_mode held
  at 0 the partitions' views still time their scan and bypass arcs, which can only add
  pessimism.
* The partition's view was compared with flat timing at its pins on clean-2 and on
  top-route-16 (``make boundary-timing``, see runs/handoff.rst). On the bus pins it is
  within 4.0 ps of flat timing, but up to 3.2 ps optimistic for bus input setup and
  2.7 ps for the hold of credit, port_up and type_errors. On the lanes it is 3 to 11 ps
  pessimistic, since it cannot credit the clock path that data and lane clock share
  inside the partition. On the one scan output hold path that we traced in shift it was
  4.7 ps optimistic, once the constraints' different reference register is set aside.
  It is about 65 ps optimistic for the reset pins' maximum delay in shift, which it
  gives as a clocked setup time. Timing at the chip through the views should
  keep these margins.
* The top's views were not compared with flat timing of the top, and apart from the
  pin check no other tool has read them yet.
