==================
Timing constraints
==================

Each level has one SDC per mode, in ps and fF: tcd_port.func.sdc and tcd_port.shift.sdc
for the partition, rockling_tcd.func.sdc and rockling_tcd.shift.sdc for the top, all in
constraints/. The top treats the tcd_port instances as hardened blocks and times them by
the partition's Liberty view, so each level carries one side of the budgets at the
boundary. The clock figures, the west-edge delays and the lane window are the
specification's, and the other budgets and bounds follow from its floorplan and pipeline
figures.

Port budgets count from the mean clock arrival at the port registers. The delays of
register-timed ports are therefore written against ``at_mean_arrival CLOCK``, which
gives the plain clock before the clock tree and adds the reference register nearest the
mean once the tree is built. The layout flow reads the functional file again after the
tree, with ``::clock_tree_built`` set to 1, so the budgets then follow the tree.

Clocks and modes
================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 22 30 14 14 20

   * - Clock
     - Source
     - func period
     - shift period
     - Setup / hold uncertainty
   * - core_clk
     - port core_clk, both levels
     - 941 ps
     - 10 ns
     - 28 / 8 ps
   * - port_clk, port_clkN
     - port port_clk (partition), port_clk0 to port_clk7 (top)
     - 1280 ps
     - 10 ns
     - 38 / 8 ps
   * - laneL_clk, pN_laneL_clk
     - generated on the lane clock output port from its port clock
     - 1280 ps
     - 10 ns
     - 38 / 8 ps
   * - hclk
     - port hclk, top only
     - 2000 ps
     - 10 ns
     - 60 / 8 ps

In shift every clock has 300 ps setup and 8 ps hold uncertainty. The roots are
asynchronous to each other in both modes, and the files declare no clock groups. A path
between two roots is either bounded by one of the exceptions listed below or does not
exist.

A lane clock is XNOR of a flop that toggles on the rising port clock and a flop that
samples it on the falling edge. It therefore falls after each rising edge and rises
after each falling edge, which is ``-edges {2 3 4}`` of its port clock. Its source latency
runs through both flops and the XNOR, so it follows the real cells once clocks are
propagated.

The functional mode holds scan_en and test_mode at 0, and shift holds both at 1, so
that the scan enable selects the scan inputs and the reset pins reach the synchronous
resets directly.

Variation
=========

Cells and nets get 5% early and late derates in both modes. The context macro
fakeregfile_64x64 has only a typical view, so it gets 10% at the top. The partition's
views have slow, typical and fast corners and take the ordinary 5%.

Drivers and loads
=================

All inputs, the clocks included, are driven by BUFx4_ASAP7_75t_L, a drive strength of 4.
All outputs drive 10 fF. At the partition the far end is the top's wiring and a buffer
input, and at the top it is the chip's wiring to the neighbouring block.

Timing views are written from the functional file with ``::tcd_views_sdc`` set to 1. The
drivers are then left out, because the view would otherwise count the clock port's
driver into every arc. The lane clocks are left out too, so that the view keeps plain
arcs from the port clock pin to each lane clock pin. The top's lane clocks are traced
through those arcs.

West edge
=========

The ingress and AHB delays are the specification's (Budgets, Port timing) and are used
as written: in_data, in_trib and in_valid 420 ps input, in_ready 470 ps output, the AHB
inputs 900 ps and its outputs 1000 ps, each with a minimum of 0. The shift file keeps
the same values.

Partition bus
=============

R6 at the top launches the bus and P0 in each partition captures it one core cycle
later. After the 28 ps setup uncertainty the path has 913 ps. We estimate each side's
needs at the slow corner from the specification (Budgets, Ingress-to-partition latency).

.. list-table:: Bus input budget
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Top
     - Partition
   * - R6 clock to output
     - 70 ps
     -
   * - Buffered bus to the farthest partition pin
     - 250 ps
     -
   * - 5% late derate on the two above
     - 16 ps
     -
   * - R6 clocked late against the partition's mean arrival, the full skew limit
     - 100 ps
     -
   * - Input wire and P0 setup
     -
     - 150 ps
   * - Estimate
     - 436 ps
     - 150 ps
   * - Share of the 327 ps left, split evenly
     - 164 ps
     - 163 ps
   * - Budget
     - 600 ps
     - 313 ps

The partition therefore sees an input delay of 600 ps on bus_block, bus_trib and
bus_valid, and must capture them within 313 ps of its mean clock arrival.

credit, port_up and type_errors leave partition registers. Their consumers at the top
sit at the west end of the spine: the credit counts and the port_up check of R0, and the
per-port counters of the control block. From the farthest partition that is about
600 um. At the bus's speed of about 0.9 ps per um that is 540 ps, and with 5% derate,
25 ps of setup and the 100 ps skew limit the top needs about 690 ps. A single wire with
repeaters is faster than the loaded bus, so this is the upper end. The partition needs
about 150 ps for a register's clock-to-output of 70 ps, a wire of 50 ps to its pin and a
register clocked up to 30 ps after the mean. We give the top 700 ps and leave the
partition 213 ps, because the long wire is the less certain side.

