# Clock tree, SRAM clock pins on the register tree, hold and setup repair
source flow/platform.tcl

set out_dir $build_dir/cts
file mkdir $out_dir

read_kit {slow fast}
read_db $build_dir/3_scan.odb
read_sdc flow/oce_func.sdc
set_kit_rc
set_kit_dont_use

# Test pins in the flow
# The shift enable stays free so that repair sees both the functional and the shift paths into
# each flop; as data it is constant in every sign-off mode, so its own hold is no check. The test
# mode, buffered at placement, is held at 0 again: the reset bypass is timed by the shift mode.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock core_clk 0 [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

set block [ord::get_db_block]

# SRAM clock pins off the tree builder
# On a macro tree of its own each SRAM would be clocked well ahead of the flops that feed it.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set driver [lindex [$net getBTerms] 0]
    }
    lappend macro_clocks [list $iterm $driver]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clocks] SRAM clock pins held off the tree"

# Tree
repair_clock_inverters
set clock_buffers [list BUFx4_ASAP7_75t_$primary_vt BUFx8_ASAP7_75t_$primary_vt BUFx12_ASAP7_75t_$primary_vt]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$primary_vt -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -balance_levels -repair_clock_nets
write_db $out_dir/4_tree_raw.odb

# SRAM clock pins on the register tree
# Each pin gets a buffer of its own beside it, driven from the net above the nearest leaf buffer
# that clocks flops below the pin's own clock source, so the SRAM is clocked with those flops.
proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set flops 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        # Dummy loads of the tree builder drive nothing.
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[string match SDFH* $master]} {
        incr flops
      }
    }
    if {$flops} {
      lappend leaves $current
    }
  }
  return $leaves
}

set sram_buffer 0
foreach entry $macro_clocks {
  lassign $entry iterm source
  set root [$source getNet]
  lassign [$iterm getAvgXY] found px py
  set best ""
  set best_distance 1e18
  foreach leaf [leaf_nets $root] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer below the clock of [[$iterm getInst] getName]"
  }
  set leaf_buffer [$best getInst]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_$sram_buffer]
  set net [odb::dbNet_create $block clknet_sram_$sram_buffer]
  incr sram_buffer
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {round($px)}] [expr {round($py)}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s on %s, beside %s (%.1f um away)" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$buffer getName] [$leaf_buffer getName] [ord::dbu_to_microns $best_distance]]
}
global_connect
set rules_step setup
source flow/rules.tcl

# Timing with the tree
set ::clock_tree_built 1
read_sdc flow/oce_func.sdc
unset_case_analysis [get_ports scan_en]
set_input_delay -clock core_clk 0 [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_clock_skew
puts [format "cts: before repair, setup %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
write_db $out_dir/4_tree.odb

# Repair
# Hold first at both corners, with a margin for the step from estimated to extracted wires; setup
# then covers the worst fifth of the failing endpoints, as at placement.
repair_timing -hold -hold_margin 10 -allow_setup_violations
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 20
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report [open $out_dir/4_cts_report.txt w]
foreach {name value} [list \
    wns_ps [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    hold_wns_ps [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    hold_tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
    instances [llength [$block getInsts]]] {
  puts $report [format "%s %.1f" $name $value]
  puts [format "cts: %s %.1f" $name $value]
}
close $report
report_clock_skew > $out_dir/4_cts_skew.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/4_cts_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/4_cts_hold.txt
write_db $build_dir/4_cts.odb
