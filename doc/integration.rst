===============================
Rockling-TCD integration notes
===============================

Rockling-TCD is delivered as one hardened block, rockling_tcd, with its eight port
partitions and nine SRAM macros inside, and the chip places four copies of it. The
demapper and the AHB fabric connect on the west edge, and the client PHYs on the north
edge (ports 0 to 3) and the south edge (ports 4 to 7). Pins, timing at the pins and the
register map are given in the Interface document. These notes cover what the chip
team must provide and what software must do.

Every figure below names the run that measured it. The runs are recorded in runs/.
Run lanes-2 is the top of run top-route-16 with the partition of run port-route-7,
extracted and timed by the sign-off command's timing checks alone (runs/lane_table.rst).
Run clean-6 is the release run of release 1.3, every sign-off check on both levels from
an empty build folder with the release bars (runs/clean6.rst). Its layouts are those of
port-route-8 and top-route-29, the top's at the same outline, pins and bands as
top-route-16, so the pin and band figures of top-route-16 below hold for the release.
Runs clean-5 (release 1.2), clean-4 (release 1.1), clean-3 (release 1.0) and clean-2 are
earlier whole runs (runs/clean5.rst, runs/clean4.rst, runs/clean3.rst, runs/clean2.rst).

Placing the block
-----------------

The block is a rectangle of 603.072 x 251.12 um (run top-route-16). Inside it, the
partitions stand in two rows of four with 10 um between each partition and the block's
edge, and the spine between the rows holds the shared logic and the SRAMs. The cells and
the power straps of the block stay about 1.07 um inside its edge, and only the pins reach
the edge itself, so the block needs no halo of its own.

The block was built and signed off in its own orientation (R0). Mirrored placements (MX,
MY, R180) change no timing, but the pin and band coordinates below then mirror with it.
The block must never be rotated by 90 degrees, because its M6 bands and its M9 supply
straps would then run against the chip's preferred directions.

Four copies placed in one row, in the same orientation and at the same y, have their free
M6 bands at the same heights, so the chip's line-side buses can cross all four on
straight tracks. The block's M6 tracks lie at y = 0.016 + 0.064k um in its own
coordinates, and each copy's origin must keep them on the chip's M6 tracks. The space
between copies is set by the chip's routing to the pins: 646 pins on the west edge
within 54.2 um, and 78 pins a port on the north and south edges.

Over the block the chip may route only on M6, and there only in the free bands given
below. M1 to M5 and M7 carry the block's own wires, M6 outside the bands carries the
partitions' wires and the broadcast bus, and M8 and M9 carry its power grid.

Pins
----

The pin positions come from the top's pin script (``flow/scripts/top_pins.tcl``), which
places each north and south pin on the M5 track of the partition pin that it feeds, and
were read from the final layout of run top-route-16. Coordinates are in um from the
block's lower left corner.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 10 8 16 22 44

   * - Edge
     - Pins
     - Layer
     - Span
     - Content, in order
   * - west
     - 646
     - M4 and M6, alternating
     - y = 98.46 to 152.66
     - from south to north: scan_in and scan_out, scan_en, test_mode, hclk, hrst_n, the
       AHB pins, in_data[255:0], core_clk and core_rst_n (y = 130.4), in_data[511:256],
       in_trib, in_valid, in_ready
   * - north
     - 312
     - M5
     - x = 18.64 to 584.32
     - ports 0 to 3, 78 pins each, from west to east
   * - south
     - 312
     - M5
     - x = 18.64 to 584.32
     - ports 4 to 7, at the same x as ports 0 to 3
   * - east
     - 0
     -
     -
     -

Each lane occupies 19 M5 tracks at a 0.96 um step: data bits 0 to 8, the lane clock,
then data bits 9 to 17, from west to east. Port N and port N + 4 use the same x
positions, because the south row of partitions is mirrored about the x axis.

