Hand-off views and the partition's view against flat timing
===========================================================

handoff-16: make handoff on port-route-7 and top-route-16
---------------------------------------------------------

``make handoff`` ran on the current databases of the main build folder, read in place:
the partition of port-route-7 with the views that views-port-final wrote from it, and the
top of top-route-16. The partition's netlist and SPEF came from its sign-off run of
port-route-7 (SIGNOFF PASS). The top of top-route-16 had no sign-off run yet, so we ran
only the two checks that write the top's netlist and parasitics, from a working copy
whose ``build/rockling_tcd/layout/final.def`` links to that layout::

    signoff run signoff/rockling_tcd.toml --only parasitics,slack --out build/so_top16 -j 2

    PASS  parasitics   3 of 3 items passed, 682 s
    PASS  slack        42 of 42 items passed, 683 s
            note: paths that touch fakeregfile_64x64 are estimates: the timing views are typical only
    figures: period_ns=0.941 setup_slack_ns=0.002625 hold_slack_ns=0.008193
    SIGNOFF PARTIAL rockling_tcd (not signed off): 2 passed; not run: ...

So top-route-16 meets setup by 2.6 ps and hold by 8.2 ps at sign-off, which the flow's
own report put at +0.9 and +8.6 ps. The other checks of the top were not run on it.

``make handoff`` then wrote all 22 views, the two check reports and the manifest. The
three timing views of the top took about 20 seconds each. The GDS check passed with eight drawn tcd_port cells of
138.24 by 86.4 um and nine empty fakeregfile_64x64 cells, out of 269 cells. The top's
abstract has M6 open in 32 bands across the die, 16 for each row of partitions, each
2.03 um high, and closed over the spine. The SS, TT and FF SPEF files of each level
have the same SHA-256, since ASAP7 has one set of extraction rules.

The first attempt ran on the inputs of clean-2 (commit 8247bbd), since those have a full
sign-off run at both levels. It stopped at the top's abstract, where the view script
ended the slow session with::

    the top has no M6 band across the die, so its abstract would close M6 everywhere

That top predates the M6 bands kept free across each row (top-route-16), so its own M6
straps and wires cross the partitions' free bands in the channels, and there is no track
that the chip could use across the block. The view script stops there on purpose.

.. table:: Free M6 in the top's abstract

   ======================  ====================================  ================================
   run                     M6 obstructions across the whole die  abstract
   ======================  ====================================  ================================
   clean-2 top (8247bbd)   none                                  refused
   top-route-16 (99ab46a)  32 bands, 2.03 um each                written, M6 open in the 32 bands
   ======================  ====================================  ================================

The hand-off refuses a sign-off netlist of another layout. With the top of top-route-16
and the main build folder's older sign-off output of the top (exported at 05:56, hours
before top-route-16 was routed), make stopped with::

    handoff: the sign-off netlist in /work/main/build/signoff/rockling_tcd is older than /work/main/build/rockling_tcd/layout/final.def; run that level's sign-off first

OpenROAD read both levels' LEF and Liberty files back, and each level's views list the
same signal pins, 1270 at the top and 609 at the partition.

``make test-handoff-checks`` passed: the GDS check failed on a copy of the top's GDS with
the partition cell emptied (``FAIL tcd_port holds no layout``), the pin check failed on a
copy of the partition's slow view with credit renamed, and the netlist was refused both
for a run that read another DEF and for one older than the DEF.

boundary-c2: the partition's view against flat timing
-----------------------------------------------------

``make boundary-timing`` times the top of clean-2 twice in each mode and corner: once over
the partition's timing view (clean-2's views of tcd_port) and once flat, with both
levels' netlists and the sign-off runs' SPEF, in the flat timing session of mk/flat.mk.
The top's netlist, SPEF and constraints are the same in both sessions. For each group of
partition pins, over all eight copies, the table gives the worst slack in ps.

