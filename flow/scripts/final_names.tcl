# NET NAMES
# The repeaters that take nets around the partition were created with their
# output nets named as the instances, which Verilog forbids in one scope, so
# such nets are renamed before the final netlist and parasitics are written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
utl::info FLW 930 "$renamed nets renamed apart from instances of the same name."