.. list-table:: Port pin groups (x in um)
   :header-rows: 1

   * - Ports
     - lane 0
     - lane 1
     - lane 2
     - lane 3
     - port_clkN
     - port_rst_nN
   * - 0 and 4
     - 18.64 to 35.92
     - 53.20 to 70.48
     - 87.76 to 105.04
     - 122.32 to 139.60
     - 79.12
     - 82.96
   * - 1 and 5
     - 166.91 to 184.19
     - 201.47 to 218.75
     - 236.03 to 253.31
     - 270.59 to 287.87
     - 227.39
     - 231.23
   * - 2 and 6
     - 315.13 to 332.41
     - 349.69 to 366.97
     - 384.25 to 401.53
     - 418.81 to 436.09
     - 375.61
     - 379.45
   * - 3 and 7
     - 463.36 to 480.64
     - 497.92 to 515.20
     - 532.48 to 549.76
     - 567.04 to 584.32
     - 523.84
     - 527.68

Clocks
------

.. list-table:: Clock sources
   :header-rows: 1
   :widths: 18 30 18 34

   * - Clock
     - Source
     - Frequency
     - Notes
   * - core_clk
     - core PLL
     - 1.0625 GHz
     - west edge, drives the top and every partition's ingress side
   * - port_clk0 to port_clk7
     - per-port synthesizers
     - 781.25 MHz
     - pin on the die edge beside its partition, asynchronous to all others
   * - hclk
     - fabric clock
     - 500 MHz
     - west edge, asynchronous
   * - pN_laneL_clk
     - made in the block from port_clkN
     - 781.25 MHz
     - outputs, one per lane, rising half a period after the data

The four clock inputs are asynchronous to each other, and the block makes no
assumption about their phase or their start order. In shift mode every root is driven
at 100 MHz by the tester.

The block's clock trees start at its clock pins. Insertion is the latest arrival at a
register from the pin, and skew the spread over all registers of that clock, both levels
included. The figures are nominal, and the derated ones add the 5% OCV on each side.
Every row comes from the flat timing of run clean-12 (``make clock-tree``), where
core_clk's skew with OCV less the credit for the shared tree is 93.4 ps at the slow corner
and 58.8 ps at the fast one. The specification sets no target for hclk, so its rows are
reported and not judged; the insertion column gives the range over its 77 registers
(earliest and latest, nominal) and the skew column the nominal and the derated spread.

