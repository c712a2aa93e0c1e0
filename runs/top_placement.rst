Top placement
=============

The top was placed four times on the way to a placement that meets every clock at the
slow corner. The partition came from the port-d18 run as an abstract with its slow and
fast timing views, each written in a session of its own.

Run top-1: the first placement
------------------------------

The first placement missed by 573 ps, with a TNS of -122 ns. The report showed three
causes, each outside the flow:

* ``u_port4/port_up`` to ``u_ingress.skid_data`` at -252 ps. port_up crossed about 300 um
  from the partition into the credit logic and then fanned out to the 512-bit skid select.
* ``core_rst_n`` to ``u_port3/core_rst_n`` at -274 ps (in top-2). The top bounded the
  reset path at 1000 ps, but the partition's view already counts its own side of the
  same path.
* ``scan_out`` outputs at -306 ps in func, where a chain's last flop sits in a partition
  up to 600 um from the pin.

Fixes: credit and port_up are registered on arrival at the top (commit e4413f1), the top
bounds a reset path through a partition at 2000 ps, 1000 at each level, and the scan
outputs are untimed in func, since the shift constraints time them (commit b19afad).

Run top-2: the binding lookup and the bus
-----------------------------------------

Two paths were left::

    u_ingress.r0_port[1]$_DFF_P_/D  875.4 required  1072.3 arrival  -196.9 (VIOLATED)
    u_port7/bus_block[427]          836.5 required  1013.5 arrival  -177.0 (VIOLATED)

The first ran from ``in_trib``, with its 420 ps input delay, through the 64-way binding
select. R0 now looks the binding up from its own register (commit b715521), so the path
starts at a clock edge. That moved the worst path to the bus: the R6 registers sat at
x = 168 um, pulled west towards the SRAMs, and the bus to u_port7 ran 550 um through
BUFx2 and BUFx3 repeaters.

Runs top-3 and top-4: fencing the dispatch registers
----------------------------------------------------

The plan puts lock and dispatch at the middle of the spine. Top-3 fenced the registers
of both units in a 120 um region there (an inclusive region, so other cells may enter).
The lock unit's logic then spread between its registers and the SRAMs, and the R5 bypass
to ``u_lock.zero_run`` missed by 635 ps. Top-4 fences only the 541 R6 registers, in a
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
     - -177.0
     - -588.9
   * - top-3
     - -634.9
     - -118,128
   * - top-4
     - +42.8
     - 0

Not checked: hold (no clock tree yet), routing congestion, the top's scan chains beyond
their stitching, and the top with its final control RTL. The top-4 netlist was
synthesized while the AHB slave's reset handling was being changed, so the placement is
repeated once that change lands.
