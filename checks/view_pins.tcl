# Signal pins of a block's abstract against those of each of its timing views

set cell $::env(VIEW_CELL)
read_lef $::env(VIEW_TECH_LEF)
read_lef $::env(VIEW_LEF)
set failures {}

set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} {
  puts "FAIL $::env(VIEW_LEF) has no macro $cell"
  puts "PINS FAIL"
  exit 1
}
set lef_pins {}
foreach terminal [$master getMTerms] {
  if {[$terminal getSigType] ni {POWER GROUND}} {
    lappend lef_pins [$terminal getName]
  }
}
set lef_pins [lsort $lef_pins]
puts "Abstract $::env(VIEW_LEF): [llength $lef_pins] signal pins"

# A bus is listed with its bits, which alone are compared
foreach lib_file $::env(VIEW_LIBS) {
  set known [lmap library [get_libs -quiet *] {get_name $library}]
  read_liberty $lib_file
  set library [lmap library [get_libs -quiet *] {expr {[get_name $library] in $known ? [continue] : [get_name $library]}}]
  set lib_cell [get_lib_cells -quiet $library/$cell]
  if {![llength $lib_cell]} {
    lappend failures "$lib_file has no cell $cell"
    continue
  }
  set names [lmap pin [get_lib_pins -of_objects $lib_cell] {get_name $pin}]
  set lib_pins [lsort [lmap name $names {
    expr {[lsearch -glob $names "$name\\\[*"] >= 0 ? [continue] : $name}
  }]]
  set missing [lmap name $lef_pins {expr {$name in $lib_pins ? [continue] : $name}}]
  set extra [lmap name $lib_pins {expr {$name in $lef_pins ? [continue] : $name}}]
  puts "Timing view $lib_file: [llength $lib_pins] pins, [llength $missing] missing, [llength $extra] not in the abstract"
  if {[llength $missing]} {
    lappend failures "$lib_file lacks [llength $missing] pins of the abstract, first [lrange $missing 0 4]"
  }
  if {[llength $extra]} {
    lappend failures "$lib_file has [llength $extra] pins that the abstract lacks, first [lrange $extra 0 4]"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "PINS FAIL"
  exit 1
}
puts "PINS PASS"
