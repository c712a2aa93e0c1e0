Lane skew of the routed partition
=================================

The lane table was measured on the routed partition of run port-route-3 (commit 68e08f5),
as written by its sign-off run, with the sign-off command's extracted parasitics and the
kit's slow (SS) and fast (FF) libraries. ``make lane-skew-port`` runs
``checks/lane_skew.tcl`` once per corner in OpenROAD, with the functional constraints read
after the tree and every clock propagated, and writes
``build/tcd_port/reports/lane_skew.txt``.

For each data bit the script takes the latest arrival from its setup path and the earliest
from its hold path, both counted from the launching rising port_clk edge. The lane clock
delay is taken from the same paths, so it counts from the falling port_clk edge and
carries the early derate on the setup side and the late derate on the hold side. The skew
is data minus clock delay, which is the specification's data minus (clock edge minus
640 ps). Skew max is the latest data against the earliest clock, and skew min the earliest
data against the latest clock, over the 18 bits of the lane. Margin is the smaller
distance to ±60 ps.

The eight port instances are copies of one layout, so each row holds for that lane of every
port, which makes 32 lanes at the partition pins.

Result
------

.. list-table:: Lane skew at the partition pins (ps)
   :header-rows: 1

   * - corner
     - lane
     - clock early
     - clock late
     - skew min
     - skew max
     - margin
     - setup slack
     - hold slack
   * - slow
     - 0
     - 238.5
     - 279.5
     - -42.6
     - +47.6
     - +12.4
     - +27.4
     - +32.4
   * - slow
     - 1
     - 251.5
     - 293.3
     - -41.1
     - +53.9
     - +6.1
     - +21.2
     - +34.0
   * - slow
     - 2
     - 257.8
     - 300.8
     - -40.9
     - +60.7
     - -0.7
     - +14.6
     - +34.4
   * - slow
     - 3
     - 259.4
     - 302.5
     - -39.5
     - +60.1
     - -0.1
     - +15.3
     - +35.9
   * - fast
     - 0
     - 132.6
     - 153.0
     - -21.7
     - +22.0
     - +38.0
     - +46.3
     - +46.6
   * - fast
     - 1
     - 137.0
     - 158.0
     - -19.8
     - +24.9
     - +35.1
     - +43.4
     - +48.5
   * - fast
     - 2
     - 141.1
     - 163.2
     - -21.8
     - +27.5
     - +32.5
     - +40.8
     - +46.5
   * - fast
     - 3
     - 141.5
     - 163.4
     - -22.3
     - +27.2
     - +32.8
     - +41.3
     - +46.2

The fast corner passes on every lane with at least 32.5 ps to spare. At the slow corner
lanes 2 and 3 are late by 0.7 ps and 0.1 ps, so the table ends in ``LANE FAIL`` and the
target fails.

Cause
-----

The sign-off run passed these same outputs, with +14.6 ps setup slack on lane 2, because
the timer credits common path pessimism on the shared port_clk tree. The table gives no
such credit. The data is launched by the rising edge and the lane clock by the falling edge,
and the two edges cross the shared buffers on different devices, which is how the lane
budget in the specification counts its OCV share. The setup path of the worst bit shows
both the credit and the data path that costs the margin::

    116.36 ^ clkbuf_leaf_6_port_clk/Y (BUFx12_ASAP7_75t_L)
    178.69 ^ u_output.lane_word[46]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
    214.82 v hold3661/Y (BUFx3_ASAP7_75t_R)
    240.47 v hold3662/Y (BUFx3_ASAP7_75t_R)
    280.67 v hold3663/Y (BUFx4_ASAP7_75t_R)
    318.54 v lane2_data[10] (out)
    ...
    897.80 ^ lane2_clk (out)
     15.29  875.09   clock reconvergence pessimism

Hold repair at the fast corner put hold buffers on the lane data (three on this bit, about
90 ps at the slow corner). At the slow corner they take the latest data of lanes 2 and 3 to
318.5 and 319.5 ps, against 279.4 to 286.0 ps on lane 0. The early side keeps at least
17.4 ps of margin at the slow corner and 37.7 ps at the fast one, so the window is used
unevenly rather than being too narrow. The timer's setup slack of lane 2 equals the
partition's worst setup slack in its sign-off run (+14.6 ps), so the lane outputs are the
partition's critical paths at the slow corner.

The fix belongs to the layout. Fewer hold buffers on lanes 2 and 3, or a lane clock
matched to the buffered data, should move the late side inward by a few picoseconds and
leave the early side inside the window. Neither has been tried yet, so the lane target
stays open.

Not covered
-----------

* The top's pins. The top applies the same window against pN_laneL_clk at the die edge,
  which adds the wires from the partition pins. That needs the top's routed layout.
* The table reads the kit's libraries as they are, while the sign-off command reads its own
  copies of the sequential ones. Those differ only in the ``when`` conditions of the clock
  gates' CLK to GCLK arcs, and no clock gate lies on the lane paths.
* One set of RC rules serves both corners, so the fast corner's parasitics are those of the
  slow one.
* Only the functional mode is measured. The scan shift mode is not in the table.
