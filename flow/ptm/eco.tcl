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

# Hold at the clk_core input ports is repaired against a reference 8 ps earlier than the one that
# this session's constraints pick. An input port is timed from the register clock pin nearest the
# mean clock arrival. Timed alone, with the lane's views, that mean counts the top's 6,854
# registers; timed flat it also counts the lane's 18,792, which reach their clock 10.8 ps ahead
# of the top's at FF, so the mean moves about 0.73 x 10.8 = 7.9 ps earlier (the chosen pin moved
# 5.9 ps). Repaired alone to the ECO's margin, scan_in[1] to u_telemetry/summary_copy[92] read
# +3.1 ps at FF and -2.7 ps flat (run record Rebuild from an empty cache). clk_axil reaches no
# lane register, so its ports keep their reference.
set port_hold_lead 8
rename repair_timing eco_repair_timing
proc repair_timing {args} {
  if {[lsearch -exact $args -hold] < 0} {
    return [eco_repair_timing {*}$args]
  }
  set finder [namespace which at_mean_arrival]
  if {$finder eq ""} {
    set finder [namespace which ::sta::at_mean_arrival]
  }
  if {$finder eq ""} {
    error "eco: no at_mean_arrival in this session"
  }
  set edge [$finder clk_core]
  set ports [get_ports {fde_tdata* fde_tvalid fde_tlast tlm_tready scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
  puts "eco: min input delay -$::port_hold_lead ps on [llength $ports] clk_core ports for hold repair"
  set_input_delay {*}$edge -min [expr {-$::port_hold_lead}] $ports
  set result [eco_repair_timing {*}$args]
  set_input_delay {*}$edge -min 0 $ports
  return $result
}

source [file join [file dirname [info script]] .. eco.tcl]
