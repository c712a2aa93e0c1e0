Known risks measured on port-route-8 and top-route-29
=====================================================

The specification lists three known risks (Budgets, Known risks). We measured the first
two on the released layouts, the partition of run port-route-8 and the top of run
top-route-29, as rebuilt byte for byte by ``make signoff`` in run clean-6, with the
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
every partition the top uses none of M4 to M7. The layout figures of top-route-29 give 35.6% of the M6 tracks free over every partition
(480 of 1,350) and 35.6% across each whole row, channels included, against the third
that must stay free.

Usage is the routed wire length on a layer in a region over the region's track length,
and the bus's own share is in parentheses. The column regions are the spine beside each
pair of partitions, from west to east.

.. list-table:: Top, usage of the tracks in percent (bus), top-route-29
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Region
     - M4
     - M5
     - M6
     - M7
   * - Whole spine, 603.1 x 58.3 um
     - 31.5 (14.2)
     - 15.5 (10.0)
     - 30.2 (16.3)
     - 8.3 (6.7)
   * - Beside u_port0 and u_port4
     - 41.7 (6.7)
     - 24.5 (8.1)
     - 51.5 (12.0)
     - 18.5 (13.5)
   * - Beside u_port1 and u_port5
     - 50.5 (18.4)
     - 14.7 (10.2)
     - 42.1 (26.2)
     - 10.6 (9.8)
   * - Beside u_port2 and u_port6
     - 23.6 (21.4)
     - 10.8 (10.7)
     - 22.3 (20.7)
     - 2.5 (2.4)
   * - Beside u_port3 and u_port7
     - 12.4 (11.4)
     - 13.8 (13.6)
     - 8.2 (7.4)
     - 3.0 (2.9)
   * - Over each partition
     - 0.0
     - 0.0
     - 0.0
     - 0.0

The bus takes at most about a quarter of M6 in any part of the spine (26.2% beside u_port1
and u_port5, where the dispatch registers sit with the lock unit and the control block)
and at most 13.6% of M5. The busiest 10 um tiles reach 80% of M6 and 54% of M5, both in
the west column, which holds the ingress, the SRAM row and most of the aligner.

The global router saw the same. Its last iteration left 10,686 tracks over capacity at
the top, 4,855 of them on M6.

.. list-table:: Top, global routing of top-route-29
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Layer
     - Resource
     - Demand
     - Usage
     - Tracks over capacity
   * - M4
     - 1,398,567
     - 372,191
     - 26.6%
     - 2,861
   * - M5
     - 1,351,343
     - 161,773
     - 12.0%
     - 10
   * - M6
     - 808,067
     - 264,163
     - 32.7%
     - 4,855
   * - M7
     - 2,078,539
     - 86,758
     - 4.2%
     - 10

Its congestion report gives a direction but no layer for each crowded edge. By position,
10,136 of the horizontal tracks over capacity lie in the west column of the spine, 416
beside u_port1 and u_port5, none in the two eastern columns, where the spine holds the
bus alone, 64 over u_port0 and 4 over u_port1. Detailed routing cleared all of them, and
the router left no violations on top-route-29.

In the partition the crossbar stays on M4. The crossbar band is the 7.0 um of rows that
hold the middle 90% of the crossbar's cells, across the whole width.

.. list-table:: Partition, usage of the tracks in percent (crossbar), port-route-8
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

.. list-table:: Fill loop slack in ps, top-route-29
   :header-rows: 1
   :widths: 34 22 22 22

   * - Paths
     - Setup, slow
     - Setup, fast
     - Hold, fast
   * - Macro 8 read data into r2_control
     - 590.8
     - 622.5
     - 167.7
   * - Into r3_fill (the loop)
     - 247.6
     - 557.0
     - 43.5
   * - Into r3_window and r3_fine (the shift by the new fill)
     - 114.6
     - 466.2
     - 52.1
   * - Control word into macro 8
     - 71.5
     - 421.2
     - 9.4

On top-route-29 the worst loop path at the slow corner starts at ``u_aligner.r2_trib[2]``
and ends at ``r3_fill[5]`` through 15 cells, and at the fast corner it takes the same
path. The tightest path of R2's cycle is not the loop but the shift that uses its result
(114.6 ps), and the tightest of the group is the write-back into macro 8 (71.5 ps, from
``u_lock.r5_trib[4]`` through 20 cells). On top-route-28 the loop had 249.3 ps and the
write-back 60.6 ps, on top-route-24 the loop had 282.3 ps and
the write-back 89.5 ps, on top-route-20 the loop had 306.9 ps and the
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
