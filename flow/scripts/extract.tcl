# Extraction of a routed layout, as the sign-off run extracts it
# OpenROAD's extraction from the DEF and the LEFs, with the kit's rules and the resistance of
# each cut layer that the platform's parasitics give (set_layer_rc -via, in kilohm, since the
# kit's Liberty counts resistance in kilohm). On the routed partition of run clean-4 this
# gives the sign-off run's parasitics byte for byte, where the layout tool's own extraction
# of the same database gave clock leaf nets some 9% more capacitance and 3% less resistance,
# and the top's ingress hold 3.2 ps more slack at the fast corner than the sign-off
# parasitics do.
foreach name {EXTRACT_LEFS EXTRACT_DEF EXTRACT_SPEF EXTRACT_RULES EXTRACT_SET_RC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "extraction: $name is not set"
  }
}
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Cut resistance, per cut in ohms
set input [open $::env(EXTRACT_SET_RC)]
set cuts {}
while {[gets $input line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohm]} {
    dict set cuts $layer [expr {1000.0 * $kilohm}]
  }
}
close $input
if {[dict size $cuts] == 0} {
  error "extraction: no via resistance in $::env(EXTRACT_SET_RC)"
}
set tech [ord::get_db_tech]
dict for {layer ohms} $cuts {
  set cut [$tech findLayer $layer]
  if {$cut eq "NULL" || [$cut getType] ne "CUT"} {
    error "extraction: $layer is no cut layer of the technology"
  }
  if {$ohms < 1.0 || $ohms > 100.0} {
    error "extraction: $layer would get $ohms ohm a cut, outside 1 to 100"
  }
  $cut setResistance $ohms
}
puts "Extraction: cut resistance (ohm) $cuts"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
