# Share of SLVT cells among the logic cells of a database (OCE_DB), against the 35% limit
set limit_pct 35.0

read_db $::env(OCE_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "no block in $::env(OCE_DB)"
}

# Logic cells
# Macros, taps, fill and decap have no logic; fill and decap come in all three flavours and
# would otherwise count.
set logic 0
set flavours [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    error "cell $name of [$inst getName] has no threshold flavour"
  }
  incr logic
  dict incr flavours $flavour
}
if {$logic == 0} {
  error "no logic cells in $::env(OCE_DB)"
}

set share [expr {100.0 * [dict get $flavours SL] / $logic}]
puts "logic_cells $logic"
dict for {flavour count} $flavours {
  puts "cells_$flavour $count"
}
puts [format "slvt_share_pct %.2f" $share]
puts [format "slvt_limit_pct %.1f" $limit_pct]
if {$share > $limit_pct} {
  puts "slvt_share: FAIL, over the limit"
  exit 1
}
puts "slvt_share: pass"
