# Elbaite-PTM top-level floorplan
source [file join [file dirname [info script]] .. load.tcl]

# Read the synthesized top with its SRAMs and lanes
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
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Find the macros by their masters
set buffers {}
set small_srams {}
set lanes {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend buffers $inst }
    fakeram_256x64 { lappend small_srams $inst }
    ptm_lane { lappend lanes $inst }
  }
}
proc by_name {insts} {
  set names [lsort -dictionary [lmap inst $insts {$inst getName}]]
  return [lmap name $names {[ord::get_db_block] findInst $name}]
}
set buffers [by_name $buffers]
set lanes [lsort -command {apply {{a b} {
  string compare [regsub {.*u_lane} [$a getName] {}] [regsub {.*u_lane} [$b getName] {}]
}}} $lanes]
puts "macros: [llength $buffers] buffer SRAMs, [llength $small_srams] log and histogram SRAMs, [llength $lanes] lanes"
if {[llength $buffers] != 3 || [llength $small_srams] != 3 || [llength $lanes] ni {1 2}} {
  error "unexpected macro count"
}

# Size the core from all cell area of both levels plus the SRAMs
# The lanes count at their synthesized cell area, not their outline.
set top_cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match fakeram* [$master getName]]} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {![$master isBlock]} {
    set top_cell_area [expr {$top_cell_area + $area}]
  }
}
set area_file [open $::env(FLOOR_LANE_AREA_FILE)]
set lane_cell_area [string trim [read $area_file]]
close $area_file
# The outline is fixed with the frozen RTL's synthesized top area
set synthesized_area $top_cell_area
set top_cell_area $::env(FLOOR_TOP_CELL_AREA_UM2)
puts [format "top cell area %.1f um2 at freeze, %.1f um2 synthesized" $top_cell_area $synthesized_area]
set all_area [expr {$top_cell_area + [llength $lanes] * $lane_cell_area + $sram_area}]
set core_area [expr {$all_area / $::env(FLOOR_UTILIZATION)}]

# Make the core square, or wider where the lane and the west column need it
# The column holds the ingest channel, S0 and S1 back to back, the shared channel and S2.
set row_height 0.27
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set sram_width [microns [[[lindex $buffers 0] getMaster] getWidth]]
set column_need [expr {$::env(FLOOR_INGEST_CHANNEL_UM) + 3 * $sram_width + $::env(FLOOR_SHARED_CHANNEL_UM) + $::env(FLOOR_HALO_UM)}]
set core_width [expr {max(sqrt($core_area), $lane_width + $column_need)}]
set core_width [expr {ceil($core_width / 0.432) * 0.432}]
set core_height [expr {ceil($core_area / $core_width / (4 * $row_height)) * 4 * $row_height}]
set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
puts [format "cells %.1f um2 at the top, %.1f um2 in each lane, SRAMs %.1f um2: core %.3f x %.3f um, aspect %.2f" \
  $top_cell_area $lane_cell_area $sram_area $core_width $core_height $aspect]
if {$aspect > 1.3} {
  error "the core's aspect ratio exceeds 1.3"
}
set margin [expr {8 * $row_height}]
initialize_floorplan \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_bottom $margin
set core_top [expr {$margin + $core_height}]
set core_side $core_height

# Place the lanes at the east end of the north and south edges, pins toward the centre band
# u_lane0 keeps R0 (pins on its south edge); u_lane1 is mirrored about x (pins on its north edge).
set lane_x [expr {floor(($core_right - $lane_width) / 0.108) * 0.108}]
set column_width [expr {$lane_x - $core_left}]
place_macro -macro_name [[lindex $lanes 0] getName] -location [list $lane_x [expr {$core_top - $lane_height}]] -orientation R0
if {[llength $lanes] == 2} {
  place_macro -macro_name [[lindex $lanes 1] getName] -location [list $lane_x $core_bottom] -orientation MX
}
set band_bottom [expr {[llength $lanes] == 2 ? $core_bottom + $lane_height : $core_bottom}]
set band_top [expr {$core_top - $lane_height}]
puts [format "west column %.1f um wide, lanes %.1f x %.1f um, centre band %.1f um tall" \
  $column_width $lane_width $lane_height [expr {$band_top - $band_bottom}]]

# Place the snapshot buffer in the west column, centred in height
# S0 (R0) faces the ingest channel with its pins, S1 (MY) sits back to back with S0,
# and S2 (R0) shares a channel with S1's pins.
set sram_height [microns [[[lindex $buffers 0] getMaster] getHeight]]
set buffer_y [expr {$core_bottom + round(($core_side - $sram_height) / 2 / $row_height) * $row_height}]
set s0_x [expr {$core_left + $::env(FLOOR_INGEST_CHANNEL_UM)}]
set s1_x [expr {$s0_x + $sram_width}]
set s2_x [expr {$s1_x + $sram_width + $::env(FLOOR_SHARED_CHANNEL_UM)}]
if {$s2_x + $sram_width + $::env(FLOOR_HALO_UM) > $lane_x} {
  error "the snapshot buffer needs [format %.1f [expr {$s2_x + $sram_width - $core_left}]] um of the [format %.1f $column_width] um column"
}
place_macro -macro_name [[lindex $buffers 0] getName] -location [list $s0_x $buffer_y] -orientation R0
place_macro -macro_name [[lindex $buffers 1] getName] -location [list $s1_x $buffer_y] -orientation MY
place_macro -macro_name [[lindex $buffers 2] getName] -location [list $s2_x $buffer_y] -orientation R0

