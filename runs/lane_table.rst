Lane table for the hand-off and the share of OCV (lanes-1, lanes-2)
===================================================================

``make lane-table`` writes the Lane skew table document (``doc/lane_table.rst``) from the
lane reports of both levels, each made twice: once as the checks make it, with the 5%
derates, and once with ``LANE_DERATES=off``, which removes them before the lanes are
timed. The partition's pins come from ``checks/lane_skew.tcl`` in OpenROAD, one session a
corner, and the top's pins from ``checks/lane_skew_top.tcl`` inside the flat sessions of
``mk/flat.mk``. Every session ran with 4 threads, two at a time. A flat session took 136
to 184 s and 1.7 GB, and a partition session about 50 s.

Runs
----

Both runs take the partition's pins from run port-route-7, as its sign-off run wrote it
(``final.odb`` and the SS and FF extraction), read from the main build folder through
``LANE_PORT_OUT``.

* lanes-1 takes the top's pins from the flat inputs of run clean-2 (both levels' netlists
  and extraction as the sign-off command wrote them at commit 8247bbd).
* lanes-2 takes them from run top-route-16 with the partition of port-route-7. The top's
  final DEF was given to the sign-off command with ``--only slack`` (659 s, two jobs),
  which extracted it and timed both modes at three corners (42 of 42 items passed, setup
  +2.6 ps at ``p7_lane1_data[2]``, hold +8.2 ps, SIGNOFF PARTIAL). Its netlist and
  parasitics then stood in for the top's flat inputs (``FLAT_TOP_OUT``). The same flat
  sessions gave the clock tree and flat timing figures below.

The committed document is lanes-2's. As a cross-check, the partition's lanes were also
timed on the router's own extraction of port-route-7 (``6_final.def`` and
``6_final.spef``): the slow margins came out at 17.1, 11.0, 13.5 and 13.9 ps against 17.0,
10.9, 12.6 and 13.1 ps on the sign-off extraction, and the fast minimum at 31.1 against
32.0 ps.

Results
-------

.. list-table:: Smallest lane margin and share of OCV (ps)
   :header-rows: 1

   * - figure
     - partition's pins (port-route-7)
     - top's pins, lanes-1 (clean-2)
     - top's pins, lanes-2 (top-route-16)
   * - margin, slow
     - +10.9 (lane 1)
     - -2.1 (lanes 1 and 2 of every port outside)
     - -4.9 (lane 1 of every port outside)
   * - margin, fast
     - +32.0
     - +29.2
     - +27.8
   * - margin without derates, slow
     - +38.7
     - +27.5
     - +25.8
   * - OCV, early and late side, slow
     - 27.7, 28.3
     - 29.2, 30.0
     - 30.4, 31.3
   * - OCV, early and late side, fast
     - 14.9, 15.1
     - 16.3, 16.7
     - 17.0, 17.1
   * - credit for the shared clock path, slow
     - 14.4 to 15.2
     - 10.8 to 11.2
     - 10.8 to 11.2
   * - margin with that credit, slow
     - +26.1
     - +9.0
     - +6.3

At the slow corner OCV takes 28 ps of each side of the window at the partition's pins and
up to 31.3 ps at the top's pins, against the 30 ps that the specification's lane budget
allows for it. The timer's common-path credit would return about 11 ps of it at the top.
Without derates the partition's table still shows 4.6 ps of credit (setup slack 43.3 ps
against a margin of 38.7 ps on lane 1), and the top's none, so OpenROAD and the layout tool
do not credit the shared path alike. The derated part of the credit is 10 to 11 ps at both
levels.

lanes-1 also shows that the miss of clean-2 at the top's pins was on lanes 1 and 2 of every
port, not of port 0 alone as ``clean2.rst`` gives it::

    corner  port lane  clock early   clock late  skew min  skew max  margin  setup slack  hold slack
    slow    7    1           266.6        311.5     -44.1      62.1    -2.1          9.0        27.1
    slow    7    2           269.8        315.0     -47.0      61.2    -1.2          9.7        24.0

