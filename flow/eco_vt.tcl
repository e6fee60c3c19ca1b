# Threshold swap ECO on the routed database (stage eco4)
#
# A round of repair and routing (stages eco and eco2) loses some 20 to 40 ps of setup from its
# repaired figure to its routed one, since repair times the nets that it changes on placement
# estimates and the router then lays them otherwise. This stage changes no wire: it swaps cells on
# the failing setup paths to their SLVT twin, whose pins and outline are those of the cell it
# replaces, so the routed wires and their extracted parasitics stay valid and the timing read here
# is the timing of the database that it writes.
#
# A cell is swapped only where hold allows it: its output's hold slack must stay above the guard,
# and after each round every hold miss that the swaps made is undone cell by cell.
#
# Paths whose cells are all SLVT already are then served by useful skew: the clock gate in front
# of a failing endpoint takes a slower threshold flavour of the same outline and pins, which
# clocks its registers later, where their other paths allow it (below). This too changes no wire.
source flow/platform.tcl

set in_db $build_dir/5_mend.odb
if {[info exists ::env(OCE_VT_IN)]} {
  set in_db $::env(OCE_VT_IN)
}
set out_db $build_dir/5_eco4.odb
if {[info exists ::env(OCE_VT_OUT)]} {
  set out_db $::env(OCE_VT_OUT)
}
# Setup target against the margin constraints (10 ps more setup uncertainty on core_clk than the
# functional ones), hold guard at a swapped cell's output, and rounds
set setup_target 0.0
set hold_guard 15.0
set hold_floor 8.0
set rounds 12
set_thread_count 8

set out_tag [file rootname [file tail $out_db]]
set in_tag [file rootname [file tail $in_db]]
set out_dir [file dirname $out_db]/[string map {5_ {}} $out_tag]
file mkdir $out_dir
set start [clock seconds]
proc step {text} {
  puts [format "eco_vt: %s (%d s)" $text [expr {[clock seconds] - $::start}]]
}
step "$in_db to $out_db"

# Extracted parasitics, in a session of their own since the extractor rewrites the wires of the
# database that it works on (see the ECO stage's script)
set extract_script $out_dir/${in_tag}_extract.tcl
set script [open $extract_script w]
puts $script "read_db $in_db"
puts $script "define_process_corner -ext_model_index 0 X"
puts $script "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules"
puts $script "write_spef $out_dir/${in_tag}.spef"
close $script
exec openroad -no_init -exit $extract_script >@ stdout 2>@ stderr

# Timing of a database: the margin constraints, with the shift enable free and the crossings' and
# resets' hold checks restored, so that hold is judged as widely as in the ECO rounds, on the
# extracted wires. The same text times the written database in a fresh session.
set timing_script {
  read_kit {slow fast}
  read_db $db_file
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
  foreach corner {slow fast} {
    read_spef -corner $corner $spef_file
  }
  proc figures {} {
    return [dict create \
      wns [sta::time_sta_ui [sta::worst_slack_cmd max]] \
      tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
      setup_failing [sta::endpoint_violation_count max] \
      hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]] \
      hold_failing [sta::endpoint_violation_count min]]
  }
}
set db_file $in_db
set spef_file $out_dir/${in_tag}.spef
eval $timing_script
set block [ord::get_db_block]
set db [ord::get_db]

proc show {tag values} {
  step [format "%s: setup WNS %.1f ps, TNS %.1f ps, %d failing; hold WNS %.1f ps, %d failing" $tag \
    [dict get $values wns] [dict get $values tns] [dict get $values setup_failing] \
    [dict get $values hold_wns] [dict get $values hold_failing]]
}
set before [figures]
show $in_tag $before
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/${in_tag}_setup.txt

# Pin shapes of a master, to compare a cell with its twin
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# The master of the given name where it has the outline and pin shapes of master, or ""
proc same_footprint {master name} {
  global db
  set other [$db findMaster $name]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    return ""
  }
  if {[pin_shapes $other] ne [pin_shapes $master]} {
    return ""
  }
  return $other
}

# SLVT twin of a cell, or "" where it has none with the same outline and pins. Clock network cells
# and sequential cells are left alone here: the first would move the tree's arrivals (the clock
# gates get a step of their own below), the second its loads.
proc twin {inst} {
  global db
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base]} {
    return ""
  }
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return ""
  }
  if {[regexp {^(ICG|DFF|SDF|DHL|DLL|TIE|TAPCELL|FILLER|DECAP)} $base]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  return [same_footprint $master ${base}_ASAP7_75t_SL]
}