.. list-table:: Clock insertion and skew (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion, derated
     - Skew, derated
     - Limits (insertion, skew)
   * - core_clk
     - slow
     - 527.3, 562.2
     - 45.4, 111.1
     - 600, 100
   * - core_clk
     - fast
     - 327.3, 348.3
     - 33.3, 72.5
     - 600, 100
   * - port_clkN
     - slow
     - 128.6 to 128.8, 137.7 to 137.9
     - 21.8, 37.8 to 37.9
     - 600, 80
   * - port_clkN
     - fast
     - 73.3 to 73.4, 78.5 to 78.6
     - 10.9, 20.2 to 20.3
     - 600, 80
   * - hclk
     - slow
     - 149.4 to 159.1 (169.3 derated)
     - 9.7, 29.2
     - none
   * - hclk
     - fast
     - 84.1 to 95.7 (101.8 derated)
     - 11.5, 22.8
     - none

The ingress and AHB budgets of the Interface document count from the mean clock arrival
at the block's port registers, which is 503.7 ps for core_clk and 155.9 ps for hclk at
the slow corner, and 310.0 ps and 91.9 ps at the fast corner (run clean-12, sign-off clock
check). The chip balances its own tree to these arrivals. Any skew that it leaves between
its flops and the block's registers comes out of the slack that the block keeps at its
pins. A block clock that arrives late costs hold slack at the inputs and setup slack at
the outputs, and an early one costs the reverse.

The table is from the released layout of run clean-12. Every figure comes from
``checks/pin_slack.tcl`` (``make pin-slack``), which times the final database with the
sign-off run's extracted parasitics, the functional constraints and the partition's views,
one corner a session; the sign-off command reads no lower figure at these pins (its worst
hold is +6.3 ps). The late and early bounds are the smaller of the two slacks that each
direction costs: a late block clock takes hold slack at the inputs and setup slack at the
outputs, an early one setup slack at the inputs and hold slack at the outputs. The ingress
hold comes from the delay cells ahead of each input's fork and the hold ECO on the routed
top. Against release 1.6's layout the ingress inputs lost 15.2 ps of setup and 7.0 ps of
hold, and the AHB inputs 61.6 ps of hold.

.. list-table:: Slack at the pins and the skew that the chip may add (ps, release 1.7)
   :header-rows: 1

   * - Clock
     - Pins
     - Setup slack, slow
     - Hold slack, fast
     - Block clock late by at most
     - Block clock early by at most
   * - core_clk
     - in_data, in_trib, in_valid
     - +87.5
     - +5.4
     - 5.4
     - 63.1
   * - core_clk
     - in_ready
     - +188.7
     - +63.1
     -
     -
   * - hclk
     - AHB inputs
     - +630.9
     - +23.6
     - 23.6
     - 61.2
   * - hclk
     - AHB outputs
     - +347.7
     - +61.2
     -
     -

The lanes are source-synchronous, so neither the insertion of port_clkN nor its skew
against other clocks matters to them, and the chip may add any. What does matter is the
duty cycle of port_clkN at its pin. Each lane clock rises on the falling edge of
port_clkN and its data leaves on the rising edge, so a duty cycle away from 50% moves
every lane clock against its data by the same amount. The lane table of the release run
clean-12 leaves 8.5 ps for it at the slow corner at the top's pins (see Lane skew
below). The timing
assumes a 50% duty cycle at the pin.

Budgets between the levels
--------------------------

The top times each partition through the partition's timing view, and the two levels
share the core_clk budget of the block bus as the constraints document derives it. The
partition's side of that budget changed in release 1.4. The partition now takes its bus
inputs (bus_block, bus_trib, bus_valid) with a minimum input delay of 30 ps against its
mean clock arrival, where releases 1.0 to 1.3 took 0 ps. The figure comes from the top's
layout: in flat timing of release 1.3 the bus changed no earlier than 34.2 ps after a
copy's mean clock arrival at the fast corner (u_port1). The view's hold arcs at the bus
pins carry the partition's need, so the top's hold check and repair keep the bus late
enough, and the flat timing check times the bus into every copy's P0 registers. Nothing of
this reaches the chip, whose pins and budgets are those above. A chip team that re-places
the top must keep the bus's earliest change at a partition's pins at least 30 ps after
that partition's mean clock arrival at the fast corner, which the top's own sign-off
checks through the view.

Lane skew
---------

