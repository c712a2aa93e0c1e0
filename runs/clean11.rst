Run clean-11, the release run of release 1.6
=============================================

``make signoff SIGNOFF_ARGS=--release SIGNOFF_THREADS=8`` ran once from start to end in a
fresh clone of commit 4134b0b with an empty build folder and an empty HOME (log kept outside
the repository), in 1 h 16 min on a shared 15-core machine (``/usr/bin/time``: 1:16:21 elapsed,
617% CPU).
It built both levels from the RTL to GDS on four threads, ran the sign-off command with the
release bars on the partition and then the top on eight, the project's own checks on the
final layouts and the hand-off views. It ended::

    own checks failed: check-recovery
    make signoff: failed: own-checks

``check-recovery`` is release 1.4's cell target, which stays missed and listed in
``tb/pending``. The CI run of the same commit beside it ended ``ci: 13 passed, 0 failed``
(``runs/ci.rst``).

Sign-off command
----------------

Last lines of each run::

    PASS  drc          3 of 3 items passed, 696 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tcd_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 2376 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rockling_tcd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs applied the release bars, under which no item of the command's checks may be
open. Figures written by the command, with release 1.5's (clean-9) for comparison:

.. list-table::
   :header-rows: 1

   * - figure
     - tcd_port
     - rockling_tcd
     - release 1.5 (clean-9), partition and top
   * - setup slack (ps)
     - +24.6
     - +9.1
     - +28.8, +14.2
   * - hold slack (ps)
     - +5.2
     - +5.2
     - +7.5, +4.9
   * - synthesized cells
     - 22,839
     - 27,093
     - 22,839, 26,027
   * - placed cells
     - 27,941
     - 38,285
     - 27,198, 37,521
   * - power at the workload (mW)
     - 2.55
     - 101.20
     - 2.52, 99.456
   * - static IR drop
     - 0.16%
     - 1.10% VDD, 1.01% VSS
     - 0.17%, 1.09% VDD and 1.01% VSS
   * - mutants caught, all / control
     - 30 of 30 / 18 of 20
     - 26 of 30 / 20 of 20
     - the same

Setup is worst at a lane output at both levels (lane0_data[5] in the partition,
p0_lane0_data[5] at the top), as in release 1.5. The lock unit's R5 path into macro 8, which
the charge lengthens, keeps 59.0 ps at the slow corner (u_lock.r5_trib[2] to
u_ctx_ram8.u_macro/wdata_in[29]). The top grew by 764 placed cells, of them 320
unconfirmed-count flops.

Own checks
----------

``make check-recovery`` judged the run against release 1.4's targets::

    routed cells, 8 x partition + top               261,813  at most 240,000                  MISSED
    power at the workload (mW)                        101.2  at most 116.0                    met
    partition setup (ps)                               24.6  at least 25.1 (27.1 in 1.3)      MISSED
    partition hold (ps)                                 5.2  at least 5.8 (7.8 in 1.3)        MISSED
    top setup (ps)                                      9.1  at least 10.4 (12.4 in 1.3)      MISSED
    top hold (ps)                                       5.2  at least 3.7 (5.7 in 1.3)        met
    core_clk OCV skew, slow (ps)                       98.3  at most 95.8 (93.8 in 1.3)       MISSED
    lane margin, partition pins, slow (ps)              8.3  at least 10.6 (12.6 in 1.3)      MISSED
    lane margin, partition pins, fast (ps)             30.7  at least 28.6 (30.6 in 1.3)      met
    lane margin, top pins, slow (ps)                    4.6  at least 3.2 (5.2 in 1.3)        met
    lane margin, top pins, fast (ps)                   31.4  at least 26.4 (28.4 in 1.3)      met

