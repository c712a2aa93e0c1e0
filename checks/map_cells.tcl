# Netlist copy with every LVT and SLVT cell renamed to the RVT cell of the same function
# Usage: tclsh checks/map_cells.tcl NETLIST COPY "RVT_MODEL_FILES"
# The kit has Verilog models for its RVT cells only, and the other thresholds have the same
# functions and pins. Wrapper modules would serve too, but a hierarchy level on every cell made
# the top's simulation seven times slower, so the instances are renamed instead.
lassign $argv netlist copy model_files

# Cells with a model
set models [dict create]
foreach file $model_files {
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+(\w+_ASAP7_75t_R)\M} $line -> name]} {
      dict set models $name 1
    }
  }
  close $channel
}

set channel [open $netlist]
set text [read $channel]
close $channel

# Cells of the netlist
set missing [dict create]
set renamed 0
foreach {match base flavour} [regexp -all -line -inline {^\s*(\w+_ASAP7_75t_)(L|SL|R)\s} $text] {
  if {![dict exists $models ${base}R]} {
    dict set missing $base$flavour 1
  }
  if {$flavour ne "R"} {
    incr renamed
  }
}
if {[dict size $missing] > 0} {
  puts "cells with no RVT model: [join [lsort [dict keys $missing]] {, }]"
  exit 1
}

regsub -all -line {^(\s*\w+_ASAP7_75t_)(?:L|SL)(\s)} $text {\1R\2} text
set output [open $copy w]
puts -nonewline $output $text
close $output
puts "[file tail $copy]: $renamed LVT and SLVT instances renamed to RVT models"
