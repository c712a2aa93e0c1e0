Top: clock tree and global routing
==================================

The top was taken from its placement (run top-5) through the clock tree, hold repair and
global routing with ``make cts-top`` and ``make grt-top``. The partitions are seen through
views written again from the routed partition (run port-route-3) with ``make
views-port-final``, one session a corner. In these views the partition's core_clk pin has
a clock tree path of 170.7 to 194.9 ps at the slow corner and 100.8 to 118.2 ps at the
fast one, so the tree builder balances the top's registers against the partitions' flops
and not against their pins. Slack below is at global route, from the router's parasitic
estimate, with both corners loaded in one session.

Clock figures are nominal delays without the 5% derates. A partition's flops are counted as
its pin arrival plus the view's clock tree path. They were read from the global-route
database with the timer, by a script that is not yet part of the repository.

Repair after global routing
---------------------------

Run top-route-1 hung each SRAM clock pin on the nearest leaf net of the register tree, as
``flow/scripts/post_cts.tcl`` does. The clock tree and hold repair finished, but the design
repair after global routing added 32,403 buffers in 28,560 nets. About 14,000 of these
nets run into or over the partitions and were buffered against crosstalk, which no limit
of ours asks for. Global routing then overflowed on 334,397 tracks and the step
stopped. Before the repair the same routes had overflowed on 13,185 tracks, none of them on
an edge without free tracks.

Every later run turns that crosstalk buffering off before global routing. The design repair
then added 54 buffers. The router's setting for it is not an OpenROAD command, so it is a
global-route hook among the tool files, which the make include passes to the top alone.

SRAM clocks
-----------

In top-route-1 the SRAMs were clocked up to 130 ps after the registers that feed them. The
nearest leaf by the macro's origin was far from its clock pins, and the branch to the pin
was a long wire (fast corner)::

    31  128.5   26.5   30.5  312.2 ^ clkbuf_leaf_90_core_clk/Y (BUFx12_ASAP7_75t_L)
              271.7  119.8  431.9 ^ u_ctx_ram8.u_macro/wclk (fakeregfile_64x64)

The SRAM pins arrived at 540 to 617 ps at the slow corner against a register mean of
489 ps. The SRAM inputs need 50 ps of hold, so hold repair started from -124 ps at
``u_ctx_ram8.u_macro/waddr_in[3]``.

After the tree, ``flow/scripts/top_post_cts.tcl`` now gives each SRAM a BUFx8 clock buffer
of its own beside its clock pins. The buffer is fed from the nearest leaf and then from one
level higher at a time, until the SRAM is clocked ``SRAM_CLOCK_ADVANCE`` (40 ps) ahead of
the mean register arrival. Top-route-2 picked the feeding net from a fixed 30 ps for the
buffer, but the buffer and its wire took about 90 ps, which left the SRAMs at the register
mean. Top-route-3 times each step instead::

    SRAM clocks: mean register arrival 510.6 ps over 5182 registers
    SRAM clocks: u_ctx_ram0.u_macro from clknet_leaf_9_core_clk through clkbuf_sram_0 at 456.9 ps, aim 470.6 ps
    SRAM clocks: u_ctx_ram8.u_macro from clknet_8_0_0_core_clk through clkbuf_sram_8 at 466.3 ps, aim 470.6 ps

These arrivals are derated. Hold buffers at SRAM inputs went from about 300 in top-route-2
to none in top-route-3. The read path from the SRAM was never close: it had 432 ps of
setup slack in top-route-1.

The top's scan segments and its hclk chain are walked leaf by leaf after the tree, as in
the partition (``SCAN_REORDER``). This took each core segment from about 1.5 to about
2.2 mm. It was on in every run, so its effect on hold is not measured on its own.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - hold buffers
     - setup WNS slow / fast (ps)
     - hold WNS slow / fast (ps)
     - overflow (tracks)
     - core_clk sinks, slow / fast (ps)
   * - top-route-1
     - SRAM pins on leaf nets
     - 4,892 after the tree
     - -21.9 / +24.8 after the tree
     - +1.5 / +1.1 after the tree
     - 334,397, stopped
     - 467 to 617 / 282 to 405 after the tree
   * - top-route-2
     - crosstalk buffering off, SRAM buffer with a fixed aim
     - 6,290
     - +5.3 / +35.1
     - -0.5 / +10.6
     - 10,346
     - 480 to 539 / 289 to 340
   * - top-route-3
     - SRAM buffer aimed by measurement
     - 6,081
     - +4.8 / +34.3
     - -0.5 / +10.6
     - 10,642
     - 475 to 549 / 282 to 344
   * - top-route-4
     - tree skew limited to 25 ps
     - 6,413
     - +2.8 / +35.2
     - +0.8 / +7.9
     - 11,206
     - 440 to 642 / 272 to 392
   * - top-route-5
     - top-route-3 with no hold margin at global route
     - 6,060
     - +4.8 / +34.3
     - -0.5 / +5.3
     - 10,654
     - as top-route-3

Overflow is counted against the router's adjusted capacity. In top-route-2 to top-route-5
no edge was short of free tracks. The settings of top-route-3 are those in
``flow/rockling_tcd/config.mk``, and ``make grt-top`` reproduced it exactly. Top-route-4
was dropped, because the tighter limit added about 100 tree cells and put the top
registers at up to 642 ps, over the specification's 600 ps of insertion.