The specification holds every lane's data within ±60 ps of its lane clock less half a
period at the partition pins, for all 32 lanes at both corners. The Lane skew table
document gives each lane at the partition's pins and at the top's pins, at both corners,
and is made again by ``make lane-table-doc`` from the lane reports of a run's build (``make
lane-table`` writes the same table into the build folder). In run lanes-2
every lane meets the window at the partition's pins (at least 10.9 ps of margin at the
slow corner and 32.0 ps at the fast one). At the top's pins lane 1 of every port missed
by 4.3 to 4.9 ps at the slow corner in lanes-2 (runs/lane_table.rst gives the cause).
Since run top-route-20 the lane clock output buffers at the top are trimmed by threshold
voltage on the routed layout, and in the release run clean-6 every lane at the top's pins
meets the window with at least 5.2 ps of margin at the slow corner and 28.4 ps at the
fast one (12.6 ps and 30.6 ps or more at the partition's pins). These tables give no credit for the clock path shared by the launch edge and
the lane clock edge.

The wires from the partition pins to the die pins belong to the block and are short,
because the partitions' outer edges face the die edge. The chip's route from the die
pins to the PHY must keep each lane's 18 data wires and its clock matched, and the PHY
deskews up to 300 ps between the lanes of a port.

Reset sequencing
----------------

Every reset pin asserts asynchronously and is released inside the block through a
synchronizer in each domain, so the chip can drive them straight from its reset
controller. Each pin must be low for at least 32 ns while the clocks of the domains it
reaches are running, as the specification derives in Resets. The pins can be
released in any order.

.. list-table:: Clocks that must run during each reset
   :header-rows: 1
   :widths: 20 50 30

   * - Pin
     - Clocks
     - Minimum low time
   * - core_rst_n
     - core_clk, hclk and every port_clkN
     - 32 ns
   * - port_rst_nN
     - port_clkN and core_clk
     - 32 ns
   * - hrst_n
     - hclk and core_clk
     - 32 ns

* At power-up, hold port_rst_nN low until port_clkN is stable. The partition does not
  raise port_up until its port side has left reset, so a port whose synthesizer is
  still locking only holds back its own traffic.
* core_rst_n also resets the hclk side of the handshake and each partition's port side.
  After it rises, the block runs a 64-cycle initialization sweep and answers every AHB
  transfer with ERROR until the sweep has ended, about 75 core cycles later.
* The fabric can start its first transfer in the first hclk cycle after hrst_n rises.
  The block holds it with wait states until its AHB slave has left reset, so that
  access ends about 22 ns (eleven hclk cycles) after the rise. If a slot access was
  waiting for its slot when hrst_n fell, the first transfer waits until that slot has
  entered R0, at most 1,040 core cycles after the abandoned request.
* While hrst_n is low, ahb_hreadyout is high and ahb_hresp is 0 through gates from the
  pin, so the top's timing views carry an arc from hrst_n to both outputs. They change
  at the fall of hrst_n, and at its rise only after a transfer sampled while it was
  low. The top bounds the path to 2000 ps including the outputs' 1000 ps budget, and the
  chip may time it the same way or take the rise as a false path.
* A port reset alone restarts one port while the other seven run on. An hclk reset
  alone leaves the traffic and the configuration as they were.

In test_mode the reset pins drive the block's resets directly, and the synchronizers
are bypassed.

Power hook-up
-------------

The block has one supply, VDD, and ground, VSS, with no power switches or level
shifters. Its supply pins are the 28 VDD and 28 VSS straps of its M9 mesh, 1.6 um wide,
which run north to south over the whole height (y = 1.07 to 250.03 um) at a 21.6 um
pitch. VSS straps are centred at x = 3.08 + 21.6k um and VDD straps at x = 6.28 + 21.6k
um, for k = 0 to 27 (run top-route-16). The M8 straps below them run east to west at the
same pitch and are not pins. Inside, the M8 and M9 mesh feeds M7 straps at a 5.4 um pitch,
which drop to the partitions' M6 straps, and each level has M5 and M6 straps and M1 and
M2 followpins (``flow/scripts/top_pdn.tcl``). The chip's grid must connect to every M9
strap.

The static IR drop limit of 3% per rail covers the block from its M9 pins to the cells,
split 1% to the partitions and 2% to the top. Sign-off computes each level's drop at
0.70 V with every one of its supply pins held at the ideal voltage over its whole length,
so any drop along the M9 straps themselves is the chip's, and gives the drop as a share
of 0.70 V. The drops of the two levels add, and their sum is the block's drop from its M9
pins.

.. list-table:: Static IR drop, worst rail
   :header-rows: 1

   * - Level
     - Drop
     - Share of 0.70 V
     - Limit
     - Run
   * - partition, from its M6 pins
     - 1.13 mV (VDD)
     - 0.16%
     - 1%
     - clean-12 (release 1.6's layout)
   * - top, from its M9 pins
     - 7.70 mV (VDD, at u_ctx_ram6 in the SRAM row)
     - 1.10%
     - 2%
     - clean-12
   * - block, sum of both
     - 8.83 mV
     - 1.26%
     - 3%
     -

The sum is an upper bound, because the worst points of the two levels are not at the same
place. Taken against the slow corner's 0.63 V instead, the same 8.83 mV is 1.40%. The
chip's grid down to the block's M9 pins may therefore take up to 12.2 mV (1.74% of 0.70 V)
at the SRAM row and more elsewhere. The top's VSS rail drops 7.11 mV (1.02%) at the same
SRAM. The top's worst points lie at the SRAM row, whose
power is an estimate (see "Figures that are estimates"). In run clean-3 the top's M6 straps
were cut across the north row, and the cells in the north channel between u_port0 and
u_port1 dropped 32.9 mV (4.70%); the top's M6 straps now lie outside the free bands of
both rows, with pieces in every channel (``runs/top_route.rst``).

Power
-----

The block's power at the workload is 102.1 mW at the typical corner (release 1.7, the
sign-off power check of run clean-12), against 101.2 mW in release 1.6, 99.5 mW in
releases 1.4 and 1.5 and 119.7 mW in release 1.3 (run clean-6). Release 1.4 clocks
each SRAM port through a clock gate with the port's own enable, because each macro's clock
pins drew their full power on every core_clk edge while its ports are enabled in 67% of
the workload's cycles. The record Cells and power by class and unit gives the split of
both releases by class and unit.

.. list-table:: Power of release 1.7 (mW, typical corner)
   :header-rows: 1

   * - Part
     - Power
     - Source
   * - top's own cells
     - 31.85
     - activity of the workload run
   * - nine SRAMs, from their Liberty view
     - 36.35
     - the view's internal power and leakage at that activity
   * - nine SRAMs, stated
     - 13.50
     - 1.5 mW a macro, the specification's figure, added to the above
   * - eight partitions
     - 20.37
     - 2.546 mW each, from the partition's own sign-off run on the same workload
   * - total
     - 102.08
     -

The activity comes from the testbench's sustained workload run (``+test=workload``,
seed 1), which carries 400 Gb/s of client traffic through all eight ports. The sign-off
command runs it on the routed netlist without cell delays, counts the toggles of every
net over the run (4,688 ns, 4,981 core cycles, 3,344 ingress words), and reads them into
the power analysis at the typical corner, so glitch power is left out. The partitions are
macros at the top, so each counts with the power of its own sign-off run. The 1.5 mW for
each SRAM stands under ``[power]`` in the top's limits file
(``signoff/rockling_tcd.limits.toml``), and the command adds it to what the macro's
Liberty view gives. Each SRAM therefore counts with about 5.5 mW, against the 1.5 mW
that the specification gives it, and the nine together with 49.9 mW.

