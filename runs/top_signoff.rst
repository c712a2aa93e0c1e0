Top sign-off
============

The top was signed off three times on routed layouts, each time with the whole sign-off
command on both modes and all three corners. The partition's own whole run (port-route-3,
``SIGNOFF PASS tcd_port``) stands under all three; run clean-1 repeated it from an empty
build folder with the same 14 recorded figures, so its record check passed.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - verdict
     - failed items
   * - first
     - top-route-10
     - stopped after 36 minutes, with drc, mutants and the project checks still running
     - ir (2.90% on VDD, 2.73% on VSS at the SRAM row, against 2%); constrained and sdc
       (shift-mode reset pins, see below)
   * - clean-1
     - top-route-11
     - SIGNOFF FAIL, 28 passed
     - electrical (in_valid drives logic with no buffer between); record (no row yet)
   * - last
     - top-route-12
     - SIGNOFF PASS, 30 passed
     - none

First run
---------

Timing met in every mode and corner (slack, 42 of 42 items), and so did everything else
that finished but the IR drop and two constraint checks::

    FAIL  ir           0 of 2 items passed, 989 s
            fail drop/VDD: 2.9007 % (at most 2), 20.3 mV at u_ctx_ram5.u_macro (89.028, 125.472)
            fail drop/VSS: 2.7263 % (at most 2), 19.1 mV at u_ctx_ram7.u_macro (113.772, 125.472)

The SRAMs' M4 supply bars reached the grid through the one or two core M5 straps that
cross each 8.36 um macro. The SRAMs now have M5 straps of their own at 1.08 um
(``flow/scripts/top_pdn.tcl``), and clean-1 passed the IR check on both nets.

The shift constraints of this run had the reset pins as tester inputs with their hold cut,
which the constrained check refuses for an asynchronous pin (port_hold) and the sdc check
for a port without a budget. They are bounded again, at the tester's quarter period of
2500 ps in place of the 1000 ps that had left nothing for hrst_n to ahb_hreadyout. The sdc
check also read the port_clk chains' scan windows 478.5 ps early ([-0.48, 2.02] ns), since
their flops lie only inside the partitions and the top has no register of those clocks to
take the mean arrival from. The windows now move by the view's 480 ps clock tree path.
Clean-1 passed both checks (sdc 29 of 29, constrained 19 of 19).

Clean-1
-------

``make signoff`` ran in a fresh clone of commit 9caf238 with an empty build folder, and the
clone took the grid and constraint commits (e0de998, 70759f2) before its top was built.
The partition was rebuilt to GDS and signed off with the same figures as port-route-3::

    SIGNOFF PASS tcd_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The top was built to GDS as top-route-11. Its sign-off step was stopped by mistake in its
first minutes, by a stop meant for another run (power and ir could not build their bench
then), so the sign-off command was run again by hand in the clone, followed by ``make
own-checks``. That target passed the floorplan, scan shift and reset checks and gave the
layout figures below, and was stopped during the partition's lane table to free the machine
for the last run; flat timing, the clock trees, the top's lane table and the latency run
were made on top-route-12 instead (``flat_timing.rst``)::

    FAIL  electrical   12 of 13 items passed, 434 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: in_valid
    PASS  ir           2 of 2 items passed, 825 s
    PASS  drc          3 of 3 items passed, 4197 s
    PASS  levels       1 of 1 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rockling_tcd: run once with --record, and commit it
    SIGNOFF FAIL rockling_tcd (not signed off): 28 passed; failed: electrical, record

Repair after the tree had removed the buffer behind in_valid to speed its path to the R0
clock gate. The buffers behind the inputs are now kept (``flow/scripts/top_post_cts.tcl``),
which gave top-route-12. The DRC deck ran on 318 of the die's 1,586 windows.

Last run
--------

The whole run on top-route-12 (commit d0039b7, with the record written as below) passed
every check::

    PASS  slack        42 of 42 items passed, 511 s
    PASS  electrical   13 of 13 items passed, 509 s
    PASS  ir           2 of 2 items passed, 1086 s
    PASS  drc          3 of 3 items passed, 4410 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rockling_tcd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: bench_client_gbps=400 synth_cells=25864 die_area_um2=1.5144e+05 core_area_um2=1.4959e+05
      cell_area_um2=6077.6 wire_length_um=8.018e+05 power_mw=122.02 period_ns=0.941
      setup_slack_ns=0.006118 hold_slack_ns=0.007229 timed_endpoints=42186 exceptions=29
      excepted_endpoints=3069 max_delays_ns=6.241

The narrowest items are the lane outputs, which the top times through the partition's
views::

    slack output_setup/func/SS 0.006118 ns (at least 0), u_port2/lane0_data[6] to p2_lane0_data[6]
    slack output_hold/func/SS 0.007229 ns (at least 0), u_port7/lane2_data[7] to p7_lane2_data[7]
    slack setup/func/SS 0.044875 ns (at least 0), in_data[71] to u_ingress.r0_data[71]$_DFF_P_/D
    ir drop/VDD 1.463 % (at most 2), 10.2 mV at u_ctx_ram1.u_macro (39.54, 125.472)
    ir drop/VSS 1.5783 % (at most 2), 11 mV at u_ctx_ram6.u_macro (100.412, 125.472)
    clocks slew/func/TT 28.893 ps (at most 60), u_dispatch.bus_block[63]$_DFF_P_/CLK; 0 of 7769 pins over

The SRAMs' own grid took the drop from 2.90% to 1.46%. The DRC deck ran on 318 of the die's
windows, and the IR and SRAM figures rest on the macro's typical-only view and its stated
1.5 mW.

The top's rows of ``runs/signoff.csv`` were written by the sign-off command itself, in a run
with ``--record`` on the checks that give the figures (bench, size, placement, routing,
power, slack, sdc, exceptions, constrained) on the same layout, because the whole run had
been started without it. The whole run's record check then compared its 14 figures with
those rows.

Project checks on top-route-12
------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - layout figures, top
     - utilization 11.7% of the free core, SLVT 10.42% of 43,173 cells, channels 9.98 to
       10.03 um; M6 tracks usable over each partition 31.0 to 31.1% against a third (FAIL)
   * - layout figures, partition
     - utilization 54.9%, SLVT 0.08%, M6 tracks free in the layout 46.0%, in the abstract
       that the top sees 31.2% (FAIL)
   * - scan shift, final netlists
     - the top's 17 chains over 25,654 shifts and the partition's two over 23,732, without
       error (SCAN PASS)
   * - four-state reset
     - every control output known after reset at both levels (XPROP PASS)
   * - ingress latency
     - 7 core cycles for each of 224 blocks, 3 waited for a credit
   * - flat timing, clock trees, lane tables
     - see ``flat_timing.rst``

The M6 figures count tracks that a minimum-width wire of the top can use with the layer's
spacing kept. The partition's 16 free M6 bands are 1.856 um wide, 34.4% of its area, but lie
off the 64 nm track grid, so each holds 26 or 27 usable tracks. Bands of 32 pitches on the
grid would give a third. This needs a new partition layout and is open.
