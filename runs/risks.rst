Known risks measured on the layouts of release 1.5
==================================================

The specification lists three known risks (Budgets, Known risks). We measured the first
two on the layouts of release 1.5 as built in cand-8 (release 1.4's layouts of run clean-7
with functional ECO 1), with the targets below pointed at that build (``RISKS_BUILD``).
The release runs clean-8 and clean-9 rebuilt both levels' ECO'd DEF files byte for byte,
and ``make risks`` on clean-9's build gave the same fill loop and routing figures, so
``runs/route_usage.rst`` now names that run.
The ECO replaced two gates in the partition and two at the top and rerouted only their
nets, incrementally, so the global routing figures are those of release 1.4's top
(clean-7), read from its own build (``RISKS_ROUTE_BUILD``). Neither layout has been
changed for this record.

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

All three targets passed, and the bad inputs failed as intended. With the extra
uncertainty the loop's setup slack fell to -111.4 ps, and the routing report stopped with
``FAIL rockling_tcd: no placed u_port0`` and the same line for the other seven partitions.

Release 1.4 rebuilt both levels from the RTL, the partition with its bus budget and the top
with the SRAM port clock gates and without hold repair on its lane data. Every figure here
therefore comes from a new placement and routing, and most moved by a few points against
release 1.3 (partition of port-route-8, top of top-route-29, rebuilt in clean-6). The
table at the end lists the moves.

Broadcast bus and crossbar on M5 and M6
---------------------------------------

The risk did not show. The top routes almost nothing over the partitions, because the
partition pins lie on the spine edge and the bus drops to them inside the spine. Over
every partition the top uses none of M4 to M6. It has a few M7 wires over u_port0 (0.5% of
the tracks) and u_port4 (0.9%), where release 1.3 had none. They belong to nets whose
cells all sit in the spine (net14634 from rebuffer14866, for example), none of them is
part of the bus, and the same wires are in release 1.4's top before the ECO. The layout
figures give 35.6% of the M6 tracks free over every partition (480 of 1,350) and 35.6%
across each whole row, channels included, against the third that must stay free.

Usage is the routed wire length on a layer in a region over the region's track length,
and the bus's own share is in parentheses. The column regions are the spine beside each
pair of partitions, from west to east.

.. list-table:: Top, usage of the tracks in percent (bus), release 1.5 (cand-8)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Region
     - M4
     - M5
     - M6
     - M7
   * - Whole spine, 603.1 x 58.3 um
     - 29.2 (12.7)
     - 13.7 (8.8)
     - 28.1 (15.1)
     - 8.3 (6.3)
   * - Beside u_port0 and u_port4
     - 39.8 (6.8)
     - 23.6 (8.1)
     - 50.3 (12.3)
     - 19.3 (12.7)
   * - Beside u_port1 and u_port5
     - 49.2 (18.2)
     - 13.7 (9.9)
     - 37.7 (23.8)
     - 9.9 (8.9)
   * - Beside u_port2 and u_port6
     - 20.0 (18.1)
     - 10.0 (9.8)
     - 19.3 (18.0)
     - 2.3 (2.2)
   * - Beside u_port3 and u_port7
     - 9.7 (8.8)
     - 9.6 (9.5)
     - 8.1 (7.5)
     - 3.1 (3.0)
   * - Over each partition
     - 0.0
     - 0.0
     - 0.0
     - at most 0.9 (0.0)

The bus takes at most about a quarter of M6 in any part of the spine (23.8% beside
u_port1 and u_port5, where the dispatch registers sit with the lock unit and the control
block) and at most 9.9% of M5 (26.2% and 13.6% in release 1.3). Over the whole spine its
share fell on every layer, on M6 from 16.3% to 15.1%. In any one column it moved by at
most 4.1 points (down, on M5 beside u_port3 and u_port7). The inputs do not show which
change of release 1.4 did it. The busiest 10 um tiles reach 77% of M6 and 55% of M5, both
in the west column, which holds the ingress, the SRAM row and most of the aligner.

The global router saw the same. Its last iteration left 9,646 tracks over capacity at the
top (10,686 in release 1.3), 4,382 of them on M6.

.. list-table:: Top, global routing of release 1.4's top (clean-7)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Layer
     - Resource
     - Demand
     - Usage
     - Tracks over capacity
   * - M4
     - 1,398,567
     - 368,794
     - 26.4%
     - 2,653
   * - M5
     - 1,351,343
     - 153,808
     - 11.4%
     - 11
   * - M6
     - 808,067
     - 264,009
     - 32.7%
     - 4,382
   * - M7
     - 2,078,539
     - 85,163
     - 4.1%
     - 3

Its congestion report gives a direction but no layer for each crowded edge. By position,
9,177 of the horizontal tracks over capacity lie in the west column of the spine, 377
beside u_port1 and u_port5, none in the two eastern columns, where the spine holds the
bus alone, 45 over u_port0 and 2 over u_port1. Detailed routing of release 1.4's top
cleared all of them and ended with no violations. The ECO's incremental routing left 2
spacing violations (M2 and M3) after its first pass and none after its second.

