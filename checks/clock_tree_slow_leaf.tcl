# Bad input for the clock tree check: one leaf buffer of core_clk swapped to a hold buffer (OCE_DB to OCE_BAD_DB)
source flow/platform.tcl

read_kit slow
read_db $::env(OCE_DB)
set block [ord::get_db_block]

set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}

# Leaf buffer with the most register clock pins
# The database escapes brackets in instance names and the timer does not.
set leaf "NULL"
set leaf_sinks {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set sinks {}
  foreach iterm [[$output getNet] getITerms] {
    set name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    if {[dict exists $register_clock_pins $name]} {
      lappend sinks $name
    }
  }
  if {[llength $sinks] > [llength $leaf_sinks]} {
    set leaf $inst
    set leaf_sinks $sinks
  }
}
if {$leaf eq "NULL"} {
  error "no buffer drives a register clock pin; the database has no clock tree"
}

# Swap to the slowest hold buffer
# HB4xp67 has the buffer's A and Y pins and a fraction of its drive, so the leaf's sinks arrive
# some 200 ps late at the slow corner.
set old_master [[$leaf getMaster] getName]
regexp {_ASAP7_75t_(\w+)$} $old_master -> flavour
set slow_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_$flavour]
$leaf swapMaster $slow_master
puts "swapped [$leaf getName] ($old_master, [llength $leaf_sinks] register clock pins) to [$slow_master getName]"
write_db $::env(OCE_BAD_DB)

# The check should now name one of these pins as its latest sink.
set sinks_file [open $::env(OCE_BAD_DB).sinks w]
puts $sinks_file [join $leaf_sinks \n]
close $sinks_file
