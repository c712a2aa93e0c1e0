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

Not done
--------

The crosstalk buffering is now turned off by a global-route hook among the tool files, so
``make grt-top`` runs unattended; that make path itself has not been rerun since. The partitions' lane data and lane clock outputs at the top must be
balanced by hand, after which the hold repair at global routing should stop near 520
buffers. The gated branches of the ingress and dispatch registers should come within
about 10 ps of the free leaves, which would remove most of the remaining hold buffers.
The new views are newer than the top's synthesized netlist, so make takes the top's
synthesis and placement for out of date. Top-route-3 was reproduced with ``make grt-top -o
build/rockling_tcd/layout/3_place.odb`` for that reason, and the top must be synthesized
and placed again on the routed views before its next routing. Detailed routing,
extraction, the lane skew table, flat timing across both levels and
sign-off were not run. Whether 10,642 tracks over the adjusted capacity route clean in
detailed routing is open. All SRAM figures rest on the macro's typical-only view, so they
are estimates.
