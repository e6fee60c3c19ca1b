# Timing ECO on the routed database
source flow/platform.tcl

set in_db $build_dir/5_route.odb
if {[info exists ::env(OCE_ECO_IN)]} {
  set in_db $::env(OCE_ECO_IN)
}
set out_db $build_dir/5_eco.odb
if {[info exists ::env(OCE_ECO_OUT)]} {
  set out_db $::env(OCE_ECO_OUT)
}
set sdc_file flow/oce_func.sdc
if {[info exists ::env(OCE_ECO_SDC)]} {
  set sdc_file $::env(OCE_ECO_SDC)
}
set threads 8
if {[info exists ::env(OCE_ECO_THREADS)]} {
  set threads $::env(OCE_ECO_THREADS)
}
set_thread_count $threads

# Reports are named after the databases, in a folder named after the output (eco for 5_eco.odb,
# eco2 for 5_eco2.odb)
set in_tag [file rootname [file tail $in_db]]
set out_tag [file rootname [file tail $out_db]]
set out_dir [file dirname $out_db]/[string map {5_ {}} $out_tag]
file mkdir $out_dir
set start [clock seconds]
proc step {text} {
  puts [format "eco: %s (%d s)" $text [expr {[clock seconds] - $::start}]]
}
step "$in_db to $out_db with $sdc_file, $threads threads"

# Extracted parasitics
# The extractor rewrites the wires of the database that it works on, and the detailed router then
# finds pins off their guides and breaks nets (DRT-0206), also in a database written afterwards.
# The routed database is therefore extracted in a session of its own, and the repaired one only
# once it has been written. The same SPEF is read for each corner, since the platform's rules
# have one extraction corner and a single read would leave the fast corner on estimates.
set rc_rules $platform_dir/rcx_patterns.rules
proc read_extracted {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

set extract_script $out_dir/${in_tag}_extract.tcl
set script [open $extract_script w]
puts $script "read_db $in_db"
puts $script "define_process_corner -ext_model_index 0 X"
puts $script "extract_parasitics -ext_model_file $rc_rules"
puts $script "write_spef $out_dir/${in_tag}.spef"
close $script
exec openroad -no_init -exit $extract_script >@ stdout 2>@ stderr

read_kit {slow fast}
read_db $in_db
set block [ord::get_db_block]

# The database replaces the LEF that read_kit read. A flavour with Liberty but no masters in the
# database crashes repair in its buffer search (after ORD-2056), so it stops the stage here.
foreach lef $cell_lefs {
  set library [file rootname [file tail $lef]]
  if {[[ord::get_db] findLib $library] eq "NULL"} {
    error "$in_db holds no $library masters"
  }
}

# Constraints as at global routing
set ::clock_tree_built 1
read_sdc $sdc_file
# The shift enable stays free so that hold repair also sees the shift paths, and the crossings
# between the clocks keep their hold checks because both clocks share one source in shift.
if {[llength [get_ports -quiet scan_en]]} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock core_clk 0 [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
} else {
  step "no scan_en port, shift paths not timed"
}
if {[llength [get_clocks -quiet core_clk]] && [llength [get_clocks -quiet fabric_clk]]} {
  unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
  unset_path_exceptions -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
} else {
  step "no core_clk and fabric_clk pair, no crossing hold checks restored"
}
# The reset pins keep their hold checks as well: in shift they are timed for hold from the
# tester's edge, which the synchronizers' first flops, reached without a buffer, miss by some
# 65 ps at the slow corner, while the functional constraints leave their hold false.
foreach port {core_rst_n fabric_rst_n} {
  if {[llength [get_ports -quiet $port]]} {
    unset_path_exceptions -hold -from [get_ports $port]
  }
}
set_propagated_clock [all_clocks]
set_kit_rc
set_kit_dont_use

set rules_step setup
source flow/rules.tcl

proc timing_figures {} {
  return [dict create \
    wns [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
    setup_failing [sta::endpoint_violation_count max] \
    hold_failing [sta::endpoint_violation_count min]]
}

proc report_timing {tag} {
  global out_dir
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/${tag}_setup.txt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/${tag}_hold.txt
  set figures [timing_figures]
  puts [format "eco: %s, setup WNS %.1f ps, TNS %.1f ps, %d failing; hold WNS %.1f ps, TNS %.1f ps, %d failing" \
    $tag [dict get $figures wns] [dict get $figures tns] [dict get $figures setup_failing] \
    [dict get $figures hold_wns] [dict get $figures hold_tns] [dict get $figures hold_failing]]
  return $figures
}

proc drc_markers {} {
  set category [[ord::get_db_block] findMarkerCategory DRC]
  if {$category eq "NULL"} {
    return 0
  }
  return [$category getMarkerCount]
}

read_extracted $out_dir/${in_tag}.spef
set before [report_timing $in_tag]
set violations_before [drc_markers]
step "routed database timed on extracted wires, $violations_before router violations recorded"

# Fill
set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill
  }
}
if {$fill} {
  remove_fillers
}
step "removed $fill fill cells"