Free M6 tracks
--------------

A third of the M6 tracks over each partition is left free of any wire or strap of the
block, for the chip's line-side buses. M6 runs east to west at a 64 nm pitch. Each
partition keeps 16 bands free between its own M6 strap pairs
(``flow/scripts/port_m6_reserve.tcl``), and they show in its LEF as gaps in the M6
obstruction. Each band holds 30 tracks for a minimum-width wire with the layer's spacing
kept, which makes 480 of the 1,350 tracks over a partition (35.6%, run top-route-16,
``make layout-figures-top``).

The top keeps the same bands free across the whole width of the block, channels and row
ends included (``flow/scripts/top_macros.tcl``), so a bus can cross the block from west to
east in any band. The north row is placed at y = 154.752 um in R0 and the south row at
y = 10.016 um mirrored about the x axis, which gives these ranges in the block's
coordinates (um). Band 0 lies nearest the spine in both rows.

.. list-table:: Free M6 bands
   :header-rows: 1

   * - Band
     - in the partition
     - north row (ports 0 to 3)
     - south row (ports 4 to 7)
   * - 0
     - 3.448 to 5.480
     - 158.200 to 160.232
     - 90.936 to 92.968
   * - 1
     - 8.824 to 10.856
     - 163.576 to 165.608
     - 85.560 to 87.592
   * - 2
     - 14.264 to 16.296
     - 169.016 to 171.048
     - 80.120 to 82.152
   * - 3
     - 19.640 to 21.672
     - 174.392 to 176.424
     - 74.744 to 76.776
   * - 4
     - 25.016 to 27.048
     - 179.768 to 181.800
     - 69.368 to 71.400
   * - 5
     - 30.456 to 32.488
     - 185.208 to 187.240
     - 63.928 to 65.960
   * - 6
     - 35.832 to 37.864
     - 190.584 to 192.616
     - 58.552 to 60.584
   * - 7
     - 41.272 to 43.304
     - 196.024 to 198.056
     - 53.112 to 55.144
   * - 8
     - 46.648 to 48.680
     - 201.400 to 203.432
     - 47.736 to 49.768
   * - 9
     - 52.024 to 54.056
     - 206.776 to 208.808
     - 42.360 to 44.392
   * - 10
     - 57.464 to 59.496
     - 212.216 to 214.248
     - 36.920 to 38.952
   * - 11
     - 62.840 to 64.872
     - 217.592 to 219.624
     - 31.544 to 33.576
   * - 12
     - 68.216 to 70.248
     - 222.968 to 225.000
     - 26.168 to 28.200
   * - 13
     - 73.656 to 75.688
     - 228.408 to 230.440
     - 20.728 to 22.760
   * - 14
     - 79.032 to 81.064
     - 233.784 to 235.816
     - 15.352 to 17.384
   * - 15
     - 83.704 to 85.736
     - 238.456 to 240.488
     - 10.680 to 12.712

