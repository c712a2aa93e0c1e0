# Netlist copy in which the flop behind port_up has lost its reset
# Usage: tclsh tests/cases/reset_lost_reset.tcl NETLIST COPY
# The flop's D pin is taken from its own output through an inverter, so it holds its power-up
# value, and the four-state reset check must report port_up as unknown.
lassign $argv netlist copy
set port port_up

set channel [open $netlist]
set text [read $channel]
close $channel

# Instances by the net on their output pin
set by_output [dict create]
foreach range [regexp -all -inline -indices {\n\s*\w+_ASAP7_75t_\w+\s+[^(]+\([^;]*\);} $text] {
  set statement [string range $text {*}$range]
  if {[regexp {\.(?:Y|QN)\(([^)\s]+)\s*\)} $statement -> net]} {
    dict set by_output $net $range
  }
}

# Back from the port through buffers and inverters to the first flop
set net $port
while {1} {
  if {![dict exists $by_output $net]} {
    puts "no flop found behind $port, stopped at net $net"
    exit 1
  }
  set range [dict get $by_output $net]
  set statement [string range $text {*}$range]
  if {[regexp {\.QN\(([^)\s]+)\s*\)} $statement -> output]} {
    break
  }
  if {![regexp {\.A\(([^)\s]+)\s*\)} $statement -> net]} {
    puts "no flop found behind $port, stopped at [string trim $statement]"
    exit 1
  }
}

# Hold the flop's own value
regexp {\.D\(([^)\s]+)\s*\)} $statement -> data_net
set held [string map [list ".D($data_net)" ".D(${port}_held)"] $statement]
set text [string replace $text {*}$range $held]
set hold "\n INVx1_ASAP7_75t_R ${port}_hold (.A($output),\n    .Y(${port}_held));\n"
set end [string last "endmodule" $text]
set text [string replace $text $end $end "${hold}e"]
regexp -indices {\n\s*wire } $text first_wire
set text [string replace $text [lindex $first_wire 0] [lindex $first_wire 0] "\n wire ${port}_held;\n"]

set output_channel [open $copy w]
puts -nonewline $output_channel $text
close $output_channel
regexp {^\s*\S+\s+(\S+)} $statement -> name
puts "$name holds its own value in place of $data_net"
