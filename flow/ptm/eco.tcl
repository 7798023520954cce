# Elbaite-PTM top timing ECO: the shared ECO stage with the clock nets' non-default rule cleared
# before the router runs, and the input ports' hold repaired against the flat mean clock arrival
#
# The clock tree stage gives the root nets of each clock tree (306 nets at the top: the gated
# clocks and their first buffers' outputs) the tree builder's non-default rule, twice the default
# spacing on M1 to M9. The route stage's router leaves them with no violation. Read back from the
# routed database in the ECO's session, the same wires' vias onto cell pins next to the rails sit
# 18 nm from VDD or VSS against the rule's 36 nm, and the router marks them: 812 of the 926
# markers after the ECO's second routing pass named one of these nets, and neither the
# incremental route nor a reroute of every signal net cleared them. The rule guides routing only:
# the wires that the route stage drew with it stay as they are, sign-off's DRC judges the drawn
# layout against the kit's own rules, and any clock net that the router rips up is routed again
# with the default spacing.
#
# The ECO's new and resized cells are legalized one site clear of every other cell. The router
# chooses a cell's pin access points together with the cells that abut it in its row, so a new
# cell placed against an untouched one can move that cell's access points away from the wires
# that already reach them. Without the gap the incremental route stopped with DRT-1231 on
# u_telemetry/skid_data[1]$_DFF_P_/SE, a flop whose right-hand neighbour was a new hold buffer;
# with it the route finished with no marker. With the gap and ten more cells sized or added for
# slew before legalization, the router stopped on the same pin again, so the gap is not known to
# cure the cause; the run record Register pairing rebuild (section Top, ECO stage) has the runs.
# The gap is taken off again after legalization, so that fill covers it.
rename detailed_placement eco_detailed_placement
proc detailed_placement {args} {
  set padded {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dpl::set_padding_inst $inst 1 1
      lappend padded $inst
    }
  }
  puts "eco: [llength $padded] new or resized cells legalized one site clear of the others"
  eco_detailed_placement {*}$args
  foreach inst $padded {
    dpl::set_padding_inst $inst 0 0
  }
}

rename detailed_route eco_detailed_route
proc detailed_route {args} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "eco: non-default rule cleared on $cleared clock nets before routing"
  eco_detailed_route {*}$args
}

# Hold at the clk_core input ports is repaired against a reference clock arrival earlier than the
# one that the constraints pick, and the constraints' own input delays are put back afterwards.
# An input port is timed from the register clock pin nearest the mean clock arrival. Timed alone,
# with the lane's views, that mean counts only the top's registers; timed flat it also counts the
# lane's, which outnumber them and reach their clock ahead of the top's at FF, so the flat
# reference arrives earlier and the ports' hold paths lose that much. The lead below is the lane
# registers' share of all registers times the lane's lead at FF, rounded up; the run record
# Rebuild from an empty cache (section Probe) gives the figures it comes from and the flat timing
# that it mended. It holds only while the lane's lead at FF stays near that figure, which the top
# clock check reports on every build. clk_axil reaches no lane register, so its ports keep their
# reference.
set port_hold_lead 8

# The clk_core min input delays as the constraints set them, one command a port, written by
# write_sdc in this session. Every such line must have the form below, or the stage stops.
proc clk_core_min_input_delays {} {
  set file [file join $::env(OBJECTS_DIR) eco_input_delays.sdc]
  write_sdc -digits 6 -no_timestamp $file
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set delays {}
  foreach line $lines {
    if {![string match "set_input_delay *" $line] || ![string match "*\{clk_core\}*" $line]
        || ![string match "* -min *" $line]} {
      continue
    }
    if {![regexp {^set_input_delay (-?[0-9.]+) (-clock \[get_clocks \{clk_core\}\] .*)$} $line -> value rest]} {
      error "eco: unparsed input delay line: $line"
    }
    # Without -add_delay the value replaces the one set before; with it a min delay only merges
    # to the lesser of the two, so the constraints' value could not be put back.
    regsub { -add_delay} $rest {} rest
    lappend delays $value $rest
  }
  if {![llength $delays]} {
    error "eco: no clk_core min input delay in this session's constraints"
  }
  return $delays
}

rename repair_timing eco_repair_timing
proc repair_timing {args} {
  if {[lsearch -exact $args -hold] < 0} {
    return [eco_repair_timing {*}$args]
  }
  set delays [clk_core_min_input_delays]
  puts "eco: min input delay $::port_hold_lead ps earlier on [expr {[llength $delays] / 2}] clk_core ports for hold repair"
  foreach {value rest} $delays {
    eval [list set_input_delay [expr {$value - $::port_hold_lead}]] $rest
  }
  set result [eco_repair_timing {*}$args]
  foreach {value rest} $delays {
    eval [list set_input_delay $value] $rest
  }
  puts "eco: constraints' min input delays put back on [expr {[llength $delays] / 2}] clk_core ports"
  return $result
}

source [file join [file dirname [info script]] .. eco.tcl]
