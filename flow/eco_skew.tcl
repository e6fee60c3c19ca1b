# Skew and repair ECO on the threshold swap's database (stage eco5, placement part)
#
# The threshold swap (stage eco4) leaves setup paths whose cells are all SLVT, and clock gates in
# front of their endpoints that it cannot slow, because a slower flavour takes too much hold from
# their registers' scan inputs (SI), which the chain reaches straight from the previous register's
# QN. Those registers' data inputs (D) keep about 75 to 110 ps of hold at FF, and the paths that
# leave them 25 to 550 ps of setup. This stage therefore clocks such a gate later by buffers in
# front of its clock pin, and lets hold repair lengthen the scan paths that then miss hold. It also
# repairs the data slew that the reroute and the mend stage leave over the limit. Each change is
# legalized with every other cell locked, and only the nets whose pins changed or moved lose their
# wiring: flow/eco5.sh then routes them in incremental sessions (flow/reroute.sh), so that every
# other net keeps its routed wire and its extracted parasitics, and the timing read here on them
# stays true after routing.
#
# Environment: OCE_SKEW_IN (routed database), OCE_SKEW_OUT (database with the changed nets'
# global routes and no wiring), OCE_SKEW_DIR (reports), OCE_SKEW_STOP=repair (a trial: stop
# after the repairs and write nothing) or OCE_SKEW_STOP=report (time the input on its extracted
# wires, write the reports and stop: flow/eco5.sh times the routed result so).
source flow/platform.tcl

set in_db $build_dir/5_eco4.odb
if {[info exists ::env(OCE_SKEW_IN)]} {
  set in_db $::env(OCE_SKEW_IN)
}
set out_db $build_dir/eco5/5_skew.odb
if {[info exists ::env(OCE_SKEW_OUT)]} {
  set out_db $::env(OCE_SKEW_OUT)
}
set out_dir $build_dir/eco5
if {[info exists ::env(OCE_SKEW_DIR)]} {
  set out_dir $::env(OCE_SKEW_DIR)
}
set stop ""
if {[info exists ::env(OCE_SKEW_STOP)]} {
  set stop $::env(OCE_SKEW_STOP)
  if {$stop ni {repair report}} {
    error "OCE_SKEW_STOP is repair or report, not '$stop'"
  }
}
file mkdir $out_dir
set_thread_count 8
set start [clock seconds]
proc step {text} {
  puts [format "eco_skew: %s (%d s)" $text [expr {[clock seconds] - $::start}]]
}
step "$in_db to $out_db"

# Setup target against the margin constraints (10 ps more setup uncertainty on core_clk than the
# functional ones); setup slack to which the paths leaving a gate's registers may fall, since the
# threshold swap that follows the skew rounds repairs such paths where they still hold LVT or RVT
# cells; delay of one skew buffer at SS, for the count of buffers that a gate takes in a round;
# rounds
set setup_target 0.0
set out_room -20.0
set skew_cell BUFx2_ASAP7_75t_R
set buffer_step 13.0
set max_buffers 4
set skew_rounds 4
set hold_margin 10.0

# Extracted parasitics, in a session of their own since the extractor rewrites the wires of the
# database that it works on (see the ECO stage's script)
set in_tag [file rootname [file tail $in_db]]
set spef_file $out_dir/${in_tag}.spef
set extract_script $out_dir/${in_tag}_extract.tcl
set script [open $extract_script w]
puts $script "read_db $in_db"
puts $script "define_process_corner -ext_model_index 0 X"
puts $script "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules"
puts $script "write_spef $spef_file"
close $script
exec openroad -no_init -exit $extract_script >@ stdout 2>@ stderr

