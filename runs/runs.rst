Runs
====

Every run that decided something, newest last. Slack is at the slow corner with 5% OCV
and the specification's uncertainty, with ideal clocks, before any timing repair (the
flow repairs timing only after the clock tree). Hold, overflow and DRC need the clock
tree and routing, which no run has reached yet. Area is the standard-cell area of the
level alone.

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
