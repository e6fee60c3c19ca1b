# Routing clean-up with nothing held (stage reroute)
#
# The route stage and the ECO rounds hold the clock trunk nets fixed as special wires while the
# detailed router runs (flow/trunk_hold.tcl). The router's own check does not judge a held
# net's shapes against the wires that it lays beside them: on the final database of closure pass
# 7 the sign-off command's layout check found 25 M3 corner-spacing, 64 M4 and 10 M5 spacing
# markers on the 141 windows it drew, and one short between a signal net and a trunk net, while
# every stage had reported zero router violations. With the trunk nets regular again, the
# router's check of one 20 by 20 um window of that database found 49 of its own, 25 of them
# between a trunk net and a signal net. This stage therefore runs the detailed router once more
# on the last ECO round's database with every net regular, so that it sees those violations and
# repairs them. Nets without a violation keep their wires.
source flow/platform.tcl

# Eight threads and as many malloc arenas (set by the Makefile), as in the route stage
set_thread_count 8

set in_db $build_dir/5_eco3.odb
if {[info exists ::env(OCE_REROUTE_IN)]} {
  set in_db $::env(OCE_REROUTE_IN)
}
set out_db $build_dir/5_reroute.odb
if {[info exists ::env(OCE_REROUTE_OUT)]} {
  set out_db $::env(OCE_REROUTE_OUT)
}
set out_dir [file dirname $out_db]/reroute
file mkdir $out_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $in_db
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    error "[$net getName] is special in $in_db: a held net was not released"
  }
}

# The router stops at zero violations or after its last pass.
detailed_route -output_drc $out_dir/5_reroute_drc.rpt -droute_end_iter 30 -verbose 1
set category [$block findMarkerCategory DRC]
set violations [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
puts "reroute: $violations router violations after the last pass"
check_antennas -report_file $out_dir/5_reroute_antennas.txt
write_db $out_db
if {$violations} {
  error "$violations router violations left in $out_db"
}
