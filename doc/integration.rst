===============================
Rockling-TCD integration notes
===============================

Rockling-TCD is delivered as one hardened block, rockling_tcd, with its eight port
partitions and nine SRAM macros inside, and the chip places four copies of it. The
demapper and the AHB fabric connect on the west edge, and the client PHYs on the north
edge (ports 0 to 3) and the south edge (ports 4 to 7). Pins, timing at the pins and the
register map are given in the Interface document. These notes cover what the chip
team must provide and what software must do.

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

The lane skew budget of ±60 ps ends at the partition pins. The wires from there to the
die pins belong to the block and are short, because the partitions' outer edges face
the die edge. The chip's route from the die pins to the PHY must keep each lane's 18
data wires and its clock matched, and the PHY deskews up to 300 ps between the lanes of
a port.

Reset sequencing
----------------

Every reset pin asserts asynchronously and is released inside the block through a
synchronizer in each domain, so the chip can drive them straight from its reset
controller. Each pin must be low for at least 32 ns while the clocks of the domains it
reaches are running. The pins can be released in any order.

* At power-up, hold port_rst_nN low until port_clkN is stable. The partition does not
  raise port_up until its port side has left reset, so a port whose synthesizer is
  still locking only holds back its own traffic.
* core_rst_n also resets the hclk side of the handshake and each partition's port side.
  After it rises, the block runs a 64-cycle initialization sweep and answers every AHB
  transfer with ERROR until the sweep has ended, about 75 core cycles later.
* The fabric can start its first transfer in the first hclk cycle after hrst_n rises.
  The block holds it with wait states until its AHB slave has left reset, so that
  access ends about 22 ns (eleven hclk cycles) after the rise.
* A port reset alone restarts one port while the other seven run on. An hclk reset
  alone leaves the traffic and the configuration as they were.

In test_mode the reset pins drive the block's resets directly, and the synchronizers
are bypassed.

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
levels. The files, the step and corner that made each of them and their known limits
are listed in the Hand-off views document.

.. list-table:: Views
   :header-rows: 1
   :widths: 22 18 60

   * - View
     - Level
     - Content
   * - GDS
     - top
     - full layout with the partitions merged, and empty cells at the SRAM places
   * - LEF
     - top, partition
     - abstract with pins, obstructions and the free M6 tracks
   * - Liberty
     - top, partition
     - timing model at the slow (SS, 0.63 V, 100 C), typical and fast (FF) corners
   * - Netlist
     - top, partition
     - gate-level Verilog with the scan chains stitched, as timed at sign-off
   * - SPEF
     - top, partition
     - extracted parasitics of the routed layout, one file per corner
   * - SDC
     - top, partition
     - constraints for the functional and the shift mode
   * - Lane skew table
     - top
     - data against forwarded clock for all 32 lanes at both corners (``make lane-skew-top``)

Timing that rests on the SRAM macros comes from a typical-only view and is an estimate.
The sign-off state of each level is recorded in runs/.

Free M6 tracks
--------------

A third of the M6 tracks over each partition is left free of any wire or strap of the
block, for the chip's line-side buses. M6 runs east to west at a 64 nm pitch, so the
free tracks cross the partition rows along the whole die. The free tracks lie in bands
whose positions show in the LEF as gaps in the M6 obstruction, and their number
follows from the partition height, set at the first synthesis, see runs/. Over the
spine M6 carries the broadcast bus and has no free tracks, and M7 to M9 are used by the
block over its whole area.

The block is signed off with the free tracks empty. Coupling from the chip's buses onto
the partitions' M5 and M6 wires is not in the block's timing and must be checked by the
chip.

Power hook-up
-------------

The block has one supply, VDD, and ground, VSS, with no power switches or level
shifters. Its supply pins are the straps of its M9 mesh over the whole area, and the
chip's grid must connect to them. Inside, the M8 and M9 mesh feeds M7 straps, which
drop to the partitions' M6 straps, and each level has M5 and M6 straps and M1 and M2
followpins.

The static IR drop limit of 3% per rail (18.9 mV at 0.63 V) covers the block from its
M9 pins to the cells, split 1% to the partitions and 2% to the top. The chip's own drop
up to the M9 pins is not part of it. Each SRAM macro is counted at 1.5 mW. The block's
power at the workload's activity is set at sign-off, see runs/.

Software
--------

All registers live in the core domain, and software reaches them through the AHB port.

1. After a core reset, poll any register until the access answers OKAY, then check that
   ID reads 0x5443_4401 and STATUS.init_done reads 1.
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
