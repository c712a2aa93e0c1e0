# Functional ECO 1 on the routed partition: odd lane parity and the idle word
# Each parity register took the AND of the word's enable and its parity. It now takes
# NOR(flush, enable AND parity), the inverted parity while the port sends, 1 while it runs
# idle and 0 while it is flushed. One AOI21 replaces each AND2, and its third input taps the
# flush net that already feeds the enable's OR gate.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco1_common.tcl]
source $::env(ECO_ROUTE_TCL)
eco_load
set ::eco_new_cells {}

# Enable and flush
set valid [eco_inst {u_output.read_valid$_DFF_P_}]
set valid_n [eco_net $valid QN]
set enable_or ""
foreach iterm [$valid_n getITerms] {
  set load [$iterm getInst]
  if {[$iterm isInputSignal] && [string match {OR2x*} [eco_master $load]]} {
    set enable_or $load
  }
}
if {$enable_or eq ""} {
  error "ECO: no OR gate of flush and read_valid"
}
set flush [eco_net $enable_or A]
if {[$flush getName] eq [$valid_n getName]} {
  set flush [eco_net $enable_or B]
}
puts "ECO: flush net [$flush getName], enable OR [$enable_or getName]"

eco_lock_start
eco_route_begin

# Parity registers
# Bit 70 has an inverter pair from repair between its gate and the register.
foreach bit {70 71} {
  set register [eco_inst "u_output.lane_word\[$bit\]\$_DFF_P_"]
  set net [eco_net $register D]
  set gate [eco_driver $net]
  set inverters 0
  while {[string match {INVx*} [eco_master $gate]]} {
    set net [eco_net $gate A]
    set gate [eco_driver $net]
    incr inverters
  }
  if {$inverters % 2} {
    error "ECO: lane_word\[$bit\] has an odd count of inverters before its gate"
  }
  if {![string match {AND2x*} [eco_master $gate]]} {
    error "ECO: lane_word\[$bit\] starts at [$gate getName] ([eco_master $gate]), expected an AND2"
  }
  set enable [eco_net $gate A]
  set parity [eco_net $gate B]
  set output [eco_net $gate Y]
  if {[eco_loads $output] != 1} {
    error "ECO: [$output getName] has [eco_loads $output] loads, expected the register's path alone"
  }
  eco_replace $gate eco1_parity$bit AOI21x1_ASAP7_75t_R \
    [list A1 $enable A2 $parity B $flush Y $output]
}

eco_finish
