# Holds a floorplan or placed database (OCE_DB, an .odb or a .def) to the floorplan and scan targets
source flow/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set db_file $::env(OCE_DB)
if {[file extension $db_file] eq ".def"} {
  read_def $db_file
} else {
  read_db $db_file
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Outline
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($ratio - 1.5) < 0.015}] [format "outline %.2f x %.2f um, ratio %.3f (3:2)" \
  [um [$die dx]] [um [$die dy]] $ratio]

# Utilization at the floorplan
# Only a database without placed standard cells (taps aside) is the floorplan itself.
set cell_area 0.0
set macro_area 0.0
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    if {[$inst isPlaced]} {
      incr placed_cells
    }
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
if {$placed_cells == 0} {
  verdict [expr {abs($utilization - 52.0) <= 2.0}] [format "utilization %.1f%% at the floorplan (52%%)" $utilization]
} else {
  puts [format "note  utilization %.1f%% after placement; the 52%% target is checked on the floorplan" $utilization]
}

# Macro row and queue
set expected {
  fakeram7_256x256 0 MY top
  fakeram7_256x256 1 R0 top
  fakeram_256x64 0 MY top
  fakeram_256x64 1 MY below
  fakeram_256x64 2 R0 top
  fakeram_256x64 3 R0 below
  fakeram7_256x256 2 MY top
  fakeram7_256x256 3 R0 top
}
set macros [dict create]
set queue ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_64x64"} {
    set queue $inst
  } elseif {[regexp {u_bank\W*(\d)} [$inst getName] -> bank] && $master in $macro_masters} {
    dict set macros $master,$bank $inst
  }
}
verdict [expr {[dict size $macros] == 8 && $queue ne ""}] "nine macros: four leaf, four node, one queue"
set previous_x -1
foreach {master bank orientation level} $expected {
  if {![dict exists $macros $master,$bank]} continue
  set inst [dict get $macros $master,$bank]
  set box [$inst getBBox]
  set top [expr {$level eq "top" ? [$core yMax] : [$core yMax] - 42000 - 576}]
  verdict [expr {[$inst getOrient] eq $orientation && [$box yMax] == $top && [$box xMin] >= $previous_x}] \
    [format "%s bank %d at (%.2f, %.2f) %s, %s the north core edge, in row order" $master $bank \
    [um [$box xMin]] [um [$box yMin]] [$inst getOrient] [expr {$level eq "top" ? "flush with" : "42.576 um below"}]]
  if {$level ne "top" || $master ne "fakeram_256x64"} {
    set previous_x [$box xMin]
  }
}
set first [dict get $macros fakeram7_256x256,0]
set last [dict get $macros fakeram7_256x256,3]
verdict [expr {[[$first getBBox] xMin] == [$core xMin] && [$core xMax] - [[$last getBBox] xMax] < 54}] \
  "macro row spans the core from the west edge to the east edge"
if {$queue ne ""} {
  set box [$queue getBBox]
  verdict [expr {[$box xMin] == [$core xMin] && [$box yMax] < [[$first getBBox] yMin] && [$queue getOrient] eq "MY"}] \
    [format "queue macro at (%.2f, %.2f) %s, flush west below the row" [um [$box xMin]] [um [$box yMin]] \
    [$queue getOrient]]
}

# Keep-outs
# No standard cell within 2 um of a macro; the rows there are cut.
set halo 2000
set intruders 0
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macro_boxes {
    if {[$box xMin] < [$macro xMax] + $halo && [$box xMax] > [$macro xMin] - $halo &&
        [$box yMin] < [$macro yMax] + $halo && [$box yMax] > [$macro yMin] - $halo} {
      incr intruders
      break
    }
  }
}
verdict [expr {$intruders == 0}] "$intruders standard cells inside the 2 um macro keep-outs"

# Pin sides
set wrong_side {}
set pin_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in {VDD VSS}} continue
  set box [$bterm getBBox]
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      dict set pin_layers [[$shape getTechLayer] getName] 1
    }
  }
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } else {
    set side north
  }
  switch -glob $name {
    core_clk {
      set ok [expr {$side in {south west} && [$box xMax] < 10000 && [$box yMax] < 10000}]
    }
    query_* - insert_* - core_rst_n { set ok [expr {$side eq "west"}] }
    result_* { set ok [expr {$side eq "east"}] }
    default { set ok [expr {$side eq "south"}] }
  }
  if {!$ok} {
    lappend wrong_side "$name ($side)"
  }
}
verdict [expr {[llength $wrong_side] == 0}] "pin sides: [llength $wrong_side] pins off their edge [lrange $wrong_side 0 5]"
verdict [expr {[lsort [dict keys $pin_layers]] eq {M4 M5}}] "block pins on [lsort [dict keys $pin_layers]] (M4 and M5)"

# Routing layers
set max_layer [[[ord::get_db] getTech] findLayer $max_signal_layer]
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shape [odb::dbShape]
  for {set i 0} {$i < [$wire count]} {incr i} {
    $wire getShape $i $shape
    if {[$shape isSegment] && [[$shape getTechLayer] getRoutingLevel] > [$max_layer getRoutingLevel]} {
      incr high_wires
    }
  }
}
verdict [expr {$min_signal_layer eq "M2" && $max_signal_layer eq "M7" && $high_wires == 0}] \
  "signal layers $min_signal_layer to $max_signal_layer, $high_wires wires above M7"

# Scan chains
# Each chain runs from scan_in[i] through SI and QN pins to scan_out[i].
set chains {}
set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    lappend chains -1
    continue
  }
  set net [$bterm getNet]
  set length 0
  set visited [dict create]
  while {$net ne "NULL" && ![dict exists $visited [$net getName]]} {
    dict set visited [$net getName] 1
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        incr length
      } elseif {![regexp {^(BUF|INV|DLL|DHL)} $master]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set next [$output getNet]
        }
      }
      break
    }
    set net $next
  }
  if {$length > 0} {
    incr stitched
  }
  lappend chains $length
}
if {$stitched == 0} {
  puts "note  scan chains not stitched yet"
} else {
  set shortest [tcl::mathfunc::min {*}$chains]
  set longest [tcl::mathfunc::max {*}$chains]
  verdict [expr {$stitched == 8 && $longest - $shortest <= 1}] "scan chains [join $chains /] flops (eight, within one)"
}

puts "check_floorplan: $failures failed"
if {$failures} {
  exit 1
}