# Worst hold slack at a cell's outputs, in ps
proc output_hold {inst} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction==output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# A swap goes through the timer, which updates its graph along with the database. A cell undone
# for hold is not offered again.
proc swap {inst master} {
  replace_cell [get_cells [$inst getName]] $master
  if {[[$inst getMaster] getName] ne $master} {
    error "[$inst getName] did not become $master"
  }
}

# The worst path to each endpoint below the setup target
proc failing_paths {} {
  global setup_target
  return [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 1000 \
    -endpoint_path_count 1]
}

# Swaps each {cell master} entry and returns the {cell old-master} entries
proc swap_chosen {chosen} {
  set changed {}
  foreach entry $chosen {
    lassign $entry inst other
    set old [[$inst getMaster] getName]
    swap $inst [$other getName]
    lappend changed [list $inst $old]
  }
  return $changed
}

set swapped {}
set barred {}
set refused_hold 0
for {set round 1} {$round <= $rounds} {incr round} {
  set paths [failing_paths]
  if {![llength $paths]} {
    step "round $round: no setup path below $setup_target ps"
    break
  }
  set candidates {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq "NULL" || [dict exists $candidates [$inst getName]]} continue
      if {[dict exists $barred [$inst getName]]} continue
      set other [twin $inst]
      if {$other ne ""} {
        dict set candidates [$inst getName] [list $inst $other]
      }
    }
  }
  # Hold is read for every candidate before any swap: reading each cell's hold between swaps
  # leaves the timer's figures stale, while swaps made in a batch and read afterwards agree with a
  # fresh session.
  set chosen {}
  dict for {name entry} $candidates {
    lassign $entry inst other
    if {[output_hold $inst] < $hold_guard} {
      incr refused_hold
    } else {
      lappend chosen $entry
    }
  }
  set changed [swap_chosen $chosen]
  # Hold misses that the round made are undone, cell by cell from the miss's path
  set undone 0
  if {[llength $changed]} {
    set names [lmap entry $changed {[lindex $entry 0] getName}]
    set misses [find_timing_paths -path_delay min -slack_max $hold_floor -group_path_count 1000 \
      -endpoint_path_count 1]
    set back {}
    foreach path $misses {
      foreach point [get_property $path points] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]]
        set index [lsearch -exact $names [$inst getName]]
        if {$index >= 0} {
          dict set back [$inst getName] [lindex $changed $index]
        }
      }
    }
    dict for {name entry} $back {
      lassign $entry cell old
      swap $cell $old
      dict set barred $name 1
      incr undone
    }
    foreach entry $changed {
      lassign $entry inst old
      if {[[$inst getMaster] getName] ne $old} {
        lappend swapped [list [$inst getName] $old [[$inst getMaster] getName]]
      }
    }
  }
  show "round $round: [llength $paths] paths, [llength $changed] swapped, $undone undone for hold" [figures]
  if {[llength $changed] - $undone <= 0} {
    step "round $round: no cell left to swap"
    break
  }
}

# Capture clock gates slowed (useful skew)
# The swaps above leave paths whose cells are all SLVT already. Their endpoints' clock gates (leaf
# ICG cells in SLVT, each clocking up to 16 registers) have tens to hundreds of ps of setup slack on
# the paths that leave those registers, and 10 to 20 ps of hold at FF on the paths that reach them.
# A gate swapped to its LVT twin clocks its registers about 8 ps later at SS and 3 ps later at FF,
# and to its RVT twin about 21 and 8 ps later. So a gate of a failing endpoint takes the next slower
# flavour (SL to L, L to R) where every register behind it keeps 30 ps of setup slack beyond the
# target on the paths it starts, and enough hold beyond the floor on the paths it ends for the step:
# 4 ps to LVT, 7 ps more from LVT to RVT (the steps cost up to 3.5 and 6.5 ps of hold). The gates of
# registers on port paths are left alone, since the clocks check holds those near the mean arrival.
# After each round's swaps the gates are read again, and a gate is put back where hold at its
# registers fell under the floor, the setup slack of their outgoing paths under the target, or its
# output slew at SS over the cap. The session loads no TT view, so that cap stands in for the
# clock-pin limit of 60 ps at TT, which the sign-off's clocks check reads itself.
set gate_rounds 6
set gate_setup_room 30.0
set gate_hold_room {L 4.0 R 7.0}
set gate_slew_cap 75.0
set slower {SL L L R}

# A gate is named as in the database (brackets escaped), and the timer's objects are found from
# that name, as the swaps above do.
proc gate_output {gate} {
  return [get_pins -of_objects [get_cells $gate] -filter "direction==output"]
}

