# Scan flop swap: DFFHQN and DFFLQN become SDFH and SDFL of the same size and threshold
# OpenROAD's scan_replace fails on this kit, so the swap is made in the database. The scan
# input is tied to the flop's own output until the chains are stitched after placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])(_ASAP7_75t_.*)$} $master_name -> edge size suffix]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${size}${suffix}]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  set output [$scan_inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block ${name}_scan_q]
  }
  [$scan_inst findITerm SI] connect [$output getNet]
  incr swapped
}
puts "Scan swap: $swapped flops"

# The constraints held the old flops as objects, and their exceptions went with them, so
# they are read again onto the scan flops, which kept the names.
set ::tcd_flow_sdc 1
read_sdc $::env(FLOW_FUNC_SDC)