Cause of the miss in lanes-2
----------------------------

In lanes-2 lane 2 now passes at the top's pins, but lane 1 of every port is later than
before::

    corner  port lane  clock early   clock late  skew min  skew max  margin  setup slack  hold slack
    slow    7    1           275.2        319.8     -46.4      64.9    -4.9          6.3        24.8
    slow    7    2           285.5        328.6     -48.0      56.1     3.9         14.8        22.9

Without derates the latest data of lane 1 sits 34.2 ps after its clock at the top's pins
against 21.3 ps at the partition's pins, while its earliest data moves by 1.4 ps. So the
top adds 13 ps to the slowest bits of lane 1 that it does not add to the lane clock. The
latest bit passes a hold buffer that the top's repair put between the partition pin and
the top's output buffer (slow corner, with derates)::

    284.56 v u_port7/hold3659/Y (BUFx2_ASAP7_75t_L)
    316.13 v hold22311/Y (BUFx2_ASAP7_75t_R)
    338.91 v output1796/Y (BUFx6f_ASAP7_75t_SL)
    340.03 v p7_lane1_data[2] (out)
    ...
    275.16   clock network delay (propagated)
     11.14   clock reconvergence pessimism
      6.26   slack (MET)

The top has such a BUFx2 on 52 of its 576 lane data outputs (20 on lane 1, 21 on lane 2,
8 on lane 3 and 3 on lane 0) and on none of its lane clocks, read from the netlist of
lanes-2. The buffers are needed for hold where they are. Timed one corner at a time, the
buffered bits keep at least 26.8 ps of hold slack at the slow corner and 40.5 ps at the
fast one (lane 1: 34.5 and 50.2 ps), with the timer's credit of about 11 ps, and a BUFx2
takes about 30 ps at the slow corner. Without them those bits would leave the window on
the early side instead. What they do is spread the bits of a lane: lane 1 spans 111.3 ps
of the 120 ps window at the slow corner, from -46.4 to +64.9 ps.

The top's lane buffers are sized for the timer's worst slack over both corners and both
checks, which still meets lane 1 (+6.3 ps setup), so the flow saw no fault. Moving lane
1's lane clock some 9 ps later at the top would centre the lane, with about 4 ps of
margin on each side at the slow corner and the fast corner still inside. That, or a lane
sizing that judges the lanes without the credit, has not been tried, so the lane target
stays open.

Flat timing and clock trees of lanes-2
--------------------------------------

Flat timing passed at both corners (``FLAT PASS``, no failing endpoint): worst setup +6.3 ps
and hold +22.6 ps at the slow corner, both at lane clocks, and +34.4 and +7.8 ps at the
fast corner. The clock tree check passed at both corners:

.. list-table:: Clock trees of lanes-2 (ps, nominal, derated in brackets)
   :header-rows: 1

   * - clock
     - corner
     - skew
     - insertion
   * - core_clk
     - slow
     - 82.4 (145.6)
     - 524.4 (558.0)
   * - core_clk
     - fast
     - 36.2 (73.2)
     - 311.4 (330.8)
   * - port_clk0 to 7
     - slow
     - 18.6 (34.3)
     - 124.7 to 124.8 (133.5)
   * - port_clk0 to 7
     - fast
     - 8.8 (18.1)
     - 73.1 to 73.2 (78.3)

The core_clk skew at the slow corner rose from 50.8 ps in clean-2 to 82.4 ps, within the
100 ps limit, and the derated skew of 145.6 ps is over it.

Not done
--------

* The shift mode was not timed in these runs, and the top-route-16 sign-off ran the slack
  checks alone, so its power, IR drop, clock and electrical checks are not measured.
* No lane was repaired. The lane target stays in ``signoff/pending``.
* The partition's table and the top's are made by two different timers, as above.
