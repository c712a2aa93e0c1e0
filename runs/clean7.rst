Run clean-7, the release run of release 1.4
============================================

``make signoff SIGNOFF_ARGS=--release`` ran once from start to end in a fresh clone of
commit 11b7367 with an empty build folder (log kept outside the repository), in 2 h 06 min on
a shared 15-core machine (``/usr/bin/time``: 2:06:29 elapsed, 389% CPU). It built both levels from the RTL
to GDS, with the partition's bus budget of 30 ps, the SRAM port clock gates and the top's
lane data kept out of hold repair (``runs/recovery.rst``), ran the sign-off command with
the release bars on the partition and on the top, every own check and the hand-off views.
Its synthesized netlists and final DEFs are byte for byte those of run cand-7, the
candidate build of commit beec03c from which ``runs/signoff.csv`` was recorded before the
run. It ended with::

    own checks failed: check-recovery
    make signoff: failed: own-checks

Sign-off command, last lines of each run::

    SIGNOFF PASS tcd_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 4829 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rockling_tcd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs applied the release bars (``--release``), under which no item of the command's
checks may be open. The two rows of ``tb/pending`` have keys of the project's own and name
none of its checks.

Figures written by the command:

.. list-table::
   :header-rows: 1

   * - figure
     - tcd_port
     - rockling_tcd
     - release 1.3 (clean-6)
   * - setup slack (ps)
     - +28.8
     - +14.2
     - +27.1, +12.4
   * - hold slack (ps)
     - +7.5
     - +4.9
     - +7.8, +5.7
   * - synthesized cells
     - 22,802
     - 26,034
     - 22,802, 26,036
   * - cell area (um2)
     - 6,161.0
     - 5,550.7
     - 6,255.7, 5,626.0
   * - power at the workload (mW)
     - 2.52
     - 99.5
     - 2.86, 119.7
   * - wire length (um)
     - 223,560
     - 773,040
     - 224,300, 778,360

The top's worst setup is the lane output p4_lane1_data[4] at the slow corner (+14.2 ps),
and its worst hold the path from u_ingress.r0_data[164] to u_aligner.r1_data[164] at the
fast corner (+4.9 ps; clean-6: +5.7 ps into an SRAM data input). The worst setup of the
ingress inputs is +17.8 ps at the slow corner, from in_trib[0] into R0 (clean-6's pin slack
check: +78.1 ps): hold repair on global routes put an HB3 delay cell of 77 ps on that input.
The static drop of the top is 1.09% on VDD and 1.01% on VSS, at u_ctx_ram3 and u_ctx_ram6
in the SRAM row (1.45% and 1.33% in clean-6), and the partition's 0.17%. DRC, LVS,
crossings, gate-level simulation, coverage, mutants (survivors 14, 17, 18 and 23, see
``runs/mutants.rst``), electrical, the clocks, the die-area goals and the record (against
cand-7's figures) passed at both levels. The flow's own final report of the top reads
setup +12.7 ps slow and hold +4.9 ps fast. The top has 37,521 cells, 1,065 of them hold
cells (clean-6: 38,376 and 1,881), and the partition 27,198 with 934 (28,099 and 1,834).

Own checks
----------

Every own check passed except ``check-recovery``, which misses the release's cell target
as listed in ``tb/pending`` and passes every other target::

    routed cells, 8 x partition + top               255,105  at most 240,000                  MISSED
    power at the workload (mW)                         99.5  at most 116.0                    met
    top hold (ps)                                       4.9  at least 3.7 (5.7 in 1.3)        met
    core_clk OCV skew, slow (ps)                       89.5  at most 95.8 (93.8 in 1.3)       met
    lane margin, top pins, slow (ps)                    9.4  at least 3.2 (5.2 in 1.3)        met

The others: floorplan rules and layout figures of both levels (free M6 35.6% over every
partition and across each row; SLVT 0.25% of the partition's cells and 2.83% of the
top's), scan shift on the final netlists (17 chains over 25,654 shifts at the top, 2 over
23,732 in the partition), the four-state reset check, the lane tables (margin at least
14.3 ps slow and 32.0 ps fast at the partition's pins, 9.4 ps and 30.5 ps at the top's),
flat timing in both modes at both corners, the clock trees (core_clk 45.2 ps nominal and
89.5 ps with OCV and credit at the slow corner, insertion 474.4 ps; 41.7 and 67.4 ps at the
fast corner), the ingress latency (7 cycles over 224 blocks) and the proof of the SRAM port
gates (four proofs, EQUIVALENT). ``make lane-table`` wrote ``build/flat/lane_table.rst``, and
the clone's tracked files were unchanged after the run.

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

* Before the run, on cand-7's layouts (the same bytes): ``make boundary-timing`` ended
  ``BOUNDARY PASS`` with the view at most 1.3 ps optimistic on the bus pins
  (``runs/handoff.rst``), and ``make pin-slack`` gave ingress setup +19.0 ps and hold +5.8 ps
  and the AHB figures of the integration notes.
* On the run's build: ``make size-report`` re-made ``runs/size.rst``, ``make breakdown``
  wrote ``runs/breakdown_clean7.rst`` (255,105 cells and 99.456 mW, equal to the sign-off
  figures), and ``make lane-table-doc`` re-made ``doc/lane_table.rst``.
* ``runs/signoff.csv`` was recorded from cand-7 before the run and was not recorded again:
  the layouts are the same, and the record check of clean-7 passed against it at both
  levels.
* The README's small picture and ``doc/images/rockling_tcd_clean_7.png`` were drawn from the
  run's final DEF with ``flow/scripts/picture.tcl`` (600 and 1,200 pixels).

Not run
-------

* ``make risks``: ``runs/risks.rst`` and ``runs/route_usage.rst`` still give clean-6's
  figures.
* A sign-off run with another draw of mutants or DRC windows (``--seed``).
* CI on the commits after beec03c, which change documents, records and own checks that CI
  does not run.
