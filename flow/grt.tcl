# Global routing, with the clock trunks on M6 and M7
source flow/platform.tcl

set out_dir $build_dir/route
file mkdir $out_dir

read_kit {slow fast}
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc flow/oce_func.sdc
unset_case_analysis [get_ports scan_en]
set_input_delay -clock core_clk 0 [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
set_propagated_clock [all_clocks]
set_kit_rc
set_kit_dont_use

proc report_worst {step} {
  puts [format "grt: after %s, setup %.1f ps (TNS %.1f ns), hold %.1f ps" $step \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd max]] / 1000.0}] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Guides of the given nets below M6 that are longer than one routing tile (pin access stacks
# are single tiles)
proc trunk_guides_off_layer {nets} {
  set gcell_x [[[ord::get_db_block] getGCellGrid] getGridX]
  set gcell [expr {[lindex $gcell_x 1] - [lindex $gcell_x 0]}]
  set count 0
  foreach net $nets {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[[$guide getLayer] getRoutingLevel] < 6 && max([$box dx], [$box dy]) > $gcell} {
        incr count
      }
    }
  }
  return $count
}

set rules_step setup
source flow/rules.tcl

# Layer adjustment
# Pin access takes much of M2 and M3 before any net is routed: with 30% and 20% kept free there,
# most of the detailed router's violations fall on M2 (end-of-line keep-out, shorts, spacing)
# while M5 stays nearly empty. Half of M2 and a third of M3 are kept free, which moves the long
# runs up to M4 and M5.
set_global_routing_layer_adjustment M2-M7 0.10
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
global_route -congestion_iterations 30 -congestion_report_file $out_dir/5_global_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst "global route"

# Slew and load repair
# Placement repairs slew on wires estimated from the placement, and the routed wires are longer,
# so over a thousand pins go over the 320 ps slew limit at the slow corner, the worst behind
# placement buffers with some 70 loads. Repair on the global routes, with a margin for the step
# to extracted wires, comes before setup repair so that the new buffers are timed there.
repair_design -slew_margin 20 -cap_margin 20
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/5_global_electrical.txt
report_worst "slew repair"

# Setup repair
# At global routing the worst paths lose about 100 ps against the tree stage's estimate. Repair
# here touches no routed wire, where an ECO on the routed database changes thousands of nets for
# the router. Sizing, pin swaps and threshold swaps come first; buffering and gate cloning then
# run alone, since on incremental global routes they can stop the resizer (RSZ-0074), and a stop
# there keeps the sized netlist.
repair_timing -setup -setup_margin 0 -repair_tns 100 \
  -skip_buffer_removal -skip_buffering -skip_gate_cloning
report_worst "sizing"
if {[catch {repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal} message]} {
  puts "grt: buffering repair stopped: $message"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/5_global_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst "setup repair"

# Figures and paths at global routing, before the trunks are routed again below (the router then
# holds only the trunks' routes, so later estimates would miss every other net)
set report [open $out_dir/5_global_report.txt w]
foreach {name value} [list \
    wns_ps [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    hold_wns_ps [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    hold_tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
    instances [llength [[ord::get_db_block] getInsts]]] {
  puts $report [format "%s %.1f" $name $value]
  puts [format "grt: %s %.1f" $name $value]
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/5_global_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/5_global_hold.txt

# Trunks on M6 and M7
# The router gives the clock range only to clock nets without a register clock pin, and a clock
# gate's clock pin is one, so the nets into the leaf clock gates take the signal range and run
# below M6. The trunk nets are routed again on their own with M2 to M5 closed, which leaves them
# only the pin access stacks below M6, and every other net keeps its guides.
set trunks [trunk_nets]
set before [trunk_guides_off_layer $trunks]
set names {}
foreach net $trunks {
  lappend names [$net getName]
}
set_nets_to_route $names
set_global_routing_layer_adjustment M2-M5 1.0
global_route -congestion_report_file $out_dir/5_global_congestion_trunk.rpt -verbose
set after [trunk_guides_off_layer $trunks]
puts $report "trunk_guides_below_m6 $after"
close $report
puts "grt: [llength $trunks] trunk nets, trunk guides below M6 longer than one tile $before, then $after"
if {$after} {
  error "$after trunk guides below M6 after the trunk route"
}
write_db $build_dir/5_global.odb