# Timing as in the threshold swap stage: the margin constraints, with the shift enable free and
# the crossings' and resets' hold checks restored
read_kit {slow fast}
read_db $in_db
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_sdc flow/oce_func_margin.sdc
unset_case_analysis [get_ports scan_en]
set_input_delay -clock core_clk 0 [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
unset_path_exceptions -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
foreach port {core_rst_n fabric_rst_n} {
  unset_path_exceptions -hold -from [get_ports $port]
}
set_propagated_clock [all_clocks]
set_kit_rc
set_kit_dont_use
set rules_step setup
source flow/rules.tcl

proc figures {} {
  return [dict create \
    wns [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    setup_failing [sta::endpoint_violation_count max] \
    hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    hold_failing [sta::endpoint_violation_count min]]
}
proc show {tag values} {
  step [format "%s: setup WNS %.1f ps, TNS %.1f ps, %d failing; hold WNS %.1f ps, %d failing" $tag \
    [dict get $values wns] [dict get $values tns] [dict get $values setup_failing] \
    [dict get $values hold_wns] [dict get $values hold_failing]]
}
proc slew_violators {} {
  return [sta::max_slew_violation_count]
}

# Routed nets keep their extracted parasitics, and the nets that the ECO changes are estimated
# from their placement (as in the ECO stage)
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $spef_file
}
set before [figures]
show $in_tag $before
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/${in_tag}_setup.txt
report_check_types -max_slew -max_capacitance -violators > $out_dir/${in_tag}_electrical.txt
step "$in_tag: [slew_violators] pins over their slew limit"
if {$stop eq "report"} {
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/${in_tag}_hold.txt
  set summary [open $out_dir/${in_tag}_summary.txt w]
  puts $summary "# $in_tag on its extracted wires, against the margin constraints (10 ps more setup uncertainty on core_clk than sign-off)"
  foreach {key label} {wns "setup WNS (ps)" tns "setup TNS (ps)" hold_wns "hold WNS (ps)"} {
    puts $summary [format "%-26s %12.1f" $label [dict get $before $key]]
  }
  foreach {key label} {setup_failing "failing setup endpoints" hold_failing "failing hold endpoints"} {
    puts $summary [format "%-26s %12d" $label [dict get $before $key]]
  }
  puts $summary [format "%-26s %12d" "pins over the slew limit" [slew_violators]]
  close $summary
  step "report written"
  exit
}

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

# Netlist before the ECO: each signal net by its pins, with the master, location and orientation
# of their cells (as in the ECO stage)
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
global_route -start_incremental

# Clock gates in front of failing endpoints, each with the worst slack of its endpoints
proc failing_gates {} {
  global setup_target
  set paths [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 1000 \
    -endpoint_path_count 1]
  set gates {}
  foreach path $paths {
    set register [get_cells -of_objects [get_property $path endpoint]]
    set slack [get_property $path slack]
    foreach pin [get_pins -of_objects $register] {
      if {![get_property $pin is_register_clock]} continue
      foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        set cell [get_cells -of_objects $driver]
        if {![string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} continue
        set gate [get_full_name $cell]
        if {![dict exists $gates $gate] || [dict get $gates $gate] > $slack} {
          dict set gates $gate $slack
        }
      }
    }
  }
  return $gates
}

# Registers behind a gate's output, or {} where a load is not a register's clock pin
proc gate_registers {gate} {
  set output [get_pins -of_objects [get_cells $gate] -filter "direction==output"]
  set registers {}
  foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
    if {![get_property $load is_register_clock]} {
      return {}
    }
    lappend registers [get_cells -of_objects $load]
  }
  return $registers
}

