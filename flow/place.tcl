# Elbaite-PTM placement
source [file join [file dirname [info script]] load.tcl]
read_db $::env(RESULTS_DIR)/4_scan.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Free scan_en and test_mode, so that shift paths are timed here and get hold repair
# The sign-off modes hold them by case analysis again.
foreach port [get_ports -quiet {scan_en test_mode}] {
  unset_case_analysis $port
}

# Place globally
set placement_modes [expr {$::env(PLACE_TIMING_DRIVEN) ? {-routability_driven -timing_driven} : {-routability_driven}}]
global_placement -density $::env(PLACE_DENSITY) {*}$placement_modes

# Stitch the scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Give every tie-high and tie-low load its own tie cell
# Synthesis leaves one tie cell a net, whose wire spans the block and breaks the slew limit.
foreach cell {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  set library [get_name [get_property [lindex [get_lib_cells [file dirname $cell]] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell
}

# Buffer the ports and legalize
buffer_ports
detailed_placement
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design

# Repair setup; hold waits for the clock tree
# The tree stage restitches the scan chains leaf by leaf, which moves every shift path, and
# hold against ideal clocks says little about the built tree.
repair_timing -setup -repair_tns $::env(REPAIR_TNS_PCT)

# Let repair buffers travel further to a free site
# A repair buffer between the SRAM channels and the lane found no site within the default reach.
detailed_placement -max_displacement {100 50}
optimize_mirroring
check_placement -verbose

# Join the supply pins of swapped and added cells
# Scan flops, tie cells and repair buffers come without supply connections.
global_connect
estimate_parasitics -placement
write_db $::env(RESULTS_DIR)/5_place.odb

# Report cells, slack and threshold mix
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set report [open $::env(REPORTS_DIR)/5_place.rpt w]
puts $report "placed cells $cells"
puts $report "SLVT cells $slvt ([format %.1f [expr {100.0 * $slvt / $cells}]]%)"
foreach {label scene side} {"setup WNS slow" slow max "hold WNS fast" fast min "hold WNS slow" slow min} {
  set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
  puts $report "$label [format %.1f $slack] ps"
}
set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]
puts $report "setup TNS slow [format %.1f $tns] ps"
close $report
puts [exec cat $::env(REPORTS_DIR)/5_place.rpt]
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $::env(REPORTS_DIR)/5_place_setup.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} >> $::env(REPORTS_DIR)/5_place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end > $::env(REPORTS_DIR)/5_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/5_place_drv.rpt


# Route globally for the congestion picture only; the routes are not saved
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $::env(REPORTS_DIR)/5_congestion.rpt -verbose
