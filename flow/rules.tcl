# Manufacturability rules: the padded masters, reserved M7 tracks and clock trunks, and their set-up
# before each placement and routing stage. The caller sets rules_step to setup or report.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Padded masters
# Every core cell with five or more signal pins, power and ground not counted.
set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins >= 5} {
      lappend padded_masters [$master getName]
    }
  }
}

# Reserved M7 tracks
# Every fourth M7 track, counted from the first track of the die, stays free for the SoC.
set m7 [$tech findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set m7_tracks [$m7_grid getGridX]
set m7_half_width [expr {[$m7 getWidth] / 2}]
set reserved_x {}
for {set i 0} {$i < [llength $m7_tracks]} {incr i 4} {
  lappend reserved_x [lindex $m7_tracks $i]
}

# Clock trunk nets
# Nets from the clock root whose every load is a clock buffer, inverter or clock gate: the nets
# into the leaf drivers and everything toward the root.
proc trunk_nets {} {
  set trunks {}
  set pending {}
  foreach port {core_clk fabric_clk} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm ne "NULL"} {
      lappend pending [$bterm getNet]
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drivers {}
    set trunk 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [[[$iterm getInst] getMaster] getName]
      if {![regexp {^(BUF|INV|CKINVDC|HB|ICG)} $cell]} {
        set trunk 0
        break
      }
      lappend drivers [$iterm getInst]
    }
    if {!$trunk || ![llength $drivers]} continue
    lappend trunks $net
    foreach inst $drivers {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend pending [$iterm getNet]
        }
      }
    }
  }
  return $trunks
}

if {$rules_step eq "setup"} {
  set_placement_padding -masters $padded_masters -left 1 -right 1

  set die [$block getDieArea]
  set existing 0
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m7} {
      incr existing
    }
  }
  foreach x [expr {$existing ? {} : $reserved_x}] {
    odb::dbObstruction_create $block $m7 [expr {$x - $m7_half_width}] [$die yMin] \
      [expr {$x + $m7_half_width}] [$die yMax]
  }

  # The global router gives the clock range only to clock nets without a register clock pin. A
  # clock gate's clock pin counts as one, so the global routing stage routes the nets into the
  # leaf clock gates again on the clock range. Leaf nets take the signal range.
  set_routing_layers -clock M6-M7
  puts "rules: [llength $padded_masters] padded masters, [llength $reserved_x] reserved M7 tracks,\
    [llength [trunk_nets]] trunk nets"
}
