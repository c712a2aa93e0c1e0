# Register file placed left of the die, with its supplies connected
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
set block [ord::get_db_block]
set master [[ord::get_db] findMaster fakeregfile_64x64]
set macro [odb::dbInst_create $block $master u_spare_ram]
$macro setLocation [expr {-[$master getWidth]}] 0
$macro setPlacementStatus PLACED
foreach pin {VDD VSS} {
  [$macro findITerm $pin] connect [$block findNet $pin]
}
