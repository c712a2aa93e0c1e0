# Netlist copy of the top with one link of a core_clk chain skipping a flop
# Usage: tclsh tests/cases/scan_top_broken_link.tcl NETLIST COPY CHAIN
# The chain is followed back from its scan output, through its partition, to the last flop of
# the top's own segment. That flop then takes its scan input from the flop two places back, so
# the chain is one flop short and the scan shift check must report that chain alone.
lassign $argv netlist copy chain

set channel [open $netlist]
set text [read $channel]
close $channel

# Drivers of nets: cell outputs, partition scan outputs and assignments
# Each driver is {range pin}, and the pins of each instance are kept by its range.
set drivers [dict create]
set pins [dict create]
set masters [dict create]
foreach range [regexp -all -inline -indices {\n\s*\w+\s+(?:\\\S+|\S+)\s*\([^;]*\);} $text] {
  set statement [string range $text {*}$range]
  regexp {^\s*(\w+)\s+(\\\S+|\S+)} $statement -> master name
  dict set masters $range $master
  foreach {match pin connection} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $statement] {
    set nets [lmap net [split [string trim $connection "{} \n"] ,] {string trim $net}]
    dict set pins $range $pin [list $connection $nets]
    if {$pin in {Y QN}} {
      dict set drivers [lindex $nets 0] [list $range $pin]
    } elseif {$pin eq "scan_out"} {
      set width [llength $nets]
      for {set bit 0} {$bit < $width} {incr bit} {
        dict set drivers [lindex $nets [expr {$width - 1 - $bit}]] [list $range $pin $bit]
      }
    }
  }
}
foreach {match left right} [regexp -all -inline -line {^\s*assign\s+([^=]+)=\s*([^;]+);} $text] {
  dict set drivers [string trim $left] [list assign [string trim $right]]
}

# Net of a pin, or of one bit of a bus pin
proc pin_net {range pin {bit 0}} {
  set nets [lindex [dict get $::pins $range $pin] 1]
  return [lindex $nets [expr {[llength $nets] - 1 - $bit}]]
}

# Back from a net through buffers, inverters, assignments and partitions to a scan flop
proc flop_behind {net} {
  while {1} {
    if {![dict exists $::drivers $net]} {
      puts "no scan flop found behind net $net"
      exit 1
    }
    set driver [dict get $::drivers $net]
    if {[lindex $driver 0] eq "assign"} {
      set net [lindex $driver 1]
      continue
    }
    lassign $driver range pin bit
    set master [dict get $::masters $range]
    if {[string match SDF* $master] && $pin eq "QN"} {
      return $range
    }
    if {$pin eq "scan_out"} {
      set net [pin_net $range scan_in $bit]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [pin_net $range A]
    } else {
      puts "no scan flop found behind net $net, which $master drives"
      exit 1
    }
  }
}

proc instance_name {range} {
  regexp {^\s*\S+\s+(\S+)} [string range $::text {*}$range] -> name
  return $name
}

# Last flop of the top's segment and the one before it
set last [flop_behind "scan_out\[$chain\]"]
set skipped [flop_behind [pin_net $last SI]]
lassign [dict get $pins $last SI] last_connection
lassign [dict get $pins $skipped SI] skipped_connection

# Skip one flop
set statement [string range $text {*}$last]
set broken [string map [list ".SI($last_connection)" ".SI($skipped_connection)"] $statement]
set text [string replace $text {*}$last $broken]

set output [open $copy w]
puts -nonewline $output $text
close $output
puts "chain $chain: scan input of [instance_name $last] moved to [string trim $skipped_connection],\
  past [instance_name $skipped]"
