# Netlist copy with one port_clk chain link skipping a flop
# Usage: tclsh tests/cases/scan_broken_link.tcl NETLIST COPY
# The first falling-edge flop of the chain takes its scan input from the flop two places back,
# so the chain is one flop short and the scan shift check must report its length.
lassign $argv netlist copy

set channel [open $netlist]
set text [read $channel]
close $channel

# Scan flops by the net on their QN pin
set statements [regexp -all -inline -indices {\n\s*SDF[HL]x\w+\s+[^(]+\([^;]*\);} $text]
set by_output [dict create]
set falling {}
foreach range $statements {
  set statement [string range $text {*}$range]
  if {[regexp {\.QN\(([^)\s]+)\s*\)} $statement -> net]} {
    dict set by_output $net $range
  }
  if {[regexp {^\s*SDFL} $statement]} {
    lappend falling $range
  }
}

foreach range $falling {
  set statement [string range $text {*}$range]
  regexp {\.SI\(([^)\s]+)\s*\)} $statement -> previous_net
  if {![dict exists $by_output $previous_net]} {
    continue
  }
  set previous [string range $text {*}[dict get $by_output $previous_net]]
  regexp {\.SI\(([^)\s]+)\s*\)} $previous -> skipped_net
  set broken [string map [list ".SI($previous_net)" ".SI($skipped_net)"] $statement]
  set text [string replace $text {*}$range $broken]
  set output [open $copy w]
  puts -nonewline $output $text
  close $output
  regexp {^\s*\S+\s+(\S+)} $statement -> name
  regexp {^\s*\S+\s+(\S+)} $previous -> skipped
  puts "scan input of $name moved from $previous_net to $skipped_net, past $skipped"
  exit 0
}
puts "no falling-edge scan flop fed straight from another scan flop"
exit 1
