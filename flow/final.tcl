# Final views: fill, supply connection, database, DEF and netlist
source flow/platform.tcl

set in_db $build_dir/5_eco5.odb
if {[info exists ::env(OCE_FINAL_IN)]} {
  set in_db $::env(OCE_FINAL_IN)
}
set out_dir $build_dir
if {[info exists ::env(OCE_FINAL_DIR)]} {
  set out_dir $::env(OCE_FINAL_DIR)
}
file mkdir $out_dir

read_db $in_db

# Fill
# The placer fills each gap with cells of its neighbours' implant, so every flavour in use needs
# fill cells of its own. Decap cells are left out: they carry M1 shapes inside, which can break
# spacing to the router's M1 when placed after routing, and the grid is judged for static drop only.
set fill_masters {}
foreach vt $vt_flavours {
  lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_masters

# Supplies
# The floorplan's connection rules travel in the database and now take the fill cells too.
global_connect

check_placement -verbose

write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def

# The netlist leaves out fill, decap and tap cells, which have no function and no Liberty view.
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $out_dir/6_final.v