.. list-table:: Bus budgets
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Partition delay, max / min
     - Partition keeps
     - Top keeps
   * - bus_block, bus_trib, bus_valid
     - 600 / 30 ps input
     - 313 ps
     - 600 ps
   * - credit, port_up, type_errors
     - 700 / 0 ps output
     - 213 ps
     - 700 ps

A minimum of 0 on the outputs means that they may change right after the partition's
mean clock arrival. The bus inputs have a minimum of 30 ps, which comes from the top's
layout rather than from an estimate. The bus leaves R6 at the middle of the spine and
crosses the spine's repeaters, so it reaches no partition pin right at the clock edge. We
measured the earliest change at each copy's pins in flat timing of release 1.3's layouts
(run clean-6), at the fast corner with the early derate, against the mean clock arrival at
that copy's registers:

.. list-table:: Earliest bus change at the partition pins (clean-6, fast corner)
   :header-rows: 1
   :widths: 30 35 35

   * - Copy
     - Earliest pin
     - After the mean clock arrival
   * - u_port1
     - bus_block[120]
     - 34.2 ps
   * - u_port2
     - bus_block[76]
     - 54.1 ps
   * - u_port5
     - bus_valid
     - 55.7 ps
   * - u_port6
     - bus_block[13]
     - 60.4 ps
   * - u_port0, u_port3, u_port4, u_port7
     -
     - 93.4 ps or more

At the slow corner the earliest change is 70.2 ps (u_port1). With a minimum of 0 the
partition bought this delay again with about 1,270 hold cells behind its bus pins (the
record Cells and power by class and unit), some 33 ps of them on a typical pin. A minimum
of 30 ps keeps 4 ps below the earliest change that was measured. The top holds its side to
the budget in two ways. While no view of the partition is loaded, the top's file gives the
bus pins an output delay of -30 ps at the minimum, so the top must deliver the bus at
least 30 ps after the clock. Once the view is loaded, its hold arcs at the bus pins carry
the partition's own need, and the top's hold check and repair time the bus against them.
The flat timing check then times the bus from R6 into each copy's P0 registers at both
corners, with the budgets removed.

The top's file mirrors these budgets on the partition pins for as long as no view of
tcd_port is loaded, as in a synthesis run with the partition as a black box. The bus pins
then get an output delay of 313 ps with a minimum of -30 ps, and the partition outputs an
input delay of 213 ps with a minimum of 0. Once a view is read, its arcs take over and the
mirror is skipped.

Lane window
===========

The specification's lane rule is that data minus the forwarded clock edge, less half a
period, lies within ±60 ps at the partition pins. With the data launched on the rising
port clock edge and the lane clock rising at C, the data must therefore arrive between
C - 700 and C - 580.

The setup check compares the data with the lane clock's rising edge at C and subtracts
the setup uncertainty, so an output delay of O_max requires the data by C - O_max - 38.
Setting this to C - 580 gives O_max = 542 ps.

The hold check compares the data with the previous rising edge, C - 1280, and adds the
hold uncertainty, so an output delay of O_min requires the data after
C - 1280 - O_min + 8. Setting this to C - 700 gives O_min = -572 ps.

The uncertainties are thus inside the ±60 ps window, not added to it. For example, if the
lane clock reaches its pin 250 ps after the falling port clock edge at the partition's
clock pin, C is 890 ps after the launching rising edge, and the lane's 18 data bits must
reach their pins between 190 and 310 ps after it.

The partition applies the window against laneL_clk at its pins, timed against the
pin as a forwarded clock. The top applies the same window against pN_laneL_clk at the die
pins, which also covers the short wires from the partition pins to the die edge. A lane
clock reaches no register at the top, so its mean arrival is its own edge at the pin.

Before the clock tree a lane clock is ideal, so it lacks the flop and XNOR delay that its
data path is matched to, and every lane would miss setup by that much. The partition's
functional file adds 100 ps of ideal latency to the lane clocks until the tree is built,
which is about a flop's clock-to-output and an XNOR at the slow corner. A propagated clock
ignores that latency. At the top a port clock has one sink, its partition's clock pin,
and the lane clocks run through the partition's view, so both are propagated from the
start.

Scan ports
==========

Chain 0 of a partition and chains 0 to 7 of the top run on core_clk, chain 1 of a
partition and chain 8 + N of the top on port_clkN, and chain 16 on hclk. In shift the
tester gets a quarter of the 10 ns period on each side of a scan port, 2500 ps input
and output delay. In the functional mode the chains carry nothing, but the layout flow
times them at that speed, so the scan ports get a quarter of the core period, 235 ps,
whatever their clock. That leaves 678 ps inside each level for a path from or to a scan
port.

Crossings and asynchronous inputs
=================================

Each path between two roots is a named crossing. It gets a maximum delay without clock
latency and no hold check. Neither a full false path nor a clock group is used, so the
crossings keep a bound. Each bound follows from the structure that receives the signal.

