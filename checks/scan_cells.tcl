# Functional models of the kit cells in a netlist (yosys -c checks/scan_cells.tcl)
yosys -import
source flow/platform.tcl

set masters [split [string trim $::env(SCAN_MASTERS)]]
set out_file $::env(SCAN_CELLS)

# Kit Liberty without timing
# The typical views carry the same functions as the corners, and the macro views have none.
foreach lib [kit_liberty TT] {
  if {[file rootname [file tail $lib]] in $macro_masters} continue
  read_liberty -ignore_miss_func $lib
}

# Cells of the netlist
# ICGx1 is a statetable cell, which read_liberty leaves out, so its model is written by hand.
set wanted {}
foreach master $masters {
  if {[string match ICG* $master] || $master in $macro_masters} continue
  lappend wanted $master
}
foreach master $wanted {
  select -assert-any $master
}
select -none
foreach master $wanted {
  select -add $master
}
write_verilog -selected -noattr $out_file
