# Floorplan: outline, macro row, pins, tracks, taps, rules and grid
source flow/platform.tcl

read_kit
read_verilog $build_dir/synth/synth.v
link_design $design
read_sdc flow/oce_func.sdc

# Outline
# The outline is the one frozen at RTL freeze, a 3:2 rectangle that held that netlist at 52%, so
# later netlists are placed in the same die. The core height is a whole number of 2.16 um
# steps, so that the macro row's top edge falls on both the row grid and the M4 track grid of the
# macro pins.
set die_width 317.52
set die_height 211.68
set margin 2.16
set site_width 0.054
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "outline %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Tracks
source $platform_dir/openRoad/make_tracks.tcl
set_kit_rc

# Macro row
# One row flush with the north core edge, pins facing the channels:
# LB0 (MY) | leaf channel | LB1 (R0) | NB0 over NB1 (MY) | node channel | NB2 over NB3 (R0) | LB2 (MY) | leaf channel | LB3 (R0)
proc macro_width {name} {
  set master [[ord::get_db] findMaster $name]
  return [ord::dbu_to_microns [$master getWidth]]
}

proc bank_macro {master bank} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {[regexp {u_bank\W*(\d)} [$inst getName] -> index] && $index == $bank} {
      return [$inst getName]
    }
  }
  error "no $master instance found for bank $bank"
}

# Macro origins stay on the site grid: the west half is stacked from the west core edge and the
# east half from the east core edge, so abutting macros never overlap after rounding.
proc site_up {x} {
  global margin site_width
  return [expr {$margin + ceil(($x - $margin) / $site_width - 1e-6) * $site_width}]
}
proc site_down {x} {
  global margin site_width
  return [expr {$margin + floor(($x - $margin) / $site_width + 1e-6) * $site_width}]
}

set leaf_width [macro_width fakeram7_256x256]
set node_width [macro_width fakeram_256x64]
set node_height 42.0
set row_top [expr {$margin + $core_height}]
set row_bottom [expr {$row_top - 2 * $node_height}]
set node_top [expr {$row_bottom + $node_height}]
# The lower node macro of each stack sits 12 M4 tracks below the upper one, because the upper
# one's lowest pin lies at its bottom edge and its access wire breaks M4 spacing to an abutting
# macro, which the router does not repair.
set node_bottom [expr {$row_bottom - 0.576}]

# The channels share the width left by the macros in the plan's 22 : 50 : 22 proportion.
set free_width [expr {$core_width - 4 * $leaf_width - 2 * $node_width}]
set leaf_channel [expr {round($free_width * 22.0 / 94.0 / $site_width) * $site_width}]

set x $margin
place_macro -macro_name [bank_macro fakeram7_256x256 0] -location [list $x $row_bottom] -orientation MY
set x [site_up [expr {$x + $leaf_width + $leaf_channel}]]
place_macro -macro_name [bank_macro fakeram7_256x256 1] -location [list $x $row_bottom] -orientation R0
set x [site_up [expr {$x + $leaf_width}]]
place_macro -macro_name [bank_macro fakeram_256x64 0] -location [list $x $node_top] -orientation MY
place_macro -macro_name [bank_macro fakeram_256x64 1] -location [list $x $node_bottom] -orientation MY
set node_channel_west [site_up [expr {$x + $node_width}]]

set x [site_down [expr {$margin + $core_width - $leaf_width}]]
place_macro -macro_name [bank_macro fakeram7_256x256 3] -location [list $x $row_bottom] -orientation R0
set x [site_down [expr {$x - $leaf_channel - $leaf_width}]]
place_macro -macro_name [bank_macro fakeram7_256x256 2] -location [list $x $row_bottom] -orientation MY
set x [site_down [expr {$x - $node_width}]]
place_macro -macro_name [bank_macro fakeram_256x64 2] -location [list $x $node_top] -orientation R0
place_macro -macro_name [bank_macro fakeram_256x64 3] -location [list $x $node_bottom] -orientation R0
puts [format "leaf channels %.2f um, node channel %.2f um" $leaf_channel [expr {$x - $node_channel_west}]]

# Insert queue
# Flush with the west core edge beside the insert pins, pins facing east into the insert unit.
set band_top [expr {$row_bottom - 2.16}]
set queue_height 28.0
set insert_low [expr {$margin + 0.10 * ($band_top - $margin)}]
set insert_high [expr {$margin + 0.45 * ($band_top - $margin)}]
set queue_y [expr {round(($insert_low + $insert_high - $queue_height) / 2 / 0.048) * 0.048}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    place_macro -macro_name [$inst getName] -location [list $margin $queue_y] -orientation MY
  }
}

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Pins
# Query and insert on the west edge below the macro row, results on the east, AHB-Lite and test
# ports on the south. The core clock sits at the southwest corner.
set query_low [expr {$margin + 0.55 * ($band_top - $margin)}]
set query_high [expr {$band_top - 2.0}]
set_io_pin_constraint -region left:$query_low-$query_high \
  -pin_names [get_ports {query_valid query_ready query_data[*]}]
set_io_pin_constraint -region left:$insert_low-$insert_high \
  -pin_names [get_ports {insert_valid insert_ready insert_data[*]}]
set_io_pin_constraint -region left:$insert_high-$query_low -pin_names [get_ports core_rst_n]
set_io_pin_constraint -region right:[expr {$margin + 5.0}]-[expr {$band_top - 2.0}] \
  -pin_names [get_ports {result_valid result_ready result_data[*]}]
set ahb_low [expr {0.15 * $die_width}]
set ahb_high [expr {0.45 * $die_width}]
set_io_pin_constraint -region bottom:$ahb_low-$ahb_high \
  -pin_names [get_ports {fabric_clk fabric_rst_n ahb_*}]
set test_low [expr {0.55 * $die_width}]
set test_high [expr {0.70 * $die_width}]
set_io_pin_constraint -region bottom:$test_low-$test_high \
  -pin_names [get_ports {scan_en test_mode scan_in[*] scan_out[*]}]
# The pin's centre sits half its length inside the die, so that its whole shape is inside, and on
# the M5 track nearest 3 um (offset 0.012 um, pitch 0.048 um). Off the tracks, at x = 3.0 um, the
# router reaches it by an access point of its own (DRT-0422) and an ECO reads its stored wire as
# open (DRT-0206).
place_pin -pin_name core_clk -layer M5 -location [list 2.988 0.25] -pin_size {0.024 0.5}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
  -exclude top:0-$die_width

# Taps and rows
# Two microns of halo keep standard cells off the macro edges, where their pins are reached.
set halo 2.16
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# Manufacturability rules and power grid
set rules_step setup
source flow/rules.tcl
source flow/pdn.tcl

write_db $build_dir/2_floorplan.odb