# Registers behind a gate's output, or {} where a load is not a register's clock pin
proc gate_registers {gate} {
  set registers {}
  foreach load [get_pins -of_objects [get_nets -of_objects [gate_output $gate]] -filter "direction==input"] {
    if {![get_property $load is_register_clock]} {
      return {}
    }
    lappend registers [get_cells -of_objects $load]
  }
  return $registers
}

# Worst setup slack into and out of a register (a timer object) and worst hold into it
proc register_slacks {register} {
  set into 1e9
  set out 1e9
  set hold 1e9
  foreach pin [get_pins -of_objects $register] {
    if {[get_property $pin is_register_clock]} continue
    if {[get_property $pin direction] eq "output"} {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $out} {
        set out $slack
      }
    } else {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $into} {
        set into $slack
      }
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack < $hold} {
        set hold $slack
      }
    }
  }
  return [dict create into $into out $out hold $hold]
}

# The same over a gate's registers, with the gate's slew
proc gate_figures {gate} {
  set worst [dict create into 1e9 out 1e9 hold 1e9]
  foreach register [gate_registers $gate] {
    dict for {key value} [register_slacks $register] {
      if {$value < [dict get $worst $key]} {
        dict set worst $key $value
      }
    }
  }
  return [dict replace $worst slew [get_property [gate_output $gate] slew_max]]
}

# Registers on port paths, found by walking the netlist from the ports through combinational cells
# to the first registers, not by path searches: searches with -from and -to leave the timer's later
# figures wrong, by over a nanosecond of setup WNS. scan_en and test_mode are held by case analysis
# in the functional mode, and the reset pins reach only their synchronizers there, so the walk
# leaves those four ports out; through the test-mode mux the reset pins would reach every register
# with a synchronous reset.
proc is_register {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      return 1
    }
  }
  return 0
}
# The registers that a walk from the nets reaches through combinational cells: forward from
# each net's loads to their outputs, or backward from its drivers to their inputs
proc walk_to_registers {nets forward} {
  set reach [expr {$forward ? "input" : "output"}]
  set onward [expr {$forward ? "output" : "input"}]
  set registers {}
  set walked {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction==$reach"] {
        set cell [get_cells -of_objects $pin]
        set name [get_property $cell full_name]
        if {[dict exists $walked $name]} continue
        dict set walked $name 1
        if {[is_register $cell]} {
          dict set registers $name 1
          continue
        }
        foreach other [get_pins -of_objects $cell -filter "direction==$onward"] {
          set net [get_nets -quiet -of_objects $other]
          if {[llength $net]} {
            lappend next $net
          }
        }
      }
    }
    set nets $next
  }
  return $registers
}
# A port's net, found through the database's block pin (a buffered port's net has another name)
proc port_net {port} {
  global block
  set name [get_property $port full_name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no block pin with a net for port $name"
  }
  set net [get_nets -quiet [[$bterm getNet] getName]]
  if {![llength $net]} {
    error "the timer has no net [[$bterm getNet] getName] of port $name"
  }
  return $net
}
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_property $port full_name] ni {scan_en test_mode core_rst_n fabric_rst_n}} {
    lappend inputs [port_net $port]
  }
}
set port_registers [dict merge [walk_to_registers $inputs 1] \
  [walk_to_registers [lmap port [all_outputs] {port_net $port}] 0]]
step "[dict size $port_registers] registers on port paths"
proc on_port_path {gate} {
  global port_registers
  foreach register [gate_registers $gate] {
    if {[dict exists $port_registers [get_property $register full_name]]} {
      return 1
    }
  }
  return 0
}

# Next slower twin of a clock gate with the same outline and pins, or ""
proc slower_gate {inst} {
  global db slower
  set master [$inst getMaster]
  if {![regexp {^(ICGx[0-9]+)_ASAP7_75t_(SL|L)$} [$master getName] -> base vt]} {
    return ""
  }
  return [same_footprint $master ${base}_ASAP7_75t_[dict get $slower $vt]]
}

# Clock gates in front of the endpoints of the paths, each with its slower twin
proc gate_candidates {paths} {
  global gates_barred
  set candidates {}
  foreach path $paths {
    set register [get_cells -of_objects [get_property $path endpoint]]
    foreach pin [get_pins -of_objects $register] {
      if {![get_property $pin is_register_clock]} continue
      foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {$inst eq "NULL"} continue
        set gate [$inst getName]
        if {[dict exists $candidates $gate] || [dict exists $gates_barred $gate]} continue
        set other [slower_gate $inst]
        if {$other eq "" || ![llength [gate_registers $gate]]} continue
        dict set candidates $gate [list $inst $other]
      }
    }
  }
  return $candidates
}

