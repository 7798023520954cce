# Elbaite-PTM top abstract
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set strip [expr {round(0.4 * $dbu)}]
set gap [expr {round(0.072 * $dbu)}]

# Find the signal pins' layers and edges
set pin_boxes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      foreach edge {west east south north} touches [list \
          [expr {[$box xMin] <= [$die xMin]}] [expr {[$box xMax] >= [$die xMax]}] \
          [expr {[$box yMin] <= [$die yMin]}] [expr {[$box yMax] >= [$die yMax]}]] {
        if {$touches} {
          dict lappend pin_boxes $layer,$edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
}

proc obstruct {layer x0 y0 x1 y1} {
  if {$x1 > $x0 && $y1 > $y0} {
    odb::dbObstruction_create [ord::get_db_block] $layer $x0 $y0 $x1 $y1
  }
}

# Block the signal layers over the whole die
# On a pin layer, a strip along each pin edge is blocked only between the pins, which keep a
# track's clearance on either side, so that the chip's router can reach them. M8 and M9 keep
# their own shapes only, the supply mesh and the supply pins.
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  set edges {}
  foreach edge {west east south north} {
    if {[dict exists $pin_boxes $name,$edge]} {
      dict set edges $edge [dict get $pin_boxes $name,$edge]
    }
  }
  set x0 [$die xMin]
  set y0 [$die yMin]
  set x1 [$die xMax]
  set y1 [$die yMax]
  if {[dict exists $edges west]} { incr x0 $strip }
  if {[dict exists $edges east]} { incr x1 -$strip }
  if {[dict exists $edges south]} { incr y0 $strip }
  if {[dict exists $edges north]} { incr y1 -$strip }
  obstruct $layer $x0 $y0 $x1 $y1

  dict for {edge boxes} $edges {
    set vertical [expr {$edge in {west east}}]
    set intervals {}
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      lappend intervals [expr {$vertical ? [list [expr {$by0 - $gap}] [expr {$by1 + $gap}]] : [list [expr {$bx0 - $gap}] [expr {$bx1 + $gap}]]}]
    }
    switch $edge {
      west { set across [list [$die xMin] [expr {[$die xMin] + $strip}]] }
      east { set across [list [expr {[$die xMax] - $strip}] [$die xMax]] }
      south { set across [list [$die yMin] [expr {[$die yMin] + $strip}]] }
      north { set across [list [expr {[$die yMax] - $strip}] [$die yMax]] }
    }
    lassign $across low high
    set position [expr {$vertical ? [$die yMin] : [$die xMin]}]
    set end [expr {$vertical ? [$die yMax] : [$die xMax]}]
    foreach interval [concat [lsort -integer -index 0 $intervals] [list [list $end $end]]] {
      lassign $interval start stop
      if {$vertical} {
        obstruct $layer $low $position $high $start
      } else {
        obstruct $layer $position $low $start $high
      }
      set position [expr {max($position, $stop)}]
    }
    puts "$name: [llength $boxes] pins on the $edge edge"
  }
}

# Write the abstract with the shapes as drawn
# The default bloat merges the blockage between the pins with the pins' own wires and covers them.
write_abstract_lef -bloat_factor 0 $::env(HANDOFF_LEF)
puts "wrote $::env(HANDOFF_LEF)"