# Netlist before repair
# Each signal net is known by its pins, with the master, location and orientation of their cells,
# so that any net whose pins changed or moved can be found again after repair and legalization.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set pins_before [net_pins]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Repair
# Routed nets keep their extracted parasitics, and the nets that repair changes are estimated
# from their placement. Estimated from their global routes instead, setup repair on the full
# design stops with RSZ-0074 (a net whose incremental global route reaches fewer pins than the
# net has) right after hold repair.
estimate_parasitics -placement
read_extracted $out_dir/${in_tag}.spef
global_route -start_incremental
source flow/eco_mend.tcl
# The test_mode tree is split where its extracted slew nears the limit (eco_mend.tcl), before the
# repairs, so that they time the new buffers.
set split [split_test_tree test_mode BUFx4f_ASAP7_75t_$primary_vt 16 20 240]
step "test_mode tree: $split buffers for groups of its slowest nets' loads"
# Slew and load on the extracted wires come first, so that hold and setup repair time the new
# buffers. A stop here keeps the netlist as far as it got, as for the repairs below.
if {[catch {repair_design -slew_margin 0 -cap_margin 0} message]} {
  step "slew repair stopped: $message"
}
step "slew repair done"
repair_timing -hold -hold_margin 10 -allow_setup_violations
step "hold repair done"
# The global router of a session that starts from a routed database holds the routes but not its
# own net structures, so removing a buffer stops it (GRT-0013, a net not present in FastRouteCore
# when merging). Setup repair runs without buffer removal for that reason.
# Rebuffering and gate cloning build their trees from the incremental global routes, and on the
# full design they stop there too (RSZ-0075, then RSZ-0074), so setup repair sizes and swaps
# cells and threshold flavours only.
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal -skip_buffering \
  -skip_gate_cloning
step "setup repair done"
set mended [mend_hold BUFx2_ASAP7_75t_$primary_vt 20 30]
step "hold endpoints left by repair and mended by a buffer: [llength $mended]"

# Legalization of new and resized cells
# Every other cell is locked for the placer and gets its own status back afterwards, so only the
# cells that repair added or resized move.
set added 0
set resized 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    incr added
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {![$inst isFixed]} {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
set removed [expr {[dict size $masters_before] - ([llength [$block getInsts]] - $added)}]
detailed_placement
foreach entry $locked {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
global_connect
check_placement -verbose
step "$added cells added, $resized resized and $removed removed by repair, legalized"

# Wires of changed nets
set pins_after [net_pins]
set rerouted 0
dict for {name terms} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
# Block pins off their layer's tracks
# The router reaches such a pin by an access point of its own (DRT-0422), and in an ECO it reads
# the stored wire at such a pin as open (DRT-0206). Those nets are routed anew.
# A trunk net is held fixed below and the router does not read its wire, so it keeps its wire.
set trunk_names [lmap net [trunk_nets] {$net getName}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  if {[$net getName] in $trunk_names} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set grid [$block findTrackGrid $layer]
      if {$grid eq "NULL"} continue
      if {[$layer getDirection] eq "VERTICAL"} {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set tracks [$grid getGridX]
      } else {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set tracks [$grid getGridY]
      }
      if {$centre ni $tracks && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
        step "[$bterm getName] lies off the [$layer getName] tracks, its net is routed anew"
      }
    }
  }
}

