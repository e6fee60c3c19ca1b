# Clock tree, SRAM clock pins on the register tree, hold and setup repair
source flow/platform.tcl

set out_dir $build_dir/cts
file mkdir $out_dir

# Clock cells are SLVT: with placement estimates at the slow corner, LVT clock cells give about
# 490 ps of insertion, and SLVT ones with stronger tree buffers and 50 um leaf clusters about
# 375 ps with some 60 ps of skew.
set clock_vt SL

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
# In shift both clocks come from one source, so the crossing paths need hold there. Timed here as
# if the functional clocks were synchronous, they get hold repair with the rest.
unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
unset_path_exceptions -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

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

# Leaf drivers
# Every flop takes its clock from a leaf driver beside it: a copy of its clock gate where the
# flop is gated, a buffer where it is not. The tree builder then works only above the leaf
# drivers, so gated and free flops sit at the same depth and no gate carries a subtree.
set dbu [$block getDbUnitsPerMicron]
set leaf_size 16
set leaf_span [expr {24 * $dbu}]
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_$clock_vt]
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$clock_vt]

# Groups of at most leaf_size sinks within leaf_span (half perimeter), by halving the longer side
proc split_sinks {sinks} {
  global leaf_size leaf_span
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $leaf_size && $dx + $dy <= $leaf_span)} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]]
}

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend sinks [list $iterm [expr {round($x)}] [expr {round($y)}]]
  }
  return $sinks
}

