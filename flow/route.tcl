# Detailed routing
source flow/platform.tcl

# At twelve threads, with the timing libraries loaded, the router held 44 GB halfway through its
# first pass and was still growing; with two malloc arenas it ran at 40% of its speed. This
# session reads no Liberty, takes eight threads and as many arenas (set by the Makefile), to
# stay within the machine's 48 GB.
set_thread_count 8

set out_dir $build_dir/route
file mkdir $out_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $build_dir/5_global.odb
set_routing_layers -signal $min_signal_layer-$max_signal_layer

if {![grt::have_routes]} {
  error "the database holds no global routes"
}
# The first pass takes about two hours at this size and the second as long again (run route-2),
# so the router stops after its first pass and what it leaves stands in its violation report
# (5_route_drc.rpt), counted by the sign-off. The router counts passes from zero and stops once
# the pass number exceeds -droute_end_iter, so 0 runs the first pass only (1 ran two, run
# route-3). Later passes wait for a smaller design.
detailed_route -output_drc $out_dir/5_route_drc.rpt -droute_end_iter 0 -verbose 1
check_antennas -report_file $out_dir/5_route_antennas.txt
write_db $build_dir/5_route.odb
