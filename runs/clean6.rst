Run clean-6, the release run of release 1.3
============================================

``make signoff SIGNOFF_ARGS=--release`` ran once from start to end in a fresh clone of
commit 5668efa with an empty build folder (log kept outside the repository), in 2 h 07 min
on a shared 15-core machine (``/usr/bin/time``: 2:07:19 elapsed, 388% CPU). It built both
levels from the RTL to GDS, with the ingress hold cells ahead of each input's fork, the
final stage extracted as the sign-off run extracts it and the hold ECO on the routed top,
ran the sign-off command with the release bars on the partition and on the top, every own
check and the hand-off views. Its final DEFs are byte for byte those of port-route-8 and
top-route-29 (``runs/top_route.rst``, ingress hold cells ahead of the fork), and its
synthesized top is byte for byte clean-5's. It ended with::

    make signoff: every step passed

Sign-off command, last lines of each run::

    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tcd_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 5162 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rockling_tcd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs applied the release bars (``--release``), under which no item may be open.

Figures written by the command:

.. list-table::
   :header-rows: 1

   * - figure
     - tcd_port
     - rockling_tcd
   * - setup slack (ps)
     - +27.1
     - +12.4
   * - hold slack (ps)
     - +7.8
     - +5.7
   * - synthesized cells
     - 22,802
     - 26,036
   * - cell area (um2)
     - 6,255.7
     - 5,626.0
   * - power at the workload (mW)
     - 2.86
     - 119.7
   * - wire length (um)
     - 224,300
     - 778,360

The top's worst setup is the lane output p1_lane3_data[17] at the slow corner (+12.4 ps),
as in clean-5, and its worst hold u_aligner.r1_data[235] into u_ctx_ram3's wdata_in[43]
at the fast corner (+5.7 ps; clean-5: +5.6 ps at the ingress input in_data[6]). At the
slow corner the worst hold is +19.4 ps (clean-5: +27.2 ps) and the worst setup of paths
that end at a register or SRAM +73.1 ps (clean-5: +50.0 ps). The static drop of the top is
1.45% on VDD and 1.33% on VSS, at u_ctx_ram1 and u_ctx_ram6 in the SRAM row. DRC, LVS,
crossings, gate-level simulation, coverage, mutants (the survivors of ``runs/mutants.rst``
and no others), electrical, the clocks, the die-area goals and the record (against the
figures of clean-5) passed at the top.

The flow's own final report of the top (one corner a session, on the same extraction)
reads setup +10.8 ps slow and hold +5.4 ps fast, within 1.6 and 0.3 ps of the sign-off
command; the partition's reads +22.5 ps and +7.8 ps. The ingress step after the clock tree
put 772 delay cells at the ingress inputs and before R0's mux, and the hold ECO 7 delay
cells, before ingress registers and SRAM data pins. The top has 38,376 cells, 1,881 of
them hold cells (clean-5: 39,255 and 2,758).

Own checks
----------

Every own check passed: floorplan rules and layout figures of both levels (free M6 35.6%
over every partition and across each row; SLVT 8.2% of the top's cells), scan shift of
both levels on the final netlists (17 chains over 25,654 shifts at the top, 2 over 23,732
in the partition), the four-state reset check, the lane tables at the partition's pins
(margin at least 12.6 ps slow and 30.6 ps fast) and at the top's pins (5.2 ps slow,
28.4 ps fast; clean-5: 5.2 and 28.7 ps), flat timing in both modes at both corners, the
clock trees, and the ingress latency (7 cycles over 224 blocks). ``make lane-table`` wrote
``doc/lane_table.rst``. The margins at the fast corner were quoted as 32.0 and 32.2 ps in
the documents of release 1.2. Those were not the smallest lanes: clean-5's own tables give
30.6 ps at the partition's pins and 28.7 ps at the top's.

The clock-tree check over the top and all eight partitions, functional mode::

    clock        sinks     skew  derated      ocv  limit skew  ocv   insertion  derated  limit
    core_clk    102524     48.5    109.5     93.8    100 met   met      479.8    511.9    600 met     (slow)
    port_clk0      186     18.6     34.3     31.4     80 met   met      124.7    133.5    600 met     (slow)
    hclk            77      2.5     21.8     12.8   none -     -        157.3    166.9   none -       (slow)
    core_clk    102524     43.8     79.8     69.9    100 met   met      301.5    321.3    600 met     (fast)
    port_clk0      186      8.8     18.0     16.4     80 met   met       73.1     78.3    600 met     (fast)
    hclk            77      1.7     12.8      7.9   none -     -         92.2     97.9   none -       (fast)

core_clk's skew with OCV and common-path credit at the slow corner is 93.8 ps against the
specification's 100 ps (clean-5: 91.4 ps). The worst pair is the same pair of sinks as in
clean-5, u_port1's FIFO entry 4 late (511.9 ps, derated) and u_port5's P0 register early
(402.3 ps). Each moved by about a picosecond, the clock tree being built as in clean-5 and
the cells placed after it differing. The margin to the limit is 6.2 ps.

Hand-off views
--------------

``make handoff`` built every view into ``build/handoff/`` and wrote the manifest with each
run's verdict::

    Sign-off run of tcd_port: .../build/signoff/tcd_port, verdict PASS
    Sign-off run of rockling_tcd: .../build/signoff/rockling_tcd, verdict PASS
    GDS PASS
    PINS PASS

After the run
-------------

On the run's build, after it ended:

* ``make boundary-timing`` compared the partition's timing view with flat timing at its
  pins and ended ``BOUNDARY PASS``; the view is optimistic by at most 1.2 ps on the bus
  pins, as in clean-5 (``runs/handoff.rst``, on the release layouts of release 1.3).
* ``make pin-slack`` gave the slack at the top's ingress and AHB pins for the integration
  notes (ingress hold +5.4 ps and setup +78.1 ps).
* ``make size-report`` and ``make risks`` re-made ``runs/size.rst``,
  ``runs/route_usage.rst`` and the figures of ``runs/risks.rst``; ``make
  test-risks-check`` failed on its bad input as intended.
* ``signoff run --record --only bench,size,placement,routing,power,slack,sdc,exceptions,constrained``
  on the run's build wrote both levels' figures of clean-6 to ``runs/signoff.csv`` (top:
  cell area 5,625.96 um2, power 119.747 mW, wire length 778,363 um, setup +12.4 ps, hold
  +5.7 ps; the partition's figures are those of clean-5, its layout being the same); the
  nine checks passed again at each level. The record check of clean-6 itself had compared
  against the figures of clean-5, and passed.
* The README's small picture was drawn from the run's final DEF with
  ``flow/scripts/picture.tcl`` at 600 pixels (``PICTURE_PIXELS=600``); the full picture of
  the same layout is ``doc/images/rockling_tcd_top_route_29.png``.
* ``.ci/run`` in a fresh clone of commit 88ee41a with an empty HOME: ``ci: 13 passed, 0
  failed`` in 11 min 00 s (``runs/ci.rst``).

Not run
-------

* The chip-level reading of the views beyond the pin check.
* A sign-off run with another draw of mutants or DRC windows (``--seed``).