.. list-table:: Crossing bounds
   :header-rows: 1
   :widths: 14 30 12 44

   * - Level
     - Paths
     - Bound
     - Reason
   * - partition
     - write pointer into u_fifo.u_write_sync
     - 800 ps
     - Gray pointer, see below
   * - partition
     - read pointer into u_fifo.u_read_sync
     - 800 ps
     - Gray pointer, see below
   * - partition
     - FIFO entries to the read registers u_output.block and u_output.trib
     - 1280 ps
     - read two port cycles after the pointer at the earliest
   * - partition
     - port side release into u_link.u_port_running_sync
     - 800 ps
     - level, bounded like the pointers
   * - top
     - request toggle into u_ctrl.u_regs.u_request_sync
     - 800 ps
     - one-bit toggle, bounded like the pointers
   * - top
     - held request (address, write, write data) into u_ctrl.u_regs
     - 941 ps
     - captured two core cycles after the toggle at the earliest
   * - top
     - acknowledge toggle into u_ctrl.u_ahb.u_acknowledge_sync
     - 800 ps
     - one-bit toggle, bounded like the pointers
   * - top
     - held response (read data, error) into u_ctrl.u_ahb
     - 2000 ps
     - captured two hclk cycles after the toggle at the earliest
   * - partition
     - reset pins
     - 1000 ps in both modes
     - asynchronous assertion, see below
   * - top
     - reset pins, and the partitions' reset inputs
     - 2000 ps functional, 2500 ps shift
     - asynchronous assertion, see below

A Gray pointer may step once per cycle of its clock, and the receiving flops sample
its bits independently. If two bits of one step arrived more than a source period apart,
a sample could mix two steps. The spread between the bits is the bound plus the spread of
the launch clock over the pointer flops, which stays within the 100 ps core skew limit.
With 800 ps the sum stays below the core period of 941 ps, and so below both clocks'
periods in either direction. The read pointer steps only once per entry, every eight
port cycles, but gets the same bound so that both halves of the credit loop have a known
delay. The specification's rule for the pointers, a spread below one period of the
receiving clock, is met with room to spare.

A FIFO entry is written on the same core edge that steps the write pointer. The port
side's first synchronizer stage can catch the step on its next edge, the second stage
passes it one port cycle later, and only then does the read register capture the entry,
on the following edge. The word therefore has two port periods, 2560 ps, less the port
tree's skew and a setup time, and 1280 ps leaves one period of that unused. The held
request and response follow the same reasoning with the core and hclk periods, since
each is launched no later than its toggle and captured on the edge after the second
synchronizer stage changes.

The reset pins are asserted asynchronously and reach the reset synchronizers in the
functional mode, and at the top hrst_n also forces ahb_hreadyout and ahb_hresp to their
reset values. In shift the pins also reach the synchronous resets through the test
bypass. The partition bounds its reset paths to 1000 ps, about one core cycle, in both
modes. The top's functional bound is 2000 ps: a reset path through a partition has
1000 ps at each level, since the partition's view counts its own side into the pin, and
the path from hrst_n to ahb_hreadyout keeps 1000 ps after that output's delay of
1000 ps. In shift the top's bound is the tester's quarter period, 2500 ps, as for the
scan inputs. Each bound keeps the domains of a level within a few cycles of each other
at assertion and is small next to the specification's minimum reset length of 32 ns.

The exceptions name the D pins of the receiving flops rather than the flops. After scan
insertion the same flops take a scan path from their neighbour in the chain, on one clock,
and that path must keep its setup and hold checks.

The crossings are listed for the sign-off crossing check in signoff/tcd_port.toml and
signoff/rockling_tcd.toml. The reset pins appear there twice: as resets in the
functional mode, and as a test-mode bypass in shift.

Layout flow
===========

The layout flow reads the functional file during placement, repair and the clock tree
with ``::tcd_flow_sdc`` set to 1. The case analysis is then skipped, so that scan_en and
test_mode are free and the shift paths and the reset bypass are timed and get their hold
repair. Both inputs then get a nominal input delay of 0 on core_clk, which only serves to
mark their endpoints as constrained, and a bound of 2000 ps, a fifth of the shift period,
that overrides it. They have no hold check, because they change only between test
phases.

The files source the sign-off script that gives ``at_mean_arrival``. A synthesis run that
may not read it gets the plain clock instead, which is what the script gives before the
tree. After the tree the script must be readable, and the files stop with an error if it
is not.

What has been checked
=====================

The sign-off command's early run passed its lock, sdc, constrained and exceptions checks
on both levels. At the partition it ran on the synthesized netlist and on the placed
layout with the scan chains stitched, and at the top on the synthesized netlist, both with
a timing view of the partition and with none. All endpoints are constrained in both modes,
the paths between roots are bounded, each exception matches paths and carries a reason,
and the periods, uncertainties, derates, drivers, loads and port budgets hold at all three
corners. The crossing check passed on the placed partition and on the synthesized top
with the partition's views, with the entries listed above.

Not checked yet: slack, clock latencies and the reference registers of the port budgets,
which need a routed layout and its parasitics.
