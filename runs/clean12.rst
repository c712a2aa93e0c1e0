Run clean-12, the release run of release 1.7
=============================================

``make signoff SIGNOFF_ARGS=--release SIGNOFF_THREADS=8`` ran once from start to end in a
fresh clone of commit 3c3b69c with an empty build folder and an empty HOME (log kept outside
the repository), in 1 h 17 min on a shared 15-core machine (``/usr/bin/time``: 1:16:44
elapsed, 622% CPU). It built both levels from the RTL to GDS on four threads, ran the
sign-off command with the release bars on the partition and then the top on eight, the
project's own checks on the final layouts and the hand-off views. It ended::

    own checks failed: check-recovery
    make signoff: failed: own-checks

``check-recovery`` is release 1.4's cell and margin target, which stays missed and listed
in ``tb/pending``. The CI run of commit 866c795 (this commit with the lock model's records
on top) beside it ended ``ci: 13 passed, 0 failed`` (``runs/ci.rst``).

Sign-off command
----------------

Last lines of each run::

    PASS  drc          3 of 3 items passed, 614 s
    PASS  mutants      2 of 2 items passed, 721 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tcd_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  bench        24 of 24 items passed, 432 s
    PASS  mutants      2 of 2 items passed, 1839 s
    PASS  drc          3 of 3 items passed, 2566 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rockling_tcd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs applied the release bars. The record checks compared the figures with the rows
of ``runs/signoff.csv``, the top's recorded from the candidate build cand-11 (commit
3c3b69c). Figures written by the command, with release 1.6's (clean-11):

.. list-table::
   :header-rows: 1

   * - figure
     - tcd_port
     - rockling_tcd
     - release 1.6 (clean-11), partition and top
   * - setup slack (ps)
     - +24.6
     - +9.1
     - +24.6, +9.1
   * - hold slack (ps)
     - +5.2
     - +6.3
     - +5.2, +5.2
   * - synthesized cells
     - 22,839
     - 28,392
     - 22,839, 27,093
   * - placed cells
     - 27,941
     - 40,616
     - 27,941, 38,285
   * - registers
     - 12,040
     - 8,217
     - 12,040, 8,089
   * - power at the workload (mW)
     - 2.55
     - 102.08
     - 2.55, 101.20
   * - static IR drop
     - 0.16%
     - 1.10% VDD, 1.02% VSS
     - 0.16%, 1.10% VDD and 1.01% VSS
   * - RTL bench time (s)
     - 9.9
     - 23.0
     - 15.6 at the top
   * - mutants caught, all / control
     - 30 of 30 / 18 of 20
     - 26 of 30 / 20 of 20
     - the same

The top gained 128 registers (the sixth bit of each unconfirmed count and the cluster
flags) and 2,331 placed cells. A timing session of ours on the final layout with the
sign-off run's slow extraction (not a sign-off figure) puts the lock unit's worst path at
+79.2 ps (into u_dispatch's bus clock gate enable) and the worst path into the
unconfirmed-count and cluster flops at +127.6 ps; release 1.6's worst lock path, R5 into
macro 8, kept 59.0 ps. The worst setup is still at a lane output.

Own checks
----------

Every own check passed but ``check-recovery``::

    routed cells, 8 x partition + top               264,144  at most 240,000                  MISSED
    power at the workload (mW)                        102.1  at most 116.0                    met
    partition setup (ps)                               24.6  at least 25.1 (27.1 in 1.3)      MISSED
    partition hold (ps)                                 5.2  at least 5.8 (7.8 in 1.3)        MISSED
    top setup (ps)                                      9.1  at least 10.4 (12.4 in 1.3)      MISSED
    top hold (ps)                                       6.3  at least 3.7 (5.7 in 1.3)        met
    core_clk OCV skew, slow (ps)                       93.4  at most 95.8 (93.8 in 1.3)       met
    lane margin, partition pins, slow (ps)              8.3  at least 10.6 (12.6 in 1.3)      MISSED
    lane margin, partition pins, fast (ps)             30.7  at least 28.6 (30.6 in 1.3)      met
    lane margin, top pins, slow (ps)                    8.5  at least 3.2 (5.2 in 1.3)        met
    lane margin, top pins, fast (ps)                   32.6  at least 26.4 (28.4 in 1.3)      met
    RECOVERY FAIL

The core_clk OCV skew is met again (98.3 ps in release 1.6). The other checks: floorplan
and layout figures of both levels (SLVT share 8.82% at the top), scan shift (17 chains over
25,766 shifts at the top, 2 over 23,732 in the partition), the four-state reset check,
the lane tables (every lane inside the window, ``doc/lane_table.rst`` written from this
run), flat timing in four sessions, the clock trees (``CLOCK PASS`` four times), the
ingress latency (7 cycles for all 224 blocks that did not wait for a credit) and the
proof of the SRAM port clock gates.

``make handoff`` built every view from the final layouts into ``build/handoff/`` and wrote
the manifest with both verdicts PASS, with ``PINS PASS`` on both levels' views and ``GDS
PASS`` on the top's merged GDS.

The layouts
-----------

The partition was built from the same RTL, scripts and settings as release 1.6, and its
final DEF, synthesized netlist, LEF and Liberty views and the sign-off run's netlist are
byte for byte those of clean-11. Its GDS differs only in the dates of its library and cell
records, and its SPEF files only in their date line. The top's final DEF is byte for byte
that of the candidate build cand-11. The top's picture (``doc/images/rockling_tcd_clean_12.png``,
``make pictures-top-late``) is drawn from clean-12's final layout:

.. image:: ../doc/images/rockling_tcd_clean_12.png
   :alt: The top of release 1.7: eight partitions in two rows and the spine between them

Candidate cand-11
-----------------

The candidate is a clone with a copy of clean-11's build, so that make redid only the top
from synthesis on (``mk/content_dates.py``). Three layouts of the top were started:

* Commit 28d9608 (the 5-bit count wrapping at 31): stopped at the clock tree, since the lock
  model showed that the rule let a light client keep a wrong lock for 485 blocks.
* Commit 7036fc7 (the 6-bit count wrapping at 63): routed; the sign-off command's slack,
  electrical, corner and parasitics checks passed. Its clock check was stopped after 20
  minutes, when a review of the rule led to the cluster flag.
* Commit e7234e4 (the cluster flag): routed; slack, electrical, corner and parasitics
  checks passed (setup +9.1 ps), and the own flat timing, clock-tree (93.4 ps of OCV
  skew) and top lane checks (8.5 ps) passed on it. ``make pin-slack`` gave the figures of
  the integration notes. ``signoff run --record --only design,size,placement,routing,
  power,constrained,exceptions,slack`` then wrote the top's rows into ``runs/signoff.csv``
  (commit 3c3b69c, 8 passed).

What was not run: ``make risks``, ``make size-report``, ``make breakdown`` and ``make
boundary-timing`` on the new top, and any seed of the testbench but the default one.