proc place_at_centre {inst group} {
  set xs [lmap sink $group {lindex $sink 1}]
  set ys [lmap sink $group {lindex $sink 2}]
  set master [$inst getMaster]
  set x [expr {round(([tcl::mathop::+ {*}$xs] / [llength $xs]) - [$master getWidth] / 2)}]
  set y [expr {round(([tcl::mathop::+ {*}$ys] / [llength $ys]) - [$master getHeight] / 2)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc move_sinks {group net} {
  foreach sink $group {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
}

set gates 0
set gate_copies 0
set leaf_buffers 0
foreach port {core_clk fabric_clk} {
  set root [[$block findBTerm $port] getNet]
  set free {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      # Clock gate and its copies
      incr gates
      $inst swapMaster $gate_master
      set gated [[$inst findITerm GCLK] getNet]
      set sinks [clock_sinks $gated]
      if {![llength $sinks]} continue
      set groups [split_sinks $sinks]
      place_at_centre $inst [lindex $groups 0]
      foreach group [lrange $groups 1 end] {
        set copy [odb::dbInst_create $block $gate_master [$inst getName]_leaf_$gate_copies]
        set net [odb::dbNet_create $block [$gated getName]_leaf_$gate_copies]
        $net setSigType CLOCK
        incr gate_copies
        foreach pin {CLK ENA SE} {
          [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        [$copy findITerm GCLK] connect $net
        move_sinks $group $net
        place_at_centre $copy $group
      }
    } elseif {[regexp {^(SDFH|DFF|DLL|DHL)} $master]} {
      lassign [$iterm getAvgXY] found x y
      lappend free [list $iterm [expr {round($x)}] [expr {round($y)}]]
    } else {
      error "$port drives [$inst getName] ($master), which is neither a flop nor a clock gate"
    }
  }

  # Leaf buffers of the free flops
  foreach group [split_sinks $free] {
    set buffer [odb::dbInst_create $block $leaf_master clkleaf_$leaf_buffers]
    set net [odb::dbNet_create $block clknet_leaf_$leaf_buffers]
    $net setSigType CLOCK
    incr leaf_buffers
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    move_sinks $group $net
    place_at_centre $buffer $group
  }
}
puts "cts: $gates clock gates with $gate_copies copies, $leaf_buffers leaf buffers"
global_connect
detailed_placement

# The copies multiply the fanout of each enable, so the enable nets are buffered before the tree.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement

# Scan order by leaf driver
# Within each chain, flops of one leaf driver follow each other, so that most shift paths run
# between flops clocked by the same driver and need no hold buffers. The groups keep the order of
# the stitched serpentine, a synchronizer pair stays one unit, and chain 7 keeps its fabric tail
# behind the lockup latch.
proc leaf_driver {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  return [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
}

proc scan_units {names} {
  set units {}
  for {set i 0} {$i < [llength $names]} {incr i} {
    set name [lindex $names $i]
    if {[regexp {(^|\.)first(\\\[[0-9]+\\\])?\$} $name]} {
      lappend units [list $name [lindex $names [incr i]]]
    } else {
      lappend units [list $name]
    }
  }
  return $units
}

proc leaf_order {names} {
  global block
  set first_seen [dict create]
  set keyed {}
  foreach unit [scan_units $names] {
    set driver [leaf_driver [$block findInst [lindex $unit end]]]
    if {![dict exists $first_seen $driver]} {
      dict set first_seen $driver [dict size $first_seen]
    }
    lappend keyed [list [dict get $first_seen $driver] $unit]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend ordered {*}[lindex $entry 1]
  }
  return $ordered
}

# Connects each flop's scan input to the one before it, and returns the last flop's output net.
proc stitch {names net} {
  global block old_scan_nets
  foreach name $names {
    set inst [$block findInst $name]
    set scan_input [$inst findITerm SI]
    lappend old_scan_nets [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
  }
  return $net
}

set chain_file [open $build_dir/scan/chains.txt]
set chains [dict create]
foreach line [split [read $chain_file] "\n"] {
  if {[regexp {^chain (\d+)} $line -> chain]} {
    dict set chains $chain {}
  } elseif {[string trim $line] ne ""} {
    dict lappend chains $chain [string trim $line]
  }
}
close $chain_file

set old_scan_nets {}
set list [open $out_dir/chains.txt w]
dict for {chain names} $chains {
  set lockup [lsearch -exact $names scan_lockup]
  set core [expr {$lockup < 0 ? $names : [lrange $names 0 [expr {$lockup - 1}]]}]
  set tail [expr {$lockup < 0 ? {} : [lrange $names [expr {$lockup + 1}] end]}]
  set core [leaf_order $core]
  set tail [leaf_order $tail]
  set net [stitch $core [$block findNet scan_in_$chain]]
  set order $core
  if {$lockup >= 0} {
    set latch [$block findInst scan_lockup]
    [$latch findITerm D] disconnect
    [$latch findITerm D] connect $net
    set net [stitch $tail [[$latch findITerm Q] getNet]]
    lappend order scan_lockup {*}$tail
  }
  set out_input [[$block findInst scan_out_buffer_$chain] findITerm A]
  $out_input disconnect
  $out_input connect $net
  puts $list "chain $chain [llength $order]"
  foreach name $order {
    puts $list "  $name"
  }
}
close $list

# Buffers left without loads on the former shift paths go.
set removed 0
foreach net [lsort -unique $old_scan_nets] {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set inst [$driver getInst]
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $upstream
  }
}
puts "cts: scan chains reordered by leaf driver, $removed buffers on former shift paths removed"

# Tree above the leaf drivers
# Only the two root nets are listed, so the builder drives the leaf drivers and builds nothing
# below them. The nets down to the leaf drivers are the trunks, which the global router keeps on
# M6 and M7, so their wire is estimated on M6.
set_wire_rc -clock -layer M6
estimate_parasitics -placement
repair_clock_inverters
# Leaf clusters of 80 um put up to 65 ps of wire behind their buffers, so they span 50 um.
set clock_buffers [list BUFx8_ASAP7_75t_$clock_vt BUFx12_ASAP7_75t_$clock_vt BUFx16f_ASAP7_75t_$clock_vt]
clock_tree_synthesis -clk_nets {core_clk fabric_clk} -root_buf BUFx16f_ASAP7_75t_$clock_vt \
  -buf_list $clock_buffers -sink_clustering_enable -sink_clustering_size 20 \
  -sink_clustering_max_diameter 50 -balance_levels

# Trunk from the clock pin
# The builder puts its root buffer at the centre of the sinks, about 250 um from the southwest
# pin, and the port's driver then drives that wire (112 ps at the slow corner). A buffer at the
# pin and repeaters every 80 um or so along the way take its place.
proc pin_trunk {port} {
  global block dbu clock_vt
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$clock_vt]
  set net [[$block findBTerm $port] getNet]
  set root [[lindex [$net getITerms] 0] getInst]
  set pin_box [[$block findBTerm $port] getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {[$pin_box yMax] + 2 * $dbu}]
  lassign [$root getLocation] rx ry
  set length [expr {abs($rx - $px) + abs($ry - $py)}]
  set stages [expr {max(1, int(ceil($length / (80.0 * $dbu))))}]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set driven $net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $master clkbuf_${port}_trunk_$stage]
    set next [odb::dbNet_create $block clknet_${port}_trunk_$stage]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $driven
    [$buffer findITerm Y] connect $next
    set x [expr {round($px + ($rx - $px) * double($stage) / $stages)}]
    set y [expr {round($py + ($ry - $py) * double($stage) / $stages)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set driven $next
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $driven
  }
  puts [format "cts: %s trunk of %d buffers over %.0f um" $port $stages [ord::dbu_to_microns $length]]
}
pin_trunk core_clk
global_connect
detailed_placement
write_db $out_dir/4_tree_raw.odb

# SRAM clock pins on the register tree
# Each pin gets a buffer of its own beside it, driven from the tree one level above the nearest
# leaf driver (buffer or clock gate) below the pin's own clock source. Driven at the leaf
# drivers' level, the SRAMs would be the latest sinks of the tree, about 80 ps later at the slow
# corner than one level up, because the buffer sits up to 50 um from its leaf net at the macro pin.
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
      if {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
        # Dummy loads of the tree builder drive nothing.
        set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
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
  set leaf_input [$leaf_buffer findITerm A]
  if {$leaf_input eq "NULL"} {
    set leaf_input [$leaf_buffer findITerm CLK]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_$clock_vt] clkbuf_sram_$sram_buffer]
  set net [odb::dbNet_create $block clknet_sram_$sram_buffer]
  incr sram_buffer
  set tap [$leaf_input getNet]
  set upper [$tap getFirstOutput]
  if {$upper ne "NULL" && [[$upper getInst] findITerm A] ne "NULL"} {
    set tap [[[$upper getInst] findITerm A] getNet]
  }
  [$buffer findITerm A] connect $tap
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
unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
unset_path_exceptions -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Fabric tree against the core tree
# In shift the tester drives both clock pins from one source, so the fabric flops must be clocked
# with the core flops. A chain of the tree's own buffers at the fabric_clk pin adds the difference
# of the mean arrivals at the slow corner, and scales with the core tree across corners.
set core_mean [mean_clock_arrival core_clk slow]
set fabric_mean [mean_clock_arrival fabric_clk slow]
set fabric_root [[$block findBTerm fabric_clk] getNet]
set chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$clock_vt]
set pin_box [[$block findBTerm fabric_clk] getBBox]
proc add_chain_buffer {stage} {
  global block fabric_root chain_master pin_box dbu
  set buffer [odb::dbInst_create $block $chain_master clkbuf_fabric_delay_$stage]
  set net [odb::dbNet_create $block clknet_fabric_delay_$stage]
  $net setSigType CLOCK
  foreach iterm [$fabric_root getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  [$buffer findITerm A] connect $fabric_root
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {[$pin_box xMin] + ($stage % 8) * 2 * $dbu}] \
    [expr {[$pin_box yMax] + (2 + $stage / 8) * 2 * $dbu}]
  $buffer setPlacementStatus PLACED
}

# One buffer first, to measure what a legalized chain buffer adds, then three quarters of the rest
# in one step, then single buffers while the fabric tree is still early by more than half a buffer.
set stage 0
add_chain_buffer $stage
incr stage
detailed_placement
estimate_parasitics -placement
set step_delay [expr {[mean_clock_arrival fabric_clk slow] - $fabric_mean}]
puts [format "cts: one chain buffer adds %.1f ps" $step_delay]
set fabric_mean [mean_clock_arrival fabric_clk slow]
set more [expr {int(0.75 * ($core_mean - $fabric_mean) / $step_delay)}]
for {set round 0} {$round < 4 && $more > 0} {incr round} {
  for {set added 0} {$added < $more && $stage < 40} {incr added} {
    add_chain_buffer $stage
    incr stage
  }
  detailed_placement
  estimate_parasitics -placement
  set fabric_mean [mean_clock_arrival fabric_clk slow]
  set more [expr {$core_mean - $fabric_mean > $step_delay / 2 ? 1 : 0}]
}
global_connect
detailed_placement
estimate_parasitics -placement
puts [format "cts: mean clock arrival at the slow corner, core %.1f ps, fabric %.1f ps after %d chain buffers" \
  [mean_clock_arrival core_clk slow] [mean_clock_arrival fabric_clk slow] $stage]

report_clock_skew
puts [format "cts: before repair, setup %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
write_db $out_dir/4_tree.odb

# The reset pins keep their hold checks for repair: in shift they are timed for hold from the
# tester's edge, which the synchronizers' first flops, reached without a buffer, miss by some
# 65 ps at the slow corner, while the functional constraints leave their hold false.
foreach port {core_rst_n fabric_rst_n} {
  unset_path_exceptions -hold -from [get_ports $port]
}

# Repair
# Hold first at both corners, with a margin for the step from estimated to extracted wires; setup
# then covers the worst fifth of the failing endpoints, as at placement.
repair_timing -hold -hold_margin 10 -allow_setup_violations
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 20
detailed_placement

# Test pin trees
# The shift enable and the test mode reach every flop and clock gate. Freed from case analysis,
# both get buffer trees from repair_design, for the slew that the shift mode sees.
unset_case_analysis [get_ports test_mode]
set_input_delay -clock core_clk 0 [get_ports test_mode]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_db $build_dir/4_cts.odb
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/4_cts_electrical.txt

# Figures
# The timer's summary commands are called one at a time, so that one that fails names itself.
set report [open $out_dir/4_cts_report.txt w]
foreach {name command} {
    wns_ps {sta::time_sta_ui [sta::worst_slack_cmd max]}
    tns_ps {sta::time_sta_ui [sta::total_negative_slack_cmd max]}
    hold_wns_ps {sta::time_sta_ui [sta::worst_slack_cmd min]}
    hold_tns_ps {sta::time_sta_ui [sta::total_negative_slack_cmd min]}
    instances {llength [$block getInsts]}} {
  if {[catch {eval $command} value]} {
    puts "cts: $name failed: $value"
    set value nan
  }
  puts $report "$name $value"
  puts "cts: $name $value"
}
close $report
report_clock_skew > $out_dir/4_cts_skew.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/4_cts_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/4_cts_hold.txt
