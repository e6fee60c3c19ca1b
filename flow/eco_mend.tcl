# ECO mends that repair does not make, sourced by the ECO stage

# Nets of the test_mode tree: the port's net and every net behind a buffer reached from it
proc test_tree_nets {port} {
  set tree {}
  set frontier [list [get_nets $port]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      lappend tree $net
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $load]
        if {[regexp {^BUF} [get_property $cell ref_name]]} {
          lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
        }
      }
    }
    set frontier $next
  }
  return $tree
}

# Groups of at most max_loads load pins, each within a box of at most max_span um: the list is
# cut at the median of its longer side until both bounds hold. Each entry is {pin x y} in um.
proc load_groups {entries max_loads max_span} {
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $entries] <= $max_loads && max($dx, $dy) <= $max_span} {
    return [list $entries]
  }
  if {[llength $entries] < 2} {
    return [list $entries]
  }
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -real -index $axis $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $max_loads $max_span] \
    [load_groups [lrange $sorted $half end] $max_loads $max_span]]
}

# test_mode tree
# test_mode is a constant in both modes' constraints, so no repair looks at its net, and the tree
# stage buffers it on wires estimated from the placement. Once extracted, its nets of 40 to 100
# clock gate test inputs spread over 40 to 90 um read up to 2.5 times the estimated slew, while
# its nets of up to 20 loads stay under 135 ps. Each net of the tree with more than max_loads
# loads, or loads spread wider than max_span um, whose slowest load reads over slew_ps on the
# wires as they are now, gets a buffer per group of loads, placed at the group's centre. The port
# is freed from case analysis for the reading and held at 0 again afterwards. Returns the number
# of buffers inserted.
proc split_test_tree {port buffer_cell max_loads max_span slew_ps} {
  unset_case_analysis [get_ports $port]
  set slow {}
  foreach net [test_tree_nets $port] {
    set worst 0
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    if {$worst > $slew_ps} {
      lappend slow $net
    }
  }
  set_case_analysis 0 [get_ports $port]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inserted 0
  foreach net $slow {
    set entries {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
      set box [$inst getBBox]
      lappend entries [list [get_full_name $load] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    if {[llength $entries] < 2} continue
    set groups [load_groups $entries $max_loads $max_span]
    if {[llength $groups] < 2} continue
    set name [get_full_name $net]
    foreach group $groups {
      set pins [lmap entry $group {lindex $entry 0}]
      set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
      insert_buffer -buffer_cell $buffer_cell -net $name -load_pins $pins -location [list $x $y] \
        -buffer_name test_tree_$inserted -net_name test_tree_net_$inserted
      incr inserted
    }
  }
  return $inserted
}

# Hold endpoints that repair leaves
# repair_timing -hold can leave an endpoint that it cannot mend (RSZ-0064). Each one left, up to
# limit, gets a buffer in front of its data pin if the pin's setup slack allows margin_ps more,
# for up to three rounds, since a mended endpoint can uncover the next one. Returns the pins
# mended.
proc mend_hold {buffer_cell limit margin_ps} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mended {}
  for {set round 0} {$round < 3} {incr round} {
    set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count $limit \
      -endpoint_path_count 1]
    set changed 0
    foreach path $paths {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      # Pin properties are in the constraints' unit, ps
      set setup [get_property $pin slack_max]
      if {$setup < $margin_ps} {
        puts "eco: hold endpoint $name left, setup slack [format %.1f $setup] ps"
        continue
      }
      set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
      set index [llength $mended]
      insert_buffer -buffer_cell $buffer_cell -net [get_full_name [get_nets -of_objects $pin]] \
        -load_pins [list $name] -location [list [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}]] -buffer_name hold_mend_$index -net_name hold_mend_net_$index
      lappend mended $name
      incr changed
    }
    if {!$changed} break
  }
  return $mended
}