Top-route-3 at global route has 42,736 cells of its own, 6,087.7 um2, of which 434 are
clock tree cells, 6,081 hold buffers and 10.1% SLVT. The routes are 912,536 um long. The
fullest spot, at (109.4, 119.7) um beside the SRAM row, reaches 133% of what detailed
routing can fill, and 1.3% of the die is above 100%. Most overflow is on M6 (4,955), M2
(3,119) and M4 (2,595).

Clock insertion and skew of top-route-3 (ps):

.. list-table::
   :header-rows: 1

   * - sinks
     - slow
     - slow mean
     - fast
     - fast mean
   * - top registers (7,692)
     - 512.6 to 549.3
     - 529.2
     - 299.7 to 338.1
     - 315.4
   * - SRAM clock pins (9 macros)
     - 474.8 to 483.3
     - 479.2
     - 282.3 to 294.0
     - 290.6
   * - partition core_clk pins (8)
     - 314.8 to 348.8
     - 334.3
     - 192.2 to 225.8
     - 209.3
   * - partition flops
     - 485.5 to 543.7
     -
     - 293.0 to 344.0
     -
   * - every core_clk sink
     - 474.8 to 549.3, skew 74.5
     - 529.1
     - 282.3 to 344.0, skew 61.7
     - 315.4

The pins of u_port1 and u_port5 are clocked earliest (314.8 and 318.6 ps slow) and those of
u_port3 and u_port7 latest (348.8 ps). Without the SRAMs, whose advance is on purpose, the
skew is 63.8 ps at the slow corner. The trunk to the partition pins takes up to 349 ps,
over the plan's 250 ps for the trunk, but the total insertion of 549 ps stays within the
specification's 600 ps. Each port_clkN reaches its partition pin straight from the die pin,
10 ps after it. With the derates the latest register is at 576.8 ps. After the tree, hclk
had 12.5 ps of skew at 164 to 176 ps.

Hold
----

Hold repair after the tree found 1,813 endpoints and added 3,180 buffers. At global route,
4,128 of the 6,081 hold buffers end at the ingress registers (``u_ingress.skid_data``,
``r0_data``) or at their input buffers, and 748 at ``u_aligner.r1_data``. Many of these
registers sit behind clock gates, and the gated branches arrive some 45 ps ahead of the
free leaves, so a move between them misses hold by that much less the path (fast
corner)::

    304.6 ^ u_ingress.skid_data[612]$_DFF_P_/CLK   behind u_skid1_gate
    352.1 ^ u_ingress.skid_data[100]$_DFF_P_/CLK   behind u_skid0_gate
    305.4 ^ u_ingress.r0_data[100]$_DFF_P_/CLK     behind u_r0_gate
    350.8 ^ u_aligner.r1_data[100]$_DFF_P_/CLK     free leaf

The ingress inputs also take their share, because their minimum input delay of 0 ps is at
the mean register arrival while the 5% derate acts on some 530 ps of tree.

Hold repair after global routing added another 2,900 buffers, though it found only 336
endpoints below the margin, and 29 with no margin at all (top-route-5). By its eighth pass
it had 522 buffers and had cured everything but five lane outputs, which stay 0.5 ps short
at the slow corner. The later passes added 2,377 buffers and left these as they were::

    p3_lane2_data[13] (output)   1567.8 required   1567.4 arrival   -0.5 (VIOLATED)

The same miss shows with the slow corner loaded alone. The data leaves the partition 261 ps
after port_clk3 and passes a 17.5 ps output buffer, and the lane clock arrives 347.8 ps
after its edge, so the top's lane data and clock paths differ by half a picosecond more
than the lane window allows.

Routed views and detailed routing
---------------------------------

The top was synthesized and placed again against the views of the routed partition (run
port-route-3), which ``make`` now builds in that order, and taken to GDS with ``make
final-top``. Five runs led there. Slack is from the flow's reports with both corners
loaded, at global route and after extraction.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup slow / fast (ps)
     - hold slow / fast (ps)
     - hold buffers
     - result
   * - top-route-6
     - synthesized on the routed views, SRAM aims on placement estimates
     - -41.9 / +35.2
     - +0.8 / +5.0
     - 7,538
     - 102 endpoints from ``u_ingress.r0_trib`` to the SRAM read addresses and the skid
       buffer
   * - top-route-7
     - SRAM and gate aims on global routes, SRAM advance 40 ps
     - -59.9 / +34.9
     - +0.8 / +7.1
     - 6,890
     - SRAMs 45 to 110 ps ahead of their aim
   * - top-route-8
     - SRAM advance 0, nearest tree level
     - +2.7 / +34.9
     - +0.8 / +10.9
     - 6,679
     - detailed routing stopped at once (DRT-0073)
   * - top-route-9
     - partitions on the M5 pitch
     - -40.2 / +27.9
     - +2.2 / +10.4
     - 4,367
     - the R0 gate's enable and one lane bit
   * - top-route-10
     - gate enable margin, lane buffers one corner per session
     - -10.5 / +35.0 at global route, +4.9 / +35.0 routed
     - +5.6 / +10.3 at global route, +6.3 / +11.2 routed
     - 5,472
     - routed with no router violation, GDS written
   * - top-route-11
     - M5 straps of their own over the SRAMs (run clean-1, from an empty build folder)
     - +5.0 / +35.0 routed
     - +5.8 / +9.5 routed
     - 6,558
     - IR drop within 2%, in_valid without a port buffer
   * - top-route-12
     - the buffer behind every input kept through repair
     - +5.0 / +35.0 routed
     - +5.9 / +8.9 routed
     - 7,095
     - the layout of the last whole sign-off run