# Scan predecessors
# The hold that stops a gate can be on its registers' scan inputs (SI), which the shift paths reach
# straight from the QN of the chain's previous register, with no cell between, while their data
# inputs (D) keep ample hold. Such a predecessor register takes the next slower flavour too, which
# gives its QN more delay at FF, where the paths that leave it keep the same setup room as a gate's
# registers and its own inputs the hold room of the step. The gate is then offered again in the next
# round.
proc scan_predecessors {gate room} {
  global hold_floor
  set found {}
  foreach register [gate_registers $gate] {
    foreach pin [get_pins -of_objects $register -filter "direction==input"] {
      if {[get_property $pin is_register_clock]} continue
      set slack [get_property $pin slack_min]
      if {$slack eq "" || $slack >= $hold_floor + $room} continue
      # A short path into any other input than SI can't be lengthened here
      if {[get_property $pin lib_pin_name] ne "SI"} {
        return {}
      }
      foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        lappend found [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      }
    }
  }
  return $found
}

# Next slower twin of a scan register, or ""
proc slower_register {inst} {
  global slower
  set master [$inst getMaster]
  if {![regexp {^(SDFH[x0-9]+)_ASAP7_75t_(SL|L)$} [$master getName] -> base vt]} {
    return ""
  }
  return [same_footprint $master ${base}_ASAP7_75t_[dict get $slower $vt]]
}

# Worst setup slack out of a database register and worst hold into it
proc register_figures {inst} {
  return [register_slacks [get_cells [$inst getName]]]
}

set registers_swapped {}
set registers_barred {}
set gates_swapped {}
set gates_barred {}
set round 0
while {[incr round] <= $gate_rounds} {
  set paths [failing_paths]
  if {![llength $paths]} {
    step "gate round $round: no setup path below $setup_target ps"
    break
  }
  set candidates [gate_candidates $paths]
  # Every candidate is read before any swap, as for the cells above
  set chosen {}
  set predecessors {}
  set refused {setup 0 hold 0 port 0}
  dict for {gate entry} $candidates {
    lassign $entry inst other
    set values [gate_figures $gate]
    set step_vt [lindex [split [$other getName] _] end]
    if {[dict get $values out] < $setup_target + $gate_setup_room} {
      dict incr refused setup
    } elseif {[dict get $values hold] < $hold_floor + [dict get $gate_hold_room $step_vt]} {
      dict incr refused hold
      # The gate waits for its scan predecessors where they can take the step
      set waiting 0
      foreach register [scan_predecessors $gate [dict get $gate_hold_room $step_vt]] {
        set name [$register getName]
        if {[dict exists $registers_barred $name] || [dict exists $predecessors $name]} continue
        set twin [slower_register $register]
        if {$twin eq ""} continue
        set figures [register_figures $register]
        if {[dict get $figures out] < $setup_target + $gate_setup_room ||
            [dict get $figures hold] < $hold_floor + [dict get $gate_hold_room $step_vt]} {
          dict set registers_barred $name 1
          continue
        }
        dict set predecessors $name [list $register $twin]
        set waiting 1
      }
      if {$waiting} {
        continue
      }
    } elseif {[on_port_path $gate]} {
      dict incr refused port
    } else {
      lappend chosen $entry
      continue
    }
    dict set gates_barred $gate 1
  }
  step "gate round $round: [dict size $candidates] gates in front of failing endpoints;\
    refused for outgoing setup [dict get $refused setup], hold [dict get $refused hold],\
    port paths [dict get $refused port]"
  set changed [swap_chosen $chosen]
  set moved [swap_chosen [dict values $predecessors]]
  set undone 0
  sta::delays_invalid
  # A scan predecessor goes back where the paths that leave it or reach it lost too much
  foreach entry $moved {
    lassign $entry inst old
    set figures [register_figures $inst]
    if {[dict get $figures out] < $setup_target || [dict get $figures hold] < $hold_floor} {
      swap $inst $old
      dict set registers_barred [$inst getName] 1
    } else {
      lappend registers_swapped [list [$inst getName] $old [[$inst getMaster] getName]]
    }
  }
  foreach entry $changed {
    lassign $entry inst old
    set values [gate_figures [$inst getName]]
    if {[dict get $values hold] < $hold_floor || [dict get $values out] < $setup_target ||
        [dict get $values slew] > $gate_slew_cap} {
      lappend back $entry
    }
  }
  if {[info exists back]} {
    foreach entry $back {
      lassign $entry inst old
      swap $inst $old
      dict set gates_barred [$inst getName] 1
      incr undone
    }
    unset back
  }
  foreach entry $changed {
    lassign $entry inst old
    if {[[$inst getMaster] getName] ne $old} {
      lappend gates_swapped [list [$inst getName] $old [[$inst getMaster] getName]]
    }
  }
  # The timer reads every delay again before the round's figures, so that they can't be stale
  sta::delays_invalid
  show "gate round $round: [llength $paths] paths, [llength $changed] gates slowed, $undone put back,\
    [llength $moved] scan predecessors slowed" [figures]
  if {[llength $changed] - $undone <= 0 && ![llength $moved]} {
    step "gate round $round: no clock gate left to slow"
    break
  }
}

