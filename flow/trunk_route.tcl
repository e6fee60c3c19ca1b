# Detailed routing of the clock trunk nets alone, before every other net
# The detailed router lays trunk wire below M6 where a short run on M3 to M5 is cheaper than the
# via stack to M6: between two clock gates a few microns apart in one column, or from a gate pin
# to a free M6 track. The global routes of the trunks already keep M2 to M5 to the pin tiles.
# Here the trunks are routed while no other net has a wire, with M2 to M5 blocked everywhere but
# a window round each trunk cell, so below M6 the router can only reach the pins. The blockages
# are then removed, and the detailed routing stage routes every other net with the trunk wires
# held fixed.
#
# OCE_TRUNK_IN    database with global routes (the global routing stage's), or with the trunks
#                 routed (for a repair session)
# OCE_TRUNK_OUT   database to write, with the trunk nets routed
# OCE_TRUNK_DIR   folder for the router's reports
#
# A repair session routes again only the trunk nets named in the file OCE_TRUNK_NETS (one name a
# line, such as the nets of the rules report's trunk segments), with windows round their own
# cells alone, so that no net can pass through a window opened for another net's cell. Every
# other trunk net is held fixed. Two nets with different cells less than two margins and 5 um
# apart are not routed in one session: the session takes the first of each such pair, and writes
# the names that it left for a later session to OCE_TRUNK_LEFT. In a repair session a wall that would cross a third
# cell of the routed nets is cut short of its box, where the first session leaves it out.
source flow/platform.tcl
set_thread_count 8

set out_dir $::env(OCE_TRUNK_DIR)
file mkdir $out_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(OCE_TRUNK_IN)
set_routing_layers -signal $min_signal_layer-$max_signal_layer
if {![grt::have_routes]} {
  error "the database holds no global routes"
}
set rules_step report
source flow/rules.tcl
source flow/trunk_hold.tcl
set repair [info exists ::env(OCE_TRUNK_NETS)]

