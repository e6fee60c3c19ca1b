# core_clk insertion delay and skew at one corner of the functional mode
source flow/platform.tcl

set corner $::env(OCE_CORNER)
if {![dict exists $corner_tags $corner]} {
  error "OCE_CORNER is $corner; it must be one of [dict keys $corner_tags]"
}
read_kit $corner
read_db $::env(OCE_DB)
set block [ord::get_db_block]

set report_lines {}
proc line {text} {
  global report_lines
  lappend report_lines $text
  puts $text
}

# Clock tree present
# Before the tree, core_clk reaches register clock pins straight from its port or port buffer.
# The database escapes brackets in instance names and the timer does not, so both are compared
# without backslashes.
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}
set root_net [[$block findBTerm core_clk] getNet]
while {1} {
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set next "NULL"
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set next [$iterm getNet]
        }
      }
    }
  }
  if {$next eq "NULL" || $next eq $root_net} break
  set root_net $next
}
set direct_sinks 0
foreach iterm [$root_net getITerms] {
  set name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  if {[dict exists $register_clock_pins $name]} {
    incr direct_sinks
  }
}
set ::clock_tree_built 1
read_sdc flow/oce_func.sdc
set_kit_rc

# Parasitics
# Extraction needs routed wires; on a database without them it would annotate nothing.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set rules_file $platform_dir/rcx_patterns.rules
if {[info exists ::env(OCE_SPEF)] && $::env(OCE_SPEF) ne ""} {
  read_spef $::env(OCE_SPEF)
  set parasitics "read from $::env(OCE_SPEF)"
} elseif {$routed && [file exists $rules_file]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules_file
  set spef_file [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] clock_tree_[pid].spef]
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
  set parasitics "extracted with [file tail $rules_file]"
} elseif {![catch {grt::have_routes} global_routes] && $global_routes} {
  estimate_parasitics -global_routing
  set parasitics "estimated from global routes"
  puts "note  no detailed routes or no extraction rules, so the parasitics are estimated"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
  puts "note  no routes in the database, so the parasitics are estimated from placement"
}

# Sinks
# all_registers misses the queue macro's write clock, which has no clock-to-output arc, so every
# macro clock pin is added as well.
set sinks [dict create]
foreach pin [all_registers -clock core_clk -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach master $macro_masters {
  foreach inst [get_cells -hierarchical -quiet -filter "ref_name == $master"] {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin is_clock] && "core_clk" in [get_full_name [get_property $pin clocks]]} {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }
}

# Arrivals
# The timer builds its graph on the first report, and the arrival property needs it.
report_worst_slack -max
# Each figure is the late arrival of the rising edge at a clock pin, with the functional derates,
# counted from the clock edge at the core_clk pin and including the SoC driver that the SDC models
# there.
set arrivals {}
set missing {}
dict for {name pin} $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    lappend missing $name
    continue
  }
  lappend arrivals [list $arrival $name [get_property [get_cells -of_objects $pin] ref_name]]
}
set arrivals [lsort -real -index 0 $arrivals]

set insertion_limit 350.0
set skew_limit 80.0
set count [llength $arrivals]
if {$count} {
  set earliest [lindex $arrivals 0 0]
  set insertion [lindex $arrivals end 0]
  set skew [expr {$insertion - $earliest}]
} else {
  set insertion 0.0
  set skew 0.0
}

# Report
line "clock_tree: core_clk, functional mode, $corner corner, parasitics $parasitics"
line "clock_tree: late rise arrival at each register clock pin, derated, from the edge at the core_clk pin"
line [format "corner %s insertion_ps %.1f skew_ps %.1f sinks %d" $corner $insertion $skew $count]
foreach entry [lrange $arrivals 0 4] {
  line [format "earliest %8.1f  %s (%s)" {*}$entry]
}
foreach entry [lreverse [lrange $arrivals end-4 end]] {
  line [format "latest   %8.1f  %s (%s)" {*}$entry]
}

set failures {}
if {$direct_sinks} {
  lappend failures "no clock tree: $direct_sinks register clock pins hang on the root net [$root_net getName]"
}
if {$count == 0} {
  lappend failures "no register clock pins found on core_clk"
}
if {[llength $missing]} {
  lappend failures "[llength $missing] sinks have no clock arrival, first [lindex $missing 0]"
}
if {$insertion > $insertion_limit} {
  lappend failures [format "insertion %.1f ps over the %.0f ps limit" $insertion $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend failures [format "skew %.1f ps over the %.0f ps limit" $skew $skew_limit]
}
foreach failure $failures {
  line "FAIL $failure"
}
if {![llength $failures]} {
  line "pass  insertion and skew within [format %.0f $insertion_limit] ps and [format %.0f $skew_limit] ps"
}

if {[info exists ::env(OCE_REPORT)] && $::env(OCE_REPORT) ne ""} {
  set report [open $::env(OCE_REPORT) w]
  puts $report [join $report_lines \n]
  close $report
}
if {[llength $failures]} {
  exit 1
}
