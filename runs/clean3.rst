Run clean-3, the release run
============================

``make signoff`` ran once from start to end in a fresh clone of commit a120e9d with an
empty build folder (log kept outside the repository), in 2 h 31 min. It built both levels
from the RTL to GDS, ran the sign-off command on the partition and on the top, every own
check and the hand-off views. Its layouts are byte for byte those of port-route-7 and
top-route-20 (the final DEFs compare equal), so the run repeats the working builds exactly.
It ended with::

    own checks failed: clock-tree
    make signoff: failed: signoff-top own-checks

Sign-off command, last lines of each run::

    SIGNOFF PASS tcd_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    FAIL  ir           0 of 2 items passed, 1226 s
            fail drop/VDD: 4.7044 % (at most 2), 32.9 mV at u_lock.zero_run[82]$_DFFE_PP_ (154.251, 182.25)
            fail drop/VSS: 4.6877 % (at most 2), 32.8 mV at u_lock.zero_run[85]$_DFFE_PP_ (153.927, 182.52)
    SIGNOFF FAIL rockling_tcd (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

Figures written by the command:

.. list-table::
   :header-rows: 1

   * - figure
     - tcd_port
     - rockling_tcd
   * - setup slack (ps)
     - +26.1
     - +8.4
   * - hold slack (ps)
     - +7.8
     - +6.0
   * - synthesized cells
     - 22,802
     - 25,991
   * - cell area (um2)
     - 6,255.7
     - 5,747.9
   * - power at the workload (mW)
     - 2.86
     - 120.6
   * - wire length (um)
     - 224,300
     - 806,130

The record check passed at both levels (the top's figures were recorded from top-route-19,
whose layout differs from top-route-20 only in the threshold voltage of 21 lane clock
buffers). DRC, LVS, crossings, gate-level simulation, coverage, mutants, electrical
(every output behind a buffer of its own, scan_out[16] included), the clocks and the
die-area goals passed at both levels. The partition's run with ``--release`` on the same
layout (run port-release, before clean-3) ended SIGNOFF PASS tcd_port with 28 passed. The
top's was not run, since its open items fail the release bars.

Own checks
----------

Passed: floorplan rules and layout figures of both levels (free M6 35.6% over every
partition and across each row), scan shift of both levels on the final netlists (17 chains
over 25,654 shifts at the top, 2 over 23,732 in the partition), the four-state reset check,
the lane tables at the partition's pins (margin at least 10.9 ps slow, 32.0 ps fast) and at
the top's pins (2.4 ps slow, 30.4 ps fast), flat timing in both modes at both corners, and
the ingress latency (7 cycles). ``make lane-table`` wrote ``doc/lane_table.rst``.

Failed: the clock-tree check, on core_clk skew with OCV and common-path credit at the slow
corner in both modes::

    clock        sinks     skew  derated      ocv  limit skew  ocv   insertion  derated  limit
    core_clk    102524     82.5    145.6    129.0    100 met   over     523.0    556.6    600 met
    FAIL core_clk OCV skew 129.0 ps over the limit of 100 ps

The fast corner (62.4 ps) and every port_clk (31.4 ps at most) pass. The cause and the
fixes tried are in ``runs/top_route.rst`` (core_clk skew with OCV).

Static IR drop of the top
-------------------------

Every point over 2% lies in the north channel between u_port0 and u_port1 (x 150 to 156
um, y 158 to 221 um), on both rails, and the rest of the top stays within 2%. The top
places cells of u_lock there. Since commit 99ab46a the top keeps the partitions' free M6
bands across each row. Its own M6 straps have the bands' 5.4 um period, and in the north
row every one of them falls inside a band and is cut. In the channel the top's M5 and M7 straps both run north to
south, so without M6 nothing joins them there, and the channel's cells draw their current
down M5 to the spine. Clean-2, before that change, dropped 1.58% (at the SRAM row). The
top's sign-off IR check had not run between the two.

One fix was tried from top-route-19's floorplan: M5 straps at a fifth of the core's pitch
in the halo of the partitions' power grid, 2 um wide, the most that the rows allow
(PDN-0008 at 5 um). The global routing inside the clock tree step then ended with
congestion (GRT-0116), so the try stopped there. The fixes left are to keep the channels in
the rows free of cells, or to join M5 and M7 there with short M6 pieces between the bands.

Hand-off views
--------------

``make handoff`` built every view into ``build/handoff/`` and wrote the manifest with each
run's verdict::

    Sign-off run of tcd_port: .../build/signoff/tcd_port, verdict PASS
    Sign-off run of rockling_tcd: .../build/signoff/rockling_tcd, verdict FAIL
    GDS PASS
    PINS PASS

Not run
-------

The sign-off command with ``--release`` on the top, and the partition's timing view against
flat timing (``make boundary-timing``) on the release layouts; the record of that comparison
(``runs/handoff.rst``) is on port-route-7 and top-route-16.
