Known risks measured on port-route-7 and top-route-16
=====================================================

The specification lists three known risks (Budgets, Known risks). We measured the first
two on the current routed layouts, the partition of run port-route-7 and the top of run
top-route-16, with the targets below pointed at that build (``RISKS_BUILD``). Neither
layout has been changed for this record, and the top's sign-off has not run on
top-route-16 yet.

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
every partition the top uses none of M4 to M6 and at most 1.2% of M7 (over u_port0).
The layout figures of top-route-16 give 35.6% of the M6 tracks free over every partition
(480 of 1,350) and 35.6% across each whole row, channels included, against the third
that must stay free.

Usage is the routed wire length on a layer in a region over the region's track length,
and the bus's own share is in parentheses. The column regions are the spine beside each
pair of partitions, from west to east.

.. list-table:: Top, usage of the tracks in percent (bus), top-route-16
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Region
     - M4
     - M5
     - M6
     - M7
   * - Whole spine, 603.1 x 58.3 um
     - 32.5 (15.0)
     - 16.4 (9.9)
     - 30.2 (15.2)
     - 8.9 (6.9)
   * - Beside u_port0 and u_port4
     - 42.1 (7.0)
     - 26.5 (8.1)
     - 53.3 (11.2)
     - 20.8 (14.0)
   * - Beside u_port1 and u_port5
     - 51.4 (19.1)
     - 17.0 (11.0)
     - 43.2 (25.6)
     - 10.7 (9.6)
   * - Beside u_port2 and u_port6
     - 24.9 (22.7)
     - 10.1 (9.8)
     - 20.2 (18.4)
     - 2.4 (2.3)
   * - Beside u_port3 and u_port7
     - 13.5 (12.5)
     - 13.0 (12.8)
     - 7.0 (6.2)
     - 3.0 (2.9)
   * - Over each partition
     - 0.0
     - 0.0
     - 0.0
     - 0.0 to 1.2

The bus takes at most a quarter of M6 in any part of the spine (25.6% beside u_port1 and
u_port5, where the dispatch registers sit with the lock unit and the control block) and at
most 12.8% of M5. The busiest 10 um tiles reach 77% of M6 and 58% of M5, both in the west
column, which holds the ingress, the SRAM row and most of the aligner.

The global router saw the same. Its last iteration left 9,468 tracks over capacity at
the top, 4,472 of them on M6.

.. list-table:: Top, global routing of top-route-16
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Layer
     - Resource
     - Demand
     - Usage
     - Tracks over capacity
   * - M4
     - 1,398,567
     - 381,709
     - 27.3%
     - 2,356
   * - M5
     - 1,350,926
     - 178,882
     - 13.2%
     - 54
   * - M6
     - 817,621
     - 261,142
     - 31.9%
     - 4,472
   * - M7
     - 2,071,984
     - 98,125
     - 4.7%
     - 36

Its congestion report gives a direction but no layer for each crowded edge. By position,
9,127 of the 9,274 horizontal tracks over capacity lie in the west column of the spine,
147 beside u_port1 and u_port5, none in the two eastern columns, where the spine holds
the bus alone, and 74 over u_port0. Detailed routing cleared all of them, and the router
left no violations on top-route-16.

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

.. list-table:: Fill loop slack in ps, top-route-16
   :header-rows: 1
   :widths: 34 22 22 22

   * - Paths
     - Setup, slow
     - Setup, fast
     - Hold, fast
   * - Macro 8 read data into r2_control
     - 650.1
     - 659.5
     - 132.5
   * - Into r3_fill (the loop)
     - 294.8
     - 574.1
     - 30.7
   * - Into r3_window and r3_fine (the shift by the new fill)
     - 90.6
     - 458.7
     - 52.1
   * - Control word into macro 8
     - 60.1
     - 407.5
     - 25.9

The worst loop path at the slow corner runs from r2_trib[0] through 14 gates to
r3_fill[6]. It is the slip lookup: the tributary selects its bit of slip_request, and the
slip then selects the step of the fill through a buffered net of 45 loads. The path
arrives at 1,079.7 ps and is needed at 1,374.5 ps::

                      497.7  497.7   clock network delay (propagated)
     7    6.9   34.7   70.1  567.7 ^ u_aligner.r2_trib[0]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
    19   13.7   35.1   21.6  589.4 v _32758_/Y (INVx4_ASAP7_75t_SL)
    ...
    45   25.9   85.8   78.0 1005.5 ^ rebuffer9006/Y (BUFx5_ASAP7_75t_R)
     1    2.3   43.6   73.8 1079.3 ^ _36771_/Y (AO221x1_ASAP7_75t_R)
                      438.6 1379.6   clock network delay (propagated)
                      -28.0 1351.6   clock uncertainty
                       50.8 1402.4   clock reconvergence pessimism
                      -27.9 1374.5   library setup time
                             294.8   slack (MET)

The tightest path of R2's cycle is not the loop but the shift that uses its result (90.6
ps), and the tightest of the three is the write-back into macro 8 (60.1 ps). The sign-off
command's timing of run clean-2, an earlier top layout, gave 267.3 ps at the slow corner
and 554.2 ps at the fast corner for setup into r3_fill, from the same start point.

The macro has only a typical view, so the read and write-back figures are estimates.
ASAP7 has one set of extraction rules, so both corners use the same parasitics. Only the
data pins are timed here. The scan inputs of the same flops are checked by the sign-off
command, and the shift mode was not timed for this record.

OCV on the port-clock tree
--------------------------

See the lane table document.
