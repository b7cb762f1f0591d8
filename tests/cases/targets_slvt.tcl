# Turns every standard cell of a level that has an SLVT twin into that twin.
# The targets check must reject a design whose levels are written this way.
read_db $::env(GOOD_ODB)
set database [ord::get_db]
set swapped 0

foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
  if {![regexp {^(.+_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} continue
  set twin [$database findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}

if {$swapped == 0} {
  error "no cell of $::env(GOOD_ODB) was turned to SLVT"
}
puts "$swapped cells turned to SLVT"
write_db $::env(CHECK_ODB)
