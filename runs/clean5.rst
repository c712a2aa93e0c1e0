Run clean-5, the release run of release 1.2
============================================

``make signoff SIGNOFF_ARGS=--release`` ran once from start to end in a fresh clone of
commit 1660fd8 with an empty build folder (log kept outside the repository), in 2 h 29 min
on a shared 15-core machine (``/usr/bin/time``: 2:29:37 elapsed, 391% CPU; CI ran beside it
for eleven minutes). It built both levels from the RTL to GDS, with the final stage
extracted as the sign-off run extracts it and the hold ECO on the routed top, ran the
sign-off command with the release bars on the partition and on the top, every own check
and the hand-off views. Its final DEFs are byte for byte those of port-route-8 and
top-route-28 (``runs/top_route.rst``, the flow's extraction and a hold ECO at the fast
corner). It ended with::

    make signoff: every step passed

Sign-off command, last lines of each run::

    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tcd_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 5745 s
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
     - +5.6
   * - synthesized cells
     - 22,802
     - 26,036
   * - cell area (um2)
     - 6,255.7
     - 5,703.2
   * - power at the workload (mW)
     - 2.86
     - 120.0
   * - wire length (um)
     - 224,300
     - 780,089

The top's worst setup is the lane output p1_lane3_data[17] at the slow corner (+12.4 ps),
and its worst hold the ingress input in_data[6] at the fast corner (+5.6 ps; clean-4:
+0.3 ps at in_data[152]). The static drop of the top is 1.45% on VDD and 1.33% on VSS, at
u_ctx_ram1 and u_ctx_ram6 in the SRAM row. DRC, LVS, crossings, gate-level simulation,
coverage, mutants (the survivors of ``runs/mutants.rst`` and no others), electrical, the
clocks, the die-area goals and the record (against the figures of clean-4) passed at the
top.

The flow's own final report of the top (one corner a session, on the same extraction)
reads setup +10.8 ps slow and hold +5.0 ps fast, within 1.6 and 0.6 ps of the sign-off
command; the partition's reads +22.5 ps and +7.8 ps. The hold ECO put 42 delay cells before
ingress registers; the top has 39,255 cells, 2,758 of them hold buffers.

Own checks
----------

Every own check passed: floorplan rules and layout figures of both levels (free M6 35.6%
over every partition and across each row; SLVT 8.0% of the top's cells), scan shift of
both levels on the final netlists (17 chains over 25,654 shifts at the top, 2 over 23,732
in the partition), the four-state reset check, the lane tables at the partition's pins
(margin at least 12.6 ps slow; clean-4: 10.9 ps) and at the top's pins (5.2 ps slow,
32.2 ps fast; clean-4: 2.5 and 30.3 ps), flat timing in both modes at both corners (worst
hold 6.8 ps at the fast corner), the clock trees, and the ingress latency (7 cycles over
224 blocks). ``make lane-table`` wrote ``doc/lane_table.rst``.

The clock-tree check over the top and all eight partitions, functional mode::

    clock        sinks     skew  derated      ocv  limit skew  ocv   insertion  derated  limit
    core_clk    102524     46.2    107.2     91.4    100 met   met      478.6    510.5    600 met     (slow)
    port_clk0      186     18.6     34.3     31.4     80 met   met      124.7    133.5    600 met     (slow)
    hclk            77      2.5     21.7     12.9   none -     -        156.9    166.5   none -       (slow)
    core_clk    102524     41.7     77.7     67.8    100 met   met      300.5    320.3    600 met     (fast)
    port_clk0      186      8.8     18.0     16.4     80 met   met       73.1     78.3    600 met     (fast)
    hclk            77      1.7     12.8      7.9   none -     -         92.2     97.9   none -       (fast)

core_clk's skew with OCV and common-path credit at the slow corner is 91.4 ps against the
specification's 100 ps (clean-4: 85.7 ps on the layout of top-route-24). The top was built
again from synthesis on the new partition views, and its tree came out with the earliest
register 403.4 ps from the pin (clean-4: 427.0 ps); the margin to the limit is 8.6 ps.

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
  pins (``runs/handoff.rst``, on the release layouts of release 1.2).
* ``make pin-slack`` gave the slack at the top's ingress and AHB pins for the integration
  notes (ingress hold +5.0 ps at the fast corner, 0.6 ps under the sign-off command's).
* ``make size-report`` and ``make risks`` re-made ``runs/size.rst``,
  ``runs/route_usage.rst`` and the figures of ``runs/risks.rst``; ``make
  test-risks-check`` failed on its bad input as intended.
* ``signoff run --record --only bench,size,placement,routing,power,slack,sdc,exceptions,constrained``
  on the run's build wrote both levels' figures of clean-5 to ``runs/signoff.csv`` (top:
  cell area 5,703.24 um2, power 120.007 mW, wire length 780,089 um, setup +12.4 ps, hold
  +5.6 ps; partition: setup +27.1 ps, hold +7.8 ps); the nine checks passed again at each
  level. The record check of clean-5 itself had compared against the figures of clean-4
  (top) and of an earlier partition run, and passed.
* The README's small picture was drawn from the run's final DEF with
  ``flow/scripts/picture.tcl`` at 600 pixels (``PICTURE_PIXELS=600``); the full picture of
  the same layout is ``doc/images/rockling_tcd_top_route_28.png``.

Not run
-------

* The chip-level reading of the views beyond the pin check.
* A sign-off run with another draw of mutants or DRC windows (``--seed``).