# Windows and walls
# A window is a trunk cell's box plus 0.9 um, inside the rules report's 1 um pin-access box. With
# windows alone, trunk wires run from one cell's window into a neighbour's where the two windows
# overlap, and such a wire is within 1 um of neither box. Smaller windows, of 0.35 um, leave
# violations on M5 beside the blockage edges and the supply straps that the router does not clear.
# So the windows stay at 0.9 um, and where two windows overlap a wall is blocked across the overlap,
# midway between the two boxes. Boxes less than 0.3 um apart get no wall, as a wall and its spacing
# do not fit between them.
set margin [expr {round(0.9 * $dbu)}]
set wall_width [expr {round(0.036 * $dbu)}]
set wall_gap [expr {round(0.3 * $dbu)}]
set trunks [trunk_nets]
set trunk_set [dict create]
proc net_cells {net} {
  set cells [dict create]
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    dict set cells [[$iterm getInst] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    dict set cells port:[$bterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $cells
}
set all_cells [dict create]
foreach net $trunks {
  dict set trunk_set [$net getName] 1
  set all_cells [dict merge $all_cells [net_cells $net]]
}

# The nets to route: every trunk net, or in a repair session the named nets that this session
# takes. Two nets clash where a cell of one is within two margins and 5 um of a different cell of
# the other: the first session's stray trunk wires on M5 lie 1.1 to 3.8 um from their own cells.
proc windows_meet {a b reach} {
  expr {[lindex $a 0] < [lindex $b 2] + $reach && [lindex $b 0] < [lindex $a 2] + $reach &&
        [lindex $a 1] < [lindex $b 3] + $reach && [lindex $b 1] < [lindex $a 3] + $reach}
}
if {$repair} {
  set named {}
  foreach name [split [string trim [exec cat $::env(OCE_TRUNK_NETS)]] \n] {
    set name [string trim $name]
    if {$name eq ""} continue
    if {![dict exists $trunk_set $name]} {
      error "$name is not a trunk net"
    }
    if {$name ni $named} {
      lappend named $name
    }
  }
  if {![llength $named]} {
    error "$::env(OCE_TRUNK_NETS) names no net"
  }
  set reach [expr {2 * $margin + round(5.0 * $dbu)}]
  set routed {}
  set left {}
  set taken [dict create]
  foreach name $named {
    set cells [net_cells [$block findNet $name]]
    set clash 0
    dict for {cell box} $cells {
      dict for {other other_box} $taken {
        if {$other ne $cell && [windows_meet $box $other_box $reach]} {
          set clash 1
          break
        }
      }
      if {$clash} break
    }
    if {$clash} {
      lappend left $name
    } else {
      lappend routed $name
      set taken [dict merge $taken $cells]
    }
  }
  set file [open $::env(OCE_TRUNK_LEFT) w]
  puts -nonewline $file [join $left \n]
  close $file
  set cells $taken
  puts "trunk: repair of [llength $routed] nets ([join $routed {, }]), [llength $left] left for\
    a later session"
} else {
  set routed [lmap net $trunks {$net getName}]
  set cells $all_cells
}
set boxes [lsort -integer -index 0 [dict values $cells]]
set windows {}
foreach box $boxes {
  lassign $box xmin ymin xmax ymax
  lappend windows [list [expr {$xmin - $margin}] [expr {$ymin - $margin}] [expr {$xmax + $margin}] \
    [expr {$ymax + $margin}]]
}

# Walls between each pair of overlapping windows (the windows are sorted by their left edge), left
# out where a wall would cross a third cell's box
proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
set walls {}
set crossing 0
set count [llength $boxes]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $windows $i] wa0 wa1 wa2 wa3
  lassign [lindex $boxes $i] a0 a1 a2 a3
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $windows $j] wb0 wb1 wb2 wb3
    if {$wb0 >= $wa2} break
    if {$wb1 >= $wa3 || $wa1 >= $wb3} continue
    lassign [lindex $boxes $j] b0 b1 b2 b3
    set gap_x [expr {max($b0 - $a2, $a0 - $b2)}]
    set gap_y [expr {max($b1 - $a3, $a1 - $b3)}]
    if {max($gap_x, $gap_y) < $wall_gap} continue
    set x0 [expr {max($wa0, $wb0)}]
    set x1 [expr {min($wa2, $wb2)}]
    set y0 [expr {max($wa1, $wb1)}]
    set y1 [expr {min($wa3, $wb3)}]
    if {$gap_y >= $gap_x} {
      set mid [expr {($a3 < $b3 ? $a3 : $b3) + $gap_y / 2}]
      set wall [list $x0 [expr {$mid - $wall_width / 2}] $x1 [expr {$mid + $wall_width / 2}]]
    } else {
      set mid [expr {($a2 < $b2 ? $a2 : $b2) + $gap_x / 2}]
      set wall [list [expr {$mid - $wall_width / 2}] $y0 [expr {$mid + $wall_width / 2}] $y1]
    }
    if {$repair} {
      # The wall is cut short of the box of every other cell that this session routes to, by the
      # wall gap. The cells of the nets held fixed keep their wiring, so a wall may cross them.
      set pieces [list $wall]
      foreach box $boxes {
        if {$box eq [lindex $boxes $i] || $box eq [lindex $boxes $j]} continue
        lassign $box c0 c1 c2 c3
        set cut [list [expr {$c0 - $wall_gap}] [expr {$c1 - $wall_gap}] [expr {$c2 + $wall_gap}] \
          [expr {$c3 + $wall_gap}]]
        set kept {}
        foreach piece $pieces {
          if {![overlaps $piece $cut]} {
            lappend kept $piece
            continue
          }
          incr crossing
          lassign $piece p0 p1 p2 p3
          if {$gap_y >= $gap_x} {
            if {[lindex $cut 0] > $p0} {lappend kept [list $p0 $p1 [lindex $cut 0] $p3]}
            if {[lindex $cut 2] < $p2} {lappend kept [list [lindex $cut 2] $p1 $p2 $p3]}
          } else {
            if {[lindex $cut 1] > $p1} {lappend kept [list $p0 $p1 $p2 [lindex $cut 1]]}
            if {[lindex $cut 3] < $p3} {lappend kept [list $p0 [lindex $cut 3] $p2 $p3]}
          }
        }
        set pieces $kept
      }
      lappend walls {*}$pieces
      continue
    }
    set clear 1
    for {set k [expr {max(0, $i - 200)}]} {$k < min($count, $j + 200)} {incr k} {
      if {$k != $i && $k != $j && [overlaps $wall [lindex $boxes $k]]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend walls $wall
    } else {
      incr crossing
    }
  }
}
if {$repair} {
  puts "trunk: [llength $walls] wall pieces, $crossing cuts round other cells of these nets"
} else {
  puts "trunk: [llength $walls] walls, $crossing left out as they cross a third cell"
}