In top-route-6 the SRAMs had been aimed on placement estimates, which price the long wire
from a high tree level to an SRAM's own clock buffer some 100 ps too slow and the leaves
of the register tree 55 ps too fast. At global routing the SRAMs were then clocked about
150 ps ahead of their registers, and the long path from the ingress R0 register through the
credit check to the read address lost that much::

    601.7  clock network delay   u_ingress.r0_trib[4]$_DFF_P_/CLK   (behind u_r0_gate)
    407.8  clock network delay   u_ctx_ram4.u_macro/rclk
    -41.9  slack (VIOLATED)

``flow/scripts/top_post_cts.tcl`` now routes the tree globally after it is built and aims
the SRAMs and the clock gates on those routes, moving each connection incrementally. The
SRAMs are aimed at the mean register arrival (``SRAM_CLOCK_ADVANCE`` = 0), since their read
address is the later path and hold at their other inputs is cheap to buy with buffers, and
each SRAM takes the tree level nearest its aim from either side. They then landed within 25
ps of it, but for u_ctx_ram6 at 47 ps. A clock gate is hung one level higher while that
brings its registers nearer the free registers' mean; in top-route-9 this moved the R0 gate
ahead of its enable, whose path from ``in_valid`` had no slack to give, so a gate now moves
only while its enable keeps ``GATE_ENABLE_MARGIN`` (30 ps).

Detailed routing in top-route-8 stopped in pin access::

    [ERROR DRT-0073] No access point for u_port0/credit (tcd_port). 3654 pins have none

The partition's pins lie on its own M5 tracks, and the copies were placed at x = 10 um,
which is not a multiple of the 48 nm M5 pitch. ``flow/scripts/top_macros.tcl`` now puts each
copy's origin on that pitch, which moves the channels by up to 30 nm.

The lane data outputs at the top are sized after global routing by
``flow/scripts/lane_center.tcl``. With both corners in one session the forwarded lane clocks
get one corner's latency at both, and repair had left ``p0_lane2_data[13]`` on a BUFx2 at
-14.6 ps of setup. The hook times each corner in a session of its own
(``flow/scripts/lane_sizes.tcl``) for every buffer size at every lane output, and keeps the
size with the largest worst slack over both corners and both checks::

    Lane buffers: 432 of 576 resized, worst lane slack over both corners 5.3 ps

Top-route-10 routed in 36 s on 8 threads with no violation left by the router, and the final
report, after extraction, reads::

    slow setup: WNS 4.9 ps, TNS 0.0 ps, 0 failing endpoints
    slow hold: WNS 6.3 ps, TNS 0.0 ps, 0 failing endpoints
    fast setup: WNS 35.0 ps, TNS 0.0 ps, 0 failing endpoints
    fast hold: WNS 11.2 ps, TNS 0.0 ps, 0 failing endpoints

It has 41,740 cells of its own (5,980.4 um2), 375 clock tree cells, 5,472 hold buffers and
10.2% SLVT. The three ingress endpoints that missed by up to 10.5 ps at global routing met
after extraction.

Top-route-11 and top-route-12 answer the first whole sign-off runs (see
``top_signoff.rst``). Top-route-12 has 43,173 cells of its own (6,077.6 um2), 363 clock
tree cells, 7,095 hold buffers and 10.4% SLVT, and in_valid drives its logic through a
BUFx2. The picture is top-route-12, drawn from its final DEF by
``flow/scripts/picture.tcl`` (``make pictures-top-late``).

.. image:: ../doc/images/rockling_tcd_routed.png
   :alt: The routed top, drawn from its final DEF

Not done
--------

One ``make final-top`` call restarted the top's placement with 8 threads and was stopped.
The placement was then run again with 4 threads, as in top-route-10, and the dates of the
later stages were brought forward by hand. Runs repeat exactly at a fixed thread count, so
the placement is taken to equal top-route-10's, but the two were not compared. No ECO stage
was needed. The lane window is met by the timer's
slacks but not by the per-lane table, which gives no credit for the shared clock tree (see
``runs/flat_timing.rst``). All SRAM figures rest on the macro's typical-only view.

Hold repair at its cause
------------------------

Top-route-16 carried 6,967 hold buffers among 43,399 cells. We counted them by the
register group that each one feeds (a buffer that feeds two groups is counted once,
under the first), and three quarters sit in front of the ingress registers::

    3238  u_ingress.skid_data/D
    1535  u_ingress.r0_data/D and the skid buffer behind the same input
     691  u_aligner.r1_data/D
     602  u_ingress.r0_data/D

The ingress inputs have a minimum input delay of 0 at the mean register arrival. That is
the specification's port budget, and the locked limit holds the minimum at 0 or below, so
the demapper's own clock-to-output can't be counted. The timer also gives such an input
no common-path credit. On in_data[188] to ``u_ingress.skid_data[700]`` at the fast corner
the reference register and the capture register share the tree down to
``clkbuf_3_0_0_core_clk`` (105 ps, 12.8 ps of derate), and the report reads::

    259.66 ^ u_aligner.r4_block[202]$_DFF_P_/CLK   reference, early
    307.21 ^ u_ingress.skid_data[700]$_DFF_P_/CLK  capture, late, behind u_skid1_gate
      8.00   clock uncertainty
      0.00   clock reconvergence pessimism
      6.14   library hold time

