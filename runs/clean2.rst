Run clean-2 and the partition and top runs beside it
====================================================

clean-2: make signoff from an empty build folder
------------------------------------------------

``make signoff`` ran once from start to end without a stop, in a fresh clone of commit
8247bbd with an empty build folder (log kept outside the repository). It built both levels
from the RTL to GDS, ran the sign-off command on the partition and on the top, and then
every own check. It ended with::

    own checks failed: layout-figures-top lane-skew-port lane-skew-top
    make signoff: failed: signoff-top own-checks

Sign-off command, last lines of each run::

    SIGNOFF PASS tcd_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[16]
    FAIL  record       15 of 16 items passed
            fail cell_area_um2: 5815.6, recorded as 6077.6 (within 122)
    SIGNOFF FAIL rockling_tcd (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, faults

Figures written by the command: partition setup +11.6 ps, hold +7.8 ps, 22,802 synthesized
cells; top setup +3.8 ps, hold +9.4 ps, cell area 5,815.6 um2, 121.1 mW. DRC, LVS, IR,
crossings, gate-level simulation, coverage and mutants passed at both levels.

Own checks that passed: floorplan rules of both levels, layout figures of the partition
(free M6 over the abstract 35.6%, 480 of 1350 tracks), scan shift of both levels and the
four-state reset check on the final netlists, flat timing in both modes at both corners,
the clock trees (core_clk 50.8 ps skew, 484.1 ps insertion at the slow corner, 112.3 ps
skew with the derates; port_clk 18.6 ps and 124.7 ps) and the ingress latency.

Own checks that failed:

* layout-figures-top: over each partition 35.6% of the M6 tracks are free, but across a
  whole row, channels included, only 24.1% (north) and 32.9% (south): the top's own M6
  straps and wires crossed the partitions' free bands in the channels.
* lane-skew-port: lanes 1 and 2 at the partition's pins miss by 1.1 and 2.9 ps at the
  slow corner (skew max +61.1 and +62.9 ps); lanes 0 and 3 pass, the fast corner passes by
  at least 32.9 ps.
* lane-skew-top: lanes 1 and 2 of port 0 miss by 2.1 and 1.4 ps at the slow corner; the
  fast corner passes by at least 29.3 ps. Before the views were timed on extracted
  parasitics (top-route-12) the miss was 9.5 ps.

Partition runs port-route-4 to 7 (build folder of the working copy)
-------------------------------------------------------------------

* port-route-4 (commit 8247bbd, as clean-2): views timed on extracted parasitics, M6 bands
  of 30 tracks on the track grid (free M6 over the abstract 31.2% to 35.6%), lane data
  buffers sized one corner per session at global routing. SIGNOFF PASS tcd_port. The
  lane table still missed on lanes 1 and 2 at the slow corner. Reading the slow corner at
  one lane clock found the cause: the global routes put port_clk at the lane XNOR 27.6 ps
  later than extraction (853.1 against 825.5 ps) and the data only 15.8 ps later, so the
  lanes were centred 13 to 15 ps off.
* port-route-5: a sizing round for the lane clock buffers at global routing, on the same
  estimates; dropped, since it inherits their error.
* port-route-6: lane clocks trimmed by threshold voltage on the routed layout. The corner
  sessions extracted but did not read the result back, so they timed unannotated wires and
  moved lanes 2 and 3 some 20 ps too far (hold side -5.0 and -5.6 ps in the table).
* port-route-7 (commit 3fa0494): the same with the extraction read back as SPEF. Five
  gates changed flavor. SIGNOFF PASS tcd_port (27 passed). Lane table at the partition's
  pins, all within the window::

      corner  lane  clock early  clock late  skew min  skew max  margin
      slow    0          229.7       270.8     -43.0     +42.4    17.0
      slow    1          253.9       295.5     -45.4     +49.1    10.9
      slow    2          260.1       299.7     -44.9     +47.4    12.6
      slow    3          254.0       295.5     -44.2     +46.9    13.1
      fast    0..3                                               24.5 or more

  Flow's final report (both corners in one session): setup +24.0 ps slow, hold +8.3 ps
  fast.

Top run top-route-16 (commit 99ab46a, build folder of the working copy)
-----------------------------------------------------------------------

The top was built to GDS on the views of port-route-7, with each partition's free M6 bands
kept free across both rows (M6 obstructions over the die's width; the power grid generator
cut the top's M6 straps there). Flow's final report: setup +0.9 ps slow, hold +8.6 ps fast;
lane buffers sized to a worst lane slack of +0.6 ps over both corners; 43,399 cells,
9.97% SLVT. Layout figures (``make layout-figures-top``), all passing::

    PASS free_m6_u_port0    35.6% (480 of 1350 tracks free, 512 without the spacing)
    ... the same for u_port1 to u_port7
    PASS free_m6_north_row  35.6% (480 of 1350 tracks free, 512 without the spacing)
    PASS free_m6_south_row  35.6% (480 of 1350 tracks free, 512 without the spacing)

Not run on top-route-16: the top's sign-off, and so the lane table at the top's pins, flat
timing and the clock trees, which read the sign-off run's parasitics. Its layout still has
scan_out[16] without a buffer of its own (see ``signoff/pending``).

.. image:: ../doc/images/rockling_tcd_top_route_16.png
   :alt: Routed top of run top-route-16, drawn from its final DEF by make pictures-top-late