.. table:: Worst slack at the partition pins, functional mode, clean-2 (ps)

   ==============================  =====  ==========  ==========  ================  ==========  ==========  ================
   group                           check  slow, view  slow, flat  slow, difference  fast, view  fast, flat  fast, difference
   ==============================  =====  ==========  ==========  ================  ==========  ==========  ================
   bus_block, bus_trib, bus_valid  setup  143.3       140.1       +3.2              513.0       510.7       +2.3
   \                               hold   125.9       129.3       -3.4              39.7        42.0        -2.3
   credit, port_up, type_errors    setup  338.3       341.2       -2.9              593.7       593.2       +0.5
   \                               hold   73.6        70.9        +2.7              37.2        35.6        +1.6
   lane data against lane clocks   setup  2.2         9.0         -6.8              32.2        35.8        -3.6
   \                               hold   14.1        23.7        -9.6              34.3        40.4        -6.1
   scan_in                         setup  237.2       114.9       +122.3            578.6       558.7       +19.9
   \                               hold   115.5       222.9       -107.4            53.1        120.3       -67.2
   core_rst_n, port_rst_n          setup  736.4       1190.0      -453.6            1355.2      1555.8      -200.6
   ==============================  =====  ==========  ==========  ================  ==========  ==========  ================

A positive difference means the view is optimistic. The partitions' scan outputs run
straight to the top's scan outputs, which are false paths in the functional mode, so
they have no timed path there, and the reset pins have no hold check. In shift the bus
and lane rows differ by the same amounts, and the other rows are:

.. table:: Worst slack at the partition pins, shift mode, clean-2 (ps)

   ======================  =====  ==========  ==========  ================  ==========  ==========  ================
   group                   check  slow, view  slow, flat  slow, difference  fast, view  fast, flat  fast, difference
   ======================  =====  ==========  ==========  ================  ==========  ==========  ================
   scan_in                 setup  5950.2      5827.9      +122.3            6348.1      6271.7      +76.4
   \                       hold   115.5       222.9       -107.4            53.1        120.3       -67.2
   scan_out                setup  527.0       637.3       -110.3            1349.3      1419.5      -70.2
   \                       hold   347.8       336.4       +11.4             189.4       179.0       +10.4
   core_rst_n, port_rst_n  setup  1236.4      1171.5      +64.9             1855.2      1813.8      +41.4
   ======================  =====  ==========  ==========  ================  ==========  ==========  ================

On the bus pins the view follows flat timing within 3.4 ps at both corners. It is
slightly optimistic in two places, by 3.2 ps for bus input setup and 2.7 ps for the
hold of credit, port_up and type_errors, both at the slow corner. The worst paths start
and end at the same registers on both sides. The views are timed on the flow's
extraction of the partition, and flat timing on the sign-off run's, a separate
extraction with the via resistances that sign-off sets, so we take these few
picoseconds for the difference between the two. We did not trace them further.

On the lanes the view is 4 to 10 ps pessimistic. For lane 2 of port 0, bit 12, the two
sessions give::

                                   view     flat
    data at p0_lane2_data[12]     333.0    330.9
    lane clock latency            272.2    269.4
    clock reconvergence credit      3.1     10.9
    slack                           2.2      9.5

The data and the lane clock both start from port_clk0 inside the partition. Flat timing
credits their common clock path inside the partition, and the view cannot see it, so
7.8 ps of that credit is lost.

The scan inputs differ because the constraints resolve ``at_mean_arrival port_clkN``
differently. Over the view the top has no register on a port clock, so the scan input
windows count from the clock pin. In flat timing the partition's flops are in the
design, and the window counts from one of them. For scan_in[11] at the slow corner the
flat session takes u_port3/u_output.block[50]/CLK as the reference, 121.8 ps after the
clock edge, which accounts for 121.8 of the 122.3 ps. With the same reference, the view
is 0.5 ps optimistic. The shift constraints of the top already move the port-clock scan
windows by 480 ps to allow for this (see its comment at the scan chains), and they are
written for timing over the view, as sign-off does it.

