# Worst slack at the top's ingress and AHB pins, one corner a session
# Reads the final database with the sign-off run's extracted parasitics, the functional
# constraints and the partition's timing views. The integration notes take the table of
# slack at the pins, and the skew that the chip may add, from its output.
foreach lib $::env(PIN_LIBS) {
  read_liberty $lib
}
read_db $::env(PIN_DB)
set ::clock_tree_built 1
read_sdc $::env(PIN_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PIN_SPEF)

proc worst {kind args} {
  set paths [find_timing_paths -path_delay $kind {*}$args -group_path_count 1]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set ingress [get_ports {in_data* in_trib* in_valid}]
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
puts "Pin slack, corner $::env(PIN_CORNER) (ps)"
puts "ingress_inputs setup [worst max -from $ingress] hold [worst min -from $ingress]"
puts "in_ready       setup [worst max -to [get_ports in_ready]] hold [worst min -to [get_ports in_ready]]"
puts "ahb_inputs     setup [worst max -from $ahb_inputs] hold [worst min -from $ahb_inputs]"
puts "ahb_outputs    setup [worst max -to $ahb_outputs] hold [worst min -to $ahb_outputs]"
