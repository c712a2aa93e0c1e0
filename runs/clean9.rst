Run clean-9, the release run of release 1.5
============================================

``make signoff SIGNOFF_ARGS=--release SIGNOFF_THREADS=8`` ran once from start to end in a
fresh clone of commit 0222718 with an empty build folder (log kept outside the
repository), in 1 h 11 min on a shared 15-core machine (``/usr/bin/time``: 1:10:31 elapsed,
618% CPU). It built release 1.4's layouts of both levels from the RTL, compared them with
``eco/start.sha256``, applied functional ECO 1 to both levels (``runs/eco1.rst``), ran the
sign-off command with the release bars on both ECO configurations, every own check on the
ECO'd layouts and the hand-off views. The layout stages ran on 4 threads, as in every
release run, and the sign-off command on 8. It ended with::

    own checks failed: check-recovery
    make signoff: failed: own-checks-eco

``check-recovery`` is release 1.4's cell target, which stays missed and listed in
``tb/pending`` (255,105 cells against 240,000); every other target of that check is met.
The CI run of the same commit beside it ended ``ci: 16 passed, 0 failed``
(``runs/ci.rst``).

Start
-----

The rebuilt start matched its checksums::

    tcd_port/synth/tcd_port.v: OK
    rockling_tcd/synth/rockling_tcd.v: OK
    tcd_port/layout/final.def: OK
    rockling_tcd/layout/final.def: OK

The ECO stages wrote DEF files and synthesized the patched RTL byte for byte as in the
candidate build cand-8, from which ``runs/signoff.csv`` was recorded. The GDS files differ
from cand-8's only in the date that the GDS merge writes into them.

Sign-off command
----------------

Last lines of each run::

    PASS  frozen       7 of 7 items passed, 57 s
    PASS  drc          3 of 3 items passed, 526 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tcd_port_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed, 89 s
    PASS  drc          3 of 3 items passed, 2313 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rockling_tcd_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Both runs applied the release bars (``--release``), under which no item of the command's
checks may be open. The two rows of ``tb/pending`` have keys of the project's own and name
none of its checks.

Figures written by the command, with release 1.4's (clean-7) for comparison:

.. list-table::
   :header-rows: 1

   * - figure
     - tcd_port_eco1
     - rockling_tcd_eco1
     - release 1.4, partition and top
   * - setup slack (ps)
     - +28.8
     - +14.2
     - +28.8, +14.2
   * - hold slack (ps)
     - +7.5
     - +4.9
     - +7.5, +4.9
   * - [frozen] cells added / removed / resized / moved
     - 2 / 2 / 0 / 0
     - 2 / 2 / 0 / 0
     - not applicable
   * - [frozen] nets rerouted
     - 6
     - 7
     - not applicable
   * - synthesized cells (files.synth, the patched RTL)
     - 22,839
     - 26,027
     - 22,802, 26,034
   * - placed cells
     - 27,198
     - 37,521
     - 27,198, 37,521
   * - power at the workload (mW)
     - 2.52
     - 99.456
     - 2.52, 99.456
   * - static IR drop
     - 0.17%
     - 1.09% VDD, 1.01% VSS
     - the same
   * - mutants caught, all / control
     - 30 of 30 / 18 of 20
     - 26 of 30 / 20 of 20
     - 30 of 30 / 18 of 20, 26 of 30 / 20 of 20