# On the full design the incremental routes of the changed nets end with congestion (GRT-0116),
# which would stop the stage before the detailed router takes them, so some congestion is allowed
# here and left to the detailed router and its violation count.
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/${out_tag}_congestion.rpt
step "$rerouted nets to route again, global routes updated"

# Detailed routing
# Incremental detailed routing on the routed database leaves thousands of violations around the
# changed nets and stops on pins without an access point (DRT-1231), also on nets that repair did
# not touch, and a second attempt in the same session keeps the first one's memory. So every
# signal net is routed again from its global route, as in the route stage: the changed nets have
# new global routes from the incremental global route above, the others keep theirs, and only the
# held clock trunk keeps its wires.
set end_iter 0
if {[info exists ::env(OCE_ECO_ROUTE_END_ITER)]} {
  set end_iter $::env(OCE_ECO_ROUTE_END_ITER)
}
# The clock trunk nets keep their wires: they are held fixed as special wires while the router
# runs (flow/trunk_hold.tcl), as in the route stage. A trunk net that lost its wire here is routed.
source flow/trunk_hold.tcl
set held {}
foreach net [trunk_nets] {
  if {[$net getWire] ne "NULL"} {
    lappend held [hold_net $net 1]
  }
}
step "[llength $held] trunk nets held fixed"
set cleared 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    lappend unguided [$net getName]
  }
}
# A net without a global route can't be routed from one
if {[llength $unguided]} {
  error "[llength $unguided] nets with pins to join have no global route: [lrange $unguided 0 9]"
}
step "wires of $cleared signal nets removed, every net to join has a global route"
set route_log $out_dir/${out_tag}_route.log
tee -file $route_log [list detailed_route -output_drc $out_dir/${out_tag}_drc.rpt -droute_end_iter $end_iter -verbose 1]
foreach record $held {
  release_net $record
}
check_antennas -report_file $out_dir/${out_tag}_antennas.txt
set violations_after [drc_markers]
step "detailed routing done, $violations_after router violations"

write_db $out_db
step "wrote $out_db"

# Timing after
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $out_dir/${out_tag}.spef
read_extracted $out_dir/${out_tag}.spef
set after [report_timing $out_tag]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/${out_tag}_electrical.txt

set summary [open $out_dir/${out_tag}_summary.txt w]
puts $summary [format "%-26s %12s %12s" "" "routed" "after ECO"]
foreach {key label} {wns "setup WNS (ps)" tns "setup TNS (ps)" hold_wns "hold WNS (ps)" \
    hold_tns "hold TNS (ps)"} {
  puts $summary [format "%-26s %12.1f %12.1f" $label [dict get $before $key] [dict get $after $key]]
}
foreach {key label} {setup_failing "failing setup endpoints" hold_failing "failing hold endpoints"} {
  puts $summary [format "%-26s %12d %12d" $label [dict get $before $key] [dict get $after $key]]
}
puts $summary [format "%-26s %12d %12d" "router violations" $violations_before $violations_after]
puts $summary [format "%-26s %12s %12d" "cells added" "" $added]
puts $summary [format "%-26s %12s %12d" "cells resized" "" $resized]
puts $summary [format "%-26s %12s %12d" "cells removed" "" $removed]
puts $summary [format "%-26s %12s %12d" "nets with new global routes" "" $rerouted]
close $summary
set summary [open $out_dir/${out_tag}_summary.txt]
puts [read -nonewline $summary]
close $summary
step done
