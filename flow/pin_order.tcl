# Elbaite-PTM pin order
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# Name the die edge that a signal pin touches, or area for a supply strap
proc pin_edge {bterm box} {
  if {[$bterm getSigType] in {POWER GROUND}} {
    return area
  }
  set die $::die
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  if {[dict get $distances $nearest] > 0} {
    error "pin [$bterm getName] does not touch the die edge"
  }
  return $nearest
}

# Collect one row for every pin shape
set rows {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edge [pin_edge $bterm $box]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set along [expr {$edge in {west east} ? $y : $x}]
      lappend rows [list [lsearch {north east south west area} $edge] $along [$bterm getName] \
        [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName] [microns $x] [microns $y] \
        [microns [expr {[$box xMax] - [$box xMin]}]] [microns [expr {[$box yMax] - [$box yMin]}]]]
    }
  }
}

# Write them edge by edge, along each edge from its low end
set rows [lsort -integer -index 1 [lsort -dictionary -index 2 $rows]]
set rows [lsort -integer -index 0 $rows]
set out $::env(HANDOFF_PIN_ORDER)
set file [open $out w]
puts $file "pin,direction,edge,layer,x_um,y_um,width_um,height_um"
set counts {}
foreach row $rows {
  lassign $row rank along name direction edge layer x y width height
  puts $file [join [list $name $direction $edge $layer $x $y $width $height] ,]
  dict incr counts "$edge $layer $direction"
}
close $file

# Report the counts by edge, layer and direction
puts "pins of $level: [llength [$block getBTerms]] terminals, [llength $rows] shapes, die [microns [$die dx]] x [microns [$die dy]] um"
dict for {key count} $counts {
  puts [format "  %-8s %-4s %-6s %5d" {*}$key $count]
}
puts "wrote $out"
