# Detailed routing, with the clock trunk nets' wires held fixed
# The trunk stage (flow/trunk.sh) has routed the trunk nets. On such a database the router without
# holding rips up and routes trunk nets again where they meet other nets, some of them below M6.
# Here the trunk nets are held fixed as special wires for the session (flow/trunk_hold.tcl), so the
# router routes round them and cannot move them, and they are made regular nets again before the
# database is written.
#
# The session routes in one go, in about an hour and a half. The router's per-pass snapshots
# can't be taken up again here, since the held trunk nets in them have no regular wiring.
source flow/platform.tcl

# At twelve threads, with the timing libraries loaded, the router holds 44 GB halfway through its
# first pass and is still growing; with two malloc arenas it runs at 40% of its speed. This
# session reads no Liberty, takes eight threads and as many arenas (set by the Makefile), to
# stay within the machine's 48 GB.
set_thread_count 8

set out_dir $build_dir/route
file mkdir $out_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

read_db $build_dir/5_trunk.odb
set_routing_layers -signal $min_signal_layer-$max_signal_layer
if {![grt::have_routes]} {
  error "the database holds no global routes"
}
set rules_step report
source flow/rules.tcl
source flow/trunk_hold.tcl

set held {}
foreach net [trunk_nets] {
  lappend held [hold_net $net 1]
}
puts "route: [llength $held] trunk nets held fixed"

# The router stops at zero violations or after its last pass.
detailed_route -output_drc $out_dir/5_route_drc.rpt -droute_end_iter 30 -verbose 1

foreach record $held {
  release_net $record
}
check_antennas -report_file $out_dir/5_route_antennas.txt
write_db $build_dir/5_route.odb
