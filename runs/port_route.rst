Port partition: clock tree and routing
======================================

The partition at depth 18 was taken from its placement through the clock tree, hold repair
and global routing, and on to detailed routing, filler cells and a GDS once global routing
had no overflow and every clock met. The stages are ``make cts-port``, ``grt-port``,
``route-port`` and ``final-port``. Slack at global route is from the router's parasitic
estimate, and the last run was also timed by ``signoff run signoff/tcd_port.toml --only
timing``.

Hold at the fast corner
-----------------------

A first trial of the tree found 10,257 endpoints that missed a 10 ps hold margin, most of
them scan inputs, and hold repair stopped at its buffer limit after 6,823 buffers. Before
repairing again we built the tree on the current placement and read the hold paths at the
fast corner (``report_checks -path_delay min``). Endpoints below each margin:

.. list-table::
   :header-rows: 1

   * - margin (ps)
     - all
     - scan inputs (SI)
     - data inputs (D)
     - ports
   * - 0
     - 1,820
     - 1,251
     - 516
     - 53
   * - 5
     - 6,548
     - 5,978
     - 516
     - 54
   * - 10
     - 8,239
     - 7,252
     - 931
     - 56

A typical scan path runs between two FIFO entries::

    105.3  105.3   clock network delay (propagated)
     29.9  135.2 v u_fifo.g_entry[16].data[104]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      0.1  135.3 v u_fifo.g_entry[11].data[436]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
    130.6  130.6   clock network delay (propagated)
      8.0  138.6   clock uncertainty
      6.8  145.4   library hold time
                   -10.2   slack (VIOLATED)

These paths are real. A shift path is one clock-to-output with no logic, and the 10 ns shift
clocks do not change hold. Every scan input that missed by less than 10 ps had its
predecessor on another leaf of the tree, and every pair on one leaf had 10 ps or more. The
FIFO is bit-interleaved and each entry has its own clock gate, so the chain, which was
stitched by location, crosses from one gated branch to another at almost every hop. The 5%
derates on the two branches then cost about 10 ps against a data path of 30 ps.

Three changes to the tree itself did not help. A tree balanced to a tighter skew limit cut
the failing scan inputs at 5 ps only from 5,978 to 4,926 and put the core_clk insertion at
252 ps, over the plan's 250. Letting the tree builder copy the entry clock gates made one
copy and changed nothing. An earlier clock on the bus input registers, built into the tree
as skew, left the tree with 63 ps of skew and 899 failing inputs.

Two changes fixed the cause. The hold margin came down from 10 to 5 ps, the 5 ps that flat
timing across both levels is known to cost a partition, which the margin's own note already
gave as its reason. After the tree, the core chain is now walked one leaf at a time
(``flow/scripts/scan_reorder.tcl``). The flops of a leaf are taken nearest first, the leaves
follow their mean place in the old chain, and the first and last flops keep their places.
The port chain keeps its stitched order, since it meets hold and its lane registers drive
the lane pins.

.. list-table::
   :header-rows: 1

   * - core chain
     - length (um)
     - longest hop (um)
     - scan inputs below 5 ps
     - below 10 ps
   * - stitched by location
     - 15,086
     - 72.9
     - 5,978
     - 7,252
   * - leaf by leaf
     - 40,530
     - 133.5
     - 44
     - 94

The longer chain costs about 25 mm of wire and no cells. Hold repair at the tree then found
630 endpoints, where the trial found 10,257. What remains is mostly the bus inputs, whose
budget has a minimum input delay of 0 ps at the mean clock arrival. The input buffer gives
12 ps against 8 ps of uncertainty, the hold time and the derates, so each of the 516 inputs
misses by 22 to 27 ps and takes two or three buffers.

Lane outputs
------------

The forwarded lane clock leaves through two registers, two inverters, an XNOR and a port
buffer. The timer counts these gates as clock cells, so timing repair never sizes them, and
they were still RVT where repair had made the lane data path SLVT. The lane clock arrived
late on its data, and lane hold slack at the slow corner was -62 to -111 ps. The gates now
go to SLVT after the tree (``FORWARDED_CLOCK_VT``), which brought it to -18 to -60 ps.

Run port-route-1 was routed with this fix and missed only at the lanes in sign-off::

    fail output_setup/func/SS: -0.000858 ns (at least 0), u_output.lane_word[47]$_DFF_P_/QN
    to lane2_data[11]; 5 of 80 endpoints miss, by 0.002155 ns in all

