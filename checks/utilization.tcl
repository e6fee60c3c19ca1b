# Utilization at the floorplan, standard cells and macros over the core, against the 52% start
set limit_pct 52.0

set db_file build/flow/2_floorplan.odb
if {[info exists ::env(OCE_DB)]} {
  set db_file $::env(OCE_DB)
}
read_db $db_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "no block in $db_file"
}

# Areas
# Taps, fill and decap are added by the flow and are not part of the synthesized design that
# the outline is sized for.
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[$inst isPlaced]} {
    incr placed_cells
  }
}

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
if {$cells == 0 || $macros == 0 || $core_area <= 0} {
  error "$db_file holds $cells cells, $macros macros and a core of $core_area um2"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts [format "core_um %.3f x %.3f" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts [format "core_area_um2 %.1f" $core_area]
puts [format "cell_area_um2 %.1f (%d cells)" $cell_area $cells]
puts [format "macro_area_um2 %.1f (%d macros)" $macro_area $macros]
if {$placed_cells > 0} {
  puts "note: $placed_cells standard cells are placed, so this is not the floorplan and the flow's buffers count"
}
puts [format "utilization_pct %.2f" $utilization]
puts [format "utilization_limit_pct %.1f" $limit_pct]

if {$utilization > $limit_pct} {
  puts "utilization: FAIL, over the limit"
  exit 1
}
puts "utilization: pass"
