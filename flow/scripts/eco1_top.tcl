# Functional ECO 1 on the routed top: ID revision 2 (0x5443_4402)
# The read mux of the register block takes the ID through one net, low while an ID read is
# taken, that reaches the response bits where the old ID has a 1. Bit 0 loses that term, so
# its gate takes the same function without the input, and bit 1 gains it, so the inverter
# before its response mux becomes a NAND2 with the ID net.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco1_common.tcl]
source $::env(ECO_ROUTE_TCL)
eco_load
set ::eco_new_cells {}

set old_id 0x54434401
set response {u_ctrl.u_regs.response_data[%d]$_DFFE_PP_}

# Nets of a register's input cone, up to registers and blocks
proc cone_nets {net} {
  set seen [dict create]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return [dict keys $seen]
}

# ID net
set common {}
set others {}
for {set bit 0} {$bit < 32} {incr bit} {
  set nets [cone_nets [eco_net [eco_inst [format $response $bit]] D]]
  if {($old_id >> $bit) & 1} {
    if {$bit == 0} {
      set common $nets
    } else {
      set common [lmap name $common {expr {$name in $nets ? $name : [continue]}}]
    }
  } else {
    lappend others {*}$nets
  }
}
set candidates [lmap name $common {expr {$name in $others ? [continue] : $name}}]
set id_net ""
foreach name $candidates {
  set net [[ord::get_db_block] findNet $name]
  if {[eco_loads $net] == [llength [lsearch -all [split [format %b $old_id] ""] 1]]} {
    set id_net $net
  }
}
if {$id_net eq ""} {
  error "ECO: no net reaches exactly the old ID's ones with a load each (candidates: $candidates)"
}
puts "ECO: ID net [$id_net getName], driven by [[eco_driver $id_net] getName]"

eco_lock_start
eco_route_begin

# Bit 0: the ID term comes out
set bit0_nets [cone_nets [eco_net [eco_inst [format $response 0]] D]]
set gate ""
foreach iterm [$id_net getITerms] {
  if {[$iterm isInputSignal]} {
    set load [$iterm getInst]
    if {[[eco_net $load Y] getName] in $bit0_nets} {
      set gate $load
      set pin [[$iterm getMTerm] getName]
    }
  }
}
if {$gate eq "" || ![string match {OA331x*} [eco_master $gate]] || $pin ne "C1"} {
  error "ECO: bit 0 does not take the ID net at C1 of an OA331"
}
set connections {}
foreach pin {A1 A2 A3 B1 B2 B3 Y} {
  lappend connections $pin [eco_net $gate $pin]
}
eco_replace $gate eco1_id_bit0 OA33x2_ASAP7_75t_R $connections

# Bit 1: the ID term goes in before the response mux
set mux [eco_driver [eco_net [eco_inst [format $response 1]] D]]
eco_expect $mux AO32x1_ASAP7_75t_R
set inverter [eco_driver [eco_net $mux B1]]
if {![string match {INVx*} [eco_master $inverter]] || [eco_loads [eco_net $inverter Y]] != 1} {
  error "ECO: bit 1's read data does not come through an inverter of its own"
}
eco_replace $inverter eco1_id_bit1 NAND2x1_ASAP7_75t_R \
  [list A [eco_net $inverter A] B $id_net Y [eco_net $inverter Y]]

eco_finish
