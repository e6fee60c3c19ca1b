# Detailed routing
source flow/platform.tcl

# Detailed routing is most of the run time, so it takes twelve threads where other stages take eight.
set_thread_count 12

set out_dir $build_dir/route
file mkdir $out_dir

read_kit {slow fast}
read_db $build_dir/5_global.odb
set ::clock_tree_built 1
read_sdc flow/oce_func.sdc
set_kit_rc

if {![grt::have_routes]} {
  error "the database holds no global routes"
}
detailed_route -output_drc $out_dir/5_route_drc.rpt -output_maze $out_dir/maze.log \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $out_dir/5_route_antennas.txt
write_db $build_dir/5_route.odb
