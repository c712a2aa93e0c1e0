Area and power recovery for release 1.4
=======================================

Release 1.3 (run clean-6) carried 263,168 routed standard cells and 119.7 mW at the
workload. The record Cells and power by class and unit (``runs/breakdown.rst``, from
clean-6) shows where they go: 54,985 cells do no logic, led by the partition's hold cells
behind its bus pins (8 x 1,270) and the repair buffers that timing-driven placement leaves
in the FIFO entries and the output stage, and the nine SRAMs' clock pins take 51.5 mW, 43%
of the power, although their ports are enabled in only 67% of the cycles. This record
gives each change that was tried, what it gained and what it cost, judged at the final
stage of the flow (and by the sign-off command's slack and power checks where noted).
Margins are at the slow corner for setup and the fast corner for hold, in ps.

Partition bus hold cells
------------------------

The partition timed its bus inputs (bus_block, bus_trib, bus_valid) with a minimum input
delay of 0 at its mean clock arrival, as if the bus could change right at the clock edge.
Hold repair then delayed every bus bit before P0: on clean-6's layout the hold cells on a
P0 data pin add 27 to 40 ps (median 33 ps), and the sign-off extraction leaves P0 at 16 to
27 ps of hold slack with them. Without them P0 would miss hold by up to 21 ps.

The bus really comes from R6 through the spine's repeaters. Flat timing of clean-6's
layouts at the fast corner gives its earliest change at each copy's pins 34.2 ps
(u_port1) to 128.5 ps (u_port7) after that copy's mean clock arrival, 70.2 ps at the slow
corner. The partition now takes a minimum of 30 ps (commit ffbf944), and the derivation and
the top's side of it are in the constraints document (Partition bus).

.. list-table:: Partition, final stage of the flow
   :header-rows: 1

   * - run
     - change
     - cells
     - hold cells
     - slow setup
     - fast hold
   * - port-route-8 (clean-6)
     - none
     - 28,099
     - 1,834
     - +22.5
     - +7.8
   * - port-route-9
     - minimum 25 ps, to global routing only
     - 27,374 (global routing)
     - 1,108
     - +23.9
     - not read
   * - port-route-12
     - minimum 30 ps (adopted)
     - 27,198
     - 934
     - +24.2
     - +7.4

On port-route-12's layout the sign-off command's slack check gives setup +28.8 ps and hold
+7.5 ps (clean-6 +27.1 and +7.8), and its power check 2.515 mW for the partition (2.855 mW).
Of the 934 hold cells, 181 still sit between the input buffers and P0, because the repair
after the clock tree runs on placement estimates.

SRAM port clock gates
---------------------

Each fakeregfile_64x64 draws 1.345 pJ on every edge of rclk and wclk whatever ren_in and
wen_in do, 5.72 mW a macro at 1.0625 GHz. The workload enables each port in 67% of the
cycles. tcd_ctx_ram now clocks each port through a clock gate with the port's own enable
(commit b5db833), which leaves the function unchanged: a port with its enable low does
nothing on its edge. ``make check-ctx-ram-gate`` proves the two wrappers equivalent at
full size at scan_en 0 and 1 (commit 7a1799f). In the layout the gates take the place of
the SRAM clock pins in the existing hook-up, so each SRAM is still clocked at the
registers' mean arrival.

The read gates' enable comes from the credit check (word_launch), which had 114 ps of
setup slack at ren_in in clean-6. The sign-off power check on top-route-33's layout gave
80.2 mW. That run had no sign-off report of the partition beside it and counted the
partitions at 0 mW, so the figure holds the top's own cells and the SRAMs alone, where
clean-6 had 96.9 mW (119.7 mW less 8 x 2.855 mW), and the gates take off some 16.7 mW. With eight
partitions of port-route-12 at 2.515 mW the block comes to about 100.3 mW.

Lane data in the top's hold repair
----------------------------------

With the new partition views and the gates, the top's lane windows narrowed: the flow's
final slow setup fell to +7.8 ps at p4_lane0_data[9] in top-route-33 (sign-off +9.3 ps on
that layout, against +12.4 ps in clean-6). The top's hold repair had put a BUFx2 on 103
lane data bits, each some 28 ps, because the global routes put the lane clocks later on
their data than extraction does. In clean-6 it had done so on 12 bits. One late bit sets
its lane's setup side, so the lane clock trim could not centre the window::

    p0_lane0_clk {BUFx3_ASAP7_75t_R}  17.0 / 1.3   (setup / hold side, slow, top-route-33)
    p0_lane0_clk {BUFx3_ASAP7_75t_L}   8.3 / 11.0
    p0_lane0_clk {BUFx3_ASAP7_75t_SL}  3.0 / 16.9

The nets from each partition lane pin through its buffers to the top's lane port are now
dont_touch while the top repairs hold after the clock tree, and while it repairs setup and
hold after global routing (commit c260641). Fencing the hold calls alone left 20 bits with
a cell (top-route-34 and 35), because laypnr's setup repair also buffers for hold (it
inserted 51 hold buffers within the setup call in top-route-35).

