Flat timing, clock trees and lane table
=======================================

These figures come from ``make flat-timing clock-tree lane-skew-top`` on the outputs of the
top's last whole sign-off run (top-route-12): both levels' final netlists, the top's
extracted parasitics and the partition's for each of the eight copies, read by
``read_spef -path``. Each session has one mode and one corner, with the kit's slow (SS) or
fast (FF) libraries and the functional or shift constraints of both levels. The partition's
exceptions are applied to each copy. Every loaded net had parasitics (0 missing), and
linking left no unresolved cell. A session took about a minute and a half.

Flat timing
-----------

.. list-table:: Worst slack (ps), no endpoint fails in any session
   :header-rows: 1

   * - session
     - core_clk setup
     - core_clk hold
     - hclk setup
     - hclk hold
     - worst lane clock setup
     - worst lane clock hold
   * - func, slow
     - +51.5
     - +25.7
     - +500.9
     - +33.4
     - +1.4 (p0_lane2_clk)
     - +28.0
   * - func, fast
     - +241.0
     - +8.7
     - +679.3
     - +10.2
     - +34.0
     - +44.9
   * - shift, slow
     - +534.1
     - +25.7
     - +578.4
     - +33.4
     - over +4,000
     - over +4,000
   * - shift, fast
     - +666.5
     - +8.7
     - +679.3
     - +10.2
     - over +4,000
     - over +4,000

The worst paths in func at the slow corner start at the ingress R0 register and end at the
skid buffer and an SRAM's data input, as at the top's own sign-off::

     51.5  u_lock.r5_trib[4]$_DFF_P_/QN        u_ctx_ram8.u_macro/wdata_in[22]
     52.2  u_ingress.r0_trib[2]$_DFF_P_/QN     u_ingress.skid_data[490]$_DFF_P_/D
     55.6  in_valid                            u_ingress.u_skid0_gate.u_icg/ENA

At the fast corner the worst hold is on scan paths at the top and on a partition's own
path, 9.2 ps in u_port1 and u_port5 against 9.2 ps in the partition alone::

      8.7  u_aligner.r1_data[293]$_DFF_P_/QN   u_ingress.skid_data[735]$_DFF_P_/SI
      9.2  u_port5/u_input.p0_block[256]$_DFF_P_/QN  u_port5/u_rebuild.p1_slot[198]$_DFF_P_/D

Clock trees
-----------

Skew is the spread of clock arrival over every sink of a clock, over both levels, and
insertion the latest arrival from the clock pin of the top. Both are judged on nominal
delays, as the sign-off command's own clock figures are; the derated figures add the 5% on
each side with no credit for the shared part of the tree.

.. list-table:: Clock trees (ps)
   :header-rows: 1

   * - clock
     - corner
     - sinks
     - skew, derated
     - insertion, derated
     - limits
   * - core_clk
     - slow
     - 102,524
     - 62.0, 124.0
     - 501.5, 532.9
     - 100, 600
   * - core_clk
     - fast
     - 102,524
     - 44.9, 80.7
     - 308.2, 326.7
     - 100, 600
   * - port_clk0 to 7
     - slow
     - 186 each
     - 14.0 to 14.1, 29.8
     - 122.9 to 123.1, 131.5
     - 80, 600
   * - port_clk0 to 7
     - fast
     - 186 each
     - 6.9, 15.7
     - 71.0 to 71.1, 75.7
     - 80, 600

Every nominal figure meets its limit. The derated core_clk skew at the slow corner, 124.0
ps, would not, but it gives no credit for the shared part of the tree. The check now also
judges the skew with that credit (next section). The SDCs set no limit on clock-path slew,
so none is checked here; the sign-off command's clock check, which holds clock pins to 60
ps at the typical corner, passed at both levels.

Clock skew with OCV and common-path credit
------------------------------------------

The derated column above sets the latest late arrival of any sink against the earliest
early arrival of any other, as if their clock paths shared nothing. The timer does not
time a pair of registers that way: it removes the derate spread of the pins that both
clock paths cross. ``checks/clock_tree.tcl`` now reports that figure too, in every session.
For sinks a and b whose paths last share pin d, the OCV skew is
late(a) - early(b) - (late(d) - early(d)), and the check takes the worst pair over all
sinks of a clock. core_clk is taken over the top and all eight partitions and each
port_clkN within its partition. The figure is held to the same limit as the nominal skew
(100 and 80 ps), and both verdicts stand in the table. A FAIL line names a miss (``FAIL
core_clk OCV skew ... over the limit of 100 ps``).

We do not try every pair. The check walks each clock's tree once from the sinks up. Every
pin keeps the latest late and the earliest early arrival below it, and at a pin with two
or more branches the latest late of one branch is set against the earliest early of
another. For the 102,524 core_clk sinks that takes a few seconds, and a session now takes
about 20 s longer. On port_clk0 and port_clk6 (186 sinks each) and on three random sets of
289 to 340 core_clk sinks, a search over all pairs found the same worst pair and figure.