Every ingress endpoint therefore needs 45 to 50 ps of delay at the fast corner, and repair
built it from three to five BUFx2, the only buffers it was allowed. The gated branches are
no longer the cause. The R0 and skid gates are hung within 10 ps of the free registers'
mean at the slow corner (572.8 to 574.3 ps against 564.5 ps in top-route-16), and the
r0_data to r1_data moves take a delay cell each because R0's branch arrives some 15 ps
ahead of the aligner's leaves at the fast corner, even with 20.6 ps of common-path credit.

The repair after global routing was the second cause. In top-route-16 it found 126 ends
and ran some forty passes at an unchanged worst slack of -2.7 ps on a lane output, whose
forwarded clock gets one corner's latency at both when both are loaded. It added about
1,800 buffers there without clearing an end. The lane outputs are sized afterwards, one
corner per session, which cures them.

We made three changes:

- Hold repair may use the kit's delay cells HB1xp67 to HB4xp67, which do the work of two
  to four buffers each. They are freed only around the hold repairs
  (``HOLD_DELAY_CELLS``). Freed for the whole flow in a first try, placement repair took
  HB1xp67 to drive the lane clock outputs, every lane clock got a second buffer, and 576
  hold buffers went onto the lane data. That try was stopped at its final report.
- After global routing the top runs its own repair (``flow/scripts/top_post_grt.tcl``,
  with ``SKIP_INCREMENTAL_REPAIR = 1``): the stock design repair and setup repair, then
  hold one pass at a time, stopping at the first pass that takes less than
  ``HOLD_PASS_GAIN`` (5 ps) off the summed shortfall under the hold margin::

      Hold on global routes: 52 ends under 5.0 ps, 151.9 ps short in all
      Hold pass 1: 52 ends under 5.0 ps, 151.9 ps short in all
      Hold repair stops: the pass gained 0.0 ps

- The timing report after the tree (``flow/scripts/report_routed.tcl``) times each corner
  in a session of its own, as sign-off does.

Top-route-17 and top-route-18 started from top-route-16's placement with the delay cells
freed, top-route-18 with the new repair after global routing too. Top-route-19 is the
committed flow from synthesis (commit 3da1e2f). Slack is from the report above, after
extraction, one corner a session.

.. list-table::
   :header-rows: 1

   * - run
     - hold buffers (after the tree, at global route)
     - cells, area (um2)
     - setup slow / fast (ps)
     - hold slow / fast (ps)
   * - top-route-16
     - 6,967 (4,524, about 2,400)
     - 43,399, 6,088.9
     - +0.9 / +30.8
     - +12.1 / +8.6
   * - top-route-17
     - 5,211 (2,412, 2,799)
     - 41,852, 5,855.2
     - +0.9 / +30.8
     - +11.7 / +9.6
   * - top-route-18
     - 2,434 (2,412, 22)
     - 39,075, 5,691.2
     - +1.5 / +31.7
     - +11.7 / +5.6
   * - top-route-19
     - 2,538 (2,406, 132)
     - 39,008, 5,747.9
     - +1.5 / +31.7
     - +11.7 / +5.9

By endpoint group, top-route-16 against top-route-19:

.. list-table::
   :header-rows: 1

   * - group
     - top-route-16
     - top-route-19
   * - ``u_ingress.skid_data`` (D)
     - 3,238
     - 1,112
   * - ``u_ingress.r0_data`` (D, with the skid buffer behind the same input)
     - 2,137
     - 622
   * - ``u_aligner.r1_data`` (D)
     - 691
     - 453
   * - ``u_aligner.r2_residue`` (D)
     - 104
     - 9
   * - scan inputs, all groups
     - 251
     - 121
   * - lane data outputs
     - 52
     - 40
   * - every other group
     - 494
     - 181

Top-route-19 uses 578 HB1xp67, 367 HB2xp67, 1,054 HB3xp67 and 306 HB4xp67, and 233
buffers. Its SLVT share is 13.2%. The remaining delay cells at the ingress are the
budget's own cost, one cell an input.

Lane clocks at the top's pins
-----------------------------

On top-route-19 the lane table at the top's pins (``make lane-skew-top``, on the sign-off
command's extraction of the record run) passed lane 1, which had missed on top-route-16,
and missed lane 3 of every port by 2.3 to 2.8 ps at the slow corner, on the late side::

    corner  port lane  clock early   clock late  skew min  skew max  margin  setup slack  hold slack
    slow    0    3           275.5        320.1     -47.5      62.5    -2.5          8.3        23.3

The timer's own slacks show the lane off centre (8.3 ps setup against 23.3 ps hold), and
no hold buffer sits on lane 3's data. The lane data buffers are sized after global routing,
where the estimates differ from extraction by a few ps. The top now trims each lane
clock's output buffer by threshold voltage on the routed layout, as the partition does
(``flow/scripts/top_pre_final.tcl`` with ``flow/scripts/lane_trim.tcl``, one extracted
corner per session). The buffers are kept from repair, so the hook frees them for the trim
alone. Top-route-20 is top-route-19 with the trim::

    Lane clock trim: 21 gates changed on 32 lane clocks, worst lane slack over both corners 6.8 ps

Its final report reads +6.8 / +32.9 ps of setup and +7.0 / +5.9 ps of hold at the slow and
fast corners, with the same 39,008 cells. The sign-off command's parasitics and slack checks
on it give +8.4 ps of setup and +6.0 ps of hold, and on their extraction the lane table at
the top's pins passes every lane, by at least 2.4 ps at the slow corner and 30.4 ps at the
fast one. Flat timing passes in both modes at both corners.

core_clk skew with OCV
----------------------