# Worst setup slack of the paths that leave a gate's registers, in ps
proc outgoing_setup {gate} {
  set worst 1e9
  foreach register [gate_registers $gate] {
    foreach pin [get_pins -of_objects $register -filter "direction==output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Skew buffers: a gate whose endpoints miss the target takes as many buffers in front of its
# clock pin as its worst miss asks for, and no more than the setup of its registers' outgoing
# paths allows, beyond the room. Each new net is a clock net. A gate that can't take one is not
# offered again.
set skew_count 0
set skewed {}
for {set round 1} {$round <= $skew_rounds} {incr round} {
  set gates [failing_gates]
  set chosen {}
  dict for {gate slack} $gates {
    if {![llength [gate_registers $gate]]} continue
    set wanted [expr {int(ceil(($setup_target - $slack) / $buffer_step))}]
    set allowed [expr {int(floor(([outgoing_setup $gate] - $out_room) / $buffer_step))}]
    set count [expr {min($wanted, $allowed, $max_buffers - ([dict exists $skewed $gate] ? [dict get $skewed $gate] : 0))}]
    if {$count > 0} {
      lappend chosen [list $gate $count]
    }
  }
  if {![llength $chosen]} {
    step "skew round $round: no gate left to delay"
    break
  }
  set added 0
  foreach entry $chosen {
    lassign $entry gate count
    set inst [sta::sta_to_db_inst [get_cells $gate]]
    if {$inst eq "NULL"} {
      error "no instance $gate in the database"
    }
    lassign [$inst getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      set name oce_skew_$skew_count
      insert_buffer -buffer_cell $skew_cell -load_pins [get_pins $gate/CLK] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name \
        -net_name ${name}_clk
      set net [[$inst findITerm CLK] getNet]
      $net setSigType CLOCK
      incr skew_count
      incr added
    }
    dict incr skewed $gate $count
  }
  sta::delays_invalid
  show "skew round $round: [llength $chosen] gates, $added buffers" [figures]
}
step "[dict size $skewed] gates delayed by $skew_count buffers"

# Threshold swap on the paths that still miss, the outgoing paths of delayed registers among them.
# A swap keeps a cell's outline and pins; hold repair below mends what the swaps take from hold.
repair_timing -setup -setup_margin 5 -sequence vt_swap
sta::delays_invalid
show "after the threshold swap" [figures]

# Nets whose far loads see more slew than the limit although their driver meets it, which slew
# repair leaves alone (a BUFx10 with some 50 loads, for one). The loads over a share of the limit
# get a buffer of their own, placed at their centre.
set split_share 0.8
set split_cell BUFx6f_ASAP7_75t_SL
set split_count 0
set split_nets {}
report_check_types -max_slew -violators > $out_dir/slew_before_split.txt
set file [open $out_dir/slew_before_split.txt]
foreach line [split [read $file] "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin] || [get_property $pin direction] ne "input"} continue
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net]} {
    dict set split_nets [get_full_name $net] 1
  }
}
close $file
dict for {name _} $split_nets {
  set net [get_nets $name]
  set limit 1e9
  set far {}
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    set slew [get_property $load slew_max]
    if {$slew > [expr {$split_share * 320.0}]} {
      lappend far $load
    }
  }
  if {[llength $far] < 2} continue
  set sx 0.0
  set sy 0.0
  foreach load $far {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
    lassign [$inst getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength $far]
  insert_buffer -buffer_cell $split_cell -load_pins $far \
    -location [list [expr {$sx / $n / 1000.0}] [expr {$sy / $n / 1000.0}]] \
    -buffer_name oce_split_$split_count -net_name oce_split_${split_count}_net
  step "net $name: $n far loads split off"
  incr split_count
}
sta::delays_invalid

# Slew and load, then hold with the new clock arrivals (the scan inputs behind delayed gates)
set slew_before [slew_violators]
if {[catch {repair_design -slew_margin 0 -cap_margin 0} message]} {
  step "slew repair stopped: $message"
}
step "slew repair: $slew_before pins over the limit before, [slew_violators] after"
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
sta::delays_invalid
set repaired [figures]
show "after hold repair" $repaired
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/repaired_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/repaired_hold.txt
if {$stop eq "repair"} {
  step "trial: stopped after the repairs"
  exit
}

# Legalization of new and resized cells, every other cell locked (as in the ECO stage)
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
detailed_placement
foreach entry $locked {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
global_connect
check_placement -verbose
step "$added cells added and $resized resized, legalized"

# Wires of changed nets
set pins_after [net_pins]
set changed {}
dict for {name terms} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend changed $name
}
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/congestion.rpt
set unguided {}
foreach name $changed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    lappend unguided $name
  }
}
if {[llength $unguided]} {
  error "[llength $unguided] changed nets have no global route: [lrange $unguided 0 9]"
}
set list [open $out_dir/changed_nets.txt w]
puts $list "# Nets whose pins changed or moved in stage eco5 (flow/eco_skew.tcl), routed again"
puts $list [join $changed "\n"]
close $list
set list [open $out_dir/skew_buffers.txt w]
puts $list "# Clock gates delayed by stage eco5 (flow/eco_skew.tcl): instance, buffers of $skew_cell"
dict for {gate count} $skewed {
  puts $list "$gate $count"
}
close $list
step "[llength $changed] nets to route again, global routes updated"
write_db $out_db
step "wrote $out_db"
