# Elbaite-PTM lane floorplan
source [file join [file dirname [info script]] .. load.tcl]

# Read the synthesized lane
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(RESULTS_DIR)/1_2_yosys.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Size the outline from the top's derivation
# The outline is fixed with the frozen RTL's synthesized area; today's synthesized area only sets
# the utilization.
set synthesized_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set synthesized_area [expr {$synthesized_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set cell_area $::env(FLOOR_LANE_CELL_AREA_UM2)
set all_area [expr {$::env(FLOOR_LANES) * $cell_area + $::env(FLOOR_TOP_CELL_AREA_UM2) + $::env(FLOOR_SRAM_AREA_UM2)}]
set top_side [expr {sqrt($all_area / $::env(FLOOR_TOP_UTILIZATION))}]
set row_height 0.27
set margin [expr {4 * $row_height}]
set die_width [expr {floor(($top_side - $::env(FLOOR_COLUMN_UM)) / 0.432) * 0.432}]
# The lanes share the height that the centre band leaves
set core_rows [expr {int((($top_side - $::env(FLOOR_BAND_UM)) / $::env(FLOOR_LANES) - 2 * $margin) / $row_height)}]
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set utilization [expr {$synthesized_area / (($die_width - 2 * $margin) * $core_height)}]
puts [format "lane cell area %.1f um2 at freeze, %.1f um2 synthesized, top core side %.1f um, lane outline %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $synthesized_area $top_side $die_width $die_height [expr {100 * $utilization}]]
set area_file [open $::env(RESULTS_DIR)/2_floorplan_cell_area.txt w]
puts $area_file [format %.3f $cell_area]
close $area_file
if {$utilization > $::env(FLOOR_MAX_UTILIZATION)} {
  error "the lane's cells fill [format %.0f [expr {100 * $utilization}]]% of its outline"
}

# Make rows and tracks
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$margin + $core_height}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Place the pins along the edge facing the centre, in data-flow order from west to east
# Test and reset pins face the west column, the deal's inputs follow, then the unwrap exchange
# and the fit's moment port.
set pin_order {
  scan_en scan_in* scan_out* rst_n
  in_valid in_first in_last in_freq* in_bin*
  rv_valid rv_first rv_last rv_nz rv_r* rv_n* ax_n* nb_r* nb_n* ds_valid ds_first ds_d* ds_s k_in*
  mom_sel* mom_done mom_data*
}
set pins {}
foreach pattern $pin_order {
  set names {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    if {$name ni $pins} {
      lappend names $name
    }
  }
  lappend pins {*}[lsort -dictionary $names]
}
if {[llength $pins] + 1 != [llength [$block getBTerms]]} {
  error "pin order names [llength $pins] of [llength [$block getBTerms]] ports"
}
set track 0.048
set span [expr {$die_width - 4.0}]
set pitch [expr {floor($span / [llength $pins] / $track) * $track}]
set x [expr {($die_width - $pitch * ([llength $pins] - 1)) / 2.0}]
set x [expr {round(($x - 0.012) / $track) * $track + 0.012}]
foreach name $pins {
  place_pin -pin_name $name -layer M5 -location [list $x 0.096] -pin_size {0.024 0.192} -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
puts "placed [llength $pins] pins on the $::env(FLOOR_PIN_EDGE) edge at a [format %.3f $pitch] um pitch"

# Place the clock pin on the north edge near the west corner
# The top's clock port and the lane's clock gate sit just beyond that corner, so the top reaches
# the lane's tree with a few microns of wire instead of crossing the lane's height.
set x [expr {round(($::env(FLOOR_CLOCK_PIN_X_UM) - 0.012) / $track) * $track + 0.012}]
place_pin -pin_name clk_core -layer M5 -location [list $x [expr {$die_height - 0.096}]] -pin_size {0.024 0.192} \
  -force_to_die_boundary
puts "placed clk_core on the north edge at x = [format %.3f $x] um"

# Insert taps and end caps
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)

write_db $::env(RESULTS_DIR)/2_floorplan.odb