The clock-tree check now gives the skew with the 5% derates less the common-path credit
(``runs/flat_timing.rst``). On top-route-19 core_clk has 82.5 ps of nominal skew and
129.0 ps with OCV and credit at the slow corner, over the limit of 100 ps (clean-2 had 50.8
and 95.2 ps). The worst pair is ``u_aligner.r2_data[311]`` (523.0 ps nominal) against
``u_port2/u_input.p0_block[352]`` (440.4 ps). By leaf, 13 leaves of 37 to 43 registers
each (about 510 registers of the aligner) arrive at 518 to 523 ps, some 30 ps after every
other leaf (487 ps and below). All 13 hang below ``clkbuf_9_1__f_core_clk``, whose chain
runs through three BUFx4 (``clkbuf_8_1_0``, ``clkbuf_7_0_0``, ``clkbuf_6_2_0``). The SRAM
clock step had hung five of the nine SRAM clock buffers on the nets of these BUFx4::

    SRAM clocks: u_ctx_ram2.u_macro from clknet_8_1_0_core_clk through clkbuf_sram_2 at 554.8 ps, aim 564.5 ps
    SRAM clocks: u_ctx_ram6.u_macro from clknet_6_2_0_core_clk through clkbuf_sram_6 at 552.5 ps, aim 564.5 ps

The long wire from a tree net to an SRAM's own clock buffer beside the macro loads the
net, and every register below it comes later. The tree builder itself is not the cause.
Its report is the same with a skew limit as without (``clock_tree_synthesis -max_skew 40``:
latency 300.7 to 511.4 ps, CTS-0911), since the spread comes after it.

Two fixes were tried from top-route-19's placement, and neither is in the flow:

- Each driver of such a net resized to the size that brings its registers back to their
  arrival before the SRAMs. Even at BUFx12 the 511 registers below ``clkbuf_6_2_0`` came
  at 622.0 ps against 575.9 ps before, because the wire's own delay stays.
- A small tap buffer beside the tree buffer takes the SRAM's branch off the net, with the
  resizing after it. The registers then came back to 574.7 ps against 575.9 ps, and the
  SRAMs within 16 ps of their aim (but for u_ctx_ram4 and u_ctx_ram5, 112 ps early, as
  before). Setup repair after the tree then took back the buffer removal step that in
  top-route-19 removes 2,310 placement buffers, and global routing ended with 3,636 edges
  short of tracks after 30 iterations (GRT-0116), so the run stopped there.

The tap is the cause-level fix, and it needs the placement buffers removed before setup
repair, or global routing with room for them. This stayed open in clean-3
(``signoff/pending``); the next section closes it.

Static IR drop and the SRAM clock taps
--------------------------------------

Clean-3 left two misses at the top: static IR drop of 4.70% (VDD) and 4.69% (VSS) against
2%, all of it in the north channel between u_port0 and u_port1, and core_clk skew with OCV
and common-path credit of 129.0 ps against 100 ps at the slow corner (both above and in
``runs/clean3.rst``). Six runs followed, each from the partition and the top's netlist of
clean-3, and each judged at global routing before it went further.

The cause of the drop, read from the clean-3 database: the top's M6 pair (VSS from 1.449 to
1.737 um and VDD from 1.833 to 2.121 um in each 5.4 um period of the die's height) lies
inside the north row's free M6 bands, which cover 1.57 to 3.66 um of each period, so
every pair was cut across the north row; the south row's bands cover 4.51 to 1.22 um and
left the pair whole there (90 M6 straps on each rail in all, none in the north row). The
only part of the period that neither row keeps free runs from 3.66 to 4.51 um, and a pair
of 0.672 um fits in it with 0.09 um to spare on each side. ``flow/scripts/top_pdn.tcl`` now
puts the pair there (offset 2.812 um, VSS from 3.748 um, VDD from 4.132 um): 174 M6 straps
on each rail, with pieces in every channel and at the ends of both rows.

The SRAM clock taps are the second fix tried in clean-3's record above: each SRAM's clock
buffer is fed through a BUFx4 placed beside the tree buffer that it hangs from, and that
tree buffer is resized to bring its registers back to their arrival before the SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - buffers removed by setup repair after the tree
     - global route: WNS / TNS (ps)
     - detailed routing
     - outcome
   * - top-route-21
     - M6 pair moved
     - 2,252
     - -26.7 / -297.6
     - 107 violations left (routed at 4 threads)
     - stopped at the final report: the extraction found 26 shorts (RCX-0577)
   * - top-route-22
     - M6 pair moved, SRAM taps
     - 2,236
     - -23.0 / -458.8
     - 27 violations left
     - routed to GDS; see below
   * - top-route-23
     - as top-route-22, and synthesis buffers removed at the floorplan
     - 2,179
     - -22.9 / -735.6
     - 55 violations left
     - stopped at the final report (RCX-0577)
   * - top-route-24
     - as top-route-22, and the first micron outside each row's outer edge kept free of M6
     - 2,025
     - -2.9 / -7.1
     - none left
     - routed to GDS; see below
   * - top-route-25
     - as top-route-24, and synthesis buffers removed at the floorplan
     - 1,812
     - -27.0 / -1,052.0
     - not run
     - not routed, worse at global route
   * - top-route-26
     - as top-route-24 without the SRAM taps
     - 1,992
     - -35.5 / -2,450.7
     - not run
     - not routed, worse at global route

Removing the synthesis buffers at the floorplan (``REMOVE_ABC_BUFFERS``) took out 57 cells
only, since the netlist's own buffers are not the synthesis tool's, and it is not in the
flow. Global-route slack moved between -2.9 and -35.5 ps across these runs, more than their
changes would explain on their own, so each run was judged on its own figures.

