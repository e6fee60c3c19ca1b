# Trunk mend, first session: put back the wiring that named trunk nets had before the reroute
#
# The reroute stage runs the detailed router with every net regular. Where a trunk net meets a
# violation, the router tears up and re-lays part of it, and it may lay trunk segments below M6
# there. The last ECO round's database, the reroute's input, has those nets on M6 and M7. This
# session copies each named net's wiring from that database into the reroute's result, then runs the
# router's own check in a window round each copied net. Every other net that the check names beside
# a copied net loses its wiring, so that the router (flow/reroute.tcl) routes it again around the
# copied trunk. A trunk net named beside a copied net whose wiring differs between the two databases
# is written to the folder's more.txt, and the session ends without a database, so that the stage
# runs it again with that net added. A trunk net that does not differ loses its wiring like a signal
# net, and the rules report after the router shows where it was laid.
#
# OCE_MEND_IN      the reroute stage's database
# OCE_MEND_FROM    the database to copy wiring from (the reroute stage's input)
# OCE_MEND_NETS    file with the trunk nets to copy, one name a line
# OCE_MEND_OUT     database to write
# OCE_MEND_DIR     folder for the check's reports and the list of unrouted nets
# OCE_MEND_FAULT   1 for the fault test of the copy's comparison: each copy is made one database
#                  unit off at its first point, and the session must stop
source flow/platform.tcl
set_thread_count 8

set out_dir $::env(OCE_MEND_DIR)
file mkdir $out_dir
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(OCE_MEND_IN)
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set rules_step report
source flow/rules.tcl

set from_db [odb::dbDatabase_create]
odb::read_db $from_db $::env(OCE_MEND_FROM)
set from_block [[$from_db getChip] getBlock]
if {[$from_block getName] ne [$block getName]} {
  error "$::env(OCE_MEND_FROM) holds [$from_block getName], not [$block getName]"
}

set trunk_set [dict create]
foreach net [trunk_nets] {
  dict set trunk_set [$net getName] 1
}

# A net's wiring by name (flow/trunk_hold.tcl reads it): {layer xmin ymin xmax ymax} for a
# segment, {via x y} for a via, sorted
source flow/trunk_hold.tcl
proc named_shapes {net} {
  lsort [lmap shape [hold_wire_shapes $net] {lreplace $shape 0 0 [[lindex $shape 0] getName]}]
}

# The objects of this database that stand for a layer rule of the other
proc same_rule {rule} {
  global block tech
  set ndr [$rule getNonDefaultRule]
  set layer [$tech findLayer [[$rule getLayer] getName]]
  if {$ndr eq "NULL" || $layer eq "NULL"} {
    error "a layer rule without a non-default rule or a layer"
  }
  set own [$block findNonDefaultRule [$ndr getName]]
  if {$own eq "NULL"} {
    error "no non-default rule [$ndr getName] in [$block getName]"
  }
  set layer_rule [$own getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    error "non-default rule [$ndr getName] has no rule on [$layer getName]"
  }
  return $layer_rule
}

# Copy a net's wiring from the other database, opcode by opcode, so that the junction numbers of
# the copy are those of the source
set op_name [dict create]
foreach code {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set op_name [set ::odb::dbWireDecoder_$code] $code
}
proc copy_wiring {name} {
  global block tech from_block op_name
  set source_net [$from_block findNet $name]
  set net [$block findNet $name]
  if {$source_net eq "NULL" || $net eq "NULL"} {
    error "$name is missing from one of the two databases"
  }
  set source [$source_net getWire]
  if {$source eq "NULL"} {
    error "$name has no wiring in $::env(OCE_MEND_FROM)"
  }
  set old [$net getWire]
  if {$old ne "NULL"} {
    odb::dbWire_destroy $old
  }
  set wire [odb::dbWire_create $net]
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  $decoder begin $source
  $encoder begin $wire
  set x 0
  set y 0
  set fault [expr {[info exists ::env(OCE_MEND_FAULT)] && $::env(OCE_MEND_FAULT)}]
  while {1} {
    set op [dict get $op_name [$decoder next]]
    switch -- $op {
      PATH - JUNCTION - SHORT - VWIRE {
        set args {}
        if {$op ne "PATH"} {
          lappend args [$decoder getJunctionValue]
        }
        if {$op ne "JUNCTION"} {
          set layer [$tech findLayer [[$decoder getLayer] getName]]
          lappend args $layer
        }
        lappend args [$decoder getWireType]
        if {[dict get $op_name [$decoder peek]] eq "RULE"} {
          $decoder next
          lappend args [same_rule [$decoder getRule]]
        }
        switch -- $op {
          PATH {$encoder newPath {*}$args}
          JUNCTION {$encoder newPath {*}$args}
          SHORT {$encoder newPathShort {*}$args}
          VWIRE {$encoder newPathVirtualWire {*}$args}
        }
      }
      POINT {
        lassign [$decoder getPoint] x y
        if {$fault} {
          # Fault test only: the copy's first point moves by one database unit
          incr x
          set fault 0
        }
        $encoder addPoint $x $y
      }
      POINT_EXT {
        lassign [$decoder getPoint_ext] x y ext
        $encoder addPoint $x $y $ext
      }
      TECH_VIA {
        set via [$tech findVia [[$decoder getTechVia] getName]]
        if {$via eq "NULL"} {
          error "no via [[$decoder getTechVia] getName] in the technology"
        }
        $encoder addTechVia $via
      }
      VIA {
        set via [$block findVia [[$decoder getVia] getName]]
        if {$via eq "NULL"} {
          error "no via [[$decoder getVia] getName] in [$block getName]"
        }
        $encoder addVia $via
      }
      RECT {
        # The wire keeps a rectangle's four offsets from the last point as its data
        set at [$decoder getJunctionId]
        $encoder addRect [$source getData $at] [$source getData [expr {$at + 1}]] \
          [$source getData [expr {$at + 2}]] [$source getData [expr {$at + 3}]]
      }
      ITERM {
        set source_iterm [$decoder getITerm]
        set inst [$block findInst [[$source_iterm getInst] getName]]
        set iterm [$inst findITerm [[$source_iterm getMTerm] getName]]
        $encoder addITerm $iterm
      }
      BTERM {
        $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
      }
      RULE {
        error "$name: a layer rule that follows no path"
      }
      END_DECODE {
        break
      }
    }
  }
  $encoder end
  if {[named_shapes $net] ne [named_shapes $source_net]} {
    error "$name: the copied wiring differs from its source"
  }
}

