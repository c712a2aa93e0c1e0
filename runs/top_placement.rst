Top placement
=============

The top was placed five times on the way to a placement that meets every clock at the
slow corner. The partition came from the port-d18 run as an abstract with its slow and
fast timing views, each written in a session of its own.

Run top-1: the first placement
------------------------------

The first placement missed by 573 ps, with a TNS of -122 ns. The report showed three
causes, each outside the flow:

* ``u_port4/port_up`` to ``u_ingress.skid_data`` at -252 ps. port_up crossed about 300 um
  from the partition into the credit logic and then fanned out to the 512-bit skid select.
* ``core_rst_n`` to the partitions' ``core_rst_n`` at -440 ps. The top bounded the
  reset path at 1000 ps, but the partition's view already counts its own side of the
  same path.
* ``scan_out`` outputs at -306 ps in func, where a chain's last flop sits in a partition
  up to 600 um from the pin.

Run top-2 registered credit and port_up on arrival at the top (commit e4413f1) and took
the partition at depth 18. It still missed by 625 ps (TNS -6,491 ps)::

    u_port3/core_rst_n              372.22 required  646.36 arrival  -274.15 (VIOLATED)
    u_ingress.r0_port[1]$_DFF_P_/D  875.4 required  1072.3 arrival  -196.9 (VIOLATED)

The top now bounds a reset path through a partition at 2000 ps, 1000 at each level, and
the scan outputs are untimed in func, since the shift constraints time them (commit
b19afad).

Run top-3: the binding lookup and the bus
-----------------------------------------

The second path above ran from ``in_trib``, with its 420 ps input delay, through the 64-way binding
select. R0 now looks the binding up from its own register (commit b715521), so the path
starts at a clock edge. Top-3 then missed only on the bus::

    u_port7/bus_block[427]          836.5 required  1013.5 arrival  -177.0 (VIOLATED)

The R6 registers sat at
x = 168 um, pulled west towards the SRAMs, and the bus to u_port7 ran 550 um through
BUFx2 and BUFx3 repeaters.

Runs top-4 and top-5: fencing the dispatch registers
----------------------------------------------------

The plan puts lock and dispatch at the middle of the spine. Top-4 fenced the registers
of both units in a 120 um region there (an inclusive region, so other cells may enter).
The lock unit's logic then spread between its registers and the SRAMs, and the R5 bypass
to ``u_lock.zero_run`` missed by 635 ps. Top-5 fences only the 541 R6 registers, in a
60 um region at x = 301.5 um. Every clock then met::

    u_ingress.r0_valid$_DFFE_PP_/D   885.24  842.41   42.83 (MET)
    ahb_hreadyout (output)           940.00  467.00  473.00 (MET)
    p0_lane0_data[15] (output)       304.63  284.36   20.27 (MET)

.. list-table::
   :header-rows: 1

   * - run
     - core_clk WNS (ps)
     - TNS (ps)
   * - top-1
     - -572.7
     - -122,000
   * - top-2
     - -625.0
     - -6,490.7
   * - top-3
     - -177.0
     - -588.9
   * - top-4
     - -634.9
     - -118,128
   * - top-5
     - +42.8
     - 0

Not checked: hold (no clock tree yet), routing congestion, the top's scan chains beyond
their stitching, and the top with its final control RTL. The top-5 netlist was
synthesized while the AHB slave's reset handling was being changed, so the placement is
repeated once that change lands.
