Functional ECO 1
================

Release 1.5 is release 1.4 with two functional changes made on its routed databases:
odd lane parity with an idle word at the partition, and ID revision 2 (0x5443_4402) at
the top. The Interface document gives both.

``eco1.patch`` holds every RTL and testbench change. make applies it to a copy of
``rtl/`` and ``tb/`` in ``build/eco1/src`` (``make eco-source``), so that ``rtl/`` and
``tb/`` stay as release 1.4 had them and make still rebuilds release 1.4's databases
unchanged. ``start.sha256`` holds the checksums of release 1.4's synthesized netlists
and final DEF files, and ``make check-eco-start`` compares a rebuilt start with them.

Each level has a scripted ECO stage on its routed database
(``flow/scripts/eco1_port.tcl`` and ``flow/scripts/eco1_top.tcl``). The stage locks
every cell of the start, replaces only the gates whose logic differs, places the new
cells beside the old ones, routes the changed nets incrementally, restores the fill and
writes the level's database and DEF under ``build/eco1``. The flow's own steps then
write the GDS, the parasitics and the views from there. The patched RTL is synthesized
as each level's own RTL is, and that netlist is the reference of the equivalence check.

.. list-table:: Make targets
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Result
   * - eco-source
     - patched RTL and testbench in build/eco1/src
   * - eco-synth
     - synthesized netlists of the patched RTL
   * - eco-port, eco-top
     - ECO'd layouts of each level, with GDS, parasitics, reports and views
   * - signoff-port-eco, signoff-top-eco
     - sign-off of the ECO configurations (signoff/tcd_port_eco1.toml,
       signoff/rockling_tcd_eco1.toml)
   * - own-checks-eco, handoff-eco
     - the project's own checks and the hand-off views on the ECO'd layouts
   * - check-eco-start, check-eco-scan-order, check-eco-targets
     - the start's checksums, the scan chain order against release 1.4, and the ECO's
       targets
   * - test-eco-bench
     - the patched testbench on release 1.4's RTL, which must fail at its parity check
       and at its ID read
   * - eco-boundary, eco-pictures
     - the partition's view against flat timing and the slack at the top's pins, and
       pictures of the new cells

``make signoff`` runs check-eco-start, both sign-off targets, own-checks-eco (with the
scan order and target checks and their bad inputs) and handoff-eco in that order, and
the targets before them as their inputs need. test-eco-bench, eco-boundary and
eco-pictures run on their own. ``make signoff-1.4`` signs off release 1.4's layouts as
they are.
