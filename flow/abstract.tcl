# Elbaite-PTM lane abstract
# One corner a session (ABSTRACT_CORNER = SS, TT or FF): with several loaded, every view
# would take the slow corner's clock-to-output and hide hold misses at the top.
source $::env(PLATFORM_TCL)
suppress_message STA 1111
set corner $::env(ABSTRACT_CORNER)
set libs [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach lib $::env($libs) {
  read_liberty $lib
}
# ABSTRACT_SOURCE: 6_final, the routed lane with its extracted parasitics, or 4_cts, the
# lane after its clock tree with placement parasitics, for a trial top
set source $::env(ABSTRACT_SOURCE)
set out $::env(ABSTRACT_OUT)
read_db $::env(RESULTS_DIR)/$source.odb
set block [ord::get_db_block]

# Read the constraints with the built tree and without the clock port's driver
set ::lane_timing_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$source eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Record the mean clock insertion at the lane's registers, which the top's tree taps against
set insertion [mean_clock_arrival clk_core]
set record [open $out/ptm_lane_insertion_$corner.txt w]
puts $record [format %.1f $insertion]
close $record
puts "mean clk_core insertion at the lane registers, $corner: [format %.1f $insertion] ps"

# Write the timing view
write_timing_model -library_name ptm_lane_$corner $out/ptm_lane_$corner.lib
puts "wrote $out/ptm_lane_$corner.lib from $source"

# Write the LEF once, from the slow session
# M1 to M6 are blocked over the whole lane except a strip along the north and south edges on M5,
# the pins' layer, which is blocked between the pins only; M7 stays free between the supply
# straps for the top's routing.
if {$corner eq "SS"} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pin_strip [expr {round(0.4 * $dbu)}]
  set gap [expr {round(0.072 * $dbu)}]
  foreach name {M1 M2 M3 M4 M6} {
    set layer [[$block getTech] findLayer $name]
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  set m5 [[$block getTech] findLayer M5]
  odb::dbObstruction_create $block $m5 [$die xMin] [expr {[$die yMin] + $pin_strip}] [$die xMax] [expr {[$die yMax] - $pin_strip}]

  # Block each strip between its pins, leaving each pin a track's clearance either side
  foreach {low high} [list [$die yMin] [expr {[$die yMin] + $pin_strip}] [expr {[$die yMax] - $pin_strip}] [$die yMax]] {
    set edges {}
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq "M5" && [$box yMin] < $high && [$box yMax] > $low} {
            lappend edges [list [expr {[$box xMin] - $gap}] [expr {[$box xMax] + $gap}]]
          }
        }
      }
    }
    set x [$die xMin]
    foreach edge [lsort -integer -index 0 $edges] {
      lassign $edge left right
      if {$left > $x} {
        odb::dbObstruction_create $block $m5 $x $low $left $high
      }
      set x [expr {max($x, $right)}]
    }
    if {$x < [$die xMax]} {
      odb::dbObstruction_create $block $m5 $x $low [$die xMax] $high
    }
  }
  write_abstract_lef $out/ptm_lane.lef
  puts "wrote $out/ptm_lane.lef from $source"
}