The scan output hold in shift (11.4 ps optimistic at the slow corner) is partly the same
effect. For scan_out[4], the reference register of ``at_mean_arrival core_clk`` is
u_ingress.skid_data[644] over the view and u_port0/u_fifo.g_entry[6].data[421] in flat
timing, so the required time moves from 470.5 to 477.2 ps. The other 4.7 ps are the
view's own: the data reaches scan_out[4] at 818.3 ps over the view and at 813.6 ps
flat, from u_port4/u_fifo.g_entry[13].data[360], the last flop of that partition's
chain 0, which ends the top's chain 4.

The reset rows compare different things. Over the view, a path ends at the view's
check on core_rst_n, which counts 553.3 ps at the slow corner. That is about what the
test-mode bypass to the synchronous resets takes inside the partition, less its clock
latency, since the view is written with test_mode free. In the functional mode flat
timing holds test_mode at 0, and the worst path ends at the
synchronizer's reset pin 71 ps inside the partition (recovery, slack 1241.0 ps) or at
the first gate where the top's bound to the partition pin ends (slack 1190.0 ps). In
shift the bypass is active, and the view is 64.9 ps optimistic at the slow corner
against a path to u_port3/u_output.read_slot[2]/D. The view gives that bound as a
clocked setup time, while the bound is a maximum delay that ignores clock latency. Every
reset path has at least 736 ps of slack, so neither difference matters here, but a
reset bound checked through the view must keep some 65 ps of margin.

``make test-boundary-check`` passed: a session of the top without the partition's view
failed (``FAIL partition copies without a timing view: 8 of 8``), and the table failed
on the groups that no session timed.

boundary-16 and the flat checks on top-route-16
-----------------------------------------------

With the top's netlist and SPEF of top-route-16 from the run above and the partition's
of port-route-7, we repeated the comparison on the views that are now handed off, and
ran the flat checks of ``make signoff`` that read the same files (``make flat-timing
clock-tree lane-skew-top``), none of which had run on top-route-16.

.. table:: View minus flat timing at the partition pins, functional mode (ps)

   ==============================  =====  =============  =============  ==================  ==================
   group                           check  clean-2, slow  clean-2, fast  top-route-16, slow  top-route-16, fast
   ==============================  =====  =============  =============  ==================  ==================
   bus_block, bus_trib, bus_valid  setup  +3.2           +2.3           +2.9                +1.9
   \                               hold   -3.4           -2.3           -4.0                -2.2
   credit, port_up, type_errors    setup  -2.9           +0.5           -2.8                -1.5
   \                               hold   +2.7           +1.6           +2.2                +1.0
   lane data against lane clocks   setup  -6.8           -3.6           -5.3                -3.5
   \                               hold   -9.6           -6.1           -10.5               -6.0
   ==============================  =====  =============  =============  ==================  ==================

The scan and reset rows repeat clean-2's differences within 2 ps, with two exceptions
that we did not trace: scan input setup at the fast corner in the functional mode
(-0.7 ps against +19.9 ps in clean-2), and scan output hold in shift, now 11.3 ps
pessimistic at the slow corner and 6.4 ps optimistic at the fast one. The view therefore keeps its few picoseconds of optimism on the bus pins.

Flat timing passed in all four sessions, and so did the clock trees:

.. list-table:: Flat checks on top-route-16 with port-route-7
   :header-rows: 1

   * - session
     - worst setup (ps)
     - worst hold (ps)
     - clock trees
   * - func, slow
     - +6.3
     - +22.6
     - core_clk skew 82.4 ps (145.6 derated), insertion 524.4 ps; port_clk 18.6 ps, 124.7 ps
   * - func, fast
     - +34.4
     - +7.8
     - core_clk skew 36.2 ps, insertion 311.4 ps; port_clk 8.8 ps, 73.1 ps
   * - shift, slow
     - +522.7
     - +28.3
     - pass
   * - shift, fast
     - +665.1
     - +7.8
     - pass