Over the spine M6 carries the broadcast bus and has no free tracks, and M7 to M9 are used
by the block over its whole area.

The block is signed off with the free tracks empty. Coupling from the chip's buses onto
the partitions' M5 and M6 wires is not in the block's timing and must be checked by the
chip.

Scan chains
-----------

The block has full scan with clock gating. The chains are stitched in the netlist after
synthesis, by placement order, and the scan ports are tied in the RTL. Shift runs with
scan_en and test_mode at 1, at 100 MHz on every root, and the clock gates pass the clock
while scan_en is high. Capture runs at the shift frequency, and shift is the only
timed test mode.

.. list-table:: Top-level chains
   :header-rows: 1
   :widths: 12 20 14 54

   * - Chain
     - Ports
     - Clock
     - Contents
   * - k = 0 to 7
     - scan_in[k], scan_out[k]
     - core_clk
     - segment k of the top's core_clk flops, then the core_clk chain of u_portk
   * - 8 + k
     - scan_in[8+k], scan_out[8+k]
     - port_clkk
     - the port_clk chain of u_portk, negative-edge flops last, so scan_out changes
       on the falling edge
   * - 16
     - scan_in[16], scan_out[16]
     - hclk
     - the top's hclk flops

Inside each partition chain 0 holds every core_clk flop (scan_in[0] to scan_out[0]) and
chain 1 every port_clk flop (scan_in[1] to scan_out[1]). The chain lengths are set at
the first stitched netlist, see runs/. Most of a partition's flops are in its FIFO, so
chains 0 to 7 are far longer than chains 8 to 16.

Hand-off views
--------------

``make handoff`` builds every view from the final databases of both levels into
``build/handoff/``, and ``make signoff`` runs it last. The top-level views are for the
chip, and the partition views are used inside the top and for flat timing across both
levels. The Hand-off views document lists each file, the target that builds it and the run that
it came from.

