# nets apart from instances
# scan stitching named each buffer and the net that it drives alike, which DEF allows but
# Verilog and SPEF, with one name space for both, do not. Each such net takes a suffix
# before the final netlist and parasitics are written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] == "NULL" } {
    continue
  }
  set new_name ${name}_net
  if { [$block findNet $new_name] != "NULL" || [$block findInst $new_name] != "NULL" } {
    error "cannot rename net $name: $new_name is taken"
  }
  $net rename $new_name
  incr renamed
}
puts "net names: $renamed nets renamed apart from their instances"