The core_clk tree is wider than in clean-2 (50.8 ps skew and 484.1 ps insertion at the
slow corner then) but within its limits. The lane table at the top's pins fails at the
slow corner::

    corner  port lane  clock early   clock late  skew min  skew max  margin  setup slack  hold slack
    slow    0    1           274.9        319.5     -46.1      64.6    -4.6          6.5        25.0
    slow    7    1           275.2        319.8     -46.4      64.9    -4.9          6.3        24.8
    LANE FAIL

Lane 1 of every port misses by 4.3 to 4.9 ps (skew max +64.3 to +64.9 ps), and every
other lane passes at the slow corner by at least 2.6 ps. The fast corner passes by at
least 27.8 ps. In clean-2 only lanes 1 and 2 of port 0 missed, by 2.1 and 1.4 ps. We
did not look for the cause, which lies outside the hand-off.

On the release layouts (run clean-4)
------------------------------------

``make boundary-timing`` ran again after the release run clean-4 on its build (the
partition of port-route-7 and the top of top-route-24, with the views that clean-4's
``make handoff`` wrote), and ended ``BOUNDARY PASS``. Functional mode, view against flat
timing (ps, positive: the view is optimistic)::

    mode   corner  group         check      model      flat   model-flat
    func   slow    bus_inputs    setup      137.9     134.7         +3.2
    func   slow    bus_inputs    hold       126.9     131.4         -4.5
    func   slow    bus_returns   setup      328.8     332.1         -3.3
    func   slow    bus_returns   hold        63.9      61.2         +2.7
    func   slow    lanes         setup        6.9      13.3         -6.4
    func   slow    lanes         hold         6.1      16.3        -10.2
    func   fast    bus_inputs    setup      500.3     497.6         +2.7
    func   fast    bus_inputs    hold        63.3      66.2         -2.9
    func   fast    bus_returns   setup      609.3     611.5         -2.2
    func   fast    bus_returns   hold        25.3      23.9         +1.4
    func   fast    lanes         setup       32.9      37.3         -4.4
    func   fast    lanes         hold        30.9      36.9         -6.0

The bus rows repeat the differences above: the view is optimistic by at most 3.2 ps (bus
input setup) and 2.7 ps (hold of the returns), and pessimistic on the lanes. The scan and
reset rows, which compare different things as explained above, are in the run's
``build/handoff/boundary/boundary.txt``.

On the release layouts of release 1.2 (run clean-5)
---------------------------------------------------

From commit bc4f12f the partition's views are written on the final layout extracted as the
sign-off run extracts it (``flow/scripts/extract.tcl``), where they had been written on the
layout tool's own extraction; the two differed by up to 9% in capacitance on a net
(``runs/top_route.rst``). ``make boundary-timing`` ran after the release run clean-5 on its
build (the partition of port-route-8 and the top of top-route-28) and ended ``BOUNDARY
PASS``. Functional mode (ps, positive: the view is optimistic)::

    mode   corner  group         check      model      flat   model-flat
    func   slow    bus_inputs    setup      112.9     111.7         +1.2
    func   slow    bus_inputs    hold       152.6     154.1         -1.5
    func   slow    bus_returns   setup      288.4     290.1         -1.7
    func   slow    bus_returns   hold        72.0      70.8         +1.2
    func   slow    lanes         setup       10.8      19.0         -8.2
    func   slow    lanes         hold         7.8      16.2         -8.4
    func   fast    bus_inputs    setup      497.5     496.3         +1.2
    func   fast    bus_inputs    hold        58.2      59.3         -1.1
    func   fast    bus_returns   setup      566.5     567.0         -0.5
    func   fast    bus_returns   hold        38.0      37.2         +0.8
    func   fast    lanes         setup       33.7      38.8         -5.1
    func   fast    lanes         hold        29.9      35.3         -5.4

On the bus pins the view is now optimistic by at most 1.2 ps (bus input setup at both
corners, hold of the returns at the slow corner), against 3.2 and 2.7 ps at clean-4, so
most of the earlier gap came from the extraction. What is left was not traced. The lanes
stay pessimistic, for the common-path credit that a view cannot carry.