.. list-table:: Views
   :header-rows: 1
   :widths: 16 14 70

   * - View
     - Level
     - How it is made
   * - GDS
     - top
     - the flow's merge of the top's layout with the partition's GDS and the kit's cells,
       in which each SRAM is an empty cell
   * - LEF
     - top, partition
     - abstract written by the router from the final layout, with pins and
       obstructions (the partition's shows its free M6 bands as gaps in its M6
       obstruction)
   * - Liberty
     - top, partition
     - timing model written by the router from the final layout and its extracted
       parasitics, one session for each corner (slow, typical, fast), from the functional
       constraints without driving cells
   * - Netlist
     - top, partition
     - the sign-off run's gate-level Verilog of the final layout, scan chains stitched
   * - SPEF
     - top, partition
     - the sign-off run's extraction of the final layout, one file a corner from one set
       of RC rules
   * - SDC
     - top, partition
     - the committed constraints of the functional and the shift mode
   * - Lane skew table
     - top, partition
     - ``make lane-table-doc``, from the lane scripts over a run's extracted timing, with
       and without the derates

Release 1.7
-----------

Release 1.7 changes the block lock alone and is a new layout of the top. A failure 64 or
more blocks after the previous unconfirmed one is now charged 1 unless the failures have
clustered (Specification, Block lock and Loss of lock), so a tributary on its true
boundary keeps its lock at isolated bit errors whatever the length of its client's
frames. Software sees the change only in TRIB_STAT, TRIB_CNT and the lock-loss count, and
LOCK_CFG keeps its fields and reset value. After a slip, a client whose failures at the
wrong offset come 64 or more blocks apart can stay locked on the wrong boundary for longer
than under release 1.6, and the Specification gives no bound for it.

The partition is unchanged: its LEF, Liberty and netlist are release 1.6's byte for byte,
and its GDS and SPEF differ only in their date stamps. The top was laid out anew, so its views must be replaced, and every mask of the
top changes outside the partitions. The ports, pins and their order, the outlines, the
register map, the ID (0x5443_4402) and the SDC are unchanged, so software cannot tell
release 1.7 from releases 1.5 and 1.6 by its ID. The mean core_clk arrival at the
block's port registers, from which the ingress and AHB budgets count, moved from 462.4 to
503.7 ps at the slow corner (Clocks above), and the hold slack at the ingress pins fell
to 5.4 ps.

Release 1.6
-----------

Release 1.6 changes the function in two places and is a new layout of both levels from
the RTL.

* Block lock. A locked tributary whose stream slips upstream now loses lock within the
  Specification's bound (Block lock, Loss of lock) and searches on to the new boundary.
  Failures with no confirming block between them are charged the blocks between them,
  and lock is taken only on a confirming block. A tributary on its true boundary keeps
  its tolerance of bit errors that are separated by control blocks; in a stream of long
  frames two errors inside one or two frames can now unlock it. Software sees the change
  only in TRIB_STAT, TRIB_CNT and the lock-loss count, and LOCK_CFG keeps its fields.
* AHB reset outputs. While hrst_n is low, ahb_hreadyout is high and ahb_hresp is 0 from
  the fall of the pin, through gates from the pin. The top's timing views carry the new
  arc from hrst_n to both outputs (Reset sequencing above).

The ports, the outlines, the register map, the ID (0x5443_4402) and the SDC's timing
values are unchanged, so software cannot tell release 1.6 from release 1.5 by its ID. The
pins are placed by the same scripts as in release 1.5, but their places were not compared
with release 1.5's layouts, which this release did not rebuild. Both levels were laid out anew, so every view of both levels must be replaced:
GDS, LEF, Liberty, netlist and SPEF. Every mask changes. The top's partition clock pins
now have clock buffers in front of some of them, which the top's netlist and views
include.

Release 1.5
-----------