.. list-table:: Top, final stage of the flow
   :header-rows: 1

   * - run
     - change
     - cells
     - lane bits with a hold cell
     - lane trim worst
     - slow setup
     - fast hold
   * - top-route-29 (clean-6)
     - none
     - 38,376
     - 12
     - +7.8
     - +10.8
     - +5.4
   * - top-route-31
     - SRAM port gates, clean-6's partition
     - 36,983
     - 33
     - +6.3
     - +6.3
     - +5.4
   * - top-route-33
     - port-route-12's views and the gates
     - 38,572
     - 103
     - +6.8
     - +7.8
     - +5.1
   * - top-route-34
     - lane pin and port nets out of the hold calls
     - 38,746
     - 20
     - +7.1
     - +8.9
     - +5.2
   * - top-route-36
     - every lane net out of hold and setup repair (adopted)
     - 38,648
     - 0
     - +12.0
     - +12.9
     - +5.2

The lane trim worst is the smallest slack over both corners and both checks that the
clock trim could reach on any lane. Top-route-35 fenced every lane net during the hold
calls only and gave top-route-34's layout again.

Tried and not adopted
---------------------

Each of these took cells off and cost a margin, so none went in.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cells
     - cost
   * - port-route-10, 11
     - no buffers kept from timing-driven placement (``GPL_KEEP_OVERFLOW = 0``), minimum 25
       and 30 ps
     - 26,569 and 26,376 (2,607 placement buffers became 1,495 from the repair after
       placement)
     - lane0 setup +14.1 and +14.9 ps at the partition's pins (+22.5 in clean-6). The lane
       flop became SDFHx1 (68 ps clock to output, 57 ps for port-route-12's SDFHx4) behind
       two hold buffers, and the clock trim had no flavor to make up for it.
   * - port-route-13
     - port-route-12 with the hold repair after the clock tree fixing setup only, so that
       hold is repaired on global routes alone
     - 26,749 (484 hold cells)
     - lane2 setup +18.8 ps at the partition's pins, fast hold +6.4 ps
   * - port-route-14
     - port-route-10's placement with the partition's lane data nets out of every repair,
       as at the top
     - 26,275 (805 hold cells)
     - lane setup +30.9 ps but lane hold -2.1 ps at the slow corner (27 lane ends), which the
       lane clock trim could not move (worst over both corners -2.0 ps): the hold cells on
       the partition's lane data are real, unlike the top's
   * - top-route-32
     - no buffers kept from timing-driven placement at the top
     - 38,413 at global routing (8,230 placement buffers became 5,822 from the repair after
       placement)
     - setup -26.1 ps at global routing, 52 ends failing
   * - top-route-33 and later
     - one tie cell for each SRAM's 64 write-mask pins (commit 5e92e66)
     - none: the repair after placement gave 567 tie cells back (RSZ-9912)
     - reverted (commit 174edef)

Top-route-32 first stopped in the ingress hold step (RSZ-3017): on the second pass an
input's only load was the delay cell of the first pass, which is dont_touch. The step now
frees that cell for the insertion (commit 0c3bce3).

Not done
--------

These candidates of the breakdown were read but not changed:

* The inverters that drive only a register's D input (863 a partition, 1,567 at the top
  after routing). Every flop of the library has only a QN output, and synthesis keeps each
  register at the polarity of the source (``-same_polarity``), which the scan swap, the
  equivalence check and the sign-off RTL check need. A register that copies another then
  needs one inversion.
* The repair buffers from timing-driven placement (2,336 a partition, mostly on the FIFO
  write data, and 8,226 at the top, mostly on the bus at the partition pins). Placement
  without them cost the lanes and the ingress as above. In the partition the cost falls
  on the lanes alone (port-route-10 and 14), so a lane clock with more range than its two
  gates' flavors give, or lane hold cells sized one corner per session, may let the
  partition drop them.
* The top's dispatch hold cells that overshoot and the aligner's, and clock gating of
  register banks in idle cycles. The SRAM gates alone meet the power target.

Where it stands
---------------

The release run clean-7 (``runs/clean7.rst``) built commit 11b7367, with the bus budget,
the SRAM port gates and the lane data kept out of the top's hold repair, and reproduced
the candidate build cand-7 byte for byte. Its figures against release 1.3:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (clean-6)
     - release 1.4 (clean-7)
     - target
   * - routed cells, 8 x partition + top
     - 263,168
     - 255,105 (8 x 27,198 + 37,521)
     - at most 240,000, missed
   * - power at the workload (mW)
     - 119.7
     - 99.5
     - at most 116.0
   * - partition setup / hold (ps)
     - +27.1 / +7.8
     - +28.8 / +7.5
     - 25.1 / 5.8 or more
   * - top setup / hold (ps)
     - +12.4 / +5.7
     - +14.2 / +4.9
     - 10.4 / 3.7 or more
   * - core_clk skew with OCV, slow (ps)
     - 93.8
     - 89.5
     - 95.8 or less
   * - lane margin, partition pins, slow / fast (ps)
     - 12.6 / 30.6
     - 14.3 / 32.0
     - 10.6 / 28.6 or more
   * - lane margin, top pins, slow / fast (ps)
     - 5.2 / 28.4
     - 9.4 / 30.5
     - 3.2 / 26.4 or more

The top came out with 37,521 cells, 1,127 fewer than top-route-36 from the same sources
less the reverted mask ties, because the top's layout moves with any change (repair
buffers 8,419, hold cells 1,065). The cell target is 15,105 cells away and stays open in
``tb/pending``; the tries that took more cells off cost a margin each, and the way that
port-route-14 points to (a lane clock with more range in the partition) was not tried.