On the release layouts of release 1.3 (run clean-6)
---------------------------------------------------

``make boundary-timing`` ran again after the release run clean-6 on its build (the
partition of port-route-8, unchanged, and the top of top-route-29) and ended ``BOUNDARY
PASS``. Functional mode (ps, positive: the view is optimistic)::

    mode   corner  group         check      model      flat   model-flat
    func   slow    bus_inputs    setup      155.5     154.3         +1.2
    func   slow    bus_inputs    hold       152.1     153.6         -1.5
    func   slow    bus_returns   setup      299.0     300.7         -1.7
    func   slow    bus_returns   hold        74.8      73.7         +1.1
    func   slow    lanes         setup       10.8      19.0         -8.2
    func   slow    lanes         hold         7.8      16.2         -8.4
    func   fast    bus_inputs    setup      508.9     507.7         +1.2
    func   fast    bus_inputs    hold        58.1      59.2         -1.1
    func   fast    bus_returns   setup      573.9     574.4         -0.5
    func   fast    bus_returns   hold        39.9      39.2         +0.7
    func   fast    lanes         setup       33.7      38.8         -5.1
    func   fast    lanes         hold        29.6      35.0         -5.4

The differences are those of clean-5 within 0.1 ps: the view is optimistic by at most
1.2 ps on the bus pins. The slacks themselves moved with the top's new layout (bus input
setup at the slow corner 155.5 ps against 112.9 ps).

Not run or not checked
----------------------

* The full sign-off of top-route-16. Only its parasitics and slack checks ran, and the
  flat checks above rest on their outputs.
* The top's views against flat timing of the top, and any reading of the views in a
  chip-level tool beyond the pin check.
* ``make signoff`` with the hand-off step, from a clean checkout, was run later (runs
  clean-3, clean-4, clean-5 and clean-6); the bullets above describe this record's own runs.

Release 1.4
-----------

``make boundary-timing`` on the layouts of run cand-7, which the release run clean-7
reproduced byte for byte, ended ``BOUNDARY PASS``. With the partition's bus minimum of
30 ps the bus inputs' hold through the view is 35.3 ps at the fast corner (flat 37.0 ps),
and the view stays within 1.3 ps of flat timing on the bus pins::

    func   slow    bus_inputs    setup      156.4     155.2         +1.2
    func   slow    bus_inputs    hold        92.6      94.5         -1.9
    func   slow    bus_returns   hold        53.0      51.7         +1.3
    func   fast    bus_inputs    hold        35.3      37.0         -1.7
    func   fast    bus_returns   hold        19.0      18.2         +0.8

Release 1.5
-----------

``make handoff-eco`` builds the hand-off views of release 1.5 from the ECO'd layouts into
``build/eco1/handoff/``, with the ECO configurations' sign-off runs as the source of the
netlists and parasitics. On cand-8 (release 1.4's layouts of clean-7 with functional ECO
1) it wrote all 22 views and the manifest with both verdicts PASS. The LEF and SDC files
equal release 1.4's, and the GDS, Liberty, netlist and SPEF files of both levels differ.

``make eco-boundary`` ran ``boundary-timing``, ``test-boundary-check`` and ``pin-slack`` on
the same build with the ECO'd inputs. The boundary table ended ``BOUNDARY PASS`` with
every bus row equal to release 1.4's above (at most 1.3 ps optimistic), both bad inputs
failed as intended, and the pin slacks are release 1.4's to the tenth of a picosecond::

    Pin slack, corner slow (ps)
    ingress_inputs setup 19.0 hold 47.0
    in_ready       setup 191.2 hold 152.0
    ahb_inputs     setup 635.1 hold 57.0
    ahb_outputs    setup 531.3 hold 151.0
    Pin slack, corner fast (ps)
    ingress_inputs setup 234.9 hold 5.8
    in_ready       setup 309.1 hold 74.2
    ahb_inputs     setup 840.7 hold 22.7
    ahb_outputs    setup 771.4 hold 66.8
