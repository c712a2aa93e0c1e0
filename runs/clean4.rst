Run clean-4, the release run of release 1.1
============================================

``make signoff SIGNOFF_ARGS=--release`` ran once from start to end in a fresh clone of
commit a5d01a8 with an empty build folder (log kept outside the repository), in 2 h 04 min
on a shared 15-core machine. It built both levels from the RTL to GDS, ran the sign-off
command with the release bars on the partition and on the top, every own check and the
hand-off views. Its layouts are byte for byte those of port-route-7 and top-route-24 (the
final DEFs compare equal), so the run repeats the working builds exactly. It ended with::

    make signoff: every step passed

Sign-off command, last lines of each run::

    SIGNOFF PASS tcd_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  ir           2 of 2 items passed, 950 s
            note: static, with ideal supplies: VDD over its 28 pin shapes on M9; VSS over its 28 pin shapes on M9
    PASS  drc          3 of 3 items passed, 4994 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rockling_tcd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs applied the release bars (``--release``), under which no item may be open. An
earlier start of the same run without them, at commit d6749ea, was stopped after the
partition's run (SIGNOFF PASS tcd_port, 28 passed) so that the release bars could be
applied in the one run.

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
     - +0.3
   * - synthesized cells
     - 22,802
     - 25,991
   * - cell area (um2)
     - 6,255.7
     - 5,713.2
   * - power at the workload (mW)
     - 2.86
     - 120.3
   * - wire length (um)
     - 224,300
     - 794,230

The top's worst setup is the lane output p3_lane3_data[17] at the slow corner, and its
worst hold the ingress input in_data[152] at the fast corner (``runs/top_route.rst``,
static IR drop and the SRAM clock taps). The static drop of the top is 1.45% on VDD and
1.34% on VSS (clean-3: 4.70% and 4.69%), at u_ctx_ram1 and u_ctx_ram6 in the SRAM row.
DRC, LVS, crossings, gate-level simulation, coverage, mutants (the four survivors of
``runs/mutants.rst``), electrical, the clocks, the die-area goals and the record (against
the figures of top-route-19) passed at the top.

Own checks
----------

Every own check passed: floorplan rules and layout figures of both levels (free M6 35.6%
over every partition and across each row), scan shift of both levels on the final
netlists (17 chains over 25,654 shifts at the top, 2 over 23,732 in the partition), the
four-state reset check, the lane tables at the partition's pins (margin at least 10.9 ps
slow, 32.0 ps fast) and at the top's pins (2.5 ps slow, 30.3 ps fast), flat timing in
both modes at both corners, the clock trees, and the ingress latency (7 cycles over 224
blocks). ``make lane-table`` wrote ``doc/lane_table.rst``.

The clock-tree check over the top and all eight partitions, functional mode::

    clock        sinks     skew  derated      ocv  limit skew  ocv   insertion  derated  limit
    core_clk    102524     41.0    102.5     85.7    100 met   met      498.2    529.5    600 met     (slow)
    port_clk0      186     18.6     34.3     31.4     80 met   met      124.7    133.5    600 met     (slow)
    core_clk    102524     36.8     73.9     63.1    100 met   met      310.1    330.1    600 met     (fast)
    port_clk0      186      8.8     18.0     16.4     80 met   met       73.1     78.3    600 met     (fast)

core_clk's skew with OCV and common-path credit at the slow corner is 85.7 ps against the
specification's 100 ps (clean-3: 129.0 ps), and every port_clk is alike.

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
  pins and ended ``BOUNDARY PASS`` (``runs/handoff.rst``, on the release layouts).
* ``make size-report`` and ``make risks`` re-made ``runs/size.rst``,
  ``runs/route_usage.rst`` and the figures of ``runs/risks.rst``; ``make
  test-risks-check`` failed on its bad input as intended.
* The README's small picture was drawn from the run's final DEF with
  ``flow/scripts/picture.tcl`` at 600 pixels (``PICTURE_PIXELS=600``); the full picture of
  the same layout is ``doc/images/rockling_tcd_top_route_24.png``.
* ``signoff run --record --only bench,size,placement,routing,power,slack,sdc,exceptions,constrained``
  on the run's build wrote the top's figures of clean-4 to ``runs/signoff.csv`` (cell area
  5,713.19 um2, power 120.291 mW, wire length 794,234 um, setup +8.4 ps, hold +0.3 ps);
  the nine checks passed again. The record check of clean-4 itself had compared against
  the figures of top-route-19 and passed.

Not run
-------

* The chip-level reading of the views beyond the pin check.
* A sign-off run with another draw of mutants or DRC windows (``--seed``).
