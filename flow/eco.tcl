# Elbaite-PTM timing ECO
source [file join [file dirname [info script]] load.tcl]

# Read the routed database, or with ECO_REPORT the finished one
set database [expr {[info exists ::env(ECO_REPORT)] ? "6_final" : "6_routed"}]
read_db $::env(RESULTS_DIR)/$database.odb
set block [ord::get_db_block]
set eco_start [clock seconds]

proc progress {message} {
  puts "eco: $message ([expr {[clock seconds] - $::eco_start}] s)"
}

# Time the database on the final report's extraction, the same at both corners
# Extraction rewrites the wires of every net in the database, after which the router found half a
# million violations in its first pass, so the ECO never extracts itself.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$database.spef
}

source [file join [file dirname [info script]] timing.tcl]
set timing [timing_summary]
progress "$database timed: [summary_text $timing]"

# Write the report from the ECO's figures and the two timings
# The finished database is timed in a session of its own after the final report's extraction,
# because the router keeps its memory after routing: extracting in the ECO's session ran the lane
# out of memory.
if {[info exists ::env(ECO_REPORT)]} {
  set saved [open $::env(OBJECTS_DIR)/5_4_eco_figures.txt]
  set figures [read $saved]
  close $saved
  set before [dict get $figures before]
  set report [open $::env(REPORTS_DIR)/6_eco.rpt w]
  puts $report [format "%-28s %10s %10s" "" before after]
  foreach {label scene side} {"setup WNS slow" slow max "setup WNS fast" fast max
                              "hold WNS slow" slow min "hold WNS fast" fast min} {
    lassign [dict get $before $scene $side] worst_before failing_before
    lassign [dict get $timing $scene $side] worst_after failing_after
    puts $report [format "%-28s %10.1f %10.1f" "$label (ps)" $worst_before $worst_after]
    puts $report [format "%-28s %10d %10d" "  failing endpoints" $failing_before $failing_after]
  }
  puts $report ""
  dict with figures {
    puts $report "setup margin $setup_margin ps, hold margin $hold_margin ps"
    puts $report "cells added $added ($delay_cells $delay_cell), removed $removed, resized $resized"
    puts $report "nets routed again $rerouted, router attempts $attempts, router markers $markers"
    puts $report "antenna violations $antennas"
    puts $report "ECO run time $seconds s"
  }
  close $report
  puts [exec cat $::env(REPORTS_DIR)/6_eco.rpt]
  exit
}
set before $timing

