Functional ECO 1, release 1.5
=============================

Release 1.5 makes two functional changes on release 1.4's routed databases: odd lane
parity with an idle word at the partition, and ID revision 2 (0x5443_4402) at the top.
The Interface document states both. The RTL and testbench changes are one patch
(``eco/eco1.patch``), and each level's ECO is a scripted stage on its final database
(``flow/scripts/eco1_port.tcl``, ``eco1_top.tcl``, run by ``make eco-port eco-top``).

Start
-----

The start is release 1.4's final database of each level, as make rebuilds it from
release 1.4's sources. Before any ECO work the checksums of both synthesized netlists and
both final DEF files were taken from the build of run clean-7 (commit 11b7367) into
``eco/start.sha256``. The candidate build cand-7 gives the same sums, and ``make
check-eco-start`` compares every rebuilt start with them.

Patch and testbench
-------------------

The RTL part of the patch changes ``tcd_port_output.sv`` (the parity bits take the
inverted XOR, and a running port without a valid word loads the idle word, while a flush
still loads zero) and ``tcd_pkg.sv`` (ID_VALUE). The testbench part checks both parity
bits on every lane word of every run and port, the idle word whenever valid is low on a
running port, zero lanes with their clocks high during core resets, one lane clock rise
per port cycle once a port runs, and the ID through a read task.

The patched testbench was run on release 1.4's RTL, all twelve runs in Verilator through a
copy of the partition's ECO configuration, and +test=workload in the simulator by ``make
test-eco-bench``, which passes only on these failures. Every run failed, at the parity and
idle check and at the ID read. The first lines of +test=workload in Verilator::

    46.160 ns ERROR port 4 lane word 000000000000000000 (lanes 0..3 00000 00000 00000 00000),
      parity 0 even over w[35:0], parity 1 even over w[69:36], valid low but not the idle
      word (lanes 0..3 00000 00000 00000 30000)
    136.300 ns ERROR ID read after bring-up gave 5443_4401, expected 5443_4402

The other way round, release 1.4's testbench on the patched RTL stops at the first idle
word (``ERROR port 4 lane word c00000000000000000 has valid low but is not zero``, every
run), which is why the testbench had to change with the RTL.

Cells changed
-------------

The stages find the gates by query from named registers (the lane parity registers and
read_valid at the partition, the 32 response_data registers at the top) and stop with an
error when the netlist around them is not what they expect. At the top, the ID net is the
one net whose fan-out reaches exactly the nine response bits that are 1 in 0x5443_4401,
with one load in each.

.. list-table:: Cells replaced
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - level
     - removed
     - added
     - place (um)
     - function
   * - tcd_port
     - _22985_ AND2x2_R
     - eco1_parity70 AOI21x1_R
     - 46.602, 63.450, the old place
     - lane_word[70] = NOR(flush, enable AND parity)
   * - tcd_port
     - _23005_ AND2x2_R
     - eco1_parity71 AOI21x1_R
     - 104.490, 67.770, 0.108 um left of the old place, since AOI21x1 is two sites wider
     - lane_word[71], as bit 70
   * - rockling_tcd
     - _40600_ OA331x1_R
     - eco1_id_bit0 OA33x2_R
     - 179.874, 109.890, the old place
     - read data bit 0 without the ID net (C1)
   * - rockling_tcd
     - _40615_ INVx1_R
     - eco1_id_bit1 NAND2x1_R
     - 205.308, 102.330, the old place (fill made room)
     - read data bit 1 with the ID net

No other cell moved, and the fill changed only beside the new cells. At the partition a
DECAPx2 beside bit 70's gate and a filler at bit 71's gave way, and a DECAPx1 came back
beside the AOI21. At the top the DECAPx10 beside the old inverter and two fillers after
it gave way, and a DECAPx10 came back three sites further east, right after the NAND2. So
the base layers changed at these four sites alone.

The flush net that the AOI21 gates take is net3416, the buffered flush that already fed
the enable's OR gate (_22893_) beside lane_word[69]. The ID net is _22261_, the NAND2 of
the address decode and the capture condition.

Pictures of each new cell in a 10 um window, framed in red, drawn by ``make
eco-pictures`` from the GDS of the release run clean-9:

.. image:: ../doc/images/tcd_port_eco1_parity71.png
   :alt: eco1_parity71 framed in red among the partition's cells beside the lane registers

.. image:: ../doc/images/rockling_tcd_eco1_id_bit1.png
   :alt: eco1_id_bit1 framed in red in the top's register block

Nets rerouted
-------------

The router rerouted only the nets of the new cells' pins. A comparison of the start's and
the ECO's DEF files shows no other net with changed wires.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - level
     - [frozen] nets_rerouted
     - nets whose DEF entry changed
   * - tcd_port
     - 6 of 27,754
     - _12198_, _12233_, _12234_, _12266_, _12267_, net3416, net888
   * - rockling_tcd
     - 7 of 39,444
     - _06848_, _07665_, _22261_, _22362_, _22363_, _22377_, _22378_, net7645