The row in ``tb/pending`` now gives all six misses. The others passed: floorplan rules and
layout figures of both levels, scan shift on the final netlists (17 chains over 25,734
shifts at the top, 2 over 23,732 in the partition), the four-state reset check, the lane
tables (every lane inside the window, margin at least 8.3 and 30.7 ps at the partition's
pins, 4.6 and 31.4 ps at the top's), flat timing in both modes at both corners, the clock
trees (core_clk 51.1 ps nominal and 98.3 ps with OCV and credit at the slow corner,
insertion 489.6 ps; 45.4 and 73.1 ps at the fast corner), the ingress latency (7 cycles
over 224 blocks) and the proof of the SRAM port gates. The clone's tracked files were
unchanged after the run.

Hand-off views
--------------

``make handoff`` built every view from the final layouts into ``build/handoff/`` and wrote
the manifest with both verdicts PASS, with ``PINS PASS`` on both levels' views and ``GDS
PASS`` on the top's merged GDS.

The layouts
-----------

The partition's final DEF is byte for byte that of the candidate build cand-10, and so is
the top's (the candidate's last top layout). The top's picture (``doc/images/rockling_tcd_clean_11.png``) was drawn
from cand-10's last top layout:

.. image:: ../doc/images/rockling_tcd_clean_11.png
   :alt: The top of release 1.6: eight partitions in two rows and the spine between them

Candidate cand-10 and the stopped run clean-10
----------------------------------------------

The new RTL was first laid out in a clone (cand-10, from commit 5742f8d). Four faults came
out of it before a release run could pass, each mended in its own commit:

* The top's output buffer code gave a new buffer and its port net one name, and the
  written Verilog declared it twice (``Failed to detect width for identifier
  scan_out_16__buffer``), so the sign-off command's equivalence, power and IR checks could
  not run. This was the first layout since run clean-2 in which an output needed that
  buffer (commit 3604a78).
* The scan walk counted a CKINVDCx20 that repair had put on the top's chain 11 as a buffer,
  and the shift simulation then found all 25,553 bits of that chain different (commit
  9c104c3).
* The own clock-tree check gave 105.3 ps of core_clk OCV skew at the slow corner against
  the specification's 100 ps (nominal 58.7 ps): the partitions' core_clk pins arrived 275.5
  to 321.0 ps. A first balancing trial that delayed every partition up to a moving latest
  gave 134.3 ps, because the partitions then passed the top's own registers. The adopted
  one buffers and sizes only the early pins, up to the latest pin, on global routes
  (commit 4134b0b): 98.3 ps with OCV and 51.1 ps nominal.
* The release run clean-10 (commit 601c55d) signed off the partition (``SIGNOFF PASS
  tcd_port: 28 passed``) and then failed the top's LVS::

      FAIL  lvs          6 of 7 items passed, 501 s
              fail wells: 12603 n-wells reach no tap (fill every row): 249.777,125.55 um, ...

  The top's hold ECO opens a router session that takes the fillers out, and put them back
  only when it inserted a cell. On this layout no end was under its margin, so the stage
  wrote a database without fillers (156,430 in 5_3_fillcell, none in 6_1_fill). The
  fillers now go back in every case (commit 4134b0b). Clean-10 was stopped there, since the
  same layout also failed the clock-tree check.

``runs/signoff.csv`` was recorded from cand-10's first top layout (commit 601c55d), with the
top's power recorded in a run beside the partition's, since the top counts each partition
with the power of the partition's own run. The last layout moved the top's figures by
0.3% (cell area), 1.2% (wire length) and 0.3% (power) in a recording run on cand-10 that
was not committed, within the record check's 2%, and clean-11's record checks passed
against the committed rows at both levels.

Not run
-------

* ``make risks``, ``make size-report``, ``make breakdown`` and ``make boundary-timing`` on
  release 1.6's layouts: ``runs/risks.rst``, ``runs/route_usage.rst``, ``runs/size.rst``,
  ``runs/breakdown_clean7.rst`` and the boundary figures of the release note still give
  release 1.4's and 1.5's layouts.
* ``make lane-table-doc`` ran on the run's build after it ended and wrote
  ``doc/lane_table.rst``; ``checks/pin_slack.tcl`` ran on cand-10's last layouts for the
  integration notes' pin slack table.
* A sign-off run with another draw of mutants or DRC windows (``--seed``), and the bench at
  seeds other than the default.
