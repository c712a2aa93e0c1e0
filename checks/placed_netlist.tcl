# Netlists of a placed or routed level, for simulation and the equivalence check
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_FULL)

# Comparable copy
# The scan outputs carry the stitched chains, which the source ties to zero, so they leave
# this copy as they leave the reference. Tap cells have no function and no timing view.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[regsub {\[[0-9]+\]$} [$bterm getName] {}] eq "scan_out"} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_*} $::env(NETLIST_COPY)
