# Routing clean-up with nothing held (stage reroute, and the mend stage's routing)
#
# The route stage and the ECO rounds hold the clock trunk nets fixed as special wires while the
# detailed router runs (flow/trunk_hold.tcl). The router's own check does not judge a held net's
# shapes against the wires that it lays beside them, so spacing violations and shorts between trunk
# and signal nets pass every stage with zero router violations and show only in the sign-off layout
# check. This stage therefore runs the detailed router once more on the last ECO round's database
# with every net regular, so that it sees those violations and repairs them. Nets without a
# violation keep their wires.
#
# On a routed database the router can stop in its first pass on a pin without an access point
# (DRT-1231), on a net that nothing has changed. flow/reroute.sh then starts a new session that
# first removes the wiring of the nets on the named pins (OCE_REROUTE_CLEAR, a file of
# instance/pin names), so that the router routes them from their global routes. With
# OCE_REROUTE_FULL=1 the session removes the wiring of every signal net but the clock trunk nets
# instead, as the ECO rounds do, and the router routes them all from their global routes.
source flow/platform.tcl

# Eight threads and as many malloc arenas (set by the Makefile), as in the route stage
set_thread_count 8

set in_db $build_dir/5_eco2.odb
if {[info exists ::env(OCE_REROUTE_IN)]} {
  set in_db $::env(OCE_REROUTE_IN)
}
set out_db $build_dir/5_reroute.odb
if {[info exists ::env(OCE_REROUTE_OUT)]} {
  set out_db $::env(OCE_REROUTE_OUT)
}
set out_dir [file dirname $out_db]/reroute
if {[info exists ::env(OCE_REROUTE_DIR)]} {
  set out_dir $::env(OCE_REROUTE_DIR)
}
file mkdir $out_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $in_db
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set rules_step report
source flow/rules.tcl
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    error "[$net getName] is special in $in_db: a held net was not released"
  }
}

# Nets whose wiring is removed before routing
set clear {}
if {[info exists ::env(OCE_REROUTE_FULL)] && $::env(OCE_REROUTE_FULL)} {
  set trunks [trunk_nets]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || $net in $trunks} continue
    lappend clear $net
  }
  puts "reroute: every signal net but the [llength $trunks] trunk nets routed again"
} elseif {[info exists ::env(OCE_REROUTE_CLEAR)] && $::env(OCE_REROUTE_CLEAR) ne ""} {
  set file [open $::env(OCE_REROUTE_CLEAR)]
  set names [split [string trim [read $file]] "\n"]
  close $file
  foreach name $names {
    # The router's message may escape the brackets of the name
    set slash [string last / $name]
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$slash < 1 || $inst eq "NULL"} {
      error "no instance for the pin $name in $in_db"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "no connected pin $name in $in_db"
    }
    lappend clear [$iterm getNet]
  }
  set clear [lsort -unique $clear]
  puts "reroute: [llength $clear] nets on pins without an access point routed again: [lmap n $clear {$n getName}]"
}
set cleared 0
set unguided {}
foreach net $clear {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    lappend unguided [$net getName]
  }
}
# A net without a global route can't be routed from one
if {[llength $unguided]} {
  error "[llength $unguided] nets with pins to join have no global route: [lrange $unguided 0 9]"
}
puts "reroute: wiring of $cleared nets removed"

# The router stops at zero violations or after its last pass.
detailed_route -output_drc $out_dir/5_reroute_drc.rpt -droute_end_iter 30 -verbose 1
set category [$block findMarkerCategory DRC]
set violations [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
puts "reroute: $violations router violations after the last pass"
check_antennas -report_file $out_dir/5_reroute_antennas.txt
write_db $out_db
if {$violations} {
  error "$violations router violations left in $out_db"
}