Release 1.5 changes the function in two places, by a functional ECO on release 1.4's
routed layouts. Every lane word now carries odd parity, and a running port with nothing
to send puts the idle word on its lanes (lanes 0 to 2 at 0, lane 3 at 0x30000) in place
of zero. A port in reset still sends zero with its lane clocks high. The PHY's lane
checker must therefore expect odd parity, and can now tell a port whose lanes are stuck
at 0 from an idle one. ID reads 0x5443_4402 (0x5443_4401 in release 1.4), so software
can tell the two releases apart. The Interface document gives both.

Nothing else changes: the pins, their order, the outlines, the clock trees, the scan
chains (flop by flop) and every placed cell of release 1.4 stay where they were. The ECO
replaced two gates at each level (``runs/eco1.rst``), so every view of both levels must
be replaced: GDS, LEF (which equals release 1.4's), Liberty, netlist and SPEF. The SDC
files are unchanged. The block has no spare cells, so the new gates are new cells, and
the change reaches the base layers at four sites (two in the partition, and so in each
of its eight copies, and two in the top's own logic). The wires of the changed nets are
on M1 to M6 in the partition and on M1 to M7 at the top, so every mask from the base
layers to M7 changes. Timing at the pins is release 1.4's within 0.1 ps.

Figures that are estimates
--------------------------

The SRAM macro (fakeregfile_64x64) has a timing view for the typical corner only, and an
abstract without layout. These figures rest on it and are estimates:

* the timing of every path into or out of an SRAM, which the constraints give twice the
  normal derate (10% in place of 5%), and the SRAM clock arrivals within the core_clk
  insertion and skew figures,
* the SRAMs' 66.7 mW of the power figure, and so the block's power,
* the top's IR drop, whose worst points lie at the SRAM row (u_ctx_ram1 and u_ctx_ram6)
  and which rests on the same SRAM power,
* the GDS, in which each SRAM is an empty cell.

The lane figures, the partition's timing and power, and the partition's IR drop do not
rest on the SRAM view.

Software
--------

All registers live in the core domain, and software reaches them through the AHB port.

1. After a core reset, poll any register until the access answers OKAY, then check that
   ID reads 0x5443_4402 (0x5443_4401 before release 1.5) and STATUS.init_done reads 1.
2. Write LOCK_CFG if the default counts (lock after 64 passing blocks, unlock after 16
   failures in 64 blocks) do not suit.
3. Bind each tributary t by writing BIND[t] with enable in bit 0, the port in bits 6:4
   and the local number in bits 10:8. Keep each (port, local) pair unique among the
   enabled bindings, because the hardware does not check it.
4. Wait for TRIB_STAT[t].lock. A stream that carries frames locks after at most 512
   slips of a few blocks each and then LOCK_COUNT blocks. An idle-only client is the
   slowest case, up to about 1.3 ms at 50 Gb/s.
5. Read the counters regularly. Every counter saturates, and a read returns the count
   and clears it.

.. list-table:: Counters
   :header-rows: 1
   :widths: 28 16 56

   * - Counter
     - Width
     - Shortest time to saturate
   * - TRIB_CNT[t] block_errors
     - 24
     - 0.17 s if every block of a 50 Gb/s tributary fails
   * - TRIB_CNT[t] lock_losses
     - 8
     - 255 lock losses
   * - TYPE_ERR[p]
     - 32
     - 5.5 s if every slot of a full-rate port is an error block
   * - DROP[p]
     - 32
     - about 4 s at one dropped block per core cycle

To move a tributary to another port or local number, clear its enable first, wait
about 1 us for its blocks to leave the FIFO, and then write the new binding. A
TRIB_INIT before the new binding makes the tributary search for lock again from f = 0.

After an hclk reset alone the configuration and the traffic are unchanged, but a
counter read that was in flight may have cleared its count with the value lost. After
a core reset every register is back at its default and every tributary must be bound
again. A port reset needs no action, and the blocks lost while the port was down are
counted in DROP.