sta::delays_invalid
set after [figures]
write_db $out_db
step "wrote $out_db"

# The written database is timed again in a fresh session, and its figures must be those read here,
# within 0.05 ps: at 0.5 ps the comparison passes a fresh session timed on the parasitics of the
# ECO round before.
set check_script $out_dir/${out_tag}_timing.tcl
set script [open $check_script w]
puts $script "source flow/platform.tcl"
puts $script "set_thread_count 8"
puts $script [list set db_file $out_db]
# OCE_VT_CHECK_SPEF times the fresh session on other parasitics, to see the comparison fail.
set check_spef $spef_file
if {[info exists ::env(OCE_VT_CHECK_SPEF)]} {
  set check_spef $::env(OCE_VT_CHECK_SPEF)
}
puts $script [list set spef_file $check_spef]
puts $script $timing_script
puts $script {puts "fresh_figures [figures]"}
close $script
set fresh_log [exec openroad -no_init -exit $check_script 2>@ stderr]
if {![regexp {fresh_figures ([^\n]*)} $fresh_log -> fresh]} {
  error "the fresh timing session of $out_db printed no figures"
}
show "$out_tag, fresh session" $fresh
foreach key {wns tns hold_wns} {
  if {abs([dict get $fresh $key] - [dict get $after $key]) > 0.05} {
    error "$key reads [dict get $after $key] ps here and [dict get $fresh $key] ps in a fresh session"
  }
}
foreach key {setup_failing hold_failing} {
  if {[dict get $fresh $key] != [dict get $after $key]} {
    error "$key reads [dict get $after $key] here and [dict get $fresh $key] in a fresh session"
  }
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/${out_tag}_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/${out_tag}_hold.txt
set list [open $out_dir/${out_tag}_swaps.txt w]
puts $list "# Cells swapped to their SLVT twin by stage eco4 (flow/eco_vt.tcl): instance, from, to"
foreach entry $swapped {
  puts $list [join $entry " "]
}
puts $list "# Clock gates slowed to a higher threshold flavour: instance, from, to"
foreach entry $gates_swapped {
  puts $list [join $entry " "]
}
puts $list "# Scan predecessors slowed to a higher threshold flavour: instance, from, to"
foreach entry $registers_swapped {
  puts $list [join $entry " "]
}
close $list

set summary [open $out_dir/${out_tag}_summary.txt w]
puts $summary "# Against the margin constraints (10 ps more setup uncertainty on core_clk than sign-off)"
puts $summary [format "%-26s %12s %12s" "" "before" "after"]
foreach {key label} {wns "setup WNS (ps)" tns "setup TNS (ps)" hold_wns "hold WNS (ps)"} {
  puts $summary [format "%-26s %12.1f %12.1f" $label [dict get $before $key] [dict get $after $key]]
}
foreach {key label} {setup_failing "failing setup endpoints" hold_failing "failing hold endpoints"} {
  puts $summary [format "%-26s %12d %12d" $label [dict get $before $key] [dict get $after $key]]
}
puts $summary [format "%-26s %12s %12d" "cells swapped to SLVT" "" [llength $swapped]]
puts $summary [format "%-26s %12s %12d" "swaps refused for hold" "" $refused_hold]
puts $summary [format "%-26s %12s %12d" "clock gates slowed" "" [llength $gates_swapped]]
puts $summary [format "%-26s %12s %12d" "scan predecessors slowed" "" [llength $registers_swapped]]
close $summary
set summary [open $out_dir/${out_tag}_summary.txt]
puts [read -nonewline $summary]
close $summary
if {[dict get $after hold_failing] > [dict get $before hold_failing]} {
  error "the swaps left [dict get $after hold_failing] hold endpoints failing"
}
step done
