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
read_db $::env(RESULTS_DIR)/5_place.odb
set block [ord::get_db_block]

# Read the constraints without the clock port's driver
set ::lane_timing_views 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the timing view
write_timing_model -library_name ptm_lane_$corner $::env(RESULTS_DIR)/ptm_lane_$corner.lib
puts "wrote ptm_lane_$corner.lib"

# Write the LEF once, from the slow session
# The placed lane has no signal wiring yet, so M1 to M6 are blocked over the whole lane except
# a strip along the pin edge; M7 stays free between the supply straps for the top's routing.
if {$corner eq "SS"} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pin_strip [expr {round(0.4 * $dbu)}]
  foreach name {M1 M2 M3 M4 M5 M6} {
    set layer [[$block getTech] findLayer $name]
    odb::dbObstruction_create $block $layer [$die xMin] [expr {[$die yMin] + $pin_strip}] [$die xMax] [$die yMax]
  }
  write_abstract_lef $::env(RESULTS_DIR)/ptm_lane.lef
  puts "wrote ptm_lane.lef"
}