remove_fillers
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] global_route_layers.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# Record each cell's master and place and each net's pins, to find what the repair touched
proc cell_record {} {
  set record {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $record
}
proc net_record {} {
  set record {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set record [$net getName] [lsort $pins]
  }
  return $record
}
set cells_before [cell_record]
set nets_before [net_record]

# Repair setup, then hold at both corners with setup protected
# Setup is repaired by sizing and threshold swaps only: rebuffering, pin swaps and cloning rebuild
# nets from global routes, which the routed database doesn't keep (RSZ-0074 on the lane).
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -skip_buffering -skip_pin_swap \
  -skip_gate_cloning -skip_buffer_removal
progress "setup repaired"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -setup_margin $::env(ECO_SETUP_MARGIN_PS)
progress "hold repaired"

# Put a delay cell in front of each hold miss that repair_timing left (RSZ-0064)
# Only endpoints whose setup slack can take the cell's delay get one. The misses are listed before
# the first edit, since an edit invalidates the timer's paths.
set misses {}
foreach path [sta::find_timing_paths -path_delay min -group_path_count 1000000 -slack_max 0] {
  if {![dict exists $misses [$path pin]]} {
    dict set misses [$path pin] [sta::time_sta_ui [$path slack]]
  }
}
set delay_cells 0
dict for {pin slack} $misses {
  if {[get_property $pin slack_max] < $::env(ECO_SETUP_MARGIN_PS) + $::env(ECO_DELAY_ROOM_PS)} {
    puts "eco: [get_full_name $pin] misses hold by [format %.1f [expr {-$slack}]] ps, without room for a delay cell"
    continue
  }
  set buffer [insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -load_pins $pin \
    -buffer_name eco_delay_$delay_cells -net_name eco_delay_$delay_cells]
  foreach net [get_nets -of_objects [get_pins -of_objects $buffer]] {
    est::estimate_parasitic_net $net
  }
  incr delay_cells
}
progress "$delay_cells delay cells inserted"

# Legalize the new and resized cells around the others, which stay where they are
# The new and resized cells keep one site clear of every other cell while they are legalized. The
# router chooses a cell's pin access points together with the cells that abut it in its row, so a
# new cell against an untouched one can move that cell's access points away from the wires that
# already reach them (DRT-1231 on the top, run record Register pairing rebuild). The gap is taken
# off again afterwards, so that fill covers it.
set cells_repaired [cell_record]
set locked {}
set padded {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [dict get $cells_repaired $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    dpl::set_padding_inst $inst 1 1
    lappend padded $inst
  }
}
progress "legalizing [llength $padded] cells one site clear of [llength $locked] locked ones"
detailed_placement
foreach inst $padded {
  dpl::set_padding_inst $inst 0 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Unroute each net whose pins changed or moved
set cells_after [cell_record]
set nets_after [net_record]
set moved {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    dict set moved $name 1
  }
}
progress "[dict size $moved] cells new, resized or moved"
set rerouted {}
dict for {name pins} $nets_after {
  set net [$block findNet $name]
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
  foreach iterm [$net getITerms] {
    if {[dict exists $moved [[$iterm getInst] getName]]} {
      set changed 1
    }
  }
  if {$changed} {
    lappend rerouted $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
progress "[llength $rerouted] nets to route again"

# Clear the clock tree's non-default rule before routing
# The tree's root nets carry the builder's rule of twice the default spacing. Read back from the
# routed database, their vias onto cell pins next to the rails sit 18 nm from VDD or VSS against the
# rule's 36 nm, and the router marks them without end (64 markers through 64 passes on the lane,
# 812 of 926 on the top). The rule guides routing only: the wires drawn with it stay, sign-off's DRC
# judges the layout against the kit's own rules, and a clock net that the router rips up is routed
# again with the default spacing.
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
progress "non-default rule cleared on $cleared clock nets"

# Route the unrouted nets
# On a routed block the router can stop with DRT-1231 (a pin without access point) on a net that
# was not touched. On the top, unrouting that net and routing again met the error on other pins
# twice, an hour each, so every signal net is then unrouted and routed again from its guides.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
file delete $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set route_attempts 0
while {[llength $rerouted]} {
  incr route_attempts
  if {![catch {detailed_route {*}$route_args} message]} {
    break
  }
  if {$route_attempts == 2 || ![string match *DRT-1231* $message]} {
    error "detailed routing failed: $message"
  }
  progress "a pin without access point stopped the router, so every signal net is routed again"
  set rerouted {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend rerouted [$net getName]
      odb::dbWire_destroy [$net getWire]
    }
  }
}
if {![design_is_routed]} {
  error "unrouted nets left after the ECO"
}
progress "routed in $route_attempts attempts"

# Fill the rows and connect the new cells' supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]
write_db $::env(RESULTS_DIR)/5_4_eco.odb
progress "database written"

# Count the cells added, removed and resized, and the router's markers
set added 0
set resized 0
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
    incr resized
  }
}
set removed [expr {[dict size $cells_before] + $added - [dict size $cells_after]}]
set route_markers 0
if {[file exists $::env(REPORTS_DIR)/5_4_eco_drc.rpt]} {
  set drc [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
  set route_markers [regexp -all {violation type:} [read $drc]]
  close $drc
}

# Keep the figures for the report, which follows the final report's extraction
set saved [open $::env(OBJECTS_DIR)/5_4_eco_figures.txt w]
puts $saved [dict create before $before setup_margin $::env(ECO_SETUP_MARGIN_PS) \
  hold_margin $::env(ECO_HOLD_MARGIN_PS) added $added removed $removed resized $resized \
  delay_cells $delay_cells delay_cell $::env(ECO_DELAY_CELL) rerouted [llength [lsort -unique $rerouted]] \
  attempts $route_attempts markers $route_markers antennas $antenna_violations \
  seconds [expr {[clock seconds] - $eco_start}]]
close $saved
progress "cells added $added, removed $removed, resized $resized,\
  [llength [lsort -unique $rerouted]] nets routed again, $route_markers router markers"
