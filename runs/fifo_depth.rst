FIFO depth at the first synthesis
=================================

The partition was synthesized at the planned depth of 24 and then at the depths around the
point where it comes nearest its planned 22,000 cells. Counts are from the project's
synthesis (``make synth-port``) of the partition at the slow corner, before scan insertion,
and from the same flow through placement.

.. list-table::
   :header-rows: 1

   * - FIFO_DEPTH
     - synthesized cells
     - registers
     - area (um2)
     - placed cells
     - placed outline (um)
     - commit
   * - 24
     - 27,929
     - 15,226
     - 6,020.9
     - 31,686
     - 152.064 x 95.040
     - 9a3eb4c (RTL of that hour, not committed as such)
   * - 16
     - 19,777
     - 10,978
     - 4,272.1
     - 22,973
     - 127.872 x 79.920
     - e4413f1 with FIFO_DEPTH = 16
   * - 18
     - 22,802
     - 12,040
     - 4,823.4
     - 26,000
     - 138.240 x 86.400
     - this commit

Depth 18 comes within 802 cells of 22,000 and depth 16 within 2,223, so FIFO_DEPTH is 18.
It is even, as the offset Gray window needs, and well above the credit loop, which holds
about three entries (see the specification, section on budgets). The per-entry cost is
about 1,500 cells between 16 and 18, more than the plan's 800, because the flow counts the
write-data buffers and the read multiplexer with each entry.

The placed partition at depth 18 meets every clock at the slow corner with ideal clocks
(lines from ``build/tcd_port/reports/3_place_slow.txt``)::

    Outline 138.240 x 86.400 um, core 136.080 x 84.240 um
    Cells 26000 (taps and end caps left out), area 5971.9 um2, utilization 52.1%
    type_errors[3] (output)               213.00  113.42   99.58 (MET)
    lane0_data[17] (output)               160.00   97.41   62.59 (MET)
    scan_out[1] (output)                 1007.00  930.98   76.02 (MET)

The depth-24 row comes from a placement run on the RTL as it stood before the partition's
pipeline was final. Its counts are kept as the first synthesis at the planned depth.
