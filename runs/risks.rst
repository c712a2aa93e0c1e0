Known risks measured on port-route-7 and top-route-24
=====================================================

The specification lists three known risks (Budgets, Known risks). We measured the first
two on the released layouts, the partition of run port-route-7 and the top of run
top-route-24, as rebuilt byte for byte by ``make signoff`` in run clean-4, with the
targets below pointed at that build (``RISKS_BUILD``). Neither layout has been changed
for this record.

.. list-table:: Targets
   :header-rows: 1
   :widths: 25 75

   * - Target
     - Measures
   * - ``make route-usage``
     - track usage of M4 to M7 by region from the routed DEFs, with the broadcast bus and
       the crossbar apart, and the global router's congestion data, into
       runs/route_usage.rst
   * - ``make fill-loop``
     - the fill loop's worst paths on the routed top with its extracted parasitics, one
       session at the slow corner and one at the fast corner
   * - ``make risk-figures``
     - the project's layout figures of both levels, for the free M6 share
   * - ``make test-risks-check``
     - 400 ps of setup uncertainty must fail the fill loop, and the partition's layout
       given as the top's must stop the routing report

All three targets passed, and the bad inputs failed as intended.

Broadcast bus and crossbar on M5 and M6
---------------------------------------

The risk did not show. The top routes almost nothing over the partitions, because the
partition pins lie on the spine edge and the bus drops to them inside the spine. Over
every partition the top uses none of M4 to M7. The layout figures of top-route-24 give 35.6% of the M6 tracks free over every partition
(480 of 1,350) and 35.6% across each whole row, channels included, against the third
that must stay free.

Usage is the routed wire length on a layer in a region over the region's track length,
and the bus's own share is in parentheses. The column regions are the spine beside each
pair of partitions, from west to east.

.. list-table:: Top, usage of the tracks in percent (bus), top-route-24
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Region
     - M4
     - M5
     - M6
     - M7
   * - Whole spine, 603.1 x 58.3 um
     - 31.7 (14.5)
     - 15.7 (9.6)
     - 33.3 (17.9)
     - 8.5 (6.7)
   * - Beside u_port0 and u_port4
     - 41.5 (6.8)
     - 24.9 (7.7)
     - 54.8 (11.7)
     - 19.7 (13.5)
   * - Beside u_port1 and u_port5
     - 50.6 (18.2)
     - 16.0 (10.6)
     - 46.8 (28.0)
     - 10.3 (9.6)
   * - Beside u_port2 and u_port6
     - 24.1 (22.0)
     - 10.8 (10.6)
     - 25.4 (23.8)
     - 2.2 (2.1)
   * - Beside u_port3 and u_port7
     - 13.2 (12.1)
     - 12.1 (11.9)
     - 9.5 (8.7)
     - 3.4 (3.3)
   * - Over each partition
     - 0.0
     - 0.0
     - 0.0
     - 0.0

The bus takes at most about a quarter of M6 in any part of the spine (28.0% beside u_port1
and u_port5, where the dispatch registers sit with the lock unit and the control block)
and at most 11.9% of M5. The busiest 10 um tiles reach 81% of M6 and 55% of M5, both in
the west column, which holds the ingress, the SRAM row and most of the aligner.

The global router saw the same. Its last iteration left 9,945 tracks over capacity at
the top, 4,431 of them on M6.

.. list-table:: Top, global routing of top-route-24
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Layer
     - Resource
     - Demand
     - Usage
     - Tracks over capacity
   * - M4
     - 1,398,567
     - 382,321
     - 27.3%
     - 2,683
   * - M5
     - 1,351,343
     - 170,031
     - 12.6%
     - 31
   * - M6
     - 808,067
     - 269,174
     - 33.3%
     - 4,431
   * - M7
     - 2,078,539
     - 92,090
     - 4.4%
     - 20

Its congestion report gives a direction but no layer for each crowded edge. By position,
9,489 of the 9,860 horizontal tracks over capacity lie in the west column of the spine,
297 beside u_port1 and u_port5, none in the two eastern columns, where the spine holds
the bus alone, 66 over u_port0 and 7 over u_port1. Detailed routing cleared all of them,
and the router left no violations on top-route-24.

In the partition the crossbar stays on M4. The crossbar band is the 7.0 um of rows that
hold the middle 90% of the crossbar's cells, across the whole width.

.. list-table:: Partition, usage of the tracks in percent (crossbar), port-route-7
   :header-rows: 1
   :widths: 40 20 20 20

   * - Region
     - M4
     - M5
     - M6
   * - Whole partition, 138.2 x 86.4 um
     - 28.4 (3.1)
     - 14.0 (0.3)
     - 11.8 (0.7)
   * - Crossbar band, 138.2 x 7.0 um
     - 33.4 (31.2)
     - 3.7 (2.1)
     - 5.3 (4.5)

The bit interleave keeps every crossbar mux within one column, so few of the crossbar's
wires climb to M5 and M6. The partition's global routing had no overflow on any layer,
and its own layout leaves 47.8% of the M6 tracks free (645 of 1,350), 35.6% over its
abstract.

Note the limits of these figures. Power straps, routing blockages and the reserved M6
bands are not taken off the track count, so a usage of 50% can be close to full on a
layer with many straps. The global router's per-layer table covers the whole level, not
one region. The bus is traced from the partitions' bus pins back to the dispatch
registers, through every buffer between.

Fill count in one cycle
-----------------------

The fill loop closes with slack at both corners. The fill is read from macro 8 into
r2_control, taken in R2 from the youngest older word or the memory, stepped and written
to r3_fill on the next edge. The same fill drives the coarse shift into r3_window, and R5
writes the control word back to macro 8. The table gives the worst path into each group
of pins, timed on the routed top with its extracted parasitics, the partitions' views
and the functional constraints (5% OCV, 10% on the macro).

.. list-table:: Fill loop slack in ps, top-route-24
   :header-rows: 1
   :widths: 34 22 22 22

   * - Paths
     - Setup, slow
     - Setup, fast
     - Hold, fast
   * - Macro 8 read data into r2_control
     - 622.5
     - 638.2
     - 162.2
   * - Into r3_fill (the loop)
     - 282.3
     - 573.6
     - 47.7
   * - Into r3_window and r3_fine (the shift by the new fill)
     - 86.5
     - 465.5
     - 54.9
   * - Control word into macro 8
     - 89.5
     - 422.5
     - 12.6

On top-route-24 the worst loop path at the slow corner starts at
``u_lock.slip_request[30]`` and ends at ``r3_fill[6]`` through 13 cells, the slip lookup
that selects the step of the fill; at the fast corner it starts at ``r2_trib[0]``. The
tightest path of R2's cycle is not the loop but the shift that uses its result (86.5 ps),
and the write-back into macro 8 has 89.5 ps. On top-route-20 the loop had 306.9 ps and the
write-back 110.5 ps, on top-route-16 294.8 ps and 60.1 ps, and the sign-off command's
timing of run clean-2, an earlier top layout, gave 267.3 ps at the slow corner for setup
into r3_fill.

The macro has only a typical view, so the read and write-back figures are estimates.
ASAP7 has one set of extraction rules, so both corners use the same parasitics. Only the
data pins are timed here. The scan inputs of the same flops are checked by the sign-off
command, and the shift mode was not timed for this record.

OCV on the port-clock tree
--------------------------

See the lane table document.
