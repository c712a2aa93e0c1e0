# Every other standard cell of the partition moved to its SLVT twin of the same footprint
set db [ord::get_db]
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || ![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  incr index
  if {$index % 2 == 0 && [regsub {_(L|R)$} [$master getName] _SL name]} {
    set twin [$db findMaster $name]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
}