Top-route-22 measured both fixes. The sign-off command's IR check on its layout
(``signoff run --only ir``)::

    drop/VDD  1.4484 % (at most 2), 10.1 mV at u_ctx_ram1.u_macro (39.54, 125.472)
    drop/VSS  1.3366 % (at most 2), 9.36 mV at u_ctx_ram6.u_macro (100.412, 125.472)

and the clock-tree check on its extracted netlist, functional mode, slow corner::

    clock        sinks     skew  derated      ocv  limit skew  ocv   insertion  derated  limit
    core_clk    102524     38.7     99.5     75.2    100 met   met      495.0    525.3    600 met

against 82.5 ps nominal and 129.0 ps with OCV in clean-3. The router left 27 M5 spacing
faults on it, every one between a VDD or VSS via landing and a lane wire, at y = 9.82 um
and y = 241.28 um, just outside the outer edges of the south and north rows. The moved M6
pair lies 0.2 um outside those edges, where the lane wires leave each partition on M5 for
the die's edge. Its setup also failed by 68.0 ps at the SRAMs' read address: an AO22x1 on
that path drove 40.1 fF with a 441.6 ps slew after detailed routing. The keep-out in
``flow/scripts/top_macros.tcl`` (no M6 in the first micron outside each row's outer edge)
leaves that pair out; the next pair, 5.4 um further out, joins the M5 straps there to M7.

Top-route-24 carries all three changes (picture: ``doc/images/rockling_tcd_top_route_24.png``,
with M6 straps now in the channels of both rows). The flow's final report, one corner per
session::

    slow setup: WNS 6.8 ps, TNS 0.0 ps, 0 failing endpoints
    slow hold: WNS 6.1 ps, TNS 0.0 ps, 0 failing endpoints
    fast setup: WNS 32.9 ps, TNS 0.0 ps, 0 failing endpoints
    fast hold: WNS 5.7 ps, TNS 0.0 ps, 0 failing endpoints

The sign-off command on its layout (``--only parasitics,slack,ir``): parasitics, slack and
ir passed; setup +8.4 ps (lane output p3_lane3_data[17] at the slow corner), hold +0.3 ps
(in_data[152] to u_ingress.r0_data[152] at the fast corner, where the flow's report read
+5.7 ps), static drop 1.45% (VDD) and 1.34% (VSS). The own flat checks on its extracted
netlists passed in both modes at both corners: core_clk 41.0 ps nominal and 85.7 ps with
OCV and credit at the slow corner (63.1 ps fast), every port_clk 31.4 ps, lane margin at
the top's pins 2.5 ps slow and 30.3 ps fast. The nine SRAMs' read clocks arrive within
484.0 to 492.8 ps at the slow corner (clean-3: 372.8 to 518.5 ps, u_ctx_ram4 and u_ctx_ram5
about 110 ps before the rest), and the read address keeps at least 110.5 ps of setup slack.
Top-route-24 has 39,156 cells and 5,713.2 um2 (clean-3: 39,008 and 5,747.9).

Hold at the fast corner is 0.3 ps on an ingress input at sign-off, against 6.0 ps in clean-3.
On that path the sign-off command's timing puts the capturing register's clock 8.3 ps later
than the flow's final report does (320.5 against 312.2 ps) and the input's reference clock
4.0 ps later (273.0 against 269.0 ps). The cells are the same on both sides and each times
its own extraction, so the difference lies in the extractions or in how each is timed; it
was not traced stage by stage. The flow's hold margin of 5 ps is about used up by it. It is listed among the weaknesses in the release note.

The flow's extraction and a hold ECO at the fast corner (port-route-8, top-route-27, -28)
-----------------------------------------------------------------------------------------

Cause of the ingress hold gap. The ingress hold of top-route-24 read +5.7 ps in the flow's
report and +0.3 ps at sign-off. Two causes were found and each was measured on clean-4's
layouts (the release layouts of release 1.1).

First, the extraction. The flow extracted the final database with the layout tool's own
``extract_parasitics``; the sign-off run extracts the final DEF with OpenROAD. Both use the
kit's one rule file and the same cut resistances (17.2 ohm on V1 to V3, 11.8 on V4 and V5,
8.2 on V6 and V7), but their results differ. On the partition of clean-4:

.. list-table:: Partition of clean-4, the two extractions
   :header-rows: 1

   * - figure
     - layout tool's extraction
     - sign-off's
   * - resistors, summed resistance (ohm)
     - 330,385, 10,604,970
     - 300,053, 10,805,866
   * - capacitance summed over 28,627 nets
     - 3.79 pF more
     -
   * - clock leaf net clknet_leaf_4__12046_: capacitance (fF), resistance (ohm)
     - 6.27, 2,900
     - 5.75, 2,985

The same database extracted with the same tool's tech values zeroed, or from the final DEF,
gave the first column again; OpenROAD's extraction of the final DEF with the platform's cut
resistances (``flow/scripts/extract.tcl``) gave the sign-off run's SPEF byte for byte after
its four header lines, for the partition (12 s) and for the top (30 s). On the top,
``checks/pin_slack.tcl`` read the ingress hold at the fast corner as +5.7 ps with the flow's
SPEF and +2.5 ps with the sign-off SPEF. The partition's views had also been written on the
flow's SPEF, which is why they were up to 3.2 ps optimistic against flat timing
(runs/handoff.rst). From commit bc4f12f the lane trims, the final timing reports and both
levels' views read the OpenROAD extraction (``6_final_rcx.spef``).

