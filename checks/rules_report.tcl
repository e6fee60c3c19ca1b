# Manufacturability rules report on a routed database (OCE_DB)
read_db $::env(OCE_DB)
set rules_step report
source flow/rules.tcl

# Routed shapes of a net as {kind layer xmin ymin xmax ymax}: each wire segment, and each box
# of each via
set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
proc wire_shapes {net} {
  global path_iterator path path_shape
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL"} continue
          lappend shapes [list via [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        lappend shapes [list segment [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# Trunk wire off M6 and M7
# Trunk wire below M6 counts when it leaves the pin-access box of every pin of its net.
set access [expr {round(1.0 * $dbu)}]
set trunk_off_layer 0
foreach net [trunk_nets] {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  foreach shape [wire_shapes $net] {
    lassign $shape kind layer xmin ymin xmax ymax
    if {$kind ne "segment" || $layer in {M6 M7}} continue
    set near 0
    foreach box $boxes {
      if {$xmin >= [$box xMin] - $access && $xmax <= [$box xMax] + $access &&
          $ymin >= [$box yMin] - $access && $ymax <= [$box yMax] + $access} {
        set near 1
        break
      }
    }
    if {!$near} {
      incr trunk_off_layer
      if {$trunk_off_layer <= 40} {
        puts [format "trunk_segment %s %s (%.3f %.3f) (%.3f %.3f)" [$net getName] $layer \
          [expr {$xmin / double($dbu)}] [expr {$ymin / double($dbu)}] \
          [expr {$xmax / double($dbu)}] [expr {$ymax / double($dbu)}]]
      }
    }
  }
}

# Any M7 shape of the block that touches a reserved track
set reserved_shapes 0
set spans {}
foreach x $reserved_x {
  lappend spans [list [expr {$x - $m7_half_width}] [expr {$x + $m7_half_width}]]
}
proc on_reserved {xmin xmax} {
  upvar spans spans
  foreach span $spans {
    if {$xmax > [lindex $span 0] && $xmin < [lindex $span 1]} {
      return 1
    }
  }
  return 0
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m7 && [on_reserved [$box xMin] [$box xMax]]} {
        incr reserved_shapes
      }
    }
  }
  foreach shape [wire_shapes $net] {
    lassign $shape kind layer xmin ymin xmax ymax
    if {$layer eq "M7" && [on_reserved $xmin $xmax]} {
      incr reserved_shapes
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m7 && [on_reserved [$box xMin] [$box xMax]]} {
        incr reserved_shapes
      }
    }
  }
}

# Padded cells with a neighbour closer than one site
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set unpadded 0
set padded_set [dict create]
foreach name $padded_masters {
  dict set padded_set $name 1
}
set rows [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced] || [$master isBlock] || [$master isFiller] || [string match DECAP* [$master getName]]} continue
  set ibox [$inst getBBox]
  dict lappend rows [$ibox yMin] [list [$ibox xMin] [$ibox xMax] [dict exists $padded_set [$master getName]]]
}
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set i 0} {$i < [llength $cells]} {incr i} {
    lassign [lindex $cells $i] xmin xmax padded
    if {!$padded} continue
    set left [expr {$i > 0 ? [lindex $cells [expr {$i - 1}] 1] : -1e12}]
    set right [expr {$i + 1 < [llength $cells] ? [lindex $cells [expr {$i + 1}] 0] : 1e12}]
    if {$xmin - $left < $site_width || $right - $xmax < $site_width} {
      incr unpadded
    }
  }
}

puts "trunk_wire_off_m6_m7 $trunk_off_layer"
puts "reserved_track_shapes $reserved_shapes"
puts "unpadded_cells $unpadded"
if {$trunk_off_layer || $reserved_shapes || $unpadded} {
  exit 1
}
puts "rules: pass"
