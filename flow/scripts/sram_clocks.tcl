# SRAM clock pins leave the clock net before the tree is built
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of
# the flops. Their clock pins are taken off here and hung on the register tree afterwards
# (post_cts.tcl); the clock of each pin is kept as a property of the instance. Where a port
# has a clock gate of its own, the gate's clock pin is taken off instead, and the gate stays
# between the tree and the SRAM.
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set clocks [get_property [get_pins [$inst getName]/$pin] clocks]
    odb::dbStringProperty_create $inst tcd_${pin}_clock [get_name [lindex $clocks 0]]
    set gate ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    if {$gate ne ""} {
      [$gate findITerm CLK] disconnect
    } else {
      $iterm disconnect
    }
    incr detached
  }
}
puts "SRAM clocks: $detached pins taken off the clock nets"