Second, the reference register of the ingress budgets. The constraints count the ingress
input delay from the mean clock arrival (``at_mean_arrival`` of the sign-off command's SDC
script), which names the register closest to the mean over the corners that the session
has loaded. The flow repairs hold with both corners loaded; the sign-off command times one
corner a session. At global route of top-route-27, a session with both corners named
``u_ingress.skid_data[1021]`` and read the worst ingress hold at the fast corner as -5.0 ps,
while a session with the fast corner alone named ``u_ingress.skid_data[788]`` and read
-7.7 ps (123 ends under 0 ps, 343.3 ps in all). The hook's hold repair on global routes found
these ends, but repaired none::

    Hold on global routes: 57 ends under 5.0 ps, 152.0 ps short in all
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    Hold repair stops: the pass gained 0.0 ps

and clean-4 shows the same (124 ends, 3 buffers, RSZ-0064). This is why the routed ingress
hold ends near zero at sign-off whatever the flow's margin.

Runs. Port-route-8 is the partition of clean-4 finished again with the new extraction: the
lane trim changed three gates (five at clean-4) and keeps a worst lane slack over both
corners of 22.5 ps on these parasitics; its final report reads setup +22.5 / +43.2 ps and
hold +23.7 / +7.8 ps at the slow and fast corners. Top-route-27 is the top built from
synthesis on port-route-8's views (commit bc4f12f's flow): at global route 39,213 cells,
2,716 hold buffers, setup +3.7 ps slow; routed with no violation left. Its final report,
now on the sign-off extraction::

    slow setup: WNS 10.8 ps, TNS 0.0 ps, 0 failing endpoints
    slow hold: WNS 7.8 ps, TNS 0.0 ps, 0 failing endpoints
    fast setup: WNS 33.7 ps, TNS 0.0 ps, 0 failing endpoints
    fast hold: WNS -1.4 ps, TNS -1.4 ps, 1 failing endpoints

and the sign-off command on it (``--only parasitics,slack``)::

    figures: period_ns=0.941 setup_slack_ns=0.012407 hold_slack_ns=-0.001111
    SIGNOFF FAIL rockling_tcd (not signed off): 1 passed; failed: slack; ...

so the flow's report now agrees with sign-off within 0.3 ps on hold and 1.6 ps on setup
(it was 5.4 ps apart on hold at clean-4), and shows the miss that the old report hid.

The fix is a scripted ECO stage on the routed database, ``flow/scripts/hold_eco.tcl``, run
by make after the fill step (commit 1660fd8). It times the routed top with the fast corner
alone on the sign-off extraction, so that the reference register is the one that sign-off
names, and puts one HB1xp67 delay cell before the data pin of each register whose hold
slack is under the flow's hold margin (5 ps), if that pin keeps at least 150 ps of setup
slack at the fast corner. The cells are placed and routed incrementally and the stage's
database is written back. On top-route-27 (this is top-route-28)::

    Hold ECO: 42 ends under 5.0 ps at the fast corner before
    Hold ECO: u_ingress.r0_data[324]$_DFF_P_/D -1.4 ps, setup 390.1 ps: hold_eco16628 inserted
    Hold ECO: 42 cells inserted, 0 ends left
    Hold ECO: 0 ends under 5.0 ps at the fast corner after; worst hold 5.0 ps at u_ingress.r0_data[6]$_DFF_P_/D
    Hold ECO: worst setup at the fast corner 32.5 ps

All 42 are ingress registers (``u_ingress.r0_data`` and one ``skid_data``), with 378 to
390 ps of setup slack at the fast corner. The router left no violation. The flow's final
report of top-route-28 reads setup +10.8 ps slow and hold +5.0 ps fast (picture:
``doc/images/rockling_tcd_top_route_28.png``).

The sign-off command on top-route-28 (``--only parasitics,slack``)::

    figures: period_ns=0.941 setup_slack_ns=0.012407 hold_slack_ns=0.005564
    SIGNOFF PARTIAL rockling_tcd (not signed off): 2 passed; ...

Hold is +5.6 ps at the fast corner (in_data[6] to u_ingress.r0_data[6], the end that the
ECO reported at +5.0 ps), against +0.3 ps in clean-4, and setup +12.4 ps against +8.4 ps.

Ingress hold cells ahead of the fork (top-route-29)
---------------------------------------------------

Of the 2,758 hold cells of clean-5's top, 1,166 fed the skid buffer and 496 the rest of
R0. Each demapper data input reaches three registers (R0 through its input mux and both
skid entries), and with the minimum input delay of 0 ps at the mean clock arrival all
three miss hold at the fast corner. On clean-5's database before the repair after the
clock tree, in_data[511] read -37.5 ps at skid_data[1023], -23.7 ps at skid_data[511] and
-2.2 ps at r0_data[511], with 291 ps of setup slack. The repair put a chain of cells in
front of each register's own data pin, so one input carried three chains (in_data[300]:
an HB4 before the first skid entry, an HB3 after R0's mux, an HB3 and an HB2 before the
second skid entry).

The fix is a step in ``flow/scripts/top_post_cts.tcl`` (commit f4faf05), after the setup
repair and before the hold repair. It puts delay cells on each input buffer's net, ahead
of the fork, until the worst of its registers clears the 5 ps margin, each the smallest of
HB1 to HB4 that does so, while the input keeps 100 ps of setup slack. A first try with
these cells alone left the skid entries' path into R0 without the cell that R0's data pin
used to carry: on global routes 205 R0 data pins were then under the margin, the worst
-9.2 ps from skid_data[136] through R0's mux, with 206 ps of setup slack, and the hook's
repair again mended none of them (RSZ-0064). The step therefore also puts cells before
the mux input on the worst hold path from a skid entry, where no other path passes. It
runs on placement estimates, on which the repair that follows times hold, and again on
global routes.