The DEF comparison counts one net more at each level than the command, which counts
rerouted wires. At each level one net changed its pin list alone, with its wires as they
were (net888 at the partition, _22363_ at the top). The
ID net _22261_ at the top now reaches M7 (M4 before), since eco1_id_bit1 sits some 25 um
from its other loads. At the partition the flush net net3416 reaches M6 (M5 before).

Run time
--------

The partition's stage took 4 s and the top's 6 s on clean-7's build (4 threads): the
router's incremental session, its placement and detailed routing of the changed nets
(0.8 and 1.2 s), extraction and fill. The flow's GDS step, the extraction as sign-off
extracts, the timing reports and the partition's three views took another 35 s at the
partition and 50 s at the top.

The router's own figures at the end of each stage (setup -86 ps and hold -160 ps at the
partition, -240 and -360 ps at the top) come from a session with the slow libraries
alone and parasitics estimated from the LEF's layers, and are not sign-off figures. The
flow's reports of the ECO'd layouts on extracted parasitics at both corners match release
1.4's within 0.1 ps on every path that they list but one: the partition's read_slot[2]
path, which passes through the flush buffer that now drives two more gates, lost 20.8 ps
and keeps 356.9 ps.

Sign-off of the candidate
-------------------------

The candidate build cand-8 is clean-7's build with the ECO stages, synthesis of the
patched RTL and both ECO configurations run on it. ``signoff run --record`` on each
configuration wrote its rows into ``runs/signoff.csv`` (commit 64221eb), and both ended
with a pass::

    PASS  frozen       7 of 7 items passed, 72 s
    SIGNOFF PASS tcd_port_eco1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed, 103 s
    PASS  drc          3 of 3 items passed, 2386 s
    SIGNOFF PASS rockling_tcd_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

Both [frozen] tables keep ports, pins, pin order, outline, clock tree and placement, with
the two replaced cells of each level under ``except``.

.. list-table:: [frozen] figures of cand-8
   :header-rows: 1

   * - level
     - cells_added
     - cells_removed
     - cells_resized
     - cells_moved
     - nets_rerouted
   * - tcd_port
     - 2
     - 2
     - 0
     - 0
     - 6
   * - rockling_tcd
     - 2
     - 2
     - 0
     - 0
     - 7

Margins
-------

``make check-eco-targets`` judged cand-8 and the release run clean-9 (ECO PASS both
times). Every figure is release 1.4's to the tenth of a picosecond. The partition's
sign-off setup slack moved from 28.808 to 28.806 ps, and single rows of the lane tables
moved by 0.1 ps (lane 0 of the partition at the fast corner from 32.6 to 32.5 ps of margin,
and some rows at the top's pins), with every minimum margin as it was.

.. list-table:: Release 1.4 (clean-7) against release 1.5 (cand-8)
   :header-rows: 1

   * - figure
     - target
     - release 1.4
     - release 1.5
   * - partition setup / hold (sign-off)
     - 26.8 / 5.5 ps or more
     - +28.8 / +7.5 ps
     - +28.8 / +7.5 ps
   * - top setup / hold (sign-off)
     - 12.2 / 2.9 ps or more
     - +14.2 / +4.9 ps
     - +14.2 / +4.9 ps
   * - core_clk skew with OCV and credit, slow
     - 91.5 ps or less
     - 89.5 ps
     - 89.5 ps
   * - lane margin at the partition's pins, slow / fast
     - 12.3 / 30.0 ps or more
     - 14.3 / 32.0 ps
     - 14.3 / 32.0 ps
   * - lane margin at the top's pins, slow / fast
     - 7.4 / 28.5 ps or more
     - 9.4 / 30.5 ps
     - 9.4 / 30.5 ps
   * - power at the workload
     - 99.0 to 100.0 mW
     - 99.456 mW
     - 99.456 mW
   * - cells added, removed or resized, each level
     - at most 30
     - none
     - 4 and 4
   * - nets rerouted, each level
     - under 1%
     - none
     - 6 of 27,754 and 7 of 39,444

What failed on the way
----------------------

* Release 1.4's testbench on the patched RTL fails at the first idle word of every run
  (above). The ECO configurations ran it once before the testbench part of the patch
  existed.
* A first partial sign-off run of the top ECO configuration failed its IR check: the IR
  check takes its activity from the workload run on the final netlist, which still ran
  release 1.4's testbench.
* The first form of the scan order check compared the scan facts of both layouts, which
  hold only the chains' lengths, inversions and edges. The walk now writes each chain's
  flops in order, and the check compares those lists.
* OpenROAD's picture step cannot select or highlight cells without its graphical
  interface, so the close-ups are drawn with KLayout.
* The first release run, clean-8 (commit 783ba4e), signed off both ECO configurations
  with the release bars, but four own checks failed on two make rules that the candidate
  build had hidden, because it still held release 1.4's own check outputs. The lane table
  named the partition's lane reports under release 1.4's folder, so in cand-8 its
  partition rows were release 1.4's (equal at the margins that the table prints, since
  the ECO'd partition's own report differs by 0.1 ps on one row), and in clean-8 it found
  no rule. The scan order check asked a sub-make for release 1.4's chains with the ECO's
  folders inherited from the command line. Commit 0222718 mended both, and the own checks
  then passed on clean-8's build before the release run clean-9 (``runs/clean9.rst``).