Where the two sinks take different source edges (a lane's falling-edge sample register
against the rising-edge registers of port_clk), the shared pin carries a rise for one and
a fall for the other. The timer then credits only the derate spread (1.05 less 0.95) of
the undrated early arrival at that pin, which is less than the spread of the arrival
itself. The first version of the check used the arrival spread there and disagreed with
the timer on the lane paths, so we changed it to follow the timer:

.. list-table:: Credit on rising-to-falling lane paths (ps)
   :header-rows: 1

   * - session
     - path
     - shared pin
     - first version
     - now
     - timer
   * - func, fast
     - u_lane3_clock.toggle to u_lane3_clock.sample
     - u_port0/clkbuf_leaf_11_port_clk/Y
     - 8.9
     - 6.56
     - 6.56
   * - shift, slow
     - u_lane3_clock.toggle to u_lane3_clock.sample
     - u_port0/clkbuf_leaf_11_port_clk/Y
     - 15.6
     - 10.80
     - 10.80
   * - shift, slow
     - u_lane0_clock.sample to u_output.block[50]
     - clkbuf_0_port_clk0/Y
     - 3.9
     - 2.91
     - 2.91

The port_clk figures rose by 0.9 ps (slow) and 0.4 ps (fast) with that change, since their
worst pair is such a mixed pair. The core_clk figures did not change. The rule was read off
the timer's figures and is not documented for it, so the check compares itself with the
timer in every session (next section) and fails where the two differ by more than 0.5 ps.

Results on clean-2
~~~~~~~~~~~~~~~~~~