The [frozen] tables kept ports, pins, pin order, outline, clock tree and placement at both
levels, with the two replaced cells of each level as their only listed changes. The
equivalence check proved each ECO'd netlist equal to the synthesized patched RTL, and the
RTL check, the testbench on the RTL and the final netlists, coverage, crossings,
electrical, the clocks, the grid, DRC, LVS and the record (against cand-8's figures)
passed at both levels. The top's levels check read the ECO'd partition's run.

Own checks
----------

``make check-eco-targets`` judged the run::

    tcd_port: cells added, removed or resized                 4  at most 30                   met
    tcd_port: nets rerouted                         6 of 27,754  under 1% (278)               met
    rockling_tcd: cells added, removed or resized              4  at most 30                   met
    rockling_tcd: nets rerouted                     7 of 39,444  under 1% (394)               met
    power at the workload (mW)                             99.5  99.0 to 100.0                met
    top hold (ps)                                           4.9  at least 2.9 (4.9 in 1.4)    met
    core_clk OCV skew, slow (ps)                           89.5  at most 91.5 (89.5 in 1.4)   met
    lane margin, top pins, slow (ps)                        9.4  at least 7.4 (9.4 in 1.4)    met
    ECO PASS

The others: the scan chains of both ECO'd levels equal release 1.4's flop by flop
(``SCAN ORDER PASS``), scan shift on the ECO'd netlists (17 chains over 25,654 shifts at
the top, 2 over 23,732 in the partition), the four-state reset check, the lane tables
remade from the ECO'd layouts (every lane inside the window at both levels and corners,
margin at least 14.3 and 32.0 ps at the partition's pins, 9.4 and 30.5 ps at the top's),
flat timing in both modes at both corners, the clock trees (core_clk 45.2 ps nominal and
89.5 ps with OCV and credit at the slow corner, insertion 474.4 ps), the ingress latency
(7 cycles over 224 blocks) with the patched testbench, the proof of the SRAM port gates,
floorplan rules and layout figures of both levels, and the bad inputs of the scan order
and ECO target checks. The clone's tracked files were unchanged after the run.

Hand-off views
--------------

``make handoff-eco`` built every view from the ECO'd layouts into ``build/eco1/handoff/``
and wrote the manifest with both verdicts PASS, with ``GDS PASS`` and ``PINS PASS`` on
both levels' views.

After the run
-------------

* On the run's build: ``make eco-pictures`` drew the close-ups of ``runs/eco1.rst``,
  ``make lane-table-doc`` re-made ``doc/lane_table.rst`` from the ECO'd layouts (rows
  within 0.1 ps of release 1.4's, the same minimum margins), and ``make risks`` gave the
  fill loop and routing figures of ``runs/risks.rst`` unchanged, with
  ``runs/route_usage.rst`` now naming this run.
* Before the run, on cand-8 (the same DEF files): ``make eco-boundary`` (``runs/handoff.rst``).
* ``runs/signoff.csv`` was recorded from cand-8 before the run and not again; the record
  check of clean-9 passed against it at both levels.

Not run
-------

* ``make signoff-1.4`` (release 1.4's configurations on release 1.4's layouts, as in
  clean-7) on this build.
* ``make size-report`` and ``make breakdown``: the ECO replaced cells one for one, so
  ``runs/size.rst`` and ``runs/breakdown_clean7.rst`` still give release 1.4's counts.
* A sign-off run with another draw of mutants or DRC windows (``--seed``).

Run clean-8
-----------

The first release run of release 1.5, ``make signoff SIGNOFF_ARGS=--release
SIGNOFF_THREADS=8`` in a fresh clone of commit 783ba4e with an empty build folder, took
1 h 10 min (``/usr/bin/time``: 1:10:18 elapsed, 649% CPU). Its start matched the
checksums, its ECO'd DEF files were cand-8's byte for byte, and both sign-off runs passed
with the release bars::

    SIGNOFF PASS tcd_port_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rockling_tcd_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The own checks failed on two make rules, which the candidate build had hidden because it
still held release 1.4's own check outputs::

    === lane-table
    make[3]: *** No rule to make target 'build/tcd_port/reports/lane_skew.txt', needed by 'lane-table'.  Stop.
    === check-eco-scan-order
    make[4]: *** No rule to make target 'build/tcd_port/checks/sim_6_final/scan_order.txt'.  Stop.
    own checks failed: lane-table check-recovery check-eco-scan-order test-eco-scan-check check-eco-targets test-eco-targets-check
    make signoff: failed: own-checks-eco

check-recovery, check-eco-targets and its bad input failed after the lane table, which
they read. Commit 0222718 took both partition lane reports from LANE_REPORTS and gave the
scan order's sub-make release 1.4's databases and folders on its own command line. On
clean-8's build ``make own-checks-eco`` then passed every check but ``check-recovery``,
which misses the cell target alone, and clean-9 ran from that commit.
