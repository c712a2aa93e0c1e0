Runs
====

Every run that decided something, newest last. Slack is at the slow corner with 5% OCV
and the specification's uncertainty. Placement runs have ideal clocks and no timing
repair (the flow repairs timing only after the clock tree); the port-route runs give
slack at global route with propagated clocks and hold at the fast corner. DRC is the
router's own count, since no run of the kit's deck has been made yet. Area is the
standard-cell area of the level alone.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS core / port / hclk (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells, area (um2)
     - record
   * - port-d24
     - 9a3eb4c
     - tcd_port
     - placement
     - +176.5 / +151.0 / none
     - 0
     - not run
     - not run
     - not run
     - 31,686, 7,468.6
     - `fifo_depth <fifo_depth.rst>`_
   * - port-d16
     - e4413f1
     - tcd_port
     - placement
     - met / met / none
     - 0
     - not run
     - not run
     - not run
     - 22,973, 5,339.7
     - `fifo_depth <fifo_depth.rst>`_
   * - port-d18
     - 60d45ea
     - tcd_port
     - placement
     - +99.6 / +76.0 / none
     - 0
     - not run
     - not run
     - not run
     - 26,000, 5,971.9
     - `fifo_depth <fifo_depth.rst>`_
   * - top-1
     - 9a3eb4c
     - rockling_tcd
     - placement
     - -572.7 (all clocks)
     - -122,000
     - not run
     - not run
     - not run
     - 36,848, 5,412.4
     - `top_placement <top_placement.rst>`_
   * - top-2
     - 60d45ea
     - rockling_tcd
     - placement
     - -625.0 / met / met
     - -6,490.7
     - not run
     - not run
     - not run
     - not recorded
     - `top_placement <top_placement.rst>`_
   * - top-3
     - b19afad
     - rockling_tcd
     - placement
     - -177.0 / met / met
     - -588.9
     - not run
     - not run
     - not run
     - 37,912, 5,475.8
     - `top_placement <top_placement.rst>`_
   * - top-4
     - c29ef2e, lock fenced
     - rockling_tcd
     - placement
     - -634.9 / met / met
     - -118,128
     - not run
     - not run
     - not run
     - not recorded
     - `top_placement <top_placement.rst>`_
   * - top-5
     - c29ef2e
     - rockling_tcd
     - placement
     - +42.8 / +654.6 / +473.0
     - 0
     - not run
     - not run
     - not run
     - 37,943, 5,470.4
     - `top_placement <top_placement.rst>`_
   * - port-route-1
     - 5a2c79b with a 5 ps hold margin
     - tcd_port
     - detailed route
     - +7.9 / met / none
     - 0
     - +10.3 fast
     - 0
     - 0 (router)
     - 28,548, not recorded
     - `port_route <port_route.rst>`_
   * - port-route-2
     - as port-route-1, 10 ps setup margin
     - tcd_port
     - global route
     - +7.7 / met / none
     - 0
     - +10.2 fast
     - 0
     - not run
     - 28,553, not recorded
     - `port_route <port_route.rst>`_
   * - port-route-3
     - 68e08f5
     - tcd_port
     - GDS
     - +23.5 / met / none
     - 0
     - +9.2 fast
     - 0
     - 0 (router)
     - 28,672, 6,294.0
     - `port_route <port_route.rst>`_
   * - top-route-3
     - see top_route
     - rockling_tcd
     - global route
     - +4.8 / met / met
     - 0
     - -0.5 slow (5 lane outputs), +10.6 fast
     - 10,642 over the adjusted capacity, no edge short of tracks
     - not run
     - 42,736, 6,087.7
     - `top_route <top_route.rst>`_
   * - top-route-6
     - 9140277
     - rockling_tcd
     - global route
     - -41.9 (all clocks)
     - -936.2
     - +0.8 slow, +5.0 fast
     - not recorded
     - not run
     - 43,701, 6,214.1
     - `top_route <top_route.rst>`_
   * - top-route-7
     - 9140277 with the aims on global routes
     - rockling_tcd
     - global route
     - -59.9 (all clocks)
     - -769.9
     - +0.8 slow, +7.1 fast
     - not recorded
     - not run
     - 43,008, 6,135.7
     - `top_route <top_route.rst>`_
   * - top-route-8
     - as top-route-7, SRAM advance 0
     - rockling_tcd
     - detailed route, stopped
     - +2.7 (all clocks)
     - 0
     - +0.8 slow, +10.9 fast
     - 11,470 over the adjusted capacity
     - DRT-0073
     - 42,944, 6,105.7
     - `top_route <top_route.rst>`_
   * - top-route-9
     - as top-route-8, partitions on the M5 pitch
     - rockling_tcd
     - global route
     - -40.2 (all clocks)
     - -162.8
     - +2.2 slow, +10.4 fast
     - not recorded
     - not run
     - 41,215, 5,976.1
     - `top_route <top_route.rst>`_
   * - top-route-10
     - 78a982b
     - rockling_tcd
     - GDS, sign-off stopped
     - +4.9 (all clocks)
     - 0
     - +6.3 slow, +11.2 fast
     - none left by the router
     - 0 (router)
     - 41,740, 5,980.4
     - `top_signoff <top_signoff.rst>`_
   * - clean-2
     - 8247bbd
     - both
     - make signoff from an empty build folder, run to its end
     - partition +11.6, top +3.8 (sign-off)
     - 0
     - partition +7.8, top +9.4 (sign-off)
     - none left by the router
     - partition PASS, top FAIL (electrical, record)
     - top 5,815.6 um2
     - `clean2 <clean2.rst>`_
   * - port-route-7
     - 3fa0494
     - tcd_port
     - GDS and sign-off, lane clocks trimmed
     - +24.0 slow (flow's report)
     - 0
     - +8.3 fast (flow's report)
     - none left by the router
     - PASS (sign-off)
     - 28,099 cells
     - `clean2 <clean2.rst>`_
   * - top-route-16
     - 99ab46a
     - rockling_tcd
     - GDS, sign-off of parasitics and slack alone, hand-off views
     - +0.9 slow (flow's report), +2.6 (sign-off)
     - 0
     - +8.6 fast (flow's report), +8.2 (sign-off)
     - none left by the router
     - not run
     - 43,399 cells
     - `clean2 <clean2.rst>`_, `handoff <handoff.rst>`_
   * - clean-1
     - 70759f2
     - both
     - GDS and sign-off, from an empty build folder
     - partition as port-route-3
     - 0
     - partition as port-route-3
     - none left by the router
     - partition PASS (sign-off), top see record
     - partition 28,672, 6,294.0
     - `top_signoff <top_signoff.rst>`_
   * - top-route-11
     - 70759f2 (clean-1)
     - rockling_tcd
     - GDS and sign-off
     - +5.0 (all clocks, flow's report)
     - 0
     - +5.8 slow, +9.5 fast
     - none left by the router
     - PASS (sign-off deck)
     - 42,955, 6,068.4
     - `top_signoff <top_signoff.rst>`_
   * - top-route-12
     - d0039b7
     - rockling_tcd
     - GDS, SIGNOFF PASS
     - +6.1 (sign-off, lane output)
     - 0
     - +7.2 (sign-off, lane output), flat +8.7 fast
     - none left by the router
     - PASS (sign-off deck)
     - 43,173, 6,077.6
     - `top_signoff <top_signoff.rst>`_
   * - lanes-1
     - a1eff4d on port-route-7 and clean-2
     - both
     - lane tables with and without derates, flat timing
     - top's pins: lane margin -2.1 slow, +29.2 fast
     - not run
     - not run
     - not run
     - not run
     - not run
     - `lane_table <lane_table.rst>`_
   * - lanes-2
     - a1eff4d on port-route-7 and top-route-16
     - both
     - sign-off slack checks of the top, lane tables, flat timing and clock trees
     - +2.6 (sign-off, lane output); top's pins: lane margin -4.9 slow, +27.8 fast
     - 0
     - +8.2 (sign-off), flat +7.8 fast
     - not run
     - not run
     - not run
     - `lane_table <lane_table.rst>`_
   * - top-route-17
     - 99ab46a with the delay cells freed, from top-route-16's placement
     - rockling_tcd
     - GDS
     - +0.9 slow (flow's report, one corner a session)
     - 0
     - +9.6 fast (flow's report)
     - none left by the router
     - not run
     - 41,852, 5,855.2 (5,211 hold buffers)
     - `top_route <top_route.rst>`_
   * - top-route-18
     - as top-route-17, with hold repair after global routing in passes
     - rockling_tcd
     - GDS, sign-off checks but bench, DRC, LVS, IR, power and clocks
     - +1.5 slow (flow's report)
     - 0
     - +5.6 fast (flow's report)
     - none left by the router
     - not run
     - 39,075, 5,691.2 (2,434 hold buffers)
     - `top_route <top_route.rst>`_
   * - top-route-19
     - 3da1e2f, from synthesis
     - rockling_tcd
     - GDS, sign-off record run, flat timing, clock trees, lane table
     - +1.5 slow (flow's report), +3.2 (sign-off)
     - 0
     - +5.9 fast (flow's report), +6.0 (sign-off)
     - none left by the router
     - not run
     - 39,008, 5,747.9 (2,538 hold buffers)
     - `top_route <top_route.rst>`_
   * - top-route-20
     - 0d6cdc2 (lane clock trim)
     - rockling_tcd
     - GDS, sign-off parasitics and slack, flat timing, clock trees, lane table
     - +6.8 slow (flow's report), +8.4 (sign-off)
     - 0
     - +5.9 fast (flow's report), +6.0 (sign-off)
     - none left by the router
     - not run
     - 39,008, 5,747.9
     - `top_route <top_route.rst>`_
   * - port-release
     - 0d6cdc2 on port-route-7's layout
     - tcd_port
     - signoff run --release
     - +26.1 (sign-off)
     - 0
     - +7.8 (sign-off)
     - none left by the router
     - PASS (sign-off deck)
     - 6,255.7
     - `clean3 <clean3.rst>`_
   * - clean-3
     - a120e9d, make signoff from an empty build folder (the release run)
     - both
     - GDS, sign-off of both levels, own checks, hand-off views
     - partition +26.1, top +8.4 (sign-off)
     - 0
     - partition +7.8, top +6.0 (sign-off)
     - none left by the router
     - PASS (sign-off deck, both levels)
     - partition 28,099, 6,255.7; top 39,008, 5,747.9
     - `clean3 <clean3.rst>`_
   * - top-route-21
     - 4642960 with the M6 pair moved
     - rockling_tcd
     - detailed routing (4 threads), stopped at the final report
     - -26.7 (global route)
     - -297.6 (global route)
     - not read
     - none at global route
     - 107 left by the router
     - not read
     - `top_route <top_route.rst>`_
   * - top-route-22
     - top-route-21 with the SRAM clock taps
     - rockling_tcd
     - GDS, sign-off ir, parasitics and slack, clock trees
     - -68.0 slow (flow's report), -75.5 (sign-off)
     - -203.7 (flow's report)
     - +6.4 slow, +0.5 fast (flow's report), +0.5 (sign-off)
     - none at global route
     - 27 left by the router
     - 39,365, 5,759.5 (2,655 hold buffers)
     - `top_route <top_route.rst>`_
   * - top-route-23
     - top-route-22 with synthesis buffers removed at the floorplan
     - rockling_tcd
     - detailed routing, stopped at the final report
     - -22.9 (global route)
     - -735.6 (global route)
     - not read
     - none at global route
     - 55 left by the router
     - not read
     - `top_route <top_route.rst>`_
   * - top-route-24
     - top-route-22 with the M6 keep-out at the rows' outer edges (the flow scripts of d6749ea, but for one comment)
     - rockling_tcd
     - GDS, sign-off ir, parasitics and slack, flat timing, clock trees, lane table
     - +6.8 slow (flow's report), +8.4 (sign-off)
     - 0
     - +6.1 slow, +5.7 fast (flow's report), +0.3 (sign-off)
     - none left by the router
     - none left by the router
     - 39,156, 5,713.2
     - `top_route <top_route.rst>`_
   * - top-route-25
     - top-route-24 with synthesis buffers removed at the floorplan
     - rockling_tcd
     - global route
     - -27.0 (global route)
     - -1,052.0 (global route)
     - not read
     - none
     - not run
     - not read
     - `top_route <top_route.rst>`_
   * - top-route-26
     - top-route-24 without the SRAM clock taps
     - rockling_tcd
     - global route
     - -35.5 (global route)
     - -2,450.7 (global route)
     - not read
     - none
     - not run
     - not read
     - `top_route <top_route.rst>`_
   * - clean-4
     - a5d01a8, make signoff SIGNOFF_ARGS=--release from an empty build folder (the release run of release 1.1)
     - both
     - GDS, sign-off of both levels with the release bars, own checks, hand-off views
     - partition +26.1, top +8.4 (sign-off)
     - 0
     - partition +7.8, top +0.3 (sign-off)
     - none left by the router
     - PASS (sign-off deck, both levels)
     - partition 28,099, 6,255.7; top 39,156, 5,713.2
     - `clean4 <clean4.rst>`_
   * - port-route-8
     - bc4f12f, the partition of clean-4 finished again on the sign-off extraction
     - tcd_port
     - GDS, final report
     - +22.5 slow (flow's report)
     - 0
     - +7.8 fast (flow's report)
     - none left by the router
     - none left by the router
     - 28,099, 6,255.7
     - `top_route <top_route.rst>`_
   * - top-route-27
     - bc4f12f, the top from synthesis on port-route-8's views
     - rockling_tcd
     - GDS, sign-off parasitics and slack
     - +10.8 slow (flow's report), +12.4 (sign-off)
     - 0
     - -1.4 fast (flow's report), -1.1 (sign-off)
     - none left by the router
     - none left by the router
     - 39,213, 5,700.8
     - `top_route <top_route.rst>`_
   * - top-route-28
     - 1660fd8, top-route-27 with the hold ECO after fill
     - rockling_tcd
     - GDS, sign-off parasitics and slack
     - +10.8 slow (flow's report), +12.4 (sign-off)
     - 0
     - +5.0 fast (flow's report), +5.6 (sign-off)
     - none left by the router
     - none left by the router
     - 39,255, 5,703.2
     - `top_route <top_route.rst>`_
   * - clean-5
     - 1660fd8, make signoff SIGNOFF_ARGS=--release from an empty build folder (the release run of release 1.2)
     - both
     - GDS, sign-off of both levels with the release bars, own checks, hand-off views
     - partition +27.1, top +12.4 (sign-off)
     - 0
     - partition +7.8, top +5.6 (sign-off)
     - none left by the router
     - PASS (sign-off deck, both levels)
     - partition 28,099, 6,255.7; top 39,255, 5,703.2
     - `clean5 <clean5.rst>`_
   * - top-route-29
     - 5668efa, clean-5's top from the clock tree with ingress hold cells at the inputs and before R0's mux, and the hold ECO on SRAM data pins too
     - rockling_tcd
     - GDS, sign-off parasitics and slack, flat checks
     - +10.8 slow (flow's report), +12.4 (sign-off)
     - 0
     - +5.4 fast (flow's report), +5.7 (sign-off)
     - none left by the router
     - none left by the router
     - 38,376, 5,625.9
     - `top_route <top_route.rst>`_
   * - clean-6
     - 5668efa, make signoff SIGNOFF_ARGS=--release from an empty build folder (the release run of release 1.3)
     - both
     - GDS, sign-off of both levels with the release bars, own checks, hand-off views
     - partition +27.1, top +12.4 (sign-off)
     - 0
     - partition +7.8, top +5.7 (sign-off)
     - none left by the router
     - PASS (sign-off deck, both levels)
     - partition 28,099, 6,255.7; top 38,376, 5,626.0
     - `clean6 <clean6.rst>`_
   * - top-route-30
     - 82bba95 with the hold repair after the clock tree on global-route estimates (scratch copy, not adopted)
     - rockling_tcd
     - global route
     - not read
     - not read
     - 12 ends under the 5 ps margin on global routes
     - 2 edges short of free tracks
     - not routed
     - 4,419 hold buffers from the repair after the clock tree (955 in top-route-29)
     - `top_route <top_route.rst>`_
   * - port-route-9
     - 101cd28 with a minimum bus input delay of 25 ps (scratch copy)
     - tcd_port
     - global route
     - +23.9 slow (flow's report)
     - 0
     - +20.5 slow (flow's report)
     - none
     - not routed
     - 27,374; 1,108 hold cells
     - `recovery <recovery.rst>`_
   * - port-route-10
     - port-route-9 with no buffers kept from timing-driven placement (scratch copy, not adopted)
     - tcd_port
     - GDS, final report
     - +14.1 slow at lane0_data[1] (flow's report)
     - 0
     - +9.7 fast (flow's report)
     - not read
     - not read
     - 26,569, 6,143.9
     - `recovery <recovery.rst>`_
   * - port-route-11
     - port-route-10 with a minimum of 30 ps (scratch copy, not adopted)
     - tcd_port
     - GDS, final report
     - +14.9 slow at lane0_data[8] (flow's report)
     - 0
     - +10.1 fast (flow's report)
     - none left by the router
     - none left by the router
     - 26,376, 6,132.2
     - `recovery <recovery.rst>`_
   * - port-route-12
     - ffbf944, minimum bus input delay of 30 ps
     - tcd_port
     - GDS, final report, sign-off parasitics, slack and power
     - +24.2 slow (flow's report), +28.8 (sign-off)
     - 0
     - +7.4 fast (flow's report), +7.5 (sign-off)
     - none left by the router
     - none left by the router
     - 27,198, 6,161.0
     - `recovery <recovery.rst>`_
   * - port-route-13
     - ffbf944 with hold repaired on global routes only (scratch copy, not adopted)
     - tcd_port
     - GDS, final report
     - +18.8 slow at lane2_data[17] (flow's report)
     - 0
     - +6.4 fast (flow's report)
     - none left by the router
     - none left by the router
     - 26,749, 6,127.8
     - `recovery <recovery.rst>`_
   * - top-route-31
     - 51b0867 with the SRAM port clock gates, on clean-6's partition (scratch copy)
     - rockling_tcd
     - GDS, final report
     - +6.3 slow at p3_lane3_data[12] (flow's report)
     - 0
     - +5.4 fast (flow's report)
     - none left by the router
     - none left by the router
     - 36,983, 5,566.8
     - `recovery <recovery.rst>`_
   * - top-route-32
     - 51b0867 with no buffers kept from timing-driven placement (scratch copy, not adopted)
     - rockling_tcd
     - global route
     - -26.1 slow, 52 ends failing
     - -186.1
     - +2.2 fast
     - not read
     - not routed
     - 38,413
     - `recovery <recovery.rst>`_
   * - top-route-33
     - f1373c1's sources: port-route-12's views, the SRAM port gates and the mask ties
     - rockling_tcd
     - GDS, final report, sign-off parasitics, slack and power
     - +7.8 slow at p4_lane0_data[9] (flow's report), +9.3 (sign-off)
     - 0
     - +5.1 fast (flow's report), +5.1 (sign-off)
     - none left by the router
     - none left by the router
     - 38,572, 5,676.1
     - `recovery <recovery.rst>`_
   * - top-route-34
     - 0c3bce3 with the lane pin and port nets out of the hold calls (scratch copy)
     - rockling_tcd
     - GDS, final report
     - +8.9 slow (flow's report)
     - 0
     - +5.2 fast (flow's report)
     - none left by the router
     - none left by the router
     - 38,746, 5,705.2
     - `recovery <recovery.rst>`_
   * - top-route-35
     - top-route-34 with every lane net out of the hold calls (scratch copy)
     - rockling_tcd
     - GDS, final report
     - +8.9 slow (flow's report)
     - 0
     - +5.2 fast (flow's report)
     - none left by the router
     - none left by the router
     - 38,746, 5,705.2
     - `recovery <recovery.rst>`_
   * - top-route-36
     - c260641, every lane net out of the hold and setup repair
     - rockling_tcd
     - GDS, final report
     - +12.9 slow (flow's report)
     - 0
     - +5.2 fast (flow's report)
     - none left by the router
     - none left by the router
     - 38,648, 5,711.7
     - `recovery <recovery.rst>`_
   * - port-route-14
     - ffbf944 with no buffers kept from timing-driven placement and the lane data nets out of every repair (scratch copy, not adopted)
     - tcd_port
     - GDS, final report
     - +30.9 slow (flow's report)
     - 0
     - -2.1 slow at lane2_data[16], +6.6 fast (flow's report)
     - none left by the router
     - none left by the router
     - 26,275, 6,115.4
     - `recovery <recovery.rst>`_
   * - cand-7
     - beec03c, make final-port views-port-final final-top in a fresh clone; signoff --record of both levels and a full run of the partition
     - both
     - GDS, sign-off record checks, full partition sign-off, flat checks, boundary and pin slack
     - partition +28.8, top +14.2 (sign-off)
     - 0
     - partition +7.5, top +4.9 (sign-off)
     - none left by the router
     - partition PASS (sign-off deck)
     - partition 27,198, 6,161.0; top 37,521, 5,550.7
     - `clean7 <clean7.rst>`_
   * - clean-7
     - 11b7367, make signoff SIGNOFF_ARGS=--release from an empty build folder (the release run of release 1.4)
     - both
     - GDS, sign-off of both levels with the release bars, own checks, hand-off views
     - partition +28.8, top +14.2 (sign-off)
     - 0
     - partition +7.5, top +4.9 (sign-off)
     - none left by the router
     - PASS (sign-off deck, both levels)
     - partition 27,198, 6,161.0; top 37,521, 5,550.7
     - `clean7 <clean7.rst>`_
   * - cand-8
     - 3bacbea to 64221eb, make eco-port eco-top and both ECO sign-off runs with --record on clean-7's build
     - both, ECO
     - functional ECO 1 on both levels' final databases, GDS, views, sign-off of both ECO configurations, own checks, hand-off views
     - partition +28.8, top +14.2 (sign-off)
     - 0
     - partition +7.5, top +4.9 (sign-off)
     - none left by the router's ECO session
     - PASS (sign-off deck, both levels)
     - partition 27,198, 6,161.0; top 37,521, 5,550.7
     - `eco1 <eco1.rst>`_
   * - clean-8
     - 783ba4e, make signoff SIGNOFF_ARGS=--release SIGNOFF_THREADS=8 from an empty build folder
     - both, ECO
     - release 1.4 rebuilt and checked against its checksums, ECO of both levels, sign-off of both ECO configurations with the release bars (SIGNOFF PASS), hand-off views; four own checks failed on two make rules (lane-table, check-eco-scan-order), see clean9
     - partition +28.8, top +14.2 (sign-off)
     - 0
     - partition +7.5, top +4.9 (sign-off)
     - none left by the router's ECO session
     - PASS (sign-off deck, both levels)
     - partition 27,198, 6,161.0; top 37,521, 5,550.7
     - `clean9 <clean9.rst>`_
   * - clean-9
     - 0222718, make signoff SIGNOFF_ARGS=--release SIGNOFF_THREADS=8 from an empty build folder (the release run of release 1.5)
     - both, ECO
     - release 1.4 rebuilt and checked against its checksums, ECO of both levels, sign-off of both ECO configurations with the release bars, own checks, hand-off views
     - partition +28.8, top +14.2 (sign-off)
     - 0
     - partition +7.5, top +4.9 (sign-off)
     - none left by the router's ECO session
     - PASS (sign-off deck, both levels)
     - partition 27,198, 6,161.0; top 37,521, 5,550.7
     - `clean9 <clean9.rst>`_
   * - cand-10
     - 5742f8d to 4134b0b, make final-port views-port-final final-top in a clone, the top laid out again at 3604a78, 684da12 and twice more with the partition clock balancing; sign-off checks with --only and --record
     - both
     - GDS, sign-off layout, timing, power and function checks of both levels, LVS of the top, own checks, flat clock tree
     - partition +24.6, top +9.1 (sign-off)
     - 0
     - partition +5.2, top +5.3, then +0.2 with every partition delayed, then +5.2 (sign-off)
     - none left by the router
     - top LVS failed on wells without fillers, then PASS
     - partition 27,941, 6,207.4; top 38,329, 5,771.4 (first layout), 38,285 (last)
     - `clean11 <clean11.rst>`_
   * - clean-10
     - 601c55d, make signoff SIGNOFF_ARGS=--release SIGNOFF_THREADS=8 from an empty build folder, stopped in the top's sign-off run
     - both
     - SIGNOFF PASS tcd_port; the top's LVS failed (n-wells without taps, no fillers after the hold ECO); the own clock-tree check of cand-10's same layout failed at 105.3 ps
     - partition +24.6, top +9.1 (sign-off)
     - 0
     - partition +5.2, top +5.3 (sign-off)
     - none left by the router
     - top LVS FAIL
     - partition 27,941, 6,207.4; top 38,329, 5,771.4
     - `clean11 <clean11.rst>`_
   * - clean-11
     - 4134b0b, make signoff SIGNOFF_ARGS=--release SIGNOFF_THREADS=8 from an empty build folder (the release run of release 1.6)
     - both
     - GDS, sign-off of both levels with the release bars (SIGNOFF PASS), own checks (check-recovery missed, listed), hand-off views
     - partition +24.6, top +9.1 (sign-off)
     - 0
     - partition +5.2, top +5.2 (sign-off)
     - none left by the router
     - PASS (sign-off deck, both levels)
     - partition 27,941, 6,207.4; top 38,285, 5,756.1
     - `clean11 <clean11.rst>`_
   * - cand-11
     - 28d9608, 7036fc7 and e7234e4, make final-top in a clone holding clean-11's build (the top alone laid out again); sign-off checks with --only and --record
     - rockling_tcd
     - GDS of the top three times (the first stopped at the clock tree), sign-off slack, electrical, corner and parasitics checks, record, own flat timing, clock-tree and lane checks, pin slack
     - top +9.1 (sign-off, last layout)
     - 0
     - top +6.3 (sign-off, last layout)
     - none left by the router
     - not run on the candidate
     - top 40,616, 6,001.5 (last layout)
     - `clean12 <clean12.rst>`_
   * - clean-12
     - 3c3b69c, make signoff SIGNOFF_ARGS=--release SIGNOFF_THREADS=8 from an empty build folder (the release run of release 1.7)
     - both
     - GDS, sign-off of both levels with the release bars (SIGNOFF PASS), own checks (check-recovery missed, listed), hand-off views
     - partition +24.6, top +9.1 (sign-off)
     - 0
     - partition +5.2, top +6.3 (sign-off)
     - none left by the router
     - PASS (sign-off deck, both levels)
     - partition 27,941, 6,207.4; top 40,616, 6,001.5
     - `clean12 <clean12.rst>`_