# Nets to copy
set pending {}
foreach name [split [string trim [exec cat $::env(OCE_MEND_NETS)]] \n] {
  set name [string trim $name]
  if {$name eq ""} continue
  if {![dict exists $trunk_set $name]} {
    error "$name is not a trunk net"
  }
  lappend pending $name
}
if {![llength $pending]} {
  error "$::env(OCE_MEND_NETS) names no net"
}

# Every named net is copied before the first check: the router's check builds its view of the
# design once per session, at its first call, and later calls in the session read that view. With
# a check after each copy, the check sees only the first copy and names no net beside the later
# ones, which leaves shorts between signal nets and copied trunk nets.
foreach name $pending {
  copy_wiring $name
}
set copied $pending
set unrouted [dict create]
set more {}
set window_margin [expr {round(1.0 * $dbu)}]
set check 0
foreach name $copied {
  # The window: the box of the copied wiring's segments and vias, and a margin
  set xs {}
  set ys {}
  foreach shape [named_shapes [$block findNet $name]] {
    lappend xs [lindex $shape 1] [lindex $shape end-1]
    lappend ys [lindex $shape 2] [lindex $shape end]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  incr check
  set report $out_dir/check_$check.rpt
  drt::check_drc -box [list [expr {[lindex $xs 0] - $window_margin}] [expr {[lindex $ys 0] - $window_margin}] \
    [expr {[lindex $xs end] + $window_margin}] [expr {[lindex $ys end] + $window_margin}]] \
    -output_file $report
  if {![file exists $report]} {
    error "the router's check wrote no report $report"
  }
  # Each marker reads: violation type, then its sources, then its box
  set markers 0
  set beside 0
  foreach line [split [exec cat $report] \n] {
    if {[string match "violation type:*" $line]} {
      incr markers
      continue
    }
    if {![regexp {^\s*srcs:} $line]} continue
    set nets {}
    foreach {- other} [regexp -all -inline {net:(\S+)} $line] {
      # The report may escape brackets that the database's names do not
      if {[$block findNet $other] eq "NULL"} {
        set other [string map {\\ {}} $other]
      }
      lappend nets $other
    }
    if {$name ni $nets} continue
    incr beside
    foreach other $nets {
      if {$other eq $name || $other in $copied} continue
      set net [$block findNet $other]
      if {$net eq "NULL"} {
        error "the check names $other, which is no net of [$block getName]"
      }
      if {[dict exists $trunk_set $other] && [named_shapes $net] ne
          [named_shapes [$from_block findNet $other]]} {
        if {$other ni $more} {
          lappend more $other
        }
      } else {
        dict set unrouted $other 1
      }
    }
  }
  puts "mend: $name: check $check: $markers markers in its window, $beside beside it"
}
if {$check != [llength $copied]} {
  error "$check checks for [llength $copied] copied nets"
}

# A trunk net beside a copied one whose wiring differs is copied too, in a new session, since this
# session's check would not see the copy
set file [open $out_dir/more.txt w]
puts -nonewline $file [join $more \n]
close $file
if {[llength $more]} {
  puts "mend: [llength $more] trunk nets beside copied ones differ from the source\
    ([join $more {, }]); no database written"
  exit 0
}

# The nets beside the copied ones lose their wiring and are routed again
foreach name [dict keys $unrouted] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set file [open $out_dir/unrouted.txt w]
puts -nonewline $file [join [dict keys $unrouted] \n]
close $file
puts "mend: [llength $copied] trunk nets copied ([join $copied {, }]), [dict size $unrouted] nets\
  unrouted"
write_db $::env(OCE_MEND_OUT)