``make clock-tree`` at commit 5d6ffb8, four sessions two at a time with THREADS=4, on the
sign-off netlists and extracted parasitics of run clean-2 (``FLAT_TOP_OUT`` and
``FLAT_PORT_OUT`` set to that run's sign-off folders). Every session ended with CLOCK PASS.

.. list-table:: Clock skew on clean-2 (ps)
   :header-rows: 1

   * - clock
     - mode
     - corner
     - sinks
     - nominal
     - derated, no credit
     - OCV with credit
     - limit
   * - core_clk
     - func, shift
     - slow
     - 102,524
     - 50.8
     - 112.3
     - 95.2
     - 100
   * - core_clk
     - func, shift
     - fast
     - 102,524
     - 39.9
     - 77.0
     - 66.1
     - 100
   * - port_clk0 to 7
     - func, shift
     - slow
     - 186 each
     - 18.6
     - 34.2 to 34.3
     - 31.3 to 31.4
     - 80
   * - port_clk0 to 7
     - func, shift
     - fast
     - 186 each
     - 8.8
     - 18.0 to 18.1
     - 16.4 to 16.5
     - 80

The two modes gave the same figures to 0.1 ps. Insertion delay was 484.1 ps (core_clk) and
124.7 to 124.8 ps (port_clk) at the slow corner, against 600 ps.

core_clk meets 100 ps with OCV and credit at the slow corner, by 4.8 ps. Its worst pair is
also the pair with the widest nominal spread, and its paths part in the third stage of the
top's trunk::

    core_clk   OCV skew   95.2 =  516.4 -  404.1 -  17.0
               late   u_port3/u_fifo.g_entry[4].data[36]$_DFF_P_/CLK
               early  u_port5/u_input.p0_block[352]$_DFF_P_/CLK
               shared to clkbuf_2_0_0_core_clk/Y, stage 3 of 11 on the late path and of 11 on the early one
               then   clkbuf_3_1_0_core_clk/Y (late), clkbuf_3_0_0_core_clk/Y (early)

Only clkbuf_0, clkbuf_1_0_0 and clkbuf_2_0_0 are shared (156.4 ps late, 139.4 ps early).
Each path then crosses eight more stages (three of the trunk, one or two partition
buffers, a clock gate and two or three buffers below it), and the 5% on those is what the
credit cannot take back. At the fast corner the same two partitions give 66.1 ps, with the paths parting at
the same pin. The port_clk worst pair is the lane 2 sample register (falling edge, latest)
against u_output.block[18] (earliest), parting at the top's clkbuf_0_port_clkN.

Comparison with the timer
~~~~~~~~~~~~~~~~~~~~~~~~~

In every session the check takes up to two setup and two hold paths between registers of
each clock, finds the pin where the launch and capture clock paths part, and compares its
credit there with the timer's own pessimism removal on that path. All 143 comparisons of
the run above agreed to 0.01 ps, among them::

    clock      check edges    tree   timer  shared pin
    core_clk   setup ^ ^     33.72   33.72  clkbuf_5_0__f_core_clk/Y
    core_clk   hold  ^ ^     49.97   49.97  u_port4/clkbuf_0__12046_/Y
    port_clk0  setup v ^      2.91    2.91  clkbuf_0_port_clk0/Y
    port_clk0  setup ^ v     10.80   10.80  u_port0/clkbuf_leaf_11_port_clk/Y

Those paths stay within one part of the tree, so we also read ``report_checks
-format full_clock_expanded`` on paths across the levels, in a func session at the slow
corner on the same inputs. The line "clock reconvergence pessimism" agreed with the
check's credit at the shared pin to 0.001 ps, and the launch and capture arrivals with the
check's late and early sink arrivals to 0.001 ps:

.. list-table:: Credit against report_checks, func, slow (ps)
   :header-rows: 1

   * - path
     - shared pin
     - check
     - report_checks
   * - u_dispatch.bus_block[127] to u_port3/u_input.p0_block[127], setup
     - clkbuf_2_0_0_core_clk/Y
     - 17.043
     - 17.043
   * - u_dispatch.bus_block[462] to u_port5/u_input.p0_block[462], setup
     - clkbuf_4_1__f_core_clk/Y
     - 26.743
     - 26.742
   * - u_lock.slip_request[62] to u_aligner.r3_window[487], setup
     - clkbuf_8_6_0_core_clk/Y
     - 46.013
     - 46.013
   * - u_port5/u_input.p0_block[503] to u_port5/u_rebuild.p1_slot[55], hold
     - u_port5/clkbuf_leaf_0_core_clk/Y
     - 37.162
     - 37.163

The first of these crosses the same shared pin as the worst pair::

       3.799  485.082 ^ u_dispatch.bus_block[127]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       1.744 1384.957 ^ u_port3/u_input.p0_block[127]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      17.043 1374.000   clock reconvergence pessimism

Bad input
~~~~~~~~~

``make test-clock-check`` now runs a second session at func and slow with
``tests/cases/flat_clock_derate.sdc``, which sets derates of 30% on every cell and net.
The nominal skew is the midway of the two and does not move, so the case passes only if
core_clk fails on its OCV skew and not on its nominal skew. It did, at commit 5d6ffb8::

    FAIL core_clk OCV skew 250.6 ps over the limit of 100 ps
    FAIL core_clk has no hold path between its registers to compare the credit with the timer's
    CLOCK FAIL
    test-clock-check: fails on the OCV skew with 30% derates as expected

With those derates the 50 worst core_clk hold paths all start outside the sinks, so the
comparison with the timer had nothing to compare and failed as well. The first session of
the target (port skew limit of 5 ps, clock-path slew limit of 20 ps) failed on both as
before, and now also on the port clocks' OCV skew, since the limit applies to both figures.

Lane table at the top's pins
----------------------------

The table follows ``checks/lane_skew.tcl`` (see ``lane_skew.rst``) for all 32 lanes at the
top's pins. At the fast corner every lane passes, by at least 27.7 ps. At the slow corner
lane 0 of every port passes by 4.7 to 5.0 ps and lanes 1 to 3 of every port miss, by up to
9.5 ps::

    corner  port lane  clock early   clock late  skew min  skew max  margin  setup slack  hold slack
    slow    0    0           249.6        292.4     -42.8      55.1     4.9         15.8        28.1
    slow    0    2           268.6        313.4     -34.2      69.5    -9.5          1.4        36.7

The timer, which gives credit for the tree shared by the rising launch and the falling lane
clock edge, meets every lane (setup at least +1.4 ps, hold at least +28.0 ps). The table
does not, on purpose, because the two edges cross that tree on different devices. The data
sits some 17 ps late in its window: the lane clock leaves the partition too early for its
data at the slow corner, by about the same amount as at the partition pins (lanes 2 and 3 at
+60.7 and +60.1 ps there). The top cannot move it without breaking hold at the top's own
sign-off, which times the lanes through the partition's views with both checks 5 ps from
their limits after the lane buffers are sized. The fix is in the partition's lane clock
path, a delay of about 15 ps on lanes 1 to 3, and stands open in ``signoff/pending``.

Not done
--------

The flat sessions read the top's SDC with the partitions' bus budgets removed and each
copy's exceptions re-applied; the top's bounds to the partitions' reset pins end inside the
copies here, so port_rst_nN paths into a partition are bounded only by each level's own
sign-off. Clock-path slew is unchecked because no SDC limits it.

The OCV skew was measured on clean-2 only. Top-route-16 has no sign-off run, so it has no
extracted parasitics for the flat sessions. The credit for pairs on different edges
follows the timer's figures, read with the SDC's global cell derate. A design whose net
and cell derates differ has not been tried. The clock-path slew check now uses the tree
walk, which stops at registers where the earlier walk went on through any cell. In a func
session at the slow corner on clean-2 both walks found the same pins for core_clk (112,679),
port_clk0 and port_clk5 (217 each), hclk (126) and two lane clocks (2 each). Shift mode and
the fast corner were not compared.