# Place the event log and histogram SRAMs at the east end of the centre band, beside the tracker
# The two log halves sit back to back (low R0 facing the tracker, high MY), and the histogram
# at the core edge shares a channel with the high half's pins.
set histogram [lsearch -inline -glob [lmap inst $small_srams {list [$inst getName] $inst}] *hist*]
if {$histogram eq ""} {
  error "no histogram SRAM among [lmap inst $small_srams {$inst getName}]"
}
set histogram [lindex $histogram 1]
set logs [by_name [lsearch -all -inline -not -exact $small_srams $histogram]]
set small_master [$histogram getMaster]
set small_height [microns [$small_master getHeight]]
if {$band_top - $band_bottom < $small_height + 2 * $::env(FLOOR_HALO_UM)} {
  error "the centre band is too short for the log and histogram SRAMs"
}
set small_y [expr {$band_bottom + round(($band_top - $band_bottom - $small_height) / 2 / $row_height) * $row_height}]
set histogram_x [expr {$core_right - $sram_width}]
set high_x [expr {$histogram_x - $::env(FLOOR_LOG_CHANNEL_UM) - $sram_width}]
set low_x [expr {$high_x - $sram_width}]
place_macro -macro_name [[lindex $logs 0] getName] -location [list $low_x $small_y] -orientation R0
place_macro -macro_name [[lindex $logs 1] getName] -location [list $high_x $small_y] -orientation MY
place_macro -macro_name [$histogram getName] -location [list $histogram_x $small_y] -orientation R0
foreach inst [concat $buffers $small_srams $lanes] {
  $inst setPlacementStatus FIRM
}

# Place the pins by edge and order
# FDE on the west edge beside the ingest channel, host, telemetry, clocks and resets on the north
# edge over the west column, test pins on the south edge under it.
proc place_edge_pins {patterns edge low high} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {$name ni $names} {
        lappend group $name
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  set die [[ord::get_db_block] getDieArea]
  set top [microns [$die yMax]]
  set track 0.048
  set pitch [expr {max($track, floor(($high - $low) / [llength $names] / $track) * $track)}]
  set position [expr {round(($low + ($high - $low - $pitch * ([llength $names] - 1)) / 2.0) / $track) * $track + 0.012}]
  foreach name $names {
    switch $edge {
      west { place_pin -pin_name $name -layer M4 -location [list 0.096 $position] -pin_size {0.192 0.024} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer M5 -location [list $position [expr {$top - 0.096}]] -pin_size {0.024 0.192} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $position 0.096] -pin_size {0.024 0.192} -force_to_die_boundary }
    }
    set position [expr {$position + $pitch}]
  }
  puts "placed [llength $names] pins on the $edge edge at a [format %.3f $pitch] um pitch"
  return [llength $names]
}
set placed 0
incr placed [place_edge_pins {fde_tvalid fde_tlast fde_tready fde_tdata*} west $buffer_y [expr {$buffer_y + $sram_height}]]
incr placed [place_edge_pins {axil_aw* axil_w* axil_b* axil_ar* axil_r* tlm_* alarm rst_axil_n rst_core_n clk_axil clk_core} north [expr {$core_left + 2}] [expr {$lane_x - 2}]]
incr placed [place_edge_pins {scan_en test_mode scan_in* scan_out*} south [expr {$core_left + 2}] [expr {$lane_x - 2}]]
if {$placed != [llength [$block getBTerms]]} {
  error "pins placed $placed of [llength [$block getBTerms]] ports"
}

# Insert taps and end caps, with rows cut around the macros
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(FLOOR_HALO_UM) \
  -halo_width_y $::env(FLOOR_HALO_UM)

# Keep logic out of the SRAM channels
# Soft blockages still take repair and hold buffers, which the SRAM pins need. The centre band
# gets no blockage of its own: one with a density limit is hard to the detailed placer, which then
# searched for over 20 minutes, and PLACE_DENSITY already spreads the band.
set channel_bottom $buffer_y
set channel_top [expr {$buffer_y + $sram_height}]
create_blockage -soft -region [list $core_left $channel_bottom $s0_x $channel_top]
create_blockage -soft -region [list [expr {$s1_x + $sram_width}] $channel_bottom $s2_x $channel_top]
create_blockage -soft -region [list [expr {$high_x + $sram_width}] $small_y $histogram_x [expr {$small_y + $small_height}]]

# Record the derivation for the floorplan check
foreach {name value} [list floor_top_cell_area_um2 $top_cell_area floor_lane_cell_area_um2 $lane_cell_area floor_sram_area_um2 $sram_area] {
  odb::dbDoubleProperty_create $block $name $value
}

write_db $::env(RESULTS_DIR)/2_floorplan.odb
