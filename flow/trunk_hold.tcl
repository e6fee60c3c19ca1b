# Nets held back from the detailed router, and routed nets held fixed
# The router routes no special net and reads a special net's special wires as fixed shapes of
# that net. So a net is held back by marking it special, and a routed net is held fixed by
# copying its wiring into special wires as well. The router removes a held net's regular wiring
# when it writes its result, so that wiring is detached from the net for the session and attached
# again afterwards. The router stops on a special net's global routes ("Guide is not connected to
# design", DRT-0218), so they are set aside and put back. With a held net's pins still holding
# access points from an earlier router session, the router's pin access stops with a
# segmentation fault while writing its own (in dbITerm::setAccessPoint), so those are cleared;
# the router gives the pins of regular nets new ones. hold_net returns a record that release_net
# takes.

set hold_path_iterator [odb::new_dbWirePathItr]
set hold_path [odb::new_dbWirePath]
set hold_path_shape [odb::new_dbWirePathShape]

# The shapes of a net's regular wiring: {layer xmin ymin xmax ymax} for a segment, {via x y} for
# a via, in the order of the wire
proc hold_wire_shapes {net} {
  global hold_path_iterator hold_path hold_path_shape
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  $hold_path_iterator begin $wire
  while {[$hold_path_iterator getNextPath $hold_path]} {
    while {[$hold_path_iterator getNextShape $hold_path_shape]} {
      set shape [$hold_path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        lappend shapes [list $via $x $y]
      } else {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
          [$shape yMax]]
      }
    }
  }
  return $shapes
}

proc hold_net {net fixed} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
      [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  $net clearGuides
  set shapes {}
  set wire NULL
  if {$fixed} {
    set shapes [hold_wire_shapes $net]
    if {![llength $shapes]} {
      error "[$net getName] has no wiring to hold fixed"
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      odb::dbSBox_create $swire {*}$shape NONE
    }
    set wire [$net getWire]
    $wire detach
    foreach iterm [$net getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  $net setSpecial
  return [list $net $guides [llength $shapes] $fixed $wire]
}

proc release_net {record} {
  lassign $record net guides count fixed wire
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  if {$fixed} {
    if {[$net getWire] ne "NULL"} {
      error "[$net getName] was given new wiring while it was held fixed"
    }
    $wire attach $net
  }
  set rect [odb::Rect]
  foreach guide $guides {
    lassign $guide layer via_layer xmin ymin xmax ymax congested term jumper
    $rect init $xmin $ymin $xmax $ymax
    set copy [odb::dbGuide_create $net $layer $via_layer $rect $congested]
    $copy setIsConnectedToTerm $term
    $copy setIsJumper $jumper
  }
  # A held net's wiring must come back as it went in
  if {$fixed && [llength [hold_wire_shapes $net]] != $count} {
    error "[$net getName] came back with [llength [hold_wire_shapes $net]] shapes, not $count"
  }
}