Top-route-29 is clean-5's top (same synthesis and placement) from the clock tree on, with
that step and with the hold ECO taking SRAM data pins as well (commit 5668efa). In the
first routing of this run the ECO, which took only register data pins, left
u_ctx_ram2.u_macro/wdata_in[62] at +2.6 ps. The log of the clock tree stage and of the
ECO::

    Ingress hold: 772 cells before 772 inputs and mux pins
    [INFO RSZ-0046] Found 401 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 955 hold buffers.
    Hold ECO: 7 ends under 5.0 ps at the fast corner before
    Hold ECO: 7 cells inserted, 0 ends left
    Hold ECO: 0 ends under 5.0 ps at the fast corner after; worst hold 5.4 ps at u_ingress.skid_data[522]$_DFF_P_/D

The repair after the clock tree had found 1,723 endpoints and inserted 2,521 buffers in
clean-5. Of the 772 cells, 497 sit at the inputs (one on each of 497 of the 512 data
inputs, the least setup slack left 112.7 ps) and 275 before R0's mux. The router left no
violation.

.. list-table:: Hold cells of the top by the unit they feed (routed)
   :header-rows: 1

   * - unit
     - clean-5
     - top-route-29
   * - ingress: cells at the inputs and before R0's mux
     - none
     - 772
   * - ingress R0: skid buffer
     - 1,166
     - 309 (254 of them drive a skid data pin and 32 a scan input)
   * - ingress R0: register, binding lookup, credits, slots
     - 496
     - 95
   * - dispatch R6
     - 497
     - 470
   * - aligner R1 to R4
     - 420
     - 154
   * - lock R5, context RAM wrappers, binding table, AHB, pins
     - 137
     - 74
   * - hold ECO after routing
     - 42
     - 7
   * - all hold cells
     - 2,758 (214 um2)
     - 1,881 (137 um2)
   * - top cells, standard-cell area
     - 39,255, 5,703.2 um2
     - 38,376, 5,625.9 um2

.. list-table:: Slack of the top (ps), before and after
   :header-rows: 1

   * - figure
     - clean-5
     - top-route-29
   * - sign-off hold, func, SS / TT / FF
     - +27.2 / +15.4 / +5.6
     - +19.4 / +12.1 / +5.7
   * - sign-off setup, func, SS (internal paths / lane outputs)
     - +50.0 / +12.4
     - +73.1 / +12.4
   * - flow's final report, hold slow / fast
     - +7.8 / +5.0
     - +7.8 / +5.4
   * - flow's final report, setup slow / fast
     - +10.8 / +33.7
     - +10.8 / +33.7

The sign-off figures are from ``signoff run --only parasitics,slack`` on each layout; the
worst hold at the fast corner is now u_aligner.r1_data[235] into u_ctx_ram3's wdata_in[43].
The project's flat checks on top-route-29's sign-off extraction pass: core_clk skew with
OCV and common-path credit 93.8 ps at the slow corner (91.4 in clean-5, the same pair of
sinks, each about 1 ps apart), nominal 48.5 ps, insertion 479.8 ps; the lane window at
the top's pins has 5.2 ps of margin at the slow corner and 28.4 ps at the fast one (5.2
and 28.7 in clean-5), and flat timing passes in both modes at both corners.

The dispatch unit's hold cells were read afterwards on the same layout, as rebuilt in run
clean-6, with the sign-off extraction at the fast corner. 437 of them drive the data pins
of u_dispatch.bus_block. In the two bits whose paths were read in full (100 and 300) the
hold path comes from u_lock.r5_block through one inverter. The bus registers sit behind the bus clock gate and are clocked 17.0 ps later
than R5's on average (298.1 against 281.1 ps), and their hold slack now runs from 12.0 to
63.2 ps, median 33.2 ps, against the 5 ps margin. For example r5_block[100] to
bus_block[100] keeps 33.0 ps with an HB2 cell of 24.4 ps in the path. These cells were put
in by the repair after the clock tree, which times hold on placement estimates, and most
of them buy far more delay than the routed layout needs. Nothing was changed for this;
the aligner's 154 cells have not been read.

One try followed, top-route-30, not adopted: the hold repair after the clock tree on
global-route estimates instead of placement estimates (one line of
``top_post_cts.tcl``, in a scratch copy), judged at global route. It found 487 ends under
the margin against 401, and inserted 4,419 buffers against 955::

    [INFO RSZ-0046] Found 487 endpoints with hold violations.
           11 |      10 |    1440 |            0 |    +0.1% |   3.349 |   0.000 | p2_lane2_data[1]
           26 |      42 |    4419 |            0 |    +0.3% |   3.349 |   0.000 | p2_lane2_data[1]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

By its 11th pass 1,440 buffers had cured every end but a lane output, whose forwarded
clock gets one corner's latency at both corners in a session with both loaded, and the
later passes added 2,979 buffers without gaining anything, as the repair after global
routing did before it was made to stop at the first pass that gains less than
HOLD_PASS_GAIN. Even the 1,440 are more than the 955 of the placement estimates, so the
estimates alone do not explain the bus registers' surplus. The run was not routed.


Picture: ``doc/images/rockling_tcd_top_route_29.png``.
