CI time
=======

``make ci`` had grown to 25 minutes, against an aim of 20, while it ran its thirteen steps
one after another. We timed every step once in a fresh clone (run ci-0, commit 77ebf02),
ran the steps side by side, and timed the new CI the same way (runs ci-1 and ci-2, commits
0b22f04 and 804e503). Every run was started as CI starts it, in a new clone with the lock
beside it::

    time env -i PATH=$PATH FLOW_HOME=$FLOW_HOME PYTHON_EXE=$PYTHON_EXE PDK_ROOT=$PDK_ROOT bash .ci/run

A step's time is taken from the moments at which its ``===`` and ``---`` lines were
printed.

Cause
-----

About two thirds of the serial time went to the sign-off command's RTL runs (lock, design,
bench, coverage and mutants), which read nothing that CI builds. The top's run alone took
690 s, 688 s of it in the mutant check. The placement and the make steps behind it took
about three minutes, and the early checks of both levels about six.

The figures step also routed the partition. Its target asked for the routed partition's
abstract, so make ran the clock tree, routing and the final views before the figures
(nearly all of the step's 94 s), although CI stops at placement. The placed partition's
abstract (``views_placed``, which the top's synthesis reads in CI anyway) is the same
file, and the step now reads that one.

Fix
---

``checks/ci.sh`` now runs three steps at a time, in three lanes of four threads each (12
of the machine's 15 cores):

* the top's RTL sign-off run, from the start to the end;
* the partition's RTL sign-off run, then the early checks of the partition and the top;
* the partition's placement, and every make step one after another behind it, ending
  with the top's synthesis against the placed views and the figures.

The make steps stay in one lane because they share the build folder's stages and the
content dates. The early checks read the placed partition and the top's netlist, so they
start only once that lane has ended. They wait for the partition's RTL run as well, to
keep to three steps at a time. Each step keeps its log in ``build/ci/NAME.log``, prints
its block of lines under a lock when it ends, and is counted as before: a step that was
started and never waited for counts as failed. ``make test-ci-steps`` runs the step runner
on stand-in commands that fail in the background, in the foreground and unwaited, and
checks the last line (``ci: 2 passed, 3 failed``). It failed as it should on two broken
copies of the runner (unwaited steps counted as passed, background failures counted as
passed), and it now runs inside the ``check_faults`` step.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - ci-0, serial (s)
     - ci-1, side by side (s)
     - ci-2, side by side (s)
     - lane
   * - top_bench
     - 690
     - 755
     - 689
     - 1
   * - port_bench
     - 271
     - 268
     - 280
     - 2
   * - port_early
     - 140
     - 179
     - 129
     - 2
   * - top_early
     - 206
     - 220
     - 166
     - 2
   * - port_place
     - 42
     - 57
     - 52
     - 3
   * - port_placed_checks, port_floorplan, check_faults
     - 12
     - 16
     - 14
     - 3
   * - port_equivalence, port_scan, latency
     - 22
     - 23
     - 20
     - 3
   * - top_synthesis
     - 22
     - 21
     - 21
     - 3
   * - figures
     - 94
     - 1
     - 1
     - 3
   * - whole CI (real time)
     - 1499 (24 min 59 s)
     - 755 (12 min 35 s)
     - 689 (11 min 29 s)
     -
   * - CPU time (user)
     - 70 min 9 s
     - 66 min 1 s
     - 66 min 38 s
     -

The three lanes of ci-1 ended after 755 s, 667 s and 118 s, and those of ci-2 after
689 s, 575 s and 108 s. The top's mutant check is now the whole critical path, so CI can
end no sooner than that run, which keeps ``-j 4``. ci-2 repeated ci-1 at commit 804e503,
which only adds ``flock`` to the tools that ``.ci/run`` installs where missing. It ended::

    --- top_early passed
    --- top_bench passed
    ci: 13 passed, 0 failed

    real	11m29.438s

The placed partition's DEF and the top's netlist were the same, byte for byte, in all
three runs.

ci-0 ran at a commit whose limits were older than the lock, so its lock item failed in the
four sign-off steps (0 s each) and it ended with ``ci: 9 passed, 4 failed``. Every other
item passed in every run, with the same counts.

Every run shared the machine with other layout and sign-off work (flat timing, a clock
tree on eight threads, sign-off timing and routing sessions). The one-minute load average
was 11.9 on average (at most 29.5) in ci-0, 18.1 (at most 26.4) in ci-1 and 11.1 (at most
13.7) in ci-2. The busier machine is the likely cause of the longer steps in ci-1, and any
figure here may be some 10% off an idle machine's. CI has not been run on an idle machine,
and no run has yet failed a real step in the background.

After the release run clean-4, ``.ci/run`` ran in a fresh clone of commit 8a649f2 with an
empty HOME (``env -i`` with PATH, FLOW_HOME, PYTHON_EXE and PDK_ROOT alone), while no
other layout or sign-off work ran, and ended ``ci: 13 passed, 0 failed`` in 11 min 55 s
(``/usr/bin/time``: 11:55.08 elapsed, 593% CPU).
The same ran again in a fresh clone of commit 50d5b31 and ended ``ci: 13 passed, 0
failed`` in 11 min 36 s (11:35.65 elapsed, 624% CPU).
After the extraction change and the hold ECO (commit 235deae), ``.ci/run`` ran in a fresh
clone with ``env -i`` (PATH, FLOW_HOME, PYTHON_EXE, PDK_ROOT and a HOME that did not
exist) while the release run clean-5 was building the partition beside it, and ended
``ci: 13 passed, 0 failed`` in about 11 min 11 s (from the clone to the log's last line;
not timed by ``/usr/bin/time``).
After the release run clean-5 had ended, ``.ci/run`` ran in a fresh clone of commit f87668f
with an empty HOME (``env -i`` with PATH, FLOW_HOME, PYTHON_EXE and PDK_ROOT alone), while
no other layout or sign-off work ran, and ended ``ci: 13 passed, 0 failed`` in 10 min 24 s
(``/usr/bin/time``: 10:24.04 elapsed, 585% CPU).
After the release run clean-6 had ended, ``.ci/run`` ran in a fresh clone of commit 88ee41a
with an empty HOME (``env -i`` with PATH, FLOW_HOME, PYTHON_EXE and PDK_ROOT alone), while
the sign-off command's record run of clean-6 (four threads) went on beside it, and ended
``ci: 13 passed, 0 failed`` in 11 min 00 s (``/usr/bin/time``: 11:00.41 elapsed, 587% CPU).
It ran again in a fresh clone of commit 97ec120 with an empty HOME, the machine otherwise
idle, and ended ``ci: 13 passed, 0 failed`` in 11 min 19 s (``/usr/bin/time``: 11:18.93
elapsed, 608% CPU).
At release 1.4, ``.ci/run`` ran in a fresh clone of commit beec03c with a new empty folder
as HOME (``env -i`` with PATH, FLOW_HOME, PYTHON_EXE, PDK_ROOT and HOME alone), while the
candidate build cand-7 (four threads) went on beside it, and ended ``ci: 13 passed, 0
failed`` in 10 min 10 s (``/usr/bin/time``: 10:10.14 elapsed, 593% CPU).
After the release run clean-7 had ended, ``.ci/run`` ran again in a fresh clone of commit
59493d5 with a new empty folder as HOME, beside a file copy of the run's build, and ended
``ci: 13 passed, 0 failed`` in 10 min 07 s (``/usr/bin/time``: 10:06.81 elapsed, 578%
CPU).
At release 1.5, CI gained three steps: the patch applied to a copy (``make eco-source``)
and the sign-off command's lock, design and bench checks on both ECO configurations, each
started in the threads of an RTL run that has ended. ``.ci/run`` ran in a fresh clone of
commit 783ba4e, the release run's commit, with a new empty folder as HOME, while the
release run clean-8 built release 1.4's layouts beside it (four threads), and ended ``ci:
16 passed, 0 failed`` in 10 min 43 s (``/usr/bin/time``: 10:42.79 elapsed, 557% CPU). The
partition's ECO bench run (design and bench in 61 s) ran beside the top's RTL run, and the
top's (64 s) started once that had ended, so it added about a minute to the longest lane.
After that run, two make rules of the own checks changed (commit 0222718, the commit of the
release run clean-9). ``.ci/run`` ran again in a fresh clone of 0222718 with a new empty
folder as HOME, beside clean-9's four-thread build of release 1.4's layouts, and ended
``ci: 16 passed, 0 failed`` in 10 min 35 s (``/usr/bin/time``: 10:34.97 elapsed, 561% CPU).
After the release run clean-9 had ended, ``.ci/run`` ran in a fresh clone of commit b9700a8
(release 1.5's records and documents on top of 0222718) with a new empty folder as HOME,
the machine otherwise idle, and ended ``ci: 16 passed, 0 failed`` in 10 min 18 s
(``/usr/bin/time``: 10:18.33 elapsed, 559% CPU).
At release 1.6 the three ECO steps left CI with functional ECO 1 itself, and the benches
gained the runs slip_lock and ahb_reset. ``.ci/run`` ran in a fresh clone of commit 4134b0b,
the release run's commit, with a new empty folder as HOME, while the release run clean-11
built the partition and signed it off beside it (four and then eight threads), and ended
``ci: 13 passed, 0 failed`` in 12 min 30 s (``/usr/bin/time``: 12:30.29 elapsed, 526% CPU).
The top's RTL run of the sign-off command, whose bench now holds slip_lock (42.6 us of
simulated time, the longest run), was the longest lane.
After the release run clean-11 had ended, ``.ci/run`` ran in a fresh clone of commit 6fb08be
(release 1.6's records and documents on top of 4134b0b) with a new empty folder as HOME,
the machine otherwise idle, and ended ``ci: 13 passed, 0 failed`` in 11 min 16 s
(``/usr/bin/time``: 11:16.45 elapsed, 554% CPU).
At release 1.7 the top's bench gained the run isolated_errors inside slip_lock (107 us of
simulated time). ``.ci/run`` ran in a fresh clone of commit 866c795 (the release run's
commit 3c3b69c with the lock model and its records on top) with a new empty folder as
HOME, while the release run clean-12 built both levels and signed the partition off beside
it (four and then eight threads), and ended ``ci: 13 passed, 0 failed`` in 12 min 04 s
(``/usr/bin/time``: 12:04.05 elapsed, 523% CPU). The top's RTL bench took 21.6 s of
simulation and its mutant check 722 s (26 of 30, control 20 of 20), the longest lane.
After the release run clean-12 had ended, ``.ci/run`` ran in a fresh clone of commit 39d66ab
(release 1.7's records and documents on top of 866c795) with a new empty folder as HOME,
the machine otherwise idle, and ended ``ci: 13 passed, 0 failed`` in 11 min 50 s
(``/usr/bin/time``: 11:49.91 elapsed, 521% CPU).
