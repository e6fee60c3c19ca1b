# Placement: timing-driven global placement, design repair, timing repair, detailed placement
source flow/platform.tcl

set out_dir $build_dir/place
file mkdir $out_dir

# Placement repairs setup only, so the slow corner alone is loaded; the fast corner joins with hold
# repair after the tree.
read_kit slow
read_db $build_dir/2_floorplan.odb
read_sdc flow/oce_func.sdc
set_kit_rc
set_kit_dont_use

# Test pins in the flow
# Under case analysis repair_design leaves the scan enable and test mode nets unbuffered, with
# 18,000 and 200 loads. The flow frees them and times them with no input delay, since both
# settle long before a capture edge; the sign-off modes hold them by case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay -clock core_clk 0 [get_ports {scan_en test_mode}]

set rules_step setup
source flow/rules.tcl

# Checks before placement
# check_setup lists unclocked registers, unconstrained endpoints, ports without delays, loops and
# clocks it cannot trace.
if {![check_setup -verbose]} {
  error "check_setup found problems in the constraints"
}
check_power_grid -net VDD
check_power_grid -net VSS

# Macros must lie inside the core, on the site grid, and apart from each other.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] ||
      ([$box xMin] - [$core xMin]) % $site_width} {
    error "macro [$inst getName] is not placed legally"
  }
  foreach other $macro_boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
        [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      error "macro [$inst getName] overlaps another"
    }
  }
  lappend macro_boxes $box
}

# Unstitched scan inputs
# Each scan flop's SI takes its own QN until the chains are stitched. Left on the tie net,
# repair_tie_fanout would give every SI a tie cell of its own, over 18,000 instances.
set tie_nets {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set scan_input [$inst findITerm SI]
  set net [$scan_input getNet]
  if {$net eq "NULL" || [$net getName] eq "scan_en"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} continue
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} continue
  dict set tie_nets [$net getName] $net
  $scan_input disconnect
  $scan_input connect $output
}
dict for {name net} $tie_nets {
  if {[llength [$net getITerms]] == 1} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# Port buffers
# The mapping buffers go first: placement buffers the nets again from their real lengths.
remove_buffers
buffer_ports -inputs -outputs

# Global placement
# The cells fill about 45% of the core left free by the macros and halos, so a target density of
# 0.52 spreads them over the whole band, the south strip and the corners included. At 0.60 they
# pack so tightly that the router's first pass leaves tens of thousands of violations, most of
# them on M2 at pin access.
# Routability-driven passes inflate the cells of congested bins on top of that.
# The CI stops after global placement and skips the timing-driven passes, whose rebuffering
# takes over an hour at 140,000 cells; it judges constraints and legality, not slack.
set stop_after_global [expr {[info exists ::env(OCE_STOP_AFTER)] && $::env(OCE_STOP_AFTER) eq "global"}]
if {$stop_after_global} {
  global_placement -density 0.52
  detailed_placement
} else {
  # One timing-driven pass, at 64% overflow, takes half the time of the default two.
  global_placement -timing_driven -routability_driven -density 0.52 \
    -timing_driven_net_reweight_overflow {64}
}
write_db $out_dir/3_global.odb
if {$stop_after_global} {
  estimate_parasitics -placement
  report_worst_slack -max
  exit
}

# Design repair
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_tie_fanout -separation 2 $tie_lo_cell/L
repair_tie_fanout -separation 2 $tie_hi_cell/H
detailed_placement

# Timing repair
estimate_parasitics -placement
# At this size a full pass over every failing endpoint runs for hours, so the repair covers the
# worst fifth of them.
repair_timing -setup -setup_margin 0 -repair_tns 20
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
write_db $build_dir/3_place.odb

# Reports
set report_file $out_dir/3_place_report.txt
set report [open $report_file w]
proc line {text} {
  global report
  puts $report $text
  puts $text
}

line [format "wns_slow_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
line [format "tns_slow_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
line [format "hold_wns_slow_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Cell counts and areas
set block [ord::get_db_block]
set counts [dict create all 0 taps 0 buffers 0 inverters 0 flops 0 clock_gates 0 slvt 0 lvt 0 rvt 0 logic 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  dict incr counts all
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts logic
  switch -glob $name {
    BUF* { dict incr counts buffers }
    INV* { dict incr counts inverters }
    SDF* - DFF* { dict incr counts flops }
    ICG* { dict incr counts clock_gates }
  }
  switch -glob $name {
    *_SL { dict incr counts slvt }
    *_L { dict incr counts lvt }
    *_R { dict incr counts rvt }
  }
}
dict for {key value} $counts {
  line "cells_$key $value"
}
line [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts slvt] / [dict get $counts logic]}]]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
line [format "cell_area_um2 %.1f" $cell_area]
line [format "macro_area_um2 %.1f" $macro_area]
line [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# Channel densities
# The gaps between the macros of the north row, each as standard cell area over its free area.
set row_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] == [$core yMax]} {
    lappend row_macros [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin]]
  }
}
set row_macros [lsort -integer -index 0 $row_macros]
set channels {}
for {set i 1} {$i < [llength $row_macros]} {incr i} {
  set left [lindex $row_macros [expr {$i - 1}] 1]
  set right [lindex $row_macros $i 0]
  if {$right - $left > 1000} {
    lappend channels [list $left $right [lindex $row_macros $i 2]]
  }
}
set channel_names {leaf_west node leaf_east}
foreach channel $channels name $channel_names {
  lassign $channel left right bottom
  set used 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x > $left && $x < $right && $y > $bottom} {
      set used [expr {$used + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
    }
  }
  set free [expr {[ord::dbu_to_microns [expr {$right - $left}]] * [ord::dbu_to_microns [expr {[$core yMax] - $bottom}]]}]
  line [format "channel_%s_um %.1f density_pct %.1f" $name [ord::dbu_to_microns [expr {$right - $left}]] \
    [expr {100 * $used / $free}]]
}
close $report

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $out_dir/3_place_setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/3_place_electrical.txt
report_design_area

# Picture
# Cell outlines, macro pins and block pins, drawn by KLayout from the DEF.
write_def $out_dir/3_place.def
set picture {
import os, sys
import klayout.db as db, klayout.lay as lay
lef_dir = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [lef_dir + name for name in sys.argv[3].split()]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.macro_resolution_mode = 1
view = lay.LayoutView()
for key, value in [("background-color", "#ffffff"), ("text-visible", "false"), ("grid-visible", "false"),
                   ("inst-visible", "false"), ("ghost-cells-visible", "false")]:
    view.set_config(key, value)
view.load_layout(sys.argv[1], options, True)
view.max_hier()
shown = {"OUTLINE": (0x3060d0, 1), "M4.PIN": (0xd02020, 0), "M5.PIN": (0xd02020, 0)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    name = properties.source.split()[0]
    properties.visible = name in shown
    if name in shown:
        properties.fill_color, properties.dither_pattern = shown[name]
        properties.frame_color = properties.fill_color
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
view.save_image(sys.argv[2], 1500, 1000)
}
set lef_names {}
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  lappend lef_names [file tail $lef]
}
exec -ignorestderr python3 - $out_dir/3_place.def $out_dir/3_place.png $lef_names << $picture
