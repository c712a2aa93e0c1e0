Partition sign-off
==================

The routed partition of run port-route-3 (commit 68e08f5) was given to the sign-off
command as a whole run, ``signoff run -j 8 signoff/tcd_port.toml``. Every check passed.
The only failures were pending rows under which nothing failed any more, so the rows were
removed and the run repeated with ``--record``, which wrote ``runs/signoff.csv``::

    SIGNOFF PASS tcd_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt,
    levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow / typical / fast
     - +14.6 / +31.7 / +40.8 ps
   * - hold slack, func and shift, slow / typical / fast
     - +28.4 / +15.0 / +8.4 ps
   * - setup slack, shift, slow
     - +370.4 ps
   * - core_clk mean latency, slow
     - 194.1 ps
   * - clock skew, at the port registers
     - 16.2 ps, 8.4 ps
   * - clock slew at the registers, typical
     - 27.3 ps (limit 60)
   * - power on the workload, typical
     - 2.88 mW, of which clock 0.46 mW and leakage 0.04 mW
   * - static IR drop
     - 1.26 mV, 0.18% (limit 1%)
   * - placed cells, utilisation
     - 28,672, 55.3%
   * - wire length
     - 225,238 um

Notes that the run printed and that bound what it says:

* DRC ran the flow's KLayout deck on 36 of the die's 126 windows, and 17,495 markers lie in
  ten rules that stock blocks break too, which the command does not judge.
* LVS traces the GDS's metal and vias to the cells' pins; ASAP7 has no device-level deck.
* Equivalence and the RTL comparison hold scan_en and test_mode at 0, and leave the scan
  outputs out. The shift path is covered by the project's scan shift simulation, which
  runs on the placed netlist, before the chain was reordered after the clock tree.
* One set of RC rules serves the slow and the fast corner.
* Power comes from a zero-delay simulation of the workload, so glitch power is left out.
* The mutant check leaves two survivors at this level (the port_up rise conditions), each
  explained in the mutants record.

Not covered by this run: flat timing across both levels, the per-lane skew table over
extracted timing, and the clock budgets that span the top and the partitions.