# Blocked area: the die less the windows, as rectangles of horizontal bands. Each band lies
# between two successive window edges, and within it the windows' merged x spans are left open.
set die [$block getDieArea]
set x_low [$die xMin]
set x_high [$die xMax]
set edges [list [$die yMin] [$die yMax]]
foreach window $windows {
  lassign $window xmin ymin xmax ymax
  lappend edges [expr {max($ymin, [$die yMin])}] [expr {min($ymax, [$die yMax])}]
}
set edges [lsort -integer -unique $edges]
set windows [lsort -integer -index 1 $windows]
set blocked {}
set next 0
set active {}
for {set i 0} {$i + 1 < [llength $edges]} {incr i} {
  set y0 [lindex $edges $i]
  set y1 [lindex $edges [expr {$i + 1}]]
  while {$next < [llength $windows] && [lindex $windows $next 1] < $y1} {
    lappend active [lindex $windows $next]
    incr next
  }
  set spans {}
  set still {}
  foreach window $active {
    lassign $window xmin ymin xmax ymax
    if {$ymax <= $y0} continue
    lappend still $window
    if {$ymin < $y1} {
      lappend spans [list [expr {max($xmin, $x_low)}] [expr {min($xmax, $x_high)}]]
    }
  }
  set active $still
  set x $x_low
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span s0 s1
    if {$s0 > $x} {
      lappend blocked [list $x $y0 $s0 $y1]
    }
    set x [expr {max($x, $s1)}]
  }
  if {$x < $x_high} {
    lappend blocked [list $x $y0 $x_high $y1]
  }
}
set obstructions {}
foreach name {M2 M3 M4 M5} {
  set layer [$tech findLayer $name]
  foreach box [concat $blocked $walls] {
    lappend obstructions [odb::dbObstruction_create $block $layer {*}$box]
  }
}
puts "trunk: [llength $trunks] trunk nets, [llength $windows] cell windows,\
  [llength $obstructions] blockages on M2 to M5"

# Every other net is held back from the router for this step only (flow/trunk_hold.tcl), and in
# a repair session the trunk nets not routed again are held fixed, and the wiring of those routed
# again is removed. The router reads the database once per session, so this and the blockages
# come before it.
set routed_set [dict create]
foreach name $routed {
  dict set routed_set $name 1
}
set held {}
set fixed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $routed_set $name]} {
    if {$repair} {
      if {![llength [$net getGuides]]} {
        error "$name has no global routes to route again on"
      }
      odb::dbWire_destroy [$net getWire]
    }
    continue
  }
  set keep [dict exists $trunk_set $name]
  lappend held [hold_net $net $keep]
  incr fixed $keep
}
puts "trunk: [expr {[llength $held] - $fixed}] other nets held back, $fixed trunk nets held fixed"

# A repair session takes the trunk pins' access points that the first session wrote: computing
# them again, with nets held fixed, stops the router with a segmentation fault while it writes
# them back to the database.
detailed_route -output_drc $out_dir/trunk_route_drc.rpt -droute_end_iter 30 -verbose 1 \
  {*}[expr {$repair ? "-no_pin_access" : ""}]

foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
foreach record $held {
  release_net $record
}
write_db $::env(OCE_TRUNK_OUT)