The failing path's lane clock came through the falling-edge register on
``clkbuf_leaf_9_port_clk`` while its data came from ``clkbuf_leaf_6_port_clk``, on another
branch of the tree. The plan hangs a lane's data registers and its clock registers on one
leaf, but the tree builder had put the four falling-edge registers on leaves of their own.
After the tree, the registers of each forwarded clock and all of its data registers now go
to the leaf of most of its data registers. This moved 4 clock and 5 data registers and
removed the two tree buffers that were left without loads. The common clock path then runs
down to the leaf, and the lanes' setup slack at the slow corner rose from +7.9 to +23.5 ps
at global route.

Run port-route-2 kept 10 ps of setup in hand in the repair after global routing, for the
9 ps by which sign-off read the lanes worse than the global routes. The setup repair
reached +12.8 ps, but the hold repair that follows it brought the lanes back to +7.7 ps, so
the setting alone gained nothing. It stays for the last run.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - hold ends found at the tree
     - hold buffers
     - cells
     - overflow
     - setup WNS slow / fast (ps)
     - hold WNS slow / fast (ps)
   * - trial
     - margin 10 ps
     - 10,257
     - 6,823, stopped
     - not recorded
     - not run
     - +63 after the tree
     - failing
   * - port-route-1
     - margin 5 ps, chain by leaf, SLVT lane clock gates
     - 630
     - 2,254
     - 28,548
     - 0
     - +7.9 / +33.1
     - +13.7 / +10.3
   * - port-route-2
     - 10 ps setup kept in hand after global route
     - 630
     - 2,253
     - 28,553
     - 0
     - +7.7 / +32.7
     - +6.2 / +10.2
   * - port-route-3
     - lane registers on one leaf
     - 631
     - 2,370
     - 28,672
     - 0
     - +23.5 / +45.1
     - +15.5 / +9.2

Slack in the table is at global route. Port-route-3 has 6,294.0 um2 of cells, 54.9% of the
core, and 559 clock tree cells. Of its hold buffers, 1,331 delay the bus inputs, 196 the
lane outputs, 156 the scan inputs and 683 other data inputs, nearly all on P1 and P3
registers. Global routing overflowed on 776 tracks in its first pass and on none at the end,
with 293,351 um of wire, and the fullest spot reached 87% of what detailed routing can
fill.

Clock insertion at global route, with and without the 5% derates (ps):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion
     - skew
     - insertion, derated
     - skew, derated
   * - core_clk
     - slow
     - 191.7 to 226.6
     - 34.9
     - 182.1 to 237.9
     - 55.8
   * - core_clk
     - fast
     - 109.7 to 134.1
     - 24.4
     - 104.2 to 140.8
     - 36.6
   * - port_clk
     - slow
     - 115.0 to 127.1
     - 12.1
     - 109.2 to 133.4
     - 24.2
   * - port_clk
     - fast
     - 67.5 to 76.8
     - 9.3
     - 64.1 to 80.7
     - 16.5

Port-route-3 was then routed with no violations left after the fifth pass and no antenna
violation, in 225,238 um of wire and with no M6 wire in the reserved bands. Sign-off passed
its placement, routing, grid, antenna, power and IR checks (static drop 1.26 mV, 0.18%,
and 2.88 mW), and in timing it meets every check of both modes:

.. list-table::
   :header-rows: 1

   * - figure
     - port-route-1
     - port-route-3
   * - setup slack, slow / fast (ps)
     - -0.9 / +29.4
     - +14.6 / +40.8
   * - hold slack, slow / fast (ps)
     - +28.0 / +7.4
     - +28.4 / +8.4
   * - clock skew (ps)
     - 14.6
     - 16.2
   * - skew at the port registers (ps)
     - 8.7
     - 8.4
   * - mean core_clk arrival, slow / fast (ps)
     - 194 / 114
     - 194 / 114
   * - clock slew (ps)
     - 29.1
     - 27.3

Not checked
-----------

The first report of the routed stage timed it with no parasitics at all, because the
extracted values were not read back, and showed -20.9 ps. ``flow/scripts/report_routed.tcl``
now writes the SPEF and reads it, and then agrees with sign-off to within 4 ps.

DRC, LVS, equivalence of the routed netlist, flat timing across both levels and the lane
skew table were not run. The scan shift simulation runs on the placed netlist, whose chain
order is the stitched one, so the routed chain order is unchecked by simulation. A trace of
the routed database finds 11,850 and 182 flops on the two chains, every scan flop on one
of them and each chain ending on its own scan output. The IR figure above feeds the grid at
its 48 M6 pin shapes, not at the top's straps.