In the partition the crossbar stays on M4. The crossbar band is the 7.3 um of rows that
hold the middle 90% of the crossbar's cells, across the whole width (7.0 um in release
1.3, since the partition was placed anew).

.. list-table:: Partition, usage of the tracks in percent (crossbar), release 1.5 (cand-8)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Region
     - M4
     - M5
     - M6
   * - Whole partition, 138.2 x 86.4 um
     - 28.3 (3.2)
     - 14.0 (0.3)
     - 11.9 (0.7)
   * - Crossbar band, 138.2 x 7.3 um
     - 33.8 (31.3)
     - 3.7 (2.2)
     - 4.1 (3.6)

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
and the functional constraints (5% OCV, 10% on the macro). No path in either session
passes through a cell of the ECO.

.. list-table:: Fill loop slack in ps, release 1.5 (cand-8)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Paths
     - Setup, slow
     - Setup, fast
     - Hold, fast
   * - Macro 8 read data into r2_control
     - 601.9
     - 633.1
     - 163.6
   * - Into r3_fill (the loop)
     - 260.6
     - 571.5
     - 48.3
   * - Into r3_window and r3_fine (the shift by the new fill)
     - 31.3
     - 449.0
     - 44.5
   * - Control word into macro 8
     - 28.0
     - 407.5
     - 9.6

The worst loop path at the slow corner starts at ``u_aligner.r2_trib[0]`` and ends at
``r3_fill[6]`` through 18 cells. At the fast corner it starts at ``r2_trib[1]`` and ends
at the same flop through 17 cells. The loop gained 13.0 ps against release 1.3, but the
two paths beside it lost more. The tightest path of R2's cycle is still the shift that
uses the loop's result, at 31.3 ps, and the tightest of the group is the write-back into
macro 8, at 28.0 ps (from ``u_lock.r5_select[3]`` through 18 cells).

The shift lost 83.3 ps. Its worst path now runs through the same fill gates as the loop
(up to ``_27550_``) and then through four repair buffers and an AND2x4 that fan the shift
out to the window muxes, 21 cells in all::

    Fanout    Cap   Slew  Delay   Time   Description
        10   11.3   50.9   41.8  927.5 ^ rebuffer9003/Y (BUFx3_ASAP7_75t_L)
        47   27.8   77.4   66.2  993.8 ^ rebuffer14630/Y (BUFx6f_ASAP7_75t_R)
        32   18.4   80.4   68.0 1061.8 ^ rebuffer9013/Y (BUFx3_ASAP7_75t_L)
        15   11.6   53.5   53.5 1115.3 ^ rebuffer9014/Y (BUFx3_ASAP7_75t_L)
        32   26.3  107.5   79.2 1194.5 ^ _32927_/Y (AND2x4_ASAP7_75t_R)
         1    2.6   48.8   93.3 1287.8 ^ _33015_/Y (AO221x1_ASAP7_75t_R)

In release 1.3 two buffers (53 and 44 loads) drove the window muxes from 980.4 ps, against
1194.5 ps now, and the path had 17 cells. The arrival is 121.2 ps later and the required
time 37.9 ps later. The top's repair built this tree anew in release 1.4, and the inputs
show no cause beyond that. The write-back lost 43.5 ps, with its arrival 61.4 ps later and
its required time 17.8 ps later. Its path is not printed in full, so we have not traced
it.

On release 1.3's top (top-route-29) the loop had 247.6 ps and the write-back 71.5 ps, on
top-route-28 249.3 ps and 60.6 ps, on top-route-24 282.3 ps and 89.5 ps, on top-route-20
306.9 ps and 110.5 ps, and on top-route-16 294.8 ps and 60.1 ps. The sign-off command's
timing of run clean-2, an earlier top layout, gave 267.3 ps at the slow corner for setup
into r3_fill.

The macro has only a typical view, so the read and write-back figures are estimates.
ASAP7 has one set of extraction rules, so both corners use the same parasitics. Only the
data pins are timed here. The scan inputs of the same flops are checked by the sign-off
command, and the shift mode was not timed for this record.

OCV on the port-clock tree
--------------------------

See the lane table document.

Against release 1.3
-------------------

.. list-table:: Figures that moved
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Release 1.3
     - Release 1.5
   * - Bus share of M6, highest column
     - 26.2%
     - 23.8%
   * - Bus share of M5, highest column
     - 13.6%
     - 9.9%
   * - Top's M7 over a partition, highest
     - 0.0%
     - 0.9%
   * - Busiest tile, M6 / M5
     - 80% / 54%
     - 77% / 55%
   * - Top, tracks over capacity after global routing (M6)
     - 10,686 (4,855)
     - 9,646 (4,382)
   * - Crossbar band height
     - 7.0 um
     - 7.3 um
   * - Fill loop setup, slow
     - 247.6 ps
     - 260.6 ps
   * - Shift setup, slow
     - 114.6 ps
     - 31.3 ps
   * - Write-back setup, slow
     - 71.5 ps
     - 28.0 ps
   * - Write-back hold, fast
     - 9.4 ps
     - 9.6 ps

The free M6 shares (35.6% over every partition and row, 47.8% in the partition's own
layout) and the partition's clean global routing did not change.
