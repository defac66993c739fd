# Net names that equal an instance name
# The clock balance script names each inserted delay cell and its output net
# alike, which Verilog does not allow in one module, so Yosys stops on the
# written netlist. Such nets get a suffix before the final netlist is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] != "NULL" } {
    if { ![$net rename "${name}_net"] } {
      utl::error FLW 970 "Net $name could not be renamed."
    }
    incr renamed
  }
}
utl::info FLW 971 "Renamed $renamed nets that had an instance's name."
