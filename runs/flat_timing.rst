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
ps, would not. The SDCs set no limit on clock-path slew, so none is checked here; the
sign-off command's clock check, which holds clock pins to 60 ps at the typical corner,
passed at both levels.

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
